Runs r41 and r42: revision 0x02 with the fetch flags' reset mend
================================================================

The lanes' engine fetch flags (slot_engine, fetch_engine_even and
fetch_engine_odd) kept the asynchronous core reset in revision 0x02's earlier
mend. They drive the enable and D input of u_lms's capture register, which has
no reset and whose value the write burst writes back. A fall between the last
read's fetch edge and its capture edge cleared them at once, so the capture
register kept the previous word, while a synchronizer whose first stage met
the fall in its setup window raised stop only at the third edge. The engine
then armed at the second edge and started the burst at the third, and the burst
wrote word 1's value over word 2 in lanes 0 to 2. Commit d34b20e clears the
three flags from stop at a clock edge, and vpc_lane's reset assertion now also
watches the D and enable terms of the capture register, the addend registers
and the forward buffers. reset_sweep gained a case that drops the reset at 28
quarter-cycle offsets across the read-modify-write of an indirect write and of
an err beat (f6fd570), and make reset-check-bad a third copy with the flags on
the asynchronous reset again (e52d5e7).

A fan-in trace of the revision's sources (flow/trials/reset_fanin.sh, Yosys
netlist, SRAM counted as one stage from its read pins to its read data) lists
the registers on the asynchronous core reset by register stages from the
memory pins:

.. code-block:: text

   sources of 3943124 (before the mend), within 3 stages of the write pins:
     3  u_lane0..3.fetch_engine_even, fetch_engine_odd (8 found)
   sources of d34b20e, within 3 stages of the write pins: 0 found
   sources of d34b20e, within 3 stages of the read pins:
     2  sym_in_ready
     3  credit_return, err_ready, u_ingress.credits[0..2]
   sources of d34b20e, write pins within 12 stages: err_ready and sym_in_ready
     at 4, credit_return and the credits at 5, the egress and the symbol
     path's pipeline flags at 6 to 11

Bench and assertion results
---------------------------

