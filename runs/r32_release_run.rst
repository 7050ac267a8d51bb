Run r32: release 1.2 with the spare rule and keepout pass
========================================================

Run r32 is ``make signoff`` from an empty build folder in a clean clone of
commit 71678ab. It is run r31's flow (commit a1887e9) with the two spare
commits after it: every inverter counts as logic for the spare placement and
the spare report unless it drives a clock net (221831d), and spares that
legalization puts in a channel, an edge strip or a memory halo are moved out
after the first legalization, with the make spare-report check for it
(3dbeb13). Its databases through the placement repair stage
(3_3_repair.odb) are byte for byte r31's; from detailed placement, where the
spares go in, they differ.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis and placement
     - 50 spare groups (39 at dense squares), 700 spares and 100 ties; two
       spares moved out of the keepouts in one pass; worst slack +0.680 ns
   * - clock tree
     - two clock gates cloned (lane 2's addend gate, the update engine's
       request gate), 51 moved to their registers; 545 delay cells balance
       the branches (core_clk 3.388 to 3.699 ns at placement); setup
       +0.607 ns, hold +0.090 ns
   * - global route
     - root net routed alone, 1,173 um of guides against 3,560 um in the
       first global route, and 173 signal nets of the centre channel routed
       again around it, no overflow; setup -0.062 ns and hold +0.063 ns
       before repair, +0.553 ns and +0.071 ns at the end of the stage
   * - detailed route
     - 0 violations
   * - ECO round 1
     - core_clk mean arrival 3.466 ns at the slow corner, no port register
       beyond 0.35 ns of it, so no delay cell was trimmed; no clock net
       split; 46 size-0 drivers upsized; one detoured chain straightened;
       722 hold buffers for the 0.15 ns hold margin; 963 new or resized
       cells, 2,160 nets routed again. Detailed routing reached 0 violations
       without a stop (88 met1 and met2 violations held for six passes until
       the stubborn-tile passes cleared them; 64 min)
   * - ECO rounds 2 to 4
     - on each round's extraction: setup +0.643, +0.697 and +0.816 ns, hold
       +0.129, +0.149 and +0.150 ns, 164, 58 and 35 violators of the margins;
       107, 7 and 0 cells
   * - finish
     - antenna rounds 173, 8, 1, 1 and 0 nets over the rule
   * - touch-up
     - extraction of the finished database: setup +0.797 ns, hold
       +0.146 ns, 10 nets over the margins and 112 register clock pins over
       140 ps at tt behind 4 clock buffers; round 1 of 26 cells, round 2 of
       3 cells; the third extraction showed no miss (setup +0.842 ns, hold
       +0.113 ns)

Layout took 3 h 46 min (12:34 to 16:20): placement and clock tree 15 min,
global route 23 min, detailed route 27 min, ECO 1 h 52 min, finish 12 min,
touch-up, fill and GDS 37 min. r31's took 2 h 31 min, with an ECO of 52 min;
the ECO's first detailed routing alone took 64 min here.

Sign-off
--------

``signoff run signoff/vpc_slice.toml --record`` in ``make signoff`` (16:20 to
16:50) gave SIGNOFF PASS for vpc_slice with 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable) and wrote its 17 figures
to runs/signoff.csv:

- setup +0.846 ns at ss_100C_1v60 (sym_out_data[71] from
  u_egress.head_pointer[0]); to a register +0.853 ns (sym_out_ready to
  u_egress.cnt_tones[26]); tt +3.772 ns, ff +4.735 ns;
- hold +0.428 ns (ss), +0.210 ns (tt), +0.113 ns (ff), the worst a scan-data
  pin (u_lane2/u_lms.ram_write_data[27] SCD at ff);
- no slew, capacitance or fanout violator in either mode at any corner; the
  worst capacitance a memory output at 26.25 fF against 27.56 fF (ss), the
  worst slew 0.355 ns at a memory address pin (ss);
- core_clk port skew 0.256 ns (ss), fab_clk 0.142 ns; register clock pin slew
  138.8 ps at tt; the sign-off's core_clk skew figure 0.563 ns;
- 126.1 mW on the workload test at tt; IR drop 0.50% (VDD, 8.9 mV) and 0.44%
  (VSS, 7.8 mV), resting on the SRAM's typical-only view (estimates);
- 0 router, DRC, antenna and LVS faults (LVS compared 482,529 instances,
  64,771 nets and 417 ports); 476,802 um2 of cells, 65,232 placed cells,
  3.27 m of wire;
- coverage 100% of lines and branches; mutants 30 of 30 and 17 of 20.

The worst setup and hold paths are in runs/r32_worst_paths.txt, and the layout
picture, rendered from final.gds by flow/sky130/gds_image.py, is
runs/r32_routed.png.

