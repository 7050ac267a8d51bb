// hold rule of the counter snapshot crossing (mutant 100)
//
// The copy registers in the fabric domain sample status_hold without a synchronizer, so
// status_hold must not be reloaded in the fab_clk cycle that ends with a copy. A reload there
// can give TONE_COUNTER, UPDATE_COUNTER or DROP_COUNTER a value that the counter never held.
// Mutant 100 (core_running stuck at 1) reloads the snapshot in every core_clk cycle of a core
// reset, while the fabric side may still be copying a request raised before the reset.
//
// Assumed, with the clocks and resets in cdc_environment:
// - core_clk and fab_clk run freely at any phase, and core_clk rises at least once in every
//   fab_clk period
// - both reset ports are low at power-up, and every low pulse lasts at least MIN_RESET fab_clk
//   rising edges (16, as the Interface specification asks)
// - scan_en and test_mode are 0
// Every other input is free at every global step.

module cdc_status_hold_check (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         precode_en,
  input  logic         update_en,
  input  logic [7:0]   step,
  input  logic [10:0]  tone_base,
  input  logic [8:0]   tone_count,
  input  logic         config_write,
  input  logic         command_start,
  input  logic [1:0]   command_op,
  input  logic [1:0]   coef_lane,
  input  logic [8:0]   coef_tone,
  input  logic [1:0]   coef_k,
  input  logic [31:0]  coef_data,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata,
  input  logic [31:0]  cnt_tones,
  input  logic [31:0]  cnt_updates,
  input  logic [31:0]  cnt_drops
);

  logic       first;
  logic [4:0] core_reset_edges;
  logic [4:0] fab_reset_edges;
  logic       core_edge_seen;

  cdc_environment u_environment (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .first            (first),
    .core_reset_edges (core_reset_edges),
    .fab_reset_edges  (fab_reset_edges),
    .core_edge_seen   (core_edge_seen)
  );

  logic core_rst_n_sync;
  logic fab_rst_n_sync;

  vpc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n_sync)
  );

  vpc_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (fab_rst_n_sync)
  );

`ifdef ECO1
  // revision 0x02 clears the configuration copies from stop, which vpc_update makes
  logic core_stop;

  vpc_sync u_stop_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (~core_rst_n_sync),
    .sync_out (core_stop)
  );
`endif

`ifdef CORE_RUNNING_MUTANT
  vpc_cdc_mutant dut (
`else
  vpc_cdc dut (
`endif
    .fab_clk, .fab_rst_n (fab_rst_n_sync), .core_clk, .core_rst_n (core_rst_n_sync), .scan_en (1'b0),
`ifdef ECO1
    .core_stop,
`endif
    .precode_en, .update_en, .step, .tone_base, .tone_count, .config_write, .command_start,
    .command_op, .coef_lane, .coef_tone, .coef_k, .coef_data, .cmd_done, .cmd_rdata, .cnt_tones,
    .cnt_updates, .cnt_drops,
    .config_pending (), .command_ready (), .command_busy (), .clear_busy (), .command_fail (),
    .read_done (), .read_data (), .core_in_reset (), .tone_counter (), .update_counter (),
    .drop_counter (), .cfg_valid (), .cfg_precode_en (), .cfg_update_en (), .cfg_step (),
    .cfg_tone_base (), .cfg_tone_count (), .cmd_valid (), .cmd_op (), .cmd_lane (), .cmd_tone (),
    .cmd_k (), .cmd_wdata ()
  );

  // reload parity, and its value at the last fab_clk edge
  logic hold_loads = 1'b0;
  logic hold_loads_at_fab = 1'b0;

  always_ff @(posedge dut.status_hold_clk) begin
    hold_loads <= !hold_loads;
  end

  always_ff @(posedge fab_clk) begin
    hold_loads_at_fab <= hold_loads;
  end

  // A copy with core_alive at 0 loads zeros and does not read status_hold, and a copy edge that
  // meets a fabric reset loads nothing, so neither is judged.
  logic reloaded_copy = 1'b0;

  always_ff @(posedge dut.status_copy_clk or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      reloaded_copy <= 1'b0;
    end else begin
      reloaded_copy <= dut.core_alive && (hold_loads != hold_loads_at_fab);
    end
  end

  always_comb begin
    assert (!reloaded_copy);
  end

  // reachability
  // A snapshot is copied after a core reset that followed an earlier copy.
  logic copied = 1'b0;
  logic reset_after_copy = 1'b0;
  logic copied_after_reset = 1'b0;

  always_ff @(posedge fab_clk) begin
    if (dut.status_land) begin
      copied <= 1'b1;
    end
    if (copied && !core_rst_n) begin
      reset_after_copy <= 1'b1;
    end
    if (reset_after_copy && core_rst_n && dut.status_land) begin
      copied_after_reset <= 1'b1;
    end
  end

  always_comb begin
    cover (copied);
    cover (copied_after_reset);
  end

endmodule
