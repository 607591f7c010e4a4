Whole sign-off on the final layout
==================================

The RTL changed while the first routed layout was being signed off: the reset selects of ``clock_reset`` and ``reset_sync`` became a kept mux cell (``reset_mux``). The flow was run again from synthesis on that RTL with the settings of :doc:`first_route`, and ``signoff run signoff/grodno.toml -j 8 --out build/signoff/full`` was run on the result. The configuration now runs the deck's main rules only (``[decks] extra_rules = false``), because the extra rules take over an hour on this die.

The rebuild gave 70,831 cells after synthesis. The balance step put 954 cells in front of 214 groups, and the register groups of clk ended within 2.642 to 2.691 ns at the slow corner, with the SRAM clock pins at 2.273 to 2.333 ns. Global routing left 179 gcell edges over the reserved capacity by 195 tracks, none over the real capacity, and detailed routing ended with no violation. Before repair the routed design read +1.180 ns of setup, since the long path from rst_n through the reset select into every pipeline reset is gone. The repair brought hold to +0.108 ns, and the shift session cost func setup 0.57 ns, which left +0.609 ns.

.. list-table::
   :header-rows: 1

   * - Figure (func unless named)
     - First routed layout
     - Final layout (sign-off)
   * - Setup slack, slow corner
     - +0.339 ns (tl5)
     - +0.423 ns
   * - Hold slack, func and bist, all corners
     - met
     - met
   * - Removal in shift, rst_n, slow corner
     - -1.733 ns
     - -2.248 ns
   * - Hold in shift, rst_n to a clock gate enable
     - -0.229 ns
     - met
   * - Crossings
     - reset/rst_n fails (11,033 resets reached)
     - 14 of 14
   * - Report port at the receiver, setup (slow) and hold (fast)
     - not read
     - +3.304 ns, +3.006 ns
   * - Global Activ and GatPoly density
     - 36.29%, 16.25% (own count)
     - no Activ or GatPoly density marker
   * - DRC markers (main rules)
     - not run
     - 69
   * - Static drop, power
     - not run
     - 0.093% (1.12 mV), 13.28 mW

The run ended with SIGNOFF FAIL: 25 checks passed, and mutants, drc and record failed, with design and slack open. LVS passed all 27 items, routing found no marker and no open, and power, IR drop, gate simulation, equivalence and crossings passed.

::

  FAIL  drc          3 of 12 items passed, 2435 s
  PASS  lvs          27 of 27 items passed, 3014 s
  OPEN  slack        60 of 63 items passed, 646 s
  SIGNOFF FAIL grodno (not signed off): 25 passed; failed: mutants, drc, record; open: design, slack

The 69 DRC markers are of two kinds. Fourteen are Activ and GatPoly fill squares too close to the seal ring at the die corners, where the ring's chamfer crosses the 38 um margin of ``flow/activ_fill.py``; the fill must keep clear of the ring's own shapes, not of a fixed margin. The rest are metal density: global Metal2 is under 35%, and 54 windows of 800 um have under 25% of Metal1 to Metal5, because the kit's metal fill adds nothing inside the rows of the core. A metal fill of our own inside the core (or the flow's ``density_fill`` before the fill cells) is the next step. Removal of rst_n in shift still misses (see :doc:`first_route`). Trying to repair it in the shift session broke func setup by 5.3 ns, and the func session that followed undid most of the repair (-0.687 ns again). Mutants (23 of 30 caught) concern the bench, and record needs a whole run with ``--record``. Each miss has its row in ``signoff/pending``.

The layout was synthesized from the RTL with the kept reset mux (a6bbce2). Two later RTL changes are not, or not fully, in it (faa53a6, line-buffer slots and deferred sectors, of which the labeler part was built; 7862030, SRAM read enables), so the layout and this run must be made again on them.

Not checked or left out: the deck's extra rules, glitch power (the activity comes from a run without cell delays), antennas at the inputs of the output pads and bond pads (their LEF has no gate area), and the scan chains, which sign-off does not trace.

Second whole run, on the RTL freeze
-----------------------------------

