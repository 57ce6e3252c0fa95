Redwing-NUFFT
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   design_review
   integration
   release
