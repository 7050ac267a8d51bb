Release run from an empty build folder
======================================

Run r27 is ``make signoff`` from an empty build folder in a clean clone of
commit 28c9aeb, on a 15-core machine of the ``chip`` image that had not built
the design before. It is the single run from an empty folder at one commit
that run r26 was not: r26's stages ran the scripts of three commits and its
touch-up ran four times in one build folder. Commit 28c9aeb differs from
r26's last scripts (439fa8c, 3b6da02) only in how two child sessions send
their error output to their log (Tcl's ``>&`` for ``> log 2>&1``, which had
written a file named '&1' in the project folder).

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - synthesis (sky130hd, flat with kept modules)
     - 14:52
     - 1 min
   * - floorplan to detailed placement
     - 15:03
     - 11 min
   * - clock tree
     - 15:06
     - 3 min
   * - global route, memory pin buffers
     - 15:30
     - 24 min
   * - detailed routing
     - 16:01
     - 31 min
   * - ECO (one round)
     - 16:31
     - 30 min
   * - finish (antenna rounds)
     - 16:50
     - 19 min
   * - touch-up (two rounds, three extractions)
     - 17:37
     - 47 min
   * - ``signoff run signoff/vpc_slice.toml -j 8 --record``
     - 18:08
     - 31 min
   * - own checks, views, bad cases, proofs
     - 18:30
     - 22 min

The whole ``make signoff`` took 3 h 39 min (14:51 to 18:30); the IHP
synthesis, its pre-layout timing and its two sign-off runs ran beside the
layout and ended at 14:57.

Stages
------

Every stage printed what r26's did. The ECO's one round again added or moved
98 cells and routed 197 nets again, its detailed routing went from 2,704
violations to 0 in 13 passes without a DRT-1231 stop, and the touch-up did
in one pass what r26 needed four for:

.. code-block:: text

   stage eco 1: setup wns 0.219 ns tns 0.0 ns, hold wns 0.100 ns
   stage eco1: 98 new or moved cells, 0 of their pins without an access point
   stage eco: round 1, 98 new or resized cells, 197 nets routed again
   stage eco: round 1 left no miss on its extraction
   stage touchup: extraction 1, 1 nets with slew or capacitance violators
   stage touchup: 132 register clock pins over 140 ps at the typical corner, behind 5 clock buffers
   stage touchup: round 1, 11 new or resized cells, 17 nets routed again
   stage touchup: extraction 2, 1 nets with slew or capacitance violators
   stage touchup: round 2, 1 new or resized cells, 2 nets routed again
   stage touchup check 3: setup wns 0.186 ns tns 0.0 ns, hold wns 0.056 ns
   stage touchup: extraction 3 shows no miss

Results
-------

``signoff run signoff/vpc_slice.toml --record`` in ``make signoff`` gave
SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and record
not applicable). The figures it wrote to runs/signoff.csv are the ones
already committed from r26: the file did not change, so commit 28c9aeb holds
r27's record as it is. ``signoff run signoff/vpc_slice.toml --release -j 6``
then ran on r27's database in the same clone at 28c9aeb (18:15 to 18:46) and
gave SIGNOFF PASS with 30 checks passed, the record among them (19 of 19
items).

Every figure of the sign-off's report.json equals r26's: setup +0.186 ns
(ss), +3.398 ns (tt), +4.646 ns (ff); hold +0.371, +0.141 and +0.056 ns;
63,357 placed cells with 458,049 um2; 124.39 mW with 7.69 mW in the clock
network; IR drop 0.51%; port skew 0.258 ns; clock slew 126 ps; 0 router,
DRC and antenna violations. The worst paths are in
runs/r27_worst_paths.txt (setup at ss_100C_1v60 and hold at ff_n40C_1v95, as
the sign-off reported them).

Every own step of ``make signoff`` passed except the clock report:

.. code-block:: text

   clock core_clk slow  3991 sinks  latency 3.064 to 3.589 ns, mean 3.312  skew 0.526 ns  insertion 3.589 ns  memories lead 0.082 to 0.555 ns (at most 0.800)  fail
   clock core_clk fast  3991 sinks  latency 1.088 to 1.284 ns, mean 1.175  skew 0.196 ns  insertion 1.284 ns  memories lead -0.006 to 0.200 ns (at most 0.800)  fail
   clock fab_clk  slow   281 sinks  latency 1.439 to 1.722 ns, mean 1.643  skew 0.283 ns  insertion 1.722 ns  pass
   macro_pins: 417 pin buffers, 0 chained, farthest 37.14 um (u_lane0/macro_pin_354155, u_lane0/u_ram_even.u_sram/addr0[4])
   macro_pins: 456 memory inputs, worst transition 0.355 ns (at most 0.500), 0 failures
   clock_power: estimate at tt_025C_1v80 with OpenSTA's default activity and the typical-only memory view: total 169.170 mW, Clock group 10.659 mW (6.30%)
   read_data: pass, 8 memories at 1.500 ns or more at ss_100C_1v60 (worst u_lane3/u_ram_even.u_sram, 2.442 ns)
   IHP: worst setup slack core_clk: 2.765 ns (period 13.333 ns, slow_1p08V_125C), 35,052 cells

