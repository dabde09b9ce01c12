# ============================================================================
# revision_b_bench.patch       Ordered grant checks in the testbench
# ============================================================================

--- a/tb/lre_tb.sv
+++ b/tb/lre_tb.sv
@@ -978,6 +978,39 @@
     drain_in_order(order, base, what);
   endtask
 
+  // ------------------------------------------------------------ ordered grant, revision B
+  // CTRL.ORDERED reaches the collector within the 64-cycle crossing
+  task automatic set_ordered(bit ordered, string what);
+    ahb_write(ADDR_CTRL, ordered ? 32'h3 : 32'h1, 1'b0, what);
+    ahb_check(ADDR_CTRL, ordered ? 32'h3 : 32'h1, '1, what);
+    repeat (SETTLE_CYCLES) @(posedge clk);
+  endtask
+
+  function automatic int head_after_last_output();
+    return output_order.size() == 0 ? 0 : (output_order[$] + 1) % HEADS;
+  endfunction
+
+  // With ORDERED set the grant waits at the head after the one granted
+  // last, so head `next` goes first although head next+3 finishes first
+  task automatic ordered_grant_case(int next, string what);
+    int base;
+    int order [HEADS];
+    fill_outputs((next + 3) % HEADS, what, base);
+    heads_from(next, order);
+    drain_in_order(order, base, what);
+  endtask
+
+  // ORDERED set, cleared and set again between tokens
+  task automatic check_ordered_changes();
+    set_ordered(1'b1, "CTRL with ORDERED");
+    ordered_grant_case(head_after_last_output(), "ordered grant");
+    set_ordered(1'b0, "CTRL without ORDERED");
+    grant_order_case(3, "round-robin grant after ORDERED is cleared");
+    set_ordered(1'b1, "CTRL with ORDERED again");
+    ordered_grant_case(head_after_last_output(), "ordered grant after ORDERED is set again");
+    set_ordered(1'b0, "CTRL without ORDERED");
+  endtask
+
   // ------------------------------------------------------------ core reset
   // The core drops every buffered token, unsent result and command. A slot
   // with a token outstanding holds a mix of old and new values.
@@ -1240,6 +1273,11 @@
 
     // head 3 fills the output buffer first
     grant_order_case(3, "round-robin grant after a stall");
+    if (REVISION_B) begin
+      set_ordered(1'b1, "CTRL with ORDERED");
+      ordered_grant_case(head_after_last_output(), "ordered grant after a stall");
+      set_ordered(1'b0, "CTRL without ORDERED");
+    end
 
     // outputs move while state_store_ready is held low during a save
     store_hold_low = 1'b1;
@@ -1376,6 +1414,7 @@
     // tokens still run normally
     send_round(1'b0);
     wait_drained(3000, "round after the commands");
+    if (REVISION_B) check_ordered_changes();
 
     // Each case is a token of the slot to save with two tokens of the other
     // slot behind it. In the first pass the save is written while that token
@@ -1549,6 +1588,41 @@
     ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL after both resets");
     send_round(1'b1);
     wait_drained(3000, "tokens after both resets");
+    if (REVISION_B) ordered_across_fabric_reset();
+  endtask
+
+  // Tokens for every head are in with ORDERED set when hresetn alone
+  // pulses. The bit is 0 again before any output is ready, so the outputs
+  // leave round-robin from head `first`, which finishes first.
+  task automatic ordered_across_fabric_reset();
+    int base;
+    int first;
+    int order [HEADS];
+
+    set_ordered(1'b1, "CTRL with ORDERED before fabric reset");
+    first = (head_after_last_output() + 3) % HEADS;
+    base = output_order.size();
+    sink_hold_low = 1'b1;
+    send(next_token(first, 0));
+    for (int h = 0; h < HEADS; h++)
+      if (h != first) send(next_token(h, 0));
+    wait_source_idle(600, "tokens before fabric reset with ORDERED");
+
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
+
+    repeat (TOKEN_CYCLES + 400) @(posedge clk);
+    heads_from(first, order);
+    drain_in_order(order, base, "round-robin grant after fabric reset");
   endtask
 
   // ------------------------------------------------------------ core reset alone
@@ -1620,10 +1694,28 @@
     send_round(1'b0);
     wait_drained(3000, "second round after core reset");
     save_slot_and_check(5, 1, "save after core reset");
+    if (REVISION_B) ordered_across_core_reset();
 
     short_core_resets();
   endtask
 
+  // ORDERED stays set through a short core reset, and the grant starts
+  // again at head 0
+  task automatic ordered_across_core_reset();
+    longint rise_cycle;
+    int     base;
+    int     order [HEADS];
+
+    set_ordered(1'b1, "CTRL with ORDERED before core reset");
+    @(posedge clk);
+    pulse_core_reset(rise_cycle);
+    ahb_check(ADDR_CTRL, 32'h3, '1, "CTRL after core reset");
+    fill_outputs(3, "ordered grant after core reset", base);
+    heads_from(0, order);
+    drain_in_order(order, base, "ordered grant after core reset");
+    set_ordered(1'b0, "CTRL without ORDERED");
+  endtask
+
   // ------------------------------------------------------------ short core resets
   // Three tokens for one idle head back to back. The third waits for a
   // buffer, so a credit left over from before a reset lets it in early.
