Pulpit-VLSU
===========

Pulpit-VLSU is the vector load-store unit of one vector core of the
accelerator. It moves up to eight 64-bit elements per cycle between the core's
eight lanes and eight L2 banks, at 1.067 GHz in ASAP7, and is built from a
flat top level with the spine and eight copies of one hardened lane slice.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   clocking
   budgets
   models
   design_review
   signoff
   integration
