Run r36: revision 0x02 with the reset and COEF_DATA mends, laid out anew
=======================================================================

Run r36 is revision 0x02's layout from an empty build folder in a clean clone
of commit 7c4614a (``make eco1-src``, then ``make eco1-layout``), with the
eco/rev02.patch of that commit: the err_valid_line rule, the COEF_DATA timing
of indirect reads and the synchronous clear of the registers that feed the
memory ports. No later commit changes the patch. The touch-up stopped twice on
a placement padding fault that the finish stage had left, and the run went on
from the finish stage's database with ``VARIANTS=eco1 make signoff`` at
commit 1a99fd5, whose content keys found every earlier stage current. The run
was still in the touch-up when the session's work had to land, so the layout
is not finished and nothing was signed off on it: the touch-up's third run
crashed in OpenROAD's setup repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis and placement
     - 55,318 cells entering layout, 45.05% at floorplan; 49 spare groups
       (38 at dense squares) with 686 spares and 98 ties; worst slack
       +0.336 ns after placement repair and +0.255 ns after detailed
       placement (r32, release 1.2: +0.680 ns)
   * - clock tree
     - two clock gates cloned, 51 moved to their registers, 519 delay cells
       balance the branches; setup +0.024 ns, hold +0.100 ns (r32: +0.607
       and +0.090 ns)
   * - global route
     - root net routed alone, 1,097 um of guides against 3,981 um in the
       first global route, 187 signal nets of the centre channel routed
       again around it, no overflow; setup -0.705 ns before repair, +0.160 ns
       and hold +0.020 ns at the end of the stage
   * - detailed route
     - 0 violations after 15 guide passes
   * - ECO rounds 1 to 4
     - round 1: 38 size-0 drivers upsized, seven detoured chains
       straightened, one clock net split, 928 new or resized cells and 2,088
       nets routed again; on the extraction after rounds 1 to 3, setup
       +0.165, +0.209 and +0.203 ns, hold +0.141, +0.149 and +0.150 ns, with
       154, 38 and 25 slew and capacitance violators of the margins; rounds
       2 to 4 changed 56, 11 and 2 cells. The worst setup endpoint is
       u_egress.cnt_tones[19] from sym_out_ready in every round, where the
       repair gains no more than 0.06 ns
   * - finish
     - antenna rounds 147, 13, 3, 3 and 1 nets over the rule. One net,
       u_lane3/_00184_ (met1 side-area ratio 837 against 400 at
       u_lane3/high_im_re[18] D), is left: the router adds no second diode
       to a net that has one (GRT-0243)
   * - touch-up, first run (7c4614a)
     - round 1 (8 nets over the margins' slew and capacitance, 141 register
       clock pins over 140 ps behind 5 clock buffers, setup +0.172 ns) stopped
       at check_placement with DPL-0033, a padding fault
   * - touch-up, second run (e6acdae)
     - the changed cells legalized again with the ties' padding; the check
       failed again, because the fault was already in the finish stage's
       database: its antenna repair had set a diode (ANTENNA_1218) right
       beside spare_g019_tie_gate, which check_placement -verbose names,
       while the ECO's and the routing stage's databases pass the check
   * - touch-up, third run (1a99fd5)
     - the diode beside the tie legalized again with the ties' padding
       (2.3 um); round 1 of 26 new or resized cells and 44 nets routed
       again, the antenna net keeping its fault through five more rounds;
       round 2 of 4 cells and 8 nets, after whose fourth antenna round no
       net broke the rule. Extraction 3 met the sign-off's limits (setup
       +0.161 ns, hold +0.107 ns, no slew or capacitance violator, no clock
       pin over 140 ps) but not the 0.6 ns setup margin, and the setup repair
       of round 3 crashed OpenROAD (signal 11 in Resizer::stitchTrees, called
       from its buffer-removal move). The stage ended there, at 14:13, without
       a final database
   * - antenna stage (5_6_antenna.tcl)
     - not reached in the run. On a copy of the finish stage's database it
       placed one diode_2 beside u_lane3/high_im_re[18] D, routed the net
       again (0 violations) and left 0 nets over the rule, in 11 min

Stage times: synthesis to detailed placement 9 min, clock tree 3 min,
global route 19 min, detailed route 36 min, ECO 1 h 23 min (its first
detailed routing 37 min), finish 39 min.

Beside the layout
-----------------

In the IHP lane of the same ``make signoff``, ``make prove`` and ``make
prove-bad`` passed (the revision's four new jobs among them), the IHP
reference of revision 0x02 meets 75 MHz at slow_1p08V_125C (+2.840 ns for
core_clk, +6.601 ns for fab_clk, 34,744 cells), and ``signoff run
signoff/vpc_slice_ihp_eco1.toml --only lock,function,logic,goals`` passed
its 12 checks (bench 16 of 16, gatesim 24 of 24, equiv and rtl 6 of 6,
crossings 12 of 12, coverage, and mutants with survivors 29, 97, 98, 105
and 106), and so did its early check (sdc 23 of 23).

``signoff run signoff/vpc_slice_eco1.toml --only
lock,design,bench,coverage,mutants`` on the patched copy passed: bench 16
of 16 items, lines and branches 100% (517 and 207), mutants with 29 and
98, 105 and 106 surviving (29 of 30 and 17 of 20), each settled by a job of
make prove. CI (``make ci``, 9 steps) passed in clean clones with an empty
HOME at 7a0daf5 (13 min 42 s) and 4e0b8cd (16 min 8 s).

What is open
------------

- the touch-up's end, the antenna stage and the GDS of revision 0x02's
  layout; its sign-off with ``--record`` and ``--release``; the own checks of
  its database; its worst paths and layout picture. Since the crash the
  touch-up's setup repair skips buffer removal (-skip_buffer_removal), which
  has not run yet; release 1.2's touch-up never called that repair (its
  setup stayed above 0.6 ns);
- the setup margin: the ECO's last extraction showed +0.203 ns at
  u_egress.cnt_tones[19], where release 1.2 keeps 0.6 ns for a metal-only
  change, so the margin report on this layout will likely fail on setup;
- the touch-up's antenna rounds repeat on a net that the router will not
  give a second diode, about 3 min a round; the antenna stage after the
  touch-up is what clears it.
