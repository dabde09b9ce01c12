// ============================================================================
// lre_head_sequencer.sv      Token order, read issue and loop control
// ============================================================================

module lre_head_sequencer
  import lre_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               token_header,
  input  logic                               token_received,
  input  logic                               write_buffer,
  input  logic                               header_slot,
  input  logic                               header_start,
  input  logic [3:0]                         header_kv_shift,
  input  logic [3:0]                         header_out_shift,

  input  logic                               command_header,
  input  logic                               command_load,
  input  logic                               command_done,
  output logic                               load_active,
  output logic                               save_active,
  output logic                               command_slot,

  output logic                               rx_credit,

  output logic                               read_valid,
  output logic                               read_slot,
  output logic [WORD_INDEX_BITS-1:0]         read_word,
  output logic                               fetch_buffer,
  output logic [ROW_BITS-1:0]                fetch_row,
  output logic [COLUMN_WORD_BITS-1:0]        fetch_column,

  output logic                               select_slot,
  output logic [WORD_INDEX_BITS-1:0]         select_word,
  output logic                               zero_state,
  output logic [3:0]                         kv_shift,

  output logic                               write_valid,
  output logic                               write_slot,
  output logic [WORD_INDEX_BITS-1:0]         write_word,

  output logic                               accumulate,
  output logic                               first_row,
  output logic signed [ACCUMULATOR_BITS-1:0] round_constant,

  output logic                               result_write,
  output logic [COLUMN_WORD_BITS-1:0]        result_column,
  output logic [3:0]                         out_shift,
  output logic                               result_complete,
  output logic                               result_slot,
  input  logic                               result_sent
);

  localparam int W     = WORD_INDEX_BITS;
  localparam int CW    = COLUMN_WORD_BITS;
  localparam int DEPTH = 9;

  localparam logic [W-1:0] LAST_WORD = W'(WORDS_PER_SLOT - 1);

  // ==========================================================================
  // Token records
  // ==========================================================================

  logic [TOKEN_BUFFERS-1:0] token_valid;
  logic [TOKEN_BUFFERS-1:0] token_filled;
  logic [TOKEN_BUFFERS-1:0] token_blocked;
  logic [TOKEN_BUFFERS-1:0] token_slot;
  logic [TOKEN_BUFFERS-1:0] token_start;
  logic [3:0]               token_kv_shift  [TOKEN_BUFFERS];
  logic [3:0]               token_out_shift [TOKEN_BUFFERS];

  // ==========================================================================
  // Command record
  // ==========================================================================

  logic command_valid;
  logic command_running;
  logic command_is_load;
  logic command_start;
  logic slot_pending;
  logic slot_in_loop;

  // ==========================================================================
  // Loop stages, t to t+8
  // ==========================================================================

  // Index n holds the word issued at t-n, and each field is kept only as far
  // as its last use.
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_slot;
  logic [W-1:0]     stage_word      [DEPTH];
  logic [3:0]       stage_out_shift [DEPTH];
  logic [3:0]       stage_kv_shift  [3];
  logic [1:0]       stage_start;
  logic             stage_buffer;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic         head;
  logic         running;
  logic [W-1:0] next_word;
  logic         phase;
  logic         result_pending;
  logic         eligible;
  logic         hold;
  logic         parity_ok;
  logic         issue;
  logic         last;

  assign eligible  = token_valid[head] && token_filled[head] && !token_blocked[head];
  assign hold      = (next_word == W'(HOLD_WORD)) && result_pending;
  assign last      = next_word == LAST_WORD;

  // Word w goes out only on a cycle of parity w, so a late start or a hold
  // always moves the reads by an even number of cycles and the write-backs
  // in flight stay in the other bank.
  assign parity_ok = phase != next_word[0];
  assign issue     = (running || eligible) && parity_ok && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= 1'b0;
      running        <= 1'b0;
      next_word      <= '0;
      result_pending <= 1'b0;
    end else begin
      if (issue) begin
        next_word <= next_word + 1'b1;
        running   <= !last;
      end
      if (issue && last) begin
        head <= !head;
      end
      if (issue && next_word == W'(HOLD_WORD)) begin
        result_pending <= 1'b1;
      end else if (result_sent) begin
        result_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Token and command records
  // ==========================================================================

  assign slot_pending = |(token_valid & ~token_blocked & (command_slot ? token_slot : ~token_slot));

  always_comb begin
    slot_in_loop = 1'b0;
    for (int n = 0; n <= 5; n++) begin
      slot_in_loop = slot_in_loop || (stage_valid[n] && stage_slot[n] == command_slot);
    end
  end

  assign command_start = command_valid && !command_running && !slot_pending && !slot_in_loop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid     <= '0;
      token_filled    <= '0;
      token_blocked   <= '0;
      command_valid   <= 1'b0;
      command_running <= 1'b0;
    end else begin
      if (issue && last) begin
        token_valid[head] <= 1'b0;
      end
      if (command_done) begin
        token_blocked   <= '0;
        command_valid   <= 1'b0;
        command_running <= 1'b0;
      end else if (command_start) begin
        command_running <= 1'b1;
      end
      if (token_header) begin
        token_valid[write_buffer]   <= 1'b1;
        token_filled[write_buffer]  <= 1'b0;
        token_blocked[write_buffer] <= command_valid && !command_done && (command_slot == header_slot);
      end
      if (token_received) begin
        token_filled[write_buffer] <= 1'b1;
      end
      if (command_header) begin
        command_valid   <= 1'b1;
        command_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_header) begin
      token_slot[write_buffer]      <= header_slot;
      token_start[write_buffer]     <= header_start;
      token_kv_shift[write_buffer]  <= header_kv_shift;
      token_out_shift[write_buffer] <= header_out_shift;
    end
    if (command_header) begin
      command_is_load <= command_load;
      command_slot    <= header_slot;
    end
  end

  assign load_active = command_running && command_is_load;
  assign save_active = command_running && !command_is_load;

  // ==========================================================================
  // Stage pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot         <= {stage_slot[DEPTH-2:0], token_slot[head]};
    stage_word[0]      <= next_word;
    stage_out_shift[0] <= token_out_shift[head];
    for (int n = 1; n < DEPTH; n++) begin
      stage_word[n]      <= stage_word[n-1];
      stage_out_shift[n] <= stage_out_shift[n-1];
    end
    stage_kv_shift[0]  <= token_kv_shift[head];
    stage_kv_shift[1]  <= stage_kv_shift[0];
    stage_kv_shift[2]  <= stage_kv_shift[1];
    stage_start        <= {stage_start[0], token_start[head]};
    stage_buffer       <= head;
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The token buffer is free once its last word has been fetched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= stage_valid[0] && (stage_word[0] == LAST_WORD);
    end
  end

  // ==========================================================================
  // Stage outputs
  // ==========================================================================

  // t: read issue and parameter fetch
  assign read_valid   = stage_valid[0] && !stage_start[0];
  assign read_slot    = stage_slot[0];
  assign read_word    = stage_word[0];
  assign fetch_buffer = stage_buffer;
  assign fetch_row    = stage_word[0][W-1 -: ROW_BITS];
  assign fetch_column = stage_word[0][CW-1:0];

  // t+1, t+2: read select, S register, k·v alignment
  assign select_slot  = stage_slot[1];
  assign select_word  = stage_word[1];
  assign zero_state   = stage_start[1];
  assign kv_shift     = stage_kv_shift[2];

  // t+5: write issue
  assign write_valid  = stage_valid[5];
  assign write_slot   = stage_slot[5];
  assign write_word   = stage_word[5];

  // t+7: accumulate, with the row 0 select and rounding decoded a stage early
  assign accumulate = stage_valid[7];

  always_ff @(posedge clk) begin
    first_row <= stage_word[6][W-1 -: ROW_BITS] == '0;
    if (stage_out_shift[6] == 4'd0) begin
      round_constant <= '0;
    end else begin
      round_constant <= ACCUMULATOR_BITS'(1) << (stage_out_shift[6] - 4'd1);
    end
  end

  // t+8: result into the output buffer
  assign result_write    = stage_valid[8] && (stage_word[8][W-1 -: ROW_BITS] == ROW_BITS'(ROWS - 1));
  assign result_column   = stage_word[8][CW-1:0];
  assign out_shift       = stage_out_shift[8];
  assign result_complete = result_write && (result_column == CW'(WORDS_PER_ROW - 1));
  assign result_slot     = stage_slot[8];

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
      assert (!(read_valid && write_valid && read_slot == write_slot
                && read_word[BANK_BITS-1:0] == write_word[BANK_BITS-1:0]));
      assert (!(command_running && ((read_valid && read_slot == command_slot)
                                    || (write_valid && write_slot == command_slot))));
      assert (!(issue && !running && command_running && command_slot == token_slot[head]));
      assert (!(command_header && command_valid && !command_done));
      assert (!(token_header && token_valid[write_buffer]));
    end
  end

endmodule
