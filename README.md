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

![routed layout, run r31 (release 1.2)](runs/r31_routed.png)

## Status

Release 1.2 is run r31: `make signoff` from an empty build folder in a clean
clone of commit a1887e9 gave SIGNOFF PASS for vpc_slice with `--record`, 29
checks passed (frozen, rebuilt, levels, faults and record not applicable),
and `signoff run signoff/vpc_slice.toml --release` on r31's database in the
same clone (with `--out build/signoff/vpc_slice.release`) gave SIGNOFF PASS
with 30 checks passed, the record among them (19 of 19 figures within their
bars). The record that `--record` wrote is runs/signoff.csv at commit
78ba07e, whose flow, RTL, constraints and sign-off settings are those of
a1887e9. Later commits change documents, run records, signoff/pending's own
rows, the spare rule and the spares' keepout pass in flow/sky130/spares.tcl
and 3_4_detailed.tcl, and the keepout check in scripts/spare_report.tcl
(below); the flow changes alter the content keys from detailed placement on.

Release 1.2 adds what a metal-only change needs: the revision in ID[7:0] from
one tie cell per bit (ID still reads 0x56504301), 49 groups of spare cells
placed at the logic by query (686 spares and 98 ties, 784 cells, 1.20% of the
cells and 1.58% of the cell area), and margins of 1.2 ns transition, 80% of
each capacitance limit, 0.6 ns setup and 0.05 ns hold that the ECO and the
touch-up repair to (doc/plan.rst, "Metal-only changes"). The testbench and
every figure of the specification are unchanged. Run r31 also routes the
core_clk trunk's root net alone through the centre channel of the south
memory row and clones clock gates whose registers lie on both sides of a
memory row (doc/plan.rst, "Clock structure"). Its record, worst paths and
layout picture are runs/r31_release_run.rst, runs/r31_worst_paths.txt and
runs/r31_routed.png.

Own checks of r31's `make signoff` on its final database: scan shift,
four-state reset, memory pins, clock power, read data, floorplan, views and
margins pass (0 data nets over the margins, setup 0.792 ns and hold 0.077 ns
against 0.6 and 0.05 ns). The clock report fails on core_clk skew only
(0.418 ns against 0.3 ns); the insertion, 3.677 ns against 4 ns, is met. The
spare report fails on reach for one cell (below). Every own check's bad case
failed as its target expects, and `make prove` and `make prove-bad` passed,
all in the same `make signoff`.

An earlier build of release 1.2, run r30 at commit ca9e1b4 (record f3570a8),
also gave SIGNOFF PASS with --record and --release, but its clock report
missed the insertion (4.274 ns) as well as the skew (0.798 ns): the root net
went round by the channel at x = 710 um at global route, and a clock gate
stood below lane 2's memory (runs/r30_release_run.rst). r31 supersedes it.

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

| Target | Plan | r19 (release 1.0) | r27 (release 1.1) | r30 (first 1.2 build) | r31 (release 1.2) | State |
|---|---|---|---|---|---|---|
| core_clk skew | 0.3 ns | 0.883 ns | 0.526 ns | 0.798 ns | 0.418 ns | open |
| core_clk insertion | 4 ns | 5.815 ns | 3.589 ns | 4.274 ns | 3.677 ns | met |
| memory lead on the registers' mean | 0 to 0.8 ns | 0.174 to 0.810 ns | 0.082 to 0.555 ns | 0.174 to 0.558 ns | 0.286 to 0.611 ns | met |
| fast corner skew and insertion | measured | 0.372 and 2.123 ns | 0.196 and 1.284 ns; memory lead -0.006 to 0.200 ns | 0.280 and 1.512 ns; memory lead 0.039 to 0.198 ns | 0.193 and 1.320 ns; memory lead 0.080 to 0.203 ns | measured |

Since r26 core_clk has its own trunk (pin buffer, four band buffers that
drive the clock gates of their quarter, eight register taps and the south
stem). In r30 the trunk's root net went round by the channel at x = 710 um
at global route, because the centre channel of the south memory row was
full, and every sink in the band came about 0.8 ns later; the ECO's split of
the net and its port-skew trim then cost 774 hold buffers and 2 h 6 min. In
r31 the root net is routed alone through the emptied channel after the first
global route and the channel's signal nets are routed again around it (1,104
um of guides against 3,305 um), and the ECO needed no clock trim (mean 3.442
ns at its first round, against 4.410 ns in r30). The remaining skew is the
spread between the south stem's registers and the band's gated branches
(runs/r27_release.rst, runs/r31_release_run.rst).

Open items of release 1.2 (signoff/pending has each with its cause):

