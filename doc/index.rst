..
   ========================================================================
   index.rst
   Documents of the Hibbing-ETR block
   ========================================================================

##################
Hibbing-ETR
##################

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder of the broadcast bridge
chip, one hardened block in IHP SG13G2 at 120 MHz. Its documents are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - Hibbing-ETR Specification
     - function, units, internal interfaces, memories, throughput, clocks,
       resets, test, floorplan, power grid and verification
   * - Hibbing-ETR Interface
     - ports, link protocol, stream format, configuration and status
       packets, registers, ordering and resets as seen at the ports
   * - Hibbing-ETR Integration
     - clocks, resets, scan, pins, layers, power and hand-off views for the
       chip top
   * - Hibbing-ETR Design Review
     - faults found in the plan, their fixes and the tests that cover them
