Runs
====

One row for each run that decided something. Timing is setup at
ss_100C_1v60 in func mode unless noted; figures that depend on the SRAM's
typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - r01
     - 2ab9eb9
     - synthesis, COEF_BITS 12, 14, 16
     - not timed
     - not timed
     - not timed
     - none run
     - none run
     - 324,346 / 368,555 / 369,212
     - r01_first_synthesis.rst
   * - r02
     - 59aa6e6 (RTL of e323d4f)
     - detailed placement
     - -0.670
     - -15.6
     - +0.175 (ideal clocks)
     - global route not run
     - none run
     - 396,056
     - r02_first_placement.rst
   * - r03
     - 4cd23fa
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r03_bench_and_mutants.rst
   * - r04
     - 59aa6e6 (RTL of e323d4f)
     - IHP synthesis, pre-layout timing at slow_1p08V_125C
     - +1.422
     - 0
     - not met (-0.74 at the SRAM write inputs, pre-layout)
     - n/a
     - n/a
     - 491,476 (34,205 cells)
     - r04_ihp_reference.rst
   * - r05
     - 6b73baf (RTL of e323d4f)
     - own checks on the placed design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r05_own_checks.rst
   * - r06
     - fc0b8de
     - gate-level bench on the synthesized netlists (sky130 and IHP)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r06_gatesim_synth.rst
   * - r07
     - 853dbb1
     - clock tree (first trial), repaired
     - -5.172
     - -451.3
     - +0.031 (ff_n40C_1v95)
     - global route not run
     - none run
     - not measured
     - r07_first_clock_tree.rst
   * - r08
     - 6184342 (RTL of 94a775a)
     - RTL bench, coverage, mutants; survivors examined
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r08_mutant_survivors.rst
   * - r09
     - 154b2b3 (RTL of 94a775a)
     - detailed placement and clock tree, lanes without fences
     - +0.488 placed; +0.021 after the tree
     - 0
     - +0.152 (ideal clocks); +0.045 after the tree (ff_n40C_1v95)
     - global route in r10
     - none run
     - 380,300
     - r09_free_placement.rst
   * - r10
     - 55266e9 (RTL of 94a775a)
     - GDS and a whole sign-off run (SIGNOFF FAIL, 22 checks passed)
     - -1.701 (ss), +2.566 (tt), +4.243 (ff)
     - -21.8 (ss)
     - -0.131 (ss), -0.118 (tt), -0.072 (ff)
     - 0 after 44 extra iterations
     - 0 (router and sky130A_mr.drc)
     - 449,740 (with 11,036 diodes)
     - r10_first_full_pass.rst
   * - r11
     - 49dc671 to 35954dc (RTL of 94a775a)
     - trials: long-net splitting, chain ends, clock balancing, global-route congestion, ECO on the r10 database
     - +0.065 placed; e2 ECO on r10: +0.443 at sign-off
     - 0 (e2)
     - +0.015 (e2, every corner)
     - 1,904 after 10 iterations with buffers in the channels; 0 after 22 with the fixes
     - none run
     - n/a
     - r11_closure_trials.rst
   * - r12
     - 3a0d4a0 (RTL of 94a775a)
     - `make signoff` from an empty build folder: ECO stage, GDS, whole sign-off run
     - -0.196 (ss)
     - -0.76 (ss)
     - -0.022 (ss), -0.115 (tt), -0.079 (ff)
     - 0 after 30 extra iterations
     - 1 (m4.2), 2 router markers
     - 460,564 (with 1,082 diodes)
     - r12_closure_run.rst
   * - r13
     - 7386bba
     - sign-off (own checks partly by hand)
     - -0.049
     - -0.05
     - -0.078 (tt)
     - 0
     - 0
     - 459,967
     - r13_grid_halo_and_leaves.rst
   * - r14
     - 15a0305
     - ECO round 1, stopped (DRT-1231)
     - +0.135 (ECO view)
     - 0
     - +0.100 (ECO view)
     - 0
     - not run
     - not measured
     - r14_r15_tree_and_eco_trials.rst
   * - r15
     - ad69efb
     - ECO round 1, stopped (RSZ-3006)
     - -0.499 (ECO start)
     - -1.5
     - -0.222 (ECO start)
     - 0
     - not run
     - not measured
     - r14_r15_tree_and_eco_trials.rst
   * - r16
     - 398eeea
     - `make signoff` from an empty build folder, tree scripts of r15 (SIGNOFF FAIL, 24 passed)
     - -0.661
     - -0.81
     - +0.099 (ff)
     - 0
     - 0
     - 464,550
     - r16_r18_routed_clock_trims.rst
   * - r17
     - 847e6c8
     - r16's build from the ECO stage: clock trims, rounds to a clean extraction; sign-off with all but electrical passed
     - +0.045
     - 0
     - +0.101 (ff)
     - 0
     - 0
     - 465,903
     - r16_r18_routed_clock_trims.rst
   * - r18
     - 9f8e90f
     - r17's build from the finish stage with a repair on its extraction (taken out again)
     - +0.036 (finish view)
     - 0
     - +0.101 (finish view)
     - 0
     - 0
     - not read
     - r16_r18_routed_clock_trims.rst
   * - r19
     - 9b4ac5d
     - `make signoff` from an empty build folder with the touch-up stage after the finish stage: SIGNOFF PASS, 29 passed; the release run on its database: SIGNOFF PASS, 30 passed
     - +0.045
     - 0
     - +0.101 (ff)
     - 0
     - 0
     - 465,943
     - r19_touchup_signoff.rst
   * - r20
     - fc12751
     - global route, core_clk trunk with the gates on its taps; stopped
     - +0.506
     - 0
     - -0.013
     - 0
     - none run
     - not read
     - r20_r22_clock_trunk.rst
   * - r21
     - e064992
     - ECO round 3, core_clk trunk with the gates on its band buffers; stopped after rounds 1 and 2 left router markers
     - +0.297 (ECO view)
     - 0
     - +0.100 (ECO view)
     - 0
     - 1,024 router markers
     - not read
     - r20_r22_clock_trunk.rst
   * - r22
     - 6aaade0
     - ECO round 1 in r21's build folder, every wire routed again after DRT-1231; stopped
     - +0.292 (ECO view)
     - 0
     - +0.100 (ECO view)
     - 0
     - 1,038 router markers, not converged
     - not read
     - r20_r22_clock_trunk.rst
   * - r23
     - ad46cf2
     - global route, trunk, counters and pin buffers before routing; stopped after the tree stage left u_update's request-gate registers 2 ns late
     - +0.110 (groute)
     - 0
     - -2.325 (groute)
     - 0
     - none run
     - not read
     - r23_r26_trunk_eco.rst
   * - r24
     - f2eb2c6
     - global route; stopped after the tree stage left the south stem's delay cell 447 um from the stem
     - not read
     - not read
     - +0.076 (cts)
     - not read
     - none run
     - not read
     - r23_r26_trunk_eco.rst
   * - r25
     - 92e783f
     - global route; stopped when 29 memory pin buffers were found legalized 90 to 230 um from their pins in the test on r21's design
     - +0.385 (cts)
     - 0
     - +0.069 (cts)
     - not read
     - none run
     - not read
     - r23_r26_trunk_eco.rst
   * - r26
     - 61bbba2, e09505d, 439fa8c
     - `make signoff` from an empty build folder, the touch-up run three more times in its build folder: SIGNOFF PASS, 29 passed
     - +0.186
     - 0
     - +0.056 (ff)
     - 0
     - 0
     - 458,049
     - r23_r26_trunk_eco.rst
   * - r27
     - 28c9aeb
     - `make signoff` from an empty build folder, one pass, then the release run on its database at the same commit: SIGNOFF PASS, 29 passed; every figure as in r26
     - +0.186
     - 0
     - +0.056 (ff)
     - 0
     - 0
     - 458,049
     - r27_release.rst
   * - r28
     - 5c5685f, d915e04 (ECO)
     - `make signoff` from an empty build folder with spares, revision ties and margins; stopped in the ECO's detailed routing, no final database, no sign-off
     - -0.931 at global route
     - -0.9
     - not timed routed
     - 0
     - not run
     - 438,524 at the clock tree, taps aside (spare report)
     - r28_spares_margins.rst
   * - r29
     - 27c95c5
     - `make signoff` from an empty build folder; stopped at global route when spare groups were found in the centre channel of r28; its databases through the clock tree equalled r28's
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - as r28
     - r30_release_run.rst
   * - r30
     - ca9e1b4 (record f3570a8)
     - `make signoff` from an empty build folder: release 1.2, SIGNOFF PASS with --record, 29 passed
     - +0.878
     - 0.0
     - +0.083 (ff)
     - 0
     - 0
     - 479,141
     - r30_release_run.rst
   * - r31
     - a1887e9 (record 78ba07e)
     - `make signoff` from an empty build folder with cloned clock gates and the root net routed alone: release 1.2, SIGNOFF PASS with --record, 29 passed; release run 30 passed; clock insertion met, spare reach missed by one cell
     - +0.827
     - 0.0
     - +0.077 (ff)
     - 0
     - 0
     - 477,842
     - r31_release_run.rst
   * - r32
     - 71678ab (record 4de590a)
     - `make signoff` from an empty build folder with the spare rule of 221831d and the keepout pass of 3dbeb13: release 1.2, SIGNOFF PASS with --record, 29 passed; release run 30 passed; spare report passes; clock skew 0.563 ns open
     - +0.846
     - 0.0
     - +0.113 (ff)
     - 0
     - 0
     - 476,802
     - r32_release_run.rst
   * - r33
     - 65e27ed
     - `make signoff` on run r32's layout (stages current, not rebuilt): release 1.2 SIGNOFF PASS with --record (29 passed, record unchanged); revision 0x02's metal-only ECO (5 spares, 2 revision ties, 16 nets, 0 cells changed), SIGNOFF PASS for vpc_slice_eco1 with --record (30 passed); own checks pass but the clock skew (0.562 ns, open)
     - +0.846
     - 0.0
     - +0.113 (ff)
     - 0
     - 0
     - 476,802
     - r33_eco1_run.rst
   * - r34
     - 1076bed
     - `make signoff` from an empty build folder, the candidate for release 1.3: IHP lane passed (+2.903 ns, 34,996 and 35,405 cells); layout equal to r32's (final database, DEF and netlist byte for byte; GDS apart from its header dates) in 5 h 29 min; stopped at 04:13, a minute into release 1.2's sign-off, so that the session's work could land within its time, so release 1.3 is not made
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - r34_r35_signoff_runs.rst
   * - r35
     - 4a83c55 with df5d05f's scripts/signoff.sh
     - `make signoff` in lanes on r33's layout (ECO built again), beside r34: release 1.2's sign-off stopped by the kernel for want of memory, a proof's cover timed out under load; revision 0x02 SIGNOFF PASS with --record (30 passed, record unchanged), its release run also stopped by the kernel; every own check and bad case passed but the clock reports (skew 0.563 ns, open); the order was changed after it
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - r34_r35_signoff_runs.rst
   * - r36
     - 7c4614a, final stage at 67b192d and 3027c65
     - revision 0x02 with the reset and COEF_DATA mends, laid out from an empty build folder on a die sized from its own netlist (2,967 x 1,978 um): routed with 0 violations, ECO at setup +0.203 ns; the touch-up stopped six times on faults of its own script and ended at its seventh run; SIGNOFF FAIL, 27 passed, ir and goals failed on the outline (die area below the locked 5,880,000 um2, feed points off the grid); own checks pass but the spare reach (a dummy clock load, rule changed after it), clock skew (0.514 ns) and setup margin (0.175 ns); the IHP reference passed (+2.840 ns, 34,744 cells)
     - +0.159
     - 0.0
     - +0.107 (ff)
     - 0
     - 0
     - 473,600
     - r36_eco1_layout.rst
   * - r37
     - 31caebf, final stage at 3027c65
     - r36 again from an empty build folder: routed, ECO, finish and final databases byte for byte r36's, the final stage run under make as committed; sign-off stopped at its start
     - +0.161 (touch-up extraction)
     - 0.0
     - +0.107 (touch-up extraction)
     - 0
     - 0 (router)
     - not measured
     - r36_eco1_layout.rst
   * - r38
     - 5b7e75a
     - revision 0x02 from an empty build folder at the fixed outline (2,970 x 1,980 um, 44.95% at floorplan): global route without overflow at setup +0.461 ns and hold +0.002 ns; a trial on its global placement moved the tone counter's cluster to the south strip below the east port (+0.727 ns at global route); stopped by hand in detailed routing
     - +0.461 (global route)
     - 0.0
     - +0.002 (global route)
     - 0
     - not run
     - not measured
     - r38_r39_outline_and_counter.rst
   * - r39
     - 3385e8a
     - revision 0x02 from an empty build folder at the fixed outline with the tone counter's cluster moved: global route without overflow at +0.727 ns, detailed route 0 violations, ECO's first extraction setup +0.395 ns and hold -0.095 ns (r36: +0.153 and +0.048 ns); in the ECO's first detailed routing when the session's work landed, and not carried on once the crossings' reset mend changed the RTL
     - +0.395 (ECO extraction 1)
     - 0.0
     - -0.095 (ECO extraction 1, before repair)
     - 0
     - not run
     - not measured
     - r38_r39_outline_and_counter.rst
   * - r40
     - 33c25dc, final stage and sign-off at 31f1efe
     - revision 0x02 with the crossings' reset mend, from an empty build folder (release 1.3 until r42): the sign-off at 33c25dc failed electrical on one detoured net driven by a clkbuf_16 (1.781 ns); after the touch-up change, SIGNOFF PASS with --record (29 passed) and --release (30 passed, 19 of 19 record figures); own margin report (one data net at 1.471 ns against 1.2 ns) and clock skew (0.666 ns) fail
     - +0.980
     - 0.0
     - +0.094 (ff)
     - 0
     - 0
     - 469,373
     - r40_reset_mend_layout.rst
   * - r41
     - f6fd570
     - revision 0x02 with the fetch flags' reset mend, from an empty build folder: stopped in global route (GRT-0232, an overflow of 1 left by the resizer's own rerouting)
     - -0.923 (global route, first estimate)
     - -1.5
     - +0.012
     - 1 (one gcell, in the resizer's reroute)
     - not run
     - not measured
     - r41_r42_fetch_mend_layout.rst
   * - r42
     - 60bd0ea
     - revision 0x02 with the fetch flags' reset mend, from an empty build folder in one pass (release 1.3): SIGNOFF PASS with --record (29 passed) and --release (30 passed, 19 of 19 record figures); own margin report passes, core_clk skew 0.562 ns against 0.3 ns
     - +0.854
     - 0.0
     - +0.123 (ff)
     - 0
     - 0
     - 477,178
     - r41_r42_fetch_mend_layout.rst
