// mutant 106 of revision 0x02: vpc_cdc against a copy whose busy_clearing ignores cmd_loaded
//
// The two differ only when read_acked is 1 in the fab_clk cycle after command_start. read_acked
// is 1 only while command_busy is 1, so that needs a command started while command_busy is 1,
// which the register bank refuses with ERROR.
//
// Assumed: command_start is 1 only while command_busy is 0, fab_rst_n is low at power-up, and
// both copies power up in the same state. Every other input, both clocks, both resets, scan_en
// and core_stop included, is free at every global step.

module cdc_busy_clearing_miter (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         core_stop,
  input  logic         scan_en,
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

  logic first;

  power_up u_power_up (
    .first (first)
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
    .fab_clk, .fab_rst_n, .core_clk, .core_rst_n, .core_stop, .scan_en,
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
    .fab_clk, .fab_rst_n, .core_clk, .core_rst_n, .core_stop, .scan_en,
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

  // every flop and clock gate latch
  `define CDC_STATE(copy) { \
    copy.fab_running, copy.core_running, \
    copy.cfg_send, copy.cfg_loaded, copy.cfg_req, copy.config_pending, copy.cfg_hold, \
    copy.cfg_ack, copy.cfg_valid, copy.cfg_precode_en, copy.cfg_update_en, copy.cfg_step, \
    copy.cfg_tone_base, copy.cfg_tone_count, \
    copy.cmd_loaded, copy.cmd_req, copy.command_busy, copy.clear_busy, copy.read_acked, copy.cmd_hold, \
    copy.cmd_valid, copy.cmd_live, copy.cmd_ending, copy.cmd_ack, \
    copy.cmd_op, copy.cmd_lane, copy.cmd_tone, copy.cmd_k, copy.cmd_wdata, copy.read_data, \
    copy.status_loaded, copy.status_req, copy.status_hold, copy.status_ack, \
    copy.tone_counter, copy.update_counter, copy.drop_counter, \
    copy.u_core_alive_sync.stage1, copy.u_core_alive_sync.stage2, \
    copy.u_fab_alive_sync.stage1, copy.u_fab_alive_sync.stage2, \
    copy.u_cfg_ack_sync.stage1, copy.u_cfg_ack_sync.stage2, \
    copy.u_cfg_req_sync.stage1, copy.u_cfg_req_sync.stage2, \
    copy.u_cmd_ack_sync.stage1, copy.u_cmd_ack_sync.stage2, \
    copy.u_cmd_req_sync.stage1, copy.u_cmd_req_sync.stage2, \
    copy.u_status_ack_sync.stage1, copy.u_status_ack_sync.stage2, \
    copy.u_status_req_sync.stage1, copy.u_status_req_sync.stage2, \
    copy.u_cfg_hold_gate.u_gate.enable_latched, copy.u_cfg_copy_gate.u_gate.enable_latched, \
    copy.u_cmd_hold_gate.u_gate.enable_latched, copy.u_cmd_copy_gate.u_gate.enable_latched, \
    copy.u_read_gate.u_gate.enable_latched, copy.u_status_hold_gate.u_gate.enable_latched, \
    copy.u_status_copy_gate.u_gate.enable_latched }

  logic state_equal;

  assign state_equal = `CDC_STATE(reference) == `CDC_STATE(mutant);

  // environment
  always_comb begin
`ifndef START_WHILE_BUSY
    assume (!command_start || !reference_command_busy);
`endif
    if (first) begin
      assume (!fab_rst_n);
      assume (state_equal);
`ifdef CLEAN_START
      assume (!core_rst_n);
`endif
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
  // From a power-up with both resets low, a read that the core takes delivers its result as
  // command_busy clears, and the next command then starts.
  logic read_issued = 1'b0;
  logic read_taken = 1'b0;
  logic read_delivered = 1'b0;

  always_ff @(posedge fab_clk) begin
    if (command_start && (command_op == 2'd1) && reference_command_ready) begin
      read_issued <= 1'b1;
    end
    if (read_taken && reference_read_done) begin
      read_delivered <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issued && reference.cmd_accept) begin
      read_taken <= 1'b1;
    end
  end

  always_comb begin
    cover (read_taken && reference_read_done);
    cover (read_delivered && reference.cmd_loaded);
  end

`ifndef OUTPUTS_ONLY
  // induction invariants
  // cmd_loaded, cmd_req and read_acked are 1 only while command_busy is 1.
  always_comb begin
    assert (state_equal);
    assert (!reference.cmd_loaded || reference.command_busy);
    assert (!reference.cmd_req || reference.command_busy);
    assert (!reference.read_acked || reference.command_busy);
  end
`endif

endmodule
