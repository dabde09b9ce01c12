// ============================================================================
// lre_head_output_lane.sv    Output lane: S'·q column accumulators
// ============================================================================

module lre_head_output_lane
  import lre_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,

  input  logic signed [15:0]                 state_element,
  input  logic signed [7:0]                  q,

  input  logic                               accumulate,
  input  logic                               first_row,
  input  logic signed [ACCUMULATOR_BITS-1:0] round_constant,

  input  logic        [3:0]                  out_shift,
  output logic signed [15:0]                 result
);

  localparam int ACC = ACCUMULATOR_BITS;

  // ==========================================================================
  // O1: S'·q partial products, carry-save
  // ==========================================================================

  localparam int ROW = 24;

  function automatic logic [2*ROW-1:0] compress(input logic [ROW-1:0] a, input logic [ROW-1:0] b,
                                                input logic [ROW-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Rows 0 to 6 take S' as U - 2^15 (U with the sign bit inverted), and row 7
  // takes -S' as V - 2^15 + 1 (V the bit pattern of ~S' with the sign bit
  // inverted), so every row is unsigned. The offset adds the constant parts,
  // -q·2^15 over all eight bits of q and q[7]·2^7.
  logic [15:0]    unsigned_state;
  logic [15:0]    unsigned_negated;
  logic [ROW-1:0] rows [8];
  logic [ROW-1:0] offset;

  assign unsigned_state   = {!state_element[15], state_element[14:0]};
  assign unsigned_negated = {state_element[15], ~state_element[14:0]};

  for (genvar b = 0; b < 7; b++) begin : g_row
    assign rows[b] = ROW'(unsigned_state & {16{q[b]}}) << b;
  end

  assign rows[7] = ROW'(unsigned_negated & {16{q[7]}}) << 7;
  assign offset  = (-ROW'({1'b0, q}) << 15) | (ROW'(q[7]) << 7);

  // nine operands to two in five levels, with the offset entering last
  logic [ROW-1:0] sum_1a, carry_1a, sum_1b, carry_1b;
  logic [ROW-1:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [ROW-1:0] sum_3, carry_3;
  logic [ROW-1:0] sum_4, carry_4;
  logic [ROW-1:0] partial_sum, partial_carry;

  assign {carry_1a, sum_1a}           = compress(rows[0], rows[1], rows[2]);
  assign {carry_1b, sum_1b}           = compress(rows[3], rows[4], rows[5]);
  assign {carry_2a, sum_2a}           = compress(sum_1a, carry_1a, sum_1b);
  assign {carry_2b, sum_2b}           = compress(carry_1b, rows[6], rows[7]);
  assign {carry_3, sum_3}             = compress(sum_2a, carry_2a, sum_2b);
  assign {carry_4, sum_4}             = compress(sum_3, carry_3, carry_2b);
  assign {partial_carry, partial_sum} = compress(sum_4, carry_4, offset);

  logic [ROW-1:0] product_sum;
  logic [ROW-1:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum;
    product_carry <= partial_carry;
  end

  // ==========================================================================
  // O2: product complete
  // ==========================================================================

  // The product fits in 24 bits, so the sum is exact modulo 2^24.
  logic signed [ROW-1:0] product;

  always_ff @(posedge clk) begin
    product <= product_sum + product_carry;
  end

  // ==========================================================================
  // O3: accumulator ring
  // ==========================================================================

  // The ring holds one accumulator for each column word and rotates by one
  // entry for every product, so its last entry always belongs to the
  // incoming column. Row 0 adds the rounding constant in place of the
  // previous token's sum. The ring is a packed array, so that synthesis
  // keeps one register name per bit (an unpacked array was taken as a
  // memory and its registers renamed, which the RTL comparison of the
  // sign-off could not match).
  logic                  ring_clk;
  logic [WORDS_PER_ROW-1:0][ACC-1:0] ring;
  logic signed [ACC-1:0] addend;

  lre_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  assign addend = first_row ? round_constant : ring[WORDS_PER_ROW-1];

  always_ff @(posedge ring_clk) begin
    ring[0] <= ACC'(product) + addend;
    for (int n = 1; n < WORDS_PER_ROW; n++) begin
      ring[n] <= ring[n-1];
    end
  end

  // ==========================================================================
  // O4: shift and saturate into the output buffer
  // ==========================================================================

  logic signed [ACC-1:0] shifted;

  assign shifted = $signed(ring[0]) >>> out_shift;

  always_comb begin
    if (shifted > ACC'(SAT_MAX)) begin
      result = SAT_MAX;
    end else if (shifted < ACC'(SAT_MIN)) begin
      result = SAT_MIN;
    end else begin
      result = shifted[15:0];
    end
  end

endmodule
