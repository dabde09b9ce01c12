// ============================================================================
// lre_head_transmit.sv       Transmit port: requests, grants and bursts
// ============================================================================

module lre_head_transmit
  import lre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           tx_grant,
  output logic [1:0]           tx_req,
  output logic                 tx_valid,
  output logic                 tx_last,
  output logic [BEAT_BITS-1:0] tx_data,

  input  logic                 result_complete,
  input  logic                 result_slot,
  output logic                 result_sent,
  output logic [2:0]           result_beat,
  input  logic [BEAT_BITS-1:0] result_data,

  input  logic                 store_waiting,
  output logic                 store_read,
  input  logic [BEAT_BITS-1:0] store_data
);

  localparam logic [3:0] LAST_OUT   = 4'(OUT_BURST - 1);
  localparam logic [3:0] LAST_STORE = 4'(STORE_BURST - 1);

  // ==========================================================================
  // Grant register and waiting result
  // ==========================================================================

  logic [1:0] grant;
  logic       result_ready;
  logic       header_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= tx_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (result_complete) begin
      header_slot <= result_slot;
    end
  end

  // ==========================================================================
  // Beat issue
  // ==========================================================================

  // A store beat is read from the SRAMs in the issue cycle and an output
  // beat selected from the output buffer in the next, so both kinds reach
  // the port register at the same point.
  logic       busy;
  logic       kind_store;
  logic [3:0] count;
  logic       start_output;
  logic       start_store;
  logic       issue;
  logic       issue_store;
  logic [3:0] issue_count;
  logic       issue_last;

  assign start_output = grant[TX_OUT] && result_ready && !busy;
  assign start_store  = grant[TX_STORE] && store_waiting && !busy && !start_output;
  assign issue        = busy || start_output || start_store;
  assign issue_store  = busy ? kind_store : start_store;
  assign issue_count  = busy ? count : 4'd0;
  assign issue_last   = issue_count == (issue_store ? LAST_STORE : LAST_OUT);
  assign store_read   = issue && issue_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      kind_store   <= 1'b0;
      count        <= '0;
      result_ready <= 1'b0;
    end else begin
      busy       <= issue && !issue_last;
      kind_store <= issue_store;
      count      <= issue_count + 1'b1;
      if (result_complete) begin
        result_ready <= 1'b1;
      end else if (start_output) begin
        result_ready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Beat select
  // ==========================================================================

  logic       beat_valid;
  logic       beat_store;
  logic       beat_last;
  logic [3:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    beat_store <= issue_store;
    beat_last  <= issue_last;
    beat_count <= issue_count;
  end

  assign result_beat = 3'(beat_count - 4'd1);
  assign result_sent = beat_valid && !beat_store && beat_last;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [BEAT_BITS-1:0] header;
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    header           = '0;
    header[HDR_SLOT] = header_slot;
  end

  always_comb begin
    if (beat_store) begin
      beat = store_data;
    end else if (beat_count == 4'd0) begin
      beat = header;
    end else begin
      beat = result_data;
    end
  end

  // The partitions' buses are merged by OR gates in the top, so every port
  // bit is zero outside a burst.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last  <= 1'b0;
      tx_data  <= '0;
    end else begin
      tx_valid <= beat_valid;
      tx_last  <= beat_valid && beat_last;
      tx_data  <= beat_valid ? beat : '0;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // A request falls in the cycle after its grant is registered and stays low
  // for the whole burst. Both kinds may be requested at once, and the
  // collector grants the output first.
  logic output_waiting;

  assign output_waiting = result_ready || result_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_req <= '0;
    end else begin
      tx_req[TX_OUT]   <= output_waiting && !issue;
      tx_req[TX_STORE] <= store_waiting && !issue;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Simulation starts with every register at an unknown or all-ones value,
  // so the checks wait until a reset has been applied. At the top, the core
  // reset reaches the partition through the spine's stage registers, which
  // start at random values too: a low level in the first cycles is not a
  // reset, so a reset counts only once eight cycles have passed.
  logic [3:0] start_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (start_cycles != 4'd8) begin
      start_cycles <= start_cycles + 4'd1;
    end
    if (!rst_n && start_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(grant[TX_OUT] && grant[TX_STORE]));
      assert (!grant[TX_OUT] || (result_ready && !busy));
      assert (!grant[TX_STORE] || (store_waiting && !busy));
    end
  end

endmodule
