# ------------------------------------------------------------------------------
# flow.sdc    Clocks of the hand-made floorplan case
# ------------------------------------------------------------------------------

create_clock -name clk_adp -period 888.9 [get_ports clk_adp]
create_clock -name pclk -period 10000 [get_ports pclk]
