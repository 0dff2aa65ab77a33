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
# ahead of their registers. Their clock pins leave the net before the tree and
# join the leaf net of their nearest register after it.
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
        lassign [centre [$inst getBBox]] x y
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
            error "no register shares the clock of [$inst getName]/[[$iterm getMTerm] getName]"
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

foreach {iterm register} $macro_clocks {
    $iterm connect [$register getNet]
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
report_clock_latency
report_clock_skew

puts "clock      first   last   skew  slew  limit"
foreach row [cts::measure -by_clock] {
    lassign $row clock first last skew slew
    set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : "-"}]
    puts [format "%-10s %5.0f  %5.0f  %5.0f  %4.0f  %5s" $clock $first $last $skew $slew $limit]
}

# ------------------------------------------------------------------------------
# Crossing arrivals
# ------------------------------------------------------------------------------

# Launching clock pin of a path end: the register's own, or the macro pin
# with an arc to the output that starts the path
proc launch_clock_pin {path_end} {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_register_clock]} {
        return $start
    }
    foreach pin [get_pins -of_objects [get_property $start instance]] {
        if {[get_property $pin is_clock] && [llength [get_timing_edges -from $pin -to $start]] > 0} {
            return $pin
        }
    }
    return ""
}

# Late rising arrival of one clock at a pin. The pin properties take the
# worst over all clocks, and scan_clk picks up the scan_mode input delay
# through the clock mux, so the clock's own line of report_arrival is read.
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp [format {\(%s \^\) r [-0-9.]+:([-0-9.]+)} $clock] $text -> late]} {
        return $late
    }
    return ""
}

puts "crossing        paths  worst difference  limit"
foreach {launch capture} {clk_adp clk_h clk_h clk_q} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    set where ""
    foreach path_end $ends {
        set from [launch_clock_pin $path_end]
        set to   [get_property $path_end endpoint_clock_pin]
        if {$from eq "" || $to eq ""} {
            continue
        }
        set launch_arrival  [clock_arrival $from $launch]
        set capture_arrival [clock_arrival $to $capture]
        if {$launch_arrival eq "" || $capture_arrival eq ""} {
            continue
        }
        set difference [expr {$launch_arrival - $capture_arrival}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set where "[get_full_name $from] -> [get_full_name $to]"
        }
    }
    puts [format "%-7s %-7s %5d  %8.1f ps        %4.0f ps" $launch $capture [llength $ends] $worst $crossing_limit]
    puts "  at $where"
}

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 > $layout_dir/reports/4_cts_hold.rpt
