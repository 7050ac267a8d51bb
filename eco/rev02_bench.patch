Revision 0x02 of vpc_slice: bench changes against release 1.2's tb/ (commit 71678ab).

The scoreboard applies a beat only when update_en is 1, its tone is in range and err_valid_line is not
0000, and ID_VALUE is 0x56504302. The vectors are read from build/eco1/src/tests/cases, where
eco/rev02.patch leaves the revision's regs.hex. The workload mixes beats with no valid line into its
err stream, and the waiting_beat run adds directed cases: a beat with no valid line is dropped and
leaves the coefficients and the engine free, a beat with one valid line is applied, an applied beat
behind a dropped one is taken on the next edge and starts on the one after, and an indirect read
behind a dropped beat starts as early as behind an out-of-range beat. The indirect run adds a case that
writes COEF_DATA in each fab_clk cycle after an indirect read command, each write followed at once by a
STATUS read, and requires the read's result to overwrite exactly the writes after which STATUS showed
cmd_busy = 1, while the scoreboard keeps a written value after a read only when no such STATUS read
followed the write.

The reset_sweep run begins with a clear taken under a core reset. With TONE_COUNT = 336 and STEP = 200,
local tones 0, 1, 145 and 294 are loaded, and each of 16 rounds writes one word of tone 145, reads word
2 of tone 294 and writes CTRL = 7. The core reset then falls at one of 16 quarter-cycle offsets, from
two core_clk cycles before the edge at which the engine takes the clear to 1.75 cycles after it, with
the falls inside the take cycle first. That edge is timed from the write's data phase, because cmd_req
rises one fab_clk cycle after it and the engine takes the clear on the fourth core_clk edge after
cmd_req. After each reset the clear must end with STATUS.cmd_error, all twelve words of the four tones
are read back, tones 0 and 1 must be either all zero or unchanged and tones 145 and 294 unchanged, and
the scoreboard settles the other tones from precoded tones. The run fails if the rounds do not show both
outcomes.

The run continues with a core reset across the read-modify-write of an indirect write and of an err
beat. Lane 0's words of local tone 323 are loaded with 01fe0000, 0000fe02 and 01fe0000 and the other
nine words with distinct values, and the write of COEF_ADDR = 02030143 (lane 3, word 2) with COEF_DATA =
555f0793 is repeated 28 times, with the fall at each quarter of a core_clk cycle from the edge that opens
the first read's grant cycle to the end of the cycle in which the write burst starts. The write is taken
on the same edge as a clear, so its fall is timed in the same way, and with no tone traffic its three
reads are granted in the three cycles after that edge. A beat of local tone 130 with every valid line
set is swept in the same way from the edge after its transfer. The four falls in the cycle before the
last word's capture edge come first. After each reset the configuration is written again, the indirect
write must end with STATUS.cmd_error, and the tone's twelve words are read back and must all hold either
their old values or the command's or the beat's result. Every local tone is then precoded and checked
against the scoreboard. Each sweep must show both outcomes, and a fall later in the window never keeps
a tone that an earlier fall let the burst write.

--- a/tb/vpc_slice_tb.sv
+++ b/tb/vpc_slice_tb.sv
@@ -173,6 +173,11 @@
   logic [7:0]  waiting_judged_step;
   int          beats_lost_at_reset;
 
+  // err handshake record for the order cases: err_ready seen before each edge, and the transfer edges
+  bit          err_trace;
+  bit          trace_ready[longint];
+  longint      trace_fires[$];
+
   // mutating command window, for the order of err beats against commands
   longint mut_cmd_edge = -1000;
   int     mut_cmd_slot;
@@ -275,6 +280,7 @@
   bit          coef_data_read_involved;
   bit          coef_data_read_completed;
   bit          coef_data_any;
+  longint      coef_data_write_edge = -10;
   int          cfg_pending_state;
   longint      cfg_write_end_edge = -10;
   int          cmd_error_state;
@@ -295,6 +301,7 @@
   bit       cmd_active_valid;
   command_t read_cmd;
   longint   cmd_write_end_edge = -10;
