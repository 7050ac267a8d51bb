Trunk with a routable ECO
=========================

Run r26 brings back the core_clk trunk of runs r20 to r22 (pin buffer, four
band buffers that drive the clock gates of their quarter, eight register
taps and the south stem) and changes what the ECO has to do on the routed
design. Runs r23 to r25 were stopped at the tree or global-route stage once a
fault in their placement had been read, and the ECO changes were judged first
on run r21's design in a build folder of its own (the test below).

Status counters
---------------

Run r19's worst setup path (+0.045 ns) ran from sym_out_ready through the
egress tone counter. ``cnt_tones <= cnt_tones + 32'(transfer)`` made the
port's handshake the carry-in of a 32-bit adder, so the east port's budget
covered the whole carry chain (6.5 ns from the input buffer to the flop).
cnt_tones, cnt_updates and cnt_drops now count by one under their event as
the register's enable. This is an RTL change after the freeze (commit
1efa3a7). Equivalence of the old and new vpc_egress and vpc_update was
proved with Yosys (equiv_make, equiv_simple, equiv_induct, every cell
matched); a version counting by two fails that proof. The locked bench, its
coverage (503 of 503 lines, 203 of 203 branches) and the mutant check pass
on both kits through the sign-off command, with the same 52 mutants drawn and
the same survivors as before, and ``make prove`` passes 10 of 10.

Why the ECO of run r21 could not route
--------------------------------------

The first ECO round of r21 added or resized 447 cells and routed 901 nets
again. Of those cells, 409 were memory pin buffers, six buffered three
detoured nets, and the rest were repairs and hold buffers. Its detailed
routing started incrementally (2,475 violations after the first pass,
against 0 before the ECO) and stopped in the second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cdc/tone_counter\[10\]$_DFF_PN0_/RESET_B does not have access point

Nothing had changed at that flop. No cell within 10 um of it moved or was
added, its reset net (net1614, 57 pins, driven by a buf_16) was not among the
rerouted nets, and pin_access run on the databases before and after the
round gives RESET_B three preferred access points in both. The stop came
while the router was ripping up nets around the first pass's violations.

The recovery then routed every net again, because a second detailed_route in
the same session, after a stopped one or after pin_access, does not route
incrementally. The test below showed this directly: with pin_access ahead of
the round's detailed_route in one session, its first pass ended at 46,243
violations (3.2 m of wire routed). r21's reroute ended at 1,024 markers (783
shorts, 153 rechecks, 88 spacing; 542 on met1, 305 on met2, 94 on met3, 82 on
met4), 100 of them on a pin buffer's net and 151 in one 250 x 100 um window
north of the centre channel's mouth (x 1,500 to 1,750 um, y 800 to 900 um).

Changes
-------

* Memory pins are buffered in the global-route stage on global-route
  parasitics, ahead of repair_design, and no longer in the ECO. The spot is
  12 um outside the memory's edge beside the pin. The memories of lanes 0
  and 3 stand flush with the core's west and east edges, where a hard
  blockage fills the strip beside them, so a pin on such a side gets its
  spot at the nearer end of that side. The legalizer had put 29 such buffers
  90 to 230 um away in the test.
* clear_channels leaves pin buffers where they are. A round that finds a pin
  already buffered moves that buffer back when it stands more than 50 um
  from its spot, or makes it a buf_8 when the pin is still slow, and never
  adds a second one. Moved buffers are legalized with the new cells.
* Every ECO round checks pin access of its new and moved cells on the
  legalized placement before routing, in a session of its own, and moves a
  cell with a pin that has no preferred access point by one to four sites.
* clear_channels sends a cell to the channel end nearer the drivers of its
  inputs and the loads of its outputs. Sent to the end nearer its own
  position, a clkbuf_1 delay cell that the legalizer had pushed into the
  channel above the south stem drove its tree buffer over 443 um with a
  1.96 ns edge, and left u_update's request-gate registers 2 ns late (run
  r23, hold -1.334 ns after the tree stage). Counting every pin of its nets
  instead sent the delay cell ahead of the stem's buffer to the band end of
  the centre channel, 447 um from the stem (run r24).
