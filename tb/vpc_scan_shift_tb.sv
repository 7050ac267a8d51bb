`timescale 1ns/1ps

module vpc_scan_shift_tb;

  localparam int CYCLES = 1600;
  localparam int LONGEST = 1200;

  logic       core_clk = 1'b0;
  logic       fab_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic       sym_in_ready;
  logic       sym_out_valid;
  logic       err_ready;
  logic       ahb_hreadyout;
  logic       ahb_hresp;
  logic [10:0]  sym_out_tone;
  logic [127:0] sym_out_data;
  logic [31:0]  ahb_hrdata;

  // shift at 25 MHz on both clocks, fab_clk a quarter period later
  always #20 core_clk = ~core_clk;
  initial begin
    #10;
    forever #20 fab_clk = ~fab_clk;
  end

  vpc_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .sym_in_valid  (1'b0),
    .sym_in_ready  (sym_in_ready),
    .sym_in_tone   (11'd0),
    .sym_in_data   (112'd0),
    .sym_out_valid (sym_out_valid),
    .sym_out_ready (1'b1),
    .sym_out_tone  (sym_out_tone),
    .sym_out_data  (sym_out_data),
    .err_valid     (1'b0),
    .err_ready     (err_ready),
    .err_data      (32'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit sent [8][CYCLES];
  logic seen [8][CYCLES];
  int failures = 0;

  // each chain shifts a pseudo-random pattern on its own clock
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    logic chain_clk;
    int count = 0;
    logic [15:0] lfsr = 16'hace1 + 16'(chain * 977);

    assign chain_clk = (chain == 7) ? fab_clk : core_clk;

    always @(negedge chain_clk) begin
      if (count < CYCLES) begin
        scan_in[chain] <= lfsr[0];
        sent[chain][count] = lfsr[0];
        lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    always @(posedge chain_clk) begin
      #1;
      if (count < CYCLES) begin
        seen[chain][count] = scan_out[chain];
        count <= count + 1;
      end
    end
  end

  // a bit taken at edge k leaves the last flop after edge k + length - 1
  initial begin
    wait (g_chain[0].count == CYCLES && g_chain[7].count == CYCLES);
    #50;
    for (int chain = 0; chain < 8; chain++) begin
      int length;
      length = -1;
      for (int delay = 0; delay < LONGEST && length < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) length = delay + 1;
      end
      if (length < 0) begin
        $display("chain %0d: no delay up to %0d passes the pattern", chain, LONGEST);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
    end
    if (failures == 0) $display("SCAN_SHIFT PASS: a pattern passed through all 8 chains");
    else $display("SCAN_SHIFT FAIL: %0d chains broken", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("SCAN_SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
