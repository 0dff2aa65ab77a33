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
