Power by clock-network level
============================

The power check of the project's own checks splits the power of each workload by level of the clock network. The figures below come from the final layout of the RTL freeze, built from commit 0b834fe (RTL 7862030) for the second whole sign-off run, before any branch gate was added. The check ran as ``make check_power`` with ``CHECK_DEF`` and ``CHECK_SPEF`` set to that layout's final DEF and typical extraction, ``CHECK_SOURCE="final netlist"`` and a work folder of its own, on at most 3 threads. It took about 5 minutes. The activity is that of the testbench on the netlist, two-state and without cell delays, over the same 300 us windows as before. Every figure is at the typical corner and is an estimate, and the SRAM figures rest on the macros' typical-only Liberty.

Levels
------

Every clock pin of a register, clock gate and SRAM is traced up through buffers, inverters, delay cells, muxes and clock gates to an input pad. A mux is followed through the input that its select gives when test_mode and scan_en hold the values of the func constraints. A register on the way (the falling-edge divider ``u_core.u_report_tx.rpt_launch``) is passed through to its own clock. The trace stops with a failure at any other driver, at a mux whose select is not held, at a clock gate below a register-group gate, at a branch gate below any clock gate, and at a cell named as a trunk cell or a branch gate that the trace does not place there. Instances of the layout that the netlist leaves out must be pad ring cells or cells without outputs (fill), or the check fails too.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
   * - root and trunk
     - clock buffers, inverters, delay cells and muxes with no clock gate above them: ``clock_root``, ``clock_trunk_*`` and ``clock_sram_*``, the tree and balance cells between the trunk taps and the gates, and the ungated trees of vid_clk and spi_sclk
   * - branch gates
     - the gates ``u_core.u_*_branch_gate.u_cell`` and the clock cells whose nearest gate above is one of them
   * - register-group trees
     - every other clock gate, and the clock cells whose nearest gate or divider above is one of them
   * - leaf registers
     - flip-flops and latches
   * - logic
     - every other standard cell, with tie, hold, fill and antenna cells
   * - SRAMs
     - the nine macros, by their clock edges in each state of A_MEN, A_WEN and A_REN times the Liberty energy, plus leakage
   * - pads
     - the pad ring

A cell's figure is the power report's per-instance power, so the switching power of a net is counted at the cell that drives it. The levels add up to the report's total, and their standard cells to the cell power of the idle ratio, within 0.1%, or the check fails.

Workloads in the windows
------------------------

The check reads the windows' video lines from the bench's vid_clk period and the window start, and holds them against the case files. Live tracks at the end of each round are the NEW reports less the DELETE reports up to that round, which gives the 240 tracks of meta.hex at the end of the case.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window
     - What it holds
   * - full load
     - 1,510 to 1,810 us, video lines 43,245 to 51,895
     - sweeps of 2,048 cells, 2,065 lines (71.6 us) apart, and rounds 19 to 24 with 64 plots, 32 conflicts and 256 live tracks each. 703 records were received by the window's end, which is the reference's count before round 24.
   * - partial load
     - 310 to 610 us, video lines 8,634 to 17,269
     - sweeps of 512 cells, 2,065 lines apart as at full load, and rounds 3 to 7 with 16 plots each
   * - idle
     - 310 to 610 us, video lines 8,641 to 17,282
     - none of the 20,000 video words valid, vid_valid and vid_sweep low through the window while vid_clk made 17,283 edges, no record and no SRAM select. SPI made 1,344 spi_sclk edges in 14.5 frames (29 spi_cs_n edges), 96 a 48-bit register read.

Results
-------

