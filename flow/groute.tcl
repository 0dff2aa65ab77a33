# ------------------------------------------------------------------------------
# groute.tcl    Global route, antennas and timing on routed estimates
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl
read_stage_after_tree 4_cts $timing_corners

set block [ord::get_db_block]
set_dont_use $dont_use_cells
file mkdir $layout_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Overflow stops the stage before its database is written. The router
# accepts edges over their adjusted capacity while raw tracks remain, and
# lists each of them in the congestion report, so that list is counted too.
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type: .*congestion} [read $file]]
    close $file
    return $count
}

set congestion_report $layout_dir/reports/5_groute_congestion.rpt
file delete $congestion_report
if {[catch {global_route -verbose -congestion_report_file $congestion_report} message]} {
    puts "groute: overflow, see $congestion_report"
    error "global route: $message"
}
set overflow [overflow_count $congestion_report]
puts "groute: $overflow gcells over capacity"
if {$overflow > 0} {
    error "global route leaves $overflow gcells over capacity, see $congestion_report"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $layout_dir/reports/5_groute_antennas.rpt]
puts "groute: $antenna_count antenna violations"
if {$antenna_count > 0} {
    repair_antennas -ratio_margin $antenna_margin
    puts "groute: [check_antennas] antenna violations after repair"
}

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack

# Repair runs only where global routes show a miss, inside an incremental
# route so that the guides follow the changed cells. Hold repair pads the
# failing ends alone, since padding every end within the margin again took
# about 2,000 buffers for a handful of misses.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "groute: worst setup %.1f ps, worst hold %.1f ps before repair" $setup_worst $hold_worst]
if {$setup_worst < 0 || $hold_worst < 0} {
    global_route -start_incremental
    if {$setup_worst < 0} {
        repair_timing -setup -setup_margin 0
    }
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    set_dont_use $hold_delay_cells
    detailed_placement
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    set overflow [overflow_count $congestion_report]
    puts "groute: $overflow gcells over capacity after repair"
    if {$overflow > 0} {
        error "global route leaves $overflow gcells over capacity after repair, see $congestion_report"
    }
    estimate_parasitics -global_routing
    report_corner_slack
}

check_placement
write_stage 5_groute

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_design_area
report_cell_mix
report_clock_slack {clk_adp clk_h clk_q pclk}
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -fields {fanout capacitance slew} \
        > $layout_dir/reports/5_groute_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 > $layout_dir/reports/5_groute_hold_$scene.rpt
}
report_failing_paths -format tsv -max_count 200 -file $layout_dir/reports/5_groute_failing.tsv
report_run 5_groute
