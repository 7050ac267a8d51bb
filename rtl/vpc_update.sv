module vpc_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic         cfg_update_en,
  input  logic [7:0]   cfg_step,
  input  logic [10:0]  cfg_tone_base,
  input  logic [8:0]   cfg_tone_count,

  input  logic         err_valid,
  output logic         err_ready,
  input  logic [31:0]  err_data,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [1:0]   cmd_lane,
  input  logic [8:0]   cmd_tone,
  input  logic [1:0]   cmd_k,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,
  output logic [31:0]  cnt_updates,
  output logic [31:0]  cnt_drops,

  output logic         read_request,
  output logic         read_odd,
  output logic [8:0]   read_address,
  input  logic         grant,
  input  logic         memory_read_started,
  output logic [8:0]   hazard_tone,
  output logic         forward_enable,
  output logic         zero_enable,

  output logic [2:0]   next_word,
  output logic [2:0]   load_word,
  output logic         apply,
  output logic [3:0]   replace,
  output logic [2:0]   replace_word,
  output logic [31:0]  replace_data,
  output logic [3:0]   error_re,
  output logic [3:0]   error_im,
  output logic [3:0]   error_valid,
  output logic [3:0]   pilot_re,
  output logic [3:0]   pilot_im,
  output logic [7:0]   step,
  input  logic [127:0] read_results,

  output logic [2:0]   write_word,
  output logic [8:0]   write_address,
  output logic         write_even,
  output logic         write_odd,
  output logic         write_zero,
  output logic         stop
);

  // core reset seen synchronously by the memory ports
  vpc_sync #(
    .WIDTH (1)
  ) u_stop_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (~rst_n),
    .sync_out (stop)
  );

  // err input register
  logic        err_full;
  logic        err_full_next;
  logic        err_load;
  logic        take_beat;
  logic [30:0] beat;

  assign err_load = err_valid & err_ready;
  assign err_full_next = (err_full & ~take_beat) | err_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_full <= 1'b0;
      err_ready <= 1'b0;
    end else begin
      err_full <= err_full_next;
      err_ready <= cfg_valid & ~err_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (err_ready) begin
      beat <= err_data[30:0];
    end
  end

  // tone mapping of the beat
  logic [11:0] beat_offset;
  logic        beat_applied;

  assign beat_offset = {1'b0, beat[10:0]} - {1'b0, cfg_tone_base};
  assign beat_applied = cfg_update_en & ~beat_offset[11] & (beat_offset[10:9] == 2'b00) & (beat_offset[8:0] < cfg_tone_count);

  // request order: a command waiting before the beat arrived goes first
  logic busy;
  logic cmd_seen;
  logic cmd_older;
  logic cmd_new;
  logic can_start;
  logic beat_first;
  logic take_cmd;
  logic start_lms;
  logic start;
  logic cmd_read;
  logic cmd_clear;

  assign cmd_new = cmd_valid & ~cmd_seen;
  assign can_start = ~busy & ~stop & cfg_valid;
  assign beat_first = err_full & ~(cmd_new & cmd_older);
  assign take_beat = can_start & beat_first;
  assign take_cmd = can_start & cmd_new & ~beat_first;
  assign start_lms = take_beat & beat_applied;
  assign start = start_lms | take_cmd;
  assign cmd_read = (cmd_op != 2'd2) & (cmd_op != 2'd3);
  assign cmd_clear = cmd_op == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen <= 1'b0;
      cmd_older <= 1'b0;
    end else begin
      cmd_seen <= cmd_valid & (cmd_seen | take_cmd);
      if (err_load) begin
        cmd_older <= cmd_new;
      end
    end
  end

  // request registers
  logic op_lms;
  logic op_read;
  logic op_write;
  logic op_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_lms <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_clear <= 1'b0;
    end else if (start) begin
      op_lms <= take_beat;
      op_read <= take_cmd & cmd_read;
      op_write <= take_cmd & (cmd_op == 2'd2);
      op_clear <= take_cmd & cmd_clear;
    end
  end

  logic        request_clk;
  logic [8:0]  request_tone;
  logic [1:0]  request_lane;
  logic [1:0]  request_word;
  logic [31:0] request_data;
  logic [19:0] request_signs;
  logic [7:0]  request_step;

  vpc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_tone <= take_beat ? beat_offset[8:0] : cmd_tone;
    request_lane <= cmd_lane;
    request_word <= cmd_k;
    request_data <= cmd_wdata;
    request_signs <= beat[30:11];
    request_step <= cfg_step;
  end

  logic [8:0] tone_base_word;

  assign tone_base_word = 9'({request_tone[8:1], 1'b0}) + 9'(request_tone[8:1]);

  // reads in free slots
  logic       reading;
  logic [1:0] read_word;
  logic       read_last;

  assign read_last = op_read | read_word[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= 2'd0;
    end else if (start) begin
      reading <= ~(take_cmd & cmd_clear);
      read_word <= (take_cmd & cmd_read) ? cmd_k : 2'd0;
    end else if (grant) begin
      reading <= ~read_last;
      read_word <= read_word + 2'd1;
    end
  end

  assign read_request = reading;
  assign read_address = tone_base_word + 9'(read_word);
  assign read_odd = request_tone[0];

  // read data reaches the lane capture register three cycles after the grant
  logic [2:0]      capture_valid;
  logic [2:0]      capture_last;
  logic [2:0][1:0] capture_word;
  logic            final_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 3'b000;
      capture_last <= 3'b000;
      capture_word <= '0;
    end else begin
      capture_valid <= {capture_valid[1:0], grant};
      capture_last <= {capture_last[1:0], read_last};
      capture_word <= {capture_word[1:0], op_read ? 2'd0 : read_word};
    end
  end

  assign final_capture = capture_valid[2] & capture_last[2];
  assign next_word[0] = capture_valid[1] & (capture_word[1] == 2'd0);
  assign next_word[1] = capture_valid[1] & (capture_word[1] == 2'd1);
  assign next_word[2] = capture_valid[1] & (capture_word[1] == 2'd2);
  assign load_word[0] = capture_valid[2] & (capture_word[2] == 2'd0);
  assign load_word[1] = capture_valid[2] & (capture_word[2] == 2'd1);
  assign load_word[2] = capture_valid[2] & (capture_word[2] == 2'd2);

  // arming and write start
  logic armed;
  logic written;
  logic hold;
  logic start_write;
  logic read_complete;
  logic burst_end;

  assign read_complete = final_capture & op_read;
  assign start_write = armed & ~written & ~hold & ~stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      written <= 1'b0;
      hold <= 1'b0;
      busy <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      hold <= memory_read_started;
      cmd_done <= cmd_valid & cmd_seen & (read_complete | (burst_end & ~op_lms));
      if (start) begin
        armed <= take_cmd & cmd_clear;
        written <= 1'b0;
        busy <= 1'b1;
      end else begin
        if (final_capture & ~op_read) begin
          armed <= 1'b1;
        end else if (burst_end) begin
          armed <= 1'b0;
        end
        if (start_write) begin
          written <= 1'b1;
        end else if (burst_end) begin
          written <= 1'b0;
        end
        if (read_complete | burst_end) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign forward_enable = armed & ~op_clear;
  assign zero_enable = armed & op_clear;
  assign hazard_tone = request_tone;

  // write burst sequencer, no reset: a started burst always finishes
  logic [2:0] burst;
  logic [8:0] burst_address;
  logic       burst_even;
  logic       burst_odd;
  logic       burst_zero;
  logic       last_address;
  logic       clear_continue;

  assign last_address = burst_zero & (burst_address == 9'd511);
  assign clear_continue = burst[2] & burst_zero & busy & op_clear;
  assign burst_end = written & ((burst[2] & ~burst_zero) | (burst[1] & last_address));

  always_ff @(posedge clk) begin
    burst[0] <= (start_write | clear_continue) & ~stop;
    burst[1] <= burst[0];
    burst[2] <= burst[1] & ~last_address;
    if (start_write) begin
      burst_address <= op_clear ? 9'd0 : tone_base_word;
      burst_even <= op_clear | ~request_tone[0];
      burst_odd <= op_clear | request_tone[0];
      burst_zero <= op_clear;
    end else begin
      burst_address <= burst_address + 9'd1;
    end
  end

  assign write_word = burst;
  assign write_address = burst_address;
  assign write_even = burst_even;
  assign write_odd = burst_odd;
  assign write_zero = burst_zero;

  // lane controls
  assign apply = op_lms;
  assign replace[0] = op_write & (request_lane == 2'd0);
  assign replace[1] = op_write & (request_lane == 2'd1);
  assign replace[2] = op_write & (request_lane == 2'd2);
  assign replace[3] = op_write & (request_lane == 2'd3);
  assign replace_word[0] = request_word == 2'd0;
  assign replace_word[1] = request_word == 2'd1;
  assign replace_word[2] = request_word == 2'd2;
  assign replace_data = request_data;
  assign error_re = request_signs[3:0];
  assign error_im = request_signs[7:4];
  assign pilot_re = request_signs[11:8];
  assign pilot_im = request_signs[15:12];
  assign error_valid = request_signs[19:16];
  assign step = request_step;

  assign cmd_rdata = read_results[32*request_lane +: 32];

  // counters
  logic drop;

  assign drop = take_beat & ~beat_applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_updates <= '0;
      cnt_drops <= '0;
    end else begin
      // each event is its counter's enable, not an addend, so that the handshake reaches only the enable
      // and not the carry chain (the same change as the egress tone counter, run r19)
      if (start_lms) cnt_updates <= cnt_updates + 32'd1;
      if (drop) cnt_drops <= cnt_drops + 32'd1;
    end
  end

endmodule
