// ------------------------------------------------------------------------------
// record_merge.sv    Frame merge and four-record pick
// ------------------------------------------------------------------------------

module record_merge
  import flit_tracer_pkg::*;
#(
  parameter int RULES = 8
) (
  input  logic                                 clk_adp,
  input  logic                                 reset_adp,
  input  logic                                 clk_h,
  input  logic                                 reset_h,
  input  logic                                 clk_q,
  input  logic                                 reset_q,
  input  logic                                 scan_en,
  input  logic [1:0]                           phase,
  input  logic [1:0][3:0][127:0]               slot_data,
  input  logic [1:0][3:0][RULES-1:0]           slot_hits,
  input  logic [1:0][3:0][RULES-1:0]           slot_excluded,
  input  logic [1:0][1:0]                      slot_quarter,
  input  logic [1:0][7:0]                      slot_seq,
  input  logic [1:0][47:0]                     slot_timestamp,
  input  logic [1:0]                           mirror_room,
  output logic                                 pause,
  output logic                                 read_hold,
  output logic [3:0][PICK_HITS_LSB+RULES-1:0]  pick,
  output logic [2:0]                           pick_count,
  output logic [3:0]                           pick_excess,
  output logic [RULES-1:0][3:0]                rule_hit_count
);

  localparam int PICK_WIDTH = PICK_HITS_LSB + RULES;

  logic                         merge_clock;
  logic                         pick_clock;
  logic                         quarter_edge;

  logic [1:0][3:0][127:0]       first_data;
  logic [1:0][3:0][RULES-1:0]   first_hits;
  logic [1:0][1:0]              first_quarter;
  logic [1:0][7:0]              first_seq;
  logic [1:0][47:0]             first_timestamp;

  logic [15:0][127:0]           candidate_data;
  logic [15:0][RULES-1:0]       candidate_hits;
  logic [15:0]                  candidate_hit;
  logic [15:0]                  candidate_valid;
  logic [3:0][1:0]              group_quarter;
  logic [3:0][7:0]              group_seq;
  logic [3:0][47:0]             group_timestamp;

  logic [3:0][3:0][3:0]         in_group;
  logic [2:0][3:0]              group_total;
  logic [3:0][3:0]              group_offset;
  logic [15:0][3:0]             ahead;
  logic [3:0][15:0]             select;
  logic [3:0][3:0]              group_select;
  logic [15:0]                  picked;
  logic                         more_than_four;
  logic [4:0]                   remaining;
  logic [3:0][PICK_WIDTH-1:0]   frame_pick;
  logic [2:0]                   count_next;
  logic [3:0]                   excess_next;

  logic [3:0][PICK_WIDTH-1:0]   held_pick;
  logic [2:0]                   held_count;
  logic [3:0]                   held_excess;
  logic [15:0]                  taken;

  logic                         decision_edge;
  logic                         pause_next;

  // An edge of clk_h that ends a phase 0 cycle is also an edge of clk_q
  assign quarter_edge = (phase == 2'd0);

  clock_gate merge_gate (
    .clock       (clk_h),
    .enable      (reset_h || (|slot_hits) || (|first_hits) || (held_count != 3'd0)),
    .test_enable (scan_en),
    .gated_clock (merge_clock)
  );

  // ------------------------------------------------------------------------------
  // First half of the frame
  // ------------------------------------------------------------------------------

  // A paused frame keeps its first half over the next quarter edge
  always_ff @(posedge merge_clock) begin
    if (reset_h) begin
      first_hits <= '0;
    end else if (quarter_edge && !pause) begin
      first_hits <= slot_hits;
    end
  end

  always_ff @(posedge merge_clock) begin
    if (quarter_edge && !pause) begin
      first_data      <= slot_data;
      first_quarter   <= slot_quarter;
      first_seq       <= slot_seq;
      first_timestamp <= slot_timestamp;
    end
  end

  // ------------------------------------------------------------------------------
  // Candidates in delivered order
  // ------------------------------------------------------------------------------

  // Groups of four lanes: RX first half, RX second half, TX first, TX second
  always_comb begin
    for (int direction = 0; direction < 2; direction++) begin
      group_quarter[2 * direction]       = first_quarter[direction];
      group_quarter[2 * direction + 1]   = slot_quarter[direction];
      group_seq[2 * direction]           = first_seq[direction];
      group_seq[2 * direction + 1]       = slot_seq[direction];
      group_timestamp[2 * direction]     = first_timestamp[direction];
      group_timestamp[2 * direction + 1] = slot_timestamp[direction];
      for (int lane = 0; lane < 4; lane++) begin
        candidate_data[8 * direction + lane]     = first_data[direction][lane];
        candidate_data[8 * direction + 4 + lane] = slot_data[direction][lane];
        candidate_hits[8 * direction + lane]     = first_hits[direction][lane];
        candidate_hits[8 * direction + 4 + lane] = slot_hits[direction][lane];
      end
    end
    for (int k = 0; k < 16; k++) begin
      candidate_hit[k]   = |candidate_hits[k];
      candidate_valid[k] = candidate_hit[k] && !taken[k];
    end
  end

  // ------------------------------------------------------------------------------
  // Compaction
  // ------------------------------------------------------------------------------

  // Counts are thermometers saturating at four (bit j set for at least j+1).
  // They are summed per group of four lanes and then across the groups, which
  // keeps the prefix count to a few gate levels.
  function automatic logic [3:0] add_saturated(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      in_group[g][0] = 4'b0000;
      for (int lane = 1; lane < 4; lane++) begin
        in_group[g][lane] = add_saturated(in_group[g][lane - 1], {3'b000, candidate_valid[4 * g + lane - 1]});
      end
    end
    for (int g = 0; g < 3; g++) begin
      group_total[g] = add_saturated(in_group[g][3], {3'b000, candidate_valid[4 * g + 3]});
    end
  end

  assign group_offset[0] = 4'b0000;
  assign group_offset[1] = group_total[0];
  assign group_offset[2] = add_saturated(group_total[0], group_total[1]);
  assign group_offset[3] = add_saturated(add_saturated(group_total[0], group_total[1]), group_total[2]);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ahead[k] = add_saturated(group_offset[k / 4], in_group[k / 4][k % 4]);
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      select[0][k] = candidate_valid[k] && !ahead[k][0];
      select[1][k] = candidate_valid[k] && ahead[k][0] && !ahead[k][1];
      select[2][k] = candidate_valid[k] && ahead[k][1] && !ahead[k][2];
      select[3][k] = candidate_valid[k] && ahead[k][2] && !ahead[k][3];
    end
  end

  // A fifth hit is one with four hits ahead of it. The pause decision takes it
  // from the prefix count, whose path is much shorter than the full count's.
  always_comb begin
    more_than_four = 1'b0;
    for (int k = 0; k < 16; k++) begin
      picked[k]      = select[0][k] || select[1][k] || select[2][k] || select[3][k];
      more_than_four = more_than_four || (candidate_valid[k] && ahead[k][3]);
    end
  end

  always_comb begin
    remaining = 5'd0;
    for (int k = 0; k < 16; k++) begin
      remaining = remaining + {4'd0, candidate_valid[k]};
    end
  end

  // One-hot selects into an AND-OR mux for every pick
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int g = 0; g < 4; g++) begin
        group_select[j][g] = |select[j][4 * g +: 4];
      end
      frame_pick[j] = '0;
      for (int k = 0; k < 16; k++) begin
        if (select[j][k]) begin
          frame_pick[j][RECORD_SLOT_MSB:RECORD_SLOT_LSB] = frame_pick[j][RECORD_SLOT_MSB:RECORD_SLOT_LSB] | candidate_data[k];
          frame_pick[j][PICK_HITS_LSB +: RULES]          = frame_pick[j][PICK_HITS_LSB +: RULES] | candidate_hits[k];
          frame_pick[j][RECORD_INDEX_LSB +: 2]           = frame_pick[j][RECORD_INDEX_LSB +: 2] | 2'(k % 4);
        end
      end
      for (int g = 0; g < 4; g++) begin
        if (group_select[j][g]) begin
          frame_pick[j][RECORD_TIMESTAMP_MSB:RECORD_TIMESTAMP_LSB] = frame_pick[j][RECORD_TIMESTAMP_MSB:RECORD_TIMESTAMP_LSB] | group_timestamp[g];
          frame_pick[j][RECORD_SEQ_MSB:RECORD_SEQ_LSB]             = frame_pick[j][RECORD_SEQ_MSB:RECORD_SEQ_LSB] | group_seq[g];
          frame_pick[j][RECORD_INDEX_LSB + 2 +: 2]                 = frame_pick[j][RECORD_INDEX_LSB + 2 +: 2] | group_quarter[g];
        end
      end
      frame_pick[j][RECORD_DIRECTION] = group_select[j][2] || group_select[j][3];
    end
  end

  // ------------------------------------------------------------------------------
  // Read-out pause in clk_adp
  // ------------------------------------------------------------------------------

  // Decided at the clk_adp edge just before each pick edge, from the frame as
  // the last clk_h edge left it, and registered there. The register holds the
  // clk_h side at the next two clk_h edges and the mirror data side at the next
  // four clk_adp edges. The mirror address side holds one edge earlier, at the
  // decision edge itself, so it takes the decision before it is registered.
  assign decision_edge = (phase == 2'd1);
  assign pause_next    = more_than_four && (&mirror_room);
  assign read_hold     = decision_edge ? pause_next : pause;

  always_ff @(posedge clk_adp) begin
    if (reset_adp) begin
      pause <= 1'b0;
    end else if (decision_edge) begin
      pause <= pause_next;
    end
  end

  // ------------------------------------------------------------------------------
  // Picks in clk_h, loaded at the edge between clk_q edges
  // ------------------------------------------------------------------------------

  // Hits beyond the four are dropped only when the frame moves on without a pause
  assign count_next  = more_than_four ? 3'd4 : remaining[2:0];
  assign excess_next = (more_than_four && !pause) ? 4'(remaining - 5'd4) : 4'd0;

  always_ff @(posedge merge_clock) begin
    if (reset_h) begin
      held_count  <= 3'd0;
      held_excess <= 4'd0;
    end else if (!quarter_edge) begin
      held_count  <= count_next;
      held_excess <= excess_next;
    end
  end

  // Candidates already written while the frame is paused
  always_ff @(posedge merge_clock) begin
    if (reset_h) begin
      taken <= '0;
    end else if (!quarter_edge) begin
      taken <= pause ? (taken | picked) : '0;
    end
  end

  always_ff @(posedge merge_clock) begin
    if (!quarter_edge) begin
      held_pick <= frame_pick;
    end
  end

  // The clk_q capture below relies on this for its hold multicycle
  held_pick_launch : assert property (
    @(posedge clk_h) disable iff (reset_h !== 1'b0)
    !$past(quarter_edge)
      || ({held_pick, held_count, held_excess} == $past({held_pick, held_count, held_excess}))
  );

  // ------------------------------------------------------------------------------
  // Picks in clk_q
  // ------------------------------------------------------------------------------
  clock_gate pick_gate (
    .clock       (clk_q),
    .enable      (reset_q || (held_count != 3'd0) || (pick_count != 3'd0)),
    .test_enable (scan_en),
    .gated_clock (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    if (reset_q) begin
      pick_count  <= 3'd0;
      pick_excess <= 4'd0;
    end else begin
      pick_count  <= held_count;
      pick_excess <= held_excess;
    end
  end

  always_ff @(posedge pick_clock) begin
    pick <= held_pick;
  end

  // ------------------------------------------------------------------------------
  // Hits per rule in stage 2
  // ------------------------------------------------------------------------------
  always_comb begin
    for (int r = 0; r < RULES; r++) begin
      rule_hit_count[r] = 4'd0;
      for (int direction = 0; direction < 2; direction++) begin
        for (int lane = 0; lane < 4; lane++) begin
          rule_hit_count[r] = rule_hit_count[r] + {3'd0, slot_hits[direction][lane][r] || slot_excluded[direction][lane][r]};
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Pause checks
  // ------------------------------------------------------------------------------

  // Taken candidates are hits, and no hit that is still to be written lies
  // ahead of a taken one in delivered order
  logic taken_in_order;
  logic open_ahead;

  always_comb begin
    taken_in_order = 1'b1;
    open_ahead     = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (taken[k] && (open_ahead || !candidate_hit[k])) begin
        taken_in_order = 1'b0;
      end
      if (candidate_valid[k]) begin
        open_ahead = 1'b1;
      end
    end
  end

  taken_prefix : assert property (
    @(posedge clk_h) disable iff (reset_h !== 1'b0)
    taken_in_order
  );

  // A paused pick adds exactly its picks to the taken mask, so none is written twice
  taken_grows_by_picks : assert property (
    @(posedge clk_h) disable iff (reset_h !== 1'b0)
    !$past(!quarter_edge && pause)
      || ($countones(taken) == $countones($past(taken)) + int'(held_count))
  );

  // The prefix count and the full count agree on a fifth hit
  fifth_hit : assert property (
    @(posedge clk_h) disable iff (reset_h !== 1'b0)
    more_than_four == (remaining > 5'd4)
  );

  // When the frame moves on, each of its hits is written or counted as dropped
  frame_accounted : assert property (
    @(posedge clk_h) disable iff (reset_h !== 1'b0)
    quarter_edge || pause
      || ($countones(candidate_hit) == $countones(taken) + int'(count_next) + int'(excess_next))
  );

  // Stage 2 of both filters and the first half stand still while paused
  frame_held : assert property (
    @(posedge clk_h) disable iff (reset_h !== 1'b0)
    !$past(pause) || ({first_hits, slot_hits} == $past({first_hits, slot_hits}))
  );

  // Holds come in whole windows of four clk_adp edges, from the decision edge
  // through the next quarter edge
  hold_window : assert property (
    @(posedge clk_adp) disable iff (reset_adp !== 1'b0)
    decision_edge || (read_hold == $past(read_hold))
  );

endmodule
