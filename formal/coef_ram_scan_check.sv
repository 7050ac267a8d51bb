// scan rule of the memory wrappers (mutant 99 on the IHP reference)
//
// While scan_en is 1 neither memory port may be enabled, so shift patterns never reach the
// array. SKY130 selects the sky130 wrapper, where a port is off with its csb pin high. On IHP a
// port is off with A_MEN and A_REN (read) or B_MEN and B_WEN (write) low. Every input is free
// at every step.

module coef_ram_scan_check (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

`ifdef READ_ACTIVE_MUTANT
  vpc_coef_ram_mutant dut (
`else
  vpc_coef_ram dut (
`endif
    .clk, .scan_en, .read_enable, .read_address, .read_data (), .write_enable, .write_address,
    .write_data
  );

  logic read_port_on;
  logic write_port_on;

`ifdef SKY130
  assign read_port_on = !dut.u_sram.csb1;
  assign write_port_on = !dut.u_sram.csb0;
`else
  assign read_port_on = dut.u_sram.A_MEN || dut.u_sram.A_REN;
  assign write_port_on = dut.u_sram.B_MEN || dut.u_sram.B_WEN;
`endif

  always_comb begin
    if (scan_en) begin
      assert (!read_port_on && !write_port_on);
    end
  end

  // reachability
  always_comb begin
    cover (!scan_en && read_port_on);
    cover (!scan_en && write_port_on);
  end

endmodule
