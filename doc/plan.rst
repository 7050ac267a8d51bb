Block plan
==========

vpc_slice takes one tone of four G.fast lines every three core_clk cycles and
returns the precoded tone ten cycles later. Four lanes, one for each output
line, work in lock step on the same tone. Each lane reads the tone's three
coefficients from its own pair of 512x32 SRAMs, multiplies them with the other
three lines' symbols and adds the products to its own line's symbol. An update
engine rewrites the coefficients by read-modify-write through the memories'
second port, and an AHB-Lite slave on fab_clk holds the configuration. What is
seen at the ports and registers is defined in the Interface specification.

The block is built flat on sky130hd and signed off at 75 MHz at ss_100C_1v60.
The IHP SG13G2 build is synthesized from the same RTL with its own kit layer
and serves as the reference, timed before layout only at slow_1p08V_125C.

.. list-table::
   :header-rows: 1

   * - Sign-off configuration
     - Kit
     - Built
     - Cell limit
   * - signoff/vpc_slice.toml
     - sky130hd
     - RTL to GDS, signed off
     - 70,000
   * - signoff/vpc_slice_ihp.toml
     - ihp-sg13g2
     - synthesis only, reference
     - 90,000

The lanes are not hardened as blocks of their own. The symbol broadcast, the
update engine and the read-slot schedule reach all four lanes in the same
cycle, and a flat run of this size fits the machine. The lanes are placed
without fences. Fencing each lane into its column compressed lanes 0 and 3,
which share their columns with vpc_ingress and vpc_egress, and cost 1.1 ns of
setup slack (run r09).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
     - Region
   * - vpc_ingress
     - 1
     - sym_in handshake, tone mapping and word address, three-cycle slot
       sequencer, read-slot grant to the update engine, output-buffer credits
     - west end of the band
   * - vpc_lane
     - 4 (u_lane0 to u_lane3)
     - coefficient capture from memory or forward buffers, operand register,
       complex multiply, accumulator, round and saturate
     - column j
   * - vpc_lms
     - 4, one in each lane
     - old-value capture, LMS arithmetic, forward buffers, write register
     - column j
   * - vpc_coef_ram
     - 8 (u_ram_even, u_ram_odd in each lane)
     - kit layer, 512x32 with one read port and one write port
     - macro rows
   * - vpc_update
     - 1
     - err handshake, request sequencing, hazard and forward control, clear,
       indirect access
     - south side of the band's centre
   * - vpc_egress
     - 1
     - output buffer, sym_out handshake, credit return
     - east end of the band
   * - vpc_regs
     - 1
     - AHB-Lite slave and registers (fab_clk)
     - south side of the band's centre
   * - vpc_cdc
     - 1
     - configuration, command and status crossings
     - south side of the band's centre
   * - vpc_clock_gate, vpc_sync, vpc_reset_sync
     - many
     - clock gate with test enable, two-flop synchronizer, reset synchronizer
     - beside their users

All kit-specific cells sit behind the wrappers in rtl/kit/sky130/ and
rtl/kit/ihp/, and the rest of the RTL is shared. The clock gate is
sky130_fd_sc_hd__sdlclkp_4 on sky130 and sg13g2_slgcp_1 on IHP, with its test
enable driven by scan_en. Synthesis keeps vpc_lane as a hierarchy of its own.
Flat synthesis would merge the four lanes' equal address and operand registers
into one register driving all four columns, up to 1.1 mm away.

Pipeline
--------

Edges are counted so that the input beat is transferred at edge 1 and its output
beat at edge 11, ten cycles later. Symbol reads of one tone fill three
consecutive read slots, so at the full rate of one tone every three cycles the
read ports are busy in every cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - input register at the west edge
   * - 2
     - word address of k = 0 in each lane's address register
   * - 3, 4, 5
     - memories latch the addresses of k = 0, 1, 2
   * - 4
     - the tone's four symbols in each lane's operand register
   * - 4, 5, 6
     - coefficient k captured in the lane (read data comes after the falling
       edge)
   * - 5, 6, 7
     - multiplier stage 1, partial products reduced to carry-save for the real
       and imaginary parts
   * - 6, 7, 8
     - multiplier stage 2, product register
   * - 7, 8, 9
     - accumulator adds product k, starting from x_j and the rounding constant
   * - 10
     - saturate into the output buffer at the east edge
   * - 11
     - output beat transferred (sym_out_ready high)

The input register holds a tone for at least three cycles, because tones are at
least three cycles apart. Each lane copies it into its own operand register
once per tone, at edge 4, and that register feeds multiplier stage 1 for all
three products and the accumulator's start. The next tone therefore never
overwrites a tone in progress.

The latency is 10 cycles against a bound of 11. The spare cycle is held back
for a broadcast register across the macro field or an output register at the
east edge, should placed timing need one. Using it would raise the latency
fixed in the Interface specification to 11, so the specification would change
with it. Update traffic never moves the latency, because symbol reads always
win the read port.

The output buffer in vpc_egress has six entries. vpc_ingress takes a credit for
each accepted tone and gets it back when the tone leaves on sym_out, and it
lowers sym_in_ready when no credit is left. A stalled sym_out stream therefore
stops the input, never the pipeline, and there is no stall signal across the
die. Six entries cover the four tones that can be in flight at the full rate
(ten cycles at three cycles a tone) and the credit's return trip, so a receiver
that keeps sym_out_ready high never slows the input.

Memories and forwarding
-----------------------

Lane j's memories hold C_jk for its three other lines, k = 0, 1, 2 in increasing
line order. Bit 0 of the local tone selects the even or the odd memory, and the
word address is (local >> 1) * 3 + k. The 336 tones use 504 of the 512 words,
and a tone's three words sit in one memory.

.. list-table::
   :header-rows: 1

   * - Kit
     - Macro
     - Read port
     - Write port
   * - sky130
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - port 1 (csb1, addr1, dout1)
     - port 0 (csb0 low, web0 low, wmask0 all ones)
   * - IHP
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - port A
     - port B, with A_DLY and B_DLY tied to 1 and BIST off

Both kits return read data one cycle after the address edge. The sky130 macro
drives dout1 only after the falling edge of clk1, which leaves half a period to
the capture register. The wrapper holds both ports disabled while scan_en is 1.

The sky130 macro's typical view limits its address and mask inputs to a
0.04 ns transition, at the edge of its own tables, which no cell meets at any
corner. These pins are held instead to the view's default_max_transition of
0.5 ns, which the flow's run-time copy of the view puts on them. OpenSTA's
set_max_transition takes no pin objects, so the SDC carries only the
design-wide 1.5 ns, and sign-off holds the pins to that (listed under
[[timing.macro_pin]]). make macro-pins holds every memory input but the clocks
to 0.5 ns on the routed design with the sign-off's slow extraction instead.
repair_design resizes the driver of a routed net but does not split it, so the
global-route stage puts a buf_4 12 um outside the memory's edge in front of
every input over 0.4 ns or driven from more than 50 um away, and behind every
output over its capacitance limit, before detailed routing. The memories of
lanes 0 and 3 stand flush with the core's west and east edges, where a hard
blockage fills the strip beside them, so a pin on such a side gets its
buffer at the nearer end of that side. The channels between the memories
are kept clear of other cells, but the pin buffers stay in them. An ECO round
that finds a pin already buffered moves the buffer back to its spot or
resizes it and never adds a second one. In run r19 these buffers were placed
by the ECO, whose rounds had moved them out of the channels and then
buffered the same pins again (223 of 633 driven by another, up to 242 um from
the pin). Every delay
and check at the memory pins comes from the typical view with a 10% derate, so
the read and write timing at the memories is an estimate.

