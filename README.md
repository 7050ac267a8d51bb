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

![routed layout, run r10](runs/routed.png)

## Status

The block is not signed off. The RTL, the testbench, the protocol models, the
constraints and the sky130 flow from synthesis to GDS exist and run, and the
first whole `signoff` run was made on the routed database (run r10). Every
check that it failed stands in signoff/pending with its figure and cause. The
figures below come from the runs named in the table, made at commits 6184342
and later on the RTL of commit 94a775a, which is the RTL of this commit.

In run r10 routing (no router marker, open or short), DRC, LVS, the grid, the
static IR drop, power, equivalence of the final netlist with the synthesized
one and with the RTL, the gate-level bench on the final netlist, and the
constraint checks passed. The layout of run r10 was built stage by stage with
the committed scripts; `make signoff` (scripts/signoff.sh), which rebuilds it
from an empty folder and runs every check in one go, has not yet been run
whole. CI takes about 18 minutes in a clean clone here.

The RTL is frozen at commit 94a775a: 55,309 cells synthesized (55,301 entering
floorplanning, 0.3208 mm2 of standard cells), which the plan's utilization
rule turns into a 2,970 by 1,980 um die at 44.96%. A later RTL change needs a
reason from a report, a review finding or a failing test.

Open items:

- routed setup misses by 1.70 ns at ss_100C_1v60 (35 endpoints) and hold by
  up to 0.13 ns (SRAM write-data inputs and scan inputs), after 11,036
  antenna diodes loaded long nets and hold was left unrepaired at global
  route (run r10);
- slew and capacitance limits are broken on about 1,600 pins at the slow
  corner, 44 nets still break the antenna rule, and 22 register clock pins
  have slow edges;
- the clock tree misses the plan's targets: core_clk skew 1.24 ns and
  insertion 5.86 ns at the slow corner against 0.3 and 4 ns;
- the four-state reset check fails on the final netlist, because scan_out[0]
  is the output of a datapath flop without reset;
- four mutants survive on the RTL (within the bars); one is proved
  equivalent by a proof whose set-up is not in the repository, the other
  three are argued (run r08);
- the IHP reference misses hold before layout at its SRAM write inputs
  (-0.74 ns), which matters only if it were laid out;
- `make views` (the hand-off views) does not exist yet.

The design has one level, so there is no separate flat-timing step.

## Targets and results

Figures marked (est.) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 13.333 ns, 0.4 ns setup uncertainty | routed WNS -1.70 ns, 35 endpoints, TNS -21.8 ns; +0.488 ns after placement | r10, r09 |
| hold, every corner | 0 ns after 0.05 ns uncertainty | routed WNS -0.131 (ss), -0.118 (tt), -0.072 ns (ff) | r10 |
| outputs, func, ss_100C_1v60 | port budgets from the mean clock arrival | -0.152 ns at sym_out_tone, 3 endpoints | r10 |
| SRAM read data in half a period | at least 1.5 ns left after placement | +1.623 ns (est.) | r09 |
| clock skew, insertion (own check) | 0.3 ns, 4 ns at the slow corner | core_clk 1.239 ns, 5.861 ns; fab_clk 0.172 ns, 1.696 ns | r10 |
| port registers near the mean clock arrival | 3% of the period or 500 ps | met in every mode and corner | r10 |
| scan shift | 25 MHz, every chain | a pattern passes through all 8 chains of the final netlist (570 to 571 flops in 0-6, 281 in 7) | r10 |
| latency | constant, at most 11 cycles | 10 cycles in every run, spread 0 | r08 |
| throughput | one tone every 3 cycles | 3.0 cycles per tone | r08 |
| outline | 3:2, 45% at floorplan | 2,970 x 1,980 um die, 44.96% | r09 |
| layers | signals met1 to met4, grid met4 and met5 | routed on met1 to met4, no router marker, no open or short | r10 |
| static IR drop | 2% per rail, 8 mW per SRAM, fed at the strap ends | 0.35% VDD, 0.37% VSS (est.) | r10 |
| DRC, LVS | no marker, every pin on its net | DRC no marker, LVS every pin matched | r10 |
| cells | 70,000 planned | 55,309 synthesized, 57,025 placed | r09 |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% and 100%; 29/30 and 17/20, 4 survivors | r08, r10 |
| gate-level bench | the eleven runs on the synthesized and final netlists | pass on both (sky130); pass on the synthesized IHP netlist | r10, r06 |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +1.422 ns, 34,895 cells; bench passes on the RTL | r10 |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the sky130 flow stages, each from the previous stage's database; `make gds` ends with build/flow/base/final.odb, final.v and final.gds |
| `make signoff` | the whole sign-off from an empty build folder (hours): the layout, `signoff run` on both kits, the IHP pre-layout timing and the own checks below |
| `make clock-report`, `make clock-report-bad` | clock skew and insertion delay at both corners against the plan's 0.3 ns and 4 ns, and its bad case |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan targets on the placed design, and its bad case |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist and its pre-layout timing |
| `make model` | the Murphi models (outside CI) |
| `bash scripts/reset_x.sh [netlist]` | four-state reset simulation in Icarus |
| `bash scripts/scan_shift.sh netlist` | scan shift through every chain of a stitched netlist |

`make ci` is the test command, and `.ci/run` calls it.
