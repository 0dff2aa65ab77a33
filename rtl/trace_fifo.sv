// ------------------------------------------------------------------------------
// trace_fifo.sv    Trace record FIFO with drop mode and markers
// ------------------------------------------------------------------------------

module trace_fifo
  import flit_tracer_pkg::*;
#(
  parameter int RULES = 8
) (
  input  logic                                 clk_adp,
  input  logic                                 reset_adp,
  input  logic                                 clk_q,
  input  logic                                 reset_q,
  input  logic                                 scan_en,
  input  logic [1:0]                           phase,
  input  logic [47:0]                          timestamp,
  input  logic [3:0][PICK_HITS_LSB+RULES-1:0]  pick,
  input  logic [2:0]                           pick_count,
  input  logic [3:0]                           pick_excess,
  input  logic                                 read_allowed,
  output logic                                 read_valid,
  output logic [255:0]                         read_data,
  output logic                                 event_written,
  output logic                                 event_marker,
  output logic [3:0]                           event_dropped
);

  localparam int PICK_WIDTH = PICK_HITS_LSB + RULES;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   used;
  logic         read_seen;
  logic         records_full;
  logic         fifo_full;
  logic         resume;

  logic [1:0]   slot;
  logic         frame_start;
  logic         drop_mode;
  logic         leave_drop;
  logic         shifted;
  logic         shifted_frame;
  logic [2:0]   pick_index;
  logic         hit_present;
  logic         pick_lost;
  logic         drop_hit;
  logic         write_hit;
  logic         write_marker;
  logic         write;
  logic [3:0]   dropped;
  logic [31:0]  pending;
  logic [3:0]   frame_drops;
  logic [32:0]  pending_plain;
  logic [32:0]  pending_more;
  logic [32:0]  pending_sum;
  logic [31:0]  pending_next;

  logic [1:0]   data_index;
  logic         data_hit;
  logic         data_is_marker;
  logic [PICK_WIDTH-1:0] chosen_pick;
  logic [255:0] hit_record;
  logic [255:0] marker_record;
  logic [255:0] write_data;
  logic         write_clock;
  logic         read;

  // ------------------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------------------

  // Kept as a count so that the write decision starts from flops. A read taken
  // at a clk_q edge is seen through read_valid in the next clk_adp cycle (slot 0)
  // and subtracted at its end, so that the decision never waits on trace_tready.
  assign read_seen    = frame_start && read_valid;
  assign records_full = read_seen ? (used >= 8'(FIFO_RECORDS + 1)) : (used >= 8'(FIFO_RECORDS));
  assign fifo_full    = read_seen ? 1'b0 : used[7];
  assign resume       = read_seen ? (used <= 8'(FIFO_DEPTH - FIFO_RESUME + 1)) : (used <= 8'(FIFO_DEPTH - FIFO_RESUME));

  // The late write decision only selects between sums formed from flops
  always_ff @(posedge clk_adp) begin
    if (reset_adp) begin
      used <= 8'd0;
    end else if (write && !read_seen) begin
      used <= used + 8'd1;
    end else if (!write && read_seen) begin
      used <= used - 8'd1;
    end
  end

  // ------------------------------------------------------------------------------
  // Write slots
  // ------------------------------------------------------------------------------

  // The picks of a clk_q frame are written in the four clk_adp cycles after
  // the clk_q edge that loaded them (phases 1, 2, 3 and 0).
  assign slot        = phase - 2'd1;
  assign frame_start = (phase == 2'd1);

  // Leaving drop mode puts the marker in slot 0 and moves the picks up by one
  assign leave_drop  = frame_start && drop_mode && resume;
  assign shifted     = frame_start ? leave_drop : shifted_frame;
  assign pick_index  = {1'b0, slot} - {2'b00, shifted};
  assign hit_present = !pick_index[2] && (pick_index < pick_count);
  assign pick_lost   = leave_drop && (pick_count == 3'd4);

  assign drop_hit     = hit_present && (drop_mode || records_full);
  assign write_hit    = hit_present && !drop_mode && !records_full;
  assign write_marker = leave_drop || (!drop_mode && !hit_present && (pending != 32'd0) && !fifo_full);
  assign write        = write_hit || write_marker;

  assign frame_drops = frame_start ? (pick_excess + {3'd0, pick_lost}) : 4'd0;
  assign dropped     = frame_drops + {3'd0, drop_hit};

  // Dropped hits since the last marker, saturating. Both sums are ready before
  // the late drop decision picks one. A marker never meets a dropped pick.
  assign pending_plain = {1'b0, pending} + {29'd0, frame_drops};
  assign pending_more  = {1'b0, pending} + {29'd0, frame_drops} + 33'd1;
  assign pending_sum   = drop_hit ? pending_more : pending_plain;

  always_comb begin
    if (write_marker) begin
      pending_next = {28'd0, frame_drops};
    end else if (pending_sum[32]) begin
      pending_next = 32'hFFFF_FFFF;
    end else begin
      pending_next = pending_sum[31:0];
    end
  end

  always_ff @(posedge clk_adp) begin
    if (reset_adp) begin
      write_pointer <= 8'd0;
      drop_mode     <= 1'b0;
      shifted_frame <= 1'b0;
      pending       <= 32'd0;
    end else begin
      pending       <= pending_next;
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (frame_start) begin
        shifted_frame <= leave_drop;
      end
      if (leave_drop) begin
        drop_mode <= 1'b0;
      end else if (hit_present && records_full) begin
        drop_mode <= 1'b1;
      end
    end
  end

  assign event_written = write_hit;
  assign event_marker  = write_marker;
  assign event_dropped = dropped;

  // ------------------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------------------

  // Chosen without the occupancy, which only decides whether the write happens.
  // Outside slot 0 the shift is the frame's register, so the hit test here does
  // not pass through the resume decision as hit_present does. In drop mode slot
  // 0 holds either the marker or nothing.
  assign data_index     = frame_start ? 2'd0 : (slot - {1'b0, shifted_frame});
  assign data_hit       = ({1'b0, data_index} < pick_count);
  assign data_is_marker = frame_start ? (drop_mode || (pick_count == 3'd0)) : !data_hit;
  assign chosen_pick    = pick[data_index];

  always_comb begin
    hit_record                                 = '0;
    hit_record[RECORD_DIRECTION:0]             = chosen_pick[RECORD_DIRECTION:0];
    hit_record[RECORD_HITS_LSB +: RULES]       = chosen_pick[PICK_HITS_LSB +: RULES];

    marker_record                                             = '0;
    marker_record[MARKER_COUNT_MSB:MARKER_COUNT_LSB]          = pending;
    marker_record[RECORD_TIMESTAMP_MSB:RECORD_TIMESTAMP_LSB]  = timestamp;
    marker_record[RECORD_MARKER]                              = 1'b1;
  end

  assign write_data = data_is_marker ? marker_record : hit_record;

  // ------------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------------
  clock_gate write_gate (
    .clock       (clk_adp),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_2p_128x64 memory (
      .write_clock   (write_clock),
      .write_enable  (write),
      .write_address (write_pointer[6:0]),
      .write_data    (write_data[64 * bank +: 64]),
      .read_clock    (clk_q),
      .read_enable   (read),
      .read_address  (read_pointer[6:0]),
      .read_data     (read_data[64 * bank +: 64])
    );
  end

  // ------------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------------
  assign read = read_allowed && (used != 8'd0);

  always_ff @(posedge clk_q) begin
    if (reset_q) begin
      read_pointer <= 8'd0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {7'd0, read};
      read_valid   <= read;
    end
  end

endmodule