The read port belongs to the symbols. vpc_ingress decides one cycle ahead
whether the next cycle carries a symbol read, and gives every other cycle to
the update engine, which uses it for LMS reads and indirect reads. The four
memories of the tone's parity read the same address in the same cycle, so one
decision serves the whole slice. The other four keep csb1 high. Together with
the write rule below, this keeps a read and a write of one word out of any
single cycle, a case that neither kit's macro defines. The write port belongs
to the update engine, which uses it for LMS writes, indirect writes and the
clear sweep.

A symbol uses either all the old or all the new coefficients of its tone, in
all four lanes. It decides once, at its first read slot, whether its three
words come from the memories or from the forward buffers, and the decision
holds for every lane. The engine starts no write to a tone while a symbol of
that tone reads it from the memories. It keeps the forward buffers from the
moment the new words are computed until the last write is done and every
symbol that chose the buffers has captured its three words.

Update engine
-------------

vpc_update serves one request at a time, in the order accepted: an LMS beat, an
indirect read, an indirect write or the clear sweep. It takes the next request
only when the last has written all its words and released its buffers, so two
requests never overlap on a tone. An err beat and a command that arrive in the
same cycle are taken with the err beat first.

An LMS beat runs in this order:

1. The beat waits in the engine's input register, with err_ready low, until the
   engine is free. A beat out of range or with update_en at 0 is counted and
   dropped here.
2. The engine reads k = 0, 1, 2 of the tone in three free read slots. Each
   lane's vpc_lms captures its old words.
3. vpc_lms computes all twelve new words (three in each lane) and loads them
   into the forward buffers before any write starts.
4. The three words are written in three cycles on port 0, once no symbol of
   the tone is reading the memories.
5. The buffers are released when the last write is done and every symbol that
   chose them has captured its words.

A beat takes three free read slots and about 12 cycles in all. At full load a
symbol period of 1,562 cycles carries 336 precoded tones in 336 x 3 = 1,008
cycles and leaves 554 free cycles, which serve 554 / 12 = 46 beats. The 336
beats of one sync symbol are therefore applied within eight symbol periods,
well inside one superframe.

An indirect read takes one free read slot and returns the word to the command
crossing. An indirect write reads the tone's three words in free read slots and
writes all three back in every lane, with the addressed word replaced, like an
LMS beat. The clear sweep writes zero
to one address of all eight memories per cycle, about 520 cycles in all, and
the lanes apply zero coefficients while it runs. Indirect writes and the clear
queue behind an LMS beat in progress and are applied after it, so none is lost.

Register interface and crossings
--------------------------------

vpc_regs decodes ahb_haddr[11:0]. Reads and most writes complete with no wait
state. A write whose response depends on the written value takes one wait
state, because ahb_hwdata arrives 11 ns into the 20 ns cycle and leaves no time
to decide ahb_hresp in the same cycle. The map, the error responses and the
STATUS bits are defined in the Interface specification. The busy and pending bits are set in the fabric domain by the
write that starts a transfer and cleared by its own acknowledge, so a STATUS
read in the next cycle never sees a stale idle.

Every crossing is a four-phase request and acknowledge handshake with levels,
through vpc_sync. Its payload is held stable from request to acknowledge.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Payload
   * - configuration
     - fab_clk to core_clk
     - precode_en, update_en, STEP, TONE_BASE, TONE_COUNT (30 bits)
   * - command
     - fab_clk to core_clk, completion back
     - operation, lane, local tone, k, write data (47 bits), read data and
       error status back
   * - status
     - core_clk to fab_clk
     - tone, update and drop counters (96 bits)
   * - resets
     - both ways
     - each domain's reset, synchronized into the other

The configuration registers are written on the fabric side as usual. When no
transfer is in flight, the whole set is copied into a transfer register and
sent as one message, so TONE_BASE and TONE_COUNT always change together and the
core never samples a changing bus. The core applies a set between tones.

The clear is a one-shot command on the command crossing. It is not part of the
configuration set, so a resent configuration can never repeat it and it stays
in order with the indirect commands around it. The payload of every crossing
is held in registers without reset, loaded only when a request starts and not
reloaded until both ends of the handshake are idle.

Every path into a synchronizer or a held payload is constrained by
set_max_delay -ignore_clock_latency of at most 13.333 ns with set_false_path
-hold. A payload bit then settles within one core_clk period, before the
request that it travels with can pass two synchronizer stages. There are no
clock groups.

Resets
------

core_rst_n and fab_rst_n are asserted asynchronously and released through
vpc_reset_sync in their own domains. Each side of every handshake is reset by
its own reset and by the other side's reset synchronized into its domain, so a
reset of either domain returns both ends to idle together and no transfer is
repeated or invented. The outcome of each reset is given in the Interface
specification.

The memories are stopped without any asynchronous edge reaching their pins.
The write-port address, data and enable registers, the read-port address and
csb1 registers and the forward buffers have no asynchronous reset. An
asynchronous reset there could move a macro pin inside its setup window, or
clear the buffers from which a started write burst is still being written. The
write sequencer sees the core reset through a synchronizer and stops at a tone
boundary, after a started burst of three writes, and an interrupted clear sweep
stops the same way. Reads stop through the same synchronized reset.

In revision 0x02 the registers that feed those have no asynchronous reset and
are cleared from the synchronizer's output (stop) at a clock edge. They are the
update engine's control and request registers, the lanes' slot registers, the
lanes' engine fetch flags (slot_engine, fetch_engine_even and
fetch_engine_odd), the ingress's tone_valid and sequence_read, the core's
configuration copies, and the core side of the command and configuration
crossings (cmd_valid, the command copy, cfg_valid and their handshake
registers, behind request synchronizers without reset). No reset edge between
clock edges therefore reaches the D or enable input of a register that drives
a memory pin, of one whose value a write burst writes (the capture register,
the addend registers and the forward buffers of u_lms), or of one from which
the engine takes a request or arms a burst. The fetch flags enable the capture
register. A fall that cleared them before the last word's capture edge would
leave the previous word in that register while the engine still arms, and the
burst would write it over the tone's last word. The request group matters
because a clear arms the write sequencer on the edge at which the engine takes
it, before stop can block it. If the inputs of that edge changed at the fall,
the registers that take the clear could each settle to a value from a different
side of the fall, and together start a burst from a state that neither side
has.

