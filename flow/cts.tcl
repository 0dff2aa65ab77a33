# ------------------------------------------------------------------------------
# cts.tcl    Clock tree, macro clocks and timing repair
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl
read_stage 3_place $timing_corners

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $layout_dir/reports

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of their registers. Their clock pins leave the net before the tree,
# each noting the register nearest to it. A clock gate that drives macros alone
# keeps them.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "CLOCK" || $net eq "NULL"} {
            continue
        }
        lassign [centre [$iterm getBBox]] x y
        set nearest ""
        set best inf
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[[$sink_inst getMaster] isBlock] || ![$sink isInputSignal] || [$sink getSigType] ne "CLOCK"} {
                continue
            }
            lassign [centre [$sink_inst getBBox]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $sink
            }
        }
        if {$nearest eq ""} {
            puts "cts: [$inst getName]/[[$iterm getMTerm] getName] keeps its own gated clock"
            continue
        }
        lappend macro_clocks $iterm $nearest
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# The scan muxes at the clk_adp and pclk roots are plain LVT gates from
# synthesis, and the clk_adp path through its mux was 49 ps late against an
# insertion limit of 350 ps. Each gate on a clock port's net takes its SLVT
# twin.
set db [ord::get_db]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port]} {
            continue
        }
        foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regsub {_L$} $master {_SL} twin] || [string match DFF* $master] || [string match SDF* $master]} {
                continue
            }
            if {[set twin_master [$db findMaster $twin]] ne "NULL"} {
                $inst swapMaster $twin_master
                puts "cts: [$inst getName] $master -> $twin"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# The pclk tree is about 130 ps shorter than the core trees. In capture both
# carry scan_clk, and the builder pads the scan_clk branch to the pclk mux by
# that difference, since it counts the trees behind the two muxes. Do not pass
# -no_insertion_delay: a trial with it left the pclk tree 340 ps ahead of
# clk_h on scan_clk and failed hold after 11,700 hold cells.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew

# ------------------------------------------------------------------------------
# Macro clock buffers
# ------------------------------------------------------------------------------

# The input net of the cell that drives a net, or NULL at a port or a cell
# with more than one input
proc feeding_net {net} {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inputs [lmap pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {set pin} else {continue}
        }]
        if {[llength $inputs] == 1} {
            return [[lindex $inputs 0] getNet]
        }
    }
    return NULL
}

proc driver_pin {net} {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        }
    }
    return ""
}

# A macro clock pin loads as much as fifty flops, so each gets a buffer of its
# own beside the leaf buffer of its register, driven from the same branch.
set macro_buffers {}
set index 0
foreach {iterm register} $macro_clocks {
    set branch [feeding_net [$register getNet]]
    $iterm connect $branch
    lassign [centre [$iterm getBBox]] x y
    insert_buffer \
        -buffer_cell $macro_clock_buffer \
        -load_pins   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location    [list [microns $x] [microns $y]] \
        -buffer_name macro_clock_buffer_$index \
        -net_name    macro_clock_$index
    set buffer [[lindex [lmap pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {set pin} else {continue}
    }] 0] getInst]
    lappend macro_buffers $iterm $buffer
    incr index
}

set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------

# Worst hold and setup slack over the inputs that a macro clock pin captures
proc macro_input_slack {iterm} {
    global macro_clock_pins
    set inst [[$iterm getInst] getName]
    set hold inf
    set setup inf
    set worst ""
    foreach pattern [dict get $macro_clock_pins [[$iterm getMTerm] getName]] {
        foreach pin [get_pins -quiet $inst/$pattern] {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || ![string is double $slack] || $slack > 1e6} {
                continue
            }
            if {$slack < $hold} {
                set hold $slack
                set worst $pin
            }
            set setup [expr {min($setup, [get_property $pin slack_max])}]
        }
    }
    list $hold $setup $worst
}

proc late_arrival {pin clock} {
    set scene [lindex [scene_names] 0]
    set arrivals [clock_arrivals $pin $scene]
    expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : ""}
}

