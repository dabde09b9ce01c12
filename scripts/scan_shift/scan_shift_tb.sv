// ============================================================================
// scan_shift_tb.sv           Shift through every chain of lre_head
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  // Each chain is flushed once, then checked over its whole length
  localparam int EXTRA_CYCLES = 16;

  // ==========================================================================
  // Chain figures
  // ==========================================================================

  // From the order files: +length<c>=L +inversions<c>=N
  int length [CHAINS];
  int inversions [CHAINS];
  int cycles;
  bit figures_missing = 1'b0;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) figures_missing = 1'b1;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", c), inversions[c])) figures_missing = 1'b1;
      if (2 * length[c] + EXTRA_CYCLES > cycles) cycles = 2 * length[c] + EXTRA_CYCLES;
    end
  end

  // ==========================================================================
  // Partition in shift mode
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;

  lre_head dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .rx_valid      (1'b0),
    .rx_load       (1'b0),
    .rx_data       (128'd0),
    .rx_credit     (),
    .rx_load_ready (),
    .tx_req        (),
    .tx_grant      (2'b00),
    .tx_valid      (),
    .tx_last       (),
    .tx_data       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // A bit driven in cycle k leaves the chain in cycle k + length, inverted
  // once for every inverting stage. The bits sent are kept one word a
  // cycle, because Verilator 5.046 mixes up the queues of an unpacked array
  // of more than 32 of them.
  logic [CHAINS-1:0] sent [$];
  bit [31:0]         random_state [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  bit                expected;
  bit                failed;

  initial begin
    #1;
    if (figures_missing) begin
      $display("scan_shift: FAIL, chain figures missing on the command line");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      random_state[c] = 32'h2545_F491 + 32'(c) * 32'h9E37_79B9;
      compared[c]     = 0;
      mismatches[c]   = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          expected = sent[cycle - length[c]][c] ^ inversions[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) begin
              $display("scan_shift: chain %0d first mismatch in cycle %0d, scan_out %b, expected %b",
                       c, cycle, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end

        // xorshift32
        random_state[c] ^= random_state[c] << 13;
        random_state[c] ^= random_state[c] >> 17;
        random_state[c] ^= random_state[c] << 5;
        scan_in[c] = random_state[c][0];
      end
      sent.push_back(scan_in);
    end

    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d, length %0d, %0d inversions, %0d bits compared, %0d mismatches",
               c, length[c], inversions[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < length[c] + EXTRA_CYCLES) failed = 1'b1;
    end
    $display("scan_shift: %0d shift cycles", cycles);
    if (failed) begin
      $display("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
