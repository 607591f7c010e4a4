Release 1.4.2: drivers of long wires into the macros
====================================================

Release 1.4.2 takes release 1.4.1's layouts at both speeds (levels ``grodno`` and ``grodno128``) up to the limits stage and adds one more stage after it, which sizes up or buffers the weak drivers of long wires on the worst paths into the SRAMs; fill cells, final netlist and GDS are built again. The RTL, the function, REVISION (0x0000_1200) and the inputs of every stage up to the limits stage are release 1.4.1's; the router's worst slack entering the new stage equals release 1.4.1's final report on both layouts (+0.887 / +0.059 ns and +0.579 / +0.107 ns). The figures below name the run and commit that made them.

The miss
--------

The own fill-timing check (``make check_fill_timing``, part of ``make own_checks``) failed on release 1.4.1's grade, in the own checks of that release, with the parasitics of its recorded run:

.. code-block:: text

   fill_timing: func setup: none +0.408, fill +0.031, clocks +0.361, data +0.078 ns; bound +0.031 ns
   CHECK fill_timing: FAIL func setup one clock branch -0.028 ns at u_core.u_moment_acc.u_ma0.u_macro/A_DIN[16];
     bist setup one clock branch -0.028 ns at u_core.u_moment_acc.u_ma0.u_macro/A_DIN[16]; one clock branch setup
     func -0.028, shift +14.992, bist -0.028 ns; one clock branch hold func +0.062, shift +0.062, bist +0.062 ns
     (grade128 final netlist)

The first row of its ``branch_func_setup.tsv`` gives the bound: +0.078 ns with grounded fill on the data nets, less 0.106 ns that the fill adds to the clock pin of the launching register, ``u_core.u_clock_reset.init_walk$_DFFE_PN0P_``. Release 1.4's grade had +0.165 ns there. The 115.2 MHz layout of release 1.4.1 passed, with a hold bound on one clock branch of +0.005 ns at u_ma0's A_DIN[40].

Diagnosis
---------

The path was timed again in a session of OpenROAD with the project's hand-off loader, on the final DEF, the grade's func constraints and the check's data-only parasitics at the slow corner (``report_checks -path_delay max -to u_core.u_moment_acc.u_ma0.u_macro/A_DIN[16] -fields {slew cap input_pins fanout}``). Its end, in ns and pF, with the columns cut to load, edge, delay and time:

.. code-block:: text

   Cap     Slew    Delay   Time    Pin
   0.272   0.868   0.690   6.664 ^ rebuffer18674/X (sg13g2_buf_2)
           0.911   0.159   6.823 ^ rebuffer18675/A (sg13g2_buf_2)
   ...
   0.121   0.765   0.698   8.679 ^ _074464_/X (sg13g2_and2_1)
           0.768   0.046   8.725 ^ rebuffer16043/A (sg13g2_buf_1)
   0.028   0.190   0.418   9.143 ^ rebuffer16043/X (sg13g2_buf_1)
   0.008   0.086   0.704   9.851 ^ hold20042/X (sg13g2_dlygate4sd3_1)
                           9.851 ^ u_core.u_moment_acc.u_ma0.u_macro/A_DIN[16]
                           0.078   slack (MET)

The path carries init_walk to the write data of the moment record memory: a chain of repair buffers with a buf_2 on 0.272 pF, then the and2_1 of the write data's select on 0.121 pF to a buf_1 254 um away and a 0.70 ns hold buffer at the macro pin. The two weak drivers on long wires make edges of 0.87 and 0.77 ns, and grounded fill adds to a stage about the driver's resistance times the fill's capacitance, so these two stages took most of the 0.33 ns that the fill cost the path. The same pattern ran through the paths into the macros on both layouts: the fill took more than 0.2 ns from 211 of the grade's 1,040 timed macro inputs and from 285 of the 115.2 MHz layout's. The router's extraction gave the and2_1's net 0.05 pF of wire at detailed route and 0.10 pF in the final database, after the later repair stages had routed it again, and it timed the path at +0.792 ns (sign-off's extraction +0.408 ns), above the routed repair's setup margin of 0.6 ns, so no stage mended it.

The launch register's clock runs through the gate of the clock and reset unit and arrives 1.38 ns after the macro's clock, which the grade's clock lead moves up its branch. That skew is the grade's design and was left alone.

The mend
--------

A new stage, ``make drivers`` (``flow/eco_drivers.tcl``, settings in ``flow/drivers.mk``), runs on the routed database after the limits stage, in func at both corners with the router's extraction. It finds the worst setup path into every SRAM input but the clocks (1,958 pins, 1,040 with a timed path) and takes every cell on those paths whose output edge at the slow corner is over 0.3 ns (``DRIVER_MAX_SLEW``). A cell that has stronger cells of its kind is sized to the smallest of them that brings its edge within the bound, or to the one that gains most. A cell that stays slow, or has no stronger kind (a register, an and2_2, an o21ai_1), gets a buffer after it at its own place, sized the same way from buf_2 to buf_16. A change is kept only where it gains setup through the cell and the hold slack through the cell stays at 0.1 ns (``DRIVER_HOLD_FLOOR``) or, where it was below, does not fall. Two rounds run, each followed by legalization and incremental global and detailed routing, and the stage fails on a slew, capacitance or fanout violation or a negative slack. Registers, clock gates, delay cells and pads keep their cells.

