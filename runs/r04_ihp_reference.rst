IHP reference synthesis and pre-layout timing
=============================================

The same RTL, with the kit layer in rtl/kit/ihp, was synthesized for
ihp-sg13g2 with flow/ihp/config.mk and timed by scripts/ihp_timing.tcl at
slow_1p08V_125C against 13.333 ns (ideal clocks, no wires, fanout repaired
before timing, since synthesis builds no buffer trees).

.. list-table::
   :header-rows: 1

   * - COEF_BITS
     - Cells
     - Of which synthesis buffers
     - Area (um2)
     - Worst setup slack (ns)
   * - 12 (RTL of e323d4f)
     - 34,205
     - 1,575
     - 491,476
     - +1.422
   * - 14 (RTL of a8b3fdf)
     - 38,413
     - 1,968
     - 538,581
     - +1.422
   * - 16 (RTL of a8b3fdf)
     - 41,218
     - 2,130
     - 571,124
     - +1.422

The worst path is the sym_out_ready input (6.0 ns budget) into the 32-bit tone
counter's increment; the SRAM read to the lane's coefficient register has
+5.51 ns, and the lane's multiplier about +7.3 ns. Fab_clk has +6.77 ns. With
no wire delay in the figures, the margin is what wires may take. The script
was seen to fail at an 11.5 ns period (-0.411 ns), and on a missing netlist,
missing output delays and a missing clock.

Pre-layout hold is not met: -0.74 ns at the SRAMs' write-data inputs, which
need about 1.0 ns of hold. A layout on IHP would need delay buffers there; the
reference is not laid out, so this stays a note. The IHP netlist passes the
bench through `signoff run signoff/vpc_slice_ihp.toml --only lock,design,bench,goals`;
gate-level simulation of the netlist was not run yet.