* insert_buffer -location crashed (signal 8 in Opendp::pointOffMacro) in the
  global-route stage until the legalizer had run once in the session. On the
  tree stage's legal placement that run moves no cell.

The test on run r21's design
----------------------------

r21's tree-stage database went through the new global-route stage, detailed
routing (0 violations) and the sign-off's extraction in a build folder of its
own. The first ECO round then added, resized or moved 56 cells and routed 111
nets again, against 447 cells and 901 nets in r21, and its detailed routing
went from 793 violations after the first pass to 0 after the fifth, with no
stop. The test ended there, at the round's extraction, which needs the
project folder that the test's copy of the scripts did not have.

A balancing pass on global-route parasitics was tried in the same test and
is not in the flow. It gave each core_clk branch that was early by more
than 0.08 ns one more cell, chosen by trial among clock buffers and delay
cells. Its target was the latest register (4.606 ns with the SDC's derates,
u_update/replace_data), so its first round put cells ahead of all four band
buffers, and after the incremental global route the next round read 3.442
to 4.522 ns, a wider spread than the 3.835 to 4.606 ns it had started from.

Run r26
-------

Run r26 was ``make signoff`` from an empty build folder in a clean clone of
commit 61bbba2. The ECO stage ran the scripts of commit e09505d, which change
only how the ECO checks pin access (in a session of its own) and which cells
it legalizes; the stage's inputs by the content keys are the same files.

.. code-block:: text

   stage groute: 416 memory pins buffered, 0 pin buffers moved back to their pins, 0 resized
   stage groute: setup wns 0.120 ns tns 0.0 ns, hold wns 0.064 ns
   stage eco 1: setup wns 0.219 ns tns 0.0 ns, hold wns 0.050 ns
   stage eco1: 1 memory pins buffered, 0 pin buffers moved back to their pins, 1 resized
   stage eco1: 98 new or moved cells, 0 of their pins without an access point
   stage eco: round 1, 98 new or resized cells, 197 nets routed again
   stage eco: round 1 left no miss on its extraction

The round's detailed routing went from 2,704 violations after the first pass
(1,316 met1 shorts) through 998, 536 and 216 to 0 after the thirteenth, in
18 minutes, with no DRT-1231 stop. The extraction of the round showed setup
+0.214 ns and hold +0.100 ns in the flow's view and no slew or capacitance
violator, so there was no second round.

The touch-up
------------

The sign-off failed r26's first final database twice, and each time the
touch-up was changed and run again in r26's build folder, which by the
content keys repeats only the touch-up and the GDS.

