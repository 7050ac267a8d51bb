Integration notes
=================

vpc_slice is handed to the chip as a hard block on sky130hd. Its outline is a
rectangle of exactly 3:2 with the long side east-west, and its size is given in
the Block plan (Planned and measured figures) and in the LEF. Signals use met1 to met4, and
met5 carries only the power grid, so the block is an obstruction on every
routing layer over its whole area and top-level wiring goes around it. The
function at the ports is defined in the Interface specification.

Hand-off views
--------------

``make views`` writes the views below from the final routed database and
the sign-off's extraction into build/flow/base/views, as Making the hand-off
views describes. The views describe run r32, the release 1.2 run (earlier
releases' views come from their own commits in the same way).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - layout of the block
     -
   * - LEF
     - abstract with outline, pins and obstructions
     -
   * - Liberty
     - timing model of the ports, one file for each corner, each written in a
       session of its own
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - netlist
     - Verilog gate-level netlist with the scan chains, once without and once
       with the supply connections
     -
   * - SPEF
     - parasitics of the sign-off's extraction, one file for each corner
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (max, nominal and min RC)
   * - SDC
     - the block's own constraints, one self-contained file for each mode
     - func, shift

The IHP SG13G2 reference netlist, synthesized from the same RTL, is handed over
in the subfolder ihp/ with its pre-layout timing report at slow_1p08V_125C and
the synthesis settings that made it. It has no layout.

Pins
----

Pins are placed by flow/sky130/2_3_pins.tcl, on met3 on the west and east
edges and on met2 on the south and north edges, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge and layer
     - Position
   * - sym_in_valid, sym_in_ready, sym_in_tone[10:0], sym_in_data[111:0]
     - 125
     - west, met3
     - within the height of the band between the macro rows
   * - sym_out_valid, sym_out_ready, sym_out_tone[10:0], sym_out_data[127:0]
     - 141
     - east, met3
     - within the height of the band between the macro rows
   * - err_valid, err_ready, err_data[31:0]
     - 34
     - south, met2
     - 8 to 60 um west of the centre channel's axis
   * - ahb_* (AHB-Lite slave)
     - 93
     - south, met2
     - 8 to 110 um east of the centre channel's axis
   * - core_rst_n, core_clk, fab_clk, fab_rst_n
     - 4
     - south, met2
     - within 6 um of the centre channel's axis (x = 1,486 um)
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - 18
     - north, met2
     - within 30 um of the same axis
   * - VDD, VSS
     -
     - west and east, met5
     - strap ends

The LEF gives each pin's layer and exact position. The south pins are grouped
at the mouths of the routing channels between the macro columns, so the top
level should bring the err and AHB buses to that part of the south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Entry
   * - core_clk
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
     - south edge, centre
   * - fab_clk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - south edge, beside core_clk

The two clocks are asynchronous to each other, and every crossing between them
is synchronized inside the block. The block's clock trees start at the pins.
Their insertion delay is in the Liberty views, and the top level balances the
registers that talk to the block's ports against it. The block's timing assumes
each clock pin is driven by sky130_fd_sc_hd__clkbuf_8 or stronger.

Resets
------

core_rst_n and fab_rst_n are active low, asserted asynchronously and released
through a reset synchronizer inside the block. The top level therefore needs no
timing relation between a reset and either clock. The block's SDC bounds the
path from each reset pin to its flops with set_max_delay.

Every reset pulse must last at least 16 fab_clk cycles (320 ns), and both clocks
must run while either reset is low. Either reset may be applied alone. The
outcome of each reset, alone and together, is given in the Interface
specification (Resets).

Port timing
-----------

Each budget is the part of the period that the outside uses, on inputs and on
outputs alike. It is counted from the mean clock arrival at the block's port
registers, which the block holds close together. The block's timing assumes
data ports driven by sky130_fd_sc_hd__buf_2 and outputs loaded with 20 fF. A
weaker driver or a larger load must be checked again against these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget, in and out
     - Left inside the block
   * - sym_in_*
     - core_clk
     - 5.3 ns
     - 7.6 ns
   * - sym_out_*
     - core_clk
     - 6.0 ns
     - 6.9 ns
   * - err_*
     - core_clk
     - 6.7 ns
     - 6.2 ns
   * - ahb_*
     - fab_clk
     - 11 ns
     - 8.4 ns
   * - scan_en, test_mode, scan_in, scan_out
     - either, shift mode
     - 50% of the period (20 ns)
     - 19.4 to 19.6 ns

The time left inside is the period less the budget and the setup uncertainty
(0.4 ns on core_clk, 0.6 ns on fab_clk). Minimum delays are 0 ns, so the block
closes hold at its inputs for data that changes right at the clock edge. The
AHB budgets leave no room for a path from an AHB input to an AHB output in one
cycle, so writes to CTRL, TONE_COUNT, COEF_ADDR and COEF_CMD take one wait
state.

Power
-----

VDD and VSS enter at the west and east ends of the block's met5 straps, and the
top-level grid must connect there on met5. Inside, the grid has met1 rails,
met4 vertical straps and met5 horizontal straps over the whole core, joined to
the SRAMs' vccd1 and vssd1 stripes. The block's static drop from those feed
points stays within 2% on each rail, computed with 8 mW in each SRAM and the
logic power of the sustained workload.

The sign-off's static analysis of run r32 gives a worst drop of 8.9 mV
(0.50%) on VDD and 7.8 mV (0.44%) on VSS at ss_100C_1v60 with the block fed only at those strap ends. It rests
on the SRAMs' stated 8 mW, so it is an estimate.

That 2% is the block's own share. The drop in the chip's grid up to the feed
points adds to it, so the chip's IR-drop budget must leave room for both. The
top-level grid must therefore keep its own drop at the block's feed points
within the chip's limit less 2%.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
   * - 0 to 6
     - core_clk
     - scan_in[0] to scan_in[6]
     - scan_out[0] to scan_out[6]
   * - 7
     - fab_clk
     - scan_in[7]
     - scan_out[7]

In functional mode scan_en and test_mode must be held at 0. In shift mode both
are 1 and both clocks run at 40 ns. In test mode the reset pins reach the flops
directly, past the reset synchronizers, so both resets must be held high while
patterns are shifted. No chain crosses a clock domain inside the block, so a
top-level chain that joins chain 7 to a core_clk chain needs a lockup latch of
its own.

Metal-only changes
------------------

The block carries groups of spare cells for a change in metal and vias alone.
Each group holds two inv_2, a buf_2, a buf_4, two nand2_2, two nor2_2, an
a21oi_2, an o21ai_2, a mux2_2, an xor2_2, a dfrtp_1 and an sdfrtp_1, with two
conb_1 ties. The groups stand at the logic, at most about 200 um from every
logic cell. Instances are named spare_gNNN_KIND, and the placement stage writes
each one's cell, place and group to reports/spares.tsv in its stage folder.
Every spare input is tied low through its group's tie, and each spare flop is
clocked by a free core_clk leaf and held in reset. Spare gates and ties are
marked do-not-touch and placed FIRM, so a change must lift the mark on the
spares that it uses.

The routed block keeps a 1.2 ns transition and 80% of each capacitance limit
on every data net, 0.6 ns of setup slack at the slow corner and 0.05 ns of hold
slack at the fast corner, for the change's own gates and routes. The revision
in ID[7:0] is set by metal on sky130, as the Interface specification states.

Revision 0x02
~~~~~~~~~~~~~

Revision 0x02 is laid out anew from its own sources by release 1.2's flow
(Block plan, Revision 0x02), into build/flow/eco1, and its hand-off views are
written from that layout with FLOW_VARIANT=eco1 as the base's are. Its ports,
their places and layers come from the same floorplan and pin scripts as
revision 0x01's, its outline is revision 0x01's 2,970 by 1,980 um, which the
floorplan keeps for every netlist, and the abstract is the outline with every
layer an obstruction, so the two are meant to be pin- and abstract-compatible.
Run r42's layout of revision 0x02 is at that outline and its views check
passed, but no comparison of the two revisions' LEFs has run.

Software sees these differences. ID reads 0x56504302. A beat whose
err_valid_line field is 0000 is dropped and counted in DROP_COUNTER, where
revision 0x01 applied it and counted it in UPDATE_COUNTER, so UPDATE_COUNTER
counts only beats that can change a coefficient, and such a beat no longer
holds later beats and indirect commands behind a read-modify-write. An
indirect read's result reaches COEF_DATA on the edge at which cmd_busy clears,
so a COEF_DATA write made while STATUS shows the read busy is overwritten; on
revision 0x01 a write in the last cycles before cmd_busy clears survives. A
core reset can no longer write a tone's new coefficients to a wrong address,
nor one word's value over another, so an indirect write or err beat that it
interrupts takes effect in full or not at all.
Coefficients, the symbol path and every other register behave as in revision
0x01. Software that must work with both revisions reads ID[7:0] first.

AHB reset behaviour
-------------------

The slave drives ahb_hreadyout low while its internal reset is asserted, from
fab_rst_n falling until the second rising edge of fab_clk after it rises. AMBA
3 AHB-Lite expects a slave's HREADYOUT to be high during reset, so this is a
deliberate deviation. The internal reset is released two fab_clk edges after
fab_rst_n, and a transfer taken in that time with ahb_hreadyout high would end
OKAY and be lost. An address phase taken during the internal reset (completed
by another slave's ready on a shared bus) is instead recorded in a flop that
the reset does not clear, and its data phase ends with ERROR once the reset is
over. A master that sees that ERROR should repeat the transfer.

The interconnect must route ahb_hreadyout to the master only while the slave
owns the data phase, as usual. The interconnect must drive ahb_hready high
while fab_rst_n is low, as an AHB-Lite interconnect does in reset. The flop that
records an address phase taken during the internal reset has no reset and is
loaded in every cycle in which ahb_hready is 1, so with ahb_hready low it keeps
its power-up value and can give one ERROR response without a transfer.
ahb_hsel and ahb_htrans must also be at known levels while fab_rst_n is low.

Estimates
---------

The sky130 SRAM has only a typical Liberty view. Its timing is derated by 10% at
every corner, so every figure that rests on it is an estimate. This covers the
read-data path from dout1 to the lane capture registers, which has half a
period, and the slow and fast corner timing of every memory pin. None of the
port paths passes through a memory. The 8 mW in each SRAM used for the IR-drop
analysis is a stated figure, not a measured one.

Making the hand-off views
-------------------------

``make views`` writes the block's views to build/flow/base/views. It reads the
routed database build/flow/base/final.odb with its final.v, final.def and
final.gds, and the parasitics that the sign-off run extracted from it
(build/signoff/vpc_slice/parasitics), so it must follow a sign-off run on the
same database. The IHP files are taken from build/ihp, where ``make ihp-synth``
and ``make ihp-timing`` leave them, and ``make views`` stops before any session
when either is missing. Each source can be moved with a make variable.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - VIEWS_DB
     - build/flow/base/final.odb, with final.v, final.gds and final.def beside it
   * - VIEWS_SPEF_DIR
     - build/signoff/vpc_slice/parasitics
   * - VIEWS_PLATFORM
     - build/flow/platform
   * - VIEWS_IHP
     - build/ihp
   * - VIEWS_OUT
     - build/flow/base/views
   * - VIEWS_WORK
     - build/flow/base/views_work

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - vpc_slice_ss_100C_1v60.lib, vpc_slice_tt_025C_1v80.lib,
       vpc_slice_ff_n40C_1v95.lib
     - timing model of the ports at each corner, written by write_timing_model
   * - vpc_slice.lef
     - abstract with the pins, and every layer from nwell to met5 an
       obstruction over the whole block (write_abstract_lef
       -bloat_occupied_layers)
   * - vpc_slice.v
     - copy of final.v, the gate-level netlist with the scan chains
   * - vpc_slice_power.v
     - the same netlist with VPWR, VGND, VPB and VNB of every cell and the
       SRAMs' supplies connected (write_verilog -include_pwr_gnd)
   * - vpc_slice.gds
     - copy of final.gds
   * - vpc_slice_ss_100C_1v60.spef, vpc_slice_tt_025C_1v80.spef,
       vpc_slice_ff_n40C_1v95.spef
     - copies of the sign-off's extraction at each corner
   * - vpc_slice.func.sdc, vpc_slice.shift.sdc
     - the mode files of constraints/ with vpc_slice.sdc written in after
       their variables
   * - ihp/vpc_slice_ihp.v
     - copy of build/ihp/results/1_synth.v, the IHP reference netlist
   * - ihp/vpc_slice_ihp_timing.txt
     - copy of the ihp_timing.txt report of ``make ihp-timing``
   * - ihp/config.mk
     - copy of flow/ihp/config.mk, the synthesis settings of the reference

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each model is
written in an OpenROAD session of its own, with the sky130_fd_sc_hd Liberty and
the sign-off's SPEF of that corner (max, nominal and min RC rules). With two
corners loaded in one session, the fast model takes the slow corner's
clock-to-output delays: 6.39 ns in place of 2.17 ns from fab_clk to
ahb_hrdata[0] on the run r10 database. The abstract, the netlist with supplies
and the mode SDC files are written in the slow session. The netlist with
supplies is written before the session renames any object, so its names are
those of final.v. The functional SDC is read after ``set ::clock_tree_built 1``,
so the clocks are propagated and scan_en and test_mode are held at 0.

The models are written from a copy of the SDC without set_driving_cell and
set_load, made in build/flow/base/views_work. write_timing_model counts the
clock port's driver into every arc, and on the run r10 database the slow model
with the drivers left in had 0.5 ns more insertion delay on core_clk and 0.22
to 0.51 ns more clock-to-output. The tool also adds its own load axis to output
arrivals that already carry the SDC's load, so a model written with set_load in
place counts the 20 fF twice. On the run r12 database such a slow model was
0.12 to 0.16 ns later at 20 fF than report_checks on sym_out_valid, err_ready
and ahb_hrdata[0]. The top level times its own drivers into the block's pins.
The tool sets the SDC's port delays and derates aside, so the models carry no
on-chip-variation derate.

Each clock-to-output table is indexed by the whole capacitance of the output
net, which includes the block's own wire from the output buffer to the pin. The
model gives that wire as the pin's capacitance (5.0 to 8.3 fF on the three
outputs above on the run r12 database), and the top level must add it to its own load when its timer
does not.

The SRAM has only a typical view (TT_1p8V_25C, the flow's run-time copy), and it
is read at every corner. Timing at the memory pins therefore rests on that view
and is an estimate, as described under Estimates. No arc of the models passes
through a memory, since report_checks at ss_100C_1v60 found no path from a data
input or to an output through a memory pin.

.. list-table:: Clock arrivals and model figures of run r32
   :header-rows: 1

   * - Corner
     - core_clk mean arrival at the registers
     - core_clk register range
     - fab_clk mean arrival
     - Clock-to-output at 20 fF, every output
   * - ss_100C_1v60
     - 3.483 ns
     - 3.226 to 3.789 ns
     - 1.629 ns
     - 4.407 to 9.192 ns
   * - tt_025C_1v80
     - 1.904 ns
     - not measured
     - 0.886 ns
     - 2.360 to 4.860 ns
   * - ff_n40C_1v95
     - 1.231 ns
     - 1.128 to 1.363 ns
     - 0.591 ns
     - 1.556 to 3.034 ns

The mean arrivals are the sign-off's figures from the core_clk and fab_clk
ports, with the sign-off's extraction of each corner. The register ranges come
from ``make clock-report`` on the same extraction, which reads only the slow
and fast corners. The clock-to-output figures are those of the models that
``make views`` wrote from r32 and checked against the timer, read at 20 fF
from each model's cell_rise and cell_fall tables. A top level
balances its own clock to the block's pins against these mean arrivals, since
every port budget counts from them.

Each clock-to-output arc holds the latest path at its corner, because the tool
writes no early value. A hold check at the top against the fast model is
therefore optimistic for an output that also has a shorter path. The setup and
hold values at the inputs are single numbers taken with an ideal transition at
the pin. The LEF carries no antenna values, so the top level must give the
block's pins its own before antenna repair. VDD and VSS appear in each model as
input pins without arcs.

The mode SDC files can be read without this repository or the sign-off
installation. The variables of each mode come first, then the lines of
vpc_slice.sdc. The port budgets of vpc_slice.sdc are counted from the register
that at_mean_arrival picks nearest the mean clock arrival, and that register
depends on the routed tree. The slow session therefore resolves it once for
each clock with the functional constraints, and both files name its clock pin
with -reference_pin. On the run r32 database these are
u_lane2/low_re_im[5]$_DFF_P_/CLK for core_clk and
u_cdc/cmd_hold[39]$_DFF_P_/CLK for fab_clk. The pins exist in vpc_slice.v, so the files apply where the
block's netlist is read, and a top level that reads only the Liberty model
keeps the budgets and clocks and must replace the two reference pins.

``make views`` ends with scripts/check_views.py. It fails unless the checks
below pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass condition
   * - files
     - every file above is present and not empty, the GDS opens with a
       HEADER and closes with an ENDLIB record, and each SPEF opens with the
       header of vpc_slice
   * - ports
     - every port of vpc_slice.v is a pin of the LEF and of each model with
       the same direction
   * - outline
     - SIZE of the LEF equals DIEAREA of final.def within 0.001 um
   * - corner order
     - clock-to-output at 20 fF falls from ss_100C_1v60 to tt_025C_1v80 to
       ff_n40C_1v95 on every arc
   * - slow model against the timer
     - setup and hold at sym_in_valid and clock-to-output at sym_out_valid,
       err_ready and ahb_hrdata[0] agree with report_checks within 0.02 ns
   * - supplies
     - vpc_slice_power.v has VPWR and VGND connections and vpc_slice.v has
       none
   * - SDC
     - each mode file opens with its generated title line, defines core_clk
       and fab_clk, and neither sources a file nor calls at_mean_arrival
   * - IHP reference
     - the netlist has the module vpc_slice, and the report gives the setup
       slack of each clock at slow_1p08V_125C, the hold lines at slow, a hold
       path and its verdict line

The timer's figures come from the slow session, after the model is written,
with the derates set to 1, the SDC's set_load put back and the extraction read
again (build/flow/base/views_work/timing_ss_100C_1v60.txt). They are taken from
the worst path of each arc, and the model's table is read at 20 fF plus the
pin's capacitance. Both come from one timing graph, so only the model's linear
reading of its seven-point load table and its lumped load in place of the
timer's effective capacitance make them differ. On the run r12 database the
five arcs agreed within 0.5 ps, so 0.02 ns leaves room for other drivers while
a model that counts the load twice fails.

Each session also stops when a driver that has loads lacks parasitics. ``make
views-bad`` shows the checks failing, each time for that reason alone, on a
folder without the GDS, on a typical model without sym_in_valid, on a fast
model written with the slow corner loaded, on a LEF with 1 um added to its
width, on a slow model with err_ready 0.1 ns late, on the plain netlist in
place of the one with supplies, and on constraints/vpc_slice.shift.sdc in place
of its copy. A session at ff_n40C_1v95 is also shown refusing a SPEF without
the net of sym_in_valid.

IHP SG13G2 reference
--------------------

vpc_slice_ihp is the same RTL synthesized for ihp-sg13g2, with the kit layer
in rtl/kit/ihp in place of the sky130 one. Each lane holds two
RM_IHPSG13_2P_512x32_c2_bm_bist memories, eight in all, with port A reading and
port B writing. Their A_DLY and B_DLY pins are tied high as the datasheet asks,
and the write mask B_BM is tied high. ``make ihp-synth`` maps the design
against slow_1p08V_125C with a 13.333 ns target and writes
build/ihp/results/1_synth.v. The reference is not placed or routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells as synthesized
     - 34,887
   * - Logic cells, buffers and ties aside
     - 33,230 (90,000 planned)
   * - Cell area
     - 1.70 mm², of which 1.21 mm² is the eight memories (685.49 by 219.77 µm each)

Sign-off without a layout
~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/signoff.sh runs ``make ihp-timing``, which synthesizes first, and then
two sign-off runs on the synthesized netlist::

    signoff run signoff/vpc_slice_ihp.toml -j 4 --only lock,function,logic,goals --out build/signoff/vpc_slice_ihp.prelayout
    signoff run signoff/vpc_slice_ihp.toml -j 4 --early build/ihp/results/1_synth.v --out build/signoff/vpc_slice_ihp.early

Because there is no routed database, files.odb names the synthesis stage's
database (1_synth.odb), which holds the synthesized netlist unplaced. Every
check that reads the final netlist therefore judges the synthesized one. The
results below are from both runs on the netlist of the current RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - What it judges on the reference
     - Result
   * - lock, design, bench, coverage, mutants
     - sources and bench, as for sky130
     - pass
   * - gatesim
     - the synthesized netlist, read once as files.synth and once from the database
     - pass
   * - size
     - the synthesized netlist
     - pass
   * - rtl
     - the synthesized netlist against the RTL, by proof at every output, register and memory input
     - pass
   * - equiv
     - the database's netlist against 1_synth.v, which is the same netlist
     - pass
   * - structure
     - the synthesized netlist
     - pass
   * - crossings
     - the synthesized netlist in func and shift, 217 crossings
     - pass
   * - frozen
     - nothing is frozen
     - N/A
   * - goals
     - the bench figures
     - pass
   * - sdc, constrained, exceptions
     - both SDC files at every corner, with ideal clocks (early run)
     - pass

The crossing entries are those of the sky130 configuration. The scan chains
are stitched only during layout, so in this netlist scan_in is unread and
scan_out is the RTL's constant 0. Both are listed under ``[[allow]]`` in
signoff/vpc_slice_ihp.toml.

The other checks need a layout and are not run. placement, macros, grid,
routing, antenna, power and ir need a placed and routed database, drc and lvs
need a GDS, and corners, parasitics, slack, clocks and electrical need a built
clock tree and extracted parasitics. record is not run because
runs/signoff.csv holds no row for vpc_slice_ihp. rebuilt, levels and faults
have nothing to judge. None of these is run, so none has a pending row.

Timing before layout
~~~~~~~~~~~~~~~~~~~~

``make ihp-timing`` times the func mode with ideal clocks and no wires, after
the synthesis buffers are removed and fanout is repaired. Setup is judged at
slow_1p08V_125C and is met, with +1.422 ns on core_clk and +6.762 ns on
fab_clk. Hold at the memory inputs is printed at all three corners and is not
judged, because the clock tree moves it. The kit has no memory view at -40 °C,
so the memory's fast_1p32V_m55C view is used at the fast corner.

.. list-table:: Worst hold slack at the memory inputs, in ns
   :header-rows: 1

   * - Inputs
     - Pins
     - slow
     - typical
     - fast
   * - write data (B_DIN)
     - 256
     - -0.744
     - -0.457
     - -0.303
   * - write address (B_ADDR)
     - 72
     - -0.518
     - -0.331
     - -0.236
   * - write enables (B_MEN, B_WEN)
     - 16
     - -0.038
     - -0.044
     - -0.045
   * - read address (A_ADDR)
     - 72
     - -0.444
     - -0.284
     - -0.202
   * - read enables (A_MEN, A_REN)
     - 16
     - -0.060
     - -0.060
     - -0.052

Every pin in the table misses hold at every corner. The write mask has no
path, because a tie cell drives it. Each data and address pin is driven
straight from a flop. The worst is u_lane0/u_lms.ram_write_data[0] into
u_lane0/u_ram_even.u_sram/B_DIN[0], against a library hold time of 0.949 ns.
The memory's hold times are largest at the slow corner, so the slow corner
sets the repair. Setup slack into the same pins is at least 11.9 ns at every
corner, which leaves ample room for delay. Apart from the memories, hold is met
at the slow corner, and 123 endpoints miss by at most 0.026 ns at the fast
corner (worst u_ingress.tone[0] from sym_in_tone[0]). The shift mode is not
timed before layout.

What a layout must add
~~~~~~~~~~~~~~~~~~~~~~

A layout of the reference must add the following to the synthesized netlist:

- A floorplan for the eight memories, whose signal pins are on Metal2 along
  one long edge. They take 1.21 mm² of the 1.70 mm² of cells.
- A power grid that reaches the memories. Their VDD!, VDDARRAY! and VSS! pins
  run upright on Metal4, and the stock grid does not reach them, so a macro
  grid with Metal5 stripes must cross those pins. VDD! and VDDARRAY! are joined
  to VDD, and VSS! to VSS.
- A clock tree for core_clk and fab_clk that has the memories' A_CLK and B_CLK
  among its sinks. Liberty's fanout limit of 8 binds the tree too, so leaf
  clusters hold 8 sinks at most. Where a memory is clocked later than the
  flops that drive it, the hold misses above grow by the difference.
- Hold repair at the memory inputs, with the slow and fast corners both loaded
  and the memory's views at each. Before the tree is built it must add at
  least 0.744 ns on the write data, 0.518 ns on the write address, 0.444 ns on
  the read address and 0.06 ns on the enables (432 pins in all). The kit's
  delay cells sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1 can be used.
- Antenna repair on the nets into the memories. The memory's LEF gives every
  signal pin a gate area (0.20085 µm² on Metal2), so check_antennas sees these
  pins, and sg13g2_antennanp diodes are placed where it finds a violation.
- Scan insertion and stitching as on sky130. The ``[[allow]]`` entries for
  scan_in and scan_out are then removed, and an ``[[inserted]]`` entry holds
  scan_en and test_mode at 0.
- files.odb and files.gds pointed at the routed database and GDS, and the
  sign-off run widened to every group.
