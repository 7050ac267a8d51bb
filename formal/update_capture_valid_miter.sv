// mutant 30 of revision 0x02: the update engine against a copy whose capture_valid[0] loads 1
// while stop is 1
//
// The mutant's extra captures reach only next_word and load_word, and these reach only vpc_lms in
// each lane. The mutated engine is therefore the mutated vpc_update and four vpc_lms of its own,
// and it shares the reference's vpc_ingress and the rest of the lanes, memories included. The
// sharing holds because everything that the shared logic takes from vpc_update and vpc_lms
// (forward_data and the memory write port) is asserted equal. cmd_rdata is compared only where
// cmd_done ends an indirect read, because vpc_cdc loads read_data from it only then.
//
// Assumed: scan_en is 0, and both copies of vpc_update and vpc_lms power up in the same state.
// Every other input, rst_n and the memories' read data included, is free at every global step.

module update_capture_valid_miter (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_precode_en,
  input  logic         cfg_update_en,
  input  logic [7:0]   cfg_step,
  input  logic [10:0]  cfg_tone_base,
  input  logic [8:0]   cfg_tone_count,
  input  logic         sym_in_valid,
  input  logic [10:0]  sym_in_tone,
  input  logic [111:0] sym_in_data,
  input  logic         credit_return,
  input  logic         err_valid,
  input  logic [31:0]  err_data,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [1:0]   cmd_lane,
  input  logic [8:0]   cmd_tone,
  input  logic [1:0]   cmd_k,
  input  logic [31:0]  cmd_wdata
);

  localparam int COEF_BITS = 12;

  logic clk;
  logic first;

  update_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // ingress, shared
  logic         tone_valid;
  logic [10:0]  tone;
  logic [111:0] tone_data;
  logic         slot_read;
  logic         slot_forward;
  logic         slot_odd;
  logic [8:0]   slot_address;
  logic         grant;
  logic         memory_read_started;

  logic         reference_err_ready, mutant_err_ready;
  logic         reference_cmd_done, mutant_cmd_done;
  logic [31:0]  reference_cmd_rdata, mutant_cmd_rdata;
  logic [31:0]  reference_cnt_updates, mutant_cnt_updates;
  logic [31:0]  reference_cnt_drops, mutant_cnt_drops;
  logic         reference_read_request, mutant_read_request;
  logic         reference_read_odd, mutant_read_odd;
  logic [8:0]   reference_read_address, mutant_read_address;
  logic [8:0]   reference_hazard_tone, mutant_hazard_tone;
  logic         reference_forward_enable, mutant_forward_enable;
  logic         reference_zero_enable, mutant_zero_enable;
  logic [2:0]   reference_next_word, mutant_next_word;
  logic [2:0]   reference_load_word, mutant_load_word;
  logic         reference_apply, mutant_apply;
  logic [3:0]   reference_replace, mutant_replace;
  logic [2:0]   reference_replace_word, mutant_replace_word;
  logic [31:0]  reference_replace_data, mutant_replace_data;
  logic [3:0]   reference_error_re, mutant_error_re;
  logic [3:0]   reference_error_im, mutant_error_im;
  logic [3:0]   reference_error_valid, mutant_error_valid;
  logic [3:0]   reference_pilot_re, mutant_pilot_re;
  logic [3:0]   reference_pilot_im, mutant_pilot_im;
  logic [7:0]   reference_step, mutant_step;
  logic [127:0] reference_read_results, mutant_read_results;
  logic [2:0]   reference_write_word, mutant_write_word;
  logic [8:0]   reference_write_address, mutant_write_address;
  logic         reference_write_even, mutant_write_even;
  logic         reference_write_odd, mutant_write_odd;
  logic         reference_write_zero, mutant_write_zero;
  logic         reference_stop, mutant_stop;

  vpc_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stop                (reference_stop),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_precode_en      (cfg_precode_en),
    .cfg_tone_base       (cfg_tone_base),
    .cfg_tone_count      (cfg_tone_count),
    .sym_in_valid        (sym_in_valid),
    .sym_in_ready        (),
    .sym_in_tone         (sym_in_tone),
    .sym_in_data         (sym_in_data),
    .tone_valid          (tone_valid),
    .tone                (tone),
    .tone_data           (tone_data),
    .slot_read           (slot_read),
    .slot_forward        (slot_forward),
    .slot_odd            (slot_odd),
    .slot_address        (slot_address),
    .read_request        (reference_read_request),
    .grant               (grant),
    .memory_read_started (memory_read_started),
    .hazard_tone         (reference_hazard_tone),
    .forward_enable      (reference_forward_enable),
    .zero_enable         (reference_zero_enable),
    .credit_return       (credit_return)
  );

  // engines
  vpc_update reference (
    .clk, .rst_n, .scan_en, .cfg_valid, .cfg_update_en, .cfg_step, .cfg_tone_base, .cfg_tone_count,
    .err_valid, .err_data, .cmd_valid, .cmd_op, .cmd_lane, .cmd_tone, .cmd_k, .cmd_wdata, .grant,
    .memory_read_started,
    .err_ready      (reference_err_ready),
    .cmd_done       (reference_cmd_done),
    .cmd_rdata      (reference_cmd_rdata),
    .cnt_updates    (reference_cnt_updates),
    .cnt_drops      (reference_cnt_drops),
    .read_request   (reference_read_request),
    .read_odd       (reference_read_odd),
    .read_address   (reference_read_address),
    .hazard_tone    (reference_hazard_tone),
    .forward_enable (reference_forward_enable),
    .zero_enable    (reference_zero_enable),
    .next_word      (reference_next_word),
    .load_word      (reference_load_word),
    .apply          (reference_apply),
    .replace        (reference_replace),
    .replace_word   (reference_replace_word),
    .replace_data   (reference_replace_data),
    .error_re       (reference_error_re),
    .error_im       (reference_error_im),
    .error_valid    (reference_error_valid),
    .pilot_re       (reference_pilot_re),
    .pilot_im       (reference_pilot_im),
    .step           (reference_step),
    .read_results   (reference_read_results),
    .write_word     (reference_write_word),
    .write_address  (reference_write_address),
    .write_even     (reference_write_even),
    .write_odd      (reference_write_odd),
    .write_zero     (reference_write_zero),
    .stop           (reference_stop)
  );

  vpc_update_mutant mutant (
    .clk, .rst_n, .scan_en, .cfg_valid, .cfg_update_en, .cfg_step, .cfg_tone_base, .cfg_tone_count,
    .err_valid, .err_data, .cmd_valid, .cmd_op, .cmd_lane, .cmd_tone, .cmd_k, .cmd_wdata, .grant,
    .memory_read_started,
    .err_ready      (mutant_err_ready),
    .cmd_done       (mutant_cmd_done),
    .cmd_rdata      (mutant_cmd_rdata),
    .cnt_updates    (mutant_cnt_updates),
    .cnt_drops      (mutant_cnt_drops),
    .read_request   (mutant_read_request),
    .read_odd       (mutant_read_odd),
    .read_address   (mutant_read_address),
    .hazard_tone    (mutant_hazard_tone),
    .forward_enable (mutant_forward_enable),
    .zero_enable    (mutant_zero_enable),
    .next_word      (mutant_next_word),
    .load_word      (mutant_load_word),
    .apply          (mutant_apply),
    .replace        (mutant_replace),
    .replace_word   (mutant_replace_word),
    .replace_data   (mutant_replace_data),
    .error_re       (mutant_error_re),
    .error_im       (mutant_error_im),
    .error_valid    (mutant_error_valid),
    .pilot_re       (mutant_pilot_re),
    .pilot_im       (mutant_pilot_im),
    .step           (mutant_step),
    .read_results   (mutant_read_results),
    .write_word     (mutant_write_word),
    .write_address  (mutant_write_address),
    .write_even     (mutant_write_even),
    .write_odd      (mutant_write_odd),
    .write_zero     (mutant_write_zero),
    .stop           (mutant_stop)
  );

  // lanes, and the mutant's own vpc_lms beside each
  logic [3:0] lms_state_equal;
  logic [3:0] addend_equal;
  logic [3:0] word_equal;
  logic [3:0] lms_outputs_equal;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2*COEF_BITS-1:0] forward_data;
    logic                   ram_write_even;
    logic                   ram_write_odd;
    logic [8:0]             ram_write_address;
    logic [31:0]            ram_write_data;

    vpc_lane #(
      .LANE      (lane),
      .COEF_BITS (COEF_BITS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .stop          (reference_stop),
      .sym_start     (tone_valid),
      .sym_read      (slot_read),
      .sym_forward   (slot_forward),
      .sym_odd       (slot_odd),
      .sym_address   (slot_address),
      .sym_data      (tone_data),
      .grant         (grant),
      .grant_odd     (reference_read_odd),
      .grant_address (reference_read_address),
      .next_word     (reference_next_word),
      .load_word     (reference_load_word),
      .apply         (reference_apply),
      .replace       (reference_replace[lane]),
      .replace_word  (reference_replace_word),
      .replace_data  (reference_replace_data),
      .error_re      (reference_error_re[lane]),
      .error_im      (reference_error_im[lane]),
      .error_valid   (reference_error_valid[lane]),
      .pilot_re      (reference_pilot_re),
      .pilot_im      (reference_pilot_im),
      .step          (reference_step),
      .write_word    (reference_write_word),
      .write_address (reference_write_address),
      .write_even    (reference_write_even),
      .write_odd     (reference_write_odd),
      .write_zero    (reference_write_zero),
      .result_valid  (),
      .result_data   (),
      .read_result   (reference_read_results[32*lane +: 32])
    );

    vpc_lms #(
      .LANE      (lane),
      .COEF_BITS (COEF_BITS)
    ) u_mutant_lms (
      .clk               (clk),
      .scan_en           (scan_en),
      .ram_even_data     (u_lane.ram_even_data),
      .ram_odd_data      (u_lane.ram_odd_data),
      .capture_even      (u_lane.fetch_engine_even),
      .capture_odd       (u_lane.fetch_engine_odd),
      .next_word         (mutant_next_word),
      .load_word         (mutant_load_word),
      .apply             (mutant_apply),
      .replace           (mutant_replace[lane]),
      .replace_word      (mutant_replace_word),
      .replace_data      (mutant_replace_data),
      .error_re          (mutant_error_re[lane]),
      .error_im          (mutant_error_im[lane]),
      .error_valid       (mutant_error_valid[lane]),
      .pilot_re          (mutant_pilot_re),
      .pilot_im          (mutant_pilot_im),
      .step              (mutant_step),
      .forward_select    (u_lane.fetch_step & {3{u_lane.fetch_forward}}),
      .forward_data      (forward_data),
      .read_result       (mutant_read_results[32*lane +: 32]),
      .write_word        (mutant_write_word),
      .write_address     (mutant_write_address),
      .write_even        (mutant_write_even),
      .write_odd         (mutant_write_odd),
      .write_zero        (mutant_write_zero),
      .ram_write_even    (ram_write_even),
      .ram_write_odd     (ram_write_odd),
      .ram_write_address (ram_write_address),
      .ram_write_data    (ram_write_data)
    );

    // every flop and clock gate latch but the addends and word 0, with their gates
    `define LMS_STATE(copy) { \
      copy.coefficient, copy.g_word[1].word, copy.g_word[2].word, \
      copy.ram_write_even, copy.ram_write_odd, copy.ram_write_address, copy.ram_write_data, \
      copy.u_capture_gate.u_gate.enable_latched, \
      copy.g_word[1].u_gate.u_gate.enable_latched, copy.g_word[2].u_gate.u_gate.enable_latched }

    assign lms_state_equal[lane] = `LMS_STATE(u_lane.u_lms) == `LMS_STATE(u_mutant_lms);
    assign addend_equal[lane] = {u_lane.u_lms.addend_re, u_lane.u_lms.addend_im}
                                == {u_mutant_lms.addend_re, u_mutant_lms.addend_im};
    assign word_equal[lane] = u_lane.u_lms.g_word[0].word == u_mutant_lms.g_word[0].word;
    assign lms_outputs_equal[lane] = (u_lane.u_lms.forward_data == forward_data)
                                     && (u_lane.u_lms.ram_write_even == ram_write_even)
                                     && (u_lane.u_lms.ram_write_odd == ram_write_odd)
                                     && (u_lane.u_lms.ram_write_address == ram_write_address)
                                     && (u_lane.u_lms.ram_write_data == ram_write_data);
  end

  // every flop and clock gate latch of vpc_update but capture_valid
  `define UPDATE_STATE(copy) { \
    copy.err_full, copy.err_ready, copy.beat, copy.cmd_seen, copy.cmd_older, \
    copy.op_lms, copy.op_read, copy.op_write, copy.op_clear, \
    copy.request_tone, copy.request_lane, copy.request_word, copy.request_data, \
    copy.request_signs, copy.request_step, copy.reading, copy.read_word, \
    copy.capture_last, copy.capture_word, \
    copy.armed, copy.written, copy.hold, copy.busy, copy.cmd_done, \
    copy.burst, copy.burst_address, copy.burst_even, copy.burst_odd, copy.burst_zero, \
    copy.cnt_updates, copy.cnt_drops, copy.u_stop_sync.stage1, copy.u_stop_sync.stage2, \
    copy.u_request_gate.u_gate.enable_latched }

  logic update_state_equal;
  logic capture_equal;

  assign update_state_equal = `UPDATE_STATE(reference) == `UPDATE_STATE(mutant);
  assign capture_equal = reference.capture_valid == mutant.capture_valid;

  // environment
  always_comb begin
    assume (!scan_en);
    if (first) begin
      assume (update_state_equal && capture_equal && (lms_state_equal == 4'hf)
              && (addend_equal == 4'hf) && (word_equal == 4'hf));
    end
  end

  // outputs
  always_comb begin
    assert (reference_err_ready == mutant_err_ready);
    assert (reference_cmd_done == mutant_cmd_done);
`ifdef RDATA_ALWAYS
    assert (reference_cmd_rdata == mutant_cmd_rdata);
`else
    assert (!(reference_cmd_done && reference.op_read) || (reference_cmd_rdata == mutant_cmd_rdata));
`endif
    assert (reference_cnt_updates == mutant_cnt_updates);
    assert (reference_cnt_drops == mutant_cnt_drops);
    assert (reference_read_request == mutant_read_request);
    assert (reference_read_odd == mutant_read_odd);
    assert (reference_read_address == mutant_read_address);
    assert (reference_hazard_tone == mutant_hazard_tone);
    assert (reference_forward_enable == mutant_forward_enable);
    assert (reference_zero_enable == mutant_zero_enable);
    assert (reference_apply == mutant_apply);
    assert (reference_replace == mutant_replace);
    assert (reference_replace_word == mutant_replace_word);
    assert (reference_replace_data == mutant_replace_data);
    assert (reference_error_re == mutant_error_re);
    assert (reference_error_im == mutant_error_im);
    assert (reference_error_valid == mutant_error_valid);
    assert (reference_pilot_re == mutant_pilot_re);
    assert (reference_pilot_im == mutant_pilot_im);
    assert (reference_step == mutant_step);
    assert (reference_write_word == mutant_write_word);
    assert (reference_write_address == mutant_write_address);
    assert (reference_write_even == mutant_write_even);
    assert (reference_write_odd == mutant_write_odd);
    assert (reference_write_zero == mutant_write_zero);
    assert (reference_stop == mutant_stop);
    assert (lms_outputs_equal == 4'hf);
  end

  // reachability
  // The mutant loads word 0 once more, and an indirect read that starts after that ends.
  logic extra_load;
  logic extra_loaded = 1'b0;
  logic read_after = 1'b0;

  assign extra_load = mutant_load_word != reference_load_word;

  always_ff @(posedge clk) begin
    if (extra_load) begin
      extra_loaded <= 1'b1;
    end
    if (extra_loaded && reference.take_cmd && reference.cmd_read) begin
      read_after <= 1'b1;
    end
  end

  always_comb begin
    cover (extra_load);
    cover (read_after && reference_cmd_done && reference.op_read);
  end

`ifndef OUTPUTS_ONLY
  // induction invariants
  // The mutant's captures differ from the reference's only in the three stages after each stop
  // cycle, as extra captures of word 0 that are not final. In those cycles the reference engine
  // is idle or has just started, so the extra next_word and load_word find no word in use.
  // Word 0 and the addends of the mutant's vpc_lms may then differ until the reference loads
  // them again, and meanwhile nothing reads them: no request is armed (a clear writes zeros),
  // no read ends, no burst writes them, no symbol forwards them, and a read of word 0 for the
  // current request is still to come.
  logic [2:0] capture_extra;
  logic       word_zero_waits;
  logic       words_unused;
  logic [3:0] forward_idle;
  logic [3:0] slot_idle;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    assign capture_extra[stage] = mutant.capture_valid[stage] && !reference.capture_valid[stage];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_forward
    assign forward_idle[lane] = !(g_lane[lane].u_lane.slot_symbol && g_lane[lane].u_lane.slot_forward)
                                && !g_lane[lane].u_lane.fetch_forward;
    assign slot_idle[lane] = !g_lane[lane].u_lane.slot_symbol;
  end

  assign word_zero_waits = (reference.capture_valid[0] && (reference.capture_word[0] == 2'd0))
                           || (reference.capture_valid[1] && (reference.capture_word[1] == 2'd0))
                           || (reference.capture_valid[2] && (reference.capture_word[2] == 2'd0));
  assign words_unused = (!reference.armed || reference.op_clear) && !(reference.cmd_done && reference.op_read)
                        && ((reference.burst == 3'b000) || reference.burst_zero)
                        && !(reference.busy && (reference.op_lms || reference.op_write)
                             && ((reference.read_word != 2'd0) || !reference.reading) && !word_zero_waits)
                        && (forward_idle == 4'hf);

  // a stop has cleared the engine since power-up
  logic stopped = 1'b0;

  always_ff @(posedge clk) begin
    if (reference.stop) begin
      stopped <= 1'b1;
    end
  end

  // after that the reference engine holds at most one request, and its reads and captures
  // belong to it
  logic [2:0] request_kinds;

  assign request_kinds = 3'(reference.op_lms) + 3'(reference.op_read) + 3'(reference.op_write)
                         + 3'(reference.op_clear);

  always_comb begin
    if (stopped) begin
      assert ((request_kinds <= 3'd1) && (!reference.busy || (request_kinds == 3'd1)));
      if (!reference.busy) begin
        assert (!reference.reading && (reference.capture_valid == 3'b000) && !reference.armed && !reference.written);
      end
      if (reference.armed) begin
        assert (!reference.reading && (reference.capture_valid == 3'b000));
      end
      if (reference.written) begin
        assert (reference.armed);
      end
      if (reference.reading && !reference.op_read) begin
        assert (reference.read_word != 2'd3);
      end
      // a read has one capture at most
      if (reference.op_read) begin
        assert (!reference.reading || (reference.capture_valid == 3'b000));
        assert ((reference.capture_valid & (reference.capture_valid - 3'd1)) == 3'b000);
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (reference.capture_valid[stage] && reference.op_read) begin
          assert ((reference.capture_word[stage] == 2'd0) && reference.capture_last[stage]);
        end
        if (reference.capture_valid[stage] && !reference.op_read) begin
          assert ((reference.capture_word[stage] != 2'd3) && (reference.capture_last[stage] == reference.capture_word[stage][1]));
          assert (!reference.reading || (reference.capture_word[stage] < reference.read_word));
        end
      end
      for (int older = 1; older < 3; older++) begin
        for (int younger = 0; younger < older; younger++) begin
          if (reference.capture_valid[older] && reference.capture_valid[younger] && !reference.op_read) begin
            assert (reference.capture_word[older] < reference.capture_word[younger]);
          end
        end
      end
    end
    if ((capture_extra != 3'b000) || (addend_equal != 4'hf) || (word_equal != 4'hf)) begin
      assert (stopped);
    end
  end

  always_comb begin
    assert (update_state_equal);
    assert (lms_state_equal == 4'hf);
    for (int stage = 0; stage < 3; stage++) begin
      assert (!(reference.capture_valid[stage] && !mutant.capture_valid[stage]));
      if (capture_extra[stage]) begin
        assert ((reference.capture_word[stage] == 2'd0) && !reference.capture_last[stage]);
      end
    end
    if (capture_extra[0]) begin
      assert ({reference.op_lms, reference.op_read, reference.op_write, reference.op_clear, reference.reading,
               reference.read_word, reference.capture_valid, reference.armed, reference.written, reference.busy,
               reference.cmd_done, reference.burst[0]} == '0);
      assert (slot_idle == 4'hf);
    end
    if (capture_extra[1]) begin
      assert ((reference.capture_valid == 3'b000) && !reference.written && !reference.cmd_done
              && (!reference.armed || reference.op_clear) && (reference.burst[1:0] == 2'b00)
              && (!reference.reading || (reference.read_word == 2'd0) || reference.op_read));
      assert (forward_idle == 4'hf);
    end
    if (capture_extra[2]) begin
      assert ((reference.capture_valid[2:1] == 2'b00) && words_unused);
    end
    if (addend_equal != 4'hf) begin
      assert (reference_load_word == 3'b000);
    end
    if (word_equal != 4'hf) begin
      assert (words_unused);
    end
  end
`endif

endmodule
