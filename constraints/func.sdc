# ------------------------------------------------------------------------------
# func.sdc    Functional mode
# ------------------------------------------------------------------------------

# Scan is off in functional mode: the clock muxes pass clk_adp and pclk, and
# every scan flop takes its data input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside test, as the integration requires
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] clocks.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The tester leaves its pins idle in functional mode. Each scan port is still
# timed against the clock of its chain (scan_in order of the layout's
# stitching), with a nominal 100 ps outside, so that scan_out keeps its hold
# check.
set chain_clocks {clk_adp clk_adp clk_adp clk_h clk_h clk_h clk_q pclk}

foreach chain {0 1 2 3 4 5 6 7} clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 100.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min   0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 100.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min   0.0 [get_ports "scan_out\[$chain\]"]
}
