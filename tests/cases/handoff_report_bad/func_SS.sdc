# ------------------------------------------------------------------------------
# func_SS.sdc    Delivered clocks of the bad report case, grade 1250
# ------------------------------------------------------------------------------

create_clock -name clk_adp -period 800.0 [get_ports clk_adp]
create_clock -name pclk -period 10000.0 [get_ports pclk]
