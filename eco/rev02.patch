Revision 0x02 of vpc_slice: RTL, model and vector changes against release 1.2 (commit 71678ab).

A beat is applied only when update_en is 1, its tone is in range and at least one bit of its
err_valid_line field (err_data[30:27]) is 1; every other beat is dropped and counted in DROP_COUNTER.
ID reads 0x56504302. An indirect read's result is written to COEF_DATA on the edge at which cmd_busy
clears. The registers whose outputs reach the memories' write sequencer and read ports (the engine's
control registers, the lanes' slot registers, the ingress's tone_valid and sequence_read, and the
configuration copies), the lanes' engine fetch flags (slot_engine, fetch_engine_even, fetch_engine_odd),
which drive the enable and D input of the capture register whose value a write burst writes, and the
core side of the command and configuration handshakes, from which the engine takes its requests, are
cleared from the synchronized core reset (stop) at a clock edge and not by the asynchronous reset.
Assertions in vpc_update, vpc_lane and vpc_cdc check that no term of the D and enable inputs of the
memory-port registers, of the capture register, addend registers and forward buffers whose values a
burst writes, of the registers that take a request and arm a burst, and of the handshake registers
changes between a fall of the reset and the next clock edge. The hunk of
tests/cases/regs.hex is the output of model/gen_cases.py run on the patched model; no other vector file
changes.

make eco1-src applies this patch, and eco/rev02_bench.patch after it, to a copy of rtl/, model/,
tests/ and tb/ in build/eco1/src. The committed sources stay release 1.2's.

diff -ru a/model/vpc_model.py b/model/vpc_model.py
--- a/model/vpc_model.py
+++ b/model/vpc_model.py
@@ -9,7 +9,7 @@
 LINES = 4
 MAX_TONES = 336
 MEMORY_WORDS = 512
-ID_VALUE = 0x56504301
+ID_VALUE = 0x56504302
 
 REG_ID = 0x000
 REG_CTRL = 0x004
@@ -246,7 +246,8 @@
         beat = self.waiting_beat
         self.waiting_beat = None
         local = self.local(beat & 0x7FF)
-        if not self.update_en or local is None:
+        # revision 0x02: a beat whose err_valid_line field (bits 30:27) is 0000 is dropped
+        if not self.update_en or local is None or (beat >> 27) & 0xF == 0:
             self.drop_counter = (self.drop_counter + 1) & 0xFFFFFFFF
             return False
         self.update_counter = (self.update_counter + 1) & 0xFFFFFFFF
diff -ru a/rtl/vpc_cdc.sv b/rtl/vpc_cdc.sv
--- a/rtl/vpc_cdc.sv
+++ b/rtl/vpc_cdc.sv
@@ -3,6 +3,7 @@
   input  logic        fab_rst_n,
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        core_stop,
   input  logic        scan_en,
 
   input  logic        precode_en,
@@ -188,17 +189,19 @@
   end
 
   // configuration, core side
+  // the core side of both handshakes decides what the update engine takes, so the core reset clears it through
+  // stop at a clock edge, and its asynchronous edge reaches neither the registers nor their inputs
   vpc_sync u_cfg_req_sync (
     .clk      (core_clk),
-    .rst_n    (core_rst_n),
+    .rst_n    (1'b1),
     .async_in (cfg_req),
     .sync_out (cfg_req_core)
   );
 
   assign cfg_land = cfg_req_core & !cfg_ack & fab_alive;
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk) begin
+    if (core_stop) begin
       cfg_ack <= 1'b0;
       cfg_valid <= 1'b0;
     end else if (!fab_alive) begin
@@ -214,13 +217,15 @@
 
   vpc_clock_gate u_cfg_copy_gate (
     .clk         (core_clk),
-    .enable      (cfg_land),
+    .enable      (cfg_land | core_stop),
     .test_enable (scan_en),
     .gated_clk   (cfg_copy_clk)
   );
 
