Closure of the layout
=====================

The whole run on the layout of the RTL freeze (:doc:`signoff_full`) ended in SIGNOFF FAIL with removal of rst_n in shift, one slew net, 68 DRC markers, the mutant score, both power ratios and the run record open. This round took each class to its cause. Every layout below was built by ``make gds`` on a clean clone, and every sign-off figure is from ``signoff run --only slack,electrical`` (or the whole run named) on that layout.

Clock tree and power
--------------------

The power check split by clock level (:doc:`power_levels`) put 3.68 of the 4.20 mW of idle cell power in the part of the clk network that no gate stops: the trunk, the 587 balance cells that the old balance step put ahead of the gates, and the tree buffers from the trunk taps to the gates. Two changes took that away.

The own trunk and the balance step were replaced by one tree from the clock pads, which the tree builder balances through the gates, with every clock gate first moved to the middle of the pins that it clocks (``flow/clock_tree.tcl``). With every gate open, the clock cells then took 7.1 mW against 12.5 mW (slow corner, placement parasitics, default activity), and the register clock arrivals of clk moved from 2.53 to 2.73 ns to 2.03 to 2.36 ns on the freeze RTL (sign-off extraction, slow corner). On the final layout, with the branch gates, they lie between 2.344 and 2.729 ns (p5 to p95 2.491 to 2.641 ns), and the SRAM clock pins between 2.401 and 2.589 ns, up to 0.155 ns ahead of the median register.

A branch gate at the root of each unit group (:doc:`branch_clock_gates`) stops the whole subtree of a group without work. Its enable is the OR of the clock requests of the group's units, and a proof on the RTL (``make branch_cover``, in CI) shows that every register-group gate enable, every SRAM enable and every register on a branch clock implies its branch enable. The change was reviewed against the specification, and the findings stand in the design review.

.. list-table::
   :header-rows: 1

   * - Figure (own power check, typical corner, extracted, estimate)
     - Layout of the RTL freeze
     - Branch gates and new tree
     - Final layout (with the reset fix)
   * - Full-load cell power
     - 9.065 mW
     - 5.69 mW
     - 5.85 mW
   * - Idle cells, share of full load (limit 15%)
     - 46.3%
     - 10.0%
     - 12.6%
   * - Partial load, cells and SRAMs (limit 40%)
     - 51.3%
     - 29.4%
     - 30.8%
   * - Flops behind a clock gate (at least 92%)
     - 99.45%
     - 99.65%
     - 99.65%

The final figures come from the own checks of the third whole run (:doc:`signoff_full`). The reset fix lets the pipeline gates pass clk during rst_n, which the power windows do not include; the rise from 10.0% to 12.6% at idle was not traced further.

Shift mode
----------

rst_n was timed against clk in shift with a 0 ns input delay, which met about 2.7 ns of clock insertion at 11,086 reset pins. The scan protocol now holds rst_n high through every shift and capture cycle and changes it only with clk stopped (interface, Scan protocol), so the shift constraints hold rst_n at 1 and the scan shift simulation drives it so. A bound of 40 ns on its release was tried first, as the review proposed, and refused by sign-off's sdc check, because the specification allows no maximum delay above 8.68 ns. The removal miss is gone in every corner.

Electrical
----------

A new stage (``make limits``, ``flow/eco_limits.tcl``) runs after the routed timing repair in func, shift and bist at both corners. It always runs one round of repair at a 15% margin with incremental routing, reads every slew, capacitance and fanout violation again and fails the make target while one is left. The board side of the pads is left out, since the board's driver or load sets those edges. On every layout of this round it found no pin over a limit after its first round.

The SDC limit of fanout 8 only repeated the library's own default_max_fanout, which timing applies whatever the constraints say (a limit of 1,000 on the design left the reported limit at 8), so it was removed. The clock-path limit is 0.64 ns, derived in the specification's Clocks section, and the project's clock slew check now measures it in every mode and corner with each corner's extraction.

Timing margin
-------------

The first layout with the new tree read +0.128 ns of setup at sign-off where the router's extraction read +0.677 ns. Its worst paths ran through weak cells on long nets (a nor2_1 into 105 fF at a 1.35 ns edge), whose delay moves most between the two extractions. The layout now works to ``constraints/func_flow.sdc``, func with data edges held to 1.2 ns, while sign-off keeps the library's limit, and the routed repair keeps 0.6 ns of setup in hand.

.. list-table::
   :header-rows: 1

   * - Layout (sign-off, setup at slow, hold at fast)
     - Setup
     - Hold
   * - RTL freeze, old tree
     - +0.747 ns
     - +0.097 ns
   * - freeze RTL, new tree, limits stage
     - +0.128 ns
     - +0.074 ns
   * - as above, layout constraints with 1.2 ns data edges
     - +0.906 ns
     - +0.088 ns
   * - branch gates
     - +0.218 ns
     - +0.092 ns
   * - branch gates, routed repair margin 0.6 ns
     - +0.652 ns
     - +0.092 ns
   * - branch gates and reset fix (final RTL)
     - +0.953 ns
     - +0.079 ns

DRC
---

