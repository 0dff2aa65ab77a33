// ------------------------------------------------------------------------------
// tracer_bench_pkg.sv    Testbench constants, rule sets and verdict helpers
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

package tracer_bench_pkg;

  // ------------------------------------------------------------------------------
  // Register offsets
  // ------------------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PARAM         = 12'h004;
  localparam logic [11:0] REG_CTRL          = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_COMMIT        = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT      = 12'h014;
  localparam logic [11:0] REG_COUNTERS      = 12'h040;
  localparam logic [11:0] REG_CORE_STATUS   = 12'h08C;
  localparam logic [11:0] REG_RULE_HITS     = 12'h0C0;
  localparam logic [11:0] REG_RULES         = 12'h100;

  localparam logic [31:0] ID_VALUE          = 32'h4B465452;
  localparam int          MAX_RULES         = 10;
  localparam int          PARAM_EXCLUDE     = 8;
  localparam int          PARAM_ACCESS_ERR  = 9;
  localparam int          STATUS_CORE_RESET = 0;
  localparam int          STATUS_ACCESS_ERR = 3;
  localparam int          RULE_CFG_EXCL     = 3;

  // Counter order follows the register map from 040h
  localparam int RX_CAPTURED   = 0;
  localparam int RX_DELIVERED  = 1;
  localparam int RX_SUPERSEDED = 2;
  localparam int RX_OVERFLOWED = 3;
  localparam int RX_MISFRAMED  = 4;
  localparam int RX_REPLAYS    = 5;
  localparam int RX_REPLAY_OOW = 6;
  localparam int RX_ACCEPT_OOW = 7;
  localparam int TX_CAPTURED   = 8;
  localparam int TX_DELIVERED  = 9;
  localparam int TX_OVERFLOWED = 10;
  localparam int TX_MISFRAMED  = 11;
  localparam int TX_REPLAYS    = 12;
  localparam int TX_ACK_OOW    = 13;
  localparam int REC_WRITTEN   = 14;
  localparam int REC_DROPPED   = 15;
  localparam int MARKERS       = 16;
  localparam int CORE_STATUS   = 17;
  localparam int COUNTER_COUNT = 18;

  function automatic logic [11:0] counter_offset(int index);
    case (index)
      TX_CAPTURED, TX_DELIVERED, TX_OVERFLOWED, TX_MISFRAMED, TX_REPLAYS, TX_ACK_OOW:
        return 12'h060 + 12'(4 * (index - TX_CAPTURED));
      REC_WRITTEN, REC_DROPPED, MARKERS, CORE_STATUS:
        return 12'h080 + 12'(4 * (index - REC_WRITTEN));
      default:
        return 12'h040 + 12'(4 * index);
    endcase
  endfunction

  function automatic string counter_name(int index);
    string names[COUNTER_COUNT] = '{"RX_CAPTURED", "RX_DELIVERED", "RX_SUPERSEDED", "RX_OVERFLOWED",
                                    "RX_MISFRAMED", "RX_REPLAYS", "RX_REPLAY_OOW", "RX_ACCEPT_OOW",
                                    "TX_CAPTURED", "TX_DELIVERED", "TX_OVERFLOWED", "TX_MISFRAMED",
                                    "TX_REPLAYS", "TX_ACK_OOW", "REC_WRITTEN", "REC_DROPPED",
                                    "MARKERS", "CORE_STATUS"};
    return names[index];
  endfunction

  function automatic logic [11:0] rule_offset(int rule, int word);
    return REG_RULES + 12'(32 * rule + 4 * word);
  endfunction

  // Register class of a word offset, from the register map of the interface
  // (section 5.2): every offset that the map does not list is unmapped, and so
  // are the offsets of rules r of RULES and above, up to the top of the 4 KiB
  // APB window.
  typedef enum int {ACCESS_UNMAPPED, ACCESS_RO, ACCESS_WO, ACCESS_RW} access_class;

  function automatic access_class register_class(logic [11:0] address, int rules);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == REG_ID || word == REG_PARAM || word == REG_STATUS)
      return ACCESS_RO;
    if (word == REG_CTRL)
      return ACCESS_RW;
    if (word == REG_COMMIT || word == REG_SNAPSHOT)
      return ACCESS_WO;
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (word == counter_offset(i))
        return ACCESS_RO;
    for (int r = 0; r < rules; r++) begin
      if (word == REG_RULE_HITS + 12'(4 * r))
        return ACCESS_RO;
      for (int field = 0; field < 5; field++)
        if (word == rule_offset(r, field))
          return ACCESS_RW;
    end
    return ACCESS_UNMAPPED;
  endfunction

  // ------------------------------------------------------------------------------
  // Directions and retry ports
  // ------------------------------------------------------------------------------

  localparam int RX = 0;
  localparam int TX = 1;

  localparam int PORT_TX_ACK    = 0;
  localparam int PORT_RX_ACCEPT = 1;
  localparam int PORT_TX_REPLAY = 2;
  localparam int PORT_RX_REPLAY = 3;

  // ------------------------------------------------------------------------------
  // Rule sets
  // ------------------------------------------------------------------------------

  class rule_set;
    logic [63:0] match [MAX_RULES];
    logic [63:0] mask  [MAX_RULES];
    logic [2:0]  config_bits [MAX_RULES];
    logic        exclude [MAX_RULES];
    logic [1:0]  record_enable;

    function new();
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < MAX_RULES; r++) begin
        match[r] = '0;
        mask[r] = '0;
        config_bits[r] = '0;
        exclude[r] = 1'b0;
      end
      record_enable = '0;
    endfunction

    function rule_set copy();
      rule_set other = new();
      for (int r = 0; r < MAX_RULES; r++) begin
        other.match[r] = match[r];
        other.mask[r] = mask[r];
        other.config_bits[r] = config_bits[r];
        other.exclude[r] = exclude[r];
      end
      other.record_enable = record_enable;
      return other;
    endfunction

    // Rules whose compare succeeds, include and exclude alike
    function logic [MAX_RULES-1:0] matching(logic [63:0] header, int direction, int rule_count);
      logic [MAX_RULES-1:0] vector = '0;
      for (int r = 0; r < rule_count; r++) begin
        if (config_bits[r][0] && config_bits[r][1 + direction] && record_enable[direction]
            && (((header ^ match[r]) & mask[r]) == 64'd0))
          vector[r] = 1'b1;
      end
      return vector;
    endfunction

    function logic [MAX_RULES-1:0] exclude_vector();
      logic [MAX_RULES-1:0] vector = '0;
      for (int r = 0; r < MAX_RULES; r++)
        vector[r] = exclude[r];
      return vector;
    endfunction

    // Exclude rules that veto the slot
    function logic [MAX_RULES-1:0] excluded(logic [63:0] header, int direction, int rule_count);
      return matching(header, direction, rule_count) & exclude_vector();
    endfunction

    // Hit vector of a candidate, holding include rules only, and 0 for a slot that is no candidate
    function logic [MAX_RULES-1:0] hits(logic [63:0] header, int direction, int rule_count);
      logic [MAX_RULES-1:0] matched = matching(header, direction, rule_count);
      if ((matched & exclude_vector()) != '0)
        return '0;
      return matched & ~exclude_vector();
    endfunction
  endclass

  // ------------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------------

  // One generator for the whole bench, so that +seed repeats a run on any simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Either bound may come first, as with $urandom_range
  function automatic int unsigned random_range(int unsigned first, int unsigned second = 0);
    int unsigned low = (first < second) ? first : second;
    int unsigned high = (first < second) ? second : first;
    return low + random32() % (high - low + 1);
  endfunction

  // ------------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------------

  bit failed = 0;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s", reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

endpackage
