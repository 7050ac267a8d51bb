Interface specification
=======================

vpc_slice precodes four G.fast lines on one slice of up to 336 tones. For each
tone it takes the four lines' transmit symbols x0 to x3 and sends, for each
line j,

.. code-block:: text

   y_j = sat16(x_j + round(sum over k != j of C_jk * x_k))

where C_jk is a complex cross-line coefficient held in on-chip memory. An
update engine adapts the coefficients by sign-error LMS, and an AHB-Lite slave
on a separate fabric clock holds the configuration and gives indirect access to
every coefficient. This document defines what is seen at the ports and through
the registers. The reference model in ``model/vpc_model.py`` implements it bit
for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - core clock, 75 MHz (13.333 ns); the sym_in, sym_out and err streams
   * - core_rst_n
     - in
     - core reset, active low, asserted asynchronously
   * - fab_clk
     - in
     - fabric clock, 50 MHz (20 ns), asynchronous to core_clk; the AHB port
   * - fab_rst_n
     - in
     - fabric reset, active low, asserted asynchronously

Each reset is released inside the block through a two-flop reset synchronizer
in its own domain, so the logic leaves reset on the second rising edge of its
clock after the port rises. Both clocks must run while either reset is low.

Every reset pulse must last at least 16 fab_clk cycles (320 ns), which is 24
core_clk cycles. That length lets each synchronizer and four-phase handshake
that the reset must clear return to idle in both domains, and lets a write burst
that has started finish (see Resets).

Symbol input (west edge, core_clk)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - sym_in_valid
     - 1
     - in
     - a tone is offered
   * - sym_in_ready
     - 1
     - out
     - the slice can take a tone (registered output)
   * - sym_in_tone
     - 11
     - in
     - tone index in the band, 0 to 2047
   * - sym_in_data
     - 112
     - in
     - line l's I in bits 28l+13:28l, Q in bits 28l+27:28l+14, each 14-bit
       two's complement

A tone is transferred on a rising edge of core_clk at which sym_in_valid and
sym_in_ready are both 1. The slice takes at most one tone every three cycles:
after a transfer sym_in_ready is 0 for at least the next two cycles. It is also 0
while the output buffer has no free entry for another tone, while the core is
in reset, and while the core holds no valid configuration (see Configuration
crossing).

Symbol output (east edge, core_clk)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - sym_out_valid
     - 1
     - out
     - a tone is offered (registered)
   * - sym_out_ready
     - 1
     - in
     - the receiver takes the tone
   * - sym_out_tone
     - 11
     - out
     - sym_in_tone of that tone
   * - sym_out_data
     - 128
     - out
     - line l's I in bits 32l+15:32l, Q in bits 32l+31:32l+16, each 16-bit
       two's complement

Tones leave in the order in which they arrived. Once sym_out_valid is 1 it
stays 1, with sym_out_tone and sym_out_data unchanged, until the tone is taken.
The output buffer holds six tones. A stalled sym_out stream fills it and then
stops sym_in; the pipeline itself never stalls.

Latency is counted in core_clk cycles from the rising edge that transfers the
input beat to the rising edge that transfers the output beat, with
sym_out_ready held at 1. It is exactly 10 cycles for every tone, precoded or
not, whatever the update, register and configuration traffic.

Error stream (south edge, core_clk)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - err_valid
     - 1
     - in
     - an error beat is offered
   * - err_ready
     - 1
     - out
     - the update engine can take a beat (registered)
   * - err_data
     - 32
     - in
     - one tone's error and pilot signs, below

.. list-table:: err_data fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - tone
     - tone index in the band
   * - 14:11
     - err_re
     - bit 11+j is the sign of line j's real error
   * - 18:15
     - err_im
     - bit 15+j is the sign of line j's imaginary error
   * - 22:19
     - pilot_re
     - bit 19+k is the sign of line k's real pilot
   * - 26:23
     - pilot_im
     - bit 23+k is the sign of line k's imaginary pilot
   * - 30:27
     - err_valid_line
     - bit 27+j is 1 when line j's error is valid
   * - 31
     - reserved
     - ignored