stop rises at the second core_clk edge after the fall, or at the third when the
fall meets the setup window of the synchronizer's first stage. A burst that
starts at or before that edge finishes on its own addresses, and a clear taken
between the fall and that edge either starts its sweep, which stops after the
first burst, or changes no word.

Registers that the Interface specification ties to the fall keep the
asynchronous reset: sym_in_ready, err_ready, sym_out_valid and the counters. So
do the symbol path's control registers (the lanes' symbol fetch and pipeline
flags, result_valid and the egress pointers). What they feed carries only
tones that the reset drops. A register that samples sym_in_ready or err_ready can
take a value from either side of the fall. These are the err input register,
err_full and cmd_older behind err_ready, and the ingress's input register and
tone_valid behind sym_in_ready. What they start at the next edge is at most a
read. A read-modify-write needs at least
seven core_clk edges from its start to its first write, and stop clears the
engine long before that, so none of them reaches a memory write. A fan-in trace of the revision's sources (flow/trials/reset_fanin.sh)
finds no register on the asynchronous reset within three register stages of a
write pin, and sym_in_ready, err_ready, credit_return and the ingress credits
two or three stages from the read pins. The order that
err_full and cmd_older give between a beat and a waiting clear decides only
whether the clear is taken at that edge, and the clear itself comes from
registers that change at clock edges. In revision 0x01 the engine's, the read
slots' and the crossings' control registers and the lanes' fetch flags take the
asynchronous reset, and a reset edge near a clock edge can move the inputs of
the write sequencer, the read port and the capture register inside their setup
window.

The minimum reset length of 16 fab_clk cycles (320 ns, 24 core_clk cycles)
covers the longest case with margin. Take a core reset during a write burst
with a command in flight. The write sequencer needs three core_clk cycles to
see the reset and three more to finish the burst (80 ns). The fabric side needs
up to three fab_clk cycles to see the reset, and a request or acknowledge level
still inside a synchronizer needs up to three more to flush (120 ns). The two
run in parallel, so about 120 ns is needed against 320 ns.

The slave's internal reset holds ahb_hreadyout low. An address phase taken in
that time is recorded in a flop that the reset does not clear and is answered
with ERROR afterwards, so a write in the first cycles after fab_rst_n rises is
never lost with OKAY.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 13.333 ns (75 MHz)
     - 40 ns
     - 0.4 ns
     - 0.05 ns
   * - fab_clk
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous in both modes. In func, scan_en and test_mode
are held at 0 by case analysis, and in shift both are 1. Timing is signed off
at ss_100C_1v60 with maximum RC, tt_025C_1v80, and ff_n40C_1v95 with minimum RC,
where hold is closed too. Every corner carries 5% OCV, and the SRAM carries 10%
because its only Liberty view is typical.

Floorplan
---------

