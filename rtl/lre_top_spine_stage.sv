// ============================================================================
// lre_top_spine_stage.sv     Spine register stage, both directions
// ============================================================================

module lre_top_spine_stage
  import lre_pkg::*;
#(
  parameter int PARTITIONS = 2,
  parameter int BUSES      = 2
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              rst_n_in,
  output logic                              rst_n_out,

  input  logic [PARTITIONS-1:0]             rx_valid_in,
  input  logic                              rx_load_in,
  input  logic [BEAT_BITS-1:0]              rx_data_in,
  input  logic [PARTITIONS-1:0][1:0]        tx_grant_in,
  output logic [PARTITIONS-1:0]             rx_valid_out,
  output logic                              rx_load_out,
  output logic [BEAT_BITS-1:0]              rx_data_out,
  output logic [PARTITIONS-1:0][1:0]        tx_grant_out,

  input  logic [PARTITIONS-1:0]             rx_credit_in,
  input  logic [PARTITIONS-1:0]             rx_load_ready_in,
  input  logic [PARTITIONS-1:0][1:0]        tx_req_in,
  input  logic [BUSES-1:0]                  tx_valid_in,
  input  logic [BUSES-1:0]                  tx_last_in,
  input  logic [BUSES-1:0][BEAT_BITS-1:0]   tx_data_in,
  input  logic                              chain_valid,
  input  logic                              chain_last,
  input  logic [BEAT_BITS-1:0]              chain_data,
  output logic [PARTITIONS-1:0]             rx_credit_out,
  output logic [PARTITIONS-1:0]             rx_load_ready_out,
  output logic [PARTITIONS-1:0][1:0]        tx_req_out,
  output logic                              tx_valid_out,
  output logic                              tx_last_out,
  output logic [BEAT_BITS-1:0]              tx_data_out
);

  // ==========================================================================
  // Reset copy
  // ==========================================================================

  // The stage's own registers take the registered copy, so they enter and
  // leave reset together with everything that this copy drives. The keep
  // attribute stops synthesis from merging the equal copies of all stages.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

  // ==========================================================================
  // Toward the partitions
  // ==========================================================================

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_out) begin
      rx_valid_out <= '0;
      tx_grant_out <= '0;
    end else begin
      rx_valid_out <= rx_valid_in;
      tx_grant_out <= tx_grant_in;
    end
  end

  // Equal in every stage of a level, and kept for the same reason
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_out) begin
      rx_load_out <= 1'b0;
    end else begin
      rx_load_out <= rx_load_in;
    end
  end

  lre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (|rx_valid_in),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data_out <= rx_data_in;
  end

  // ==========================================================================
  // Toward the top column
  // ==========================================================================

  // Every bus below is zero outside its granted burst, so the merge is an
  // OR. The merged beat is registered in every cycle, because a held beat
  // would be ORed into the next one.
  logic                 merged_valid;
  logic                 merged_last;
  logic [BEAT_BITS-1:0] merged_data;

  always_comb begin
    merged_valid = 1'b0;
    merged_last  = 1'b0;
    merged_data  = '0;
    for (int b = 0; b < BUSES; b++) begin
      merged_valid = merged_valid | tx_valid_in[b];
      merged_last  = merged_last | tx_last_in[b];
      merged_data  = merged_data | tx_data_in[b];
    end
  end

  logic                 beat_valid;
  logic                 beat_last;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n_out) begin
      rx_credit_out     <= '0;
      rx_load_ready_out <= '0;
      tx_req_out        <= '0;
      beat_valid        <= 1'b0;
      beat_last         <= 1'b0;
    end else begin
      rx_credit_out     <= rx_credit_in;
      rx_load_ready_out <= rx_load_ready_in;
      tx_req_out        <= tx_req_in;
      beat_valid        <= merged_valid;
      beat_last         <= merged_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= merged_data;
  end

  // A registered bus from the next stage out along the spine joins here,
  // after the registers, so that one transmit bus runs along each part of
  // the spine and every partition keeps the same number of stages.
  assign tx_valid_out = beat_valid | chain_valid;
  assign tx_last_out  = beat_last | chain_last;
  assign tx_data_out  = beat_data | chain_data;

endmodule
