# Nagara-VPC slice

vpc_slice is one slice of the vectoring precoder of a four-port G.fast
distribution-point chip. For each of up to 336 tones it takes the four lines'
14-bit I/Q symbols, adds to each line three cross-line terms (a coefficient
times each other line's symbol), rounds and saturates to 16 bits, and sends
the tone east, one tone every three core cycles with a fixed latency of ten.
Four lanes read their coefficients from eight 512x32 SRAMs, an update engine
adapts them by sign-error LMS through the memories' second port, and an
AHB-Lite slave on an asynchronous fabric clock holds the configuration and
gives indirect access to every coefficient.

The block is implemented flat on sky130hd at 75 MHz (ss, 1.60 V, 100 C) and is
synthesized on IHP SG13G2 from the same RTL as the reference.

![routed layout, run r42 (release 1.3, revision 0x02)](runs/r42_routed.png)

## Status

Revision 0x02 (release 1.3) applies an err beat only when at least one bit of
its err_valid_line field is 1 and reads ID 0x56504302. It also mends two faults
of revision 0x01 (release 1.2): an indirect read's result reaches COEF_DATA on
the edge at which cmd_busy clears, not when the acknowledge arrives some cycles
earlier, and the registers that feed the memories' write sequencer and read
ports, the lanes' flags that enable the capture of the words a write burst
writes, and the command and configuration registers from which the update
engine takes its requests, are cleared at a clock edge through the core
reset's synchronizer instead of by the asynchronous reset. No reset edge
between clock edges therefore reaches a register that drives a memory pin,
one whose value a burst writes, or one that takes a request or arms a write
burst, and an indirect write or err beat that a core reset interrupts takes
effect in full or not at all (doc/interface.rst, Revisions and Resets;
doc/plan.rst, Resets). The RTL, model, vector and testbench changes are
patches in eco/ that `make eco1-src` applies to a copy of the sources in
build/eco1/src; the committed rtl/, model/, tests/ and tb/ stay release 1.2's.
The reset mend is not a metal-only change, so revision 0x02 is laid out anew
from its patched sources by release 1.2's flow and settings, with its tone
counter placed below the east port (`make eco1-layout`, in build/flow/eco1),
and signed off as vpc_slice_eco1.

Release 1.3 is run r42 (runs/r41_r42_fetch_mend_layout.rst): `VARIANTS=eco1
make signoff` from an empty build folder in a clean clone of commit 60bd0ea,
in one pass. In it `signoff run signoff/vpc_slice_eco1.toml --record` gave
SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and record
not applicable), and `--release` (with `--out
build/signoff/vpc_slice_eco1.release`) gave SIGNOFF PASS with 30 checks
passed, the record among them (19 of 19 figures within their bars). The record
is runs/signoff.csv at commit 0d3afd5, whose flow, RTL, testbench, constraints
and sign-off settings are those of 60bd0ea. Setup is +0.854 ns at
ss_100C_1v60 to a register (+0.858 ns to an output port), hold +0.123 ns at
ff_n40C_1v95, with no electrical, antenna, routing, DRC or LVS fault, 0.50%
static IR drop and 125.7 mW (est.) on the die of 2,970 x 1,980 um. The worst
paths and the layout picture are runs/r42_worst_paths.txt and
runs/r42_routed.png.

Own checks of the same run on r42's final database: scan shift, four-state
reset, floorplan, spares, memory pins, read data, clock power, views and the
margin report pass (0 data nets over the margins, setup 0.698 ns and hold
0.123 ns against 0.6 and 0.05 ns). The clock report fails on core_clk skew
alone, 0.562 ns against the plan's 0.3 ns (insertion 3.741 ns against 4 ns
and the memories' lead are met). Every own check's bad case failed as its
target expects, margin-report-touched-bad among them, and `make
reset-check-bad` passed. The IHP reference of
revision 0x02 meets 75 MHz at slow_1p08V_125C before layout (+2.580 ns, 35,222 cells) and
passes its bench and logic checks, and `make prove` and `make prove-bad`
passed. The sign-off's bench, coverage and mutant checks of vpc_slice_eco1
give 16 of 16 bench items, 100% of lines and branches, and 29 of 30 and 18
of 20 mutants.

Runs r36 (7c4614a, final stage at 3027c65), r39 (3385e8a) and r40 (33c25dc,
final stage at 31f1efe) laid out earlier RTL of revision 0x02 and are not
delivered. r36's die was sized from its own netlist and failed the locked
outline (runs/r36_eco1_layout.rst), r39 was not carried on past its ECO once
the crossings' reset mend had made its RTL obsolete
(runs/r38_r39_outline_and_counter.rst), and r40, signed off as the previous
form of release 1.3, kept the asynchronous reset on the lanes' fetch flags
and its final stage ran twice in one build folder
(runs/r40_reset_mend_layout.rst). Run r41 (f6fd570) stopped in global
routing and was followed by r42 (runs/r41_r42_fetch_mend_layout.rst).