The layout was built again from a clean clone of commit 0b834fe (RTL frozen at 7862030, which adds the constant-offset writes of the labeler and association and the SRAM read enables gated by the chip select) with ``make gds``, and ``signoff run signoff/grodno.toml -j 8 --out build/signoff/full`` was run on it. While it ran, the clone was moved to the tests of commit c3dfdf8 (no RTL or flow change), after its bench and mutant checks had been built, so those two checks used the tests of 0b834fe. The verdict was SIGNOFF FAIL, with 25 checks passed, electrical failed, and mutants, drc, slack and record open (runs/signoff_excerpt.txt as of the commit that recorded it).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (RTL a6bbce2)
     - Second run (RTL 7862030)
   * - Setup slack, func and bist, slow corner
     - +0.423 ns
     - +0.747 ns
   * - Hold slack, func and bist, fast corner
     - met
     - +0.097 ns
   * - Removal of rst_n in shift, slow corner
     - -2.248 ns
     - -2.560 ns
   * - Slew at the slow corner
     - met
     - 3 pins of one net at 2.873 ns against 2.507 ns
   * - Workload power
     - 13.28 mW (macros 2.81 mW)
     - 10.21 mW (macros 0.16 mW)
   * - Static IR drop
     - 0.093%
     - 0.068%
   * - DRC markers (main rules)
     - 69
     - 68
   * - LVS
     - 27 of 27
     - 27 of 27
   * - Mutants over all modules
     - 23 of 30
     - 23 of 30 (tests of 0b834fe); 24 of 30 with the tests of c3dfdf8 in CI

The fall in macro power comes from A_REN, which no longer stands high in idle cycles. The slew miss is a net that the routed repair left after its first session, and needs the next ECO round.

Third run: branch gates, new tree, fill and reset fix
-----------------------------------------------------

The third whole run was made with ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clean clone of commit d99f28f, after ``make gds`` there (:doc:`closure`). It ended in SIGNOFF FAIL with 28 checks passed, and both failures are pending rows with nothing left under them: the DRC deck found no marker under the nine DRC rows (fill against the seal ring and metal density, :doc:`metal_fill`), and the record row stood while the run wrote ``runs/signoff.csv``. Those rows are removed in the commit that records this run; no whole run has been made on that commit yet, so the chip is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (RTL freeze)
     - Third run
   * - Setup slack, slow corner
     - +0.747 ns
     - +0.953 ns
   * - Hold slack, fast corner
     - +0.097 ns
     - +0.079 ns
   * - Shift removal of rst_n
     - -2.560 ns
     - none (rst_n static in shift)
   * - Electrical
     - 3 pins over the slew limit
     - pass
   * - DRC, main rules
     - 68 markers
     - 0 markers
   * - Mutants, all and control
     - 24 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.8%, 96.6%
     - 98.857%, 96.742%
   * - Power in sign-off's workload
     - 10.21 mW
     - 6.995 mW
   * - Worst static drop
     - 0.068%
     - 0.7 mV (0.058%)
   * - Cells after synthesis
     - 70,863
     - 70,865
   * - Standard-cell area
     - 1,405,436 um2
     - 1,372,053 um2

The project's own checks, run by ``make signoff`` on the same final netlist, all passed: scan shift through the four chains, BIST with 9 of 9 injected faults, the four-state run, power (idle 12.6%, partial 30.8%, full-load cells 5.85 mW and SRAMs 2.67 mW, estimates), 99.65% of flops gated, no SRAM select in 79,992 idle cycles, the layout figures (52.13% at the floorplan, 54.58% final) and clock slew (worst 0.298 ns against 0.64 ns at the slow corner). ``runs/signoff_excerpt.txt`` as of commit 9b6094d holds the verdict lines. The deck's extra rules were not run.

Fourth run and the release run: SIGNOFF PASS
--------------------------------------------

Both runs were made on one clean clone of commit 9d4e9bc, which differs from d99f28f in the pending list (the ten empty rows removed), the run records and the fill scripts' GDS writer (no time stamps, tiles in task order). ``make gds THREADS=10`` built the layout from the empty folder in 22 minutes. Its final DEF and netlist equal those of the third run's build byte for byte, and its GDS has the SHA-256 dae2f275c03e09d145c464bb688a5d851ee9cf90c8cc83c18c091291d7af272a, the same as two runs of the fill steps alone at 3 and 2 threads gave before the commit.

