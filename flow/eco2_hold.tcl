# ------------------------------------------------------------------------------
# eco2_hold.tcl    Hold of the spare ECO's paths before routing
# ------------------------------------------------------------------------------

# One mode and corner a session, on release 1.2's routed DEF and extraction.
# The moves are made in the timing graph alone, and the new nets carry no
# wire, which reads hold a little low.
set kit    $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HOLD_CORNER)
set_thread_count $::env(THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeregfile_128x64.lef
foreach vt {LVT SLVT} {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                            SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix
    }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

set ::GRADE $::env(HOLD_GRADE)
set ::clock_tree_built 1
foreach sdc_file $::env(HOLD_SDC) {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set endpoints {
    spare_g043_sdff_0/D
    spare_g043_sdff_0/SI
    u_apb_registers.active$_SDFFE_PP0P_/SI
    u_apb_registers.apb_pslverr$_SDFF_PP0_/D
    u_apb_registers.apb_prdata[3]$_SDFFE_PP0P_/D
    u_apb_registers.apb_prdata[9]$_SDFFE_PP0P_/D
}

proc hold_table {label} {
    foreach name $::endpoints {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "eco2_hold: no pin $name"
        }
        set slack [get_property $pin slack_min]
        puts [format "hold: %-7s %-46s %9s ps" $label $name \
                  [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]]
    }
    set worst inf
    set worst_pin ""
    foreach pin [get_pins -quiet u_apb_registers.*/D] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "hold: %-7s %-46s %9.1f ps (worst APB register D)" $label $worst_pin $worst]

    # Registers on the leaf that takes the new clock load
    set worst inf
    set worst_pin ""
    foreach pin [get_pins -of_objects [get_nets clknet_leaf_25__016420_] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        foreach data [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $data name] ni {D SI SE}} {
                continue
            }
            set slack [get_property $data slack_min]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $data]
            }
        }
    }
    puts [format "hold: %-7s %-46s %9.1f ps (worst on the pclk leaf)" $label $worst_pin $worst]
}

hold_table before

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set file [open $::env(HOLD_MOVES)]
set moves 0
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line instance pin net
    set cell [$block findInst $instance]
    if {$cell eq "NULL"} {
        set cell [$block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    if {$cell eq "NULL" || [set iterm [$cell findITerm $pin]] eq "NULL"} {
        error "eco2_hold: no pin $instance/$pin"
    }
    set target [$block findNet $net]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
    }
    $iterm disconnect
    $iterm connect $target
    incr moves
}
close $file
puts "moves: $moves"

hold_table after

foreach through {spare_g043_sdff_0/QN spare_g043_oai22/Y spare_g043_aoi22/Y spare_g035_mux2/Y
                 spare_g035_nor2/Y spare_g034_mux2/Y} {
    report_checks -path_delay min -through [get_pins $through] -format full_clock_expanded -digits 1
}
report_checks -path_delay min -to [get_pins spare_g043_sdff_0/SI] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins {u_apb_registers.active$_SDFFE_PP0P_/SI}] -format full_clock_expanded -digits 1
