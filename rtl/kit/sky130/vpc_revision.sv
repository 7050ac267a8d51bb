module vpc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // one conb_1 per bit: the bit follows the output that its metal connects, high or low
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
