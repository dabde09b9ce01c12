# ============================================================================
# revision_b_bench_8ebf868.patch  Ordered grant checks at commit 8ebf868
# ============================================================================
# Superseded. This is change B as it was built at commit 8ebf868, with
# the ordered grant started by a pointer reset at any refresh. It is kept
# for the runs of that commit (top-revb-6) and is outside the build and
# CI: it applies, and runs, only on the tree of commit 8ebf868.

--- a/tb/lre_tb.sv
+++ b/tb/lre_tb.sv
@@ -986,6 +986,40 @@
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
+  // With ORDERED set the grant waits at the pointer, so head `next` goes
+  // first although head next+3 finishes first. Setting ORDERED puts the
+  // pointer at head 0.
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
+    ordered_grant_case(0, "ordered grant");
+    set_ordered(1'b0, "CTRL without ORDERED");
+    grant_order_case(3, "round-robin grant after ORDERED is cleared");
+    set_ordered(1'b1, "CTRL with ORDERED again");
+    ordered_grant_case(0, "ordered grant after ORDERED is set again");
+    set_ordered(1'b0, "CTRL without ORDERED");
+  endtask
+
   // ------------------------------------------------------------ core reset
   // The core drops every buffered token, unsent result and command. A slot
   // with a token outstanding holds a mix of old and new values.
@@ -1248,6 +1282,11 @@
 
     // head 3 fills the output buffer first
     grant_order_case(3, "round-robin grant after a stall");
+    if (REVISION_B) begin
+      set_ordered(1'b1, "CTRL with ORDERED");
+      ordered_grant_case(0, "ordered grant after a stall");
+      set_ordered(1'b0, "CTRL without ORDERED");
+    end
 
     // outputs move while state_store_ready is held low during a save
     store_hold_low = 1'b1;
@@ -1261,6 +1300,68 @@
 
     save_beside_held_result(2);
     stall_after_held_result(5);
+    if (REVISION_B) begin
+      ordered_after_round_robin();
+      ordered_mid_step();
+    end
+  endtask
+
+  // ------------------------------------------------------------ ordered grant from round-robin
+  // one START token for each head in `heads`, then all their outputs
+  task automatic send_heads(int heads [$], int slot, string what);
+    foreach (heads[n]) send(workload_token(heads[n], slot, 1'b1));
+    wait_drained(3000, what);
+  endtask
+
+  function automatic void check_order(int expected_order [$], int base, string what);
+    string seen = "";
+    string wanted = "";
+    for (int n = base; n < output_order.size(); n++) seen = {seen, $sformatf(" %0d", output_order[n])};
+    foreach (expected_order[n]) wanted = {wanted, $sformatf(" %0d", expected_order[n])};
+    if (seen != wanted) report_error($sformatf("%s: outputs left from heads%s, expected%s", what, seen, wanted));
+  endfunction
+
+  // Round-robin leaves the pointer at head 5 with nothing waiting when
+  // ORDERED is set, and two whole steps must then leave from head 0
+  task automatic ordered_after_round_robin();
+    int base;
+    int order [$];
+
+    set_ordered(1'b0, "CTRL without ORDERED");
+    send_heads('{5, 6, 7}, 1, "tokens for heads 5 to 7");
+    send_heads('{0, 1, 2, 3, 4}, 1, "tokens for heads 0 to 4");
+    if (output_order[$] != 4) bench_error($sformatf("last round-robin grant to head %0d, not head 4", output_order[$]));
+    set_ordered(1'b1, "CTRL with ORDERED after round-robin");
+
+    base = output_order.size();
+    for (int step = 0; step < 2; step++)
+      for (int h = 0; h < HEADS; h++) begin
+        send(workload_token(h, 1, 1'b0));
+        order.push_back(h);
+      end
+    wait_drained(4000, "two steps after ORDERED is set");
+    check_order(order, base, "ordered grant after round-robin");
+  endtask
+
+  // ORDERED is set after seven tokens of a step have left round-robin, and
+  // head 3's token of that step comes after it, followed by a whole step.
+  // Head 3's first result must not hold back the second.
+  task automatic ordered_mid_step();
+    int base;
+    int order [$] = '{0, 1, 2, 4, 5, 6, 7, 3, 0, 1, 2, 3, 4, 5, 6, 7};
+
+    set_ordered(1'b0, "CTRL without ORDERED");
+    base = output_order.size();
+    send_heads('{0, 1, 2, 4, 5, 6, 7}, 0, "step without head 3");
+    set_ordered(1'b1, "CTRL with ORDERED in the middle of a step");
+    send(workload_token(3, 0, 1'b1));
+    for (int h = 0; h < HEADS; h++) send(workload_token(h, 0, 1'b0));
+    wait_drained(3 * TOKEN_CYCLES, "head 3's token and the next step with ORDERED");
+    check_order(order, base, "ORDERED set in the middle of a step");
+
+    // a result held by the grant leaves round-robin
+    set_ordered(1'b0, "CTRL without ORDERED");
+    wait_drained(2000, "outputs after ORDERED is cleared");
   endtask
 
   // ------------------------------------------------------------ held results
@@ -1455,6 +1556,7 @@
     // tokens still run normally
     send_round(1'b0);
     wait_drained(3000, "round after the commands");
+    if (REVISION_B) check_ordered_changes();
 
     // Each case is a token of the slot to save with two tokens of the other
     // slot behind it. In the first pass the save is written while that token
@@ -1630,6 +1732,101 @@
     wait_drained(3000, "tokens after both resets");
     commands_across_fabric_resets();
     commands_cut_by_fabric_resets();
+    if (REVISION_B) begin
+      ordered_across_fabric_reset();
+      ordered_step_across_fabric_reset();
+    end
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
+  endtask
+
+  // A step with ORDERED set from its start, whose tokens for heads 4 to 7
+  // go 300 cycles ahead of those for heads 0 to 3. hresetn pulses while the
+  // outputs of heads 4 to 7 wait for head 0, and they then leave
+  // round-robin. Once software has written every register again, each step
+  // must leave from head 0.
+  task automatic ordered_step_across_fabric_reset();
+    int     base;
+    int     order [$];
+    Token   tokens [HEADS];
+    longint limit;
+
+    // round-robin over a whole step leaves the pointer at head 0
+    set_ordered(1'b0, "CTRL without ORDERED before the step");
+    for (int h = 0; h < HEADS; h++) send(next_token(h, 0));
+    wait_drained(3000, "step before ORDERED");
+    set_ordered(1'b1, "CTRL with ORDERED before the step");
+
+    base = output_order.size();
+    for (int h = 0; h < HEADS; h++) tokens[h] = next_token(h, 0);
+    for (int h = 0; h < 4; h++) tokens[h].not_before = 64'h7FFF_FFFF_FFFF;
+    for (int h = 4; h < HEADS; h++) send(tokens[h]);
+    for (int h = 0; h < 4; h++) send(tokens[h]);
+    limit = cycle + 500;
+    while (tokens[4].header_cycle < 0 && cycle < limit) @(posedge clk);
+    for (int h = 0; h < 4; h++) tokens[h].not_before = tokens[4].header_cycle + 300;
+
+    // the pulse falls after the outputs of heads 4 to 7 are ready, and the
+    // refresh ends before head 0's
+    limit = cycle + 2 * TOKEN_CYCLES;
+    while (tokens[7].last_beat_cycle < 0 && cycle < limit) @(posedge clk);
+    while (cycle < tokens[7].last_beat_cycle + TOKEN_CYCLES + 100) @(posedge clk);
+    if (output_order.size() != base)
+      report_error($sformatf("%0d outputs left ahead of head 0 with ORDERED set", output_order.size() - base));
+    ahb_hold = 1'b1;
+    hreset_assert_request = 1'b1;
+    repeat (4) @(posedge hclk);
+    hreset_release_request = 1'b1;
+    @(posedge hclk);
+    #(0.1);
+    fabric_registers_reset();
+    wait_drained(2000, "step across the fabric reset");
+    order = '{4, 5, 6, 7, 0, 1, 2, 3};
+    check_order(order, base, "step across the fabric reset with ORDERED");
+
+    for (int h = 0; h < HEADS; h++) write_shift(h, shift_value(h + 2, 9, 12 - h, 10));
+    set_ordered(1'b1, "CTRL with ORDERED after the fabric reset");
+    base = output_order.size();
+    order.delete();
+    for (int step = 0; step < 2; step++)
+      for (int h = 0; h < HEADS; h++) begin
+        send(next_token(h, 0));
+        order.push_back(h);
+      end
+    wait_drained(4000, "two steps after the fabric reset");
+    check_order(order, base, "ordered grant after a fabric reset");
   endtask
 
   // ------------------------------------------------------------ commands across short fabric resets
@@ -1909,10 +2106,28 @@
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