- ``make signoff THREADS=10 SIGNOFF_FLAGS=--record``: **SIGNOFF PASS grodno: 29 passed; not applicable: frozen, rebuilt, levels, faults, record** in 47 minutes (record is N/A because the run records). The 14 figures it wrote to ``runs/signoff.csv`` equal the committed file byte for byte. The project's own checks then all passed on the same final netlist, with the third run's figures: scan shift through four chains of 2,772 to 2,773 flops, BIST with 9 of 9 injected faults, the four-state run, power (idle 12.6%, partial 30.8%, full-load cells 5.85 mW and SRAMs 2.67 mW, estimates), 99.65% of flops gated, no SRAM select in 79,992 idle cycles, layout figures (52.13% at the floorplan, 54.58% final) and clock slew (worst 0.298 ns against 0.64 ns).
- ``signoff run signoff/grodno.toml --release -j 10 --out build/signoff/release``, started after it: **SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults** in 47 minutes, with record 16 of 16 against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run and release run (9d4e9bc)
   * - Setup slack, slow corner, func and bist
     - +0.953 ns (0.95349)
   * - Hold slack, fast corner
     - +0.079 ns (0.079121)
   * - Timed endpoints, exceptions, excepted endpoints
     - 103,760; 20; 1,284
   * - Electrical, slack, corners, crossings
     - 28 of 28, 57 of 57, 15 of 15, 13 of 13
   * - DRC, main rules with density
     - 0 markers (794 inside the kit's bond pad and I/O cell pairs, not counted)
   * - LVS, routing, antenna, grid
     - 27 of 27, 6 of 6, 1 of 1, 11 of 11
   * - Mutants
     - 27 of 30, 17 of 20 in control
   * - Power in sign-off's workload, worst static drop
     - 6.995 mW, 0.7 mV
   * - Cells after synthesis, standard-cell area, wire length
     - 70,865; 1,372,053 um2; 4,881,100 um

Notes of both runs, as the tool printed them (``runs/signoff_excerpt.txt`` as of commit 9b6094d holds the verdict lines): the deck's extra rules were not run, as at a design of over 10,000 cells; equivalence and the RTL check compare with scan_en at 0; the RTL check rests 131 of 35,354 compare points (the association lanes' ``low_x`` bounds) on 20,000 random cycles rather than a proof; crossings list u_core.u_host_regs.reg_rdata and rst_n with a reason and do not verify them; the antenna check has no gate area for the bond pad and the output pad; power leaves glitches out; the static drop leaves the pads' own current and the I/O supplies out; six mutants survive (three of 30, three of 20 in control), each listed in :doc:`mutants`. The limit_cells row of ``signoff/pending`` is the project's note on the locked cell limit and is not an item of either run.

Fifth run: the records commit, from a clean checkout
----------------------------------------------------

On a clean clone of commit 850fcb3, which records the fourth run and changes no layout input, ``make gds THREADS=10`` gave a GDS with the same SHA-256 as the fourth run's (dae2f275...d7af272a). ``make signoff THREADS=6`` (no ``--record``) then ended in **SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults**, with record 16 of 16 against the committed ``runs/signoff.csv`` and the same figures (setup +0.95349 ns, hold +0.079121 ns, 70,865 cells, 6.9951 mW), in 59 minutes, and every own check passed on its final netlist with the fourth run's figures (scan shift, BIST 9 of 9, four-state, power idle 12.6% and partial 30.8%, 99.65% gated, 0 idle SRAM selects, layout figures 52.13% and 54.58%, clock slew 0.298 ns). A release run started beside it on the same build was stopped at the DRC check, when the two runs together left 2 GB of the machine's 47 GB free; the release run stands as made on 9d4e9bc.

Sixth run and the release run of release 1.0.1
-----------------------------------------------

Release 1.0.1 changes two layout scripts: the limits stage removes the five repair cells without a load (commit 27b420d), and the metal fill keeps off the clock wires (afc8c65, :doc:`fill_timing`). The whole run now takes the deck's extra rules (``[decks] extra_rules = true``). ``make gds THREADS=10`` built the layout from an empty folder in a clean clone of commit cf6fc35 in 7 minutes. Its final DEF equals that of a build of the same scripts in the working checkout, and both GDS files have the SHA-256 06c10f2e3d9f543c7d6466f266fee5cfbfedc2dae15c74eb567ee94da04a91d8.

