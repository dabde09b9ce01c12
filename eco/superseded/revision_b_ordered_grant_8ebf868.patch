# ============================================================================
# revision_b_ordered_grant_8ebf868.patch  Change B at commit 8ebf868
# ============================================================================
# Superseded. This is change B as it was built at commit 8ebf868, with
# the ordered grant started by a pointer reset at any refresh. It is kept
# for the runs of that commit (top-revb-6) and is outside the build and
# CI. It also applies to later trees, where it is the bad case of the
# revision B bench (LRE State Engine: Revision B RTL, section 5).

--- a/rtl/lre_top_registers.sv
+++ b/rtl/lre_top_registers.sv
@@ -23,6 +23,7 @@
   input  logic                status_busy,
   input  logic                status_core_ready,
   output logic                ctrl_enable,
+  output logic                ctrl_ordered,
   output logic [HEADS*16-1:0] shift_value,
   output logic                command_write,
   output logic [4:0]          command_value
@@ -100,9 +101,11 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      ctrl_enable <= 1'b0;
+      ctrl_enable  <= 1'b0;
+      ctrl_ordered <= 1'b0;
     end else if (ctrl_write) begin
-      ctrl_enable <= hwdata[0];
+      ctrl_enable  <= hwdata[0];
+      ctrl_ordered <= hwdata[1];
     end
   end
 
@@ -147,12 +150,12 @@
 
   // Read data shows each register as it is after the current edge, so that
   // a read right after a write returns the written value.
-  logic                   ctrl_next;
+  logic [1:0]             ctrl_next;
   logic [4:0]             command_next;
   logic [HEADS-1:0][15:0] shift_next;
   logic [31:0]            read_value;
 
-  assign ctrl_next    = ctrl_write ? hwdata[0] : ctrl_enable;
+  assign ctrl_next    = ctrl_write ? hwdata[1:0] : {ctrl_ordered, ctrl_enable};
   assign command_next = command_write ? command_value : command;
 
   for (genvar h = 0; h < HEADS; h++) begin : g_shift_next
@@ -163,7 +166,7 @@
     read_value = '0;
     case (index)
       INDEX_ID     : read_value = ID_VALUE;
-      INDEX_CTRL   : read_value[0] = ctrl_next;
+      INDEX_CTRL   : read_value[1:0] = ctrl_next;
       INDEX_STATUS : read_value[1:0] = {status_core_ready, busy_next};
       INDEX_CMD    : read_value[4:0] = command_next;
       default      : begin
--- a/rtl/lre_top_crossing.sv
+++ b/rtl/lre_top_crossing.sv
@@ -10,6 +10,7 @@
   input  logic                  hclk,
   input  logic                  hresetn,
   input  logic                  ctrl_enable,
+  input  logic                  ctrl_ordered,
   input  logic [HEADS*16-1:0]   shift_value,
   input  logic                  command_write,
   input  logic [4:0]            command_value,
@@ -21,6 +22,7 @@
   input  logic                  core_rst_n,
   output logic                  copies_valid,
   output logic                  enable_copy,
+  output logic                  ordered_copy,
   output logic [HEADS*16-1:0]   shift_copy,
   output logic                  command_start,
   output logic [4:0]            command_copy,
@@ -102,6 +104,16 @@
     hold_shift  <= shift_value;
   end
 
+  // The ordered grant bit is built from a spare flop on an ungated hclk
+  // leaf, so it takes hold_load as an enable in place of hold_clk.
+  logic hold_ordered;
+
+  always_ff @(posedge hclk) begin
+    if (hold_load) begin
+      hold_ordered <= ctrl_ordered;
+    end
+  end
+
   // ==========================================================================
   // Register mirror, core side
   // ==========================================================================
@@ -161,6 +173,14 @@
     end
   end
 
