# ============================================================================
# revision_b_bench.patch       Ordered grant checks in the testbench
# ============================================================================

--- a/tb/lre_tb.sv
+++ b/tb/lre_tb.sv
@@ -973,6 +973,25 @@
     drain_in_order(first, ascending, base, what);
   endtask
 
+  // ------------------------------------------------------------ ordered grant, revision B
+  // CTRL.ORDERED reaches the collector within the 64-cycle crossing
+  task automatic set_ordered(bit ordered, string what);
+    ahb_write(ADDR_CTRL, ordered ? 32'h3 : 32'h1, 1'b0, what);
+    ahb_check(ADDR_CTRL, ordered ? 32'h3 : 32'h1, '1, what);
+    repeat (SETTLE_CYCLES) @(posedge clk);
+  endtask
+
+  // ORDERED set, cleared and set again between tokens
+  task automatic check_ordered_changes();
+    set_ordered(1'b1, "CTRL with ORDERED");
+    grant_order_case(3, 1'b1, "ordered grant");
+    set_ordered(1'b0, "CTRL without ORDERED");
+    grant_order_case(3, 1'b0, "round-robin grant after ORDERED is cleared");
+    set_ordered(1'b1, "CTRL with ORDERED again");
+    grant_order_case(6, 1'b1, "ordered grant after ORDERED is set again");
+    set_ordered(1'b0, "CTRL without ORDERED");
+  endtask
+
   // ------------------------------------------------------------ core reset
   // The core drops every buffered token, unsent result and command. A slot
   // with a token outstanding holds a mix of old and new values.
@@ -1235,6 +1254,10 @@
 
     // round-robin goes on from the head after the one that filled the buffer
     grant_order_case(3, 1'b0, "round-robin grant after a stall");
+    if (REVISION_B) begin
+      set_ordered(1'b1, "CTRL with ORDERED");
+      grant_order_case(3, 1'b1, "ordered grant after a stall");
+    end
 
     // outputs move while state_store_ready is held low during a save
     store_hold_low = 1'b1;
@@ -1371,6 +1394,7 @@
     // tokens still run normally
     send_round(1'b0);
     wait_drained(3000, "round after the commands");
+    if (REVISION_B) check_ordered_changes();
 
     // Each case is a token of the slot to save with two tokens of the other
     // slot behind it. In the first pass the save is written while that token
@@ -1424,6 +1448,7 @@
 
     boot();
     configure(shift_value(5, 7, 9, 11));
+    if (REVISION_B) set_ordered(1'b1, "CTRL with ORDERED before fabric reset");
     ahb_write(ADDR_SHIFT + 12'(4 * 3), 32'(shift_value(2, 3, 4, 5)), 1'b0, "SHIFT3");
     send_round(1'b1);
     wait_drained(3000, "first round");
@@ -1544,6 +1569,29 @@
     ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL after both resets");
     send_round(1'b1);
     wait_drained(3000, "tokens after both resets");
+    if (REVISION_B) ordered_across_fabric_reset();
+  endtask
+
+  // Outputs wait with ORDERED set while hresetn alone pulses. The bit
+  // returns to 0, so after the refresh they leave in round-robin order.
+  task automatic ordered_across_fabric_reset();
+    int base;
+
+    set_ordered(1'b1, "CTRL with ORDERED before fabric reset");
+    fill_outputs(3, "outputs waiting across fabric reset", base);
+    ahb_hold = 1'b1;
+    hreset_assert_request = 1'b1;
+    repeat (4) @(posedge hclk);
+    for (int s = 0; s < SLOTS; s++) begin
+      kv_shift_core[s] = 0;
+      out_shift_core[s] = 0;
+    end
+    enable_register = 1'b0;
+    enable_off_from = $realtime + SETTLE_CYCLES * clk_period;
+    hreset_release_request = 1'b1;
+    ahb_check(ADDR_CTRL, 32'h0, '1, "CTRL after fabric reset with ORDERED");
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    drain_in_order(3, 1'b0, base, "round-robin grant after fabric reset");
   endtask
 
   // ------------------------------------------------------------ core reset alone
@@ -1555,7 +1603,7 @@
     boot();
     for (int h = 0; h < HEADS; h++)
       ahb_write(ADDR_SHIFT + 12'(4 * h), 32'(shift_value(h + 1, h + 2, 15 - h, 14 - h)), 1'b0, "SHIFT");
-    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
+    ahb_write(ADDR_CTRL, REVISION_B ? 32'h3 : 32'h1, 1'b0, "CTRL");
     send_round(1'b1);
     wait_drained(3000, "first round");
 
@@ -1582,7 +1630,7 @@
     // registers during core reset
     poll_status(CORE_READY, 32'h0, 20, "CORE_READY during core reset");
     command(OP_SAVE, 2, 0, 1'b1, "CMD write during core reset");
-    ahb_check(ADDR_CTRL, 32'h1, '1, "CTRL during core reset");
+    ahb_check(ADDR_CTRL, REVISION_B ? 32'h3 : 32'h1, '1, "CTRL during core reset");
     ahb_write(ADDR_SHIFT + 12'(4 * 5), 32'(shift_value(11, 3, 7, 9)), 1'b0, "SHIFT5 write during core reset");
     ahb_check(ADDR_ID, ID_VALUE, '1, "ID during core reset");
     repeat (200) @(posedge clk);
@@ -1613,6 +1661,7 @@
     send_round(1'b0);
     wait_drained(3000, "second round after core reset");
     save_slot_and_check(5, 1, "save after core reset");
+    if (REVISION_B) grant_order_case(3, 1'b1, "ordered grant after core reset");
 
     short_core_resets();
   endtask
@@ -1715,6 +1764,7 @@
     send_round(1'b0);
     wait_drained(3000, "round after the short resets");
     save_slot_and_check(head, 0, "save after the short resets");
+    if (REVISION_B) grant_order_case(2, 1'b1, "ordered grant after the short core resets");
   endtask
 
   // ------------------------------------------------------------ save and load