``make signoff THREADS=10`` was started on that build. Every check but drc and the closing project checks (goals, levels, faults and record, which follow it) had passed after 50 minutes, with the figures of the fourth run: setup +0.95346 ns at the slow corner and hold +0.079121 ns at the fast corner, electrical 28 of 28, slack 57 of 57, clocks 27 of 27, LVS 27 of 27, routing 6 of 6, power and IR drop (0.7 mV on VDD, 0.653 mV on VSS), gate-level simulation 24 of 24, mutants and the RTL check. Its drc check runs the main rules and the six parts of the extra rules, and one part, extra0, had not ended when the session had to land, 3 hours 35 minutes after it started, so this run has no verdict. The main rules found no marker, and the extra rules' results are in the table below.

The release run, ``signoff run signoff/grodno.toml --release -j 6``, was started on the same build beside it, with 16 GB of swap added to the machine for the two runs. It leaves the extra rules out, as at a release over 10,000 cells, and ended in **SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults** in 60 minutes, with record 16 of 16 against the committed ``runs/signoff.csv``. Its figures: setup +0.953463 ns, hold +0.079121 ns, 70,865 cells after synthesis, standard-cell area 1,372,024 um2 (29 um2 less than release 1.0), wire length 4,881,036 um, 103,762 timed endpoints, power 6.9952 mW, drop 0.7 mV, mutants 27 of 30 and 17 of 20 with the same survivors, DRC 591 rules with density and no marker (794 Pad.fR markers at the bond pads noted), LVS 27 of 27. ``runs/signoff_excerpt.txt`` holds its lines.

The project's own checks were run on the same final layout with ``make own_checks`` and the whole run's typical SPEF (``CHECK_GDS`` set, so that the timing with the fill is among them), since ``make signoff`` runs them only after the sign-off command ends. All nine passed: scan shift through four chains of 2,772 to 2,773 flops, BIST with 9 of 9 injected faults, the four-state run, power (idle 12.6%, partial 30.8%, full-load cells 5.85 mW and SRAMs 2.67 mW, estimates), 99.65% of 11,089 flops gated, no SRAM select in 79,992 idle cycles, layout figures (52.13% at the floorplan, 54.58% final), clock slew (worst 0.298 ns against 0.64 ns) and timing with the fill (setup bound +0.663 ns, hold bound +0.072 ns in every mode, :doc:`fill_timing`).

``make handoff THREADS=2`` and ``make check_reset_levels`` were run on the same build (:doc:`handoff_views`, :doc:`reset_levels`). The hand-off checks all passed, with no cell without a load, and reset_random passed from 300 of 300 random starts on the final netlist with the level-holding models.

Seventh run: the whole sign-off of release 1.0.1 with the extra rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=10`` was started again on the same build in the same clean clone of commit cf6fc35 (GDS SHA-256 06c10f2e...a91d8, checked before the start; the content stamps rebuilt nothing) at the start of a session, at 23:16 UTC on 24 December 2026, with no other sign-off run beside it. Beside it ran only ``make own_checks`` on the same layout (00:05 to 00:30, all nine passed) and, for its last 17 minutes, a trial of the kit's extra-rule deck in its hierarchical mode on six threads, stopped unfinished when the run ended. It ended in **SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults** at 03:22, after 4 hours 6 minutes, with record 16 of 16 against the committed ``runs/signoff.csv``. This is the verdict of release 1.0.1 with the deck's extra rules.

- Every check before drc passed with the sixth run's figures: setup +0.95346 ns, hold +0.079121 ns, 70,865 cells, 6.9952 mW, electrical 28 of 28, slack 57 of 57, LVS 27 of 27 (after 49 minutes).
- drc: 3 of 3 items passed in 14,897 s. The main rules (front end 513 s, back end 656 s, wells 598 s, density 1,223 s) found no marker but the 794 Pad.fR markers where a bond pad meets its I/O cell, which sign-off notes and does not count. The six parts of the extra rules found no marker (table below).
- The project's own checks, which ``make signoff`` runs after the sign-off command with the run's typical SPEF and the final GDS, all passed with the figures of the sixth run's own-check run, the timing with the fill included (setup bound +0.663 ns, hold bound +0.072 ns in every mode). ``make signoff`` ended with status 0 at 03:40.

