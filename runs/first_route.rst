First route to GDS
==================

The balanced clock tree of :doc:`clock_trunk` was taken through global and detailed routing, repair on the routed database, fill cells, the final netlist and DEF, and the GDS with seal ring and fill. Each stage is a make target and saves its database, and a change reruns the flow from the stage that it touches.

Global routing uses the tracks of the cell grid (0.48 um in x and 0.42 um in y on Metal1 to Metal5) and reserves 65% of Metal2, 50% of Metal3 and 15% of the layers above for the detailed router. After repair it left 96 gcell edges over that reserved capacity by 110 tracks, all with free real tracks, so no edge is over its real capacity. The tightest gcell is at (1,584, 1,944) um among the gate lanes, at 107% of what detailed routing can fill. Detailed routing ended with no violation in 7 s, and no antenna violation was left after the diodes of global routing.

Extraction of the routed design showed setup 0.4 ns worse than global routing had estimated. The repair stage (``make eco``) repairs the routed database one mode at a time and reroutes what it changes: func, then shift, then func again. The shift session repairs the hold of the tester and scan paths, which the flow's own constraints (func) do not time. With a setup margin of 0.15 ns the router's extraction read +0.193 ns, but sign-off, which extracts the slow corner with 12% more capacitance, read -0.084 ns on ``u_core.u_track_mgr.visit_left[3]`` to ``u_tt0`` A_MEN through a chain of hold cells. The margin is now 0.4 ns, and sign-off then read +0.339 ns.

.. list-table::
   :header-rows: 1

   * - Figure (router's extraction, func unless named)
     - Before repair
     - After func
     - After shift
     - After func again
   * - Setup slack
     - -0.370 ns
     - +0.465 ns
     - +0.193 ns
     - +0.464 ns
   * - Setup TNS
     - -12.06 ns
     - 0
     - 0
     - 0
   * - Hold slack
     - +0.059 ns
     - +0.105 ns
     - +0.105 ns
     - +0.105 ns
   * - Hold slack in shift
     - -1.766 ns
     -
     - +0.105 ns
     -
   * - Setup slack at sign-off (slow corner, tl5)
     -
     -
     -
     - +0.339 ns

Sign-off on this layout (``--only slack,electrical,grid``, tl5) read:

::

  PASS  grid         11 of 11 items passed, 122 s
  PASS  electrical   28 of 28 items passed, 203 s
  FAIL  slack        57 of 63 items passed, 203 s
        fail removal/shift/slow_1p08V_125C: -1.7326 ns (at least 0), rst_n to u_core.u_spi_slave.reg_wdata[16]$_DFFE_PN0P_/RESET_B
  figures: period_ns=8.68 setup_slack_ns=0.33859 hold_slack_ns=-1.7326

Five faults were found and mended on the way.

- The first shift session also repaired the removal checks of rst_n, whose input delay in shift counts against the 2.7 ns of clock insertion. Its delay cells sit on the reset tree that func bounds at 8.68 ns, and func then missed by 8.66 ns (TNS -59,515 ns). The shift session now leaves rst_n out of hold repair, since the tester holds it static. Shift removal from rst_n therefore still misses (see the sign-off record).
- The router's repair of the routed design stopped with an internal error (an index out of bounds among buffer sites) when it repaired slew and capacitance limits. The pad nets are now ``dont_touch`` in the repair, limits are repaired in the first session only, in two rounds at most, and the one slew miss of the core (``_100804_/Y``, 2.626 ns against 2.507 ns) is repaired.
- The pad nets were still ``dont_touch`` when fill cells were placed, and the supply nets are among them, so ``global_connect`` skipped 951,400 fill cell supply pins (the sign-off grid check failed). The repair now clears the flag before it writes the database.
- Each port had two pin shapes on TopMetal2 (the pad's pin and the bond pad), which the router refused (multiple pins on a port) and which broke the rule that no signal stands above TopMetal1. ``flow/pads.tcl`` now gives each port one shape on TopMetal1 over the pad's own pin.
- The clock scripts gave a cell and a net the same name (``clock_sram_*``, ``clock_trunk_*``), which the sign-off netlist reader refused. Nets now end in ``_net``.

The router's extraction counts the pad nets as open, because each pad pin meets its bond pad by overlap without a wire (38 nets), and then keeps no parasitics. The repair and the final report extract in the router's timing mode, where these faults only warn (``tools/README.rst``).

The GDS is the merged stream of the final DEF, with the kit's seal ring at the die edge, the kit's metal fill on Metal1 to TopMetal2, and Activ and GatPoly fill in squares of 5 um and 2.5 um from ``flow/activ_fill.py``. The kit's own Activ and GatPoly fill did not end on this die. Before fill, Activ covered 30.6% and GatPoly 10.6% of the die (read on the first GDS, against 35% and 15% required), and the squares add about 4.9% of each.

Not checked here: the shift-mode removal and hold of rst_n, which the sign-off run reports, and density, DRC and LVS, which only the sign-off run checks.
