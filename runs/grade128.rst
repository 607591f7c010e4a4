The 128 MHz speed grade
=======================

The grade (release 1.3, level ``grodno128``) lays out release 1.2's function again at a core clock of 7.8125 ns, on the pads, pin order, die, core and keep-out of release 1.1. Its constraints are in ``constraints/grade128``, its flow settings in ``flow/grade128.mk`` and its sign-off configuration in ``signoff/grodno128.toml``. The figures below name the run and commit that made them.

Bench at 7.8125 ns
------------------

The frozen bench with metal revision 1's two patches and the committed cases, every run at ``+period_ns=7.8125`` (vid_clk follows at four core periods), before any layout of the grade:

.. code-block:: text

   $ signoff run signoff/grodno128.toml --only lock,design,bench --out build/signoff/grade_bench -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 75 s
   figures: bench_assoc_cycles=993

Association takes 993 cycles, within the 1,000-cycle goal, as at 8.68 ns, since the bench counts cycles and the function is unchanged.

The same die at 128 MHz
-----------------------

Release 1.2's final layout with the parasitics of its sign-off run, timed at the slow corner under the grade's constraints by ``scripts/timing_classes.tcl``, is the starting point. The worst path is the plot FIFO's read at +0.085 ns, as the release 1.1 figure of +0.952 ns less the 0.8675 ns of period predicts.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2's layout at 7.8125 ns
     - Worst path
   * - Macro read
     - +0.085
     - u_pf A_DOUT[0] into rdata[0]
   * - Into macro pins
     - +0.604
     - labeler scan_state into u_lb1 A_DIN[3]
   * - Branch-gate enable
     - +0.578
     - mbist command into the labeler's branch gate
   * - Inputs
     - +4.114
     - rst_n into the video reset synchronizer's bypass
   * - Report port
     - +1.013
     - rpt_d[2]

Layout runs
-----------

Each run below is a complete grade build (``make grade128 THREADS=8``, about seven minutes) followed by ``signoff run signoff/grodno128.toml --only slack`` (about four minutes) on its final DEF. Slack is sign-off's, slow corner for setup and fast corner for hold, over func, shift and bist.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Worst path and finding
   * - 1 (commit b0a4490, no lead)
     - the base's scripts with the grade's constraints
     - not reached
     - not reached
     - The route repair stopped with an internal error after undoing its first round. By the router's extraction the report port read -0.907 ns, since the extraction gives each port's net the bond pad's 1.5 pF (1.62 pF on clk), which sign-off leaves out: the falling clock edge that launches the report registers came 3 ns late at the clock pad. The same report on release 1.1's routed database read +1.18 ns at 8.68 ns, where sign-off reads about 1.2 ns more.
   * - 2 (b0a4490)
     - report port held to 7 ns of output delay in the layout constraints; lead up to the branch's first buffer
     - +0.428
     - +0.082
     - Macro reads +1.08 to +1.58 ns. The worst path, a labeler path at +0.428 ns, read +0.90 ns by the router's extraction: four single-drive buffers at 0.9 ns edges on long nets.
   * - 3 (e04bf9f)
     - data edges held to 0.9 ns in the layout; lead after the tree's first repair; capture registers moved to the data pins
     - +0.464
     - +0.080
     - The capture step moved 280 of 432 registers: the timing-driven placement had put buffers on the other data pins, and the track table's registers are not scan flops. u_rf's read was the worst path, its climb stopped by the tree's inverters.
   * - 4
     - buffers between data pins and capture registers taken out (204 cells), all 432 registers at their pins
     - not reached
     - not reached
     - The limits stage refused u_tt1's clock pin, whose new net gave it a 0.79 ns edge at placement.
   * - 5 (3a35c25)
     - the lead passes over nets that give the clock pin an edge over 0.45 ns at placement
     - +0.540
     - +0.097
     - Every macro read at least +0.883 ns with no cell between pin and register. The design review then found A_BIST_CLK left on its balanced leaf, up to 1.26 ns after A_CLK, so that BIST reads were timed from the wrong edge (about -0.004 ns on u_rf from A_BIST_CLK).
   * - 6 (22b397c)
     - both clock pins of each macro move together
     - +0.556
     - +0.096
     - The label loop (group_any[5] into free_label[3]) at +0.556 ns and the association loop (lane 1's near_d2 into state) at +0.564 ns. Macro reads at least +0.877 ns, paths into macro pins at least +1.314 ns, branch-gate enables +1.580 ns, report port +1.258 ns.

The flow's own figures for run 6, after the route repair and the limits stage: +0.664 ns setup and +0.108 ns hold by the router's extraction, with the report port held to 7 ns. The grade's synthesized netlist has 71,326 cells (71,326 against 70,883 for release 1.2's patched sources at 8.68 ns) and fills 52.03% of the core less the keep-out at the floorplan, within the 52% +-2.5 band.

Macro clock leads
-----------------

Leads of run 6 (``flow/grade128_lead.tcl``, from its log): how far the clock pins of each macro moved up its branch and how much earlier their clock arrives at the slow corner with placement parasitics, and the macro's worst read path, worst path into its pins and the clock skew of the worst read (capture clock less the macro's, the timer's figure) at sign-off, func mode.

.. list-table::
   :header-rows: 1

   * - Macro
     - Levels up
     - Lead (ns)
     - Read (ns)
     - Into pins (ns)
     - Skew (ns)
   * - u_lb0
     - 3
     - 0.439
     - +0.877
     - +1.535
     - -0.184
   * - u_lb1
     - 3
     - 0.435
     - +0.882
     - +1.404
     - -0.188
   * - u_mt
     - 5
     - 0.876
     - +1.498
     - +1.314
     - -0.640
   * - u_ma0
     - 6
     - 0.991
     - +1.515
     - +1.965
     - -0.836
   * - u_ma1
     - 5
     - 0.657
     - +1.325
     - +2.684
     - -0.653
   * - u_pf
     - 5
     - 0.836
     - +1.321
     - +2.754
     - -0.604
   * - u_rf
     - 5
     - 0.706
     - +1.293
     - +2.398
     - -0.586
   * - u_tt0
     - 0
     - 0
     - +1.549
     - +1.759
     - +0.370
   * - u_tt1
     - 1
     - 0.233
     - +1.758
     - +1.759
     - +0.084

u_tt0 needs no lead: with its capture registers at its pins its read has +1.55 ns, and the next net up would have given its clock pin a 0.53 ns edge at placement. Every macro's A_CLK and A_BIST_CLK share one net, and no data pin reaches anything but its capture register (``timing_classes``: one_net and 0 buffered pins for all nine). The timing-by-class check was seen to fail on run 5, where 8 of the 9 macros had their two clock pins apart.
