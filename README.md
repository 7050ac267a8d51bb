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

STATUS_PARAGRAPH

## Targets and results

TARGETS_TABLE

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
`make model` also needs the Debian package rumur, which it does not install.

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
