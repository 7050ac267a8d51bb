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

![routed layout, run r12](runs/routed.png)

## Status

The block is not signed off. The RTL, the testbench, the protocol models, the
constraints and the sky130 flow from synthesis through an ECO stage to GDS
exist and run, and `make signoff` rebuilt the layout from an empty build
folder and judged it whole (run r12, SIGNOFF FAIL with 23 checks passed). Every check that it failed
stands in signoff/pending with its figure and cause. The figures below come
from the runs named in the table, made at commit 3a0d4a0 for r12 and at
6184342 and later for the others, all on the RTL of commit 94a775a, which is
the RTL of this commit.

In run r12 lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, grid, macros, parasitics, corners, power,
ir, lvs, sdc, constrained, exceptions and goals passed, and routing and DRC fail on one spot of two met4 spacing markers at a memory pin. CI takes about 14
minutes in a clean clone here.

The RTL is frozen at commit 94a775a: 55,309 cells synthesized (55,301 entering
floorplanning, 0.3208 mm2 of standard cells), which the plan's utilization
rule turns into a 2,970 by 1,980 um die at 44.96%. A later RTL change needs a
reason from a report, a review finding or a failing test.

Open items:

- routed setup misses by 0.196 ns at ss_100C_1v60 on seven endpoints, all
  from the sym_out_ready input into the 32-bit tone counter of the output
  buffer, and hold by up to 0.115 ns (tt) at eleven scan inputs of the
  output buffer after the finish stage moved clock delay cells (run r12);
- 18 pins over the slew limit and 4 over the capacitance limit at the slow
  corner, among them a memory read-data pin that drives 121 fF against its
  27.6 fF;
- 18 nets break the antenna rule, and detailed routing leaves two met4
  spacing markers at a memory pin of lane 2;
- 31 register clock pins have edges over 150 ps at tt (worst 204 ps), and the
  clock tree misses the plan's insertion target: core_clk skew 1.53 ns over the registers and insertion 5.67 ns at the slow corner against 0.3 and 4 ns, with the memories up to 1.49 ns ahead against 0.8 ns;
- four mutants survive on the RTL (within the bars); one is proved
  equivalent by a proof whose set-up is not in the repository, the other
  three are argued (run r08);
- the IHP reference misses hold before layout at its SRAM inputs (-0.744 ns
  at the slow corner), which matters only if it were laid out.

The design has one level, so there is no separate flat-timing step.

## Targets and results

Figures marked (est.) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 13.333 ns, 0.4 ns setup uncertainty | routed WNS -0.196 ns, 7 endpoints, TNS -0.76 ns; +0.104 ns after placement | r12 |
| hold, every corner | 0 ns after 0.05 ns uncertainty | routed WNS -0.022 (ss), -0.115 (tt), -0.079 ns (ff), 11 endpoints | r12 |
| electrical, ss_100C_1v60 | Liberty's and the SDC's slew and capacitance | 18 pins over slew, 4 over capacitance | r12 |
| antenna | no net over the ratio | 18 nets | r12 |
| SRAM read data in half a period | at least 1.5 ns left after placement | +1.623 ns (est.) | r09 |
| clock skew, insertion, memory lead (own check) | 0.3 ns, 4 ns, 0 to 0.8 ns at the slow corner | core_clk 1.533 ns, 5.665 ns, memories 0.391 to 1.487 ns; fab_clk 0.237 ns, 1.690 ns | r12 |
| register clock pin slew at tt | 150 ps | 204 ps, 31 pins over | r12 |
| scan shift | 25 MHz, every chain | a pattern passes through all 8 chains of the final netlist (570 to 571 flops in 0-6, 281 in 7) | r12 |
| four-state reset | every control output 0 or 1 after reset | pass on the final netlist; every chain ends on a flop with a reset | r12 |
| latency | constant, at most 11 cycles | 10 cycles in every run, spread 0 | r12 |
| throughput | one tone every 3 cycles | 3.0 cycles per tone | r12 |
| outline | 3:2, 45% at floorplan | 2,970 x 1,980 um die, 44.96% | r12 |
| layers | signals met1 to met4, grid met4 and met5 | routed on met1 to met4, no open or short, 2 router markers | r12 |
| static IR drop | 2% per rail, 8 mW per SRAM, fed at the strap ends | 0.37% (6.6 mV) (est.) | r12 |
| DRC, LVS | no marker, every pin on its net | DRC one m4.2 marker where the router leaves two, LVS every pin matched | r12 |
| cells | 70,000 planned | 55,309 synthesized, 63,692 placed with 1,082 diodes, 460,564 um2 | r12 |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 29/30 and 17/20, 4 survivors | r12, r08 |
| gate-level bench | the eleven runs on the synthesized and final netlists | pass on both (sky130); pass on the synthesized IHP netlist | r12 |
| hand-off views | Liberty at three corners, LEF, netlist, GDS | written from the routed design and checked by `make views` | r12 |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +1.422 ns, 34,887 cells; logic checks pass | r12 |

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
| `make ci` | the CI test: bench, mutants and early checks through `signoff`, synthesis and the sky130 flow through global placement, the floorplan check, IHP synthesis |
| `make bench` | `signoff run signoff/vpc_slice.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make eco`, `make route`, `make gds` | the sky130 flow stages, each from the previous stage's database; `make eco` repairs the routed design in two rounds on the sign-off's extraction; `make gds` ends with build/flow/base/final.odb, final.v and final.gds. A stage runs again only when the content of one of its inputs has changed (scripts/stage_key.sh) |
| `make views`, `make views-bad` | the hand-off views (Liberty at three corners, LEF, netlist, GDS) from the routed design and the sign-off's extraction, their check, and its bad cases |
| `make signoff` | the whole sign-off from an empty build folder (about three hours here): the layout, `signoff run` on both kits with the sky130 figures recorded in runs/signoff.csv, the IHP pre-layout timing, the own checks below and the views |
| `make clock-report`, `make clock-report-bad` | register clock skew, insertion delay and the memories' lead at both corners against the plan's 0.3 ns, 4 ns and 0 to 0.8 ns, and its bad case |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan targets on the placed design, and its bad case |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist and its pre-layout timing |
| `make model` | the Murphi models (outside CI) |
| `bash scripts/reset_x.sh [netlist]` | four-state reset simulation in Icarus |
| `bash scripts/scan_shift.sh netlist` | scan shift through every chain of a stitched netlist |

`make ci` is the test command, and `.ci/run` calls it.
