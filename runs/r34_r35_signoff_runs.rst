Runs r34 and r35: release 1.3 from an empty build folder, and make signoff in lanes
=================================================================================

Run r34 is ``make signoff`` from an empty build folder in a clean clone of
commit 1076bed, the candidate for release 1.3. Run r35 is ``make signoff``
with scripts/signoff.sh in lanes: a clean clone of commit 4a83c55 with the
script that commit df5d05f then committed, in a build folder that held a copy of run r33's build/flow without
its ECO stage, so that only the ECO and what follows the layout ran; it
tried the new order of the steps after the layout. Both ran on one 15-core
machine of the `chip` image, side by side from 02:00, with r35 at nice 10.

Run r34
-------

r34 started at 22:43. The revision's sources, the platform, the revision's
sky130 synthesis and the IHP lane passed beside the layout:

.. code-block:: text

   22:44:32 ihp_timing            IHP TIMING PASS, core_clk +2.903 ns at slow_1p08V_125C
   22:45:43 signoff_ihp           SIGNOFF PARTIAL vpc_slice_ihp: 12 passed (synth_cells=34996)
   22:49:03 signoff_ihp_early     4 passed
   22:49:28 ihp_eco1_timing       IHP TIMING PASS, core_clk +2.903 ns at slow_1p08V_125C
   22:50:44 signoff_ihp_eco1      SIGNOFF PARTIAL vpc_slice_ihp_eco1: 12 passed (synth_cells=35405)
   22:54:21 signoff_ihp_eco1_early 4 passed

The layout repeated run r32's: the databases of detailed placement
(3_4_detailed.odb) and the clock tree (4_1_cts.odb) are r32's byte for byte
(MD5), all 29 logs in build/flow/base/logs equal r32's once lines with run
times are left out and the clone's path is made equal, and the ECO stage's
log, with its four rounds (963, 107, 7 and 0 cells; setup
+0.643, +0.697, +0.816 ns and hold +0.129, +0.149, +0.150 ns on each round's
extraction), is r32's line for line apart from run times.

.. list-table::
   :header-rows: 1

   * - Stage
     - r32 (release 1.2)
     - r34
   * - start to detailed route
     - 1 h 5 min
     - 1 h 8 min
   * - ECO
     - 1 h 52 min
     - 2 h 51 min
   * - finish
     - 20 min
     - 43 min
   * - touch-up, fill and GDS
     - 29 min
     - 46 min

The same stages ran longer than r32's. The ECO's second round (01:30 to
02:03), when nothing else ran on the machine, took 1.2 to 1.4 times as long
in each detailed routing pass, with the same number of violations; its
first round ran beside trial syntheses of up to three threads (the IHP cell
count trial), and r35's load from 02:00 slowed the rest further. The layout ended at 04:12, 5 h 29 min after the start: the final
database (final.odb), DEF and netlist have r32's MD5 sums, and the GDS
differs from r32's in 2,496 bytes, every one of them inside the date
fields of its library and structure header records (BGNLIB, BGNSTR), as a
record-by-record comparison of the two files showed. Release 1.2's sign-off
started at 04:12 and the run was stopped at 04:13, so that the session's
work could land within its time; no sign-off and no own check ran on r34's
layout.

Run r35
-------

r35 ran the lanes of scripts/signoff.sh (df5d05f) from 02:00, on a
layout current by its content keys, beside r34. The ECO (make eco1-layout)
was built again from the base's final database.

.. code-block:: text

   02:00:21 layout                 nothing to be done
   02:01:21 signoff_sky130         killed by the kernel's out-of-memory handler at 02:38
   02:01:21 eco1_layout            PASS (16 min)
   02:17:44 eco1_connections_bad   PASS
   02:18:54 signoff_eco1 --record  SIGNOFF PASS vpc_slice_eco1, 30 passed (03:40); runs/signoff.csv unchanged
   02:18:54 signoff_eco1 --release killed by the kernel's out-of-memory handler at 02:57, after its grid check
   02:26:09 prove                  FAIL: the cover of cdc_cfg_req reached its time-out (TIMEOUT, rc=8)
   02:40:14 prove_bad              PASS
   02:38:24 clock_report           FAIL on core_clk skew 0.563 ns against 0.3 ns, as in r32
   eco1_clock_report               FAIL on core_clk skew, as on the base
   03:44:00 eco1_lef               PASS: the revision's LEF equals release 1.2's
   base and revision checks        every other step PASS (scan shift, reset, floorplan, spares, macro pins,
                                   clock power, read data, margins, views and every bad case; the revision's
                                   scan shift, reset, spares, connections, li1, macro pins, margins and views)

Three sign-offs at once, beside r34's layout, brought the machine to a load
of 41 and its memory to its end: the kernel stopped release 1.2's sign-off
(a Python process of 7.3 GB) after its timing, power and routing checks had
passed, and its DRC was left running without a parent until it was ended by
hand. r35's processes were then given a higher out-of-memory score than
r34's, and at 02:57 the kernel stopped the revision's release run (8.1 GB)
in place of r34's layout. The revision's recording run passed with the
figures of r33, so make eco1-layout rebuilt the same ECO. Under that load a
cover of the proofs reached its time-out. The checks that read the
sign-off's extraction used the parasitics that it had written before it
stopped. The script that make signoff now runs therefore differs from r35's
in two ways:

- revision 0x02's release run follows its recording run, so that no more
  than two sign-offs run at once (release 1.2's beside the revision's);
- the proofs run first in the IHP lane, while the layout is in synthesis.

That script has not run end to end: the next make signoff from an empty
build folder is its first run.

Timing of make signoff
----------------------

On the machine of r32 (layout 3 h 46 min), r33's steps after the layout
took 1 h 29 min in series with the ECO's release run done by hand. With the
lanes, the longest chain after the layout is the ECO (10 min on that
machine), the revision's recording run and its release run (about 35 min
each), with everything else beside them, so about 1 h 20 min: about 5 h 10
min in all. On r34's machine the layout alone took 5 h 29 min, so one make
signoff from an empty build folder does not fit in six hours there.

Not run or open
---------------

- Release 1.3's make signoff from an empty build folder has not finished:
  r34 was stopped at 04:13, a minute into release 1.2's sign-off, so that the session's work could land within its time.
- r35's release 1.2 sign-off was stopped by the kernel, and its proofs and
  its revision runs were judged under a load of 20 to 41; the order that
  make signoff now runs has not run end to end.
