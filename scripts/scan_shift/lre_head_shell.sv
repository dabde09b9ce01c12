// ============================================================================
// lre_head_shell.sv          Empty partition for the top's scan shift
// ============================================================================

// The top's chains hold only the top's own flops, so the partitions stand
// in as shells that drive their outputs low.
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

  assign rx_credit     = 1'b0;
  assign rx_load_ready = 1'b0;
  assign tx_req        = '0;
  assign tx_valid      = 1'b0;
  assign tx_last       = 1'b0;
  assign tx_data       = '0;
  assign scan_out      = '0;

endmodule
