Branch clock gates
==================

This RTL change after the freeze has its reason in the power report of the final layout of the RTL freeze (typical corner, extracted wires, an estimate). It put idle standard-cell power at 46.3% of full load (4.201 of 9.065 mW, limit 15%) and partial-load power of cells and SRAMs at 51.3% (limit 40%). The clock network took 6.1 of 9.7 mW of cell power at full load. In idle it kept toggling up to the clock pins of all 153 register-group gates, because every one of them hung on the clk tree itself.

Fix
---

A second level of gating now stands above the register-group gates. Each unit group has one branch gate in ``grodno_core``, a ``clock_gate`` named ``u_<group>_branch_gate`` with scan_en as its test enable, and its units take the gated clock on their ``clk`` port. Every unit has a new output ``clock_request``, and the branch enable is the OR of the requests of its units. A request holds the unit's own gate enables, written with the register terms that contain them, so that the cone stays short.

.. list-table::
   :header-rows: 1

   * - Branch gate
     - Units
   * - u_labeler_branch_gate
     - ``video_rx`` read side, ``labeler`` with ``label_state`` and ``merge_file``, ``moment_acc``, u_lb0, u_lb1, u_mt, u_ma0, u_ma1
   * - u_centroid_branch_gate
     - ``centroid``
   * - u_assoc_branch_gate
     - ``assoc`` with its five ``gate_lane`` instances
   * - u_track_branch_gate
     - ``track_filter``, ``track_mgr``, u_tt0, u_tt1
   * - u_queue_branch_gate
     - ``plot_queue``, ``report_queue``, ``report_tx``, u_pf, u_rf
   * - u_host_branch_gate
     - core side of ``spi_slave``, ``host_regs``, ``mbist``

The placement of the rest was decided as follows.

- The video receiver's read side (read pointer and cell output) goes with the labeler, which is its only reader. Its request is the output gate's enable, which already holds the pointer gate's, since a read needs a word in the FIFO.
- The SRAMs take their owner's branch clock with no gate of their own. The macro's model acts on an edge only with A_MEN, or A_BIST_MEN under A_BIST_EN, at 1, and its typical Liberty gives an edge with A_MEN, A_WEN and A_REN low zero energy. Each wrapper has a new output ``active`` with its read and BIST stage terms, and the owner covers ``men``.
- The association's round state (21 flops) and the irq register sat on clk directly. They now run on their branch clock, and the requests hold every cycle in which they can change (``state_active`` in ``assoc``, ``irq_change`` in ``host_regs``). An intermediate version with a gate of their own left the SCAN branch of the round state without coverage and was dropped.
- The two-flop synchronizers of the video write pointer and the SPI toggle, and the report transmitter's parity divider, rpt_launch divider, launch mux input and three-flop reset delay, stay on the ungated clk through a new ``free_clk`` port of ``video_rx``, ``spi_slave`` and ``report_tx``. A gate there would move the phase of rpt_clk or hold up a synchronizer.

What was run
------------

Every run used build/rtl_power and at most 4 threads. The working tree held uncommitted bench changes during the work, so the bench and coverage were also run on a clean export of commit 4253a59 with this RTL (committed as 6645e32), and on the same export with the RTL of that commit as a reference.

.. list-table::
   :header-rows: 1

   * - Check
     - Command or method
     - Result
   * - Lint
     - ``verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME`` on the files of design.json, with the kit models that sign-off's design check writes
     - 25 warnings, the same 25 as on the RTL of the freeze (supply pins of the pad models and one include path of a macro model)
   * - Bench
     - ``signoff run signoff/grodno.toml --only design,bench -j 4 --out build/rtl_power/bench``
     - design 14 of 14, bench 17 of 17, all 12 runs BENCH PASS, association time 993 cycles. The same on the clean export.
   * - Coverage
     - ``signoff run signoff/grodno.toml --only coverage -j 4 --out build/rtl_power/coverage``
     - lines 98.893% (2,680 of 2,710), branches 96.959% (861 of 888), the same figures and the same uncovered list as the reference on the clean export
   * - Synthesis
     - ``make synth BUILD=build/rtl_power/flow THREADS=4``
     - see the table below
   * - Branch enable timing
     - the synthesis script with ``report_checks`` to each branch gate's GATE pin added, same netlist
     - see the table below
   * - Cover proof
     - Yosys (read_slang, proc, memory, flatten) on ``grodno_core``, every register, latch, kit cell and macro cut free, then one ``sat -prove`` for each obligation
     - 163 of 163 proved: the enable of each of the 138 register-group gates below a branch and ``men`` and ``stage_enable`` of each of the 9 wrappers imply their branch enable, and each of the 7 registers on a branch clock keeps its value while its branch enable is 0
   * - Branch activity
     - a counter bound into ``grodno_core`` on the clean export, counting clk cycles after the initialization walk
     - see the table below

