# ------------------------------------------------------------------------------
# reports.tcl    Slack, clock tree and crossing reports by corner
# ------------------------------------------------------------------------------

proc scene_names {} {
    lmap scene [sta::scenes] {$scene name}
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# One line per corner and side: worst slack, total negative slack and the
# count of failing endpoints, each endpoint counted once
proc report_corner_slack {} {
    puts "slack: corner  side    worst      tns  failing"
    foreach scene [scene_names] {
        foreach {side delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
            set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
                -group_path_count 1] 0]
            set tns 0.0
            foreach end $ends {
                set tns [expr {$tns + [get_property $end slack]}]
            }
            set worst [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
            puts [format "slack: %-6s  %-5s %8.1f %8.1f  %7d" $scene $side $worst $tns [llength $ends]]
        }
    }
}

# Worst setup slack at each corner by capturing clock
proc report_clock_slack {clocks} {
    puts "clock slack: corner  clock     setup     hold"
    foreach scene [scene_names] {
        foreach clock $clocks {
            set values {}
            foreach delay {max min} {
                set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene \
                    -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
                lappend values [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
            }
            puts [format "clock slack: %-6s  %-8s %7s  %7s" $scene $clock {*}$values]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Late arrival of every clock at a pin in one scene. The pin properties give
# the worst over all clocks, so each clock's own line of report_arrival is
# read instead.
proc pin_arrivals {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set found [dict create]
    foreach {-> clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        dict set found $clock $late
    }
    return $found
}

proc clock_arrivals {pin scene} {
    global scan_clock_pattern
    dict filter [pin_arrivals $pin $scene] script {clock late} {
        expr {![string match $scan_clock_pattern $clock]}
    }
}

# Worst arrival difference, launch less capture, over the register pairs of
# the paths from one clock to another. Arrivals are by register and tree.
proc crossing_difference {launch capture arrival scene} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -scenes $scene \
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
    list $pairs $worst $where
}

# Insertion and skew of each clock, registers and macro pins apart, and the
# arrival difference over every register pair of the clk_adp to clk_h and
# clk_h to clk_q crossings. Arrivals are read without the 5% derates, which
# model variation between paths rather than the tree itself, so this report
# comes after every slack report of a session.
#
# In capture every tree carries scan_clk, and the pclk handshakes become paths
# inside one clock with a hold check. The scan_clk arrival of each tree and
# the difference over the pclk crossings are reported beside the functional
# figures.
proc report_clock_tree {clocks} {
    global insertion_limits crossing_limit scan_clock_pattern
    set block [ord::get_db_block]
    unset_timing_derate

    # The scan_mode input delay reaches every register clock pin as data
    # through the select inputs of the clock muxes, and would be read as a
    # late scan_clk arrival. Those arcs stay cut for the rest of the session.
    set_disable_timing -from A -to Y [get_cells {u_clock_generator.*_mux.selector.*_and}]

    foreach scene [scene_names] {
        set arrival [dict create]
        set members [dict create]
        set scan_arrival [dict create]
        set scan_members [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set scan_late ""
            set trees {}
            dict for {clock late} [pin_arrivals $pin $scene] {
                if {[string match $scan_clock_pattern $clock]} {
                    set scan_late $late
                    continue
                }
                dict set arrival $name $clock $late
                dict lappend members $clock $late
                lappend trees $clock
            }
            if {$scan_late ne ""} {
                foreach clock $trees {
                    dict set scan_arrival $name $clock $scan_late
                    dict lappend scan_members $clock $scan_late
                }
            }
        }
        set macro_members [dict create]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    dict for {clock late} [clock_arrivals $pin $scene] {
                        dict lappend macro_members $clock $late
                    }
                }
            }
        }

        puts "tree: corner  clock      registers  first   last   skew  limit   macro pins  first   last"
        foreach clock $clocks {
            if {![dict exists $members $clock]} {
                continue
            }
            set registers [lsort -real [dict get $members $clock]]
            set first [lindex $registers 0]
            set last  [lindex $registers end]
            set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : "-"}]
            set macro_range ""
            if {[dict exists $macro_members $clock]} {
                set times [lsort -real [dict get $macro_members $clock]]
                set macro_range [format "%10d  %5.0f  %5.0f" [llength $times] [lindex $times 0] [lindex $times end]]
            }
            puts [format "tree: %-6s  %-10s %9d  %5.0f  %5.0f  %5.0f  %5s   %s" $scene $clock \
                [llength $registers] $first $last [expr {$last - $first}] $limit $macro_range]
        }

        puts "tree: corner  scan_clk on registers  first   last   mean"
        foreach clock $clocks {
            if {![dict exists $scan_members $clock]} {
                continue
            }
            set registers [lsort -real [dict get $scan_members $clock]]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            puts [format "tree: %-6s  %-10s  %9d  %5.0f  %5.0f  %5.0f" $scene $clock \
                [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
        }

        # The launching registers of a pair are the start points in the
        # fan-in of each capturing register
        puts "crossing: corner  launch  capture  pairs  worst difference  limit"
        foreach {launch capture} {clk_adp clk_h clk_h clk_q} {
            lassign [crossing_difference $launch $capture $arrival $scene] pairs worst where
            puts [format "crossing: %-6s  %-7s %-7s %6d  %8.1f ps        %4.0f ps" $scene $launch $capture \
                $pairs $worst $crossing_limit]
            puts "  at $where"
        }

        puts "crossing: corner  launch  capture  pairs  worst difference on scan_clk  limit"
        foreach {launch capture} {pclk clk_h clk_h pclk clk_adp pclk} {
            lassign [crossing_difference $launch $capture $scan_arrival $scene] pairs worst where
            puts [format "crossing: %-6s  %-7s %-7s %6d  %8.1f ps                    %4.0f ps" $scene $launch \
                $capture $pairs $worst $crossing_limit]
            puts "  at $where"
        }
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Standard-cell area without fill and taps, utilization of the core with taps
# and macros, and the share of SLVT cells
proc report_cell_mix {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set name [$master getName]
        if {[$master isFiller]} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    puts [format "cells: %d standard cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
        $cells $cell_area [expr {100.0 * $used_area / $core_area}] [expr {100.0 * $slvt / $cells}]]
}
