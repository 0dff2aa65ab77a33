# ------------------------------------------------------------------------------
# place.tcl    Electrical repair, detailed placement and placement reports
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage 2_gplace

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $layout_dir/reports

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# Spare cells for metal-only fixes, tied and kept out of repair
set block [ord::get_db_block]
source flow/eco_spares.tcl

# Sign-off wants a buffer between every switching port and its logic, and
# repair would take out a buffer that gains no time
set_opt_config -keep_port_buffers 1
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

write_stage 3_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_cell_usage -verbose > $layout_dir/reports/3_place_cells.rpt

# Worst setup slack at the slow corner, by capturing clock
puts "clock      period  worst slack"
foreach clock {clk_adp clk_h clk_q pclk} {
    set period [get_property [get_clocks $clock] period]
    set worst  [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
    set slack  [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    puts [format "%-10s %7.1f  %s" $clock $period $slack]
}
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    > $layout_dir/reports/3_place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $layout_dir/reports/3_place_failing.tsv

# Congestion from a trial global route; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/reports/3_place_congestion.rpt
