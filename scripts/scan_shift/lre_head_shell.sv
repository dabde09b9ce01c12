// ============================================================================
// lre_head_shell.sv          Partition as its scan chains alone
// ============================================================================

// The partition's own netlist is shifted at its own level. At the top each
// chain stands in as a shift register of the length that the partition's
// order file gives (+head_length<j>=L, +head_inversions<j>=N), which moves
// only while scan_en is high, and the other outputs are held low.
module lre_head
  import lre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rx_valid,
  input  logic                   rx_load,
  input  logic [BEAT_BITS-1:0]   rx_data,
  output logic                   rx_credit,
  output logic                   rx_load_ready,
  output logic [1:0]             tx_req,
  input  logic [1:0]             tx_grant,
  output logic                   tx_valid,
  output logic                   tx_last,
  output logic [BEAT_BITS-1:0]   tx_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DEPTH = 8192;

  int               chain_length [SCAN_CHAINS];
  int               chain_inversions [SCAN_CHAINS];
  logic [DEPTH-1:0] chain_bits [SCAN_CHAINS];

  initial begin
    for (int j = 0; j < SCAN_CHAINS; j++) begin
      chain_bits[j] = '0;
      if (!$value$plusargs($sformatf("head_length%0d=%%d", j), chain_length[j])
          || !$value$plusargs($sformatf("head_inversions%0d=%%d", j), chain_inversions[j])
          || chain_length[j] < 1 || chain_length[j] > DEPTH) begin
        $display("scan_shift: FAIL, no usable figures for chain %0d of the partition", j);
        $finish;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      for (int j = 0; j < SCAN_CHAINS; j++) begin
        chain_bits[j] <= {chain_bits[j][DEPTH-2:0], scan_in[j]};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SCAN_CHAINS; j++) begin
      scan_out[j] = chain_bits[j][chain_length[j] - 1] ^ chain_inversions[j][0];
    end
  end

  assign rx_credit     = 1'b0;
  assign rx_load_ready = 1'b0;
  assign tx_req        = '0;
  assign tx_valid      = 1'b0;
  assign tx_last       = 1'b0;
  assign tx_data       = '0;

endmodule
