diff --git a/tb/apb_master.sv b/tb/apb_master.sv
index 569d8d4..2a2838c 100644
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -59,12 +59,11 @@ module apb_master #(
     pwdata = pwdata_level;
   end
 
-  // The setup cycle starts at the next pclk edge
-  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
-                        output logic [31:0] read_data, output bit error, output int waits);
-    @(posedge pclk);
-    busy = 1;
-    start_time = $realtime;
+  // One transfer, from its setup phase in the cycle after the current pclk edge
+  // to its completing edge. The bus stays selected, so another transfer can follow
+  // with no idle cycle.
+  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                          output logic [31:0] read_data, output bit error, output int waits);
     #(DRIVE_DELAY);
     psel_level = 1'b1;
     penable_level = 1'b0;
@@ -86,12 +85,19 @@ module apb_master #(
           bench_fail($sformatf("apb_pslverr unknown at completion of access to %03h", address));
         break;
       end
+      // Release 1.3 holds apb_pslverr low in every wait state, as the APB
+      // protocol recommends for a cycle in which the master does not sample it
+      if (pslverr !== 1'b0)
+        bench_fail($sformatf("apb_pslverr not low in wait state %0d of the access to %03h", waits + 1, address));
       waits++;
       if (waits > WAIT_LIMIT)
         bench_fail($sformatf("APB access to %03h not completed after %0d wait states", address, waits));
       @(posedge pclk);
     end
     @(posedge pclk);
+  endtask
+
+  task automatic release_bus();
     end_time = $realtime;
     busy = 0;
     #(DRIVE_DELAY);
@@ -102,6 +108,30 @@ module apb_master #(
     -> bus_update;
   endtask
 
+  // The setup cycle starts at the next pclk edge
+  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                        output logic [31:0] read_data, output bit error, output int waits);
+    @(posedge pclk);
+    busy = 1;
+    start_time = $realtime;
+    transfer(write, address, write_data, read_data, error, waits);
+    release_bus();
+  endtask
+
+  // Two transfers, the second setup phase straight after the first completing edge
+  task automatic back_to_back(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_value,
+                              output logic [31:0] first_read, output bit first_error,
+                              input bit second_write, input logic [11:0] second_address, input logic [31:0] second_value,
+                              output logic [31:0] second_read, output bit second_error);
+    int waits;
+    @(posedge pclk);
+    busy = 1;
+    start_time = $realtime;
+    transfer(first_write, first_address, first_value, first_read, first_error, waits);
+    transfer(second_write, second_address, second_value, second_read, second_error, waits);
+    release_bus();
+  endtask
+
   task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error, output int waits);
     logic [31:0] ignored;
     access(1'b1, address, value, ignored, error, waits);
diff --git a/tb/flit_tracer_tb.sv b/tb/flit_tracer_tb.sv
index 07d4e82..5d15e4d 100644
--- a/tb/flit_tracer_tb.sv
+++ b/tb/flit_tracer_tb.sv
@@ -708,10 +708,12 @@ module flit_tracer_tb;
       cycles(4);
       release_core(delay);
       read_register(REG_PARAM, value);
-      if (value[7:0] < 6 || value[7:0] > 10 || value[31:9] != '0)
+      if (value[7:0] < 6 || value[7:0] > 10 || value[31:10] != '0)
         bench_fail($sformatf("PARAM reads %08h, RULES outside 6 to 10", value));
       if (!value[PARAM_EXCLUDE])
         bench_fail($sformatf("PARAM reads %08h, without the exclude-rule bit %0d", value, PARAM_EXCLUDE));
+      if (!value[PARAM_ACCESS_ERR])
+        bench_fail($sformatf("PARAM reads %08h, without the access error bit %0d", value, PARAM_ACCESS_ERR));
       rules = int'(value[7:0]);
       u_sb.set_rule_count(rules);
     endtask
@@ -1860,6 +1862,52 @@ module flit_tracer_tb;
       expect_register(REG_CTRL, {30'd0, master.record_enable}, where);
     endtask
 
+    // A read of STATUS returns ACCESS_ERR and clears it
+    task expect_access_error(bit expected, string what);
+      logic [31:0] value;
+      read_register(REG_STATUS, value);
+      if (value[STATUS_ACCESS_ERR] !== expected)
+        bench_fail($sformatf("%s: STATUS reads %08h, ACCESS_ERR expected %0d", what, value, expected));
+    endtask
+
+    // An error access and a STATUS read in its next cycle
+    task status_straight_after(bit write, logic [11:0] address, bit core_in_reset, string what);
+      bit error;
+      bit status_error;
+      logic [31:0] ignored;
+      logic [31:0] value;
+      u_apb.back_to_back(write, address, random32(), ignored, error, 1'b0, REG_STATUS, random32(), value, status_error);
+      if (!error)
+        bench_fail($sformatf("%s of %03h ended with OKAY", what, address));
+      if (status_error || !value[STATUS_ACCESS_ERR] || value[STATUS_CORE_RESET] !== core_in_reset)
+        bench_fail($sformatf("STATUS read straight after a %s of %03h returned %08h, PSLVERR %0d",
+                             what, address, value, status_error));
+      expect_access_error(1'b0, $sformatf("second STATUS read after a %s", what));
+    endtask
+
+    // presetn falls in the setup phase, so the access waits and completes after the reset
+    task access_across_presetn(bit write, logic [11:0] address, output logic [31:0] value, output bit error);
+      int waits;
+      fork
+        if (write)
+          u_apb.write(address, random32(), error, waits);
+        else
+          u_apb.read(address, value, error, waits);
+        begin
+          @(posedge apb_psel);
+          #(1.0);
+          set_presetn(1'b0);
+          repeat (4) @(posedge pclk);
+          #(1.0);
+          set_presetn(1'b1);
+          master.clear();
+          active = new();
+        end
+      join
+      if (waits == 0)
+        bench_fail($sformatf("access to %03h was not held by presetn", address));
+    endtask
+
     task test_apb_reset();
       logic [31:0] value;
       logic [31:0] previous_value;
@@ -1867,17 +1915,19 @@ module flit_tracer_tb;
       int waits;
       logic [11:0] unmapped [$];
       logic [11:0] read_only [7] = '{REG_ID, REG_PARAM, REG_STATUS, 12'h040, 12'h084, REG_CORE_STATUS, REG_RULE_HITS};
+      logic [11:0] write_only [2] = '{REG_COMMIT, REG_SNAPSHOT};
+      bit second_error;
       rule_set zero;
 
       power_up(0);
 
       // Reset values
       expect_register(REG_ID, ID_VALUE, "ID");
-      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE), "PARAM");
+      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE) | (32'd1 << PARAM_ACCESS_ERR), "PARAM");
+      read_register(REG_PARAM, value);
+      $display("apb_reset: PARAM reads %08h at RULES %0d", value, rules);
       expect_register(REG_CTRL, 32'd0, "CTRL after reset");
       expect_register(REG_STATUS, 32'd0, "STATUS after reset");
-      expect_register(REG_COMMIT, 32'd0, "COMMIT read");
-      expect_register(REG_SNAPSHOT, 32'd0, "SNAPSHOT read");
       for (int i = 0; i < COUNTER_COUNT; i++)
         expect_register(counter_offset(i), 32'd0, "snapshot register after reset");
       for (int r = 0; r < rules; r++)
@@ -1900,14 +1950,29 @@ module flit_tracer_tb;
       master.record_enable = 2'(random32());
       write_register(REG_CTRL, {30'h3FFF_FFFF, master.record_enable});
       check_rule_registers("rule registers after writes");
+      expect_register(REG_STATUS, 32'd0, "STATUS after read-write accesses");
 
-      // Read-only writes are ignored with OKAY, write-only registers read 0
+      // Read-only writes end with PSLVERR and are ignored
       foreach (read_only[i]) begin
         logic [11:0] address = read_only[i];
         read_register(address, previous_value);
-        write_register(address, ~previous_value);
+        write_register(address, ~previous_value, 1'b1);
+        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after a write to read-only %03h", address));
         expect_register(address, previous_value, "read-only register after a write");
       end
+      check_rule_registers("rule registers after read-only writes");
+      expect_register(REG_STATUS, 32'd0, "STATUS after read-only accesses");
+      $display("apb_reset: ACCESS_ERR set by a read-only write at each of %0d offsets", $size(read_only));
+
+      // Write-only reads end with PSLVERR, read 0 and start no handshake
+      foreach (write_only[i]) begin
+        read_register(write_only[i], value, 1'b1);
+        if (value !== 32'd0)
+          bench_fail($sformatf("write-only offset %03h reads %08h, expected 0", write_only[i], value));
+        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after a read of write-only %03h", write_only[i]));
+      end
+      check_rule_registers("rule registers after write-only reads");
+      $display("apb_reset: ACCESS_ERR set by a write-only read of COMMIT and of SNAPSHOT");
 
       // Address bits 1:0 are ignored
       expect_register(12'h001, ID_VALUE, "ID at offset 001");
@@ -1928,9 +1993,61 @@ module flit_tracer_tb;
         read_register(unmapped[i], value, 1'b1);
         if (value !== 32'd0)
           bench_fail($sformatf("unmapped offset %03h reads %08h, expected 0", unmapped[i], value));
+        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after an unmapped read of %03h", unmapped[i]));
         write_register(unmapped[i], random32(), 1'b1);
+        expect_register(REG_STATUS, 32'h8, $sformatf("STATUS after an unmapped write to %03h", unmapped[i]));
       end
       check_rule_registers("rule registers after unmapped writes");
+      $display("apb_reset: ACCESS_ERR set by unmapped reads and writes at %0d offsets", unmapped.size());
+
+      // STATUS read in the cycle after an error access, and an error access in the cycle after a STATUS read
+      status_straight_after(1'b1, REG_PARAM, 1'b0, "read-only write");
+      status_straight_after(1'b0, REG_SNAPSHOT, 1'b0, "write-only read");
+      status_straight_after(1'b0, 12'h01C, 1'b0, "unmapped read");
+      status_straight_after(1'b1, REG_RULES + 12'(32 * rules), 1'b0, "unmapped write");
+      write_register(REG_ID, 32'd0, 1'b1);
+      u_apb.back_to_back(1'b0, REG_STATUS, random32(), value, error, 1'b1, REG_RULE_HITS, random32(), previous_value, second_error);
+      if (error || value !== 32'h8 || !second_error)
+        bench_fail($sformatf("STATUS read and RULE_HITS write back to back returned %08h, PSLVERR %0d and %0d",
+                             value, error, second_error));
+      expect_register(REG_STATUS, 32'h8, "STATUS after a STATUS read and a RULE_HITS write");
+      master.record_enable = 2'(random32());
+      u_apb.back_to_back(1'b1, REG_CTRL, {30'd0, master.record_enable}, previous_value, error,
+                         1'b0, REG_STATUS, random32(), value, second_error);
+      if (error || second_error || value !== 32'd0)
+        bench_fail($sformatf("CTRL write and STATUS read back to back returned %08h, PSLVERR %0d and %0d",
+                             value, error, second_error));
+      check_rule_registers("rule registers after back-to-back accesses");
+      $display("apb_reset: STATUS read straight after an error access returns ACCESS_ERR, the next one 0");
+
+      // SNAPSHOT during a core reset
+      core_reset_pulse(16);
+      cycles(200);
+      expect_register(REG_STATUS, 32'h1, "STATUS during a core reset");
+      status_straight_after(1'b1, REG_SNAPSHOT, 1'b1, "SNAPSHOT during a core reset");
+      snapshot(error);
+      if (!error)
+        bench_fail("SNAPSHOT during a core reset ended with OKAY");
+      expect_access_error(1'b1, "STATUS after a SNAPSHOT during a core reset");
+      release_core_in_phase();
+      repeat (4) @(posedge pclk);
+      expect_register(REG_STATUS, 32'd0, "STATUS after the core reset");
+      $display("apb_reset: ACCESS_ERR set by a SNAPSHOT during a core reset");
+
+      // presetn clears ACCESS_ERR, also when it cuts off an access
+      write_register(REG_CORE_STATUS, 32'd1, 1'b1);
+      presetn_pulse();
+      expect_register(REG_STATUS, 32'd0, "STATUS after presetn");
+      write_register(REG_ID, 32'd1, 1'b1);
+      access_across_presetn(1'b0, REG_STATUS, value, error);
+      if (error || value[STATUS_ACCESS_ERR])
+        bench_fail($sformatf("STATUS read across presetn returned %08h, PSLVERR %0d", value, error));
+      access_across_presetn(1'b1, REG_STATUS, value, error);
+      if (!error)
+        bench_fail("STATUS write across presetn ended with OKAY");
+      expect_access_error(1'b1, "STATUS after a STATUS write across presetn");
+      expect_register(REG_STATUS, 32'd0, "second STATUS read after a STATUS write across presetn");
+      $display("apb_reset: ACCESS_ERR cleared by presetn, also in mid-access");
 
       // presetn alone in mid-traffic after one rule load
       standard_rules();
@@ -2016,6 +2133,14 @@ module flit_tracer_tb;
 
       drain();
       set_auto_ack(1'b0);
+
+      // A SNAPSHOT read takes no snapshot, although the counters have moved since presetn
+      read_register(counter_offset(RX_CAPTURED), previous_value);
+      if (previous_value != 32'd0 || u_sb.expected_counter(RX_CAPTURED) == 0)
+        bench_fail($sformatf("RX_CAPTURED copy reads %0d after presetn, live count %0d", previous_value,
+                             u_sb.expected_counter(RX_CAPTURED)));
+      read_register(REG_SNAPSHOT, value, 1'b1);
+      expect_register(counter_offset(RX_CAPTURED), previous_value, "RX_CAPTURED copy after a SNAPSHOT read");
       check_counters("apb_reset");
     endtask
 
@@ -2052,12 +2177,14 @@ module flit_tracer_tb;
       realtime fall_time;
       realtime release_time;
       bit error;
+      bit access_error;
       int waits;
       logic [31:0] value;
 
       power_up(0);
       standard_rules();
       drain();
+      access_error = 1'b0;
 
       for (int episode = 0; episode < 12; episode++) begin
         set_auto_ack(1'b1);
@@ -2079,12 +2206,13 @@ module flit_tracer_tb;
         set_auto_ack(1'b0);
         if (episode == 10) begin
           cycles(200);
-          expect_register(REG_STATUS, 32'h1, "STATUS during core reset");
+          expect_register(REG_STATUS, {28'd0, access_error, 3'b001}, "STATUS during core reset");
           expect_register(REG_ID, ID_VALUE, "ID during core reset");
           commit();
           snapshot(error);
           if (!error)
             bench_fail("SNAPSHOT during core reset ended with OKAY");
+          access_error = 1'b1;
         end
         start_release(release_at);
 
@@ -2110,6 +2238,7 @@ module flit_tracer_tb;
         // SNAPSHOT starting k pclk cycles after the core left reset
         repeat (episode % 10) @(posedge pclk);
         snapshot(error);
+        access_error |= error;
         if (u_apb.start_time - release_time >= 30.0 && error)
           bench_fail($sformatf("SNAPSHOT starting %0.1f ns after the core left reset ended with PSLVERR",
                                u_apb.start_time - release_time));
@@ -2486,7 +2615,7 @@ module flit_tracer_tb;
 
     task exclude_readback();
       logic [31:0] value;
-      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE), "PARAM");
+      expect_register(REG_PARAM, 32'(rules) | (32'd1 << PARAM_EXCLUDE) | (32'd1 << PARAM_ACCESS_ERR), "PARAM");
       for (int r = 0; r < rules; r++)
         for (int field = 0; field < 16; field++) begin
           value = (random32() & 32'hFFFF_FFF0) | 32'(field ^ r);
diff --git a/tb/tracer_bench_pkg.sv b/tb/tracer_bench_pkg.sv
index 2ab827c..af73de3 100644
--- a/tb/tracer_bench_pkg.sv
+++ b/tb/tracer_bench_pkg.sv
@@ -24,6 +24,9 @@ package tracer_bench_pkg;
   localparam logic [31:0] ID_VALUE          = 32'h4B465452;
   localparam int          MAX_RULES         = 10;
   localparam int          PARAM_EXCLUDE     = 8;
+  localparam int          PARAM_ACCESS_ERR  = 9;
+  localparam int          STATUS_CORE_RESET = 0;
+  localparam int          STATUS_ACCESS_ERR = 3;
   localparam int          RULE_CFG_EXCL     = 3;
 
   // Counter order follows the register map from 040h