.. list-table::
   :header-rows: 1

   * - Sources
     - reset_sweep's new case
     - Bench (sky130 and IHP layers)
   * - revision 0x02 of 3943124 with vpc_lane's new assertion terms
     - fails at its first fall (quarter 16 of the indirect write, the cycle
       before the last word's capture edge), vpc_lane.sv:160
     - 13 of 16: core_reset, both_resets and reset_sweep fail on the
       assertion
   * - revision 0x02 of 3943124 as it was
     - passes (kkkkkkkkkkkkkkkkkkkkaaaaaaaa in both sweeps); zero-delay
       simulation always sees stop at the second edge
     - 16 of 16
   * - d34b20e (the mend)
     - passes, the same pattern
     - 16 of 16; coverage passes; mutant survivors 30, 98 and 106, as before

Run r41
-------

``VARIANTS=eco1 make signoff`` from an empty build folder in a clean clone of
f6fd570 (01:12) stopped in the global route stage at 01:30:

.. code-block:: text

   stage groute: setup wns -0.923 ns tns -1.5 ns, hold wns 0.012 ns
   stage groute: 419 memory pins buffered, 0 pin buffers moved back to their pins, 0 resized
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: 5_1_groute.tcl, 109 GRT-0232

repair_long_nets reroutes its buffers inside the incremental router with the
settings of the last global_route call (no congestion allowed, 50
iterations), and one gcell at the mouth of the channel between lanes 2 and 3
(2,222 to 2,229 um, 842 to 849 um) was left with an overflow of 1 (usage 14
against 13, read_results[110], [123] and [125] among its nets). The worst
path at that point ran from u_ingress.tone[5] to u_lane1/read_odd through a
nand2_2 below the south memory row that drove 0.445 pF of wire round the
reserved centre channel to its load in the band. c6b56c2 lets the resizer's
own rerouting leave overflow and gives the incremental route after each
legalization 100 iterations and no such allowance, so the stage still stops
on overflow before detailed routing. On r41's clock-tree database the stage
then ran to its end (setup +0.645 ns, hold +0.023 ns).

Run r40's margin miss
---------------------

On r40's final database the margin report failed on detour_net5847, at
1.471 ns against the 1.2 ns margin. The net (a buf_8 driving the SCE pins of
three clock gates and 26 antenna diodes, 1,994 um of route) was split in both
touch-up rounds, but split_net_on_route moved only the functional loads, and
the diodes beside them stayed on the driver's net, keeping the route's far end
on the driver:

.. list-table::
   :header-rows: 1

   * - r40
     - Loads on the driver's net
     - Route
     - Worst transition
   * - before the touch-up
     - 3 SCE pins, 26 diodes
     - 1,994 um, 0.353 pF
     - 1.475 ns
   * - after round 1
     - 1 SCE pin, the first split buffer, 26 diodes
     - 2,015 um, 0.414 pF
     - 1.453 ns
   * - after round 2
     - 1 SCE pin, the second split buffer, 26 diodes
     - 2,029 um, 0.346 pF
     - 1.471 ns

Round 2 placed its buffer at the end of a diode's leftover branch. f2198cb
makes each diode follow the nearest load that the net had before the split,
in the ECO and in the touch-up. Run again on r40's 5_4_finish database with
this rule in the touch-up alone, the touch-up moved 25 of the net's diodes,
cut it to 870 um, and ended with 0 data nets over the margins (setup
0.746 ns, hold 0.095 ns, no antenna fault after its antenna stage); that
trial held the stage to four cores, so its routing may differ from a run at
the stage's own thread count.

Run r40's clock skew
--------------------

Per-register core_clk latency over r40's registers at the slow corner, as the
clock report measures it:

.. list-table::
   :header-rows: 1

   * - Point in r40
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - end of the balance, before its legalization (the balance's view)
     - 3.354
     - 3.608
     - 0.254
   * - clock-tree database, placement parasitics
     - 3.209
     - 3.609
     - 0.400
   * - routed database, the ECO's first extraction
     - 3.126
     - 3.798
     - 0.672
   * - final database, the sign-off's extraction
     - 3.119
     - 3.785
     - 0.666

About 0.4 ns of the spread was in place at the clock-tree stage. The balancing
inserts each chain of delay cells on one spot and was legalized only after its
last round; that legalization spread lane 3's g_word[0] chain and made that
branch 0.17 ns later than the balance had seen. 60bd0ea legalizes after every
round; on r40's placed database the stage's skew with placement parasitics
then fell to 0.243 ns. Routing moved single branches by -0.18 to +0.42 ns
(mean +0.05 ns): the latest branch, lane 3's g_word[0], hangs at the far end
of the trunk's quarter-2 net, routed 1,479 um with 677 um on met1 and met2,
and its first clkbuf_1 saw 0.139 ns of wire delay against the estimate's
0.026 ns. The earliest registers were two leaf groups of lane 0 under trunk
tap 1, 0.1 ns earlier than estimated. The touch-up also upsized and cloned
one leaf buffer below a clkdlybuf4s18_1, which then drove three clkbuf_16 with
a 0.57 ns edge, and its 37 registers came 0.3 ns later, the second-latest
branch. A register trim in the ECO on the extracted parasitics, tried in the
timer alone on r40's databases (swaps and removals of delay cells, the same
moves as the ECO's port trim), narrowed the skew to 0.35 to 0.38 ns; it was
not routed and is not in the flow.

Run r42
-------

``VARIANTS=eco1 make signoff`` from an empty build folder in a clean clone of
60bd0ea, started at 02:11 with the build link /var/cache/nagara/build42, in
one pass. Its flow differs from r41's by c6b56c2 (global route), 60bd0ea
(clock-tree balancing) and f2198cb (diodes follow their loads when a net is
split). Synthesis gave 55,587 cells, and spare placement 742 spares and 106
ties in 53 groups. The clock-tree and global route stages repeated the trials
on r41's placement exactly.

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after detailed placement
     - +0.696
     - not judged
   * - after the clock tree and its balance (447 delay cells)
     - +0.452
     - +0.100
   * - global route, first estimate
     - -0.454
     - +0.023
   * - end of global route
     - +0.627
     - +0.033
   * - ECO, first extraction, before repair
     - +0.514
     - +0.051
   * - ECO, end of round 3
     - +0.819
     - +0.150
   * - touch-up, first extraction
     - +0.820
     - +0.132
   * - touch-up, third extraction (no miss)
     - +0.853
     - +0.123
   * - sign-off, ss_100C_1v60 / ff_n40C_1v95
     - +0.854
     - +0.123

The global route stage's resizer reroutes ended without the overflow that
stopped r41. Detailed routing ended with 0 violations (23 min). The ECO's
three rounds split 8 nets on their routes and took 40 min; its third round
made no progress and left 18 slew and 8 capacitance violators of its own
view to the touch-up. The finish stage left no antenna fault after three
rounds. The touch-up's first round upsized and cloned 8 clock leaf buffers
(195 register clock pins over 140 ps at the typical corner) and split or
buffered 10 nets, its second round one more, and its third extraction showed
no miss (04:23). The GDS was written at 04:24.

Sign-off and own checks
-----------------------

In the same make run ``signoff run signoff/vpc_slice_eco1.toml --record``
gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), and ``--release`` with ``--out
build/signoff/vpc_slice_eco1.release`` gave SIGNOFF PASS with 30 checks
passed, the record among them (19 of 19 figures). The record is
runs/signoff.csv as --record wrote it (commit 0d3afd5).

.. list-table::
   :header-rows: 1

   * - Figure
     - r40 (final stage at 31f1efe)
     - r42
   * - setup, ss_100C_1v60
     - +0.980 ns to an output port, +0.990 ns to a register
     - +0.854 ns to a register (sym_out_ready to u_egress.cnt_tones[28]),
       +0.858 ns to an output port
   * - hold, ss / tt / ff
     - +0.396 / +0.177 / +0.094 ns
     - +0.309 / +0.177 / +0.123 ns
   * - electrical
     - 0 pins over; worst 0.313 ns at a memory address pin
     - 0 pins over; worst 0.381 ns at a memory address pin
   * - cell area, wire length
     - 469,373 um2, 3.275 m
     - 477,178 um2, 3.315 m
   * - IR drop, power (est.)
     - 0.48% (VDD) and 0.59% (VSS), 125.5 mW
     - 0.49% (VDD) and 0.50% (VSS), 125.7 mW
   * - LVS
     - 483,202 instances, 64,486 nets, 417 ports
     - 482,910 instances, 64,918 nets, 417 ports
   * - margins for a metal-only change (own check)
     - fail: detour_net5847 at 1.471 ns; setup 0.739 ns, hold 0.094 ns
     - pass: 0 data nets over; setup 0.698 ns, hold 0.123 ns
   * - core_clk at the slow corner (own check)
     - skew 0.666 ns, insertion 3.785 ns
     - skew 0.562 ns (3.179 to 3.741 ns), insertion 3.741 ns; memories'
       lead 0.134 to 0.522 ns; fast corner 0.188 ns
   * - spares (own check)
     - 672 spares and 96 ties in 48 groups
     - 742 spares and 106 ties in 53 groups (1.30% of the cells, 1.71% of
       the cell area); a21oi_2 at 249.8 of 277.6 um

Scan shift (8 chains), four-state reset, floorplan, spares, memory pins
(0.381 ns at worst against 0.5 ns), read data (2.280 ns or more against
1.5 ns, est.), clock power and views passed. Every own check's bad case failed as its target
expects; margin-report-touched-bad, which r40's database failed, passes here,
and make reset-check-bad's three copies each failed in core_reset,
both_resets and reset_sweep. The whole make ended at 05:22 (3 h 11 min) with
status 2, from the clock report alone. The IHP
reference of the same sources meets 75 MHz at slow_1p08V_125C before layout
(+2.580 ns, 35,222 cells), and its sign-off run of lock, function, logic and
goals passed 12 checks; ``make prove`` and ``make prove-bad`` passed.

The earliest core_clk registers (3.179 ns) are lanes 2 and 3's read-address
registers and spare group 33's flops on one leaf of the south stem tap's tree,
and the latest (3.741 ns) are lane 0's LMS word-2 buffers and operand
registers at the leaves of their gated trees in the band. The skew stays open
in signoff/pending (clock_tree).

What is open
------------

- core_clk skew 0.562 ns against the plan's 0.3 ns;
- the register trim in the ECO and the touch-up's clock-leaf clones below a
  weak delay cell, found on r40's databases, are not acted on;
- the diode rule of f2198cb ran in r42's ECO and touch-up; the trial on r40
  ran it in the touch-up alone, at four threads.
