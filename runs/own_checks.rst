Own checks on the placed design
===============================

The sign-off command leaves some targets of Grodno to the project: a scan shift through every chain, the memory BIST on the netlist, a short four-state run in which no control output is unknown after reset, the power of the three workloads, the share of gated flops, SRAM chip selects in idle cycles, the core utilization with the clock tree figures, and the clock slew limit where an SDC sets one. ``make own_checks`` (checks.mk) runs them one after the other. Each prints one line ``CHECK name: PASS|FAIL figure``, exits non-zero on a miss and keeps a row under its own key (``own_...``) in signoff/pending while it misses.

A routed netlist did not exist yet, so every figure below comes from ``build/flow/placed.def``, with the netlist written from that DEF without pads, fill and decap cells (scripts/def_netlist.tcl). The same targets run on the final layout with ``CHECK_DEF``, ``CHECK_SPEF``, ``CHECK_SOURCE`` and ``CHECK_WORK`` set, as the head of checks.mk shows. The whole run took 4 minutes on at most 3 threads.

How each check works
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Method
   * - scan_shift
     - The chains are traced in the netlist from each vid_d[i] pad through scan inputs and lockup latches to the rpt_d[i] register, and their lengths must equal the stitch's report. A four-state run (test_mode 1, scan_en 1, clk at 25 MHz) shifts 2,973 bits a chain (alternating, walking one, then pseudo-random, different for each chain) and every bit must leave on rpt_d[i] after exactly the chain's length.
   * - bist_netlist
     - A four-state run starts BIST over SPI ten times: once clean, where BIST_RESULT must be 0 and STATUS must show pass, and once with a fault injected into each macro 1 to 9, which must set only that macro's bit.
   * - four_state
     - rst_n is low for 140 ns from time 0 and the run goes on for 2,000 clk cycles with an ID read over SPI. rpt_clk, rpt_valid, spi_miso and irq are sampled on both clk edges and on every change, from the RTL and from the netlist, and none may be X or Z.
   * - power
     - The testbench runs two-state on the netlist (cells from the typical Liberty) and traces the netlist's nets into a SAIF over a window of 300 us (about four sweeps), from 1,500 us after the video starts in the workload run and from 300 us in the partial and idle runs. Each net's activity is given to the pins on it, and report_power reads it at the typical corner. SRAM power is counted from the macros' clock edges in each state of A_MEN, A_WEN and A_REN times the Liberty energy of that state, plus leakage, because the power report assumes those pins independent. Cell power is the report's total less macros and pads.
   * - clock_gating
     - Every flip-flop's clock pin is traced up through buffers and inverters to the first other cell. It counts as gated when that cell is a clock gate. Scan flops count like any other, and nothing is excluded. The 17 lockup latches are latches and are listed apart.
   * - sram_idle_select
     - The workload and idle runs of the testbench on the netlist, with a probe bound to every macro, count the rising clock edges with A_MEN or A_BIST_MEN at 1 in idle cycles while the host registers' memory_pending is 0. Idle cycles are those of the idle run once the video source plays, and those of the workload after the video has ended and every record has arrived, in both cases after 500 cycles with rpt_valid low.
   * - layout_figures
     - Standard cells (fill and decap cells left out) and macros over the core area less the 300 um by 300 um keep-out, against CORE_TARGET_UTILIZATION with the 2.5 points of the floorplan check. A tree counts as built when at least half of the register clock pins hang on a buffer or inverter, and then setup skew and rise insertion delay are reported for each clock at the slow corner. With no tree the check fails.
   * - clock_slew
     - Reads set_max_transition -clock_path from the mode SDCs and the files that they source. Where one is set, the slew at every pin of the clock network (from each clock source through pads, buffers, inverters, gates and muxes to the clock pins) is read at the slow, typical and fast corners in each mode. Pad pins are passed through but not measured, because the board load on the port sets their slew.

