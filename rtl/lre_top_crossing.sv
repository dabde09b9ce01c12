// ============================================================================
// lre_top_crossing.sv        Register and command crossing, hclk and clk
// ============================================================================

module lre_top_crossing
  import lre_pkg::*;
(
  input  logic                  scan_en,

  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ctrl_enable,
  input  logic [HEADS*16-1:0]   shift_value,
  input  logic                  command_write,
  input  logic [4:0]            command_value,
  output logic                  status_busy,
  output logic                  status_core_ready,

  input  logic                  clk,
  input  logic                  synced_rst_n,
  input  logic                  core_rst_n,
  output logic                  copies_valid,
  output logic                  enable_copy,
  output logic [HEADS*16-1:0]   shift_copy,
  output logic                  command_start,
  output logic [4:0]            command_copy,
  input  logic                  command_active,
  input  logic                  command_done
);

  // After a reset the core waits 15 cycles before it asks for values. An
  // answer to a request from before the reset is seen within 11 cycles of
  // the reset (three hclk and three clk edges), and must not pass for the
  // refresh.
  localparam int GUARD_BITS = 4;

  // ==========================================================================
  // Each side's view of the other side's reset
  // ==========================================================================

  logic core_rst_n_fabric;
  logic fabric_rst_n_core;
  logic session_rst_n;

  lre_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .in    (synced_rst_n),
    .out   (core_rst_n_fabric)
  );

  lre_sync u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (hresetn),
    .out   (fabric_rst_n_core)
  );

  assign session_rst_n = core_rst_n && fabric_rst_n_core;

  // ==========================================================================
  // Register mirror, fabric side
  // ==========================================================================

  // The core pulls the whole value with a four-phase handshake. The held
  // value is loaded when a request is first seen and stays still until the
  // core has dropped its request and the acknowledge has fallen.
  logic                refresh_request;
  logic                refresh_request_fabric;
  logic                refresh_ack;
  logic                hold_load;
  logic                hold_clk;
  logic                hold_enable;
  logic [HEADS*16-1:0] hold_shift;

  lre_sync u_refresh_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .in    (refresh_request),
    .out   (refresh_request_fabric)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn || !core_rst_n_fabric) begin
      refresh_ack <= 1'b0;
    end else begin
      refresh_ack <= refresh_request_fabric;
    end
  end

  assign hold_load = refresh_request_fabric && !refresh_ack && hresetn && core_rst_n_fabric;

  lre_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_enable <= ctrl_enable;
    hold_shift  <= shift_value;
  end

  // ==========================================================================
  // Register mirror, core side
  // ==========================================================================

  logic                  refresh_ack_core;
  logic                  refresh_start;
  logic                  refresh_capture;
  logic [GUARD_BITS-1:0] guard;
  logic                  guard_done;
  logic                  copy_clk;
  logic                  core_refreshed;

  lre_sync u_refresh_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (refresh_ack),
    .out   (refresh_ack_core)
  );

  assign guard_done      = &guard;
  assign refresh_start   = !refresh_request && !refresh_ack_core && guard_done;
  assign refresh_capture = refresh_request && refresh_ack_core && session_rst_n;

  always_ff @(posedge clk) begin
    if (!session_rst_n) begin
      guard           <= '0;
      refresh_request <= 1'b0;
      copies_valid    <= 1'b0;
    end else begin
      if (!guard_done) begin
        guard <= guard + 1'b1;
      end
      if (refresh_capture) begin
        refresh_request <= 1'b0;
        copies_valid    <= 1'b1;
      end else if (refresh_start) begin
        refresh_request <= 1'b1;
      end
    end
  end

  // Cleared by a core reset only, so that a fabric reset alone leaves
  // STATUS.CORE_READY set and a running command linked to its BUSY
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_refreshed <= 1'b0;
    end else if (refresh_capture) begin
      core_refreshed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable_copy <= 1'b0;
    end else if (refresh_capture) begin
      enable_copy <= hold_enable;
    end
  end

  lre_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (refresh_capture),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    shift_copy <= hold_shift;
  end

  // ==========================================================================
  // Command, fabric side
  // ==========================================================================

  // The request is dropped when the core is seen not ready, which covers a
  // core reset too short for u_core_reset_sync to catch, because the
  // refresh that follows every core reset takes more than 20 cycles. A
  // fabric reset keeps it. The core may have taken the command already, and
  // its busy flag reaches hclk only two or three edges later, so BUSY would
  // read 0 in between.
  logic       command_request;
  logic       command_ack;
  logic       command_ack_fabric;
  logic       core_busy_fabric;
  logic       core_ready_fabric;
  logic [4:0] command_hold;

  lre_sync u_command_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .in    (command_ack),
    .out   (command_ack_fabric)
  );

  lre_sync u_core_busy_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .in    (command_active),
    .out   (core_busy_fabric)
  );

  lre_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .in    (core_refreshed),
    .out   (core_ready_fabric)
  );

  always_ff @(posedge hclk) begin
    if (!core_ready_fabric) begin
      command_request <= 1'b0;
    end else if (command_write) begin
      command_request <= 1'b1;
    end else if (command_ack_fabric) begin
      command_request <= 1'b0;
    end
  end

  // Kept through a fabric reset, because the core may be taking it then
  always_ff @(posedge hclk) begin
    if (command_write) begin
      command_hold <= command_value;
    end
  end

  assign status_busy       = command_request || command_ack_fabric || core_busy_fabric;
  assign status_core_ready = core_ready_fabric;

  // ==========================================================================
  // Command, core side
  // ==========================================================================

  // A command starts only on a rising request seen after the last core
  // reset, so a request left over from before it never repeats. A fabric
  // reset leaves the handshake alone, so a command written before it runs
  // once and is acknowledged.
  logic command_request_core;
  logic command_armed;
  logic command_linked;

  lre_sync u_command_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (command_request),
    .out   (command_request_core)
  );

  assign command_start = command_armed && command_request_core && !command_active && session_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_armed  <= 1'b0;
      command_linked <= 1'b0;
      command_ack    <= 1'b0;
    end else begin
      if (command_start) begin
        command_armed <= 1'b0;
      end else if (!command_request_core && !command_ack) begin
        command_armed <= 1'b1;
      end
      if (command_start) begin
        command_linked <= 1'b1;
      end else if (command_done) begin
        command_linked <= 1'b0;
      end
      if (command_done && command_linked) begin
        command_ack <= 1'b1;
      end else if (!command_request_core) begin
        command_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      command_copy <= command_hold;
    end
  end

endmodule
