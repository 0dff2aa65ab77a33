// ------------------------------------------------------------------------------
// flit_mirror.sv    Replay-window mirror for one link direction
// ------------------------------------------------------------------------------

module flit_mirror
  import flit_tracer_pkg::*;
#(
  parameter bit TRANSMIT = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   phase,
  input  logic         read_hold,
  input  logic         pause,
  output logic         room,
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

  function automatic logic at_or_before(input logic [7:0] number, input logic [7:0] bound);
    logic [7:0] distance;
    distance = bound - number;
    return !distance[7];
  endfunction

  // ------------------------------------------------------------------------------
  // Tap register and decision stage
  // ------------------------------------------------------------------------------

  // The capture decision runs one cycle behind the tap register. An acknowledge
  // and a replay of one clk_h edge take a cycle each, and both must act before
  // the beat whose tap cycle starts at that edge is judged.
  logic         tap_valid;
  logic         tap_first;
  logic [255:0] tap_beat;

  logic         stage_valid;
  logic         stage_first;
  logic [255:0] stage_data;
  logic [7:0]   stage_seq;
  logic [7:0]   stage_seq_next;
  logic [47:0]  stage_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid   <= 1'b0;
      tap_first   <= 1'b0;
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      tap_valid   <= tap_ctrl[0];
      tap_first   <= tap_ctrl[0] && tap_ctrl[1];
      stage_valid <= tap_valid;
      stage_first <= tap_first;
    end
  end

  always_ff @(posedge clk) begin
    tap_beat       <= tap_data;
    stage_data     <= tap_beat;
    stage_seq_next <= tap_beat[7:0] + 8'd1;
    stage_stamp    <= timestamp;
  end

  assign stage_seq = stage_data[7:0];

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

  capture_mode_t      mode;
  logic [2:0]         beat_count;
  logic               outside_run;
  logic [7:0]         capture_seq;
  logic               capture_released;
  logic [7:0]         expected;
  logic               expected_known;
  logic               in_step;

  assign outstanding = in_use & ~released;
  assign full        = &in_use;

  // ------------------------------------------------------------------------------
  // Retry inputs
  // ------------------------------------------------------------------------------

  // An acknowledge or accept is compared in the full-rate cycle that starts at
  // its clk_h edge (phase 1 or 3). Its outcome and the replay of the same edge
  // are registered and act in the next cycle, in that order.
  logic               release_now;
  logic               replay_now;
  logic [7:0]         replay_value;
  logic [ENTRIES-1:0] release_mask;
  logic               accept_drop;

  assign release_now = release_valid && phase[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_now   <= 1'b0;
      replay_value <= '0;
    end else begin
      replay_now   <= RECEIVE && replay_valid && phase[0];
      replay_value <= replay_seq;
    end
  end

  // ------------------------------------------------------------------------------
  // State as the acknowledge leaves it
  // ------------------------------------------------------------------------------

  logic [ENTRIES-1:0] released_after;
  logic [ENTRIES-1:0] unreleased;
  logic [ENTRIES-1:0] outstanding_after;
  logic [ENTRIES-1:0] after_end;
  logic [ENTRIES-1:0] boundary;
  capture_mode_t      mode_accept;
  logic [ENTRIES-1:0] write_accept;
  logic               full_accept;
  logic               known_accept;

  assign released_after    = released | release_mask;
  assign unreleased        = in_use & ~released_after;
  assign outstanding_after = accept_drop ? '0 : unreleased;

  // Released entries sit in one run from the read pointer, so the first entry
  // past that run is where the unreleased ones begin.
  assign after_end = ~released_after & rotate(released_after);
  assign boundary  = (|after_end) ? after_end : read_onehot;

  assign mode_accept  = (accept_drop && (mode == WRITING)) ? ABORTED : mode;
  assign write_accept = (accept_drop && (|unreleased)) ? boundary : write_onehot;
  assign full_accept  = full && !(accept_drop && (|unreleased));
  assign known_accept = expected_known && !accept_drop;

  // ------------------------------------------------------------------------------
  // Replay
  // ------------------------------------------------------------------------------

  logic [ENTRIES-1:0] replay_match;
  logic               replay_entry_hit;
  logic               replay_capture_hit;
  logic               replay_in_step;
  logic               replay_abort;
  logic               replay_outside;
  logic [ENTRIES-1:0] drop;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      replay_match[i] = outstanding_after[i] && (entry_seq[i] == replay_value);
    end
  end

  assign replay_entry_hit   = |replay_match;
  assign replay_capture_hit = (mode_accept == WRITING) && (capture_seq == replay_value);
  assign replay_in_step     = known_accept && in_step && (expected == replay_value)
                              && !replay_entry_hit && !replay_capture_hit;
  assign replay_abort       = replay_now && !replay_in_step;
  assign replay_outside     = replay_abort && !replay_entry_hit && !replay_capture_hit;

  always_comb begin
    drop = accept_drop ? unreleased : '0;
    if (replay_abort) begin
      if (replay_entry_hit) begin
        drop = drop | (outstanding_after & ring_span(replay_match, write_accept));
      end else if (!replay_capture_hit) begin
        drop = drop | outstanding_after;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------------------

  capture_mode_t      mode_view;
  logic [ENTRIES-1:0] write_view;
  logic [3:0]         write_entry_view;
  logic               full_view;
  logic               sequence_view;
  logic               known_view;

  always_comb begin
    mode_view     = mode_accept;
    write_view    = write_accept;
    full_view     = full_accept;
    sequence_view = (stage_seq == expected);
    known_view    = known_accept;
    if (replay_now) begin
      sequence_view = (stage_seq == replay_value);
      known_view    = 1'b1;
    end
    if (replay_abort) begin
      if (mode_accept == WRITING) begin
        mode_view = ABORTED;
      end
      full_view = replay_outside && full_accept && !(|outstanding_after);
      if (replay_entry_hit) begin
        write_view = replay_match;
      end else if (replay_outside && (|outstanding_after)) begin
        write_view = boundary;
      end
    end
  end

  assign write_entry_view = encode(write_view);

  logic          first;
  logic          open_flit;
  logic          cut;
  logic          restore;
  logic          sequence_good;
  logic          start_capture;
  logic          overflow;
  logic          supersede;
  logic          continue_write;
  logic          complete;
  logic          stray;
  logic          misframe;
  capture_mode_t mode_next;
  logic          capture_aborted;

  assign first           = stage_valid && stage_first;
  assign open_flit       = (mode_view == WRITING) || (mode_view == SKIPPING);
  assign cut             = open_flit && (!stage_valid || stage_first);
  assign restore         = RECEIVE && cut && (mode_view == WRITING);
  assign continue_write  = stage_valid && !stage_first && (mode_view == WRITING);
  assign complete        = continue_write && (beat_count == 3'd7);
  assign stray           = stage_valid && !stage_first && (mode_view == IDLE);
  assign misframe        = cut || (stray && !outside_run);
  assign capture_aborted = (mode == WRITING) && (mode_view == ABORTED);

  always_comb begin
    if (TRANSMIT) begin
      sequence_good = 1'b1;
    end else if (restore) begin
      sequence_good = (stage_seq == capture_seq);
    end else begin
      sequence_good = !known_view || sequence_view;
    end
  end

  assign start_capture = first && sequence_good && !full_view;
  assign overflow      = first && sequence_good && full_view;
  assign supersede     = first && !sequence_good;

  always_comb begin
    if (first) begin
      mode_next = start_capture ? WRITING : SKIPPING;
    end else if (!stage_valid || (mode_view == IDLE) || (beat_count == 3'd7)) begin
      mode_next = IDLE;
    end else begin
      mode_next = mode_view;
    end
  end

  // Flit framing
  always_ff @(posedge clk) begin
    if (reset) begin
      mode        <= IDLE;
      beat_count  <= '0;
      outside_run <= 1'b0;
    end else begin
      mode        <= mode_next;
      outside_run <= stray;
      if (first) begin
        beat_count <= 3'd1;
      end else if (stage_valid && (mode_view != IDLE)) begin
        beat_count <= beat_count + 3'd1;
      end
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
          expected       <= stage_seq_next;
          expected_known <= 1'b1;
        end else if (restore) begin
          expected <= capture_seq;
        end else if (replay_now) begin
          expected       <= replay_value;
          expected_known <= 1'b1;
        end else if (accept_drop) begin
          expected_known <= 1'b0;
        end
      end
      if (start_capture) begin
        capture_seq <= stage_seq;
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (start_capture && write_view[i]) begin
        entry_seq[i]   <= stage_seq;
        entry_stamp[i] <= stage_stamp;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Acknowledge and accept
  // ------------------------------------------------------------------------------

  // The compare sees the table as the beat judged in this cycle leaves it, so a
  // flit whose last beat had its tap cycle one cycle before the clk_h edge can
  // be released. A flit still being captured is marked and becomes released on
  // its last beat.
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] outstanding_post;
  logic [ENTRIES-1:0] release_behind;
  logic [ENTRIES-1:0] release_exact;
  logic               capture_named;
  logic               release_matched;
  logic               accept_refused;
  logic [ENTRIES-1:0] release_span;

  assign completing = complete ? write_view : '0;

  // No replay and no refused accept act in the cycle of the compare, so the
  // compare takes the beat's outcome from the table as it stands. This keeps
  // the replay path off the release path.
  logic plain_complete;
  logic plain_restore;
  logic plain_good;
  logic plain_start;
  logic plain_capturing;

  assign plain_complete  = stage_valid && !stage_first && (mode == WRITING) && (beat_count == 3'd7);
  assign plain_restore   = RECEIVE && first && (mode == WRITING);
  assign plain_good      = TRANSMIT
                           || (plain_restore ? (stage_seq == capture_seq)
                                             : (!expected_known || (stage_seq == expected)));
  assign plain_start     = first && plain_good && !full;
  assign plain_capturing = first ? plain_start
                                 : (stage_valid && (mode == WRITING) && (beat_count != 3'd7));

  assign outstanding_post = outstanding | ((plain_complete && !capture_released) ? write_onehot : '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_behind[i] = outstanding_post[i] && at_or_before(entry_seq[i], release_seq);
      release_exact[i]  = outstanding_post[i] && (entry_seq[i] == release_seq);
    end
  end

  assign capture_named   = plain_capturing
                           && (first ? (stage_seq == release_seq) : (capture_seq == release_seq))
                           && !(|release_exact);
  assign release_matched = (|release_exact) || capture_named;

  // Until an accept has named an entry after a core reset, the receive mirror
  // does not trust its expected number: an accept that names nothing drops
  // every unreleased entry and leaves the number for the next flit to set.
  assign accept_refused = RECEIVE && !in_step && !release_matched;

  // Transmit entries need not hold numbers in order, so the release runs from
  // the read pointer to the last entry at or before the acknowledge, and an
  // acknowledge of the flit being captured releases every outstanding entry.
  // Released entries then always stay ahead of outstanding ones.
  assign release_span = capture_named ? outstanding_post
                                      : (ring_until(read_onehot, release_behind) & outstanding_post);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_mask     <= '0;
      accept_drop      <= 1'b0;
      capture_released <= 1'b0;
      in_step          <= 1'b0;
    end else begin
      release_mask     <= (release_now && !accept_refused) ? release_span : '0;
      accept_drop      <= release_now && accept_refused;
      capture_released <= (release_now && capture_named) || (capture_released && !start_capture);
      in_step          <= in_step || (RECEIVE && release_now && release_matched);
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
    write_data <= stage_data;
  end

  // ------------------------------------------------------------------------------
  // Read-out
  // ------------------------------------------------------------------------------

  // A flit read starts in a cycle of phase 0 or 2, so its first address is
  // presented from a clk_h edge and the even beats leave the macros in cycles
  // of phase 0 or 2, as the gearbox pairs them. An acknowledge reaches the read
  // pointer through release_mask in the cycle before that edge.
  //
  // A read-out pause holds every register of the address side for four edges.
  // The macro read itself is not held, so it reads the held address again and
  // repeats the same beat. The entry is freed only on an edge that advances,
  // so a capture can never take it while its last beat is still repeated.
  //
  // A read starts, and a last beat is addressed, only in cycles of phase 0 or 2,
  // where read_hold equals the registered pause. Both use the register, which
  // keeps the decision path off the entry table.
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
  assign start_read = !phase[0] && !pause && read_ready && (|(released_after & read_onehot));
  assign last_read  = read_enable && (read_address_beat == 3'd7);

  always_comb begin
    read_free = '0;
    read_free[read_entry] = last_read && !pause;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable       <= 1'b0;
      read_entry        <= '0;
      read_address_beat <= '0;
      read_pointer      <= '0;
      read_onehot       <= ENTRIES'(1);
    end else if (!read_hold) begin
      if (start_read) begin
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
      in_use   <= (in_use & ~drop & ~read_free) | completing;
      released <= (released_after | (capture_released ? completing : '0)) & ~read_free;
      if (complete) begin
        write_onehot <= rotate(write_view);
      end else begin
        write_onehot <= write_view;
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

  // The read data leaves straight from the macros and is registered in the
  // gearbox. The side band follows it one cycle behind the address, and so
  // does its hold.
  logic        data_valid;
  logic [2:0]  data_beat;
  logic [7:0]  data_seq;
  logic [47:0] data_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else if (!pause) begin
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!pause) begin
      data_beat  <= read_address_beat;
      data_seq   <= address_seq;
      data_stamp <= address_stamp;
    end
  end

  assign read_valid     = data_valid;
  assign read_data      = macro_data;
  assign read_beat      = data_beat;
  assign read_seq       = data_seq;
  assign read_timestamp = data_stamp;

  // ------------------------------------------------------------------------------
  // Room for a pause
  // ------------------------------------------------------------------------------

  // The entry being written is not yet in use, so it counts as free
  logic [4:0] used_count;

  always_comb begin
    used_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      used_count = used_count + 5'(in_use[i]);
    end
  end

  assign room = (used_count < 5'(ENTRIES - RESUME_FREE));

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
      capture_dropped       <= capture_aborted;
      supersede_seen        <= supersede;
      event_superseded      <= drop_count;
      event_captured        <= complete;
      event_delivered       <= start_read;
      event_overflowed      <= overflow;
      event_misframed       <= misframe;
      event_replay          <= replay_valid && phase[0];
      event_replay_outside  <= replay_outside;
      event_release_outside <= release_now && !release_matched;
    end
  end

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  // An acknowledge sampled at clk_h edge e is compared in the cycle after e and
  // reaches the read pointer in the next one, so with the read port idle the
  // first address is presented from edge e+2 and the macros are clocked with it
  // at e+3. A release during a pause starts at the first edge that advances.
  logic head_release;

  assign head_release = (|(release_mask & read_onehot)) && !read_enable;

  release_to_read : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !head_release || read_hold || start_read
  );

  // Pause checks
  data_side_follows : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    pause == $past(read_hold)
  );

  // A held address is always an even beat, so no entry is freed under a hold
  free_on_advance : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !read_hold || !last_read
  );

  pause_needs_room : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !(read_hold && (phase == 2'd1)) || (ENTRIES - $countones(in_use) > RESUME_FREE)
  );

  read_on_even_phase : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !start_read || !phase[0]
  );

  plain_decision : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !release_now
      || ((plain_complete == complete) && (plain_start == start_capture)
          && (plain_capturing == (mode_next == WRITING)) && (write_view == write_onehot))
  );

  write_into_free : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !start_capture || !(|(in_use & ~drop & write_view))
  );

endmodule
