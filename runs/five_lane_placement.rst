Placement at five lanes
=======================

The RTL was set to LANES = 5, and the content-driven make redid synthesis and every later stage without being asked. Synthesis gave 70,937 cells, of which 11,089 are registers, against 76,321 at six lanes. The flow sized a core of 2,086.56 um and a die of 2,812.32 um at 51.81% utilization less the keep-out.

The scan_en tree was stitched with no buffer of its own at first, because timing-driven placement had already put inverter chains on the net, up to 25 levels deep. ``flow/scan_stitch.tcl`` now takes every buffer and inverter off scan_en, gives loads that saw it inverted one inverter of their own, and builds the tree again by place. The tree now has 1,651 buffers in four levels with at most eight loads each.

.. list-table::
   :header-rows: 1

   * - Mode (slow corner, 5% OCV, 0.26 ns setup uncertainty, ideal clocks)
     - Worst setup by class
     - Worst hold before repair
   * - func
     - clk registers +0.675 ns, SRAM reads +0.783 ns, rst_n bound +0.290 ns, rpt_launch +1.859 ns, report pins -0.831 ns (+3.370 ns with propagated clocks)
     - -0.548 ns into u_ma0 BIST data
   * - bist
     - as func (the macros' Liberty has no arcs that depend on A_BIST_EN)
     - -0.548 ns
   * - shift (40 ns)
     - registers +18.358 ns, inputs +20.910 ns, outputs +22.737 ns
     - -0.548 ns

The only setup misses are the report pins under ideal clocks. With the clocks propagated through the unbuilt tree, the report outputs have 3.370 ns of setup and 2.337 ns of hold at the receiver. Global routing of the placed design left one gcell edge over its adjusted capacity by one track and none over the real capacity, near the gate lanes at (1,707, 1,997) um.

``signoff run signoff/grodno.toml --early build/flow/placed.def`` gave SIGNOFF PARTIAL with sdc (34 of 34), constrained (26 of 26) and exceptions (3 of 3) passing in all three modes.

::

  PASS  exceptions   3 of 3 items passed, 98 s
  PASS  sdc          34 of 34 items passed, 98 s
  PASS  constrained  26 of 26 items passed, 98 s
  SIGNOFF PARTIAL grodno (not signed off): 4 passed; not applicable: placement

Open: the pad pins of the 16 outputs are over their Liberty limits (3.75 ns slew against 1.2 ns, 10 pF against 2.1 pF) until the configuration lists them as macro pins. Hold into the SRAMs waits for repair after the clock tree. Clock tree, routing, DRC and IR drop were not run.
