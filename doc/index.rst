Unakite-LSC
===========

Unakite-LSC is the adaptive double-device-correction lockstep controller of one DDR5 channel, in ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   protocol_models
   release
