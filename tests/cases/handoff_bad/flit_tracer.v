// ------------------------------------------------------------------------------
// flit_tracer.v    Port list of the bad hand-off case
// ------------------------------------------------------------------------------

module flit_tracer (clk_adp,
    rx_in_data,
    tx_out_data);
  input clk_adp;
  input [1:0] rx_in_data;
  output [1:0] tx_out_data;

endmodule
