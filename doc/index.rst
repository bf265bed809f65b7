Taconite-FCE
============

.. toctree::
   :maxdepth: 2

   specification
   formats
   interface
   partitions
   top
   order
   lane
   ordering
   model
   verification
   integration
   design_review
