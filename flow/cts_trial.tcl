# ------------------------------------------------------------------------------
# cts_trial.tcl    Clock tree trial on the placed design
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage 3_place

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
# Tree
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew

# A macro clock pin loads as much as fifty flops, so each gets a buffer of its
# own beside the leaf buffer of its register, driven from the same branch.
set index 0
foreach {iterm register} $macro_clocks {
    set branch [$register getNet]
    foreach driver [$branch getITerms] {
        if {[$driver isOutputSignal]} {
            set input [lindex [lmap pin [[$driver getInst] getITerms] {
                if {[$pin isInputSignal]} {set pin} else {continue}
            }] 0]
            set branch [$input getNet]
        }
    }
    $iterm connect $branch
    lassign [centre [$iterm getBBox]] x y
    insert_buffer \
        -buffer_cell $macro_clock_buffer \
        -load_pins   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location    [list [microns $x] [microns $y]] \
        -buffer_name macro_clock_buffer_$index \
        -net_name    macro_clock_$index
    incr index
}

set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement

# Port budgets count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_sdc $sdc_file

write_stage 4_cts

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

report_cts -out_file $layout_dir/reports/4_cts_tree.rpt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 > $layout_dir/reports/4_cts_hold.rpt

# Arrivals are read without the 5% derates, which model variation between
# paths rather than the tree itself. The pin properties give the worst over
# all clocks, scan_clk included, so each clock's own line of report_arrival is
# read instead.
unset_timing_derate

proc clock_arrivals {pin} {
    global scan_clock_pattern
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found [dict create]
    foreach {-> clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        if {![string match $scan_clock_pattern $clock]} {
            dict set found $clock $late
        }
    }
    return $found
}

set arrival [dict create]
set members [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict for {clock late} [clock_arrivals $pin] {
        dict set arrival $name $clock $late
        dict lappend members $clock $late
    }
}
set macro_members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                dict for {clock late} [clock_arrivals $pin] {
                    dict lappend macro_members $clock $late
                }
            }
        }
    }
}

puts "clock      registers  first   last   skew  limit   macro pins  first   last"
foreach clock {clk_adp clk_h clk_q pclk} {
    set registers [lsort -real [dict get $members $clock]]
    set first [lindex $registers 0]
    set last  [lindex $registers end]
    set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : "-"}]
    set macro_range ""
    if {[dict exists $macro_members $clock]} {
        set times [lsort -real [dict get $macro_members $clock]]
        set macro_range [format "%10d  %5.0f  %5.0f" [llength $times] [lindex $times 0] [lindex $times end]]
    }
    puts [format "%-10s %9d  %5.0f  %5.0f  %5.0f  %5s   %s" $clock [llength $registers] \
        $first $last [expr {$last - $first}] $limit $macro_range]
}

# ------------------------------------------------------------------------------
# Crossing arrivals
# ------------------------------------------------------------------------------

# Every register pair of a crossing is compared: the launching registers are
# the start points in the fan-in of each capturing register
puts "crossing         pairs  worst difference  limit"
foreach {launch capture} {clk_adp clk_h clk_h clk_q} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 0.0
    set where ""
    set pairs 0
    foreach path_end $ends {
        set to [get_full_name [get_property $path_end endpoint_clock_pin]]
        if {![dict exists $arrival $to $capture]} {
            continue
        }
        foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
            set from [get_full_name $start]
            if {![dict exists $arrival $from $launch]} {
                continue
            }
            incr pairs
            set difference [expr {[dict get $arrival $from $launch] - [dict get $arrival $to $capture]}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set where "$from -> $to"
            }
        }
    }
    puts [format "%-7s %-7s %6d  %8.1f ps        %4.0f ps" $launch $capture $pairs $worst $crossing_limit]
    puts "  at $where"
}
