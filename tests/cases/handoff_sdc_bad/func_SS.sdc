# ------------------------------------------------------------------------------
# func_SS.sdc    Delivered SDC that still reads outside files
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Clocks, derates and crossings from the project's own file
source [file join [file dirname [info script]] clocks.sdc]

set outside [at_mean_arrival clk_adp]
set_input_delay {*}$outside -max 400.0 [get_ports {rx_in_* tx_in_* div_sync}]
set_input_delay {*}$outside -min   0.0 [get_ports {rx_in_* tx_in_* div_sync}]

read_sdc ../constraints/shift.sdc
