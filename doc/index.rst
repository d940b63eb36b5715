Dezful-TXE
==========

Dezful-TXE is the mixture-of-experts token exchange engine that serves four ports of a scale-up accelerator switch. It assigns receive slots and sequence numbers to decode-phase dispatch messages, releases each slot's flag once its data has been written, and combines the returned expert outputs in FP32. It is built in ASAP7 at 1.125 GHz as a top level with four hardened port partitions and 18 SRAM macros.

.. toctree::
   :maxdepth: 2
   :caption: Design

   spec
   interface
   partition
   floorplan
   constraints
   design_review

.. toctree::
   :maxdepth: 2
   :caption: Units

   units/dispatch
   units/combine
   units/top

.. toctree::
   :maxdepth: 2
   :caption: Verification and integration

   verification
   protocol_models
   signoff_scripts
   integration