The eight macros stand in two rows of four, and lane j owns column j, with
u_ram_even in the south row and u_ram_odd in the north row. The south row is
placed R0 and the north row MX, so the read-port pins (dout1, clk1 and
addr1[1:0] on the macro's top edge) face the band between the rows. Only R0 and
MX are used, so the macros' met4 supply stripes stay vertical under the met5
straps.

The macro has pins on all four edges, and met1 to met4 are blocked over it.
Every net between the band and a macro's far side therefore runs in a channel,
and every macro has a channel on each side, five across the core. The two edge
channels carry only the ten or so pins of one macro side. They are 15 um wide,
routing only, with a placement blockage. The three inner channels share the
rest of the width, are at least 45 um wide and hold no cells except buffers in
their mouths. Each macro has a 10 um halo, and soft blockages keep the placer
out of the channel mouths. The minimum core width follows:

.. code-block:: text

   4 x 683.1 + 2 x 15 + 3 x 45 = 2,897.4 um

The outline comes from the utilization rule. Utilization is the standard-cell
area S of the netlist that enters floorplanning plus the macro area, over the
core area. The die is exactly 3:2 with the long side east-west, and the core is
the die less 10 um on every side.

.. code-block:: text

   macro area   M = 8 x 683.1 x 416.5 um     = 2.2761 mm2
   core area    A = (S + M) / 0.45
   die 3:2      W + 20 = 1.5 (H + 20), so W = 1.5 H + 10
   core         1.5 H^2 + 10 H = A
   inner channels   (W - 2,762.4) / 3

The minimum width of 2,897.4 um needs H = 1,924.9 um, A = 5.577 mm2 and
therefore S of at least 0.234 mm2, about 21,200 cells at 11 um2 each. If the
first synthesis gives less, the floorplan is redrawn before the die is fixed.
The outline is fixed at RTL freeze from the measured S. The planned values are
in Planned and measured figures.

The RTL was frozen at commit 94a775a. Its netlist enters floorplanning with
55,301 cells (55,309 synthesized) and S = 0.3208 mm2, so A = 5.772 mm2 and
H = 1,958.2 um. On the placement grid the core is 2,949.52 by 1,958.40 um and
the die 2,970 by 1,980 um, at 44.96% utilization. A later RTL change needs a
reason from a report, a review finding or a failing test, and keeps this die:
the floorplan stage sets it for every netlist and reports the utilization,
which revision 0x02's netlist brings to 44.95%.

The band between the rows is as tall as the lanes need, and the rest of the
height goes to the strips between the macro rows and the core edges. The band
holds vpc_ingress at its west end, the lanes in order from west to east, and
vpc_egress at the east end. The placer shifts each lane by up to half a column
toward the nearer end of the band, since vpc_ingress and vpc_egress take room
in the outer columns. vpc_update, vpc_regs, vpc_cdc and the err input
registers sit in the south strip below the centre channel, next to their pins,
because drawing them into the band pushed lane 1 beyond the north row (run
r09). Each macro's write-port registers stand in the strip beside its write
pins. In revision 0x02 the tone counter of vpc_egress (cnt_tones and its
incrementer) stands in the south strip below the east port, because its
enable comes from sym_out_ready and its outputs go only to the counter
snapshot, which has a whole core_clk period for them.

About 200 write-port and far-side address nets, about 130 port nets (err, AHB,
clocks and resets) and the nets between the shared units and the lanes share
the south row's three inner channels. Global routing of run r10 ends with no
overflow. A 45 um channel offers about 97 vertical tracks
on met2 and 48 on met4, so the three carry these nets on about 76% of their
vertical tracks at the minimum width and less at the planned width. The
global-route congestion map of the first placement confirms it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - sym_in_*
     - west
     - within the band's height
   * - sym_out_*
     - east
     - within the band's height
   * - err_*, ahb_*
     - south
     - at the mouths of the inner channels next to the centre
   * - core_clk, fab_clk, core_rst_n, fab_rst_n
     - south
     - centre
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - north
     - spread along the edge

The pins are placed by script. The err and AHB pins are about 0.8 mm from their
registers, which is within the port budgets.

Power grid
----------

The grid has met1 rails, met4 vertical straps over the standard-cell areas and
met5 horizontal straps over the whole core, macros included. The met5 straps
join the macros' met4 vccd1 and vssd1 stripes to VDD and VSS. The grid is fed
at the ends of the met5 straps on the west and east edges, and the static drop
must stay within 2% on each rail (36 mV at 1.80 V) with 8 mW in each SRAM.

The met5 run to the middle of the die dominates the drop. A strap of width w,
fed at both ends and loaded evenly along the core width W, drops I_s R / 8 at
its centre. With N = H / p straps of a net at pitch p sharing the current I:

.. code-block:: text

   drop = I x R_sq(met5) x W x p / (8 x w x H)
   R_sq(met5) = 0.0285 ohm/sq
   I = (8 x 8 mW + logic power) / 1.80 V

Most of the 36 mV goes to the met5 run and the rest to the via stacks, met4 and
the met1 rails. The pitch also puts at least two straps of each net across
every macro (416.5 um tall). The static IR analysis fixes the width and pitch,
which stand in Planned and measured figures.

The macros' pins sit in rows along their long edges on met4 at a pitch of
about 12 um, so about one met4 strap in three lies over or beside a pin. With
the grid's default halo of 2 um the straps ended 3.8 um from the north row's
pins, and the router could reach such a pin only through that gap (run r12:
two met4 spacing markers at lane 2's dout1[20], and a read-data net of 121 fF
at lane 3's). The core straps therefore stop 15 um short of every macro. The
rails in that margin are fed along the row from the straps beyond it.

Long nets and antennas
----------------------

The symbol broadcast, the write data to the eight memories, the scan and reset
nets and the port nets cross up to 2.9 mm of core. Left whole, such a net has
hundreds of femtofarads of wire, a transition of several nanoseconds at the
slow corner and a metal area that breaks the antenna rule at every small gate
it reaches. Every net is therefore split before global routing.

At the slow corner a buf_4 reaches a 0.4 ns transition at 0.089 pF and 1.39 ns
at 0.326 pF, about 4.3 ns per pF. A 0.5 ns transition, a third of the 1.5 ns
limit, therefore allows about 0.11 pF. met2 and met3 carry 0.14 to 0.21 fF/um
in the flow's wire model, and somewhat more once coupling is extracted, so
with a few pins on the net:

.. code-block:: text

   maximum wire length   0.11 pF / 0.21 fF/um, less the pins  =  500 um
   slew and capacitance repaired with 20% margin (1.2 ns, 80% of each pin's limit)

The margin leaves room for coupling and for the diodes that antenna repair
adds. Antennas are repaired after global routing with no ratio margin, and
what detailed routing and the ECO leave is repaired in up to five rounds of
diodes and rerouting in the finish stage (run r13: 152, 9 and 2 nets after
three rounds).

The 500 um rule counts distance, not route. A net between the south strip and
the band that finds the channel beside it full is routed through the next
channel, and one such net in run r12 had 2 mm of wire and 0.48 pF for 0.5 mm
of distance, a 2.1 ns transition at the slow corner and still 1.6 ns with a
buf_16 driving it. The ECO stage therefore gives every net that is still over
the slew limit after repair_design a buf_8 on its own route, at the point
farthest from both the driver and the far loads, and that buffer drives the
far loads. A weak driver still drives the route up to that point (450 um
from a clkbuf_1, 1.83 ns at its end in run r15), so unless it is already a
buf_8 or larger, a second buf_8 beside the driver takes all of its loads. Each
antenna diode on the net follows the nearest load that the net had, because a
diode left on the driver's side keeps the old route out to the moved load
beside it (run r40: a net split twice kept its 26 diodes and its whole 2 mm
route on the driver, 1.47 ns at the second buffer). The
repair first moves the last segment to a higher layer (a jumper) and places a
diode only where that fails, and slew and capacitance are repaired again
after any diode. The memories' input pins carry an antenna gate area of
0.06 um2 in the flow's copy of their abstract, so their nets are repaired like
any other.

The finish stage's diodes and reroutes come after the ECO's last extraction.
In run r17 they put a detoured net (2.1 mm of route for 0.5 mm of distance,
driven by a buf_6) at 1.54 ns against 1.5 ns and a memory output at 27.77 fF
against its 27.56 fF. repair_design on the extraction of the finish stage's
result (run r18) resized drivers whose new nets were then timed without wire,
and left 12 pins over. A touch-up stage after the finish stage
(flow/sky130/5_5_touchup.tcl) therefore has the sign-off extract the finished
database and reads the sign-off's own slew and capacitance reports at every
corner and mode. Only the nets that they show over a limit change: a memory
output gets a buf_4 just outside the memory's edge that takes all its loads,
and any other net a buf_8 on its own route as in the ECO. The touched nets are
routed again and their antennas repaired, and the result is extracted again
until an extraction shows no violator and no setup or hold miss, at most three
rounds. A net whose route offers no point for a split gets a buf_8 beside its
driver instead. The touch-up also reads the typical extraction in a session
of its own, since its slow and fast view does not show the sign-off's 150 ps
limit on register clock pins there: a clock buffer with a register pin over
140 ps becomes a clkbuf_16, and one that drives more than 16 pins or is a
clkbuf_16 already gets a twin on its input net at the centre of the farther
half of its registers (run r26: 112 pins up to 273 ps behind four clkbuf_8,
none over after one round). The filler cells are placed last.
In run r19 one round split the detour and buffered the memory output, and
the next extraction showed neither (0.381 ns and 10 fF) and no other
violator.

Clock structure
---------------

core_clk enters at the south centre (x = 1,486 um) and fab_clk beside it. The
tree builder places the core_clk root buffer near the die centre and builds
three levels of clkbuf_16 from there to the lanes, the strips and the
memories. Each clock gate is moved to the centre of the registers that it
clocks before the tree is built, so a gated branch starts beside its
registers. fab_clk has a small tree of its own in the south strip.

Gated and free branches differ in depth. A gated register sees the clock
through the gate (0.33 ns at the slow corner) and a tree of two or three
levels below it, while a free register and a memory hang from the top tree
directly. The builder's own latency balancing evens this out by stringing up
to five clkbuf_16 (2.3 ns) above the gates and the memories, which put the
mean insertion at 5.4 ns in run r10. It is turned off. An own balancing step
(flow/sky130/balance_clock.tcl) then walks the tree at the slow corner with
placement parasitics and gives every branch that is early by more than 0.1 ns
a chain of delay cells at its root, four fifths of the deficit a round for
twelve rounds. Registers hung on a net that also drives tree cells get a
clkbuf_8 of their own at their centre, a clkbuf_16 where they spread over
more than 200 um, and after each round every delay cell moves to the centre
of its loads and the placement is legalized. A chain's new cells stand on one
spot until they are legalized, and the timer sees no wire between them: with a
single legalization after the last round, one gated branch of run r40 came out
0.17 ns later than the balancing had seen it.

The builder leaves some leaf buffers far from their registers (620 um for one
operand branch of lane 0), and some gated leaves with a few registers up to
640 um apart. Such clock pins saw up to 204 ps at the typical corner against
150 ps (run r12). Before balancing, a leaf buffer more than 100 um from the
centre of its registers moves there with the builder's dummy loads, and the
registers of a leaf spread over more than 250 um are split by 150 um squares,
each behind a clkbuf_8.

The builder also leaves the upper levels of the core_clk tree within 300 um of
the clock pin at the south centre, so each of its eight level-3 buffers drove
its branch over up to 1.6 mm of wire. On the routed run r13 one such net
reached delay cells 1.1 mm away with 2.0 ns edges at the slow corner. The
lowest tree buffers, those that drive no other tree buffer, therefore move to
the centre of their loads before balancing, and the levels above stay by the
pin. Moving every level to its loads put 1.3 ns more insertion on the tree.

Balancing at placement does not hold through routing. In run r15 the routed
spread over the registers was 1.3 ns at the slow corner, lane 1 came up to
0.81 ns after the mean and 24 port registers stood more than 0.5 ns from it,
and three level-3 nets of 2.4 to 2.9 mm left their far pins at 1.55 ns. Each
ECO round therefore trims the tree on the sign-off's extraction before any
other repair (flow/sky130/eco_clock.tcl). A port register more than 0.35 ns
from the mean arrival at the slow or fast corner has a delay cell on its own
branch swapped for a faster or slower one of the same site width, or taken
out, and no register below the change may be pushed beyond 0.35 ns the other
way. A clock net with a pin over 1.2 ns then gets a clkbuf_16 (clkbuf_8 for a
small group) at the centre of its loads beyond half the farthest distance.

The memories launch read data on the falling edge of clk1, half a period
before the lane registers capture it, and take write data and addresses with
a full period to spare. Their clock pins are therefore balanced to arrive
0.5 ns ahead of the registers. That lead adds to the read-data budget and to
the hold margin at the write inputs, and costs the write inputs' setup.

The targets are judged at the slow corner on the routed design, over the
registers of each clock: skew 0.3 ns and insertion delay 4 ns. The memories'
lead on the registers' mean must lie between 0 and 0.8 ns. make clock-report
measures all three.

The builder's top tree does not reach the insertion target. Its three levels
take 1.5 to 2.4 ns to reach the gates across 1.5 mm, because each clkbuf_16
drives 300 to 500 fF of wire and gates there. Port and root buffer take
0.9 ns, a gate 0.33 ns and a gated tree 0.8 to 1.2 ns, so the latest
registers came at 5.80 ns before balancing and at 5.82 ns on the routed
design of run r19, where the skew over the registers was 0.88 ns.

core_clk therefore has a trunk of its own (flow/sky130/clock_trunk.tcl). At
the slow corner a clkbuf_16 level costs 0.3 to 0.6 ns whatever its wire,
while 1 mm of met4 adds only about 0.15 pF, so the trunk has as few levels as
the loads allow: a clkbuf_16 at the pin, four at the centre of the band that
drive the clock gates of their quarter of the band directly, and eight taps
along the band for the free registers and the memories. The south stem gets
a buffer for its gates and a tap for its free registers. The builder grows
trees only below the gates, below the stem's tap and for fab_clk, and the
balancing above runs on the result. Runs r20 to r22 tried this trunk
(runs/r20_r22_clock_trunk.rst), and run r26 is the first to route it through
the ECO (runs/r23_r26_trunk_eco.rst).

On the sign-off's extraction of run r27's final database (the same figures
as run r26's), core_clk reaches
its registers at 3.064 to 3.589 ns at the slow corner (insertion 3.589 ns,
skew 0.526 ns), and the memories lead the registers' mean by 0.082 to
0.555 ns. At the fast corner the registers see 1.088 to 1.284 ns (skew
0.196 ns), and the memories -0.006 to 0.200 ns. The insertion target is met
and the skew target is not. The south stem's free registers and the gates
that hang on the stem come 0.13 to 0.16 ns before the mean on average. The
tree below lane 0's pipeline gate spreads from 0.04 to 0.28 ns after it, and
a few small gated branches (an egress tone gate and LMS word gates of lanes 0
and 1) come up to 0.26 ns after it. The balancing at placement does not see
these differences, and its smallest step is a clkbuf_1 (0.25 ns). A
balancing pass on global-route parasitics widened the spread instead
(runs/r23_r26_trunk_eco.rst). Resizing the tree's own cells, tried in the
timer alone on r27's extraction, narrows the spread only to 0.425 ns: the
latest registers hang four levels below lane 0's pipeline gate on clkbuf_16
cells already (runs/r27_release.rst).

Release 1.2 (run r30) came out at 4.274 ns of insertion and 0.798 ns of skew,
for two causes that its databases show (runs/r30_release_run.rst). Global
routing weighed the trunk's root net like any signal net: the centre channel
of the south memory row was full on met2 and met4, so the root went round by
the channel at x = 710 um (3,464 um of guides for 1,097 um) and every sink in
the band came about 0.8 ns later. The ECO split the detoured net, and to bring
the port registers back within 0.35 ns of the mean its first round slowed two
delay cells and added 774 hold buffers. And one of lane 2's 18 LMS addend
registers stood in the south strip, so the centre of the gate's registers
fell on the lane's memory, the legalizer put the gate below the memory row,
and the gated branch crossed the row with a 646 um leaf (the latest sinks, at
4.15 to 4.27 ns).

Since run r31 the flow does three things about this:

- A clock gate whose registers lie on both sides of a memory row is cloned
  before the tree is built (flow/sky130/4_1_cts.tcl). The gate goes to the
  centre of its registers in the region (south strip, band or north strip)
  that holds most of them, and a copy with the same clock, enable and test
  enable goes to the centre of each other region's registers. On r30's
  placement this clones lane 2's addend gate (one register in the south strip)
  and the update engine's request gate (five registers in the band).
  ``signoff run --only equiv,structure,crossings`` on that clock-tree database
  passed.
- After the first global route, the signal nets through the centre channel
  lose their loads and the root net its loads below the memory row; the root
  net is then routed alone through the empty channel, its loads come back, and
  the signal nets are routed again around it (flow/sky130/5_1_groute.tcl). The
  netlist ends as it began. On r30's global-route database this took the root
  from 3,464 um to 1,097 um of guides.
- Clock nets may use met2 as well as met3 and met4, so that a clock net that
  crosses a memory row is not held to met4 in the channels.

Run r31, the first with these changes (runs/r31_release_run.rst), routed the
root net through the centre channel (1,104 um of guides), needed no delay-cell
trim in the ECO, and on the sign-off's extraction of its final database
core_clk reaches its registers at 3.259 to 3.677 ns at the slow corner
(insertion 3.677 ns, met; skew 0.418 ns, not met) and at 1.126 to 1.320 ns at
the fast corner; the memories lead the registers' mean by 0.286 to 0.611 ns
(slow) and 0.080 to 0.203 ns (fast). Its ECO took 52 minutes, against 2 h
6 min in r30.
Run r32, the release 1.2 run (runs/r32_release_run.rst), has the same clock
flow with the spares of a later rule: root net 1,173 um of guides, no clock
trim in the ECO, registers at 3.226 to 3.789 ns at the slow corner (insertion
3.789 ns, met; skew 0.563 ns, not met) and 1.128 to 1.363 ns at the fast
corner, memories 0.149 to 0.504 ns (slow) and 0.017 to 0.168 ns (fast) ahead
of the registers' mean. The earliest registers are in the south stem (the
update engine and the crossing), the latest at a few band leaves (lane 1's
u_lms.read_result, lane 3's read_odd and two spare flops); the skew thus
moved by 0.15 ns between two runs of one clock flow with the placement, which
the tree's balancing does not hold closer.

Scan
----

Full scan uses mux-D flip-flops, which replace the functional flops after
synthesis and are stitched in placement order. There are eight chains. Chains 0
to 6 are on core_clk and balanced, and chain 7 holds every fab_clk flop. No
chain crosses a domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. In test mode the reset ports reach the flops
directly, past the reset synchronizers. scan_in and scan_out stand in the RTL,
the outputs tied low there, and the chains are inserted later. A scan shift
simulation of the final netlist passes a pattern through every chain.

Timing budgets
--------------

A path inside a lane gets the core_clk period less uncertainty, a mux-D flop's
clock-to-output (about 0.65 ns) and setup (about 0.45 ns) at the slow corner,
and 5% OCV:

.. code-block:: text

   (13.333 - 0.4 - 0.65 - 0.45) x 0.95 = 11.2 ns

A path across the die also loses clock OCV on the unshared branches of the tree
(about 0.2 ns) and the skew between gated and free branches (about 0.3 ns),
leaving about 10.7 ns.

The read data has half a period, from the falling edge of clk1 to the next
rising edge at the capture register. The memory's clk1 to dout1 delay is 0.53 ns
at most in its typical view, taken as 0.58 ns with the 10% derate. The figures
in this table rest on that view and are estimates.

.. list-table::
   :header-rows: 1

   * - Read-data path item
     - ns
   * - half period
     - 6.667
   * - setup uncertainty
     - -0.40
   * - clk1 to dout1, typical view and 10% derate
     - -0.58
   * - pin buffer and up to 500 um of wire
     - -1.00
   * - even, odd and forward select (two mux levels)
     - -1.20
   * - capture flop setup
     - -0.45
   * - 5% OCV on the data path
     - -0.16
   * - slack by hand (estimate)
     - 2.88

Because the macro is modelled at typical only, at least 1.5 ns of this slack
must remain after placement.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - input register to each lane's address register (subtract, shift-add,
       compare, slot select, up to 2.7 mm)
     - 10 ns
   * - multiplier stage 1 (operand select, partial products, 28 rows to
       carry-save)
     - 8.8 to 11.4 ns by hand against 11.2 ns
   * - accumulator loop, local to the lane
     - 8 ns
   * - saturate to the east output buffer, up to 2.6 mm from lane 0
     - 6 ns by hand, 10.7 ns allowed
   * - port registers
     - within 1 mm of their pins

A port's handshake reaches only register enables. The status counters
(cnt_tones, cnt_updates, cnt_drops) count by one under their event as the
enable. Written as an addend, sym_out_ready was the carry-in of the 32-bit
tone counter, and the east port's budget ran through its whole carry chain
(6.5 ns from the input buffer to the flop, +0.045 ns at sign-off in run
r19).

Multiplier stage 1 was expected to be the tightest path. The lanes split each
product into the coefficient's high and low halves, so stage 1 is two narrow
multiplies and stage 2 adds them with the complex sum; the spare latency cycle
stays the fallback. After placement the worst paths are in the LMS arithmetic
of the lane farthest from vpc_update instead (run r02).

Hold
~~~~

Hold is repaired three times. After the clock tree it is repaired at the slow
and fast corners together with placement parasitics and a 0.1 ns margin,
which covers the change from estimated to routed wires on most paths (run
r10 ended routing 0.13 ns short at the memories' write inputs with hold left
alone after the tree). Global routing repairs no hold, because each hold
buffer there reroutes its nets through the maze router. The ECO stage then
repairs the residue in rounds on the sign-off's own extraction of the routed
design, with a 0.1 ns margin for hold and 0.2 ns for setup. Its view has the
slow and fast corners only and comes before the finish stage's diodes, and
with 0.03 and 0.1 ns four scan inputs missed hold by up to 0.078 ns at the
typical corner and the tone counter missed setup by 0.049 ns (run r13). The second round starts from the extraction of
the first, because nets that the first round adds are timed without wire
until they are routed and extracted (run r11: 0.03 ns in the flow's view
became -0.066 ns at sign-off after the first round, and +0.015 ns after the
second). In run r15 two rounds still left -0.66 ns on a detoured net that
the second round had split, so rounds go on until the extraction of the last
one shows no setup or hold miss and no slew or capacitance violator, at most
four.

The router can stop an ECO or touch-up round's detailed routing with DRT-1231
(a pin without an access point) on a net that the round did not touch (runs
r14, r21 and r28). A second detailed_route in the same session carries the
stopped one's state: in run r28 it routed every net again and stayed at 13,065
violations. The stage therefore takes the wires off the nets of the named pin's
cell, saves the database and a resume note, and starts its script again in a
new session that reads that database and routes; the stopped session ends
with the new one's status (flow/sky130/eco_common.tcl, route_again). The same
steps, taken by hand on run r28's ECO round, passed the stopping point and
routed the round to 0 violations in a new session, and in run r30 the ECO's
first round stopped so (RESET_B of u_update/capture_word[1]) and its new
session routed it and the three later rounds to 0 violations. At most three new sessions are started, each for a pin that the
log has not named before.

Size
----

The applied coefficient width COEF_BITS sets most of the area and changes
neither throughput nor latency. It may lie between 12 and 16. The first
synthesis recorded the cell counts at 12, 14 and 16 (55,433, 64,888 and 66,687
on sky130hd), all above 35,000, so COEF_BITS is 12, the nearest. The estimate
below was made before synthesis at 14 and is kept for comparison; the measured
counts are in Planned and measured figures. No logic is added to reach a size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at COEF_BITS = 14 (estimate)
   * - four lanes (multipliers, accumulator, registers)
     - 17,000
   * - four vpc_lms
     - 1,600
   * - vpc_ingress
     - 1,200
   * - vpc_egress
     - 1,500
   * - vpc_update
     - 800
   * - vpc_regs and vpc_cdc
     - 1,500

Metal-only changes
------------------

Once a chip's base layers are made, a change to this block can use only its
metal and via layers. The block therefore carries spare cells spread over its
logic, a revision field that metal sets, and a margin on every routed net and
path that a metal-only change needs. Spares are not function cells: none is
connected to the function, and each is there for one kind of change, as the
table below gives.

Spare cells
~~~~~~~~~~~

Every group holds the same fourteen spares and two tie cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - inv_2
     - 2
     - polarity, and a second stage for a weak tap
   * - buf_2
     - 1
     - hold delay at the fast corner (about 0.1 ns)
   * - buf_4
     - 1
     - re-driving a tapped net or a long new route
   * - nand2_2, nor2_2
     - 2 each
     - gating, qualifying and combining enables
   * - a21oi_2, o21ai_2
     - 1 each
     - an and-or or or-and term in one stage
   * - mux2_2
     - 1
     - selecting between an old and a new value
   * - xor2_2
     - 1
     - conditional inversion and comparison
   * - dfrtp_1
     - 1
     - a new state bit with the core reset
   * - sdfrtp_1
     - 1
     - a new state bit that a later full-layer change can stitch into a chain
   * - conb_1
     - 2
     - ties, one for the 23 gate inputs and one for the 6 flop inputs

The complex gates are size 2 because a spare cannot be resized. Each kind's
reach is the route that it drives within both margins below from a 1.2 ns
input edge at the slow corner, with 0.21 fF/um of wire and a 2.4 fF load pin:

.. code-block:: text

   reach = (min(0.8 x max_capacitance, load at a 1.2 ns output edge) - 2.4 fF) / 0.21 fF/um

.. list-table::
   :header-rows: 1

   * - Cell
     - Reach (um)
   * - a21oi_2
     - 278
   * - o21ai_2, xor2_2
     - 287
   * - nor2_2
     - 301
   * - dfrtp_1, sdfrtp_1
     - 411, 428
   * - nand2_2, mux2_2
     - 657, 699
   * - inv_2, buf_2, buf_4
     - 755, 742, 1,328

Size 1 of the same gates reaches only 151 to 175 um. A route is taken as 1.25
times the Manhattan distance, so every logic cell must lie within 278 / 1.25 =
222 um of a spare of each kind. Groups are placed 200 um apart to leave room
for the spread of a group's fourteen cells.

Groups are found by query after the placement stage's repairs
(flow/sky130/spares.tcl). The core is divided into 200 um squares, and the
logic cells of the units are counted in each, leaving out buffers, ties, taps,
clock gates, memory pin buffers and any cell that drives a clock net. An
inverter counts as logic whatever its flavour: until commit 221831d the rule
left clkinv cells out as clock cells, although synthesis and repair use them as
data inverters (48 at placement and 273 in run r31's final database, none on a
clock net), and one of them, resized to an inv_8 by r31's repairs, stood beyond
the reach of four kinds in r31's final database (runs/r31_release_run.rst). Each square with at least 100 logic cells
gets a group on the logic cell nearest their centre, outside every channel,
edge strip and 12 um memory halo. Logic cells outside those keepouts that are
still farther than 200 um from every group then get further groups, the square
with most of them first, until none is left. The band and the south stem get
their groups in this way, and no group lands in a channel, a halo or a strip
without logic. Logic that global placement leaves inside a keepout (76 cells on
run r28's placement, mostly at the memories' edges and in the channels) draws
no group of its own: in run r28 it drew two groups, 32 cells, into the centre
channel that carries the core_clk trunk to the band (runs/r28_spares_margins.rst).
The stage stops if a square
has no logic cell outside the keepouts to anchor a group. make spare-report
still measures every logic cell of the final database against each kind's
reach. Each group is named by the unit that holds most of its square's logic
cells. Run r28 placed 53 groups (848 cells, 1.38% of the cells and 1.86% of the
cell area) before this rule; with it, the same placement gets 49 groups, 39 of
them at dense squares: 686 spares and 98 ties, 784 cells. With inverters of
every flavour counted, r31's placement inputs get 50 groups (800 cells), and
so did run r32's (700 spares and 100 ties, 1.23% of the cells and 1.61% of
the cell area in its final database). Since commit 3dbeb13 a spare that the first
legalization puts into a keepout (two inverters in channel mouths in runs r30
and r31, since the legalizer does not read soft blockages) moves just outside
it and is legalized again with the soft blockages made hard for the while, and
make spare-report fails on a spare in a keepout; in run r32 one pass moved
two spares out, and the report found none in a keepout and every logic cell
within each kind's reach. The release run's figures are in the README. The spares go in at one spot and are legalized with the rest of the
design.
They are then fixed in place, and their locations are written to
reports/spares.tsv in the stage folder.

Every spare input except a flop's clock pin is tied through its group's
conb_1, never to a rail. The flops' RESET_B is tied low, so a spare flop is
held at 0 and has no unknown state in gate simulation. Each spare flop's clock
pin is connected to the core_clk port before the clock tree, and the trunk step
hangs it on the tap of its eighth of the band, or on the south stem's tap, as a
free register. Each spare flop is therefore a sink of a free core_clk leaf
near it, and R12-1 is settled.

Spares enter in the flow after synthesis rather than in the RTL, which has
these results:

- The RTL, the testbench, coverage and mutants do not see them.
- They come after scan replacement and stitching, so they take no part in either
  and the chains keep their lengths.
- The sign-off's equiv, rtl, structure, crossings and gatesim checks pass with
  spares that drive nothing and need no [[allow]] entry. This was tried on run
  r27's database with spares added, before the first run with them.
- The tree builder and the ECO's leaf steps treat spare flops as registers.
  They are not marked do-not-touch, because the builder reconnects their clock
  pins. They lie on no data path, so no repair sizes them.
- Spare gates, their ties and the tie nets are marked do-not-touch, so no
  repair sizes, buffers or removes them. global_connect passes over such
  cells, so their supply pins are connected before they are marked.
- Placement status FIRM keeps every spare where the first legalization put it,
  and the filler cells fill around them.

A metal-only change lifts the do-not-touch mark of the spares that it uses,
disconnects their inputs from the tie net and connects them to the logic.
make spare-report checks the final database against all of this.

Revision field
~~~~~~~~~~~~~~

ID[7:0] holds the revision, 0x01 now, and ID reads 0x56504301. Each of the eight
bits comes from a conb_1 of its own in the kit layer (rtl/kit/sky130/
vpc_revision.sv), and the bit is taken from the HI or the LO output by metal, so
that a metal change alone sets the revision on sky130. Synthesis keeps the cells
since they are instances. The repair stage marks them and their nets
do-not-touch before repair_tie_fanout, which would otherwise replace each by a
new tie beside every load under a new name (R12-4). On IHP the bits come from
separate tiehi and tielo cells, so the revision can change there only with the
base layers. The locked testbench compares the whole ID, so the revision cannot
change under this testbench (R12-5).

Margins for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed base keeps these margins on the sign-off's extraction of the final
database.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Change that needs it
   * - transition, every data net, slow corner
     - 1.2 ns (80% of 1.5 ns)
     - a tap on an existing net
   * - capacitance, every data net, slow corner
     - 80% of the driver's limit
     - a tap on an existing net
   * - setup, slow corner
     - 0.6 ns
     - a spare gate and its longest planned route
   * - hold, fast corner
     - 0.05 ns
     - a spare flop on a clock leaf, or a spare buffer for hold

A tap adds a load pin and its route. A driver's 20% headroom is 23 fF on an
inv_1 and 40 fF on a buf_2, which is a route of about 100 and 180 um, so a tap
farther than that goes through a spare buffer at the tap. A spare nand2_2 or
inv_2 that drives its farthest planned route (200 um, 48.6 fF with its load
pin) from a 0.6 ns edge adds 0.60 or 0.54 ns at the slow corner, which sets the
setup margin. A complex spare adds up to 1.08 ns (mux2_2) and fits only a path
with that much slack. make margin-report counts the endpoints below 1.1 ns.
A spare flop's clock pin adds about 3 fF to a free leaf, which delays that
leaf's registers by less than 0.01 ns at the fast corner, and a spare buf_2
adds about 0.1 ns of hold delay. The 0.05 ns margin covers the first of these
and leaves the second as the fix.

A margin applied only before routing does not last. Run r27 repaired slew and
capacitance with 20% margins before routing, but its ECO and touch-up repaired
to the bare limits. Its final database kept 140 data nets over these margins
and a worst setup slack of 0.186 ns, with seven stages over 0.6 ns on that
path (R12-2). The ECO and the touch-up therefore work to the margins. They read
a run-time copy of the slow library with every max_capacitance scaled to 80%
(scripts/margin_liberty.py) and set a 1.2 ns maximum transition. Their
rounds repeat until the sign-off's extraction shows no data net over either
margin and no slack below 0.6 ns (setup) or 0.05 ns (hold). They repair with
0.2 ns and 0.1 ns on top, for the nets that each round leaves without
extraction. Before each repair a driver of size 0 on a net that spans more
than 50 um is made size 1, or size 2 where the kit has no size 1. Global
routing's setup repair also works to the 0.6 ns margin.

The long-net repair strings buffers along a net's route, and a chain strung
along a detour stays on it through every later repair. In run r28 the path
from sym_in_valid through the south stem's credit logic to
u_ingress.sym_in_ready ran through two such chains, 4,109 um of route for
2,313 um and 2,367 um for 1,057 um, both by way of the channel at x = 720 um,
and missed setup by 1.1 ns after the first ECO repair. Before each ECO and
touch-up repair, a chain of two or more buffers on a path below the setup
margin is therefore straightened when its route is at least 500 um longer
than the direct way and at least 1.43 times as long. The chain's last load is driven from the
chain's start through new buf_12 cells at most 400 um apart, and where a memory
row lies between, by way of the nearest channel's two mouths. The old chain
keeps its other loads. Rounds of the ECO and the touch-up stop early once the
sign-off's limits hold and a round has gained less than 0.02 ns and removed
less than a tenth of the violators.
make margin-report checks the final database against the margins in one
session per corner.

Revision 0x02
~~~~~~~~~~~~~

Revision 0x02 applies a beat only when at least one bit of its err_valid_line
field is 1, writes an indirect read's result to COEF_DATA on the edge at which
cmd_busy clears, and clears the registers that feed the memory ports at a clock
edge (Interface specification, Revisions; Resets above). Its RTL, model,
vector and testbench changes are patches in eco/ that make eco1-src applies to
a copy of the sources in build/eco1/src, so release 1.2's own files do not
change. It is synthesized and laid out by release 1.2's flow and settings
(make eco1-layout, FLOW_VARIANT=eco1, in build/flow/eco1) and signed off as its
own configuration, signoff/vpc_slice_eco1.toml, against the same limits as
vpc_slice.

The reset and COEF_DATA changes are not a metal-only change, so the revision
is a new layout. Its first form, the err_valid_line rule alone, was made in
metal on release 1.2's routed database with five spare gates and two revision
ties (runs/r33_eco1_run.rst); that stage and its own checks stay in
flow/eco1_metal.mk and flow/sky130/eco1.tcl, outside the build, and run as
written at commit 036b30c.

On IHP SG13G2 the revision is synthesized again from build/eco1/src with
release 1.2's settings (make IHP_VARIANT=eco1 ihp-timing) and judged by
signoff/vpc_slice_ihp_eco1.toml.

Planned and measured figures
----------------------------

Each value here depends on a run. The rule stays fixed, and the value is
replaced from the run named beside it. Runs are recorded in runs/.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Value
     - Status
   * - cells at COEF_BITS = 12, 14, 16
     - first synthesis
     - 55,433, 64,888 and 66,687
     - measured (r01)
   * - COEF_BITS
     - count nearest 35,000, within 12 to 16
     - 12
     - set from r01
   * - standard-cell area S entering floorplanning
     - synthesized netlist with scan flops
     - 0.3275 mm2 (56,120 cells)
     - measured (r02)
   * - core W x H
     - W = 1.5 H + 10, W x H = (S + 2.2763 mm2) / 0.45
     - 2,952.7 x 1,961.1 um
     - measured (r02)
   * - die
     - core plus 10 um on every side
     - 2,973.0 x 1,982.0 um
     - measured (r02)
   * - inner channel width
     - (W - 2,762.4) / 3, at least 45 um
     - 63.5 um
     - measured (r02)
   * - band height
     - as tall as the lanes need
     - 397.7 um
     - measured (r02)
   * - strip heights
     - the rest of the height
     - 366.9 um (south) and 363.5 um (north)
     - measured (r02)
   * - flops in chains 0 to 6
     - scan stitching
     - 560 or 561 each
     - measured (r05)
   * - flops in chain 7
     - scan stitching
     - 281
     - measured (r05)
   * - read-data slack after placement
     - placed timing at ss_100C_1v60, at least 1.5 ns
     - 2.138 ns
     - estimate (r02, typical-only SRAM view)
   * - logic power at tt_025C_1v80
     - workload run
     - 30 mW
     - planned, not measured
   * - supply current I
     - (64 mW + logic power) / 1.80 V
     - 52 mA
     - planned, not measured
   * - met5 straps
     - static IR analysis
     - 3.2 um wide, 180 um pitch for each net
     - planned, not analysed
   * - met4 straps
     - static IR analysis
     - 1.6 um wide, 150 um pitch for each net
     - planned, not analysed
   * - static drop, each rail
     - static IR analysis, limit 36 mV
     - about 18 mV
     - planned, not analysed

The planned size of about 35,000 cells was not reached at any setting: the
delay-driven mapping builds the lanes' adders from small cells, about 1.6 times
as many as a mapping with the kit's full-adder cells, which is too slow for the
lanes at the slow corner. The same RTL gives 34,205 cells on IHP SG13G2
(r04). Nothing was padded or cut.

Verification
------------

The update pipeline and the command and configuration crossings are
model-checked in Murphi (model/murphi/vpc_update_pipe.m and
model/murphi/vpc_crossing.m) for ownership, data, order and deadlock, and every
counterexample becomes a testbench case. The testbench is written from the
Interface specification alone and prints FIGURE tone_cycles,
FIGURE latency_max_cycles and FIGURE latency_min_cycles. A symbol that uses a
mix of old and new coefficients fails it. The cases that the design review
raised and the run that covers each are listed in Design review.
