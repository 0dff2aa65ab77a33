# ------------------------------------------------------------------------------
# flow.sdc    Layout constraints for functional, shift and capture paths
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clocks.sdc]

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# scan_mode and scan_en stay free here, so that the layout times and repairs
# the shift and capture paths beside the functional ones. Capture times the
# functional data paths on scan_clk with a hold check at the same edge: the
# hold multicycles of clocks.sdc name clk_h and clk_q only, and the pclk
# handshakes have no exception on the scan clocks.
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# In shift the divider gates are forced open and pass scan_clk. The divided
# clocks defined on their outputs stop it there, so it is defined again on
# each gate output.
create_generated_clock -name scan_clk_h -add -combinational -source [get_ports scan_clk] \
    -master_clock scan_clk [get_pins u_clock_generator.half_gate.icg/GCLK]
create_generated_clock -name scan_clk_q -add -combinational -source [get_ports scan_clk] \
    -master_clock scan_clk [get_pins u_clock_generator.quarter_gate.icg/GCLK]

set_clock_uncertainty -setup 100.0 [get_clocks {scan_clk scan_clk_h scan_clk_q}]
set_clock_uncertainty -hold    8.0 [get_clocks {scan_clk scan_clk_h scan_clk_q}]

# scan_clk shares the clock muxes with clk_adp and pclk and never runs beside them
set_clock_groups -physically_exclusive \
    -group {scan_clk scan_clk_h scan_clk_q} -group {clk_adp clk_h clk_q pclk}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With scan_mode free, both resets also reach every flop through the scan
# bypass of the synchronizers. These are shift paths, so each reset is bounded
# by the shift period here, as in shift. The functional bound of clocks.sdc
# covers only the synchronizers, and sign-off checks it in func.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_adp_n presetn}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in* scan_en scan_mode}]

set_input_delay  {*}$outside -max 4000.0 $scan_inputs
set_input_delay  {*}$outside -min    0.0 $scan_inputs
set_output_delay {*}$outside -max 4000.0 [get_ports scan_out*]
set_output_delay {*}$outside -min    0.0 [get_ports scan_out*]

# The tester also drives and strobes the functional pins against scan_clk in
# shift. They get that budget beside their functional one, so that their hold
# against the scan clock tree is repaired in the flow and not left to an ECO.
set shift_inputs [get_ports {rx_in_* tx_in_* div_sync rty_* trace_tready
                             apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set shift_outputs [get_ports {rx_out_* tx_out_* trace_tdata* trace_tvalid trace_tlast
                              apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$outside -max 4000.0 -add_delay $shift_inputs
set_input_delay  {*}$outside -min    0.0 -add_delay $shift_inputs
set_output_delay {*}$outside -max 4000.0 -add_delay $shift_outputs
set_output_delay {*}$outside -min    0.0 -add_delay $shift_outputs

# ------------------------------------------------------------------------------
# Scan mux gates
# ------------------------------------------------------------------------------

# scan_mode is a static mode pin that never switches while a clock runs. The
# timer still infers clock gating checks where it meets the root clocks in the
# scan mux gates, and these are disabled here. Sign-off holds scan_mode by case
# analysis in both modes, where the checks do not arise.
set_disable_inferred_clock_gating [get_cells {u_clock_generator.*_mux.selector.*_and}]
