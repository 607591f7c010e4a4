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

Timing with the metal fill
--------------------------

The fill-timing check (``make check_fill_timing`` with the grade's constraints, ``CHECK_SDC_DIR=constraints/grade128``) on the layout of 22b397c, against the parasitics of its sign-off slack run, extracts the fill as grounded squares and times every mode at the slow corner for setup and the fast corner for hold. Both bounds hold over all nets and on one clock branch, which is the grade's margin target. Slack in ns, func mode (bist is the same, shift has over 15 ns of setup):

.. list-table::
   :header-rows: 1

   * - Check
     - No fill
     - Fill on every net
     - Clock nets alone
     - Data nets alone
     - One clock branch
   * - Setup
     - +0.556
     - +0.434
     - +0.546
     - +0.444
     - +0.361
   * - Hold
     - +0.096
     - +0.101
     - +0.085
     - +0.099
     - +0.056

The fill costs the worst path 0.12 ns, and the one-branch bound 0.20 ns, between release 1.1's 0.11 ns and release 1.0.1's 0.33 to 0.37 ns. Run 5 (3a35c25), whose sign-off setup was +0.540 ns, gave +0.353 ns with fill and +0.278 ns on one branch. The grounded fill adds 8.9% to the total net capacitance.

Builds
------

Two clean clones of commit 22b397c built the grade with ``make grade128 THREADS=8`` to the same files as the working checkout: GDS SHA-256 9db7dcfce2d49ef0adb6c9a834f43d088630c16bdb4d512dbe85378559113184, DEF eeb9a579440868bfb99a29c07235882bbcf021fe302b72e8a70774acabe23468. A clean clone of commit 07ba37c, whose Makefile takes every stage's settings from variables, rebuilt release 1.1 with ``make gds metal1 THREADS=6`` to its release bytes (GDS 6d1b2224..., DEF ec61b159...) and release 1.2's GDS (976e32e7...). The input lists of every stamped stage of the base expand to the same files in the same order as before the change. On the same clean clone, with the committed configurations, the release runs of release 1.1 (``signoff run signoff/grodno.toml --release -j 4``) and release 1.2 (``signoff/grodno_metal1.toml``) side by side ended in SIGNOFF PASS grodno (30 passed, record 16 of 16) and SIGNOFF PASS grodno-metal1 (31 passed, record 16 of 16), 01:55:41 to 03:12:02 UTC on 26 December.

Sign-off
--------

A recorded run (``--record --only lock,design,bench,size,placement,routing,slack,power,exceptions,constrained,sdc,structure,clocks,electrical``, 14 passed) wrote the grade's 14 rows of ``runs/signoff.csv`` (commit c804a68) before any whole run. The release run on the layout of 22b397c, working checkout at c804a68, ``signoff run signoff/grodno128.toml --release -j 4``, 00:27:05 to 01:47:28 UTC on 26 December:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  placement    3 of 3 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  crossings    13 of 13 items passed, 256 s
   PASS  bench        17 of 17 items passed, 476 s
   PASS  grid         11 of 11 items passed, 880 s
   PASS  parasitics   3 of 3 items passed, 981 s
   PASS  electrical   28 of 28 items passed, 983 s
   PASS  slack        57 of 57 items passed, 1002 s
   PASS  corners      15 of 15 items passed, 1012 s
   PASS  coverage     3 of 3 items passed, 1781 s
   PASS  constrained  26 of 26 items passed, 1963 s
   PASS  clocks       27 of 27 items passed, 1963 s
   PASS  exceptions   3 of 3 items passed, 1963 s
   PASS  sdc          34 of 34 items passed, 1963 s
   PASS  antenna      1 of 1 items passed, 1995 s
   PASS  routing      6 of 6 items passed, 2120 s
   PASS  power        5 of 5 items passed, 2428 s
   PASS  ir           2 of 2 items passed, 2677 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  rtl          7 of 7 items passed, 3538 s
   PASS  lvs          27 of 27 items passed, 3984 s
   PASS  macros       51 of 51 items passed, 4245 s
   PASS  gatesim      24 of 24 items passed, 4551 s
   PASS  mutants      2 of 2 items passed, 4812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno128: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.556 ns, hold +0.096 ns, 71,258 cells, cell area 1,430,330 um2, wire 5,093,186 um, power 7.813 mW (estimate), static IR drop 0.746 mV (0.062%), lines 98.857% and branches 96.745% covered, mutants 90% and 85% in control. The DRC check judged the main rules and density, with no marker; the 794 Pad.fR markers where the kit's bond pads meet their I/O cells were noted and not counted, as on releases 1.1 and 1.2. The deck's extra rules are left out of a release run at this size, and no whole run of the grade has been made, so they are not yet judged on the grade's GDS.

Own checks
----------

``make grade128_own_checks`` and ``make grade128_reset_levels`` on the layout of 22b397c, with the parasitics of the recorded run (typical corner), 01:11 to 02:16 UTC on 26 December; every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - four chains of 2,772, 2,773, 2,772 and 2,772 flops, 0 errors, in the order of the grade's stitch report
   * - BIST on the netlist
     - all nine macros pass, 9 of 9 injected faults seen on their own macro
   * - Four-state
     - none of 4,523 samples unknown in the RTL or the netlist
   * - Power at 7.8125 ns (estimates)
     - idle 11.4% (limit 15%), partial 30.2% (limit 40%); full load 6.61 mW cells and 2.96 mW SRAMs
   * - Clock gating
     - 99.65% of 11,221 flops behind a clock gate
   * - Idle SRAM selects
     - 0 in 79,997 idle cycles of the idle run and 7,671 of the workload run
   * - Layout figures
     - 52.89% at the floorplan with the spare cells (52.03% without, floorplan log), 55.95% final
   * - Clock slew at 0.59 ns
     - 0 of 16,503 clock pins over the limit, worst 0.314 ns
   * - Spares
     - 132 of 132 clusters complete and unused, revision 0001, farthest cell 142.5 um from a spare
   * - Timing with the metal fill
     - setup +0.434 ns and hold +0.101 ns with fill on every net; on one clock branch +0.361 ns (free_label[3]) and +0.056 ns (u_tt0 A_DIN[47])
   * - Reset levels (``make grade128_reset_levels``)
     - 300 of 300 random starts of the final netlist with level-holding cell models, bench at 7.8125 ns with release 1.2's bench patches, end rst_n with rpt_valid, started and ignored at 0

Hand-off views
--------------

``make grade128_handoff`` built the views in ``build/handoff_grade128`` from the layout of 22b397c and an extraction of sign-off's own on it (the recorded run had judged the DEF alone), and every check passed: timing netlist of 88,564 cells equal to the final netlist cell by cell, LVS netlist with every cell powered, LEF with 42 pins and their bond pads on TopMetal2 at 2,808.96 by 2,808.54 um, no shape in the keep-out, and 97 arcs of each corner's Liberty within 0.01 ps of full timing. The LEF equals release 1.1's byte for byte up to its obstructions (header, size and every pin); the obstructions, which are the grade's own wires on Metal1 to TopMetal2 inside the die, differ. The constraints of the views carry the grade's clocks (``scripts/handoff_sdc.py --period-ns 7.8125``).

CI
--

``.ci/run`` on a clean clone of commit b092ee7, with an empty HOME and THREADS=6: 20 passed, 0 failed, in 21 min 2 s (01:11:27 to 01:32:29 UTC), while a release run and the grade's own checks ran on the same machine. The grade adds seven steps: its design file, lock, design and bench at 7.8125 ns, placement, floorplan and grid checks, equivalence of the placed netlist and early sign-off.