- core_clk skew 0.418 ns against the plan's 0.3 ns (own check);
- the spare report's reach: on r31's final database one logic cell, the
  inverter _1355_ in the south strip, is 297.1 um of route from the nearest
  a21oi_2 against its 277.6 um reach, and beyond the reach of nor2_2,
  o21ai_2 and xor2_2 as well. The spare placement and the report left
  clkinv cells out as clock cells, though all of them (273 in the final
  database) are data inverters; r30's report passed only because this cell
  was a clkinv_4 there. Commit 221831d counts every inverter as logic unless
  it drives a clock net: on r31's placement inputs it makes 50 groups (800
  cells) and the report passes on that placement database, but no
  `make signoff` has run with it;
- two spare inverters, spare_g043_inv_a and spare_g048_inv_a, stand inside
  the soft blockages at the lower mouths of two channels, where legalization
  put them (as in r30). Commit 3dbeb13 makes make spare-report fail on a spare
  in a channel, an edge strip or a memory halo, which it does on r31's final
  database for these two, and moves such spares out after the first
  legalization with the soft blockages made hard for the while. With both
  spare commits, r31's placement inputs give 50 groups, none in a keepout,
  and make spare-report passes on that placement database (every kind within
  its reach); no `make signoff` has run with them.

Open items of release 1.1 that remain (signoff/pending):

- the sign-off's mutant check counts 91, 100 and 106 (and 99 on the IHP
  reference) as survivors within the bars; `make prove` proves 91 and 106
  equivalent under the stated reset and clock assumptions, refutes 99 (no
  memory port may be enabled while scan_en is 1), and shows 100 breaking the
  counter snapshot's hold, which RTL simulation cannot see;
- the IHP reference misses hold before layout at its SRAM inputs (-0.744 ns
  at the slow corner), which matters only if it were laid out.

Known weaknesses: hold +0.077 ns at the fast corner, on a scan-data pin. The
ECO's pin access check does not see other objects' obstructions (`make
pin-access-bad`, a buf_4 fixed inside a memory, fails). A detailed routing
stopped by DRT-1231 resumes in a new session from a saved database: in r31
the ECO's first round stopped on RESET_B of u_lane3/coef_last and the new
session routed it to 0 violations. Eight memory pin buffers have a repair
buffer between them and their pin, which make macro-pins reports without
failing. The root net's route is made once, at global route; an ECO round
that changed the root net's pins would route it again among the others,
which r31's ECO did not do.

`make signoff` took 3 h 33 min for r31 on a 15-core machine of the `chip`
image (layout 2 h 31 min, of which the ECO 52 min; the sign-off 27 min; the
own checks, views, bad cases and proofs 36 min), 5 h 8 min for r30 (ECO 2 h
6 min), 3 h 39 min for r27 and 2 h 53 min for r19; the same run of r19 has
also taken 4 h 35 min on another 15-core machine. Allow four to six hours.
CI takes about 12 minutes in a clean clone.

The design has one level, so there is no separate flat-timing step.

## Targets and results

