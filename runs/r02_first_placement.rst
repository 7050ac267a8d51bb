First placement at COEF_BITS 12
===============================

The RTL of commit e323d4f was synthesized at COEF_BITS 12 and taken through
floorplan, macros, pins, taps, scan replacement, power grid, global placement,
scan stitching, repair and detailed placement with the flow of commit 59aa6e6
(build folder flow/base). Timing is at ss_100C_1v60 in func mode, with scan
flops and clock gates in place, ideal clocks, placement parasitics, 5% OCV and
10% on the SRAM, whose view is typical only. The read-data figures therefore
are estimates.

Global placement ran free and each lane was then moved into its column. The
first columns were as wide as the macros, and the lanes at both ends spread over
1.1 mm, so the flow now scales each lane's spread to its column:

.. code-block:: text

   stage global: lane 0 column 10.12 to 740.14 um, 12665 cells, span 1127.5 um scaled by 0.639
   stage global: lane 3 column 2232.84 to 2962.86 um, 12848 cells, span 1162.9 um scaled by 0.619
   stage global: worst slack -34.127 ns, tns -23419.2 ns before repair
   stage repair: after repair_design worst slack -1.701 ns, tns -15.3 ns
   stage repair: after repair_timing worst slack 0.070 ns, tns 0.0 ns
   stage detailed: worst slack -3.164 ns after the first legalization
   stage detailed: worst slack -0.670 ns, tns -15.6 ns

Before repair the nets from the synthesized netlist are unbuffered; an earlier
run of the same stage showed scan_en reaching the egress flops with 92 ns of
slew. repair_design buffers them. Legalization
into the lane columns moved 7,009 cells and cost 3.2 ns, and a second repair
brought it back to -0.67 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (without 44,485 taps)
     - 58,237
   * - standard-cell area
     - 396,056 um2
   * - utilization (cells and macros over the core)
     - 46.15%
   * - die
     - 2,973.0 x 1,982.0 um
   * - setup WNS / TNS, func, core_clk
     - -0.670 ns / -15.6 ns, 79 endpoints
   * - setup WNS, fab_clk
     - +1.62 ns
   * - SRAM read-data group (estimate)
     - +2.138 ns
   * - hold WNS, ideal clocks, ff_n40C_1v95
     - +0.175 ns
   * - shift mode WNS
     - +11.3 ns

All 79 failing endpoints are in u_lane3's LMS forward-buffer words. The worst
path starts at u_update.capture_valid[2] in the centre of the band, selects
d for the word, adds or subtracts STEP * d and saturates in a chain of about 40
small gates, and ends at u_lane3/u_lms.g_word[1].word[26] (13.05 ns of arrival
against 12.4 ns required). The worst path from the placement report (place_setup_paths.txt), shortened:

.. code-block:: text

   Startpoint: u_update.capture_valid[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lane3/u_lms.g_word[1].word[26]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Corner: slow
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock network delay (ideal)
      ...
        1    0.017    0.282    0.338   13.049 v u_lane3/_23351_/Y (sky130_fd_sc_hd__nand2_1)
                      0.282    0.001   13.050 v u_lane3/u_lms.g_word[1].word[26]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                       13.050   data arrival time
   
                      0.000   13.333   13.333   clock core_clk (rise edge)
                               0.000   13.333   clock network delay (ideal)
                              -0.400   12.933   clock uncertainty
                               0.000   12.933   clock reconvergence pessimism
                                       12.933 ^ u_lane3/u_lms.g_word[1].word[26]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                              -0.553   12.380   library setup time
                                       12.380   data required time
   ---------------------------------------------------------------------------------
                                       12.380   data required time
                                      -13.050   data arrival time
   ---------------------------------------------------------------------------------
                                       -0.670   slack (VIOLATED)

It is a logic-depth problem in vpc_lms with the
longest wire of the engine's control, and it is to be fixed in the RTL by giving
the d select or the LMS arithmetic a register of its own. The placed WNS meets
the trial-netlist aim of no worse than -0.67 ns (5% of the period) only at the
boundary.

The layout picture (runs/placed.png) shows the macros in grey, the channel
blockages as outlines, lanes 0 to 3 in red, green, blue and purple, and every
other unit in orange. vpc_update, vpc_regs and vpc_cdc landed in the south
strip near the clock and AHB pins instead of at the south side of the band's
centre, where the plan puts them so that only port nets cross the south row.
This is open: a zone for the shared units was tried after this run and gave
-0.806 ns, worse, so it is not in the flow yet.

Not checked at this stage: clock tree, routing, extracted parasitics, the fast
corner with real clocks, IR drop, DRC and LVS.
