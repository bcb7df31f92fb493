Yapok-MSCG
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   release_1_0
   design_review