Results on the placed design
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
     - Input
   * - scan_shift
     - chains of 2,772, 2,773, 2,772 and 2,772 flops, every bit out after exactly that many cycles, 0 of 2,973 bits wrong on each
     - stitch report's lengths
     - PASS
     - placed netlist
   * - bist_netlist
     - clean run passes on all nine macros, 9 of 9 injected faults seen on their own macro only
     - all
     - PASS
     - placed netlist
   * - four_state
     - no unknown sample in 4,472 of each control output, on the RTL and on the netlist, ID read 0x4752_4F31
     - none
     - PASS
     - RTL and placed netlist
   * - power, idle
     - idle cells 2.591 mW against 7.673 mW at full load, 33.8% (estimate)
     - 15%
     - FAIL
     - placed netlist, estimated wires
   * - power, partial
     - partial cells and SRAMs 4.745 mW against 10.665 mW, 44.5% (estimate)
     - 40%
     - FAIL
     - placed netlist, estimated wires
   * - clock_gating
     - 11,028 of 11,089 flops behind a clock gate, 99.45%
     - 92%
     - PASS
     - placed netlist
   * - sram_idle_select
     - 0 selects in 79,992 idle cycles of the idle run and in 5,960 of the workload
     - 0
     - PASS
     - placed netlist
   * - layout_figures
     - utilization 53.46% (cells 1,332,327 um2, macros 946,859 um2, core 4,353,733 um2 less 90,000 um2), no tree yet
     - 52% +-2.5, a tree
     - FAIL
     - placed DEF
   * - clock_slew
     - N/A: no SDC sets set_max_transition -clock_path, which is not a pass of a limit
     - none set
     - N/A
     - constraints/\*.sdc

The power figures are estimates: the wires are estimated from placement, there is no clock tree yet, and SRAM power rests on the macros' typical Liberty and on their behavioural model's pins. The power report saw 99.2% of the pins annotated. At full load the cells take 7.673 mW (2.055 mW of it the ideal clock network), the SRAMs 2.993 mW by access counts (3.201 mW by the power report) and the pads 2.435 mW. The idle cells take 2.591 mW, of which 1.499 mW is the clock network, which the idle run keeps toggling at every clock gate's clock pin. The SRAMs still take 0.346 mW in idle, because A_REN stays high while A_MEN is low and the macro's Liberty gives such a clock edge 0.31 to 0.35 pJ.

The same targets were also run on ``build/flow/final/grodno.def`` as it stood at 01:16, from a layout run in progress and not a final netlist, only to exercise the branches that need a tree. The netlist checks passed as on the placed design. Power gave idle 47.5% and partial 53.7% (cells 9.664 mW at full load with 6.062 mW of clock network, estimated wires). Utilization read 55.50%, and the skew and insertion delay at the slow corner were clk 1.405 ns and 2.094 to 3.108 ns, rpt_launch 0.317 ns and 7.163 to 8.087 ns, spi_sclk 1.081 ns and 2.524 to 2.957 ns, and vid_clk 1.081 ns and 2.530 to 2.984 ns. None of these stands for the final design.

Each check failing on a bad input
---------------------------------

Each check was run once on an input made to fail, with its rows written to a scratch pending file. tests/own_check_faults.py makes the broken netlists from the placed one.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan_shift
     - SCE of ``u_core.u_moment_acc.p2_range[0]`` tied low
     - FAIL: chain 1 never shows the pattern, 2,973 of 2,973 bits wrong, chains 0, 2 and 3 clean
   * - bist_netlist
     - bit 0 of u_mt's read data replaced by a constant 0
     - FAIL: the clean run gives BIST_RESULT 0x004 (macro 3), and each injected run shows macro 3 beside its own
   * - four_state
     - rpt_valid's pad input left undriven
     - FAIL: rpt_valid unknown in 4,472 of 4,472 netlist samples, RTL clean
   * - power
     - none needed, the placed design's own activity misses both limits
     - FAIL (above)
   * - clock_gating
     - limit raised to 99.9% by option
     - FAIL: 99.45% of 11,089 flops
   * - sram_idle_select
     - u_mt's A_MEN driven from spi_sclk
     - FAIL: 3,429 selects in 79,992 idle cycles of the idle run, and the workload run fails its own checks
   * - layout_figures
     - none needed, the placed design has no tree
     - FAIL (above)
   * - clock_slew
     - a copy of func.sdc with ``set_max_transition 0.5 -clock_path [all_clocks]``
     - FAIL: 11,271 of 11,447 clock pins over 0.5 ns at the slow corner, worst 21.357 ns on an ideal gated net

