Runs r38 and r39: revision 0x02 at the frozen outline, and the tone counter's placement
=====================================================================================

Run r36 (runs/r36_eco1_layout.rst) failed the sign-off's die-area goal
because the floorplan had sized the die from revision 0x02's own netlist, and
its margin report missed the 0.6 ns setup margin on the tone counter's path.
Run r38 lays the revision out at the frozen outline, a trial on r38's
placement moves the tone counter, and run r39 lays the revision out with
that move. Neither run had finished when the session's work had to land.

Run r38
-------

``VARIANTS=eco1 make signoff`` from an empty build folder in a clean clone of
5b7e75a, whose floorplan sets the die to 2,970 x 1,980 um. The floorplan
report reads 55,318 cells, 319,926.8 um2 of cells, a core of 2,949.52 x
1,958.40 um and 44.95% utilization, and scripts/power_sources.tcl prints
from its grid stage exactly the feed points of vpc_slice_eco1.toml. Placement
gave 700 spares and 100 ties in 50 groups, worst slack +0.358 ns after
detailed placement, +0.014 ns setup and +0.064 ns hold after the clock tree,
and at the end of global route +0.461 ns setup and +0.002 ns hold with no
overflow (4.030 m of wire). r38 was stopped by hand during detailed routing
once the trial below had decided the next placement.

The tone counter
----------------

The placer sets u_egress.cnt_tones and its incrementer in the south stem, at
x = 1,610 to 1,710 um and y = 115 to 180 um, next to the counter snapshot in
u_cdc that reads its 32 outputs. Its enable comes from sym_out_ready, whose
pin is on the east edge at y = 800 um, and on r36 it crossed about 1.9 mm in
seven repeaters before ten levels of carry logic (2.2 ns of wire), which no
repair could shorten. The trial (flow/trials/tone_counter_trial.tcl) takes
r38's global placement, traces the counter's input cone from its D pins back
to registers, keeps the cells within 300 um of the counter (159 cells with
the 32 registers), and moves them as one cluster by (+1,211.1, +107.8) um to
a centre of (2,870, 250) um, in the empty south strip below the east port.
Stages 3_2_stitch to 5_1_groute then ran as committed on that database.

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - r38
     - trial, counter moved
   * - after placement repair
     - +0.439 ns
     - +1.006 ns
   * - after detailed placement
     - +0.358 ns
     - +0.777 ns
   * - after the clock tree (setup / hold)
     - +0.014 / +0.064 ns
     - +0.501 / +0.066 ns
   * - end of global route (setup / hold)
     - +0.461 / +0.002 ns
     - +0.727 / -0.067 ns
   * - worst core_clk endpoints, placement parasitics on the global-route database
     - sym_out_valid 0.60 ns, cnt_tones[31] 0.66 ns
     - cnt_tones[29] 0.78 ns, sym_out_valid 0.81 ns
   * - overflow, wire length
     - none, 4.030 m
     - none, 4.078 m
   * - spares
     - 700 and 100 ties in 50 groups
     - 714 and 102 ties in 51 groups

The moved cluster gains about 0.27 ns at global route, and the egress's own
handshake (sym_out_valid from sym_out_ready) is then within 0.03 ns of the
counter, so a further move gains little. The hold miss at global route is
left to the ECO's hold repair, as r36's was. 3385e8a puts the same move into
3_1_global.tcl for every variant but base, so release 1.2's placement does
not change.

Run r39
-------

``VARIANTS=eco1 make signoff`` from an empty build folder in a clean clone of
3385e8a, started at 18:13. Its placement repeats the trial's figures exactly
(159 cells moved, +1.006 ns after placement repair, +0.777 ns after detailed
placement, 714 spares in 51 groups, +0.727 ns and -0.067 ns at the end of
global route). Detailed routing ended with 0 violations in 17 min (18:49).

On the ECO's first extraction setup is +0.395 ns and hold -0.095 ns, against
+0.153 ns and +0.048 ns on r36's. The worst core_clk endpoints there are output
ports (sym_out_tone[5] +0.39 ns, sym_out_data[78] +0.58 ns) and
u_lane2/low_im_re[18] (+0.59 ns); the tone counter is not among the first
eight. Round 1's repairs ended at +0.771 ns and +0.150 ns in the ECO's own
view. Its detailed routing stopped on DRT-1231 (u_regs/tone_count[5] RESET_B
without an access point) and went on in a new session from the saved
database, as the ECO provides. The run was still in that routing at 20:00,
when the session's work had to land; its stages are in its build folder, and
the same command goes on from the last stage whose key it wrote (5_2_route),
so the ECO runs again from the routed database.

What followed
-------------

r39 was not carried on. Its RTL lacks the mend of the crossings' core side
(33c25dc), so revision 0x02 was laid out again in run r40 from an empty build
folder, with the same floorplan and the same tone counter move
(runs/r40_reset_mend_layout.rst).
