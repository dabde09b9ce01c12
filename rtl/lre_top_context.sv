// ============================================================================
// lre_top_context.sv         Context save and load controller
// ============================================================================

module lre_top_context
  import lre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       command_start,
  input  logic [4:0] command_copy,
  output logic       command_active,
  output logic       command_done,

  output logic       command_pending,
  output logic [1:0] command_op,
  output logic [2:0] command_head,
  output logic       command_slot,
  input  logic       command_sent,

  input  logic       copies_valid,
  output logic       load_allow,
  output logic       load_permit,
  input  logic       load_sent,
  input  logic       load_start,
  input  logic       state_load_valid,
  input  logic       state_load_ready,

  input  logic       state_store_valid,
  input  logic       state_store_ready
);

  localparam int                   COUNT_BITS = $clog2(BEATS_PER_SLOT) + 1;
  localparam logic [COUNT_BITS-1:0] LAST_BEAT  = COUNT_BITS'(BEATS_PER_SLOT - 1);
  localparam logic [COUNT_BITS-1:0] ALL_BEATS  = COUNT_BITS'(BEATS_PER_SLOT);

  // CMD.OP is 0 for a save and 1 for a load
  logic command_load;

  assign command_head = command_copy[2:0];
  assign command_slot = command_copy[3];
  assign command_load = command_copy[4];
  assign command_op   = command_load ? OP_LOAD : OP_SAVE;

  // ==========================================================================
  // Beat counts
  // ==========================================================================

  // Loads are counted twice: beats taken at the port close state_load_ready
  // after the 512th, and beats sent on the bus end the command. Port beats
  // are registered before they are counted, to keep the ports off the
  // counters, so the load limit adds the beat not yet counted.
  localparam logic [COUNT_BITS-1:0] BEFORE_LAST = COUNT_BITS'(BEATS_PER_SLOT - 2);

  logic [COUNT_BITS-1:0] port_count;
  logic [COUNT_BITS-1:0] done_count;
  logic                  port_beat;
  logic                  load_beat;
  logic                  store_beat;
  logic                  done_beat;
  logic                  port_at_last;
  logic                  port_at_all;
  logic                  port_full_next;
  logic                  finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_beat  <= 1'b0;
      store_beat <= 1'b0;
    end else begin
      load_beat  <= state_load_valid && state_load_ready;
      store_beat <= state_store_valid && state_store_ready;
    end
  end

  assign port_beat      = state_load_valid && state_load_ready;
  assign port_at_last   = load_beat ? (port_count == BEFORE_LAST) : (port_count == LAST_BEAT);
  assign port_at_all    = load_beat ? (port_count == LAST_BEAT) : (port_count == ALL_BEATS);
  assign port_full_next = port_at_all || (port_beat && port_at_last);
  assign load_allow     = load_permit && copies_valid && !port_full_next;
  assign done_beat      = command_load ? load_sent : store_beat;
  assign finish         = command_active && done_beat && (done_count == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= '0;
      done_count <= '0;
    end else if (command_start) begin
      port_count <= '0;
      done_count <= '0;
    end else begin
      if (load_beat) begin
        port_count <= port_count + 1'b1;
      end
      if (command_active && done_beat) begin
        done_count <= done_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Command state
  // ==========================================================================

  logic load_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_active  <= 1'b0;
      command_pending <= 1'b0;
      command_done    <= 1'b0;
      load_open       <= 1'b0;
    end else begin
      command_done <= finish;
      if (command_start) begin
        command_active  <= 1'b1;
        command_pending <= 1'b1;
      end else if (finish) begin
        command_active <= 1'b0;
        load_open      <= 1'b0;
      end else if (command_sent) begin
        command_pending <= 1'b0;
        load_open       <= command_load;
      end
    end
  end

  // ==========================================================================
  // Load permit
  // ==========================================================================

  // The partition pulses rx_load_ready once, when the load starts on its
  // idle slot, and the pulse admits the whole image. The permit ends with
  // the image's last beat on the bus, before the next command can start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_permit <= 1'b0;
    end else if (finish) begin
      load_permit <= 1'b0;
    end else if (load_open && load_start) begin
      load_permit <= 1'b1;
    end
  end

endmodule
