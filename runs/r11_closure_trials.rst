Closure trials
==============

The fixes for the misses of run r10 were tried one class at a time in side
folders, each from a database of run r10 or of the trial before, before the
whole layout was rebuilt (run r12). The scripts are those of commits 49dc671
to f1d0e85, and the RTL is that of 94a775a.

Long nets
---------

repair_design now splits every net longer than 500 um and repairs slew and
capacitance with 20% margin (plan, Long nets and antennas). From the global
placement of run r09:

.. code-block:: text

   [INFO RSZ-0034] Found 1262 slew violations.
   [INFO RSZ-0036] Found 419 capacitance violations.
   [INFO RSZ-0037] Found 812 long wires.
   [INFO RSZ-0038] Inserted 2587 buffers in 1207 nets.
   stage detailed: worst slack 0.065 ns, tns 0.0 ns

Placed setup fell from +0.488 to +0.065 ns, and the 2,587 buffers went where
the nets run. 32 of them stood inside the inner channels after placement
repair and about 170 after the clock tree, and global routing of that
placement had 1,904 overflows after ten extra iterations, nearly all at the
centre channel of the south row. It did not converge in 135. Closing the
channels with hard placement blockages failed the row check on the tap cells
inside them (DPL-0033), so every legalization now first moves cells out of a
channel's interior to its nearer mouth (clear_channels in
flow/sky130/common.tcl). With that, ten extra iterations left 749 overflows,
spread over the die.

Scan chain ends
---------------

Every chain now ends on a flop with a reset that is not a synchronizer's
first stage, taken from nearest the chain's end. Chain 6 has no such flop of
its own and swaps one flop with chain 5, so the chains keep 570 or 571 flops.
The four-state reset check passes on the placed netlist of the trial:

.. code-block:: text

   stage stitch: chain 6 takes u_lane3/product_first$_DFF_PN0_ from chain 5 for u_egress.g_entry\[0\].data_field\[83\]$_DFF_P_
   stage stitch: chain 0 ends on a reset flop 474 um from the end of its order
   RESET_X PASS: every control output is 0 or 1 after reset

Clock tree
----------

The tree builder's latency balancing (CTS-0033, 76 delay buffers) strung five
clkbuf_16 above the clock gates and the memories. With it turned off
(-no_insertion_delay), the sinks of the trial placement spread from 2.38 ns
(memories) to 5.12 ns at the slow corner before balancing. The own balancing
step had two faults: a sink group beside tree cells never got its buffer,
because get_pins on a list of escaped names finds nothing, and a single delay
cell a round left deep deficits. Each trial below was built from the same
placement and judged by make clock-report with placement parasitics at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Balancing
     - Register latency (ns)
     - Skew (ns)
     - Memories' lead (ns)
   * - p1
     - one cell a round, 8 rounds, sink groups lost
     - 3.91 to 5.13
     - 1.22
     - not judged
   * - p3
     - chains, sink groups buffered
     - 4.53 to 5.50
     - 0.97
     - 0.28 to 0.62
   * - p4
     - chains of four fifths of the deficit, 12 rounds
     - 4.37 to 5.21
     - 0.84
     - 0.29 to 0.61
   * - p5
     - as p4, and every early group on a leaf net split off
     - 5.15 to 6.18
     - 1.04
     - 0.25 to 0.66

p4 was kept. In it 3,965 of the 3,991 registers lie between 4.8 and 5.2 ns,
and 26 early ones (lane 1 and 2 control flops on nets shared with later
sinks) are out of the balancing step's reach. p5 split those off and raised
every other branch after them.

ECO on the routed database
--------------------------

The ECO stage (flow/sky130/5_3_eco.tcl) was run on the routed database of run
r10 with the sign-off's extraction of it, and the result judged by `signoff
run --only parasitics,slack,electrical`:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's view after repair
     - Sign-off after routing
     - Time
   * - e1, one round
     - setup +0.212, hold +0.030 ns
     - setup -0.577 ns (sym_out_ready to u_egress.cnt_tones[28]), hold -0.066 ns
     - 16 min
   * - e2, two rounds
     - round 2 from -0.589 / -0.066 to +0.123 / +0.034 ns
     - setup +0.443 ns, hold +0.015 ns at every corner and mode
     - 24 min

The flow's first reading (-1.700 ns) equals the sign-off's on the same
database. New nets have no extracted parasitics in the ECO session
(EST-0027) and are timed without wire, which is why one round falls short
and the second starts from a new extraction. Both rounds routed to no
marker. The slew and capacitance misses of run r10's diodes stayed: 250 pins
over the slew limit at the slow corner after e2, because repair_design on
extracted parasitics resized cells but did not split those nets.
