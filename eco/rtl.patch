diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 5763677..70493f6 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -25,6 +25,7 @@ module apb_registers
   output logic [RULES-1:0][63:0]         master_match,
   output logic [RULES-1:0][63:0]         master_mask,
   output logic [RULES-1:0][2:0]          master_config,
+  output logic [RULES-1:0]               master_exclude,
   output logic [1:0]                     master_record_enable,
   input  logic [COUNT_EVENTS-1:0][31:0]  event_snapshot,
   input  logic                           status_snapshot,
@@ -102,7 +103,7 @@ module apb_registers
           5'(APB_RULE_MATCH_HI): read_value = master_match[rule_index][63:32];
           5'(APB_RULE_MASK_LO):  read_value = master_mask[rule_index][31:0];
           5'(APB_RULE_MASK_HI):  read_value = master_mask[rule_index][63:32];
-          5'(APB_RULE_CFG):      read_value = {29'd0, master_config[rule_index]};
+          5'(APB_RULE_CFG):      read_value = {28'd0, master_exclude[rule_index], master_config[rule_index]};
           default:               mapped     = 1'b0;
         endcase
       end else begin
@@ -123,7 +124,7 @@ module apb_registers
     end else begin
       case (address)
         APB_ID:           read_value = ID_VALUE;
