Routed clock trims and ECO rounds
=================================

Run r16 (commit 398eeea)
------------------------

`make signoff` from an empty build folder with the clock-tree scripts of run
r15. Its stages up to detailed routing gave databases identical to those of
r15 (same content keys and the same 4_1_cts.odb digest), and its ECO and
finish stages gave the sign-off result that the continued r15 build had shown
in a timing-only sign-off run the same day.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.66117 ns, u_lane0/product_first$_DFF_PN0_/Q to u_lane0/acc_re[25]$_DFF_P_/D; 2 of 9044 endpoints miss
   fail slew/func/ss_100C_1v60: 25 pins over; worst u_lane0/detour_26029/A 1.831 ns (at most 1.5), u_lane0/max_cap6403/X 1.83 ns
   fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_lane0/_22163_/Y 168.3 fF (at most 149.2)
   fail port_skew/func/ss_100C_1v60/core_clk: 0.74727 ns (at most 0.5), u_lane1/coef_first$_DFF_PN0_/CLK at 6.191, mean 5.443; 24 of 1054 port registers over
   SIGNOFF FAIL vpc_slice (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical

Hold passed at every corner (+0.099 ns) and no net broke the antenna rule
(the antenna check failed only on its stale pending row). The setup miss is
one detoured net. The ECO's second round had split it with a buf_8 on its
route, but the driver, a clkbuf_1 from repair_design, still drove 450 um of
wire up to that buffer, and the net's end was at 1.83 ns. The ECO's own view
after its second round read +0.103 ns, because the nets that the round adds
are timed without wire until they are extracted. The port-skew miss is the
routed tree: lane 1 came up to 0.81 ns after the mean while balancing at
placement had left the whole spread at 0.47 ns.

The own checks ran in full for the first time since r12. Scan shift, reset,
memory pins (0.425 ns), floorplan, views and their bad cases passed, except
the memory-pin bad case. Its weakened buffer stood 12 um from the memory, and
the pin stayed in limits, so the check passed the bad database. The bad case
now weakens the driver of the slowest memory input to the weakest cell of its
kind. On r16's database that took u_lane0/u_ram_odd.u_sram/addr0[6] from
0.425 to 1.737 ns, and the check failed on it alone.

Run r17 (commit 847e6c8)
------------------------

The ECO rounds gained three steps, and rounds go on until the sign-off's
extraction of the last one shows no miss, at most four:

* a port register more than 0.35 ns from the mean arrival at the slow or fast
  corner has a delay cell on its own branch swapped for one of the same site
  width, or taken out (flow/sky130/eco_clock.tcl);
* a clock net with a pin over 1.2 ns gets a clock buffer at the centre of its
  far loads;
* a split detour also gets a buf_8 beside its driver unless that is already a
  buf_8 or larger.

r17 continued r16's build folder from the ECO stage (the keys of the earlier
stages matched), then ran the finish stage, GDS, the sign-off and the own
checks.

.. code-block:: text

   stage eco 1: setup wns -0.499 ns tns -1.5 ns, hold wns -0.222 ns
   stage eco: core_clk port skew, 11 delay cells swapped and 5 taken out, 11 port registers left beyond 0.35 ns
   stage eco: 2 clock nets over 1.20 ns split
   stage eco: round 1, 693 new or resized cells, 1392 nets routed again
   stage eco check: setup wns 0.065 ns tns 0.0 ns, hold wns -0.060 ns
   stage eco: 6 slew and 0 capacitance violators
   stage eco: round 2, 184 new or resized cells, 369 nets routed again
   stage eco check: setup wns 0.059 ns tns 0.0 ns, hold wns 0.101 ns
   stage eco: 4 slew and 0 capacitance violators
   stage eco: round 3, 111 new or resized cells, 224 nets routed again
   stage eco check: setup wns 0.056 ns tns 0.0 ns, hold wns 0.100 ns
   stage eco: 0 slew and 0 capacitance violators
   stage finish: round 1, 180 nets break the antenna rule
   stage finish: round 3, 0 nets break the antenna rule

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_lane2/_21756_/A 1.54 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane2/u_ram_even.u_sram/dout1[10] 27.77 fF (at most 27.56)
   SIGNOFF FAIL vpc_slice (not signed off): 24 passed; failed: antenna, slack, clocks; open: electrical

