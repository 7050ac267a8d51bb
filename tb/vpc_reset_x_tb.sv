`timescale 1ns/1ps

module vpc_reset_x_tb;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         sym_in_ready;
  logic         sym_out_valid;
  logic [10:0]  sym_out_tone;
  logic [127:0] sym_out_data;
  logic         err_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;
  int           bad = 0;

  always #6.6665 core_clk = ~core_clk;
  always #10.0 fab_clk = ~fab_clk;

  // single-slave bus: the slave's own ready closes every phase, and the bus is ready while it is in reset
  vpc_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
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
    .ahb_hready    (ahb_hreadyout | ~fab_rst_n),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  task automatic judge(input string name, input logic [127:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        $display("unknown %s[%0d] at %0t", name, bit_index, $time);
        bad++;
        break;
      end
    end
  endtask

  // 16 fab_clk cycles of reset from an unknown start, then a few idle cycles
  initial begin
    core_rst_n = 1'bx;
    fab_rst_n = 1'bx;
    #3;
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
    end
    #320;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    #1;

    judge("sym_in_ready", {127'd0, sym_in_ready}, 1);
    judge("sym_out_valid", {127'd0, sym_out_valid}, 1);
    judge("err_ready", {127'd0, err_ready}, 1);
    judge("ahb_hreadyout", {127'd0, ahb_hreadyout}, 1);
    judge("ahb_hresp", {127'd0, ahb_hresp}, 1);
    judge("scan_out", {120'd0, scan_out}, 8);

    if (bad == 0) begin
      $display("RESET_X PASS: every control output is 0 or 1 after reset");
    end else begin
      $display("RESET_X FAIL: %0d control outputs unknown after reset", bad);
    end
    $finish;
  end

endmodule