The cover proof is combinational over every register value, reachable or not, so it is stricter than the design needs. It was seen to fail on a bad input: with ``changed_2`` taken out of the label state's request, ``act_valid`` out of the track manager's and ``state != SCAN`` out of ``state_active``, 29 of the 163 obligations failed, among them ``u_labeler.labels.gate_stage2``, ``u_track_filter.u_entry_gate``, ``u_track_filter.u_tt0.men`` and the hold of ``u_assoc.state``. The proof scripts were run from build/rtl_power and are not part of the project.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (synthesis, ideal clocks, wires by fan-out)
     - RTL of the freeze
     - Branch gates
   * - Cells
     - 70,931
     - 71,035
   * - Registers
     - 11,089
     - 11,089
   * - Clock gates (``sg13g2_slgcp_1``)
     - 153
     - 159 (6 branch gates)
   * - Flops on the ungated clk
     - 38, and 23 more on vid_clk, spi_sclk and the falling-edge divider
     - 16, and the same 23
   * - Worst setup slack
     - -1.400 ns (``u_centroid.y_value[19]``)
     - -1.370 ns (the same endpoint)
   * - Worst slack into a register-group gate enable
     - +1.639 ns (``u_assoc.u_stream_gate``)
     - +1.088 ns (the same gate)

The flop counts are from the elaborated RTL (the structure pass of the cover proof), not from the project's clock-gating check. The 61 flops that this check found outside a gate on the freeze layout are these 38 and 23, and the 21 round state flops and the irq register are now behind a branch gate. The 0.55 ns lost at ``u_assoc.u_stream_gate`` lies on a path whose logic this change left alone (``deferred`` through the candidate pick), and was not looked into further.

.. list-table::
   :header-rows: 1

   * - Branch enable
     - Cells in the longest path
     - Arrival at GATE
     - Slack
     - Start of the path
   * - labeler
     - 12 (3 of them buffers)
     - 3.115 ns
     - +5.077 ns
     - ``u_labeler.scan_state[0]``
   * - centroid
     - 4
     - 1.720 ns
     - +6.457 ns
     - ``u_centroid.state[0]``
   * - assoc
     - 13 (the comparison of pq_count in scan_request)
     - 2.786 ns
     - +5.407 ns
     - ``u_assoc.scan_issue[0]``
   * - track
     - 11 (3 buffers, through result_start)
     - 3.593 ns
     - +4.686 ns
     - ``u_track_filter.write_valid``
   * - queue
     - 6
     - 2.447 ns
     - +5.711 ns
     - ``u_mbist.command[15]``
   * - host
     - 2 (the core reset mux, 504 loads)
     - 2.057 ns
     - +6.104 ns
     - ``u_clock_reset.u_core_reset_sync.released``

The slack is against the same ideal clock edge as every other register, so the earlier arrival of clk at a branch gate (about 0.5 to 1 ns less insertion than its leaves) still has to come off it. Even then every branch enable keeps more slack than the worst register-group gate enable.

Cycles with the branch enable at 1, out of the clk cycles after the initialization walk, on the clean export (whole runs, not the power check's windows):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - labeler
     - centroid
     - assoc
     - track
     - queue
     - host
   * - idle
     - 86,575
     - 0
     - 0
     - 1
     - 0
     - 0
     - 100
   * - partial
     - 82,370
     - 23.6%
     - 8.6%
     - 3.3%
     - 2.4%
     - 4.1%
     - 0.5%
   * - workload
     - 290,256
     - 95.8%
     - 29.1%
     - 11.0%
     - 7.9%
     - 11.6%
     - 1.0%

In idle no branch but the host's opens after the association's first scan start, and the host branch is open in 100 of 86,575 cycles for the SPI polling.

Not run and open
----------------

- No layout, power check, equivalence, gate-level simulation or mutant run was made on this RTL. The idle and partial-load ratios are therefore not measured yet, and the figures above are not power.
- Timing with propagated clocks, and the clock gating checks of the branch gates in it, were not read. The rpt_clk register now sits below two gates while the rpt_launch divider stays on clk, which moves rpt_clk against the report data at the port, where the freeze layout had +3.3 ns of setup and +3.0 ns of hold.
- The bench does not see a missing request term. It passed all 12 runs on the bad input of the cover proof. By reasoning, not by proof, two of those three terms are held by other terms in every reachable state (``round_found`` through a round, ``visit_busy`` while ``act_valid`` is 1), and whether the third (``changed_2``) can lose a free-label update in a real run was not worked out. The cover proof is the only check of this rule.
- The RTL simulation takes longer. Three tracks runs used 3.3 to 5.4 s of CPU against 2.8 to 3.9 s for the reference, and the 12 runs of the clean export took 50.0 s against 46.5 s, both over design.json's 40 s on a machine under heavy load.
- The floorplan chapter still says that the SRAM clock pins hang on an earlier tap of the trunk.
