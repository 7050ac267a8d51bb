Gate-level bench on the synthesized netlists
============================================

`signoff run CONFIG --only lock,design,bench,gatesim,size` ran the eleven bench
runs on each kit's synthesized netlist (RTL of commit e323d4f), from three
random starts and from all ones, with cells from Liberty and no delay.

.. code-block:: text

   vpc_slice_ihp:  PASS bench 15 of 15; gatesim 11 of 12 items passed
                   error final/build: the configuration has no files.odb
                   figures: synth_cells=34205
   vpc_slice:      PASS size 2 of 2; gatesim 11 of 12 items passed
                   error final/build: files.odb: there is no file build/flow/base/final.odb
                   figures: synth_cells=56120

Every run passes on both synthesized netlists. The final-netlist item cannot
run: the IHP reference has no layout by design, and the sky130 block has no
routed database yet. Both items stand in signoff/pending.
