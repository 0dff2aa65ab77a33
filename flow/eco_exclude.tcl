# ------------------------------------------------------------------------------
# eco_exclude.tcl    Exclude-rule logic as named cells on the release
# ------------------------------------------------------------------------------

# Sourced by the ECO stage with the release database loaded and $block set.
# Every cell is built by hand from the RTL patch, and the sign-off equivalence
# checks prove the result against the resynthesized patched RTL.

set eco_rules      6
set eco_lanes      4
set eco_added      [dict create]
set eco_cut_nets   {}
set eco_new_flops  {}

# ------------------------------------------------------------------------------
# Database access
# ------------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The net that the logic reads behind a port's input buffer
proc eco_port_net {port} {
    set net [$::block findNet $port]
    if {$net eq "NULL"} {
        error "eco: no port net $port"
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match {BUF*} [[$buffer getMaster] getName]] || [string match {HB*} [[$buffer getMaster] getName]]} {
            return [eco_pin_net $buffer Y]
        }
    }
    return $net
}

# A named cell beside the cell that it drives, with an output net of its own.
# Pins are given as a list of pin and net; the output pin gets the new net.
proc eco_cell {name master near pins {output Y}} {
    set lib_cell [[ord::get_db] findMaster $master]
    if {$lib_cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_cell $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    set location [$near getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block ${name}_$output]
    [$inst findITerm $output] connect $net
    dict incr ::eco_added $master
    return $net
}

# Moves one input pin to another net, and keeps the net that lost it
proc eco_move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [lsearch -exact $::eco_cut_nets [$old getName]] < 0} {
        lappend ::eco_cut_nets [$old getName]
    }
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The scan input that follows a flop on its chain, through the chain's
# buffers and inverters
proc eco_chain_next {flop} {
    set pending [list [eco_pin_net $flop QN]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match {HB*} $master] || [string match {BUF*} $master] || [string match {INV*} $master]} {
                lappend pending [eco_pin_net $inst Y]
            }
        }
    }
    error "eco: no scan input follows [$flop getName]"
}

# A new flop goes on the chain just ahead of the scan input that follows the
# flop beside it, so only scan pins move
proc eco_scan_insert {flop beside} {
    set next [eco_chain_next $beside]
    [$flop findITerm SI] connect [$next getNet]
    eco_move_pin [$next getInst] [[$next getMTerm] getName] [eco_pin_net $flop QN]
}