The first form of revision 0x02, the err_valid_line rule alone, was a
metal-only ECO on release 1.2's routed database, signed off in run r33 on
r32's layout (runs/r33_eco1_run.rst). The ECO stage and its own checks stay in
flow/eco1_metal.mk and flow/sky130/eco1.tcl, outside the build and CI; they
run as written at commit 036b30c.

| Release | Commit | Run | State |
|---|---|---|---|
| 1.3 (revision 0x02) | 60bd0ea (record 0d3afd5) | r42 | signed off; own clock-skew check open |
| 1.2 | 71678ab (record 4de590a) | r32 | released |
| 1.1 | 28c9aeb | r27 | released |
| 1.0 | 9b4ac5d | r19 | released |


Release 1.2 is run r32: `make signoff` from an empty build folder in a clean
clone of commit 71678ab gave SIGNOFF PASS for vpc_slice with `--record`, 29
checks passed (frozen, rebuilt, levels, faults and record not applicable),
and `signoff run signoff/vpc_slice.toml --release` on r32's database in the
same clone (with `--out build/signoff/vpc_slice.release`) gave
SIGNOFF PASS with 30 checks passed, the record among them (19 of 19 figures within their bars). The record that `--record` wrote is runs/signoff.csv at
commit 4de590a, whose flow, RTL, constraints and sign-off settings are those
of 71678ab. Later commits add revision 0x02 (eco/, flow/eco1.mk,
flow/sky130/eco1.tcl, its configurations and scripts), give the spare and
margin reports and the IHP makefiles options whose defaults keep release
1.2's behaviour, and change documents, run records and signoff/pending's own
rows. They also change parts of release 1.2's flow that its layout did not
use: the touch-up legalizes a cell that stands within a site of a conb_1 again
with the ties' padding, its setup repair skips buffer removal, it ends when
only the setup margin is missed and its last round gained nothing on it, and
a stage after it gives each pin that still breaks the antenna rule a diode
(r32's touch-up passed its placement check and never ran its setup repair,
since its setup stayed above 0.6 ns, and its finish stage left no antenna
fault, so these are idle there). The touch-up also gives a data net driven by
a clkbuf a buf of the same drive so that it can be split on its route;
whether r32's touch-up met such a net was not checked. The touch-up's count of the sign-off's own
slew misses now leaves out the memory pins that the sign-off holds to the
SDC's limit, which lets its older no-progress rule fire; whether that would
have ended r32's touch-up a round sooner was not checked. The floorplan sets
the die to the frozen 2,970 x 1,980 um, which release 1.2's own sizing also
gave; the floorplan check tests the channel blockages over the memory row's
full height; the spare report's reach leaves out cells whose outputs drive
nothing (r32's spare figures below come from the report before that change);
and the views check also holds the die to the frozen outline. The tone
counter's move at global placement applies to revision 0x02 only, so release
1.2's placement is unchanged. Three later commits change stages that
release 1.2's layout runs, so a layout of vpc_slice at a later commit is not
release 1.2's: the clock-tree balancing legalizes after each round (60bd0ea),
which changes the tree and everything after it; the global route stage lets
the resizer's own rerouting leave overflow and gives the incremental route
after it 100 iterations (c6b56c2); and a net split on its route takes its
antenna diodes along with their loads (f2198cb). Release 1.2 is built from
commit 71678ab. Run r33 signed release 1.2 off again at commit 65e27ed, on r32's
layout, with its record unchanged.

Release 1.2 adds what a metal-only change needs: the revision in ID[7:0] from
one tie cell per bit (ID still reads 0x56504301), 50 groups of spare cells
placed at the logic by query (700 spares and 100 ties, 800 cells, 1.23% of the
cells and 1.61% of the cell area, none in a channel, an edge strip or a memory
halo, every logic cell within each kind's reach), and margins of 1.2 ns
transition, 80% of each capacitance limit, 0.6 ns setup and 0.05 ns hold that
the ECO and the touch-up repair to (doc/plan.rst, "Metal-only changes"). The
testbench and every figure of the specification are unchanged. The core_clk
trunk's root net is routed alone through the centre channel of the south
memory row, and clock gates whose registers lie on both sides of a memory row
are cloned (doc/plan.rst, "Clock structure"). r32's record, worst paths and
layout picture are runs/r32_release_run.rst, runs/r32_worst_paths.txt and
runs/r32_routed.png.

Own checks of r32's `make signoff` on its final database: scan shift,
four-state reset, memory pins, clock power, read data, floorplan, views,
spares and margins pass (0 data nets over the margins, setup 0.781 ns and hold 0.099 ns against 0.6 and 0.05 ns in the report's own session). The clock report fails on core_clk
skew only (0.563 ns against 0.3 ns); the insertion, 3.789 ns against 4 ns,
and the memory lead are met. Every own check's bad case failed as its target expects, and `make prove` and `make prove-bad` passed, all in the same `make signoff`.

Two earlier builds of release 1.2 also gave SIGNOFF PASS with --record and
--release and are superseded: run r31 at commit a1887e9 (record 78ba07e),
whose spare report missed the reach by one cell and, by the keepout check of
a later commit, had two spare inverters in channel mouths
(runs/r31_release_run.rst); and run r30 at commit ca9e1b4 (record f3570a8),
whose clock report missed the insertion (4.274 ns) as well as the skew
(runs/r30_release_run.rst). r32 is r31's flow with the two spare commits
221831d and 3dbeb13 (and 71678ab, the spare report's bad case).

Release 1.1 (commit 28c9aeb, run r27) and release 1.0 (commit 9b4ac5d, run
r19) stay buildable from their commits, as below.

Release 1.1: run r27 was `make signoff` from an empty build folder in a clean
clone of commit 28c9aeb, and `signoff run signoff/vpc_slice.toml --record`
in it gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable). Its figures are those in
runs/signoff.csv at commit 28c9aeb, which --record left unchanged. `signoff run
signoff/vpc_slice.toml --release` on r27's database at the same commit gave
SIGNOFF PASS with 30 checks passed, the record among them (19 of 19
figures within their bars of runs/signoff.csv). This is release 1.1: its
RTL, flow scripts, constraints and record are those of commit 28c9aeb;
later commits change documents and the wording of signoff/pending's reasons
(not its items), and add flow/trials/, which no make target runs.

Run r26 (stages at 61bbba2, e09505d and 439fa8c, its touch-up run four times
in one build folder, release run at 13ed497) gave the same verdict and the
same figures; r27 repeats it in one pass from an empty folder.

Release 1.0 stays buildable: run r19 was `make signoff` from an empty build
folder at commit 9b4ac5d (SIGNOFF PASS, 29 passed), the release run on its
database ran at commit 8f3dec8 (SIGNOFF PASS, 30 passed), and its RTL is that
of commit 94a775a.

The plan's clock-tree targets are not part of the sign-off. They stand
beside it as follows (make clock-report, slow corner over the registers,
with the sign-off's extraction of the final database):

| Target | Plan | r19 (release 1.0) | r27 (release 1.1) | r31 (earlier 1.2 build) | r32 (release 1.2) | State |
|---|---|---|---|---|---|---|
| core_clk skew | 0.3 ns | 0.883 ns | 0.526 ns | 0.418 ns | 0.563 ns | open |
| core_clk insertion | 4 ns | 5.815 ns | 3.589 ns | 3.677 ns | 3.789 ns | met |
| memory lead on the registers' mean | 0 to 0.8 ns | 0.174 to 0.810 ns | 0.082 to 0.555 ns | 0.286 to 0.611 ns | 0.149 to 0.504 ns | met |
| fast corner skew and insertion | measured | 0.372 and 2.123 ns | 0.196 and 1.284 ns; memory lead -0.006 to 0.200 ns | 0.193 and 1.320 ns; memory lead 0.080 to 0.203 ns | 0.235 and 1.363 ns; memory lead 0.017 to 0.168 ns | measured |

Since r26 core_clk has its own trunk (pin buffer, four band buffers that
drive the clock gates of their quarter, eight register taps and the south
stem). In r30 the trunk's root net went round by the channel at x = 710 um
at global route, because the centre channel of the south memory row was
full, and every sink in the band came about 0.8 ns later. Since r31 the root
net is routed alone through the emptied channel after the first global route
and the channel's signal nets are routed again around it (r32: 1,173 um of
guides against 3,560 um), and the ECO needed no clock trim (core_clk mean
3.466 ns at its first round). The remaining skew is the spread between the
south stem's registers and the band's gated branches: in r32 the earliest
registers are in the update engine and the crossing in the south stem (3.226
to 3.265 ns), the latest in the band (u_lane1/u_lms.read_result,
u_lane3/read_odd and two spare flops of group 48, 3.78 to 3.789 ns)
(runs/r27_release.rst, runs/r32_release_run.rst).

Open items and weaknesses of revision 0x02:

- core_clk skew 0.562 ns at the slow corner against the plan's 0.3 ns
  (signoff/pending, clock_tree, with its cause). The balancing at placement
  cannot fill a deficit below a clkbuf_1's step, and routing moves single
  branches against its estimate; a register trim in the ECO on the
  extraction, tried in the timer alone on r40's databases, reached 0.35 ns
  and is not in the flow. The touch-up's clock-leaf repair can hang a
  clkbuf_16 and its clone below a weak delay cell (r40: one branch 0.3 ns
  later), which no check bounds;
- the reset assertions sit in the RTL of vpc_update, vpc_lane and vpc_cdc,
  beside the registers whose inputs they watch, and not in the testbench,
  because the sign-off's bench may not reach inside the design; they fire in
  the bench's reset runs on three copies, with the asynchronous reset put
  back on the engine's armed register and the lanes' slot registers, on the
  core side of the command and configuration crossings, and on the lanes'
  engine fetch flags (`make reset-check-bad`, in CI). The formal models of
  vpc_cdc leave its check out, since it holds only between a reset fall and
  the next clock edge;
- registers that sample sym_in_ready or err_ready, which fall with the reset,
  can take a value from either side of the fall (the ingress's input
  register and tone_valid, the err input register, err_full and cmd_older);
  that they start at most a read, which stop ends before any write, rests on
  the reasoning in doc/plan.rst (Resets) and on a fan-in trace of the
  sources (flow/trials/reset_fanin.sh), not on a test, since zero-delay
  simulation cannot show a mixed capture; no MTBF figure has been computed
  for the flops that sample a reset edge;
- reset_sweep's two cases time their falls from the crossing's depth and the
  engine's fixed read latency and not by observing the design, since the
  bench may not reach inside it, so a change of either moves their windows
  (they fail when a sweep no longer shows both outcomes). No fall lands
  within 0.7 ns before a core_clk or fab_clk edge, because the bench's reset
  task keeps its edges apart; the cases run without symbol traffic, the
  read-modify-write case with one beat and one indirect write, and falls
  between the engine's take and the first grant are not swept. Their value
  checks also pass on the RTL before each mend, since zero-delay simulation
  always sees stop at the second edge; only the assertions fail there;
- the bench's COEF_DATA case runs with the core idle, so it does not cover
  reads held back by symbol traffic or ended by a core reset, nor an
  indirect write issued after a COEF_DATA write made during a read; the
  scoreboard accepts either value for a COEF_DATA write that no STATUS read
  showed busy after it, since the bench cannot tell which came first;
- release 1.2 (revision 0x01) keeps the faults that revision 0x02 mends: its
  RTL, bench and flow are unchanged;
- the proof that mutant 106 of revision 0x02 is equivalent assumes that no
  command starts while cmd_busy is 1, which vpc_regs gives only when the
  master holds ahb_hwdata through the wait state, as AHB-Lite requires;
  mutant 98 breaks the counter snapshot's hold, as release 1.2's mutant 100
  does (formal/README.rst);
- the touch-up's swap of a clkbuf driver on a data net (31f1efe), the diodes
  that follow their loads when a net is split (f2198cb), the global route
  stage's allowance for overflow inside the resizer (c6b56c2) and the
  legalization after each balancing round (60bd0ea) have run on r40's or
  r41's databases and in r42 only; release 1.2's layout ran none of them;
- eco/rev02_bench.patch is not in the lock;
- make signoff with both layouts side by side (the default) has not run end
  to end; r36 to r42 ran it with VARIANTS=eco1;
- the proofs' covers have wall-clock time-outs: in run r35, under a load of
  up to 41 on 15 cores, the cover of cdc_cfg_req reached its time-out and
  make prove failed, so make signoff runs the proofs first.

Open items of release 1.2 (signoff/pending has each with its cause):

- core_clk skew 0.563 ns against the plan's 0.3 ns (own check); r31 had
  0.418 ns with the same clock flow, so the figure moves by about 0.15 ns
  with the placement around the spares.

Open items of release 1.1 that remain (signoff/pending):

- the sign-off's mutant check counts 91, 100 and 106 (and 99 on the IHP
  reference) as survivors within the bars; `make prove` proves 91 and 106
  equivalent under the stated reset and clock assumptions, refutes 99 (no
  memory port may be enabled while scan_en is 1), and shows 100 breaking the
  counter snapshot's hold, which RTL simulation cannot see;
- the IHP reference misses hold before layout at its SRAM inputs (-0.744 ns
  at the slow corner), which matters only if it were laid out.

Known weaknesses: hold +0.113 ns at the fast corner, on a scan-data pin. The
ECO's pin access check does not see other objects' obstructions (`make
pin-access-bad`, a buf_4 fixed inside a memory, fails). A detailed routing
stopped by DRT-1231 resumes in a new session from a saved database (r31's
ECO needed it once, r32's not). In r32 the ECO's first detailed routing
took 64 minutes, with 88 met1 and met2 violations held for six passes until
the router's stubborn-tile passes cleared them; no check bounds that time.
Six memory pin buffers have a repair buffer between them and their pin,
which make macro-pins reports without failing. The root net's route is made
once, at global route; an ECO round that changed the root net's pins would
route it again among the others, which r32's ECO did not do.

`make signoff` took 4 h 52 min for r32 on a 15-core machine of the `chip`
image (layout 3 h 46 min, of which the ECO 1 h 52 min; the sign-off 30 min;
the own checks, views, bad cases and proofs 36 min), 3 h 33 min for r31
(ECO 52 min), 5 h 8 min for r30 (ECO 2 h 6 min), 3 h 39 min for r27 and
2 h 53 min for r19; the same run of r19 has also taken 4 h 35 min on another
15-core machine; r34's layout took 5 h 29 min on a machine of the same
image whose detailed routing passes ran 1.2 to 1.4 times as long with
nothing else running, and with other runs beside it for part of the time.
Revision 0x02's layout took 2 h 13 min from synthesis to GDS in run r42
(detailed routing 23 min, ECO 40 min, finish 13 min, touch-up 28 min; 2 h 12
min in r40 and 3 h 8 min in r37), its sign-off 20 min and its release run
21 min; the whole `VARIANTS=eco1 make signoff` took 3 h 11 min and ended with status 2, from the clock report alone.
With both layouts side by side, the default `make signoff` is expected to
take about as long as the longer layout plus one sign-off and one release
run, an estimate that no run has checked. CI
takes 10 to 19 minutes in a clean clone (9 steps, rehearsed with an empty
HOME at commits 7a0daf5, 4e0b8cd, 5b7e75a, 3385e8a, 2505bc9, 2912607, 60bd0ea and 5b41008; CI does not run
scripts/signoff.sh).

The design has one level, so there is no separate flat-timing step.

## Targets and results

### Release 1.3 (revision 0x02, run r42) beside release 1.2 (run r32)

Figures marked (est.) rest on the SRAM's typical-only timing view. Every r42
figure comes from `VARIANTS=eco1 make signoff` from an empty build folder in
a clean clone of commit 60bd0ea, from the sign-off with --record and the own
checks on its final database; every release 1.2 figure from run r32. The metal-only ECO of the revision's first
form is recorded in runs/r33_eco1_run.rst.

| Target | Limit | Release 1.3, r42 | Release 1.2, r32 |
|---|---|---|---|
| bench, coverage, mutants | twelve runs; 90%; 85% and 70% | 16 of 16 items; 100% lines and branches; 29/30 and 18/20, the survivors settled by make prove | the same figures on release 1.2's bench, 30/30 and 17/20 |
| reset assertions (RTL, in the bench's reset runs) | no D or enable term of a memory-port register, of a register whose value a burst writes (capture register, addend registers, forward buffers), of a register from which the engine takes a request or arms a burst, or of the crossings' core-side handshake registers changes between a reset fall and the next clock edge | pass; fail in core_reset, both_resets and reset_sweep on each of three copies with the asynchronous reset put back (make reset-check-bad) | not present (revision 0x01 has the fault) |
| clear taken under a core reset (reset_sweep) | the clear either zeroes tones 0 and 1 or changes no word; tones 145 and 294 keep their words | pass over 16 falls in quarter cycles around the take edge | not tested (revision 0x01 has the fault) |
| indirect write and err beat under a core reset (reset_sweep) | the tone's twelve words all take the command's or the beat's result or all keep their values | pass over 28 falls each, in quarter cycles from the first read's grant to the burst's start (20 kept, then 8 applied) | not tested (revision 0x01 has the fault) |
| COEF_DATA written during an indirect read | the result overwrites every write made while STATUS shows the read busy | pass; on the sources before the mend the writes 10 to 13 fab_clk cycles after the command survived | not tested (revision 0x01 has the fault) |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +2.580 ns, 35,222 cells; bench and logic checks pass | +2.903 ns, 34,996 cells |
| outline | 2,970 x 1,980 um (locked goal) | 2,970 x 1,980 um | 2,970 x 1,980 um |
| core clock at ss_100C_1v60, sign-off | 13.333 ns | +0.854 ns to a register (sym_out_ready to u_egress.cnt_tones[28]), +0.858 ns to an output port | +0.853 ns to a register, +0.846 ns to an output port |
| hold, sign-off | 0 ns after 0.05 ns uncertainty | +0.309 (ss), +0.177 (tt), +0.123 ns (ff) | +0.428, +0.210, +0.113 ns |
| electrical, antenna, routing, DRC, LVS | no fault | none; worst slew 0.381 ns at a memory address pin; LVS 482,910 instances, 64,918 nets, 417 ports | none |
| static IR drop | 2% per rail | 0.49% (VDD) and 0.50% (VSS) (est.) | 0.50% and 0.44% (est.) |
| power, workload at tt | none | 125.7 mW (est.) | 126.3 mW (est.) |
| spare cells | every logic cell within each kind's reach | 742 spares and 106 ties in 53 groups (1.30% of the cells); a21oi_2 at 249.8 of 277.6 um | 700 and 100 in 50 groups |
| margins for a metal-only change | 0.6 ns setup, 0.05 ns hold, data nets within the margins | 0 data nets over; setup 0.698 ns, hold 0.123 ns | setup 0.781 ns, hold 0.099 ns |
| clock skew and insertion (own check) | 0.3 ns, 4 ns | core_clk 0.562 ns (fail), 3.741 ns; memory lead 0.134 to 0.522 ns; fast corner 0.188 and 1.305 ns | 0.563 ns, 3.789 ns |
| scan shift, four-state reset, floorplan, memory pins, read data, views | as release 1.2 | pass (memory inputs 0.381 ns at worst; read data slack 2.280 ns or more, est.) | pass |

### Release 1.2 (run r32)

Figures marked (est.) rest on the SRAM's typical-only timing view. Every r32
figure comes from run r32's `make signoff` from an empty build folder at
commit 71678ab (release 1.2, record at 4de590a), on the sign-off's extraction
of its final database; r31 (the earlier 1.2 build), r27 (release 1.1) and r19
(release 1.0) figures are given where they help. The worst setup and hold
paths are in runs/r32_worst_paths.txt, and release 1.1's in
runs/r27_worst_paths.txt.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 13.333 ns, 0.4 ns setup uncertainty | routed WNS +0.846 ns to an output port, +0.853 ns to a register (tt +3.772, ff +4.735); r31 +0.827 ns, r27 +0.186 ns, r19 +0.045 ns | r32 |
| hold, every corner | 0 ns after 0.05 ns uncertainty | routed WNS +0.428 (ss), +0.210 (tt), +0.113 ns (ff); r31 +0.378, +0.153, +0.077 ns; r27 +0.371, +0.141, +0.056 ns | r32 |
| electrical, every corner and mode | Liberty's and the SDC's slew and capacitance | 0 pins over; worst capacitance a memory output at 26.25 fF against 27.56 fF (ss), worst slew 0.355 ns at a memory address pin (ss) | r32 |
| antenna | no net over the ratio | 0 nets | r32 |
| memory input transition (own check) | 0.5 ns at the slow corner | 0.355 ns, none of 456 over | r32 |
| memory pin buffers (own check) | none driven by another, each within 50 um of its pin (or of its side's end where the side faces the core's edge) | 420 buffers, none chained, farthest 43.27 um; 6 with a repair buffer between them and their pin; r19 634, 223 chained, farthest 241.77 um | r32 |
| SRAM read data in half a period (own check) | at least 1.5 ns of setup slack at ss | +2.272 to +3.466 ns over the eight memories (est.); r31 +1.745 to +3.403 ns | r32 |
| clock skew, insertion, memory lead (own check) | 0.3 ns, 4 ns, 0 to 0.8 ns at the slow corner | core_clk 0.563 ns, 3.789 ns, memories 0.149 to 0.504 ns; fast corner 0.235 ns, 1.363 ns, memories 0.017 to 0.168 ns; fab_clk 0.207 ns, 1.695 ns; r31 0.418 ns and 3.677 ns, r27 0.526 ns and 3.589 ns | r32 |
| port register skew | 0.5 ns from the mean at each corner | core_clk 0.256 ns, fab_clk 0.142 ns (sign-off figures); r31 0.233 and 0.140 ns | r32 |
| register clock pin slew at tt | 150 ps | 138.8 ps (u_lane3/u_lms.ram_write_data[2]), none over | r32 |
| clock network power (own report) | none | 11.89 of 155.05 mW (7.67%) at tt with OpenSTA's default activity (est.); r31 11.92 of 155.4 mW; the sign-off's workload run gives 126.1 mW in all (r31 126.4 mW) | r32 |
| scan shift | 25 MHz, every chain | a pattern passes through all 8 chains of the final netlist | r32 |
| four-state reset | every control output 0 or 1 after reset | pass on the final netlist | r32 |
| latency | constant, at most 11 cycles | 10 cycles in every run, spread 0 | r32 |
| throughput | one tone every 3 cycles | 3.0 cycles per tone | r32 |
| outline | 3:2, 45% at floorplan | 2,970 x 1,980 um die, 44.97% | r32 |
| layers | signals met1 to met4, grid met4 and met5 | routed on met1 to met4, no open, short or router marker | r32 |
| static IR drop | 2% per rail, 8 mW per SRAM, fed at the strap ends | 0.50% (8.9 mV) on VDD, 0.44% (7.8 mV) on VSS (est.) | r32 |
| DRC, LVS | no marker, every pin on its net | no DRC marker (236 rules, density not checked by the sign-off), LVS 482,529 instances, 64,771 nets and 417 ports compared, no fault | r32 |
| cells | 70,000 planned | 55,327 entering layout; 65,232 placed (fill and taps aside), 800 of them spares and ties; 476,802 um2; 54,087 by the sign-off's count (buffers and ties aside) | r32 |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 30/30 and 17/20 | r32 |
| gate-level bench | the twelve runs on the synthesized and final netlists | pass on both (sky130) | r32 |
| hand-off views | Liberty at three corners, LEF, netlists, SPEF, SDC, GDS, IHP files | written and checked by `make views` | r32 |
| spare cells (own check, release 1.2) | about 1 to 2% of the cells; every logic cell within each kind's reach at ss with the margins, less a quarter for detours | 800 cells in 50 groups (700 spares, 100 ties), 1.23% of the cells, 1.61% of the cell area, fill and taps aside; none in a channel, an edge strip or a memory halo; every input tied, every pin with an access point, none moved, 100 flops on free core_clk leaves, 8 revision ties giving 0x01; every kind within its reach, the nearest to its bound a21oi_2 at 252.9 um of route against 277.6 um; r31 missed the reach by one cell | r32 |
| margins for a metal-only change (own check, release 1.2) | data nets within 1.2 ns and 80% of their capacitance limit at ss; setup 0.6 ns at ss; hold 0.05 ns at ff | 0 data nets over; setup 0.781 ns in the report's session (the sign-off's 0.846 ns to an output port), hold 0.099 ns (an input port, sym_in_data[77]; the sign-off's 0.113 ns at a scan-data pin); the worst path (sym_out_ready to u_egress.cnt_tones[26]) has 15 data pins, one over 0.6 ns of transition (0.678 ns at a nor4_4 output); r31 0 nets over, setup 0.792 ns, hold 0.077 ns; r27 had 140 data nets over, setup 0.186 ns and hold 0.056 ns | r32 |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +2.903 ns, 34,996 cells; bench and logic checks pass; r27 +2.765 ns | r32 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/kit/sky130 and rtl/kit/ihp hold the memories and clock gates |
| doc/ | the interface specification, the plan, the design-review table and the integration notes (reStructuredText) |
| model/ | the Python reference model, the vector generator and the Murphi protocol models |
| tb/, tests/cases/ | the top-level testbench, the four-state reset and scan shift benches, and the generated vectors |
| constraints/ | SDC for the func and shift modes, sky130 and IHP |
| flow/ | synthesis settings (OpenROAD-flow-scripts) and the own Tcl stages from floorplan onwards; flow/trials/ holds trial scripts that no make target runs, each with its use in its header and its result in a run record |
| scripts/ | platform set-up, own checks and the CI sequence |
| signoff/ | sign-off configurations, locked limits and the pending list |
| eco/ | revision 0x02's changes as patches on release 1.2's sources: rev02.patch (RTL, model and vectors) and rev02_bench.patch (the testbench) |
| runs/ | the table of runs, their records, report excerpts and the layout picture |

## Tools

The project needs the tools installed on the `chip` machine image: `signoff`
(the sign-off command, which judges every level), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and the sky130A and ihp-sg13g2 kits in `$PDK_ROOT`.
`make model` installs the Debian package rumur when it is missing.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: bench, coverage, mutants and early checks through `signoff` for release 1.2 and, on the patched copy, for revision 0x02 (lock, design, bench, coverage and mutants of vpc_slice_eco1; lock, design, bench and goals of vpc_slice_ihp_eco1) with the bad case of its reset assertions, synthesis and the sky130 flow through placement, the floorplan check and its bad case, IHP synthesis, and the mutant proofs of both revisions with their bad cases |
| `make bench` | `signoff run signoff/vpc_slice.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make eco`, `make route`, `make gds` | the sky130 flow stages, each from the previous stage's database; `make eco` repairs the routed design and trims its clock tree in rounds on the sign-off's extraction until it is clean, at most four; `make route` runs the finish stage (antenna rounds) and the touch-up, which changes only the nets that the sign-off's extraction of the finished database shows over a slew or capacitance limit, in rounds until that extraction is clean, at most three; `make gds` ends with build/flow/base/final.odb, final.v and final.gds. A stage runs again only when the content of one of its inputs has changed (scripts/stage_key.sh) |
| `make views`, `make views-bad` | the hand-off views (Liberty at three corners, LEF, netlist, GDS) from the routed design and the sign-off's extraction, their check, and its bad cases |
| `make signoff` | the whole sign-off from an empty build folder (scripts/signoff.sh): release 1.2's layout and revision 0x02's side by side, with the IHP references of both revisions (pre-layout timing and `signoff run`) and the proofs beside them; after each layout its sign-off (release 1.2 without --record, so its record check holds it to runs/signoff.csv; revision 0x02 with --record and then, in build/signoff/vpc_slice_eco1.release, --release) and its own checks, and the bad cases on the first layout; `VARIANTS=eco1` or `VARIANTS=base` runs one of them |
| `make macro-pins`, `make macro-pins-bad` | memory input transitions at the slow corner against 0.5 ns on the sign-off's extraction, and the memory pin buffers (none driven by another, each within 50 um of its pin or, on a memory side that faces the core's edge, of that side's end), and its bad case |
| `make clock-power` | total power and the clock network's share at tt_025C_1v80 on the sign-off's extraction (OpenSTA's default activity, an estimate) |
| `make read-data`, `make read-data-bad` | the memories' read-data setup slack at ss_100C_1v60 on the sign-off's extraction against the plan's 1.5 ns (an estimate), and its bad case |
| `make pin-access-bad` | the ECO's pin access check on a cell fixed inside a memory; it fails, because the check does not see other objects' obstructions |
| `make scan-shift-bad`, `make reset-x-bad` | the scan shift and four-state reset checks on a netlist with a cut chain or an unknown control output, each of which must fail for that reason |
| `make prove`, `make prove-bad` | SymbiYosys proofs for the mutants that the bench leaves alive, and the bad cases that each must refute |
| `make clock-report`, `make clock-report-bad` | register clock skew, insertion delay and the memories' lead at both corners against the plan's 0.3 ns, 4 ns and 0 to 0.8 ns, and its bad case |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan targets on the placed design, and its bad case |
| `make spare-report`, `make spare-report-bad` | the spare cells and revision ties on the routed database: counts by kind and region, each spare against its placement record, no spare in a channel, an edge strip or a memory halo, every input tied, flops on free core_clk leaves, router access on every spare pin, each kind's farthest logic cell against its reach, and its bad case (an open input and a moved spare) |
| `make margin-report`, `make margin-report-bad` | the margins for a metal-only change on the sign-off's extraction: data nets over 1.2 ns or 80% of their capacitance limit, setup against 0.6 ns at the slow corner and hold against 0.05 ns at the fast corner, the worst path's transitions, and its bad case (the driver of the widest data net made size 1) |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist and its pre-layout timing; with `IHP_VARIANT=eco1`, revision 0x02's |
| `make eco1-src` | revision 0x02's sources: rtl/, model/, tests/ and tb/ copied to build/eco1/src with eco/rev02.patch and eco/rev02_bench.patch applied |
| `make eco1-synth`, `make eco1-layout` | revision 0x02's synthesis and layout by release 1.2's flow and settings, in build/flow/eco1; every flow and own-check target runs on that layout with `FLOW_VARIANT=eco1` and the revision's paths, as scripts/signoff.sh sets them |
| `make reset-check-bad` | revision 0x02's reset assertions on a copy whose engine and read slots take the asynchronous reset again and on one whose crossings' core side does; the bench must fail on them in its three reset runs on each |
| flow/eco1_metal.mk | the metal-only ECO of revision 0x02's first form and its checks (eco1-layout on release 1.2's database, eco1-li1, eco1-lef, eco1-connections, eco1-image, eco1-paths, the used-spare and touched-net reports); the Makefile does not include it, and it runs as written at commit 036b30c |
| `make spare-report-used-bad`, `make margin-report-touched-bad` | the bad cases of the spare and margin reports' modes for a metal-only change: a used spare missing from the list, a listed spare missing from the database and a revision bit on the wrong output; touched nets over the sign-off's limits |
| `make model` | the Murphi models (outside CI) |
| `bash scripts/reset_x.sh [netlist]` | four-state reset simulation in Icarus |
| `bash scripts/scan_shift.sh netlist` | scan shift through every chain of a stitched netlist |

`make ci` is the test command, and `.ci/run` calls it.
