Release 1.4.1: core ring spacing, moment record readback
========================================================

Release 1.4.1 lays out release 1.4's sources again at both speeds (levels ``grodno`` and ``grodno128``) with the two lines of the core ring 5 um apart, and the testbench reads moment records back over SPI. The RTL, the function and REVISION (0x0000_1200) are release 1.4's. The figures below name the run and commit that made them.

Core ring against TM2.bR
------------------------

The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the parallel run is longer than 50.0 um. The core ring's two 10 um lines stood 2 um apart (``add_pdn_ring -spacings 2.0``), and on TopMetal2 they run side by side along the north and south sides for over 2,100 um, so both layouts of release 1.4 broke the rule twice. The sign-off's DRC found no marker, and the kit deck's form of the rule, run alone with KLayout 0.30.8 on the release 1.4 GDS, found none either: it measures TopMetal2 against its own wide part, where the coincident edge of the second line shields the gap, and with shielding off the same form finds both gaps. ``scripts/tm2_wide_space.drc`` measures the same rule without shielding and is now an own deck of both sign-off configurations (``[decks] own``).

.. list-table::
   :header-rows: 1

   * - GDS
     - ``scripts/tm2_wide_space.drc``
   * - release 1.4, 115.2 MHz (56c20c53...)
     - 2 markers: x = 343.80 to 2,465.16 um at y = 346.38 to 348.38 um and at y = 2,460.16 to 2,462.16 um
   * - release 1.4, 128 MHz grade (7d4d0bb7...)
     - the same 2 markers
   * - release 1.4.1, both layouts
     - no marker (alone, and as the item own/tm2_wide_space of both release runs below)

``flow/pdn.tcl`` now sets ``-spacings 5.0``. The VSS line keeps its place 4.5 um outside the core edge, and the VDD line moves out by 3 um, to 333.38 to 343.38 um on the south and west and 2,465.16 to 2,475.16 um (north) and 2,465.58 to 2,475.58 um (east). It stays 13 um inside the pads, and every supply source point of the sign-off's drop analysis still lies on its line. The straps and rails are as before. The change of the floorplan stage moves every later stage, so both layouts are new on every layer.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Router's setup / hold at the final report
     - Recorded run: setup / hold
     - Global route overflow
     - Power (estimate)
   * - 115.2 MHz, release 1.4
     - +0.883 / +0.103 ns
     - +0.718 / +0.081 ns
     - 240 gcell edges
     - 7.127 mW
   * - 115.2 MHz, release 1.4.1
     - +0.887 / +0.059 ns
     - +0.813 / +0.042 ns
     - 249 gcell edges
     - 7.123 mW
   * - 128 MHz grade, release 1.4
     - +0.520 / +0.108 ns
     - +0.410 / +0.093 ns
     - 458 gcell edges
     - 7.619 mW
   * - 128 MHz grade, release 1.4.1
     - +0.579 / +0.107 ns
     - +0.408 / +0.097 ns
     - 519 gcell edges
     - 7.943 mW

Detailed routing ended with 0 violations on both. ``make gds THREADS=8`` and ``make grade128 THREADS=6`` at commit 9ed2f1d gave GDS b0417346909fe0cb6ecfdc994313a40723000ba07a613a04e4daa5c6d126ea5e (115.2 MHz) and bcf2d395d259e37fb90d7189c211c39080780979ab95f9d28122c0273a0ff454 (grade), DEF e6ea9642... and 06ff2ce5.... A clean clone of commit 9f422aa built both with THREADS=8 to the same GDS and DEF bytes. The same make commands at commit caffbbe, on the same machine and before the change, rebuilt release 1.4's GDS to its release bytes (56c20c53... and 7d4d0bb7...).

Both recorded runs (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,electrical,clocks --record -j 4``, commit c8f8a54, 11:33 to 11:56 UTC on 27 December) passed 11 of 11 checks. The grade's power at sign-off's workload is 1.115 times the 115.2 MHz layout's, near the clock ratio of 1.111, and every group of cells (clock tree and gates, flops, pads, other cells, SRAMs) is 1.09 to 1.16 times its counterpart. Release 1.4's grade gave 1.069 times; its power reports were not kept, so the cause of the difference was not found.

