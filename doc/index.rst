Redwing-NUFFT
=============

.. toctree::
   :maxdepth: 2

   specification
   derivative
   interface
   arithmetic
   design_review
   integration
   release
