Kunming-MCU
===========

Kunming-MCU is a radiation-tolerant controller with three RV32E cores that run
independently, as a lockstep pair beside a third core, or triple-voted, built in IHP
SG13G2 for 120 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   pad_list
   bus_plan
   handoff
   release_notes
   models
   testbench
   design_review
