RFI weight engine slice
=======================

.. toctree::
   :maxdepth: 2

   spec
   interface
   accumulator
   jacobi
   projection
   integration
   design_review
