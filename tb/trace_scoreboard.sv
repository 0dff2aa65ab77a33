// ------------------------------------------------------------------------------
// trace_scoreboard.sv    Reference model and checks at the block's ports
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module trace_scoreboard (
  input logic         clk_adp,
  input logic [1:0]   phase,
  input logic         rst_adp_n,
  input logic         presetn,
  input logic         div_sync,
  input logic [255:0] rx_in_data,
  input logic [7:0]   rx_in_ctrl,
  input logic [255:0] rx_out_data,
  input logic [7:0]   rx_out_ctrl,
  input logic [255:0] tx_in_data,
  input logic [7:0]   tx_in_ctrl,
  input logic [255:0] tx_out_data,
  input logic [7:0]   tx_out_ctrl,
  input logic         rty_tx_ack_valid,
  input logic [7:0]   rty_tx_ack_seq,
  input logic         rty_rx_accept_valid,
  input logic [7:0]   rty_rx_accept_seq,
  input logic         rty_tx_replay_valid,
  input logic [7:0]   rty_tx_replay_seq,
  input logic         rty_rx_replay_valid,
  input logic [7:0]   rty_rx_replay_seq,
  input logic [255:0] trace_tdata,
  input logic         trace_tvalid,
  input logic         trace_tlast,
  input logic         trace_tready,
  output logic        divider_load_enable
);

  import tracer_bench_pkg::*;

  localparam int ENTRY_FREE        = 0;
  localparam int ENTRY_CAPTURING   = 1;
  localparam int ENTRY_OUTSTANDING = 2;
  localparam int ENTRY_RELEASED    = 3;

  localparam int MODE_IDLE     = 0;
  localparam int MODE_CAPTURE  = 1;
  localparam int MODE_SKIP     = 2;
  localparam int MODE_ABORTED  = 3;

  // A slot is judged within this many cycles of its flit's latest read start. The
  // interface bounds only the read start, so this margin is the bench's own.
  localparam longint JUDGE_WINDOW = 256;

  // A rst_adp_n fall this close to a clk_adp edge may miss it, so the trace port
  // may then take the core reset one clk_q edge later.
  localparam realtime RESET_SETUP_NS = 0.05;

  localparam int RESUME_FREE     = 3;
  localparam int BASE_CANDIDATES = 8;
  localparam int CANDIDATES      = 32;

  // ------------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------------

  typedef struct {
    int          dir;
    logic [7:0]  seq;
    longint      timestamp;
    longint      release_edge;
    longint      start_early;
    longint      start_late;
    int          version_low;
    logic [15:0] pending;
    logic [15:0] resolved;
    logic [15:0] exclude_open;
    bit          lazy;
    int          id;
  } flit_t;

  typedef struct {
    longint frame;
    longint key;
    int     id;
    int     slot;
  } candidate_item_t;

  typedef struct {
    int          id;
    logic [15:0] pending;
    longint      ready;
  } candidate_release_t;

  typedef struct {
    bit     marker;
    int     id;
    int     slot;
    longint count;
    longint frame;
    int     write_slot;
  } candidate_output_t;

  typedef struct {
    int lower;
    int upper;
  } drop_interval_t;

  typedef int entry_list_t [$];

  // ------------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------------

  longint now;
  int     rule_count;

  // Core reset episodes
  bit     in_reset;
  bit     running;
  bit     aligned;
  longint fall_cycle;
  longint rise_edge;
  longint release_edge;
  longint previous_release_edge;
  longint flush_edge;
  bit     flush_pending;
  bit     power_on;
  bit     presetn_low;
  bit     fall_event;
  longint fall_event_cycle;
  longint fall_event_q_edge;
  longint reset_q_edge;
  longint sync_edge;
  realtime edge_time;
  realtime edge_period;

  // Scan mode runs the block on scan_clk, outside this model
  bit     set_aside;

  // Pass-through history, index by cycle modulo 4
  logic [263:0] rx_in_history [4];
  logic [263:0] tx_in_history [4];
  logic [263:0] tx_out_previous;
  longint       history_cycles;

  // Mirrors
  int          entry_state   [2][16];
  logic [7:0]  entry_seq     [2][16];
  longint      entry_time    [2][16];
  longint      entry_free_early [2][16];
  longint      entry_free_late  [2][16];
  logic [2047:0] entry_data  [2][16];
  int          write_pointer [2];
  int          capture_mode  [2];
  int          beat_count    [2];
  logic [7:0]  capture_seq   [2];
  bit          stray_run     [2];
  bit          expected_known [2];
  logic [7:0]  expected_seq  [2];
  bit          capture_marked [2];
  bit          rx_in_step;
  longint      read_start_early [2];
  longint      read_start_late  [2];

  // Retry inputs sampled at the last clk_h edge
  bit          retry_valid [4];
  logic [7:0]  retry_seq   [4];
  longint      retry_edge;

  // Counters
  longint unsigned counter [COUNTER_COUNT];
  longint          rule_hits_low [MAX_RULES];
  longint          rule_hits_high [MAX_RULES];
  bit              div_sync_error;

  // Rule versions
  rule_set versions [$];
  longint  version_start [$];
  longint  version_complete [$];
  int      last_version [2];

  // Expected records
  flit_t         expected [2][$];
  logic [2047:0] flit_data [int];
  int            next_flit_id;

  // Output accounting since the last checkpoint
  int             markers_seen;
  longint         marker_count [$];
  int             last_record_marker [2];
  drop_interval_t drop_intervals [$];
  longint         last_marker_time;
  longint         latest_record_time;
  longint unsigned records_out;
  longint         transfer_edges [$];
  int             first_marker_items;
  bit             hysteresis_check;
  longint unsigned transfers;
  longint unsigned clk_q_cycles;

  // Trace port
  logic [1:0]   phase_previous;
  logic [255:0] trace_data_previous;
  logic         trace_valid_previous;
  logic         trace_last_previous;
  bit           trace_waiting;
  logic [255:0] trace_waiting_data;
  bit           trace_checked;

  // Read-out pause allowance of the loose model, in clk_adp cycles
  longint      pause_slack;
  longint      pause_quiet;
  longint      read_start_plain [2];
  longint      entry_free_plain [2][16];
  int          outstanding_history [2][8];
  longint unsigned total_drops;
  longint unsigned total_markers;

  // Strict frame candidates: read delay 2 or 4 cycles, frame offset 0 or 2 cycles, and
  // the decision edge of a frame 7 or 11 cycles after its first read at the earliest. A
  // candidate that cannot tell the free entries at a decision edge forks into both outcomes.
  bit                  strict_enable;
  longint              candidate_delay [CANDIDATES];
  longint              candidate_shift [CANDIDATES];
  longint              candidate_lag [CANDIDATES];
  bit                  strict_lost;
  string               strict_lost_reason;
  bit                  candidate_alive [CANDIDATES];
  string               candidate_reason [CANDIDATES];
  candidate_item_t     candidate_items [CANDIDATES][$];
  candidate_output_t   candidate_out [CANDIDATES][$];
  longint              candidate_frame [CANDIDATES];
  longint              candidate_pending [CANDIDATES];
  bit                  marker_offset_known [CANDIDATES];
  longint              marker_offset [CANDIDATES];
  candidate_release_t  candidate_queue [CANDIDATES][2][$];
  longint              candidate_reads [CANDIDATES][2][$];
  longint              candidate_last_start [CANDIDATES][2];
  longint              candidate_time [CANDIDATES];
  int                  candidate_hold [CANDIDATES];
  longint              decision_residue;

  // Delivered position, per direction, of the last slot that only the old rule set
  // explains and of the first that only the new one explains
  bit                  judge_exclusive;
  int                  watch_old;
  int                  watch_new;
  longint              watch_position [2];
  longint              watch_last_old [2];
  longint              watch_first_new [2];

  // ------------------------------------------------------------------------------
  // Set-up
  // ------------------------------------------------------------------------------

  initial begin
    rule_set zero;
    now = 0;
    set_aside = 1'b0;
    rule_count = 8;
    in_reset = 1'b0;
    running = 1'b0;
    aligned = 1'b0;
    fall_cycle = -100;
    rise_edge = -1;
    release_edge = -1;
    previous_release_edge = -1;
    flush_edge = 0;
    flush_pending = 1'b0;
    power_on = 1'b0;
    presetn_low = 1'b0;
    history_cycles = 0;
    retry_edge = -1;
    next_flit_id = 0;
    strict_enable = 1'b0;
    hysteresis_check = 1'b0;
    trace_checked = 1'b0;
    trace_waiting = 1'b0;
    trace_valid_previous = 1'b0;
    trace_last_previous = 1'b0;
    trace_data_previous = '0;
    tx_out_previous = '0;
    divider_load_enable = 1'b0;
    phase_previous = 2'd0;
    fall_event = 1'b0;
    fall_event_cycle = 0;
    fall_event_q_edge = 0;
    reset_q_edge = -1;
    sync_edge = -100;
    edge_time = 0.0;
    edge_period = 0.0;
    transfers = 0;
    clk_q_cycles = 0;
    records_out = 0;
    strict_lost = 1'b0;
    strict_lost_reason = "";
    decision_residue = 0;
    total_drops = 0;
    total_markers = 0;
    judge_exclusive = 1'b0;
    watch_old = -1;
    watch_new = -1;
    for (int i = 0; i < 4; i++) begin
      rx_in_history[i] = '0;
      tx_in_history[i] = '0;
      retry_valid[i] = 1'b0;
      retry_seq[i] = '0;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_alive[c] = 1'b0;
      marker_offset_known[c] = 1'b0;
    end
    zero = new();
    versions.push_back(zero);
    version_start.push_back(0);
    version_complete.push_back(0);
    clear_core();
  end

  function automatic void set_rule_count(int count);
    rule_count = count;
  endfunction

  // ------------------------------------------------------------------------------
  // Next test of a combined run
  // ------------------------------------------------------------------------------

  // Run-wide checks and totals go back to their values at time zero. Only a drained
  // block in power-on reset may restart, so that no check of the test before is lost.
  function automatic void restart();
    if (!power_on)
      bench_fail($sformatf("scoreboard restarted in cycle %0d outside power-on reset", now));
    if (expected[RX].size() != 0 || expected[TX].size() != 0 || markers_seen != 0 || drop_intervals.size() != 0)
      bench_fail($sformatf("scoreboard restarted in cycle %0d with records or drops still to be judged", now));
    stop_strict();
    strict_lost = 1'b0;
    strict_lost_reason = "";
    hysteresis_check = 1'b0;
    judge_exclusive = 1'b0;
    watch_old = -1;
    watch_new = -1;
    transfers = 0;
    clk_q_cycles = 0;
    records_out = 0;
    total_drops = 0;
    total_markers = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_alive[c] = 1'b0;
      marker_offset_known[c] = 1'b0;
    end
    clear_output_accounting();
  endfunction

  // ------------------------------------------------------------------------------
  // Core state cleared by a core reset
  // ------------------------------------------------------------------------------

  function automatic void clear_core();
    for (int d = 0; d < 2; d++) begin
      for (int e = 0; e < 16; e++) begin
        entry_state[d][e] = ENTRY_FREE;
        entry_seq[d][e] = '0;
        entry_time[d][e] = 0;
      end
      write_pointer[d] = 0;
      capture_mode[d] = MODE_IDLE;
      beat_count[d] = 0;
      stray_run[d] = 1'b0;
      expected_known[d] = 1'b0;
      expected_seq[d] = '0;
      capture_marked[d] = 1'b0;
      read_start_early[d] = -100;
      read_start_late[d] = -100;
      read_start_plain[d] = -100;
      for (int k = 0; k < 8; k++)
        outstanding_history[d][k] = 0;
    end
    pause_slack = 0;
    pause_quiet = -1;
    for (int i = 0; i < COUNTER_COUNT; i++)
      counter[i] = 0;
    for (int r = 0; r < MAX_RULES; r++) begin
      rule_hits_low[r] = 0;
      rule_hits_high[r] = 0;
    end
    div_sync_error = 1'b0;
    retry_edge = -1;
    rx_in_step = 1'b0;
  endfunction

  function automatic void clear_output_accounting();
    markers_seen = 0;
    marker_count.delete();
    drop_intervals.delete();
    last_record_marker[RX] = 0;
    last_record_marker[TX] = 0;
    last_marker_time = -1;
    latest_record_time = -1;
    transfer_edges.delete();
    first_marker_items = -1;
  endfunction

  function automatic void flush_expected();
    for (int d = 0; d < 2; d++) begin
      foreach (expected[d][i])
        flit_data.delete(expected[d][i].id);
      expected[d].delete();
    end
    clear_output_accounting();
    stop_strict();
  endfunction

  // ------------------------------------------------------------------------------
  // Queries for the agents and tests
  // ------------------------------------------------------------------------------

  function automatic bit core_running();
    return running;
  endfunction

  function automatic void stand_aside();
    set_aside = 1'b1;
  endfunction

  function automatic longint cycle();
    return now;
  endfunction

  // Timestamp of a first beat tapped in the current cycle
  function automatic longint capture_time();
    return now - release_edge;
  endfunction

  // Newest OUTSTANDING sequence number of a direction
  function automatic bit newest_outstanding(int dir, output logic [7:0] seq);
    int e = (write_pointer[dir] + 15) % 16;
    seq = '0;
    if (entry_state[dir][e] != ENTRY_OUTSTANDING)
      return 1'b0;
    seq = entry_seq[dir][e];
    return 1'b1;
  endfunction

  function automatic bit expected_known_seq(int dir, output logic [7:0] seq);
    seq = expected_seq[dir];
    return expected_known[dir];
  endfunction

  function automatic longint unsigned expected_counter(int index);
    if (index == CORE_STATUS)
      return longint'(div_sync_error);
    return counter[index] & 64'hFFFF_FFFF;
  endfunction

  // Around a rule change a slot's version may stay open, so RULE_HITS is known only
  // within bounds. Both bounds are 32-bit register values.
  function automatic void rule_hits_bounds(int rule, output longint low, output longint high);
    low = rule_hits_low[rule] & 64'hFFFF_FFFF;
    high = low + (rule_hits_high[rule] - rule_hits_low[rule]);
  endfunction

  function automatic bit mirror_read_done();
    for (int d = 0; d < 2; d++)
      for (int e = 0; e < 16; e++)
        if (entry_state[d][e] == ENTRY_RELEASED && entry_free_late[d][e] > now)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic int items_before_first_marker();
    return first_marker_items;
  endfunction

  function automatic void set_hysteresis_check(bit enable);
    hysteresis_check = enable;
  endfunction

  function automatic longint unsigned transfer_count();
    return transfers;
  endfunction

  function automatic longint unsigned clk_q_count();
    return clk_q_cycles;
  endfunction

  function automatic longint unsigned drops_seen();
    return total_drops;
  endfunction

  function automatic longint unsigned markers_observed();
    return total_markers;
  endfunction

  function automatic longint unsigned records_observed();
    return records_out;
  endfunction

  // Set while the FIFO cannot drop, so that a slot with no record must be no candidate
  function automatic void set_judge_exclusive(bit enable);
    judge_exclusive = enable;
  endfunction

  // Called before the COMMIT, whose version is the next one
  function automatic void watch_start();
    watch_old = versions.size() - 1;
    watch_new = watch_old + 1;
    for (int d = 0; d < 2; d++) begin
      watch_position[d] = 0;
      watch_last_old[d] = -1;
      watch_first_new[d] = -1;
    end
  endfunction

  function automatic void watch_result(int dir, output longint last_old, output longint first_new);
    last_old = watch_last_old[dir];
    first_new = watch_first_new[dir];
  endfunction

  function automatic void watch_end();
    watch_old = -1;
  endfunction

  // The strict check stays on through a window unless the mirrors sit at the pause threshold
  function automatic bit strict_held(output string reason);
    reason = strict_lost_reason;
    return strict_enable && !strict_lost;
  endfunction

  // ------------------------------------------------------------------------------
  // Rule versions
  // ------------------------------------------------------------------------------

  function automatic void version_begin(rule_set rules);
    versions.push_back(rules.copy());
    version_start.push_back(now);
    version_complete.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    stop_strict();
    for (int d = 0; d < 2; d++)
      foreach (expected[d][i])
        if (expected[d][i].start_late + JUDGE_WINDOW >= now)
          make_lazy(d, i);
  endfunction

  function automatic void version_end(longint delay);
    version_complete[versions.size() - 1] = now + delay;
  endfunction

  function automatic int latest_started_version();
    int v = versions.size() - 1;
    while (v > 0 && version_start[v] > now)
      v--;
    return v;
  endfunction

  function automatic int version_at(longint sample_edge);
    int v = versions.size() - 1;
    while (v > 0 && version_complete[v] > sample_edge)
      v--;
    return v;
  endfunction

  // Slots that may still be judged are reopened, and their exclude counts with them
  function automatic void make_lazy(int dir, int index);
    int highest = -1;
    for (int s = 0; s < 16; s++)
      if (expected[dir][index].resolved[s])
        highest = s;
    expected[dir][index].lazy = 1'b1;
    for (int s = highest + 1; s < 16; s++) begin
      expected[dir][index].pending[s] = 1'b1;
      if (!expected[dir][index].exclude_open[s]) begin
        count_rule_hits(slot_excluded(expected[dir][index].id, dir, s, expected[dir][index].version_low), -1);
        expected[dir][index].exclude_open[s] = 1'b1;
      end
    end
  endfunction

  function automatic logic [63:0] slot_header(int id, int slot);
    return flit_data[id][128 * slot +: 64];
  endfunction

  function automatic logic [MAX_RULES-1:0] slot_hits(int id, int dir, int slot, int version);
    return versions[version].hits(slot_header(id, slot), dir, rule_count);
  endfunction

  function automatic logic [MAX_RULES-1:0] slot_excluded(int id, int dir, int slot, int version);
    return versions[version].excluded(slot_header(id, slot), dir, rule_count);
  endfunction

  // ------------------------------------------------------------------------------
  // Core reset and divider sync
  // ------------------------------------------------------------------------------

  always @(posedge clk_adp) begin
    if (edge_time > 0.0)
      edge_period = $realtime - edge_time;
    edge_time = $realtime;
  end

  // rst_adp_n may fall anywhere in a cycle. The first clk_q edge after the fall
  // is the last at which the trace port may transfer.
  always @(negedge rst_adp_n) begin
    fall_event_cycle = now;
    fall_event_q_edge = now + 1 + ((4 - int'(phase)) % 4);
    if (fall_event_q_edge == now + 1 && edge_period > 0.0 && edge_time + edge_period - $realtime < RESET_SETUP_NS)
      fall_event_q_edge += 4;
    fall_event = 1'b1;
  end

  // Called at the negedge of cycle now, with the inputs that edge now+1 samples
  function automatic void reset_step();
    if (!presetn && !presetn_low) begin
      rule_set zero = new();
      version_begin(zero);
      version_end(8);
    end
    presetn_low = !presetn;
    power_on = !rst_adp_n && !presetn;
    if (power_on)
      aligned = 1'b0;
    if (!rst_adp_n || fall_event) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        running = 1'b0;
        fall_cycle = fall_event ? fall_event_cycle : now;
        rise_edge = -1;
        previous_release_edge = release_edge;
        release_edge = -1;
        clear_core();
        flush_pending = 1'b1;
        // The synchronizer takes two cycles and a clk_q flop may miss the first clk_q edge
        flush_edge = first_clk_q_edge(fall_cycle + 3) + 4;
        reset_q_edge = fall_event ? fall_event_q_edge : first_clk_q_edge(now + 1);
        sync_edge = -100;
        stop_strict();
      end
      if (div_sync)
        sync_edge = now + 1;
    end else if (in_reset) begin
      // A div_sync from edge R-1 on ends the wait, with or without presetn
      if (rise_edge < 0) begin
        rise_edge = now + 1;
        if (sync_edge == rise_edge - 1)
          release_edge = sync_edge + 4;
      end
      if (div_sync && now + 1 >= rise_edge)
        release_edge = now + 1 + 4;
    end
    fall_event = 1'b0;

    // The bench divider loads at every div_sync of a core reset, also in power-on
    // reset. The block's counter is held there, so the two agree only from the div_sync
    // that ends the wait on.
    divider_load_enable = in_reset;
    if (div_sync && !in_reset && running && phase != 2'd0)
      div_sync_error = 1'b1;
  endfunction

  // First clk_q edge at or after an edge, from the bench divider's phase now
  function automatic longint first_clk_q_edge(longint sample_edge);
    longint candidate = now + 1 + ((4 - int'(phase)) % 4);
    while (candidate < sample_edge)
      candidate += 4;
    return candidate;
  endfunction

  function automatic void release_step();
    if (in_reset && release_edge >= 0 && now == release_edge) begin
      in_reset = 1'b0;
      running = 1'b1;
      aligned = 1'b1;
      clear_core();
    end
  endfunction

  // ------------------------------------------------------------------------------
  // Pass-through
  // ------------------------------------------------------------------------------

  // 0: ctrl passes, 1: ctrl driven 0, 2: either
  function automatic int beat_blocked(longint sample_edge);
    if (fall_cycle < 0 && release_edge < 0)
      return 1;
    if (sample_edge <= fall_cycle) begin
      if (previous_release_edge < 0 || sample_edge <= previous_release_edge)
        return (fall_cycle < 0) ? 0 : 1;
      return 0;
    end
    if (sample_edge <= fall_cycle + 2)
      return 2;
    if (release_edge < 0 || sample_edge <= release_edge)
      return 1;
    return 0;
  endfunction

  function automatic void check_pass_through(int dir, logic [263:0] input_beat, logic [263:0] output_beat);
    int blocked = beat_blocked(now - 1);
    string name = (dir == RX) ? "rx_out" : "tx_out";
    if (output_beat[255:0] !== input_beat[255:0])
      bench_fail($sformatf("%s_data differs from the beat sampled two edges earlier in cycle %0d", name, now));
    if (blocked == 0 && output_beat[263:256] !== input_beat[263:256])
      bench_fail($sformatf("%s_ctrl is %02h, expected %02h passed through in cycle %0d (core left reset at edge %0d)", name,
                           output_beat[263:256], input_beat[263:256], now, release_edge));
    if (blocked == 1 && output_beat[263:256] !== 8'h00)
      bench_fail($sformatf("%s_ctrl is %02h during core reset in cycle %0d, expected 00", name,
                           output_beat[263:256], now));
    if (blocked == 2 && output_beat[263:256] !== 8'h00 && output_beat[263:256] !== input_beat[263:256])
      bench_fail($sformatf("%s_ctrl is %02h in cycle %0d, neither 00 nor the beat's %02h", name,
                           output_beat[263:256], now, input_beat[263:256]));
  endfunction

  // ------------------------------------------------------------------------------
  // Mirror capture
  // ------------------------------------------------------------------------------

  // 1: free, 0: in use, 2: the read-out timing leaves it open
  function automatic int entry_free(int dir, int e);
    if (entry_state[dir][e] == ENTRY_FREE)
      return 1;
    if (entry_state[dir][e] != ENTRY_RELEASED)
      return 0;
    if (now >= entry_free_late[dir][e]) begin
      entry_state[dir][e] = ENTRY_FREE;
      return 1;
    end
    if (now < entry_free_early[dir][e])
      return 0;

    // A pause must never cost a capture, so an entry that would be free without
    // one is taken as free. A lost capture then shows in OVERFLOWED.
    if (now >= entry_free_plain[dir][e]) begin
      entry_state[dir][e] = ENTRY_FREE;
      return 1;
    end
    return 2;
  endfunction

  function automatic void drop_partial(int dir);
    capture_marked[dir] = 1'b0;
    if (capture_mode[dir] == MODE_CAPTURE) begin
      entry_state[dir][write_pointer[dir]] = ENTRY_FREE;
      if (dir == RX)
        expected_seq[RX] = capture_seq[RX];
    end
  endfunction

  function automatic void start_flit(int dir, logic [255:0] data);
    logic [7:0] seq = data[7:0];
    int e = write_pointer[dir];
    int free;
    beat_count[dir] = 1;
    capture_seq[dir] = seq;
    capture_marked[dir] = 1'b0;
    if (dir == RX && expected_known[RX] && seq != expected_seq[RX]) begin
      counter[RX_SUPERSEDED]++;
      capture_mode[dir] = MODE_SKIP;
      return;
    end
    if (dir == RX) begin
      expected_known[RX] = 1'b1;
      expected_seq[RX] = seq + 8'd1;
    end
    free = entry_free(dir, e);
    if (free == 2)
      bench_fail($sformatf("bench schedules a %s first beat in cycle %0d while entry %0d may still be read out (cycles %0d to %0d)",
                           dir == RX ? "RX" : "TX", now, e, entry_free_early[dir][e], entry_free_late[dir][e]));
    if (free == 1) begin
      capture_mode[dir] = MODE_CAPTURE;
      entry_state[dir][e] = ENTRY_CAPTURING;
      entry_seq[dir][e] = seq;
      entry_time[dir][e] = now - release_edge;
      entry_data[dir][e] = '0;
      entry_data[dir][e][255:0] = data;
    end else begin
      counter[dir == RX ? RX_OVERFLOWED : TX_OVERFLOWED]++;
      capture_mode[dir] = MODE_SKIP;
    end
  endfunction

  function automatic void capture_beat(int dir, logic [7:0] ctrl, logic [255:0] data);
    int misframed = (dir == RX) ? RX_MISFRAMED : TX_MISFRAMED;
    if (ctrl[0] && ctrl[1]) begin
      stray_run[dir] = 1'b0;
      if (capture_mode[dir] == MODE_CAPTURE || capture_mode[dir] == MODE_SKIP) begin
        drop_partial(dir);
        counter[misframed]++;
      end
      start_flit(dir, data);
    end else if (ctrl[0]) begin
      if (capture_mode[dir] == MODE_IDLE) begin
        if (!stray_run[dir])
          counter[misframed]++;
        stray_run[dir] = 1'b1;
      end else begin
        if (capture_mode[dir] == MODE_CAPTURE)
          entry_data[dir][write_pointer[dir]][256 * beat_count[dir] +: 256] = data;
        beat_count[dir]++;
        if (beat_count[dir] == 8) begin
          if (capture_mode[dir] == MODE_CAPTURE) begin
            entry_state[dir][write_pointer[dir]] = ENTRY_OUTSTANDING;

            // A marked flit is released as its last tap cycle ends and is read out as
            // if released by an input sampled at the next clk_h edge
            if (capture_marked[dir])
              release_entry(dir, write_pointer[dir], phase[0] ? now + 2 : now + 1);
            capture_marked[dir] = 1'b0;
            write_pointer[dir] = (write_pointer[dir] + 1) % 16;
            counter[dir == RX ? RX_CAPTURED : TX_CAPTURED]++;
          end
          capture_mode[dir] = MODE_IDLE;
        end
      end
    end else begin
      stray_run[dir] = 1'b0;
      if (capture_mode[dir] == MODE_CAPTURE || capture_mode[dir] == MODE_SKIP) begin
        drop_partial(dir);
        counter[misframed]++;
      end
      capture_mode[dir] = MODE_IDLE;
    end
  endfunction

  // ------------------------------------------------------------------------------
  // Release and replay
  // ------------------------------------------------------------------------------

  function automatic void release_entry(int dir, int e, longint sample_edge);
    flit_t flit;
    int version;
    longint early;
    longint late;
    longint plain;

    if (now > pause_quiet)
      pause_slack = 0;
    early = (sample_edge + 2 > read_start_early[dir] + 8) ? sample_edge + 2 : read_start_early[dir] + 8;
    late  = (sample_edge + 4 + pause_slack > read_start_late[dir] + 8) ? sample_edge + 4 + pause_slack
                                                                         : read_start_late[dir] + 8;
    plain = (sample_edge + 4 > read_start_plain[dir] + 8) ? sample_edge + 4 : read_start_plain[dir] + 8;
    read_start_early[dir] = early;
    read_start_late[dir] = late;
    read_start_plain[dir] = plain;
    entry_state[dir][e] = ENTRY_RELEASED;
    entry_free_early[dir][e] = early + 6;
    entry_free_late[dir][e] = late + 10;
    entry_free_plain[dir][e] = plain + 10;
    counter[dir == RX ? RX_DELIVERED : TX_DELIVERED]++;

    version = version_at(sample_edge);
    flit.dir = dir;
    flit.seq = entry_seq[dir][e];
    flit.timestamp = entry_time[dir][e];
    flit.release_edge = sample_edge;
    flit.start_early = early;
    flit.start_late = late;
    flit.version_low = version;
    flit.resolved = '0;
    flit.id = next_flit_id++;
    flit_data[flit.id] = entry_data[dir][e];
    flit.lazy = (versions.size() - 1 != version);
    flit.pending = '0;
    flit.exclude_open = flit.lazy ? 16'hFFFF : 16'h0000;
    for (int s = 0; s < 16; s++) begin
      if (flit.lazy || slot_hits(flit.id, dir, s, version) != '0)
        flit.pending[s] = 1'b1;
      if (!flit.lazy)
        count_rule_hits(slot_excluded(flit.id, dir, s, version));
    end
    expected[dir].push_back(flit);
    widen_for_pauses(dir, e, hit_slots(flit.id, dir, version));
    retire_flits(dir);
    if (strict_enable)
      candidate_release(flit, sample_edge);
  endfunction

  // Slots that hit under any rule version from the given one on
  function automatic logic [15:0] hit_slots(int id, int dir, int version);
    logic [15:0] slots = '0;
    for (int v = version; v < versions.size(); v++)
      for (int s = 0; s < 16; s++)
        if (slot_hits(id, dir, s, v) != '0)
          slots[s] = 1'b1;
    return slots;
  endfunction

  // A frame of N > 4 hits holds the read-out for 4 * (ceil(N/4) - 1) cycles, at most
  // four cycles for each hit beyond the first in a quarter. Every read that may still
  // be waiting is allowed that much later.
  function automatic void widen_for_pauses(int dir, int e, logic [15:0] pending);
    longint extra = 0;
    for (int q = 0; q < 4; q++) begin
      int count = $countones(pending[4 * q +: 4]);
      if (count > 1)
        extra += 4 * (count - 1);
    end
    if (extra == 0) begin
      if (pause_slack != 0 && entry_free_late[dir][e] + 32 > pause_quiet)
        pause_quiet = entry_free_late[dir][e] + 32;
      return;
    end
    pause_slack += extra;
    for (int d = 0; d < 2; d++) begin
      read_start_late[d] += extra;
      for (int k = 0; k < 16; k++)
        if (entry_state[d][k] == ENTRY_RELEASED)
          entry_free_late[d][k] += extra;
      foreach (expected[d][i])
        expected[d][i].start_late += extra;
    end
    if (entry_free_late[dir][e] + 32 > pause_quiet)
      pause_quiet = entry_free_late[dir][e] + 32;
  endfunction

  // OUTSTANDING entries behind the write pointer, oldest first
  function automatic entry_list_t outstanding_entries(int dir);
    entry_list_t chain;
    for (int step = 1; step <= 16; step++) begin
      int i = (write_pointer[dir] + 16 - step) % 16;
      if (entry_state[dir][i] != ENTRY_OUTSTANDING)
        break;
      chain.push_front(i);
    end
    return chain;
  endfunction

  function automatic bit at_or_before(logic [7:0] number, logic [7:0] bound);
    logic [7:0] distance = bound - number;
    return !distance[7];
  endfunction

  // Returns entries chain[first] onward and the capture in progress to FREE
  function automatic void supersede_from(entry_list_t chain, int first);
    if (capture_mode[RX] == MODE_CAPTURE) begin
      supersede(write_pointer[RX]);
      capture_mode[RX] = MODE_ABORTED;
    end
    capture_marked[RX] = 1'b0;
    for (int k = first; k < chain.size(); k++)
      supersede(chain[k]);
    if (first < chain.size())
      write_pointer[RX] = chain[first];
  endfunction

  function automatic void apply_release(int dir, logic [7:0] seq, longint sample_edge);
    entry_list_t chain = outstanding_entries(dir);
    int span = 0;
    bit entry_named = 1'b0;
    bit capture_named;

    // Serial release runs from the oldest entry to the last one at or before S
    foreach (chain[k]) begin
      if (entry_seq[dir][chain[k]] == seq)
        entry_named = 1'b1;
      if (at_or_before(entry_seq[dir][chain[k]], seq))
        span = k + 1;
    end
    capture_named = !entry_named && capture_mode[dir] == MODE_CAPTURE && capture_seq[dir] == seq;

    // Before step confirmation an accept that names nothing drops the unaccepted flits
    if (dir == RX && !rx_in_step && !entry_named && !capture_named) begin
      counter[RX_ACCEPT_OOW]++;
      supersede_from(chain, 0);
      expected_known[RX] = 1'b0;
      return;
    end

    if (!entry_named && !capture_named)
      counter[dir == RX ? RX_ACCEPT_OOW : TX_ACK_OOW]++;
    if (dir == RX && (entry_named || capture_named))
      rx_in_step = 1'b1;
    if (capture_named) begin
      span = chain.size();
      capture_marked[dir] = 1'b1;
    end
    for (int k = 0; k < span; k++)
      release_entry(dir, chain[k], sample_edge);
  endfunction

  function automatic void supersede(int e);
    entry_state[RX][e] = ENTRY_FREE;
    counter[RX_SUPERSEDED]++;
  endfunction

  function automatic void apply_rx_replay(logic [7:0] seq);
    entry_list_t chain = outstanding_entries(RX);
    int match = -1;
    counter[RX_REPLAYS]++;

    // Case 1: an OUTSTANDING entry or the capture holds S
    foreach (chain[k])
      if (match < 0 && entry_seq[RX][chain[k]] == seq)
        match = k;
    if (match < 0 && capture_mode[RX] == MODE_CAPTURE && capture_seq[RX] == seq)
      match = chain.size();

    // Case 2: S is the expected number of a mirror in step
    if (match < 0 && expected_known[RX] && rx_in_step && seq == expected_seq[RX])
      return;

    // Case 3: out of window
    if (match < 0) begin
      counter[RX_REPLAY_OOW]++;
      match = 0;
    end
    supersede_from(chain, match);
    expected_known[RX] = 1'b1;
    expected_seq[RX] = seq;
  endfunction

  // ------------------------------------------------------------------------------
  // Strict frame candidates
  // ------------------------------------------------------------------------------

  function automatic void start_strict();
    strict_enable = 1'b1;
    strict_lost = 1'b0;
    strict_lost_reason = "";
    decision_residue = (now + 2 - longint'(phase) + 400) % 4;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_alive[c] = (c < BASE_CANDIDATES);
      candidate_reason[c] = "";
      candidate_delay[c] = (c & 1) ? 4 : 2;
      candidate_shift[c] = (c & 2) ? 2 : 0;
      candidate_lag[c] = (c & 4) ? 11 : 7;
      if (c >= BASE_CANDIDATES)
        marker_offset_known[c] = 1'b0;
      candidate_items[c].delete();
      candidate_out[c].delete();
      candidate_pending[c] = 0;
      candidate_time[c] = now;
      candidate_hold[c] = 0;
      candidate_frame[c] = candidate_frame_of(c, now + 2);
      while (decision_edge(c, candidate_frame[c]) <= now)
        candidate_frame[c]++;
      for (int d = 0; d < 2; d++) begin
        candidate_queue[c][d].delete();
        candidate_reads[c][d].delete();
        candidate_last_start[c][d] = now - 100;
      end
    end
  endfunction

  function automatic void stop_strict();
    strict_enable = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_items[c].delete();
      candidate_out[c].delete();
      for (int d = 0; d < 2; d++) begin
        candidate_queue[c][d].delete();
        candidate_reads[c][d].delete();
      end
    end
  endfunction

  function automatic void lose_strict(string reason);
    if (!strict_enable)
      return;
    strict_lost = 1'b1;
    strict_lost_reason = reason;
    $display("note: strict order check stops in cycle %0d: %s", now, reason);
    stop_strict();
  endfunction

  function automatic longint candidate_offset(int c);
    return candidate_shift[c];
  endfunction

  function automatic longint candidate_frame_of(int c, longint read_time);
    return (read_time - release_edge + candidate_offset(c) + 400) / 4 - 100;
  endfunction

  // Candidate times count only the edges at which the read pipeline advances. A hold
  // is four edges, so they keep the phase of the clk_adp edges.
  function automatic longint decision_edge(int c, longint frame);
    longint first_read = release_edge + 4 * frame - candidate_offset(c);
    longint earliest = first_read + candidate_lag[c];
    return earliest + (decision_residue - earliest % 4 + 8) % 4;
  endfunction

  function automatic void candidate_release(flit_t flit, longint sample_edge);
    candidate_release_t entry;
    entry.id = flit.id;
    entry.pending = flit.pending;
    for (int c = 0; c < CANDIDATES; c++) begin
      entry.ready = sample_edge + candidate_delay[c];
      candidate_queue[c][flit.dir].push_back(entry);
    end
  endfunction

  function automatic int frame_untaken(int c);
    int count = 0;
    foreach (candidate_items[c][i])
      if (candidate_items[c][i].frame == candidate_frame[c])
        count++;
    return count;
  endfunction

  // Free entries of a mirror as the candidate sees them: 1 more than RESUME_FREE in
  // every reading, 0 at most RESUME_FREE in every reading, -1 undecided. The bench sees
  // a capture end a few cycles away from the entry table, so the last eight cycles count.
  function automatic int mirror_room(int c, int dir);
    int outstanding_low = 16;
    int outstanding_high = 0;
    int unread_low = candidate_queue[c][dir].size();
    int unread_high = candidate_queue[c][dir].size();
    for (int k = 0; k < 8; k++) begin
      if (outstanding_history[dir][k] < outstanding_low)
        outstanding_low = outstanding_history[dir][k];
      if (outstanding_history[dir][k] > outstanding_high)
        outstanding_high = outstanding_history[dir][k];
    end
    if (capture_mode[dir] == MODE_CAPTURE && beat_count[dir] >= 5)
      outstanding_high++;
    foreach (candidate_reads[c][dir][i]) begin
      if (candidate_time[c] < candidate_reads[c][dir][i] + 7)
        unread_low++;
      if (candidate_time[c] < candidate_reads[c][dir][i] + 10)
        unread_high++;
    end
    if (16 - outstanding_high - unread_high > RESUME_FREE)
      return 1;
    if (16 - outstanding_low - unread_low <= RESUME_FREE)
      return 0;
    return -1;
  endfunction

  // Takes up to four untaken hits of the frame in delivered order. The last pick of a
  // frame drops what it leaves, and a pick with a free write slot carries a pending marker.
  function automatic void candidate_pick(int c, longint pick_edge, bit last);
    candidate_item_t frame_items [$];
    longint frame = (pick_edge - release_edge + 400) / 4 - 100;
    int written = 0;
    for (int i = candidate_items[c].size() - 1; i >= 0; i--)
      if (candidate_items[c][i].frame == candidate_frame[c]) begin
        frame_items.push_back(candidate_items[c][i]);
        candidate_items[c].delete(i);
      end
    frame_items.sort(item) with (item.key);
    foreach (frame_items[i]) begin
      candidate_output_t out;
      if (written < 4) begin
        out.marker = 1'b0;
        out.id = frame_items[i].id;
        out.slot = frame_items[i].slot;
        out.count = 0;
        out.frame = frame;
        out.write_slot = written;
        candidate_out[c].push_back(out);
        written++;
      end else if (last) begin
        candidate_pending[c]++;
      end else begin
        candidate_items[c].push_back(frame_items[i]);
      end
    end
    if (written < 4 && candidate_pending[c] != 0) begin
      candidate_output_t out;
      out.marker = 1'b1;
      out.id = -1;
      out.slot = -1;
      out.count = candidate_pending[c];
      out.frame = frame;
      out.write_slot = written;
      candidate_out[c].push_back(out);
      candidate_pending[c] = 0;
    end
  endfunction

  function automatic void candidate_start_read(int c, int dir);
    candidate_release_t entry = candidate_queue[c][dir].pop_front();
    longint start = candidate_time[c];
    candidate_reads[c][dir].push_back(start);
    candidate_last_start[c][dir] = start;
    for (int s = 0; s < 16; s++) begin
      candidate_item_t item;
      longint read_time = start + 2 * (s / 4);
      if (!entry.pending[s])
        continue;
      item.frame = candidate_frame_of(c, read_time);
      item.key = (longint'(dir) << 40) | (read_time << 2) | longint'(s % 4);
      item.id = entry.id;
      item.slot = s;
      candidate_items[c].push_back(item);
    end
  endfunction

  function automatic int candidate_fork(int c);
    for (int f = 0; f < CANDIDATES; f++) begin
      if (candidate_alive[f])
        continue;
      candidate_alive[f] = 1'b1;
      candidate_reason[f] = "";
      candidate_delay[f] = candidate_delay[c];
      candidate_shift[f] = candidate_shift[c];
      candidate_lag[f] = candidate_lag[c];
      candidate_items[f] = candidate_items[c];
      candidate_out[f] = candidate_out[c];
      candidate_frame[f] = candidate_frame[c];
      candidate_pending[f] = candidate_pending[c];
      marker_offset_known[f] = marker_offset_known[c];
      marker_offset[f] = marker_offset[c];
      candidate_time[f] = candidate_time[c];
      candidate_hold[f] = candidate_hold[c];
      for (int d = 0; d < 2; d++) begin
        candidate_queue[f][d] = candidate_queue[c][d];
        candidate_reads[f][d] = candidate_reads[c][d];
        candidate_last_start[f][d] = candidate_last_start[c][d];
      end
      return f;
    end
    return -1;
  endfunction

  // One clk_adp edge of a candidate. At the decision edge of a frame with more than four
  // untaken hits the pipeline holds for four edges if both mirrors have room, and the
  // pick edge after it takes four. Otherwise the pick edge takes four and drops the rest.
  // room is 1 or 0 for a fork that takes that outcome, -1 to judge it here.
  function automatic void candidate_step(int c, int room = -1);
    longint next;
    longint decision;
    if (!candidate_alive[c])
      return;
    if (candidate_hold[c] > 0) begin
      candidate_hold[c]--;
      return;
    end
    next = candidate_time[c] + 1;
    decision = decision_edge(c, candidate_frame[c]);
    if (next == decision && frame_untaken(c) > 4) begin
      if (room < 0) begin
        int room_rx = mirror_room(c, RX);
        int room_tx = mirror_room(c, TX);
        if (room_rx == 0 || room_tx == 0) begin
          room = 0;
        end else if (room_rx == 1 && room_tx == 1) begin
          room = 1;
        end else begin
          int f = candidate_fork(c);
          if (f < 0) begin
            lose_strict($sformatf("more than %0d frame alignments are open", CANDIDATES));
            return;
          end
          candidate_step(f, 0);
          room = 1;
        end
      end
      if (room == 1) begin
        candidate_pick(c, now + 1, 1'b0);
        candidate_hold[c] = 3;
        return;
      end
    end
    candidate_time[c] = next;
    if (next == decision + 1) begin
      candidate_pick(c, now, 1'b1);
      candidate_frame[c]++;
    end
    for (int d = 0; d < 2; d++) begin
      while (candidate_reads[c][d].size() != 0 && candidate_reads[c][d][0] + 12 < next)
        void'(candidate_reads[c][d].pop_front());
      if (candidate_queue[c][d].size() != 0 && (next - decision_residue) % 2 == 1 &&
          now >= candidate_queue[c][d][0].ready && next >= candidate_last_start[c][d] + 8)
        candidate_start_read(c, d);
    end
  endfunction

  function automatic void candidate_kill(int c, string reason);
    if (!candidate_alive[c])
      return;
    candidate_alive[c] = 1'b0;
    candidate_reason[c] = reason;
    for (int other = 0; other < CANDIDATES; other++)
      if (candidate_alive[other])
        return;
    bench_fail($sformatf("record order or frame drops match no frame alignment in cycle %0d: %s", now, reason));
  endfunction

  // A marker's timestamp is its write edge, so with the frame's four write slots on
  // consecutive clk_adp edges it lies a fixed distance from 4 * frame + slot. The
  // distance is the pipeline's, so it holds for every strict window of a run.
  function automatic void candidate_observe(bit marker, int id, int slot, longint count, longint stamp);
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_output_t head;
      longint offset;
      if (!candidate_alive[c])
        continue;
      if (candidate_out[c].size() == 0) begin
        candidate_kill(c, $sformatf("alignment %0d expects nothing yet, the port gives %s", c,
                                    marker ? "a marker" : "a record"));
        continue;
      end
      head = candidate_out[c].pop_front();
      if (head.marker != marker || head.id != id || head.slot != slot || head.count != count) begin
        candidate_kill(c, $sformatf("alignment %0d expects %s, the port gives %s", c,
                                    describe_output(head.marker, head.id, head.slot, head.count),
                                    describe_output(marker, id, slot, count)));
        continue;
      end
      if (!marker)
        continue;
      offset = stamp - 4 * head.frame - longint'(head.write_slot);
      if (!marker_offset_known[c]) begin
        marker_offset_known[c] = 1'b1;
        marker_offset[c] = offset;
      end else if (offset != marker_offset[c]) begin
        candidate_kill(c, $sformatf("alignment %0d expects the marker of frame %0d in write slot %0d at timestamp %0d, it carries %0d",
                                    c, head.frame, head.write_slot, stamp - offset + marker_offset[c], stamp));
      end
    end
  endfunction

  function automatic string describe_output(bit marker, int id, int slot, longint count);
    if (marker)
      return $sformatf("marker of %0d", count);
    return $sformatf("record of flit %0d slot %0d", id, slot);
  endfunction

  function automatic void candidate_drain_check();
    for (int c = 0; c < CANDIDATES; c++) begin
      if (!candidate_alive[c])
        continue;
      if (candidate_out[c].size() != 0 || candidate_pending[c] != 0 || candidate_items[c].size() != 0)
        candidate_kill(c, $sformatf("alignment %0d expects %0d more outputs, %0d hits not yet picked and %0d unmarked drops after draining",
                                    c, candidate_out[c].size(), candidate_items[c].size(), candidate_pending[c]));
    end
  endfunction

  // ------------------------------------------------------------------------------
  // Trace records
  // ------------------------------------------------------------------------------

  // Lowest allowed version under which a slot has the given hit vector
  function automatic int slot_version(int dir, int index, int slot, logic [MAX_RULES-1:0] vector);
    flit_t flit = expected[dir][index];
    int lowest = (flit.version_low > last_version[dir]) ? flit.version_low : last_version[dir];
    int highest = latest_started_version();
    if (!flit.lazy)
      return (slot_hits(flit.id, dir, slot, flit.version_low) == vector) ? flit.version_low : -1;
    for (int v = lowest; v <= highest; v++)
      if (slot_hits(flit.id, dir, slot, v) == vector)
        return v;
    return -1;
  endfunction

  function automatic void count_rule_hits(logic [MAX_RULES-1:0] vector, int step = 1);
    for (int r = 0; r < MAX_RULES; r++)
      if (vector[r]) begin
        rule_hits_low[r] += step;
        rule_hits_high[r] += step;
      end
  endfunction

  // Counts over the versions that may have judged a slot, as include hits of a lost
  // candidate or as exclude matches of a slot that was no candidate
  function automatic void count_rule_range(int dir, int index, int slot, bit candidate);
    flit_t flit = expected[dir][index];
    int lowest = flit.version_low;
    int highest = flit.version_low;
    logic [MAX_RULES-1:0] always_set = '1;
    logic [MAX_RULES-1:0] ever_set = '0;
    bit any = 1'b0;
    if (flit.lazy) begin
      lowest = (flit.version_low > last_version[dir]) ? flit.version_low : last_version[dir];
      highest = latest_started_version();
    end
    for (int v = lowest; v <= highest; v++) begin
      logic [MAX_RULES-1:0] vector = slot_hits(flit.id, dir, slot, v);
      if ((vector != '0) != candidate)
        continue;
      if (!candidate)
        vector = slot_excluded(flit.id, dir, slot, v);
      always_set &= vector;
      ever_set |= vector;
      any = 1'b1;
    end
    if (!any)
      return;
    for (int r = 0; r < MAX_RULES; r++) begin
      if (always_set[r])
        rule_hits_low[r]++;
      if (ever_set[r])
        rule_hits_high[r]++;
    end
  endfunction

  // Delivered order of the slots that a COMMIT may have met
  function automatic void watch_slot(int dir, int index, int slot, logic [MAX_RULES-1:0] vector);
    int id = expected[dir][index].id;
    bit old_fits;
    bit new_fits;
    if (watch_old < 0 || !expected[dir][index].lazy)
      return;
    watch_position[dir]++;
    if (watch_new >= versions.size())
      return;
    old_fits = (slot_hits(id, dir, slot, watch_old) == vector);
    new_fits = (slot_hits(id, dir, slot, watch_new) == vector);
    if (old_fits && !new_fits)
      watch_last_old[dir] = watch_position[dir];
    if (new_fits && !old_fits && watch_first_new[dir] < 0)
      watch_first_new[dir] = watch_position[dir];
  endfunction

  // A slot passed over in the output is a dropped hit or, around a rule change, no hit at all
  function automatic void skip_slot(int dir, int index, int slot, int upper_marker);
    flit_t flit = expected[dir][index];
    int version = slot_version(dir, index, slot, '0);
    drop_interval_t interval;
    expected[dir][index].pending[slot] = 1'b0;
    expected[dir][index].resolved[slot] = 1'b1;
    watch_slot(dir, index, slot, '0);
    if (version >= 0) begin
      if (expected[dir][index].exclude_open[slot])
        count_rule_range(dir, index, slot, 1'b0);
      expected[dir][index].exclude_open[slot] = 1'b0;
      if (version > last_version[dir])
        last_version[dir] = version;
      return;
    end
    expected[dir][index].exclude_open[slot] = 1'b0;
    if (judge_exclusive)
      bench_fail($sformatf("%s flit seq %02h ts %0d slot %0d has no record, although every rule set it may have met makes it a candidate",
                           dir == RX ? "RX" : "TX", flit.seq, flit.timestamp, slot));
    count_rule_range(dir, index, slot, 1'b1);
    interval.lower = last_record_marker[dir];
    interval.upper = upper_marker;
    drop_intervals.push_back(interval);
    total_drops++;
    if (running)
      counter[REC_DROPPED]++;
  endfunction

  function automatic string record_text(logic [255:0] data);
    return $sformatf("%s seq %02h slot %0d ts %0d", data[188] ? "TX" : "RX", data[183:176], data[187:184], data[175:128]);
  endfunction

  // Flits whose hits have all been seen and whose rules can no longer change
  function automatic void retire_flits(int dir);
    while (expected[dir].size() != 0 && expected[dir][0].pending == '0 &&
           expected[dir][0].start_late + JUDGE_WINDOW < now) begin
      flit_data.delete(expected[dir][0].id);
      void'(expected[dir].pop_front());
    end
  endfunction

  function automatic void observe_record(logic [255:0] data);
    int dir = int'(data[188]);
    logic [7:0] seq = data[183:176];
    int slot = int'(data[187:184]);
    longint stamp = longint'(data[175:128]);
    logic [MAX_RULES-1:0] vector = '0;
    int found = -1;
    int version;

    if (data[191:190] != 2'b00)
      bench_fail($sformatf("record %s has bits 191:190 set", record_text(data)));
    for (int b = 192; b < 256; b++)
      if (b >= 192 + rule_count && data[b])
        bench_fail($sformatf("record %s has bit %0d set above the hit vector", record_text(data), b));
    for (int r = 0; r < rule_count; r++)
      vector[r] = data[192 + r];
    if (vector == '0)
      bench_fail($sformatf("record %s has an empty hit vector", record_text(data)));

    foreach (expected[dir][i])
      if (expected[dir][i].seq == seq && expected[dir][i].timestamp == stamp && expected[dir][i].pending[slot]) begin
        found = i;
        break;
      end
    if (found < 0) begin
      string head = "nothing";
      foreach (expected[dir][i])
        if (expected[dir][i].pending != 0) begin
          head = $sformatf("seq %02h ts %0d slots %04h", expected[dir][i].seq, expected[dir][i].timestamp,
                           expected[dir][i].pending);
          break;
        end
      bench_fail($sformatf("unexpected record %s in cycle %0d, next expected %s", record_text(data), now, head));
      return;
    end

    // Skip the slots ahead of it
    for (int i = 0; i <= found; i++)
      for (int s = 0; s < 16; s++) begin
        if (i == found && s >= slot)
          break;
        if (expected[dir][i].pending[s])
          skip_slot(dir, i, s, markers_seen);
      end

    if (data[127:0] !== flit_data[expected[dir][found].id][128 * slot +: 128])
      bench_fail($sformatf("record %s carries slot bytes %032h, expected %032h", record_text(data), data[127:0],
                           flit_data[expected[dir][found].id][128 * slot +: 128]));
    version = slot_version(dir, found, slot, vector);
    if (version < 0)
      bench_fail($sformatf("record %s has hit vector %0h, expected %0h", record_text(data), vector,
                           slot_hits(expected[dir][found].id, dir, slot, expected[dir][found].version_low)));
    if (version > last_version[dir])
      last_version[dir] = version;
    count_rule_hits(vector);
    watch_slot(dir, found, slot, vector);
    expected[dir][found].pending[slot] = 1'b0;
    expected[dir][found].resolved[slot] = 1'b1;
    expected[dir][found].exclude_open[slot] = 1'b0;
    last_record_marker[dir] = markers_seen;
    if (stamp > latest_record_time)
      latest_record_time = stamp;
    if (running)
      counter[REC_WRITTEN]++;
    records_out++;
    if (strict_enable)
      candidate_observe(1'b0, expected[dir][found].id, slot, 0, stamp);

    retire_flits(dir);
  endfunction

  // A drop-mode marker is written at the first frame start with at most 96 entries
  // occupied. Every item ahead of it was written before drop mode began, so the
  // occupancy is those items less the transfers and the two-entry output stage.
  function automatic void check_hysteresis(longint write_edge, int items_ahead);
    int late = 0;
    int early = 0;
    foreach (transfer_edges[i]) begin
      if (i >= items_ahead)
        break;
      if (transfer_edges[i] <= write_edge + 1)
        late++;
      if (transfer_edges[i] <= write_edge - 8)
        early++;
    end
    if (late < items_ahead - 99)
      bench_fail($sformatf("marker written at edge %0d with %0d of %0d items still in the FIFO, more than 96",
                           write_edge, items_ahead - late, items_ahead));
    if (early > items_ahead - 96)
      bench_fail($sformatf("marker written at edge %0d although the FIFO held %0d entries at most a frame earlier",
                           write_edge, items_ahead - early));
  endfunction

  function automatic void observe_marker(logic [255:0] data);
    longint count = longint'(data[31:0]);
    longint stamp = longint'(data[175:128]);
    if (data[127:32] != '0 || data[188:176] != '0 || data[255:190] != '0)
      bench_fail($sformatf("marker in cycle %0d has bits set outside its count and timestamp: %064h", now, data));
    if (count == 0)
      bench_fail($sformatf("marker in cycle %0d carries a count of 0", now));
    if (stamp > now - release_edge)
      bench_fail($sformatf("marker timestamp %0d lies in the future (now %0d)", stamp, now - release_edge));
    if (stamp <= last_marker_time)
      bench_fail($sformatf("marker timestamp %0d does not follow the previous marker's %0d", stamp, last_marker_time));
    if (stamp <= latest_record_time)
      bench_fail($sformatf("marker timestamp %0d is not later than the capture of a record ahead of it (%0d)",
                           stamp, latest_record_time));
    if (first_marker_items < 0)
      first_marker_items = transfer_edges.size() - 1;
    if (hysteresis_check)
      check_hysteresis(stamp + release_edge, transfer_edges.size() - 1);
    last_marker_time = stamp;
    marker_count.push_back(count);
    markers_seen++;
    total_markers++;
    if (running)
      counter[MARKERS]++;
    if (strict_enable)
      candidate_observe(1'b1, -1, -1, count, stamp);
  endfunction

  // ------------------------------------------------------------------------------
  // Checkpoint after the block has drained
  // ------------------------------------------------------------------------------

  function automatic void drain_check();
    int assigned [$];
    int open_intervals [$];

    for (int d = 0; d < 2; d++) begin
      foreach (expected[d][i])
        for (int s = 0; s < 16; s++)
          if (expected[d][i].pending[s])
            skip_slot(d, i, s, markers_seen - 1);
      foreach (expected[d][i])
        flit_data.delete(expected[d][i].id);
      expected[d].delete();
    end

    // Assign every dropped hit to a marker, earliest deadline first
    foreach (drop_intervals[i])
      if (drop_intervals[i].lower > drop_intervals[i].upper)
        bench_fail($sformatf("%0d hits were dropped after the last marker and never reported", count_unmarked()));
    for (int m = 0; m < markers_seen; m++) begin
      longint need = marker_count[m];
      while (need > 0) begin
        int best = -1;
        foreach (drop_intervals[i])
          if (drop_intervals[i].lower <= m && drop_intervals[i].upper >= m &&
              (best < 0 || drop_intervals[i].upper < drop_intervals[best].upper))
            best = i;
        if (best < 0)
          bench_fail($sformatf("marker %0d reports %0d drops, %0d more than the hits missing from the trace around it",
                               m, marker_count[m], need));
        drop_intervals.delete(best);
        need--;
      end
      foreach (drop_intervals[i])
        if (drop_intervals[i].upper <= m)
          bench_fail($sformatf("marker %0d reports %0d drops, fewer than the hits missing ahead of it", m, marker_count[m]));
    end
    if (drop_intervals.size() != 0)
      bench_fail($sformatf("%0d dropped hits are reported by no marker", drop_intervals.size()));
    if (strict_enable)
      candidate_drain_check();
    clear_output_accounting();
  endfunction

  function automatic int count_unmarked();
    int count = 0;
    foreach (drop_intervals[i])
      if (drop_intervals[i].lower > drop_intervals[i].upper)
        count++;
    return count;
  endfunction

  // ------------------------------------------------------------------------------
  // Trace port
  // ------------------------------------------------------------------------------

  function automatic void trace_step();
    bit edge_next_q = (phase == 2'd0);
    bit edge_now_q = (phase_previous == 2'd0);
    bit must_be_idle;

    if (!aligned || power_on) begin
      trace_checked = 1'b0;
      trace_waiting = 1'b0;
      return;
    end

    // Outputs move only at clk_q edges
    if (trace_checked && !edge_now_q &&
        (trace_tvalid !== trace_valid_previous || trace_tdata !== trace_data_previous || trace_tlast !== trace_last_previous))
      bench_fail($sformatf("trace outputs changed at clk_adp edge %0d, which is not a clk_q edge", now));

    // No transfer after the first clk_q edge that follows the rst_adp_n fall
    if (in_reset && edge_next_q && now + 1 > reset_q_edge && trace_tvalid === 1'b1 && trace_tready === 1'b1)
      bench_fail($sformatf("trace record transferred at clk_q edge %0d during core reset, after clk_q edge %0d, the first after rst_adp_n fell in cycle %0d",
                           now + 1, reset_q_edge, fall_cycle));
    if (in_reset && now >= reset_q_edge + 3 && trace_tvalid === 1'b1)
      bench_fail($sformatf("trace_tvalid is 1 in cycle %0d during core reset, after clk_q edge %0d, the first after rst_adp_n fell in cycle %0d",
                           now, reset_q_edge, fall_cycle));

    must_be_idle = (in_reset && now >= flush_edge) || (!in_reset && now < release_edge + 4);
    if (must_be_idle && trace_tvalid !== 1'b0)
      bench_fail($sformatf("trace_tvalid is %b in cycle %0d during core reset (rst_adp_n fell in cycle %0d, core leaves reset at edge %0d)",
                           trace_tvalid, now, fall_cycle, release_edge));
    if (trace_tvalid !== 1'b0 && trace_tvalid !== 1'b1)
      bench_fail($sformatf("trace_tvalid unknown in cycle %0d", now));

    if (in_reset && flush_pending && now >= flush_edge) begin
      flush_pending = 1'b0;
      flush_expected();
      trace_waiting = 1'b0;
    end

    if (edge_next_q) begin
      if (running)
        clk_q_cycles++;
      if (trace_tvalid === 1'b1 && trace_tlast !== 1'b1)
        bench_fail($sformatf("trace_tlast is %b with trace_tvalid in cycle %0d", trace_tlast, now));
      if (trace_waiting && !in_reset) begin
        if (trace_tvalid !== 1'b1)
          bench_fail($sformatf("trace_tvalid fell in cycle %0d without a transfer", now));
        else if (trace_tdata !== trace_waiting_data)
          bench_fail($sformatf("trace_tdata changed in cycle %0d while waiting for trace_tready", now));
      end
      trace_waiting = (trace_tvalid === 1'b1) && (trace_tready !== 1'b1);
      trace_waiting_data = trace_tdata;
      if (trace_tvalid === 1'b1 && trace_tready === 1'b1) begin
        transfers++;
        transfer_edges.push_back(now + 1);
        if (trace_tdata[189])
          observe_marker(trace_tdata);
        else
          observe_record(trace_tdata);
      end
    end

    trace_valid_previous = trace_tvalid;
    trace_data_previous = trace_tdata;
    trace_last_previous = trace_tlast;
    trace_checked = 1'b1;
  endfunction

  // ------------------------------------------------------------------------------
  // Cycle step at the negedge
  // ------------------------------------------------------------------------------

  always @(posedge clk_adp)
    now <= now + 1;

  always @(negedge clk_adp)
    if (!set_aside)
      cycle_step();

  function automatic void cycle_step();
    logic [263:0] rx_input;
    logic [263:0] tx_input;
    logic [263:0] rx_output;
    logic [263:0] tx_output;
    rx_input = {rx_in_ctrl, rx_in_data};
    tx_input = {tx_in_ctrl, tx_in_data};
    rx_output = {rx_out_ctrl, rx_out_data};
    tx_output = {tx_out_ctrl, tx_out_data};

    release_step();

    // Pass-through
    if (history_cycles >= 2) begin
      check_pass_through(RX, rx_in_history[(now - 2) % 4], rx_output);
      check_pass_through(TX, tx_in_history[(now - 2) % 4], tx_output);
    end

    // Mirrors
    if (running) begin
      if (retry_edge == now && now >= release_edge + 2) begin
        if (retry_valid[PORT_TX_ACK])
          apply_release(TX, retry_seq[PORT_TX_ACK], now);
        if (retry_valid[PORT_RX_ACCEPT])
          apply_release(RX, retry_seq[PORT_RX_ACCEPT], now);
        if (retry_valid[PORT_TX_REPLAY])
          counter[TX_REPLAYS]++;
        if (retry_valid[PORT_RX_REPLAY])
          apply_rx_replay(retry_seq[PORT_RX_REPLAY]);
      end
      capture_beat(RX, rx_output[263:256], rx_output[255:0]);
      if (history_cycles >= 3)
        capture_beat(TX, tx_out_previous[263:256], tx_out_previous[255:0]);
    end

    // In-use history for the candidates' pause decision
    for (int d = 0; d < 2; d++) begin
      int outstanding = 0;
      for (int e = 0; e < 16; e++)
        if (entry_state[d][e] == ENTRY_OUTSTANDING)
          outstanding++;
      outstanding_history[d][now % 8] = outstanding;
    end
    if (strict_enable && running) begin
      bit stepping [CANDIDATES];
      for (int c = 0; c < CANDIDATES; c++)
        stepping[c] = candidate_alive[c];
      for (int c = 0; c < CANDIDATES; c++)
        if (stepping[c])
          candidate_step(c);
    end

    // Retry inputs for the next clk_h edge
    if (phase == 2'd0 || phase == 2'd2) begin
      retry_edge = now + 1;
      retry_valid[PORT_TX_ACK] = (rty_tx_ack_valid === 1'b1);
      retry_valid[PORT_RX_ACCEPT] = (rty_rx_accept_valid === 1'b1);
      retry_valid[PORT_TX_REPLAY] = (rty_tx_replay_valid === 1'b1);
      retry_valid[PORT_RX_REPLAY] = (rty_rx_replay_valid === 1'b1);
      retry_seq[PORT_TX_ACK] = rty_tx_ack_seq;
      retry_seq[PORT_RX_ACCEPT] = rty_rx_accept_seq;
      retry_seq[PORT_TX_REPLAY] = rty_tx_replay_seq;
      retry_seq[PORT_RX_REPLAY] = rty_rx_replay_seq;
    end

    trace_step();
    reset_step();

    rx_in_history[now % 4] = rx_input;
    tx_in_history[now % 4] = tx_input;
    tx_out_previous = tx_output;
    phase_previous = phase;
    history_cycles++;
  endfunction

endmodule
