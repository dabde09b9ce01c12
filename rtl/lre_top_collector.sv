// ============================================================================
// lre_top_collector.sv       Transmit merge, burst grant and stream buffers
// ============================================================================

module lre_top_collector
  import lre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [HEADS-1:0][1:0]            tx_req,
  output logic [HEADS-1:0][1:0]            tx_grant,
  input  logic [1:0]                       tx_valid,
  input  logic [1:0]                       tx_last,
  input  logic [1:0][BEAT_BITS-1:0]        tx_data,

  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [BEAT_BITS-1:0]             out_data,

  input  logic                             copies_valid,
  output logic                             state_store_valid,
  input  logic                             state_store_ready,
  output logic [BEAT_BITS-1:0]             state_store_data
);

  localparam int BEAT_FIELDS  = BEAT_BITS + 2;

  // The store buffer holds four beats more than a burst, so the next store
  // burst is granted while those four still wait for the DMA.
  localparam int STORE_DEPTH  = STORE_BURST + 4;

  // Cycles after a burst's last beat before the next grant, so that every
  // tx_req register has settled after the burst
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  // ==========================================================================
  // Transmit merge
  // ==========================================================================

  // One bus from each branch stage, already ORed over its partitions. Both
  // are zero outside the granted burst.
  logic [BEAT_FIELDS-1:0] merged;

  assign merged = {tx_valid[0], tx_last[0], tx_data[0]} | {tx_valid[1], tx_last[1], tx_data[1]};

  // ==========================================================================
  // Column registers
  // ==========================================================================

  // Requests and beats pass the same two stages, so a burst's requests and
  // beats keep the relative timing that the grant and settle logic expects.
  // Only the grant-to-beat distance grows, which the open burst covers.
  logic                  beat_valid;
  logic                  beat_last;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [HEADS-1:0][1:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      request    <= '0;
    end else begin
      beat_valid <= merged[BEAT_FIELDS-1];
      beat_last  <= merged[BEAT_FIELDS-2];
      request    <= tx_req;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= merged[BEAT_BITS-1:0];
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // Each kind has its own round-robin pointer, the partition after the last
  // one granted. An output grant that waits for the pointer's own partition
  // gives ascending head order.
  logic [HEADS-1:0]       out_requests;
  logic [HEADS-1:0]       store_requests;
  logic [2:0]             out_pointer;
  logic [2:0]             store_pointer;
  logic [2:0]             out_start;
  logic [HEADS-1:0]       out_rotated;
  logic [HEADS-1:0]       store_rotated;
  logic [2:0]             out_offset;
  logic [2:0]             store_offset;
  logic [2:0]             out_pick;
  logic [2:0]             store_pick;
  logic                   out_room;
  logic                   store_room;
  logic                   burst_open;
  logic [1:0]             settle;
  logic                   grant_idle;
  logic                   grant_out;
  logic                   grant_store;

  for (genvar h = 0; h < HEADS; h++) begin : g_request
    assign out_requests[h]   = request[h][TX_OUT];
    assign store_requests[h] = request[h][TX_STORE];
  end

  assign out_start     = out_pointer;
  assign out_rotated   = HEADS'({out_requests, out_requests} >> out_start);
  assign store_rotated = HEADS'({store_requests, store_requests} >> store_pointer);

  always_comb begin
    out_offset   = '0;
    store_offset = '0;
    for (int i = HEADS - 1; i >= 0; i--) begin
      if (out_rotated[i]) begin
        out_offset = 3'(i);
      end
      if (store_rotated[i]) begin
        store_offset = 3'(i);
      end
    end
  end

  assign out_pick    = out_start + out_offset;
  assign store_pick  = store_pointer + store_offset;
  assign grant_idle  = !burst_open && (settle == 2'd0);
  assign grant_out   = grant_idle && (|out_requests) && out_room;
  assign grant_store = grant_idle && !grant_out && (|store_requests) && store_room;

  // ==========================================================================
  // Burst state
  // ==========================================================================

  logic [HEADS-1:0][1:0] grant_next;
  logic                  burst_store;
  logic                  burst_first;
  logic [2:0]            burst_head;

  for (genvar h = 0; h < HEADS; h++) begin : g_grant
    assign grant_next[h][TX_OUT]   = grant_out && (out_pick == 3'(h));
    assign grant_next[h][TX_STORE] = grant_store && (store_pick == 3'(h));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_grant      <= '0;
      burst_open    <= 1'b0;
      burst_first   <= 1'b0;
      settle        <= '0;
      out_pointer   <= '0;
      store_pointer <= '0;
    end else begin
      tx_grant <= grant_next;
      if (grant_out) begin
        out_pointer <= out_pick + 1'b1;
      end
      if (grant_store) begin
        store_pointer <= store_pick + 1'b1;
      end
      if (grant_out || grant_store) begin
        burst_open  <= 1'b1;
        burst_first <= 1'b1;
      end else if (beat_valid) begin
        burst_first <= 1'b0;
      end
      if (beat_valid && beat_last) begin
        burst_open <= 1'b0;
        settle     <= SETTLE_CYCLES;
      end else if (settle != 2'd0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_out || grant_store) begin
      burst_store <= grant_store;
      burst_head  <= grant_store ? store_pick : out_pick;
    end
  end

  // ==========================================================================
  // Stream buffers
  // ==========================================================================

  // The partition leaves HEAD zero in an output header, and the top fills
  // it with the granted partition.
  logic                 out_write;
  logic                 store_write;
  logic [BEAT_BITS-1:0] out_beat;

  assign out_write   = beat_valid && !burst_store;
  assign store_write = beat_valid && burst_store;

  always_comb begin
    out_beat = beat_data;
    if (burst_first) begin
      out_beat[HDR_HEAD_LSB +: 3] = burst_head;
    end
  end

  lre_top_buffer #(
    .DEPTH (OUT_BURST),
    .BURST (OUT_BURST)
  ) u_out_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (out_write),
    .write_data (out_beat),
    .room       (out_room),
    .allow      (1'b1),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  lre_top_buffer #(
    .DEPTH (STORE_DEPTH),
    .BURST (STORE_BURST)
  ) u_store_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (store_write),
    .write_data (beat_data),
    .room       (store_room),
    .allow      (copies_valid),
    .out_valid  (state_store_valid),
    .out_ready  (state_store_ready),
    .out_data   (state_store_data)
  );

endmodule
