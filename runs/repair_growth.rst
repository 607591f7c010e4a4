Repair buffer growth
====================

The final layout of the third whole run grows from 52.13% at the floorplan to 54.58%, and 1.62 points of that are repair buffers (9,131 cells, the layout figures check). This record traces where they come from and tries the one change that the logs point to. It was not taken into the flow.

Where the buffers come from
---------------------------

Read from the stage logs and databases of the clean build of commit d99f28f at 10 threads (the third whole run's layout). Cells named ``rebuffer*`` were counted in each stage's database.

- The floorplan's setup repair, timed with wire-load models, buffers the pipeline reset net (about 11,000 reset pins) with 2,703 buffers. Global placement removes every buffer first (3,678).
- Timing-driven global placement runs repair_design at about 30% and 18% overflow and keeps the result: +78,108 um2 (+6.31% of the cell area) and +497 um2, 9,762 buffers in the placed database.
- repair_design after placement then finds only 17 slew and 2 fanout violations (764 buffers).
- Repair after the clock tree removes 2,288 buffers, inserts 1,876 and resizes 5,260 cells; setup goes from -0.767 ns to +0.916 ns with the layout's constraints. 10,138 ``rebuffer`` cells reach the final database.

Trial: placement's repair not kept
----------------------------------

The buffers that placement keeps are sized on an unfinished placement, so the trial left them virtual (``GPL_KEEP_OVERFLOW = 0``, ``-keep_resize_below_overflow 0``) and let the later repairs buffer on the finished placement. It ran from the same floorplan database to global routing at 4 threads, in a scratch copy of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kept (d99f28f, 10 threads)
     - Not kept (trial, 4 threads)
   * - Area added by placement's repair
     - +78,605 um2 (+6.35%)
     - 0
   * - repair_design after placement
     - 17 slew, 2 fanout violations; 764 buffers
     - 1,830 slew, 1,455 fanout, 415 capacitance violations; 9,266 buffers in 3,811 nets
   * - ``rebuffer`` cells after the clock tree's repair
     - 10,138
     - 3,746
   * - Setup before and after the clock tree's repair
     - -0.767 ns, +0.916 ns
     - +0.320 ns, +0.844 ns
   * - Hold buffers, clock tree and global route
     - 875 and 259
     - 894 and 181
   * - Standard cells at global route (core cells, count and area)
     - 83,522, 1,367,279 um2
     - 83,178, 1,361,217 um2
   * - Global route: total congestion, worst horizontal and vertical
     - 57; 3 and 4
     - 241; 2 and 5
   * - Wire length at global route
     - 6,437,260 um
     - 6,559,480 um

Without placement's buffers, the next repair inserted almost as many for the library's limits, which the high-fanout nets break first (the Liberty's default fanout of 8 binds on reset, enable and select nets). The trial saved 344 cells and 6,062 um2, 0.14 points of the core less the keep-out, for four times the congestion figure and 1.9% more wire, and it started the clock tree's repair with less setup in hand afterwards. The buffers therefore serve the slew, capacitance and fanout limits rather than paths that met anyway, and the flow keeps placement's repair.

Not done
--------

The trial stopped at global routing: no detailed routing, extraction or sign-off run was made on it. The two runs differ in thread count as well as the setting. A netlist change that would cut the fanout itself (fewer reset pins, a reset tree planned in the RTL) was not tried, since the RTL is frozen and no failing report asks for it.
