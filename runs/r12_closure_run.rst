Closure run
===========

The layout was rebuilt from an empty build folder by `make signoff`
(scripts/signoff.sh) with the scripts of commit 3a0d4a0 and the RTL of
94a775a, and judged whole by `signoff run signoff/vpc_slice.toml -j 8
--record`. The run was stopped or failed and was started again five times as faults showed
(the channel blockages twice, the global-route adjustments, the antenna order and
the finish stage). Each restart reran only the stages whose inputs had
changed, and `make -q gds` confirms that every stage matches the committed
scripts. Threads were pinned at four for each stage and twelve for detailed
routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to floorplan
     - 55,301 cells into floorplanning, the same netlist as before
   * - placement
     - 2,587 buffers on 812 long nets and 1,253 resized cells; setup +0.104 ns
       with placement parasitics
   * - clock tree
     - 628 delay cells from the balancing step; setup +0.019 ns and hold
       +0.026 ns after repair (placement parasitics)
   * - global route
     - no overflow after 30 extra iterations, 18.8% of the derated tracks;
       setup -1.280 ns before repair and -0.687 ns after it; 239 jumpers and
       1,060 diodes (r10: 11,036), 3 nets left; setup -0.617 ns, hold
       -0.354 ns at the end
   * - detailed route
     - 2 markers left after 64 iterations
   * - ECO, two rounds
     - round 1 from the sign-off's extraction: setup -0.419 ns, hold
       -0.878 ns, then +0.109 / +0.032 ns with 186 new or resized cells and
       161 hold buffers; round 2 from the extraction of round 1: setup
       -0.237 ns, hold +0.033 ns, then +0.051 / +0.033 ns with 9 cells
   * - finish
     - 4 sink buffers that drove clock pins up to 1.5 mm apart made
       clkbuf_16, 71 delay cells moved to their loads and 97 nets routed
       again; diode pass and routing; 18 nets still break the antenna rule;
       fill

.. code-block:: text

   stage groute: setup wns -0.617 ns tns -8.2 ns, hold wns -0.354 ns
   stage eco 1: setup wns -0.419 ns tns -3.7 ns, hold wns -0.878 ns
   stage eco 2: setup wns -0.237 ns tns -1.3 ns, hold wns 0.033 ns
   stage eco 2: setup wns 0.051 ns tns 0.0 ns, hold wns 0.033 ns
   stage finish: 18 nets break the antenna rule

Sign-off
--------

.. code-block:: text

   OPEN  slack        setup/func/ss_100C_1v60: -0.19587 ns, sym_out_ready to u_egress.cnt_tones[29]; 7 of 9044 endpoints, 0.7608 ns in all
                      hold/func/ss_100C_1v60: -0.02235 ns; tt_025C_1v80: -0.11497 ns (10 endpoints); ff_n40C_1v95: -0.078882 ns (11)
   OPEN  electrical   slew/func/ss_100C_1v60: 18 pins over; worst wire909/A 2.125 ns
                      capacitance/func/ss_100C_1v60: 4 pins over; worst u_lane3/u_ram_even.u_sram/dout1[20] 121 fF (at most 27.56)
   OPEN  antenna      18 nets break an antenna rule
   OPEN  clocks       slew/func/tt_025C_1v80: 203.76 ps (at most 150), 31 of 4272 pins over
   FAIL  routing      rules/Metal_Spacing/met4: 2, u_lane2/ram_odd_data[20] at 1909.410 1185.055 um

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - setup WNS at ss_100C_1v60 (ns)
     - -1.701 (35 endpoints)
     - -0.196 (7 endpoints)
   * - hold WNS ss / tt / ff (ns)
     - -0.131 / -0.118 / -0.072
     - -0.022 / -0.115 / -0.079
   * - pins over slew / capacitance at ss
     - 1,758 / 168
     - 18 / 4
   * - nets breaking the antenna rule
     - 44
     - 18
   * - register clock pins over 150 ps at tt
     - 22, worst 395 ps
     - 31, worst 204 ps
   * - antenna diodes
     - 11,036
     - 1,082
   * - router markers
     - 0
     - 2

Setup misses only on the seven tone-counter endpoints, from sym_out_ready
through a 32-bit increment in the output buffer, whose input budget leaves
7.3 ns. The multiplier, accumulator and memory paths meet. The hold misses are
scan inputs of the output buffer fed from lane 3, whose clock the finish
stage shifted after the ECO. Routing and DRC fail on one spot, where the
router leaves two met4 spacing markers on a read-data net at the north
memory row's edge (1909.4, 1185.1 um). DRC (sky130A_mr.drc) finds one m4.2
marker there and nothing else, and LVS matches every pin. Power on the
workload is 126.2 mW, 97.4 mW of it in the memories, and the static drop is
0.37% (6.6 mV). Power and drop rest on the memories' typical view and are
estimates. 460,564 um2 of cells (63,692 placed instances), 3.27 m of wire.
runs/signoff.csv holds the run's 17 recorded figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass: a pattern passed through all eight chains (570 to 571 flops in
       chains 0 to 6, 281 in chain 7)
   * - four-state reset, final netlist
     - pass: every control output, scan_out included, is 0 or 1 after reset
   * - clock report (sign-off SPEF)
     - fail: core_clk skew 1.533 ns over the registers, insertion 5.665 ns
       and the memories' lead 0.391 to 1.487 ns at the slow corner (targets
       0.3, 4 and 0 to 0.8 ns); 0.534 ns, 2.005 ns and 0.181 to 0.531 ns at
       the fast corner; fab_clk 0.237 ns and 1.690 ns, within both
   * - floorplan and scan targets
     - pass
   * - hand-off views (make views, after the run)
     - pass: Liberty at the three corners, LEF, netlist and GDS; clock to
       output 1.76 to 3.75 ns at ff_n40C_1v95
   * - IHP reference
     - +1.422 ns at slow_1p08V_125C before layout; lock, function, logic and
       goals pass, and the early constraint checks pass

The skew at placement was 0.84 ns over the registers with 3,965 of 3,991
within 0.4 ns (run r11). Routed, it grew to 1.53 ns: the finish stage made
four sink buffers clkbuf_16 and moved 71 delay cells after the balancing
step, which made the clock edges at the memories sharp but shifted their
branches. Balancing again on the extracted parasitics, and grouping sinks by
place in the balancing step, are the next changes.

Not done in this run: the picture of the lane accumulator's registers
against the memories' read pins, any placement change for the east output
path, and the memory pins' 0.5 ns transition check on the routed design
(the flow repairs them to it, sign-off holds them to 1.5 ns). The router
markers at lane 2 were not investigated beyond the marker report.
