# ------------------------------------------------------------------------------
# capture.sdc    Scan capture mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Capture holds the dividers as shift does: the clock muxes pass scan_clk and
# the divider gates are forced open. scan_en is low, so every scan flop takes
# its functional data input and the functional clock gates follow their enables.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The functional clocks are held low in test, as the integration requires
set_case_analysis 0 [get_ports {clk_adp pclk}]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# No setup uncertainty is specified for scan_clk, and sign-off wants one above
# zero, so 1% of the period is taken
set_clock_uncertainty -setup 100.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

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
# Ports
# ------------------------------------------------------------------------------

# The tester drives and strobes every pin against scan_clk in capture, with
# the budget of shift
set outside [at_mean_arrival scan_clk]

set test_inputs [get_ports {scan_in* rx_in_* tx_in_* div_sync rty_* trace_tready
                            apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set test_outputs [get_ports {scan_out* rx_out_* tx_out_* trace_tdata* trace_tvalid trace_tlast
                             apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$outside -max 4000.0 $test_inputs
set_input_delay  {*}$outside -min    0.0 $test_inputs
set_output_delay {*}$outside -max 4000.0 $test_outputs
set_output_delay {*}$outside -min    0.0 $test_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In scan mode the tester drives both resets straight past the synchronizers,
# and changes them only between capture pulses. Each is bounded by one scan
# period, and has no hold check because it has no launching clock.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_adp_n presetn}]
set_false_path -hold -from [get_ports {rst_adp_n presetn}]
