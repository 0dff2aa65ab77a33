diff --git a/tb/flit_tracer_tb.sv b/tb/flit_tracer_tb.sv
index 8f4767f..07d4e82 100644
--- a/tb/flit_tracer_tb.sv
+++ b/tb/flit_tracer_tb.sv
@@ -428,15 +428,16 @@ module flit_tracer_tb;
         bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
     endtask
 
-    task set_rule(int r, logic [63:0] match, logic [63:0] mask, logic [2:0] config_bits);
+    task set_rule(int r, logic [63:0] match, logic [63:0] mask, logic [2:0] config_bits, bit exclude = 1'b0);
       write_register(rule_offset(r, 0), match[31:0]);
       write_register(rule_offset(r, 1), match[63:32]);
       write_register(rule_offset(r, 2), mask[31:0]);
       write_register(rule_offset(r, 3), mask[63:32]);
-      write_register(rule_offset(r, 4), {29'd0, config_bits});
+      write_register(rule_offset(r, 4), {28'd0, exclude, config_bits});
       master.match[r] = match;
       master.mask[r] = mask;
       master.config_bits[r] = config_bits;
+      master.exclude[r] = exclude;
     endtask
 
     task set_ctrl(logic [1:0] enables);
@@ -487,12 +488,16 @@ module flit_tracer_tb;
         if (longint'(value) != u_sb.expected_counter(i))
           bench_fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(i), value, u_sb.expected_counter(i)));
       end
-      if (u_sb.rule_hits_known())
-        for (int r = 0; r < rules; r++) begin
-          read_register(REG_RULE_HITS + 12'(4 * r), value);
-          if (longint'(value) != u_sb.expected_rule_hits(r))
-            bench_fail($sformatf("%s: RULE_HITS[%0d] reads %0d, expected %0d", where, r, value, u_sb.expected_rule_hits(r)));
-        end
+      for (int r = 0; r < rules; r++) begin
+        longint low;
+        longint high;
+        u_sb.rule_hits_bounds(r, low, high);
+        read_register(REG_RULE_HITS + 12'(4 * r), value);
+        if (low == high && longint'(value) != low)
+          bench_fail($sformatf("%s: RULE_HITS[%0d] reads %0d, expected %0d", where, r, value, low));
+        if (low != high && (longint'(value) < low || longint'(value) > high))
+          bench_fail($sformatf("%s: RULE_HITS[%0d] reads %0d, expected %0d to %0d", where, r, value, low, high));
+      end
     endtask
 
     // ------------------------------------------------------------------------------
@@ -507,7 +512,7 @@ module flit_tracer_tb;
       int choices [$];
       for (int r = 0; r < rules; r++)
         if (rules_in_use.config_bits[r][0] && rules_in_use.config_bits[r][1 + dir] && rules_in_use.record_enable[dir] &&
-            (slot != 0 || (rules_in_use.mask[r][7:0] & (rules_in_use.match[r][7:0] ^ seq)) == 8'd0))
+            !rules_in_use.exclude[r] && (slot != 0 || (rules_in_use.mask[r][7:0] & (rules_in_use.match[r][7:0] ^ seq)) == 8'd0))
           choices.push_back(r);
       if (choices.size() == 0)
         bench_fail($sformatf("no rule can hit slot %0d of this direction", slot));
@@ -703,9 +708,11 @@ module flit_tracer_tb;
       cycles(4);
       release_core(delay);
       read_register(REG_PARAM, value);
-      if (value < 6 || value > 10)
+      if (value[7:0] < 6 || value[7:0] > 10 || value[31:9] != '0)
         bench_fail($sformatf("PARAM reads %08h, RULES outside 6 to 10", value));
-      rules = int'(value);
+      if (!value[PARAM_EXCLUDE])
+        bench_fail($sformatf("PARAM reads %08h, without the exclude-rule bit %0d", value, PARAM_EXCLUDE));
+      rules = int'(value[7:0]);
       u_sb.set_rule_count(rules);
     endtask
 
@@ -1531,6 +1538,34 @@ module flit_tracer_tb;
       check_counters("tx_replay");
     endtask
 
+    // ------------------------------------------------------------------------------
+    // replay
+    // ------------------------------------------------------------------------------
+
+    // Holds both resets and returns the bench to its state at time zero, so that the
+    // next test of the run starts from its own power-up as in a run of its own
+    task restart_run();
+      set_auto_ack(1'b0);
+      set_rst_adp_n(1'b0);
+      set_presetn(1'b0);
+      cycles(16);
+      flush_traffic();
+      u_hub.set_ready(100);
+      u_sb.restart();
+      master.clear();
+      active = new();
+      next_seq[RX] = 8'(random32());
+      next_seq[TX] = 8'(random32());
+    endtask
+
+    task test_replay();
+      $display("replay: rx_replay");
+      test_rx_replay();
+      restart_run();
+      $display("replay: tx_replay after a power-up of its own");
+      test_tx_replay();
+    endtask
+
     // ------------------------------------------------------------------------------
     // overflow
     // ------------------------------------------------------------------------------
@@ -1820,7 +1855,7 @@ module flit_tracer_tb;
         expect_register(rule_offset(r, 1), master.match[r][63:32], where);
         expect_register(rule_offset(r, 2), master.mask[r][31:0], where);
         expect_register(rule_offset(r, 3), master.mask[r][63:32], where);
-        expect_register(rule_offset(r, 4), {29'd0, master.config_bits[r]}, where);
+        expect_register(rule_offset(r, 4), {28'd0, master.exclude[r], master.config_bits[r]}, where);
       end
       expect_register(REG_CTRL, {30'd0, master.record_enable}, where);
     endtask
@@ -1838,7 +1873,7 @@ module flit_tracer_tb;
 
       // Reset values
       expect_register(REG_ID, ID_VALUE, "ID");
-      expect_register(REG_PARAM, 32'(rules), "PARAM");
+      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE), "PARAM");
       expect_register(REG_CTRL, 32'd0, "CTRL after reset");
       expect_register(REG_STATUS, 32'd0, "STATUS after reset");
       expect_register(REG_COMMIT, 32'd0, "COMMIT read");
@@ -1857,9 +1892,10 @@ module flit_tracer_tb;
       end
       for (int r = 0; r < rules; r++) begin
         set_rule(r, random_word(), random_word(), 3'(random32()));
-        value = random32() | 32'hFFFF_FFF8;
+        value = random32() | 32'hFFFF_FFF0;
         write_register(rule_offset(r, 4), value);
         master.config_bits[r] = value[2:0];
+        master.exclude[r] = value[RULE_CFG_EXCL];
       end
       master.record_enable = 2'(random32());
       write_register(REG_CTRL, {30'h3FFF_FFFF, master.record_enable});
@@ -2321,6 +2357,446 @@ module flit_tracer_tb;
       scan_clock_run = 1'b0;
     endtask
 
+    // ------------------------------------------------------------------------------
+    // exclude
+    // ------------------------------------------------------------------------------
+
+    localparam logic [31:0] EXCLUDED_ADDRESS = 32'h0040_1000;
+
+    // Memory writes (6A) and reads (6B): opcode in byte 7, tag in byte 6, address in bits 47:16
+    function logic [63:0] access_header(logic [7:0] opcode, logic [7:0] tag, logic [31:0] address);
+      return {opcode, tag, address, 16'(random32())};
+    endfunction
+
+    function logic [7:0] other_opcode();
+      logic [7:0] opcode;
+      do
+        opcode = 8'(random32());
+      while (opcode == 8'h6A || opcode == 8'h6B);
+      return opcode;
+    endfunction
+
+    function logic [7:0] other_tag();
+      logic [7:0] tag;
+      do
+        tag = 8'(random32());
+      while (tag == 8'h77);
+      return tag;
+    endfunction
+
+    // Half of them in the low page that rule 5 takes
+    function logic [31:0] other_address();
+      logic [31:0] address;
+      do begin
+        address = random32();
+        if (random_range(1) == 0)
+          address[31:24] = 8'h00;
+      end while (address == EXCLUDED_ADDRESS);
+      return address;
+    endfunction
+
+    // 0 write elsewhere, 1 write to the excluded address, 2 other access to it,
+    // 3 read tagged 77, 4 other read, 5 none of these
+    function logic [63:0] access_slot(int kind);
+      case (kind)
+        0:       return access_header(8'h6A, 8'(random32()), other_address());
+        1:       return access_header(8'h6A, 8'(random32()), EXCLUDED_ADDRESS);
+        2:       return access_header(other_opcode(), 8'(random32()), EXCLUDED_ADDRESS);
+        3:       return access_header(8'h6B, 8'h77, other_address());
+        4:       return access_header(8'h6B, other_tag(), other_address());
+        default: return access_header(other_opcode(), 8'(random32()), other_address());
+      endcase
+    endfunction
+
+    // At most one candidate per quarter keeps every frame at four hits or fewer
+    function logic [2047:0] access_flit(int dir, logic [7:0] seq, int candidate_percent);
+      logic [2047:0] flit;
+      for (int word = 0; word < 64; word++)
+        flit[32 * word +: 32] = random32();
+      for (int q = 0; q < 4; q++) begin
+        int lane = (random_range(99) < candidate_percent) ? int'(random_range(3)) : -1;
+        for (int l = 0; l < 4; l++) begin
+          int slot = 4 * q + l;
+          logic [63:0] header;
+          bit found = 1'b0;
+          for (int tries = 0; tries < 128 && !found; tries++) begin
+            bit wanted = (l == lane && tries < 64);
+            header = access_slot(random_range(5));
+            if (slot == 0)
+              header[7:0] = seq;
+            found = ((active.hits(header, dir, rules) != '0) == wanted);
+          end
+          if (!found)
+            bench_fail("could not build a slot that is no candidate");
+          flit[128 * slot +: 64] = header;
+        end
+      end
+      return flit;
+    endfunction
+
+    function int candidate_count(int dir, logic [2047:0] flit);
+      int count = 0;
+      for (int s = 0; s < 16; s++)
+        if (active.hits(flit[128 * s +: 64], dir, rules) != '0)
+          count++;
+      return count;
+    endfunction
+
+    // Both directions at line rate, every record and RULE_HITS checked
+    task access_traffic(string what, int flits, int candidate_percent = 40);
+      int expected = 0;
+      drain();
+      u_sb.start_strict();
+      mark_losses();
+      set_auto_ack(1'b1);
+      for (int i = 0; i < flits; i++)
+        for (int dir = 0; dir < 2; dir++) begin
+          logic [2047:0] flit = access_flit(dir, next_seq[dir], candidate_percent);
+          expected += candidate_count(dir, flit);
+          push_flit(dir, flit);
+          next_seq[dir]++;
+        end
+      drain();
+      set_auto_ack(1'b0);
+      expect_records(what, expected);
+      check_counters(what);
+    endtask
+
+    function void push_access_flits(int flits);
+      for (int i = 0; i < flits; i++)
+        for (int dir = 0; dir < 2; dir++) begin
+          push_flit(dir, access_flit(dir, next_seq[dir], 40));
+          next_seq[dir]++;
+        end
+    endfunction
+
+    // Writes include, rule 1 vetoes one address, reads on RX only with tagged TX reads
+    // vetoed, a disabled exclude rule with MASK 0, and writes in the low page
+    task access_rules(bit address_excluded);
+      set_rule(0, 64'h6A << 56, 64'hFF << 56, 3'b111);
+      set_rule(1, 64'(EXCLUDED_ADDRESS) << 16, 64'hFFFF_FFFF << 16, 3'b111, address_excluded);
+      set_rule(2, 64'h6B << 56, 64'hFF << 56, 3'b011);
+      set_rule(3, 64'h6B77 << 48, 64'hFFFF << 48, 3'b101, 1'b1);
+      set_rule(4, random_word(), '0, 3'b110, 1'b1);
+      set_rule(5, (64'h6A << 56) | (64'h00 << 40), (64'hFF << 56) | (64'hFF << 40), 3'b111);
+      for (int r = 6; r < rules; r++)
+        set_rule(r, random_word(), random_word(), 3'b000);
+      set_ctrl(2'b11);
+    endtask
+
+    task exclude_readback();
+      logic [31:0] value;
+      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE), "PARAM");
+      for (int r = 0; r < rules; r++)
+        for (int field = 0; field < 16; field++) begin
+          value = (random32() & 32'hFFFF_FFF0) | 32'(field ^ r);
+          write_register(rule_offset(r, 4), value);
+          master.config_bits[r] = value[2:0];
+          master.exclude[r] = value[RULE_CFG_EXCL];
+          expect_register(rule_offset(r, 4), value & 32'hF, "RULE_CFG with EXCL");
+        end
+      for (int r = 0; r < rules; r++) begin
+        set_rule(r, random_word(), random_word(), 3'(random32()), 1'(random32()));
+        expect_register(rule_offset(r, 4), {28'd0, master.exclude[r], master.config_bits[r]}, "RULE_CFG after a rule write");
+      end
+      set_ctrl(2'(random32()));
+      check_rule_registers("rule registers with EXCL");
+      commit();
+      check_rule_registers("rule registers after a COMMIT");
+    endtask
+
+    // ------------------------------------------------------------------------------
+    // exclude: COMMITs between include and exclude in mid-traffic
+    // ------------------------------------------------------------------------------
+
+    // The rule sets swap rule 0 between include A5 and exclude BEEF, and rule 2 between
+    // exclude D3 and include E2. Rule 1 includes C6 in both.
+    task switch_rules(bit swapped);
+      if (!swapped) begin
+        set_rule(0, 64'hA5 << 56, 64'hFF << 56, 3'b111);
+        set_rule(2, 64'hD3 << 24, 64'hFF << 24, 3'b111, 1'b1);
+      end else begin
+        set_rule(0, 64'hBEEF << 32, 64'hFFFF << 32, 3'b111, 1'b1);
+        set_rule(2, 64'hE2 << 16, 64'hFF << 16, 3'b111);
+      end
+    endtask
+
+    // Compare fields of one set with the veto of the other
+    function rule_set mixed_rules(rule_set compare, rule_set veto);
+      rule_set mixed = compare.copy();
+      for (int r = 0; r < MAX_RULES; r++)
+        mixed.exclude[r] = veto.exclude[r];
+      return mixed;
+    endfunction
+
+    // A loud slot is a candidate under either set, with other vectors, and under
+    // neither mix. A quiet slot is a candidate under both mixes and neither set.
+    function logic [63:0] switch_slot(bit loud, int slot, logic [7:0] seq);
+      logic [63:0] header = random_word();
+      if (loud) begin
+        header[63:56] = 8'hA5;
+        header[55:48] = 8'hC6;
+        if (header[47:32] == 16'hBEEF)
+          header[47:32] = 16'h0000;
+        if (header[31:24] == 8'hD3)
+          header[31:24] = 8'h00;
+        header[23:16] = 8'hE2;
+      end else begin
+        if (header[63:56] == 8'hA5)
+          header[63:56] = 8'h00;
+        header[47:32] = 16'hBEEF;
+        header[31:24] = 8'hD3;
+        if (header[23:16] == 8'hE2)
+          header[23:16] = 8'h00;
+      end
+      if (slot == 0)
+        header[7:0] = seq;
+      return header;
+    endfunction
+
+    function logic [2047:0] switch_flit(int dir, logic [7:0] seq, rule_set sets [4]);
+      logic [2047:0] flit;
+      for (int word = 0; word < 64; word++)
+        flit[32 * word +: 32] = random32();
+      for (int q = 0; q < 4; q++) begin
+        int lane = (random_range(1) == 0) ? int'(random_range(3)) : -1;
+        for (int l = 0; l < 4; l++) begin
+          int slot = 4 * q + l;
+          logic [63:0] header = switch_slot(l == lane, slot, seq);
+          logic [MAX_RULES-1:0] outcome [4];
+          bit sets_apart;
+          bit mixes_apart;
+          for (int k = 0; k < 4; k++)
+            outcome[k] = sets[k].hits(header, dir, rules);
+          if (l == lane)
+            sets_apart = (outcome[0] != '0 && outcome[1] != '0 && outcome[0] != outcome[1]);
+          else
+            sets_apart = (outcome[0] == '0 && outcome[1] == '0);
+          mixes_apart = (outcome[2] != outcome[0] && outcome[2] != outcome[1] &&
+                         outcome[3] != outcome[0] && outcome[3] != outcome[1]);
+          if (!sets_apart || !mixes_apart)
+            bench_fail($sformatf("switch slot %016h does not tell the rule sets from their mixes", header));
+          flit[128 * slot +: 64] = header;
+        end
+      end
+      return flit;
+    endfunction
+
+    task switch_commit(int index);
+      rule_set sets [4];
+      longint last_old;
+      longint first_new;
+      string what = $sformatf("COMMIT %0d between include and exclude", index);
+
+      sets[0] = active.copy();
+      switch_rules(index % 2 == 0);
+      sets[1] = master.copy();
+      sets[2] = mixed_rules(sets[0], sets[1]);
+      sets[3] = mixed_rules(sets[1], sets[0]);
+      drain();
+      mark_losses();
+      u_sb.set_judge_exclusive(1'b1);
+      set_auto_ack(1'b1);
+      for (int i = 0; i < 32; i++)
+        for (int dir = 0; dir < 2; dir++) begin
+          push_flit(dir, switch_flit(dir, next_seq[dir], sets));
+          next_seq[dir]++;
+        end
+
+      // The edge moves across lanes and quarters from one COMMIT to the next
+      cycles(24 + random_range(64));
+      u_sb.watch_start();
+      commit();
+      if (driver_pending(RX) < 64 || driver_pending(TX) < 64)
+        bench_fail($sformatf("%s: traffic ran short before the COMMIT ended", what));
+      drain();
+      set_auto_ack(1'b0);
+      u_sb.set_judge_exclusive(1'b0);
+      if (u_sb.drops_seen() != drops_mark || u_sb.markers_observed() != markers_mark)
+        bench_fail($sformatf("%s: %0d hits dropped and %0d markers", what, u_sb.drops_seen() - drops_mark,
+                             u_sb.markers_observed() - markers_mark));
+      for (int dir = 0; dir < 2; dir++) begin
+        u_sb.watch_result(dir, last_old, first_new);
+        if (last_old < 0 || first_new < 0)
+          bench_fail($sformatf("%s: %s slots on %s side of the edge only", what, dir == RX ? "RX" : "TX",
+                               last_old < 0 ? "the new" : "the old"));
+        $display("%s: %s slots %0d and %0d are the last under the old set and the first under the new",
+                 what, dir == RX ? "RX" : "TX", last_old, first_new);
+      end
+      u_sb.watch_end();
+    endtask
+
+    // ------------------------------------------------------------------------------
+    // exclude: resets around a COMMIT that sets EXCL
+    // ------------------------------------------------------------------------------
+
+    // kind 0: rst_adp_n alone, 1: presetn alone, 2: both
+    task exclude_reset(int kind, bit during, int delay);
+      string names [3] = '{"core reset", "presetn", "both resets"};
+      string timing [2] = '{"after", "during"};
+      string what = $sformatf("%s %s the COMMIT that sets EXCL", names[kind], timing[during]);
+      bit error;
+      int waits;
+      bit written;
+      rule_set zero;
+
+      // Rule 1 active as an include rule, then EXCL in the master copy alone
+      access_rules(1'b0);
+      commit();
+      access_traffic($sformatf("rule 1 as an include rule before the %s", what), 6);
+      set_rule(1, 64'(EXCLUDED_ADDRESS) << 16, 64'hFFFF_FFFF << 16, 3'b111, 1'b1);
+      access_traffic($sformatf("EXCL written but not committed before the %s", what), 6);
+
+      set_auto_ack(1'b1);
+      push_access_flits(30);
+      cycles(40 + random_range(40));
+      if (!during) begin
+        commit();
+        cycles(20 + random_range(60));
+        reset_with_access(kind, 1'b0, written);
+      end else begin
+        written = 1'b0;
+        u_sb.version_begin(master);
+        fork
+          begin
+            u_apb.write(REG_COMMIT, random32(), error, waits);
+            written = 1'b1;
+          end
+          begin
+            do @(posedge pclk); while (!(apb_psel && apb_penable));
+            repeat (delay) @(posedge pclk);
+            #(1.0);
+            if (!u_apb.busy)
+              bench_fail($sformatf("%s: the COMMIT ended before the reset", what));
+            reset_with_access(kind, 1'b1, written);
+          end
+        join
+        if (error)
+          bench_fail($sformatf("%s: COMMIT ended with PSLVERR", what));
+        if (kind != 0) begin
+          zero = new();
+          u_sb.version_begin(zero);
+        end
+        u_sb.version_end(1);
+        if (kind == 0)
+          active = master.copy();
+      end
+      set_auto_ack(1'b0);
+
+      // EXCL in the master copy survives a core reset and clears with presetn
+      if (kind == 0) begin
+        expect_register(rule_offset(1, 4), 32'hF, $sformatf("RULE_CFG[1] after the %s", what));
+        check_rule_registers($sformatf("rule registers after the %s", what));
+      end else begin
+        check_rules_cleared($sformatf("rules after the %s", what));
+        check_rule_registers($sformatf("rule registers after the %s", what));
+      end
+
+      // Rule 1 still vetoes after a core reset, and nothing records after presetn
+      access_traffic($sformatf("traffic after the %s", what), 12);
+    endtask
+
+    // Applies a reset and reads RULE_CFG[1] in the first pclk cycle after it ends. A COMMIT
+    // that presetn cut off is taken up in that cycle instead, and a core reset during a
+    // COMMIT is held until the write has ended.
+    task reset_with_access(int kind, bit during, ref bit written);
+      logic [31:0] value;
+      bit error;
+      int waits;
+
+      #(0.05 + real'(random_range(800)) / 1000.0);
+      if (kind != 1)
+        set_rst_adp_n(1'b0);
+      if (kind != 0)
+        set_presetn(1'b0);
+      if (kind == 0) begin
+        cycles(16 + random_range(8));
+        while (during && !written)
+          @(posedge clk_adp);
+        flush_traffic();
+        release_core(0);
+      end else begin
+        fork
+          if (kind == 2) begin
+            cycles(16);
+            flush_traffic();
+            release_core(0);
+          end
+          begin
+            #(40.0);
+            if (kind == 2)
+              wait_core_running();
+            @(posedge pclk);
+            #(1.0);
+            set_presetn(1'b1);
+          end
+        join
+        master.clear();
+        active = new();
+      end
+      if (during && kind != 0)
+        return;
+      if (kind == 0) begin
+        expect_register(rule_offset(1, 4), 32'hF, "RULE_CFG[1] in the first pclk cycle after a core reset");
+      end else begin
+        u_apb.read(rule_offset(1, 4), value, error, waits);
+        if (error || value !== 32'd0)
+          bench_fail($sformatf("RULE_CFG[1] reads %08h with PSLVERR %0d in the first pclk cycle after presetn, expected 0",
+                               value, error));
+      end
+    endtask
+
+    task test_exclude();
+      power_up(0);
+      $display("exclude: RULE_CFG and PARAM read-back");
+      exclude_readback();
+
+      $display("exclude: include and exclude rules on the same slots");
+      access_rules(1'b1);
+      commit();
+      access_traffic("include and exclude rules on the same slots", 24);
+
+      $display("exclude: exclude rules alone");
+      set_rule(0, 64'h6A << 56, 64'hFF << 56, 3'b111, 1'b1);
+      set_rule(2, 64'h6B << 56, 64'hFF << 56, 3'b011, 1'b1);
+      set_rule(5, (64'h6A << 56) | (64'h00 << 40), (64'hFF << 56) | (64'hFF << 40), 3'b111, 1'b1);
+      commit();
+      access_traffic("exclude rules alone", 16);
+
+      $display("exclude: MASK 0 with EXCL");
+      access_rules(1'b1);
+      set_rule(4, random_word(), '0, 3'b101, 1'b1);
+      commit();
+      access_traffic("exclude rule with MASK 0 on TX", 16);
+      set_rule(4, random_word(), '0, 3'b111, 1'b1);
+      commit();
+      access_traffic("exclude rule with MASK 0 on both directions", 12);
+      set_rule(4, random_word(), '0, 3'b101, 1'b1);
+      set_ctrl(2'b01);
+      commit();
+      access_traffic("exclude rule with MASK 0 on TX, TX recording off", 12);
+
+      $display("exclude: COMMITs between include and exclude in mid-traffic");
+      set_rule(1, 64'hC6 << 48, 64'hFF << 48, 3'b111);
+      for (int r = 3; r < rules; r++)
+        set_rule(r, random_word(), random_word(), 3'b000);
+      set_ctrl(2'b11);
+      switch_rules(1'b0);
+      commit();
+      for (int i = 0; i < 6; i++)
+        switch_commit(i);
+      drain();
+      check_counters("COMMITs between include and exclude");
+
+      $display("exclude: resets during and after a COMMIT that sets EXCL");
+      for (int kind = 0; kind < 3; kind++) begin
+        exclude_reset(kind, 1'b0, 0);
+        exclude_reset(kind, 1'b1, random_range(2));
+      end
+      drain();
+      check_counters("exclude");
+    endtask
+
   endclass
 
   // ------------------------------------------------------------------------------
@@ -2347,6 +2823,7 @@ module flit_tracer_tb;
       "all_hit":      runner.test_all_hit();
       "rx_replay":    runner.test_rx_replay();
       "tx_replay":    runner.test_tx_replay();
+      "replay":       runner.test_replay();
       "overflow":     runner.test_overflow();
       "apb_reset":    runner.test_apb_reset();
       "core_reset":   runner.test_core_reset();
@@ -2354,6 +2831,7 @@ module flit_tracer_tb;
       "both_resets":  runner.test_both_resets();
       "backpressure": runner.test_backpressure();
       "order":        runner.test_order();
+      "exclude":      runner.test_exclude();
       default:        bench_fail($sformatf("unknown test %s", test_name));
     endcase
     $display("BENCH PASS");
diff --git a/tb/trace_scoreboard.sv b/tb/trace_scoreboard.sv
index 18f4eb4..72c397b 100644
--- a/tb/trace_scoreboard.sv
+++ b/tb/trace_scoreboard.sv
@@ -67,6 +67,7 @@ module trace_scoreboard (
     int          version_low;
     logic [15:0] pending;
     logic [15:0] resolved;
+    logic [15:0] exclude_open;
     bit          lazy;
     int          id;
   } flit_t;
@@ -157,8 +158,8 @@ module trace_scoreboard (
 
   // Counters
   longint unsigned counter [COUNTER_COUNT];
-  longint unsigned rule_hits [MAX_RULES];
-  bit              rule_hits_exact;
+  longint          rule_hits_low [MAX_RULES];
+  longint          rule_hits_high [MAX_RULES];
   bit              div_sync_error;
 
   // Rule versions
@@ -228,6 +229,15 @@ module trace_scoreboard (
   int                  candidate_hold [CANDIDATES];
   longint              decision_residue;
 
+  // Delivered position, per direction, of the last slot that only the old rule set
+  // explains and of the first that only the new one explains
+  bit                  judge_exclusive;
+  int                  watch_old;
+  int                  watch_new;
+  longint              watch_position [2];
+  longint              watch_last_old [2];
+  longint              watch_first_new [2];
+
   // ------------------------------------------------------------------------------
   // Set-up
   // ------------------------------------------------------------------------------
@@ -271,6 +281,9 @@ module trace_scoreboard (
     decision_residue = 0;
     total_drops = 0;
     total_markers = 0;
+    judge_exclusive = 1'b0;
+    watch_old = -1;
+    watch_new = -1;
     for (int i = 0; i < 4; i++) begin
       rx_in_history[i] = '0;
       tx_in_history[i] = '0;
@@ -292,6 +305,36 @@ module trace_scoreboard (
     rule_count = count;
   endfunction
 
+  // ------------------------------------------------------------------------------
+  // Next test of a combined run
+  // ------------------------------------------------------------------------------
+
+  // Run-wide checks and totals go back to their values at time zero. Only a drained
+  // block in power-on reset may restart, so that no check of the test before is lost.
+  function automatic void restart();
+    if (!power_on)
+      bench_fail($sformatf("scoreboard restarted in cycle %0d outside power-on reset", now));
+    if (expected[RX].size() != 0 || expected[TX].size() != 0 || markers_seen != 0 || drop_intervals.size() != 0)
+      bench_fail($sformatf("scoreboard restarted in cycle %0d with records or drops still to be judged", now));
+    stop_strict();
+    strict_lost = 1'b0;
+    strict_lost_reason = "";
+    hysteresis_check = 1'b0;
+    judge_exclusive = 1'b0;
+    watch_old = -1;
+    watch_new = -1;
+    transfers = 0;
+    clk_q_cycles = 0;
+    records_out = 0;
+    total_drops = 0;
+    total_markers = 0;
+    for (int c = 0; c < CANDIDATES; c++) begin
+      candidate_alive[c] = 1'b0;
+      marker_offset_known[c] = 1'b0;
+    end
+    clear_output_accounting();
+  endfunction
+
   // ------------------------------------------------------------------------------
   // Core state cleared by a core reset
   // ------------------------------------------------------------------------------
@@ -320,9 +363,10 @@ module trace_scoreboard (
     pause_quiet = -1;
     for (int i = 0; i < COUNTER_COUNT; i++)
       counter[i] = 0;
-    for (int r = 0; r < MAX_RULES; r++)
-      rule_hits[r] = 0;
-    rule_hits_exact = 1'b1;
+    for (int r = 0; r < MAX_RULES; r++) begin
+      rule_hits_low[r] = 0;
+      rule_hits_high[r] = 0;
+    end
     div_sync_error = 1'b0;
     retry_edge = -1;
     rx_in_step = 1'b0;
@@ -392,12 +436,11 @@ module trace_scoreboard (
     return counter[index] & 64'hFFFF_FFFF;
   endfunction
 
-  function automatic longint unsigned expected_rule_hits(int rule);
-    return rule_hits[rule] & 64'hFFFF_FFFF;
-  endfunction
-
-  function automatic bit rule_hits_known();
-    return rule_hits_exact;
+  // Around a rule change a slot's version may stay open, so RULE_HITS is known only
+  // within bounds. Both bounds are 32-bit register values.
+  function automatic void rule_hits_bounds(int rule, output longint low, output longint high);
+    low = rule_hits_low[rule] & 64'hFFFF_FFFF;
+    high = low + (rule_hits_high[rule] - rule_hits_low[rule]);
   endfunction
 
   function automatic bit mirror_read_done();
@@ -436,6 +479,31 @@ module trace_scoreboard (
     return records_out;
   endfunction
 
+  // Set while the FIFO cannot drop, so that a slot with no record must be no candidate
+  function automatic void set_judge_exclusive(bit enable);
+    judge_exclusive = enable;
+  endfunction
+
+  // Called before the COMMIT, whose version is the next one
+  function automatic void watch_start();
+    watch_old = versions.size() - 1;
+    watch_new = watch_old + 1;
+    for (int d = 0; d < 2; d++) begin
+      watch_position[d] = 0;
+      watch_last_old[d] = -1;
+      watch_first_new[d] = -1;
+    end
+  endfunction
+
+  function automatic void watch_result(int dir, output longint last_old, output longint first_new);
+    last_old = watch_last_old[dir];
+    first_new = watch_first_new[dir];
+  endfunction
+
+  function automatic void watch_end();
+    watch_old = -1;
+  endfunction
+
   // The strict check stays on through a window unless the mirrors sit at the pause threshold
   function automatic bit strict_held(output string reason);
     reason = strict_lost_reason;
@@ -475,14 +543,20 @@ module trace_scoreboard (
     return v;
   endfunction
 
+  // Slots that may still be judged are reopened, and their exclude counts with them
   function automatic void make_lazy(int dir, int index);
     int highest = -1;
     for (int s = 0; s < 16; s++)
       if (expected[dir][index].resolved[s])
         highest = s;
     expected[dir][index].lazy = 1'b1;
-    for (int s = highest + 1; s < 16; s++)
+    for (int s = highest + 1; s < 16; s++) begin
       expected[dir][index].pending[s] = 1'b1;
+      if (!expected[dir][index].exclude_open[s]) begin
+        count_rule_hits(slot_excluded(expected[dir][index].id, dir, s, expected[dir][index].version_low), -1);
+        expected[dir][index].exclude_open[s] = 1'b1;
+      end
+    end
   endfunction
 
   function automatic logic [63:0] slot_header(int id, int slot);
@@ -493,6 +567,10 @@ module trace_scoreboard (
     return versions[version].hits(slot_header(id, slot), dir, rule_count);
   endfunction
 
+  function automatic logic [MAX_RULES-1:0] slot_excluded(int id, int dir, int slot, int version);
+    return versions[version].excluded(slot_header(id, slot), dir, rule_count);
+  endfunction
+
   // ------------------------------------------------------------------------------
   // Core reset and divider sync
   // ------------------------------------------------------------------------------
@@ -743,9 +821,13 @@ module trace_scoreboard (
     flit_data[flit.id] = entry_data[dir][e];
     flit.lazy = (versions.size() - 1 != version);
     flit.pending = '0;
-    for (int s = 0; s < 16; s++)
+    flit.exclude_open = flit.lazy ? 16'hFFFF : 16'h0000;
+    for (int s = 0; s < 16; s++) begin
       if (flit.lazy || slot_hits(flit.id, dir, s, version) != '0)
         flit.pending[s] = 1'b1;
+      if (!flit.lazy)
+        count_rule_hits(slot_excluded(flit.id, dir, s, version));
+    end
     expected[dir].push_back(flit);
     widen_for_pauses(dir, e, hit_slots(flit.id, dir, version));
     retire_flits(dir);
@@ -1222,28 +1304,86 @@ module trace_scoreboard (
     return -1;
   endfunction
 
-  function automatic void count_rule_hits(logic [MAX_RULES-1:0] vector);
+  function automatic void count_rule_hits(logic [MAX_RULES-1:0] vector, int step = 1);
     for (int r = 0; r < MAX_RULES; r++)
-      if (vector[r])
-        rule_hits[r]++;
+      if (vector[r]) begin
+        rule_hits_low[r] += step;
+        rule_hits_high[r] += step;
+      end
+  endfunction
+
+  // Counts over the versions that may have judged a slot, as include hits of a lost
+  // candidate or as exclude matches of a slot that was no candidate
+  function automatic void count_rule_range(int dir, int index, int slot, bit candidate);
+    flit_t flit = expected[dir][index];
+    int lowest = flit.version_low;
+    int highest = flit.version_low;
+    logic [MAX_RULES-1:0] always_set = '1;
+    logic [MAX_RULES-1:0] ever_set = '0;
+    bit any = 1'b0;
+    if (flit.lazy) begin
+      lowest = (flit.version_low > last_version[dir]) ? flit.version_low : last_version[dir];
+      highest = latest_started_version();
+    end
+    for (int v = lowest; v <= highest; v++) begin
+      logic [MAX_RULES-1:0] vector = slot_hits(flit.id, dir, slot, v);
+      if ((vector != '0) != candidate)
+        continue;
+      if (!candidate)
+        vector = slot_excluded(flit.id, dir, slot, v);
+      always_set &= vector;
+      ever_set |= vector;
+      any = 1'b1;
+    end
+    if (!any)
+      return;
+    for (int r = 0; r < MAX_RULES; r++) begin
+      if (always_set[r])
+        rule_hits_low[r]++;
+      if (ever_set[r])
+        rule_hits_high[r]++;
+    end
+  endfunction
+
+  // Delivered order of the slots that a COMMIT may have met
+  function automatic void watch_slot(int dir, int index, int slot, logic [MAX_RULES-1:0] vector);
+    int id = expected[dir][index].id;
+    bit old_fits;
+    bit new_fits;
+    if (watch_old < 0 || !expected[dir][index].lazy)
+      return;
+    watch_position[dir]++;
+    if (watch_new >= versions.size())
+      return;
+    old_fits = (slot_hits(id, dir, slot, watch_old) == vector);
+    new_fits = (slot_hits(id, dir, slot, watch_new) == vector);
+    if (old_fits && !new_fits)
+      watch_last_old[dir] = watch_position[dir];
+    if (new_fits && !old_fits && watch_first_new[dir] < 0)
+      watch_first_new[dir] = watch_position[dir];
   endfunction
 
   // A slot passed over in the output is a dropped hit or, around a rule change, no hit at all
   function automatic void skip_slot(int dir, int index, int slot, int upper_marker);
     flit_t flit = expected[dir][index];
     int version = slot_version(dir, index, slot, '0);
-    int lowest = (flit.version_low > last_version[dir]) ? flit.version_low : last_version[dir];
     drop_interval_t interval;
     expected[dir][index].pending[slot] = 1'b0;
     expected[dir][index].resolved[slot] = 1'b1;
+    watch_slot(dir, index, slot, '0);
     if (version >= 0) begin
+      if (expected[dir][index].exclude_open[slot])
+        count_rule_range(dir, index, slot, 1'b0);
+      expected[dir][index].exclude_open[slot] = 1'b0;
       if (version > last_version[dir])
         last_version[dir] = version;
       return;
     end
-    if (flit.lazy && slot_hits(flit.id, dir, slot, lowest) != slot_hits(flit.id, dir, slot, latest_started_version()))
-      rule_hits_exact = 1'b0;
-    count_rule_hits(slot_hits(flit.id, dir, slot, flit.lazy ? lowest : flit.version_low));
+    expected[dir][index].exclude_open[slot] = 1'b0;
+    if (judge_exclusive)
+      bench_fail($sformatf("%s flit seq %02h ts %0d slot %0d has no record, although every rule set it may have met makes it a candidate",
+                           dir == RX ? "RX" : "TX", flit.seq, flit.timestamp, slot));
+    count_rule_range(dir, index, slot, 1'b1);
     interval.lower = last_record_marker[dir];
     interval.upper = upper_marker;
     drop_intervals.push_back(interval);
@@ -1320,8 +1460,10 @@ module trace_scoreboard (
     if (version > last_version[dir])
       last_version[dir] = version;
     count_rule_hits(vector);
+    watch_slot(dir, found, slot, vector);
     expected[dir][found].pending[slot] = 1'b0;
     expected[dir][found].resolved[slot] = 1'b1;
+    expected[dir][found].exclude_open[slot] = 1'b0;
     last_record_marker[dir] = markers_seen;
     if (stamp > latest_record_time)
       latest_record_time = stamp;
diff --git a/tb/tracer_bench_pkg.sv b/tb/tracer_bench_pkg.sv
index 65a4701..2ab827c 100644
--- a/tb/tracer_bench_pkg.sv
+++ b/tb/tracer_bench_pkg.sv
@@ -23,6 +23,8 @@ package tracer_bench_pkg;
 
   localparam logic [31:0] ID_VALUE          = 32'h4B465452;
   localparam int          MAX_RULES         = 10;
+  localparam int          PARAM_EXCLUDE     = 8;
+  localparam int          RULE_CFG_EXCL     = 3;
 
   // Counter order follows the register map from 040h
   localparam int RX_CAPTURED   = 0;
@@ -89,6 +91,7 @@ package tracer_bench_pkg;
     logic [63:0] match [MAX_RULES];
     logic [63:0] mask  [MAX_RULES];
     logic [2:0]  config_bits [MAX_RULES];
+    logic        exclude [MAX_RULES];
     logic [1:0]  record_enable;
 
     function new();
@@ -100,6 +103,7 @@ package tracer_bench_pkg;
         match[r] = '0;
         mask[r] = '0;
         config_bits[r] = '0;
+        exclude[r] = 1'b0;
       end
       record_enable = '0;
     endfunction
@@ -110,12 +114,14 @@ package tracer_bench_pkg;
         other.match[r] = match[r];
         other.mask[r] = mask[r];
         other.config_bits[r] = config_bits[r];
+        other.exclude[r] = exclude[r];
       end
       other.record_enable = record_enable;
       return other;
     endfunction
 
-    function logic [MAX_RULES-1:0] hits(logic [63:0] header, int direction, int rule_count);
+    // Rules whose compare succeeds, include and exclude alike
+    function logic [MAX_RULES-1:0] matching(logic [63:0] header, int direction, int rule_count);
       logic [MAX_RULES-1:0] vector = '0;
       for (int r = 0; r < rule_count; r++) begin
         if (config_bits[r][0] && config_bits[r][1 + direction] && record_enable[direction]
@@ -124,6 +130,26 @@ package tracer_bench_pkg;
       end
       return vector;
     endfunction
+
+    function logic [MAX_RULES-1:0] exclude_vector();
+      logic [MAX_RULES-1:0] vector = '0;
+      for (int r = 0; r < MAX_RULES; r++)
+        vector[r] = exclude[r];
+      return vector;
+    endfunction
+
+    // Exclude rules that veto the slot
+    function logic [MAX_RULES-1:0] excluded(logic [63:0] header, int direction, int rule_count);
+      return matching(header, direction, rule_count) & exclude_vector();
+    endfunction
+
+    // Hit vector of a candidate, holding include rules only, and 0 for a slot that is no candidate
+    function logic [MAX_RULES-1:0] hits(logic [63:0] header, int direction, int rule_count);
+      logic [MAX_RULES-1:0] matched = matching(header, direction, rule_count);
+      if ((matched & exclude_vector()) != '0)
+        return '0;
+      return matched & ~exclude_vector();
+    endfunction
   endclass
 
   // ------------------------------------------------------------------------------
