// mutant 106: vpc_cdc against a copy whose u_cfg_req_sync.stage1 has no reset, both behind
// the reset synchronizers of vpc_slice
//
// Assumed, with the clocks and resets in cdc_environment:
// - core_clk and fab_clk run freely at any phase, and core_clk rises at least once in every
//   fab_clk period
// - both reset ports are low at power-up, and every low pulse lasts at least MIN_RESET fab_clk
//   rising edges (16, as the Interface specification asks)
// - scan_en and test_mode are 0
// - both copies power up in the same state, except the mutated flop, which is free
// Every other input is free at every global step.

module cdc_cfg_req_miter (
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

  // one pair of reset synchronizers serves both copies, which would hold identical ones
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

  logic        reference_config_pending, mutant_config_pending;
  logic        reference_command_ready, mutant_command_ready;
  logic        reference_command_busy, mutant_command_busy;
  logic        reference_clear_busy, mutant_clear_busy;
  logic        reference_command_fail, mutant_command_fail;
  logic        reference_read_done, mutant_read_done;
  logic [31:0] reference_read_data, mutant_read_data;
  logic        reference_core_in_reset, mutant_core_in_reset;
  logic [31:0] reference_tone_counter, mutant_tone_counter;
  logic [31:0] reference_update_counter, mutant_update_counter;
  logic [31:0] reference_drop_counter, mutant_drop_counter;
  logic        reference_cfg_valid, mutant_cfg_valid;
  logic        reference_cfg_precode_en, mutant_cfg_precode_en;
  logic        reference_cfg_update_en, mutant_cfg_update_en;
  logic [7:0]  reference_cfg_step, mutant_cfg_step;
  logic [10:0] reference_cfg_tone_base, mutant_cfg_tone_base;
  logic [8:0]  reference_cfg_tone_count, mutant_cfg_tone_count;
  logic        reference_cmd_valid, mutant_cmd_valid;
  logic [1:0]  reference_cmd_op, mutant_cmd_op;
  logic [1:0]  reference_cmd_lane, mutant_cmd_lane;
  logic [8:0]  reference_cmd_tone, mutant_cmd_tone;
  logic [1:0]  reference_cmd_k, mutant_cmd_k;
  logic [31:0] reference_cmd_wdata, mutant_cmd_wdata;

  vpc_cdc reference (
    .fab_clk, .fab_rst_n (fab_rst_n_sync), .core_clk, .core_rst_n (core_rst_n_sync), .scan_en (1'b0),
    .precode_en, .update_en, .step, .tone_base, .tone_count, .config_write, .command_start,
    .command_op, .coef_lane, .coef_tone, .coef_k, .coef_data, .cmd_done, .cmd_rdata, .cnt_tones,
    .cnt_updates, .cnt_drops,
    .config_pending (reference_config_pending),
    .command_ready  (reference_command_ready),
    .command_busy   (reference_command_busy),
    .clear_busy     (reference_clear_busy),
    .command_fail   (reference_command_fail),
    .read_done      (reference_read_done),
    .read_data      (reference_read_data),
    .core_in_reset  (reference_core_in_reset),
    .tone_counter   (reference_tone_counter),
    .update_counter (reference_update_counter),
    .drop_counter   (reference_drop_counter),
    .cfg_valid      (reference_cfg_valid),
    .cfg_precode_en (reference_cfg_precode_en),
    .cfg_update_en  (reference_cfg_update_en),
    .cfg_step       (reference_cfg_step),
    .cfg_tone_base  (reference_cfg_tone_base),
    .cfg_tone_count (reference_cfg_tone_count),
    .cmd_valid      (reference_cmd_valid),
    .cmd_op         (reference_cmd_op),
    .cmd_lane       (reference_cmd_lane),
    .cmd_tone       (reference_cmd_tone),
    .cmd_k          (reference_cmd_k),
    .cmd_wdata      (reference_cmd_wdata)
  );

  vpc_cdc_mutant mutant (
    .fab_clk, .fab_rst_n (fab_rst_n_sync), .core_clk, .core_rst_n (core_rst_n_sync), .scan_en (1'b0),
    .precode_en, .update_en, .step, .tone_base, .tone_count, .config_write, .command_start,
    .command_op, .coef_lane, .coef_tone, .coef_k, .coef_data, .cmd_done, .cmd_rdata, .cnt_tones,
    .cnt_updates, .cnt_drops,
    .config_pending (mutant_config_pending),
    .command_ready  (mutant_command_ready),
    .command_busy   (mutant_command_busy),
    .clear_busy     (mutant_clear_busy),
    .command_fail   (mutant_command_fail),
    .read_done      (mutant_read_done),
    .read_data      (mutant_read_data),
    .core_in_reset  (mutant_core_in_reset),
    .tone_counter   (mutant_tone_counter),
    .update_counter (mutant_update_counter),
    .drop_counter   (mutant_drop_counter),
    .cfg_valid      (mutant_cfg_valid),
    .cfg_precode_en (mutant_cfg_precode_en),
    .cfg_update_en  (mutant_cfg_update_en),
    .cfg_step       (mutant_cfg_step),
    .cfg_tone_base  (mutant_cfg_tone_base),
    .cfg_tone_count (mutant_cfg_tone_count),
    .cmd_valid      (mutant_cmd_valid),
    .cmd_op         (mutant_cmd_op),
    .cmd_lane       (mutant_cmd_lane),
    .cmd_tone       (mutant_cmd_tone),
    .cmd_k          (mutant_cmd_k),
    .cmd_wdata      (mutant_cmd_wdata)
  );

  // every flop and clock gate latch but the mutated one
  `define CDC_STATE(copy) { \
    copy.fab_running, copy.core_running, \
    copy.cfg_send, copy.cfg_loaded, copy.cfg_req, copy.config_pending, copy.cfg_hold, \
    copy.cfg_ack, copy.cfg_valid, copy.cfg_precode_en, copy.cfg_update_en, copy.cfg_step, \
    copy.cfg_tone_base, copy.cfg_tone_count, \
    copy.cmd_loaded, copy.cmd_req, copy.command_busy, copy.clear_busy, copy.cmd_hold, \
    copy.cmd_valid, copy.cmd_live, copy.cmd_ending, copy.cmd_ack, \
    copy.cmd_op, copy.cmd_lane, copy.cmd_tone, copy.cmd_k, copy.cmd_wdata, copy.read_data, \
    copy.status_loaded, copy.status_req, copy.status_hold, copy.status_ack, \
    copy.tone_counter, copy.update_counter, copy.drop_counter, \
    copy.u_core_alive_sync.stage1, copy.u_core_alive_sync.stage2, \
    copy.u_fab_alive_sync.stage1, copy.u_fab_alive_sync.stage2, \
    copy.u_cfg_ack_sync.stage1, copy.u_cfg_ack_sync.stage2, copy.u_cfg_req_sync.stage2, \
    copy.u_cmd_ack_sync.stage1, copy.u_cmd_ack_sync.stage2, \
    copy.u_cmd_req_sync.stage1, copy.u_cmd_req_sync.stage2, \
    copy.u_status_ack_sync.stage1, copy.u_status_ack_sync.stage2, \
    copy.u_status_req_sync.stage1, copy.u_status_req_sync.stage2, \
    copy.u_cfg_hold_gate.u_gate.enable_latched, copy.u_cfg_copy_gate.u_gate.enable_latched, \
    copy.u_cmd_hold_gate.u_gate.enable_latched, copy.u_cmd_copy_gate.u_gate.enable_latched, \
    copy.u_read_gate.u_gate.enable_latched, copy.u_status_hold_gate.u_gate.enable_latched, \
    copy.u_status_copy_gate.u_gate.enable_latched }

  logic state_equal;
  logic stage1_equal;
  logic core_reset_port;
  logic core_reset_inside;
  logic request_quiet;

  assign state_equal = `CDC_STATE(reference) == `CDC_STATE(mutant);
  assign stage1_equal = reference.u_cfg_req_sync.stage1 == mutant.u_cfg_req_sync.stage1;
  assign core_reset_port = !core_rst_n;
  assign core_reset_inside = !core_rst_n_sync;
  assign request_quiet = !reference.u_core_alive_sync.stage1 && !reference.u_core_alive_sync.stage2
                         && !reference.cfg_req;

  // a core_clk edge has sampled cfg_req after the fabric side cleared it in this core reset
  logic stage1_cleared = 1'b0;

  always_ff @(posedge core_clk or posedge core_rst_n) begin
    if (core_rst_n) begin
      stage1_cleared <= 1'b0;
    end else if (core_reset_edges >= 5'd4) begin
      stage1_cleared <= 1'b1;
    end
  end

  // environment
  always_comb begin
    if (first) begin
      assume (state_equal);
    end
  end

  // outputs
  always_comb begin
    assert (reference_config_pending == mutant_config_pending);
    assert (reference_command_ready == mutant_command_ready);
    assert (reference_command_busy == mutant_command_busy);
    assert (reference_clear_busy == mutant_clear_busy);
    assert (reference_command_fail == mutant_command_fail);
    assert (reference_read_done == mutant_read_done);
    assert (reference_read_data == mutant_read_data);
    assert (reference_core_in_reset == mutant_core_in_reset);
    assert (reference_tone_counter == mutant_tone_counter);
    assert (reference_update_counter == mutant_update_counter);
    assert (reference_drop_counter == mutant_drop_counter);
    assert (reference_cfg_valid == mutant_cfg_valid);
    assert (reference_cfg_precode_en == mutant_cfg_precode_en);
    assert (reference_cfg_update_en == mutant_cfg_update_en);
    assert (reference_cfg_step == mutant_cfg_step);
    assert (reference_cfg_tone_base == mutant_cfg_tone_base);
    assert (reference_cfg_tone_count == mutant_cfg_tone_count);
    assert (reference_cmd_valid == mutant_cmd_valid);
    assert (reference_cmd_op == mutant_cmd_op);
    assert (reference_cmd_lane == mutant_cmd_lane);
    assert (reference_cmd_tone == mutant_cmd_tone);
    assert (reference_cmd_k == mutant_cmd_k);
    assert (reference_cmd_wdata == mutant_cmd_wdata);
  end

  // reachability
  // A core reset meets a configuration transfer, the mutated flop keeps the request, and a
  // configuration lands again after the reset.
  logic config_landed = 1'b0;
  logic stage1_kept = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reference_cfg_valid) begin
      config_landed <= 1'b1;
    end
    if (config_landed && core_reset_port && mutant.u_cfg_req_sync.stage1) begin
      stage1_kept <= 1'b1;
    end
  end

  always_comb begin
    cover (stage1_kept);
    cover (stage1_kept && core_rst_n_sync && reference_cfg_valid);
  end

`ifndef OUTPUTS_ONLY
  // induction invariants
  // The fabric side sees a core reset on its second fab_clk edge and clears cfg_req on the
  // third, and the next core_clk edge clears the mutated stage 1. Each count has one edge more,
  // because a reset that falls just before a fab_clk edge is counted on that edge.
  always_comb begin
    assert (state_equal);
    assert (stage1_equal || core_reset_inside);
    assert (u_core_reset_sync.stage1 || !u_core_reset_sync.stage2);
    assert (u_fab_reset_sync.stage1 || !u_fab_reset_sync.stage2);
    if (core_reset_port && core_reset_edges >= 5'd2) begin
      assert (!reference.u_core_alive_sync.stage1);
    end
    if (core_reset_port && core_reset_edges >= 5'd3) begin
      assert (!reference.u_core_alive_sync.stage2);
    end
    if (core_reset_port && core_reset_edges >= 5'd4) begin
      assert (!reference.cfg_req);
    end
    if (stage1_cleared) begin
      assert (core_reset_edges >= 5'd4);
    end
    if (core_reset_port && stage1_cleared) begin
      assert (!mutant.u_cfg_req_sync.stage1);
    end
    if (core_reset_port && core_reset_edges >= 5'd5 && core_edge_seen) begin
      assert (stage1_cleared);
    end
    if (core_reset_port && core_reset_edges >= 5'd6) begin
      assert (stage1_cleared);
    end
    if (!core_reset_port && core_reset_inside) begin
      assert (request_quiet && !mutant.u_cfg_req_sync.stage1);
    end
  end
`endif

endmodule
