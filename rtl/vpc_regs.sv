module vpc_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        precode_en,
  output logic        update_en,
  output logic [7:0]  step,
  output logic [10:0] tone_base,
  output logic [8:0]  tone_count,
  output logic        config_write,
  input  logic        config_pending,

  output logic        command_start,
  output logic [1:0]  command_op,
  output logic [1:0]  coef_lane,
  output logic [8:0]  coef_tone,
  output logic [1:0]  coef_k,
  output logic [31:0] coef_data,
  input  logic        command_ready,
  input  logic        command_busy,
  input  logic        clear_busy,
  input  logic        command_fail,
  input  logic        read_done,
  input  logic [31:0] read_data,

  input  logic        core_in_reset,
  input  logic [31:0] tone_counter,
  input  logic [31:0] update_counter,
  input  logic [31:0] drop_counter
);

  localparam logic [3:0] ID_INDEX             = 4'd0;
  localparam logic [3:0] CTRL_INDEX           = 4'd1;
  localparam logic [3:0] STEP_INDEX           = 4'd2;
  localparam logic [3:0] TONE_BASE_INDEX      = 4'd3;
  localparam logic [3:0] TONE_COUNT_INDEX     = 4'd4;
  localparam logic [3:0] STATUS_INDEX         = 4'd5;
  localparam logic [3:0] TONE_COUNTER_INDEX   = 4'd6;
  localparam logic [3:0] UPDATE_COUNTER_INDEX = 4'd7;
  localparam logic [3:0] DROP_COUNTER_INDEX   = 4'd8;
  localparam logic [3:0] COEF_ADDR_INDEX      = 4'd9;
  localparam logic [3:0] COEF_DATA_INDEX      = 4'd10;
  localparam logic [3:0] COEF_CMD_INDEX       = 4'd11;

  localparam logic [23:0] ID_PRODUCT = 24'h56_5043;
  localparam logic [8:0]  TONE_LIMIT = 9'd336;

  logic       address_taken;
  logic       address_mapped;
  logic       address_read_only;
  logic       address_error;
  logic       address_checked;

  logic       phase_live;
  logic       phase_owned;
  logic       phase_write;
  logic [3:0] phase_index;
  logic       phase_error;
  logic       phase_checked;

  logic       clear_refused;
  logic       count_too_large;
  logic       address_out_of_range;
  logic       command_refused;
  logic       value_error;
  logic       check_wait;
  logic       check_done;
  logic       check_error;
  logic       owed_error;
  logic       error_first;
  logic       error_second;
  logic       write_accept;
  logic       read_accept;

  logic       write_ctrl;
  logic       write_step;
  logic       write_tone_base;
  logic       write_tone_count;
  logic       write_status;
  logic       write_coef_addr;
  logic       write_coef_data;
  logic       write_coef_cmd;
  logic       clear_request;

  logic       config_clk;
  logic       coef_enable;
  logic       coef_clk;
  logic       command_error;

  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [7:0]  revision;

  // address phase
  assign address_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= COEF_CMD_INDEX) & (ahb_haddr[1:0] == 2'd0);
  assign address_read_only = (ahb_haddr[5:2] == ID_INDEX) | (ahb_haddr[5:2] == TONE_COUNTER_INDEX) | (ahb_haddr[5:2] == UPDATE_COUNTER_INDEX) | (ahb_haddr[5:2] == DROP_COUNTER_INDEX);
  assign address_error = !address_mapped | (ahb_hsize != 3'b010) | (ahb_hwrite & address_read_only);
  assign address_checked = ahb_hwrite & address_mapped & ((ahb_haddr[5:2] == CTRL_INDEX) | (ahb_haddr[5:2] == TONE_COUNT_INDEX) | (ahb_haddr[5:2] == COEF_ADDR_INDEX) | (ahb_haddr[5:2] == COEF_CMD_INDEX));

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      phase_live <= 1'b0;
    end else if (ahb_hready) begin
      phase_live <= address_taken;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      phase_write <= 1'b0;
      phase_index <= 4'd0;
      phase_error <= 1'b0;
      phase_checked <= 1'b0;
    end else if (address_taken) begin
      phase_write <= ahb_hwrite;
      phase_index <= ahb_haddr[5:2];
      phase_error <= address_error;
      phase_checked <= address_checked;
    end
  end

  // This flop has no reset on purpose. It follows the bus through a reset,
  // so a data phase that is open when the reset ends is answered with ERROR
  // instead of a silent OKAY.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      phase_owned <= address_taken;
    end
  end

  // value checks
  // Writes whose answer depends on ahb_hwdata get one wait state, and the
  // checks are registered at its end. ahb_hwdata arrives too late in the
  // cycle to drive ahb_hresp directly.
  assign clear_refused = ahb_hwdata[2] & !command_ready;
  assign count_too_large = ahb_hwdata[8:0] > TONE_LIMIT;
  assign address_out_of_range = (ahb_hwdata[8:0] >= tone_count) | (ahb_hwdata[25:24] == 2'd3);
  assign command_refused = (ahb_hwdata[1:0] == 2'd0) | (ahb_hwdata[1:0] == 2'd3) | !command_ready;

  assign value_error = ((phase_index == CTRL_INDEX) & clear_refused) | ((phase_index == TONE_COUNT_INDEX) & count_too_large) | ((phase_index == COEF_ADDR_INDEX) & address_out_of_range) | ((phase_index == COEF_CMD_INDEX) & command_refused);
  assign check_wait = phase_live & phase_checked & !check_done;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      check_done <= 1'b0;
      check_error <= 1'b0;
    end else if (check_wait) begin
      check_done <= 1'b1;
      check_error <= phase_error | value_error;
    end else if (ahb_hreadyout) begin
      check_done <= 1'b0;
      check_error <= 1'b0;
    end
  end

  // response
  assign owed_error = phase_owned & !phase_live;
  assign error_first = (owed_error | (phase_live & phase_error & !phase_checked) | (check_done & check_error)) & !error_second;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = fab_rst_n & !error_first & !check_wait;
  assign ahb_hresp = fab_rst_n & (error_first | error_second);

  assign write_accept = phase_live & phase_write & !phase_error & !error_second & (!phase_checked | (check_done & !check_error));
  assign read_accept = phase_live & !phase_write & !phase_error & !error_second;

  // write strobes
  assign write_ctrl = write_accept & (phase_index == CTRL_INDEX);
  assign write_step = write_accept & (phase_index == STEP_INDEX);
  assign write_tone_base = write_accept & (phase_index == TONE_BASE_INDEX);
  assign write_tone_count = write_accept & (phase_index == TONE_COUNT_INDEX);
  assign write_status = write_accept & (phase_index == STATUS_INDEX);
  assign write_coef_addr = write_accept & (phase_index == COEF_ADDR_INDEX);
  assign write_coef_data = write_accept & (phase_index == COEF_DATA_INDEX);
  assign write_coef_cmd = write_accept & (phase_index == COEF_CMD_INDEX);
  assign clear_request = write_ctrl & ahb_hwdata[2];

  assign config_write = write_ctrl | write_step | write_tone_base | write_tone_count;
  assign command_start = clear_request | write_coef_cmd;
  assign command_op = clear_request ? 2'd3 : ahb_hwdata[1:0];

  // configuration bank
  vpc_clock_gate u_config_gate (
    .clk         (fab_clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      precode_en <= 1'b0;
      update_en <= 1'b0;
      step <= 8'd0;
      tone_base <= 11'd0;
      tone_count <= 9'd0;
    end else begin
      if (write_ctrl) begin
        precode_en <= ahb_hwdata[0];
        update_en <= ahb_hwdata[1];
      end
      if (write_step) begin
        step <= ahb_hwdata[7:0];
      end
      if (write_tone_base) begin
        tone_base <= ahb_hwdata[10:0];
      end
      if (write_tone_count) begin
        tone_count <= ahb_hwdata[8:0];
      end
    end
  end

  // indirect access bank
  assign coef_enable = write_coef_addr | write_coef_data | read_done;

  vpc_clock_gate u_coef_gate (
    .clk         (fab_clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // A bus write of COEF_DATA wins over read data landing in the same cycle.
  always_ff @(posedge coef_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      coef_tone <= 9'd0;
      coef_lane <= 2'd0;
      coef_k <= 2'd0;
      coef_data <= 32'd0;
    end else begin
      if (write_coef_addr) begin
        coef_tone <= ahb_hwdata[8:0];
        coef_lane <= ahb_hwdata[17:16];
        coef_k <= ahb_hwdata[25:24];
      end
      if (write_coef_data) begin
        coef_data <= ahb_hwdata;
      end else if (read_done) begin
        coef_data <= read_data;
      end
    end
  end

  // sticky command error
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      command_error <= 1'b0;
    end else if (command_fail) begin
      command_error <= 1'b1;
    end else if (write_status & ahb_hwdata[8]) begin
      command_error <= 1'b0;
    end
  end

  // revision, from tie cells that a metal change can rewire
  vpc_revision #(
    .VALUE (8'h01)
  ) u_revision (
    .revision (revision)
  );

  // read data
  assign status_word = {23'd0, command_error, 4'd0, core_in_reset, command_busy, clear_busy, config_pending};

  always_comb begin
    case (phase_index)
      ID_INDEX:             read_word = {ID_PRODUCT, revision};
      CTRL_INDEX:           read_word = {30'd0, update_en, precode_en};
      STEP_INDEX:           read_word = {24'd0, step};
      TONE_BASE_INDEX:      read_word = {21'd0, tone_base};
      TONE_COUNT_INDEX:     read_word = {23'd0, tone_count};
      STATUS_INDEX:         read_word = status_word;
      TONE_COUNTER_INDEX:   read_word = tone_counter;
      UPDATE_COUNTER_INDEX: read_word = update_counter;
      DROP_COUNTER_INDEX:   read_word = drop_counter;
      COEF_ADDR_INDEX:      read_word = {6'd0, coef_k, 6'd0, coef_lane, 7'd0, coef_tone};
      COEF_DATA_INDEX:      read_word = coef_data;
      default:              read_word = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_accept ? read_word : 32'd0;

endmodule