-        APB_PARAM:        read_value = 32'(RULES);
+        APB_PARAM:        read_value = 32'(RULES) | (32'd1 << PARAM_EXCLUDE);
         APB_CTRL:         read_value = {30'd0, master_record_enable};
         APB_STATUS:       read_value = {29'd0, snapshot_busy, commit_busy, core_reset_now};
         APB_COMMIT:       read_value = 32'd0;
@@ -150,6 +151,7 @@ module apb_registers
       master_match         <= '0;
       master_mask          <= '0;
       master_config        <= '0;
+      master_exclude       <= '0;
       master_record_enable <= 2'd0;
     end else if (start && apb_pwrite && mapped) begin
       if (address == APB_CTRL) begin
@@ -161,7 +163,10 @@ module apb_registers
           5'(APB_RULE_MATCH_HI): master_match[rule_index][63:32] <= apb_pwdata;
           5'(APB_RULE_MASK_LO):  master_mask[rule_index][31:0]   <= apb_pwdata;
           5'(APB_RULE_MASK_HI):  master_mask[rule_index][63:32]  <= apb_pwdata;
-          5'(APB_RULE_CFG):      master_config[rule_index]       <= apb_pwdata[2:0];
+          5'(APB_RULE_CFG): begin
+            master_config[rule_index]  <= apb_pwdata[2:0];
+            master_exclude[rule_index] <= apb_pwdata[RULE_CFG_EXCL];
+          end
           default:               ;
         endcase
       end
diff --git a/rtl/flit_tracer.sv b/rtl/flit_tracer.sv
index dbb05f3..0bd4f3b 100644
--- a/rtl/flit_tracer.sv
+++ b/rtl/flit_tracer.sv
@@ -261,13 +261,16 @@ module flit_tracer
   logic [RULES-1:0][63:0]       master_match;
   logic [RULES-1:0][63:0]       master_mask;
   logic [RULES-1:0][2:0]        master_config;
+  logic [RULES-1:0]             master_exclude;
   logic [1:0]                   master_record_enable;
   logic [RULES-1:0][63:0]       rule_match;
   logic [RULES-1:0][63:0]       rule_mask;
   logic [1:0][RULES-1:0]        rule_enable;
+  logic [RULES-1:0]             rule_exclude;
 
   logic [1:0][3:0][127:0]       slot_data;
   logic [1:0][3:0][RULES-1:0]   slot_hits;
+  logic [1:0][3:0][RULES-1:0]   slot_excluded;
   logic [1:0][1:0]              slot_quarter;
   logic [1:0][7:0]              slot_seq;
   logic [1:0][47:0]             slot_timestamp;
@@ -281,11 +284,13 @@ module flit_tracer
     .master_match         (master_match),
     .master_mask          (master_mask),
     .master_config        (master_config),
+    .master_exclude       (master_exclude),
     .master_record_enable (master_record_enable),
     .rule_match           (rule_match),
     .rule_mask            (rule_mask),
     .rx_enable            (rule_enable[0]),
-    .tx_enable            (rule_enable[1])
+    .tx_enable            (rule_enable[1]),
+    .rule_exclude         (rule_exclude)
   );
 
   for (genvar direction = 0; direction < 2; direction++) begin : gen_direction
@@ -319,8 +324,10 @@ module flit_tracer
       .rule_match     (rule_match),
       .rule_mask      (rule_mask),
       .rule_enable    (rule_enable[direction]),
+      .rule_exclude   (rule_exclude),
       .slot_data      (slot_data[direction]),
       .slot_hits      (slot_hits[direction]),
+      .slot_excluded  (slot_excluded[direction]),
       .slot_quarter   (slot_quarter[direction]),
       .slot_seq       (slot_seq[direction]),
       .slot_timestamp (slot_timestamp[direction])
@@ -352,6 +359,7 @@ module flit_tracer
     .phase          (phase),
     .slot_data      (slot_data),
     .slot_hits      (slot_hits),
+    .slot_excluded  (slot_excluded),
     .slot_quarter   (slot_quarter),
     .slot_seq       (slot_seq),
     .slot_timestamp (slot_timestamp),
@@ -457,6 +465,7 @@ module flit_tracer
     .master_match         (master_match),
     .master_mask          (master_mask),
     .master_config        (master_config),
+    .master_exclude       (master_exclude),
     .master_record_enable (master_record_enable),
     .event_snapshot       (event_snapshot),
     .status_snapshot      (status_snapshot),
diff --git a/rtl/flit_tracer_pkg.sv b/rtl/flit_tracer_pkg.sv
index 638dda1..9cc5a37 100644
--- a/rtl/flit_tracer_pkg.sv
+++ b/rtl/flit_tracer_pkg.sv
@@ -96,6 +96,8 @@ package flit_tracer_pkg;
   localparam int RULE_CFG_EN            = 0;
   localparam int RULE_CFG_RX            = 1;
   localparam int RULE_CFG_TX            = 2;
+  localparam int RULE_CFG_EXCL          = 3;
+  localparam int PARAM_EXCLUDE          = 8;
 
   // ------------------------------------------------------------------------------
   // Counter indices in the snapshot order
diff --git a/rtl/record_merge.sv b/rtl/record_merge.sv
index cc9e61f..91f6a68 100644
--- a/rtl/record_merge.sv
+++ b/rtl/record_merge.sv
@@ -17,6 +17,7 @@ module record_merge
   input  logic [1:0]                           phase,
   input  logic [1:0][3:0][127:0]               slot_data,
   input  logic [1:0][3:0][RULES-1:0]           slot_hits,
+  input  logic [1:0][3:0][RULES-1:0]           slot_excluded,
   input  logic [1:0][1:0]                      slot_quarter,
   input  logic [1:0][7:0]                      slot_seq,
   input  logic [1:0][47:0]                     slot_timestamp,
@@ -311,7 +312,7 @@ module record_merge
       rule_hit_count[r] = 4'd0;
       for (int direction = 0; direction < 2; direction++) begin
         for (int lane = 0; lane < 4; lane++) begin
-          rule_hit_count[r] = rule_hit_count[r] + {3'd0, slot_hits[direction][lane][r]};
+          rule_hit_count[r] = rule_hit_count[r] + {3'd0, slot_hits[direction][lane][r] || slot_excluded[direction][lane][r]};
         end
       end
     end
diff --git a/rtl/rule_table.sv b/rtl/rule_table.sv
index de7c4ab..a56a813 100644
--- a/rtl/rule_table.sv
+++ b/rtl/rule_table.sv
@@ -13,11 +13,13 @@ module rule_table #(
   input  logic [RULES-1:0][63:0] master_match,
   input  logic [RULES-1:0][63:0] master_mask,
   input  logic [RULES-1:0][2:0]  master_config,
+  input  logic [RULES-1:0]       master_exclude,
   input  logic [1:0]             master_record_enable,
   output logic [RULES-1:0][63:0] rule_match,
   output logic [RULES-1:0][63:0] rule_mask,
   output logic [RULES-1:0]       rx_enable,
-  output logic [RULES-1:0]       tx_enable
+  output logic [RULES-1:0]       tx_enable,
+  output logic [RULES-1:0]       rule_exclude
 );
 
   import flit_tracer_pkg::*;
@@ -61,13 +63,15 @@ module rule_table #(
 
   always_ff @(posedge table_clock) begin
     if (reset) begin
-      rule_match <= '0;
-      rule_mask  <= '0;
-      rx_enable  <= '0;
-      tx_enable  <= '0;
+      rule_match   <= '0;
+      rule_mask    <= '0;
+      rx_enable    <= '0;
+      tx_enable    <= '0;
+      rule_exclude <= '0;
     end else begin
-      rule_match <= master_match;
-      rule_mask  <= master_mask;
+      rule_match   <= master_match;
+      rule_mask    <= master_mask;
+      rule_exclude <= master_exclude;
       for (int r = 0; r < RULES; r++) begin
         rx_enable[r] <= master_config[r][RULE_CFG_EN] && master_config[r][RULE_CFG_RX] && master_record_enable[CTRL_REC_EN_RX];
         tx_enable[r] <= master_config[r][RULE_CFG_EN] && master_config[r][RULE_CFG_TX] && master_record_enable[CTRL_REC_EN_TX];
diff --git a/rtl/slot_filter.sv b/rtl/slot_filter.sv
index 9e3a109..24738d4 100644
--- a/rtl/slot_filter.sv
+++ b/rtl/slot_filter.sv
@@ -17,8 +17,10 @@ module slot_filter #(
   input  logic [RULES-1:0][63:0]      rule_match,
   input  logic [RULES-1:0][63:0]      rule_mask,
   input  logic [RULES-1:0]            rule_enable,
+  input  logic [RULES-1:0]            rule_exclude,
   output logic [3:0][127:0]           slot_data,
   output logic [3:0][RULES-1:0]       slot_hits,
+  output logic [3:0][RULES-1:0]       slot_excluded,
   output logic [1:0]                  slot_quarter,
   output logic [7:0]                  slot_seq,
   output logic [47:0]                 slot_timestamp
@@ -30,13 +32,15 @@ module slot_filter #(
   logic [1:0]            held_quarter;
   logic [7:0]            held_seq;
   logic [47:0]           held_timestamp;
+  logic [3:0][RULES-1:0] matched;
   logic [3:0][RULES-1:0] hits;
+  logic [3:0][RULES-1:0] excluded;
 
   // Runs while a pair is on its way through, and once more to clear the hits.
   // Both stages stand still during a read-out pause.
   clock_gate filter_gate (
     .clock       (clk),
-    .enable      (reset || (!hold && (pair_valid || held_valid || (|slot_hits)))),
+    .enable      (reset || (!hold && (pair_valid || held_valid || (|slot_hits) || (|slot_excluded)))),
     .test_enable (scan_en),
     .gated_clock (filter_clock)
   );
@@ -60,13 +64,15 @@ module slot_filter #(
   end
 
   // ------------------------------------------------------------------------------
-  // Masked compare
+  // Masked compare and exclude veto
   // ------------------------------------------------------------------------------
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       for (int r = 0; r < RULES; r++) begin
-        hits[lane][r] = held_valid && rule_enable[r] && (((held_data[lane][63:0] ^ rule_match[r]) & rule_mask[r]) == 64'd0);
+        matched[lane][r] = held_valid && rule_enable[r] && (((held_data[lane][63:0] ^ rule_match[r]) & rule_mask[r]) == 64'd0);
       end
+      excluded[lane] = matched[lane] & rule_exclude;
+      hits[lane]     = (|excluded[lane]) ? '0 : (matched[lane] & ~rule_exclude);
     end
   end
 
@@ -75,9 +81,11 @@ module slot_filter #(
   // ------------------------------------------------------------------------------
   always_ff @(posedge filter_clock) begin
     if (reset) begin
-      slot_hits <= '0;
+      slot_hits     <= '0;
+      slot_excluded <= '0;
     end else begin
-      slot_hits <= hits;
+      slot_hits     <= hits;
+      slot_excluded <= excluded;
     end
   end
 
