First clock-tree trial
======================

flow/sky130/4_1_cts.tcl (make cts) was run once on the database of run r02:
clock_tree_synthesis with clkbuf_4/8/16, sink clustering and level balancing,
clock-net repair, the new buffers joined to the lane columns, legalization,
the SDC read again with the tree built, and setup and hold repair with
propagated clocks. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold)
with placement parasitics.

.. code-block:: text

   stage cts: before repair worst setup -5.394 ns, tns -437.5 ns, worst hold -1.316 ns
   stage cts: after repair worst setup -5.172 ns, tns -451.3 ns, worst hold 0.031 ns

   Clock core_clk
      5.07 source latency u_lane3/fetch_symbol$_DFF_PN0_/CLK ^
     -2.51 target latency u_lane3/u_pipeline_gate.u_gate/CLK ^
      0.40 clock uncertainty
   --------------
      2.96 setup skew

The first legalization after the tree failed (DPL-0036): the clock buffers
belonged to no group while the lane columns are exclusive regions covering the
whole core, so there was no legal site for them. The script now joins every
ungrouped cell to the column it lies in before each legalization.

The tree itself is not usable yet. core_clk reaches the lane flops up to
5.7 ns after the port, while the clock gates' CLK pins, which the tree builder
treats as sinks of the upper tree, are reached at about 2.5 ns. The skew
between a gate's input and the flops below it then appears on every path from
a free branch into a gated one, and setup fell from -0.67 to -5.2 ns. Hold
repair closed hold at the fast corner (+0.031 ns) at the cost of many delay
buffers.

The next trial has to shorten the insertion delay across the 3 mm die (a
trunk from the south-centre pin up the centre channel and along the band, as
the plan draws it) and balance the gated branches against the free ones.
Routing, extraction and the rest of the sign-off were not run.
