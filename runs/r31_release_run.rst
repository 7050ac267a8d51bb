Run r31: release 1.2 with the root net routed alone
===================================================

Run r31 is ``make signoff`` from an empty build folder in a clean clone of
commit a1887e9. It is release 1.2's flow of run r30 with three changes to
the clock (doc/plan.rst, "Clock structure"): clock gates whose registers lie
on both sides of a memory row are cloned before the tree is built, the
trunk's root net is routed alone through the centre channel of the south
memory row after the first global route, and clock nets may use met2 as well
as met3 and met4. Its databases up to detailed placement are byte for byte
those of r30.

Trials before the run
---------------------

On r30's databases, before the run (scratch folders, not committed):

- the clock-tree stage with the cloned gates cloned two: lane 2's addend
  gate, whose one register in the south strip had put the gate below lane 2's
  memory in r30, and the update engine's request gate, with five of its 73
  registers in the band; ``signoff run --only equiv,structure,crossings``
  on that database passed;
- at the first global route of that database, with clock nets allowed on met2
  but no other change, the root net still went round by the channel at
  x = 724 um (3,305 um of guides), while hold went from -1.053 ns to
  +0.022 ns and the latest register from 5.746 ns to 4.251 ns at the slow
  corner with global-route parasitics;
- taking the centre channel's signal nets out by disconnecting their loads
  left the root net where it was, because an incremental global route routes
  again only nets whose pins changed; taking out the root net's two loads
  below the memory row as well, and routing it alone when they came back,
  took it from 3,464 um to 1,097 um of guides on r30's global-route database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis and placement
     - 55,327 cells; 49 spare groups, 686 spares and 98 ties, as in r30;
       worst slack +0.682 ns
   * - clock tree
     - two clock gates cloned, 51 moved to their registers; 529 delay cells
       balance the branches (core_clk 3.389 to 3.702 ns at placement);
       setup +0.340 ns, hold +0.090 ns
   * - global route
     - root net routed alone, 1,104 um of guides against 3,305 um in the
       first global route, and 216 signal nets of the centre channel routed
       again around it, no overflow; setup -0.363 ns and hold +0.037 ns
       before repair, +0.521 ns and +0.035 ns at the end of the stage
       (r30: -0.703 ns and -0.530 ns)
   * - detailed route
     - 0 violations
   * - ECO round 1
     - core_clk mean arrival 3.442 ns at the slow corner (r30: 4.410 ns),
       no port register beyond 0.35 ns of it, so no delay cell was trimmed;
       one memory clock net split; 46 size-0 drivers upsized; seven detoured
       chains straightened; 724 hold buffers for the 0.15 ns hold margin;
       981 new or resized cells, 2,196 nets routed again. The detailed
       routing stopped on DRT-1231 (RESET_B of u_lane3/coef_last); a new
       session from the saved database routed it to 0 violations
   * - ECO rounds 2 to 4
     - on each round's extraction: setup +0.627, +0.829 and +0.829 ns, hold
       +0.140, +0.150 and +0.149 ns, 97, 36 and 24 violators of the margins;
       39, 6 and 3 cells
   * - finish
     - antenna rounds 143, 5, 1 and 0 nets over the rule
   * - touch-up
     - extraction of the finished database: setup +0.792 ns, hold
       +0.117 ns, 11 nets over the margins and 130 register clock pins over
       140 ps at tt behind 5 clock buffers; round 1 of 24 cells (the five
       clock drivers made clkbuf_16 with a clone), round 2 of 1 cell; the
       third extraction showed no miss (setup +0.823 ns, hold +0.077 ns)

Layout took 2 h 31 min (07:40 to 10:11): placement and clock tree 14 min,
global route 27 min, detailed route 26 min, ECO 52 min, finish 12 min,
touch-up, fill and GDS 20 min. r30's took 3 h 54 min, with an ECO of 2 h
6 min.

Sign-off
--------

``signoff run signoff/vpc_slice.toml --record`` in ``make signoff`` (10:11 to
10:38) gave SIGNOFF PASS for vpc_slice with 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable) and wrote its 17 figures
to runs/signoff.csv:

- setup +0.827 ns at ss_100C_1v60 (sym_out_data[77] from
  u_egress.head_pointer[1]); to a register +0.872 ns (sym_out_ready to
  u_egress.cnt_tones[28]); tt +3.645 ns, ff +4.493 ns;
- hold +0.378 ns (ss), +0.153 ns (tt), +0.077 ns (ff), the worst a scan-data
  pin (u_lane3/u_lms.ram_write_data[12] SCD);
- no slew, capacitance or fanout violator in either mode at any corner; the
  worst capacitance a memory output at 24.06 fF against 27.56 fF (ss);
- core_clk port skew 0.233 ns (ss), fab_clk 0.140 ns; register clock pin slew
  137.2 ps at tt; the sign-off's core_clk skew 0.418 ns;
- 126.4 mW on the workload test at tt; IR drop 0.49% (VDD) and 0.45% (VSS),
  resting on the SRAM's typical-only view (estimates);
- 0 router, DRC, antenna and LVS faults; 477,842 um2 of cells, 3.30 m of
  wire;
