Design review
=============

The plan was reviewed from the requirements and the plan alone, before any
design work, by working concrete cases through it step by step and recomputing
its budgets. Each fault below was shown with a failing case, and the plan was
fixed. A second review of the reset and command-crossing changes added cases A
to D. Cases E to G were found later, E from the port budgets while the slave
was written and F and G by the Murphi models, and were settled in the same way. The change that added spare cells, the revision field and the margins for a metal-only change was reviewed from the requirements and the plan in the same way, with findings R12-1 to R12-5, and revision 0x02, the first metal-only change, with findings R13-1 to R13-5. Status reads covered only once the named test exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Tones accepted three cycles apart at the full rate. A shared broadcast
       register took the second tone's symbols while the first tone's stage 1
       for k = 1 and 2 and its accumulator start still needed them.
     - high
     - Each lane loads its own operand register once per tone at edge 4 and
       holds it for three cycles.
     - test=workload, with distinct symbols in every tone
     - covered
   * - 2
     - Toggle crossings under a reset of one domain. After two configuration
       writes a fabric reset gave the core no edge, so the core kept old
       enables. A core reset after one indirect command reran the command on
       release.
     - high
     - Four-phase level handshakes, each end reset by both resets. The whole
       configuration is resent after either reset, with sym_in_ready and
       err_ready low until it lands.
     - model/murphi/vpc_crossing.m (ownership, data, order, deadlock),
       test=core_reset, test=fab_reset, test=reset_sweep
     - covered
   * - 3
     - TONE_BASE and TONE_COUNT written 20 ns apart. The core sampled between
       them while TONE_COUNT was still settling, so tones mapped wrongly and an
       err beat could update the wrong tone.
     - high
     - The whole configuration is copied into a transfer register and sent as
       one set only when no transfer is in flight, with a pending bit on the
       fabric side.
     - test=config, model/murphi/vpc_crossing.m (data)
     - covered
   * - 4
     - Core reset after the first write of a burst. Word k = 0 was new and
       k = 1 and 2 old in every lane, and an asynchronous reset edge near clk0
       could move addr0 or din0 inside the setup window.
     - high
     - Write-port registers without asynchronous reset. The write sequencer
       sees the reset through a synchronizer and stops at a tone boundary, and
       the minimum reset length covers the burst. The clear sweep stops the
       same way. In revision 0x02 the registers that feed the sequencer, the
       lanes' engine fetch flags that enable the capture of the words a burst
       writes, and the command and configuration registers from which the
       engine takes a clear, are cleared at a clock edge from the
       synchronizer's output.
     - test=core_reset, with indirect read-back of the tone; test=reset_sweep,
       whose first case drops the core reset at 16 quarter-cycle offsets
       around the edge at which the engine takes a clear and reads back tones
       0, 1, 145 and 294, and whose second case drops it at 28 quarter-cycle
       offsets across the read-modify-write of an indirect write (tone 323)
       and of an err beat (tone 130), from the first read's grant to the
       burst's start, and reads back the tone's twelve words; the assertions
       in vpc_update, vpc_lane and vpc_cdc (revision 0x02) that no term of
       the D and enable inputs of the sequencer, the write-port registers, the
       capture register, addend registers and forward buffers, the registers
       that take a request or arm a burst, and the crossings' core-side
       handshake registers changes between a reset fall and the next clock
       edge, in test=core_reset, both_resets and reset_sweep
     - covered in revision 0x02; revision 0x01 (release 1.2) keeps the
       asynchronous reset on the sequencer's control registers
   * - 5
     - Two updates of one tone back to back. The second read k = 0 from memory
       before the first had written it, losing the first update. A symbol that
       chose the buffers at the last write could capture words of a later tone.
     - high
     - One request at a time, and the buffers are held until every symbol that
       chose them has captured its words. The update rate is recomputed at 46
       beats per symbol period at full load.
     - model/murphi/vpc_update_pipe.m (data, order), test=hazard, test=workload
     - covered
   * - 6
     - An LMS beat read a word, an indirect write landed, and the LMS write then
       overwrote it. A queued LMS write after a clear restored a non-zero
       value.
     - medium
     - LMS beats, indirect accesses and the clear are served one at a time, in
       the order accepted.
     - test=indirect, model/murphi/vpc_update_pipe.m (order)
     - covered
   * - 7
     - A clear followed by a STATUS read in the next cycle returned a snapshot
       from before the clear, with clear_busy at 0. core_in_reset could never
       read 1.
     - medium
     - Busy and pending bits are set on the fabric side by the starting write
       and cleared by its own acknowledge. core_in_reset comes from a
       synchronizer on the fabric side.
     - test=indirect, test=config, test=core_reset
     - covered
   * - 8
     - The read address of an odd tone was latched on both memories of a lane
       while the engine wrote the even tone's word at the same address of the
       even memory.
     - medium
     - csb1 is low only on the four memories of the tone's parity. The
       testbench cannot watch the macros, so the case is covered through its
       data checks and the model.
     - model/murphi/vpc_update_pipe.m (ownership), test=hazard
     - covered
   * - 9
     - TONE_COUNT = 341 put a tone's k = 2 at word 512, which wrapped onto tone
       0. With TONE_BASE = 1900, tone 100 wrapped to local tone 248 and was
       precoded.
     - medium
     - TONE_COUNT above 336 is answered ERROR, the range test uses the
       subtraction's borrow, and COEF_ADDR is checked the same way.
     - test=range
     - covered
   * - 10
     - Flat synthesis merged the four lanes' equal address and operand
       registers into one register driving columns up to 1.1 mm away.
     - medium
     - Synthesis keeps vpc_lane as a hierarchy of its own.
     - scripts/check_floorplan (CI), one copy in every column
     - covered
   * - 11
     - 23,600 cells gave a core about 2,910 um wide, which left about 180 um
       for all five channels, about 35 um each before the 10 um halos.
     - high
     - Edge channels 15 um and routing only, inner channels at least 45 um, so
       the core is at least 2,897 um wide. COEF_BITS and the die follow from
       the first synthesis, and the floorplan is redrawn if it does not fit.
     - scripts/check_floorplan (CI)
     - covered
   * - 12
     - With the register slave, the crossings and the err registers in the
       south strip, 400 to 450 nets crossed the south row's channels against
       about 300 usable tracks.
     - high
     - These units sit at the south side of the band's centre, with the AHB
       and err pins at the mouths of the inner channels next to the centre, so
       only port nets cross.
     - global route of runs r10, r12, r13 and r16, detailed route of r17 and r19
     - covered in part: the placer keeps the units in the south strip
       (drawing them into the band pushed lane 1 beyond the north row, run
       r09). Global routing ends with no overflow (r10 after 44 extra
       iterations, r12 after 30 at 18.8% usage), once the buffers that split
       long nets are kept out of the inner channels and met1 and met2 carry
       adjustments of 0.35 and 0.25 (run r11). Runs r17 and r19 routed with no
       router marker and no DRC marker, and r19 passed the sign-off
   * - 13
     - The cycle budget left out flop overhead and OCV. 13.333 - 0.4 - 0.65 -
       0.45 leaves 11.8 ns, 11.2 ns with 5% OCV and about 10.7 ns across the
       die, while multiplier stage 1 came to 8.8 to 11.4 ns.
     - medium
     - Budgets restated at 11.2 ns local and 10.7 ns across the die. Stage 1
       splits each product into two narrow multiplies, with the spare latency
       cycle as the fallback.
     - placed and routed timing at ss_100C_1v60
     - covered: at placement WNS +0.488 ns (run r09) and +0.104 ns with long
       nets split (run r12); routed WNS +0.045 ns at sign-off (runs r17 and
       r19, the signed-off run). The
       worst path there runs from the sym_out_ready input into the output
       buffer's tone counter, which met only once the ECO's clock trim moved
       that register's clock 0.45 ns later. A detour in lane 0's accumulator
       missed by 0.661 ns in run r16, which the ECO rounds now repair
   * - 14
     - A 2,980 by 1,985 um core with a 10 um margin gave a 3,000 by 2,005 um
       die, a ratio of 1.496.
     - low
     - The die is exactly 3:2 and the core is derived from it.
     - scripts/check_floorplan (CI)
     - covered
   * - A
     - Core reset during symbol reads and a finishing write burst. With an
       asynchronous reset on the read address, csb1 and the forward buffers, the
       reset edge could change a read-port pin near clk1, and the burst wrote
       cleared buffers (zero) into k = 1 and 2.
     - high
     - No asynchronous reset on the read-port address and csb1 registers or
       the forward buffers. Reads stop through the synchronized core reset. In
       revision 0x02 the slot, ingress and configuration registers that feed
       the read port, and the fetch flags that enable the capture of an
       engine read, are cleared at a clock edge from the synchronizer's
       output.
     - test=core_reset, test=both_resets; test=reset_sweep's clear taken
       under a core reset and its resets across a read-modify-write (as in
       row 4); the assertions in vpc_lane and vpc_update (revision 0x02) that
       no term of the D and enable inputs of the read-port registers, the
       capture register, or the registers that take a request, changes
       between a reset fall and the next clock edge, in test=core_reset,
       both_resets and reset_sweep
     - covered in revision 0x02; revision 0x01 (release 1.2) keeps the
       asynchronous reset on the read slots' control registers
   * - B
     - Clear sent as a configuration bit. A configuration resent after a reset
       repeated the clear and erased later writes, and an indirect write issued
       after the clear could land before it.
     - high
     - The clear is a one-shot command on the command crossing, in order with
       the indirect commands.
     - test=indirect, test=reset_sweep, model/murphi/vpc_crossing.m (order)
     - covered
   * - C
     - Fabric reset during an indirect write. The payload registers were
       cleared or reloaded while the core still sampled them, so a wrong word
       was written.
     - high
     - Crossing payloads in registers without reset, loaded only when a
       request starts and not reloaded until both ends are idle.
     - test=fab_reset, test=reset_sweep, model/murphi/vpc_crossing.m (data)
     - covered
   * - D
     - AHB write in the first cycle after fab_rst_n rises. The slave's internal
       reset was still asserted, ahb_hreadyout was high, and the write ended
       OKAY without effect.
     - medium
     - ahb_hreadyout is low during the internal reset. An address phase taken
       then is recorded in a flop that the reset does not clear and is answered
       ERROR.
     - test=fab_reset
     - covered
   * - E
     - A write of TONE_COUNT, COEF_ADDR, COEF_CMD or CTRL must be answered
       ERROR from the value in ahb_hwdata, which arrives 11 ns into the 20 ns
       cycle, so a zero-wait response path had -2 ns before any logic.
     - high
     - These four writes take exactly one wait state, and every AHB output
       comes from a flop.
     - test=ahb, test=range
     - covered
   * - F
     - Both resets overlapping with the fabric released first. The fabric
       still saw the core as running for two cycles, started a transfer,
       abandoned it and reloaded the payload while the core sampled it.
     - high
     - The fabric side starts or abandons no transfer until two cycles after
       its own reset ends.
     - model/murphi/vpc_crossing.m (data), test=both_resets
     - covered
   * - G
     - A command taken by the core outlived a fabric reset. Its later
       completion acknowledged the next command, which was reported done
       before it ran.
     - high
     - A command taken before the core sees the fabric reset runs once and is
       not acknowledged, and the core takes no new command until it finishes.
     - model/murphi/vpc_crossing.m (order), test=reset_sweep
     - covered
   * - R12-1
     - A spare flop with its clock pin tied is an unclocked register, which
       fails check_setup -no_clock. Entered in the RTL, the scan step would
       make a spare dfrtp an sdfrtp, and stitching would stop on a flop
       clocked by neither clock.
     - high
     - Spare flops enter after stitching, as sinks of a free core_clk leaf
       near them, with D, SCD, SCE and RESET_B tied through tie cells.
     - make spare-report (free leaf, inputs tied, outputs free), the
       sign-off's constrained and structure checks
     - covered: make spare-report on the final database of run r32 (the
       release 1.2 run; runs r30 and r31 gave the same with 98): 100 spare
       flops on free core_clk leaves, every input tied, no open input, no
       spare flop in a chain; the sign-off's constrained and structure checks
       passed on the same database (SIGNOFF PASS)
   * - R12-2
     - Run r27 repaired with 20% slew and capacitance margins before routing,
       but the ECO and the touch-up repaired to the bare limits, so the routed
       base kept 140 data nets over the margins and 0.186 ns of setup slack.
     - high
     - The ECO and the touch-up repair to the margins on the sign-off's
       extraction, and size-0 drivers of long nets are upsized.
     - make margin-report on the final database
     - covered: make margin-report on the final database of run r32 (the
       release 1.2 run) with the sign-off's extraction: 0 data nets over 1.2 ns
       or 80% of their capacitance limit, setup 0.781 ns in its own session
       (the sign-off's worst, to an output port, 0.846 ns) against 0.6 ns,
       hold 0.099 ns against 0.05 ns; the worst path has one pin over 0.6 ns
       (0.678 ns, against the 1.2 ns margin), against seven up to 1.367 ns in
       release 1.1
   * - R12-3
     - At the slow corner an a21oi_1 is limited to 44.87 fF, so 250 um of
       route and a 2.4 fF pin (54.9 fF) fail the electrical check, and metal
       cannot resize the gate. A 500 um pitch would leave such spares useless.
     - medium
     - Complex spares are size 2, each kind's reach is derived from its
       Liberty limits with the margins, and the pitch from the shortest reach
       with detours.
     - make spare-report (farthest logic cell of each kind against its reach)
     - covered: make spare-report on the final database of run r32 (the
       release 1.2 run): every logic cell is within each kind's reach, the
       nearest to its bound a21oi_2 at 252.9 um of route against 277.6 um,
       nor2_2 at 248.3 against 301.3 um, o21ai_2 at 253.0 against 286.5 um
       and xor2_2 at 246.6 against 287.0 um; no spare stands in a channel, an
       edge strip or a memory halo. On run r31's final database the report
       failed on one cell, the inverter _1355_ (297.1 um of route from the
       nearest a21oi_2), because the spare placement and the report had left
       clkinv cells out as clock cells; commit 221831d counts every inverter
       unless it drives a clock net, and r32 is the first make signoff with it
   * - R12-4
     - repair_tie_fanout replaces every tie cell that is not do-not-touch by a
       new one beside each load, so the revision ties would lose their names
       and each tied spare pin would get a tie of its own.
     - medium
     - The revision ties are marked before the tie repair, and the spares and
       their two ties per group enter after it and are marked too. The spare
       count includes the ties.
     - make spare-report (revision ties by name and value, ties counted)
     - covered on the final database of run r32 (as on r30's and r31's): the
       eight revision ties keep their names and give 0x01, and the 100 spare
       ties are counted among the 800 spare cells
   * - R12-5
     - The locked testbench compares the whole ID (0x56504301), so the
       revision cannot change under it. On IHP the revision comes from
       separate tie-high and tie-low cells.
     - low
     - No change here. The job that makes a metal-only change also changes
       the function, the revision and the testbench, and renews the lock then.
       The Interface specification states the IHP case.
     - doc/interface.rst
     - settled by R13-1: the committed bench stays release 1.2's, and
       revision 0x02's bench is its own patch, eco/rev02_bench.patch
   * - R13-1
     - A configuration must include the locked limits of its name, and none
       existed for vpc_slice_eco1 or vpc_slice_ihp_eco1. Renewing the locked
       bench for the new ID would break release 1.2's lock check, since tb/
       stays release 1.2's.
     - serious
     - Both limits files are locked, with the same limits as their base. The
       committed tb/ stays the locked release 1.2 bench, and revision 0x02's
       bench change is its own patch file, eco/rev02_bench.patch, to be read
       and locked at release 1.3.
     - signoff lock, and the CI steps bench_eco1 and bench_ihp_eco1
     - covered: signoff lock passes with the two limits files locked (10 of
       10 locked files equal); in run r33 the lock check passed for
       vpc_slice, vpc_slice_eco1 and vpc_slice_ihp_eco1, and the CI
       rehearsal in a clean clone passed both ECO steps (there without a
       lock folder, so the lock check was not applicable). The bench patch
       itself is not in the lock yet
   * - R13-2
     - OpenROAD refuses to disconnect or connect an iterm of a do-not-touch
       net or instance, and the spares, their tie nets and the revision ties
       with their nets are all marked.
     - moderate
     - The ECO stage lifts the marks on exactly the five spares, two tie nets,
       two revision ties and four revision nets that it edits, and sets them
       again before it routes.
     - the ECO log (no ODB error), make eco1-spare-report (revision bit 0 on
       LO and bit 1 on HI, one load each)
     - covered in run r33: the ECO log has no ODB error, and make
       eco1-spare-report shows revision bit 0 on LO and bit 1 on HI with one
       load each, the five used spares by name with their connections, and
       the 695 other spares checked as before. The metal-only ECO is outside the
       build since revision 0x02 became a new layout, and runs at 036b30c
   * - R13-3
     - The four taps on the beat register's outputs were not budgeted. A tap
       of about 190 um of route adds about 39 fF of wire to a net that can
       already carry a load near the margin.
     - moderate
     - The plan budgets every new and lengthened net with its real pin loads
       against 80% of its driver's limit, and names why the taps, longer than
       60 um, get neither a spare buffer nor a nearer group.
     - make eco1-margin-report (the beat nets named with their figures) and
       the sign-off's electrical check
     - covered in run r33: the beat nets carry 41.1, 33.0, 32.1 and
       35.6 fF against 85.7 fF (80% of the sedfxtp_1 limit), and make
       eco1-margin-report names each with its figures (beat[27]: 0.0411 of 0.1071 pF, 0.592 of 1.5 ns, setup 6.775 ns, hold 0.360 ns); the
       sign-off's electrical check passed with 0 pins over. The metal-only ECO is outside the
       build since revision 0x02 became a new layout, and runs at 036b30c
   * - R13-4
     - A beat cannot start on the edge after a dropped beat: the input
       register holds one beat and err_ready is 0 while the dropped beat
       waits, so the next beat is transferred on the first edge after the drop
       and starts on the second, whereas a waiting command starts on the first.
     - moderate
     - The Interface specification states both orders, and the bench checks
       them.
     - test=waiting_beat of the patched bench
     - covered: test=waiting_beat of the patched bench checks by err_ready
       that an applied beat behind a dropped one is transferred on the first
       edge after the drop and starts on the second, with the engine idle and
       held behind a clear, and that an indirect read behind a dropped beat
       starts as early as behind an out-of-range beat. The bench sees only the
       ports, so the memory read requests were watched only in a probe copy
       of the bench outside the repository. On revision 0x01's RTL the
       patched bench fails these checks
   * - R13-5
     - The bench already has twelve runs, the most that the sign-off's design
       check allows, and CI's ECO step first left out coverage and mutants.
     - moderate
     - The new cases go into existing runs, and CI runs lock, design, bench,
       coverage and mutants on the patched copy.
     - signoff run signoff/vpc_slice_eco1.toml --only
       lock,design,bench,coverage,mutants on the patched copy
     - covered: the patched bench keeps twelve runs, 2.5 s together, and
       the sign-off of the ECO's database in run r33 gave bench 16 of 16,
       coverage 3 of 3 (504 of 504 lines, 205 of 205 branches) and mutants 2
       of 2; the three survivors of release 1.2 are the same and stay in
       signoff/pending
