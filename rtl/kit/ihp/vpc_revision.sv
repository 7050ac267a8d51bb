module vpc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // separate tie-high and tie-low cells, so a change of value here changes the base layers too
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (revision[index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (revision[index])
      );
    end
  end

endmodule