The pictures of these layouts were replaced by those of release 1.4.2 (``runs/grodno_layout.png`` and ``runs/release142_grade128_layout.png``), which differ from them only by the drivers stage's cells. Release 1.4.1 is replaced by release 1.4.2 (:doc:`release142`), because its grade misses timing with the metal fill on one clock branch (below).

Moment record readback
----------------------

Two faults of the moment accumulator moved no plot word and passed every CI step: rmax from the absorbed operand in every update, and half the absorbed az_lo rebased in a merge. The testbench now reads the moment records that a case lists back from u_ma0 and u_ma1 after the case and compares all 128 bits with the reference model. The shapes case lists three records and fails with either fault (``runs/mutants.rst``, Faults that move no plot). The sign-off's bench then takes 70 to 75 s together on a loaded machine, against 46 to 62 s before.

Sign-off
--------

The release runs of both layouts, in the working checkout at commit 9f422aa (layout inputs of commit 9ed2f1d), each after its recorded run:

.. code-block:: text

   $ signoff run signoff/grodno.toml --release -j 4 --out build/signoff/base          # 11:57:26 to 14:06:11 UTC
   PASS  drc          4 of 4 items passed, 4884 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/grodno128.toml --release -j 4 --out build/signoff/grade128   # 13:32:17 to 15:07:28 UTC
   PASS  drc          4 of 4 items passed, 4769 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno128: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check's items are the own deck (``own/tm2_wide_space``, 1 rule), the GDS against the database (wires and cells) and the kit's deck with 591 rules and density; the 794 Pad.fR markers where the kit's bond pads meet their I/O cells were noted and not counted, as before. The grade's first release run, started at 11:57:27 beside the other, was killed by the kernel for want of memory at about 12:30 UTC, while both release runs, two DRC runs with the extra rules and the own checks of both layouts ran at once and the swap was full. Its log ends after equiv, with nothing failed. The DRC run of the grade with the extra rules was stopped to make room, and the grade's release run was started again at 13:32:17.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz grade
   * - Setup, slow corner / hold, fast corner
     - +0.813 / +0.042 ns
     - +0.408 / +0.097 ns
   * - Clock edge at the typical corner (limit 150 ps)
     - 120.7 ps
     - 95.3 ps
   * - Static IR drop at sign-off's power
     - 0.570 mV (0.048%) at 7.123 mW
     - 0.842 mV (0.070%) at sign-off's 7.943 mW (estimate)
   * - DRC main rules, density and own deck, LVS
     - 0 markers, 27 of 27
     - 0 markers, 27 of 27
   * - Coverage, mutants
     - 98.704% lines, 96.484% branches; 86.7% (26 of 30), 85% (17 of 20)
     - the same
   * - Netlist simulation, equivalence, RTL check
     - 24 of 24, 6 of 6, 7 of 7
     - 24 of 24, 6 of 6, 7 of 7

Own checks
----------

The own checks ran on both layouts with the recorded runs' extraction, which extracts the same DEF as the release runs (``runs/signoff_release141_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - 115.2 MHz
     - 128 MHz grade
   * - Scan shift, BIST, four-state
     - four chains of 2,718 and 2,719 flops in stitch order, 9 of 9 faults, no unknown sample
     - the same
   * - Power, idle and partial load (estimate)
     - 11.1% and 30.1% (full load 6.00 mW cells, 2.67 mW SRAMs)
     - 13.1% and 31.1% (6.73 and 2.96 mW)
   * - Clock gating, idle SRAM selects
     - 99.65% of 11,005 flops, 0 in 79,992 cycles
     - 99.65%, 0 in 79,997 cycles
   * - Utilization, floorplan and final
     - 52.68%, 55.00%
     - 52.60%, 55.56%
   * - Clock slew, slow corner
     - 0.304 ns (limit 0.64)
     - 0.341 ns (limit 0.59)
   * - Spare clusters
     - 132 of 132, 2.48% of the cell area, revision 0000
     - 132 of 132, 2.44%, revision 0000
   * - Timing with the fill on every net, setup / hold
     - +0.779 / +0.063 ns (hold +0.029 ns with fill on the clock nets alone)
     - +0.031 / +0.095 ns
   * - Timing with the fill on one clock branch, setup / hold
     - +0.712 / +0.005 ns
     - -0.028 / +0.062 ns, not met
   * - spi_cs_n race, worst hold
     - +0.671 ns (reg_wdata[31])
     - +0.400 ns (reg_addr[3])
   * - Reset levels (300 random starts)
     - 300 of 300
     - 300 of 300

