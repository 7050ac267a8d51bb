`timescale 1ns/1ps

package vpc_tb_pkg;

  localparam int COEF_BITS = 12;
  localparam int FRAC = COEF_BITS - 1;
  localparam int LINES = 4;
  localparam int MAX_TONES = 336;
  localparam int LATENCY = 10;
  localparam int OUTPUT_BUFFER = 6;
  localparam logic [31:0] ID_VALUE = 32'h5650_4301;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STEP = 12'h008;
  localparam logic [11:0] REG_TONE_BASE = 12'h00C;
  localparam logic [11:0] REG_TONE_COUNT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_TONE_COUNTER = 12'h018;
  localparam logic [11:0] REG_UPDATE_COUNTER = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNTER = 12'h020;
  localparam logic [11:0] REG_COEF_ADDR = 12'h024;
  localparam logic [11:0] REG_COEF_DATA = 12'h028;
  localparam logic [11:0] REG_COEF_CMD = 12'h02C;

  localparam int STATUS_CFG_PENDING = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_CMD_BUSY = 2;
  localparam int STATUS_CORE_IN_RESET = 3;
  localparam int STATUS_CMD_ERROR = 8;

  // word lane * 3 + k of one tone sits at [32 * (lane * 3 + k) +: 32]
  typedef logic [383:0] coef_set_t;

  typedef struct packed {
    logic       precode_en;
    logic       update_en;
    logic [7:0] step;
    logic [10:0] base;
    logic [8:0] count;
  } config_t;

  function automatic int other_line(int lane, int k);

    /*verilator no_inline_task*/
    return k < lane ? k : k + 1;
  endfunction

  function automatic int k_of_line(int lane, int line);

    /*verilator no_inline_task*/
    return line < lane ? line : line - 1;
  endfunction

  function automatic logic signed [15:0] sat16(longint value);

    /*verilator no_inline_task*/
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic longint symbol_re(logic [111:0] x, int line);

    /*verilator no_inline_task*/
    return longint'($signed(x[28 * line +: 14]));
  endfunction

  function automatic longint symbol_im(logic [111:0] x, int line);

    /*verilator no_inline_task*/
    return longint'($signed(x[28 * line + 14 +: 14]));
  endfunction

  function automatic longint coef_re(logic [31:0] word);

    /*verilator no_inline_task*/
    return longint'($signed(word[31:16])) >>> (16 - COEF_BITS);
  endfunction

  function automatic longint coef_im(logic [31:0] word);

    /*verilator no_inline_task*/
    return longint'($signed(word[15:0])) >>> (16 - COEF_BITS);
  endfunction

  function automatic logic [127:0] passthrough(logic [111:0] x);

    /*verilator no_inline_task*/
    logic [127:0] y;
    for (int line = 0; line < LINES; line++) begin
      y[32 * line +: 16] = 16'(symbol_re(x, line));
      y[32 * line + 16 +: 16] = 16'(symbol_im(x, line));
    end
    return y;
  endfunction

  function automatic logic [127:0] precode(logic [111:0] x, coef_set_t coefs);

    /*verilator no_inline_task*/
    logic [127:0] y;
    for (int lane = 0; lane < LINES; lane++) begin
      longint acc_re = (symbol_re(x, lane) <<< FRAC) + (64'sd1 <<< (FRAC - 1));
      longint acc_im = (symbol_im(x, lane) <<< FRAC) + (64'sd1 <<< (FRAC - 1));
      for (int k = 0; k < 3; k++) begin
        logic [31:0] word = coefs[32 * (lane * 3 + k) +: 32];
        int line = other_line(lane, k);
        acc_re += coef_re(word) * symbol_re(x, line) - coef_im(word) * symbol_im(x, line);
        acc_im += coef_re(word) * symbol_im(x, line) + coef_im(word) * symbol_re(x, line);
      end
      y[32 * lane +: 16] = sat16(acc_re >>> FRAC);
      y[32 * lane + 16 +: 16] = sat16(acc_im >>> FRAC);
    end
    return y;
  endfunction

  function automatic longint sign_of(logic bit_value);

    /*verilator no_inline_task*/
    return bit_value ? -64'sd1 : 64'sd1;
  endfunction

  function automatic coef_set_t lms_update(coef_set_t coefs, logic [31:0] beat, logic [7:0] step);

    /*verilator no_inline_task*/
    coef_set_t result = coefs;
    for (int lane = 0; lane < LINES; lane++) begin
      longint s_re = sign_of(beat[11 + lane]);
      longint s_im = sign_of(beat[15 + lane]);
      if (!beat[27 + lane])
        continue;
      for (int k = 0; k < 3; k++) begin
        int line = other_line(lane, k);
        longint p_re = sign_of(beat[19 + line]);
        longint p_im = sign_of(beat[23 + line]);
        longint d_re = s_re * p_re + s_im * p_im;
        longint d_im = s_im * p_re - s_re * p_im;
        logic [31:0] word = result[32 * (lane * 3 + k) +: 32];
        longint c_re = longint'($signed(word[31:16]));
        longint c_im = longint'($signed(word[15:0]));
        word[31:16] = sat16(c_re - longint'(step) * d_re);
        word[15:0] = sat16(c_im - longint'(step) * d_im);
        result[32 * (lane * 3 + k) +: 32] = word;
      end
    end
    return result;
  endfunction

  // local tone, or -1 when the tone is out of range
  function automatic int tone_local(logic [10:0] tone, logic [10:0] base, logic [8:0] count);
    /*verilator no_inline_task*/
    logic [11:0] difference = {1'b0, tone} - {1'b0, base};
    if (difference[11] || difference[10:0] >= 11'(count))
      return -1;
    return int'(difference[10:0]);
  endfunction

  function automatic logic [127:0] expected_output(logic [10:0] tone, logic [111:0] x,
                                                   config_t cfg, coef_set_t coefs);

    /*verilator no_inline_task*/
    if (!cfg.precode_en || tone_local(tone, cfg.base, cfg.count) < 0)
      return passthrough(x);
    return precode(x, coefs);
  endfunction

endpackage