.. list-table::
   :header-rows: 1

   * - Layout
     - Drivers over 0.3 ns, round 1 / round 2 / after
     - Cells sized up
     - Buffers added
     - Router's worst slack before and after the stage
   * - 115.2 MHz
     - 272 / 54 / 25
     - 155 (inv_1 to inv_2 35, buf_1 to buf_2 32, buf_2 to buf_4 26, inv_2 to inv_4 21, others 41)
     - 133 (buf_2 110, buf_4 15, buf_8 1, buf_16 7)
     - setup +0.887 ns, hold +0.059 ns, both unchanged
   * - 128 MHz grade
     - 152 / 7 / 2
     - 103 (inv_1 to inv_2 26, buf_1 to buf_2 20, inv_2 to inv_4 20, buf_2 to buf_4 14, others 23)
     - 54 (buf_2 43, buf_4 10, buf_8 1)
     - setup +0.579 to +0.578 ns, hold +0.107 ns

On the grade's path the buf_2 became a buf_8 (edge 0.21 ns), the and2_1 an and2_2 with a buf_4 after it, and the repair buffer rebuffer11496 a buf_2. The drivers left over 0.3 ns are those where no change gained setup within the hold floor: 25 on the 115.2 MHz layout and 2 on the grade, all on paths with at least 2.54 ns of setup slack at the router's extraction (a survey of the stage's output database with the same search).

``make gds THREADS=7`` and ``make grade128 THREADS=7`` at commit 8cb8da0 gave GDS ba3450168edf5637a4cf3d265c20c9d4567ab88e3f2f31257308ebf88ec4252f (115.2 MHz) and 6674877c64526fb81d2a64744ad7d3747136ba41f9b952b3b2a0b7ed9a95125d (grade), DEF c494bb2e... and 27f8b834.... A clean clone of commit 8cb8da0 built both with THREADS=3 to the same GDS and DEF bytes. Global routing is before the stage and keeps release 1.4.1's overflow (249 and 519 gcell edges); detailed routing and the stage's incremental routes ended with 0 violations.

Figures before and after
------------------------

Sign-off's extraction of the new layouts first came from ``signoff run signoff/grodno.toml --only parasitics,slack`` and the same for ``signoff/grodno128.toml`` (commit 8cb8da0's layouts), and ``scripts/fill_timing.py`` ran on them in a work folder of its own with a copy of ``signoff/pending``; the check in ``make signoff`` below repeated the figures. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz, 1.4.1
     - 115.2 MHz, 1.4.2
     - Grade, 1.4.1
     - Grade, 1.4.2
   * - Setup, no fill (sign-off) / hold
     - +0.813 / +0.042
     - +0.811 / +0.042
     - +0.408 / +0.097
     - +0.591 / +0.097
   * - Setup with fill on every net / on the data nets alone
     - +0.779 / +0.790
     - +0.778 / +0.790
     - +0.031 / +0.078
     - +0.571 / +0.563
   * - Hold with fill on the clock nets alone
     - +0.029
     - +0.029
     - +0.095
     - +0.090
   * - Setup on one clock branch
     - +0.712
     - +0.710
     - -0.028 (u_ma0 A_DIN[16])
     - +0.505 (u_assoc state[0])
   * - Hold on one clock branch
     - +0.005 (u_ma0 A_DIN[40])
     - +0.005 (u_ma0 A_DIN[40])
     - +0.062
     - +0.062
   * - Worst one-branch setup bound at an SRAM input
     - +0.935 (u_tt0 A_DIN[41])
     - +1.524 (u_tt1 A_DIN[13])
     - -0.028 (u_ma0 A_DIN[16])
     - +0.706 (u_lb1 A_DIN[6])
   * - SRAM inputs whose setup the fill on the data nets cuts by more than 0.2 / 0.3 ns (of 1,040)
     - 285 / 158
     - 217 / 97
     - 211 / 43
     - 196 / 11

The path from init_walk to u_ma0's A_DIN[16] now has +1.150 ns with fill on the data nets (+0.078 ns before). The grade's worst setup end with fill is no longer an SRAM input but the association state register, and the 115.2 MHz layout's hold bound on one clock branch keeps its +0.005 ns at the same end, whose paths the hold floor kept the stage from touching.

Recorded runs (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,electrical,clocks --record -j 4``, commit 8cb8da0, 18:00 to 18:11 UTC on 27 December) passed 11 of 11 checks on each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz, 1.4.1
     - 115.2 MHz, 1.4.2
     - Grade, 1.4.1
     - Grade, 1.4.2
   * - Cell area
     - 1,390,215 um2
     - 1,392,488 um2
     - 1,413,739 um2
     - 1,414,651 um2
   * - Wire length
     - 4,984,520 um
     - 4,984,129 um
     - 5,042,500 um
     - 5,040,235 um
   * - Power at sign-off's workload (estimate)
     - 7.123 mW
     - 7.130 mW
     - 7.943 mW
     - 7.942 mW