``runs/signoff_excerpt.txt`` holds the run's lines.

Extra rules
~~~~~~~~~~~

The deck's extra rules were run three times: on the GDS of release 1.0 (``signoff run`` with ``--only drc`` on the fourth run's build, with a copy of the configuration that sets ``extra_rules = true``), and within the sixth and the seventh run on the GDS of release 1.0.1. Sign-off splits the deck into parts and allows no marker in any of them. The seventh run is the only one in which every part ended; its times are those of its part logs.

.. list-table::
   :header-rows: 1

   * - Part of the extra rules
     - Rules
     - Release 1.0 GDS (dae2f275...)
     - Release 1.0.1 GDS (06c10f2e...), sixth run
     - Release 1.0.1 GDS (06c10f2e...), seventh run
   * - extra1, extra2, extra3
     - latch-up LU.a, LU.d, LU.d1
     - 0 markers
     - 0 markers
     - 0 markers (16 to 19 minutes each)
   * - extra4
     - latch-up LU.c, LU.c1
     - 0 markers, after 2 hours 45 minutes
     - 0 markers
     - 0 markers (2 hours 16 minutes)
   * - extra5
     - 88 rules: metal spacing to wide metal (M1.c to M5.d), metal fill (M1Fil to TM2Fil), via spacing (V1.b1 to V4.c1) and slits
     - 0 markers
     - 0 markers
     - 0 markers (12 minutes)
   * - extra0
     - 179 rules of the front end and the remaining layers (NWell, PWell:block, nBuLay, Activ, ThickGateOx, GatPoly and on)
     - not finished: stopped after 3 hours 52 minutes, when the machine ran short of memory with the sixth run and the release run beside it; it had reported its first 16 rules (NW.a to NBLB.d) with no marker and was at Act.c
     - not finished when the session landed, after 3 hours 35 minutes; no verdict
     - 0 markers in all 179 rules (3 hours 47 minutes)
   * - main rules (front end, back end, wells, density), for comparison
     - as in every whole run
     - 0 markers, Pad.fR 794 noted and not counted
     - 0 markers, Pad.fR 794 noted and not counted
     - 0 markers, Pad.fR 794 noted and not counted

Each part runs on one core over the whole die in flat mode, and extra0 is by far the longest. It did not finish in the first two runs, after 3 hours 52 minutes and 3 hours 35 minutes, and ended after 3 hours 47 minutes (13,637 s) in the seventh run, which was started at the beginning of a session with no other sign-off run beside it. Within extra0 the front-end rules take the time: its first 43 rules (NW.a to pSD.d, on the wells, Activ, gate poly and pSD over the flat die) took about 3 hours 36 minutes, and the remaining 136 rules 11 minutes. The part writes its log only at its end, so this progress was read every two minutes from its output buffer in memory.

Both runs keep the 794 Pad.fR markers of the main rules (466 on Metal2 and 59 to 92 on each layer above), which sign-off notes and does not count because the kit's bond pad breaks the rule against the kit's I/O cell. ``scripts/pad_pair.py`` places one ``sg13g2_IOPadOut16mA`` and one ``sg13g2_IOPadIn`` alone, each with the bond pad that abuts it in the chip and nothing else, and the kit's ``run_drc.py`` with the main rules finds Pad.fR on each pair alone: 11 markers at the output pad (Pad.fR_M2 6, and one each on Metal3 to TopMetal2) and 8 at the input pad (Pad.fR_M2 3, and one each above).

Release 1.1: release run and eighth whole run
---------------------------------------------

Release 1.1 adds the spare cells and the metal revision on release 1.0.1's outline (:doc:`spares`), and changes the labeler's branch request (:doc:`closure`). ``make gds THREADS=8`` built the layout of commit 8b5439b in the working checkout and in two clean clones, of 8b5439b and of the later 75719e1, and all three GDS files have the SHA-256 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3. Before the whole runs, ``signoff run --only placement,routing,slack,power,size,bench,exceptions,constrained,sdc,structure,clocks,electrical --record`` on the same layout renewed ``runs/signoff.csv``, since the spare cells moved the cell area (+2.4%) and the wire length (+2.1%) beyond the record's 2%.

