Run r40: revision 0x02 with the core-reset mend of the crossings
================================================================

Revision 0x02's first reset mend cleared the update engine's registers from
stop at a clock edge, but the engine still took its requests from registers
that the asynchronous reset cleared: cmd_valid, the command copy, cfg_valid
and the request synchronizers behind them. A core reset that fell in the
setup window of the edge at which the engine took a clear let armed,
op_clear, busy and the request registers each take a value from a different
side of the fall, and armed = 1 with op_clear = 0 wrote three words of the
previous command's tone in every lane. Commit 33c25dc clears the core side
of both crossings from stop as well, and its request synchronizers have no
reset, so every input from which the engine takes a request changes only at
clock edges. New assertions in vpc_update and vpc_cdc watch those inputs
between a reset fall and the next clock edge, and reset_sweep gained a case
that drops the reset at 16 quarter-cycle offsets around the clear's take edge
(23958c7). Run r39, which laid out the RTL before this mend, was not carried
on.

Layout
------

``VARIANTS=eco1 make signoff`` from an empty build folder in a clean clone of
33c25dc, started at 20:40 with the build link /var/cache/nagara/build40.
Synthesis gave 55,443 cells (319,096 um2, 44.93% of the core at the frozen
2,970 x 1,980 um outline). The tone counter's cluster, 159 cells, moved by
(+1,214.1, +83.6) um. Spare placement gave 672 spares and 96 ties in 48
groups.

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after placement repair
     - +1.005
     - not judged
   * - after detailed placement
     - +0.896
     - not judged
   * - after the clock tree and its balance
     - +0.662
     - +0.098
   * - end of global route
     - +0.596
     - +0.014
   * - ECO, first extraction, before repair
     - +0.227
     - +0.044
   * - ECO, end of round 3
     - +0.927
     - +0.150
   * - touch-up, first extraction
     - +0.920
     - +0.131
   * - sign-off at 33c25dc, ss_100C_1v60 / ff_n40C_1v95
     - +0.980
     - +0.092

Detailed routing ended with 0 violations in 14 min 46 s (21:20). The ECO's
first detailed routing stopped on DRT-1231 (u_cdc/update_counter[14]
RESET_B) and went on in a new session, as the stage provides; its three
rounds took 26 min. The finish stage left no antenna fault after five rounds,
and the touch-up ran three rounds and left two nets with slew or capacitance
violators to the sign-off (22:45). The GDS was written at 22:53.

The sign-off at 33c25dc
-----------------------

``signoff run signoff/vpc_slice_eco1.toml --record`` in the same make run
gave SIGNOFF FAIL with 28 checks passed, electrical failed on one net:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 190 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst ANTENNA_747/DIODE 1.781 ns (at most 1.5),
           u_update/replace_data[15]$_DFF_P_/D 1.781 ns (at most 1.5)

net4918 runs from the repair buffer wire4919, a clkbuf_16 at (1,472, 355) um
in the south mouth of the south memory row's centre channel, to
u_update/replace_data[15] at (1,554, 812) um above the row. The centre
channel is kept for the clock trunk's root net, so the net went round by the
west channel at x = 750 um and back along the band between the rows, 0.52 pF
in the sign-off's extraction. The touch-up listed it in each of its three
rounds and left it: split_net_on_route takes every net whose driver's master
contains "clk" for a clock net, and buffer_at_driver adds nothing to a
driver as strong as a clkbuf_16. Repair_design and abc use clkbuf cells as
plain data buffers: on r40's first final database, 617 signal nets with no
clock pin or clock cell among their loads have a clkbuf or clkinv driver.

31f1efe swaps such a driver to the buf of the same drive before the split,
when the net is a signal net with no clock pin and no clock cell among its
pins and the driver's input is a signal net; on r40's final database this
selects wire4919 and none of the 1,201 clock nets. Only the final stage's key
changed, so ``VARIANTS=eco1 make signoff`` in a clean clone of 31f1efe with
the same build folder ran the touch-up again from 5_4_finish (23:16). Its
first round swapped and split net4918 and u_lane2/_03141_, its second round
split detour_net5847 again, and it ended after the third extraction, which
met the sign-off's limits while round 2 had gained nothing on the margins.