Power in mW on the final layout of the RTL freeze. Sub-rows give each clock's share of a clock level, with the trunk cells apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Full load
     - Partial
     - Idle
     - Idle / full
   * - root and trunk
     - 949
     - 3.690
     - 3.691
     - 3.679
     - 99.7%
   * - of which trunk cells
     - 84
     - 0.981
     - 0.981
     - 0.981
     - 100.0%
   * - of which clk, below the trunk
     - 627
     - 2.535
     - 2.535
     - 2.535
     - 100.0%
   * - of which vid_clk
     - 143
     - 0.149
     - 0.149
     - 0.149
     - 99.9%
   * - of which spi_sclk
     - 95
     - 0.025
     - 0.026
     - 0.014
     - 56.2%
   * - branch gates
     - absent
     - absent
     - absent
     - absent
     -
   * - register-group trees
     - 2,425
     - 1.784
     - 0.618
     - 0.253
     - 14.2%
   * - leaf registers
     - 11,106
     - 2.816
     - 0.852
     - 0.246
     - 8.7%
   * - logic
     - 69,947
     - 0.775
     - 0.178
     - 0.023
     - 3.0%
   * - SRAMs (access counts)
     - 9
     - 2.666
     - 0.674
     - 0.002
     - 0.1%
   * - pads
     - 59
     - 1.956
     - 0.851
     - 0.021
     - 1.1%
   * - total
     - 84,495
     - 13.686
     - 6.864
     - 4.225
     - 30.9%

The ratios are unchanged: idle cells 4.201 of 9.065 mW (46.3%, limit 15%) and partial-load cells and SRAMs 6.013 of 11.731 mW (51.3%, limit 40%), so the check still fails.

::

  POWER level (mW)                       cells  full load    partial       idle  partial/full  idle/full
  POWER root and trunk                     949      3.690      3.691      3.679        100.0%      99.7%
  POWER branch gates                    absent     absent     absent     absent
  POWER register-group trees              2425      1.784      0.618      0.253         34.6%      14.2%
  CHECK power: FAIL idle 46.3% (limit 15%), partial 51.3% (limit 40%); full load 9.07 mW cells and 2.67 mW SRAMs (final netlist, extracted SPEF, typical corner, estimate)

The root and trunk dominate idle. They take 3.679 of the 4.201 mW of idle cell power (87.6%) and run the same in every workload. The clk part of that level, 3.516 mW, is 38.8% of full-load cell power by itself. Grouped by the flow's instance names, from the same instance lists but outside the check, it splits as follows:

.. list-table::
   :header-rows: 1

   * - Cells of the clk root and trunk
     - Count
     - Power, every workload
   * - balance cells in front of the gates (``clock_balance_*``)
     - 587
     - 1.847 mW
   * - trunk cells (``clock_root``, ``clock_trunk_*``, ``clock_sram_*``)
     - 84
     - 0.981 mW
   * - tree buffers between the trunk taps and the gates
     - 38
     - 0.681 mW
   * - divider mux and one copied inverter
     - 2
     - 0.007 mW

The balance step puts its delay cells in front of each gate's clock pin, where no gate stops them. Below the gates the trees fall to 0.004 mW in idle, and the 153 register-group gates themselves take 0.247 mW, because their clock pins keep toggling. The trunk cells alone are 10.8% of full-load cell power in every workload.

A copy of the netlist with the tree buffer ``clkbuf_leaf_2_clock_trunk_net_4_5`` replaced by a clock gate named ``u_core.u_report_branch_gate.u_cell`` was classified without a power run (the copy has no layout). The gate and the 21 clock cells between it and the register-group gates below it went to the branch level, and nothing else moved. With the same gate under another name the classification failed on ``clock gate u_core.u_track_mgr.u_visit_gate.u_cell sits below register-group gate u_core.u_report_tx.u_extra_gate.u_cell, which is not a branch gate``. The layout with real branch gates has not been run.

Not covered
-----------

- Glitch power, since the activity comes from a two-state run without cell delays.
- The SRAM figures count only the A_CLK edge of each state (access counts against the typical Liberty), and the macros' power report figure (0.213 mW at full load) is not used.
- The windows are mapped to video lines from the vid_clk period and the window start, which is exact to about one line. Round boundaries are those of the case's rounds.hex, and the association of a round can still be running at the window's edges.
- The idle frames are judged by their length and count. Their command bytes are not decoded.
