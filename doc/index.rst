Alness-SIB
==========

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   integration
   verification
   model_check
   design_review
