// ------------------------------------------------------------------------------
// counters.sv    Event counters and their snapshot registers
// ------------------------------------------------------------------------------

module counters
  import flit_tracer_pkg::*;
#(
  parameter int RULES = 8
) (
  input  logic                                clk_adp,
  input  logic                                reset_adp,
  input  logic                                clk_h,
  input  logic                                reset_h,
  input  logic                                apb_reset_h,
  input  logic                                scan_en,
  input  logic                                rx_captured,
  input  logic                                rx_delivered,
  input  logic [4:0]                          rx_superseded,
  input  logic                                rx_overflowed,
  input  logic                                rx_misframed,
  input  logic                                rx_replay,
  input  logic                                rx_replay_outside,
  input  logic                                rx_accept_outside,
  input  logic                                tx_captured,
  input  logic                                tx_delivered,
  input  logic                                tx_overflowed,
  input  logic                                tx_misframed,
  input  logic                                tx_replay,
  input  logic                                tx_ack_outside,
  input  logic                                record_written,
  input  logic                                marker_written,
  input  logic [3:0]                          records_dropped,
  input  logic                                div_sync_error,
  input  logic [RULES-1:0][3:0]               rule_hit_count,
  input  logic                                hits_held,
  input  logic                                snapshot_request,
  output logic                                snapshot_acknowledge,
  output logic [COUNT_EVENTS-1:0][31:0]       event_snapshot,
  output logic                                status_snapshot,
  output logic [RULES-1:0][31:0]              hits_snapshot
);

  logic [COUNT_EVENTS-1:0][4:0]  increment;
  logic [COUNT_EVENTS-1:0][4:0]  increment_held;
  logic                          div_sync_held;
  logic [COUNT_EVENTS-1:0][31:0] event_count;
  logic                          div_sync_sticky;
  logic [RULES-1:0][31:0]        hit_count;
  logic                          request;
  logic                          capture;
  logic                          snapshot_clock;

  // ------------------------------------------------------------------------------
  // Event counters in clk_adp
  // ------------------------------------------------------------------------------
  always_comb begin
    increment                         = '0;
    increment[COUNT_RX_CAPTURED]      = {4'd0, rx_captured};
    increment[COUNT_RX_DELIVERED]     = {4'd0, rx_delivered};
    increment[COUNT_RX_SUPERSEDED]    = rx_superseded;
    increment[COUNT_RX_OVERFLOWED]    = {4'd0, rx_overflowed};
    increment[COUNT_RX_MISFRAMED]     = {4'd0, rx_misframed};
    increment[COUNT_RX_REPLAYS]       = {4'd0, rx_replay};
    increment[COUNT_RX_REPLAY_OOW]    = {4'd0, rx_replay_outside};
    increment[COUNT_RX_ACCEPT_OOW]    = {4'd0, rx_accept_outside};
    increment[COUNT_TX_CAPTURED]      = {4'd0, tx_captured};
    increment[COUNT_TX_DELIVERED]     = {4'd0, tx_delivered};
    increment[COUNT_TX_OVERFLOWED]    = {4'd0, tx_overflowed};
    increment[COUNT_TX_MISFRAMED]     = {4'd0, tx_misframed};
    increment[COUNT_TX_REPLAYS]       = {4'd0, tx_replay};
    increment[COUNT_TX_ACK_OOW]       = {4'd0, tx_ack_outside};
    increment[COUNT_REC_WRITTEN]      = {4'd0, record_written};
    increment[COUNT_REC_DROPPED]      = {1'b0, records_dropped};
    increment[COUNT_MARKERS]          = {4'd0, marker_written};
  end

  // Events are registered once before the adders, so a late event from a unit
  // costs the counters one cycle of lag instead of a 32-bit carry in its path.
  always_ff @(posedge clk_adp) begin
    if (reset_adp) begin
      increment_held  <= '0;
      div_sync_held   <= 1'b0;
      event_count     <= '0;
      div_sync_sticky <= 1'b0;
    end else begin
      increment_held <= increment;
      div_sync_held  <= div_sync_error;
      for (int i = 0; i < COUNT_EVENTS; i++) begin
        event_count[i] <= event_count[i] + {27'd0, increment_held[i]};
      end
      if (div_sync_held) begin
        div_sync_sticky <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Rule hit counters in clk_h
  // ------------------------------------------------------------------------------

  // A read-out pause holds the slots in stage 2 of the filters, so they are
  // counted only at the edge that moves them on. The pause comes from clk_adp
  // and is used as an enable, which keeps it out of the adders.
  always_ff @(posedge clk_h) begin
    if (reset_h) begin
      hit_count <= '0;
    end else if (!hits_held) begin
      for (int r = 0; r < RULES; r++) begin
        hit_count[r] <= hit_count[r] + {28'd0, rule_hit_count[r]};
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Snapshot handshake
  // ------------------------------------------------------------------------------
  bit_sync request_sync (
    .clock    (clk_h),
    .reset    (apb_reset_h),
    .data_in  (snapshot_request),
    .data_out (request)
  );

  assign capture = request && !snapshot_acknowledge;

  always_ff @(posedge clk_h) begin
    if (apb_reset_h) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request;
    end
  end

  // ------------------------------------------------------------------------------
  // Snapshot registers
  // ------------------------------------------------------------------------------

  // The clk_adp counters are sampled at the real clk_h edge, so every counter
  // is taken at one instant. The registers keep their value through a core reset.
  clock_gate snapshot_gate (
    .clock       (clk_h),
    .enable      (capture || apb_reset_h),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (apb_reset_h) begin
      event_snapshot  <= '0;
      status_snapshot <= 1'b0;
      hits_snapshot   <= '0;
    end else begin
      event_snapshot  <= event_count;
      status_snapshot <= div_sync_sticky;
      hits_snapshot   <= hit_count;
    end
  end

endmodule
