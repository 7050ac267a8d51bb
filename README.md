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

![placed layout](runs/placed.png)

## Status

The block is not signed off. The RTL, the testbench, the protocol models, the
constraints and the sky130 flow through detailed placement exist and run; a
usable clock tree, routing, GDS and the whole `signoff` run have not been made
yet. The figures below come from the runs recorded in runs/ (run ids in the
table), made at commits 2ab9eb9 to 619a93a, all but the first on the RTL of
commit e323d4f, which is the RTL of this commit. What stays open is listed in signoff/pending and below.

Open items:

- placed setup slack is -0.670 ns at ss_100C_1v60 (79 endpoints in lane 3's LMS
  arithmetic), to be fixed in the RTL;
- a first clock-tree trial (run r07) reached the lane flops 5.7 ns after the
  port and the clock gates at 2.5 ns, and setup fell to -5.2 ns, so the tree
  needs a trunk and balanced gated branches before routing;
- routing, extraction, power and IR drop, DRC, LVS and the hand-off views are
  not built, so neither the whole sign-off run nor the Makefile's views target
  exists yet;
- gate-level simulation of the final netlist waits for the routed database
  (the synthesized netlists of both kits pass);
- four mutants survive on the RTL (within the bars); no port-visible
  behaviour that the specification defines was found to separate them;
- the IHP reference misses hold before layout at its SRAM write inputs
  (-0.74 ns), which matters only if it were laid out;
- CI takes about 20 minutes in a clean clone here, most of it placement.

The design has one level, so there is no separate flat-timing step.

## Targets and results

Figures marked (est.) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 13.333 ns, 0.4 ns setup uncertainty | WNS -0.670 ns after detailed placement, ideal clocks | r02 |
| fabric clock, func | 20 ns, 0.6 ns setup uncertainty | WNS +1.62 ns after detailed placement | r02 |
| SRAM read data in half a period | at least 1.5 ns left after placement | +2.138 ns (est.) | r02 |
| hold at ff_n40C_1v95 | 50 ps | +0.175 ns with ideal clocks; not signed off | r02 |
| scan shift | 25 MHz, every chain | WNS +11.3 ns after placement; 8 chains of 560/561 flops (0-6) and 281 (7), a pattern passed through each | r02, r05 |
| port budgets (sym_in 5.3, sym_out 6.0, err 6.7, AHB 11 ns) | in the SDC, from the mean clock arrival | SDC passes `signoff --early` on the placed database | CI |
| latency | constant, at most 11 cycles | 10 cycles in every run, spread 0 | r03 |
| throughput | one tone every 3 cycles | 3.0 cycles per tone | r03 |
| outline | 3:2, 45% at floorplan | 2,973.0 x 1,982.0 um die, 44.97% | r02 |
| layers | signals met1 to met4, grid met4 and met5 | flow settings checked; not routed yet | r02 |
| static IR drop | 2% per rail, 8 mW per SRAM | not analysed yet | none |
| cells | 70,000 planned | 56,120 synthesized, 58,237 placed (COEF_BITS 12) | r02, r06 |
| coverage and mutants | 90% lines and branches; 26/30 and 14/20 mutants | 100% and 100%; 29/30 and 17/20, 4 survivors | r03 |
| IHP reference at slow_1p08V_125C | 13.333 ns pre-layout | +1.422 ns, 34,205 cells; bench passes on the RTL | r04 |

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
| `make synth`, `make floorplan`, `make place` | the sky130 flow stages, each from the previous stage's database |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist and its pre-layout timing |
| `make model` | the Murphi models (outside CI) |
| `bash scripts/reset_x.sh [netlist]` | four-state reset simulation in Icarus |
| `bash scripts/scan_shift.sh netlist` | scan shift through every chain of a stitched netlist |

`make ci` is the test command, and `.ci/run` calls it.
