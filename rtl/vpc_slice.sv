module vpc_slice #(
  parameter int COEF_BITS = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         sym_in_valid,
  output logic         sym_in_ready,
  input  logic [10:0]  sym_in_tone,
  input  logic [111:0] sym_in_data,

  output logic         sym_out_valid,
  input  logic         sym_out_ready,
  output logic [10:0]  sym_out_tone,
  output logic [127:0] sym_out_data,

  input  logic         err_valid,
  output logic         err_ready,
  input  logic [31:0]  err_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n_sync;
  logic fab_rst_n_sync;

  vpc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  vpc_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fab_rst_n_sync)
  );

  // configuration and commands in the core domain
  logic        cfg_valid;
  logic        cfg_precode_en;
  logic        cfg_update_en;
  logic [7:0]  cfg_step;
  logic [10:0] cfg_tone_base;
  logic [8:0]  cfg_tone_count;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [1:0]  cmd_lane;
  logic [8:0]  cmd_tone;
  logic [1:0]  cmd_k;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic [31:0] cnt_tones;
  logic [31:0] cnt_updates;
  logic [31:0] cnt_drops;

  // ingress
  logic         tone_valid;
  logic [10:0]  tone;
  logic [111:0] tone_data;
  logic         slot_read;
  logic         slot_forward;
  logic         slot_odd;
  logic [8:0]   slot_address;
  logic         read_request;
  logic         grant;
  logic         memory_read_started;
  logic [8:0]   hazard_tone;
  logic         forward_enable;
  logic         zero_enable;
  logic         credit_return;

  vpc_ingress u_ingress (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_precode_en      (cfg_precode_en),
    .cfg_tone_base       (cfg_tone_base),
    .cfg_tone_count      (cfg_tone_count),
    .sym_in_valid        (sym_in_valid),
    .sym_in_ready        (sym_in_ready),
    .sym_in_tone         (sym_in_tone),
    .sym_in_data         (sym_in_data),
    .tone_valid          (tone_valid),
    .tone                (tone),
    .tone_data           (tone_data),
    .slot_read           (slot_read),
    .slot_forward        (slot_forward),
    .slot_odd            (slot_odd),
    .slot_address        (slot_address),
    .read_request        (read_request),
    .grant               (grant),
    .memory_read_started (memory_read_started),
    .hazard_tone         (hazard_tone),
    .forward_enable      (forward_enable),
    .zero_enable         (zero_enable),
    .credit_return       (credit_return)
  );

  // update engine
  logic         read_odd;
  logic [8:0]   read_address;
  logic [2:0]   next_word;
  logic [2:0]   load_word;
  logic         apply;
  logic [3:0]   replace;
  logic [2:0]   replace_word;
  logic [31:0]  replace_data;
  logic [3:0]   error_re;
  logic [3:0]   error_im;
  logic [3:0]   error_valid;
  logic [3:0]   pilot_re;
  logic [3:0]   pilot_im;
  logic [7:0]   step;
  logic [127:0] read_results;
  logic [2:0]   write_word;
  logic [8:0]   write_address;
  logic         write_even;
  logic         write_odd;
  logic         write_zero;
  logic         stop;

  vpc_update u_update (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_update_en       (cfg_update_en),
    .cfg_step            (cfg_step),
    .cfg_tone_base       (cfg_tone_base),
    .cfg_tone_count      (cfg_tone_count),
    .err_valid           (err_valid),
    .err_ready           (err_ready),
    .err_data            (err_data),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_lane            (cmd_lane),
    .cmd_tone            (cmd_tone),
    .cmd_k               (cmd_k),
    .cmd_wdata           (cmd_wdata),
    .cmd_done            (cmd_done),
    .cmd_rdata           (cmd_rdata),
    .cnt_updates         (cnt_updates),
    .cnt_drops           (cnt_drops),
    .read_request        (read_request),
    .read_odd            (read_odd),
    .read_address        (read_address),
    .grant               (grant),
    .memory_read_started (memory_read_started),
    .hazard_tone         (hazard_tone),
    .forward_enable      (forward_enable),
    .zero_enable         (zero_enable),
    .next_word           (next_word),
    .load_word           (load_word),
    .apply               (apply),
    .replace             (replace),
    .replace_word        (replace_word),
    .replace_data        (replace_data),
    .error_re            (error_re),
    .error_im            (error_im),
    .error_valid         (error_valid),
    .pilot_re            (pilot_re),
    .pilot_im            (pilot_im),
    .step                (step),
    .read_results        (read_results),
    .write_word          (write_word),
    .write_address       (write_address),
    .write_even          (write_even),
    .write_odd           (write_odd),
    .write_zero          (write_zero),
    .stop                (stop)
  );

  // lanes
  logic         result_valid;
  logic [127:0] result_data;

  vpc_lane #(
    .LANE      (0),
    .COEF_BITS (COEF_BITS)
  ) u_lane0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .stop          (stop),
    .sym_start     (tone_valid),
    .sym_read      (slot_read),
    .sym_forward   (slot_forward),
    .sym_odd       (slot_odd),
    .sym_address   (slot_address),
    .sym_data      (tone_data),
    .grant         (grant),
    .grant_odd     (read_odd),
    .grant_address (read_address),
    .next_word     (next_word),
    .load_word     (load_word),
    .apply         (apply),
    .replace       (replace[0]),
    .replace_word  (replace_word),
    .replace_data  (replace_data),
    .error_re      (error_re[0]),
    .error_im      (error_im[0]),
    .error_valid   (error_valid[0]),
    .pilot_re      (pilot_re),
    .pilot_im      (pilot_im),
    .step          (step),
    .write_word    (write_word),
    .write_address (write_address),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_zero    (write_zero),
    .result_valid  (),
    .result_data   (result_data[32*0 +: 32]),
    .read_result   (read_results[32*0 +: 32])
  );

  vpc_lane #(
    .LANE      (1),
    .COEF_BITS (COEF_BITS)
  ) u_lane1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .stop          (stop),
    .sym_start     (tone_valid),
    .sym_read      (slot_read),
    .sym_forward   (slot_forward),
    .sym_odd       (slot_odd),
    .sym_address   (slot_address),
    .sym_data      (tone_data),
    .grant         (grant),
    .grant_odd     (read_odd),
    .grant_address (read_address),
    .next_word     (next_word),
    .load_word     (load_word),
    .apply         (apply),
    .replace       (replace[1]),
    .replace_word  (replace_word),
    .replace_data  (replace_data),
    .error_re      (error_re[1]),
    .error_im      (error_im[1]),
    .error_valid   (error_valid[1]),
    .pilot_re      (pilot_re),
    .pilot_im      (pilot_im),
    .step          (step),
    .write_word    (write_word),
    .write_address (write_address),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_zero    (write_zero),
    .result_valid  (),
    .result_data   (result_data[32*1 +: 32]),
    .read_result   (read_results[32*1 +: 32])
  );

  vpc_lane #(
    .LANE      (2),
    .COEF_BITS (COEF_BITS)
  ) u_lane2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .stop          (stop),
    .sym_start     (tone_valid),
    .sym_read      (slot_read),
    .sym_forward   (slot_forward),
    .sym_odd       (slot_odd),
    .sym_address   (slot_address),
    .sym_data      (tone_data),
    .grant         (grant),
    .grant_odd     (read_odd),
    .grant_address (read_address),
    .next_word     (next_word),
    .load_word     (load_word),
    .apply         (apply),
    .replace       (replace[2]),
    .replace_word  (replace_word),
    .replace_data  (replace_data),
    .error_re      (error_re[2]),
    .error_im      (error_im[2]),
    .error_valid   (error_valid[2]),
    .pilot_re      (pilot_re),
    .pilot_im      (pilot_im),
    .step          (step),
    .write_word    (write_word),
    .write_address (write_address),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_zero    (write_zero),
    .result_valid  (),
    .result_data   (result_data[32*2 +: 32]),
    .read_result   (read_results[32*2 +: 32])
  );

  vpc_lane #(
    .LANE      (3),
    .COEF_BITS (COEF_BITS)
  ) u_lane3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .stop          (stop),
    .sym_start     (tone_valid),
    .sym_read      (slot_read),
    .sym_forward   (slot_forward),
    .sym_odd       (slot_odd),
    .sym_address   (slot_address),
    .sym_data      (tone_data),
    .grant         (grant),
    .grant_odd     (read_odd),
    .grant_address (read_address),
    .next_word     (next_word),
    .load_word     (load_word),
    .apply         (apply),
    .replace       (replace[3]),
    .replace_word  (replace_word),
    .replace_data  (replace_data),
    .error_re      (error_re[3]),
    .error_im      (error_im[3]),
    .error_valid   (error_valid[3]),
    .pilot_re      (pilot_re),
    .pilot_im      (pilot_im),
    .step          (step),
    .write_word    (write_word),
    .write_address (write_address),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_zero    (write_zero),
    .result_valid  (result_valid),
    .result_data   (result_data[32*3 +: 32]),
    .read_result   (read_results[32*3 +: 32])
  );

  // output buffer, fed by the lane nearest the east edge
  vpc_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .tone_valid    (tone_valid),
    .tone          (tone),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_ready (sym_out_ready),
    .sym_out_tone  (sym_out_tone),
    .sym_out_data  (sym_out_data),
    .credit_return (credit_return),
    .cnt_tones     (cnt_tones)
  );

  // register slave and crossings
  logic        fab_precode_en;
  logic        fab_update_en;
  logic [7:0]  fab_step;
  logic [10:0] fab_tone_base;
  logic [8:0]  fab_tone_count;
  logic        config_write;
  logic        config_pending;
  logic        command_start;
  logic [1:0]  command_op;
  logic [1:0]  coef_lane;
  logic [8:0]  coef_tone;
  logic [1:0]  coef_k;
  logic [31:0] coef_data;
  logic        command_ready;
  logic        command_busy;
  logic        clear_busy;
  logic        command_fail;
  logic        read_done;
  logic [31:0] read_data;
  logic        core_in_reset;
  logic [31:0] tone_counter;
  logic [31:0] update_counter;
  logic [31:0] drop_counter;

  vpc_regs u_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n_sync),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .precode_en     (fab_precode_en),
    .update_en      (fab_update_en),
    .step           (fab_step),
    .tone_base      (fab_tone_base),
    .tone_count     (fab_tone_count),
    .config_write   (config_write),
    .config_pending (config_pending),
    .command_start  (command_start),
    .command_op     (command_op),
    .coef_lane      (coef_lane),
    .coef_tone      (coef_tone),
    .coef_k         (coef_k),
    .coef_data      (coef_data),
    .command_ready  (command_ready),
    .command_busy   (command_busy),
    .clear_busy     (clear_busy),
    .command_fail   (command_fail),
    .read_done      (read_done),
    .read_data      (read_data),
    .core_in_reset  (core_in_reset),
    .tone_counter   (tone_counter),
    .update_counter (update_counter),
    .drop_counter   (drop_counter)
  );

  vpc_cdc u_cdc (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n_sync),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .precode_en     (fab_precode_en),
    .update_en      (fab_update_en),
    .step           (fab_step),
    .tone_base      (fab_tone_base),
    .tone_count     (fab_tone_count),
    .config_write   (config_write),
    .config_pending (config_pending),
    .command_start  (command_start),
    .command_op     (command_op),
    .coef_lane      (coef_lane),
    .coef_tone      (coef_tone),
    .coef_k         (coef_k),
    .coef_data      (coef_data),
    .command_ready  (command_ready),
    .command_busy   (command_busy),
    .clear_busy     (clear_busy),
    .command_fail   (command_fail),
    .read_done      (read_done),
    .read_data      (read_data),
    .core_in_reset  (core_in_reset),
    .tone_counter   (tone_counter),
    .update_counter (update_counter),
    .drop_counter   (drop_counter),
    .cfg_valid      (cfg_valid),
    .cfg_precode_en (cfg_precode_en),
    .cfg_update_en  (cfg_update_en),
    .cfg_step       (cfg_step),
    .cfg_tone_base  (cfg_tone_base),
    .cfg_tone_count (cfg_tone_count),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_lane       (cmd_lane),
    .cmd_tone       (cmd_tone),
    .cmd_k          (cmd_k),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .cnt_tones      (cnt_tones),
    .cnt_updates    (cnt_updates),
    .cnt_drops      (cnt_drops)
  );

endmodule
