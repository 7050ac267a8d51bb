Clock trunk
===========

Runs r20 to r22 replace the builder's top tree of core_clk with a trunk placed
by script (flow/sky130/clock_trunk.tcl of commit e064992, since taken out
again), as the plan describes under Clock structure. The builder now grows trees only below the clock gates, below the
south stem's register tap and for fab_clk. Everything before the clock-tree
stage runs the scripts of run r19.

Levels, not wire
----------------

A trace of the latest register at the slow corner on the first trial showed
that every clkbuf_16 level costs 0.3 to 0.6 ns whatever its wire, so the
0.25 ns a segment that the plan had assumed was wrong. That trial had a pin
buffer, a buffer at the band's mouth and an H of three levels to eight taps,
with a builder tree under each tap, and put six levels ahead of the taps (incremental delay and arrival in ns):

.. code-block:: text

   clock_trunk_root/X              0.421   0.455
   clock_trunk_mouth/X             0.394   0.850
   clock_trunk_centre/X            0.600   1.449
   clock_trunk_half0/X             0.630   2.079
   clock_trunk_quarter1/X          0.432   2.511
   clock_trunk_tap2/X              0.324   2.835
   clkbuf_0_clock_trunk_tap2_net   0.424   3.258
   ...
   u_lane0/u_pipeline_gate/GCLK    0.444   4.630
   ...
   u_lane0/coefficient[20]/CLK             6.034

The trunk was cut to the levels that the loads need. The figures below are
the latest and earliest core_clk register clock pins at the slow corner with
placement parasitics before balancing (the balancing step's first round,
with the SDC's derates, which ``make clock-report`` takes off).

.. list-table::
   :header-rows: 1

   * - Tree
     - clkbuf_16 levels from the pin to a gate
     - Latency before balancing
   * - builder's top tree (run r19)
     - four (the builder's root and three levels)
     - 2.904 to 5.796 ns
   * - trunk with an H and a builder tree under each tap (trial)
     - nine
     - 2.114 to 6.478 ns
   * - pin buffer, two band buffers, eight taps, gates on the taps (run r20, commit fc12751)
     - three
     - 1.853 to 4.413 ns
   * - pin buffer, four band buffers with the gates, eight taps (runs r21 and r22, commit e064992)
     - two
     - 1.944 to 3.738 ns

Run r20 was stopped after global routing once the next version was ready. On
its global routes ``make clock-report`` read core_clk at 3.565 to 4.376 ns
(skew 0.811 ns, insertion 4.376 ns).

The runs
--------

Each run was `make signoff` in a clean clone beside the project folder, at the
thread counts that the flow scripts pin. Runs r20 and r21 started from empty
build folders. Run r22 ran in a copy of r21's build folder, so by the content
keys it began at the ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tree
     - End
   * - r20
     - fc12751
     - pin buffer, two band buffers, eight taps with the gates
     - stopped after global routing
   * - r21
     - e064992
     - pin buffer, four band buffers with the gates, eight taps
     - stopped in ECO round 3 after rounds 1 and 2 each ended at 1,024 router markers
   * - r22
     - 6aaade0
     - as r21; ECO routing takes out every signal wire after DRT-1231
     - stopped in ECO round 1 at 1,038 router markers after 11 iterations

Clock figures of ``make clock-report`` for core_clk at the slow corner, over
the registers (the memories' lead on their mean in the last column):

.. list-table::
   :header-rows: 1

   * - Run and parasitics
     - Latency
     - Skew
     - Insertion
     - Memory lead
   * - r19, sign-off extraction of the final database
     - 4.932 to 5.815 ns
     - 0.883 ns
     - 5.815 ns
     - 0.174 to 0.810 ns
   * - r20, global routes
     - 3.565 to 4.376 ns
     - 0.811 ns
     - 4.376 ns
     - 0.261 to 0.579 ns
   * - r21, global routes
     - 3.011 to 3.498 ns
     - 0.486 ns
     - 3.498 ns
     - 0.348 to 0.624 ns
   * - r21, sign-off extraction of 5_2_route.odb (before the ECO)
     - 3.171 to 3.609 ns
     - 0.438 ns
     - 3.609 ns
     - 0.154 to 0.614 ns

At the fast corner r21's extraction before the ECO gave 1.107 to 1.299 ns
(skew 0.193 ns). The ECO's first round read setup +0.164 ns and hold +0.029 ns
on that extraction, and no port register more than 0.35 ns from the mean,
against 153 in r19.

In r21 the registers' extracted latencies differ from the placement estimate
by +0.067 ns on average, 0.053 ns as one standard deviation and -0.062 to
+0.232 ns at the extremes. The earliest registers are the south stem's free
registers (221 of those below 3.25 ns); the latest are those of the input
stage's gate and of two LMS word gates of lanes 2 and 3 (above 3.52 ns). The
builder's tree below one lane's pipeline gate (322 registers) spreads over
0.2 ns on its own.

A trim over every register was tried on r21's global routes in a session of
its own: the ECO's port trim (delay cells swapped for faster or slower ones)
applied to all 3,991 registers with 0.15 ns around the mean. In 60 passes it
took 269 registers beyond 0.15 ns to 2,149 with swaps alone, and to 1,045 with
removals as well, so it was not put into the flow.

ECO routing
-----------

In r21's ECO round 1 (447 new or resized cells, 901 nets routed again) the
detailed router stopped during its second iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2475.
   [ERROR DRT-1231] Pin u_cdc/tone_counter\[10\]$_DFF_PN0_/RESET_B does not have access point
   stage eco1: u_cdc/tone_counter[10]$_DFF_PN0_/RESET_B has no access point, the nets of u_cdc/tone_counter\[10\]$_DFF_PN0_ are routed again
   [INFO DRT-0199]   Number of violations = 46511.
   ...
   [INFO DRT-0199]   Number of violations = 1024.

The recovery of run r14 (only the stopped cell's nets routed again) led to a
route of the whole design, which ended at 1,024 markers (783 shorts, 153
rechecks, 88 spacing) after 64 iterations, and round 2 ended the same. About
200 of them lie in the update logic north of the centre channel (x 1,500 to
1,900 um, y 800 to 900 um), among a valid placement (check_placement clean)
with nand4_4 cells and ECO buffers of up to buf_16. Run r22 took out every
signal wire after the stop, as `signoff help closing` describes, and
followed the same course (47,042, then 30,091, 27,889, 7,322, 2,532, 1,509, 1,289,
1,244, 1,175, 1,116 and 1,038). The stage before, 5_2_route, routed the same
design without the ECO's cells to 0 markers.

Outcome
-------

The trunk meets the insertion target before the ECO and brings the skew from
0.883 to 0.438 ns, but no routed database of it reached the sign-off. The flow
went back to r19's scripts (commit 4ca83da), so run r19 remains the signed-off
run. Not tried: keeping the ECO's router from stopping, for example by moving
the cell whose pin has no access point before the round's detailed routing,
and a clock estimate at placement on met3 and met4 for the balancing.
