# ------------------------------------------------------------------------------
# synth.tcl    Slow-corner synthesis of the flit tracer with gatesyn
# ------------------------------------------------------------------------------

set top      flit_tracer
set out      $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first: it sets the units, and every flop is held to it below
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, and the trees
# are balanced at the crossings, so no tree depth is charged to any path
set_layout_estimate -figures {latency 0}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Weak cells as the platform bars them, and the scan and gate cells that layout adds
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Every flop must have a scan twin for the swap to SDFH after the floorplan,
# so only DFFHQN is left, and the asynchronous one for the reset synchronizers
lappend dont_use DFFHQx4* DFFLQ* DHL* DLL*
lappend dont_use *DFF*_ASAP7_75t_SL
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set parameters {}
if {[info exists ::env(RULES)] && $::env(RULES) ne ""} {
    lappend parameters -parameter RULES=$::env(RULES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL)

# Registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_adp_n presetn}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Aim 5% beyond the late derate of layout, for what placement and the tree lose
set_timing_derate -late -cell_delay 1.10

# The instantiated clock gates and clock muxes stay as written
set_dont_touch [get_cells -filter {ref_name =~ ICG*} *]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v

report_results                > $out/results.txt
report_cell_usage -flat       > $out/stat.txt
report_estimate -path_count 4 > $out/estimate.txt
foreach clock {clk_adp clk_h clk_q pclk scan_clk} {
    report_checks -to [get_clocks $clock] -path_count 10 > $out/paths_$clock.txt
}