A sign bit of 1 means -1 and a sign bit of 0 means +1. A beat is transferred on
a rising edge at which err_valid and err_ready are both 1. err_ready is 0 while
the engine's input register holds a beat that has not started, while the core
is in reset, and while the core holds no valid configuration.

A beat is applied when CTRL.update_en is 1 and its tone is in range. In
revision 0x02, at least one bit of its err_valid_line field must be 1 as well
(see Revisions). Every other beat is accepted, counted in DROP_COUNTER, and
changes nothing.

All conditions are judged when the update engine starts the beat, not when the
beat is transferred. The engine starts a beat on the rising edge after the
transfer when no other request is ahead of it, and otherwise on the edge after
the last request ahead of it has finished (see Ordering and conflicts).
err_ready rises again on that edge. The beat takes update_en, STEP, TONE_BASE
and TONE_COUNT from the configuration that the core holds in the cycle before
that edge, which is always one whole set. A set that lands while the beat waits
therefore decides whether the beat is applied or dropped, which counter counts
it, which local tone it updates and by how much. A set that lands on the start
edge itself is not used, and a started beat is not affected by any later set.

A dropped beat reads and writes nothing, and the engine is free again on the
next edge. A command that waits behind it starts on the first edge after the
drop. A beat that waits behind it is transferred on that edge, because
err_ready is 0 while the dropped beat waits, and starts on the second edge
after the drop.

A core reset that falls before the start edge drops the waiting beat. It changes
no coefficient and is counted in neither UPDATE_COUNTER nor DROP_COUNTER, which
the reset clears. A beat that has not started when the core sees a fabric reset
starts only after a set sent after the reset has landed, and is judged by the
set in force then. The first such set carries the reset values, with update_en
at 0, so the beat is dropped and counted in DROP_COUNTER unless a later set has
landed before it starts.

AHB-Lite slave (south edge, fab_clk)
------------------------------------

The slave follows AMBA 3 AHB-Lite with these ports: ahb_hsel, ahb_haddr[11:0],
ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0],
ahb_hwdata[31:0], ahb_hready (in), ahb_hreadyout, ahb_hrdata[31:0] and ahb_hresp
(out). ahb_hburst and ahb_hprot are ignored.

An address phase is taken at a rising edge of fab_clk with ahb_hsel = 1,
ahb_htrans[1] = 1 and ahb_hready = 1. Reads and most writes complete with no
wait state. A write to CTRL, TONE_COUNT, COEF_ADDR or COEF_CMD takes exactly one
wait state (ahb_hreadyout = 0, ahb_hresp = 0 in the first data-phase cycle),
because its response depends on ahb_hwdata, which arrives 11 ns into a 20 ns
cycle and leaves no time to drive ahb_hresp in the same cycle. The slave
answers ERROR, in the usual two cycles (ahb_hreadyout = 0 with ahb_hresp = 1,
then ahb_hreadyout = 1 with ahb_hresp = 1), for:

- an address that is not in the register map, or not word aligned;
- ahb_hsize other than 3'b010 (32 bits);
- a write to a read-only register;
- a value out of range: TONE_COUNT above 336, a COEF_ADDR whose tone is not
  below the TONE_COUNT register or whose k is 3;
- a write of COEF_CMD with an operation other than 1 or 2, or a write of
  CTRL.clear or COEF_CMD while STATUS.cmd_busy is 1 or STATUS.core_in_reset is
  1;
- an address phase taken while the slave is in reset (below).

A write that ends with ERROR changes no register, so a CTRL write that sets
clear while a command is busy also leaves precode_en and update_en unchanged. A read returns the register's
value in the data phase that follows the address phase, and reflects every write
whose data phase has ended.

