// ============================================================================
// lre_tb.sv                  Self-checking testbench of lre_top
// ============================================================================

`timescale 1ns/1ps

module lre_tb;

  import lre_tb_pkg::*;

`ifdef LRE_REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  // Typical shifts of the sustained workload
  localparam int WORK_KV_SHIFT  = 4;
  localparam int WORK_OUT_SHIFT = 11;

  // A register write reaches the core within 64 cycles
  localparam int SETTLE_CYCLES  = 70;

  // The core first runs at the tenth or eleventh clk edge after rst_n
  // rises, and its refresh ends within 64 cycles after that
  localparam int RELEASE_CYCLES = 10;
  localparam int READY_CYCLES   = RELEASE_CYCLES + 1 + 64 + 1;

  // One row and one token at four lanes
  localparam int ROW_CYCLES     = 16;
  localparam int TOKEN_CYCLES   = ROWS * ROW_CYCLES;

  // A token's other 20 beats, its way to the partition and the credit's way back
  localparam int WAIT_MARGIN    = 64;

  // Core reset reaches the ports 3 cycles after rst_n falls, plus one port register
  localparam int RESET_CYCLES   = 4;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string  test_name;
  int     seed;
  real    clk_period;
  real    hclk_period;
  real    hclk_phase;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // hclk is 2.5 ns with a slow drift against clk, so the crossings see every
  // phase during a run.
  initial begin
    #0;
    hclk_period = 2.502;
    hclk_phase  = 0.113 + 0.097 * (seed % 11);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         tok_valid = 1'b0;
  logic         tok_ready;
  logic [127:0] tok_data = '0;

  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;

  logic         state_load_valid = 1'b0;
  logic         state_load_ready;
  logic [127:0] state_load_data = '0;

  logic         state_store_valid;
  logic         state_store_ready = 1'b0;
  logic [127:0] state_store_data;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic [33:0]  scan_out;

  lre_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tok_valid         (tok_valid),
    .tok_ready         (tok_ready),
    .tok_data          (tok_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .state_load_valid  (state_load_valid),
    .state_load_ready  (state_load_ready),
    .state_load_data   (state_load_data),
    .state_store_valid (state_store_valid),
    .state_store_ready (state_store_ready),
    .state_store_data  (state_store_data),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hreadyout),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .scan_en           (1'b0),
    .scan_in           (34'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Errors, verdict and watchdog
  // ==========================================================================

  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.3f ns, clk %0d: %s", $realtime, cycle, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // Mistakes of the bench's own sequencing, kept apart from device faults
  function automatic void bench_error(string message);
    report_error({"bench: ", message});
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  realtime watchdog_ns = 150000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    report_error($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  Random data_random;
  Random source_random;
  Random sink_random;
  Random store_random;
  Random load_random;

  initial begin
    #0;
    data_random   = new(64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03));
    source_random = new(data_random.state ^ 64'h1111_2222_3333_4444);
    sink_random   = new(data_random.state ^ 64'h5555_6666_7777_8888);
    store_random  = new(data_random.state ^ 64'h9999_AAAA_BBBB_CCCC);
    load_random   = new(data_random.state ^ 64'hDDDD_EEEE_FFFF_0123);
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // expected state of every head slot (index 2*head + slot)
  int      state_value [SLOTS][ROWS][COLS];
  bit      state_known [SLOTS];

  // shift fields and ENABLE as the core applies them
  int      kv_shift_core  [SLOTS];
  int      out_shift_core [SLOTS];
  realtime settle_until   [HEADS];
  bit      enable_register = 1'b0;
  realtime enable_off_from = 0.0;

  // command in flight
  int      command_slot = -1;
  realtime command_time = -1.0e9;

  Result   expected [SLOTS][$];
  int      tokens_accepted = 0;
  int      outputs_checked = 0;

  longint  output_cycle [HEADS][$];
  longint  output_end_cycle [HEADS][$];
  longint  accept_cycle [HEADS][$];
  int      output_order [$];

  function automatic void apply_token(Token token);
    int     index;
    int     kv_shift;
    int     out_shift;
    int     row;
    int     column;
    longint totals [COLS];
    int     value;
    Result  result;

    index = token.slot_index();
    token.number = tokens_accepted;
    tokens_accepted++;
    accept_cycle[token.head].push_back(cycle);

    if (!enable_register && $realtime > enable_off_from)
      report_error($sformatf("token %0d for head %0d accepted with CTRL.ENABLE = 0", token.number, token.head));
    if ($realtime < settle_until[token.head])
      bench_error($sformatf("token %0d for head %0d accepted while its SHIFT write settles", token.number, token.head));
    if (index == command_slot && $realtime > command_time - 3.0 * clk_period && $realtime < command_time + SETTLE_CYCLES * clk_period)
      bench_error($sformatf("token %0d accepted within the command window of its slot", token.number));
    if (!token.start && !state_known[index])
      bench_error($sformatf("token %0d without START for slot %0d.%0d, whose state is unknown", token.number, token.head, token.slot));

    kv_shift  = kv_shift_core[index];
    out_shift = out_shift_core[index];

    // update and column sums, one element per pass
    for (int j = 0; j < COLS; j++) totals[j] = 0;
    for (int e = 0; e < ROWS * COLS; e++) begin
      row    = e / COLS;
      column = e % COLS;
      state_value[index][row][column] = update_element(state_value[index][row][column], token.d[row], token.k[row],
                                                       token.v[column], kv_shift, token.start, REVISION_B);
      totals[column] += longint'(state_value[index][row][column]) * longint'(token.q[row]);
    end
    state_known[index] = 1'b1;

    // output
    result = new();
    result.token_number = token.number;
    result.accept_cycle = cycle;
    result.beat[0] = '0;
    result.beat[0][2:0] = 3'(token.head);
    result.beat[0][3]   = 1'(token.slot);
    for (int j = 0; j < COLS; j++) begin
      value = output_element(totals[j], out_shift);
      result.beat[1 + j/8][16*(j%8) +: 16] = 16'(value);
    end

    // outputs given by the reference model files
    if (token.has_file_result) begin
      for (int b = 0; b < OUT_BEATS; b++)
        if (token.file_result[b] !== result.beat[b]) begin
          report_error($sformatf("bench arithmetic differs from the model file: token %0d beat %0d: bench %h, file %h",
                                 token.number, b, result.beat[b], token.file_result[b]));
          break;
        end
    end

    expected[index].push_back(result);
  endfunction

  function automatic void image_of(int index, ref logic [127:0] image [IMAGE_BEATS]);
    for (int e = 0; e < ROWS * COLS; e++)
      image[e / 8][16*(e % 8) +: 16] = 16'(state_value[index][e / COLS][e % COLS]);
  endfunction

  function automatic void set_image(int index, const ref logic [127:0] image [IMAGE_BEATS]);
    for (int e = 0; e < ROWS * COLS; e++)
      state_value[index][e / COLS][e % COLS] = signed16(image[e / 8][16*(e % 8) +: 16]);
    state_known[index] = 1'b1;
  endfunction

  function automatic bit outputs_pending();
    for (int s = 0; s < SLOTS; s++)
      if (expected[s].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Token source
  // ==========================================================================

  Token    source_queue [$];
  Token    source_token;
  int      source_beat = 0;
  int      source_wait = 0;
  int      source_stall_percent = 0;
  bit      source_paused = 1'b0;
  bit      source_abort = 1'b0;
  longint  source_present_cycle = 0;
  longint  last_present_cycle = 0;
  longint  last_header_cycle = 0;
  bit      reset_disturbance = 1'b0;

  int      command_pending_slot = -1;
  int      shift_pending_head = -1;

  // no header for a slot from just before its command to the end of the crossing window
  function automatic bit source_may_start(Token token);
    int index = token.slot_index();
    if (source_paused || cycle < token.not_before || $realtime < settle_until[token.head]) return 1'b0;
    if (index == command_pending_slot || token.head == shift_pending_head) return 1'b0;
    if (index == command_slot && $realtime < command_time + SETTLE_CYCLES * clk_period) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (source_abort) begin
      source_abort = 1'b0;
      source_token = null;
      source_beat  = 0;
      source_wait  = 0;
      tok_valid   <= 1'b0;
    end else begin
      if (tok_valid && tok_ready) begin
        if (source_beat == 0) begin
          last_present_cycle = source_present_cycle;
          last_header_cycle  = cycle;
          source_token.header_cycle = cycle;
          apply_token(source_token);
        end
        source_beat++;
        if (source_beat == TOKEN_BEATS) begin
          source_token.last_beat_cycle = cycle;
          source_token = null;
          source_beat  = 0;
        end else if (source_beat == TOKEN_BEATS - 1 && source_token.late_cycles > 0) begin
          source_wait = source_token.late_cycles;
        end else if (source_random.chance(source_stall_percent)) begin
          source_wait = source_random.range(1, 4);
        end
      end else if (ports_judged && tok_ready === 1'bx) begin
        report_error("tok_ready is unknown");
      end else if (tok_valid && source_beat != 0 && !reset_disturbance && ports_judged) begin
        report_error($sformatf("tok_ready low inside a token, beat %0d of token %0d", source_beat, source_token.number));
      end

      // next beat; a beat that is offered stays until it transfers
      if (!(tok_valid && !tok_ready)) begin
        if (source_token == null && source_queue.size() != 0 && source_may_start(source_queue[0])) begin
          source_token = source_queue.pop_front();
          source_beat  = 0;
          source_wait  = 0;
        end
        if (source_token != null && source_wait == 0) begin
          if (source_beat == 0) source_present_cycle = cycle + 1;
          tok_valid <= 1'b1;
          tok_data  <= source_token.beat[source_beat];
        end else begin
          if (source_wait > 0) source_wait--;
          tok_valid <= 1'b0;
        end
      end
    end
  end

  function automatic bit source_idle();
    return source_token == null && source_queue.size() == 0;
  endfunction

  // ==========================================================================
  // Output sink
  // ==========================================================================

  int           sink_ready_percent = 100;
  bit           sink_hold_low = 1'b0;
  int           sink_beat = 0;
  longint       sink_header_cycle = 0;
  logic [127:0] sink_data [OUT_BEATS];
  bit           sink_discard = 1'b0;
  logic         out_valid_seen = 1'b0;
  logic         out_ready_seen = 1'b0;
  logic [127:0] out_data_seen;

  function automatic void check_output();
    int    head;
    int    slot;
    int    index;
    Result result;

    head  = int'(sink_data[0][2:0]);
    slot  = int'(sink_data[0][3]);
    index = 2 * head + slot;
    if (sink_data[0][127:4] != '0) report_error($sformatf("output header %h has reserved bits set", sink_data[0]));
    output_cycle[head].push_back(sink_header_cycle);
    output_end_cycle[head].push_back(cycle);
    output_order.push_back(head);

    if (expected[index].size() == 0) begin
      report_error($sformatf("output for slot %0d.%0d with no token outstanding", head, slot));
      return;
    end
    result = expected[index].pop_front();
    for (int b = 1; b < OUT_BEATS; b++)
      for (int n = 0; n < 8; n++)
        if (sink_data[b][16*n +: 16] !== result.beat[b][16*n +: 16]) begin
          report_error($sformatf("output of token %0d (slot %0d.%0d, accepted at clk %0d): o[%0d] = %0d, expected %0d",
                                 result.token_number, head, slot, result.accept_cycle, 8*(b-1) + n,
                                 signed16(sink_data[b][16*n +: 16]), signed16(result.beat[b][16*n +: 16])));
          return;
        end
    outputs_checked++;
  endfunction

  always @(posedge clk) begin
    if (sink_discard) begin
      sink_discard = 1'b0;
      sink_beat    = 0;
    end

    // a stalled output holds its beat
    if (ports_judged && out_valid_seen && !out_ready_seen && !reset_disturbance && (out_valid !== 1'b1 || out_data !== out_data_seen))
      report_error("out_valid or out_data changed while out_ready was low");

    if (ports_judged && out_valid === 1'bx) report_error("out_valid is unknown");
    if (out_valid && out_ready) begin
      // a burst cut by a core reset must not reach out_* afterwards
      if (sink_beat == 0 && !outputs_pending())
        report_error($sformatf("out_* beat %h with no output outstanding", out_data));
      if (sink_beat == 0) sink_header_cycle = cycle;
      sink_data[sink_beat] = out_data;
      sink_beat++;
      if (sink_beat == OUT_BEATS) begin
        check_output();
        sink_beat = 0;
      end
    end
    out_valid_seen = out_valid;
    out_ready_seen = out_ready;
    out_data_seen  = out_data;

    out_ready <= ports_judged && !sink_hold_low && sink_random.chance(sink_ready_percent);
  end

  // ==========================================================================
  // State store sink
  // ==========================================================================

  int           store_ready_percent = 100;
  bit           store_half_rate = 1'b0;
  bit           store_hold_low = 1'b0;
  bit           save_active = 1'b0;
  int           save_slot = 0;
  int           save_count = 0;
  int           saves_done = 0;
  bit           save_mismatch = 1'b0;
  logic [127:0] save_expected [IMAGE_BEATS];
  longint       save_command_cycle = 0;
  longint       save_first_cycle = 0;
  longint       save_last_cycle = 0;
  logic         store_valid_seen = 1'b0;
  logic         store_ready_seen = 1'b0;
  logic [127:0] store_data_seen;
  bit           store_toggle = 1'b0;

  always @(posedge clk) begin
    if (ports_judged && store_valid_seen && !store_ready_seen && !reset_disturbance &&
        (state_store_valid !== 1'b1 || state_store_data !== store_data_seen))
      report_error("state_store_valid or state_store_data changed while state_store_ready was low");

    if (ports_judged && state_store_valid === 1'bx) report_error("state_store_valid is unknown");
    if (state_store_valid && state_store_ready) begin
      if (!save_active) begin
        report_error("state store beat with no save in progress");
      end else begin
        if (save_count == 0) save_first_cycle = cycle;
        save_last_cycle = cycle;
        if (state_store_data !== save_expected[save_count] && !save_mismatch) begin
          save_mismatch = 1'b1;
          report_error($sformatf("save of slot %0d.%0d, beat %0d (row %0d, columns %0d-%0d): %h, expected %h",
                                 save_slot / 2, save_slot % 2, save_count, save_count / 8, 8 * (save_count % 8),
                                 8 * (save_count % 8) + 7, state_store_data, save_expected[save_count]));
        end
        save_count++;
        if (save_count == IMAGE_BEATS) begin
          save_active = 1'b0;
          saves_done++;
          $display("save of slot %0d.%0d: first beat %0d cycles after the command, 512 beats in %0d cycles",
                   save_slot / 2, save_slot % 2, save_first_cycle - save_command_cycle, cycle - save_first_cycle + 1);
        end
      end
    end
    store_valid_seen = state_store_valid;
    store_ready_seen = state_store_ready;
    store_data_seen  = state_store_data;

    store_toggle = !store_toggle;
    if (store_hold_low || !ports_judged) state_store_ready <= 1'b0;
    else if (store_half_rate) state_store_ready <= store_toggle;
    else                      state_store_ready <= store_random.chance(store_ready_percent);
  end

  // ==========================================================================
  // State load driver
  // ==========================================================================

  int           load_stall_percent = 0;
  bit           load_active = 1'b0;
  bit           load_window = 1'b0;
  int           load_slot = 0;
  int           load_count = 0;
  int           loads_done = 0;
  longint       load_first_cycle = 0;
  bit           load_abort = 1'b0;
  logic [127:0] load_image [IMAGE_BEATS];

  always @(posedge clk) begin
    if (ports_judged && state_load_ready === 1'bx) report_error("state_load_ready is unknown");
    if (ports_judged && state_load_ready && !load_window && !reset_disturbance) report_error("state_load_ready high with no load in progress");

    if (load_abort) begin
      load_abort = 1'b0;
      load_active = 1'b0;
      load_window = 1'b0;
      state_load_valid <= 1'b0;
    end else begin
      if (state_load_valid && state_load_ready) begin
        if (load_count == 0) load_first_cycle = cycle;
        load_count++;
        if (load_count == IMAGE_BEATS) begin
          load_active = 1'b0;
          load_window = 1'b0;
          loads_done++;
        end
      end
      if (!(state_load_valid && !state_load_ready)) begin
        if (load_active && !load_random.chance(load_stall_percent)) begin
          state_load_valid <= 1'b1;
          state_load_data  <= load_image[load_count];
        end else begin
          state_load_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  AhbOp    ahb_queue [$];
  AhbOp    ahb_address_op;
  AhbOp    ahb_data_op;
  bit      ahb_waited = 1'b0;
  bit      ahb_hold = 1'b0;
  bit      hreset_assert_request = 1'b0;
  bit      hreset_release_request = 1'b0;
  realtime hreset_release_time = 0.0;
  int      hreset_edges = 0;
  bit      hreset_released = 1'b0;

  // a transfer that may end with either response, judged by its test
  AhbOp    either_response = null;

  // a completed write changes the bench's register image
  function automatic void register_written(AhbOp op);
    int head;
    int index;

    if (op.addr == ADDR_CTRL) begin
      if (enable_register && !op.wdata[0]) enable_off_from = $realtime + SETTLE_CYCLES * clk_period;
      enable_register = op.wdata[0];
    end else if (op.addr >= ADDR_SHIFT && op.addr < ADDR_SHIFT + 4 * HEADS && op.addr[1:0] == 2'b00) begin
      head = int'((op.addr - ADDR_SHIFT) >> 2);
      for (int s = 0; s < 2; s++) begin
        kv_shift_core[2*head + s]  = int'(op.wdata[8*s     +: 4]);
        out_shift_core[2*head + s] = int'(op.wdata[8*s + 4 +: 4]);
      end
      settle_until[head] = $realtime + SETTLE_CYCLES * clk_period;
    end else if (op.addr == ADDR_CMD) begin
      index = 2 * int'(op.wdata[2:0]) + int'(op.wdata[3]);
      command_slot = index;
      command_time = $realtime;
      if (op.wdata[4] == OP_SAVE) begin
        if (!state_known[index]) bench_error($sformatf("save of slot %0d, whose state is unknown", index));
        if (save_active) bench_error("a save accepted while the bench still collects one");
        image_of(index, save_expected);
        save_active   = 1'b1;
        save_command_cycle = cycle;
        save_slot     = index;
        save_count    = 0;
        save_mismatch = 1'b0;
      end else begin
        if (load_active) bench_error("a load accepted while the bench still sends one");
        set_image(index, load_image);
        load_active = 1'b1;
        load_window = 1'b1;
        load_slot   = index;
        load_count  = 0;
      end
    end
  endfunction

  function automatic void complete_transfer(AhbOp op);
    op.rdata     = hrdata;
    op.error     = hresp;
    op.done      = 1'b1;
    op.done_time = $realtime;
    if (hresp && !ahb_waited) report_error($sformatf("%s: ERROR response without its first cycle", op.what));
    if (op.error != op.expect_error && op != either_response)
      report_error($sformatf("%s: response %s, expected %s", op.what, op.error ? "ERROR" : "OKAY",
                             op.expect_error ? "ERROR" : "OKAY"));
    if (!op.write && !op.error && op.check_data && ((hrdata & op.expect_mask) !== (op.expect_data & op.expect_mask)))
      report_error($sformatf("%s: read %h, expected %h (mask %h)", op.what, hrdata, op.expect_data, op.expect_mask));
    if (op.write && !op.error && hresetn) register_written(op);
  endfunction

  always @(posedge hclk) begin
    hreset_released = 1'b0;
    if (hreset_assert_request) begin
      hreset_assert_request = 1'b0;
      hresetn <= 1'b0;
    end
    if (hreset_release_request) begin
      hreset_release_request = 1'b0;
      hreset_release_time = $realtime;
      hresetn <= 1'b1;
      hreset_released = 1'b1;
      ahb_hold = 1'b0;
    end

    // the synchronous reset acts at the first edge, so judge from the second
    hreset_edges = hresetn ? 0 : hreset_edges + 1;
    if (hreset_edges > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      report_error("hreadyout low or hresp high while hresetn is low");
    if (hreset_edges != 1 && (hreadyout === 1'bx || hresp === 1'bx)) report_error("hreadyout or hresp is unknown");

    // A reset sampled at one edge only is released at the edge that applies
    // it, so the first transfer after it goes out there too.
    if (hreset_edges == 1 && !hreset_released) begin
      // reset not yet applied
    end else if (hreadyout || hreset_edges == 1) begin
      if (ahb_data_op != null) complete_transfer(ahb_data_op);
      else if (hresp) report_error("hresp high with no transfer in its data phase");
      ahb_data_op = ahb_address_op;
      ahb_waited  = 1'b0;
      hwdata <= (ahb_data_op != null && ahb_data_op.write) ? ahb_data_op.wdata : 32'h0;

      if (ahb_queue.size() != 0 && !ahb_hold) begin
        ahb_address_op = ahb_queue.pop_front();
        hsel   <= 1'b1;
        htrans <= 2'b10;
        haddr  <= ahb_address_op.addr;
        hwrite <= ahb_address_op.write;
        hsize  <= ahb_address_op.size;
      end else begin
        ahb_address_op = null;
        hsel   <= 1'b0;
        htrans <= 2'b00;
      end
    end else begin
      // OKAY has no wait state, so the only low cycle is the first of ERROR
      if (ahb_data_op == null) report_error("hreadyout low with no transfer in its data phase");
      else if (!hresp) report_error($sformatf("%s: wait state without ERROR", ahb_data_op.what));
      else if (ahb_waited) report_error($sformatf("%s: ERROR response longer than two cycles", ahb_data_op.what));
      ahb_waited = 1'b1;
    end
  end

  // ------------------------------------------------------------ transfer tasks
  function automatic AhbOp write_op(logic [11:0] addr, logic [31:0] data, bit expect_error, string what);
    AhbOp op = new(1'b1, addr, data, expect_error, what);
    return op;
  endfunction

  function automatic AhbOp read_op(logic [11:0] addr, logic [31:0] data, logic [31:0] mask, bit expect_error, string what);
    AhbOp op = new(1'b0, addr, 32'h0, expect_error, what);
    op.check_data  = 1'b1;
    op.expect_data = data;
    op.expect_mask = mask;
    return op;
  endfunction

  task automatic ahb_wait(AhbOp op);
    int limit = 0;
    while (!op.done) begin
      @(posedge hclk);
      limit++;
      if (limit > 200) begin
        report_error($sformatf("%s: no response after 200 hclk cycles", op.what));
        return;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0, string what = "write");
    AhbOp op = write_op(addr, data, expect_error, what);
    ahb_queue.push_back(op);
    ahb_wait(op);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0, string what = "read");
    AhbOp op = new(1'b0, addr, 32'h0, expect_error, what);
    ahb_queue.push_back(op);
    ahb_wait(op);
    data = op.rdata;
  endtask

  task automatic ahb_check(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "read");
    AhbOp op = read_op(addr, value, mask, 1'b0, what);
    ahb_queue.push_back(op);
    ahb_wait(op);
  endtask

  // read STATUS until the masked value appears
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int max_reads, string what);
    logic [31:0] data;
    for (int n = 0; n < max_reads; n++) begin
      ahb_read(ADDR_STATUS, data, 1'b0, "STATUS poll");
      if ((data & mask) == value) return;
      repeat (4) @(posedge hclk);
    end
    report_error($sformatf("%s: STATUS stayed %h after %0d reads", what, data, max_reads));
  endtask

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  int     rst_low_cycles = 0;
  bit     watch_first_ready = 1'b0;
  bit     ports_judged = 1'b0;
  longint first_ready_cycle = -1;
  bit     refresh_pending = 1'b0;

  always @(posedge clk) begin
    rst_low_cycles = rst_n ? 0 : rst_low_cycles + 1;
    if (rst_low_cycles > RESET_CYCLES) ports_judged = 1'b1;

    // Nothing may move while the core is in reset
    if (rst_low_cycles > RESET_CYCLES && (tok_ready !== 1'b0 || out_valid !== 1'b0 || state_load_ready !== 1'b0 || state_store_valid !== 1'b0))
      report_error("a stream port is active while the core is in reset");

    // After rst_n rises the ports stay idle until the refresh ends, which
    // the first rise of tok_ready shows
    if (refresh_pending) begin
      if (tok_ready === 1'b1) refresh_pending = 1'b0;
      else if (out_valid !== 1'b0 || state_load_ready !== 1'b0 || state_store_valid !== 1'b0)
        report_error("a stream port is active after a core reset, before tok_ready has risen");
    end

    if (watch_first_ready && rst_n && tok_ready === 1'b1) begin
      watch_first_ready = 1'b0;
      first_ready_cycle = cycle;
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic Token workload_token(int head, int slot, bit start);
    Token token = new(head, slot, start);
    token.fill_workload(data_random);
    return token;
  endfunction

  function automatic Token extreme_token(int head, int slot, bit start);
    Token token = new(head, slot, start);
    token.fill_extreme(data_random);
    return token;
  endfunction

  function automatic Token flat_token(int head, int slot, bit start, int v, int d, int k, int q);
    Token token = new(head, slot, start);
    token.fill_flat(v, d, k, q);
    return token;
  endfunction

  task automatic send(Token token);
    source_queue.push_back(token);
  endtask

  // one token for every head of a layer, both layers
  task automatic send_round(bit start, int layers = 3, bit extreme = 1'b0);
    for (int slot = 0; slot < 2; slot++)
      if (layers[slot])
        for (int head = 0; head < HEADS; head++)
          send(extreme ? extreme_token(head, slot, start) : workload_token(head, slot, start));
  endtask

  task automatic wait_source_idle(int max_cycles, string what);
    int waited = 0;
    while (!source_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        report_error($sformatf("%s: %0d tokens still unaccepted after %0d cycles", what,
                               source_queue.size() + (source_token != null), max_cycles));
        return;
      end
    end
  endtask

  // every token accepted and every output received and checked
  task automatic wait_drained(int max_cycles, string what);
    int waited = 0;
    while (!source_idle() || outputs_pending() || sink_beat != 0) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        for (int s = 0; s < SLOTS; s++)
          if (expected[s].size() != 0)
            report_error($sformatf("%s: %0d outputs of slot %0d.%0d missing after %0d cycles", what,
                                   expected[s].size(), s / 2, s % 2, max_cycles));
        if (!source_idle()) report_error($sformatf("%s: tokens still unaccepted after %0d cycles", what, max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_save_done(int max_cycles, string what);
    int waited = 0;
    while (save_active) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        report_error($sformatf("%s: %0d of 512 store beats after %0d cycles (command at clk %0d, first beat at clk %0d, last at clk %0d)",
                               what, save_count, max_cycles, save_command_cycle, save_count == 0 ? -1 : save_first_cycle,
                               save_count == 0 ? -1 : save_last_cycle));
        return;
      end
    end
  endtask

  task automatic wait_load_done(int max_cycles, string what);
    int waited = 0;
    while (load_active) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        report_error($sformatf("%s: %0d of 512 load beats accepted after %0d cycles", what, load_count, max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_idle_command(string what);
    poll_status(BUSY, 32'h0, 100, what);
  endtask

  task automatic command(int op, int head, int slot, bit expect_error = 1'b0, string what = "CMD");
    int index = 2 * head + slot;
    command_pending_slot = index;
    while (source_token != null && source_token.slot_index() == index && source_beat == 0) @(posedge clk);
    repeat (3) @(posedge clk);
    ahb_write(ADDR_CMD, 32'(op << 4 | slot << 3 | head), expect_error, what);
    command_pending_slot = -1;
  endtask

  task automatic save_slot_and_check(int head, int slot, string what);
    command(OP_SAVE, head, slot, 1'b0, what);
    wait_save_done(4000, what);
    wait_idle_command(what);
  endtask

  task automatic random_image(bit extreme);
    for (int e = 0; e < ROWS * COLS; e++)
      load_image[e / 8][16*(e % 8) +: 16] = extreme ? 16'(data_random.range(0, 1) ? 32767 : -32768) : 16'(data_random.range(-32768, 32767));
  endtask

  task automatic load_slot_and_wait(int head, int slot, string what);
    command(OP_LOAD, head, slot, 1'b0, what);
    wait_load_done(4000, what);
    wait_idle_command(what);
  endtask

  // a SHIFT write with no header of that head near it
  task automatic write_shift(int head, int value);
    shift_pending_head = head;
    while (source_token != null && source_token.head == head && source_beat == 0) @(posedge clk);
    repeat (3) @(posedge clk);
    ahb_write(ADDR_SHIFT + 12'(4 * head), 32'(value), 1'b0, $sformatf("SHIFT%0d", head));
    shift_pending_head = -1;
  endtask

  function automatic int shift_value(int kv0, int out0, int kv1, int out1);
    return kv0 | out0 << 4 | kv1 << 8 | out1 << 12;
  endfunction

  // a token that starts its slot again where the bench lost track of it
  function automatic Token next_token(int head, int slot);
    return workload_token(head, slot, !state_known[2 * head + slot]);
  endfunction

  // ------------------------------------------------------------ head-major wait
  // Token n of a burst to an idle head needs the buffer of token n-2, which
  // is freed one token time after that token starts, and a token starts
  // after its last beat (Interface Specification, section 3.2)
  function automatic void check_buffer_wait(Token burst [$], string what);
    longint earliest;
    longint latest;
    for (int n = 2; n < burst.size(); n++) begin
      earliest = burst[0].last_beat_cycle + (n - 1) * TOKEN_CYCLES;
      latest   = burst[0].header_cycle + (n - 1) * TOKEN_CYCLES + WAIT_MARGIN;
      if (burst[n].header_cycle < 0)
        report_error($sformatf("%s: token %0d of head %0d not accepted", what, n, burst[n].head));
      else if (burst[n].header_cycle < earliest)
        report_error($sformatf("%s: token %0d of head %0d accepted at clk %0d with both buffers full, not before clk %0d",
                               what, n, burst[n].head, burst[n].header_cycle, earliest));
      else if (burst[n].header_cycle > latest)
        report_error($sformatf("%s: token %0d of head %0d waited until clk %0d, over one token time (clk %0d)",
                               what, n, burst[n].head, burst[n].header_cycle, latest));
    end
  endfunction

  // ------------------------------------------------------------ grant order
  // One token for every head, the first for head `first`, with out_ready
  // low until all eight outputs wait. The output of `first` fills the
  // collector's output buffer, and the other seven then leave in grant order.
  task automatic fill_outputs(int first, string what, output int base);
    base = output_order.size();
    sink_hold_low = 1'b1;
    send(next_token(first, 0));
    for (int h = 0; h < HEADS; h++)
      if (h != first) send(next_token(h, 0));
    wait_source_idle(600, what);
    repeat (TOKEN_CYCLES + 400) @(posedge clk);
    if (output_order.size() != base) report_error($sformatf("%s: an output left while out_ready was low", what));
  endtask

  // the outputs after `base` must have left from the heads in `expected_order`
  task automatic drain_in_order(int expected_order [HEADS], int base, string what);
    string seen = "";

    sink_hold_low = 1'b0;
    wait_drained(1000, what);
    for (int n = base; n < output_order.size(); n++) seen = {seen, $sformatf(" %0d", output_order[n])};
    if (output_order.size() != base + HEADS) begin
      report_error($sformatf("%s: %0d outputs, expected %0d (heads%s)", what, output_order.size() - base, HEADS, seen));
      return;
    end
    foreach (expected_order[n])
      if (output_order[base + n] != expected_order[n]) begin
        report_error($sformatf("%s: outputs left from heads%s, place %0d should be head %0d",
                               what, seen, n, expected_order[n]));
        return;
      end
  endtask

  // eight heads from `first` upwards, wrapping after head 7
  function automatic void heads_from(int first, output int order [HEADS]);
    for (int n = 0; n < HEADS; n++) order[n] = (first + n) % HEADS;
  endfunction

  // round-robin goes on from the head after the one that filled the buffer
  task automatic grant_order_case(int first, string what);
    int base;
    int order [HEADS];
    fill_outputs(first, what, base);
    heads_from(first, order);
    drain_in_order(order, base, what);
  endtask

  // ------------------------------------------------------------ core reset
  // The core drops every buffered token, unsent result and command. A slot
  // with a token outstanding holds a mix of old and new values.
  function automatic void discard_core_work();
    for (int s = 0; s < SLOTS; s++) begin
      if (expected[s].size() != 0) state_known[s] = 1'b0;
      expected[s].delete();
    end
    if (load_active) state_known[load_slot] = 1'b0;
    source_queue.delete();
    source_abort    = 1'b1;
    sink_discard    = 1'b1;
    load_abort      = 1'b1;
    save_active     = 1'b0;
    store_half_rate = 1'b0;
  endfunction

  // rst_n low for two clk cycles, the shortest reset that the Interface
  // Specification allows, from just after the current clk edge
  task automatic pulse_core_reset(output longint rise_cycle);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    reset_disturbance = 1'b1;
    $display("rst_n low at %0.1f ns for two cycles, source beat %0d, sink beat %0d", $realtime, source_beat, sink_beat);
    repeat (2) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    rise_cycle = cycle;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    #(0.2 * clk_period);
    discard_core_work();
    refresh_pending   = 1'b1;
    watch_first_ready = 1'b1;
    first_ready_cycle = -1;
    @(posedge clk);
    #(0.2 * clk_period);
    reset_disturbance = 1'b0;
  endtask

  // ------------------------------------------------------------ bring-up
  task automatic boot();
    ahb_hold = 1'b1;
    for (int s = 0; s < SLOTS; s++) state_known[s] = 1'b0;
    for (int h = 0; h < HEADS; h++) settle_until[h] = 0.0;
    repeat (6) @(posedge clk);

    hreset_release_request = 1'b1;
    repeat (3) @(posedge hclk);
    @(posedge clk);
    #(0.31 * clk_period);
    rst_n = 1'b1;

    poll_status(CORE_READY, CORE_READY, 60, "core ready after power-on reset");
    ahb_check(ADDR_ID, ID_VALUE, '1, "ID");
  endtask

  task automatic configure(int shift, bit enable = 1'b1);
    for (int h = 0; h < HEADS; h++) ahb_write(ADDR_SHIFT + 12'(4 * h), 32'(shift), 1'b0, "SHIFT");
    if (enable) ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
  endtask

  // throughput of one head from its output times, skipping the first outputs
  function automatic real head_period(int head, int skip);
    int count = output_cycle[head].size();
    if (count < skip + 2) return 0.0;
    return real'(output_cycle[head][count - 1] - output_cycle[head][skip]) / real'(count - 1 - skip);
  endfunction

  // ==========================================================================
  // Directed cases from the reference model
  // ==========================================================================

  localparam int UPDATE_CASES_MAX = 4096;
  localparam int TOKEN_WORDS_MAX  = 9 + 40 * 64;
  localparam int IMAGE_WORDS_MAX  = 1 + 513 * 4;

  logic [79:0]  update_cases [UPDATE_CASES_MAX];
  logic [127:0] token_cases  [TOKEN_WORDS_MAX];
  logic [127:0] image_cases  [IMAGE_WORDS_MAX];

  // the bench's own arithmetic against every element case of the model
  task automatic check_update_cases();
    int count;
    int result;
    int expected_value;
    logic [79:0] entry;

    for (int n = 0; n < UPDATE_CASES_MAX; n++) update_cases[n] = 'x;
    $readmemh("tests/cases/update.hex", update_cases);
    if ($isunknown(update_cases[0])) begin
      report_error("tests/cases/update.hex is missing or empty");
      return;
    end
    count = int'(update_cases[0]);
    for (int n = 1; n <= count; n++) begin
      entry = update_cases[n];
      if ($isunknown(entry)) begin
        report_error($sformatf("tests/cases/update.hex: case %0d is missing", n));
        return;
      end
      result = update_element(signed16(entry[15:0]), int'(entry[23:16]), signed8(entry[31:24]), signed8(entry[39:32]),
                              int'(entry[43:40]), entry[44], REVISION_B);
      expected_value = REVISION_B ? signed16(entry[79:64]) : signed16(entry[63:48]);
      if (result != expected_value) begin
        report_error($sformatf("bench update differs from the model, case %0d: S %0d d %0d k %0d v %0d kv_shift %0d start %0d: %0d, model %0d",
                               n, signed16(entry[15:0]), entry[23:16], signed8(entry[31:24]), signed8(entry[39:32]),
                               entry[43:40], entry[44], result, expected_value));
        return;
      end
    end
    $display("checked %0d element cases against the model", count);
  endtask

  // SHIFT values, then the tokens with the outputs of the model
  task automatic send_model_tokens();
    int count;
    int base;
    Token token;

    for (int n = 0; n < TOKEN_WORDS_MAX; n++) token_cases[n] = 'x;
    $readmemh("tests/cases/tokens.hex", token_cases);
    if ($isunknown(token_cases[0])) begin
      report_error("tests/cases/tokens.hex is missing or empty");
      return;
    end
    count = int'(token_cases[0]);
    for (int h = 0; h < HEADS; h++) ahb_write(ADDR_SHIFT + 12'(4 * h), token_cases[1 + h][31:0], 1'b0, "SHIFT from model cases");
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");

    for (int n = 0; n < count; n++) begin
      base = 9 + 40 * n;
      if ($isunknown(token_cases[base + 39])) begin
        report_error($sformatf("tests/cases/tokens.hex: token %0d is cut short", n));
        return;
      end
      token = new(0, 0, 1'b0);
      for (int b = 0; b < TOKEN_BEATS; b++) token.beat[b] = token_cases[base + 1 + b];
      token.unpack();
      if (token.head != int'(token_cases[base][2:0]) || token.slot != int'(token_cases[base][3]) ||
          int'(token_cases[base][11:8]) != kv_shift_core[token.slot_index()] ||
          int'(token_cases[base][15:12]) != out_shift_core[token.slot_index()])
        bench_error($sformatf("tests/cases/tokens.hex: token %0d does not match its control word", n));
      token.has_file_result = 1'b1;
      for (int b = 0; b < OUT_BEATS; b++) token.file_result[b] = token_cases[base + 22 + (REVISION_B ? 9 : 0) + b];
      send(token);
    end
    $display("sent %0d tokens from the model cases", count);
  endtask

  // the model's images against the bench's state, then a save of each slot
  task automatic save_model_images();
    int count;
    int base;
    int head;
    int slot;
    logic [127:0] image [IMAGE_BEATS];

    for (int n = 0; n < IMAGE_WORDS_MAX; n++) image_cases[n] = 'x;
    $readmemh("tests/cases/images.hex", image_cases);
    if ($isunknown(image_cases[0])) begin
      report_error("tests/cases/images.hex is missing or empty");
      return;
    end
    count = int'(image_cases[0]);
    for (int n = 0; n < count; n++) begin
      base = 1 + 513 * n;
      if (!image_cases[base][REVISION_B ? 17 : 16]) continue;
      head = int'(image_cases[base][2:0]);
      slot = int'(image_cases[base][3]);
      image_of(2 * head + slot, image);
      for (int m = 0; m < IMAGE_BEATS; m++)
        if (image[m] !== image_cases[base + 1 + m]) begin
          report_error($sformatf("bench image of slot %0d.%0d differs from the model at beat %0d: %h, model %h",
                                 head, slot, m, image[m], image_cases[base + 1 + m]));
          break;
        end
      save_slot_and_check(head, slot, $sformatf("save of model image %0d.%0d", head, slot));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ------------------------------------------------------------ sustained workload
  task automatic test_workload();
    int  rounds = 5;
    real worst = 0.0;
    real period;

    boot();
    configure(shift_value(WORK_KV_SHIFT, WORK_OUT_SHIFT, WORK_KV_SHIFT, WORK_OUT_SHIFT));
    send_round(1'b1);
    for (int r = 1; r < rounds; r++) send_round(1'b0);
    wait_drained(rounds * 2 * 1100 + 4000, "workload");

    for (int h = 0; h < HEADS; h++) begin
      period = head_period(h, 3);
      $display("head %0d: %0d outputs, %0.1f cycles per token", h, output_cycle[h].size(), period);
      if (period > worst) worst = period;
    end
    $display("FIGURE token_cycles %0.1f", worst);
    $display("FIGURE steady_start_ns %0.1f", real'(output_cycle[0][3]) * clk_period);
    $display("FIGURE steady_end_ns %0.1f", real'(output_cycle[0][output_cycle[0].size() - 1]) * clk_period);
    if (worst > 1024.0) report_error($sformatf("sustained rate is %0.1f cycles per token per head, over 1024", worst));
    if (worst == 0.0) report_error("too few outputs to measure the rate");
  endtask

  // ------------------------------------------------------------ single tokens, then nothing
  task automatic test_single_tokens();
    boot();
    configure(shift_value(3, 9, 6, 12));

    send_round(1'b1, 1);
    wait_drained(1500, "single token per head, layer 0");
    send_round(1'b1, 2);
    wait_drained(1500, "single token per head, layer 1");

    // a single token per head with short stalls of out_ready
    sink_ready_percent = 40;
    send_round(1'b0, 1);
    wait_drained(1500, "single tokens with a slow sink");
    sink_ready_percent = 100;
    send(workload_token(5, 1, 1'b0));
    wait_drained(1500, "one token alone");
  endtask

  // ------------------------------------------------------------ output and store stalls
  task automatic test_stalls();
    int    base;
    string seen = "";

    boot();
    configure(shift_value(3, 9, 6, 12));
    send_round(1'b1);
    wait_drained(3000, "first round");

    // out_ready low across a token boundary and for 2,500 cycles with tokens
    // queued, while a save runs through
    sink_hold_low = 1'b1;
    for (int r = 0; r < 4; r++) send_round(1'b0, 1);
    repeat (200) @(posedge clk);
    command(OP_SAVE, 3, 1, 1'b0, "save while out_ready is low");
    wait_save_done(8000, "save while out_ready is low");
    repeat (300) @(posedge clk);
    if (outputs_checked != 16) report_error($sformatf("%0d outputs passed while out_ready was low", outputs_checked - 16));
    base = output_order.size();
    sink_hold_low = 1'b0;
    wait_drained(5000, "outputs held by out_ready");
    wait_idle_command("save while out_ready is low");

    // every head had an output waiting, so the first eight leave in turn
    if (output_order.size() < base + HEADS) report_error("fewer than eight outputs after the stall");
    for (int n = base; n < base + HEADS && n < output_order.size(); n++) seen = {seen, $sformatf(" %0d", output_order[n])};
    for (int n = base + 1; n < base + HEADS && n < output_order.size(); n++)
      if (output_order[n] != (output_order[n - 1] + 1) % HEADS) begin
        report_error($sformatf("outputs after the stall left from heads%s, not in round-robin order", seen));
        break;
      end

    // head 3 fills the output buffer first
    grant_order_case(3, "round-robin grant after a stall");

    // outputs move while state_store_ready is held low during a save
    store_hold_low = 1'b1;
    command(OP_SAVE, 6, 1, 1'b0, "save held by state_store_ready");
    send_round(1'b0, 1);
    wait_drained(2000, "outputs while state_store_ready is low");
    if (save_count != 0) report_error("store beats passed while state_store_ready was low");
    store_hold_low = 1'b0;
    wait_save_done(1500, "save held by state_store_ready");
    wait_idle_command("save held by state_store_ready");

    save_beside_held_result(2);
    stall_after_held_result(5);
  endtask

  // ------------------------------------------------------------ held results
  // A token of the next head goes first and fills the collector's output
  // buffer while out_ready is low, so the two or three tokens behind it on
  // `head` keep their results in the partition.
  task automatic hold_behind_other_head(int head, int count, string what, ref Token tokens [$]);
    sink_hold_low = 1'b1;
    send(next_token((head + 1) % HEADS, 1));
    for (int n = 0; n < count; n++) begin
      tokens.push_back(next_token(head, 0));
      send(tokens[n]);
    end
    wait_source_idle(2 * TOKEN_CYCLES, what);
  endtask

  // Store bursts of the partition's other slot end while its first result
  // waits for out_ready. Only the sending of that result may let the second
  // token run its last row, so both outputs must still arrive intact.
  task automatic save_beside_held_result(int head);
    Token   tokens [$];
    int     checked_before = outputs_checked;
    longint release_cycle;
    string  what = $sformatf("save of %0d.1 beside a held result", head);

    hold_behind_other_head(head, 2, what, tokens);
    while (cycle < tokens[0].last_beat_cycle + TOKEN_CYCLES + 64) @(posedge clk);
    command(OP_SAVE, head, 1, 1'b0, what);

    // a whole store burst has left before the second token's last row
    while (cycle < tokens[0].last_beat_cycle + 2 * TOKEN_CYCLES - ROW_CYCLES) @(posedge clk);
    $display("%s: %0d store beats before the second token's last row", what, save_count);
    if (save_count < 8) bench_error($sformatf("%s: no store burst before the second token's last row", what));

    release_cycle = tokens[0].last_beat_cycle + 2 * TOKEN_CYCLES + 200;
    while (cycle < release_cycle) @(posedge clk);
    if (outputs_checked != checked_before) report_error($sformatf("%s: an output left while out_ready was low", what));
    sink_hold_low = 1'b0;
    wait_save_done(3000, what);
    wait_drained(1000, what);
    wait_idle_command(what);
  endtask

  // out_ready falls again as soon as the other head's output has left, so
  // the first result of `head` enters the collector's buffer and the second
  // stays in the partition for more than a token time. The third token must
  // wait before its last row until that second result has left.
  task automatic stall_after_held_result(int head);
    Token   tokens [$];
    int     other = (head + 1) % HEADS;
    int     other_outputs;
    int     head_outputs;
    longint limit;
    string  what = $sformatf("second stall after a held result of head %0d", head);

    hold_behind_other_head(head, 3, what, tokens);
    while (cycle < tokens[0].last_beat_cycle + 2 * TOKEN_CYCLES + 100) @(posedge clk);
    other_outputs = output_cycle[other].size();
    head_outputs  = output_cycle[head].size();
    sink_hold_low = 1'b0;
    limit = cycle + 200;
    while (output_cycle[other].size() == other_outputs && cycle < limit) @(posedge clk);
    sink_hold_low = 1'b1;
    if (cycle >= limit) report_error($sformatf("%s: no output of head %0d within 200 cycles", what, other));
    repeat (TOKEN_CYCLES + 200) @(posedge clk);
    if (output_cycle[head].size() != head_outputs) report_error($sformatf("%s: an output left while out_ready was low", what));
    sink_hold_low = 1'b0;
    wait_drained(1000, what);
  endtask

  // ------------------------------------------------------------ saturation and rounding extremes
  task automatic test_saturation();
    boot();
    send_model_tokens();
    wait_drained(12000, "model cases");
    save_model_images();

    // random extremes of data and shifts
    for (int h = 0; h < HEADS; h++)
      ahb_write(ADDR_SHIFT + 12'(4 * h), 32'(shift_value(data_random.range(0, 15), data_random.range(0, 15),
                                                          data_random.range(0, 15), data_random.range(0, 15))), 1'b0, "SHIFT");
    ahb_write(ADDR_SHIFT, 32'(shift_value(15, 15, 0, 0)), 1'b0, "SHIFT");
    ahb_write(ADDR_SHIFT + 4, 32'(shift_value(0, 15, 15, 0)), 1'b0, "SHIFT");
    send_round(1'b0, 3, 1'b1);
    send_round(1'b1, 3, 1'b1);
    wait_drained(6000, "random extremes");

    // the R2 value by a random slot, then read out by save
    ahb_write(ADDR_SHIFT + 12'(4 * 6), 32'(shift_value(10, 0, 10, 0)), 1'b0, "SHIFT");
    send(flat_token(6, 1, 1'b1, 64, 17, -128, 1));
    wait_drained(2000, "R2 token");
    save_slot_and_check(6, 1, "save after the R2 token");
    lane_clamp_token(2);
  endtask

  // With kv_shift 10, k of -128 and 127 on alternate rows and v of 64, 127
  // and -128 in turn, every update lane stores the R2 value, both overflows
  // and one unclamped value. The save reads every element back.
  task automatic lane_clamp_token(int head);
    int   v_values [3] = '{64, 127, -128};
    int   clamp_low = REVISION_B ? -32767 : -32768;
    int   lows [4];
    int   highs [4];
    Token token = new(head, 0, 1'b1);

    for (int c = 0; c < COLS; c++) token.v[c] = v_values[c % 3];
    for (int r = 0; r < ROWS; r++) begin
      token.d[r] = 255;
      token.k[r] = r % 2 ? 127 : -128;
      token.q[r] = 1;
    end
    token.pack();
    write_shift(head, shift_value(10, 0, 10, 0));
    send(token);
    wait_drained(2000, "clamp token");

    for (int l = 0; l < 4; l++) begin
      lows[l]  = 0;
      highs[l] = 0;
    end
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLS; c++) begin
        if (state_value[2 * head][r][c] == clamp_low) lows[c % 4]++;
        if (state_value[2 * head][r][c] == 32767) highs[c % 4]++;
      end
    for (int l = 0; l < 4; l++)
      if (lows[l] == 0 || highs[l] == 0) bench_error($sformatf("clamp token leaves lane %0d without both clamps", l));
    save_slot_and_check(head, 0, "save after the clamp token");
  endtask

  // ------------------------------------------------------------ registers and commands
  task automatic test_commands();
    localparam int CASES = 2 * HEADS;
    AhbOp   ops [$];
    int     accept_base [CASES];
    int     output_base [CASES];
    int     head;
    int     slot;
    longint limit;

    boot();

    // register map
    ahb_check(ADDR_STATUS, CORE_READY, '1, "STATUS after boot");
    ahb_check(ADDR_CTRL, 32'h0, '1, "CTRL reset value");
    ahb_check(ADDR_CMD, 32'h0, '1, "CMD reset value");
    for (int h = 0; h < HEADS; h++) ahb_check(ADDR_SHIFT + 12'(4 * h), 32'h0, '1, "SHIFT reset value");
    ahb_write(12'h100, 32'hFFFF_FFFF, 1'b0, "unlisted offset write");
    ahb_check(12'h100, 32'h0, '1, "unlisted offset");
    ahb_check(12'h030, 32'h0, '1, "offset past SHIFT7");
    ahb_write(ADDR_SHIFT + 4, 32'hFFFF_FFFF, 1'b0, "SHIFT1 with reserved bits");
    ahb_check(ADDR_SHIFT + 4, 32'h0000_FFFF, '1, "SHIFT1 reserved bits");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL reserved bits");
    ahb_check(ADDR_CTRL, REVISION_B ? 32'h2 : 32'h0, '1, "CTRL reserved bits");
    ahb_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    begin
      AhbOp byte_write = write_op(ADDR_SHIFT + 4, 32'h0000_0000, 1'b1, "byte write");
      AhbOp half_read  = read_op(ADDR_ID, 32'h0, 32'h0, 1'b1, "halfword read");
      byte_write.size = 3'd0;
      half_read.size  = 3'd1;
      ahb_queue.push_back(byte_write);
      ahb_queue.push_back(half_read);
      ahb_wait(half_read);
    end
    ahb_check(ADDR_SHIFT + 4, 32'h0000_FFFF, '1, "SHIFT1 after an ERROR write");

    configure(shift_value(6, 10, 2, 13));
    send_round(1'b1);
    wait_drained(3000, "first round");

    // CMD, then STATUS and a second CMD in the next transfers
    ops.push_back(write_op(ADDR_CMD, 32'(OP_SAVE << 4 | 1 << 3 | 2), 1'b0, "CMD save 2.1"));
    ops.push_back(read_op(ADDR_STATUS, BUSY, BUSY, 1'b0, "STATUS.BUSY right after CMD"));
    ops.push_back(write_op(ADDR_CMD, 32'(OP_LOAD << 4 | 0 << 3 | 3), 1'b1, "second CMD while BUSY"));
    ops.push_back(read_op(ADDR_CMD, 32'(OP_SAVE << 4 | 1 << 3 | 2), '1, 1'b0, "CMD read-back"));
    foreach (ops[n]) ahb_queue.push_back(ops[n]);
    ahb_wait(ops[3]);
    wait_save_done(2000, "save 2.1");
    wait_idle_command("save 2.1");

    // save, then a load of the same slot while the save is BUSY
    ops.delete();
    ops.push_back(write_op(ADDR_CMD, 32'(OP_SAVE << 4 | 0 << 3 | 6), 1'b0, "CMD save 6.0"));
    ops.push_back(write_op(ADDR_CMD, 32'(OP_LOAD << 4 | 0 << 3 | 6), 1'b1, "CMD load 6.0 while its save is BUSY"));
    ops.push_back(read_op(ADDR_STATUS, BUSY | CORE_READY, '1, 1'b0, "STATUS after the refused load"));
    foreach (ops[n]) ahb_queue.push_back(ops[n]);
    ahb_wait(ops[2]);
    wait_save_done(2000, "save 6.0");
    wait_idle_command("save 6.0");
    ahb_check(ADDR_CMD, 32'(OP_SAVE << 4 | 0 << 3 | 6), '1, "CMD after the refused load");

    // tokens still run normally
    send_round(1'b0);
    wait_drained(3000, "round after the commands");

    // Each case is a token of the slot to save with two tokens of the other
    // slot behind it. In the first pass the save is written while that token
    // runs, and begins after its last write-back. In the second it is written
    // once that token's output is in, while the other slot's tokens run. In
    // both the save runs beside the other slot's tokens, so its first beat
    // comes before the output of the first of them. The next case is queued
    // half way through a save, and later tokens read every saved slot again.
    for (int n = 0; n < CASES; n++) begin
      head = n % HEADS;
      slot = save_case_slot(n);
      if (n == 0) queue_save_case(n, accept_base[n], output_base[n]);
      limit = cycle + 3000;
      while (accept_cycle[head].size() <= accept_base[n] && cycle < limit) @(posedge clk);
      while (n >= HEADS && output_cycle[head].size() <= output_base[n] && cycle < limit) @(posedge clk);
      command(OP_SAVE, head, slot, 1'b0, $sformatf("save of %0d.%0d behind its token", head, slot));
      limit = cycle + 4000;
      while (save_active && save_count < IMAGE_BEATS / 2 && cycle < limit) @(posedge clk);
      if (n + 1 < CASES) queue_save_case(n + 1, accept_base[n + 1], output_base[n + 1]);
      wait_save_done(4000, $sformatf("save of %0d.%0d behind its token", head, slot));
      if (output_cycle[head].size() > output_base[n] + 1 && output_cycle[head][output_base[n] + 1] < save_first_cycle)
        report_error($sformatf("save of %0d.%0d began at clk %0d, after the output of the other slot's token at clk %0d",
                               head, slot, save_first_cycle, output_cycle[head][output_base[n] + 1]));
      wait_idle_command($sformatf("save of %0d.%0d behind its token", head, slot));
    end
    send_round(1'b0);
    wait_drained(4000, "round after the saves");
  endtask

  // case n saves head n mod 8, each slot once over the two passes
  function automatic int save_case_slot(int n);
    return (n % HEADS + n / HEADS) % 2;
  endfunction

  // a token of the slot to save, then two of the other slot of that head
  task automatic queue_save_case(int n, output int accept_base, output int output_base);
    int head = n % HEADS;
    int slot = save_case_slot(n);
    accept_base = accept_cycle[head].size();
    output_base = output_cycle[head].size();
    send(workload_token(head, slot, 1'b0));
    send(workload_token(head, 1 - slot, 1'b0));
    send(workload_token(head, 1 - slot, 1'b0));
  endtask

  // ------------------------------------------------------------ fabric reset alone
  task automatic test_reset_fabric();
    AhbOp   ops [$];
    int     tokens_before;
    longint limit;

    boot();
    configure(shift_value(5, 7, 9, 11));
    ahb_write(ADDR_SHIFT + 12'(4 * 3), 32'(shift_value(2, 3, 4, 5)), 1'b0, "SHIFT3");
    send_round(1'b1);
    wait_drained(3000, "first round");

    // traffic, a slow save, then hresetn alone with a token half sent
    store_half_rate = 1'b1;
    send_round(1'b0);
    send_round(1'b0);
    repeat (400) @(posedge clk);
    command(OP_SAVE, 6, 1, 1'b0, "save before fabric reset");
    limit = cycle + 3000;
    while (!(source_token != null && source_beat >= 10) && cycle < limit) @(posedge clk);
    if (cycle >= limit) bench_error("no token in flight for the fabric reset");
    source_paused = 1'b1;
    source_queue.delete();
    ahb_hold = 1'b1;
    hreset_assert_request = 1'b1;
    repeat (2) @(posedge hclk);
    for (int s = 0; s < SLOTS; s++) begin
      kv_shift_core[s] = 0;
      out_shift_core[s] = 0;
    end
    for (int h = 0; h < HEADS; h++) begin
      settle_until[h] = 1.0e12;
    end
    enable_register  = 1'b0;
    enable_off_from  = 1.0e12;

    // transfers while hresetn is low are ignored
    ahb_hold = 1'b0;
    ahb_write(ADDR_SHIFT, 32'h0000_FFFF, 1'b0, "SHIFT0 write in fabric reset");
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL write in fabric reset");
    repeat (12) @(posedge hclk);

    // write and read back in the first hclk cycle after hresetn rises
    ahb_hold = 1'b1;
    ops.push_back(write_op(ADDR_SHIFT + 12'(4 * 2), 32'(shift_value(12, 1, 13, 2)), 1'b0, "SHIFT2 write in the first cycle"));
    ops.push_back(read_op(ADDR_SHIFT + 12'(4 * 2), 32'(shift_value(12, 1, 13, 2)), '1, 1'b0, "SHIFT2 read-back in the second cycle"));
    ops.push_back(read_op(ADDR_STATUS, BUSY, BUSY, 1'b0, "STATUS.BUSY with the save still running"));
    foreach (ops[n]) ahb_queue.push_back(ops[n]);
    hreset_release_request = 1'b1;
    ahb_wait(ops[2]);
    if (ops[0].done_time - hreset_release_time > 2.0 * hclk_period + 0.01)
      report_error("the first transfer after hresetn did not take the first cycle");
    for (int h = 0; h < HEADS; h++) settle_until[h] = hreset_release_time + SETTLE_CYCLES * clk_period;
    enable_off_from = hreset_release_time + SETTLE_CYCLES * clk_period;
    ahb_check(ADDR_CTRL, 32'h0, '1, "CTRL after fabric reset");
    ahb_check(ADDR_SHIFT, 32'h0, '1, "SHIFT0 after fabric reset");
    ahb_check(ADDR_SHIFT + 12'(4 * 3), 32'h0, '1, "SHIFT3 after fabric reset");

    // the half-sent token, its neighbours' outputs and the save complete
    wait_drained(4000, "tokens accepted before fabric reset");
    if (save_active) ahb_check(ADDR_STATUS, BUSY, BUSY, "STATUS.BUSY while the save runs on");
    wait_save_done(4000, "save across fabric reset");
    wait_idle_command("save across fabric reset");
    store_half_rate = 1'b0;

    // ENABLE is 0, so no header is taken
    tokens_before = tokens_accepted;
    send_round(1'b0);
    source_paused = 1'b0;
    repeat (400) @(posedge clk);
    if (tokens_accepted != tokens_before) report_error("token accepted after fabric reset with CTRL.ENABLE = 0");

    // software enables again, shifts are reset values except SHIFT2
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL after fabric reset");
    wait_drained(4000, "tokens with reset shift values");

    // software rewrites SHIFT3
    ahb_write(ADDR_SHIFT + 12'(4 * 3), 32'(shift_value(8, 8, 1, 15)), 1'b0, "SHIFT3 rewrite");
    send_round(1'b0);
    wait_drained(3000, "tokens after SHIFT3 rewrite");

    // ENABLE cleared with a token half sent: it completes, and no header follows
    send_round(1'b0);
    send_round(1'b0);
    limit = cycle + 3000;
    while (!(source_token != null && source_beat >= 8) && cycle < limit) @(posedge clk);
    ahb_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL cleared mid-token");
    repeat (SETTLE_CYCLES) @(posedge clk);
    tokens_before = tokens_accepted;
    repeat (1500) @(posedge clk);
    if (tokens_accepted != tokens_before) report_error("token accepted after CTRL.ENABLE was cleared");
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL set again");
    wait_drained(5000, "tokens after ENABLE set again");

    // both resets, rst_n ending first: the refresh waits for hresetn
    ahb_hold = 1'b1;
    hreset_assert_request = 1'b1;
    repeat (2) @(posedge hclk);
    #(0.29 * clk_period);
    rst_n = 1'b0;
    reset_disturbance = 1'b1;
    for (int h = 0; h < HEADS; h++) begin
      settle_until[h] = 1.0e12;
    end
    for (int s = 0; s < SLOTS; s++) begin
      kv_shift_core[s] = 0;
      out_shift_core[s] = 0;
    end
    enable_register = 1'b0;
    enable_off_from = 1.0e12;
    repeat (40) @(posedge clk);
    #(0.43 * clk_period);
    rst_n = 1'b1;
    reset_disturbance = 1'b0;
    repeat (300) @(posedge clk);
    if (tok_ready !== 1'b0 || state_load_ready !== 1'b0) report_error("core ports ready while hresetn is still low");
    ops.delete();
    ops.push_back(read_op(ADDR_STATUS, 32'h0, CORE_READY, 1'b0, "CORE_READY in the first cycle after hresetn"));
    ahb_queue.push_back(ops[0]);
    hreset_release_request = 1'b1;
    ahb_wait(ops[0]);
    for (int h = 0; h < HEADS; h++) settle_until[h] = hreset_release_time + SETTLE_CYCLES * clk_period;
    enable_off_from = hreset_release_time + SETTLE_CYCLES * clk_period;
    poll_status(CORE_READY, CORE_READY, 40, "refresh after both resets");
    write_shift(1, shift_value(9, 4, 3, 12));
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL after both resets");
    send_round(1'b1);
    wait_drained(3000, "tokens after both resets");
    commands_across_fabric_resets();
    commands_cut_by_fabric_resets();
  endtask

  // ------------------------------------------------------------ commands across short fabric resets
  // The register values after hresetn, which the core takes at its refresh
  function automatic void fabric_registers_reset();
    for (int s = 0; s < SLOTS; s++) begin
      kv_shift_core[s]  = 0;
      out_shift_core[s] = 0;
    end
    for (int h = 0; h < HEADS; h++) settle_until[h] = hreset_release_time + SETTLE_CYCLES * clk_period;
    enable_register = 1'b0;
    enable_off_from = hreset_release_time + SETTLE_CYCLES * clk_period;
  endfunction

  // A CMD write on an idle engine, and hresetn sampled low at one edge (the
  // second after the write's data phase) or at the first two. In the first
  // cycle after the reset a STATUS read or a second CMD write is made. If the
  // core took the command before the reset, it runs to its end with BUSY 1.
  // If not, it is dropped: none of its beats may move and BUSY stays 0.
  task automatic command_across_fabric_reset(int op, int head, int slot, int low_edges, bit write_first,
                                             int next_op, int next_head, int next_slot, int delay_edges = 0);
    int          index = 2 * head + slot;
    int          kept [$];
    logic [31:0] next_word = 32'(next_op << 4 | next_slot << 3 | next_head);
    string       what;
    AhbOp        command_write;
    AhbOp        first;
    bit          taken;
    logic [31:0] status;
    longint      limit;

    what = $sformatf("%0d.%0d across hresetn low at %0d edges, ", head, slot, low_edges);
    if (op == OP_LOAD) what = {"load ", what};
    else what = {"save ", what};
    if (write_first) what = {what, "CMD first"};
    else what = {what, "STATUS first"};
    wait_idle_command(what);
    for (int e = 0; e < ROWS * COLS; e++) kept.push_back(state_value[index][e / COLS][e % COLS]);
    random_image(1'b0);
    repeat (delay_edges) @(posedge hclk);

    // address phase at E0, data phase ends at E1
    command_write = write_op(ADDR_CMD, 32'(op << 4 | slot << 3 | head), 1'b0, {what, ": CMD"});
    ahb_queue.push_back(command_write);
    while (ahb_data_op != command_write) begin
      @(posedge hclk);
      #(0.1);
    end
    if (low_edges == 2) hreset_assert_request = 1'b1;
    while (!command_write.done) begin
      @(posedge hclk);
      #(0.1);
    end
    ahb_hold = 1'b1;
    if (low_edges == 1) hreset_assert_request = 1'b1;
    @(posedge hclk);
    #(0.1);

    // hresetn rises at E3, and the next address phase is at E4
    if (write_first) begin
      first = write_op(ADDR_CMD, next_word, 1'b0, {what, ": CMD in the first cycle"});
      either_response = first;
    end else begin
      first = read_op(ADDR_STATUS, CORE_READY, CORE_READY, 1'b0, {what, ": STATUS in the first cycle"});
    end
    ahb_queue.push_back(first);
    hreset_release_request = 1'b1;
    ahb_wait(first);
    either_response = null;
    fabric_registers_reset();
    if (first.done_time - hreset_release_time > (first.error ? 3.0 : 2.0) * hclk_period + 0.01)
      bench_error($sformatf("%s: the first transfer did not take the first cycle after hresetn", what));
    taken = write_first ? first.error : first.rdata[0];
    if (taken) $display("%s: BUSY, the command runs on", what);
    else $display("%s: not BUSY, the command is dropped", what);
    limit = cycle + 4000;

    if (taken) begin
      // BUSY until the last beat has moved, and CMD refused meanwhile
      if (!write_first) ahb_write(ADDR_CMD, next_word, 1'b1, {what, ": CMD while BUSY"});
      status = BUSY;
      while (status[0] && cycle < limit) begin
        ahb_read(ADDR_STATUS, status, 1'b0, {what, ": STATUS poll"});
        if (!status[1]) report_error($sformatf("%s: CORE_READY read 0 after the fabric reset", what));
      end
      if (status[0]) report_error($sformatf("%s: BUSY still 1 after 4,000 cycles", what));
      if (op == OP_SAVE && save_active)
        report_error($sformatf("%s: BUSY read 0 after %0d of 512 store beats", what, save_count));
      if (op == OP_LOAD && load_active)
        report_error($sformatf("%s: BUSY read 0 after %0d of 512 load beats", what, load_count));
    end else begin
      if ((op == OP_SAVE ? save_count : load_count) != 0)
        report_error($sformatf("%s: BUSY read 0 after %0d beats of the command had moved", what,
                               op == OP_SAVE ? save_count : load_count));
      if (op == OP_SAVE) begin
        save_active = 1'b0;
      end else begin
        load_active = 1'b0;
        load_window = 1'b0;
        for (int e = 0; e < ROWS * COLS; e++) state_value[index][e / COLS][e % COLS] = kept[e];
      end

      // the second command runs in its place
      if (write_first) begin
        if (next_op == OP_SAVE) wait_save_done(3000, what);
        else wait_load_done(3000, what);
        wait_idle_command(what);
      end

      // The port monitors flag any beat of the dropped command
      limit = cycle + 1500;
      while (cycle < limit) begin
        ahb_read(ADDR_STATUS, status, 1'b0, {what, ": STATUS poll"});
        if (status[0]) begin
          report_error($sformatf("%s: BUSY read 1 with no CMD write after it had read 0", what));
          break;
        end
      end
    end

    if (op == OP_LOAD) save_slot_and_check(head, slot, {what, ": save of the slot"});
  endtask

  // Each STATUS case runs twice, one hclk cycle apart, which moves the
  // hclk edges by half a clk cycle against the core's synchronizers.
  task automatic commands_across_fabric_resets();
    for (int delay = 0; delay < 2; delay++) begin
      command_across_fabric_reset(OP_LOAD, 1, 1, 1, 1'b0, OP_SAVE, 2, 0, delay);
      command_across_fabric_reset(OP_LOAD, 1, 1, 2, 1'b0, OP_SAVE, 2, 0, delay);
      command_across_fabric_reset(OP_SAVE, 4, 0, 1, 1'b0, OP_LOAD, 3, 0, delay);
      command_across_fabric_reset(OP_SAVE, 4, 0, 2, 1'b0, OP_LOAD, 3, 0, delay);
    end
    command_across_fabric_reset(OP_LOAD, 5, 0, 1, 1'b1, OP_SAVE, 2, 0);
    command_across_fabric_reset(OP_LOAD, 5, 0, 2, 1'b1, OP_SAVE, 2, 0);
    command_across_fabric_reset(OP_SAVE, 6, 1, 1, 1'b1, OP_LOAD, 3, 0);
    command_across_fabric_reset(OP_SAVE, 6, 1, 2, 1'b1, OP_LOAD, 3, 0);
  endtask

  // ------------------------------------------------------------ commands cut by short fabric resets
  // hresetn falls together with the write data of a CMD write on an idle
  // engine, so the edge that ends the data phase samples it low. The write is
  // ignored: BUSY reads 0 in the first transfer after the reset, no beat of
  // the command moves, and the command written again runs to its end.
  task automatic command_cut_by_fabric_reset(int op, int head, int slot, int low_edges);
    logic [31:0] word = 32'(op << 4 | slot << 3 | head);
    string       what;
    AhbOp        command_write;
    AhbOp        status_read;
    AhbOp        command_read;
    logic [31:0] status;
    longint      limit;

    what = $sformatf("%s %0d.%0d cut by hresetn low at %0d edges", op == OP_LOAD ? "load" : "save", head, slot,
                     low_edges);
    wait_idle_command(what);
    random_image(1'b0);

    // address phase at E0, hresetn low from just after it. The write is
    // queued clear of an edge, so that it cannot go out before hresetn is
    // requested.
    @(posedge hclk);
    #(0.1);
    command_write = write_op(ADDR_CMD, word, 1'b0, {what, ": CMD"});
    ahb_queue.push_back(command_write);
    while (ahb_address_op != command_write) begin
      @(posedge hclk);
      #(0.1);
    end
    ahb_hold = 1'b1;
    hreset_assert_request = 1'b1;
    @(posedge hclk);
    #(0.1);

    // hresetn low at E1 to E(low_edges), STATUS and CMD read in the next transfers
    repeat (low_edges - 1) @(posedge hclk);
    #(0.1);
    status_read  = read_op(ADDR_STATUS, CORE_READY, BUSY | CORE_READY, 1'b0, {what, ": STATUS in the first cycle"});
    command_read = read_op(ADDR_CMD, 32'h0, '1, 1'b0, {what, ": CMD after the reset"});
    ahb_queue.push_back(status_read);
    ahb_queue.push_back(command_read);
    hreset_release_request = 1'b1;
    ahb_wait(command_read);
    fabric_registers_reset();
    if (status_read.done_time - hreset_release_time > 2.0 * hclk_period + 0.01)
      bench_error($sformatf("%s: the first transfer did not take the first cycle after hresetn", what));
    if (save_active || load_active)
      bench_error($sformatf("%s: the cut write was taken as a command", what));

    // BUSY stays 0, and the port monitors flag any beat
    limit = cycle + 1500;
    while (cycle < limit) begin
      ahb_read(ADDR_STATUS, status, 1'b0, {what, ": STATUS poll"});
      if (status[0]) begin
        report_error($sformatf("%s: BUSY read 1 with no command accepted", what));
        break;
      end
    end

    // the command written again
    if (op == OP_LOAD) load_slot_and_wait(head, slot, {what, ": load after the reset"});
    save_slot_and_check(head, slot, {what, ": save after the reset"});
  endtask

  task automatic commands_cut_by_fabric_resets();
    command_cut_by_fabric_reset(OP_LOAD, 4, 1, 1);
    command_cut_by_fabric_reset(OP_LOAD, 4, 1, 3);
    command_cut_by_fabric_reset(OP_SAVE, 7, 0, 1);
    command_cut_by_fabric_reset(OP_SAVE, 7, 0, 3);
  endtask

  // ------------------------------------------------------------ core reset alone
  task automatic test_reset_core();
    longint rise_cycle;
    longint limit;
    int     accepted_before;

    boot();
    for (int h = 0; h < HEADS; h++)
      ahb_write(ADDR_SHIFT + 12'(4 * h), 32'(shift_value(h + 1, h + 2, 15 - h, 14 - h)), 1'b0, "SHIFT");
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    send_round(1'b1);
    wait_drained(3000, "first round");

    // tokens, a slow save and a partly delivered output in flight
    store_half_rate = 1'b1;
    for (int r = 0; r < 3; r++) send_round(1'b0);
    repeat (300) @(posedge clk);
    command(OP_SAVE, 5, 1, 1'b0, "save before core reset");
    limit = cycle + 6000;
    while (!(save_count > 100 && sink_beat >= 2 && sink_beat <= 6) && cycle < limit) @(posedge clk);
    sink_hold_low = 1'b1;
    while (!(source_token != null && source_beat >= 5) && cycle < limit) @(posedge clk);
    if (cycle >= limit) bench_error("no token, save and output in flight for the core reset");
    if (sink_beat == 0) bench_error("no output partly delivered at the core reset");

    #(0.37 * clk_period);
    rst_n = 1'b0;
    reset_disturbance = 1'b1;
    repeat (5) @(posedge clk);
    #(0.2 * clk_period);

    discard_core_work();

    // registers during core reset
    poll_status(CORE_READY, 32'h0, 20, "CORE_READY during core reset");
    command(OP_SAVE, 2, 0, 1'b1, "CMD write during core reset");
    ahb_check(ADDR_CTRL, 32'h1, '1, "CTRL during core reset");
    ahb_write(ADDR_SHIFT + 12'(4 * 5), 32'(shift_value(11, 3, 7, 9)), 1'b0, "SHIFT5 write during core reset");
    ahb_check(ADDR_ID, ID_VALUE, '1, "ID during core reset");
    repeat (200) @(posedge clk);
    reset_disturbance = 1'b0;
    sink_hold_low     = 1'b0;

    // a header waits at the port, and must go in the first ready cycle
    send(workload_token(5, 0, 1'b1));
    send_round(1'b1);
    accepted_before = tokens_accepted;
    repeat (4) @(posedge clk);
    #(0.61 * clk_period);
    watch_first_ready = 1'b1;
    refresh_pending   = 1'b1;
    rst_n = 1'b1;
    rise_cycle = cycle;
    while (tokens_accepted == accepted_before && cycle < rise_cycle + 400) @(posedge clk);
    if (first_ready_cycle < 0 || first_ready_cycle - rise_cycle < RELEASE_CYCLES || first_ready_cycle - rise_cycle > READY_CYCLES)
      report_error($sformatf("tok_ready rose %0d cycles after rst_n, outside %0d to %0d", first_ready_cycle - rise_cycle,
                             RELEASE_CYCLES, READY_CYCLES));
    else if (last_header_cycle != first_ready_cycle)
      report_error($sformatf("first header after core reset taken at clk %0d, first ready cycle %0d", last_header_cycle, first_ready_cycle));
    $display("tok_ready rose %0d cycles after rst_n", first_ready_cycle - rise_cycle);

    poll_status(CORE_READY | BUSY, CORE_READY, 20, "STATUS after core reset");
    ahb_check(ADDR_CMD, 32'(OP_SAVE << 4 | 1 << 3 | 5), '1, "CMD keeps the last accepted command");
    wait_drained(4000, "tokens after core reset");

    // traffic and a save again
    send_round(1'b0);
    wait_drained(3000, "second round after core reset");
    save_slot_and_check(5, 1, "save after core reset");

    short_core_resets();
  endtask

  // ------------------------------------------------------------ short core resets
  // Three tokens for one idle head back to back. The third waits for a
  // buffer, so a credit left over from before a reset lets it in early.
  task automatic head_major_probe(int head, bit after_reset, longint rise_cycle, string what,
                                  output longint credit_delay, output longint output_delay);
    Token   burst [$];
    int     outputs_before = output_cycle[head].size();
    longint limit = cycle + 3 * TOKEN_CYCLES;

    for (int n = 0; n < 3; n++) begin
      burst.push_back(workload_token(head, 0, n == 0));
      send(burst[n]);
    end
    while ((burst[2].header_cycle < 0 || output_cycle[head].size() == outputs_before) && cycle < limit) @(posedge clk);
    if (cycle >= limit) begin
      report_error($sformatf("%s: third token or first output missing after %0d cycles", what, 3 * TOKEN_CYCLES));
      return;
    end

    // the first header waits at the port and goes in the first ready cycle
    if (after_reset) begin
      if (first_ready_cycle < 0 || burst[0].header_cycle != first_ready_cycle)
        report_error($sformatf("%s: first header taken at clk %0d, first ready cycle %0d", what,
                               burst[0].header_cycle, first_ready_cycle));
      if (first_ready_cycle - rise_cycle < RELEASE_CYCLES || first_ready_cycle - rise_cycle > READY_CYCLES)
        report_error($sformatf("%s: tok_ready rose %0d cycles after rst_n, outside %0d to %0d", what,
                               first_ready_cycle - rise_cycle, RELEASE_CYCLES, READY_CYCLES));
    end
    check_buffer_wait(burst, what);
    credit_delay = burst[2].header_cycle - burst[0].last_beat_cycle;
    output_delay = output_cycle[head][outputs_before] - burst[0].last_beat_cycle;
  endtask

  // The same burst on another head, with a token for its stage partner
  // sent just before the third header and tokens of two more heads behind
  // it. rst_n falls at `offset` cycles from the expected acceptance of the
  // third header, or from the first output, so that over the rounds the
  // reset meets the credit in the spine, the header and beats behind it, and
  // the output burst between grant and out_*.
  task automatic short_reset_round(int head, longint credit_delay, longint output_delay, bit near_output, int offset,
                                   output longint rise_cycle);
    Token   first  = workload_token(head, 0, 1'b1);
    Token   second = workload_token(head, 0, 1'b0);
    Token   third  = workload_token(head, 0, 1'b0);
    Token   beside = next_token((head + 5) % HEADS, 0);
    longint target;
    longint limit = cycle + 500;

    beside.not_before = 64'h7FFF_FFFF_FFFF;
    send(first);
    send(second);
    send(beside);
    send(third);
    send(next_token((head + 2) % HEADS, 1));
    send(next_token((head + 6) % HEADS, 1));
    while (first.last_beat_cycle < 0 && cycle < limit) @(posedge clk);
    beside.not_before = first.last_beat_cycle + credit_delay - 2 * TOKEN_BEATS;
    target = first.last_beat_cycle + (near_output ? output_delay : credit_delay) + offset;
    while (cycle < target) @(posedge clk);
    pulse_core_reset(rise_cycle);
  endtask

  task automatic short_core_resets();
    int     credit_offsets [] = '{-10, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0};
    int     output_offsets [] = '{-8, -5, -2, 1, 4};
    int     rounds = credit_offsets.size() + output_offsets.size();
    int     head;
    int     checked_before;
    longint credit_delay;
    longint output_delay;
    longint rise_cycle;

    head_major_probe(HEADS - 1, 1'b0, 0, "head-major burst before the short resets", credit_delay, output_delay);
    $display("head-major burst: third header %0d cycles and first output %0d cycles after the first token's last beat",
             credit_delay, output_delay);
    for (int r = 0; r < rounds; r++) begin
      bit near_output = r >= credit_offsets.size();
      head = r % HEADS;
      short_reset_round(head, credit_delay, output_delay, near_output,
                        near_output ? output_offsets[r - credit_offsets.size()] : credit_offsets[r], rise_cycle);
      head_major_probe(head, 1'b1, rise_cycle, $sformatf("head-major burst after short core reset %0d", r),
                       credit_delay, output_delay);
    end
    wait_drained(3 * TOKEN_CYCLES, "head-major burst after the last short core reset");

    // every head's output waits through a long out_ready stall
    checked_before = outputs_checked;
    sink_hold_low = 1'b1;
    for (int slot = 0; slot < 2; slot++)
      for (int h = 0; h < HEADS; h++) send(next_token(h, slot));
    wait_source_idle(600, "tokens for the stall after the short resets");
    repeat (2 * TOKEN_CYCLES + 200) @(posedge clk);
    if (outputs_checked != checked_before) report_error("outputs left while out_ready was low after the short resets");
    sink_hold_low = 1'b0;
    wait_drained(2000, "outputs after the stall");
    send_round(1'b0);
    wait_drained(3000, "round after the short resets");
    save_slot_and_check(head, 0, "save after the short resets");
  endtask

  // ------------------------------------------------------------ save and load
  task automatic test_save_restore();
    boot();
    configure(shift_value(6, 10, 2, 13));
    send_round(1'b1);
    wait_drained(3000, "first round");

    // load of full-range values, a token on them, and a save of the result
    random_image(1'b0);
    load_stall_percent = 30;
    load_slot_and_wait(4, 0, "load 4.0");
    send(workload_token(4, 0, 1'b0));
    wait_drained(2000, "token after load");
    save_slot_and_check(4, 0, "save after load");

    // load of extreme values with decay 255
    random_image(1'b1);
    load_slot_and_wait(7, 1, "load 7.1");
    send(flat_token(7, 1, 1'b0, 127, 255, -128, 127));
    wait_drained(2000, "token after extreme load");

    // a token accepted before a save is in the image
    send(workload_token(5, 1, 1'b0));
    while (!source_idle()) @(posedge clk);
    repeat (2) @(posedge clk);
    save_slot_and_check(5, 1, "save including an accepted token");
    wait_drained(2000, "token before save");

    // a token for a slot under load waits in the buffer and runs after it
    random_image(1'b0);
    load_stall_percent = 60;
    command(OP_LOAD, 6, 0, 1'b0, "load 6.0 with a token behind it");
    repeat (SETTLE_CYCLES + 10) @(posedge clk);
    send(workload_token(6, 0, 1'b0));
    wait_source_idle(400, "token for a slot under load");
    if (!load_active) report_error("load ended before the test token went in; lengthen the load");
    wait_load_done(4000, "load 6.0");
    wait_idle_command("load 6.0");
    wait_drained(3000, "token after load 6.0");
    load_stall_percent = 0;

    // a token for a slot under save runs after the image has left
    store_ready_percent = 35;
    command(OP_SAVE, 3, 1, 1'b0, "save 3.1 with a token behind it");
    repeat (SETTLE_CYCLES + 10) @(posedge clk);
    send(workload_token(3, 1, 1'b0));
    wait_source_idle(400, "token for a slot under save");
    if (!save_active) report_error("save ended before the test token went in; slow the store");
    wait_save_done(4000, "save 3.1");
    wait_idle_command("save 3.1");
    wait_drained(3000, "token after save 3.1");
    store_ready_percent = 100;

    // both slots once more, then their images
    send_round(1'b0, 2);
    wait_drained(3000, "second round");
    save_slot_and_check(6, 0, "save of 6.0");
    save_slot_and_check(3, 1, "save of 3.1");
    load_behind_tokens(1);
    save_at_half_rate();
  endtask

  // A load of a slot with two tokens ahead of it, while the neighbours, the
  // stage partner and the partition's other slot take tokens. The load may
  // begin only after both tokens have been written back, so no load beat may
  // pass state_load_* before two token times after the first token's last
  // beat (Interface Specification, section 8).
  task automatic load_behind_tokens(int head);
    int     partner = (head + 5) % HEADS;
    Token   first = next_token(head, 0);
    Token   second = workload_token(head, 0, 1'b0);
    longint earliest;

    send(first);
    send(next_token((head + 1) % HEADS, 0));
    send(next_token((head + HEADS - 1) % HEADS, 0));
    send(second);
    wait_source_idle(400, "tokens ahead of the load");

    random_image(1'b0);
    load_stall_percent = 30;
    command(OP_LOAD, head, 0, 1'b0, $sformatf("load %0d.0 behind two tokens", head));
    for (int r = 0; r < 3; r++) begin
      send(next_token((head + 1) % HEADS, r % 2));
      send(next_token((head + HEADS - 1) % HEADS, r % 2));
      send(next_token(partner, r % 2));
      send(next_token(head, 1));
    end
    wait_load_done(3 * TOKEN_CYCLES + 2000, $sformatf("load %0d.0 behind two tokens", head));
    wait_idle_command($sformatf("load %0d.0 behind two tokens", head));
    earliest = first.last_beat_cycle + 2 * TOKEN_CYCLES;
    $display("load %0d.0: first beat %0d cycles after the last beat of the first token ahead of it", head,
             load_first_cycle - first.last_beat_cycle);
    if (load_first_cycle < earliest)
      report_error($sformatf("load %0d.0 took its first beat at clk %0d, before the tokens ahead of it were written back (clk %0d)",
                             head, load_first_cycle, earliest));
    wait_drained(4 * TOKEN_CYCLES, "tokens beside the load");
    load_stall_percent = 0;

    send(workload_token(head, 0, 1'b0));
    wait_drained(2000, "token on the loaded image");
    save_slot_and_check(head, 0, $sformatf("save of %0d.0 after its load", head));
  endtask

  // a save at half the DMA rate during the sustained workload
  task automatic save_at_half_rate();
    int  rounds = 6;
    int  first;
    real period;
    real worst = 0.0;

    for (int h = 0; h < HEADS; h++) begin
      output_cycle[h].delete();
      output_end_cycle[h].delete();
    end
    write_shift(0, shift_value(WORK_KV_SHIFT, WORK_OUT_SHIFT, WORK_KV_SHIFT, WORK_OUT_SHIFT));
    send(workload_token(0, 1, 1'b1));
    wait_drained(2000, "slot 0.1");
    for (int h = 0; h < HEADS; h++) begin
      output_cycle[h].delete();
      output_end_cycle[h].delete();
    end

    // head 0 runs layer 0 only, while its layer 1 slot is saved
    store_half_rate = 1'b1;
    first = tokens_accepted;
    for (int r = 0; r < rounds; r++)
      for (int slot = 0; slot < 2; slot++)
        for (int h = 0; h < HEADS; h++)
          if (h != 0 || slot == 0) send(workload_token(h, slot, r == 0));
    while (tokens_accepted < first + 32) @(posedge clk);
    command(OP_SAVE, 0, 1, 1'b0, "save at half rate");
    wait_save_done(4000, "save at half rate");
    wait_idle_command("save at half rate");
    wait_drained(rounds * 2 * 1100 + 3000, "workload with save");
    store_half_rate = 1'b0;

    // no output interval of another head may stretch by more than the
    // bursts of the other partitions
    for (int h = 1; h < HEADS; h++) begin
      longint longest = 0;
      period = head_period(h, 3);
      for (int n = 4; n < output_cycle[h].size(); n++)
        if (output_cycle[h][n] - output_cycle[h][n - 1] > longest) longest = output_cycle[h][n] - output_cycle[h][n - 1];
      $display("head %0d: %0.1f cycles per token, longest interval %0d, with a save at half rate", h, period, longest);
      if (period > worst) worst = period;
      if (period > 1024.0 + 16.0 / real'(output_cycle[h].size() - 4) || longest > 1024 + 72)
        report_error($sformatf("head %0d ran at %0.1f cycles per token (longest interval %0d) during the save",
                               h, period, longest));
    end
    $display("FIGURE save_token_cycles %0.1f", worst);
  endtask

  // ------------------------------------------------------------ head-major burst
  task automatic test_head_major();
    Token   burst [$];
    longint stall;

    boot();
    configure(shift_value(5, 9, 4, 10));

    // four tokens of head 0 back to back, then the other heads
    for (int n = 0; n < 4; n++) begin
      burst.push_back(workload_token(0, 0, n == 0));
      send(burst[n]);
    end
    send_round(1'b1, 1);
    while (tokens_accepted < 3) @(posedge clk);
    stall = last_header_cycle - last_present_cycle;
    $display("third head 0 token waited %0d cycles, accepted %0d cycles after the first", stall,
             last_header_cycle - burst[0].header_cycle);
    $display("FIGURE head_major_stall_cycles %0d", stall);
    wait_drained(8000, "head-major burst");
    check_buffer_wait(burst, "head-major burst of four");

    // three tokens of a layer 1 slot while the others run
    burst.delete();
    for (int n = 0; n < 3; n++) begin
      burst.push_back(workload_token(3, 1, n == 0));
      send(burst[n]);
    end
    send_round(1'b1, 2);
    send_round(1'b0, 1);
    wait_drained(6000, "second head-major burst");
    check_buffer_wait(burst, "head-major burst of three");
  endtask

  // ------------------------------------------------------------ late last beats and back-pressure
  task automatic test_late_tokens();
    longint latency;
    longint resume_limit;
    longint resume;
    int     first;
    int     ends;
    Token   token;

    boot();
    configure(shift_value(7, 9, 5, 11));

    // latency of an idle partition
    send(workload_token(0, 0, 1'b1));
    wait_drained(2000, "calibration token");
    latency = output_cycle[0][0] - accept_cycle[0][0];
    $display("token latency of an idle partition: %0d cycles", latency);
    for (int h = 1; h < HEADS; h++) send(workload_token(h, 0, 1'b1));
    wait_drained(2000, "first tokens");

    // Output hold, one head at a time. A token of another head fills the
    // collector's output buffer, so the first of two tokens keeps its result
    // in the partition and the second stops before its last row. Once that
    // result has left, only the last row is still to run, so the next output
    // follows within the idle latency less 20 beats and 63 rows.
    resume_limit = latency - (TOKEN_BEATS - 1) - (ROWS - 1) * ROW_CYCLES;
    for (int h = 0; h < HEADS; h++) begin
      first = output_cycle[h].size();
      ends  = output_end_cycle[h].size();
      sink_hold_low = 1'b1;
      send(workload_token((h + 1) % HEADS, 1, 1'b1));
      send(workload_token(h, 0, 1'b0));
      send(workload_token(h, 0, 1'b0));
      wait_source_idle(400, "tokens for the output hold");
      repeat (latency + 1024) @(posedge clk);
      sink_hold_low = 1'b0;
      wait_drained(1000, "outputs after the output hold");
      if (output_cycle[h].size() < first + 2) continue;
      resume = output_cycle[h][first + 1] - output_end_cycle[h][ends];
      $display("head %0d: held token's output %0d cycles after the result before it left, limit %0d", h, resume, resume_limit);
      if (resume > resume_limit)
        report_error($sformatf("head %0d: output of the held token came %0d cycles after the result before it, over %0d",
                               h, resume, resume_limit));
    end

    // Each next token for the same slot arrives as the one before ends, its
    // last beat 1 or 3 cycles late. The offset from the end differs on each
    // head and round, and covers 0 to 31 cycles.
    for (int round = 0; round < 4; round++) begin
      int   base [HEADS];
      Token second [HEADS];
      for (int h = 0; h < HEADS; h++) begin
        base[h] = accept_cycle[h].size();
        token = workload_token(h, 0, 1'b0);
        token.late_cycles = (round % 2 == 0) ? 1 : 3;
        token.not_before  = cycle + 32 * h;
        send(token);
      end
      for (int h = 0; h < HEADS; h++) begin
        second[h] = workload_token(h, 0, 1'b0);
        second[h].late_cycles = (round % 2 == 0) ? 3 : 1;
        second[h].not_before  = 64'h7FFF_FFFF_FFFF;
        send(second[h]);
      end
      for (int h = 0; h < HEADS; h++) begin
        while (accept_cycle[h].size() <= base[h]) @(posedge clk);
        second[h].not_before = accept_cycle[h][base[h]] + latency - TOKEN_BEATS - (8 * round + h);
      end
      wait_drained(4000, "late last beats");
    end

    // output and store back-pressure together, with stalls on every stream
    sink_ready_percent   = 40;
    store_ready_percent  = 40;
    source_stall_percent = 20;
    load_stall_percent   = 20;
    send_round(1'b1, 2);
    send_round(1'b0, 3);
    repeat (200) @(posedge clk);
    command(OP_SAVE, 4, 0, 1'b0, "save under back-pressure");
    wait_save_done(6000, "save under back-pressure");
    wait_idle_command("save under back-pressure");
    random_image(1'b0);
    wait_source_idle(6000, "tokens before the load under back-pressure");
    command(OP_LOAD, 2, 0, 1'b0, "load under back-pressure");
    wait_load_done(6000, "load under back-pressure");
    wait_idle_command("load under back-pressure");
    wait_drained(6000, "back-pressure round");
    send(workload_token(2, 0, 1'b0));
    wait_drained(3000, "token after load under back-pressure");
    sink_ready_percent   = 100;
    store_ready_percent  = 100;
    source_stall_percent = 0;
  endtask

  task automatic test_resets();
    string domain;
    if (!$value$plusargs("domain=%s", domain)) domain = "fabric";
    if (domain == "fabric") test_reset_fabric();
    else if (domain == "core") test_reset_core();
    else report_error($sformatf("unknown reset domain %s", domain));
  endtask

  // ------------------------------------------------------------ random mix
  task automatic test_random();
    int   steps = 16;
    int   order [HEADS];
    int   action;
    int   count;
    int   head;
    int   slot;
    Token token;

    boot();
    for (int h = 0; h < HEADS; h++)
      write_shift(h, shift_value(data_random.range(0, 15), data_random.range(0, 15),
                                 data_random.range(0, 15), data_random.range(0, 15)));
    ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    send_round(1'b1);
    wait_source_idle(3000, "first round");

    for (int step = 0; step < steps; step++) begin
      source_stall_percent = data_random.range(0, 30);
      sink_ready_percent   = data_random.range(30, 100);
      store_ready_percent  = data_random.range(20, 100);
      load_stall_percent   = data_random.range(0, 40);

      action = data_random.range(0, 6);
      $display("random step %0d at clk %0d: action %0d, stalls source %0d%%, sink ready %0d%%, store ready %0d%%, load %0d%%",
               step, cycle, action, source_stall_percent, sink_ready_percent, store_ready_percent, load_stall_percent);
      case (action)
        0, 1, 2: begin
          // distinct heads in random order, so a burst costs no head-major stall
          count = data_random.range(3, HEADS);
          for (int h = 0; h < HEADS; h++) order[h] = h;
          for (int h = HEADS - 1; h > 0; h--) begin
            int other = data_random.range(0, h);
            int kept  = order[h];
            order[h]     = order[other];
            order[other] = kept;
          end
          for (int n = 0; n < count; n++) begin
            head = order[n];
            slot = data_random.range(0, 1);
            token = data_random.chance(30) ? extreme_token(head, slot, data_random.chance(10))
                                           : workload_token(head, slot, data_random.chance(10));
            token.late_cycles = data_random.chance(20) ? data_random.range(1, 4) : 0;
            send(token);
          end
        end
        3: begin
          wait_save_done(8000, "random save");
          wait_load_done(8000, "random load");
          wait_idle_command("random save");
          command(OP_SAVE, data_random.range(0, HEADS - 1), data_random.range(0, 1), 1'b0, "random save");
        end
        4: begin
          wait_save_done(8000, "random load");
          wait_load_done(8000, "random load");
          wait_idle_command("random load");
          random_image(data_random.chance(30));
          command(OP_LOAD, data_random.range(0, HEADS - 1), data_random.range(0, 1), 1'b0, "random load");
        end
        5: begin
          write_shift(data_random.range(0, HEADS - 1),
                      shift_value(data_random.range(0, 15), data_random.range(0, 15),
                                  data_random.range(0, 15), data_random.range(0, 15)));
        end
        default: begin
          ahb_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL cleared");
          repeat (data_random.range(100, 400)) @(posedge clk);
          ahb_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL set");
        end
      endcase
      repeat (data_random.range(50, 700)) @(posedge clk);
    end

    wait_save_done(8000, "last random save");
    wait_load_done(8000, "last random load");
    wait_idle_command("last random command");
    wait_drained(12000, "random mix");
    sink_ready_percent   = 100;
    store_ready_percent  = 100;
    source_stall_percent = 0;
    load_stall_percent   = 0;
    save_slot_and_check(data_random.range(0, HEADS - 1), 0, "final save");
    save_slot_and_check(data_random.range(0, HEADS - 1), 1, "final save");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #0;
    for (int s = 0; s < SLOTS; s++) begin
      kv_shift_core[s]  = 0;
      out_shift_core[s] = 0;
    end
    check_update_cases();

    case (test_name)
      "workload":      begin watchdog_ns = 40000.0;  test_workload();      end
      "single_tokens": begin watchdog_ns = 20000.0;  test_single_tokens(); end
      "stalls":        begin watchdog_ns = 40000.0;  test_stalls();        end
      "saturation":    begin watchdog_ns = 40000.0;  test_saturation();    end
      "commands":      begin watchdog_ns = 60000.0;  test_commands();      end
      "resets":        begin watchdog_ns = 100000.0; test_resets();        end
      "save_restore":  begin watchdog_ns = 60000.0;  test_save_restore();  end
      "head_major":    begin watchdog_ns = 30000.0;  test_head_major();    end
      "late_tokens":   begin watchdog_ns = 60000.0;  test_late_tokens();   end
      "random":        begin watchdog_ns = 80000.0;  test_random();        end
      default:         report_error($sformatf("unknown test %s", test_name));
    endcase

    // nothing left over
    repeat (50) @(posedge clk);
    if (outputs_pending()) report_error("outputs still expected at the end");
    if (save_active || load_active) report_error("a save or load is still open at the end");
    $display("%s: %0d tokens accepted, %0d outputs checked, %0d saves, %0d loads", test_name, tokens_accepted,
             outputs_checked, saves_done, loads_done);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
