// ------------------------------------------------------------------------------
// flit_tracer_tb.sv    Self-checking top-level testbench of the tracer
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module flit_tracer_tb;

  import tracer_bench_pkg::*;

  // ------------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------------

  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    pclk_offset_ns;
  int     seed;
  string  test_name;

  logic clk_adp;
  logic pclk;
  logic rst_adp_n;
  logic presetn;
  logic div_sync;

  // The runs set these levels and fire pin_update, and the pins follow here. The
  // simulator does not re-evaluate combinational logic on a write made from a
  // class process, so no run writes a block input itself.
  logic rst_adp_n_level;
  logic presetn_level;
  logic div_sync_level;
  logic scan_mode_level;
  event pin_update;

  logic scan_clk;
  logic scan_mode;
  bit   scan_clock_run;

  always @(pin_update) begin
    rst_adp_n = rst_adp_n_level;
    presetn = presetn_level;
    div_sync = div_sync_level;
    scan_mode = scan_mode_level;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(5.0);
      scan_clk = scan_clock_run ? !scan_clk : 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_random(seed);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    pclk_offset_ns = 0.1 + real'(random_range(9700)) / 1000.0;
  end

  initial begin
    clk_adp = 1'b0;
    #(0.001);
    forever begin
      #(low_ns) clk_adp = 1'b1;
      #(high_ns) clk_adp = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(0.002);
    #(pclk_offset_ns);
    forever begin
      #(5.0) pclk = 1'b1;
      #(5.0) pclk = 1'b0;
    end
  end

  // ------------------------------------------------------------------------------
  // Block and bench agents
  // ------------------------------------------------------------------------------

  logic         clk_h;
  logic         clk_q;
  logic [1:0]   phase;
  logic         divider_load_enable;

  logic [255:0] rx_in_data;
  logic [7:0]   rx_in_ctrl;
  logic [255:0] rx_out_data;
  logic [7:0]   rx_out_ctrl;
  logic [255:0] tx_in_data;
  logic [7:0]   tx_in_ctrl;
  logic [255:0] tx_out_data;
  logic [7:0]   tx_out_ctrl;
  logic         rty_tx_ack_valid;
  logic [7:0]   rty_tx_ack_seq;
  logic         rty_rx_accept_valid;
  logic [7:0]   rty_rx_accept_seq;
  logic         rty_tx_replay_valid;
  logic [7:0]   rty_tx_replay_seq;
  logic         rty_rx_replay_valid;
  logic [7:0]   rty_rx_replay_seq;
  logic [255:0] trace_tdata;
  logic         trace_tvalid;
  logic         trace_tlast;
  logic         trace_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;
  logic         driver_clock;

  // The flit buses follow scan_clk in scan mode, so that they hold still at its edges
  assign driver_clock = scan_mode ? scan_clk : clk_adp;

  flit_tracer dut (
    .clk_adp             (clk_adp),
    .rst_adp_n           (rst_adp_n),
    .div_sync            (div_sync),
    .rx_in_data          (rx_in_data),
    .rx_in_ctrl          (rx_in_ctrl),
    .rx_out_data         (rx_out_data),
    .rx_out_ctrl         (rx_out_ctrl),
    .tx_in_data          (tx_in_data),
    .tx_in_ctrl          (tx_in_ctrl),
    .tx_out_data         (tx_out_data),
    .tx_out_ctrl         (tx_out_ctrl),
    .rty_tx_ack_valid    (rty_tx_ack_valid),
    .rty_tx_ack_seq      (rty_tx_ack_seq),
    .rty_rx_accept_valid (rty_rx_accept_valid),
    .rty_rx_accept_seq   (rty_rx_accept_seq),
    .rty_tx_replay_valid (rty_tx_replay_valid),
    .rty_tx_replay_seq   (rty_tx_replay_seq),
    .rty_rx_replay_valid (rty_rx_replay_valid),
    .rty_rx_replay_seq   (rty_rx_replay_seq),
    .trace_tdata         (trace_tdata),
    .trace_tvalid        (trace_tvalid),
    .trace_tlast         (trace_tlast),
    .trace_tready        (trace_tready),
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  bench_divider u_divider (
    .clk_adp     (clk_adp),
    .div_sync    (div_sync),
    .load_enable (divider_load_enable),
    .clk_h       (clk_h),
    .clk_q       (clk_q),
    .phase       (phase)
  );

  flit_driver u_rx_driver (
    .clk  (driver_clock),
    .data (rx_in_data),
    .ctrl (rx_in_ctrl)
  );

  flit_driver u_tx_driver (
    .clk  (driver_clock),
    .data (tx_in_data),
    .ctrl (tx_in_ctrl)
  );

  retry_model u_retry (
    .clk_h           (clk_h),
    .tx_ack_valid    (rty_tx_ack_valid),
    .tx_ack_seq      (rty_tx_ack_seq),
    .rx_accept_valid (rty_rx_accept_valid),
    .rx_accept_seq   (rty_rx_accept_seq),
    .tx_replay_valid (rty_tx_replay_valid),
    .tx_replay_seq   (rty_tx_replay_seq),
    .rx_replay_valid (rty_rx_replay_valid),
    .rx_replay_seq   (rty_rx_replay_seq)
  );

  hub_model u_hub (
    .clk_q        (clk_q),
    .trace_tready (trace_tready)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  trace_scoreboard u_sb (
    .clk_adp             (clk_adp),
    .phase               (phase),
    .rst_adp_n           (rst_adp_n),
    .presetn             (presetn),
    .div_sync            (div_sync),
    .rx_in_data          (rx_in_data),
    .rx_in_ctrl          (rx_in_ctrl),
    .rx_out_data         (rx_out_data),
    .rx_out_ctrl         (rx_out_ctrl),
    .tx_in_data          (tx_in_data),
    .tx_in_ctrl          (tx_in_ctrl),
    .tx_out_data         (tx_out_data),
    .tx_out_ctrl         (tx_out_ctrl),
    .rty_tx_ack_valid    (rty_tx_ack_valid),
    .rty_tx_ack_seq      (rty_tx_ack_seq),
    .rty_rx_accept_valid (rty_rx_accept_valid),
    .rty_rx_accept_seq   (rty_rx_accept_seq),
    .rty_tx_replay_valid (rty_tx_replay_valid),
    .rty_tx_replay_seq   (rty_tx_replay_seq),
    .rty_rx_replay_valid (rty_rx_replay_valid),
    .rty_rx_replay_seq   (rty_rx_replay_seq),
    .trace_tdata         (trace_tdata),
    .trace_tvalid        (trace_tvalid),
    .trace_tlast         (trace_tlast),
    .trace_tready        (trace_tready),
    .divider_load_enable (divider_load_enable)
  );

  // ------------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------------

  int          rules;
  rule_set     master;
  rule_set     active;
  logic [7:0]  next_seq [2];
  bit          auto_ack [2];
  logic [7:0]  auto_last [2];
  bit          auto_last_valid [2];
  longint      watchdog_ns;

  initial begin
    rst_adp_n = 1'b0;
    presetn = 1'b0;
    div_sync = 1'b0;
    rst_adp_n_level = 1'b0;
    presetn_level = 1'b0;
    div_sync_level = 1'b0;
    scan_mode_level = 1'b0;
    scan_mode = 1'b0;
    scan_clock_run = 1'b0;
    rules = 8;
    master = new();
    active = new();
    for (int d = 0; d < 2; d++) begin
      next_seq[d] = '0;
      auto_ack[d] = 1'b0;
      auto_last[d] = '0;
      auto_last_valid[d] = 1'b0;
    end
  end

  // ------------------------------------------------------------------------------
  // APB port during presetn
  // ------------------------------------------------------------------------------

  // apb_pready stays low until presetn has been sampled high at two pclk edges
  logic [1:0] presetn_sampled;
  int         pclk_cycles;

  initial begin
    presetn_sampled = 2'b00;
    pclk_cycles = 0;
  end

  always @(posedge pclk) begin
    presetn_sampled <= {presetn_sampled[0], presetn};
    pclk_cycles <= pclk_cycles + 1;
  end

  // The reset needs two pclk edges to reach apb_pready from power-on
  always @(negedge pclk) begin
    if (pclk_cycles >= 3 && presetn_sampled != 2'b11 && apb_pready !== 1'b0)
      bench_fail($sformatf("apb_pready is %b at %0t while the APB domain is in reset", apb_pready, $realtime));
    if (presetn_sampled == 2'b11 && apb_pready !== 1'b0 && apb_pready !== 1'b1)
      bench_fail($sformatf("apb_pready unknown at %0t", $realtime));
  end

  // ------------------------------------------------------------------------------
  // Retry controller
  // ------------------------------------------------------------------------------

  // Prompt cumulative acknowledge of the newest captured flit
  always @(posedge clk_h) begin
    for (int d = 0; d < 2; d++) begin
      logic [7:0] seq;
      if (auto_ack[d] && u_sb.newest_outstanding(d, seq) && !(auto_last_valid[d] && auto_last[d] == seq)) begin
        u_retry.push(d == TX ? PORT_TX_ACK : PORT_RX_ACCEPT, seq);
        auto_last[d] = seq;
        auto_last_valid[d] = 1'b1;
      end
    end
  end

  // The runs are class methods so that the simulator compiles each once
  class bench_runner;

    // ------------------------------------------------------------------------------
    // Reset and divider sync pins
    // ------------------------------------------------------------------------------

    function void set_rst_adp_n(logic level);
      rst_adp_n_level = level;
      -> pin_update;
    endfunction

    function void set_presetn(logic level);
      presetn_level = level;
      -> pin_update;
    endfunction

    function void set_div_sync(logic level);
      div_sync_level = level;
      -> pin_update;
    endfunction

    function void set_scan_mode(logic level);
      scan_mode_level = level;
      -> pin_update;
    endfunction

    // One-cycle div_sync from 100 ps after the current clk_adp edge
    task pulse_div_sync();
      set_div_sync(1'b1);
      @(posedge clk_adp);
      #(0.1);
      set_div_sync(1'b0);
    endtask

    // ------------------------------------------------------------------------------
    // Cycle helpers
    // ------------------------------------------------------------------------------

    task cycles(int count);
      repeat (count) @(posedge clk_adp);
    endtask

    // Waits for the negedge in cycle n, where the scoreboard has seen cycle n-1
    task at_cycle(longint n);
      if (u_sb.cycle() > n)
        bench_fail($sformatf("bench is late for cycle %0d (now %0d)", n, u_sb.cycle()));
      while (u_sb.cycle() < n || clk_adp !== 1'b0)
        @(negedge clk_adp);
    endtask

    // Next clk_h edge that is at least a given edge
    function longint clk_h_edge_from(longint first);
      longint edge_index = u_sb.cycle() + 1 + ((phase == 2'd0 || phase == 2'd2) ? 0 : 1);
      while (edge_index < first)
        edge_index += 2;
      return edge_index;
    endfunction

    // Next clk_q edge that is at least a given edge
    function longint clk_q_edge_from(longint first);
      longint edge_index = u_sb.cycle() + 1 + longint'((4 - int'(phase)) % 4);
      while (edge_index < first)
        edge_index += 4;
      return edge_index;
    endfunction

    task wait_clk_q(int count);
      repeat (count) @(posedge clk_q);
    endtask

    // Waits until 100 ps after clk_adp edge n
    task after_edge(longint n);
      if (u_sb.cycle() >= n)
        bench_fail($sformatf("bench is late for edge %0d (now %0d)", n, u_sb.cycle()));
      while (u_sb.cycle() < n) begin
        @(posedge clk_adp);
        #(0.1);
      end
    endtask

    // ------------------------------------------------------------------------------
    // APB helpers
    // ------------------------------------------------------------------------------

    task write_register(logic [11:0] address, logic [31:0] value, bit expect_error = 1'b0);
      bit error;
      int waits;
      u_apb.write(address, value, error, waits);
      if (error != expect_error)
        bench_fail($sformatf("write to %03h ended with PSLVERR %0d, expected %0d", address, error, expect_error));
      if (waits != 0 && address != REG_COMMIT && address != REG_SNAPSHOT)
        bench_fail($sformatf("write to %03h took %0d wait states, expected none", address, waits));
    endtask

    task read_register(logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
      bit error;
      int waits;
      u_apb.read(address, value, error, waits);
      if (error != expect_error)
        bench_fail($sformatf("read of %03h ended with PSLVERR %0d, expected %0d", address, error, expect_error));
      if (waits != 0)
        bench_fail($sformatf("read of %03h took %0d wait states, expected none", address, waits));
      if (^value === 1'bx)
        bench_fail($sformatf("read of %03h returned unknown bits %08h", address, value));
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected)
        bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    endtask

    task set_rule(int r, logic [63:0] match, logic [63:0] mask, logic [2:0] config_bits, bit exclude = 1'b0);
      write_register(rule_offset(r, 0), match[31:0]);
      write_register(rule_offset(r, 1), match[63:32]);
      write_register(rule_offset(r, 2), mask[31:0]);
      write_register(rule_offset(r, 3), mask[63:32]);
      write_register(rule_offset(r, 4), {28'd0, exclude, config_bits});
      master.match[r] = match;
      master.mask[r] = mask;
      master.config_bits[r] = config_bits;
      master.exclude[r] = exclude;
    endtask

    task set_ctrl(logic [1:0] enables);
      write_register(REG_CTRL, {30'(random32()) << 2, enables});
      master.record_enable = enables;
    endtask

    task commit();
      bit error;
      int waits;
      u_sb.version_begin(master);
      u_apb.write(REG_COMMIT, random32(), error, waits);
      if (error)
        bench_fail("COMMIT ended with PSLVERR");
      u_sb.version_end(1);
      active = master.copy();
    endtask

    // Opcode byte 7 selects the rule. Rule 5 is configured but disabled.
    task standard_rules();
      set_rule(0, 64'hA1 << 56, 64'hFF << 56, 3'b111);
      set_rule(1, 64'hA210 << 48, 64'hFFFF << 48, 3'b011);
      set_rule(2, 64'hA3 << 56, 64'hFF << 56, 3'b101);
      set_rule(3, 64'h5C << 48, 64'hFF << 48, 3'b111);
      set_rule(4, (64'hB4 << 56) | (64'h07 << 40), (64'hFF << 56) | (64'h0F << 40), 3'b111);
      set_rule(5, 64'hC5 << 56, 64'hFF << 56, 3'b110);
      for (int r = 6; r < rules - 1; r++)
        set_rule(r, 64'(random32()) << 32, '0, 3'b000);
      if (rules > 6)
        set_rule(rules - 1, 64'hD7D7_0102_0304_0506, '1, 3'b111);
      set_ctrl(2'b11);
      commit();
    endtask

    task snapshot(output bit error);
      int waits;
      u_apb.write(REG_SNAPSHOT, random32(), error, waits);
    endtask

    task check_counters(string where);
      bit error;
      logic [31:0] value;
      snapshot(error);
      if (error)
        bench_fail($sformatf("%s: SNAPSHOT ended with PSLVERR", where));
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        read_register(counter_offset(i), value);
        if (longint'(value) != u_sb.expected_counter(i))
          bench_fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(i), value, u_sb.expected_counter(i)));
      end
      for (int r = 0; r < rules; r++) begin
        longint low;
        longint high;
        u_sb.rule_hits_bounds(r, low, high);
        read_register(REG_RULE_HITS + 12'(4 * r), value);
        if (low == high && longint'(value) != low)
          bench_fail($sformatf("%s: RULE_HITS[%0d] reads %0d, expected %0d", where, r, value, low));
        if (low != high && (longint'(value) < low || longint'(value) > high))
          bench_fail($sformatf("%s: RULE_HITS[%0d] reads %0d, expected %0d to %0d", where, r, value, low, high));
      end
    endtask

    // ------------------------------------------------------------------------------
    // Flits
    // ------------------------------------------------------------------------------

    function logic [63:0] random_word();
      return {random32(), random32()};
    endfunction

    function logic [63:0] hit_header(rule_set rules_in_use, int dir, int slot, logic [7:0] seq);
      int choices [$];
      for (int r = 0; r < rules; r++)
        if (rules_in_use.config_bits[r][0] && rules_in_use.config_bits[r][1 + dir] && rules_in_use.record_enable[dir] &&
            !rules_in_use.exclude[r] && (slot != 0 || (rules_in_use.mask[r][7:0] & (rules_in_use.match[r][7:0] ^ seq)) == 8'd0))
          choices.push_back(r);
      if (choices.size() == 0)
        bench_fail($sformatf("no rule can hit slot %0d of this direction", slot));
      repeat (32) begin
        int r = choices[random_range(choices.size() - 1)];
        logic [63:0] header = (rules_in_use.match[r] & rules_in_use.mask[r]) | (random_word() & ~rules_in_use.mask[r]);
        if (random_range(3) == 0 && !rules_in_use.mask[r][55:48])
          header[55:48] = 8'h5C;
        if (slot == 0)
          header[7:0] = seq;
        if (rules_in_use.hits(header, dir, rules) != '0)
          return header;
      end
      bench_fail("could not build a hitting header");
      return '0;
    endfunction

    function logic [63:0] quiet_header(rule_set rules_in_use, int dir, int slot, logic [7:0] seq);
      repeat (64) begin
        logic [63:0] header = random_word();
        case (random_range(7))
          0: header[63:56] = 8'hC5;
          1: header[63:48] = (dir == RX) ? 16'hA300 | 16'(random_range(255)) : 16'hA210;
          default: header[63:56] = 8'(random_range(8'h9F));
        endcase
        if (header[55:48] == 8'h5C)
          header[55:48] = 8'h00;
        if (slot == 0)
          header[7:0] = seq;
        if (rules_in_use.hits(header, dir, rules) == '0)
          return header;
      end
      bench_fail("could not build a quiet header");
      return '0;
    endfunction

    function logic [2047:0] make_flit(int dir, logic [7:0] seq, logic [15:0] hits);
      logic [2047:0] flit;
      for (int word = 0; word < 64; word++)
        flit[32 * word +: 32] = random32();
      flit[7:0] = seq;
      for (int s = 0; s < 16; s++)
        flit[128 * s +: 64] = hits[s] ? hit_header(active, dir, s, seq) : quiet_header(active, dir, s, seq);
      return flit;
    endfunction

    function void push_beat(int dir, logic [7:0] ctrl, logic [255:0] data);
      if (dir == RX)
        u_rx_driver.push_beat(ctrl, data);
      else
        u_tx_driver.push_beat(ctrl, data);
    endfunction

    function void push_idle(int dir, int count);
      if (dir == RX)
        u_rx_driver.push_idle(count);
      else
        u_tx_driver.push_idle(count);
    endfunction

    function logic [7:0] beat_ctrl(bit first);
      return {6'(random32()), first, 1'b1};
    endfunction

    // Beats from first to last of a flit, first beat marked only when first == 0
    function void push_beats(int dir, logic [2047:0] flit, int first, int last);
      for (int b = first; b <= last; b++)
        push_beat(dir, beat_ctrl(b == 0), flit[256 * b +: 256]);
    endfunction

    function void push_flit(int dir, logic [2047:0] flit);
      push_beats(dir, flit, 0, 7);
    endfunction

    function void send(int dir, logic [15:0] hits);
      push_flit(dir, make_flit(dir, next_seq[dir], hits));
      next_seq[dir]++;
    endfunction

    function int driver_pending(int dir);
      return (dir == RX) ? u_rx_driver.pending() : u_tx_driver.pending();
    endfunction

    function logic [15:0] one_hit();
      return 16'd1 << random_range(15);
    endfunction

    // One hit in quarter 0 and one in quarter 2 gives one hit per direction in every frame
    function logic [15:0] two_hits();
      return (16'd1 << random_range(3)) | (16'd1 << (8 + random_range(3)));
    endfunction

    // Empty, sparse and dense flits, so that frames hold from none to more than four hits
    function logic [15:0] mixed_hits();
      int density_table [4] = '{0, 1, 3, 6};
      int density = density_table[random_range(3)];
      logic [15:0] hits = '0;
      for (int s = 0; s < 16; s++)
        hits[s] = (random_range(7) < density);
      return hits;
    endfunction

    // At most one hit per quarter keeps a frame at four hits or fewer
    function logic [15:0] sparse_hits();
      logic [15:0] hits = '0;
      for (int q = 0; q < 4; q++)
        if (random_range(3) == 0)
          hits[4 * q + random_range(3)] = 1'b1;
      return hits;
    endfunction

    // ------------------------------------------------------------------------------
    // Retry controller
    // ------------------------------------------------------------------------------

    function void set_auto_ack(bit enable);
      for (int d = 0; d < 2; d++) begin
        auto_ack[d] = enable;
        auto_last_valid[d] = 1'b0;
      end
    endfunction

    // The pulse is sampled at clk_h edge sample_edge and acts with the beat whose tap cycle starts there
    task retry_at(int port, logic [7:0] seq, longint sample_edge);
      at_cycle(sample_edge - 3);
      if (u_retry.pending(port) != 0)
        bench_fail("retry pulse scheduled behind a busy port");
      u_retry.push(port, seq);
    endtask

    // Pushes a flit so that beat `beat` has its tap cycle starting at edge tap_edge
    task flit_at(int dir, logic [2047:0] flit, int beat, longint tap_edge);
      longint first_input = tap_edge - beat - (dir == RX ? 2 : 3);
      at_cycle(first_input - 1);
      if (driver_pending(dir) != 0)
        bench_fail("flit scheduled behind a busy driver");
      push_flit(dir, flit);
    endtask

    // ------------------------------------------------------------------------------
    // Resets and drains
    // ------------------------------------------------------------------------------

    // div_sync sampled `delay` edges after R+2
    task release_core(int delay);
      @(posedge clk_adp);
      #(0.1);
      set_rst_adp_n(1'b1);
      repeat (2 + delay) @(posedge clk_adp);
      #(0.1);
      pulse_div_sync();
      wait_core_running();
    endtask

    // div_sync in phase with the running dividers, at R+2 or the next clk_q edge after it
    task release_core_in_phase();
      @(posedge clk_adp);
      #(0.1);
      set_rst_adp_n(1'b1);
      repeat (2) @(posedge clk_adp);
      #(0.1);
      while (phase != 2'd0) begin
        @(posedge clk_adp);
        #(0.1);
      end
      pulse_div_sync();
      wait_core_running();
    endtask

    task wait_core_running();
      int limit = 0;
      while (!u_sb.core_running()) begin
        @(negedge clk_adp);
        if (++limit > 2000)
          bench_fail("core never left reset in the bench's model");
      end
    endtask

    task core_reset_pulse(int length);
      @(posedge clk_adp);
      #(0.05 + real'(random_range(300)) / 1000.0);
      set_rst_adp_n(1'b0);
      cycles(length);
    endtask

    task power_up(int delay);
      logic [31:0] value;
      set_rst_adp_n(1'b0);
      set_presetn(1'b0);
      repeat (6) @(posedge pclk);
      #(1.0);
      set_presetn(1'b1);
      cycles(4);
      release_core(delay);
      read_register(REG_PARAM, value);
      if (value[7:0] < 6 || value[7:0] > 10 || value[31:10] != '0)
        bench_fail($sformatf("PARAM reads %08h, RULES outside 6 to 10", value));
      if (!value[PARAM_EXCLUDE])
        bench_fail($sformatf("PARAM reads %08h, without the exclude-rule bit %0d", value, PARAM_EXCLUDE));
      if (!value[PARAM_ACCESS_ERR])
        bench_fail($sformatf("PARAM reads %08h, without the access error bit %0d", value, PARAM_ACCESS_ERR));
      rules = int'(value[7:0]);
      u_sb.set_rule_count(rules);
    endtask

    // Waits until traffic, acknowledges and the trace port are quiet, then checks the record accounting
    task drain();
      longint unsigned last;
      int quiet = 0;
      int limit = 0;
      u_hub.set_ready(100);
      while (u_rx_driver.pending() != 0 || u_tx_driver.pending() != 0 || u_retry.pending(0) != 0 ||
             u_retry.pending(1) != 0 || u_retry.pending(2) != 0 || u_retry.pending(3) != 0 || !u_sb.mirror_read_done()) begin
        @(posedge clk_adp);
        if (++limit > 200000)
          bench_fail("traffic did not drain");
      end
      last = u_sb.transfer_count();
      while (quiet < 300) begin
        @(posedge clk_adp);
        if (u_sb.transfer_count() != last) begin
          last = u_sb.transfer_count();
          quiet = 0;
        end else begin
          quiet++;
        end
        if (++limit > 200000)
          bench_fail("trace port did not drain");
      end
      at_cycle(u_sb.cycle() + 1);
      u_sb.drain_check();
    endtask

    // ------------------------------------------------------------------------------
    // workload
    // ------------------------------------------------------------------------------

    task test_workload();
      longint unsigned first_transfer;
      longint unsigned first_cycle;
      real rate;

      power_up(0);
      standard_rules();
      drain();
      u_sb.start_strict();
      set_auto_ack(1'b1);
      for (int i = 0; i < 760; i++) begin
        send(RX, one_hit());
        send(TX, one_hit());
      end

      // Steady-state window
      while (u_sb.transfer_count() < 150)
        @(posedge clk_q);
      first_transfer = u_sb.transfer_count();
      first_cycle = u_sb.clk_q_count();
      while (u_sb.clk_q_count() - first_cycle < 1200)
        @(posedge clk_q);
      rate = 100.0 * real'(u_sb.transfer_count() - first_transfer) / real'(u_sb.clk_q_count() - first_cycle);
      $display("FIGURE record_rate_pct %0.2f", rate);
      if (driver_pending(RX) == 0 || driver_pending(TX) == 0)
        bench_fail("workload ended before the measuring window did");
      if (rate < 99.9)
        bench_fail($sformatf("record rate %0.2f%% is below the specified 99.9%%", rate));

      drain();
      set_auto_ack(1'b0);
      check_counters("workload");
    endtask

    // ------------------------------------------------------------------------------
    // burst
    // ------------------------------------------------------------------------------

    task test_burst();
      power_up(0);
      standard_rules();
      drain();

      // Two hits per flit with trace_tready high: fill, drop, marker, refill
      set_auto_ack(1'b1);
      u_sb.set_hysteresis_check(1'b1);
      for (int i = 0; i < 330; i++) begin
        send(RX, two_hits());
        send(TX, two_hits());
      end
      drain();
      u_sb.set_hysteresis_check(1'b0);
      check_counters("burst with trace_tready high");

      // Fill with trace_tready low: 127 records in the FIFO and up to two in the output stage
      u_hub.set_ready(0);
      for (int i = 0; i < 110; i++) begin
        send(RX, two_hits());
        send(TX, two_hits());
      end
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(200);
      u_sb.set_hysteresis_check(1'b1);
      u_hub.set_ready(100);
      while (u_sb.items_before_first_marker() < 0)
        @(posedge clk_q);
      if (u_sb.items_before_first_marker() < 127 || u_sb.items_before_first_marker() > 129)
        bench_fail($sformatf("%0d records before the first drop with trace_tready low, expected 127 to 129",
                             u_sb.items_before_first_marker()));
      drain();
      u_sb.set_hysteresis_check(1'b0);
      check_counters("burst with trace_tready low");

      // All-hit flits with the FIFO empty: every hit written while the read-out pauses
      u_sb.start_strict();
      mark_losses();
      for (int i = 0; i < 3; i++) begin
        send(RX, 16'hFFFF);
        send(TX, 16'h0000);
      end
      drain();
      u_sb.start_strict();
      for (int i = 0; i < 2; i++) begin
        send(RX, 16'hFFFF);
        send(TX, 16'hFFFF);
      end
      send(RX, one_hit());
      drain();
      u_sb.start_strict();
      push_idle(TX, 4);
      for (int i = 0; i < 4; i++) begin
        send(RX, 16'h8421 << (i % 4));
        send(TX, 16'hFFFF);
      end
      drain();
      set_auto_ack(1'b0);
      expect_no_loss("burst with all-hit flits");
      check_counters("burst with all-hit flits");

      // Every rule on one opcode gives every hit the full vector, in every pick position
      for (int r = 0; r < rules; r++)
        set_rule(r, 64'hE7 << 56, 64'hFF << 56, 3'b111);
      commit();
      drain();
      u_sb.start_strict();
      set_auto_ack(1'b1);
      for (int i = 0; i < 48; i++) begin
        send(RX, mixed_hits());
        send(TX, mixed_hits());
      end
      drain();
      set_auto_ack(1'b0);
      check_counters("burst with every rule on one opcode");

      // The same opcode with every rule disabled but naming both directions hits nothing
      for (int r = 0; r < rules; r++)
        set_rule(r, 64'hE7 << 56, 64'hFF << 56, 3'b110);
      commit();
      drain();
      mark_losses();
      set_auto_ack(1'b1);
      for (int i = 0; i < 4; i++)
        for (int dir = 0; dir < 2; dir++) begin
          logic [2047:0] flit = make_flit(dir, next_seq[dir], 16'h0000);
          for (int slot = 0; slot < 16; slot++)
            flit[128 * slot + 56 +: 8] = 8'hE7;
          push_flit(dir, flit);
          next_seq[dir]++;
        end
      drain();
      set_auto_ack(1'b0);
      if (u_sb.records_observed() != records_mark || u_sb.drops_seen() != drops_mark)
        bench_fail("disabled rules naming both directions gave records or drops");

      standard_rules();
      drain();
      all_hit_traffic();
    endtask

    // ------------------------------------------------------------------------------
    // pause and all_hit
    // ------------------------------------------------------------------------------

    longint unsigned records_mark;
    longint unsigned drops_mark;
    longint unsigned markers_mark;

    function void mark_losses();
      records_mark = u_sb.records_observed();
      drops_mark = u_sb.drops_seen();
      markers_mark = u_sb.markers_observed();
    endfunction

    function int hit_count(logic [15:0] hits);
      return $countones(hits);
    endfunction

    // Every hit since the mark was recorded and the strict check saw each frame
    task expect_no_loss(string what);
      string reason;
      if (u_sb.drops_seen() != drops_mark || u_sb.markers_observed() != markers_mark)
        bench_fail($sformatf("%s: %0d hits dropped and %0d markers with the FIFO never full", what,
                             u_sb.drops_seen() - drops_mark, u_sb.markers_observed() - markers_mark));
      if (!u_sb.strict_held(reason))
        bench_fail($sformatf("%s: the strict order check could not follow the run (%s)", what, reason));
    endtask

    task expect_records(string what, int expected);
      longint unsigned records = u_sb.records_observed() - records_mark;
      if (records != longint'(expected))
        bench_fail($sformatf("%s: %0d records, expected %0d", what, records, expected));
      expect_no_loss(what);
    endtask

    function logic [7:0] send_held(int dir, logic [15:0] hits);
      logic [7:0] seq = next_seq[dir];
      send(dir, hits);
      return seq;
    endfunction

    task test_pause();
      logic [7:0] rx_seq;
      logic [7:0] tx_seq;
      logic [7:0] last_seq;
      longint sample_edge;
      logic [15:0] tx_patterns [4] = '{16'hFFFF, 16'h0F0F, 16'h1111, 16'h0000};

      power_up(0);
      standard_rules();
      drain();

      // One all-hit RX flit, TX idle and the FIFO empty, released at a clk_q edge and
      // at the pick edge between two
      for (int alignment = 0; alignment < 2; alignment++) begin
        u_sb.start_strict();
        mark_losses();
        rx_seq = send_held(RX, 16'hFFFF);
        wait_drivers();
        retry_at(PORT_RX_ACCEPT, rx_seq, clk_q_edge_from(u_sb.cycle() + 4) + 2 * alignment);
        drain();
        expect_records($sformatf("all-hit RX flit, alignment %0d", alignment), 16);
      end

      // Five hits in one frame: three RX and two TX released together, and five in one
      // RX flit that the frame grid may split
      for (int alignment = 0; alignment < 4; alignment++) begin
        u_sb.start_strict();
        mark_losses();
        rx_seq = send_held(RX, alignment < 2 ? 16'h0007 : 16'h001F);
        tx_seq = send_held(TX, alignment < 2 ? 16'h0003 : 16'h0000);
        wait_drivers();
        sample_edge = clk_q_edge_from(u_sb.cycle() + 4) + 2 * (alignment % 2);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
          retry_at(PORT_TX_ACK, tx_seq, sample_edge);
        join
        drain();
        expect_records($sformatf("five hits in one frame, case %0d", alignment), 5);
      end

      // Free entries at the threshold in either mirror: twelve flits waiting for their
      // acknowledge or accept still allow a pause, thirteen do not, and the hits beyond
      // four in each frame are dropped. A sparse flit read first fills the output stage,
      // so with trace_tready low no FIFO read meets the marker's frame start, and with it
      // high one does.
      for (int variant = 0; variant < 8; variant++) begin
        int waiting_dir = variant[2] ? RX : TX;
        int hit_dir = variant[2] ? TX : RX;
        int waiting = variant[1] ? 13 : 12;
        string what = $sformatf("all-hit flit with %0d free %s entries", 16 - waiting, waiting_dir == RX ? "RX" : "TX");
        logic [7:0] hit_seq;
        u_sb.start_strict();
        mark_losses();
        for (int i = 0; i < waiting; i++)
          last_seq = send_held(waiting_dir, 16'h0000);
        hit_seq = send_held(hit_dir, 16'h1111);
        hit_seq = send_held(hit_dir, 16'hFFFF);
        wait_drivers();
        if (variant[0])
          u_hub.set_ready(0);
        retry_at(hit_dir == RX ? PORT_RX_ACCEPT : PORT_TX_ACK, hit_seq,
                 clk_q_edge_from(u_sb.cycle() + 4) + 2 * variant[0]);
        settle();
        cycles(40);
        u_hub.set_ready(100);
        retry_at(waiting_dir == RX ? PORT_RX_ACCEPT : PORT_TX_ACK, last_seq, clk_h_edge_from(u_sb.cycle() + 4));
        drain();
        if (waiting == 12) begin
          expect_records(what, 20);
        end else begin
          string reason;
          if (u_sb.drops_seen() == drops_mark || u_sb.markers_observed() != markers_mark + 1)
            bench_fail($sformatf("%s: %0d drops and %0d markers, expected drops and one marker", what,
                                 u_sb.drops_seen() - drops_mark, u_sb.markers_observed() - markers_mark));
          if (!u_sb.strict_held(reason))
            bench_fail($sformatf("%s: %s", what, reason));
        end
      end
      check_counters("pause at the free-entry threshold");

      // A capture during the pauses that leaves three free TX entries ends them at the
      // next decision edge. Near that edge the bench cannot tell which decision sees it,
      // so only the windows that the strict check follows are counted.
      begin
        int followed = 0;
        for (int offset = 0; offset < 12; offset++) begin
          logic [2047:0] flit;
          string reason;
          u_sb.start_strict();
          mark_losses();
          for (int i = 0; i < 12; i++)
            last_seq = send_held(TX, 16'h0000);
          rx_seq = send_held(RX, 16'hFFFF);
          wait_drivers();
          flit = make_flit(TX, next_seq[TX], 16'h0000);
          last_seq = next_seq[TX];
          next_seq[TX]++;
          sample_edge = clk_q_edge_from(u_sb.cycle() + 16);
          fork
            retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
            flit_at(TX, flit, 7, sample_edge + 4 + 2 * offset);
          join
          settle();
          cycles(40);
          retry_at(PORT_TX_ACK, last_seq, clk_h_edge_from(u_sb.cycle() + 4));
          drain();
          if (u_sb.strict_held(reason))
            followed++;
        end
        if (followed < 6)
          bench_fail($sformatf("capture during a pause: the strict check followed only %0d of 12 windows", followed));
        check_counters("capture during a pause");
      end

      // Pauses of an all-hit RX flit while TX reads at every beat position, before it
      // and after it, and with an RX flit read back to back behind it
      for (int offset = -4; offset < 12; offset++) begin
        logic [15:0] tx_hits = tx_patterns[(offset + 4) % 4];
        int expected;
        u_sb.start_strict();
        mark_losses();
        rx_seq = send_held(RX, 16'hFFFF);
        if (offset % 2 != 0)
          rx_seq = send_held(RX, 16'h8001);
        tx_seq = send_held(TX, tx_hits);
        wait_drivers();
        expected = 16 + (offset % 2 != 0 ? 2 : 0) + hit_count(tx_hits);
        sample_edge = clk_q_edge_from(u_sb.cycle() + 24) + ((offset & 8) ? 2 : 0);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
          retry_at(PORT_TX_ACK, tx_seq, sample_edge + 2 * (offset % 8) - 4);
        join
        drain();
        expect_records($sformatf("TX released %0d clk_h edges after the RX all-hit flit", offset), expected);
      end
      check_counters("pause at each beat position");

      // An accept and a TX acknowledge while both directions pause, then a replay that
      // drops only the flit still waiting for its accept
      for (int delay = 0; delay < 6; delay++) begin
        logic [7:0] waiting_seq;
        u_sb.start_strict();
        mark_losses();
        rx_seq = send_held(RX, 16'hFFFF);
        tx_seq = send_held(TX, 16'hFFFF);
        waiting_seq = send_held(RX, 16'h0101);
        last_seq = send_held(TX, 16'h0110);
        wait_drivers();
        sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
          retry_at(PORT_TX_ACK, tx_seq, sample_edge);
        join
        fork
          retry_at(PORT_RX_ACCEPT, waiting_seq, sample_edge + 10 + 4 * delay);
          retry_at(PORT_TX_ACK, last_seq, sample_edge + 12 + 2 * delay);
        join
        drain();
        expect_records($sformatf("accept and acknowledge during a pause, delay %0d", delay), 36);
      end

      for (int delay = 0; delay < 4; delay++) begin
        logic [7:0] waiting_seq;
        mark_losses();
        rx_seq = send_held(RX, 16'hFFFF);
        waiting_seq = send_held(RX, 16'h0001);
        wait_drivers();
        sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
        retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
        retry_at(PORT_RX_REPLAY, waiting_seq, sample_edge + 8 + 4 * delay);
        cycles(10);
        resend_rx(waiting_seq, 16'h0001);
        cycles(8);
        retry_at(PORT_RX_ACCEPT, waiting_seq, clk_h_edge_from(u_sb.cycle() + 4));
        drain();
        expect_records($sformatf("replay during a pause, delay %0d", delay), 17);
      end
      check_counters("accept, acknowledge and replay during a pause");

      // Pauses at timestamps with bits 16 and 14 set, from 81,920 cycles after the core
      // left reset, which no earlier case reaches. Records are matched on the exact
      // capture timestamp, so a lost high bit shows as an unexpected record.
      if (u_sb.capture_time() > 32'h14000)
        bench_fail($sformatf("pause: timestamp %0d already past 81920 before the late pauses", u_sb.capture_time()));
      while (u_sb.capture_time() < 32'h14000 + 16)
        @(posedge clk_adp);
      for (int offset = 0; offset < 4; offset++) begin
        u_sb.start_strict();
        mark_losses();
        rx_seq = send_held(RX, 16'hFFFF);
        tx_seq = send_held(TX, tx_patterns[offset]);
        wait_drivers();
        sample_edge = clk_q_edge_from(u_sb.cycle() + 24) + 2 * (offset % 2);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
          retry_at(PORT_TX_ACK, tx_seq, sample_edge + 2 * offset);
        join
        drain();
        expect_records($sformatf("late timestamps, TX released %0d clk_h edges after RX", offset),
                       16 + hit_count(tx_patterns[offset]));
      end

      // Sixteen TX flits in a row, so that every TX entry holds a late timestamp once
      u_sb.start_strict();
      mark_losses();
      for (int i = 0; i < 16; i++)
        tx_seq = send_held(TX, one_hit());
      wait_drivers();
      retry_at(PORT_TX_ACK, tx_seq, clk_h_edge_from(u_sb.cycle() + 4));
      drain();
      expect_records("sixteen TX flits at late timestamps", 16);
      if (u_sb.capture_time() > 32'h17FFF)
        bench_fail($sformatf("pause: the late pauses ran past timestamp bit 14 (%0d)", u_sb.capture_time()));
      check_counters("pauses at late timestamps");

      // rst_adp_n alone and presetn alone while a run of all-hit flits pauses
      for (int episode = 0; episode < 4; episode++) begin
        for (int i = 0; i < 6; i++) begin
          rx_seq = send_held(RX, 16'hFFFF);
          tx_seq = send_held(TX, 16'hFFFF);
        end
        wait_drivers();
        sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge);
          retry_at(PORT_TX_ACK, tx_seq, sample_edge);
        join
        cycles(30 + random_range(60));
        if (episode % 2 == 0) begin
          core_reset_pulse(16 + random_range(4));
          flush_traffic();
          release_core(0);
        end else begin
          presetn_pulse();
        end
        drain();
        check_counters($sformatf("%s during a pause", episode % 2 == 0 ? "rst_adp_n" : "presetn"));
        if (episode % 2 != 0) begin
          standard_rules();
          drain();
        end
        short_traffic(12);
        check_counters($sformatf("traffic after %s during a pause", episode % 2 == 0 ? "rst_adp_n" : "presetn"));
      end
    endtask

    // Both directions at line rate with every slot hitting: the FIFO fills and drops,
    // and no capture is lost to a pause
    task all_hit_traffic();
      mark_losses();
      set_auto_ack(1'b1);
      for (int i = 0; i < 120; i++) begin
        send(RX, 16'hFFFF);
        send(TX, 16'hFFFF);
      end
      drain();
      set_auto_ack(1'b0);
      if (u_sb.expected_counter(RX_OVERFLOWED) != 0 || u_sb.expected_counter(TX_OVERFLOWED) != 0)
        bench_fail("all-hit traffic: the bench expects a mirror overflow");
      if (u_sb.drops_seen() == drops_mark || u_sb.markers_observed() == markers_mark)
        bench_fail("all-hit traffic: the FIFO never dropped");
      $display("all-hit traffic: %0d records, %0d hits dropped, %0d markers", u_sb.records_observed() - records_mark,
               u_sb.drops_seen() - drops_mark, u_sb.markers_observed() - markers_mark);
      check_counters("all-hit traffic on both directions");
    endtask

    task test_all_hit();
      power_up(0);
      standard_rules();
      drain();
      all_hit_traffic();
    endtask

    // ------------------------------------------------------------------------------
    // rx_replay
    // ------------------------------------------------------------------------------

    // Accepts every captured RX flit and waits for the read-out
    task accept_all_rx();
      logic [7:0] seq;
      cycles(12);
      if (u_sb.newest_outstanding(RX, seq))
        u_retry.push(PORT_RX_ACCEPT, seq);
      cycles(8);
      settle();
    endtask

    // Waits until every released flit has been read out of its mirror
    task settle();
      int limit = 0;
      while (!u_sb.mirror_read_done() || u_retry.pending(0) != 0 || u_retry.pending(1) != 0 ||
             u_retry.pending(2) != 0 || u_retry.pending(3) != 0) begin
        @(posedge clk_adp);
        if (++limit > 100000)
          bench_fail("mirror read-out did not finish");
      end
      cycles(4);
    endtask

    // Sends consecutive RX flits from the mirror's expected number up to and including last
    task resend_rx(logic [7:0] last, logic [15:0] hits);
      logic [7:0] seq;
      int count;
      if (!u_sb.expected_known_seq(RX, seq))
        bench_fail("RX expected number unknown before a retransmission");
      count = int'(8'(last - seq + 8'd1));
      if (count > 64)
        count = 0;
      for (int i = 0; i < count; i++)
        push_flit(RX, make_flit(RX, seq + 8'(i), hits));
      next_seq[RX] = last + 8'd1;
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
    endtask

    task send_rx_run(int count, logic [15:0] hits);
      for (int i = 0; i < count; i++)
        send(RX, hits);
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(6);
    endtask

    task test_rx_replay();
      int in_flight_counts [4] = '{0, 1, 3, 15};
      logic [7:0] base;
      longint sample_edge;
      logic [2047:0] flit;

      power_up(0);
      standard_rules();
      send_rx_run(2, one_hit());
      accept_all_rx();
      drain();
      u_sb.start_strict();

      // Replays with 0, 1, 3 and 15 flits in flight behind the failed one
      foreach (in_flight_counts[k]) begin
        int in_flight = in_flight_counts[k];
        base = next_seq[RX];
        send_rx_run(in_flight + 1, sparse_hits() | 16'h0001);
        sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
        retry_at(PORT_RX_REPLAY, base, sample_edge);
        cycles(8);
        resend_rx(base + 8'(in_flight), one_hit());
        accept_all_rx();
      end

      // In-flight flits arriving after the replay are superseded
      base = next_seq[RX];
      send_rx_run(2, one_hit());
      flit = make_flit(RX, base + 8'd2, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 12);
      fork
        begin
          flit_at(RX, flit, 3, sample_edge);
          push_flit(RX, make_flit(RX, base + 8'd3, one_hit()));
        end
        retry_at(PORT_RX_REPLAY, base, sample_edge);
      join
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(6);
      resend_rx(base + 8'd3, two_hits());
      accept_all_rx();

      // Corrupted sequence byte, then a replay equal to the expected number
      base = next_seq[RX];
      send_rx_run(1, one_hit());
      push_flit(RX, make_flit(RX, base + 8'd9, one_hit()));
      push_flit(RX, make_flit(RX, base + 8'd2, one_hit()));
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(4);
      retry_at(PORT_RX_REPLAY, base + 8'd1, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      next_seq[RX] = base + 8'd1;
      send_rx_run(2, one_hit());
      accept_all_rx();

      // Replay out of window with flits waiting
      send_rx_run(3, one_hit());
      retry_at(PORT_RX_REPLAY, next_seq[RX] + 8'd77, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      next_seq[RX] = next_seq[RX] + 8'd77;
      send_rx_run(2, one_hit());
      accept_all_rx();

      // A replay acting in each cycle around a flit's capture: of the flit before, of the
      // flit itself, and of the expected number, which lets a capture continue
      for (int beat = -1; beat <= 9; beat++) begin
        for (int target = 0; target < 3; target++) begin
          base = next_seq[RX];
          send_rx_run(1, one_hit());
          flit = make_flit(RX, base + 8'd1, one_hit() | 16'h8000);
          sample_edge = clk_h_edge_from(u_sb.cycle() + 16);
          next_seq[RX] = base + 8'd2;
          fork
            flit_at(RX, flit, beat, sample_edge);
            retry_at(PORT_RX_REPLAY, base + 8'(target), sample_edge);
          join
          while (driver_pending(RX) != 0)
            @(posedge clk_adp);
          cycles(6);
          resend_rx(base + 8'd1, one_hit());
          accept_all_rx();
        end
      end

      // Accept and replay at one clk_h edge
      base = next_seq[RX];
      send_rx_run(4, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
      fork
        retry_at(PORT_RX_ACCEPT, base + 8'd1, sample_edge);
        retry_at(PORT_RX_REPLAY, base + 8'd2, sample_edge);
      join
      cycles(6);
      resend_rx(base + 8'd3, one_hit());
      accept_all_rx();

      base = next_seq[RX];
      send_rx_run(4, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
      fork
        retry_at(PORT_RX_ACCEPT, base + 8'd1, sample_edge);
        retry_at(PORT_RX_REPLAY, base + 8'd1, sample_edge);
      join
      cycles(6);
      resend_rx(base + 8'd2, one_hit());
      accept_all_rx();

      // Accept acting with a first beat, accept of the flit still being captured, accept out of window
      base = next_seq[RX];
      send_rx_run(1, one_hit());
      flit = make_flit(RX, base + 8'd1, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 16);
      fork
        flit_at(RX, flit, 0, sample_edge);
        retry_at(PORT_RX_ACCEPT, base, sample_edge);
      join
      flit = make_flit(RX, base + 8'd2, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 20);
      fork
        flit_at(RX, flit, 7, sample_edge);
        retry_at(PORT_RX_ACCEPT, base + 8'd2, sample_edge);
      join
      next_seq[RX] = base + 8'd3;
      cycles(20);
      retry_at(PORT_RX_ACCEPT, base + 8'd100, clk_h_edge_from(u_sb.cycle() + 4));
      accept_all_rx();

      drain();
      check_counters("rx_replay");

      // After a core reset a first flit whose number was corrupted to one below the
      // expected one is dropped by the replay of its number
      core_reset_pulse(16);
      flush_traffic();
      release_core(0);
      base = next_seq[RX];
      push_flit(RX, make_flit(RX, base - 8'd1, one_hit()));
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(4);
      retry_at(PORT_RX_REPLAY, base, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      send_rx_run(2, one_hit());
      accept_all_rx();
      drain();
      check_counters("rx_replay, corrupted first flit after a core reset");

      // With the mirror full and not in step, an accept that names nothing frees every
      // entry for the first beat of its own tap cycle
      core_reset_pulse(16);
      flush_traffic();
      release_core(0);
      base = next_seq[RX];
      send_rx_run(16, one_hit());
      flit = make_flit(RX, base + 8'd16, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 16);
      fork
        flit_at(RX, flit, 0, sample_edge);
        retry_at(PORT_RX_ACCEPT, base + 8'd100, sample_edge);
      join
      next_seq[RX] = base + 8'd17;
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(6);
      accept_all_rx();
      drain();
      check_counters("rx_replay, accept naming nothing with the mirror full");

      // Not in step, an accept that names nothing aborts a capture in progress and the
      // next first beat sets the expected number afresh
      core_reset_pulse(16);
      flush_traffic();
      release_core(0);
      base = next_seq[RX];
      send_rx_run(2, one_hit());
      flit = make_flit(RX, base + 8'd2, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 16);
      fork
        flit_at(RX, flit, 3, sample_edge);
        retry_at(PORT_RX_ACCEPT, base + 8'd100, sample_edge);
      join
      next_seq[RX] = base + 8'd3;
      while (driver_pending(RX) != 0)
        @(posedge clk_adp);
      cycles(6);
      send_rx_run(2, one_hit());
      accept_all_rx();
      drain();
      check_counters("rx_replay, accept naming nothing during a capture");

      // Not in step, a replay drops the last captured flit and an accept then names
      // that number with the link idle. It names nothing, so the flit still waiting
      // ahead of it is dropped and the next first beat sets the expected number.
      core_reset_pulse(16);
      flush_traffic();
      release_core(0);
      base = next_seq[RX];
      send_rx_run(2, one_hit());
      retry_at(PORT_RX_REPLAY, base + 8'd1, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      retry_at(PORT_RX_ACCEPT, base + 8'd1, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      next_seq[RX] = base;
      send_rx_run(2, one_hit());
      accept_all_rx();
      drain();
      check_counters("rx_replay, accept of a replayed number with the link idle");
    endtask

    // ------------------------------------------------------------------------------
    // tx_replay
    // ------------------------------------------------------------------------------

    task send_tx_run(int count, logic [15:0] hits);
      for (int i = 0; i < count; i++)
        send(TX, hits);
      while (driver_pending(TX) != 0)
        @(posedge clk_adp);
      cycles(8);
    endtask

    task test_tx_replay();
      logic [7:0] base;
      longint sample_edge;
      logic [2047:0] flit;

      power_up(0);
      standard_rules();
      drain();
      u_sb.start_strict();

      // Replay with no retransmission
      base = next_seq[TX];
      send_tx_run(6, sparse_hits());
      retry_at(PORT_TX_REPLAY, base + 8'd2, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(10);
      retry_at(PORT_TX_ACK, base + 8'd5, clk_h_edge_from(u_sb.cycle() + 4));
      settle();

      // Acknowledges out of the window: released already, not yet sent, and in capture
      retry_at(PORT_TX_ACK, base + 8'd3, clk_h_edge_from(u_sb.cycle() + 4));
      retry_at(PORT_TX_ACK, base + 8'd40, clk_h_edge_from(u_sb.cycle() + 4));
      base = next_seq[TX];
      flit = make_flit(TX, base, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 20);
      fork
        flit_at(TX, flit, 7, sample_edge);
        retry_at(PORT_TX_ACK, base, sample_edge);
      join
      next_seq[TX] = base + 8'd1;
      cycles(20);

      // Acknowledge and replay at one clk_h edge, and a replay at each clk_h edge of a capture
      send_tx_run(3, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 4);
      fork
        retry_at(PORT_TX_ACK, base + 8'd2, sample_edge);
        retry_at(PORT_TX_REPLAY, base + 8'd2, sample_edge);
      join
      cycles(20);
      base = next_seq[TX];
      flit = make_flit(TX, base, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 20);
      flit_at(TX, flit, 0, sample_edge);
      next_seq[TX] = base + 8'd1;
      for (int i = 0; i < 5; i++)
        retry_at(PORT_TX_REPLAY, base, sample_edge + 2 * i);
      cycles(10);
      retry_at(PORT_TX_ACK, base, clk_h_edge_from(u_sb.cycle() + 4));
      settle();

      // Back-to-back stream with late cumulative acknowledges
      base = next_seq[TX];
      for (int i = 0; i < 12; i++)
        send(TX, sparse_hits());
      while (driver_pending(TX) != 0)
        @(posedge clk_adp);
      cycles(8);
      retry_at(PORT_TX_ACK, base + 8'd4, clk_h_edge_from(u_sb.cycle() + 4));
      retry_at(PORT_TX_ACK, base + 8'd11, clk_h_edge_from(u_sb.cycle() + 6));
      drain();
      check_counters("tx_replay");
    endtask

    // ------------------------------------------------------------------------------
    // replay
    // ------------------------------------------------------------------------------

    // Holds both resets and returns the bench to its state at time zero, so that the
    // next test of the run starts from its own power-up as in a run of its own
    task restart_run();
      set_auto_ack(1'b0);
      set_rst_adp_n(1'b0);
      set_presetn(1'b0);
      cycles(16);
      flush_traffic();
      u_hub.set_ready(100);
      u_sb.restart();
      master.clear();
      active = new();
      next_seq[RX] = 8'(random32());
      next_seq[TX] = 8'(random32());
    endtask

    task test_replay();
      $display("replay: rx_replay");
      test_rx_replay();
      restart_run();
      $display("replay: tx_replay after a power-up of its own");
      test_tx_replay();
    endtask

    // ------------------------------------------------------------------------------
    // overflow
    // ------------------------------------------------------------------------------

    function logic [7:0] rx_expected();
      logic [7:0] seq;
      if (!u_sb.expected_known_seq(RX, seq))
        seq = next_seq[RX];
      return seq;
    endfunction

    task wait_drivers();
      while (driver_pending(RX) != 0 || driver_pending(TX) != 0)
        @(posedge clk_adp);
      cycles(8);
    endtask

    task test_overflow();
      logic [7:0] base;
      logic [2047:0] flit;
      longint sample_edge;

      power_up(0);
      standard_rules();
      drain();
      u_sb.start_strict();

      // RX overflow, then a replay of the overflowed flit drops the waiting entries
      base = next_seq[RX];
      send_rx_run(17, one_hit());
      retry_at(PORT_RX_REPLAY, base + 8'd16, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(8);
      resend_rx(base + 8'd16, one_hit());
      accept_all_rx();

      // Overflow, accept of the sixteen, then a replay of the overflowed one
      base = next_seq[RX];
      send_rx_run(17, one_hit());
      retry_at(PORT_RX_ACCEPT, base + 8'd15, clk_h_edge_from(u_sb.cycle() + 4));
      retry_at(PORT_RX_REPLAY, base + 8'd16, clk_h_edge_from(u_sb.cycle() + 6));
      settle();
      resend_rx(base + 8'd16, one_hit());
      accept_all_rx();

      // TX overflow
      base = next_seq[TX];
      send_tx_run(17, one_hit());
      retry_at(PORT_TX_ACK, base + 8'd15, clk_h_edge_from(u_sb.cycle() + 4));
      settle();
      send_tx_run(1, one_hit());
      retry_at(PORT_TX_ACK, base + 8'd17, clk_h_edge_from(u_sb.cycle() + 4));
      settle();

      // Misframing on both directions: a gap, a new first beat, runs of orphan beats
      for (int dir = 0; dir < 2; dir++) begin
        base = (dir == RX) ? rx_expected() : next_seq[TX];
        flit = make_flit(dir, base, one_hit());
        push_beats(dir, flit, 0, 3);
        push_idle(dir, 1);
        push_beats(dir, flit, 4, 7);
        push_idle(dir, 2);
        push_beats(dir, flit, 0, 4);
        push_flit(dir, flit);
        push_idle(dir, 1);
        push_beats(dir, flit, 1, 3);
        push_idle(dir, 1);
        push_beats(dir, flit, 5, 6);
        push_beats(dir, make_flit(dir, base + 8'd1, one_hit()), 0, 7);
        push_beats(dir, flit, 2, 2);
        wait_drivers();
        if (dir == RX)
          next_seq[RX] = base + 8'd2;
        else
          next_seq[TX] = base + 8'd2;
      end

      // Misframe then replay: the dropped flit's number is expected again
      base = rx_expected();
      flit = make_flit(RX, base, one_hit());
      push_beats(RX, flit, 0, 5);
      push_idle(RX, 1);
      wait_drivers();
      retry_at(PORT_RX_REPLAY, base, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      push_flit(RX, flit);
      wait_drivers();
      retry_at(PORT_RX_REPLAY, base, clk_h_edge_from(u_sb.cycle() + 4));
      cycles(6);
      next_seq[RX] = rx_expected();
      send_rx_run(1, one_hit());

      // A superseded flit and an aborted flit that misframe
      base = rx_expected();
      flit = make_flit(RX, base + 8'd5, one_hit());
      push_beats(RX, flit, 0, 2);
      push_idle(RX, 1);
      push_beats(RX, flit, 3, 7);
      wait_drivers();
      flit = make_flit(RX, base, one_hit());
      sample_edge = clk_h_edge_from(u_sb.cycle() + 16);
      at_cycle(sample_edge - 3 - 2 - 2);
      push_beats(RX, flit, 0, 3);
      push_idle(RX, 1);
      push_beats(RX, flit, 4, 7);
      retry_at(PORT_RX_REPLAY, base, sample_edge);
      wait_drivers();
      next_seq[RX] = rx_expected();
      send_rx_run(2, one_hit());
      accept_all_rx();
      retry_at(PORT_TX_ACK, next_seq[TX] - 8'd1, clk_h_edge_from(u_sb.cycle() + 4));
      settle();

      drain();
      check_counters("overflow");
    endtask

    // ------------------------------------------------------------------------------
    // backpressure
    // ------------------------------------------------------------------------------

    task ready_pattern(int percent, int clk_q_cycles);
      u_hub.set_ready(percent);
      wait_clk_q(clk_q_cycles);
    endtask

    task test_backpressure();
      power_up(0);
      standard_rules();
      drain();
      set_auto_ack(1'b1);

      for (int i = 0; i < 240; i++) begin
        send(RX, sparse_hits());
        send(TX, sparse_hits());
      end
      ready_pattern(50, 200);
      ready_pattern(15, 150);
      ready_pattern(0, 120);
      ready_pattern(70, 100);
      drain();
      check_counters("backpressure, random trace_tready");

      for (int i = 0; i < 160; i++) begin
        send(RX, two_hits());
        send(TX, i % 3 == 0 ? 16'h0 : one_hit());
      end
      for (int i = 0; i < 12; i++)
        ready_pattern(random_range(100), random_range(5, 40));
      drain();
      set_auto_ack(1'b0);
      check_counters("backpressure, overload");
    endtask

    // ------------------------------------------------------------------------------
    // order
    // ------------------------------------------------------------------------------

    function logic [15:0] hit_per_quarter();
      logic [15:0] hits = '0;
      for (int q = 0; q < 4; q++)
        hits[4 * q + random_range(3)] = 1'b1;
      return hits;
    endfunction

    // One slot per flit that hits under the old rules, the new ones or both, the rest quiet under both
    function logic [2047:0] make_mixed_flit(int dir, logic [7:0] seq, rule_set old_rules, rule_set new_rules);
      logic [2047:0] flit;
      int chosen = random_range(15);
      for (int word = 0; word < 64; word++)
        flit[32 * word +: 32] = random32();
      flit[7:0] = seq;
      for (int s = 0; s < 16; s++) begin
        logic [63:0] header;
        if (s == chosen) begin
          header = random_range(1) ? hit_header(old_rules, dir, s, seq) : hit_header(new_rules, dir, s, seq);
        end else begin
          header = quiet_header(old_rules, dir, s, seq);
          repeat (64)
            if (new_rules.hits(header, dir, rules) != '0)
              header = quiet_header(old_rules, dir, s, seq);
          if (new_rules.hits(header, dir, rules) != '0)
            bench_fail("could not build a slot quiet under both rule sets");
        end
        flit[128 * s +: 64] = header;
      end
      return flit;
    endfunction

    task test_order();
      longint sample_edge;
      logic [7:0] rx_seq;
      logic [7:0] tx_seq;
      rule_set old_rules;

      power_up(0);
      standard_rules();
      drain();

      // Isolated releases offset by -3 to 3 clk_h cycles, RX relative to TX
      u_sb.start_strict();
      for (int offset = -3; offset <= 3; offset++) begin
        rx_seq = next_seq[RX];
        tx_seq = next_seq[TX];
        send(RX, hit_per_quarter());
        send(TX, hit_per_quarter());
        wait_drivers();
        sample_edge = clk_h_edge_from(u_sb.cycle() + 10);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq, sample_edge + 2 * (offset > 0 ? offset : 0));
          retry_at(PORT_TX_ACK, tx_seq, sample_edge + 2 * (offset < 0 ? -offset : 0));
        join
        settle();
      end
      drain();

      // Back-to-back releases with offset acknowledges
      u_sb.start_strict();
      for (int offset = 0; offset < 4; offset++) begin
        rx_seq = next_seq[RX];
        tx_seq = next_seq[TX];
        for (int i = 0; i < 6; i++) begin
          send(RX, sparse_hits());
          send(TX, sparse_hits());
        end
        wait_drivers();
        sample_edge = clk_h_edge_from(u_sb.cycle() + 6);
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq + 8'd2, sample_edge);
          retry_at(PORT_TX_ACK, tx_seq + 8'd1, sample_edge + 2 * offset);
        join
        fork
          retry_at(PORT_RX_ACCEPT, rx_seq + 8'd5, sample_edge + 8 + 2 * offset);
          retry_at(PORT_TX_ACK, tx_seq + 8'd5, sample_edge + 10);
        join
        settle();
      end
      drain();

      // COMMIT during line-rate traffic: every slot judged wholly by one copy
      old_rules = active.copy();
      set_rule(0, 64'hA1 << 56, 64'hFF << 56, 3'b011);
      set_rule(3, 64'h5C5C << 40, 64'hFFFF << 40, 3'b111);
      set_rule(4, 64'hE4 << 56, 64'hFF << 56, 3'b101);
      set_rule(5, 64'hC5 << 56, 64'hFF << 56, 3'b111);
      set_auto_ack(1'b1);
      for (int i = 0; i < 160; i++) begin
        push_flit(RX, make_mixed_flit(RX, next_seq[RX], old_rules, master));
        push_flit(TX, make_mixed_flit(TX, next_seq[TX], old_rules, master));
        next_seq[RX]++;
        next_seq[TX]++;
      end
      cycles(500);
      commit();
      cycles(300);
      set_ctrl(2'b01);
      commit();
      drain();
      set_auto_ack(1'b0);
      check_counters("order");
    endtask

    // ------------------------------------------------------------------------------
    // apb_reset
    // ------------------------------------------------------------------------------

    task presetn_pulse();
      #(real'(random_range(9000)) / 1000.0);
      set_presetn(1'b0);
      repeat (4) @(posedge pclk);
      #(1.0);
      set_presetn(1'b1);
      master.clear();
      active = new();
      repeat (3) @(posedge pclk);
    endtask

    task check_rules_cleared(string where);
      expect_register(REG_CTRL, 32'd0, where);
      for (int r = 0; r < rules; r += rules - 1)
        for (int word = 0; word < 5; word++)
          expect_register(rule_offset(r, word), 32'd0, where);
    endtask

    task check_rule_registers(string where);
      for (int r = 0; r < rules; r++) begin
        expect_register(rule_offset(r, 0), master.match[r][31:0], where);
        expect_register(rule_offset(r, 1), master.match[r][63:32], where);
        expect_register(rule_offset(r, 2), master.mask[r][31:0], where);
        expect_register(rule_offset(r, 3), master.mask[r][63:32], where);
        expect_register(rule_offset(r, 4), {28'd0, master.exclude[r], master.config_bits[r]}, where);
      end
      expect_register(REG_CTRL, {30'd0, master.record_enable}, where);
    endtask

    // A read of STATUS returns ACCESS_ERR and clears it
    task expect_access_error(bit expected, string what);
      logic [31:0] value;
      read_register(REG_STATUS, value);
      if (value[STATUS_ACCESS_ERR] !== expected)
        bench_fail($sformatf("%s: STATUS reads %08h, ACCESS_ERR expected %0d", what, value, expected));
    endtask

    // An error access and a STATUS read in its next cycle
    task status_straight_after(bit write, logic [11:0] address, bit core_in_reset, string what);
      bit error;
      bit status_error;
      logic [31:0] ignored;
      logic [31:0] value;
      u_apb.back_to_back(write, address, random32(), ignored, error, 1'b0, REG_STATUS, random32(), value, status_error);
      if (!error)
        bench_fail($sformatf("%s of %03h ended with OKAY", what, address));
      if (status_error || !value[STATUS_ACCESS_ERR] || value[STATUS_CORE_RESET] !== core_in_reset)
        bench_fail($sformatf("STATUS read straight after a %s of %03h returned %08h, PSLVERR %0d",
                             what, address, value, status_error));
      expect_access_error(1'b0, $sformatf("second STATUS read after a %s", what));
    endtask

    // presetn falls in the setup phase, so the access waits and completes after the reset
    task access_across_presetn(bit write, logic [11:0] address, output logic [31:0] value, output bit error);
      int waits;
      fork
        if (write)
          u_apb.write(address, random32(), error, waits);
        else
          u_apb.read(address, value, error, waits);
        begin
          @(posedge apb_psel);
          #(1.0);
          set_presetn(1'b0);
          repeat (4) @(posedge pclk);
          #(1.0);
          set_presetn(1'b1);
          master.clear();
          active = new();
        end
      join
      if (waits == 0)
        bench_fail($sformatf("access to %03h was not held by presetn", address));
    endtask

    task sweep_register_map();
      logic [31:0] value;
      logic [31:0] first_read [1024];
      int counts [access_class];
      int errors;
      for (int word = 0; word < 1024; word++) begin
        logic [11:0] address = 12'(4 * word);
        access_class kind = register_class(address, rules);
        counts[kind]++;
        read_register(address, value, kind == ACCESS_UNMAPPED || kind == ACCESS_WO);
        if ((kind == ACCESS_UNMAPPED || kind == ACCESS_WO) && value !== 32'd0)
          bench_fail($sformatf("register map sweep: read of %03h (%s) returns %08h, expected 0",
                               address, kind.name(), value));
        first_read[word] = value;
      end
      expect_register(REG_STATUS, 32'h8, "STATUS after the register map read sweep");
      for (int word = 0; word < 1024; word++) begin
        logic [11:0] address = 12'(4 * word);
        access_class kind = register_class(address, rules);
        if (kind == ACCESS_UNMAPPED || kind == ACCESS_RO) begin
          // A read-only register is written with the complement of what it
          // read, an unmapped offset with a random word
          write_register(address, kind == ACCESS_RO ? ~first_read[word] : random32(), 1'b1);
          errors++;
        end
      end
      expect_register(REG_STATUS, 32'h8, "STATUS after the register map write sweep");
      for (int word = 0; word < 1024; word++) begin
        logic [11:0] address = 12'(4 * word);
        access_class kind = register_class(address, rules);
        if (kind != ACCESS_UNMAPPED && kind != ACCESS_WO && address != REG_STATUS) begin
          read_register(address, value);
          if (value !== first_read[word])
            bench_fail($sformatf("register map sweep: %03h (%s) reads %08h after the error writes, %08h before",
                                 address, kind.name(), value, first_read[word]));
        end
      end
      check_rule_registers("rule registers after the register map sweep");
      expect_register(REG_STATUS, 32'd0, "STATUS after the register map sweep");
      $display("apb_reset: register map sweep of 1024 word offsets: %0d read-write, %0d read-only, %0d write-only, %0d unmapped; %0d error writes",
               counts[ACCESS_RW], counts[ACCESS_RO], counts[ACCESS_WO], counts[ACCESS_UNMAPPED], errors);
    endtask

    task test_apb_reset();
      logic [31:0] value;
      logic [31:0] previous_value;
      bit error;
      int waits;
      logic [11:0] unmapped [$];
      logic [11:0] read_only [7] = '{REG_ID, REG_PARAM, REG_STATUS, 12'h040, 12'h084, REG_CORE_STATUS, REG_RULE_HITS};
      logic [11:0] write_only [2] = '{REG_COMMIT, REG_SNAPSHOT};
      bit second_error;
      rule_set zero;

      power_up(0);

      // Reset values
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE) | (32'd1 << PARAM_ACCESS_ERR), "PARAM");
      read_register(REG_PARAM, value);
      $display("apb_reset: PARAM reads %08h at RULES %0d", value, rules);
      expect_register(REG_CTRL, 32'd0, "CTRL after reset");
      expect_register(REG_STATUS, 32'd0, "STATUS after reset");
      for (int i = 0; i < COUNTER_COUNT; i++)
        expect_register(counter_offset(i), 32'd0, "snapshot register after reset");
      for (int r = 0; r < rules; r++)
        expect_register(REG_RULE_HITS + 12'(4 * r), 32'd0, "RULE_HITS after reset");
      check_rule_registers("rule registers after reset");

      // Read-write registers keep exactly their fields
      for (int i = 0; i < 4; i++) begin
        value = random32();
        write_register(REG_CTRL, value);
        expect_register(REG_CTRL, value & 32'h3, "CTRL write");
      end
      for (int r = 0; r < rules; r++) begin
        set_rule(r, random_word(), random_word(), 3'(random32()));
        value = random32() | 32'hFFFF_FFF0;
        write_register(rule_offset(r, 4), value);
        master.config_bits[r] = value[2:0];
        master.exclude[r] = value[RULE_CFG_EXCL];
      end
      master.record_enable = 2'(random32());
      write_register(REG_CTRL, {30'h3FFF_FFFF, master.record_enable});
      check_rule_registers("rule registers after writes");
      expect_register(REG_STATUS, 32'd0, "STATUS after read-write accesses");

      // Read-only writes end with PSLVERR and are ignored
      foreach (read_only[i]) begin
        logic [11:0] address = read_only[i];
        read_register(address, previous_value);
        write_register(address, ~previous_value, 1'b1);
        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after a write to read-only %03h", address));
        expect_register(address, previous_value, "read-only register after a write");
      end
      check_rule_registers("rule registers after read-only writes");
      expect_register(REG_STATUS, 32'd0, "STATUS after read-only accesses");
      $display("apb_reset: ACCESS_ERR set by a read-only write at each of %0d offsets", $size(read_only));

      // Write-only reads end with PSLVERR, read 0 and start no handshake
      foreach (write_only[i]) begin
        read_register(write_only[i], value, 1'b1);
        if (value !== 32'd0)
          bench_fail($sformatf("write-only offset %03h reads %08h, expected 0", write_only[i], value));
        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after a read of write-only %03h", write_only[i]));
      end
      check_rule_registers("rule registers after write-only reads");
      $display("apb_reset: ACCESS_ERR set by a write-only read of COMMIT and of SNAPSHOT");

      // Address bits 1:0 are ignored
      expect_register(12'h001, ID_VALUE, "ID at offset 001");
      expect_register(12'h003, ID_VALUE, "ID at offset 003");
      write_register(12'h00A, 32'h1);
      master.record_enable = 2'b01;
      expect_register(REG_CTRL, 32'h1, "CTRL written at offset 00A");

      // Unmapped offsets end with PSLVERR, read 0 and change nothing
      unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h078, 12'h07C, 12'h090, 12'h0BC, 12'h0FC,
                   12'h114, 12'h118, 12'h11C, 12'h7FC, 12'hFFC, 12'h400};
      unmapped.push_back(REG_RULES + 12'(32 * rules));
      unmapped.push_back(REG_RULES + 12'(32 * rules + 16));
      unmapped.push_back(REG_RULES + 12'(32 * (rules - 1) + 20));
      if (rules < 16)
        unmapped.push_back(REG_RULE_HITS + 12'(4 * rules));
      foreach (unmapped[i]) begin
        read_register(unmapped[i], value, 1'b1);
        if (value !== 32'd0)
          bench_fail($sformatf("unmapped offset %03h reads %08h, expected 0", unmapped[i], value));
        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after an unmapped read of %03h", unmapped[i]));
        write_register(unmapped[i], random32(), 1'b1);
        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after an unmapped write to %03h", unmapped[i]));
      end
      check_rule_registers("rule registers after unmapped writes");
      $display("apb_reset: ACCESS_ERR set by unmapped reads and writes at %0d offsets", unmapped.size());

      // Every word offset of the APB window, against the register map: a read of
      // an unmapped or write-only offset ends with PSLVERR and reads 0, every
      // other read ends with OKAY. Then a write to each unmapped or read-only
      // offset ends with PSLVERR and leaves every readable register as it was,
      // so no offset outside the map reaches a register, whichever address bit
      // the decode would drop.
      sweep_register_map();

      // STATUS read in the cycle after an error access, and an error access in the cycle after a STATUS read
      status_straight_after(1'b1, REG_PARAM, 1'b0, "read-only write");
      status_straight_after(1'b0, REG_SNAPSHOT, 1'b0, "write-only read");
      status_straight_after(1'b0, 12'h01C, 1'b0, "unmapped read");
      status_straight_after(1'b1, REG_RULES + 12'(32 * rules), 1'b0, "unmapped write");
      write_register(REG_ID, 32'd0, 1'b1);
      u_apb.back_to_back(1'b0, REG_STATUS, random32(), value, error, 1'b1, REG_RULE_HITS, random32(), previous_value, second_error);
      if (error || value !== 32'h8 || !second_error)
        bench_fail($sformatf("STATUS read and RULE_HITS write back to back returned %08h, PSLVERR %0d and %0d",
                             value, error, second_error));
      expect_register(REG_STATUS, 32'h8, "STATUS after a STATUS read and a RULE_HITS write");
      master.record_enable = 2'(random32());
      u_apb.back_to_back(1'b1, REG_CTRL, {30'd0, master.record_enable}, previous_value, error,
                         1'b0, REG_STATUS, random32(), value, second_error);
      if (error || second_error || value !== 32'd0)
        bench_fail($sformatf("CTRL write and STATUS read back to back returned %08h, PSLVERR %0d and %0d",
                             value, error, second_error));
      check_rule_registers("rule registers after back-to-back accesses");
      $display("apb_reset: STATUS read straight after an error access returns ACCESS_ERR, the next one 0");

      // SNAPSHOT during a core reset
      core_reset_pulse(16);
      cycles(200);
      expect_register(REG_STATUS, 32'h1, "STATUS during a core reset");
      status_straight_after(1'b1, REG_SNAPSHOT, 1'b1, "SNAPSHOT during a core reset");
      snapshot(error);
      if (!error)
        bench_fail("SNAPSHOT during a core reset ended with OKAY");
      expect_access_error(1'b1, "STATUS after a SNAPSHOT during a core reset");
      release_core_in_phase();
      repeat (4) @(posedge pclk);
      expect_register(REG_STATUS, 32'd0, "STATUS after the core reset");
      $display("apb_reset: ACCESS_ERR set by a SNAPSHOT during a core reset");

      // presetn clears ACCESS_ERR, also when it cuts off an access
      write_register(REG_CORE_STATUS, 32'd1, 1'b1);
      presetn_pulse();
      expect_register(REG_STATUS, 32'd0, "STATUS after presetn");
      write_register(REG_ID, 32'd1, 1'b1);
      access_across_presetn(1'b0, REG_STATUS, value, error);
      if (error || value[STATUS_ACCESS_ERR])
        bench_fail($sformatf("STATUS read across presetn returned %08h, PSLVERR %0d", value, error));
      access_across_presetn(1'b1, REG_STATUS, value, error);
      if (!error)
        bench_fail("STATUS write across presetn ended with OKAY");
      expect_access_error(1'b1, "STATUS after a STATUS write across presetn");
      expect_register(REG_STATUS, 32'd0, "second STATUS read after a STATUS write across presetn");
      $display("apb_reset: ACCESS_ERR cleared by presetn, also in mid-access");

      // presetn alone in mid-traffic after one rule load
      standard_rules();
      drain();
      set_auto_ack(1'b1);
      for (int i = 0; i < 400; i++) begin
        send(RX, one_hit());
        send(TX, one_hit());
      end
      cycles(600);
      presetn_pulse();
      check_rules_cleared("rules after presetn, one load");
      expect_register(counter_offset(RX_CAPTURED), 32'd0, "snapshot register after presetn");
      cycles(500);

      // Two loads, then presetn
      standard_rules();
      commit();
      cycles(600);
      presetn_pulse();
      check_rules_cleared("rules after presetn, two loads");
      cycles(400);

      // presetn during a load: the COMMIT completes afterwards on the reset values
      standard_rules();
      cycles(200);
      for (int delay = 0; delay < 3; delay++) begin
        set_rule(0, 64'hA1 << 56, 64'hF0 << 56, 3'b111);
        u_sb.version_begin(master);
        fork
          u_apb.write(REG_COMMIT, random32(), error, waits);
          begin
            do @(posedge pclk); while (!(apb_psel && apb_penable));
            repeat (delay) @(posedge pclk);
            #(1.0);
            presetn_pulse();
          end
        join
        if (error)
          bench_fail("COMMIT across presetn ended with PSLVERR");
        zero = new();
        u_sb.version_begin(zero);
        u_sb.version_end(1);
        check_rules_cleared("rules after presetn during a COMMIT");
        expect_register(REG_STATUS, 32'd0, "STATUS after presetn during a COMMIT");
        cycles(300);
        standard_rules();
        cycles(200);
      end

      // An access in each of the first ten pclk cycles after presetn
      for (int k = 0; k < 10; k++) begin
        @(posedge pclk);
        #(1.0);
        set_presetn(1'b0);
        repeat (4) @(posedge pclk);
        #(1.0);
        set_presetn(1'b1);
        master.clear();
        active = new();
        repeat (k) @(posedge pclk);
        if (k % 2 == 0) begin
          logic [31:0] expected;

          // The setup phase starts at P+k, where P is the first edge that samples presetn
          // high. STATUS.CORE_RESET holds 1 until a setup phase at P+3.
          if (k % 4 == 0)
            expected = ID_VALUE;
          else
            expected = (k < 3) ? 32'd1 : 32'd0;
          u_apb.read(k % 4 == 0 ? REG_ID : REG_STATUS, value, error, waits);
          if (error || value !== expected)
            bench_fail($sformatf("read %0d pclk cycles after presetn returned %08h, PSLVERR %0d, expected %08h",
                                 k, value, error, expected));
        end else begin
          u_apb.write(REG_CTRL, 32'(k & 3), error, waits);
          if (error)
            bench_fail($sformatf("write %0d pclk cycles after presetn ended with PSLVERR", k));
          master.record_enable = 2'(k & 3);
          expect_register(REG_CTRL, 32'(k & 3), "CTRL written right after presetn");
        end
      end

      drain();
      set_auto_ack(1'b0);

      // A SNAPSHOT read takes no snapshot, although the counters have moved since presetn
      read_register(counter_offset(RX_CAPTURED), previous_value);
      if (previous_value != 32'd0 || u_sb.expected_counter(RX_CAPTURED) == 0)
        bench_fail($sformatf("RX_CAPTURED copy reads %0d after presetn, live count %0d", previous_value,
                             u_sb.expected_counter(RX_CAPTURED)));
      read_register(REG_SNAPSHOT, value, 1'b1);
      expect_register(counter_offset(RX_CAPTURED), previous_value, "RX_CAPTURED copy after a SNAPSHOT read");
      check_counters("apb_reset");
    endtask

    // ------------------------------------------------------------------------------
    // core_reset
    // ------------------------------------------------------------------------------

    // Raises rst_adp_n and sends an in-phase div_sync, returning the release edge E
    task start_release(output longint release_at);
      @(posedge clk_adp);
      #(0.1);
      set_rst_adp_n(1'b1);
      repeat (2) @(posedge clk_adp);
      #(0.1);
      while (phase != 2'd0) begin
        @(posedge clk_adp);
        #(0.1);
      end
      set_div_sync(1'b1);
      release_at = u_sb.cycle() + 5;
      @(posedge clk_adp);
      #(0.1);
      set_div_sync(1'b0);
    endtask

    task flush_traffic();
      u_rx_driver.flush();
      u_tx_driver.flush();
      u_retry.flush();
    endtask

    // A record waits at the trace port, trace_tready low, and rst_adp_n falls in the
    // middle of the clk_adp cycle that starts `lead` edges before the next clk_q edge q1.
    // trace_tready rises for q2, and no transfer may follow q1 until the core has left
    // reset. The scoreboard drops the record with the rest of the core's records.
    task trace_port_reset(int lead);
      longint q1;
      longint release_at = -1;
      int limit = 0;
      string what;

      set_auto_ack(1'b1);
      u_hub.set_ready(0);
      wait_clk_q(2);
      send(RX, one_hit());
      while (trace_tvalid !== 1'b1) begin
        @(negedge clk_adp);
        if (++limit > 2000)
          bench_fail("trace_port_reset: no record reached the trace port");
      end

      q1 = clk_q_edge_from(u_sb.cycle() + 1 + lead);
      what = $sformatf("core reset with a waiting trace record, rst_adp_n falling in cycle q1-%0d (q1 is clk_q edge %0d)",
                       lead, q1);
      after_edge(q1 - lead);
      #(0.3);
      if (trace_tvalid !== 1'b1 || trace_tready !== 1'b0)
        bench_fail($sformatf("%s: no record waits (trace_tvalid %b, trace_tready %b)", what, trace_tvalid, trace_tready));
      set_rst_adp_n(1'b0);

      // trace_tready low at q1, high from q2 on
      @(posedge clk_q);
      u_hub.set_ready(100);

      fork
        begin
          cycles(16);
          flush_traffic();
          set_auto_ack(1'b0);
          start_release(release_at);
          wait_core_running();
        end

        // Inputs of every clk_q edge from q2 to E, 200 ps after the edge before it
        for (longint q = q1 + 4; release_at < 0 || q <= release_at; q += 4) begin
          after_edge(q - 1);
          #(0.1);
          if (trace_tvalid === 1'b1 && trace_tready === 1'b1)
            bench_fail($sformatf("%s: record transferred at clk_q edge q%0d (edge %0d) during the core reset, trace_tvalid still high after q1",
                                 what, 1 + (q - q1) / 4, q));
          if (trace_tvalid !== 1'b0)
            bench_fail($sformatf("%s: trace_tvalid is %b before clk_q edge q%0d (edge %0d), expected low from q1 until the core leaves reset",
                                 what, trace_tvalid, 1 + (q - q1) / 4, q));
        end
      join

      set_auto_ack(1'b1);
      drain();
      set_auto_ack(1'b0);
      check_counters(what);
    endtask

    task test_core_reset();
      longint release_at;
      realtime fall_time;
      realtime release_time;
      bit error;
      bit access_error;
      int waits;
      logic [31:0] value;

      power_up(0);
      standard_rules();
      drain();
      access_error = 1'b0;

      for (int lead = 1; lead <= 4; lead++)
        trace_port_reset(lead);

      for (int episode = 0; episode < 12; episode++) begin
        set_auto_ack(1'b1);
        for (int i = 0; i < 40; i++) begin
          send(RX, one_hit());
          send(TX, one_hit());
        end
        cycles(60 + random_range(60));
        for (int s = 0; s <= episode % 2; s++) begin
          snapshot(error);
          if (error)
            bench_fail("SNAPSHOT before the core reset ended with PSLVERR");
        end

        // Core reset alone, mid-traffic
        fall_time = $realtime;
        core_reset_pulse(episode == 11 ? 16 : 16 + random_range(8));
        flush_traffic();
        set_auto_ack(1'b0);
        if (episode == 10) begin
          cycles(200);
          expect_register(REG_STATUS, {28'd0, access_error, 3'b001}, "STATUS during core reset");
          expect_register(REG_ID, ID_VALUE, "ID during core reset");
          commit();
          snapshot(error);
          if (!error)
            bench_fail("SNAPSHOT during core reset ended with OKAY");
          access_error = 1'b1;
        end
        start_release(release_at);

        // First beats and retry inputs at the edges around E
        if (episode % 3 == 0) begin
          fork
            retry_at(PORT_RX_ACCEPT, 8'h55, release_at);
            retry_at(PORT_TX_ACK, 8'h66, release_at + 2);
            begin
              at_cycle(release_at - 1);
              send(RX, one_hit());
              send(TX, one_hit());
            end
          join
        end else if (episode % 3 == 1) begin
          at_cycle(release_at - 2);
          send(RX, one_hit());
          send(TX, one_hit());
        end
        wait_core_running();
        release_time = $realtime - high_ns;

        // SNAPSHOT starting k pclk cycles after the core left reset
        repeat (episode % 10) @(posedge pclk);
        snapshot(error);
        access_error |= error;
        if (u_apb.start_time - release_time >= 30.0 && error)
          bench_fail($sformatf("SNAPSHOT starting %0.1f ns after the core left reset ended with PSLVERR",
                               u_apb.start_time - release_time));
        if (u_apb.start_time < release_time && u_apb.start_time - fall_time >= 30.0 && !error)
          bench_fail("SNAPSHOT started during core reset ended with OKAY");
        if (!error)
          for (int i = 0; i < COUNTER_COUNT; i++) begin
            read_register(counter_offset(i), value);
            if (value > u_sb.expected_counter(i))
              bench_fail($sformatf("%s reads %0d right after core reset, more than the %0d counted since",
                                   counter_name(i), value, u_sb.expected_counter(i)));
          end
        if (episode % 3 != 2)
          set_auto_ack(1'b1);
        drain();
        set_auto_ack(1'b0);
        if (episode % 3 != 2 || episode == 11)
          check_counters($sformatf("core_reset episode %0d", episode));
      end
    endtask

    // ------------------------------------------------------------------------------
    // div_sync
    // ------------------------------------------------------------------------------

    // Releases every captured flit and waits for the read-out, so new captures never meet a read
    task release_mirrors();
      logic [7:0] seq;
      cycles(12);
      if (u_sb.newest_outstanding(RX, seq))
        u_retry.push(PORT_RX_ACCEPT, seq);
      if (u_sb.newest_outstanding(TX, seq))
        u_retry.push(PORT_TX_ACK, seq);
      cycles(8);
      settle();
    endtask

    task short_traffic(int flits);
      release_mirrors();
      set_auto_ack(1'b1);
      for (int i = 0; i < flits; i++) begin
        send(RX, one_hit());
        send(TX, sparse_hits());
      end
      drain();
      set_auto_ack(1'b0);
    endtask

    task div_sync_pulse(bit in_phase);
      @(posedge clk_adp);
      #(0.1);
      while ((phase == 2'd0) != in_phase) begin
        @(posedge clk_adp);
        #(0.1);
      end
      pulse_div_sync();
    endtask

    task test_div_sync();
      int delays [3] = '{3, 7, 20};
      power_up(0);
      standard_rules();
      short_traffic(30);
      check_counters("div_sync at R+2");

      foreach (delays[i]) begin
        core_reset_pulse(16);
        release_core(delays[i]);
        short_traffic(30);
        check_counters($sformatf("div_sync at R+2+%0d", delays[i]));
      end

      // A div_sync while rst_adp_n is low, then two during the wait
      @(posedge clk_adp);
      #(0.1);
      set_rst_adp_n(1'b0);
      cycles(6);
      #(0.1);
      pulse_div_sync();
      cycles(12);
      #(0.1);
      set_rst_adp_n(1'b1);
      cycles(3);
      #(0.1);
      pulse_div_sync();
      cycles(1);
      #(0.1);
      pulse_div_sync();
      wait_core_running();
      short_traffic(30);
      check_counters("div_sync moved during the wait");

      // In phase after the release changes nothing
      div_sync_pulse(1'b1);
      short_traffic(10);
      check_counters("div_sync in phase after release");

      // Out of phase after the release: sticky error, no realignment
      div_sync_pulse(1'b0);
      short_traffic(40);
      div_sync_pulse(1'b0);
      check_counters("div_sync out of phase after release");

      core_reset_pulse(16);
      release_core_in_phase();
      short_traffic(10);
      check_counters("DIV_SYNC_ERR after a core reset");
    endtask

    // ------------------------------------------------------------------------------
    // both_resets
    // ------------------------------------------------------------------------------

    task both_resets_pulse();
      #(0.05 + real'(random_range(800)) / 1000.0);
      set_rst_adp_n(1'b0);
      set_presetn(1'b0);
      fork
        begin
          cycles(16);
          release_core(0);
        end
        begin
          #(40.0);
          @(posedge pclk);
          #(1.0);
          set_presetn(1'b1);
        end
      join
      master.clear();
      active = new();
    endtask

    function string edge_name(longint offset);
      if (offset == 0)
        return "R";
      return $sformatf("R%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
    endfunction

    // Power-on reset with rst_adp_n released first at edge R and a single div_sync
    // sampled at R+offset. presetn rises 23 cycles after R, or 2 cycles before it with
    // presetn_first. The core leaves reset at E, 4 edges after the div_sync, and the
    // first beat to pass with its ctrl bits is the one sampled at E+1.
    task power_on_sync(int offset, bit presetn_first);
      longint rise_at;
      longint sync_at;
      longint release_at;
      logic [15:0] sampled [longint];
      string what = $sformatf("power-on with div_sync at %s and presetn released at %s", edge_name(offset),
                              edge_name(presetn_first ? -2 : 23));

      @(posedge clk_adp);
      #(0.2);
      set_rst_adp_n(1'b0);
      set_presetn(1'b0);
      flush_traffic();
      set_auto_ack(1'b0);
      rise_at = u_sb.cycle() + 70;
      sync_at = rise_at + offset;
      release_at = sync_at + 4;

      // Pins 100 ps after each edge, flit bus 200 ps after it
      for (longint n = rise_at - 3; n <= release_at + 6; n++) begin
        after_edge(n);
        if (presetn_first && n == rise_at - 2)
          set_presetn(1'b1);
        if (n == rise_at - 2)
          for (int i = 0; i < 3; i++) begin
            send(RX, one_hit());
            send(TX, one_hit());
          end
        if (n == rise_at - 1)
          set_rst_adp_n(1'b1);
        set_div_sync(n == sync_at - 1);
        #(0.1);

        // The output in cycle n carries the beat sampled at edge n-1
        sampled[n + 1] = {rx_in_ctrl, tx_in_ctrl};
        if (n - 1 >= rise_at) begin
          logic [15:0] expected = (n - 1 > release_at) ? sampled[n - 1] : 16'h0000;
          if (n - 1 > release_at && (expected[15:8] == 8'h00 || expected[7:0] == 8'h00))
            bench_fail($sformatf("%s: bench drove no ctrl bits at edge %s", what, edge_name(n - 1 - rise_at)));
          if ({rx_out_ctrl, tx_out_ctrl} !== expected)
            bench_fail($sformatf("%s: rx_out_ctrl %02h and tx_out_ctrl %02h for the beats sampled at edge %s, expected %02h and %02h (E is %s, the first beat with its ctrl bits is sampled at E+1)",
                                 what, rx_out_ctrl, tx_out_ctrl, edge_name(n - 1 - rise_at), expected[15:8], expected[7:0],
                                 edge_name(release_at - rise_at)));
        end
      end
      if (!u_sb.core_running() || u_sb.cycle() - u_sb.capture_time() != release_at)
        bench_fail($sformatf("%s: the bench's model has not left reset at edge %0d", what, release_at));

      if (!presetn_first) begin
        after_edge(rise_at + 23);
        set_presetn(1'b1);
      end
      master.clear();
      active = new();
      cycles(20);
      check_rules_cleared(what);

      // Records and their timestamps follow E, and the trace port moves only at the bench's clk_q edges
      set_rule(0, 64'hA1 << 56, 64'hFF << 56, 3'b111);
      set_rule(3, 64'h5C << 48, 64'hFF << 48, 3'b111);
      set_ctrl(2'b11);
      commit();
      u_hub.set_ready(50);
      mark_losses();
      short_traffic(20);
      if (u_sb.records_observed() == records_mark)
        bench_fail($sformatf("%s: no record left the trace port after the reset", what));
      check_counters(what);
    endtask

    task test_both_resets();
      bit error;
      int waits;
      rule_set zero;
      realtime fall_time;

      power_up(0);
      standard_rules();
      drain();

      for (int episode = 0; episode < 10; episode++) begin
        int kind = (episode < 6) ? 0 : (episode < 8) ? 1 : 2;
        set_auto_ack(1'b1);
        for (int i = 0; i < 60; i++) begin
          send(RX, one_hit());
          send(TX, sparse_hits());
        end
        cycles(50 + random_range(250));
        if (kind == 2) begin
          both_resets_pulse();
        end else begin
          if (kind == 0) begin
            set_rule(0, 64'hA1 << 56, 64'hFF << 56, 3'(episode | 1));
            u_sb.version_begin(master);
          end
          fork
            begin
              if (kind == 0)
                u_apb.write(REG_COMMIT, random32(), error, waits);
              else
                snapshot(error);
            end
            begin
              do @(posedge pclk); while (!apb_psel);
              repeat (kind == 0 ? episode : episode - 6 + random_range(3)) @(posedge pclk);
              fall_time = $realtime;
              both_resets_pulse();
            end
          join
          if (kind == 0) begin
            if (u_apb.end_time > fall_time) begin
              zero = new();
              u_sb.version_begin(zero);
            end
            u_sb.version_end(1);
            if (error)
              bench_fail("COMMIT across both resets ended with PSLVERR");
          end
        end
        set_auto_ack(1'b0);
        cycles(20);
        check_rules_cleared("rules after both resets");
        flush_traffic();
        set_rule(0, 64'hA1 << 56, 64'hFF << 56, 3'b111);
        set_rule(3, 64'h5C << 48, 64'hFF << 48, 3'b111);
        set_ctrl(2'b11);
        commit();
        short_traffic(20);
        if (episode % 3 == 2)
          check_counters($sformatf("both_resets episode %0d", episode));
      end

      for (int offset = 1; offset >= -1; offset--)
        for (int presetn_first = 0; presetn_first < 2; presetn_first++)
          power_on_sync(offset, presetn_first);

      scan_reset_bypass();
    endtask

    // ------------------------------------------------------------------------------
    // Scan mode
    // ------------------------------------------------------------------------------

    // In scan mode every tree carries scan_clk and rst_adp_n reaches the core without its
    // synchronizer or the div_sync wait. The core is held first, so that a core still
    // waiting for div_sync shows. The scoreboard stands aside from here to the end.
    task scan_reset_bypass();
      logic [263:0] rx_sampled [$];
      logic [263:0] tx_sampled [$];
      bit           running_at [$];
      int           passed = 0;

      set_rst_adp_n(1'b0);
      cycles(20);
      u_sb.stand_aside();
      set_scan_mode(1'b1);
      scan_clock_run = 1'b1;
      repeat (4) @(negedge scan_clk);

      // Each negedge records the inputs that the next scan_clk edge samples
      for (int n = 0; n < 48; n++) begin
        @(negedge scan_clk);
        if (n == 10 || n == 30)
          set_rst_adp_n(1'b1);
        if (n == 24 || n == 40)
          set_rst_adp_n(1'b0);
        #(1.0);
        rx_sampled.push_back({rx_in_ctrl, rx_in_data});
        tx_sampled.push_back({tx_in_ctrl, tx_in_data});
        running_at.push_back(rst_adp_n);
        if (n >= 2) begin
          bit passes = running_at[n - 2] && running_at[n - 1];
          logic [7:0] rx_expected = passes ? rx_sampled[n - 2][263:256] : 8'h00;
          logic [7:0] tx_expected = passes ? tx_sampled[n - 2][263:256] : 8'h00;
          if (rx_out_data !== rx_sampled[n - 2][255:0] || tx_out_data !== tx_sampled[n - 2][255:0])
            bench_fail($sformatf("scan mode: flit data not passed two scan_clk edges later in scan cycle %0d", n));
          if (rx_out_ctrl !== rx_expected || tx_out_ctrl !== tx_expected)
            bench_fail($sformatf("scan mode: rx_out_ctrl %02h and tx_out_ctrl %02h in scan cycle %0d, expected %02h and %02h (rst_adp_n %b at the two edges)",
                                 rx_out_ctrl, tx_out_ctrl, n, rx_expected, tx_expected, {running_at[n - 2], running_at[n - 1]}));
          if (passes && rx_expected != 8'h00)
            passed++;
        end
      end
      if (passed < 10)
        bench_fail($sformatf("scan mode: only %0d beats passed with their ctrl bits", passed));
      scan_clock_run = 1'b0;
    endtask

    // ------------------------------------------------------------------------------
    // exclude
    // ------------------------------------------------------------------------------

    localparam logic [31:0] EXCLUDED_ADDRESS = 32'h0040_1000;

    // Memory writes (6A) and reads (6B): opcode in byte 7, tag in byte 6, address in bits 47:16
    function logic [63:0] access_header(logic [7:0] opcode, logic [7:0] tag, logic [31:0] address);
      return {opcode, tag, address, 16'(random32())};
    endfunction

    function logic [7:0] other_opcode();
      logic [7:0] opcode;
      do
        opcode = 8'(random32());
      while (opcode == 8'h6A || opcode == 8'h6B);
      return opcode;
    endfunction

    function logic [7:0] other_tag();
      logic [7:0] tag;
      do
        tag = 8'(random32());
      while (tag == 8'h77);
      return tag;
    endfunction

    // Half of them in the low page that rule 5 takes
    function logic [31:0] other_address();
      logic [31:0] address;
      do begin
        address = random32();
        if (random_range(1) == 0)
          address[31:24] = 8'h00;
      end while (address == EXCLUDED_ADDRESS);
      return address;
    endfunction

    // 0 write elsewhere, 1 write to the excluded address, 2 other access to it,
    // 3 read tagged 77, 4 other read, 5 none of these
    function logic [63:0] access_slot(int kind);
      case (kind)
        0:       return access_header(8'h6A, 8'(random32()), other_address());
        1:       return access_header(8'h6A, 8'(random32()), EXCLUDED_ADDRESS);
        2:       return access_header(other_opcode(), 8'(random32()), EXCLUDED_ADDRESS);
        3:       return access_header(8'h6B, 8'h77, other_address());
        4:       return access_header(8'h6B, other_tag(), other_address());
        default: return access_header(other_opcode(), 8'(random32()), other_address());
      endcase
    endfunction

    // At most one candidate per quarter keeps every frame at four hits or fewer
    function logic [2047:0] access_flit(int dir, logic [7:0] seq, int candidate_percent);
      logic [2047:0] flit;
      for (int word = 0; word < 64; word++)
        flit[32 * word +: 32] = random32();
      for (int q = 0; q < 4; q++) begin
        int lane = (random_range(99) < candidate_percent) ? int'(random_range(3)) : -1;
        for (int l = 0; l < 4; l++) begin
          int slot = 4 * q + l;
          logic [63:0] header;
          bit found = 1'b0;
          for (int tries = 0; tries < 128 && !found; tries++) begin
            bit wanted = (l == lane && tries < 64);
            header = access_slot(random_range(5));
            if (slot == 0)
              header[7:0] = seq;
            found = ((active.hits(header, dir, rules) != '0) == wanted);
          end
          if (!found)
            bench_fail("could not build a slot that is no candidate");
          flit[128 * slot +: 64] = header;
        end
      end
      return flit;
    endfunction

    function int candidate_count(int dir, logic [2047:0] flit);
      int count = 0;
      for (int s = 0; s < 16; s++)
        if (active.hits(flit[128 * s +: 64], dir, rules) != '0)
          count++;
      return count;
    endfunction

    // Both directions at line rate, every record and RULE_HITS checked
    task access_traffic(string what, int flits, int candidate_percent = 40);
      int expected = 0;
      drain();
      u_sb.start_strict();
      mark_losses();
      set_auto_ack(1'b1);
      for (int i = 0; i < flits; i++)
        for (int dir = 0; dir < 2; dir++) begin
          logic [2047:0] flit = access_flit(dir, next_seq[dir], candidate_percent);
          expected += candidate_count(dir, flit);
          push_flit(dir, flit);
          next_seq[dir]++;
        end
      drain();
      set_auto_ack(1'b0);
      expect_records(what, expected);
      check_counters(what);
    endtask

    function void push_access_flits(int flits);
      for (int i = 0; i < flits; i++)
        for (int dir = 0; dir < 2; dir++) begin
          push_flit(dir, access_flit(dir, next_seq[dir], 40));
          next_seq[dir]++;
        end
    endfunction

    // Writes include, rule 1 vetoes one address, reads on RX only with tagged TX reads
    // vetoed, a disabled exclude rule with MASK 0, and writes in the low page
    task access_rules(bit address_excluded);
      set_rule(0, 64'h6A << 56, 64'hFF << 56, 3'b111);
      set_rule(1, 64'(EXCLUDED_ADDRESS) << 16, 64'hFFFF_FFFF << 16, 3'b111, address_excluded);
      set_rule(2, 64'h6B << 56, 64'hFF << 56, 3'b011);
      set_rule(3, 64'h6B77 << 48, 64'hFFFF << 48, 3'b101, 1'b1);
      set_rule(4, random_word(), '0, 3'b110, 1'b1);
      set_rule(5, (64'h6A << 56) | (64'h00 << 40), (64'hFF << 56) | (64'hFF << 40), 3'b111);
      for (int r = 6; r < rules; r++)
        set_rule(r, random_word(), random_word(), 3'b000);
      set_ctrl(2'b11);
    endtask

    task exclude_readback();
      logic [31:0] value;
      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE) | (32'd1 << PARAM_ACCESS_ERR), "PARAM");
      for (int r = 0; r < rules; r++)
        for (int field = 0; field < 16; field++) begin
          value = (random32() & 32'hFFFF_FFF0) | 32'(field ^ r);
          write_register(rule_offset(r, 4), value);
          master.config_bits[r] = value[2:0];
          master.exclude[r] = value[RULE_CFG_EXCL];
          expect_register(rule_offset(r, 4), value & 32'hF, "RULE_CFG with EXCL");
        end
      for (int r = 0; r < rules; r++) begin
        set_rule(r, random_word(), random_word(), 3'(random32()), 1'(random32()));
        expect_register(rule_offset(r, 4), {28'd0, master.exclude[r], master.config_bits[r]}, "RULE_CFG after a rule write");
      end
      set_ctrl(2'(random32()));
      check_rule_registers("rule registers with EXCL");
      commit();
      check_rule_registers("rule registers after a COMMIT");
    endtask

    // ------------------------------------------------------------------------------
    // exclude: COMMITs between include and exclude in mid-traffic
    // ------------------------------------------------------------------------------

    // The rule sets swap rule 0 between include A5 and exclude BEEF, and rule 2 between
    // exclude D3 and include E2. Rule 1 includes C6 in both.
    task switch_rules(bit swapped);
      if (!swapped) begin
        set_rule(0, 64'hA5 << 56, 64'hFF << 56, 3'b111);
        set_rule(2, 64'hD3 << 24, 64'hFF << 24, 3'b111, 1'b1);
      end else begin
        set_rule(0, 64'hBEEF << 32, 64'hFFFF << 32, 3'b111, 1'b1);
        set_rule(2, 64'hE2 << 16, 64'hFF << 16, 3'b111);
      end
    endtask

    // Compare fields of one set with the veto of the other
    function rule_set mixed_rules(rule_set compare, rule_set veto);
      rule_set mixed = compare.copy();
      for (int r = 0; r < MAX_RULES; r++)
        mixed.exclude[r] = veto.exclude[r];
      return mixed;
    endfunction

    // A loud slot is a candidate under either set, with other vectors, and under
    // neither mix. A quiet slot is a candidate under both mixes and neither set.
    function logic [63:0] switch_slot(bit loud, int slot, logic [7:0] seq);
      logic [63:0] header = random_word();
      if (loud) begin
        header[63:56] = 8'hA5;
        header[55:48] = 8'hC6;
        if (header[47:32] == 16'hBEEF)
          header[47:32] = 16'h0000;
        if (header[31:24] == 8'hD3)
          header[31:24] = 8'h00;
        header[23:16] = 8'hE2;
      end else begin
        if (header[63:56] == 8'hA5)
          header[63:56] = 8'h00;
        header[47:32] = 16'hBEEF;
        header[31:24] = 8'hD3;
        if (header[23:16] == 8'hE2)
          header[23:16] = 8'h00;
      end
      if (slot == 0)
        header[7:0] = seq;
      return header;
    endfunction

    function logic [2047:0] switch_flit(int dir, logic [7:0] seq, rule_set sets [4]);
      logic [2047:0] flit;
      for (int word = 0; word < 64; word++)
        flit[32 * word +: 32] = random32();
      for (int q = 0; q < 4; q++) begin
        int lane = (random_range(1) == 0) ? int'(random_range(3)) : -1;
        for (int l = 0; l < 4; l++) begin
          int slot = 4 * q + l;
          logic [63:0] header = switch_slot(l == lane, slot, seq);
          logic [MAX_RULES-1:0] outcome [4];
          bit sets_apart;
          bit mixes_apart;
          for (int k = 0; k < 4; k++)
            outcome[k] = sets[k].hits(header, dir, rules);
          if (l == lane)
            sets_apart = (outcome[0] != '0 && outcome[1] != '0 && outcome[0] != outcome[1]);
          else
            sets_apart = (outcome[0] == '0 && outcome[1] == '0);
          mixes_apart = (outcome[2] != outcome[0] && outcome[2] != outcome[1] &&
                         outcome[3] != outcome[0] && outcome[3] != outcome[1]);
          if (!sets_apart || !mixes_apart)
            bench_fail($sformatf("switch slot %016h does not tell the rule sets from their mixes", header));
          flit[128 * slot +: 64] = header;
        end
      end
      return flit;
    endfunction

    task switch_commit(int index);
      rule_set sets [4];
      longint last_old;
      longint first_new;
      string what = $sformatf("COMMIT %0d between include and exclude", index);

      sets[0] = active.copy();
      switch_rules(index % 2 == 0);
      sets[1] = master.copy();
      sets[2] = mixed_rules(sets[0], sets[1]);
      sets[3] = mixed_rules(sets[1], sets[0]);
      drain();
      mark_losses();
      u_sb.set_judge_exclusive(1'b1);
      set_auto_ack(1'b1);
      for (int i = 0; i < 32; i++)
        for (int dir = 0; dir < 2; dir++) begin
          push_flit(dir, switch_flit(dir, next_seq[dir], sets));
          next_seq[dir]++;
        end

      // The edge moves across lanes and quarters from one COMMIT to the next
      cycles(24 + random_range(64));
      u_sb.watch_start();
      commit();
      if (driver_pending(RX) < 64 || driver_pending(TX) < 64)
        bench_fail($sformatf("%s: traffic ran short before the COMMIT ended", what));
      drain();
      set_auto_ack(1'b0);
      u_sb.set_judge_exclusive(1'b0);
      if (u_sb.drops_seen() != drops_mark || u_sb.markers_observed() != markers_mark)
        bench_fail($sformatf("%s: %0d hits dropped and %0d markers", what, u_sb.drops_seen() - drops_mark,
                             u_sb.markers_observed() - markers_mark));
      for (int dir = 0; dir < 2; dir++) begin
        u_sb.watch_result(dir, last_old, first_new);
        if (last_old < 0 || first_new < 0)
          bench_fail($sformatf("%s: %s slots on %s side of the edge only", what, dir == RX ? "RX" : "TX",
                               last_old < 0 ? "the new" : "the old"));
        $display("%s: %s slots %0d and %0d are the last under the old set and the first under the new",
                 what, dir == RX ? "RX" : "TX", last_old, first_new);
      end
      u_sb.watch_end();
    endtask

    // ------------------------------------------------------------------------------
    // exclude: resets around a COMMIT that sets EXCL
    // ------------------------------------------------------------------------------

    // kind 0: rst_adp_n alone, 1: presetn alone, 2: both
    task exclude_reset(int kind, bit during, int delay);
      string names [3] = '{"core reset", "presetn", "both resets"};
      string timing [2] = '{"after", "during"};
      string what = $sformatf("%s %s the COMMIT that sets EXCL", names[kind], timing[during]);
      bit error;
      int waits;
      bit written;
      rule_set zero;

      // Rule 1 active as an include rule, then EXCL in the master copy alone
      access_rules(1'b0);
      commit();
      access_traffic($sformatf("rule 1 as an include rule before the %s", what), 6);
      set_rule(1, 64'(EXCLUDED_ADDRESS) << 16, 64'hFFFF_FFFF << 16, 3'b111, 1'b1);
      access_traffic($sformatf("EXCL written but not committed before the %s", what), 6);

      set_auto_ack(1'b1);
      push_access_flits(30);
      cycles(40 + random_range(40));
      if (!during) begin
        commit();
        cycles(20 + random_range(60));
        reset_with_access(kind, 1'b0, written);
      end else begin
        written = 1'b0;
        u_sb.version_begin(master);
        fork
          begin
            u_apb.write(REG_COMMIT, random32(), error, waits);
            written = 1'b1;
          end
          begin
            do @(posedge pclk); while (!(apb_psel && apb_penable));
            repeat (delay) @(posedge pclk);
            #(1.0);
            if (!u_apb.busy)
              bench_fail($sformatf("%s: the COMMIT ended before the reset", what));
            reset_with_access(kind, 1'b1, written);
          end
        join
        if (error)
          bench_fail($sformatf("%s: COMMIT ended with PSLVERR", what));
        if (kind != 0) begin
          zero = new();
          u_sb.version_begin(zero);
        end
        u_sb.version_end(1);
        if (kind == 0)
          active = master.copy();
      end
      set_auto_ack(1'b0);

      // EXCL in the master copy survives a core reset and clears with presetn
      if (kind == 0) begin
        expect_register(rule_offset(1, 4), 32'hF, $sformatf("RULE_CFG[1] after the %s", what));
        check_rule_registers($sformatf("rule registers after the %s", what));
      end else begin
        check_rules_cleared($sformatf("rules after the %s", what));
        check_rule_registers($sformatf("rule registers after the %s", what));
      end

      // Rule 1 still vetoes after a core reset, and nothing records after presetn
      access_traffic($sformatf("traffic after the %s", what), 12);
    endtask

    // Applies a reset and reads RULE_CFG[1] in the first pclk cycle after it ends. A COMMIT
    // that presetn cut off is taken up in that cycle instead, and a core reset during a
    // COMMIT is held until the write has ended.
    task reset_with_access(int kind, bit during, ref bit written);
      logic [31:0] value;
      bit error;
      int waits;

      #(0.05 + real'(random_range(800)) / 1000.0);
      if (kind != 1)
        set_rst_adp_n(1'b0);
      if (kind != 0)
        set_presetn(1'b0);
      if (kind == 0) begin
        cycles(16 + random_range(8));
        while (during && !written)
          @(posedge clk_adp);
        flush_traffic();
        release_core(0);
      end else begin
        fork
          if (kind == 2) begin
            cycles(16);
            flush_traffic();
            release_core(0);
          end
          begin
            #(40.0);
            if (kind == 2)
              wait_core_running();
            @(posedge pclk);
            #(1.0);
            set_presetn(1'b1);
          end
        join
        master.clear();
        active = new();
      end
      if (during && kind != 0)
        return;
      if (kind == 0) begin
        expect_register(rule_offset(1, 4), 32'hF, "RULE_CFG[1] in the first pclk cycle after a core reset");
      end else begin
        u_apb.read(rule_offset(1, 4), value, error, waits);
        if (error || value !== 32'd0)
          bench_fail($sformatf("RULE_CFG[1] reads %08h with PSLVERR %0d in the first pclk cycle after presetn, expected 0",
                               value, error));
      end
    endtask

    task test_exclude();
      power_up(0);
      $display("exclude: RULE_CFG and PARAM read-back");
      exclude_readback();

      $display("exclude: include and exclude rules on the same slots");
      access_rules(1'b1);
      commit();
      access_traffic("include and exclude rules on the same slots", 24);

      $display("exclude: exclude rules alone");
      set_rule(0, 64'h6A << 56, 64'hFF << 56, 3'b111, 1'b1);
      set_rule(2, 64'h6B << 56, 64'hFF << 56, 3'b011, 1'b1);
      set_rule(5, (64'h6A << 56) | (64'h00 << 40), (64'hFF << 56) | (64'hFF << 40), 3'b111, 1'b1);
      commit();
      access_traffic("exclude rules alone", 16);

      $display("exclude: MASK 0 with EXCL");
      access_rules(1'b1);
      set_rule(4, random_word(), '0, 3'b101, 1'b1);
      commit();
      access_traffic("exclude rule with MASK 0 on TX", 16);
      set_rule(4, random_word(), '0, 3'b111, 1'b1);
      commit();
      access_traffic("exclude rule with MASK 0 on both directions", 12);
      set_rule(4, random_word(), '0, 3'b101, 1'b1);
      set_ctrl(2'b01);
      commit();
      access_traffic("exclude rule with MASK 0 on TX, TX recording off", 12);

      $display("exclude: COMMITs between include and exclude in mid-traffic");
      set_rule(1, 64'hC6 << 48, 64'hFF << 48, 3'b111);
      for (int r = 3; r < rules; r++)
        set_rule(r, random_word(), random_word(), 3'b000);
      set_ctrl(2'b11);
      switch_rules(1'b0);
      commit();
      for (int i = 0; i < 6; i++)
        switch_commit(i);
      drain();
      check_counters("COMMITs between include and exclude");

      $display("exclude: resets during and after a COMMIT that sets EXCL");
      for (int kind = 0; kind < 3; kind++) begin
        exclude_reset(kind, 1'b0, 0);
        exclude_reset(kind, 1'b1, random_range(2));
      end
      drain();
      check_counters("exclude");
    endtask

  endclass

  // ------------------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------------------

  initial begin
    watchdog_ns = 250000;
    #(watchdog_ns * 1.0);
    bench_fail($sformatf("watchdog: %s did not finish within %0d ns", test_name, watchdog_ns));
  end

  initial begin
    bench_runner runner;
    #(0.01);
    runner = new();
    next_seq[RX] = 8'(random32());
    next_seq[TX] = 8'(random32());
    $display("Running %s with seed %0d, clk_adp period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     runner.test_workload();
      "burst":        runner.test_burst();
      "pause":        runner.test_pause();
      "all_hit":      runner.test_all_hit();
      "rx_replay":    runner.test_rx_replay();
      "tx_replay":    runner.test_tx_replay();
      "replay":       runner.test_replay();
      "overflow":     runner.test_overflow();
      "apb_reset":    runner.test_apb_reset();
      "core_reset":   runner.test_core_reset();
      "div_sync":     runner.test_div_sync();
      "both_resets":  runner.test_both_resets();
      "backpressure": runner.test_backpressure();
      "order":        runner.test_order();
      "exclude":      runner.test_exclude();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