The grade's miss is on the path from init_walk to u_ma0's A_DIN[16], the grade's worst setup path in sign-off (+0.408 ns). Its last stages are an and2_1 driving 116 fF, a buf_1 and a 0.69 ns hold buffer at the macro pin, whose clock leads by the grade's macro clock lead, and grounded fill on the data nets takes 0.33 ns from it (+0.078 ns). The launch register's clock pin gains 0.106 ns of fill delay, and with the capture branch taken without fill the bound is -0.028 ns. Release 1.4's grade had +0.165 ns on one clock branch. No repair was made in this release, and the item stands in ``signoff/pending`` (own_fill_timing_grade128). The fill-timing check wrote no row of ``signoff/pending`` before this release; it now keeps one while it misses, like the other own checks, and was run again with ``FILL_TIMING_OPTIONS=--reuse`` on both layouts to write the grade's row.

The first run of the 115.2 MHz layout's own checks stopped at the layout figures, because ``build/flow/floorplan.def`` did not exist: ``make gds`` does not write it, and the own checks, given absolute paths, do not remake it. After ``make build/flow/floorplan.def`` the check passed. Release 1.4's run had found a floorplan DEF left from an earlier build and printed 51.98% at the floorplan. The floorplan of release 1.4's sources, made again at commit caffbbe on 27 December, gives 52.68% with release 1.4's final DEF, as release 1.4.1 does.

Hand-off views
--------------

``make handoff HANDOFF_WHOLE_RUN=build/signoff/base THREADS=2`` (14:06 to 14:59 UTC) and ``make grade128_handoff GRADE128_HANDOFF_RUN=build/signoff/grade128 THREADS=2`` (15:08 to 16:00 UTC) built the views of both layouts from their release runs' extraction. Every check passed on both: the timing netlist equals the final netlist cell by cell and pin by pin (85,860 and 87,955 cells), the LEF has 42 pins with their bond pads and the die size, no shape lies in the keep-out, and the Liberty models of the slow, typical and fast corners give 97 arcs within 0.01 ps of full timing at 10 pF. The two LEF files are equal up to the obstruction shapes. The keep-out check lists the strap ends at the keep-out's south and west edges at the positions that the integration notes give (Analog keep-out).

DRC with the extra rules
------------------------

``signoff run signoff/grodno.toml --only drc -j 4 --out build/signoff/drc_base141`` and the same for ``signoff/grodno128.toml`` started at 11:27 UTC in a worktree of commit 9ed2f1d on the same GDS, to run the deck's extra rules, which the release runs leave out at this size. The grade's was stopped at 13:31 to make room in memory for its release run (see Sign-off). The 115.2 MHz layout's run had ended every part but one when the release was landed at 16:20 UTC: no marker in the front-end, back-end (794 Pad.fR at the kit's bond pads aside), well and density parts, the own deck or the extra parts extra1 to extra5. The part extra0 (front-end and remaining rules, on one core over the flat die) had run 4 hours 36 minutes and not ended; on release 1.4 it took about 3 hours 40 minutes on a less loaded machine. The run gives no verdict, so the extra rules are not signed off on release 1.4.1.

What was not run
----------------

No whole run was made on release 1.4.1, and ``make signoff`` was not run as one command: the recorded runs, the release runs, the own checks, the reset levels and the hand-off views ran as separate commands, partly side by side. The grade's fill-timing miss was not repaired. CI (``.ci/run`` on a clean clone of commit c8f8a54, empty HOME, THREADS=6) passed 20 steps in 47 min 33 s, beside both recorded runs, both release runs and the two DRC runs with the extra rules; later commits change the figures record, the fill-timing check's pending row, documents and run records. The race check's fault cases (``make check_cs_race_faults``) were not run again on the new layouts, and the spare and scan-chain fault cases ran in CI on the placed design only.