+  // No reset, as on the spare flop: no output can wait before the refresh
+  // that follows a core reset.
+  always_ff @(posedge clk) begin
+    if (refresh_capture) begin
+      ordered_copy <= hold_ordered;
+    end
+  end
+
   lre_clock_gate u_copy_gate (
     .clk       (clk),
     .enable    (refresh_capture),
--- a/rtl/lre_top_collector.sv
+++ b/rtl/lre_top_collector.sv
@@ -20,6 +20,7 @@
   output logic [BEAT_BITS-1:0]             out_data,
 
   input  logic                             copies_valid,
+  input  logic                             ordered_grant,
   output logic                             state_store_valid,
   input  logic                             state_store_ready,
   output logic [BEAT_BITS-1:0]             state_store_data
@@ -96,6 +97,9 @@
   logic                   burst_open;
   logic [1:0]             settle;
   logic                   grant_idle;
+  logic                   out_waiting;
+  logic                   ordered_active;
+  logic                   ordered_start;
   logic                   grant_out;
   logic                   grant_store;
 
@@ -121,10 +125,20 @@
     end
   end
 
-  assign out_pick    = out_start + out_offset;
+  // The ordered grant starts one cycle after the core's copy of ORDERED
+  // rises, the cycle in which the pointer is back at u_head0. Like that
+  // copy, the flop has no reset.
+  always_ff @(posedge clk) begin
+    ordered_active <= ordered_grant;
+  end
+
+  assign ordered_start = ordered_grant && !ordered_active;
+
+  assign out_pick    = out_start + (ordered_active ? 3'd0 : out_offset);
   assign store_pick  = store_pointer + store_offset;
   assign grant_idle  = !burst_open && (settle == 2'd0);
-  assign grant_out   = grant_idle && (|out_requests) && out_room;
+  assign out_waiting = ordered_active ? out_rotated[0] : (|out_requests);
+  assign grant_out   = grant_idle && out_waiting && out_room;
   assign grant_store = grant_idle && !grant_out && (|store_requests) && store_room;
 
   // ==========================================================================
@@ -151,7 +165,9 @@
       store_pointer <= '0;
     end else begin
       tx_grant <= grant_next;
-      if (grant_out) begin
+      if (ordered_start) begin
+        out_pointer <= '0;
+      end else if (grant_out) begin
         out_pointer <= out_pick + 1'b1;
       end
       if (grant_store) begin
--- a/rtl/lre_top.sv
+++ b/rtl/lre_top.sv
@@ -62,6 +62,7 @@
   // ==========================================================================
 
   logic                ctrl_enable;
+  logic                ctrl_ordered;
   logic [HEADS*16-1:0] shift_value;
   logic                command_write;
   logic [4:0]          command_value;
@@ -85,6 +86,7 @@
     .status_busy       (status_busy),
     .status_core_ready (status_core_ready),
     .ctrl_enable       (ctrl_enable),
+    .ctrl_ordered      (ctrl_ordered),
     .shift_value       (shift_value),
     .command_write     (command_write),
     .command_value     (command_value)
@@ -92,6 +94,7 @@
 
   logic                copies_valid;
   logic                enable_copy;
+  logic                ordered_copy;
   logic [HEADS*16-1:0] shift_copy;
   logic                command_start;
   logic [4:0]          command_copy;
@@ -103,6 +106,7 @@
     .hclk              (hclk),
     .hresetn           (hresetn),
     .ctrl_enable       (ctrl_enable),
+    .ctrl_ordered      (ctrl_ordered),
     .shift_value       (shift_value),
     .command_write     (command_write),
     .command_value     (command_value),
@@ -113,6 +117,7 @@
     .core_rst_n        (core_rst_n),
     .copies_valid      (copies_valid),
     .enable_copy       (enable_copy),
+    .ordered_copy      (ordered_copy),
     .shift_copy        (shift_copy),
     .command_start     (command_start),
     .command_copy      (command_copy),
@@ -222,6 +227,7 @@
     .out_ready         (out_ready),
     .out_data          (out_data),
     .copies_valid      (copies_valid),
+    .ordered_grant     (ordered_copy),
     .state_store_valid (state_store_valid),
     .state_store_ready (state_store_ready),
     .state_store_data  (state_store_data)
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -122,7 +122,8 @@
 
 The outputs of one head slot leave in token order. The outputs of
 different heads are interleaved by the collector's grant, which is
-round-robin over the partitions with a waiting output. The nine beats of
+round-robin over the partitions with a waiting output, or in ascending head
+order with ``CTRL.ORDERED`` set (section 6.4). The nine beats of
 one output are never interleaved with another output. A partition with an
 output and a store burst waiting sends the output first, but an output that
 becomes ready after a store burst has been granted to its partition, up to
@@ -195,7 +196,7 @@
 Register  Bits    Field          Description
 ========= ======= ============== ==========================================================
 CTRL      [0]     ENABLE         1: token headers may be accepted
-CTRL      [1]     reserved       Kept for a collector grant mode; reads zero
+CTRL      [1]     ORDERED        1: outputs granted in strict ascending head order, 0: round-robin
 STATUS    [0]     BUSY           A save or load is pending or running
 STATUS    [1]     CORE_READY     Core out of reset and its register copies refreshed
 CMD       [2:0]   HEAD           Head of the slot to save or load
@@ -373,7 +374,8 @@
 ``out_ready`` held low                           Each partition stops before the last row of its next token;
                                                  no result is lost; the store stream keeps moving
 ``state_store_ready`` held low                   The save waits; outputs keep moving
-Two partitions with results waiting              Round-robin over partitions, one whole output at a time
+Two partitions with results waiting              Round-robin over partitions, or ascending head order with
+                                                 ``CTRL.ORDERED`` set (section 6.4), one whole output at a time
 Output and store burst waiting in one partition  The output is sent first
 ================================================ ============================================================
 