- coverage 100% of lines and branches; mutants 30 of 30 and 17 of 20.

The worst setup and hold paths are in runs/r31_worst_paths.txt, and the layout
picture, rendered from final.gds by flow/sky130/gds_image.py, is
runs/r31_routed.png.

``signoff run signoff/vpc_slice.toml --release -j 6 --out
build/signoff/vpc_slice.release`` then ran on r31's database in the same
clone, with the new runs/signoff.csv in place (10:43 to 11:12), and gave
SIGNOFF PASS with 30 checks passed, the record among them (19 of 19 items).
The clone was at a1887e9 with only runs/signoff.csv changed; the record
commit 78ba07e holds that file, and its flow, RTL, constraints and sign-off
settings are a1887e9's.

Own checks
----------

Every own check of ``make signoff`` on r31's final database passed except the
clock report and the spare report:

- scan shift: a pattern passed through all 8 chains of the final netlist;
- four-state reset: every control output 0 or 1 after reset;
- make clock-report: FAIL at the slow corner on core_clk skew, 0.418 ns
  against 0.3 ns (latency 3.259 to 3.677 ns, mean 3.444 ns); the insertion,
  3.677 ns against 4 ns, is met, and so is the memory lead (0.286 to
  0.611 ns); the fast corner passes (skew 0.193 ns, insertion 1.320 ns,
  memory lead 0.080 to 0.203 ns). r30 had 0.798 ns and 4.274 ns;
- make macro-pins: 456 memory inputs, worst transition 0.373 ns; 424 pin
  buffers, none chained, farthest 40.70 um; eight with a repair buffer
  between them and their pin;
- make clock-power: 11.92 of 155.4 mW in the clock network at tt with
  OpenSTA's default activity (an estimate);
- make read-data: +1.745 to +3.403 ns over the eight memories against
  1.5 ns (an estimate);
- make check-floorplan: pass (44.97% at floorplan; 49 spare scan flops
  outside the chains);
- make views: pass;
- make spare-report: FAIL on reach (see below); 784 of 65,142 cells (1.20%),
  7,541 of 477,842 um2 (1.58%), fill and taps aside; 49 groups; 98 flops on
  free core_clk leaves; 0 open inputs, 0 moved, 0 pins without an access
  point; the eight revision ties by name give 0x01;
- make margin-report: pass; 0 data nets over 1.2 ns or 80% of their
  capacitance limit at the slow corner; setup 0.792 ns against 0.6 ns in the
  report's own session (37 endpoints below 1.1 ns); hold 0.077 ns against
  0.05 ns; the worst path has 17 data pins, none over 0.6 ns of transition
  (highest 0.566 ns).

Every bad case of make signoff failed as its target expects (scan shift,
four-state reset, clock report, macro pins, read data, floorplan, views,
spares, margins), and make prove and make prove-bad passed. make signoff
ended at 11:14, 3 h 33 min after it started, with every step passed except
the clock report and the spare report.

The IHP reference, synthesized in the same make signoff, met its target at
+2.903 ns with 34,996 cells (make ihp-timing), and the sign-off's lock,
function, logic and goal checks on it passed (SIGNOFF PARTIAL, 12 passed, as
that run intends).

The spare rule of the later commit 221831d, run on r31's placement inputs
(its database before detailed placement) in a scratch folder, made 50 groups
(800 cells, 1.34% of the cells at that stage) and make spare-report on that
placement database passed on reach, the farthest a21oi_2 at 252.9 um of
route against 277.6 um. The same report on r31's final database, with that
rule, still fails on _1355_ alone, since r31's spares were placed without it.

Not run or not met
------------------

- The spare report fails on reach: one logic cell, the inverter _1355_ that
  drives u_egress.transfer at (1,851, 167) um in the south strip, lies
  237.7 um from the nearest a21oi_2 (297.1 um of route against 277.6 um),
  and likewise beyond the reach of nor2_2, o21ai_2 and xor2_2. It is the
  only such cell. The cell stood at the same place in r30, as a clkinv_4;
  the spare placement and the report took clkinv cells for clock cells and
  left them out, and r31's repairs made it an inv_8, which the report
  counts. No clkinv drives a clock net in r31 (48 at placement, 273 in the
  final database, all data inverters), so the rule left out 273 logic cells
  in both runs. A later commit counts every inverter as logic unless it
  drives a clock net; it is tried through placement only (below), and no
  ``make signoff`` has run with it.
- core_clk skew 0.418 ns against the plan's 0.3 ns stays open.
- Two spare inverters, spare_g043_inv_a and spare_g048_inv_a, stand inside
  the soft blockages at the lower mouths of the channels at x = 740 and
  2,230 um, as in r30. The spare report of r31's make signoff did not check
  positions against the keepouts; the check of commit 3dbeb13 finds these
  two on r31's final database and fails. The same commit moves such spares
  out after the first legalization: on r31's placement inputs, with the
  spare rule of 221831d too, one pass moved both out, and make spare-report
  on that placement database passed (0 in a keepout, 50 groups, every kind
  within its reach). No make signoff has run with these commits.