* The first touch-up (commit e09505d) left u_lane2/u_lms.read_result[21]'s
  net (a flop's Q driving 103 fF with three diodes) at 1.511 ns against
  1.5 ns through its three rounds, because its route stays within 150 um of
  its loads and offers no point for a split. Such a net now gets a buf_8
  beside its driver (commit 7accf4e).
* The sign-off then failed the clock slew at the typical corner: 112
  register clock pins up to 273 ps against 150 ps, behind four clkbuf_8 that
  split the trunk taps' free registers into groups of 21 to 40. The
  touch-up's slow and fast view does not show that corner, so a session of
  its own now reads the typical extraction, and every clock buffer with a
  register pin over 140 ps there becomes a clkbuf_16 (commit f4ee606). That
  left 69 pins at up to 171 ps, because the wire, not the drive, sets those
  edges. Such a buffer now also gets a twin on its input net at the centre
  of the farther half of its registers (commit 439fa8c), which adds no
  level.

.. code-block:: text

   stage touchup: clock driver clock_split_343523 shares its 40 registers with clock_clone_1_5, which takes the farther 20
   stage touchup: round 1, net read_results\[85\] has no point on its route for a split, a buf_8 beside its driver takes its loads
   stage touchup: round 1, 11 new or resized cells, 17 nets routed again
   stage touchup: 0 register clock pins over 140 ps at the typical corner, behind 0 clock buffers

Results
-------

``signoff run signoff/vpc_slice.toml --record`` on the final database gave
SIGNOFF PASS with 29 checks passed, and ``signoff run
signoff/vpc_slice.toml --release`` on it at commit 13ed497 gave SIGNOFF PASS
with 30 checks passed, the record among them. The own checks below ran on the
same database with the sign-off's extraction.

.. code-block:: text

   clock core_clk slow  3991 sinks  latency 3.064 to 3.589 ns, mean 3.312  skew 0.526 ns  insertion 3.589 ns  memories lead 0.082 to 0.555 ns
   clock core_clk fast  3991 sinks  latency 1.088 to 1.284 ns, mean 1.175  skew 0.196 ns  insertion 1.284 ns  memories lead -0.006 to 0.200 ns
   macro_pins: 417 pin buffers, 0 chained, farthest 37.14 um (u_lane0/macro_pin_354155, u_lane0/u_ram_even.u_sram/addr0[4])
   clock_power: estimate at tt_025C_1v80 with OpenSTA's default activity and the typical-only memory view: total 169.170 mW, Clock group 10.659 mW (6.30%)
   read_data: pass, 8 memories at 1.500 ns or more at ss_100C_1v60

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r26
   * - setup WNS, ss (sign-off)
     - +0.045 ns (sym_out_ready to cnt_tones)
     - +0.186 ns (inside lane 3)
   * - hold WNS, ff (sign-off)
     - +0.101 ns
     - +0.056 ns
   * - core_clk skew, slow corner
     - 0.883 ns
     - 0.526 ns
   * - core_clk insertion, slow corner
     - 5.815 ns
     - 3.589 ns
   * - memory lead, slow corner
     - 0.174 to 0.810 ns
     - 0.082 to 0.555 ns
   * - core_clk skew and insertion, fast corner
     - 0.372 and 2.123 ns
     - 0.196 and 1.284 ns
   * - port register skew (sign-off)
     - 0.331 ns
     - 0.258 ns
   * - memory pin buffers, chained, farthest
     - 634, 223, 241.77 um
     - 417, 0, 37.14 um
   * - read-data slack, worst memory (est.)
     - +0.893 ns
     - +2.442 ns
   * - clock network power, default activity (est.)
     - 12.70 of 180.6 mW (7.0%)
     - 10.66 of 169.2 mW (6.3%)
   * - clock power, the sign-off's workload run
     - 9.43 of 126.5 mW
     - 7.69 of 124.4 mW
   * - cell area
     - 465,943 um2
     - 458,049 um2

Open and unchecked
------------------

* The skew target (0.3 ns) is missed by 0.226 ns. The branch means on the
  sign-off's extraction spread from 0.16 ns before the registers' mean (the
  south stem's free registers, 279 of them, and the stem's gates) to 0.26 ns
  after it (an egress tone gate with 11 registers, LMS word gates of lanes 0
  and 1), and the tree below lane 0's pipeline gate alone spreads over
  0.24 ns.
* At the fast corner one memory's clock comes 0.006 ns after the registers'
  mean, outside the plan's lead of 0 to 0.8 ns.
* The pin access check passes a buf_4 fixed inside a memory (``make
  pin-access-bad`` fails), so it sees only a cell's own access points.
* After a DRT-1231 stop the ECO still reroutes every net in the same
  session. No round of r26 stopped.
* The child sessions' error output goes to a file named '&1' in the project
  folder, because Tcl's exec takes 2>&1 as a file name.
* No ``make signoff`` from an empty build folder has run at the release
  commit; r26's touch-up ran three more times in its build folder.
