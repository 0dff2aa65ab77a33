// ------------------------------------------------------------------------------
// slot_filter.sv    Match and mask filter for four slot lanes
// ------------------------------------------------------------------------------

module slot_filter #(
  parameter int RULES = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic                        pair_valid,
  input  logic [511:0]                pair_data,
  input  logic [1:0]                  pair_quarter,
  input  logic [7:0]                  pair_seq,
  input  logic [47:0]                 pair_timestamp,
  input  logic [RULES-1:0][63:0]      rule_match,
  input  logic [RULES-1:0][63:0]      rule_mask,
  input  logic [RULES-1:0]            rule_enable,
  input  logic [RULES-1:0]            rule_exclude,
  output logic [3:0][127:0]           slot_data,
  output logic [3:0][RULES-1:0]       slot_hits,
  output logic [3:0][RULES-1:0]       slot_excluded,
  output logic [1:0]                  slot_quarter,
  output logic [7:0]                  slot_seq,
  output logic [47:0]                 slot_timestamp
);

  logic                  filter_clock;
  logic                  held_valid;
  logic [3:0][127:0]     held_data;
  logic [1:0]            held_quarter;
  logic [7:0]            held_seq;
  logic [47:0]           held_timestamp;
  logic [3:0][RULES-1:0] matched;
  logic [3:0][RULES-1:0] hits;
  logic [3:0][RULES-1:0] excluded;

  // Runs while a pair is on its way through, and once more to clear the hits.
  // Both stages stand still during a read-out pause.
  clock_gate filter_gate (
    .clock       (clk),
    .enable      (reset || (!hold && (pair_valid || held_valid || (|slot_hits) || (|slot_excluded)))),
    .test_enable (scan_en),
    .gated_clock (filter_clock)
  );

  // ------------------------------------------------------------------------------
  // Stage 1: capture from the gearbox
  // ------------------------------------------------------------------------------
  always_ff @(posedge filter_clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pair_valid;
    end
  end

  always_ff @(posedge filter_clock) begin
    held_data      <= pair_data;
    held_quarter   <= pair_quarter;
    held_seq       <= pair_seq;
    held_timestamp <= pair_timestamp;
  end

  // ------------------------------------------------------------------------------
  // Masked compare and exclude veto
  // ------------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int r = 0; r < RULES; r++) begin
        matched[lane][r] = held_valid && rule_enable[r] && (((held_data[lane][63:0] ^ rule_match[r]) & rule_mask[r]) == 64'd0);
      end
      excluded[lane] = matched[lane] & rule_exclude;
      hits[lane]     = (|excluded[lane]) ? '0 : (matched[lane] & ~rule_exclude);
    end
  end

  // ------------------------------------------------------------------------------
  // Stage 2: hit vectors
  // ------------------------------------------------------------------------------
  always_ff @(posedge filter_clock) begin
    if (reset) begin
      slot_hits     <= '0;
      slot_excluded <= '0;
    end else begin
      slot_hits     <= hits;
      slot_excluded <= excluded;
    end
  end

  always_ff @(posedge filter_clock) begin
    slot_data      <= held_data;
    slot_quarter   <= held_quarter;
    slot_seq       <= held_seq;
    slot_timestamp <= held_timestamp;
  end

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  // Stage 1 takes the four pairs of every read in quarter order, none twice
  // and none skipped, because a flit is read without a gap. This holds only if
  // the gearbox and the filter see the same pause.
  pair_taken_once : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    hold
      || (pair_valid ? (pair_quarter == (held_valid ? held_quarter + 2'd1 : 2'd0))
                     : (!held_valid || (held_quarter == 2'd3)))
  );

endmodule
