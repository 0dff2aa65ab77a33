# ------------------------------------------------------------------------------
# func.sdc    Functional clocks of the small clock-tree case
# ------------------------------------------------------------------------------

create_clock -name clk_adp -period 888.9 [get_ports clk_adp]
create_generated_clock -name clk_h -source [get_ports clk_adp] -edges {1 2 5} [get_pins u_gate_h/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_adp] -edges {1 2 9} [get_pins u_gate_q/GCLK]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_max_transition 60 -clock_path [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay 100 -clock clk_adp [get_ports din]
set_output_delay 100 -clock pclk [get_ports dout]