fab_rst_n is the reset of the slave's bus, so no transfer is issued while it
is low (ahb_htrans is IDLE, as AMBA 3 AHB-Lite requires in reset).
ahb_hreadyout is 0 while the slave's internal reset is asserted, that is from
fab_rst_n falling until the second rising edge of fab_clk after it rises. An
address phase taken in the two cycles after fab_rst_n rises (another slave's
ready can complete it on a shared bus) is recorded in a flop that the reset
does not clear, and its data phase ends with ERROR once the reset is over. In the first cycle after the
internal reset ends, the slave takes an address phase as usual. The record flop
is loaded in every cycle in which ahb_hready is 1, so the bus must drive
ahb_hready high while fab_rst_n is low, as an AHB-Lite interconnect does in
reset; otherwise the flop keeps its power-up value and can give one ERROR
response without a transfer.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - scan_en
     - 1
     - shift enable; 0 in functional mode
   * - test_mode
     - 1
     - test mode; 0 in functional mode
   * - scan_in
     - 8
     - chain inputs
   * - scan_out
     - 8
     - chain outputs; 0 in the RTL, where the chains do not exist yet

Chains 0 to 6 are clocked by core_clk and chain 7 by fab_clk. While scan_en is
1 both memory ports are disabled and clock gates pass the clock. With test_mode
at 1 the reset synchronizers are bypassed, so core_rst_n and fab_rst_n must be
held high while patterns are shifted.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - symbol x
     - 14-bit two's complement I and Q, integer
   * - stored coefficient C
     - 16-bit two's complement I and Q, value C / 2^15; word bits 31:16 hold I,
       15:0 hold Q
   * - applied coefficient c
     - the top COEF_BITS bits of each stored part, c = C >> (16 - COEF_BITS)
       (arithmetic), value c / 2^(COEF_BITS - 1)
   * - output y
     - 16-bit two's complement I and Q, with the LSB of x
   * - STEP
     - 8-bit unsigned, in LSBs of the stored coefficient

COEF_BITS is 12 in this design (see the plan for the choice). With
F = COEF_BITS - 1, each output part is computed exactly as

.. code-block:: text

   acc_re = x_j.re * 2^F + 2^(F-1)
            + sum over k != j of (c_jk.re * x_k.re - c_jk.im * x_k.im)
   acc_im = x_j.im * 2^F + 2^(F-1)
            + sum over k != j of (c_jk.re * x_k.im + c_jk.im * x_k.re)
   y.re   = sat16(acc_re >> F)      (arithmetic shift: rounds half up)
   y.im   = sat16(acc_im >> F)

sat16 limits to -32768..32767. A tone that is not precoded (out of range, or
CTRL.precode_en = 0) gives y = x sign-extended, with the same latency.

Tone mapping and coefficient memory
-----------------------------------

A tone is in range when local = tone - TONE_BASE, computed in 11 bits, does not
borrow and local is below TONE_COUNT. Only tones in range are precoded and
updated.

Lane j holds C_jk for its three other lines, named k = 0, 1, 2 in increasing
line order (lane 0: lines 1, 2, 3; lane 1: 0, 2, 3; lane 2: 0, 1, 3; lane 3: 0,
1, 2). Each lane has two memories of 512 words; the even memory holds tones with
local bit 0 = 0, the odd memory the others. The word address is
(local >> 1) * 3 + k, so words 0 to 503 are used. The memories are not cleared by
any reset; their contents after power-up are undefined until written.

LMS update
----------

For an applied beat with tone t, and each line j with err_valid_line[j] = 1 and
each k != j, with s = (sign of err_re[j], sign of err_im[j]) and
p = (sign of pilot_re[k], sign of pilot_im[k]) as +1 or -1:

.. code-block:: text

   d.re = s.re * p.re + s.im * p.im        (-2, 0 or +2)
   d.im = s.im * p.re - s.re * p.im
   C_jk.re <- sat16(C_jk.re - STEP * d.re)
   C_jk.im <- sat16(C_jk.im - STEP * d.im)

that is, d = s * conj(p). The update uses the full 16 stored bits. Lines with
err_valid_line[j] = 0 keep their coefficients. Every applied beat counts in
UPDATE_COUNTER. In revision 0x01 a beat with no valid line is applied too: it
counts in UPDATE_COUNTER and goes through the read and the write of its three
words, which write back what was read. In revision 0x02 such a beat is dropped.

