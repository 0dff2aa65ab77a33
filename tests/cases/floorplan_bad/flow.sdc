# ------------------------------------------------------------------------------
# flow.sdc    Clock of the hand-made floorplan case
# ------------------------------------------------------------------------------

create_clock -name clk_adp -period 888.9 [get_ports clk_adp]
