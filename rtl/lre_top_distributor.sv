// ============================================================================
// lre_top_distributor.sv     Token, command and load beats to partitions
// ============================================================================

module lre_top_distributor
  import lre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tok_valid,
  output logic                  tok_ready,
  input  logic [BEAT_BITS-1:0]  tok_data,

  input  logic                  state_load_valid,
  output logic                  state_load_ready,
  input  logic [BEAT_BITS-1:0]  state_load_data,

  input  logic                  copies_valid,
  input  logic                  enable_copy,
  input  logic [HEADS*16-1:0]   shift_copy,

  input  logic                  command_pending,
  input  logic [1:0]            command_op,
  input  logic [2:0]            command_head,
  input  logic                  command_slot,
  output logic                  command_sent,
  input  logic                  load_allow,
  input  logic                  load_permit,
  output logic                  load_sent,
  output logic                  load_start,

  output logic [HEADS-1:0]      rx_valid,
  output logic                  rx_load,
  output logic [BEAT_BITS-1:0]  rx_data,
  input  logic [HEADS-1:0]      rx_credit,
  input  logic [HEADS-1:0]      rx_load_ready
);

  localparam logic [4:0] BODY_BEATS = 5'(TOKEN_BEATS - 1);

  // ==========================================================================
  // Column registers from the spine
  // ==========================================================================

  logic [HEADS-1:0] credit_return;
  logic [HEADS-1:0] load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      load_ready    <= '0;
    end else begin
      credit_return <= rx_credit;
      load_ready    <= rx_load_ready;
    end
  end

  assign load_start = load_ready[command_head];

  // ==========================================================================
  // Token input register
  // ==========================================================================

  // A taken beat always goes to the bus in the next cycle, so one register
  // is enough behind the registered tok_ready.
  logic                 port_beat;
  logic [4:0]           port_remaining;
  logic                 port_idle;
  logic                 port_last;
  logic                 token_valid;
  logic                 token_first;
  logic [BEAT_BITS-1:0] token_data;
  logic                 token_clk;

  assign port_beat = tok_valid && tok_ready;
  assign port_idle = port_remaining == 5'd0;
  assign port_last = port_remaining == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_remaining <= '0;
      token_valid    <= 1'b0;
      token_first    <= 1'b0;
    end else begin
      if (port_beat) begin
        port_remaining <= port_idle ? BODY_BEATS : port_remaining - 1'b1;
      end
      token_valid <= port_beat;
      token_first <= port_beat && port_idle;
    end
  end

  lre_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (port_beat),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_data <= tok_data;
  end

  // ==========================================================================
  // Token credits
  // ==========================================================================

  logic [2:0]            token_head;
  logic [HEADS-1:0]      credit_take;
  logic [HEADS-1:0][1:0] credit;
  logic [HEADS-1:0][1:0] credit_next;
  logic [HEADS-1:0]      credit_free;
  logic                  header_seen;
  logic                  header_open;
  logic                  boundary_next;

  assign token_head = token_data[HDR_HEAD_LSB +: 3];

  for (genvar h = 0; h < HEADS; h++) begin : g_credit
    assign credit_take[h] = token_first && (token_head == 3'(h));
    assign credit_next[h] = credit[h] - 2'(credit_take[h]) + 2'(credit_return[h]);
    assign credit_free[h] = credit_next[h] != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {HEADS{2'(TOKEN_BUFFERS)}};
    end else begin
      credit <= credit_next;
    end
  end

  // tok_ready is decided a cycle ahead, before the next header is seen. It
  // stays high at a boundary while every partition has a free buffer, and
  // otherwise rises once a waiting header shows a partition with credit,
  // which costs that token one cycle. A pending command closes the input.
  assign header_seen   = tok_valid && port_idle && credit_free[tok_data[HDR_HEAD_LSB +: 3]];
  assign header_open   = copies_valid && enable_copy && !command_pending && ((&credit_free) || header_seen);
  assign boundary_next = port_beat ? port_last : port_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_ready <= 1'b0;
    end else begin
      tok_ready <= !boundary_next || header_open;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [2:0]           bus_head;
  logic [15:0]          head_shift;
  logic [7:0]           slot_shift;
  logic [BEAT_BITS-1:0] token_beat;
  logic [BEAT_BITS-1:0] command_beat;

  always_ff @(posedge clk) begin
    if (token_first) begin
      bus_head <= token_head;
    end
  end

  assign head_shift = shift_copy[16*token_head +: 16];
  assign slot_shift = token_data[HDR_SLOT] ? head_shift[15:8] : head_shift[7:0];

  always_comb begin
    token_beat = token_data;
    if (token_first) begin
      token_beat[HDR_OP_LSB +: 2]  = OP_TOKEN;
      token_beat[HDR_KV_LSB +: 4]  = slot_shift[3:0];
      token_beat[HDR_OUT_LSB +: 4] = slot_shift[7:4];
    end
  end

  always_comb begin
    command_beat                     = '0;
    command_beat[HDR_HEAD_LSB +: 3]  = command_head;
    command_beat[HDR_SLOT]           = command_slot;
    command_beat[HDR_OP_LSB +: 2]    = command_op;
  end

  // ==========================================================================
  // Load input
  // ==========================================================================

  logic                 load_valid;
  logic [BEAT_BITS-1:0] load_data;

  lre_top_skid u_load_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (load_allow),
    .in_valid  (state_load_valid),
    .in_ready  (state_load_ready),
    .in_data   (state_load_data),
    .out_valid (load_valid),
    .out_ready (load_sent),
    .out_data  (load_data)
  );

  // ==========================================================================
  // Receive bus
  // ==========================================================================

  // Token beats always win the bus. A command goes only when no token is
  // open, and a load beat never enters a token of its own partition.
  logic                 token_open_here;
  logic                 bus_send;
  logic [2:0]           bus_target;
  logic [BEAT_BITS-1:0] bus_beat;
  logic                 bus_clk;

  assign command_sent    = command_pending && !token_valid && port_idle && !tok_ready;
  assign token_open_here = !port_idle && (bus_head == command_head);
  assign load_sent       = load_valid && load_permit && !token_valid && !token_open_here;
  assign bus_send        = token_valid || command_sent || load_sent;

  always_comb begin
    if (token_valid) begin
      bus_target = token_first ? token_head : bus_head;
      bus_beat   = token_beat;
    end else if (command_sent) begin
      bus_target = command_head;
      bus_beat   = command_beat;
    end else begin
      bus_target = command_head;
      bus_beat   = load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= '0;
      rx_load  <= 1'b0;
    end else begin
      rx_valid <= bus_send ? HEADS'(1) << bus_target : '0;
      rx_load  <= load_sent;
    end
  end

  lre_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_send),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    rx_data <= bus_beat;
  end

endmodule
