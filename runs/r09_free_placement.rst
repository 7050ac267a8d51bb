Placement without lane fences
=============================

The earlier flow placed the design free, then fitted each lane into its
column and made the columns exclusive regions for legalization. Lanes 0 and
3 share their columns with vpc_ingress and vpc_egress, and the free placement
had spread them over 1,102 and 1,163 um, so the fit compressed them in x by
0.653 and 0.618. The rebuild of the RTL with the registered operand select
(this session, same floorplan) showed what that costs:

.. code-block:: text

   stage global: lane 0 column 10.12 to 739.45 um, 12523 cells, span 1102.2 um scaled by 0.653, 12523 moved
   stage global: lane 3 column 2230.31 to 2959.64 um, 12569 cells, span 1163.3 um scaled by 0.618, 12569 moved
   stage detailed: worst slack -2.543 ns after the first legalization
   max displacement          329.8 u
   delta HPWL                   13 %

The compressed lanes stood at almost twice the placer's density. Legalization
pushed cells up to 330 um, the cones of multiplier stage 1 in lane 3 stretched,
and repair recovered only to -0.658 ns. The clock tree then moved cells of one
such cone by 95 um more, its data path grew from 12.3 ns to 20 ns, and setup
fell to -7.2 ns before repair. Global routing on that tree was stopped after
103 extra iterations without removing its overflow.

With the fences left out, the placer keeps the lanes in order along the band,
each shifted by up to half a column toward vpc_ingress or vpc_egress, at its
own density. Nothing else changed (build folder pv, same netlist and
floorplan):

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Lane fences
     - Free
   * - core_clk WNS (ns)
     - -0.658
     - +0.488
   * - core_clk TNS (ns)
     - -5.5
     - 0
   * - SRAM read paths, worst slack (ns, estimate)
     - +1.515
     - +1.623
   * - Hold, ideal clocks (ns)
     - +0.167
     - +0.152
   * - Utilization (%)
     - 46.16
     - 45.99

The clock tree on the free placement left setup at +0.221 ns before repair.
The floorplan check no longer asks for every lane cell inside its column. It
asks for the lanes in order from west to east and for each memory's read
address to come from its own lane's registers, which is what the column rule
was meant to protect. The read-address registers of lanes 0 and 3 now stand up
to a column away from their memories. Their paths are timed by the sign-off's
timing check.

A second variant blocked the south strip during global placement, except for
a stripe under the south row and a patch at the pins, to draw vpc_update,
vpc_regs and vpc_cdc into the band as the plan draws them. They moved to the
band's south centre, but lane 1 was pushed into the north strip, beyond the
north row (setup +0.510 ns). A lane split across a macro row sends its own
nets through that row's channels, so the variant was not kept, and the shared
units stay in the south strip. Global routing of the free placement tells
whether the south row's channels carry their nets.
