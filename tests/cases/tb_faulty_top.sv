// ------------------------------------------------------------------------------
// tb_faulty_top.sv    Top with one port fault for testbench self-checks
// ------------------------------------------------------------------------------

// The block's top is renamed flit_tracer_core for these runs, and FAULT selects one
// fault at its ports. Each fault must make the named run end with BENCH FAIL:
//   1 workload      rx_out_data bit 0 inverted
//   2 workload      one rx_out_ctrl valid bit lost
//   3 workload      record timestamp bit 128 inverted
//   4 workload      records of sequence numbers ending in F taken unseen
//   5 burst         marker count one too high
//   6 workload      trace_tlast low
//   7 workload      apb_prdata bit 0 inverted
//   8 apb_reset     apb_pslverr held low
//   9 order         first RX accept pulse lost
//  10 backpressure  trace_tdata bit 0 toggling while trace_tready is low
//  11 both_resets   rx_out_ctrl cleared in scan mode
//  12 burst         timestamps one cycle late on markers of 16 drops or more
// Run as: sed 's/^module flit_tracer$/module flit_tracer_core/' rtl/flit_tracer.sv > COPY, then the
// simulator with the RTL files (that copy in place of rtl/flit_tracer.sv), this file with +define+FAULT=N,
// and the bench files, and +test=RUN +period_ns=0.8889.

`timescale 1ns/1ps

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

  localparam int FAULT_NUMBER = `FAULT;

  logic [255:0] rx_data;
  logic [7:0]   rx_ctrl;
  logic [255:0] tdata;
  logic         tvalid;
  logic         tlast;
  logic [31:0]  prdata;
  logic         pslverr;
  logic         rx_accept_valid;
  logic         hidden;
  logic         accept_previous;
  int           accept_pulses;
  logic         toggle;
  int           cycle;

  flit_tracer_core core (
    .clk_adp             (clk_adp),
    .rst_adp_n           (rst_adp_n),
    .div_sync            (div_sync),
    .rx_in_data          (rx_in_data),
    .rx_in_ctrl          (rx_in_ctrl),
    .rx_out_data         (rx_data),
    .rx_out_ctrl         (rx_ctrl),
    .tx_in_data          (tx_in_data),
    .tx_in_ctrl          (tx_in_ctrl),
    .tx_out_data         (tx_out_data),
    .tx_out_ctrl         (tx_out_ctrl),
    .rty_tx_ack_valid    (rty_tx_ack_valid),
    .rty_tx_ack_seq      (rty_tx_ack_seq),
    .rty_rx_accept_valid (rx_accept_valid),
    .rty_rx_accept_seq   (rty_rx_accept_seq),
    .rty_tx_replay_valid (rty_tx_replay_valid),
    .rty_tx_replay_seq   (rty_tx_replay_seq),
    .rty_rx_replay_valid (rty_rx_replay_valid),
    .rty_rx_replay_seq   (rty_rx_replay_seq),
    .trace_tdata         (tdata),
    .trace_tvalid        (tvalid),
    .trace_tlast         (tlast),
    .trace_tready        (trace_tready | hidden),
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (pslverr),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Fault state
  initial begin
    cycle = 0;
    accept_previous = 1'b0;
    accept_pulses = 0;
    toggle = 1'b0;
  end

  always @(posedge clk_adp) begin
    cycle <= cycle + 1;
    toggle <= ~toggle;
    accept_previous <= rty_rx_accept_valid;
    if (accept_previous && !rty_rx_accept_valid)
      accept_pulses <= accept_pulses + 1;
  end

  assign hidden = (FAULT_NUMBER == 4) && tvalid && !tdata[189] && tdata[179:176] == 4'hF && cycle > 2000;
  assign rx_accept_valid = rty_rx_accept_valid && !(FAULT_NUMBER == 9 && accept_pulses == 0);

  // Faulty ports
  always_comb begin
    rx_out_data = rx_data;
    rx_out_ctrl = rx_ctrl;
    trace_tdata = tdata;
    trace_tvalid = tvalid && !hidden;
    trace_tlast = tlast;
    apb_prdata = prdata;
    apb_pslverr = pslverr;
    case (FAULT_NUMBER)
      1: rx_out_data[0] = ~rx_data[0];
      2: if (cycle == 3000) rx_out_ctrl[0] = 1'b0;
      3: if (!tdata[189]) trace_tdata[128] = ~tdata[128];
      5: if (tdata[189]) trace_tdata[31:0] = tdata[31:0] + 32'd1;
      6: trace_tlast = 1'b0;
      7: apb_prdata[0] = ~prdata[0];
      8: apb_pslverr = 1'b0;
      10: if (tvalid && !trace_tready) trace_tdata[0] = tdata[0] ^ toggle;
      11: if (scan_mode) rx_out_ctrl = 8'h00;
      12: if (tdata[189] && tdata[31:0] >= 32'd16) trace_tdata[175:128] = tdata[175:128] + 48'd1;
      default: ;
    endcase
  end

endmodule
