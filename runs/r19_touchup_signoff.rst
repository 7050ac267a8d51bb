Touch-up stage and the signed-off run
=====================================

Run r19 (commit 9b4ac5d)
------------------------

`make signoff` from an empty build folder, in a clean clone of commit 9b4ac5d
beside the project folder (so that the sign-off compares the lock), with the
thread counts that the flow scripts pin. It differs from run r17 in two
places:

* the finish stage no longer places the filler cells and writes
  5_4_finish.odb, and a touch-up stage (flow/sky130/5_5_touchup.tcl) writes
  final.odb after it;
* the procedures of the routed-database stages moved to
  flow/sky130/eco_common.tcl, unchanged in what they do.

The touch-up has the sign-off extract the finished database and reads the
sign-off's own max_slew and max_capacitance reports at every mode and corner,
and the flow's view at the slow and fast corners. Only the nets that they show
over a limit change: a memory output gets a buf_4 just outside the memory's
edge that takes all its loads, any other net a buf_8 on its own route at the
point farthest from its driver and its loads (and a buf_8 beside a weaker
driver). The touched nets are routed again, their antennas repaired, and the
result extracted again. The flow's two-corner view alone did not show the
memory output at 27.77 fF that the sign-off's report of the slow corner did, so
the sign-off's reports are read as well.

The ECO rounds and the finish stage gave the same figures as in r17, line for
line (ECO round 2: 184 new or resized cells and 369 nets routed again; round 3
left no miss; finish: 180, 4 and 0 nets over the antenna rule).

.. code-block:: text

   stage touchup check 1: setup wns 0.036 ns tns 0.0 ns, hold wns 0.101 ns
   stage touchup: extraction 1, 2 nets with slew or capacitance violators
   stage touchup: round 1, net u_lane2/net2303 split on its route
   stage touchup: round 1, memory output u_lane2/u_ram_even.u_sram/dout1[10] buffered at its pin
   stage touchup: round 1, 3 new or resized cells, 5 nets routed again
   stage touchup 1, antenna: round 1, 1 nets break the antenna rule
   stage touchup 1, antenna: round 2, 0 nets break the antenna rule
   stage touchup check 2: setup wns 0.036 ns tns 0.0 ns, hold wns 0.101 ns
   stage touchup: extraction 2, 0 nets with slew or capacitance violators
   stage touchup: extraction 2 shows no miss

On the touch-up's second extraction at the slow corner (read with OpenSTA in
a session of its own), u_lane2/_21756_/A went from 1.540 to 0.381 ns, and the
memory output u_lane2/u_ram_even.u_sram/dout1[10] from 27.77 fF to 10 fF. The
margins left elsewhere are thin: the worst slew is 1.463 ns against 1.5 ns
(u_lane3/_23096_/X and its loads), and u_lane1/u_ram_even.u_sram/dout1[11]
stands within 0.5 fF of its 27.56 fF limit.

The sign-off of that `make signoff`, recorded in runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... cell_area_um2=4.6594e+05 wire_length_um=3.2644e+06 power_mw=126.5 period_ns=13.333 setup_slack_ns=0.045377 hold_slack_ns=0.10062 ...
   SIGNOFF PASS vpc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.045 ns at ss_100C_1v60 (+3.192 ns tt, +4.207 ns ff),
hold +0.442, +0.198 and +0.101 ns (ss, tt, ff), port skew 0.331 ns (core_clk,
slow corner), register clock pin slew 92 ps at tt, antenna 0 nets, no DRC
marker (236 KLayout rules), LVS every instance, net and port matched, IR drop
0.68% on VSS (12.2 mV) and 0.50% on VDD (est.), 126.5 mW (est.), 64,195 placed
cells and 465,943 um2 of standard cells, mutants 30/30 and 17/20.

Worst paths at sign-off (func mode, clock tree lines left out):

