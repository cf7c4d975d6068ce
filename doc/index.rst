Quartzsite-TPF
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   microarchitecture
   design_review
   release_notes
