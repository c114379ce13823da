xgtc_ds
=======

XGS-PON downstream framer and bandwidth-map scheduler for one PON port.

.. toctree::
   :maxdepth: 2

   spec
   interface
   dba
   framer
   clocking
   constraints
   integration
   design_review
