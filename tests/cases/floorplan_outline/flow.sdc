# ------------------------------------------------------------------------------
# flow.sdc    Clock of the hand-made outline case
# ------------------------------------------------------------------------------

create_clock -name clk_adp -period 888.9 [get_ports clk_adp]
