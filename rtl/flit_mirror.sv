// ------------------------------------------------------------------------------
// flit_mirror.sv    Replay-window mirror for one link direction
// ------------------------------------------------------------------------------

module flit_mirror #(
  parameter bit TRANSMIT = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   phase,
  input  logic [255:0] tap_data,
  input  logic [7:0]   tap_ctrl,
  input  logic [47:0]  timestamp,
  input  logic         release_valid,
  input  logic [7:0]   release_seq,
  input  logic         replay_valid,
  input  logic [7:0]   replay_seq,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [2:0]   read_beat,
  output logic [7:0]   read_seq,
  output logic [47:0]  read_timestamp,
  output logic         event_captured,
  output logic         event_delivered,
  output logic [4:0]   event_superseded,
  output logic         event_overflowed,
  output logic         event_misframed,
  output logic         event_replay,
  output logic         event_replay_outside,
  output logic         event_release_outside
);

  localparam int  ENTRIES = 16;
  localparam bit  RECEIVE = !TRANSMIT;

  typedef enum logic [1:0] {
    IDLE,
    WRITING,
    SKIPPING,
    ABORTED
  } capture_mode_t;

  // Entries from start up to, but not including, stop, going round the ring.
  // Both are one-hot, and equal pointers give the whole ring.
  function automatic logic [ENTRIES-1:0] ring_span(
    input logic [ENTRIES-1:0] start,
    input logic [ENTRIES-1:0] stop
  );
    logic [ENTRIES-1:0] from_start;
    logic [ENTRIES-1:0] from_stop;
    from_start[0] = start[0];
    from_stop[0]  = stop[0];
    for (int i = 1; i < ENTRIES; i++) begin
      from_start[i] = from_start[i-1] | start[i];
      from_stop[i]  = from_stop[i-1] | stop[i];
    end
    if (|(from_start & ~from_stop)) begin
      return from_start & ~from_stop;
    end
    return from_start | ~from_stop;
  endfunction

  // Entries at or before the last one marked, going round the ring from
  // start. Several marks give the span up to the one furthest from start.
  function automatic logic [ENTRIES-1:0] ring_until(
    input logic [ENTRIES-1:0] start,
    input logic [ENTRIES-1:0] marks
  );
    logic [ENTRIES-1:0] from_start;
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] lower;
    logic [ENTRIES-1:0] upper_until;
    logic [ENTRIES-1:0] lower_until;
    from_start[0] = start[0];
    for (int i = 1; i < ENTRIES; i++) begin
      from_start[i] = from_start[i-1] | start[i];
    end
    upper = marks & from_start;
    lower = marks & ~from_start;
    upper_until[ENTRIES-1] = upper[ENTRIES-1];
    lower_until[ENTRIES-1] = lower[ENTRIES-1];
    for (int i = ENTRIES - 2; i >= 0; i--) begin
      upper_until[i] = upper_until[i+1] | upper[i];
      lower_until[i] = lower_until[i+1] | lower[i];
    end
    return (from_start & (upper_until | {ENTRIES{|lower}})) | (~from_start & lower_until);
  endfunction

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] onehot);
    return {onehot[ENTRIES-2:0], onehot[ENTRIES-1]};
  endfunction

  function automatic logic [3:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // ------------------------------------------------------------------------------
  // Tap register
  // ------------------------------------------------------------------------------

  logic         tap_valid;
  logic         tap_first;
  logic [255:0] tap_beat;
  logic [7:0]   tap_seq;
  logic [7:0]   tap_seq_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
    end else begin
      tap_valid <= tap_ctrl[0];
      tap_first <= tap_ctrl[0] && tap_ctrl[1];
    end
  end

  always_ff @(posedge clk) begin
    tap_beat     <= tap_data;
    tap_seq_next <= tap_data[7:0] + 8'd1;
  end

  assign tap_seq = tap_beat[7:0];

  // ------------------------------------------------------------------------------
  // Entry table and pointers
  // ------------------------------------------------------------------------------

  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] outstanding;
  logic [7:0]         entry_seq [ENTRIES];
  logic [47:0]        entry_stamp [ENTRIES];

  logic [ENTRIES-1:0] write_onehot;
  logic [3:0]         read_pointer;
  logic [ENTRIES-1:0] read_onehot;
  logic               full;

  assign outstanding = in_use & ~released;
  assign full        = &in_use;

  // ------------------------------------------------------------------------------
  // Release, first half-rate cycle
  // ------------------------------------------------------------------------------

  // An acknowledge or accept is compared in the full-rate cycle that starts at
  // its clk_h edge (phase 1 or 3) and applied in the next one.
  logic               release_now;
  logic [ENTRIES-1:0] release_match;
  logic               release_hit;
  logic [ENTRIES-1:0] release_span;
  logic [ENTRIES-1:0] release_mask;

  assign release_now = release_valid && phase[0];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_match[i] = outstanding[i] && (entry_seq[i] == release_seq);
    end
  end

  assign release_hit = |release_match;

  // Released entries sit in one run ahead of the outstanding ones, so the span
  // can start at the read pointer. Transmit entries need not hold distinct
  // numbers, and the span then runs to the newest match.
  assign release_span = ring_until(read_onehot, release_match) & outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_mask <= '0;
    end else if (release_now && release_hit) begin
      release_mask <= release_span;
    end else begin
      release_mask <= '0;
    end
  end

  // ------------------------------------------------------------------------------
  // Replay, second half-rate cycle
  // ------------------------------------------------------------------------------

  // A replay is compared and the write pointer rewound in the full-rate cycle
  // that ends at the next clk_h edge, after the release of the same clk_h cycle
  // has been applied, so an acknowledge is always taken before its replay.
  logic               replay_now;
  logic [ENTRIES-1:0] released_after;
  logic [ENTRIES-1:0] outstanding_after;
  logic [ENTRIES-1:0] replay_match;
  logic               replay_entry_hit;
  logic               replay_capture_hit;
  logic               replay_in_step;
  logic               replay_abort;
  logic               replay_outside;
  logic [ENTRIES-1:0] after_end;
  logic [ENTRIES-1:0] boundary;
  logic [ENTRIES-1:0] drop;

  capture_mode_t      mode;
  logic [7:0]         capture_seq;
  logic [7:0]         expected;
  logic               expected_known;

  assign replay_now = RECEIVE && replay_valid && !phase[0];

  assign released_after    = released | release_mask;
  assign outstanding_after = in_use & ~released_after;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      replay_match[i] = outstanding_after[i] && (entry_seq[i] == replay_seq);
    end
  end

  assign replay_entry_hit   = |replay_match;
  assign replay_capture_hit = (mode == WRITING) && (capture_seq == replay_seq);
  assign replay_in_step     = expected_known && (expected == replay_seq) && !replay_entry_hit && !replay_capture_hit;
  assign replay_abort       = replay_now && !replay_in_step;
  assign replay_outside     = replay_abort && !replay_entry_hit && !replay_capture_hit;

  assign after_end = ~released_after & rotate(released_after);
  assign boundary  = (|after_end) ? after_end : read_onehot;

  always_comb begin
    drop = '0;
    if (replay_abort) begin
      if (replay_entry_hit) begin
        drop = outstanding_after & ring_span(replay_match, write_onehot);
      end else if (!replay_capture_hit) begin
        drop = outstanding_after;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------------------

  // A first beat in the tap register is judged after a replay of the same cycle,
  // so the view below is the state as the replay leaves it.
  capture_mode_t      mode_view;
  logic [ENTRIES-1:0] write_onehot_view;
  logic [3:0]         write_entry_view;
  logic               full_view;
  logic               sequence_view;
  logic               known_view;

  logic [2:0]         beat_count;
  logic               outside_run;

  logic               first;
  logic               open_flit;
  logic               cut;
  logic               restore;
  logic               sequence_good;
  logic               start_capture;
  logic               overflow;
  logic               supersede;
  logic               continue_write;
  logic               complete;
  logic               stray;
  logic               misframe;

  always_comb begin
    mode_view         = mode;
    write_onehot_view = write_onehot;
    full_view         = full;
    sequence_view     = (tap_seq == expected);
    known_view        = expected_known;
    if (replay_now) begin
      sequence_view = (tap_seq == replay_seq);
      known_view    = 1'b1;
    end
    if (replay_abort) begin
      if (mode == WRITING) begin
        mode_view = ABORTED;
      end
      full_view = replay_outside && full && !(|outstanding_after);
      if (replay_entry_hit) begin
        write_onehot_view = replay_match;
      end else if (replay_outside && (|outstanding_after)) begin
        write_onehot_view = boundary;
      end
    end
  end

  assign write_entry_view = encode(write_onehot_view);

  assign first          = tap_valid && tap_first;
  assign open_flit      = (mode_view == WRITING) || (mode_view == SKIPPING);
  assign cut            = open_flit && (!tap_valid || tap_first);
  assign restore        = RECEIVE && cut && (mode_view == WRITING);
  assign continue_write = tap_valid && !tap_first && (mode_view == WRITING);
  assign complete       = continue_write && (beat_count == 3'd7);
  assign stray          = tap_valid && !tap_first && (mode_view == IDLE);
  assign misframe       = cut || (stray && !outside_run);

  always_comb begin
    if (TRANSMIT) begin
      sequence_good = 1'b1;
    end else if (restore) begin
      sequence_good = (tap_seq == capture_seq);
    end else begin
      sequence_good = !known_view || sequence_view;
    end
  end

  assign start_capture = first && sequence_good && !full_view;
  assign overflow      = first && sequence_good && full_view;
  assign supersede     = first && !sequence_good;

  // Flit framing
  always_ff @(posedge clk) begin
    if (reset) begin
      mode        <= IDLE;
      beat_count  <= '0;
      outside_run <= 1'b0;
    end else begin
      if (first) begin
        mode       <= start_capture ? WRITING : SKIPPING;
        beat_count <= 3'd1;
      end else if (!tap_valid) begin
        mode <= IDLE;
      end else if (mode_view != IDLE) begin
        beat_count <= beat_count + 3'd1;
        if (beat_count == 3'd7) begin
          mode <= IDLE;
        end else begin
          mode <= mode_view;
        end
      end
      outside_run <= stray;
    end
  end

  // Expected sequence number
  always_ff @(posedge clk) begin
    if (reset) begin
      expected       <= '0;
      expected_known <= 1'b0;
      capture_seq    <= '0;
    end else begin
      if (RECEIVE) begin
        if (first && sequence_good) begin
          expected       <= tap_seq_next;
          expected_known <= 1'b1;
        end else if (restore) begin
          expected <= capture_seq;
        end else if (replay_now) begin
          expected       <= replay_seq;
          expected_known <= 1'b1;
        end
      end
      if (start_capture) begin
        capture_seq <= tap_seq;
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (start_capture && write_onehot_view[i]) begin
        entry_seq[i]   <= tap_seq;
        entry_stamp[i] <= timestamp;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Macro write port
  // ------------------------------------------------------------------------------

  logic         write_enable;
  logic [6:0]   write_address;
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable  <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable  <= start_capture || continue_write;
      write_address <= {write_entry_view, first ? 3'd0 : beat_count};
    end
  end

  always_ff @(posedge clk) begin
    write_data <= tap_beat;
  end

  // ------------------------------------------------------------------------------
  // Read-out
  // ------------------------------------------------------------------------------

  // A flit read starts only on an odd phase, so its first address reaches the
  // macro at a clk_h edge and beats 2k and 2k+1 share a clk_h cycle downstream.
  // No phase term is needed for this: releases take effect only at the end of
  // an even phase, and a read lasts eight cycles. The check below holds it.
  logic               read_enable;
  logic [3:0]         read_entry;
  logic [2:0]         read_address_beat;
  logic [7:0]         address_seq;
  logic [47:0]        address_stamp;
  logic               read_ready;
  logic               start_read;
  logic               last_read;
  logic [ENTRIES-1:0] read_free;

  assign read_ready = !read_enable || (read_address_beat == 3'd7);
  assign start_read = read_ready && (|(released & read_onehot));
  assign last_read  = read_enable && (read_address_beat == 3'd7);

  always_comb begin
    read_free = '0;
    read_free[read_entry] = last_read;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable       <= 1'b0;
      read_entry        <= '0;
      read_address_beat <= '0;
      read_pointer      <= '0;
      read_onehot       <= ENTRIES'(1);
    end else if (start_read) begin
      read_enable       <= 1'b1;
      read_entry        <= read_pointer;
      read_address_beat <= '0;
      read_pointer      <= read_pointer + 4'd1;
      read_onehot       <= rotate(read_onehot);
    end else if (read_enable && !last_read) begin
      read_address_beat <= read_address_beat + 3'd1;
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      address_seq   <= entry_seq[read_pointer];
      address_stamp <= entry_stamp[read_pointer];
    end
  end

  // ------------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use       <= '0;
      released     <= '0;
      write_onehot <= ENTRIES'(1);
    end else begin
      in_use   <= (in_use & ~drop & ~read_free) | (complete ? write_onehot_view : '0);
      released <= released_after & ~read_free;
      if (complete) begin
        write_onehot <= rotate(write_onehot_view);
      end else begin
        write_onehot <= write_onehot_view;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------------

  logic [255:0] macro_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_2p_128x64 memory (
      .write_clock   (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64 * bank +: 64]),
      .read_clock    (clk),
      .read_enable   (read_enable),
      .read_address  ({read_entry, read_address_beat}),
      .read_data     (macro_data[64 * bank +: 64])
    );
  end

  // ------------------------------------------------------------------------------
  // Read data and sideband
  // ------------------------------------------------------------------------------

  logic        data_valid;
  logic [2:0]  data_beat;
  logic [7:0]  data_seq;
  logic [47:0] data_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
      read_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_beat      <= read_address_beat;
    data_seq       <= address_seq;
    data_stamp     <= address_stamp;
    read_beat      <= data_beat;
    read_seq       <= data_seq;
    read_timestamp <= data_stamp;
    read_data      <= macro_data;
  end

  // ------------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------------

  // Superseded entries are counted one cycle after the drop, so that the
  // population count stays off the replay path.
  logic [ENTRIES-1:0] drop_seen;
  logic               capture_dropped;
  logic               supersede_seen;
  logic [4:0]         drop_count;

  always_comb begin
    drop_count = 5'(capture_dropped) + 5'(supersede_seen);
    for (int i = 0; i < ENTRIES; i++) begin
      drop_count = drop_count + 5'(drop_seen[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_seen             <= '0;
      capture_dropped       <= 1'b0;
      supersede_seen        <= 1'b0;
      event_superseded      <= '0;
      event_captured        <= 1'b0;
      event_delivered       <= 1'b0;
      event_overflowed      <= 1'b0;
      event_misframed       <= 1'b0;
      event_replay          <= 1'b0;
      event_replay_outside  <= 1'b0;
      event_release_outside <= 1'b0;
    end else begin
      drop_seen             <= drop;
      capture_dropped       <= replay_abort && (mode == WRITING);
      supersede_seen        <= supersede;
      event_superseded      <= drop_count;
      event_captured        <= complete;
      event_delivered       <= start_read;
      event_overflowed      <= overflow;
      event_misframed       <= misframe;
      event_replay          <= replay_valid && !phase[0];
      event_replay_outside  <= replay_outside;
      event_release_outside <= release_now && !release_hit;
    end
  end

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  // A release that reaches the head entry with the reader idle starts its read
  // in the next cycle. With the compare in the cycle after the clk_h edge and
  // the release in the one after that, the first address reaches the macro at
  // the fourth full-rate edge after the clk_h edge that sampled the port.
  logic head_release;

  assign head_release = (|(release_mask & read_onehot)) && !read_enable;

  release_to_read : assert property (
    @(posedge clk) disable iff (reset)
    !$past(head_release) || start_read
  );

  read_on_odd_phase : assert property (
    @(posedge clk) disable iff (reset)
    !start_read || phase[0]
  );

  write_into_free : assert property (
    @(posedge clk) disable iff (reset)
    !start_capture || !(|(in_use & ~drop & write_onehot_view))
  );

endmodule
