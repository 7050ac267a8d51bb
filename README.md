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

![routed layout, run r19](runs/routed.png)

## Status

The block is not signed off. The sign-off command passes vpc_slice on
sky130hd, but the clock tree misses the plan's skew and insertion targets
(below), which three different attempts have not closed: the builder's
tree with own balancing (runs r10 to r14), trims of the routed tree in the
ECO (runs r15 to r19) and an own trunk (runs r20 to r22). Run r19, a `make
signoff` from an empty build folder in a clean clone of commit 9b4ac5d, gave
SIGNOFF PASS for vpc_slice with 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable), and its figures are recorded in
runs/signoff.csv. `signoff run signoff/vpc_slice.toml --release` on the
same database, at commit 8f3dec8, gave SIGNOFF PASS with 30 checks passed,
the record among them (every figure within its bar of runs/signoff.csv). This
is release 1.0, tagged v1.0. The RTL is that of commit 94a775a, which is
frozen. The flow scripts of 9b4ac5d are those of this commit.

What r19 added to run r17 is a touch-up stage after the finish stage. The
finish stage's diodes had left one input at 1.54 ns against 1.5 ns and one
memory output at 27.77 fF against 27.56 fF. The touch-up split that net on its
route and buffered the memory output at its pin, and the next extraction
showed no violator. Everything before it gave the same figures as r17.

Own checks on r19: scan shift, four-state reset, memory-pin transitions
(0.417 ns against 0.5 ns), floorplan and views pass, and so do every bad case
and the proofs. The clock report fails the plan's targets: core_clk skew
0.883 ns and insertion 5.815 ns at the slow corner against 0.3 and 4 ns, and
the memories lead the registers by up to 0.810 ns against 0.8 ns. An own
core_clk trunk was tried in runs r20 to r22 (runs/r20_r22_clock_trunk.rst).
On the sign-off's extraction before the ECO it gave skew 0.438 ns and
insertion 3.609 ns, with the memories 0.154 to 0.614 ns ahead, but the ECO's
detailed routing of that design did not converge (1,024 router markers after
a DRT-1231 stop), so the flow keeps r19's tree.

Open items (signoff/pending has each with its figure and cause):

- clock skew and insertion against the plan's 0.3 and 4 ns (own check); the
  trunk that meets the insertion target and halves the skew before the ECO
  is not in the flow, because the ECO could not route it;
- the sign-off's mutant check counts 91, 100 and 106 (and 99 on the IHP
  reference) as survivors within the bars; `make prove` proves 91 and 106
  equivalent under the stated reset and clock assumptions, refutes 99 (no
  memory port may be enabled while scan_en is 1), and shows 100 breaking the
  counter snapshot's hold, which RTL simulation cannot see;
- the IHP reference misses hold before layout at its SRAM inputs (-0.744 ns
  at the slow corner), which matters only if it were laid out.

