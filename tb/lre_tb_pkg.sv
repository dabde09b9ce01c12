// ============================================================================
// lre_tb_pkg.sv              Testbench arithmetic, tokens and transfers
// ============================================================================

package lre_tb_pkg;

  // ------------------------------------------------------------ sizes
  localparam int HEADS       = 8;
  localparam int SLOTS       = 16;
  localparam int ROWS        = 64;
  localparam int COLS        = 64;
  localparam int TOKEN_BEATS = 21;
  localparam int OUT_BEATS   = 9;
  localparam int IMAGE_BEATS = 512;

  // ------------------------------------------------------------ register map
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CMD    = 12'h00C;
  localparam logic [11:0] ADDR_SHIFT  = 12'h010;

  localparam logic [31:0] ID_VALUE    = 32'h4C52_4501;
  localparam logic [31:0] BUSY        = 32'h1;
  localparam logic [31:0] CORE_READY  = 32'h2;

  localparam int OP_SAVE = 0;
  localparam int OP_LOAD = 1;

  // ------------------------------------------------------------ arithmetic
  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // The negative clamp is taken at -32768 itself, so revision B moves only
  // the clamp value.
  function automatic int update_element(int state, int decay, int k, int v, int kv_shift, bit start, bit revision_b);
    longint total;
    longint shifted;
    total   = (start ? 64'sd0 : longint'(decay) * longint'(state)) + ((longint'(k) * longint'(v)) <<< kv_shift) + 128;
    shifted = total >>> 8;
    if (shifted <= -32768) return revision_b ? -32767 : -32768;
    if (shifted > 32767) return 32767;
    return int'(shifted);
  endfunction

  function automatic int output_element(longint total, int out_shift);
    if (out_shift > 0) total += longint'(1) <<< (out_shift - 1);
    return saturate16(total >>> out_shift);
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // ------------------------------------------------------------ random numbers
  // Own xorshift generator, so stimulus does not move with the simulator's seeding
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed | 64'h1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function int extreme_byte();
      case (next() % 6)
        0:       return -128;
        1:       return -127;
        2:       return -1;
        3:       return 0;
        4:       return 1;
        default: return 127;
      endcase
    endfunction

    function int extreme_decay();
      case (next() % 6)
        0:       return 0;
        1:       return 1;
        2:       return 127;
        3:       return 128;
        4:       return 254;
        default: return 255;
      endcase
    endfunction
  endclass

  // ------------------------------------------------------------ token
  class Token;
    int          head;
    int          slot;
    bit          start;
    int          v [COLS];
    int          d [ROWS];
    int          k [ROWS];
    int          q [ROWS];
    logic [127:0] beat [TOKEN_BEATS];

    // stimulus timing
    longint      not_before;
    int          late_cycles;

    // clk cycles at which the header and the last beat were accepted
    longint      header_cycle;
    longint      last_beat_cycle;

    // outputs that the model files give, checked against this bench's own
    bit          has_file_result;
    logic [127:0] file_result [OUT_BEATS];

    int          number;

    function new(int head, int slot, bit start);
      this.head  = head;
      this.slot  = slot;
      this.start = start;
      header_cycle    = -1;
      last_beat_cycle = -1;
    endfunction

    function int slot_index();
      return 2 * head + slot;
    endfunction

    // full-range q, k and v with decay near one
    function void fill_workload(Random random);
      for (int c = 0; c < COLS; c++) v[c] = random.range(-128, 127);
      for (int r = 0; r < ROWS; r++) begin
        d[r] = random.range(192, 255);
        k[r] = random.range(-128, 127);
        q[r] = random.range(-128, 127);
      end
      pack();
    endfunction

    function void fill_extreme(Random random);
      for (int c = 0; c < COLS; c++) v[c] = random.extreme_byte();
      for (int r = 0; r < ROWS; r++) begin
        d[r] = random.extreme_decay();
        k[r] = random.extreme_byte();
        q[r] = random.extreme_byte();
      end
      pack();
    endfunction

    function void fill_flat(int v_value, int d_value, int k_value, int q_value);
      for (int c = 0; c < COLS; c++) v[c] = v_value;
      for (int r = 0; r < ROWS; r++) begin
        d[r] = d_value;
        k[r] = k_value;
        q[r] = q_value;
      end
      pack();
    endfunction

    function void pack();
      beat[0] = '0;
      beat[0][2:0] = 3'(head);
      beat[0][3]   = 1'(slot);
      beat[0][4]   = start;
      for (int b = 0; b < 4; b++) begin
        beat[1 + b] = '0;
        for (int n = 0; n < 16; n++) beat[1 + b][8*n +: 8] = 8'(v[16*b + n]);
      end
      for (int r = 0; r < 16; r++) begin
        beat[5 + r] = '0;
        for (int m = 0; m < 4; m++) begin
          beat[5 + r][32*m      +: 8] = 8'(d[4*r + m]);
          beat[5 + r][32*m + 8  +: 8] = 8'(k[4*r + m]);
          beat[5 + r][32*m + 16 +: 8] = 8'(q[4*r + m]);
        end
      end
    endfunction

    function void unpack();
      head  = int'(beat[0][2:0]);
      slot  = int'(beat[0][3]);
      start = beat[0][4];
      for (int c = 0; c < COLS; c++) v[c] = signed8(beat[1 + c/16][8*(c%16) +: 8]);
      for (int r = 0; r < ROWS; r++) begin
        d[r] = int'(beat[5 + r/4][32*(r%4)      +: 8]);
        k[r] = signed8(beat[5 + r/4][32*(r%4) + 8  +: 8]);
        q[r] = signed8(beat[5 + r/4][32*(r%4) + 16 +: 8]);
      end
    endfunction
  endclass

  // ------------------------------------------------------------ expected output
  class Result;
    logic [127:0] beat [OUT_BEATS];
    int           token_number;
    longint       accept_cycle;
  endclass

  // ------------------------------------------------------------ AHB-Lite transfer
  class AhbOp;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          expect_error;
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    string       what;

    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     done_time;

    function new(bit write, logic [11:0] addr, logic [31:0] wdata, bit expect_error, string what);
      this.write        = write;
      this.addr         = addr;
      this.wdata        = wdata;
      this.size         = 3'd2;
      this.expect_error = expect_error;
      this.check_data   = 0;
      this.expect_mask  = '1;
      this.what         = what;
    endfunction
  endclass

endpackage