# A scan flop on the clock leaf and scan enable net of the flop beside it
proc eco_flop {name beside data {output ""}} {
    set lib_cell [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

    # Brackets are kept escaped in the database, as in the release's names
    set inst [odb::dbInst_create $::block $lib_cell [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    set location [$beside getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [eco_pin_net $beside CLK]
    [$inst findITerm SE] connect [eco_pin_net $beside SE]
    [$inst findITerm D] connect $data
    if {$output eq ""} {
        set output [odb::dbNet_create $::block [string map {\$ _ [ _ ] _ . _} $name]_qn]
    }
    [$inst findITerm QN] connect $output
    eco_scan_insert $inst $beside
    dict incr ::eco_added SDFHx1_ASAP7_75t_L
    lappend ::eco_new_flops $name
    return $inst
}

# ------------------------------------------------------------------------------
# Counter inputs
# ------------------------------------------------------------------------------

# Registers that a cell's output reaches, by base name
set eco_reach [dict create]

proc eco_reaches {inst} {
    set name [$inst getName]
    if {[dict exists $::eco_reach $name]} {
        return [dict get $::eco_reach $name]
    }
    set master [[$inst getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master] || [string match {ICG*} $master] || [string match {fakeregfile*} $master]} {
        return [list [lindex [split [string map {\\ {}} $name] {$[}] 0]]
    }
    dict set ::eco_reach $name {}
    set reached {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                foreach register [eco_reaches [$load getInst]] {
                    if {[lsearch -exact $reached $register] < 0} {
                        lappend reached $register
                    }
                }
            }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
            lappend reached port
        }
    }
    dict set ::eco_reach $name $reached
    return $reached
}

# The input pins that take a hit bit into the rule hit counters alone, with
# the bit's polarity there (1 for the true value, 0 for the flop's QN)
proc eco_counter_pins {net polarity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        set reached [eco_reaches $inst]
        set counters [lsearch -all -inline $reached u_counters.hit_count]
        if {[llength $counters] == 0} {
            continue
        }
        if {[llength $counters] == [llength $reached]} {
            lappend found [list $inst [[$iterm getMTerm] getName] $polarity]
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match {INV*} $master]} {
            lappend found {*}[eco_counter_pins [eco_pin_net $inst Y] [expr {!$polarity}]]
        } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
            lappend found {*}[eco_counter_pins [eco_pin_net $inst Y] $polarity]
        } else {
            error "eco: [$inst getName] feeds the rule hit counters and other registers"
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Signals of the release
# ------------------------------------------------------------------------------

set reset_pclk [eco_pin_net [eco_inst u_reset_control.apb_sync_pclk.bypass.merge_or] Y]
set reset_h    [eco_pin_net [eco_inst u_reset_control.apb_sync_h.bypass.merge_or] Y]
set psel       [eco_port_net apb_psel]
set pwrite     [eco_port_net apb_pwrite]
set pwdata_3   [eco_port_net {apb_pwdata[3]}]
for {set bit 2} {$bit <= 11} {incr bit} {
    set paddr($bit) [eco_port_net "apb_paddr\[$bit\]"]
}
set active     [eco_inst {u_apb_registers.active$_SDFFE_PP0P_}]
set prdata_3   [eco_inst {u_apb_registers.apb_prdata[3]$_SDFFE_PP0P_}]
set prdata_8   [eco_inst {u_apb_registers.apb_prdata[8]$_SDFFE_PP0P_}]
set pause      [eco_inst {u_record_merge.pause$_SDFF_PP0_}]
set pause_n    [eco_pin_net $pause QN]

# Counter pins of every hit bit, read before any cell is added
foreach direction {0 1} {
    for {set bit 0} {$bit < $eco_lanes * $eco_rules} {incr bit} {
        set hit [eco_inst "gen_direction\[$direction\].u_slot_filter.slot_hits\[$bit\]\$_SDFF_PP0_"]
        set counter_pins($direction,$bit) [eco_counter_pins [eco_pin_net $hit QN] 0]
        if {[llength $counter_pins($direction,$bit)] == 0} {
            error "eco: slot_hits $direction $bit reaches no rule hit counter"
        }
    }
}

# ------------------------------------------------------------------------------
# APB decode
# ------------------------------------------------------------------------------

# RULE_CFG of rule r is at 0x110 + 0x20 r, PARAM at 0x004
set start      [eco_cell eco_apb_start      AND2x2_ASAP7_75t_L $active [list A $psel B [eco_pin_net $active QN]]]
set pwrite_n   [eco_cell eco_apb_pwrite_n   INVx1_ASAP7_75t_L  $active [list A $pwrite]]
set pwdata_3_n [eco_cell eco_apb_pwdata_3_n INVx1_ASAP7_75t_L  $active [list A $pwdata_3]]
set reset_n    [eco_cell eco_apb_reset_n    INVx1_ASAP7_75t_L  $prdata_3 [list A $reset_pclk]]
set high_zero  [eco_cell eco_apb_high_zero  NOR3x1_ASAP7_75t_L $active [list A $paddr(11) B $paddr(10) C $paddr(9)]]
set word_zero  [eco_cell eco_apb_word_zero  NOR2x1_ASAP7_75t_L $active [list A $paddr(3) B $paddr(2)]]
set config_sel [eco_cell eco_apb_config_sel AND5x1_ASAP7_75t_L $active \
    [list A $start B $paddr(8) C $paddr(4) D $high_zero E $word_zero]]
set config_wr_n [eco_cell eco_apb_config_wr_n NAND2x1_ASAP7_75t_L $active [list A $config_sel B $pwrite]]
set config_rd   [eco_cell eco_apb_config_rd   AND2x2_ASAP7_75t_L  $prdata_3 [list A $config_sel B $pwrite_n]]
foreach bit {5 6 7} {
    set paddr_n($bit) [eco_cell eco_apb_paddr_${bit}_n INVx1_ASAP7_75t_L $active [list A $paddr($bit)]]
}

# ------------------------------------------------------------------------------
# EXCL: master copy on pclk, active copy on clk_h
# ------------------------------------------------------------------------------

set read_terms {}
for {set rule 0} {$rule < $eco_rules} {incr rule} {
    set config_bit [eco_inst "u_apb_registers.master_config\[[expr {3 * $rule + 2}]\]\$_SDFFE_PP0P_"]
    set index_pins {}
    foreach bit {7 6 5} pin {A B C} {
        set value [expr {($rule >> ($bit - 5)) & 1}]
        lappend index_pins $pin [expr {$value ? $paddr($bit) : $paddr_n($bit)}]
    }
    set index_n [eco_cell eco_excl_index_n_$rule NAND3x1_ASAP7_75t_L $config_bit $index_pins]
    set write   [eco_cell eco_excl_write_$rule   NOR2x1_ASAP7_75t_L  $config_bit [list A $config_wr_n B $index_n]]
    set write_n [eco_cell eco_excl_write_n_$rule OR2x2_ASAP7_75t_L   $config_bit [list A $config_wr_n B $index_n]]

    # The flop's QN closes the hold loop, so the mux picks QN and inverts
    set master_name "u_apb_registers.master_exclude\[$rule\]\$_SDFFE_PP0P_"
    set master_qn [odb::dbNet_create $block eco_master_exclude_${rule}_qn]
    set select_n  [eco_cell eco_excl_select_n_$rule AO22x1_ASAP7_75t_L $config_bit \
        [list A1 $write A2 $pwdata_3_n B1 $write_n B2 $master_qn]]
    set master_d  [eco_cell eco_excl_master_d_$rule NOR2x1_ASAP7_75t_L $config_bit [list A $reset_pclk B $select_n]]
    eco_flop $master_name $config_bit $master_d $master_qn

    # Read back at bit 3 of RULE_CFG
    lappend read_terms [eco_cell eco_excl_read_$rule NOR2x1_ASAP7_75t_L $prdata_3 [list A $index_n B $master_qn]]

    # Active copy, loaded with the rule's other fields by the commit load
    set enable_bit [eco_inst "u_rule_table.rx_enable\[$rule\]\$_SDFF_PP0_"]
    set active_d   [eco_cell eco_excl_active_d_$rule NOR2x1_ASAP7_75t_L $enable_bit [list A $reset_h B $master_qn]]
    set active_excl($rule) [eco_flop "u_rule_table.rule_exclude\[$rule\]\$_SDFF_PP0_" $enable_bit $active_d]
}

# ------------------------------------------------------------------------------
# APB read data
# ------------------------------------------------------------------------------

set read_low  [eco_cell eco_excl_read_low  OR3x1_ASAP7_75t_L $prdata_3 [list A [lindex $read_terms 0] B [lindex $read_terms 1] C [lindex $read_terms 2]]]
set read_high [eco_cell eco_excl_read_high OR3x1_ASAP7_75t_L $prdata_3 [list A [lindex $read_terms 3] B [lindex $read_terms 4] C [lindex $read_terms 5]]]
set read_excl [eco_cell eco_excl_read_any  OR2x2_ASAP7_75t_L $prdata_3 [list A $read_low B $read_high]]
set prdata_3_d [eco_cell eco_apb_prdata_3_d AO31x2_ASAP7_75t_L $prdata_3 \
    [list A1 $config_rd A2 $read_excl A3 $reset_n B [eco_pin_net $prdata_3 D]]]
eco_move_pin $prdata_3 D $prdata_3_d

# PARAM bit 8 reads 1
set middle_zero [eco_cell eco_param_middle_zero NOR3x1_ASAP7_75t_L $prdata_8 [list A $paddr(8) B $paddr(7) C $paddr(6)]]
set low_zero    [eco_cell eco_param_low_zero    NOR3x1_ASAP7_75t_L $prdata_8 [list A $paddr(5) B $paddr(4) C $paddr(3)]]
set param_read  [eco_cell eco_param_read        AND5x1_ASAP7_75t_L $prdata_8 \
    [list A $start B $pwrite_n C $high_zero D $middle_zero E $low_zero]]
set prdata_8_d  [eco_cell eco_apb_prdata_8_d    AO31x2_ASAP7_75t_L $prdata_8 \
    [list A1 $param_read A2 $paddr(2) A3 $reset_n B [eco_pin_net $prdata_8 D]]]
eco_move_pin $prdata_8 D $prdata_8_d

# ------------------------------------------------------------------------------
# Slot filters: veto in the compare cycle, stage-2 excluded bits
# ------------------------------------------------------------------------------

set counted_index 0
foreach direction {0 1} {
    set filter "gen_direction\[$direction\].u_slot_filter"
    set first_hit [eco_inst "$filter.slot_hits\[0\]\$_SDFF_PP0_"]

    # EXCL and its complement for this direction's lanes
    for {set rule 0} {$rule < $eco_rules} {incr rule} {
        set excl($rule)   [eco_cell eco_f${direction}_excl_$rule   INVx2_ASAP7_75t_L $first_hit [list A [eco_pin_net $active_excl($rule) QN]]]
        set excl_n($rule) [eco_cell eco_f${direction}_excl_n_$rule INVx2_ASAP7_75t_L $first_hit [list A $excl($rule)]]
    }

    set excluded_qn {}
    for {set lane 0} {$lane < $eco_lanes} {incr lane} {
        set matched {}
        set excluded {}
        for {set rule 0} {$rule < $eco_rules} {incr rule} {
            set bit [expr {$lane * $eco_rules + $rule}]
            set hit_flop($bit) [eco_inst "$filter.slot_hits\[$bit\]\$_SDFF_PP0_"]
            lappend matched [eco_pin_net $hit_flop($bit) D]
            lappend excluded [eco_cell eco_f${direction}_excluded_$bit AND2x2_ASAP7_75t_L $hit_flop($bit) \
                [list A [lindex $matched end] B $excl($rule)]]
        }
        set lane_hit $hit_flop([expr {$lane * $eco_rules}])
        set veto_low  [eco_cell eco_f${direction}_veto_low_$lane  OR3x1_ASAP7_75t_L $lane_hit [list A [lindex $excluded 0] B [lindex $excluded 1] C [lindex $excluded 2]]]
        set veto_high [eco_cell eco_f${direction}_veto_high_$lane OR3x1_ASAP7_75t_L $lane_hit [list A [lindex $excluded 3] B [lindex $excluded 4] C [lindex $excluded 5]]]
        set veto_n    [eco_cell eco_f${direction}_veto_n_$lane    NOR2x1_ASAP7_75t_L $lane_hit [list A $veto_low B $veto_high]]
        for {set rule 0} {$rule < $eco_rules} {incr rule} {
            set bit [expr {$lane * $eco_rules + $rule}]
            set hit_d [eco_cell eco_f${direction}_hit_$bit AND3x1_ASAP7_75t_L $hit_flop($bit) \
                [list A [lindex $matched $rule] B $excl_n($rule) C $veto_n]]
            eco_move_pin $hit_flop($bit) D $hit_d
            set flop [eco_flop "$filter.slot_excluded\[$bit\]\$_SDFF_PP0_" $hit_flop($bit) [lindex $excluded $rule]]
            lappend excluded_qn [eco_pin_net $flop QN]

            # Exclude rules count every slot that matched them
            set hit_qn [eco_pin_net $hit_flop($bit) QN]
            foreach target $counter_pins($direction,$bit) {
                lassign $target inst pin polarity
                set master [expr {$polarity ? "NAND2x1_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
                set counted [eco_cell eco_f${direction}_counted_${bit}_[incr counted_index] $master $inst \
                    [list A $hit_qn B [eco_pin_net $flop QN]]]
                eco_move_pin $inst $pin $counted
            }
        }
    }

    # The filter's clock also runs while an excluded bit waits to be cleared
    set none {}
    for {set group 0} {$group < 6} {incr group} {
        lappend none [eco_cell eco_f${direction}_none_$group AND4x1_ASAP7_75t_L $first_hit \
            [list A [lindex $excluded_qn [expr {4 * $group}]] B [lindex $excluded_qn [expr {4 * $group + 1}]] \
                  C [lindex $excluded_qn [expr {4 * $group + 2}]] D [lindex $excluded_qn [expr {4 * $group + 3}]]]]
    }
    set gate [eco_inst "$filter.filter_gate.icg"]
    set none_low  [eco_cell eco_f${direction}_none_low  AND3x1_ASAP7_75t_L $gate [list A [lindex $none 0] B [lindex $none 1] C [lindex $none 2]]]
    set none_high [eco_cell eco_f${direction}_none_high AND3x1_ASAP7_75t_L $gate [list A [lindex $none 3] B [lindex $none 4] C [lindex $none 5]]]
    set any       [eco_cell eco_f${direction}_any       NAND2x1_ASAP7_75t_L $gate [list A $none_low B $none_high]]
    set enable    [eco_cell eco_f${direction}_enable    AO21x1_ASAP7_75t_L $gate \
        [list A1 $pause_n A2 $any B [eco_pin_net $gate ENA]]]
    eco_move_pin $gate ENA $enable
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set eco_total 0
foreach master [lsort [dict keys $eco_added]] {
    puts [format "eco cells: %-24s %4d" $master [dict get $eco_added $master]]
    incr eco_total [dict get $eco_added $master]
}
puts "eco cells: $eco_total added, [llength $eco_new_flops] of them scan flops"
puts "eco nets cut: [llength $eco_cut_nets]"
