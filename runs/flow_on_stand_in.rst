Flow on a stand-in core
=======================

The floorplan, pad ring, macro placement, power grid, scan and constraint scripts were first run on a stand-in ``grodno_core`` kept under ``build/flow/stub/`` and never committed. It held the nine SRAM wrappers, the real clock, reset, video, host, queue and report units as far as they existed, and stand-ins for the labeler, association and track units. Synthesis gave 38,146 cells, so the flow sized a core of 1,735.20 um, close to the planned 1,740 um.

The run proved that the flow reaches a placed DEF with pads in the committed order, the nine macros in R0 or MX, a keep-out without cells, straps or row cuts, and four scan chains of 909 to 910 flops. It also found three faults that were mended before the real core arrived.

- The scan flops have more pins than the plain flops, so ``swapMaster`` refused them. ``flow/scan_replace.tcl`` now makes each scan flop anew under the old name.
- Bond pads share the ``pad`` pin name with the pad cells, so the search for the scan_en pad found a bond pad. The search now asks for ``sg13g2_IOPadIn``.
- The sign-off command read no Liberty for the pad cells, so every clock stopped at its input pad and 3,518 clock pins had no clock. The configuration's corners now name the pad Liberty as extra libraries.

Rails beside the track-table macros had no via up (PDN-0257) while the halo was a placement blockage. Rows are now cut 20 um from each macro (``flow/tapcell.tcl``), and the warning is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 38,146
   * - Core side
     - 1,735.20 x 1,735.02 um
   * - Utilization at placement (cells with scan flops and macros over the core less the keep-out)
     - 53.44%
   * - Scan chains
     - 909, 910, 909, 909 flops

Not checked: timing of the stand-in, which has no meaning for the real core.