Antenna, slack and clocks failed only on their pending rows, which matched
nothing, and the rows are gone. The two electrical misses come from the
finish stage's 180 nets of diodes and reroutes after the ECO's last
extraction. The finish stage now has the antenna rounds' result extracted by
the sign-off and repairs any slew or capacitance violator once more, with 5%
margin, before another pass of antenna rounds.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r13
     - r16
     - r17
   * - setup WNS, ss (ns)
     - -0.049
     - -0.661
     - +0.045
   * - hold WNS, worst corner (ns)
     - -0.078 (tt)
     - +0.099 (ff)
     - +0.101 (ff)
   * - pins over slew / capacitance, ss
     - 38 / 2
     - 25 / 4
     - 1 / 1
   * - nets over the antenna ratio
     - 2
     - 0
     - 0
   * - core_clk port skew, ss (ns)
     - 0.911
     - 0.747
     - 0.331
   * - worst register clock pin slew, tt (ps)
     - 104
     - not read
     - 92
   * - cell area (um2)
     - 459,967
     - 464,550
     - 465,903

make clock-report on r17 (the sign-off's SPEF): core_clk skew 0.883 ns and
insertion 5.815 ns at the slow corner (0.372 and 2.123 ns at the fast
corner), and the memories lead the registers' mean by 0.174 to 0.810 ns. The
plan's 0.3 ns, 4 ns and 0.8 ns stay unmet. make macro-pins: 0.417 ns worst
against 0.5 ns. The memory-pin bad case of r17's own run was the old one and
passed the bad database as in r16; the new one, run by hand on r17's
database, took u_lane0/u_ram_even.u_sram/addr0[7] from 0.417 to 1.706 ns and
the check failed on that pin alone.

The sign-off marks the lock comparison not applicable in a clone outside the
project's own folder. With the stale rows gone, the sign-off was run again on
r17's database from the project's folder and recorded:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   15 of 19 items passed, 248 s
   SIGNOFF OPEN vpc_slice (not signed off): 28 passed; open: electrical

Worst paths of r17 at sign-off (func mode, clock tree lines left out):

.. code-block:: text

   Startpoint: sym_out_ready (input port clocked by core_clk)
   Endpoint: u_egress.cnt_tones[28]$_DFF_PN0_          ss_100C_1v60, setup
                    0.1051    0.0016    5.6338 ^ u_lane3/second_symbol[17]$_DFF_P_/CLK (reference pin)
                              6.0000   11.6338 ^ input external delay
        1   64.7586    0.2909    0.4006   12.1046 ^ input209/X (sky130_fd_sc_hd__buf_4)
        1  105.2181    0.1805    0.2930   13.3935 v wire4650/X (sky130_fd_sc_hd__buf_6)
        1    2.1002    0.0870    0.3022   17.3984 v _1239_/X (sky130_fd_sc_hd__xor2_1)
                    0.1046    0.0017   18.5020 ^ u_egress.cnt_tones[28]$_DFF_PN0_/CLK
                                        0.0453   slack (MET)

   Startpoint: u_lane0/third_symbol[5]$_DFF_P_
   Endpoint: u_ingress.tone_data[85]$_DFF_P_           ff_n40C_1v95, hold
                    0.0622    0.0002    2.0551 ^ u_ingress.tone_data[85]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_4)
                                        0.1006   slack (MET)

The setup path is the tone counter's enable from sym_out_ready, whose 6.0 ns
budget counts from the mean clock arrival. Its register is clocked 0.47 ns
before that mean. The trim slowed clock_delay_2163697 above it from s18 to
s50, which moved this register and 53 others 0.45 ns later at the slow
corner by the trim's own timing.

Run r18 (commit 9f8e90f)
------------------------

r18 continued r17's build from the finish stage. After the antenna rounds the
finish stage had the result extracted by the sign-off and ran repair_design
with 5% margin on it.

.. code-block:: text

   stage finish: antenna round 3, 0 nets break the antenna rule
   stage finish: setup wns 0.036 ns tns 0.0 ns, hold wns 0.101 ns
   stage finish: 1 slew and 0 capacitance violators on the extraction
   stage finish: 4 new or resized cells, 15 nets routed again
   fail slew/func/ss_100C_1v60: 12 pins over; worst u_lane2/_21756_/A 1.54 ns (at most 1.5), u_lane1/_23331_/B1 1.516 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane1/_23298_/X 82.64 fF (at most 81.49)

The flow's own view of the finish stage's extraction saw the 1.54 ns pin but
not the memory output that the sign-off had found 0.2 fF over its limit.
repair_design resized four cells and left the 1.54 ns pin as it was. One
resize raised the load of u_lane1/_23298_, whose eleven loads then came to
1.516 ns. The step was taken out, and the flow scripts are those of r17 again.
A repair of these last pins needs the eco's split on the routed path and a
buffer at the memory output rather than resizing, and it has not been run.