# Where hold at a macro's inputs misses, its buffer moves up the tree one
# branch at a time until the macro pin comes early by the lead wanted. A
# branch that would make it early by more than the lead allowed, or than the
# setup slack at its inputs can give, is not taken. One level of the tree is
# about 50 ps, so some macros stay level with their registers.
puts "macro lead: pin                                             hold   setup  wanted   lead"
foreach {iterm buffer} $macro_buffers {
    lassign [macro_input_slack $iterm] hold setup worst
    if {$worst eq "" || $hold >= $hold_margin} {
        continue
    }
    set wanted [expr {min($macro_lead, $hold_margin - $hold)}]
    set room   [expr {min($macro_lead, $setup - $macro_setup_keep)}]
    set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clock  [lindex [dict keys [clock_arrivals $macro_pin [lindex [scene_names] 0]]] 0]
    set level  [late_arrival $macro_pin $clock]
    set input  [lindex [lmap pin [$buffer getITerms] {if {[$pin isInputSignal]} {set pin} else {continue}}] 0]
    set feed   [$input getNet]
    set lead   0.0
    set net    [feeding_net $feed]
    while {$net ne "NULL" && [driver_pin $net] ne "" && $lead < $wanted} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set trial [expr {$level - [late_arrival $macro_pin $clock]}]
        if {$trial > $room} {
            $input disconnect
            $input connect $feed
            estimate_parasitics -placement
            break
        }
        set feed $net
        set lead $trial
        set net [feeding_net $net]
    }
    puts [format "macro lead: %-55s %6.1f  %6.1f  %6.1f  %6.1f" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $hold $setup $wanted $lead]
}

detailed_placement
estimate_parasitics -placement

# Lead reached: launching register against the macro pin, slow corner
puts "macro lead reached: pin                                             lead    hold"
foreach {iterm buffer} $macro_buffers {
    lassign [macro_input_slack $iterm] hold setup worst
    if {$worst eq ""} {
        continue
    }
    set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [lindex [find_timing_paths -to $worst -path_delay min -group_path_count 1] 0]
    set start [get_property $path startpoint]
    set clock [lindex [dict keys [clock_arrivals $macro_pin [lindex [scene_names] 0]]] 0]
    set lead "-"
    if {![get_property $start is_port]} {
        set start [get_pins -of_objects [get_property $start instance] -filter "is_register_clock"]
        if {[set from [late_arrival $start $clock]] ne ""} {
            set lead [format %.1f [expr {$from - [late_arrival $macro_pin $clock]}]]
        }
    }
    puts [format "macro lead reached: %-55s %6s  %6.1f  from %s" [get_full_name $macro_pin] $lead $hold \
        [get_full_name $start]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst 1
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

detailed_placement
check_placement
estimate_parasitics -placement

write_stage 4_cts

# ------------------------------------------------------------------------------
# Hold buffers by macro
# ------------------------------------------------------------------------------

set band_low  [microns [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]]
set band_high [expr {$band_low + $buffer_band_height}]
set added [lmap inst [$block getInsts] {
    if {[dict exists $before $inst]} {continue} else {set inst}
}]
set hold_cells [dict create]
foreach inst $added {
    dict set hold_cells $inst 1
}
puts "hold buffers: [llength $added] cells added by hold repair"
puts "hold buffers: macro                                        inputs  buffers  in band"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs 0
    set count 0
    set in_band 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr inputs
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![dict exists $hold_cells $driver]} {
                break
            }
            incr count
            set y [microns [[$driver getBBox] yMin]]
            if {$y >= $band_low && $y < $band_high} {
                incr in_band
            }
            set net [feeding_net $net]
        }
    }
    puts [format "hold buffers: %-45s %6d  %7d  %7d" [$inst getName] $inputs $count $in_band]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_design_area
report_cell_mix
report_corner_slack
report_clock_slack {clk_adp clk_h clk_q pclk}
report_cts -out_file $layout_dir/reports/4_cts_tree.rpt
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -fields {fanout capacitance slew} \
        > $layout_dir/reports/4_cts_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 > $layout_dir/reports/4_cts_hold_$scene.rpt
}
report_clock_tree {clk_adp clk_h clk_q pclk}
report_run 4_cts
