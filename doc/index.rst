Kumquat-DFC
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   physical_flow
   release_notes
