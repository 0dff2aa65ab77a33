# ------------------------------------------------------------------------------
# clocks.sdc    Functional clocks, port budgets and crossings
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Speed grade: the clk_adp frequency in MHz, from the Tcl variable GRADE or,
# failing that, the environment. Every period-derived bound below follows
# adp_period; nothing else names a period of the grade. An SDC read without a
# grade stops, so that no tool times the block at a grade it did not ask for.
set grade_periods {1125 888.9 1250 800.0}
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    error "clocks.sdc: no speed grade; set GRADE to one of [dict keys $grade_periods]"
}
if {![dict exists $grade_periods $grade]} {
    error "clocks.sdc: unknown speed grade '$grade'; known: [dict keys $grade_periods]"
}

set adp_period  [dict get $grade_periods $grade]
set half_period [expr {2.0 * $adp_period}]
set apb_period  10000.0

create_clock -name clk_adp -period $adp_period [get_ports clk_adp]
create_clock -name pclk    -period $apb_period [get_ports pclk]

# The divided clocks are the outputs of the two matched clock gates, each a
# pulse of one clk_adp high phase. The gate is the only cell between the clock
# mux and the clock, and it passes no edge from its enable.
create_generated_clock -name clk_h -source [get_ports clk_adp] -master_clock clk_adp \
    -edges {1 2 5} [get_pins u_clock_generator.half_gate.icg/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_adp] -master_clock clk_adp \
    -edges {1 2 9} [get_pins u_clock_generator.quarter_gate.icg/GCLK]

set_clock_uncertainty -setup  27.0 [get_clocks clk_adp]
set_clock_uncertainty -setup  53.0 [get_clocks clk_h]
set_clock_uncertainty -setup 107.0 [get_clocks clk_q]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold    8.0 [get_clocks {clk_adp clk_h clk_q pclk}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# West and east: flit bus and divider sync on clk_adp
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_adp]

set flit_inputs  [get_ports {rx_in_* tx_in_* div_sync}]
set flit_outputs [get_ports {rx_out_* tx_out_*}]

set_input_delay  {*}$outside -max 400.0 $flit_inputs
set_input_delay  {*}$outside -min   0.0 $flit_inputs
set_output_delay {*}$outside -max 400.0 $flit_outputs
set_output_delay {*}$outside -min   0.0 $flit_outputs

# ------------------------------------------------------------------------------
# West: retry controller on clk_h
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_h]

set_input_delay {*}$outside -max 800.0 [get_ports rty_*]
set_input_delay {*}$outside -min   0.0 [get_ports rty_*]

# ------------------------------------------------------------------------------
# North: trace stream on clk_q
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_q]

set trace_outputs [get_ports {trace_tdata* trace_tvalid trace_tlast}]

set_input_delay  {*}$outside -max 1400.0 [get_ports trace_tready]
set_input_delay  {*}$outside -min    0.0 [get_ports trace_tready]
set_output_delay {*}$outside -max 1400.0 $trace_outputs
set_output_delay {*}$outside -min    0.0 $trace_outputs

# ------------------------------------------------------------------------------
# North: APB on pclk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$outside -max 4000.0 $apb_inputs
set_input_delay  {*}$outside -min    0.0 $apb_inputs
set_output_delay {*}$outside -max 4000.0 $apb_outputs
set_output_delay {*}$outside -min    0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and enter through synchronizers.
# Each is bounded by one period of the fastest clock that samples it, and
# has no hold check because it has no launching clock.
set_max_delay -ignore_clock_latency $adp_period  -from [get_ports rst_adp_n]
set_false_path -hold -from [get_ports rst_adp_n]
set_max_delay -ignore_clock_latency $half_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Crossings between the ratio clocks
# ------------------------------------------------------------------------------

# Gearbox launch registers load only in phases 1 and 3, so they never change
# on a clk_adp edge that is also a clk_h edge (asserted in the RTL). Setup
# keeps its one full-rate cycle, and hold is checked one clk_adp cycle later.
set_multicycle_path -hold -start 1 \
    -from [get_cells gen_direction*.u_gearbox.pair_*] -to [get_clocks clk_h]

# The held picks of the record merge load only on the clk_h edge midway
# between clk_q edges (asserted in the RTL), so hold is checked one clk_h
# cycle later. A reset may clear them on a shared edge, but the picks are
# cleared as well and the core stays in reset for four clk_q cycles.
set_multicycle_path -hold -start 1 \
    -from [get_cells u_record_merge.held_*] -to [get_clocks clk_q]

# ------------------------------------------------------------------------------
# Handshakes between pclk and the core
# ------------------------------------------------------------------------------

# Level handshakes through two-flop synchronizers, with the data held stable
# until acknowledged. Each path is bounded by one destination period, and
# hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency $half_period -from [get_clocks pclk] -to [get_clocks clk_h]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_h]
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks {clk_adp clk_h}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {clk_adp clk_h}] -to [get_clocks pclk]