::

  CHECK scan_shift: FAIL chain 0 2772/2772 flops 0 errors; chain 1 2773/None flops 2973 errors; chain 2 2772/2772 flops 0 errors; chain 3 2772/2772 flops 0 errors (placed netlist with one scan flop's SCE tied low, 2973 bits a chain at 25 MHz)
  CHECK bist_netlist: FAIL clean run FAILED (00000004), 1 of 9 injected faults seen on their own macro only (placed netlist with u_mt read bit 0 stuck at 0)
  CHECK four_state: FAIL RTL: none of 4472 samples unknown, ID 47524f31; netlist: rpt_valid 4472 of 4472 samples unknown, ID 47524f31 (placed netlist with rpt_valid's pad input cut, rst_n low 140 ns then 2,000 cycles)
  CHECK clock_gating: FAIL 99.45% of 11089 flops behind a clock gate (limit 99.9%, placed netlist, limit raised to 99.9% by option)
  CHECK sram_idle_select: FAIL 3429 selects in 79992 idle cycles of the idle run; workload run did not pass (exit 1, 0 selects counted before its end, see build/checks/bad/sram_idle_select/workload.log) (placed netlist with u_mt A_MEN driven from spi_sclk, no host read pending)
  CHECK clock_slew: FAIL func_slew.sdc slow: 11271 of 11447 clock pins over 0.500 ns, worst 21.357 ns at u_core.u_labeler.files.current_absorbed\[255\]$_DFFE_PP0P_/CLK; ...

The power check now also splits each workload's power by clock-network level and holds each window to the workload that the specification defines (Power by clock-network level). Its classification was run once on a copy of the final netlist of the RTL freeze, edited with sed so that the tree inverter ``clkbuf_leaf_0__000457_`` (``sg13g2_inv_8``, below a register-group gate) became a ``sg13g2_nor2_1``, with its rows written to a scratch pending file. It failed before any simulation:

::

  CHECK power: FAIL did not run: clock net clknet_leaf_0__000457_ is driven by clkbuf_leaf_0__000457_ (sg13g2_nor2_1), which is no pad, buffer, inverter, mux, clock gate or register

Limits of these checks
----------------------

- The scan shift, BIST and four-state runs use the kit's cell models without timing, so they show connectivity and function, not shift or BIST timing. The four-state run judges only the four control outputs, and rpt_d only for information.
- The power and SRAM runs are two-state, with cells built from the typical Liberty and clock gates from sim/clock_gate_cells.v. Glitches are not counted. The SAIF starts at the window, and the time before it is taken off each net's low time, so the static probability of a net that was high before the window is slightly off. Pins on bus connections (the macros' address and data pins) and the pad pins get no activity. The SRAM energy counts only the A_CLK edge of each state, not address and data toggles.
- Idle cycles in the workload are only those after the last record. The memory_pending net is found by its RTL name in the netlist, so a build that renames it stops the probe from compiling, and power and sram_idle_select then fail as not run.
- The tree test (half of the register clock pins behind a buffer) is a rule of thumb. Skew and insertion delay have no limit of their own, so layout_figures passes on a tree with figures and the utilization in its band.
- clock_slew was run only with its deliberate limit, on the func SDC, with estimated wires. No SDC of the project sets a clock-path limit, so it has checked no real limit yet.
