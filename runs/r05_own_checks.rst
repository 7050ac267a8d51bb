Own checks: reset X, scan shift and floorplan targets
=====================================================

These are the project's own short scripts, each run on the design of run r02
(RTL of commit e323d4f) and each seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input that made it fail
   * - scripts/reset_x.sh (Icarus, four-state, RTL)
     - every control output 0 or 1 after 16 fab_clk cycles of reset
     - `RESET_X_ARGS=+skip_reset`: 5 control outputs unknown
   * - scripts/scan_shift.sh (Verilator, netlist of 3_4_detailed.odb)
     - chains 0 to 6 of 560 or 561 flops, chain 7 of 281, a pattern through each
     - scan_in[3] cut from its first flop: "SCAN_SHIFT FAIL: 1 chains broken"
   * - scripts/check_floorplan.tcl (make check-floorplan)
     - utilization 44.97% at floorplan, 3:2 die, macro rows and orientation,
       halos and channel blockages, lane columns and per-lane registers, pin
       sides, chains, routing layers: all ok
     - make check-floorplan-bad: a macro turned R180, a pin moved, a chain cut,
       4 failures found

The first four-state run found ahb_hreadyout and ahb_hresp unknown after reset
when ahb_hready was tied to ahb_hreadyout: the AHB slave's record flop for an
address phase taken during reset loads only while ahb_hready is 1, and the
slave holds ahb_hreadyout low in reset. The specification now requires the bus
to drive ahb_hready high while fab_rst_n is low, as an AHB-Lite interconnect
does, and the check models that bus. On a bus that does not, the flop keeps
its power-up value and can give one ERROR response without a transfer; this
stays a listed weakness.

The first scan shift runs failed on every chain because the bench's search
loop declared its match flag with an initializer, which runs only once in a
static block. After that fix the chains matched the stitching report exactly.
The netlist simulations ran in Verilator, because a zero-delay netlist of the
kit's UDP flops can race in Icarus.
