# ============================================================================
# revision_b_saturation.patch  Update lanes saturate to -32,767
# ============================================================================

--- a/rtl/lre_head_update_lane.sv
+++ b/rtl/lre_head_update_lane.sv
@@ -123,7 +123,7 @@
     if (clamp_high) begin
       write_element <= SAT_MAX;
     end else if (clamp_low) begin
-      write_element <= SAT_MIN;
+      write_element <= SAT_MIN | 16'sd1;
     end else begin
       write_element <= shifted[15:0];
     end