Scan shift, four-state reset, floorplan and views passed, and so did every
bad case (scan shift, reset, clock report, memory pins, read data, floorplan,
views) and ``make prove`` and ``make prove-bad``.

Where the skew comes from
-------------------------

The clock paths of the two ends of core_clk's register spread, read on the
sign-off's slow extraction without the SDC's derates:

.. code-block:: text

   3.064 u_lane1/slot_forward (south stem): clock_trunk_root (clkbuf_16, 0.470) > clock_delay_13553 (clkdlybuf4s18_1, 1.023)
         > clock_trunk_stem (clkbuf_16, 1.386) > clock_delay_1123664 (clkbuf_1, 1.667) > clock_trunk_stem_tap (clkbuf_16, 1.932)
         > clkbuf_0 (clkbuf_16, fanout 5, 2.314) > clkbuf_2_0 (clkbuf_16, fanout 9, 2.754) > clkbuf_leaf_5 (clkbuf_16, fanout 5, 3.064)
   3.569 u_egress.g_entry[5].tone_field[*]: clock_trunk_root (0.470) > clock_trunk_quarter3 (clkbuf_16, fanout 16, 1.223)
         > four delay cells (clkbuf_1, clkbuf_1, clkbuf_2, clkdlybuf4s25_1, 2.713) > u_tone_gate (sdlclkp_4, 3.050)
         > two clkbuf_16 levels (3.569)
   3.589 u_lane0/other_re[*]: clock_trunk_root (0.470) > clock_trunk_quarter1 (clkbuf_16, fanout 13, 1.089)
         > u_lane0/u_pipeline_gate (sdlclkp_4, 1.602) > clkbuf_0 (clkbuf_16, fanout 5, 2.134) > clkbuf_2_1_0 (fanout 12, 2.753)
         > clkbuf_leaf_31 (fanout 5, 3.256) > clock_split_513540 (clkbuf_8, fanout 4, 3.588)

The late end is the depth of the builder's tree below lane 0's pipeline
gate: four levels of 0.33 to 0.62 ns under the gate, the last of them the
touch-up's split buffer, where fanouts of 4 and 5 would allow fewer levels.
The egress tone gate's branch is late by its balancing chain: the four cells
ahead of the gate add 1.49 ns, and the branch ends 0.26 ns after the
registers' mean, about one clkbuf_1 (0.24 ns on this path). The early end is
the south stem's free registers: the stem's two balancing cells
(clock_delay_13553 and clock_delay_1123664, 0.83 ns together) and the three
clkbuf_16 levels below its tap leave them 0.25 ns before the mean.

Trial: resizing the tree's cells alone
--------------------------------------

flow/trials/clock_size_trial.tcl (not part of the flow) asks how far the
skew falls if only the sizes of the core_clk tree's own cells change, in the
timer alone: no legalization or routing, each net keeping the sign-off's
slow extraction, the SDC's derates removed, data paths not timed. Each step
tries every other size of every clock cell on the paths to the eight
earliest and eight latest registers and keeps the best; the script undoes
its changes at the end and must read the start's figures again, which it did
(0.526 ns).

.. code-block:: text

   start: skew 0.526 ns (3.064 to 3.589, mean 3.312), memories lead 0.082 to 0.555, insertion 3.589
   step 1: clock_delay_13553 clkdlybuf4s18_1 -> clkdlybuf4s25_1: skew 0.473 ns (3.116 to 3.589)
   step 2: clock_split_513540 clkbuf_8 -> clkbuf_16: skew 0.464 ns (3.116 to 3.581)
   step 3: clock_delay_1703722 clkdlybuf4s18_1 -> clkdlybuf4s25_1: skew 0.451 ns (3.130 to 3.581)
   step 4: clock_delay_1283680 clkbuf_1 -> clkbuf_16: skew 0.425 ns (3.156 to 3.581)
   step 5: clock_split_583547 clkbuf_8 -> clkbuf_16: skew 0.436 ns (3.145 to 3.581)
   step 6: no size of the 13 cells on the eight earliest and latest registers' paths lowers the cost
   undone: skew 0.526 ns (3.064 to 3.589, mean 3.312), memories lead 0.082 to 0.555, insertion 3.589

Sizing alone reaches 0.425 ns and stops: the latest registers sit below
clkbuf_16 cells already, so only fewer levels under lane 0's pipeline gate,
one delay cell fewer ahead of the egress tone gates, or one more cell ahead
of the stem's tap can close the remaining 0.125 ns. The trial's cost counts
each register within 0.03 ns of an end, and that term made step 5 take a
change that widened the spread from 0.425 to 0.436 ns; the cost's weights
are a weakness of the trial, not a finding. Run on the ECO round's database
and extraction, the same trial ended at 0.438 ns after eight steps.

Open and unchecked
------------------

* The skew target (0.3 ns) stays open at 0.526 ns, and the memories' lead at
  the fast corner at -0.006 ns; no flow change for them has been run.
* The trial above times no data path, so the setup and hold cost of its
  changes is unknown, and nothing of it was legalized or routed.
* The pin access check still sees only a cell's own access points (``make
  pin-access-bad`` fails), and a DRT-1231 stop is still recovered by routing
  every net again; no round of r27 stopped.
