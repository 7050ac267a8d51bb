// read with read_verilog -formal, because read_slang has no global clock and no $initstate

// core clock of the vpc_update miter, one global step per half period
module update_clock (
  output reg clk,
  output     first
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  assign first = $initstate;

endmodule

// first global step, for proofs whose clocks and resets are free inputs
module power_up (
  output first
);

  assign first = $initstate;

endmodule

// clocks and resets of the crossing proofs
module cdc_environment #(
  parameter integer MIN_RESET = 16
) (
  input            core_clk,
  input            fab_clk,
  input            core_rst_n,
  input            fab_rst_n,
  output           first,
  output reg [4:0] core_reset_edges,
  output reg [4:0] fab_reset_edges,
  output reg       core_edge_seen
);

  reg core_clk_last = 1'b0;
  reg fab_clk_last = 1'b0;
  reg core_rst_n_last = 1'b0;
  reg fab_rst_n_last = 1'b0;
  reg fab_started = 1'b0;

  wire core_rise = core_clk && !core_clk_last;
  wire fab_rise = fab_clk && !fab_clk_last;

  initial begin
    core_reset_edges = 5'd0;
    fab_reset_edges = 5'd0;
    core_edge_seen = 1'b0;
  end

  assign first = $initstate;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    fab_clk_last <= fab_clk;
    core_rst_n_last <= core_rst_n;
    fab_rst_n_last <= fab_rst_n;

    // fab_clk rising edges seen while each reset port is low
    if (core_rst_n) begin
      core_reset_edges <= 5'd0;
    end else if (fab_rise && core_reset_edges != 5'd31) begin
      core_reset_edges <= core_reset_edges + 5'd1;
    end
    if (fab_rst_n) begin
      fab_reset_edges <= 5'd0;
    end else if (fab_rise && fab_reset_edges != 5'd31) begin
      fab_reset_edges <= fab_reset_edges + 5'd1;
    end

    // a core_clk rising edge since the last fab_clk rising edge
    if (fab_rise) begin
      core_edge_seen <= 1'b0;
      fab_started <= 1'b1;
    end else if (core_rise) begin
      core_edge_seen <= 1'b1;
    end
  end

  // Both resets are low at power-up, and every reset pulse lasts at least MIN_RESET fab_clk
  // rising edges. The Interface specification asks for 16 fab_clk cycles.
  always @* begin
    if ($initstate) begin
      assume (!core_rst_n && !fab_rst_n);
    end
    if (!$initstate && core_rst_n && !core_rst_n_last) begin
      assume (core_reset_edges >= MIN_RESET);
    end
    if (!$initstate && fab_rst_n && !fab_rst_n_last) begin
      assume (fab_reset_edges >= MIN_RESET);
    end
  end

  // Both clocks run freely at any phase. core_clk (13.333 ns) rises at least once in every
  // fab_clk period (20 ns), and that is all the proofs take from the two frequencies.
  always @* begin
    if (fab_rise && fab_started) begin
      assume (core_edge_seen || core_rise);
    end
  end

  // induction invariant
  always @* begin
    assert (fab_started || (core_reset_edges == 5'd0 && fab_reset_edges == 5'd0));
  end

endmodule