Register map
------------

Addresses are byte addresses on ahb_haddr[11:0]. Reset values apply after a
fabric reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x565043xx
     - bits 31:8 product (0x565043), bits 7:0 revision (0x01 or 0x02, see
       Revisions)
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 precode_en, bit 1 update_en, bit 2 clear (write 1 to start; reads 0)
   * - 0x008
     - STEP
     - RW
     - 0
     - bits 7:0 step size
   * - 0x00C
     - TONE_BASE
     - RW
     - 0
     - bits 10:0 first tone of the slice
   * - 0x010
     - TONE_COUNT
     - RW
     - 0
     - bits 8:0 number of tones, 0 to 336
   * - 0x014
     - STATUS
     - RO, bit 8 W1C
     - 0
     - bit 0 cfg_pending, bit 1 clear_busy, bit 2 cmd_busy, bit 3
       core_in_reset, bit 8 cmd_error (sticky)
   * - 0x018
     - TONE_COUNTER
     - RO
     - 0
     - tones delivered on sym_out
   * - 0x01C
     - UPDATE_COUNTER
     - RO
     - 0
     - err beats applied
   * - 0x020
     - DROP_COUNTER
     - RO
     - 0
     - err beats accepted and not applied
   * - 0x024
     - COEF_ADDR
     - RW
     - 0
     - bits 8:0 local tone, bits 17:16 lane, bits 25:24 k
   * - 0x028
     - COEF_DATA
     - RW
     - 0
     - write data of an indirect write; result of the last indirect read
   * - 0x02C
     - COEF_CMD
     - WO (reads 0)
     - 0
     - bits 1:0 operation: 1 indirect read, 2 indirect write

The revision in ID[7:0] comes from eight tie cells, one for each bit. On
sky130 each tie cell has a high and a low output, and the bit is wired to one
of them in metal, so a metal-only change of the block sets a new revision. On
IHP SG13G2 the bits come from separate tie-high and tie-low cells, and a new
revision there changes the base layers too. The product field never changes.

Unused bits read 0 and ignore writes. STATUS accepts a write (bit 8 clears
cmd_error when written 1, other bits are ignored). The counters are 32 bits,
wrap, and are cleared by a core reset. They live in the core domain and are
copied to the fabric domain continuously, so a read can lag the event by up to
20 fab_clk cycles. A fabric reset alone clears only the fabric-side copies: the
core keeps counting, and the registers show the core's counts again within
those 20 fab_clk cycles after the slave's internal reset ends.

Configuration crossing
----------------------

CTRL.precode_en, CTRL.update_en, STEP, TONE_BASE and TONE_COUNT form the
configuration. A write of any of them sets STATUS.cfg_pending at once, in the
write's data phase, so a STATUS read in the next cycle sees it. Only register
writes set it, not the transfer that resends the configuration after a reset. When no
configuration transfer is in flight, the fabric side copies the whole
configuration into a transfer register and sends it to the core as one set
over a four-phase request and acknowledge handshake. cfg_pending clears when
the transfer that carries the last write is acknowledged. If registers change
while a transfer is in flight, another transfer follows it.

The core applies a set between tones: a tone uses one whole configuration,
from its acceptance to its output. TONE_BASE and TONE_COUNT always change
together. A tone accepted after the set has landed uses it, and the order of a
landing against a tone accepted in the same cycle is free.

