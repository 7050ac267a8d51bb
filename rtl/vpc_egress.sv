module vpc_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tone_valid,
  input  logic [10:0]  tone,
  input  logic         result_valid,
  input  logic [127:0] result_data,

  output logic         sym_out_valid,
  input  logic         sym_out_ready,
  output logic [10:0]  sym_out_tone,
  output logic [127:0] sym_out_data,

  output logic         credit_return,
  output logic [31:0]  cnt_tones
);

  localparam int ENTRIES = 6;

  // one-hot pointers: tone index at acceptance, data at the end of the pipeline, head
  logic [ENTRIES-1:0] tone_pointer;
  logic [ENTRIES-1:0] data_pointer;
  logic [ENTRIES-1:0] head_pointer;
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] full_next;
  logic               transfer;

  assign transfer = sym_out_valid & sym_out_ready;
  assign full_next = (full & ~({ENTRIES{transfer}} & head_pointer)) | ({ENTRIES{result_valid}} & data_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_pointer <= ENTRIES'(1);
      data_pointer <= ENTRIES'(1);
      head_pointer <= ENTRIES'(1);
      full <= '0;
      sym_out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (tone_valid) begin
        tone_pointer <= {tone_pointer[ENTRIES-2:0], tone_pointer[ENTRIES-1]};
      end
      if (result_valid) begin
        data_pointer <= {data_pointer[ENTRIES-2:0], data_pointer[ENTRIES-1]};
      end
      if (transfer) begin
        head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
      end
      full <= full_next;
      sym_out_valid <= |full_next;
      credit_return <= transfer;
    end
  end

  // entries, gated separately for the tone and the data
  logic [ENTRIES-1:0][10:0]  entry_tone;
  logic [ENTRIES-1:0][127:0] entry_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        tone_clk;
    logic        data_clk;
    logic [10:0] tone_field;
    logic [127:0] data_field;

    vpc_clock_gate u_tone_gate (
      .clk         (clk),
      .enable      (tone_valid & tone_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (tone_clk)
    );

    vpc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (result_valid & data_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge tone_clk) begin
      tone_field <= tone;
    end

    always_ff @(posedge data_clk) begin
      data_field <= result_data;
    end

    assign entry_tone[i] = tone_field;
    assign entry_data[i] = data_field;
  end

  // head entry to the port
  always_comb begin
    sym_out_tone = '0;
    sym_out_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      sym_out_tone = sym_out_tone | ({11{head_pointer[i]}} & entry_tone[i]);
      sym_out_data = sym_out_data | ({128{head_pointer[i]}} & entry_data[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_tones <= '0;
    end else if (transfer) begin
      // the handshake is the register's enable, not an addend: an addend made sym_out_ready the carry-in
      // of the 32-bit adder, and the east port's budget ran through the whole carry chain (run r19)
      cnt_tones <= cnt_tones + 32'd1;
    end
  end

endmodule
