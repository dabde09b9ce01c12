// ============================================================================
// lre_top_registers.sv       AHB-Lite register slave
// ============================================================================

module lre_top_registers
  import lre_pkg::*;
(
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                scan_en,

  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  input  logic                status_busy,
  input  logic                status_core_ready,
  output logic                ctrl_enable,
  output logic [HEADS*16-1:0] shift_value,
  output logic                command_write,
  output logic [4:0]          command_value
);

  localparam logic [31:0] ID_VALUE     = 32'h4C52_4501;
  localparam logic [3:0]  INDEX_ID     = 4'd0;
  localparam logic [3:0]  INDEX_CTRL   = 4'd1;
  localparam logic [3:0]  INDEX_STATUS = 4'd2;
  localparam logic [3:0]  INDEX_CMD    = 4'd3;
  localparam logic [3:0]  INDEX_SHIFT  = 4'd4;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       error_first;
  logic       transfer;
  logic       word_offset;
  logic [3:0] index;
  logic       size_error;
  logic       command_error;
  logic       error;
  logic       busy_next;

  assign transfer      = hsel && hready && htrans[1] && !error_first;
  assign word_offset   = (haddr[11:6] == 6'd0) && (haddr[1:0] == 2'd0);
  assign index         = haddr[5:2];
  assign size_error    = hsize != 3'd2;
  assign busy_next     = status_busy || command_write;
  assign command_error = hwrite && word_offset && (index == INDEX_CMD) && (busy_next || !status_core_ready);
  assign error         = transfer && (size_error || command_error);

  // ==========================================================================
  // Data phase and response
  // ==========================================================================

  // An ERROR takes two cycles, the first with hreadyout low
  logic       write_pending;
  logic [3:0] write_index;
  logic       read_pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      error_first   <= 1'b0;
      hresp         <= 1'b0;
    end else begin
      write_pending <= transfer && hwrite && !error && word_offset;
      error_first   <= error;
      hresp         <= error || error_first;
    end
  end

  assign hreadyout = !error_first;

  always_ff @(posedge hclk) begin
    write_index <= index;
  end

  assign read_pending = transfer && !hwrite && !error && word_offset;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                   write_taken;
  logic                   ctrl_write;
  logic [HEADS-1:0]       shift_write;
  logic [4:0]             command;
  logic [HEADS-1:0][15:0] shift;

  // A write whose data phase ends at an edge that samples hresetn low is
  // ignored. write_pending clears only at that edge, and command_write
  // reaches the crossing, whose command request a fabric reset leaves alone.
  assign write_taken   = write_pending && hresetn;
  assign ctrl_write    = write_taken && (write_index == INDEX_CTRL);
  assign command_write = write_taken && (write_index == INDEX_CMD);
  assign command_value = hwdata[4:0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_enable <= hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command <= '0;
    end else if (command_write) begin
      command <= command_value;
    end
  end

  // One clock gate per SHIFT register, opened for a write or a reset
  for (genvar h = 0; h < HEADS; h++) begin : g_shift
    logic        shift_clk;
    logic [15:0] value;

    assign shift_write[h] = write_taken && (write_index == INDEX_SHIFT + 4'(h));

    lre_clock_gate u_shift_gate (
      .clk       (hclk),
      .enable    (shift_write[h] || !hresetn),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      if (!hresetn) begin
        value <= '0;
      end else begin
        value <= hwdata[15:0];
      end
    end

    assign shift[h] = value;
  end

  assign shift_value = shift;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Read data shows each register as it is after the current edge, so that
  // a read right after a write returns the written value.
  logic                   ctrl_next;
  logic [4:0]             command_next;
  logic [HEADS-1:0][15:0] shift_next;
  logic [31:0]            read_value;

  assign ctrl_next    = ctrl_write ? hwdata[0] : ctrl_enable;
  assign command_next = command_write ? command_value : command;

  for (genvar h = 0; h < HEADS; h++) begin : g_shift_next
    assign shift_next[h] = shift_write[h] ? hwdata[15:0] : shift[h];
  end

  always_comb begin
    read_value = '0;
    case (index)
      INDEX_ID     : read_value = ID_VALUE;
      INDEX_CTRL   : read_value[0] = ctrl_next;
      INDEX_STATUS : read_value[1:0] = {status_core_ready, busy_next};
      INDEX_CMD    : read_value[4:0] = command_next;
      default      : begin
        if (index < INDEX_SHIFT + 4'(HEADS)) begin
          read_value[15:0] = shift_next[3'(index - INDEX_SHIFT)];
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_pending ? read_value : '0;
    end
  end

endmodule
