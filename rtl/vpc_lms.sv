module vpc_lms #(
  parameter int LANE = 0,
  parameter int COEF_BITS = 16
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [31:0] ram_even_data,
  input  logic [31:0] ram_odd_data,
  input  logic        capture_even,
  input  logic        capture_odd,
  input  logic [2:0]  next_word,
  input  logic [2:0]  load_word,
  input  logic        apply,
  input  logic        replace,
  input  logic [2:0]  replace_word,
  input  logic [31:0] replace_data,
  input  logic        error_re,
  input  logic        error_im,
  input  logic        error_valid,
  input  logic [3:0]  pilot_re,
  input  logic [3:0]  pilot_im,
  input  logic [7:0]  step,

  input  logic [2:0]  forward_select,
  output logic [2*COEF_BITS-1:0] forward_data,
  output logic [31:0] read_result,

  input  logic [2:0]  write_word,
  input  logic [8:0]  write_address,
  input  logic        write_even,
  input  logic        write_odd,
  input  logic        write_zero,
  output logic        ram_write_even,
  output logic        ram_write_odd,
  output logic [8:0]  ram_write_address,
  output logic [31:0] ram_write_data
);

  // old value from the late read data
  logic        capture_clk;
  logic [31:0] coefficient;

  vpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_even | capture_odd),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coefficient <= ({32{capture_even}} & ram_even_data) | ({32{capture_odd}} & ram_odd_data);
  end

  // pilot of the line that the next loaded word multiplies
  logic word_pilot_re;
  logic word_pilot_im;

  always_comb begin
    word_pilot_re = 1'b0;
    word_pilot_im = 1'b0;
    for (int k = 0; k < 3; k++) begin
      word_pilot_re = word_pilot_re | (next_word[k] & pilot_re[(k < LANE) ? k : k + 1]);
      word_pilot_im = word_pilot_im | (next_word[k] & pilot_im[(k < LANE) ? k : k + 1]);
    end
  end

  // d = s * conj(p), each part +2, 0 or -2
  logic update;
  logic re_plus;
  logic re_minus;
  logic im_plus;
  logic im_minus;

  assign update = apply & error_valid;
  assign re_plus = update & (error_re == word_pilot_re) & (error_im == word_pilot_im);
  assign re_minus = update & (error_re != word_pilot_re) & (error_im != word_pilot_im);
  assign im_plus = update & (error_im == word_pilot_re) & (error_re != word_pilot_im);
  assign im_minus = update & (error_im != word_pilot_re) & (error_re == word_pilot_im);

  // -step * d, one addend per part
  logic signed [9:0] delta;
  logic signed [9:0] step_re;
  logic signed [9:0] step_im;

  assign delta = {1'b0, step, 1'b0};
  assign step_re = re_plus ? -delta : (re_minus ? delta : 10'sd0);
  assign step_im = im_plus ? -delta : (im_minus ? delta : 10'sd0);

  // The addends are registered a cycle before the word loads, so the update
  // path starts at local flops and not at the engine's far request registers.
  logic              addend_clk;
  logic signed [9:0] addend_re;
  logic signed [9:0] addend_im;

  vpc_clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (|next_word),
    .test_enable (scan_en),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend_re <= step_re;
    addend_im <= step_im;
  end

  // c - step * d, saturated to 16 bits
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic [15:0]        new_re;
  logic [15:0]        new_im;

  assign sum_re = 17'($signed(coefficient[31:16])) + 17'(addend_re);
  assign sum_im = 17'($signed(coefficient[15:0])) + 17'(addend_im);
  assign new_re = (sum_re[16] == sum_re[15]) ? sum_re[15:0] : {sum_re[16], {15{~sum_re[16]}}};
  assign new_im = (sum_im[16] == sum_im[15]) ? sum_im[15:0] : {sum_im[16], {15{~sum_im[16]}}};

  // forward buffers, one gated clock per word
  logic [2:0][31:0]            buffer;
  logic [2:0][2*COEF_BITS-1:0] applied;

  for (genvar k = 0; k < 3; k++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    vpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_word[k]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (replace & replace_word[k]) begin
        word <= replace_data;
      end else begin
        word <= {new_re, new_im};
      end
    end

    assign buffer[k] = word;
    assign applied[k] = {word[31 -: COEF_BITS], word[15 -: COEF_BITS]};
  end

  assign forward_data = ({2*COEF_BITS{forward_select[0]}} & applied[0]) | ({2*COEF_BITS{forward_select[1]}} & applied[1]) | ({2*COEF_BITS{forward_select[2]}} & applied[2]);
  assign read_result = buffer[0];

  // write port registers, no reset
  always_ff @(posedge clk) begin
    ram_write_even <= (|write_word) & write_even;
    ram_write_odd <= (|write_word) & write_odd;
    ram_write_address <= write_address;
    ram_write_data <= {32{~write_zero}} & (({32{write_word[0]}} & buffer[0]) | ({32{write_word[1]}} & buffer[1]) | ({32{write_word[2]}} & buffer[2]));
  end

endmodule
