module vpc_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        precode_en,
  input  logic        update_en,
  input  logic [7:0]  step,
  input  logic [10:0] tone_base,
  input  logic [8:0]  tone_count,
  input  logic        config_write,
  output logic        config_pending,

  input  logic        command_start,
  input  logic [1:0]  command_op,
  input  logic [1:0]  coef_lane,
  input  logic [8:0]  coef_tone,
  input  logic [1:0]  coef_k,
  input  logic [31:0] coef_data,
  output logic        command_ready,
  output logic        command_busy,
  output logic        clear_busy,
  output logic        command_fail,
  output logic        read_done,
  output logic [31:0] read_data,

  output logic        core_in_reset,
  output logic [31:0] tone_counter,
  output logic [31:0] update_counter,
  output logic [31:0] drop_counter,

  output logic        cfg_valid,
  output logic        cfg_precode_en,
  output logic        cfg_update_en,
  output logic [7:0]  cfg_step,
  output logic [10:0] cfg_tone_base,
  output logic [8:0]  cfg_tone_count,

  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [1:0]  cmd_lane,
  output logic [8:0]  cmd_tone,
  output logic [1:0]  cmd_k,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,

  input  logic [31:0] cnt_tones,
  input  logic [31:0] cnt_updates,
  input  logic [31:0] cnt_drops
);

  logic        core_alive;
  logic        fab_alive;
  logic        fab_running;
  logic        core_running;

  logic        cfg_send;
  logic        cfg_start;
  logic        cfg_loaded;
  logic        cfg_req;
  logic        cfg_ack_fab;
  logic        cfg_hold_clk;
  logic [29:0] cfg_hold;
  logic        cfg_req_core;
  logic        cfg_ack;
  logic        cfg_land;
  logic        cfg_copy_clk;

  logic        cmd_loaded;
  logic        cmd_req;
  logic        cmd_ack_fab;
  logic        cmd_hold_clk;
  logic [46:0] cmd_hold;
  logic        cmd_req_core;
  logic        cmd_accept;
  logic        cmd_live;
  logic        cmd_ending;
  logic        cmd_ack;
  logic        cmd_copy_clk;
  logic        read_load;
  logic        read_clk;

  logic        status_start;
  logic        status_loaded;
  logic        status_req;
  logic        status_ack_core;
  logic        status_hold_clk;
  logic [95:0] status_hold;
  logic        status_req_fab;
  logic        status_ack;
  logic        status_land;
  logic        status_copy_enable;
  logic        status_copy_clk;

  // reset of the other domain
  // The own reset is deliberately not applied here, so each side reads the
  // other side's true reset state from its first cycle out of reset.
  vpc_sync u_core_alive_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_alive)
  );

  vpc_sync u_fab_alive_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (fab_rst_n),
    .sync_out (fab_alive)
  );

  assign core_in_reset = !core_alive;

  // Every payload register is loaded one cycle before its request rises, and
  // never while its own domain is in reset. A reset that meets the load edge
  // therefore also stops the request, and the far side never samples a
  // register that is being loaded or cleared.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // configuration, fabric side
  vpc_sync u_cfg_ack_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_fab)
  );

  assign cfg_start = cfg_send & !cfg_loaded & !cfg_req & !cfg_ack_fab & core_alive & fab_running;

  // cfg_send comes out of reset set, so the reset values go to the core unasked
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      cfg_send <= 1'b1;
      cfg_loaded <= 1'b0;
      cfg_req <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      if (config_write | !core_alive) begin
        cfg_send <= 1'b1;
      end else if (cfg_start) begin
        cfg_send <= 1'b0;
      end

      cfg_loaded <= cfg_start;

      if (!core_alive) begin
        cfg_req <= 1'b0;
      end else if (cfg_loaded) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_fab) begin
        cfg_req <= 1'b0;
      end

      if (config_write) begin
        config_pending <= 1'b1;
      end else if (cfg_req & cfg_ack_fab & !cfg_send & core_alive) begin
        config_pending <= 1'b0;
      end
    end
  end

  vpc_clock_gate u_cfg_hold_gate (
    .clk         (fab_clk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold <= {precode_en, update_en, step, tone_base, tone_count};
  end

  // configuration, core side
  vpc_sync u_cfg_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_core)
  );

  assign cfg_land = cfg_req_core & !cfg_ack & fab_alive;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (!fab_alive) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_core;
      if (cfg_land) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  vpc_clock_gate u_cfg_copy_gate (
    .clk         (core_clk),
    .enable      (cfg_land),
    .test_enable (scan_en),
    .gated_clk   (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {cfg_precode_en, cfg_update_en, cfg_step, cfg_tone_base, cfg_tone_count} <= '0;
    end else begin
      {cfg_precode_en, cfg_update_en, cfg_step, cfg_tone_base, cfg_tone_count} <= cfg_hold;
    end
  end

  // commands, fabric side
  vpc_sync u_cmd_ack_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (cmd_ack),
    .sync_out (cmd_ack_fab)
  );

  assign command_ready = !command_busy & !cmd_loaded & !cmd_req & !cmd_ack_fab & core_alive;
  assign command_fail = (cmd_loaded | (cmd_req & !cmd_ack_fab)) & !core_alive;
  assign read_done = cmd_req & cmd_ack_fab & (cmd_hold[46:45] == 2'd1);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      cmd_loaded <= 1'b0;
      cmd_req <= 1'b0;
      command_busy <= 1'b0;
      clear_busy <= 1'b0;
    end else begin
      cmd_loaded <= command_start;

      if (!core_alive) begin
        cmd_req <= 1'b0;
      end else if (cmd_loaded) begin
        cmd_req <= 1'b1;
      end else if (cmd_ack_fab) begin
        cmd_req <= 1'b0;
      end

      if (command_start) begin
        command_busy <= 1'b1;
        clear_busy <= command_op == 2'd3;
      end else if (!core_alive | (!cmd_loaded & !cmd_req & !cmd_ack_fab)) begin
        command_busy <= 1'b0;
        clear_busy <= 1'b0;
      end
    end
  end

  vpc_clock_gate u_cmd_hold_gate (
    .clk         (fab_clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (cmd_hold_clk)
  );

  always_ff @(posedge cmd_hold_clk) begin
    cmd_hold <= {command_op, coef_lane, coef_tone, coef_k, coef_data};
  end

  // commands, core side
  vpc_sync u_cmd_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cmd_req),
    .sync_out (cmd_req_core)
  );

  assign cmd_accept = cmd_req_core & !cmd_valid & !cmd_ending & !cmd_ack & fab_alive;

  // A command whose fabric side was reset still runs to its end, but it is
  // not acknowledged, so a request raised after that reset is never completed
  // by the old command.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_live <= 1'b0;
      cmd_ending <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      if (cmd_accept) begin
        cmd_valid <= 1'b1;
      end else if (cmd_done) begin
        cmd_valid <= 1'b0;
      end

      if (!fab_alive) begin
        cmd_live <= 1'b0;
      end else if (cmd_accept) begin
        cmd_live <= 1'b1;
      end else if (cmd_done) begin
        cmd_live <= 1'b0;
      end

      cmd_ending <= cmd_done & cmd_valid & cmd_live;

      if (!fab_alive) begin
        cmd_ack <= 1'b0;
      end else if (cmd_ending) begin
        cmd_ack <= 1'b1;
      end else if (!cmd_req_core) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  vpc_clock_gate u_cmd_copy_gate (
    .clk         (core_clk),
    .enable      (cmd_accept),
    .test_enable (scan_en),
    .gated_clk   (cmd_copy_clk)
  );

  always_ff @(posedge cmd_copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {cmd_op, cmd_lane, cmd_tone, cmd_k, cmd_wdata} <= '0;
    end else begin
      {cmd_op, cmd_lane, cmd_tone, cmd_k, cmd_wdata} <= cmd_hold;
    end
  end

  // read data back to the fabric
  assign read_load = cmd_done & cmd_valid & cmd_live & (cmd_op == 2'd1);

  vpc_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= cmd_rdata;
  end

  // counters, core side
  vpc_sync u_status_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_core)
  );

  assign status_start = !status_loaded & !status_req & !status_ack_core & fab_alive & core_running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_loaded <= 1'b0;
      status_req <= 1'b0;
    end else begin
      status_loaded <= status_start;

      if (!fab_alive) begin
        status_req <= 1'b0;
      end else if (status_loaded) begin
        status_req <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

  vpc_clock_gate u_status_hold_gate (
    .clk         (core_clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= {cnt_tones, cnt_updates, cnt_drops};
  end

  // counters, fabric side
  vpc_sync u_status_req_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (status_req),
    .sync_out (status_req_fab)
  );

  assign status_land = status_req_fab & !status_ack & core_alive;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      status_ack <= 1'b0;
    end else if (!core_alive) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_fab;
    end
  end

  // the copies read 0 while the core is in reset, as the counters do
  assign status_copy_enable = status_land | !core_alive;

  vpc_clock_gate u_status_copy_gate (
    .clk         (fab_clk),
    .enable      (status_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      {tone_counter, update_counter, drop_counter} <= '0;
    end else begin
      {tone_counter, update_counter, drop_counter} <= {96{core_alive}} & status_hold;
    end
  end

endmodule
