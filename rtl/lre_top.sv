// ============================================================================
// lre_top.sv                 LRE state engine top level
// ============================================================================

module lre_top
  import lre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  tok_valid,
  output logic                  tok_ready,
  input  logic [BEAT_BITS-1:0]  tok_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_BITS-1:0]  out_data,

  input  logic                  state_load_valid,
  output logic                  state_load_ready,
  input  logic [BEAT_BITS-1:0]  state_load_data,
  output logic                  state_store_valid,
  input  logic                  state_store_ready,
  output logic [BEAT_BITS-1:0]  state_store_data,

  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  input  logic                  scan_en,
  input  logic [TOP_SCAN-1:0]   scan_in,
  output logic [TOP_SCAN-1:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic synced_rst_n;
  logic root_rst_n;
  logic core_rst_n;

  lre_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .synced_rst_n (synced_rst_n),
    .root_rst_n   (root_rst_n),
    .top_rst_n    (core_rst_n)
  );

  // ==========================================================================
  // Registers and crossing
  // ==========================================================================

  logic                ctrl_enable;
  logic [HEADS*16-1:0] shift_value;
  logic                command_write;
  logic [4:0]          command_value;
  logic                status_busy;
  logic                status_core_ready;

  lre_top_registers u_registers (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .status_busy       (status_busy),
    .status_core_ready (status_core_ready),
    .ctrl_enable       (ctrl_enable),
    .shift_value       (shift_value),
    .command_write     (command_write),
    .command_value     (command_value)
  );

  logic                copies_valid;
  logic                enable_copy;
  logic [HEADS*16-1:0] shift_copy;
  logic                command_start;
  logic [4:0]          command_copy;
  logic                command_active;
  logic                command_done;

  lre_top_crossing u_crossing (
    .scan_en           (scan_en),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ctrl_enable       (ctrl_enable),
    .shift_value       (shift_value),
    .command_write     (command_write),
    .command_value     (command_value),
    .status_busy       (status_busy),
    .status_core_ready (status_core_ready),
    .clk               (clk),
    .synced_rst_n      (synced_rst_n),
    .core_rst_n        (core_rst_n),
    .copies_valid      (copies_valid),
    .enable_copy       (enable_copy),
    .shift_copy        (shift_copy),
    .command_start     (command_start),
    .command_copy      (command_copy),
    .command_active    (command_active),
    .command_done      (command_done)
  );

  // ==========================================================================
  // Context controller
  // ==========================================================================

  logic       command_pending;
  logic [1:0] command_op;
  logic [2:0] command_head;
  logic       command_slot;
  logic       command_sent;
  logic       load_allow;
  logic       load_permit;
  logic       load_sent;
  logic       load_start;

  lre_top_context u_context (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .command_start     (command_start),
    .command_copy      (command_copy),
    .command_active    (command_active),
    .command_done      (command_done),
    .command_pending   (command_pending),
    .command_op        (command_op),
    .command_head      (command_head),
    .command_slot      (command_slot),
    .command_sent      (command_sent),
    .copies_valid      (copies_valid),
    .load_allow        (load_allow),
    .load_permit       (load_permit),
    .load_sent         (load_sent),
    .load_start        (load_start),
    .state_load_valid  (state_load_valid),
    .state_load_ready  (state_load_ready),
    .state_store_valid (state_store_valid),
    .state_store_ready (state_store_ready)
  );

  // ==========================================================================
  // Distributor
  // ==========================================================================

  logic [HEADS-1:0]     column_rx_valid;
  logic                 column_rx_load;
  logic [BEAT_BITS-1:0] column_rx_data;
  logic [HEADS-1:0]     column_rx_credit;
  logic [HEADS-1:0]     column_rx_load_ready;

  lre_top_distributor u_distributor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_data         (tok_data),
    .state_load_valid (state_load_valid),
    .state_load_ready (state_load_ready),
    .state_load_data  (state_load_data),
    .copies_valid     (copies_valid),
    .enable_copy      (enable_copy),
    .shift_copy       (shift_copy),
    .command_pending  (command_pending),
    .command_op       (command_op),
    .command_head     (command_head),
    .command_slot     (command_slot),
    .command_sent     (command_sent),
    .load_allow       (load_allow),
    .load_permit      (load_permit),
    .load_sent        (load_sent),
    .load_start       (load_start),
    .rx_valid         (column_rx_valid),
    .rx_load          (column_rx_load),
    .rx_data          (column_rx_data),
    .rx_credit        (column_rx_credit),
    .rx_load_ready    (column_rx_load_ready)
  );

  // ==========================================================================
  // Collector
  // ==========================================================================

  logic [HEADS-1:0][1:0] column_tx_req;
  logic [HEADS-1:0][1:0] column_tx_grant;
  logic                  left_tx_valid;
  logic                  left_tx_last;
  logic [BEAT_BITS-1:0]  left_tx_data;
  logic                  right_tx_valid;
  logic                  right_tx_last;
  logic [BEAT_BITS-1:0]  right_tx_data;

  lre_top_collector u_collector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_req            (column_tx_req),
    .tx_grant          (column_tx_grant),
    .tx_valid          ({right_tx_valid, left_tx_valid}),
    .tx_last           ({right_tx_last, left_tx_last}),
    .tx_data           ({right_tx_data, left_tx_data}),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .copies_valid      (copies_valid),
    .state_store_valid (state_store_valid),
    .state_store_ready (state_store_ready),
    .state_store_data  (state_store_data)
  );

  // ==========================================================================
  // Spine stages
  // ==========================================================================

  // Every partition sits behind one branch stage and one partition stage in
  // each direction. The left branch orders its partitions in pairs by spine
  // position (u_head0 and u_head5, u_head1 and u_head6, u_head2 and u_head7),
  // and the right branch takes u_head3 and u_head4. The transmit bus of
  // u_spine_head05 joins that of u_spine_head16 after its registers, and
  // u_spine_head4's joins u_spine_head3's, so that the spine carries one
  // transmit bus at every point.
  logic [HEADS-1:0]                head_rx_valid;
  logic [HEADS-1:0]                head_rx_credit;
  logic [HEADS-1:0]                head_rx_load_ready;
  logic [HEADS-1:0][1:0]           head_tx_req;
  logic [HEADS-1:0][1:0]           head_tx_grant;
  logic [HEADS-1:0]                head_tx_valid;
  logic [HEADS-1:0]                head_tx_last;
  logic [HEADS-1:0][BEAT_BITS-1:0] head_tx_data;

  logic                      left_rst_n;
  logic [5:0]                left_rx_valid;
  logic                      left_rx_load;
  logic [BEAT_BITS-1:0]      left_rx_data;
  logic [5:0][1:0]           left_tx_grant;
  logic [5:0]                left_rx_credit;
  logic [5:0]                left_rx_load_ready;
  logic [5:0][1:0]           left_tx_req;
  logic [1:0]                left_bus_valid;
  logic [1:0]                left_bus_last;
  logic [1:0][BEAT_BITS-1:0] left_bus_data;
  logic                      head05_bus_valid;
  logic                      head05_bus_last;
  logic [BEAT_BITS-1:0]      head05_bus_data;

  logic                      right_rst_n;
  logic [1:0]                right_rx_valid;
  logic                      right_rx_load;
  logic [BEAT_BITS-1:0]      right_rx_data;
  logic [1:0][1:0]           right_tx_grant;
  logic [1:0]                right_rx_credit;
  logic [1:0]                right_rx_load_ready;
  logic [1:0][1:0]           right_tx_req;
  logic                      right_bus_valid;
  logic                      right_bus_last;
  logic [BEAT_BITS-1:0]      right_bus_data;
  logic                      head4_bus_valid;
  logic                      head4_bus_last;
  logic [BEAT_BITS-1:0]      head4_bus_data;

  // Left arm
  lre_top_spine_stage #(
    .PARTITIONS (6),
    .BUSES      (2)
  ) u_spine_left (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (root_rst_n),
    .rst_n_out         (left_rst_n),
    .rx_valid_in       ({column_rx_valid[7], column_rx_valid[2],
                          column_rx_valid[6], column_rx_valid[1],
                          column_rx_valid[5], column_rx_valid[0]}),
    .rx_load_in        (column_rx_load),
    .rx_data_in        (column_rx_data),
    .tx_grant_in       ({column_tx_grant[7], column_tx_grant[2],
                          column_tx_grant[6], column_tx_grant[1],
                          column_tx_grant[5], column_tx_grant[0]}),
    .rx_valid_out      (left_rx_valid),
    .rx_load_out       (left_rx_load),
    .rx_data_out       (left_rx_data),
    .tx_grant_out      (left_tx_grant),
    .rx_credit_in      (left_rx_credit),
    .rx_load_ready_in  (left_rx_load_ready),
    .tx_req_in         (left_tx_req),
    .tx_valid_in       (left_bus_valid),
    .tx_last_in        (left_bus_last),
    .tx_data_in        (left_bus_data),
    .chain_valid       (1'b0),
    .chain_last        (1'b0),
    .chain_data        ('0),
    .rx_credit_out     ({column_rx_credit[7], column_rx_credit[2],
                          column_rx_credit[6], column_rx_credit[1],
                          column_rx_credit[5], column_rx_credit[0]}),
    .rx_load_ready_out ({column_rx_load_ready[7], column_rx_load_ready[2],
                          column_rx_load_ready[6], column_rx_load_ready[1],
                          column_rx_load_ready[5], column_rx_load_ready[0]}),
    .tx_req_out        ({column_tx_req[7], column_tx_req[2],
                          column_tx_req[6], column_tx_req[1],
                          column_tx_req[5], column_tx_req[0]}),
    .tx_valid_out      (left_tx_valid),
    .tx_last_out       (left_tx_last),
    .tx_data_out       (left_tx_data)
  );

  logic                 head05_rst_n;
  logic                 head05_rx_load;
  logic [BEAT_BITS-1:0] head05_rx_data;

  lre_top_spine_stage #(
    .PARTITIONS (2),
    .BUSES      (2)
  ) u_spine_head05 (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (left_rst_n),
    .rst_n_out         (head05_rst_n),
    .rx_valid_in       (left_rx_valid[1:0]),
    .rx_load_in        (left_rx_load),
    .rx_data_in        (left_rx_data),
    .tx_grant_in       (left_tx_grant[1:0]),
    .rx_valid_out      ({head_rx_valid[5], head_rx_valid[0]}),
    .rx_load_out       (head05_rx_load),
    .rx_data_out       (head05_rx_data),
    .tx_grant_out      ({head_tx_grant[5], head_tx_grant[0]}),
    .rx_credit_in      ({head_rx_credit[5], head_rx_credit[0]}),
    .rx_load_ready_in  ({head_rx_load_ready[5], head_rx_load_ready[0]}),
    .tx_req_in         ({head_tx_req[5], head_tx_req[0]}),
    .tx_valid_in       ({head_tx_valid[5], head_tx_valid[0]}),
    .tx_last_in        ({head_tx_last[5], head_tx_last[0]}),
    .tx_data_in        ({head_tx_data[5], head_tx_data[0]}),
    .chain_valid       (1'b0),
    .chain_last        (1'b0),
    .chain_data        ('0),
    .rx_credit_out     (left_rx_credit[1:0]),
    .rx_load_ready_out (left_rx_load_ready[1:0]),
    .tx_req_out        (left_tx_req[1:0]),
    .tx_valid_out      (head05_bus_valid),
    .tx_last_out       (head05_bus_last),
    .tx_data_out       (head05_bus_data)
  );

  logic                 head16_rst_n;
  logic                 head16_rx_load;
  logic [BEAT_BITS-1:0] head16_rx_data;

  lre_top_spine_stage #(
    .PARTITIONS (2),
    .BUSES      (2)
  ) u_spine_head16 (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (left_rst_n),
    .rst_n_out         (head16_rst_n),
    .rx_valid_in       (left_rx_valid[3:2]),
    .rx_load_in        (left_rx_load),
    .rx_data_in        (left_rx_data),
    .tx_grant_in       (left_tx_grant[3:2]),
    .rx_valid_out      ({head_rx_valid[6], head_rx_valid[1]}),
    .rx_load_out       (head16_rx_load),
    .rx_data_out       (head16_rx_data),
    .tx_grant_out      ({head_tx_grant[6], head_tx_grant[1]}),
    .rx_credit_in      ({head_rx_credit[6], head_rx_credit[1]}),
    .rx_load_ready_in  ({head_rx_load_ready[6], head_rx_load_ready[1]}),
    .tx_req_in         ({head_tx_req[6], head_tx_req[1]}),
    .tx_valid_in       ({head_tx_valid[6], head_tx_valid[1]}),
    .tx_last_in        ({head_tx_last[6], head_tx_last[1]}),
    .tx_data_in        ({head_tx_data[6], head_tx_data[1]}),
    .chain_valid       (head05_bus_valid),
    .chain_last        (head05_bus_last),
    .chain_data        (head05_bus_data),
    .rx_credit_out     (left_rx_credit[3:2]),
    .rx_load_ready_out (left_rx_load_ready[3:2]),
    .tx_req_out        (left_tx_req[3:2]),
    .tx_valid_out      (left_bus_valid[0]),
    .tx_last_out       (left_bus_last[0]),
    .tx_data_out       (left_bus_data[0])
  );

  logic                 head27_rst_n;
  logic                 head27_rx_load;
  logic [BEAT_BITS-1:0] head27_rx_data;

  lre_top_spine_stage #(
    .PARTITIONS (2),
    .BUSES      (2)
  ) u_spine_head27 (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (left_rst_n),
    .rst_n_out         (head27_rst_n),
    .rx_valid_in       (left_rx_valid[5:4]),
    .rx_load_in        (left_rx_load),
    .rx_data_in        (left_rx_data),
    .tx_grant_in       (left_tx_grant[5:4]),
    .rx_valid_out      ({head_rx_valid[7], head_rx_valid[2]}),
    .rx_load_out       (head27_rx_load),
    .rx_data_out       (head27_rx_data),
    .tx_grant_out      ({head_tx_grant[7], head_tx_grant[2]}),
    .rx_credit_in      ({head_rx_credit[7], head_rx_credit[2]}),
    .rx_load_ready_in  ({head_rx_load_ready[7], head_rx_load_ready[2]}),
    .tx_req_in         ({head_tx_req[7], head_tx_req[2]}),
    .tx_valid_in       ({head_tx_valid[7], head_tx_valid[2]}),
    .tx_last_in        ({head_tx_last[7], head_tx_last[2]}),
    .tx_data_in        ({head_tx_data[7], head_tx_data[2]}),
    .chain_valid       (1'b0),
    .chain_last        (1'b0),
    .chain_data        ('0),
    .rx_credit_out     (left_rx_credit[5:4]),
    .rx_load_ready_out (left_rx_load_ready[5:4]),
    .tx_req_out        (left_tx_req[5:4]),
    .tx_valid_out      (left_bus_valid[1]),
    .tx_last_out       (left_bus_last[1]),
    .tx_data_out       (left_bus_data[1])
  );

  // Right arm
  lre_top_spine_stage #(
    .PARTITIONS (2),
    .BUSES      (1)
  ) u_spine_right (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (root_rst_n),
    .rst_n_out         (right_rst_n),
    .rx_valid_in       ({column_rx_valid[4], column_rx_valid[3]}),
    .rx_load_in        (column_rx_load),
    .rx_data_in        (column_rx_data),
    .tx_grant_in       ({column_tx_grant[4], column_tx_grant[3]}),
    .rx_valid_out      (right_rx_valid),
    .rx_load_out       (right_rx_load),
    .rx_data_out       (right_rx_data),
    .tx_grant_out      (right_tx_grant),
    .rx_credit_in      (right_rx_credit),
    .rx_load_ready_in  (right_rx_load_ready),
    .tx_req_in         (right_tx_req),
    .tx_valid_in       (right_bus_valid),
    .tx_last_in        (right_bus_last),
    .tx_data_in        (right_bus_data),
    .chain_valid       (1'b0),
    .chain_last        (1'b0),
    .chain_data        ('0),
    .rx_credit_out     ({column_rx_credit[4], column_rx_credit[3]}),
    .rx_load_ready_out ({column_rx_load_ready[4], column_rx_load_ready[3]}),
    .tx_req_out        ({column_tx_req[4], column_tx_req[3]}),
    .tx_valid_out      (right_tx_valid),
    .tx_last_out       (right_tx_last),
    .tx_data_out       (right_tx_data)
  );

  logic                 head3_rst_n;
  logic                 head3_rx_load;
  logic [BEAT_BITS-1:0] head3_rx_data;

  lre_top_spine_stage #(
    .PARTITIONS (1),
    .BUSES      (1)
  ) u_spine_head3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (right_rst_n),
    .rst_n_out         (head3_rst_n),
    .rx_valid_in       (right_rx_valid[0]),
    .rx_load_in        (right_rx_load),
    .rx_data_in        (right_rx_data),
    .tx_grant_in       (right_tx_grant[0]),
    .rx_valid_out      (head_rx_valid[3]),
    .rx_load_out       (head3_rx_load),
    .rx_data_out       (head3_rx_data),
    .tx_grant_out      (head_tx_grant[3]),
    .rx_credit_in      (head_rx_credit[3]),
    .rx_load_ready_in  (head_rx_load_ready[3]),
    .tx_req_in         (head_tx_req[3]),
    .tx_valid_in       (head_tx_valid[3]),
    .tx_last_in        (head_tx_last[3]),
    .tx_data_in        (head_tx_data[3]),
    .chain_valid       (head4_bus_valid),
    .chain_last        (head4_bus_last),
    .chain_data        (head4_bus_data),
    .rx_credit_out     (right_rx_credit[0]),
    .rx_load_ready_out (right_rx_load_ready[0]),
    .tx_req_out        (right_tx_req[0]),
    .tx_valid_out      (right_bus_valid),
    .tx_last_out       (right_bus_last),
    .tx_data_out       (right_bus_data)
  );

  logic                 head4_rst_n;
  logic                 head4_rx_load;
  logic [BEAT_BITS-1:0] head4_rx_data;

  lre_top_spine_stage #(
    .PARTITIONS (1),
    .BUSES      (1)
  ) u_spine_head4 (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n_in          (right_rst_n),
    .rst_n_out         (head4_rst_n),
    .rx_valid_in       (right_rx_valid[1]),
    .rx_load_in        (right_rx_load),
    .rx_data_in        (right_rx_data),
    .tx_grant_in       (right_tx_grant[1]),
    .rx_valid_out      (head_rx_valid[4]),
    .rx_load_out       (head4_rx_load),
    .rx_data_out       (head4_rx_data),
    .tx_grant_out      (head_tx_grant[4]),
    .rx_credit_in      (head_rx_credit[4]),
    .rx_load_ready_in  (head_rx_load_ready[4]),
    .tx_req_in         (head_tx_req[4]),
    .tx_valid_in       (head_tx_valid[4]),
    .tx_last_in        (head_tx_last[4]),
    .tx_data_in        (head_tx_data[4]),
    .chain_valid       (1'b0),
    .chain_last        (1'b0),
    .chain_data        ('0),
    .rx_credit_out     (right_rx_credit[1]),
    .rx_load_ready_out (right_rx_load_ready[1]),
    .tx_req_out        (right_tx_req[1]),
    .tx_valid_out      (head4_bus_valid),
    .tx_last_out       (head4_bus_last),
    .tx_data_out       (head4_bus_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  lre_head u_head0 (
    .clk           (clk),
    .rst_n         (head05_rst_n),
    .rx_valid      (head_rx_valid[0]),
    .rx_load       (head05_rx_load),
    .rx_data       (head05_rx_data),
    .rx_credit     (head_rx_credit[0]),
    .rx_load_ready (head_rx_load_ready[0]),
    .tx_req        (head_tx_req[0]),
    .tx_grant      (head_tx_grant[0]),
    .tx_valid      (head_tx_valid[0]),
    .tx_last       (head_tx_last[0]),
    .tx_data       (head_tx_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  lre_head u_head1 (
    .clk           (clk),
    .rst_n         (head16_rst_n),
    .rx_valid      (head_rx_valid[1]),
    .rx_load       (head16_rx_load),
    .rx_data       (head16_rx_data),
    .rx_credit     (head_rx_credit[1]),
    .rx_load_ready (head_rx_load_ready[1]),
    .tx_req        (head_tx_req[1]),
    .tx_grant      (head_tx_grant[1]),
    .tx_valid      (head_tx_valid[1]),
    .tx_last       (head_tx_last[1]),
    .tx_data       (head_tx_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  lre_head u_head2 (
    .clk           (clk),
    .rst_n         (head27_rst_n),
    .rx_valid      (head_rx_valid[2]),
    .rx_load       (head27_rx_load),
    .rx_data       (head27_rx_data),
    .rx_credit     (head_rx_credit[2]),
    .rx_load_ready (head_rx_load_ready[2]),
    .tx_req        (head_tx_req[2]),
    .tx_grant      (head_tx_grant[2]),
    .tx_valid      (head_tx_valid[2]),
    .tx_last       (head_tx_last[2]),
    .tx_data       (head_tx_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  lre_head u_head3 (
    .clk           (clk),
    .rst_n         (head3_rst_n),
    .rx_valid      (head_rx_valid[3]),
    .rx_load       (head3_rx_load),
    .rx_data       (head3_rx_data),
    .rx_credit     (head_rx_credit[3]),
    .rx_load_ready (head_rx_load_ready[3]),
    .tx_req        (head_tx_req[3]),
    .tx_grant      (head_tx_grant[3]),
    .tx_valid      (head_tx_valid[3]),
    .tx_last       (head_tx_last[3]),
    .tx_data       (head_tx_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  lre_head u_head4 (
    .clk           (clk),
    .rst_n         (head4_rst_n),
    .rx_valid      (head_rx_valid[4]),
    .rx_load       (head4_rx_load),
    .rx_data       (head4_rx_data),
    .rx_credit     (head_rx_credit[4]),
    .rx_load_ready (head_rx_load_ready[4]),
    .tx_req        (head_tx_req[4]),
    .tx_grant      (head_tx_grant[4]),
    .tx_valid      (head_tx_valid[4]),
    .tx_last       (head_tx_last[4]),
    .tx_data       (head_tx_data[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  lre_head u_head5 (
    .clk           (clk),
    .rst_n         (head05_rst_n),
    .rx_valid      (head_rx_valid[5]),
    .rx_load       (head05_rx_load),
    .rx_data       (head05_rx_data),
    .rx_credit     (head_rx_credit[5]),
    .rx_load_ready (head_rx_load_ready[5]),
    .tx_req        (head_tx_req[5]),
    .tx_grant      (head_tx_grant[5]),
    .tx_valid      (head_tx_valid[5]),
    .tx_last       (head_tx_last[5]),
    .tx_data       (head_tx_data[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  lre_head u_head6 (
    .clk           (clk),
    .rst_n         (head16_rst_n),
    .rx_valid      (head_rx_valid[6]),
    .rx_load       (head16_rx_load),
    .rx_data       (head16_rx_data),
    .rx_credit     (head_rx_credit[6]),
    .rx_load_ready (head_rx_load_ready[6]),
    .tx_req        (head_tx_req[6]),
    .tx_grant      (head_tx_grant[6]),
    .tx_valid      (head_tx_valid[6]),
    .tx_last       (head_tx_last[6]),
    .tx_data       (head_tx_data[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  lre_head u_head7 (
    .clk           (clk),
    .rst_n         (head27_rst_n),
    .rx_valid      (head_rx_valid[7]),
    .rx_load       (head27_rx_load),
    .rx_data       (head27_rx_data),
    .rx_credit     (head_rx_credit[7]),
    .rx_load_ready (head_rx_load_ready[7]),
    .tx_req        (head_tx_req[7]),
    .tx_grant      (head_tx_grant[7]),
    .tx_valid      (head_tx_valid[7]),
    .tx_last       (head_tx_last[7]),
    .tx_data       (head_tx_data[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Chains 32 (clk) and 33 (hclk) are stitched after placement
  assign scan_out[TOP_SCAN-2] = 1'b0;
  assign scan_out[TOP_SCAN-1] = 1'b0;

endmodule
