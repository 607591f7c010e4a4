Grodno release notes
====================

Grodno is the plot extractor and target tracker of a marine navigation radar processor, delivered as one IHP SG13G2 die of 2,808.96 by 2,808.54 um with 72 pad positions, nine SRAMs and a 115.2 MHz core clock. Release 1.0 is built from commit 9d4e9bc, which holds the RTL frozen at commit 7862030 with two later changes, each with its reason in the specification's RTL freeze section: the branch clock gates and the reset of the pipeline and the SPI output from any start state.

The chip is signed off: the whole sign-off run and the release run (``signoff run --release``) on a clean clone of commit 9d4e9bc both ended in SIGNOFF PASS. Commits after 9d4e9bc change run records, documents, the hand-off scripts and make's stage stamps, not the layout; a clean build of commit 850fcb3 gave the same GDS, and its ``make signoff`` also ended in SIGNOFF PASS (Whole sign-off on the final layout, fifth run).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
   * - Layout
     - ``grodno.gds`` with seal ring and fill, and the abstract ``grodno.lef``
   * - Netlists
     - ``grodno.v`` for timing and ``grodno_lvs.v`` with supplies and every cell for LVS
   * - Timing
     - SPEF for the slow, typical and fast sign-off corners, SDC for the modes func, shift and bist, and a Liberty model of the pins for each corner
   * - Documents
     - Grodno specification, Grodno interface, Floorplan, Integration notes and these notes
   * - Records
     - the run records of the runs folder, among them Whole sign-off on the final layout and Hand-off views

The views are described in the Integration notes, Views, and the checks that hold them to the layout in the run record Hand-off views. Release commit: 9d4e9bc. SHA-256 of its ``grodno.gds``, as built by ``make gds`` from a clean checkout and judged by both runs: dae2f275c03e09d145c464bb688a5d851ee9cf90c8cc83c18c091291d7af272a. The fill steps write the GDS without time stamps and in a fixed order, so the same commit gives the same bytes; the GDS of the third run's build (7b95b54d...) differs from it only in those. The hand-off views of the integration notes were built from this layout (Hand-off views).

Sign-off
--------

Only a run that ends in SIGNOFF PASS is signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - Second whole run of Whole sign-off on the final layout, RTL 7862030
     - SIGNOFF FAIL: 25 checks passed; electrical failed; mutants, drc, slack and record open
   * - Third whole run of Whole sign-off on the final layout, commit d99f28f
     - SIGNOFF FAIL: 28 checks passed; drc and record failed only on pending rows with nothing left under them (no DRC marker, record written), rows removed afterwards
   * - Fourth whole run of Whole sign-off on the final layout, ``make signoff`` on a clean clone of commit 9d4e9bc
     - SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels, faults and record not applicable (the run recorded ``runs/signoff.csv``, which came out equal to the committed file); every own check passed
   * - Release run, ``signoff run signoff/grodno.toml --release`` on the same build
     - SIGNOFF PASS: 30 checks passed, record 16 of 16; frozen, rebuilt, levels and faults not applicable

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Second whole run
     - Fourth whole run and release run (9d4e9bc)
   * - Core clock, slow corner with 5% OCV, func and bist
     - 8.68 ns
     - setup +0.747 ns; hold +0.097 ns (fast)
     - setup +0.953 ns; hold +0.079 ns (fast)
   * - Shift mode at 25 MHz, setup and hold
     - 40 ns
     - setup +16.28 ns; removal of rst_n -2.560 ns (slow)
     - met at every corner; rst_n static by the scan protocol
   * - Report port at the receiver
     - 8 ns setup, 1 ns hold
     - met at every corner
     - met at every corner
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - 3 pins of one net at 2.873 ns against 2.507 ns (slow)
     - no pin over a limit
   * - Association time, 64 plots and 32 conflicts
     - 1,000 cycles
     - 993
     - 993
   * - Static drop at full load
     - 1.6%
     - 0.068% at 10.21 mW
     - 0.058% (0.7 mV) at 6.995 mW
   * - Idle standard-cell power
     - 15% of full load
     - 46.3% (estimate)
     - 12.6% (estimate)
   * - Partial-load power, cells and SRAMs
     - 40% of full load
     - 51.3% (estimate)
     - 30.8% (estimate)
   * - DRC, main rules
     - no marker
     - 68 markers
     - no marker
   * - LVS, routing, antennas, crossings, equivalence
     - clean
     - clean
     - clean
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 80% (24 of 30), 90% (18 of 20), in CI on commit c3dfdf8
     - 90% (27 of 30), 85% (17 of 20)
   * - Analog keep-out empty in the GDS
     - no shape
     - fill on nine layers (Hand-off views)
     - no shape (keep-out check of the hand-off views)

Known limitations
-----------------

- The netlist has 70,865 cells after synthesis, 2.3 times the specification's estimate of about 31,000. The locked cell limit of 62,000 is twice that estimate, so sign-off's size check, at 1.5 times the limit, passes a netlist far above the estimate. The labeler's per-label state and merge files and the association unit take most of the difference.
- Equivalence with the RTL is proved in func mode only, with scan_en and test_mode at 0. Scan paths and test mode rest on the simulated scan shift of the final netlist, which runs without cell delays.
- The DRC deck's extra rules are left out, as sign-off does at a release of over 10,000 cells. Only the main rules have been run.
- Power figures rest on the typical Liberty and on simulated activity, and are estimates. Glitch power is not counted, because the activity comes from runs without cell delays, and the project's power check counts SRAM energy at the clock edge of each access state only.
- The timing models have no arc for the report port (rpt_valid and rpt_d[11:0]), relate the arc of rpt_clk to rpt_clk itself, and give the latest arrival only. The report port is specified at the pins in the Integration notes, Board timing.
- The RTL check of sign-off rests 131 of 35,354 compare points (the association lanes' ``low_x`` bounds) on 20,000 random cycles rather than a proof.
- Five cells left by timing repair drive no load (Hand-off views). They cost five cells and their leakage.
- From random four-state starts in simulation, 4 of 300 seeds leave rpt_valid at 1 at the end of rst_n, and the SPI flags started and ignored clear only when spi_cs_n rises (Reset from random start states). Silicon's reset levels clear both, which no simulation has shown.
- The other limitations, each with its figure and run, are listed in the Integration notes, Known limitations.
