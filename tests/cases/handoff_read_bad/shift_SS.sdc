# ------------------------------------------------------------------------------
# shift_SS.sdc    Shift mode without clocks on the held-open gates
# ------------------------------------------------------------------------------

set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports {clk_adp pclk}]

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set_input_delay  -clock scan_clk 4286.9 [get_ports {scan_in* rx_in_* tx_in_* div_sync rty_* trace_tready
                                                    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -clock scan_clk 3713.1 [get_ports {scan_out* rx_out_* tx_out_* trace_tdata* trace_tvalid
                                                    trace_tlast apb_prdata* apb_pready apb_pslverr}]

set_max_delay 10000.0 -from [get_ports {rst_adp_n presetn}]