The eighth whole run, ``make signoff THREADS=10`` with the deck's extra rules, was started in the first clean clone at 06:50 UTC on 25 December 2026. The clone was moved to commit 6cbd91a at the start and to 30deb6c while it ran, and neither move changed a layout or sign-off input. Every check but drc had passed after 39 minutes: setup +0.952 ns, hold +0.082 ns, electrical 28 of 28, slack 57 of 57, clocks 27 of 27, LVS 27 of 27, routing 6 of 6, gate simulation 24 of 24, equivalence, the RTL check (132 of 35,354 compare points on random cycles), power and IR drop (0.71 mV on VDD, 0.678 mV on VSS), and mutants 27 of 30 and 17 of 20. The main rules found no marker (794 Pad.fR noted and not counted, as before), and the extra rules' parts extra1 to extra5 none, in 10 to 15 minutes each and 1 hour 57 minutes for extra4. The part extra0 ended after 3 hours 30 minutes with no marker, and the run ended in **SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults** after 3 hours 48 minutes, with record 16 of 16 against the renewed ``runs/signoff.csv``. This is the verdict of release 1.1 with the deck's extra rules. ``make signoff`` then ran the own checks in the clone: scan shift, BIST, four-state, power, clock gating, idle selects, layout figures, clock slew and the spare check passed with the figures below, and the timing with the fill was still running when this record was committed.

The release run, ``signoff run signoff/grodno.toml --release -j 4``, was started in the same clone at 07:22 beside the whole run, with a watch that would have stopped it had the machine run short of memory (it never did). It ended in **SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults**, with record 16 of 16, after 1 hour 12 minutes. Its figures: setup +0.952143 ns, hold +0.081795 ns, 70,842 cells after synthesis, standard-cell area 1,404,785 um2, wire length 4,983,640 um, power 7.234 mW, drop 0.71 mV (0.059%), coverage 98.857% of lines and 96.745% of branches, mutants 27 of 30 and 17 of 20, no DRC marker of the main rules, LVS 27 of 27. ``runs/signoff_excerpt.txt`` holds its lines.

The own checks were run with ``make own_checks`` on the working checkout's layout, whose DEF and GDS equal the clone's, with the typical SPEF of the record run, which equals the whole run's but for its date line. All ten passed: scan shift through four chains of 2,772 and 2,773 flops, BIST with 9 of 9 faults, the four-state run, power (idle 10.7%, partial 29.9%, full load 6.11 mW in cells and 2.67 mW in SRAMs, estimates), 99.65% of 11,221 flops gated, no SRAM select in idle, layout figures (52.78% at the floorplan and 55.35% final with the spares), clock slew (worst 0.318 ns), the spare check and the timing with the fill (setup +0.925 ns and hold +0.073 ns over the four cases, +0.843 and +0.043 ns on one clock branch). The power check first failed there on the spare gates' tied clock pins and was run again after the fix of commit f87d7d4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup, slow corner
     - +0.953 ns (labeler branch gate)
     - +0.952 ns (plot FIFO read data)
   * - Hold, fast corner
     - +0.079 ns
     - +0.082 ns
   * - Power at sign-off
     - 6.995 mW
     - 7.234 mW
   * - Static drop, VDD
     - 0.7 mV (0.058%)
     - 0.71 mV (0.059%)
   * - Cells after synthesis
     - 70,865
     - 70,842
   * - Standard-cell area, final
     - 1,372,024 um2
     - 1,404,785 um2 (34,488 um2 of spares)
   * - Utilization, floorplan and final (own)
     - 52.13%, 54.58%
     - 52.78%, 55.35% with the spares; 51.97%, 54.54% without
   * - Idle and partial power ratio (estimate)
     - 12.6%, 30.8%
     - 10.7%, 29.9%
   * - Timing with the fill, setup and hold bounds
     - +0.663, +0.072 ns
     - +0.925, +0.073 ns; one branch +0.843, +0.043 ns
   * - Wire length
     - 4,881,036 um
     - 4,983,640 um
