Testbench, coverage and mutants on the RTL
==========================================

`signoff run signoff/vpc_slice.toml --only lock,design,bench,goals,coverage,mutants`
on the RTL of commit 4cd23fa:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 145 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_latency_max_cycles=10 bench_latency_min_cycles=10 bench_tone_cycles=3 latency_spread_cycles=0

The first runs failed every test on a wait state that the bench did not expect.
The specification had been changed to give writes to CTRL, TONE_COUNT,
COEF_ADDR and COEF_CMD one wait state, because their response depends on
ahb_hwdata, which arrives 11 ns into the 20 ns fabric cycle. The bench was
brought to that rule, and then to four faults of its own (cfg_pending tracking,
a Verilator push into an array of queues, commands written during a core reset,
and err beats in flight at a fabric reset, which may be dropped).

Six mutants survive, within the bars (26 of 30 and 14 of 20 are needed):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - vpc_reset_sync, port reset stuck at 1 in test mode
     - no run drives test_mode to 1
   * - vpc_update, forward_enable stuck at 0
     - symbols then read the old words from memory, which the visibility rule allows
   * - vpc_update, op_read never reset
     - no run resets the core during an indirect read and then issues another command
   * - vpc_cdc, core_running stuck at 1
     - not analysed yet
   * - vpc_sync stage 1 never reset (configuration request)
     - not analysed yet
   * - vpc_update, zero_enable stuck at 0
     - no run sends precoded symbols while a clear sweep runs

Each survivor is open until a test catches it. The IHP configuration passes
the same bench (15 of 15) on its RTL.
