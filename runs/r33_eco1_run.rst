Run r33: revision 0x02 as a metal-only ECO on release 1.2
=========================================================

Run r33 is ``make signoff`` in a clean clone of commit 65e27ed, in a build
folder that held run r32's build/flow. The layout stages were current by
their content keys, so ``make gds`` rebuilt nothing, and the base's final
database is r32's, byte for byte. The base's sign-off, its own checks and bad
cases, the ECO, its sign-off and its own checks then ran as make signoff runs
them. This is not release 1.3: that needs the same from an empty build folder.

The change
----------

Release 1.2's netlist has no beat_applied net. Synthesis splits the term into
u_update/_0686_ (nor3_4 _1190_: update_en and the upper part of the range
test) and u_update/_0759_ (nand2_2 _1263_: the lower part), and the two feed
exactly three gates, always together. The ECO gates _0759_ with the OR of the
four err_valid_line bits of the beat register, in two spare groups.

.. code-block:: text

   eco1: OR of the valid lines in spare_g028, AND with the range test in spare_g029
   eco1: revision bit 0 moves u_regs/_0895_/B from HI to LO
   eco1: revision bit 1 moves u_regs/_0876_/B from LO to HI
   eco1: 5 spares used, 16 nets routed again
   eco1: contact of u_update/beat\[29\] moved from 1486.72 52.88 to 1486.665 52.88 um onto its pin
   eco1: contact of eco1_no_error_lines_01 moved from 1516.85 121.21 to 1516.83 121.21 um onto its pin
   eco1: contact of spare_g029_gate_low moved from 1498.91 284.07 to 1498.85 284.07 um onto its pin
   eco1: 0 nets break the antenna rule

The stage took 10 minutes (20:02 to 20:12). Detailed routing of the sixteen
edited nets went from 43 violations to 0 in four passes. Its DEF is the same,
byte for byte, as a trial of the same script on a copy of r32's database
outside the run.

Contacts beside their pins
--------------------------

In the first trials the router set three new contacts whose li1 pads stood
0.02 to 0.06 um beside their li1 pins, and make eco1-li1 found three
differences on li1 against the base's GDS. That is a change of a base layer.
The router's pin access held to vias inside li1 pins
(``pin_access -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1``) found
no access for five pins elsewhere in the block and stopped with DRT-1231, and
moving the preferred access points into their pins did not bind the router,
which chose among all the access points. The stage now moves each new contact
whose pad is not on its pin onto the pin, along its own met1, and keeps every
contact that the base already had. With that, li1 and licon have no
difference, and the sign-off's DRC and LVS pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the contact moves
     - r33
   * - li1 (67/20) against the base
     - 3 differences
     - 0
   * - licon (66/44) against the base
     - 0
     - 0
   * - sign-off DRC, LVS
     - pass, pass
     - pass, pass

The frozen table
----------------

The frozen check holds every layer in [frozen].layers unchanged. A first
configuration that listed the ECO's own layers, mcon to met4, failed on
every new wire and via. Listing li1 fails too, on every new contact, because
an mcon via carries a li1 pad. The configuration therefore lists via4 and met5,
keeps base_layers, clock_tree, ports, pins, pin_order and outline, and make
eco1-li1 stands in for li1.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vpc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS vpc_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r32)
     - Revision 0x02 (r33)
   * - setup, ss (output port, register)
     - +0.846, +0.853 ns
     - +0.846, +0.853 ns
   * - hold, ss, tt, ff
     - +0.428, +0.210, +0.113 ns
     - +0.428, +0.210, +0.113 ns
   * - worst paths through the changed nets
     - not applicable
     - setup +4.39 ns, hold +0.32 ns
   * - cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - nets rerouted
     - not applicable
     - 24
   * - wire length
     - 3,268,325 um
     - 3,269,114 um
   * - power (workload, tt), IR drop VDD and VSS
     - 126.1 mW, 0.50% and 0.44%
     - 126.0 mW, 0.49% and 0.43%
   * - core_clk skew and insertion (own check)
     - 0.563 and 3.789 ns
     - 0.562 and 3.792 ns

The release run, ``signoff run signoff/vpc_slice_eco1.toml --release -j 6
--out build/signoff/vpc_slice_eco1.release`` in the same clone, gave
SIGNOFF PASS, 31 passed, the record among them (19 of 19 figures within their bars).

