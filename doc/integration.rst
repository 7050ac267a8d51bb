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

``make views`` is to build the views from the final routed database. The
block is routed (run r10) but not signed off, and the target does not exist
yet, so the table lists what the hand-off will hold. ``make gds`` already
writes the routed database, its DEF, the gate-level netlist with the scan
chains and the GDS under build/flow/base.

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
     - Verilog gate-level netlist with the scan chains
     -
   * - SPEF
     - parasitics, one file for each RC corner
     - max, nominal, min
   * - SDC
     - the block's own constraints
     - func, shift

The IHP SG13G2 reference netlist, synthesized from the same RTL, is handed over
with its timing report at slow_1p08V_125C. It has no layout.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Position
   * - sym_in_valid, sym_in_ready, sym_in_tone[10:0], sym_in_data[111:0]
     - 125
     - west
     - within the height of the band between the macro rows
   * - sym_out_valid, sym_out_ready, sym_out_tone[10:0], sym_out_data[127:0]
     - 141
     - east
     - within the height of the band between the macro rows
   * - err_valid, err_ready, err_data[31:0]
     - 34
     - south
     - near the centre
   * - ahb_* (AHB-Lite slave)
     - 93
     - south
     - near the centre
   * - core_clk, fab_clk, core_rst_n, fab_rst_n
     - 4
     - south
     - centre
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - 18
     - north
     - along the edge
   * - VDD, VSS
     -
     - west and east
     - met5 strap ends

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
owns the data phase, as usual. ahb_hsel, ahb_htrans and ahb_hready must be at
known levels while fab_rst_n is low, because the flop that records an address
phase has no reset.

Estimates
---------

The sky130 SRAM has only a typical Liberty view. Its timing is derated by 10% at
every corner, so every figure that rests on it is an estimate. This covers the
read-data path from dout1 to the lane capture registers, which has half a
period, and the slow and fast corner timing of every memory pin. None of the
port paths passes through a memory. The 8 mW in each SRAM used for the IR-drop
analysis is a stated figure, not a measured one.