Sign-off
--------

One ``make signoff THREADS=8`` in the working checkout at commit 40029b4 (``scripts/signoff_all.sh 8``, from 18:13:09 UTC on 27 December) ran the release runs of both layouts side by side, each followed by the own checks and reset levels of its layout with its own run's extraction (``runs/signoff_release142_excerpt.txt``):

.. code-block:: text

   base release sign-off ended 19:21:00: SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults
   grade128 release sign-off ended 19:23:28: SIGNOFF PASS grodno128: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ran ``signoff run signoff/<level>.toml --release -j 4``; record passed 16 of 16 items on each, against the recorded runs above. The drc check's items are the own deck (``own/tm2_wide_space``), the GDS against the database and the kit's deck with 591 rules and density, without the extra rules; the 794 Pad.fR markers where the kit's bond pads meet their I/O cells were noted and not counted, as before. The lowest free memory of the run is in the excerpt.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz grade
   * - Setup, slow corner / hold, fast corner
     - +0.811 ns (u_mt A_DOUT[9] into rdata[9]) / +0.042 ns (result_record[40] into u_ma0 A_DIN[40])
     - +0.591 ns (a gate lane's near_d2[2] into the association state) / +0.097 ns (into result_record[28]'s scan input)
   * - Clock edge at the typical corner (limit 150 ps)
     - 120.7 ps
     - 95.3 ps
   * - Static IR drop at sign-off's power (estimate)
     - 0.706 mV (0.059%, VDD, at _070269_) at 7.130 mW; VSS 0.547 mV
     - 0.842 mV (0.070%, VSS) at 7.942 mW; VDD 0.800 mV
   * - DRC main rules, density and own deck, LVS
     - 0 markers, 27 of 27 (561,564 instances, 86,421 nets)
     - 0 markers, 27 of 27 (557,465 instances, 88,437 nets)
   * - Coverage, mutants
     - 98.704% lines, 96.484% branches; 86.7% (26 of 30), 85% (17 of 20)
     - the same
   * - Netlist simulation, equivalence, RTL check
     - 24 of 24, 6 of 6, 7 of 7 (174 of 34,694 compare points on random cycles)
     - 24 of 24, 6 of 6, 7 of 7 (177 of 34,694)
   * - Bench runs (sign-off's note)
     - 42 s
     - 45 s

The 115.2 MHz layout's static drop was 0.570 mV on release 1.4.1; the worst point moved to an and2_1 of the synthesized logic at 1,181 by 979 um. The cause was not analysed.

Own checks
----------

The own checks of ``make signoff`` (``make own_checks`` with the base's absolute paths, ``make grade128_own_checks``, then ``make check_reset_levels`` and ``make grade128_reset_levels``):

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
     - 52.68%, 55.06%
     - 52.60%, 55.58%
   * - Clock slew, slow corner
     - 0.304 ns (limit 0.64)
     - 0.341 ns (limit 0.59)
   * - Spare clusters
     - 132 of 132, 2.48% of the cell area, farthest cell 143.0 um, revision 0000
     - 132 of 132, 2.44%, 142.7 um, revision 0000
   * - Timing with the fill, bound over the four cases, setup / hold
     - +0.778 / +0.029 ns
     - +0.563 / +0.090 ns
   * - Timing with the fill on one clock branch, setup / hold
     - +0.710 / +0.005 ns
     - +0.505 / +0.062 ns
   * - spi_cs_n race, worst hold
     - +0.671 ns (reg_wdata[31])
     - +0.400 ns (reg_addr[3])
   * - Reset levels (300 random starts)
     - 300 of 300 (rst_n low 140 ns)
     - 300 of 300 (rst_n low 125 ns)

The grade's fill-timing check passed, and it took its row own_fill_timing_grade128 out of ``signoff/pending`` itself (``pending.clear``), so the list keeps only limit_cells.

Hand-off views
--------------

``make handoff HANDOFF_WHOLE_RUN=build/signoff/base THREADS=2`` and ``make grade128_handoff GRADE128_HANDOFF_RUN=build/signoff/grade128 THREADS=2`` (from 19:55 UTC, side by side with the last own checks) built the views of both layouts from their release runs' extraction. Every check passed on both: the timing netlist equals the final netlist cell by cell and pin by pin (85,993 and 88,009 cells), the LEF has 42 pins with their bond pads and the die size, no shape lies in the keep-out, and the Liberty models of the slow, typical and fast corners give 97 arcs within 0.01 ps of full timing at 10 pF. The two LEF files are equal up to the obstruction shapes.

What was not run
----------------

No whole run was made on release 1.4.2, and the deck's extra DRC rules were not run on either layout (about 4.5 hours each on one core); the last run with them to the end is release 1.4's. The race check's fault cases (``make check_cs_race_faults``) were not run again on the new layouts. The drivers stage judges hold in func only and with the router's extraction; the release runs judge shift and bist and sign-off's extraction. No other attempt at the miss was laid out: the stage above was the first, and it met the check.