The sign-off at 31f1efe
-----------------------

In the same make run, ``signoff run signoff/vpc_slice_eco1.toml --record``
gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), and ``--release`` with ``--out
build/signoff/vpc_slice_eco1.release`` gave SIGNOFF PASS with 30 checks
passed, the record among them (19 of 19 figures). The record is
runs/signoff.csv as --record wrote it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r40 at 33c25dc
     - r40 at 31f1efe
   * - setup, ss_100C_1v60
     - +0.980 ns
     - +0.980 ns (u_egress.head_pointer[1] to sym_out_data[75]); +0.990 ns to
       a register (sym_in_valid to u_ingress.sym_in_ready)
   * - hold, ss / tt / ff
     - +0.092 ns at ff
     - +0.396 / +0.177 / +0.094 ns
   * - electrical
     - 5 pins over 1.5 ns on net4918
     - 0 pins over; worst 0.313 ns at a memory address pin
   * - cell area, wire length
     - 469,380 um2, 3.276 m
     - 469,373 um2, 3.275 m
   * - IR drop, power (est.)
     - not compared
     - 0.48% (VDD) and 0.59% (VSS), 125.5 mW
   * - LVS
     - pass
     - 483,202 instances, 64,486 nets and 417 ports compared, no fault

Own checks
----------

The own checks of the same make run, on 31f1efe's final database and the
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four-state reset, floorplan
     - pass (8 chains)
   * - spares
     - pass: 672 spares and 96 ties in 48 groups, 1.18% of the cells and
       1.57% of the cell area; a21oi_2 within 249.2 of 277.6 um
   * - memory pins, read data, clock power, views
     - pass (memory inputs 0.313 ns at worst against 0.5 ns; read data
       slack 2.014 ns or more against 1.5 ns, est.)
   * - margins for a metal-only change
     - FAIL on one data net: detour_net5847 reaches 1.471 ns at
       touchup_detour_2_16468/A against the 1.2 ns transition margin (1.5 ns
       is the sign-off's limit). Setup 0.739 ns against 0.6 ns and hold
       0.094 ns against 0.05 ns pass; the tone counter's path no longer sets
       the setup margin (r36: 0.175 ns)
   * - clock report
     - FAIL on core_clk skew: 0.666 ns at the slow corner against the plan's
       0.3 ns (r36 0.514 ns, r32 0.563 ns); insertion 3.785 ns against 4 ns
       and memory lead 0.273 to 0.682 ns are met; the fast corner passes
       (0.221 ns, 1.308 ns)

Every bad case of the own checks failed as its target expects but
margin-report-touched-bad. It weakens two touched nets and requires every
other line of the margin report to pass, and r40's database fails the
report on detour_net5847 before any fault is injected; the injected faults
were all reported (net3020 at 9.417 ns, net2923 at 2.206 ns and -1.089 ns of
setup, and the missing net). make reset-check-bad passed.

The IHP reference of the same sources meets 75 MHz at slow_1p08V_125C before
layout (+2.580 ns, 34,856 cells), and its sign-off run of lock, function,
logic and goals passed 12 checks. ``make prove`` and ``make prove-bad``
passed.

What is open
------------

- the margin report's data net: detour_net5847 was split by the touch-up in
  both rounds and still reaches 1.471 ns, and the touch-up ended on its
  no-progress rule;
- margin-report-touched-bad, which fails on this database for that net;
- core_clk skew 0.666 ns against the plan's 0.3 ns, the widest since r27;
- the final stage ran twice in one build folder; no run has made this layout
  from an empty build folder at 31f1efe in one pass.

What followed
-------------

The lanes' engine fetch flags still took the asynchronous reset in this RTL.
Their mend, the margin net's cause (diodes left on the driver's side of a
split) and the clock-tree balancing's legalization went into run r42, which
replaced r40 as release 1.3 (runs/r41_r42_fetch_mend_layout.rst).
