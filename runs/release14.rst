Release 1.4: three repairs on new layouts
=========================================

Release 1.4 is base revision 0x12 (REVISION 0x0000_1200), laid out on every layer at 115.2 MHz (level ``grodno``) and as the 128 MHz grade (level ``grodno128``), on release 1.1's die, pads, pin order, keep-out, macro positions, grid and spare clusters. Its sources are those of release 1.2 (metal revision 1's select reset is now in the RTL) with three repairs. The figures below name the run and commit that made them. Both layouts break the kit's rule TM2.bR at the core ring, which the sign-off's DRC did not report, and are replaced by release 1.4.1 (``runs/release141.rst``).

Plot off the centre of mass
---------------------------

The moment record added w >> e to sum_w and (w r) >> e to sum_wr, each truncated on its own. At every exponent above 0 sum_w lost up to one unit a cell while sum_wr lost nothing comparable, so 16 sum_wr / sum_w grew with the exponent, and sum_wz drifted the same way against sum_w. A weight of 256 shifts exactly, so components of cells at amplitude 255 alone were right. The repair forms one scaled weight for all three sums from the cell's weight plus the remainder carried from the record formed last, and shifts the three totals together (specification, Moment record). The model and the RTL changed together, and the shapes case gained five scenes that eleven wrong arithmetic models each fail (commit 6c67936).

The design review of the release found the same fault once more in a merge: the record with the smaller exponent was shifted to the larger one with sum_w and sum_wr truncated apart. A run whose first cell finds no label above it opens a record that its next cell merges into the label above, so a slanted component (100 cells a sweep, one cell lower each sweep, 300 sweeps, exponent 7) closed 3.75 cells off from range 1,300 and 5.76 cells from 1,900, beyond the bound that the specification then stated. The shifted record now drops the same weight from its moments at the merging cell, and the bound counts merges (commit 87176dd). A scene of 99 first-contact merges in the shapes case fails the model without the rule.

The testbench's plot_centroid and plot_rain runs compare the NEW report's x and y with the centre of mass computed in the testbench from the cells sent (distances in cells):

.. list-table::
   :header-rows: 1

   * - Case
     - Tolerance
     - Released sources
     - First repair (6c67936)
     - Release 1.4
   * - 30 sweeps, ranges 1,300 to 1,399, amplitude 254
     - 1.00
     - 41.394 (x 11,126, y 156 for 10,794.85, 157.32)
     - 0.114 (x 10,794, y 157)
     - 0.114
   * - 10 sweeps, the same cells
     - 1.00
     - 9.108
     - 0.025
     - 0.025
   * - 30 sweeps, random amplitudes, ranges 1,000 to 1,099
     - 1.00
     - 14.123
     - 0.185
     - 0.185
   * - rain area, 1,024 cells over 200 sweeps, random amplitudes
     - 10.24
     - 1,108.794
     - 0.100
     - 0.100
   * - slanted, ranges 1,300 - k to 1,399 - k in sweep k, 300 sweeps
     - 3.99
     - 488.879
     - 3.746
     - 0.452

The released figures come from the testbench on a copy of release 1.1's sources (commit ea5889f, REVISION expected as 0x0000_1100), the others from the sources of the commits named. The first three cases run in the sign-off's bench (plot_centroid), the rain area and the slanted component in ``make bench_long`` (plot_rain and plot_slant, about 30 s each). The slanted case's 1% limit is loose enough that the first repair passes it too, so only the released sources fail it. The model gives every case within 0.03 to 0.54 cells, inside the specification's bound (``python3 tests/test_model.py``), and the sign-off's bench passes 17 of 17 on the cases it generates.

STATUS at the end of BIST
-------------------------

mbist cleared busy and raised its one-cycle done pulse on one edge, and the host registers turned the pulse into STATUS bit 2 one edge later, so one read sampled in between showed 0x00. Bit 1 of STATUS and CONTROL is now busy or done. The bist_status run restarts BIST 48 times and moves the read's sampling by one clk period each time across the end: on the released sources 1 read showed 0x00, 23 showed 0x02 and 24 showed 0x0C; on release 1.4 24 show 0x02 and 24 show 0x0C.

spi_cs_n at the end of a write
------------------------------

