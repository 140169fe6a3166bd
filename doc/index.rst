.. ---------------------------------------------------------------------
.. index.rst : contents of the Sittellon-NB documents
.. ---------------------------------------------------------------------

============
Sittellon-NB
============

Sittellon-NB is a command-queued NAND bridge chip in IHP SG13G2. Its
documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   reference_model
   protocol_model
   constraints
   floorplan
   backend
   verification
   scan_test
   integration
   design_review
   release_notes
