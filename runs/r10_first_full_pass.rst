First full pass
===============

The free placement of run r09 was taken through the committed stages
4_1_cts, 5_1_groute, 5_2_route and 5_3_finish, streamed to GDS by
scripts/stream_gds.sh, and judged by a whole `signoff run
signoff/vpc_slice.toml` (func and shift, at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95). The stages ran in a side build folder with the scripts of
commit 55266e9, whose results from 3_1 to 4_1 were reproduced exactly in
build/flow/base, and the routed databases were then copied there for the
sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree
     - 51 clock gates moved to their registers, 153 delay cells from the
       balancing step; setup +0.021 ns, hold +0.045 ns after repair
       (placement parasitics)
     - 6 min
   * - global route
     - no overflow after 44 extra iterations, 21% of the derated tracks;
       setup -0.867 ns before repair and +0.123 ns after it
     - 10 min routing, 17 min in all
   * - antenna repair at global route
     - 11,036 diodes in five rounds at a 30% ratio margin; setup fell to
       -1.232 ns and hold stood at -0.440 ns
     - 5 min
   * - detailed route
     - 39,098 markers in the first pass, none after the last; 3.26 m of wire
       and 426,387 vias
     - 17 min on 12 threads
   * - finish
     - 168 nets broke the antenna rule after routing; one more repair and
       routing pass left 44, then fill
     - 6 min
   * - GDS
     - every LEF cell found in the kit's GDS, no orphan cell
     - 12 s

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2201648        463685           21.06%             0 /  0 /  0
   stage groute: setup wns -0.867 ns tns -3.3 ns, hold wns -0.494 ns
   stage groute: setup wns 0.123 ns tns 0.0 ns, hold wns -0.538 ns
   stage groute: setup wns -1.232 ns tns -7.5 ns, hold wns -0.440 ns
   [INFO DRT-0199]   Number of violations = 0.
   stage finish: 44 nets break the antenna rule

Hold was not repaired at global route. With global-route parasitics each hold
buffer reroutes its nets through the maze router, and 422 endpoints had not
finished after 15 minutes, so that run was stopped and the step taken out.

Sign-off
--------

`signoff run signoff/vpc_slice.toml -j 12 --record` took 26 minutes, most of
it in the DRC deck (1,537 s). Verdict: SIGNOFF FAIL, 22 checks passed.

.. code-block:: text

   PASS  lock design size bench coverage equiv mutants rtl placement grid macros
         parasitics corners power constrained exceptions sdc routing ir lvs drc goals
   FAIL  slack        setup/func/ss_100C_1v60: -1.7006 ns, 35 of 9044 endpoints miss, by 21.83 ns in all
                      output_setup/func/ss_100C_1v60: -0.15218 ns, 3 of 184 endpoints
                      hold/func/ss_100C_1v60: -0.13056 ns, 10 endpoints (SRAM din0)
                      hold/func/tt_025C_1v80: -0.11819 ns, 30 endpoints
                      hold/func/ff_n40C_1v95: -0.071744 ns, 27 endpoints (scan inputs)
   FAIL  electrical   slew/func/ss_100C_1v60: 1758 pins over; worst u_lane2/_21722_/A1 4.924 ns
                      capacitance/func/ss_100C_1v60: 168 pins over
   FAIL  antenna      44 nets break an antenna rule
   FAIL  clocks       slew/func/tt_025C_1v80: 395.47 ps (at most 150), 22 of 4272 pins over
   FAIL  structure    9 unread inputs not listed under [[allow]]
   FAIL  crossings    217 crossings with no [[crossing]] entry
   FAIL  gatesim      nothing fails under the pending row vpc_slice:gatesim:final/build

.. list-table::
   :header-rows: 1

   * - Figure
     - func, ss_100C_1v60
     - func, tt_025C_1v80
     - func, ff_n40C_1v95
   * - setup WNS (ns)
     - -1.701
     - +2.566
     - +4.243
   * - hold WNS (ns)
     - -0.131
     - -0.118
     - -0.072
   * - mean core_clk arrival at the registers (ns)
     - 5.43
     - 3.01
     - 1.96

Shift mode has +11.27 ns of setup at the slow corner and the same hold misses.
Routing has no router marker, open or short. DRC (sky130A_mr.drc) finds
nothing and LVS matches every pin. The area is 449,740 um2 of cells (72,652
placed instances with the diodes, 48.2% of the core), 3.25 m of wire and
440,892 vias. Power on the workload is 125.6 mW, 97.4 mW of it in the
memories, and the static drop is 0.37% (6.6 mV) with the grid fed at the 144
strap ends. Power and drop rest on the memories' typical view and are
estimates.

Three of the failures were the configuration's and were mended after the run:
ahb_hburst, ahb_hprot, ahb_htrans[0] and err_data[31] are not decoded, as the
Interface specification states, and are now listed under [[allow]]; the
crossings got [[crossing]] entries (two resets, the handshake levels, the held
payloads as qualified); the memory address and mask pins, whose typical view
asks for a 0.04 ns transition, are listed under [[timing.macro_pin]]. With
those, `--only structure,crossings,electrical` passes structure and crossings,
and the fast-corner slew misses fall from 156 to 12 pins. The gate-level
bench passes on the final netlist, so its pending row was removed.
runs/signoff.csv holds the run's 17 recorded figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist (scripts/scan_shift.sh)
     - pass: a pattern passed through all eight chains (570, 570, 570, 570,
       570, 570, 571 and 281 flops)
   * - four-state reset, final netlist (scripts/reset_x.sh)
     - fail: scan_out[0] is unknown after reset. Chain 0 ends on a lane 0
       datapath flop that has no reset, and the check judges scan_out with
       the control outputs. Every other judged output is 0 or 1.
   * - clock skew and insertion (make clock-report, sign-off SPEF)
     - fail: core_clk skew 1.239 ns and insertion 5.861 ns at the slow
       corner (targets 0.3 and 4 ns), 0.393 ns and 2.123 ns at the fast
       corner; fab_clk 0.172 ns and 1.696 ns, within both
   * - floorplan and scan targets (make check-floorplan)
     - pass, utilization 44.96% at floorplan
   * - clock report on a bad tree (make clock-report-bad)
     - fails as it must: a lane flop's CLK and a memory's clk1 cut from the
       clock-tree database are reported as having no clock arrival

Causes and next steps
---------------------

The antenna repair at global route did the most harm. Its 30% margin and five
rounds put 11,036 diodes on long nets, which turned +0.123 ns of setup into
-1.232 ns and left pins with transitions of several nanoseconds that no
repair step saw afterwards. The next run repairs antennas with jumpers and no
margin, runs repair_design after the diodes, and repairs hold in an ECO stage
on the routed database with the sign-off's SPEF. A trial of that
order in a side folder (repair_design, incremental routing and legalization
after the diodes) stopped with EST-0104 (inconsistent parasitics state) right
after the antenna repair, so no routed result came of it. The clock tree needs its
balancing step to reach the 0.3 ns target at the slow corner with routed
parasitics, and the write-port registers in the strips have slow clock edges
at their leaves.

IHP reference
-------------

The IHP reference was synthesized again from the frozen RTL (make ihp-synth,
make ihp-timing): 34,895 cells, worst setup slack +1.422 ns at
slow_1p08V_125C before layout (core_clk), +6.762 ns on fab_clk, and
`signoff run --early` passes its constraint checks. The bench passes 15 of 15
on its RTL. Hold at its SRAM write inputs was not timed again.
