Floorplan check on a bad input
==============================

``scripts/check_floorplan.py`` holds the placed DEF and ``flow/config.mk`` to the floorplan and scan targets. It was run once on ``tests/cases/macro_r90.def``, an excerpt of a placed DEF whose u_lb0 stands in R90 and which has no pads, nets or keep-out blockage. The check exited with 1 and named each miss, among them the turned macro.

::

  FAIL: core is square: 948.48 x 1731.24 um
  FAIL: a placement blockage covers the keep-out
  FAIL: u_core.u_front.u_lb0.u_macro in R90
  FAIL: pad of clk at position 9 is placed
  FAIL: chain 0 runs from vid_d[0] to rpt_d[0] (0 flops)
  68 failed

On the placed DEF of the five-lane run the same check passes every item, with a utilization of 53.46% and chains of 2,772, 2,773, 2,772 and 2,772 flops.
