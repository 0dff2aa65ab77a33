# ------------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and parasitics
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set final_source [setting_from_env FINAL_SOURCE $layout_dir/6_route.odb]
set final_dir    [setting_from_env FINAL_DIR $layout_dir]
set ::clock_tree_built 1
read_libraries $timing_corners
read_db $final_source
set_wire_values
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $final_dir/reports

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

global_connect
check_placement

write_db      $final_dir/final.odb
write_def     $final_dir/final.def
write_verilog -remove_cells [lmap cell $fill_cells {set cell}] $final_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/final.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

read_spef $final_dir/final.spef
report_corner_slack
report_design_area
report_cell_mix
report_clock_slack {clk_adp clk_h clk_q pclk}
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -fields {fanout capacitance slew} \
        > $final_dir/reports/final_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 > $final_dir/reports/final_hold_$scene.rpt
}
report_failing_paths -format tsv -bits -slack_max 0 -file $final_dir/reports/final_failing.tsv
report_clock_tree {clk_adp clk_h clk_q pclk}
report_run final
