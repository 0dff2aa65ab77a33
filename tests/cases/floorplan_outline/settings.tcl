# ------------------------------------------------------------------------------
# settings.tcl    Frozen outline with a one-chain scan plan
# ------------------------------------------------------------------------------

set vt_tags              {L}
set macro_master         fakeregfile_128x64
set die_area             {0 0 158.166 158.220}
set core_area            {2.16 2.16 156.006 156.060}
set utilization_limit    0.60
set macro_channel        4.0

set pin_layers_side      {M4 M6}
set pin_layers_north     {M5 M7}
set west_flit_pins       {rx_in_* tx_out_*}
set west_control_pins    {rty_* div_sync rst_adp_n}
set west_clock_pin       clk_adp
set east_flit_pins       {tx_in_* rx_out_*}
set north_apb_pins       {apb_* pclk presetn}
set north_scan_pins      {scan_*}
set north_trace_pins     {trace_*}

set scan_chains {
    clk_adp  1
}
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_clock_pattern   scan_clk*
set clock_groups {
    {clk_adp clk_h clk_q}
    {pclk}
}

set max_routing_layer    M7