-  always_ff @(posedge cfg_copy_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  // the copies reach the lanes' read ports, so the core reset clears them through stop at a clock edge and
+  // its asynchronous edge does not reach them
+  always_ff @(posedge cfg_copy_clk) begin
+    if (core_stop) begin
       {cfg_precode_en, cfg_update_en, cfg_step, cfg_tone_base, cfg_tone_count} <= '0;
     end else begin
       {cfg_precode_en, cfg_update_en, cfg_step, cfg_tone_base, cfg_tone_count} <= cfg_hold;
@@ -237,7 +242,17 @@
 
   assign command_ready = !command_busy & !cmd_loaded & !cmd_req & !cmd_ack_fab & core_alive;
   assign command_fail = (cmd_loaded | (cmd_req & !cmd_ack_fab)) & !core_alive;
-  assign read_done = cmd_req & cmd_ack_fab & (cmd_hold[46:45] == 2'd1);
+  // An indirect read's result goes to COEF_DATA on the edge at which command_busy clears, not when the
+  // acknowledge arrives, so a COEF_DATA write made while STATUS shows the read busy is overwritten by it. A read
+  // whose acknowledge has arrived delivers its result also when a core reset clears command_busy; one that
+  // ends with command_fail has no acknowledge and delivers nothing.
+  logic read_acked;
+  logic read_acked_next;
+  logic busy_clearing;
+
+  assign read_acked_next = read_acked | (cmd_req & cmd_ack_fab & (cmd_hold[46:45] == 2'd1));
+  assign busy_clearing = command_busy & !command_start & (!core_alive | (!cmd_loaded & !cmd_req & !cmd_ack_fab));
+  assign read_done = read_acked_next & busy_clearing;
 
   always_ff @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
@@ -245,8 +260,10 @@
       cmd_req <= 1'b0;
       command_busy <= 1'b0;
       clear_busy <= 1'b0;
+      read_acked <= 1'b0;
     end else begin
       cmd_loaded <= command_start;
+      read_acked <= read_acked_next & !busy_clearing;
 
       if (!core_alive) begin
         cmd_req <= 1'b0;
@@ -280,7 +297,7 @@
   // commands, core side
   vpc_sync u_cmd_req_sync (
     .clk      (core_clk),
-    .rst_n    (core_rst_n),
+    .rst_n    (1'b1),
     .async_in (cmd_req),
     .sync_out (cmd_req_core)
   );
@@ -290,8 +307,8 @@
   // A command whose fabric side was reset still runs to its end, but it is
   // not acknowledged, so a request raised after that reset is never completed
   // by the old command.
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk) begin
+    if (core_stop) begin
       cmd_valid <= 1'b0;
       cmd_live <= 1'b0;
       cmd_ending <= 1'b0;
@@ -325,19 +342,36 @@
 
   vpc_clock_gate u_cmd_copy_gate (
     .clk         (core_clk),
-    .enable      (cmd_accept),
+    .enable      (cmd_accept | core_stop),
     .test_enable (scan_en),
     .gated_clk   (cmd_copy_clk)
   );
 
-  always_ff @(posedge cmd_copy_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge cmd_copy_clk) begin
+    if (core_stop) begin
       {cmd_op, cmd_lane, cmd_tone, cmd_k, cmd_wdata} <= '0;
     end else begin
       {cmd_op, cmd_lane, cmd_tone, cmd_k, cmd_wdata} <= cmd_hold;
     end
   end
 
+  // simulation check, removed with the assertion by synthesis: between a fall of the asynchronous reset and the
+  // next clock edge, no term of the D and enable inputs of the core side's handshake registers changes.
+  // core_rst_n_at_edge is core_rst_n as the last clock edge found it
+  logic core_rst_n_at_edge;
+  logic [11:0] core_handshake_terms;
+
+  assign core_handshake_terms = {cmd_accept, cmd_req_core, cmd_done, cmd_valid, cmd_live, cmd_ending, cmd_ack, fab_alive,
+                                 core_stop, cfg_land, cfg_req_core, cfg_ack};
+
+  always_ff @(posedge core_clk) begin
+    core_rst_n_at_edge <= core_rst_n;
+  end
+
+  always @(core_handshake_terms) begin
+    assert (core_rst_n | ~core_rst_n_at_edge);
+  end
+
   // read data back to the fabric
   assign read_load = cmd_done & cmd_valid & cmd_live & (cmd_op == 2'd1);
 
diff -ru a/rtl/vpc_ingress.sv b/rtl/vpc_ingress.sv
--- a/rtl/vpc_ingress.sv
+++ b/rtl/vpc_ingress.sv
@@ -1,6 +1,7 @@
 module vpc_ingress (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         stop,
   input  logic         scan_en,
 
   input  logic         cfg_valid,
@@ -68,8 +69,10 @@
   // slot sequencer: words 1 and 2 of a tone that reads the memories
   logic [1:0] sequence_read;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // tone_valid and sequence_read reach the lanes' read ports, so stop clears them at a clock edge and the
+  // asynchronous reset does not reach them
+  always_ff @(posedge clk) begin
+    if (stop) begin
       tone_valid <= 1'b0;
       sequence_read <= 2'b00;
     end else begin
diff -ru a/rtl/vpc_lane.sv b/rtl/vpc_lane.sv
--- a/rtl/vpc_lane.sv
+++ b/rtl/vpc_lane.sv
@@ -63,8 +63,10 @@
 
   assign continue_read = slot_symbol & slot_read & ~slot_step[2];
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // the slot registers feed the read port, so stop clears them at a clock edge and the asynchronous reset
+  // does not reach them
+  always_ff @(posedge clk) begin
+    if (stop) begin
       slot_symbol <= 1'b0;
       slot_step <= 3'b000;
       slot_read <= 1'b0;
@@ -107,26 +109,57 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_engine <= 1'b0;
       fetch_symbol <= 1'b0;
       fetch_step <= 3'b000;
       fetch_forward <= 1'b0;
       fetch_symbol_even <= 1'b0;
       fetch_symbol_odd <= 1'b0;
-      fetch_engine_even <= 1'b0;
-      fetch_engine_odd <= 1'b0;
     end else begin
-      slot_engine <= grant;
       fetch_symbol <= slot_symbol;
       fetch_step <= slot_step & {3{slot_symbol}};
       fetch_forward <= slot_symbol & slot_forward;
       fetch_symbol_even <= read_even & ~slot_engine;
       fetch_symbol_odd <= read_odd & ~slot_engine;
+    end
+  end
+
+  // fetch_engine_even and fetch_engine_odd are the enable and D terms of u_lms's capture register, whose value a
+  // write burst writes back, so stop clears them and slot_engine at a clock edge and the asynchronous reset does
+  // not reach them
+  always_ff @(posedge clk) begin
+    if (stop) begin
+      slot_engine <= 1'b0;
+      fetch_engine_even <= 1'b0;
+      fetch_engine_odd <= 1'b0;
+    end else begin
+      slot_engine <= grant;
       fetch_engine_even <= read_even & slot_engine;
       fetch_engine_odd <= read_odd & slot_engine;
     end
   end
 
+  // simulation check, removed with the assertion by synthesis: between a fall of the asynchronous reset and the
+  // next clock edge, no term of the D and enable inputs of the read port's and the write port's registers
+  // changes, nor of the registers whose value a write burst started before stop writes: the fetch flags and
+  // u_lms's capture register and clock gate (capture_even, capture_odd), its addend registers and forward
+  // buffers. rst_n_at_edge is rst_n as the last clock edge found it, so the two differ exactly in that interval
+  logic rst_n_at_edge;
+  logic [40:0] memory_port_terms;
+  logic [66:0] write_data_terms;
+
+  assign memory_port_terms = {sym_start, sym_read, sym_odd, sym_address, continue_read, slot_odd, grant, grant_odd, grant_address, stop,
+                              write_word, write_address, write_even, write_odd, write_zero};
+  assign write_data_terms = {read_even, read_odd, slot_engine, fetch_engine_even, fetch_engine_odd, next_word, load_word, apply,
+                             replace, replace_word, replace_data, error_re, error_im, error_valid, pilot_re, pilot_im, step};
+
+  always_ff @(posedge clk) begin
+    rst_n_at_edge <= rst_n;
+  end
+
+  always @(memory_port_terms or write_data_terms) begin
+    assert (rst_n | ~rst_n_at_edge);
+  end
+
   // coefficient memories
   logic [31:0] ram_even_data;
   logic [31:0] ram_odd_data;
diff -ru a/rtl/vpc_regs.sv b/rtl/vpc_regs.sv
--- a/rtl/vpc_regs.sv
+++ b/rtl/vpc_regs.sv
@@ -277,7 +277,7 @@
 
   // revision, from tie cells that a metal change can rewire
   vpc_revision #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .revision (revision)
   );
diff -ru a/rtl/vpc_slice.sv b/rtl/vpc_slice.sv
--- a/rtl/vpc_slice.sv
+++ b/rtl/vpc_slice.sv
@@ -44,6 +44,7 @@
 
   // resets
   logic core_rst_n_sync;
+  logic stop;
   logic fab_rst_n_sync;
 
   vpc_reset_sync u_core_reset_sync (
@@ -98,6 +99,7 @@
   vpc_ingress u_ingress (
     .clk                 (core_clk),
     .rst_n               (core_rst_n_sync),
+    .stop                (stop),
     .scan_en             (scan_en),
     .cfg_valid           (cfg_valid),
     .cfg_precode_en      (cfg_precode_en),
@@ -144,7 +146,6 @@
   logic         write_even;
   logic         write_odd;
   logic         write_zero;
-  logic         stop;
 
   vpc_update u_update (
     .clk                 (core_clk),
@@ -445,6 +446,7 @@
     .fab_rst_n      (fab_rst_n_sync),
     .core_clk       (core_clk),
     .core_rst_n     (core_rst_n_sync),
+    .core_stop      (stop),
     .scan_en        (scan_en),
     .precode_en     (fab_precode_en),
     .update_en      (fab_update_en),
diff -ru a/rtl/vpc_update.sv b/rtl/vpc_update.sv
--- a/rtl/vpc_update.sv
+++ b/rtl/vpc_update.sv
@@ -55,7 +55,11 @@
   output logic         stop
 );
 
-  // core reset seen synchronously by the memory ports
+  // core reset seen synchronously by the memory ports and by the engine: every register below whose output
+  // reaches the write sequencer, the lanes' read ports or the request registers is cleared from stop at a
+  // clock edge, never by the asynchronous reset, and so are the command and configuration registers it takes
+  // requests from. Only err_ready and the counters, which the Resets table ties to the reset's fall, take the
+  // asynchronous reset. A beat loaded as err_ready falls starts at most a read, which stop ends before any write
   vpc_sync #(
     .WIDTH (1)
   ) u_stop_sync (
@@ -77,15 +81,21 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      err_full <= 1'b0;
       err_ready <= 1'b0;
     end else begin
-      err_full <= err_full_next;
       err_ready <= cfg_valid & ~err_full_next;
     end
   end
 
   always_ff @(posedge clk) begin
+    if (stop) begin
+      err_full <= 1'b0;
+    end else begin
+      err_full <= err_full_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (err_ready) begin
       beat <= err_data[30:0];
     end
@@ -96,7 +106,9 @@
   logic        beat_applied;
 
   assign beat_offset = {1'b0, beat[10:0]} - {1'b0, cfg_tone_base};
-  assign beat_applied = cfg_update_en & ~beat_offset[11] & (beat_offset[10:9] == 2'b00) & (beat_offset[8:0] < cfg_tone_count);
+  // revision 0x02: a beat is applied only if at least one line reported an error (err_valid_line, beat[30:27])
+  assign beat_applied = cfg_update_en & ~beat_offset[11] & (beat_offset[10:9] == 2'b00) & (beat_offset[8:0] < cfg_tone_count)
+                        & (beat[30:27] != 4'b0000);
 
   // request order: a command waiting before the beat arrived goes first
   logic busy;
@@ -121,8 +133,8 @@
   assign cmd_read = (cmd_op != 2'd2) & (cmd_op != 2'd3);
   assign cmd_clear = cmd_op == 2'd3;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (stop) begin
       cmd_seen <= 1'b0;
       cmd_older <= 1'b0;
     end else begin
@@ -139,8 +151,8 @@
   logic op_write;
   logic op_clear;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (stop) begin
       op_lms <= 1'b0;
       op_read <= 1'b0;
       op_write <= 1'b0;
@@ -188,8 +200,8 @@
 
   assign read_last = op_read | read_word[1];
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (stop) begin
       reading <= 1'b0;
       read_word <= 2'd0;
     end else if (start) begin
@@ -211,8 +223,8 @@
   logic [2:0][1:0] capture_word;
   logic            final_capture;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (stop) begin
       capture_valid <= 3'b000;
       capture_last <= 3'b000;
       capture_word <= '0;
@@ -242,8 +254,8 @@
   assign read_complete = final_capture & op_read;
   assign start_write = armed & ~written & ~hold & ~stop;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (stop) begin
       armed <= 1'b0;
       written <= 1'b0;
       hold <= 1'b0;
@@ -311,6 +323,34 @@
   assign write_odd = burst_odd;
   assign write_zero = burst_zero;
 
+  // simulation check, removed with the assertion by synthesis: between a fall of the asynchronous reset and the
+  // next clock edge, no term of the D and enable inputs of the write sequencer's registers changes. rst_n_at_edge is rst_n as the
+  // last clock edge found it, so the two differ exactly in that interval
+  logic rst_n_at_edge;
+  logic [17:0] sequencer_terms;
+
+  assign sequencer_terms = {start_write, clear_continue, stop, op_clear, tone_base_word, request_tone[0], burst, last_address};
+
+  always_ff @(posedge clk) begin
+    rst_n_at_edge <= rst_n;
+  end
+
+  always @(sequencer_terms) begin
+    assert (rst_n | ~rst_n_at_edge);
+  end
+
+  // the same check on the terms from which the engine takes a request and arms or holds a burst, because a
+  // clear arms the sequencer on the edge at which it is taken, before stop can block it
+  logic [85:0] engine_terms;
+
+  assign engine_terms = {cmd_valid, cmd_op, cmd_lane, cmd_tone, cmd_k, cmd_wdata, cfg_valid, cfg_update_en, cfg_step,
+                         cfg_tone_base, cfg_tone_count, start, take_beat, take_cmd, final_capture, read_complete,
+                         burst_end, grant, memory_read_started};
+
+  always @(engine_terms) begin
+    assert (rst_n | ~rst_n_at_edge);
+  end
+
   // lane controls
   assign apply = op_lms;
   assign replace[0] = op_write & (request_lane == 2'd0);
diff -ru a/tests/cases/regs.hex b/tests/cases/regs.hex
--- a/tests/cases/regs.hex
+++ b/tests/cases/regs.hex
@@ -2,7 +2,7 @@
 // record: haddr | hwrite << 12 | hsize << 16, hwdata, hresp,
 // hrdata, hrdata mask (0 for writes and ERROR)
 00000091
-00020000 00000000 00000000 56504301 ffffffff
+00020000 00000000 00000000 56504302 ffffffff
 00020004 00000000 00000000 00000000 ffffffff
 00020008 00000000 00000000 00000000 ffffffff
 0002000c 00000000 00000000 00000000 ffffffff
@@ -15,7 +15,7 @@
 00020028 00000000 00000000 00000000 ffffffff
 0002002c 00000000 00000000 00000000 ffffffff
 00021000 12345678 00000001 00000000 00000000
-00020000 00000000 00000000 56504301 ffffffff
+00020000 00000000 00000000 56504302 ffffffff
 00021004 fffffffb 00000000 00000000 00000000
 00020004 00000000 00000000 00000003 ffffffff
 00021004 00000000 00000000 00000000 00000000
@@ -135,7 +135,7 @@
 0002100c 00000000 00000000 00000000 00000000
 00021024 00000000 00000000 00000000 00000000
 00021028 00000000 00000000 00000000 00000000
-00020000 00000000 00000000 56504301 ffffffff
+00020000 00000000 00000000 56504302 ffffffff
 00020004 00000000 00000000 00000000 ffffffff
 00020008 00000000 00000000 00000000 ffffffff
 0002000c 00000000 00000000 00000000 ffffffff
