Timing-driven global placement
==============================

After the first placement missed by 5.135 ns with wires taking half of the worst paths, global placement was made timing driven (``GPL_TIMING_DRIVEN = 1``). The placer then weighted the late nets and sized their drivers, and repair after placement inserted 808 buffers in place of 6,217.

The RTL changed between the two runs (synthesis was redone on new content), so the cell area of this run is 1,311,381 um2 against 1,327,018 um2. The change of timing is far larger than that.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner, ideal clocks)
     - Stock placement
     - Timing driven
   * - WNS
     - -5.135 ns
     - -0.768 ns
   * - TNS
     - -2,681 ns
     - -4.062 ns
   * - Worst clk register path
     - -5.135 ns
     - +0.288 ns
   * - Worst hold (before any hold repair)
     - -0.441 ns
     - -0.480 ns
   * - Utilization at placement
     - 53.88%
     - 53.41%

What still misses is the report outputs under ideal clocks, where the forwarded clock has no latency at its pin. With clocks propagated through the unbuilt tree, the same paths have 2.84 ns of setup and 3.06 ns of hold, so that miss is an artefact of the ideal clocks.

Timing-driven placement puts its own buffers and inverters on scan_en before the chains are stitched. ``flow/scan_stitch.tcl`` now follows the report pads back through inverters as well as buffers, and the next run rebuilds the scan_en tree.