+  longint   cmd_busy_seen_edge = -10;
 
   // ahb master
   typedef struct packed {
@@ -509,6 +516,7 @@
     cmd_active.end_edge = edge_no;
     cmd_active_valid = 1;
     cmd_write_end_edge = edge_no;
+    cmd_busy_seen_edge = edge_no;
     if (kind == KIND_WRITE && (coef_data_read_involved || coef_data_any))
       fail("bench: indirect write issued while COEF_DATA is not known");
     if (kind == KIND_READ) begin
@@ -542,10 +550,12 @@
         fail("command pending at a core reset completed without STATUS.cmd_error");
       cmd_error_state = cmd_error_on_completion == 1 ? 1 : int'(status[STATUS_CMD_ERROR]);
     end
+    // a COEF_DATA write is overwritten by the read's result only when a STATUS read after it showed the read
+    // busy, because a later write may have ended on or after the edge at which cmd_busy cleared
     if (cmd_active.kind == KIND_READ) begin
       read_cmd = cmd_active;
       coef_data_read_completed = 1;
-      if (!cmd_active.aborted)
+      if (!cmd_active.aborted && coef_data_write_edge <= cmd_busy_seen_edge)
         coef_data_old_allowed = 0;
     end
     cmd_active_valid = 0;
@@ -738,7 +748,7 @@
 
   // err beats
   function automatic int beat_slot(logic [31:0] beat, config_t cfg);
-    return cfg.update_en ? tone_local(beat[10:0], cfg.base, cfg.count) : -1;
+    return cfg.update_en && beat[30:27] != 4'b0000 ? tone_local(beat[10:0], cfg.base, cfg.count) : -1;
   endfunction
 
   function automatic void accept_err(logic [31:0] beat, longint edge_no);
@@ -772,7 +782,7 @@
     for (int cv = lo; cv <= hi; cv++) begin
       config_t cfg = cfg_list[cv];
       int position = tone_local(beat[10:0], cfg.base, cfg.count);
-      if (cfg.update_en && position >= 0) begin
+      if (cfg.update_en && position >= 0 && beat[30:27] != 4'b0000) begin
         if (any_apply && (cfg.step != step || position != slot))
           conflict = 1;
         any_apply = 1;
@@ -1006,6 +1016,11 @@
         first_ready_beats += fire_err;
         await_beat_ready = 0;
       end
+      if (err_trace) begin
+        trace_ready[edge_no] = err_ready;
+        if (fire_err)
+          trace_fires.push_back(edge_no);
+      end
       if (err_ready) begin
         if (beat_waiting)
           start_err();
@@ -1200,6 +1215,7 @@
       REG_COEF_DATA: begin
         coef_data_value = data;
         coef_data_old_allowed = 1;
+        coef_data_write_edge = edge_no;
       end
       REG_COEF_CMD:
         issue_command(data[1:0] == 2'd1 ? KIND_READ : KIND_WRITE, edge_no);
@@ -1331,6 +1347,8 @@
     if (cmd_error_state != UNKNOWN && value[STATUS_CMD_ERROR] != cmd_error_state[0]
         && !(cmd_active_valid && cmd_active.aborted))
       fail($sformatf("STATUS.cmd_error reads %b, expected %0d", value[STATUS_CMD_ERROR], cmd_error_state));
+    if (value[STATUS_CMD_BUSY])
+      cmd_busy_seen_edge = phase.addr_edge;
     if (cmd_active_valid && !value[STATUS_CMD_BUSY] && busy_expect != 1)
       command_completed(value);
     else if (cmd_error_state == UNKNOWN && !(cmd_active_valid && cmd_active.aborted))
@@ -1929,10 +1947,11 @@
     static task automatic load_cases(string name, int width, output int count);
       for (int index = 0; index < 8192; index++)
         case_words[index] = 'x;
-      $readmemh({"tests/cases/", name}, case_words);
+      // revision 0x02's vectors are in the patched copy; the committed tests/cases stay release 1.2's
+      $readmemh({"build/eco1/src/tests/cases/", name}, case_words);
       count = int'(case_words[0]);
       if (^case_words[0] === 1'bx || count <= 0 || 1 + count * width > 8192 || ^case_words[count * width] === 1'bx)
-        give_up($sformatf("tests/cases/%s is missing or short", name));
+        give_up($sformatf("build/eco1/src/tests/cases/%s is missing or short", name));
     endtask
 
     static function automatic logic [31:0] case_word(int record, int width, int offset);
@@ -2094,6 +2113,7 @@
 
     // runs
     static task automatic test_workload();
+      int no_line_beats = 0;
       logic [7:0] step = 8'(random_range(64, 255));
       logic [10:0] base = 11'(random_range(0, 2047 - MAX_TONES));
       start_slice(1, step, base);
@@ -2104,16 +2124,22 @@
         longint start = core_cycle;
         for (int slot = 0; slot < MAX_TONES; slot++)
           push_symbol(tone_of(slot), random_symbol(), 0, period + 1);
-        for (int index = 0; index < 44; index++) begin
-          logic [10:0] tone = index < 40 ? tone_of(random_range(0, MAX_TONES - 1))
+        for (int index = 0; index < 52; index++) begin
+          logic [10:0] tone = index < 48 ? tone_of(random_range(0, MAX_TONES - 1))
                                          : 11'(int'(base) + MAX_TONES + random_range(0, 50));
-          push_err(random_beat(tone), 0);
+          logic [31:0] beat = random_beat(tone);
+          if (index % 6 == 5) begin
+            beat[30:27] = 4'b0000;
+            no_line_beats++;
+          end
+          push_err(beat, 0);
         end
         while (core_cycle < start + 1562)
           @(posedge core_clk);
       end
       stop_background();
       final_checks();
+      $display("workload: %0d of %0d err beats had no valid line", no_line_beats, err_accepted_total);
     endtask
 
     static task automatic test_hazard();
@@ -2417,6 +2443,41 @@
       if (sweep_old_tones == 0 || sweep_zero_tones < 100)
         fail($sformatf("bench: the clear sweep met %0d tones before it and %0d after its start", sweep_old_tones,
                        sweep_zero_tones));
+
+      // COEF_DATA written in each cycle of an indirect read
+      indirect_write(2, 7, 1, 32'hAAAA_5555);
+      begin
+        int busy_writes = 0;
+        int late_writes = 0;
+        for (int delay = 1; delay < 64 && late_writes < 4; delay++) begin
+          logic [31:0] written = 32'h1234_0000 | 32'(delay);
+          int ids[4];
+          ids[0] = ahb_push(REG_COEF_ADDR, 1, coef_address(2, 7, 1));
+          ids[1] = ahb_push(REG_COEF_CMD, 1, 32'd1);
+          ids[2] = ahb_push(REG_COEF_DATA, 1, written, delay);
+          ids[3] = ahb_push(REG_STATUS, 0, 0);
+          foreach (ids[index])
+            ahb_wait(ids[index], resp, status);
+          wait_command_done();
+          reg_read(REG_COEF_DATA, value, resp);
+          if (status[STATUS_CMD_BUSY]) begin
+            busy_writes++;
+            if (value != 32'hAAAA_5555)
+              fail($sformatf("COEF_DATA written %0d cycles after an indirect read command, STATUS.cmd_busy 1 right after: reads %h once cmd_busy is 0, expected the read's aaaa5555",
+                             delay, value));
+          end else begin
+            late_writes++;
+            if (value != written)
+              fail($sformatf("COEF_DATA written %0d cycles after an indirect read command, STATUS.cmd_busy 0 right after: reads %h, expected the written %h",
+                             delay, value, written));
+          end
+        end
+        $display("COEF_DATA writes during an indirect read: %0d with cmd_busy 1, %0d after it cleared", busy_writes,
+                 late_writes);
+        if (busy_writes == 0 || late_writes == 0)
+          fail($sformatf("bench: COEF_DATA writes during an indirect read: %0d with cmd_busy 1, %0d after it cleared",
+                         busy_writes, late_writes));
+      end
       final_checks();
     endtask
 
@@ -2698,6 +2759,9 @@
       logic [10:0] base = 11'(random_range(0, 2047 - MAX_TONES));
       int slot = random_range(0, MAX_TONES - 1);
       start_slice(1, step, base);
+      clear_take_sweep();
+      read_modify_write_sweep();
+      set_config(1, 1, step, base, 9'(MAX_TONES));
       load_slot(slot, random_set());
       declare_quiet();
       for (int kind = 0; kind < 4; kind++) begin
@@ -2747,6 +2811,219 @@
       final_checks();
     endtask
 
+    // core reset around the edge at which the engine takes a clear
+    static task automatic clear_take_sweep();
+      int tones[4] = '{0, 1, 145, 294};
+      // fall offsets in quarter cycles from the take edge. The falls inside the take cycle come first, so that
+      // an assertion that stops the run does so on one of them
+      int quarters[16] = '{-4, -3, -2, -1, -8, -7, -6, -5, 0, 1, 2, 3, 4, 5, 6, 7};
+      coef_set_t loaded[4];
+      coef_set_t seen[4];
+      string outcome = "................";
+      int started = 0;
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [1:0] resp;
+
+      set_config(1, 1, 8'd200, regs_cfg.base, 9'(MAX_TONES));
+      foreach (tones[index]) begin
+        loaded[index] = random_set();
+        load_slot(tones[index], loaded[index]);
+      end
+      declare_quiet();
+
+      foreach (quarters[round]) begin
+        int lane = random_range(0, 3);
+        int k = random_range(0, 2);
+        logic [31:0] word = random32();
+        real cycle;
+        real take_edge;
+        int zero_words = 0;
+        int kept_words = 0;
+
+        // leave tone 145 in the lanes' buffers and tone 294 in the request registers
+        indirect_write(lane, 145, k, word);
+        loaded[2][32 * (lane * 3 + k) +: 32] = word;
+        indirect_read(random_range(0, 3), 294, 2, value);
+
+        // cmd_req rises one fab_clk cycle after the data phase ends, and the engine takes the clear on the
+        // fourth core_clk edge after that
+        reg_write(REG_CTRL, {29'd0, 1'b1, regs_cfg.update_en, regs_cfg.precode_en}, resp);
+        if (resp != RESP_OKAY)
+          give_up("clear was refused");
+        while ($realtime * 1000.0 < real'(cmd_active.end_ps) + 1500.0)
+          @(posedge fab_clk);
+        @(posedge core_clk);
+        cycle = $realtime;
+        @(posedge core_clk);
+        cycle = $realtime - cycle;
+        take_edge = $realtime + 2.0 * cycle;
+        #(take_edge + real'(quarters[round]) * cycle / 4.0 - $realtime);
+        core_reset_pulse(RESET_NS);
+
+        // the clear ends with cmd_error
+        wait_core_running();
+        wait_config_landed();
+        wait_command_done(200);
+        reg_read(REG_STATUS, status, resp);
+        if (!status[STATUS_CMD_ERROR])
+          fail($sformatf("clear with a core reset %0d quarter cycles from its take edge left STATUS.cmd_error at 0",
+                         quarters[round]));
+        clear_cmd_error();
+
+        // read back
+        foreach (tones[index])
+          read_slot(tones[index], seen[index]);
+        for (int word_index = 0; word_index < 24; word_index++) begin
+          logic [31:0] got = seen[word_index / 12][32 * (word_index % 12) +: 32];
+          zero_words += got == '0;
+          kept_words += got == loaded[word_index / 12][32 * (word_index % 12) +: 32];
+        end
+        if (zero_words == 24) begin
+          started++;
+          outcome.putc(quarters[round] + 8, "c");
+        end else if (kept_words == 24) begin
+          outcome.putc(quarters[round] + 8, "k");
+        end else begin
+          fail($sformatf("clear with a core reset %0d quarter cycles from its take edge: local tones 0 and 1 are neither cleared nor kept (%0d of 24 words zero, %0d unchanged)",
+                         quarters[round], zero_words, kept_words));
+        end
+        for (int index = 2; index < 4; index++)
+          if (seen[index] != loaded[index])
+            fail($sformatf("clear with a core reset %0d quarter cycles from its take edge: local tone %0d reads back %h, expected %h",
+                           quarters[round], tones[index], seen[index], loaded[index]));
+        resolve_all();
+
+        // new words for a cleared pair
+        if (zero_words == 24) begin
+          for (int index = 0; index < 2; index++) begin
+            loaded[index] = random_set();
+            load_slot(tones[index], loaded[index]);
+          end
+          declare_quiet();
+        end
+      end
+      $display("clear taken under a core reset, quarters -8 to 7 from the take edge (c cleared, k kept): %s",
+               outcome);
+      if (started == 0 || started == $size(quarters))
+        fail($sformatf("bench: the falls around the clear's take edge cleared local tones 0 and 1 %0d times in %0d",
+                       started, $size(quarters)));
+    endtask
+
+    // core reset across the read-modify-write of an indirect write and of an err beat
+    static task automatic read_modify_write_sweep();
+      int slots[2] = '{323, 130};
+      string names[2] = '{"indirect write", "err beat"};
+      logic [31:0] written = 32'h555F_0793;
+      logic [31:0] beat = random_beat(tone_of(130)) | 32'h7800_0000;
+      // fall offsets in quarter cycles from the edge that opens the first grant cycle, up to the end of the cycle
+      // in which the burst starts. The cycle before the last word's capture edge (16 to 19) comes first, so that
+      // an assertion that stops the run does so there
+      int quarters[28];
+      coef_set_t loaded[2];
+      coef_set_t updated[2];
+      string outcome;
+      int applied;
+      logic [31:0] status;
+      logic [1:0] resp;
+
+      foreach (quarters[index])
+        quarters[index] = (index + 16) % 28;
+      set_config(1, 1, 8'd200, regs_cfg.base, 9'(MAX_TONES));
+
+      // lane 0 of tone 323 as reported, the other words distinct and unlike the written word
+      loaded[0][0 +: 96] = {32'h01FE_0000, 32'h0000_FE02, 32'h01FE_0000};
+      for (int word = 3; word < 12; word++)
+        loaded[0][32 * word +: 32] = {8'(word), 24'(random32())};
+      updated[0] = loaded[0];
+      updated[0][32 * 11 +: 32] = written;
+      loaded[1] = random_set();
+      updated[1] = lms_update(loaded[1], beat, 8'd200);
+
+      foreach (slots[kind]) begin
+        outcome = "............................";
+        applied = 0;
+        foreach (quarters[round]) begin
+          int quarter = quarters[round];
+          coef_set_t seen;
+          real cycle;
+          real first_grant;
+          int new_words = 0;
+          int kept_words = 0;
+
+          load_slot(slots[kind], loaded[kind]);
+          declare_quiet();
+
+          // the write is taken on the fourth core_clk edge after cmd_req, as a clear is, and the beat on the edge
+          // after its transfer. Both read word 0 in the cycle that follows
+          if (kind == 0) begin
+            int ids[3];
+            ids[0] = ahb_push(REG_COEF_ADDR, 1, coef_address(3, 323, 2));
+            ids[1] = ahb_push(REG_COEF_DATA, 1, written);
+            ids[2] = ahb_push(REG_COEF_CMD, 1, 32'd2);
+            foreach (ids[index])
+              ahb_wait(ids[index], resp, status);
+            while ($realtime * 1000.0 < real'(cmd_active.end_ps) + 1500.0)
+              @(posedge fab_clk);
+            @(posedge core_clk);
+            cycle = $realtime;
+            @(posedge core_clk);
+            cycle = $realtime - cycle;
+            first_grant = $realtime + 2.0 * cycle;
+          end else begin
+            longint prior = err_accepted_total;
+            push_err(beat, 0);
+            wait_err_taken(prior, 200);
+            cycle = core_high + core_low;
+            first_grant = $realtime + cycle;
+          end
+          #(first_grant + real'(quarter) * cycle / 4.0 - $realtime);
+          core_reset_pulse(RESET_NS);
+
+          wait_core_running();
+          wait_config_landed();
+          if (kind == 0) begin
+            wait_command_done(200);
+            reg_read(REG_STATUS, status, resp);
+            if (!status[STATUS_CMD_ERROR])
+              fail($sformatf("indirect write with a core reset %0d quarter cycles after its first grant left STATUS.cmd_error at 0",
+                             quarter));
+            clear_cmd_error();
+          end
+          set_config(1, 1, 8'd200, regs_cfg.base, 9'(MAX_TONES));
+
+          // all or nothing
+          read_slot(slots[kind], seen);
+          for (int word = 0; word < 12; word++) begin
+            new_words += seen[32 * word +: 32] == updated[kind][32 * word +: 32];
+            kept_words += seen[32 * word +: 32] == loaded[kind][32 * word +: 32];
+          end
+          if (seen == updated[kind]) begin
+            applied++;
+            outcome.putc(quarter, "a");
+          end else if (seen == loaded[kind]) begin
+            outcome.putc(quarter, "k");
+          end else begin
+            fail($sformatf("%s with a core reset %0d quarter cycles after its first grant: local tone %0d is neither updated nor kept (%0d of 12 words updated, %0d unchanged)",
+                           names[kind], quarter, slots[kind], new_words, kept_words));
+          end
+
+          // every other tone through the precoder
+          resolve_all();
+          sweep_tones(0);
+        end
+        $display("%s under a core reset, quarters 0 to 27 from its first grant (a applied, k kept): %s", names[kind],
+                 outcome);
+        if (applied == 0 || applied == $size(quarters))
+          fail($sformatf("bench: the falls across the %s's read-modify-write applied it %0d times in %0d", names[kind],
+                         applied, $size(quarters)));
+        for (int quarter = 1; quarter < 28; quarter++)
+          if (outcome[quarter] == "k" && outcome[quarter - 1] == "a")
+            fail($sformatf("%s: a core reset %0d quarter cycles after the first grant kept the tone that an earlier fall let the burst write",
+                           names[kind], quarter));
+      end
+    endtask
+
     static task automatic test_config();
       logic [1:0] resp;
       logic [31:0] unused;
@@ -2889,6 +3166,122 @@
         fail($sformatf("%s: DROP_COUNTER reads %0d, expected %0d", what, value, drops));
     endtask
 
+    // beats with no valid line
+    static function automatic logic [31:0] no_line_beat(int slot);
+      /*verilator no_inline_task*/
+      return random_beat(tone_of(slot)) & 32'h87FF_FFFF;
+    endfunction
+
+    static function automatic void trace_start();
+      trace_ready.delete();
+      trace_fires.delete();
+      err_trace = 1;
+    endfunction
+
+    static function automatic bit trace_stop(int transfers, string what);
+      err_trace = 0;
+      if (trace_fires.size() == transfers)
+        return 1;
+      fail($sformatf("bench: %s: %0d err transfers recorded, expected %0d", what, trace_fires.size(), transfers));
+      return 0;
+    endfunction
+
+    // err_ready rises on the edge that starts the beat
+    static function automatic longint start_edge(longint transfer);
+      for (longint edge_no = transfer + 1; trace_ready.exists(edge_no + 1); edge_no++)
+        if (trace_ready[edge_no + 1])
+          return edge_no;
+      return -1;
+    endfunction
+
+    static task automatic wait_beats_taken(longint total, int timeout);
+      int waited = 0;
+      while (err_accepted_total < total) begin
+        @(posedge core_clk);
+        waited++;
+        if (waited > timeout)
+          give_up("err beats were not taken");
+      end
+    endtask
+
+    // dropped beat, then an applied one
+    static task automatic drop_then_update(bit held, int slot, string what);
+      longint prior = err_accepted_total;
+      logic [31:0] beat = random_beat(tone_of(slot)) | 32'h7800_0000;
+      longint drop_edge;
+      longint start;
+      trace_start();
+      if (held) begin
+        hold_behind_clear(no_line_beat(random_range(0, MAX_TONES - 1)));
+        push_err(beat, 0);
+      end else begin
+        push_err(no_line_beat(random_range(0, MAX_TONES - 1)), 0);
+        push_err(beat, 0);
+      end
+      wait_beats_taken(prior + 2, 2000);
+      settle();
+      if (!trace_stop(2, what))
+        return;
+      drop_edge = start_edge(trace_fires[0]);
+      start = start_edge(trace_fires[1]);
+      if (held && drop_edge < trace_fires[0] + ORDER_WINDOW)
+        fail($sformatf("bench: %s: the beat with no valid line started %0d cycles after it was taken, not held",
+                       what, drop_edge - trace_fires[0]));
+      else if (!held && drop_edge != trace_fires[0] + 1)
+        fail($sformatf("%s: err_ready rose %0d cycles after the beat with no valid line was taken, expected 1", what,
+                       drop_edge - trace_fires[0]));
+      if (trace_fires[1] != drop_edge + 1)
+        fail($sformatf("%s: the applied beat was taken %0d cycles after the drop, expected 1", what,
+                       trace_fires[1] - drop_edge));
+      if (start != trace_fires[1] + 1)
+        fail($sformatf("%s: err_ready rose %0d cycles after the applied beat was taken, expected 1 (a dropped beat leaves the engine free)",
+                       what, start - trace_fires[1]));
+      if (held)
+        expect_slot(slot, lms_update('0, beat, regs_cfg.step), what);
+    endtask
+
+    // an update that precoded tones starve holds the beat under test; an indirect read is written
+    // behind it and an applied beat follows; interval runs from the held beat's start to the last one's
+    static task automatic held_before_read(logic [31:0] held, output longint interval);
+      logic [1:0] resp;
+      logic [31:0] value;
+      int ids[2];
+      longint prior = err_accepted_total;
+      longint drop_edge;
+      int slot = random_range(0, MAX_TONES - 1);
+      interval = -1;
+      trace_start();
+      for (int index = 0; index < 150; index++)
+        push_symbol(tone_of(random_range(0, MAX_TONES - 1)), random_symbol(), 0);
+      wait_core(12);
+      push_err(random_beat(tone_of(slot)) | 32'h7800_0000, 0);
+      push_err(held, 0);
+      wait_beats_taken(prior + 2, 200);
+      ids[0] = ahb_push(REG_COEF_ADDR, 1, coef_address(random_range(0, 3), slot, random_range(0, 2)));
+      ids[1] = ahb_push(REG_COEF_CMD, 1, 32'd1);
+      foreach (ids[index])
+        ahb_wait(ids[index], resp, value);
+      wait_fab(24);
+      push_err(random_beat(tone_of(random_range(0, MAX_TONES - 1))) | 32'h7800_0000, 0);
+      wait_core(4);
+      if (!beat_waiting || err_ready || sym_queue.size() == 0)
+        give_up("bench: the held beat started before the indirect read reached the engine");
+      wait_streams_drained(4000);
+      wait_command_done();
+      reg_read(REG_COEF_DATA, value, resp);
+      settle();
+      if (!trace_stop(3, "indirect read behind a held beat"))
+        return;
+      drop_edge = start_edge(trace_fires[1]);
+      if (drop_edge <= last_in_edge + LATENCY)
+        fail($sformatf("bench: indirect read behind a held beat: the held beat started %0d cycles after the last tone was taken, with tone reads in flight",
+                       drop_edge - last_in_edge));
+      if (trace_fires[2] != drop_edge + 1)
+        fail($sformatf("indirect read behind a held beat: the next beat was taken %0d cycles after the drop, expected 1",
+                       trace_fires[2] - drop_edge));
+      interval = start_edge(trace_fires[2]) - drop_edge;
+    endtask
+
     static task automatic test_waiting_beat();
       logic [7:0] step = 8'(random_range(20, 120));
       logic [7:0] new_step = 8'(random_range(130, 255));
@@ -2901,6 +3294,8 @@
       int waited = 0;
       longint prior;
       logic [31:0] beat;
+      logic [31:0] value;
+      logic [1:0] resp;
       coef_set_t loaded;
       start_slice(1, step, base);
 
@@ -2991,6 +3386,69 @@
       settle();
       expect_slot(slot, '0, "fabric reset while the beat waited");
       expect_counters(updates, drops, "fabric reset while the beat waited");
+
+      // revision 0x02
+      reg_read(REG_ID, value, resp);
+      if (resp != RESP_OKAY || value != 32'h5650_4302)
+        fail($sformatf("ID reads %h, revision 0x02 gives 56504302", value));
+
+      // no valid line: dropped, the coefficients kept, the engine free on the next edge
+      slot = random_range(0, MAX_TONES - 1);
+      loaded = random_set();
+      load_slot(slot, loaded);
+      declare_quiet();
+      trace_start();
+      prior = err_accepted_total;
+      push_err(no_line_beat(slot), 0);
+      wait_err_taken(prior, 200);
+      settle();
+      drops++;
+      if (trace_stop(1, "beat with no valid line") && start_edge(trace_fires[0]) != trace_fires[0] + 1)
+        fail($sformatf("beat with no valid line: err_ready rose %0d cycles after it was taken, expected 1",
+                       start_edge(trace_fires[0]) - trace_fires[0]));
+      expect_counters(updates, drops, "beat with no valid line");
+      expect_slot(slot, loaded, "beat with no valid line");
+
+      // one valid line is enough
+      for (int line = 0; line < LINES; line++) begin
+        prior = err_accepted_total;
+        beat = no_line_beat(slot) | (32'h0800_0000 << line);
+        push_err(beat, 0);
+        wait_err_taken(prior, 200);
+        settle();
+        updates++;
+        loaded = lms_update(loaded, beat, regs_cfg.step);
+        expect_counters(updates, drops, $sformatf("beat with line %0d valid alone", line));
+      end
+      expect_slot(slot, loaded, "beats with one valid line each");
+
+      // a dropped beat ahead of an applied one, with the engine idle and behind a clear
+      drop_then_update(0, random_range(0, MAX_TONES - 1), "no valid line, then an applied beat");
+      drops++;
+      updates++;
+      drop_then_update(1, random_range(0, MAX_TONES - 1), "no valid line behind a clear, then an applied beat");
+      drops++;
+      updates++;
+      expect_counters(updates, drops, "beats with no valid line ahead of applied beats");
+
+      // an indirect read behind a dropped beat starts on the edge after the drop, as behind an out-of-range beat
+      begin
+        longint reference;
+        longint interval;
+        held_before_read(random_beat(11'(int'(regs_cfg.base) + MAX_TONES + random_range(0, 40))) | 32'h7800_0000,
+                         reference);
+        held_before_read(no_line_beat(random_range(0, MAX_TONES - 1)), interval);
+        drops += 2;
+        updates += 4;
+        $display("indirect read behind a held beat: the beat behind it started %0d cycles after an out-of-range drop, %0d after a drop with no valid line",
+                 reference, interval);
+        if (reference <= 1)
+          fail($sformatf("bench: indirect read behind an out-of-range beat: %0d cycles", reference));
+        else if (interval != reference)
+          fail($sformatf("indirect read behind a beat with no valid line: the beat behind them started %0d cycles after the drop, %0d behind an out-of-range beat",
+                         interval, reference));
+      end
+      expect_counters(updates, drops, "indirect reads behind dropped beats");
       final_checks();
     endtask
 
--- a/tb/vpc_tb_pkg.sv
+++ b/tb/vpc_tb_pkg.sv
@@ -8,7 +8,7 @@
   localparam int MAX_TONES = 336;
   localparam int LATENCY = 10;
   localparam int OUTPUT_BUFFER = 6;
-  localparam logic [31:0] ID_VALUE = 32'h5650_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5650_4302;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
