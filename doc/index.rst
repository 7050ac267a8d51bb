vpc_slice
=========

vpc_slice is one slice of a four-line G.fast vectoring precoder, built on
sky130hd at 75 MHz with an IHP SG13G2 synthesis as the reference.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
