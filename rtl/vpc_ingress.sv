module vpc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic         cfg_precode_en,
  input  logic [10:0]  cfg_tone_base,
  input  logic [8:0]   cfg_tone_count,

  input  logic         sym_in_valid,
  output logic         sym_in_ready,
  input  logic [10:0]  sym_in_tone,
  input  logic [111:0] sym_in_data,

  output logic         tone_valid,
  output logic [10:0]  tone,
  output logic [111:0] tone_data,
  output logic         slot_read,
  output logic         slot_forward,
  output logic         slot_odd,
  output logic [8:0]   slot_address,

  input  logic         read_request,
  output logic         grant,
  output logic         memory_read_started,
  input  logic [8:0]   hazard_tone,
  input  logic         forward_enable,
  input  logic         zero_enable,

  input  logic         credit_return
);

  // input register
  logic transfer;
  logic input_clk;

  assign transfer = sym_in_valid & sym_in_ready;

  vpc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    tone <= sym_in_tone;
    tone_data <= sym_in_data;
  end

  // tone mapping
  logic [11:0] offset;
  logic        precoded;
  logic        match;

  assign offset = {1'b0, tone} - {1'b0, cfg_tone_base};
  assign precoded = cfg_precode_en & ~offset[11] & (offset[10:9] == 2'b00) & (offset[8:0] < cfg_tone_count);
  assign match = forward_enable & (offset[8:0] == hazard_tone);

  // source of the coefficients, decided once for the whole tone
  assign slot_forward = precoded & ~zero_enable & match;
  assign slot_read = precoded & ~zero_enable & ~match;
  assign slot_odd = offset[0];
  assign slot_address = 9'({offset[8:1], 1'b0}) + 9'(offset[8:1]);
  assign memory_read_started = tone_valid & slot_read;

  // slot sequencer: words 1 and 2 of a tone that reads the memories
  logic [1:0] sequence_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      sequence_read <= 2'b00;
    end else begin
      tone_valid <= transfer;
      sequence_read <= {sequence_read[0], memory_read_started};
    end
  end

  assign grant = read_request & ~memory_read_started & ~(|sequence_read);

  // credits for the output buffer
  logic [2:0] credits;
  logic [2:0] credits_next;

  assign credits_next = credits - 3'(transfer) + 3'(credit_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd6;
      sym_in_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      sym_in_ready <= cfg_valid & ~transfer & ~tone_valid & (credits_next != 3'd0);
    end
  end

endmodule
