# ------------------------------------------------------------------------------
# func_SS.sdc    Delivered SDC that reads outside files, grade 1250
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Clocks, derates and crossings from the project's own file
source [file join [file dirname [info script]] clocks.sdc]

set outside [at_mean_arrival clk_adp]
set_input_delay {*}$outside -max 400.0 [get_ports {rx_in_* tx_in_* div_sync}]
set_input_delay {*}$outside -min   0.0 [get_ports {rx_in_* tx_in_* div_sync}]

read_sdc ../constraints/shift.sdc

# Written at the other speed grade, with a bound left as a variable
create_clock -name clk_adp -period 888.9 [get_ports clk_adp]
set_max_delay -ignore_clock_latency $adp_period -from [get_ports rst_adp_n]
