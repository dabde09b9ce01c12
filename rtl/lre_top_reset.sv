// ============================================================================
// lre_top_reset.sv           Core reset synchronizer, length and order
// ============================================================================

module lre_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic synced_rst_n,
  output logic root_rst_n,
  output logic top_rst_n
);

  // rst_n may change at any time, so its synchronizer has no reset of its own
  lre_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (rst_n),
    .out   (synced_rst_n)
  );

  // ==========================================================================
  // Length and order
  // ==========================================================================

  // Cycle 0 is the first cycle with synced_rst_n low. The root is low for
  // at least four cycles and passes one register in each spine stage, so
  // the branch stages are reset from cycle 2 and the partition stages and
  // partitions from cycle 3, and they leave reset in the same order. The
  // top column is reset from cycle 1 until four cycles after the root
  // rises. Whatever a partition sent before its reset would reach the
  // column by cycle 5, so a stage or the column drops it, and whatever the
  // column sent before its reset is dropped by a stage or by the
  // partition's reset. The column's first beat or grant after the reset
  // reaches the partitions five cycles after they have left reset.
  localparam logic [2:0] ROOT_RELEASE = 3'd3;
  localparam logic [2:0] TOP_RELEASE  = 3'd7;

  logic [2:0] release_count;

  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      release_count <= '0;
    end else if (release_count != TOP_RELEASE) begin
      release_count <= release_count + 1'b1;
    end
  end

  assign root_rst_n = synced_rst_n && (release_count >= ROOT_RELEASE);
  assign top_rst_n  = synced_rst_n && (release_count == TOP_RELEASE);

endmodule