Own checks
----------

On the ECO's database: scan shift through all 8 chains, the four-state reset
and the memory pins (0.355 ns, 0 failures) pass. The spare report passes: it names the five used spares with their connections, checks the other 695 spares and the ties as before, finds every kind within its reach (nor2_2 nearest its bound, at 285.4 of 301.3 um, since spare_g028 gave up both of its nor2 cells) and revision bit 0 on LO and bit 1 on HI, one load each.
The margin report passes: with the sixteen touched nets and the paths through them aside, 0 data nets are over the margins, setup is 0.781 ns and hold 0.098 ns, as on the base; each touched net is within the sign-off's limits.

.. code-block:: text

   touched net u_update/beat[27]: capacitance 0.0411 of 0.1071 pF, transition 0.592 of 1.500 ns, setup 6.775 ns, hold 0.360 ns
   touched net u_update/_0759_: capacitance 0.0193 of 0.1840 pF, transition 0.179 of 1.500 ns, setup 4.386 ns, hold 0.754 ns
   touched net eco1_beat_applied: capacitance 0.0426 of 0.2097 pF, transition 0.310 of 1.498 ns, setup 4.386 ns, hold 0.754 ns The clock report fails on core_clk skew alone,
0.562 ns against 0.3 ns, as on the base, whose tree the frozen check shows
unchanged. The views are written and pass their check, and the LEF equals release 1.2's byte for byte (make eco1-lef). The li1 and licon comparison finds 0 differences.

The bad cases of the new checks failed as their targets expect:
spare-report-used-bad, margin-report-touched-bad and eco1-li1-bad, beside
every bad case of release 1.2's checks and the proofs.

Not run or open
---------------

- ``make signoff`` from an empty build folder at the release commit, which
  makes release 1.3.
- eco/rev02_bench.patch is not in the lock yet.
- The margin report checks the touched nets' electrical figures at the slow
  corner only. In r33 it took the ECO's list of changed nets on trust; make
  eco1-connections, added after the run, compares the list with the
  connections of both databases, and on r33's databases found 16 nets
  changed and 16 listed, with no failure (its bad case fails as expected).
- The IHP reference of revision 0x02 has 35,405 cells against 34,996, almost
  all in the four lanes, whose RTL the patch does not touch; traced after the
  run (below) to synthesis's dependence on the rest of the design, not to
  the lanes' logic.

IHP cell count
--------------

Traced after the run with flow/trials/ihp_eco1_cell_count.sh, which
synthesizes three copies of release 1.2's RTL with release 1.2's IHP
settings: one with only the patch's revision value, one with only its new
rule in rtl/vpc_update.sv, and one with a term in rtl/vpc_update.sv that
nothing reads and synthesis removes. Cells of each module of the netlists
(the lanes are kept as their own modules, the rest is flat in vpc_slice):

.. code-block:: text

   1_synth.v                 34996  u_lane0 7484  u_lane1 7574  u_lane2 7574  u_lane3 7574  vpc_slice 4790
   1_synth_trial_id.v        34996  u_lane0 7484  u_lane1 7574  u_lane2 7574  u_lane3 7574  vpc_slice 4790
   1_synth_trial_rule.v      35405  u_lane0 7653  u_lane1 7653  u_lane2 7653  u_lane3 7653  vpc_slice 4793
   1_synth_trial_dead.v      34841  u_lane0 7519  u_lane1 7512  u_lane2 7512  u_lane3 7512  vpc_slice 4786
   1_synth_eco1.v            35405  u_lane0 7653  u_lane1 7653  u_lane2 7653  u_lane3 7653  vpc_slice 4793

The revision value changes nothing. The new rule alone gives revision
0x02's netlist exactly (35,405 cells, 406 of the 409 more in the lanes), and
a term that synthesis removes moves the lanes too, by -155 cells in all.
So the lanes' mapping depends on the rest of the design, whose logic they
do not share, and not on any change to the lanes' logic; the mechanism
inside Yosys and ABC (for example the order in which the logic reaches ABC)
was not traced. The lanes of the two netlists were not compared by a formal
equivalence check (a cone-by-cone SAT comparison of one lane had proved
about 400 of 17,000 points after six minutes and was stopped); the sign-off's
equivalence and gate-level bench checks of vpc_slice_ihp_eco1 passed on the
whole netlist.