Figures marked (est.) rest on the SRAM's typical-only timing view. Every r31
figure comes from run r31's `make signoff` from an empty build folder at
commit a1887e9 (release 1.2, record at 78ba07e), on the sign-off's extraction
of its final database; r30 (the first 1.2 build), r27 (release 1.1) and r19
(release 1.0) figures are given where they help. The worst setup and hold
paths are in runs/r31_worst_paths.txt, and release 1.1's in
runs/r27_worst_paths.txt.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 13.333 ns, 0.4 ns setup uncertainty | routed WNS +0.827 ns to an output port, +0.872 ns to a register (tt +3.645, ff +4.493); r30 +0.878 ns, r27 +0.186 ns, r19 +0.045 ns | r31 |
| hold, every corner | 0 ns after 0.05 ns uncertainty | routed WNS +0.378 (ss), +0.153 (tt), +0.077 ns (ff); r30 +0.354, +0.146, +0.083 ns; r27 +0.371, +0.141, +0.056 ns | r31 |
| electrical, every corner and mode | Liberty's and the SDC's slew and capacitance | 0 pins over; worst capacitance a memory output at 24.06 fF against 27.56 fF (ss), worst slew 0.373 ns at a memory address pin (ss) | r31 |
| antenna | no net over the ratio | 0 nets | r31 |
| memory input transition (own check) | 0.5 ns at the slow corner | 0.373 ns, none of 456 over | r31 |
| memory pin buffers (own check) | none driven by another, each within 50 um of its pin (or of its side's end where the side faces the core's edge) | 424 buffers, none chained, farthest 40.70 um; 8 with a repair buffer between them and their pin; r19 634, 223 chained, farthest 241.77 um | r31 |
| SRAM read data in half a period (own check) | at least 1.5 ns of setup slack at ss | +1.745 to +3.403 ns over the eight memories (est.); r30 +1.921 to +3.564 ns | r31 |
| clock skew, insertion, memory lead (own check) | 0.3 ns, 4 ns, 0 to 0.8 ns at the slow corner | core_clk 0.418 ns, 3.677 ns, memories 0.286 to 0.611 ns; fast corner 0.193 ns, 1.320 ns, memories 0.080 to 0.203 ns; fab_clk 0.208 ns, 1.699 ns; r30 0.798 ns and 4.274 ns, r27 0.526 ns and 3.589 ns | r31 |
| port register skew | 0.5 ns from the mean at each corner | core_clk 0.233 ns, fab_clk 0.140 ns (sign-off figures); r30 0.189 and 0.142 ns | r31 |
| register clock pin slew at tt | 150 ps | 137.2 ps (a spare flop's clock pin), none over | r31 |
| clock network power (own report) | none | 11.92 of 155.4 mW (7.7%) at tt with OpenSTA's default activity (est.); r30 12.00 of 155.3 mW; the sign-off's workload run gives 126.4 mW in all (r30 126.3 mW) | r31 |
| scan shift | 25 MHz, every chain | a pattern passes through all 8 chains of the final netlist | r31 |
| four-state reset | every control output 0 or 1 after reset | pass on the final netlist | r31 |
| latency | constant, at most 11 cycles | 10 cycles in every run, spread 0 | r31 |
| throughput | one tone every 3 cycles | 3.0 cycles per tone | r31 |
| outline | 3:2, 45% at floorplan | 2,970 x 1,980 um die, 44.97% | r31 |
| layers | signals met1 to met4, grid met4 and met5 | routed on met1 to met4, no open, short or router marker | r31 |
| static IR drop | 2% per rail, 8 mW per SRAM, fed at the strap ends | 0.49% (8.9 mV) on VDD, 0.45% on VSS (est.) | r31 |
| DRC, LVS | no marker, every pin on its net | no DRC marker (236 rules, density not checked by the sign-off), LVS 482,183 instances, 64,766 nets and 417 ports compared, no fault | r31 |
| cells | 70,000 planned | 55,327 entering layout; 65,142 placed (fill and taps aside), 784 of them spares and ties; 477,842 um2; 54,087 by the sign-off's count (buffers and ties aside) | r31 |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 30/30 and 17/20 | r31 |
| gate-level bench | the twelve runs on the synthesized and final netlists | pass on both (sky130) | r31 |
| hand-off views | Liberty at three corners, LEF, netlists, SPEF, SDC, GDS, IHP files | written and checked by `make views` | r31 |
| spare cells (own check, release 1.2) | about 1 to 2% of the cells; every logic cell within each kind's reach at ss with the margins, less a quarter for detours | 784 cells in 49 groups (686 spares, 98 ties), 1.20% of the cells, 1.58% of the cell area, fill and taps aside; every input tied, every pin with an access point, none moved, 98 flops on free core_clk leaves, 8 revision ties giving 0x01; reach missed by one cell, _1355_, at 297.1 um of route from the nearest a21oi_2 against 277.6 um (also nor2_2, o21ai_2, xor2_2), and two spare inverters in channel mouths, found by the keepout check of a later commit: open | r31 |
| margins for a metal-only change (own check, release 1.2) | data nets within 1.2 ns and 80% of their capacitance limit at ss; setup 0.6 ns at ss; hold 0.05 ns at ff | 0 data nets over; setup 0.792 ns in the report's session (the sign-off's 0.827 ns to an output port), hold 0.077 ns; the worst path has none of its 17 data pins over 0.6 ns of transition (highest 0.566 ns); r27 had 140 data nets over, setup 0.186 ns and hold 0.056 ns | r31 |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +2.903 ns, 34,996 cells; bench and logic checks pass; r27 +2.765 ns | r31 |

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
| `make ci` | the CI test: bench, mutants and early checks through `signoff`, synthesis and the sky130 flow through placement, the floorplan check and its bad case, IHP synthesis, and the mutant proofs with their bad cases |
| `make bench` | `signoff run signoff/vpc_slice.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make eco`, `make route`, `make gds` | the sky130 flow stages, each from the previous stage's database; `make eco` repairs the routed design and trims its clock tree in rounds on the sign-off's extraction until it is clean, at most four; `make route` runs the finish stage (antenna rounds) and the touch-up, which changes only the nets that the sign-off's extraction of the finished database shows over a slew or capacitance limit, in rounds until that extraction is clean, at most three; `make gds` ends with build/flow/base/final.odb, final.v and final.gds. A stage runs again only when the content of one of its inputs has changed (scripts/stage_key.sh) |
| `make views`, `make views-bad` | the hand-off views (Liberty at three corners, LEF, netlist, GDS) from the routed design and the sign-off's extraction, their check, and its bad cases |
| `make signoff` | the whole sign-off from an empty build folder (four to six hours here): the layout, `signoff run` on both kits with the sky130 figures recorded in runs/signoff.csv, the IHP pre-layout timing, the own checks below, the views, every own check's bad case and the proofs |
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
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist and its pre-layout timing |
| `make model` | the Murphi models (outside CI) |
| `bash scripts/reset_x.sh [netlist]` | four-state reset simulation in Icarus |
| `bash scripts/scan_shift.sh netlist` | scan shift through every chain of a stitched netlist |

`make ci` is the test command, and `.ci/run` calls it.
