// ------------------------------------------------------------------------------
// flit_tracer.sv    Top-level ports with an unreset trace valid
// ------------------------------------------------------------------------------

module flit_tracer (
  input  logic         clk_adp,
  input  logic         rst_adp_n,
  input  logic         div_sync,
  input  logic [255:0] rx_in_data,
  input  logic [7:0]   rx_in_ctrl,
  output logic [255:0] rx_out_data,
  output logic [7:0]   rx_out_ctrl,
  input  logic [255:0] tx_in_data,
  input  logic [7:0]   tx_in_ctrl,
  output logic [255:0] tx_out_data,
  output logic [7:0]   tx_out_ctrl,
  input  logic         rty_tx_ack_valid,
  input  logic [7:0]   rty_tx_ack_seq,
  input  logic         rty_rx_accept_valid,
  input  logic [7:0]   rty_rx_accept_seq,
  input  logic         rty_tx_replay_valid,
  input  logic [7:0]   rty_tx_replay_seq,
  input  logic         rty_rx_replay_valid,
  input  logic [7:0]   rty_rx_replay_seq,
  output logic [255:0] trace_tdata,
  output logic         trace_tvalid,
  output logic         trace_tlast,
  input  logic         trace_tready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_reset;
  logic apb_reset;
  logic record_pending;

  // Resets
  always_ff @(posedge clk_adp) begin
    core_reset <= !rst_adp_n;
  end

  always_ff @(posedge pclk) begin
    apb_reset <= !presetn;
  end

  // Flit bus
  always_ff @(posedge clk_adp) begin
    rx_out_data <= rx_in_data;
    tx_out_data <= tx_in_data;
    if (core_reset) begin
      rx_out_ctrl <= '0;
      tx_out_ctrl <= '0;
    end else begin
      rx_out_ctrl <= rx_in_ctrl;
      tx_out_ctrl <= tx_in_ctrl;
    end
  end

  // Trace port: the valid flop has no reset
  always_ff @(posedge clk_adp) begin
    if (trace_tready) begin
      record_pending <= record_pending;
    end
  end

  assign trace_tvalid = record_pending;
  assign trace_tlast  = 1'b1;
  assign trace_tdata  = '0;

  // APB
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_psel && !apb_pready;
    end
  end

  assign apb_prdata  = 32'h4B465452;
  assign apb_pslverr = 1'b0;
  assign scan_out    = '0;

endmodule