``signoff run signoff/vpc_slice.toml --release -j 6 --out
build/signoff/vpc_slice.release`` then ran on r32's database in the same
clone, with the new runs/signoff.csv in place (16:50 to 17:20), and gave
SIGNOFF PASS with 30 checks passed, the record among them (19 of 19 items).
The clone was at 71678ab with only runs/signoff.csv changed; the record
commit 4de590a holds that file, and its flow, RTL, constraints and sign-off
settings are 71678ab's.

Own checks
----------

Every own check of ``make signoff`` on r32's final database passed except the
clock report:

- scan shift: a pattern passed through all 8 chains of the final netlist;
- four-state reset: every control output 0 or 1 after reset;
- make clock-report: FAIL at the slow corner on core_clk skew, 0.563 ns
  against 0.3 ns (latency 3.226 to 3.789 ns, mean 3.483 ns); the insertion,
  3.789 ns against 4 ns, is met, and so is the memory lead (0.149 to
  0.504 ns); the fast corner passes (skew 0.235 ns, insertion 1.363 ns,
  memory lead 0.017 to 0.168 ns). The earliest registers are the update
  engine's and the crossing's in the south stem (3.226 to 3.265 ns), the
  latest lane 1's u_lms.read_result, lane 3's read_odd and the two spare
  flops of group 48 in the band (3.78 to 3.789 ns). r31 had 0.418 ns and
  3.677 ns with the same clock flow;
- make macro-pins: 456 memory inputs, worst transition 0.355 ns; 420 pin
  buffers, none chained, farthest 43.27 um; six with a repair buffer
  between them and their pin;
- make clock-power: 11.89 of 155.05 mW in the clock network at tt with
  OpenSTA's default activity (an estimate);
- make read-data: +2.272 to +3.466 ns over the eight memories against
  1.5 ns (an estimate);
- make check-floorplan: pass (44.97% at floorplan);
- make views: pass; clock-to-output at 20 fF 4.407 to 9.192 ns (ss), 2.360
  to 4.860 ns (tt), 1.556 to 3.034 ns (ff); reference pins
  u_lane2/low_re_im[5] (core_clk) and u_cdc/cmd_hold[39] (fab_clk);
- make spare-report: pass; 800 of 65,232 cells (1.23%), 7,695 of
  476,802 um2 (1.61%), fill and taps aside; 50 groups; 0 in a channel, an
  edge strip or a memory halo; 100 flops on free core_clk leaves; 0 open
  inputs, 0 moved, 0 pins without an access point; the eight revision ties
  by name give 0x01; every kind within its reach, the closest a21oi_2
  (252.9 um of route against 277.6 um), o21ai_2 (253.0 against 286.5 um),
  nor2_2 (248.3 against 301.3 um) and xor2_2 (246.6 against 287.0 um);
- make margin-report: pass; 0 data nets over 1.2 ns or 80% of their
  capacitance limit at the slow corner (one clock net over, reported for
  information); setup 0.781 ns against 0.6 ns in the report's own session
  (26 endpoints below 1.1 ns); hold 0.099 ns against 0.05 ns (input port
  sym_in_data[77] to u_ingress.tone_data[77]); the worst path, sym_out_ready
  to u_egress.cnt_tones[26], has 15 data pins, one over 0.6 ns of transition
  (0.678 ns at the output of the nor4_4 _1420_).

Every bad case of make signoff failed as its target expects (scan shift,
four-state reset, clock report, macro pins, read data, floorplan, views,
spares, margins; the spare case names its opened input and its moved spare),
and make prove and make prove-bad passed. make signoff ended at 17:26, 4 h
52 min after it started, with every step passed except the clock report.

The IHP reference, synthesized in the same make signoff, met its target at
+2.903 ns with 34,996 cells (make ihp-timing), and the sign-off's lock,
function, logic and goal checks on it passed (SIGNOFF PARTIAL, 12 passed, as
that run intends).

Not run or not met
------------------

- core_clk skew 0.563 ns against the plan's 0.3 ns stays open (signoff/pending,
  clock_tree). It is 0.145 ns more than r31's with the same clock flow: the
  latest band leaves come 0.11 ns later and the earliest south-stem registers
  0.03 ns earlier, with the placement that the new spare groups changed; the
  tree's balancing steps by a delay cell and does not hold it closer.
- The ECO's first detailed routing took 64 minutes: 88 met1 and met2
  violations held through six passes until the router's stubborn-tile passes
  cleared them (r31's whole ECO, whose first round had 981 cells, took 52
  minutes). No check bounds that time; the layout took
  3 h 46 min against r31's 2 h 31 min.
- The margin report's worst path has one data pin over 0.6 ns of transition
  (0.678 ns), within the plan's 1.2 ns margin; r31's had none over 0.6 ns.
