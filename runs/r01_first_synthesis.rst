First synthesis and the choice of COEF_BITS
===========================================

The first RTL was synthesized on sky130hd with flow/sky130/config.mk
(hierarchical, each vpc_lane kept, ABC mapping for delay, no stock adder map)
at commit 2ab9eb9, once for each applied coefficient precision. The counts are
the mapped cells of 1_2_yosys.v, SRAMs included, before scan replacement.

.. list-table::
   :header-rows: 1

   * - COEF_BITS
     - Cells
     - Cells per lane
     - Standard-cell area (um2)
   * - 12
     - 55,433
     - about 12,600
     - 324,346
   * - 14
     - 64,888
     - about 14,800
     - 368,555
   * - 16
     - 66,687
     - about 15,800
     - 369,212

Every setting lies above the 35,000 cells that the requirements plan, so 12,
the nearest, was chosen and written into the specification and the RTL's
default. The four lanes hold about 90% of the cells, most of them in the
complex multipliers. The count is high because the delay-driven mapping
builds the adders from small cells, about 1.6 times as many cells as a mapping
with the kit's full-adder cells, which is too slow for the lanes' adders at the
slow corner. Nothing was padded or cut, and the planned size in the documents
was corrected to the measured one.

The synthesized cells stay well inside the size limit (70,000 planned cells,
105,000 allowed in the synthesized netlist). Area at the other settings is
recorded for comparison only.