The Activ and GatPoly fill now clears the seal ring's own shapes by each rule's distance, and the project's own metal fill fills Metal1 to TopMetal2 in the core (:doc:`metal_fill`). No fill enters the analog keep-out. The third whole run found no marker of the main rules.

Mutants and resets
------------------

New bench runs for resets, test mode and the report clock's phase (:doc:`bench_resets`) raised the mutant score to 27 of 30 over all modules and 17 of 20 in control on the final RTL. They also found that registers kept their start values through rst_n from random starts, which :doc:`reset_random_fix` mends.

Not checked
-----------

Timing with the floating metal fill, which the extraction from the DEF does not see. The deck's extra rules on the whole die. Hold of the gated report clock against the report data beyond sign-off's port timing.

Utilization
-----------

The target is the starting utilization, 52.13% at the floorplan (the layout figures check holds it). The final layout reaches 54.58%, against 55.36% on the layout of the RTL freeze. The growth of 2.45 points is 0.77 points of clock tree, 1.62 of repair buffers, 0.44 of hold buffers, 0.21 of the scan_en tree and 0.01 of lockup latches, less 0.61 points that repair took off the synthesized logic by sizing. The 0.23 points of balance cells of the old tree are gone. The repair buffers are the largest share. :doc:`repair_growth` traces them to the placer's kept repair and tried leaving it virtual: the next repair then inserted nearly as many for the slew, capacitance and fanout limits (0.14 points saved, four times the congestion figure), so the flow keeps it.

Cells without a load
--------------------

Timing repair left five cells whose loads it had moved to other drivers: rebuffer6878, rebuffer7214, rebuffer8369 and rebuffer16445 (sg13g2_inv_1) and rebuffer16680 (sg13g2_buf_1). They were in the database from detailed routing on, and release 1.0 carried them. The limits stage now removes, in the first round of its func session, every standard cell whose outputs drive no pin and no port, destroys the wires of the nets that the removed cells read so that the router routes those nets again, and repeats until none is left (``flow/loadless.tcl``). At the end of each mode's session it fails while one is left. The supply nets are held against edits, so their hold is lifted for the removal and set again after it.

The clean build of release 1.0.1 printed, in its three sessions::

  eco_limits: 5 cells without a load removed: rebuffer6878 rebuffer7214 rebuffer8369 rebuffer16445 rebuffer16680
  eco_limits: 0 cells without a load left
  eco_limits: 0 cells without a load removed:
  eco_limits: 0 cells without a load left

The same search, run in a session of the layout tool on the database that enters the limits stage of release 1.0 (``5_2_eco_timing.odb`` of the fourth run's build), found the five cells and exited with 1. Setup and hold at sign-off were unchanged by the removal (+0.953 and +0.079 ns), and the hand-off timing netlist has 84,008 cells against 84,013, with no driver left without a load (:doc:`handoff_views`).

The labeler's branch request
----------------------------

Release 1.0.1's worst setup path, +0.953 ns at sign-off, ran from ``u_core.u_labeler.scan_state[0]`` into the GATE pin of ``u_core.u_labeler_branch_gate``. Its data went through the net ``boundary = sweep_hold && sweep_timer == 0 && !scan_busy``, which drives 2,356 pins of the label state, the merge files and the line-buffer words through about 450 buffers and inverters up to 17 levels deep. The labeler's request takes ``boundary`` twice, in the clock requests of ``label_state`` and ``merge_file``, and the timing repair after the clock tree rewired that buffer tree so that the request ended twelve buffers deep: 3.32 ns in buffers and 2,384 um of wire between two cells 90 um apart, then a 410 um net into the gate. The gate itself sat 302 um from its clock tap and its clock arrived 1.57 ns before the launching flop's, so the path had less than the period. No repair saw the path as failing, since it had +1.96 ns just after the tree, so none kept it short.

Neither the gate's place nor the fanout of ``scan_state[0]`` (5 loads) is the cause: the request is taken from a combinational net of high fanout, where the branch request is meant to come from registers and shallow logic (:doc:`branch_clock_gates`). The two requests now take ``sweep_hold``, a register that is 1 whenever ``boundary`` can be and that the labeler's own request already holds, so the branch enable is the same function of the registers (commit e8ccc16). The branch cover proof passes with 163 of 163 implications. Cutting the tree root's timing arcs on the release 1.0.1 layout gave the gate +1.344 ns before the change. On the release 1.1 layout the gate's setup slack is +1.446 ns at the slow corner with sign-off's parasitics (``none_func_setup.tsv`` of the fill timing check), now limited by a path from ``u_core.u_mbist.command[15]``, and the chip's worst setup is +0.952 ns at the plot FIFO's read data (``runs/paths_excerpt.txt``).

The analysis also showed that the tree builder moves the branch gates after ``flow/clock_tree.tcl`` has placed them (the labeler's from about (1,257, 1,064) to (1,126, 1,200) um in release 1.0.1), and that a branch gate's clock leads its registers' by up to 1.84 ns, against 0.5 to 1 ns assumed in :doc:`branch_clock_gates`. Neither was changed. The next request in line of the same kind is ``~core_rst_n`` in the video unit's request, a leaf of the core reset tree.
