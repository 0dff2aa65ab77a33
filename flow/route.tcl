# ------------------------------------------------------------------------------
# route.tcl    Detailed route, antennas, fill and supply connection
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl
read_stage_after_tree 5_groute $timing_corners

set block [ord::get_db_block]
set_dont_use $dont_use_cells
file mkdir $layout_dir/reports

# ------------------------------------------------------------------------------
# Entry check
# ------------------------------------------------------------------------------

# Detailed routing costs most of the flow, so it starts only on global routes
# whose setup miss stays within what the router's own repair can recover
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -global_routing
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "route: worst setup %.1f ps on global routes" $setup_worst]
if {$setup_worst < $route_setup_floor} {
    error "setup misses by [format %.1f [expr {-$setup_worst}]] ps on global routes, beyond $route_setup_floor ps"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $layout_dir/reports/6_route_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $layout_dir/reports/6_route_antennas.rpt]
puts "route: $antenna_count antenna violations"
if {$antenna_count > 0} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route \
        -output_drc           $drc_report \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer
    puts "route: [check_antennas] antenna violations after repair"
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Hold repair before routing pads only the ends that miss, so a few can slip
# just under 0 ps once the wires are extracted. Those are mended here, with
# new routes and extraction in each round.
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: worst setup %.1f ps, worst hold %.1f ps on extracted wires" $setup_worst $hold_worst]
if {$setup_worst < 0 || $hold_worst < $routed_hold_margin} {
    unset_dont_use $hold_delay_cells
    repair_routed_timing \
        -hold_margin  $routed_hold_margin \
        -extract_args [list -ext_model_file $extraction_rules] \
        -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
    set_dont_use $hold_delay_cells
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# The checker runs on the filled rows, so that it sees every cell
detailed_route -check_only -output_drc $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations router violations"

write_stage 6_route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corner_slack
report_design_area
report_cell_mix
report_clock_slack {clk_adp clk_h clk_q pclk}
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -fields {fanout capacitance slew} \
        > $layout_dir/reports/6_route_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 > $layout_dir/reports/6_route_hold_$scene.rpt
}
report_run 6_route