.. code-block:: text

   Startpoint: sym_out_ready (input port clocked by core_clk)
   Endpoint: u_egress.cnt_tones[28]$_DFF_PN0_          ss_100C_1v60, setup
                              6.0000   11.6339 ^ input external delay
        1   64.7586    0.2909    0.4006   12.1046 ^ input209/X (sky130_fd_sc_hd__buf_4)
        1  105.1920    0.1805    0.2929   13.3934 v wire4650/X (sky130_fd_sc_hd__buf_6)
        1    2.1002    0.0870    0.3022   17.3983 v _1239_/X (sky130_fd_sc_hd__xor2_1)
                    0.1046    0.0017   18.5020 ^ u_egress.cnt_tones[28]$_DFF_PN0_/CLK
                                        0.0454   slack (MET)

   Startpoint: u_lane0/third_symbol[5]$_DFF_P_
   Endpoint: u_ingress.tone_data[85]$_DFF_P_           ff_n40C_1v95, hold
                    0.0622    0.0002    2.0552 ^ u_ingress.tone_data[85]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_4)
                                        0.1006   slack (MET)

The setup path is the one of r17, the tone counter's enable from
sym_out_ready against its 6.0 ns budget from the mean clock arrival.

Weakness seen on r19's database
-------------------------------

The ECO buffered 410, 113 and 110 memory pins in its three rounds. Read on
r19's final database with OpenROAD: of 633 memory-pin buffers, 223 are driven
by another memory-pin buffer, and 109 stand more than 50 um from the memory
pin that they drive, up to 242 um. The buffers are placed 12 um outside the
memory's edge, which lies in a routing channel, and the legalization of each
round moves cells out of the channels' inner part to the nearer end; the next
round then finds the pin driven from more than 50 um away and buffers it
again. Every memory input stays within 0.5 ns (0.417 ns worst) and no timing
check fails, but the chains add delay and cells to the memory inputs. It is
not repaired.

The touch-up's lines that legalize the new cells and route their nets again
repeat those of the ECO round in flow/sky130/5_3_eco.tcl (32 lines). Moving
them into flow/sky130/eco_common.tcl changes the ECO stage's content key and
so reruns it from routing; it is left for the next change of that stage.

Own checks of r19
-----------------

Every own script of `make signoff` ran on r19's database and passed except
the clock report, which fails the plan's targets with the figures of r17:

.. code-block:: text

   PASS layout
   PASS signoff_sky130
   PASS ihp_timing
   PASS signoff_ihp
   PASS signoff_ihp_early
   PASS scan_shift
   PASS reset_x
   FAIL clock_report: see build/signoff_logs/clock_report.log
   PASS macro_pins
   PASS floorplan
   PASS views
   PASS scan_shift_bad
   PASS reset_x_bad
   PASS clock_report_bad
   PASS macro_pins_bad
   PASS floorplan_bad
   PASS views_bad
   PASS prove
   PASS prove_bad

   clock core_clk slow  3991 sinks  latency 4.932 to 5.815 ns, mean 5.366  skew 0.883 ns  insertion 5.815 ns  targets 0.3 / 4.0 ns  memories lead 0.174 to 0.810 ns (at most 0.800)  fail
   clock core_clk fast  3991 sinks  latency 1.751 to 2.123 ns, mean 1.935  skew 0.372 ns  insertion 2.123 ns  targets 0.3 / 4.0 ns  memories lead 0.056 to 0.288 ns (at most 0.800)  fail
   macro_pins: 456 memory inputs, worst transition 0.417 ns (at most 0.500), 0 failures
   FAIL u_lane0/u_ram_even.u_sram/addr0[7] transition 1.706 ns exceeds 0.500 ns     (macro_pins_bad, as it must)
   ss_100C_1v60: clock-to-output 5.001 to 10.956 ns, core_clk to sym_out_data[61] 10.956 ns   (views)
   IHP: worst setup slack core_clk: 1.422 ns (period 13.333 ns, slow_1p08V_125C)

The whole `make signoff` took 2 h 53 min (20:42 to 23:35 on the machine's
clock).

The release run
---------------

`signoff run signoff/vpc_slice.toml --release -j 8` ran from the project's
folder on r19's build (the release bars, nothing may be open, figures
compared with runs/signoff.csv), at commit 8f3dec8 with a clean tree. The
commits after it up to the tag change only the README and this record. An
earlier release run at commit 3ee4c82, while these documents were being
edited, gave the same verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release is tagged v1.0.
