module vpc_lane #(
  parameter int LANE = 0,
  parameter int COEF_BITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stop,

  input  logic         sym_start,
  input  logic         sym_read,
  input  logic         sym_forward,
  input  logic         sym_odd,
  input  logic [8:0]   sym_address,
  input  logic [111:0] sym_data,

  input  logic         grant,
  input  logic         grant_odd,
  input  logic [8:0]   grant_address,

  input  logic [2:0]   next_word,
  input  logic [2:0]   load_word,
  input  logic         apply,
  input  logic         replace,
  input  logic [2:0]   replace_word,
  input  logic [31:0]  replace_data,
  input  logic         error_re,
  input  logic         error_im,
  input  logic         error_valid,
  input  logic [3:0]   pilot_re,
  input  logic [3:0]   pilot_im,
  input  logic [7:0]   step,

  input  logic [2:0]   write_word,
  input  logic [8:0]   write_address,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic         write_zero,

  output logic         result_valid,
  output logic [31:0]  result_data,
  output logic [31:0]  read_result
);

  localparam int FRACTION = COEF_BITS - 1;
  localparam int LOW_BITS = COEF_BITS / 2;
  localparam int HIGH_BITS = COEF_BITS - LOW_BITS;
  localparam int HIGH_PRODUCT_BITS = HIGH_BITS + 14;
  localparam int LOW_PRODUCT_BITS = LOW_BITS + 14;
  localparam int PRODUCT_BITS = COEF_BITS + 15;
  localparam int ACC_BITS = COEF_BITS + 16;

  // read slot: address register driving the read ports
  logic       slot_symbol;
  logic [2:0] slot_step;
  logic       slot_read;
  logic       slot_forward;
  logic       slot_odd;
  logic       continue_read;
  logic [8:0] read_address;
  logic       read_even;
  logic       read_odd;

  assign continue_read = slot_symbol & slot_read & ~slot_step[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_symbol <= 1'b0;
      slot_step <= 3'b000;
      slot_read <= 1'b0;
      slot_forward <= 1'b0;
      slot_odd <= 1'b0;
    end else if (sym_start) begin
      slot_symbol <= 1'b1;
      slot_step <= 3'b001;
      slot_read <= sym_read;
      slot_forward <= sym_forward;
      slot_odd <= sym_odd;
    end else begin
      slot_symbol <= slot_symbol & ~slot_step[2];
      slot_step <= {slot_step[1:0], 1'b0};
    end
  end

  // no reset on the pins, so they change only at clock edges; the synchronized reset stops the port
  always_ff @(posedge clk) begin
    if (sym_start & sym_read) begin
      read_address <= sym_address;
    end else if (continue_read) begin
      read_address <= read_address + 9'd1;
    end else begin
      read_address <= grant_address;
    end
    read_even <= ~stop & ((sym_start & sym_read & ~sym_odd) | (continue_read & ~slot_odd) | (grant & ~grant_odd));
    read_odd <= ~stop & ((sym_start & sym_read & sym_odd) | (continue_read & slot_odd) | (grant & grant_odd));
  end

  // fetch: memory latches the address
  logic       slot_engine;
  logic       fetch_symbol;
  logic [2:0] fetch_step;
  logic       fetch_forward;
  logic       fetch_symbol_even;
  logic       fetch_symbol_odd;
  logic       fetch_engine_even;
  logic       fetch_engine_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_engine <= 1'b0;
      fetch_symbol <= 1'b0;
      fetch_step <= 3'b000;
      fetch_forward <= 1'b0;
      fetch_symbol_even <= 1'b0;
      fetch_symbol_odd <= 1'b0;
      fetch_engine_even <= 1'b0;
      fetch_engine_odd <= 1'b0;
    end else begin
      slot_engine <= grant;
      fetch_symbol <= slot_symbol;
      fetch_step <= slot_step & {3{slot_symbol}};
      fetch_forward <= slot_symbol & slot_forward;
      fetch_symbol_even <= read_even & ~slot_engine;
      fetch_symbol_odd <= read_odd & ~slot_engine;
      fetch_engine_even <= read_even & slot_engine;
      fetch_engine_odd <= read_odd & slot_engine;
    end
  end

  // coefficient memories
  logic [31:0] ram_even_data;
  logic [31:0] ram_odd_data;
  logic        write_enable_even;
  logic        write_enable_odd;
  logic [8:0]  ram_write_address;
  logic [31:0] ram_write_data;

  vpc_coef_ram u_ram_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_even),
    .read_address  (read_address),
    .read_data     (ram_even_data),
    .write_enable  (write_enable_even),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  vpc_coef_ram u_ram_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_odd),
    .read_address  (read_address),
    .read_data     (ram_odd_data),
    .write_enable  (write_enable_odd),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // pipeline control
  logic       coef_symbol;
  logic       coef_first;
  logic       coef_last;
  logic       multiply_symbol;
  logic       multiply_first;
  logic       multiply_last;
  logic       product_symbol;
  logic       product_first;
  logic       product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_symbol <= 1'b0;
      coef_first <= 1'b0;
      coef_last <= 1'b0;
      multiply_symbol <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      product_symbol <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      coef_symbol <= fetch_symbol;
      coef_first <= fetch_step[0];
      coef_last <= fetch_step[2];
      multiply_symbol <= coef_symbol;
      multiply_first <= coef_first;
      multiply_last <= coef_last;
      product_symbol <= multiply_symbol;
      product_first <= multiply_first;
      product_last <= multiply_last;
      result_valid <= product_symbol & product_last;
    end
  end

  // clock gates
  logic pipeline_enable;
  logic pipeline_clk;
  logic operand_enable;
  logic operand_clk;

  assign pipeline_enable = fetch_symbol | coef_symbol | multiply_symbol | product_symbol;
  assign operand_enable = fetch_symbol & fetch_step[0];

  vpc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  vpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // coefficient capture from the late read data; engine reads are captured in u_lms
  logic [2*COEF_BITS-1:0] even_applied;
  logic [2*COEF_BITS-1:0] odd_applied;
  logic [2*COEF_BITS-1:0] forward_data;
  logic [2*COEF_BITS-1:0] coefficient;

  assign even_applied = {ram_even_data[31 -: COEF_BITS], ram_even_data[15 -: COEF_BITS]};
  assign odd_applied = {ram_odd_data[31 -: COEF_BITS], ram_odd_data[15 -: COEF_BITS]};

  always_ff @(posedge pipeline_clk) begin
    coefficient <= ({2*COEF_BITS{fetch_symbol_even}} & even_applied) | ({2*COEF_BITS{fetch_symbol_odd}} & odd_applied) | forward_data;
  end

  // other lines in increasing order, k = 0, 1, 2
  localparam int FIRST_LINE = (LANE == 0) ? 1 : 0;
  localparam int SECOND_LINE = (LANE <= 1) ? 2 : 1;
  localparam int THIRD_LINE = (LANE <= 2) ? 3 : 2;

  // operand registers, held for the three products of a tone
  logic [27:0] own_symbol;
  logic [27:0] second_symbol;
  logic [27:0] third_symbol;

  always_ff @(posedge operand_clk) begin
    own_symbol <= sym_data[28*LANE +: 28];
    second_symbol <= sym_data[28*SECOND_LINE +: 28];
    third_symbol <= sym_data[28*THIRD_LINE +: 28];
  end

  // operand select, one cycle ahead of stage 1
  // Word 0 takes its line from sym_data, because the operand registers load at the same edge.
  logic [27:0] next_other;
  logic [13:0] other_re;
  logic [13:0] other_im;

  assign next_other = ({28{fetch_step[0]}} & sym_data[28*FIRST_LINE +: 28]) | ({28{fetch_step[1]}} & second_symbol) | ({28{fetch_step[2]}} & third_symbol);

  always_ff @(posedge pipeline_clk) begin
    other_re <= next_other[13:0];
    other_im <= next_other[27:14];
  end

  // multiplier stage 1: high and low parts of the coefficient
  logic signed [HIGH_BITS-1:0] coef_re_high;
  logic signed [HIGH_BITS-1:0] coef_im_high;
  logic signed [LOW_BITS:0]    coef_re_low;
  logic signed [LOW_BITS:0]    coef_im_low;
  logic signed [13:0]          x_re;
  logic signed [13:0]          x_im;

  assign coef_re_high = coefficient[2*COEF_BITS-1 -: HIGH_BITS];
  assign coef_im_high = coefficient[COEF_BITS-1 -: HIGH_BITS];
  assign coef_re_low = {1'b0, coefficient[COEF_BITS+LOW_BITS-1 -: LOW_BITS]};
  assign coef_im_low = {1'b0, coefficient[LOW_BITS-1:0]};
  assign x_re = other_re;
  assign x_im = other_im;

  logic signed [HIGH_PRODUCT_BITS-1:0] high_re_re;
  logic signed [HIGH_PRODUCT_BITS-1:0] high_im_im;
  logic signed [HIGH_PRODUCT_BITS-1:0] high_re_im;
  logic signed [HIGH_PRODUCT_BITS-1:0] high_im_re;
  logic signed [LOW_PRODUCT_BITS-1:0]  low_re_re;
  logic signed [LOW_PRODUCT_BITS-1:0]  low_im_im;
  logic signed [LOW_PRODUCT_BITS-1:0]  low_re_im;
  logic signed [LOW_PRODUCT_BITS-1:0]  low_im_re;

  // the low products never need the extra sign bit of the unsigned half
  always_ff @(posedge pipeline_clk) begin
    high_re_re <= coef_re_high * x_re;
    high_im_im <= coef_im_high * x_im;
    high_re_im <= coef_re_high * x_im;
    high_im_re <= coef_im_high * x_re;
    low_re_re <= coef_re_low * x_re;
    low_im_im <= coef_im_low * x_im;
    low_re_im <= coef_re_low * x_im;
    low_im_re <= coef_im_low * x_re;
  end

  // multiplier stage 2: complex add
  logic signed [PRODUCT_BITS-1:0] high_re;
  logic signed [PRODUCT_BITS-1:0] high_im;
  logic signed [PRODUCT_BITS-1:0] low_re;
  logic signed [PRODUCT_BITS-1:0] low_im;
  logic signed [PRODUCT_BITS-1:0] product_re;
  logic signed [PRODUCT_BITS-1:0] product_im;

  assign high_re = PRODUCT_BITS'(high_re_re) - PRODUCT_BITS'(high_im_im);
  assign high_im = PRODUCT_BITS'(high_re_im) + PRODUCT_BITS'(high_im_re);
  assign low_re = PRODUCT_BITS'(low_re_re) - PRODUCT_BITS'(low_im_im);
  assign low_im = PRODUCT_BITS'(low_re_im) + PRODUCT_BITS'(low_im_re);

  always_ff @(posedge pipeline_clk) begin
    product_re <= (high_re <<< LOW_BITS) + low_re;
    product_im <= (high_im <<< LOW_BITS) + low_im;
  end

  // accumulator, starting from the own symbol and the rounding constant
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;
  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;

  assign start_re = (ACC_BITS'($signed(own_symbol[13:0])) <<< FRACTION) + (ACC_BITS'(1) <<< (FRACTION - 1));
  assign start_im = (ACC_BITS'($signed(own_symbol[27:14])) <<< FRACTION) + (ACC_BITS'(1) <<< (FRACTION - 1));

  always_ff @(posedge pipeline_clk) begin
    acc_re <= (product_first ? start_re : acc_re) + ACC_BITS'(product_re);
    acc_im <= (product_first ? start_im : acc_im) + ACC_BITS'(product_im);
  end

  // round and saturate
  logic [16:0] scaled_re;
  logic [16:0] scaled_im;

  assign scaled_re = acc_re[ACC_BITS-1:FRACTION];
  assign scaled_im = acc_im[ACC_BITS-1:FRACTION];
  assign result_data[15:0] = (scaled_re[16] == scaled_re[15]) ? scaled_re[15:0] : {scaled_re[16], {15{~scaled_re[16]}}};
  assign result_data[31:16] = (scaled_im[16] == scaled_im[15]) ? scaled_im[15:0] : {scaled_im[16], {15{~scaled_im[16]}}};

  // no memory reads and writes words of one tone in one cycle
  always @(posedge clk) begin
    if (rst_n & ~scan_en) begin
      assert (~(read_even & write_enable_even) | (read_address / 9'd3 != ram_write_address / 9'd3));
      assert (~(read_odd & write_enable_odd) | (read_address / 9'd3 != ram_write_address / 9'd3));
    end
  end

  // update arithmetic, forward buffers and write port
  vpc_lms #(
    .LANE      (LANE),
    .COEF_BITS (COEF_BITS)
  ) u_lms (
    .clk               (clk),
    .scan_en           (scan_en),
    .ram_even_data     (ram_even_data),
    .ram_odd_data      (ram_odd_data),
    .capture_even      (fetch_engine_even),
    .capture_odd       (fetch_engine_odd),
    .next_word         (next_word),
    .load_word         (load_word),
    .apply             (apply),
    .replace           (replace),
    .replace_word      (replace_word),
    .replace_data      (replace_data),
    .error_re          (error_re),
    .error_im          (error_im),
    .error_valid       (error_valid),
    .pilot_re          (pilot_re),
    .pilot_im          (pilot_im),
    .step              (step),
    .forward_select    (fetch_step & {3{fetch_forward}}),
    .forward_data      (forward_data),
    .read_result       (read_result),
    .write_word        (write_word),
    .write_address     (write_address),
    .write_even        (write_even),
    .write_odd         (write_odd),
    .write_zero        (write_zero),
    .ram_write_even    (write_enable_even),
    .ram_write_odd     (write_enable_odd),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

endmodule