A rise of spi_cs_n 0 ns after the spi_sclk edge that samples the 32nd data bit clears the frame flops through the frame reset while the held registers take the write from them, and the timer times no path through a clear pin unless preset and clear arcs are enabled. ``make check_cs_race`` times it on the final layout, each corner in a session of its own, in func and bist, with the arcs enabled and spi_cs_n at its 0 ns minimum. No layout change was needed:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst hold slack (fast corner)
     - Endpoint
   * - Release 1.1 (router's extraction at every corner)
     - +0.428 ns
     - reg_wdata[14] through the clear of shift[13]
   * - Release 1.1 (sign-off's extraction of each corner)
     - +0.486 ns
     - the same
   * - Release 1.4, 115.2 MHz (its recorded run's extraction of each corner)
     - +0.631 ns
     - reg_wdata[31]
   * - Release 1.4, 128 MHz grade (the same)
     - +0.502 ns
     - reg_addr[4]

About 0.75 ns of the margin on release 1.1 is in the buffers that the removal repair puts on spi_cs_n, and the check guards the margin of every later layout. It fails unless each of the 40 held registers of the write (held_write, reg_addr, reg_wdata) is reached through a clear arc. The fault cases (``make check_cs_race_faults``) end as they should in 11 of 11 on the 115.2 MHz layout: spi_cs_n 1 ns early or late, a held clock at 10,000 times its resistance or without parasitics, a false path, the hold checks of eleven held registers disabled, every clear arc of the frame flops left out, missing corners, a foreign line and a missing report section. A twelfth case (commit b82def7) runs the check with a path limit of 100, below the layout's 137 endpoints, and sees the guard for a search cut short fire: 12 of 12 as expected on the same layout with its release run's extraction, 9 min 28 s at two threads. The first layouts of these sources (commit 6c67936) had +0.494 and +0.457 ns, the grade's worst at a scan lockup latch, before the check required every held register. Releases 1.2 and 1.3 were not timed.

Layouts
-------

A clean clone of commit f6fe31c built both layouts to the same GDS (56c20c53... at 115.2 MHz, 7d4d0bb7... for the grade) and DEF bytes as the working checkout. The pictures in ``runs/`` now show the layouts of release 1.4.1, which replace these (``runs/release141.rst``).

The 115.2 MHz layout needed one change of the routed repair: its first session's second round, after an undone first round, stopped with the router's internal error among buffer sites, so that session now repairs limits in one round (commit 4f5704f). The grade needed two steps of its own:

- Its clock lead put u_lb0's two clock pins on a leaf net whose buffer then drove 9 pins against the Liberty limit of 8, which the limits stage refused. The lead now passes over such a net (``LEAD_MAX_FANOUT``, commit f2781f5).
- A record run failed sign-off's clock-edge check at the typical corner: 154.8 ps against 150 ps at four flops of stage 4 of the moment accumulator, on a leaf whose buffer (sg13g2_buf_8) the placement had left 270 um from four of its six flops. The repair stages leave clock nets alone. A step after the limits stage (``flow/grade128_clock_slew.tcl``, commit 81572a7) sizes up each tree driver whose flop clock pins read over 0.155 ns at the slow corner in the router's extraction (which read 0.173 ns at the pin that sign-off read at 0.155 ns typical) and routes the changed nets again. On that layout it sized two drivers; on the layout of commit 87176dd it found no pin over its bound.

.. list-table::
   :header-rows: 1

   * - Layout (commit 87176dd)
     - Router's setup / hold at the final report
     - Recorded run: setup / hold
     - Cells after synthesis
     - Power (estimate)
   * - 115.2 MHz
     - +0.883 / +0.103 ns
     - +0.718 / +0.081 ns
     - 71,002
     - 7.127 mW
   * - 128 MHz grade
     - +0.520 / +0.108 ns
     - +0.410 / +0.093 ns
     - 71,277
     - 7.619 mW

Both recorded runs (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,electrical,clocks --record -j 4``) passed 11 of 11 checks. The worst setup path of the 115.2 MHz layout is in a gate lane of the association (g_lane[2] distance into second_d2, +0.718 ns), where release 1.1's was a macro read (+0.952 ns). The grade's is the moment accumulator's stage 6 (p5_absorbed_wz into result_record[33], +0.410 ns), the azimuth total and its shift choice.

Sign-off
--------

The release runs of both layouts, side by side in the working checkout at commit 64277e9 (layout inputs of commit 87176dd), each after its recorded run:

.. code-block:: text

   $ signoff run signoff/grodno.toml --release -j 4 --out build/signoff/base          # 14:23:27 to 15:57:31 UTC
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/grodno128.toml --release -j 4 --out build/signoff/grade128   # 14:27:46 to 16:05:07 UTC
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno128: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz grade
   * - Setup, slow corner / hold, fast corner
     - +0.718 / +0.081 ns
     - +0.410 / +0.093 ns
   * - Clock edge at the typical corner (limit 150 ps)
     - 121.8 ps
     - 98.7 ps
   * - Static IR drop at sign-off's power
     - 0.572 mV (0.048%) at 7.127 mW
     - 0.850 mV (0.071%) at 7.619 mW
   * - DRC main rules and density, LVS
     - 0 markers, 27 of 27
     - 0 markers, 27 of 27
   * - Coverage, mutants
     - 98.704% lines, 96.484% branches; 86.7% (26 of 30), 85% (17 of 20)
     - the same
   * - Netlist simulation, equivalence, RTL check
     - 24 of 24, 6 of 6, 7 of 7
     - 24 of 24, 6 of 6, 7 of 7

The own checks ran on the same layouts with the recorded runs' extraction, which is the release runs' extraction of the same DEF, and all passed (``runs/signoff_release14_excerpt.txt``):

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
     - 10.9% and 29.9% (6.41 and 2.96 mW)
   * - Clock gating, idle SRAM selects
     - 99.65% of 11,005 flops, 0 in 79,992 cycles
     - 99.65%, 0 in 79,997 cycles
   * - Utilization, floorplan and final
     - 52.68%, 55.15% (the run read a floorplan DEF of an earlier build and printed 51.98%; see ``runs/release141.rst``)
     - 52.60%, 55.55%
   * - Clock slew, slow corner
     - 0.304 ns (limit 0.64)
     - 0.331 ns (limit 0.59)
   * - Spare clusters
     - 132 of 132, 2.47% of the cell area, revision 0000
     - 132 of 132, 2.44%, revision 0000
   * - Timing with the fill, all nets / one clock branch
     - setup +0.645 / +0.592 ns, hold +0.077 / +0.053 ns
     - setup +0.239 / +0.165 ns, hold +0.090 / +0.062 ns
   * - spi_cs_n race, worst hold
     - +0.631 ns
     - +0.502 ns
   * - Reset levels (300 random starts)
     - 300 of 300
     - 300 of 300 at 7.8125 ns

Global routing left 240 gcell edges over the adjusted capacity on the 115.2 MHz layout and 458 on the grade (release 1.1: 114, release 1.3: 154), and detailed routing ended with 0 violations on both.

Whole runs with the deck's extra rules
--------------------------------------

The whole runs of both layouts, side by side in the working checkout at commit 28f4246 (layout inputs of commit 87176dd; the same GDS, DEF and synthesized netlists as the release runs, by the SHA-256 in each report), on 26 December:

.. code-block:: text

   $ signoff run signoff/grodno.toml -j 6 --out build/signoff/whole_grodno          # 18:04:27 to 21:44:31 UTC
   PASS  mutants      2 of 2 items passed, 5503 s
   PASS  drc          3 of 3 items passed, 13188 s
           note: not counted: 794 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/grodno128.toml -j 6 --out build/signoff/whole_grodno128    # 18:04:29 to 21:45:59 UTC
   PASS  mutants      2 of 2 items passed, 5810 s
   PASS  drc          3 of 3 items passed, 13274 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno128: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each drc ran 863 KLayout rules and the density rules, and found no marker in the front-end, back-end, well and density parts or in any of the six parts of the extra rules (extra0 to extra5). The 794 Pad.fR markers, all where the kit's bond pads meet their I/O cells, were noted and not counted, as on releases 1.1 to 1.3. Every other figure equals its release run's: setup +0.718 and +0.410 ns, hold +0.081 and +0.093 ns, power 7.127 and 7.619 mW, IR drop 0.572 and 0.850 mV, clock edge 121.8 and 98.7 ps, coverage 98.704% of lines and 96.484% of branches, mutants 86.7% and 85%, netlist simulation 24 of 24, equivalence 6 of 6, RTL check 7 of 7, LVS 27 of 27. The part extra0 took most of the time on one core each. Up to 10.7 GB of swap was in use, and at 18:35 UTC, the lowest point seen, 2.5 GB of memory was available.

During the runs, later commits changed the reference model, the race check, the reset-level script and the testbench. The design check ran before any of them, and the design file and the RTL did not change; the testbench change (commit fb6917b) reached the working checkout after both runs' bench, coverage, mutants, netlist simulation and RTL checks had ended, and the checks that ran after it read the GDS, the figures and ``runs/signoff.csv``, none of which changed.

Hand-off views
--------------

``make handoff HANDOFF_WHOLE_RUN=build/signoff/base THREADS=2`` and ``make grade128_handoff GRADE128_HANDOFF_RUN=build/signoff/grade128 THREADS=2`` built the views of both layouts from their release runs' extraction (16:16 to 16:58 UTC, side by side). Every check passed on both: the timing netlist equals the final netlist cell by cell and pin by pin (86,712 and 88,155 cells), the LEF has 42 pins with their bond pads and the die size, no shape lies in the keep-out, and the Liberty models of the slow, typical and fast corners, each written in a session of its own, give 97 arcs within 0.01 ps of full timing at 10 pF. The two LEF files are equal up to the obstruction shapes.

What was not run
----------------

``make signoff`` was not run as one command on release 1.4: its release runs and own checks ran as separate commands, side by side. CI (``.ci/run`` on a clean clone of commit 81572a7, empty HOME, THREADS=4) passed 19 steps in 27 min 32 s on a machine that was building both layouts and running sign-off beside it; later commits add the slanted bench run, the merge rule and the check's held-register count. CI on a clean clone of commit c506f1c (empty HOME, THREADS=6), which adds the reset runs at 125 ns and the pending-rows test, passed 20 steps in 22 min 38 s beside the DRC of both whole runs.
