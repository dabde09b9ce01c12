// ============================================================================
// lre_head_state_mux.sv      Save and load beats of the idle slot
// ============================================================================

module lre_head_state_mux
  import lre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        load_active,
  input  logic                        save_active,
  input  logic                        command_slot,
  input  logic                        load_beat,
  input  logic                        store_read,

  output logic                        rx_load_ready,
  output logic                        command_done,

  output logic                        state_valid,
  output logic                        state_write,
  output logic                        state_slot,
  output logic [IMAGE_INDEX_BITS-1:0] state_beat
);

  localparam logic [IMAGE_INDEX_BITS-1:0] LAST_BEAT = IMAGE_INDEX_BITS'(BEATS_PER_SLOT - 1);

  // ==========================================================================
  // Beat counter
  // ==========================================================================

  assign state_write  = load_active && load_beat;
  assign state_valid  = state_write || (save_active && store_read);
  assign state_slot   = command_slot;
  assign command_done = state_valid && (state_beat == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_beat <= '0;
    end else if (state_valid) begin
      state_beat <= state_beat + 1'b1;
    end
  end

  // ==========================================================================
  // Load permit
  // ==========================================================================

  // One pulse when the load starts on the idle slot. It admits the whole
  // image, because every beat of an active load is written in the cycle it
  // arrives, and a level would reach the top late through the spine stages.
  logic load_was_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_was_active <= 1'b0;
      rx_load_ready   <= 1'b0;
    end else begin
      load_was_active <= load_active;
      rx_load_ready   <= load_active && !load_was_active;
    end
  end

endmodule
