Toubkal-DDC
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   pinout
   integration
   handoff
   scheduler
   models
   design_review
   releases
   units/line_receiver
   units/burst_packer
   units/alignment_monitor
   units/reorder_output
   units/spi_registers
   units/mbist
