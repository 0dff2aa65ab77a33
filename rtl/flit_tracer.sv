// ------------------------------------------------------------------------------
// flit_tracer.sv    Die-to-die link flit tracer, top level
// ------------------------------------------------------------------------------

module flit_tracer
  import flit_tracer_pkg::*;
#(
  parameter int RULES = RULES_DEFAULT
) (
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

  localparam int PICK_WIDTH = PICK_HITS_LSB + RULES;

  // ------------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------------
  logic       clk_adp_root;
  logic       pclk_root;
  logic       clk_h;
  logic       clk_q;
  logic [1:0] phase;
  logic       div_sync_load;
  logic       div_sync_error;
  logic       counter_reset;
  logic       core_reset_adp;
  logic       core_reset_h;
  logic       core_reset_q;
  logic       apb_reset_pclk;
  logic       apb_reset_h;

  clock_generator u_clock_generator (
    .clk_adp        (clk_adp),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .counter_reset  (counter_reset),
    .core_reset     (core_reset_adp),
    .clk_adp_root   (clk_adp_root),
    .pclk_root      (pclk_root),
    .clk_h          (clk_h),
    .clk_q          (clk_q),
    .phase          (phase),
    .div_sync_load  (div_sync_load),
    .div_sync_error (div_sync_error)
  );

  reset_control u_reset_control (
    .clk_adp        (clk_adp_root),
    .clk_h          (clk_h),
    .clk_q          (clk_q),
    .pclk           (pclk_root),
    .rst_adp_n      (rst_adp_n),
    .presetn        (presetn),
    .scan_mode      (scan_mode),
    .phase          (phase),
    .div_sync_load  (div_sync_load),
    .counter_reset  (counter_reset),
    .core_reset_adp (core_reset_adp),
    .core_reset_h   (core_reset_h),
    .core_reset_q   (core_reset_q),
    .apb_reset_pclk (apb_reset_pclk),
    .apb_reset_h    (apb_reset_h)
  );

  // ------------------------------------------------------------------------------
  // Pass-through and timestamp
  // ------------------------------------------------------------------------------
  logic [255:0] rx_tap_data;
  logic [7:0]   rx_tap_ctrl;
  logic [255:0] tx_stage1_data;
  logic [7:0]   tx_stage1_ctrl;
  logic [47:0]  timestamp;

  pass_through u_rx_pass (
    .clk         (clk_adp_root),
    .reset       (core_reset_adp),
    .in_data     (rx_in_data),
    .in_ctrl     (rx_in_ctrl),
    .stage1_data (rx_tap_data),
    .stage1_ctrl (rx_tap_ctrl),
    .out_data    (rx_out_data),
    .out_ctrl    (rx_out_ctrl)
  );

  // TX is tapped after its second stage, which also sits at the west edge
  pass_through u_tx_pass (
    .clk         (clk_adp_root),
    .reset       (core_reset_adp),
    .in_data     (tx_in_data),
    .in_ctrl     (tx_in_ctrl),
    .stage1_data (tx_stage1_data),
    .stage1_ctrl (tx_stage1_ctrl),
    .out_data    (tx_out_data),
    .out_ctrl    (tx_out_ctrl)
  );

  timestamp u_timestamp (
    .clk   (clk_adp_root),
    .reset (core_reset_adp),
    .count (timestamp)
  );

  // ------------------------------------------------------------------------------
  // Retry port and mirrors
  // ------------------------------------------------------------------------------
  logic         tx_release_valid;
  logic [7:0]   tx_release_seq;
  logic         rx_release_valid;
  logic [7:0]   rx_release_seq;
  logic         tx_replay_valid;
  logic [7:0]   tx_replay_seq;
  logic         rx_replay_valid;
  logic [7:0]   rx_replay_seq;

  retry_interface u_retry_interface (
    .clk                 (clk_h),
    .reset               (core_reset_h),
    .rty_tx_ack_valid    (rty_tx_ack_valid),
    .rty_tx_ack_seq      (rty_tx_ack_seq),
    .rty_rx_accept_valid (rty_rx_accept_valid),
    .rty_rx_accept_seq   (rty_rx_accept_seq),
    .rty_tx_replay_valid (rty_tx_replay_valid),
    .rty_tx_replay_seq   (rty_tx_replay_seq),
    .rty_rx_replay_valid (rty_rx_replay_valid),
    .rty_rx_replay_seq   (rty_rx_replay_seq),
    .tx_release_valid    (tx_release_valid),
    .tx_release_seq      (tx_release_seq),
    .rx_release_valid    (rx_release_valid),
    .rx_release_seq      (rx_release_seq),
    .tx_replay_valid     (tx_replay_valid),
    .tx_replay_seq       (tx_replay_seq),
    .rx_replay_valid     (rx_replay_valid),
    .rx_replay_seq       (rx_replay_seq)
  );

  logic               pause;
  logic               read_hold;
  logic [1:0]         mirror_room;
  logic [1:0]         read_valid;
  logic [1:0][255:0]  read_data;
  logic [1:0][2:0]    read_beat;
  logic [1:0][7:0]    read_seq;
  logic [1:0][47:0]   read_timestamp;
  logic [1:0]         event_captured;
  logic [1:0]         event_delivered;
  logic [1:0][4:0]    event_superseded;
  logic [1:0]         event_overflowed;
  logic [1:0]         event_misframed;
  logic [1:0]         event_replay;
  logic [1:0]         event_replay_outside;
  logic [1:0]         event_release_outside;

  flit_mirror #(.TRANSMIT(1'b0)) u_rx_mirror (
    .clk                   (clk_adp_root),
    .reset                 (core_reset_adp),
    .phase                 (phase),
    .read_hold             (read_hold),
    .pause                 (pause),
    .room                  (mirror_room[0]),
    .tap_data              (rx_tap_data),
    .tap_ctrl              (rx_tap_ctrl),
    .timestamp             (timestamp),
    .release_valid         (rx_release_valid),
    .release_seq           (rx_release_seq),
    .replay_valid          (rx_replay_valid),
    .replay_seq            (rx_replay_seq),
    .read_valid            (read_valid[0]),
    .read_data             (read_data[0]),
    .read_beat             (read_beat[0]),
    .read_seq              (read_seq[0]),
    .read_timestamp        (read_timestamp[0]),
    .event_captured        (event_captured[0]),
    .event_delivered       (event_delivered[0]),
    .event_superseded      (event_superseded[0]),
    .event_overflowed      (event_overflowed[0]),
    .event_misframed       (event_misframed[0]),
    .event_replay          (event_replay[0]),
    .event_replay_outside  (event_replay_outside[0]),
    .event_release_outside (event_release_outside[0])
  );

  flit_mirror #(.TRANSMIT(1'b1)) u_tx_mirror (
    .clk                   (clk_adp_root),
    .reset                 (core_reset_adp),
    .phase                 (phase),
    .read_hold             (read_hold),
    .pause                 (pause),
    .room                  (mirror_room[1]),
    .tap_data              (tx_out_data),
    .tap_ctrl              (tx_out_ctrl),
    .timestamp             (timestamp),
    .release_valid         (tx_release_valid),
    .release_seq           (tx_release_seq),
    .replay_valid          (tx_replay_valid),
    .replay_seq            (tx_replay_seq),
    .read_valid            (read_valid[1]),
    .read_data             (read_data[1]),
    .read_beat             (read_beat[1]),
    .read_seq              (read_seq[1]),
    .read_timestamp        (read_timestamp[1]),
    .event_captured        (event_captured[1]),
    .event_delivered       (event_delivered[1]),
    .event_superseded      (event_superseded[1]),
    .event_overflowed      (event_overflowed[1]),
    .event_misframed       (event_misframed[1]),
    .event_replay          (event_replay[1]),
    .event_replay_outside  (event_replay_outside[1]),
    .event_release_outside (event_release_outside[1])
  );

  // ------------------------------------------------------------------------------
  // Gearboxes, rules and filters, one lane set per direction (0 RX, 1 TX)
  // ------------------------------------------------------------------------------
  logic [1:0]                   pair_valid;
  logic [1:0][511:0]            pair_data;
  logic [1:0][1:0]              pair_quarter;
  logic [1:0][7:0]              pair_seq;
  logic [1:0][47:0]             pair_timestamp;

  logic                         commit_request;
  logic                         commit_acknowledge;
  logic [RULES-1:0][63:0]       master_match;
  logic [RULES-1:0][63:0]       master_mask;
  logic [RULES-1:0][2:0]        master_config;
  logic [RULES-1:0]             master_exclude;
  logic [1:0]                   master_record_enable;
  logic [RULES-1:0][63:0]       rule_match;
  logic [RULES-1:0][63:0]       rule_mask;
  logic [1:0][RULES-1:0]        rule_enable;
  logic [RULES-1:0]             rule_exclude;

  logic [1:0][3:0][127:0]       slot_data;
  logic [1:0][3:0][RULES-1:0]   slot_hits;
  logic [1:0][3:0][RULES-1:0]   slot_excluded;
  logic [1:0][1:0]              slot_quarter;
  logic [1:0][7:0]              slot_seq;
  logic [1:0][47:0]             slot_timestamp;

  rule_table #(.RULES(RULES)) u_rule_table (
    .clk                  (clk_h),
    .reset                (apb_reset_h),
    .scan_en              (scan_en),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge),
    .master_match         (master_match),
    .master_mask          (master_mask),
    .master_config        (master_config),
    .master_exclude       (master_exclude),
    .master_record_enable (master_record_enable),
    .rule_match           (rule_match),
    .rule_mask            (rule_mask),
    .rx_enable            (rule_enable[0]),
    .tx_enable            (rule_enable[1]),
    .rule_exclude         (rule_exclude)
  );

  for (genvar direction = 0; direction < 2; direction++) begin : gen_direction
    gearbox u_gearbox (
      .clk            (clk_adp_root),
      .reset          (core_reset_adp),
      .phase          (phase),
      .hold           (pause),
      .read_valid     (read_valid[direction]),
      .read_data      (read_data[direction]),
      .read_beat      (read_beat[direction]),
      .read_seq       (read_seq[direction]),
      .read_timestamp (read_timestamp[direction]),
      .pair_valid     (pair_valid[direction]),
      .pair_data      (pair_data[direction]),
      .pair_quarter   (pair_quarter[direction]),
      .pair_seq       (pair_seq[direction]),
      .pair_timestamp (pair_timestamp[direction])
    );

    slot_filter #(.RULES(RULES)) u_slot_filter (
      .clk            (clk_h),
      .reset          (core_reset_h),
      .scan_en        (scan_en),
      .hold           (pause),
      .pair_valid     (pair_valid[direction]),
      .pair_data      (pair_data[direction]),
      .pair_quarter   (pair_quarter[direction]),
      .pair_seq       (pair_seq[direction]),
      .pair_timestamp (pair_timestamp[direction]),
      .rule_match     (rule_match),
      .rule_mask      (rule_mask),
      .rule_enable    (rule_enable[direction]),
      .rule_exclude   (rule_exclude),
      .slot_data      (slot_data[direction]),
      .slot_hits      (slot_hits[direction]),
      .slot_excluded  (slot_excluded[direction]),
      .slot_quarter   (slot_quarter[direction]),
      .slot_seq       (slot_seq[direction]),
      .slot_timestamp (slot_timestamp[direction])
    );
  end

  // ------------------------------------------------------------------------------
  // Record merge, trace FIFO and trace port
  // ------------------------------------------------------------------------------
  logic [3:0][PICK_WIDTH-1:0]   pick;
  logic [2:0]                   pick_count;
  logic [3:0]                   pick_excess;
  logic [RULES-1:0][3:0]        rule_hit_count;
  logic                         read_allowed;
  logic                         fifo_valid;
  logic [255:0]                 fifo_data;
  logic                         record_written;
  logic                         marker_written;
  logic [3:0]                   records_dropped;

  record_merge #(.RULES(RULES)) u_record_merge (
    .clk_adp        (clk_adp_root),
    .reset_adp      (core_reset_adp),
    .clk_h          (clk_h),
    .reset_h        (core_reset_h),
    .clk_q          (clk_q),
    .reset_q        (core_reset_q),
    .scan_en        (scan_en),
    .phase          (phase),
    .slot_data      (slot_data),
    .slot_hits      (slot_hits),
    .slot_excluded  (slot_excluded),
    .slot_quarter   (slot_quarter),
    .slot_seq       (slot_seq),
    .slot_timestamp (slot_timestamp),
    .mirror_room    (mirror_room),
    .pause          (pause),
    .read_hold      (read_hold),
    .pick           (pick),
    .pick_count     (pick_count),
    .pick_excess    (pick_excess),
    .rule_hit_count (rule_hit_count)
  );

  trace_fifo #(.RULES(RULES)) u_trace_fifo (
    .clk_adp       (clk_adp_root),
    .reset_adp     (core_reset_adp),
    .clk_q         (clk_q),
    .reset_q       (core_reset_q),
    .scan_en       (scan_en),
    .phase         (phase),
    .timestamp     (timestamp),
    .pick          (pick),
    .pick_count    (pick_count),
    .pick_excess   (pick_excess),
    .read_allowed  (read_allowed),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .event_written (record_written),
    .event_marker  (marker_written),
    .event_dropped (records_dropped)
  );

  trace_output u_trace_output (
    .clk          (clk_q),
    .reset        (core_reset_q),
    .in_valid     (fifo_valid),
    .in_data      (fifo_data),
    .read_allowed (read_allowed),
    .trace_tdata  (trace_tdata),
    .trace_tvalid (trace_tvalid),
    .trace_tlast  (trace_tlast),
    .trace_tready (trace_tready)
  );

  // ------------------------------------------------------------------------------
  // Registers and counters
  // ------------------------------------------------------------------------------
  logic                         snapshot_request;
  logic                         snapshot_acknowledge;
  logic [COUNT_EVENTS-1:0][31:0] event_snapshot;
  logic                         status_snapshot;
  logic [RULES-1:0][31:0]       hits_snapshot;

  counters #(.RULES(RULES)) u_counters (
    .clk_adp              (clk_adp_root),
    .reset_adp            (core_reset_adp),
    .clk_h                (clk_h),
    .reset_h              (core_reset_h),
    .apb_reset_h          (apb_reset_h),
    .scan_en              (scan_en),
    .rx_captured          (event_captured[0]),
    .rx_delivered         (event_delivered[0]),
    .rx_superseded        (event_superseded[0]),
    .rx_overflowed        (event_overflowed[0]),
    .rx_misframed         (event_misframed[0]),
    .rx_replay            (event_replay[0]),
    .rx_replay_outside    (event_replay_outside[0]),
    .rx_accept_outside    (event_release_outside[0]),
    .tx_captured          (event_captured[1]),
    .tx_delivered         (event_delivered[1]),
    .tx_overflowed        (event_overflowed[1]),
    .tx_misframed         (event_misframed[1]),
    .tx_replay            (event_replay[1]),
    .tx_ack_outside       (event_release_outside[1]),
    .record_written       (record_written),
    .marker_written       (marker_written),
    .records_dropped      (records_dropped),
    .div_sync_error       (div_sync_error),
    .rule_hit_count       (rule_hit_count),
    .hits_held            (pause),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .event_snapshot       (event_snapshot),
    .status_snapshot      (status_snapshot),
    .hits_snapshot        (hits_snapshot)
  );

  apb_registers #(.RULES(RULES)) u_apb_registers (
    .pclk                 (pclk_root),
    .reset                (apb_reset_pclk),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_reset           (core_reset_adp),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .master_match         (master_match),
    .master_mask          (master_mask),
    .master_config        (master_config),
    .master_exclude       (master_exclude),
    .master_record_enable (master_record_enable),
    .event_snapshot       (event_snapshot),
    .status_snapshot      (status_snapshot),
    .hits_snapshot        (hits_snapshot)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