Thin margins at sign-off, all within the limits: setup +0.045 ns at the slow
corner (the tone counter's enable from sym_out_ready), hold +0.101 ns at the
fast corner, one memory output at 27.09 fF against 27.56 fF, and logic pins
up to 1.463 ns against the 1.5 ns slew limit in the flow's view of the
touch-up's last extraction. The ECO's memory-pin buffers partly chain: 223 of
633 are driven by another, and 109 stand more than 50 um from their memory
pin, because legalization moves them out of the channels and the next round
buffers the pin again (runs/r19_touchup_signoff.rst); no check fails on it.

CI takes about 12 minutes in a clean clone here, and `make signoff` took 2 h
53 min for r19.

The design has one level, so there is no separate flat-timing step.

## Targets and results

Figures marked (est.) rest on the SRAM's typical-only timing view. Every r19
figure comes from the flow scripts of commit 9b4ac5d.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 13.333 ns, 0.4 ns setup uncertainty | routed WNS +0.045 ns (tt +3.192, ff +4.207) | r19 |
| hold, every corner | 0 ns after 0.05 ns uncertainty | routed WNS +0.442 (ss), +0.198 (tt), +0.101 ns (ff) | r19 |
| electrical, every corner and mode | Liberty's and the SDC's slew and capacitance | 0 pins over; worst capacitance 27.09 fF against 27.56 fF | r19 |
| antenna | no net over the ratio | 0 nets | r19 |
| memory input transition (own check) | 0.5 ns at the slow corner | 0.417 ns, none of 456 over | r19 |
| SRAM read data in half a period | at least 1.5 ns left after placement | +1.623 ns (est.) | r09 |
| clock skew, insertion, memory lead (own check) | 0.3 ns, 4 ns, 0 to 0.8 ns at the slow corner | core_clk 0.883 ns, 5.815 ns, memories 0.174 to 0.810 ns; fast corner 0.372 ns, 2.123 ns; fab_clk 0.252 ns, 1.697 ns | r19 |
| port register skew | 0.5 ns from the mean at each corner | core_clk 0.331 ns (sign-off figure, worst corner) | r19 |
| register clock pin slew at tt | 150 ps | 92 ps, none over | r19 |
| scan shift | 25 MHz, every chain | a pattern passes through all 8 chains of the final netlist | r19 |
| four-state reset | every control output 0 or 1 after reset | pass on the final netlist | r19 |
| latency | constant, at most 11 cycles | 10 cycles in every run, spread 0 | r19 |
| throughput | one tone every 3 cycles | 3.0 cycles per tone | r19 |
| outline | 3:2, 45% at floorplan | 2,970 x 1,980 um die, 44.96% | r19 |
| layers | signals met1 to met4, grid met4 and met5 | routed on met1 to met4, no open, short or router marker | r19 |
| static IR drop | 2% per rail, 8 mW per SRAM, fed at the strap ends | 0.68% (12.2 mV) (est.) | r19 |
| DRC, LVS | no marker, every pin on its net | no DRC marker, LVS every pin matched | r19 |
| cells | 70,000 planned | 55,301 entering layout, 64,195 placed, 465,943 um2 | r19 |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 30/30 and 17/20 | r19 |
| gate-level bench | the twelve runs on the synthesized and final netlists | pass on both (sky130) | r19 |
| hand-off views | Liberty at three corners, LEF, netlists, SPEF, SDC, GDS, IHP files | written and checked by `make views` | r19 |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +1.422 ns, 34,887 cells; logic checks pass | r19 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/kit/sky130 and rtl/kit/ihp hold the memories and clock gates |
| doc/ | the interface specification, the plan, the design-review table and the integration notes (reStructuredText) |
| model/ | the Python reference model, the vector generator and the Murphi protocol models |
| tb/, tests/cases/ | the top-level testbench, the four-state reset and scan shift benches, and the generated vectors |
| constraints/ | SDC for the func and shift modes, sky130 and IHP |
| flow/ | synthesis settings (OpenROAD-flow-scripts) and the own Tcl stages from floorplan onwards |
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
| `make signoff` | the whole sign-off from an empty build folder (about three hours here): the layout, `signoff run` on both kits with the sky130 figures recorded in runs/signoff.csv, the IHP pre-layout timing, the own checks below, the views, every own check's bad case and the proofs |
| `make macro-pins`, `make macro-pins-bad` | memory input transitions at the slow corner against 0.5 ns on the sign-off's extraction, and its bad case |
| `make scan-shift-bad`, `make reset-x-bad` | the scan shift and four-state reset checks on a netlist with a cut chain or an unknown control output, each of which must fail for that reason |
| `make prove`, `make prove-bad` | SymbiYosys proofs for the mutants that the bench leaves alive, and the bad cases that each must refute |
| `make clock-report`, `make clock-report-bad` | register clock skew, insertion delay and the memories' lead at both corners against the plan's 0.3 ns, 4 ns and 0 to 0.8 ns, and its bad case |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan targets on the placed design, and its bad case |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist and its pre-layout timing |
| `make model` | the Murphi models (outside CI) |
| `bash scripts/reset_x.sh [netlist]` | four-state reset simulation in Icarus |
| `bash scripts/scan_shift.sh netlist` | scan shift through every chain of a stitched netlist |

`make ci` is the test command, and `.ci/run` calls it.
