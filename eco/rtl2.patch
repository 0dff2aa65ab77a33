diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 70493f6..33b9196 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -39,6 +39,8 @@ module apb_registers
   logic [31:0] read_value;
   logic        write_commit;
   logic        write_snapshot;
+  logic        write_only;
+  logic        read_only;
   logic        rule_area;
   logic [6:0]  rule_index;
   logic [4:0]  rule_field;
@@ -54,6 +56,7 @@ module apb_registers
   logic        commit_done;
   logic        snapshot_done;
   logic        core_reset_seen;
+  logic        access_err;
 
   // An access is taken up in its first cycle with no response pending. That is
   // the setup phase, or the access phase of a transfer that a presetn cut off.
@@ -124,9 +127,9 @@ module apb_registers
     end else begin
       case (address)
         APB_ID:           read_value = ID_VALUE;
-        APB_PARAM:        read_value = 32'(RULES) | (32'd1 << PARAM_EXCLUDE);
+        APB_PARAM:        read_value = 32'(RULES) | (32'd1 << PARAM_EXCLUDE) | (32'd1 << PARAM_ACCESS_ERR);
         APB_CTRL:         read_value = {30'd0, master_record_enable};
-        APB_STATUS:       read_value = {29'd0, snapshot_busy, commit_busy, core_reset_now};
+        APB_STATUS:       read_value = {28'd0, access_err, snapshot_busy, commit_busy, core_reset_now};
         APB_COMMIT:       read_value = 32'd0;
         APB_SNAPSHOT:     read_value = 32'd0;
         APB_REC_WRITTEN:  read_value = event_snapshot[COUNT_REC_WRITTEN];
@@ -141,6 +144,10 @@ module apb_registers
   assign write_commit   = start && apb_pwrite && (address == APB_COMMIT);
   assign write_snapshot = start && apb_pwrite && (address == APB_SNAPSHOT);
 
+  // Register classes for the error response
+  assign write_only = (address == APB_COMMIT) || (address == APB_SNAPSHOT);
+  assign read_only  = mapped && !rule_area && (address != APB_CTRL) && !write_only;
+
   // ------------------------------------------------------------------------------
   // Master copy
   // ------------------------------------------------------------------------------
@@ -243,7 +250,7 @@ module apb_registers
       apb_prdata  <= 32'd0;
     end else if (start) begin
       apb_pready  <= !(write_commit || write_snapshot);
-      apb_pslverr <= !mapped;
+      apb_pslverr <= !mapped || (apb_pwrite ? read_only : write_only);
       apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
     end else if (commit_done) begin
       apb_pready  <= 1'b1;
@@ -257,4 +264,16 @@ module apb_registers
     end
   end
 
+  // Set at the end of every error response. A STATUS read clears it and returns
+  // the value from before the clear, because apb_prdata is loaded at start.
+  always_ff @(posedge pclk) begin
+    if (reset) begin
+      access_err <= 1'b0;
+    end else if (apb_psel && apb_penable && apb_pready && apb_pslverr) begin
+      access_err <= 1'b1;
+    end else if (start && !apb_pwrite && (address == APB_STATUS)) begin
+      access_err <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/flit_tracer_pkg.sv b/rtl/flit_tracer_pkg.sv
index 9cc5a37..b7a40fa 100644
--- a/rtl/flit_tracer_pkg.sv
+++ b/rtl/flit_tracer_pkg.sv
@@ -92,12 +92,14 @@ package flit_tracer_pkg;
   localparam int STATUS_CORE_RESET      = 0;
   localparam int STATUS_COMMIT_BUSY     = 1;
   localparam int STATUS_SNAPSHOT_BUSY   = 2;
+  localparam int STATUS_ACCESS_ERR      = 3;
   localparam int CORE_STATUS_DIV_SYNC   = 0;
   localparam int RULE_CFG_EN            = 0;
   localparam int RULE_CFG_RX            = 1;
   localparam int RULE_CFG_TX            = 2;
   localparam int RULE_CFG_EXCL          = 3;
   localparam int PARAM_EXCLUDE          = 8;
+  localparam int PARAM_ACCESS_ERR       = 9;
 
   // ------------------------------------------------------------------------------
   // Counter indices in the snapshot order