After a reset of either domain, the core holds no valid configuration, and
sym_in_ready and err_ready stay 0 until the fabric side has sent the whole
configuration again. The fabric side starts that transfer by itself once both
domains are out of reset. It waits two fab_clk cycles after its own internal
reset ends before it starts or abandons any transfer, so that its view of the
core's reset has settled. In the core, cfg_valid falls at the third rising edge
of core_clk after fab_rst_n falls (the fourth when the fall meets the
synchronizer's setup window), and stays 0 until a set sent after the reset
lands. An err beat can still start at that edge with the set held before the
reset. sym_in_ready and err_ready are still 1 at the next edge, and a tone
transferred there is precoded with the old set.

Commands and indirect access
----------------------------

CTRL.clear and COEF_CMD are commands. Each write that starts one sets
STATUS.cmd_busy (and clear_busy for a clear) in its data phase, and the bit
clears when the core acknowledges that the command has completed. Software
polls STATUS before it issues the next command; a command written while
cmd_busy is 1 gets an ERROR response and is not issued. Commands and their
payload cross on their own handshake. A command uses the COEF_ADDR and
COEF_DATA values at the time of its COEF_CMD or CTRL write, copied into
registers that are loaded only when a command starts, so later writes of
COEF_ADDR or COEF_DATA do not change a command in flight. The result of an
indirect read is written to COEF_DATA on the edge at which cmd_busy clears, so
a COEF_DATA write made while STATUS shows the read busy is overwritten by it,
and a write that ends on that same edge stands. A read whose acknowledge has
arrived delivers its result, without cmd_error, also when a core reset clears
cmd_busy, and a read that ends with cmd_error leaves COEF_DATA unchanged. Revision 0x01 writes the
result earlier (see Revisions).

- Indirect read: the word at (lane, local tone, k) of COEF_ADDR is read through
  a free read slot and written to COEF_DATA as the command completes.
- Indirect write: COEF_DATA is written to that word.
- Clear: every word 0 to 511 of all eight memories is written to zero, one
  address per cycle. The sweep starts when every earlier request has
  released its buffers and no symbol reads the memories. From then until its
  last write every precoded tone uses zero coefficients, so y = x. The sweep
  takes about 520 core_clk cycles.

Ordering and conflicts
----------------------

The update engine serves one request at a time: an LMS beat, an indirect read,
an indirect write or a clear. It starts the next only when the last has written
all its words and released its buffers, so two requests never overlap on a
tone. Requests are served in the order in which they reach the engine, even when
an err beat and a command both wait. An err beat and a command that reach it
in the same cycle are served with the err beat first.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a symbol of tone t while tone t is updated
     - the symbol uses either all the old or all the new coefficients of tone t,
       in all four lanes and all three words; never a mix
   * - two symbols of one tone
     - the later symbol never uses an older coefficient set than the earlier
   * - two LMS beats of one tone, back to back
     - both are applied, in order; the second starts from the first's result
   * - LMS beat and indirect write of the same word
     - both are applied in the order in which they reached the engine
   * - LMS beat and clear
     - in order: a beat served before the clear is erased by it; a beat served
       after it updates zero coefficients
   * - indirect write, then clear, then indirect write (software order)
     - the commands cross in order, so the last write survives
   * - configuration write while tones flow
     - each tone uses one whole configuration (see Configuration crossing)
   * - configuration write while an err beat waits to start
     - the beat uses the set that the core holds when it starts (see Error
       stream)
   * - symbol read and memory write of one word in one cycle
     - never happens: the engine writes no word of a tone while a symbol of
       that tone reads it from memory
   * - err beat at a tone out of range, or with update_en = 0, or (revision
       0x02) with err_valid_line = 0000
     - accepted, counted in DROP_COUNTER, no effect
   * - configuration write and command (two crossings)
     - the order in which they take effect in the core is free; software that
       needs an order waits for cfg_pending to clear before it issues the
       command
   * - indirect command whose COEF_ADDR tone is no longer below TONE_COUNT
     - carried out on the word that COEF_ADDR names (the word address stays
       below 504)

Symbol reads have priority on the memories' read ports. LMS beats, indirect
reads and indirect writes use the cycles in which no symbol reads. An indirect
write reads the tone's three words and writes all three back in every lane,
with the addressed word replaced, as an LMS beat does, so under precoded
symbols at the full rate it waits like a beat. A tone that is not
precoded reads nothing and leaves its three cycles free. With every cycle taken
by precoded symbols, the engine waits; in a G.fast symbol period of 1,562
cycles with 336 precoded tones, 554 cycles are free, and each LMS beat needs
three of them and about 12 cycles in all, so about 46 beats can be applied per
symbol period.

An applied LMS beat is visible to every symbol that is accepted after the
engine has finished its writes. The engine finishes a beat within 3,200
core_clk cycles of accepting it when every symbol period has at least 554 free
cycles.

Revisions
---------

Two revisions of the block exist. They have the same ports, registers, reset
values, latency and throughput, and the symbol path is the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 0x01
     - Revision 0x02
   * - ID
     - 0x56504301
     - 0x56504302
   * - beat applied when
     - update_en = 1 and tone in range
     - update_en = 1, tone in range and err_valid_line != 0000
   * - beat with err_valid_line = 0000, in range, update_en = 1
     - applied: UPDATE_COUNTER + 1, read and write of three words, no
       coefficient changes
     - dropped: DROP_COUNTER + 1, no read, no write, the engine free on the
       next edge
   * - indirect read result to COEF_DATA
     - when the acknowledge reaches the slave, about five fab_clk cycles
       before cmd_busy clears, so a COEF_DATA write in that interval
       survives the result
     - on the edge at which cmd_busy clears
   * - core reset and the memory ports
     - the registers that feed the write sequencer and the read port, those
       from which the update engine takes a command, and the lanes' flags
       that enable the capture of a read word take the asynchronous reset, so
       a reset edge near a clock edge can write a tone's new words, or another
       tone's words, to a wrong address, or one word's value over the next
       word of the tone
     - those registers are cleared at a clock edge through the reset's
       synchronizer (see Resets)

Software tells the two apart by ID[7:0]. On revision 0x02, UPDATE_COUNTER
counts only beats that can change a coefficient, and a beat with no valid line
no longer holds later beats and commands behind a read-modify-write.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset alone
     - tones in flight and in the output buffer are dropped; sym_in_ready,
       err_ready and sym_out_valid are 0 from the falling edge of core_rst_n;
       the err beat that the engine holds is dropped; memory contents are kept,
       a write burst that has started finishes; a pending command completes with
       STATUS.cmd_error set and cmd_busy cleared; counters clear;
       STATUS.core_in_reset reads 1 within three fab_clk cycles of the fall;
       the configuration is resent after the release
   * - fabric reset alone
     - registers take their reset values, STATUS reads 0, the slave answers as
       described under the AHB port; the core keeps running the tones in flight
       and holds sym_in_ready and err_ready at 0 until the reset configuration
       has been sent again; a command that the core has taken before it sees
       the reset is carried out once and not acknowledged, and the core takes
       no new command until it has finished
   * - both resets, in any order or overlap
     - both sides return to idle; no command or configuration transfer is
       repeated or invented
   * - first access after a reset
     - a sym_in or err beat is accepted from the first cycle in which the ready
       is 1; an AHB address phase in the first cycle after the slave's internal
       reset is served as usual

A command that ends with STATUS.cmd_error has been applied at most once, so
software reads the word back. A command written within a few fab_clk cycles of
a core reset edge can get OKAY and still end with cmd_error, because
STATUS.core_in_reset follows the core through a synchronizer.

The memory write port is stopped cleanly. Its address, data and enable
registers, the read-port address and enable registers and the forward buffers
have no asynchronous reset. The write sequencer sees the core reset through a
synchronizer and stops only at a tone boundary, after a started burst of three
writes; an interrupted clear sweep stops at the same kind of boundary. The read
port is stopped the same way, so no memory pin changes between clock edges. In
revision 0x02 the registers that feed the memory ports or the words that a
burst writes, and those from which the update engine takes a command or the
configuration, are cleared at a clock edge through that synchronizer. The
synchronizer sees the reset at the second core_clk edge after the fall, or at
the third when the fall meets the setup window of its first stage. A burst that
starts at or before that edge finishes on its own addresses with the words that
were read and updated before it, so an indirect write or an err beat that the
reset interrupts takes effect in full or not at all. A clear that the core
takes between the fall and that edge either starts its sweep, which stops
after its first burst of three writes, or changes no word.
