Run r36: revision 0x02 with the reset and COEF_DATA mends, laid out anew
=======================================================================

Run r36 is revision 0x02's layout from an empty build folder in a clean clone
of commit 7c4614a (``make eco1-src``, then ``make eco1-layout``), with the
eco/rev02.patch of that commit: the err_valid_line rule, the COEF_DATA timing
of indirect reads and the synchronous clear of the registers that feed the
memory ports. No later commit changes the patch. The stages up to the finish
stage ran once. The touch-up stopped six times on faults of its own script,
and after each mend the run went on from the finish stage's database with
``VARIANTS=eco1 make signoff``, whose content keys found every earlier stage
current. The seventh touch-up (67b192d) wrote the final database, and the
sign-off at 3027c65 gave SIGNOFF FAIL with 27 checks passed: ir and goals
failed, both because the floorplan had sized the die from revision 0x02's own
netlist, 2,967 x 1,978 um, where the outline is fixed at release 1.2's
2,970 x 1,980 um. r36's layout therefore cannot be delivered. 1c54ead fixes
the outline, and runs r38 and r39 lay the revision out again from empty
build folders.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis and placement
     - 55,318 cells entering layout, 45.05% at floorplan on a die of
       2,967 x 1,978 um; 49 spare groups (38 at dense squares) with 686
       spares and 98 ties; worst slack +0.336 ns after placement repair and
       +0.255 ns after detailed placement (r32, release 1.2: +0.680 ns)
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
   * - touch-up (67b192d)
     - extraction 1: setup +0.172 ns, hold +0.138 ns, 8 nets over the
       margins' slew and capacitance, 141 register clock pins over 140 ps
       behind 5 clock buffers; round 1 changed 26 cells (the diode beside
       spare_g019_tie_gate legalized again with the ties' padding) and routed
       44 nets again. Extraction 2: +0.166 and +0.105 ns, 2 nets, 22 clock
       pins behind 1 buffer; round 2 changed 4 cells and 8 nets, and its
       fourth antenna round left no net over the rule. Extraction 3: +0.161
       and +0.107 ns, no net and no clock pin over the margins, and the
       stage ended with "extraction 3 misses only the setup margin, which
       round 2 did not gain", in 52 min
   * - antenna stage (3027c65)
     - 0 nets over the rule, database left as the touch-up wrote it
   * - GDS and sign-off (3027c65)
     - SIGNOFF FAIL, 27 passed; ir and goals failed (below)

Stage times: synthesis to detailed placement 9 min, clock tree 3 min,
global route 19 min, detailed route 36 min, ECO 1 h 23 min (its first
detailed routing 37 min), finish 39 min, touch-up 52 min, sign-off 19 min.

The touch-up's six stops
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stop
     - Mend
   * - 7c4614a
     - round 1, check_placement, DPL-0033 (padding)
     - e6acdae legalizes the changed cells again with the ties' padding
   * - e6acdae
     - the same; the fault was already in the finish stage's database,
       where its antenna repair had set ANTENNA_1218 beside
       spare_g019_tie_gate
     - 1a99fd5 legalizes a cell within a site of a conb_1 again with the
       padding
   * - 1a99fd5
     - round 3, setup repair, signal 11 in Resizer::stitchTrees (buffer
       removal)
     - 31caebf: -skip_buffer_removal
   * - 31caebf
     - round 3, setup repair, RSZ-0074 on _0346_ (_1515_/Y), a net of the
       tone counter's path
     - ab156eb ends the stage when no net or clock pin is left and the last
       round gained less than 0.02 ns of setup
   * - ab156eb
     - the same RSZ-0074: the new rule and the older no-progress rule both
       require no slew miss in the sign-off's own reports, which list every
       memory address and mask pin against the view's 0.04 ns, and neither
       could fire
     - 67b192d counts slew lines with a limit of 0.1 ns or more, as the
       touch-up's own list of nets does (0 on all three extractions)
   * - 67b192d
     - the antenna stage after the touch-up, "invoked return outside of a
       proc", with 0 nets over the rule
     - 3027c65 ends the stage with exit

After 67b192d's touch-up had written final.odb, the antenna stage stopped,
and make kept the final stage's key unwritten. The stage was not run again
under make: at 3027c65 the antenna script ran by hand in the same build
folder with make's own command line, reported 0 nets over the rule and left
final.odb byte for byte as the touch-up wrote it (md5 compared), and the
final stage's key was then written by hand from scripts/stage_key.sh over
the stage's inputs of that commit, which differ from those of the touch-up's
run only in 5_6_antenna.tcl. ``VARIANTS=eco1 make signoff`` at 3027c65 then
went on from the GDS.

Sign-off
--------

``signoff run signoff/vpc_slice_eco1.toml -j 6 --record`` at 3027c65:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 290 s
           error drop/VDD: power.sources: ['met5', 0.8, 1969.28] lies on no wire of VDD
           error drop/VSS: power.sources: ['met5', 2969.2, 1955.68] lies on no wire of VSS
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/min: 5.8687e+06 (at least 5.88e+06)
   SIGNOFF FAIL vpc_slice_eco1 (not signed off): 27 passed; failed: ir, goals; not applicable: frozen, rebuilt, levels, faults, record

The floorplan stage sized the die from the netlist's own area at 45%
utilization. Revision 0x02's netlist enters layout with 55,318 cells
against release 1.2's 55,327, and its smaller cell area gave a die of
2,967 x 1,978 um, against the outline of 2,970 x 1,980 um that the plan
fixed at RTL freeze and the locked goal holds (5,880,000 to 5,881,000 um2).
The feed points of vpc_slice_eco1.toml are those of release 1.2's grid, so
its top VDD strap and every east end lay outside the smaller die. Commit
1c54ead sets the die to 2,970 x 1,980 um for every netlist, and release
1.2's own sizing gives the same figure, so its floorplan does not change.
23c87c7 had printed new feed points for the smaller die before the goal was
read; 5b7e75a reverts it, and on run r38's grid stage, at the fixed outline,
scripts/power_sources.tcl prints exactly the points of vpc_slice_eco1.toml.
The views check passed r36's LEF at 2,967 x 1,978 um, because it compares
the LEF with the layout's own die and not with the frozen outline.

Every other check passed. Figures of the sign-off on r36's layout:

.. list-table::
   :header-rows: 1

   * - Item
     - r36 (revision 0x02, not deliverable)
     - r32 (release 1.2)
   * - setup, func, ss_100C_1v60
     - +0.159 ns, sym_out_ready to u_egress.cnt_tones[19]; to an output
       port +0.868 ns
     - +0.853 ns to a register, +0.846 ns to an output port
   * - hold, ss / tt / ff
     - +0.382 / +0.192 / +0.107 ns (ff: sym_in_data[38] to
       u_ingress.tone_data[38])
     - +0.428 / +0.210 / +0.113 ns
   * - electrical, antenna, routing
     - 0 pins over, worst slew 0.386 ns at a memory address pin; 0 nets;
       0 violations, opens or shorts
     - the same, worst slew 0.355 ns
   * - DRC, LVS
     - 236 rules, no marker; 479,850 instances, 64,525 nets and 417
       ports, no fault
     - no marker; 482,529 instances, 64,771 nets
   * - power (workload, tt)
     - 126.2 mW (est.)
     - 126.3 mW (est.)
   * - port register skew, ss
     - core_clk 0.202 ns, fab_clk 0.193 ns
     - 0.256 and 0.142 ns

The release run (``--release``) was stopped by hand after its first checks,
since it would repeat both failures.

The layout picture, rendered from r36's final.gds by flow/sky130/gds_image.py,
is runs/r36_routed.png.

Own checks on r36's final database
----------------------------------

These ran in the same ``make signoff`` and describe a layout that will not
be delivered:

- scan shift through all 8 chains, four-state reset, floorplan check, memory
  pins (worst 0.386 ns, 0 of 456 over 0.5 ns), read data (8 memories at
  1.893 ns or more) and views passed;
- spare report: the placement record, ties and pin access passed (784 cells,
  0 moved), and the reach failed for a21oi_2 (280.4 um of route against
  277.6 um) at clkload381, a dummy load that the clock tree builder hangs on
  a leaf net and whose output drives nothing. 54e8904 leaves such cells out
  of the reach, and the report run again on the same database passed, the
  nearest to its bound a21oi_2 at 239.1 um against 277.6 um;
- clock report: core_clk skew 0.514 ns against 0.3 ns (fail), insertion
  3.702 ns, memory lead 0.215 to 0.567 ns; fast corner 0.201 ns and
  1.310 ns;
- margin report: 0 data nets over the margins, hold 0.093 ns, setup 0.175 ns
  against 0.6 ns (fail), on the path from sym_out_ready to the tone counter
  (24 data pins, highest transition 0.416 ns);
- clock power 10.246 of 123.820 mW (8.27%, est.).

The setup margin
----------------

The tone counter u_egress.cnt_tones counts transfers at the east port, and
its enable comes from sym_out_ready, whose pin is on the east edge at
y = 800 um. The placer puts the counter's 32 registers and incrementer in
the south stem (x = 1,610 to 1,700 um, y = 115 to 200 um), beside the
counter snapshot in u_cdc that reads its outputs, so the enable crosses
about 1.9 mm in seven repeaters (2.2 ns of the path) before the carry logic.
The repairs cannot shorten that route, and neither the ECO nor the touch-up
gained more than 0.06 ns on it. Release 1.2's layout has the same path at
+0.85 ns. Commit 3385e8a moves the counter and its incrementer as one
cluster into the south strip below the east port after global placement,
since its outputs have more than 11 ns to the snapshot
(runs/r38_r39_outline_and_counter.rst).

Runs beside it
--------------

Run r37 repeated r36 from an empty build folder in a clean clone of
31caebf, with the touch-up and antenna scripts of 3027c65 pulled in before
its final stage began, so that stage ran under make as committed: the
touch-up ended at extraction 3 with the same figures and message, and the
antenna stage found 0 nets. Its routed database, its ECO rounds, its finish
database and its final database are byte for byte r36's (the global-route
database differs in its bytes, not in its slack). It shares r36's outline,
and its sign-off was stopped by hand at its start.

Runs r38 (5b7e75a, the fixed outline) and r39 (3385e8a, the fixed outline
and the tone counter's cluster moved) lay revision 0x02 out again from empty
build folders (runs/r38_r39_outline_and_counter.rst).

What is open
------------

- revision 0x02's layout at the fixed outline (r39), its sign-off with
  ``--record`` and ``--release``, its own checks, worst paths and picture;
- the setup margin for a metal-only change on the tone counter's path
  (0.175 ns on r36 against 0.6 ns), which r39's placement addresses;
- core_clk skew, 0.514 ns on r36 against the plan's 0.3 ns;
- the views check does not hold the LEF's size to the frozen outline.
