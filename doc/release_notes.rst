Grodno release notes
====================

Grodno is the plot extractor and target tracker of a marine navigation radar processor, delivered as one IHP SG13G2 die of 2,808.96 by 2,808.54 um with 72 pad positions, nine SRAMs and a 115.2 MHz core clock, and as a 128 MHz speed grade on a layout of its own.

Release 1.4.2
-------------

Release 1.4.2 replaces both layouts of release 1.4.1. They are release 1.4.1's layouts up to the limits stage, followed by a new stage that sizes up or buffers the weak drivers of long wires on the worst setup paths into the SRAMs, and the fill cells, final netlist and GDS built again. A cell on such a path whose output edge at the slow corner is over 0.3 ns gets the smallest stronger cell of its kind that brings the edge within that bound, or a buffer after it where it stays slow, as long as that gains setup and keeps the hold slack through the cell at 0.1 ns or, where it was below, does not lower it. These are the stages where the metal fill, which sign-off's extraction does not see, costs most delay. On the grade 103 cells were sized up and 54 buffers added, and at 115.2 MHz 155 and 133. The RTL, the function and REVISION (0x0000_1200) are release 1.4's, so a host cannot tell the releases apart. Release 1.4.1's grade does not meet timing with the metal fill, and release 1.4.1's GDS must not be used.

For a board nothing changes from release 1.4. The integrator takes the new GDS and timing views; the LEF keeps the die size, the 42 pins and release 1.4.1's ring.

Sign-off: one ``make signoff THREADS=8`` (working checkout at commit 40029b4, 18:13:09 to 20:17:56 UTC on 27 December) ran the release runs of both layouts side by side, ``signoff run signoff/grodno.toml --release`` and ``signoff run signoff/grodno128.toml --release``. They ended in SIGNOFF PASS grodno and SIGNOFF PASS grodno128, each with 30 checks passed and record 16 of 16, with no marker in the main rules, the density rules or the own TM2.bR deck (the 794 Pad.fR markers where the kit's bond pads meet their I/O cells noted and not counted). Every own check that followed passed on both layouts, the timing with the metal fill on one clock branch among them, and 300 of 300 reset-level starts. The deck's extra DRC rules were not run on release 1.4.2, and no whole run was made (``runs/release142.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.2, 115.2 MHz
     - 1.4.2, 128 MHz grade
     - 1.4.1, 115.2 MHz
     - 1.4.1, 128 MHz grade
   * - Setup, slow corner with 5% OCV / hold, fast corner
     - +0.811 / +0.042 ns
     - +0.591 / +0.097 ns
     - +0.813 / +0.042 ns
     - +0.408 / +0.097 ns
   * - Timing with the metal fill, bound over every net, clock nets alone and data nets alone, setup / hold
     - +0.778 / +0.029 ns
     - +0.563 / +0.090 ns
     - +0.779 / +0.029 ns
     - +0.031 / +0.095 ns
   * - Timing with the metal fill on one clock branch, setup / hold
     - +0.710 / +0.005 ns
     - +0.505 / +0.062 ns
     - +0.712 / +0.005 ns
     - -0.028 (not met) / +0.062 ns
   * - Power at sign-off's workload (estimate), IR drop
     - 7.130 mW, 0.706 mV
     - 7.942 mW, 0.842 mV
     - 7.123 mW, 0.570 mV
     - 7.943 mW, 0.842 mV
   * - Idle and partial-load power (estimate)
     - 11.1%, 30.1%
     - 13.1%, 31.1%
     - 11.1%, 30.1%
     - 13.1%, 31.1%
   * - Utilization at the floorplan, final
     - 52.68%, 55.06%
     - 52.60%, 55.58%
     - 52.68%, 55.00%
     - 52.60%, 55.56%
   * - Cell area at sign-off
     - 1,392,488 um2
     - 1,414,651 um2
     - 1,390,215 um2
     - 1,413,739 um2

SHA-256 of the ``grodno.gds`` of release 1.4.2, as built by ``make gds THREADS=7`` and ``make grade128 THREADS=7`` in the working checkout at commit 8cb8da0: ba3450168edf5637a4cf3d265c20c9d4567ab88e3f2f31257308ebf88ec4252f (115.2 MHz) and 6674877c64526fb81d2a64744ad7d3747136ba41f9b952b3b2a0b7ed9a95125d (128 MHz grade). A clean clone of commit 8cb8da0 built both with THREADS=3 to the same GDS and DEF bytes.

Release 1.4.1
-------------

Release 1.4.1 is replaced by release 1.4.2. It replaced both layouts of release 1.4. The two 10 um lines of the core ring now stand 5 um apart, where they stood 2 um apart. On TopMetal2 they run side by side along the north and south sides, and the kit's rule TM2.bR asks for 5 um beside a line wider than 5 um over a parallel run of more than 50 um. The sign-off's DRC did not report the gaps, because the kit deck's form of the rule takes them as shielded by the lines' own edges, so the sign-off now runs the rule once more as an own deck. It finds both gaps on each GDS of release 1.4 and none on release 1.4.1's (``runs/release141.rst``). The VDD line lies 3 um further out, and both layouts are new on every layer. The RTL, the function and REVISION (0x0000_1200) are release 1.4's, so a host cannot tell the two releases apart, and release 1.4's GDS must not be used.

The testbench now reads moment records back over SPI after a case and compares them with the reference model. This catches two faults of the moment accumulator that move no plot word and passed every earlier test (``runs/mutants.rst``).

For a board nothing changes from release 1.4. The integrator takes the new GDS, LEF and timing views. The LEF keeps the die size and its 42 pins, and the VDD line of the ring along the north and east edges of the analog keep-out lies 3 um further from the core (Integration notes, Analog keep-out).

Sign-off: the release runs of both layouts (``signoff run signoff/grodno.toml --release`` and ``signoff run signoff/grodno128.toml --release``, layouts of commit 9ed2f1d, working checkout at commit 9f422aa on 27 December) ended in SIGNOFF PASS grodno and SIGNOFF PASS grodno128, each with 30 checks passed and record 16 of 16, with no marker in the main rules, the density rules or the own TM2.bR deck (the 794 Pad.fR markers where the kit's bond pads meet their I/O cells noted and not counted). Every own check passed on the 115.2 MHz layout. On the grade every own check passed but the timing with the metal fill on one clock branch (below). A DRC run alone with the extra rules on the 115.2 MHz layout found no marker in five of their six parts, and the sixth (extra0) had not ended when the release was landed; the grade's was stopped to make room in memory, and no whole run was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1, 115.2 MHz
     - 1.4.1, 128 MHz grade
     - 1.4, 115.2 MHz
     - 1.4, 128 MHz grade
   * - Setup, slow corner with 5% OCV / hold, fast corner
     - +0.813 / +0.042 ns
     - +0.408 / +0.097 ns
     - +0.718 / +0.081 ns
     - +0.410 / +0.093 ns
   * - Timing with the metal fill on every net, setup / hold
     - +0.779 / +0.063 ns
     - +0.031 / +0.095 ns
     - +0.645 / +0.077 ns
     - +0.239 / +0.090 ns
   * - Timing with the metal fill on one clock branch, setup / hold
     - +0.712 / +0.005 ns
     - -0.028 (not met) / +0.062 ns
     - +0.592 / +0.053 ns
     - +0.165 / +0.062 ns
   * - Power at sign-off's workload (estimate), IR drop
     - 7.123 mW, 0.570 mV
     - 7.943 mW, 0.842 mV
     - 7.127 mW, 0.572 mV
     - 7.619 mW, 0.850 mV
   * - Idle and partial-load power (estimate)
     - 11.1%, 30.1%
     - 13.1%, 31.1%
     - 11.1%, 30.1%
     - 10.9%, 29.9%
   * - Utilization at the floorplan, final
     - 52.68%, 55.00%
     - 52.60%, 55.56%
     - 52.68%, 55.15%
     - 52.60%, 55.55%
   * - Global route, gcell edges over the adjusted capacity
     - 249
     - 519
     - 240
     - 458

The grade's setup bound with the metal fill on one clock branch misses by 0.028 ns at u_ma0's A_DIN[16], on the path from init_walk that is the grade's worst in sign-off. On the 115.2 MHz layout the hold bound with fill on the clock nets alone is +0.029 ns. Release 1.4's figures in this table are its run record's, except the utilization at its floorplan, which its run read from an earlier build's floorplan (51.98%).

SHA-256 of the ``grodno.gds`` of release 1.4.1, as built by ``make gds THREADS=8`` and ``make grade128 THREADS=6`` in the working checkout from the inputs of commit 9ed2f1d: b0417346909fe0cb6ecfdc994313a40723000ba07a613a04e4daa5c6d126ea5e (115.2 MHz) and bcf2d395d259e37fb90d7189c211c39080780979ab95f9d28122c0273a0ff454 (128 MHz grade). A clean clone of commit 9f422aa built both with THREADS=8 to the same GDS and DEF bytes.

Release 1.4
-----------

Release 1.4 is base revision 0x12 (REVISION 0x0000_1200), a new layout of every layer at 115.2 MHz and a new layout of the 128 MHz grade, both from the same sources and on release 1.1's die, pad ring, pin order, keep-out, macro positions, power grid, spare clusters and revision tie pairs. Its function is release 1.2's, with metal revision 1's select reset now in the RTL, and three repairs:

- The plot is the component's centre of mass. The moment record now adds one scaled weight to all three sums and carries the rounding remainder from one cell to the next of the same record, so sum_w and the weighted sums keep one weighting at every exponent (Grodno specification, Moment record, with the accuracy stated there). On releases 1.1 to 1.3 a component of 30 sweeps of 100 cells at amplitude 254 closed 41 cells beyond its centre at range 1,350, and a rain area of 1,024 cells over 200 sweeps wrapped its range and closed about 1,100 cells off. The testbench now finds those cases within 0.03 to 0.19 cells. range16 is limited to 32,767.
- STATUS bit 1 (and CONTROL bit 1) stays set until the clk edge that sets STATUS bits 2 and 3, so every read shows BIST busy or done. On releases 1.1 to 1.3 one read in the cycle after BIST ends shows 0x00, which a host that waits for bit 1 to fall and takes the result from the same read takes for a failed BIST.
- The hold of the end of a write against a rise of spi_cs_n 0 ns after the last spi_sclk edge, through the clear arcs of the frame reset, is timed on the final layout at every corner by an own check of ``make signoff``. It has +0.494 ns on the 115.2 MHz layout and +0.457 ns on the grade, and needed no change. On release 1.1's layout it has +0.428 ns; releases 1.2 and 1.3 were not timed.

For a board nothing changes from release 1.2 (115.2 MHz) or 1.3 (128 MHz): pins, pin order, clocks, SPI, video and report timing rules are the same, and no workaround is needed for the three faults (Integration notes, Revisions). A host tells release 1.4 from earlier releases by REVISION, and its two layouts apart by the marking.

The flow of the 115.2 MHz layout is release 1.1's. The grade's adds a fanout bound to its macro clock lead and a step after the limits stage that sizes up tree drivers of flops whose clock edge is slow, because its first layout of these sources broke the Liberty fanout limit at one leaf and sign-off's clock-edge bound of 150 ps at the typical corner at four flops (``runs/release14.rst``). The ECO of release 1.2 and its patches stay in the tree and apply to release 1.1 alone.

Sign-off: the release runs of both layouts (``signoff run signoff/grodno.toml --release`` and ``signoff run signoff/grodno128.toml --release``, layouts of commit 87176dd, side by side at commit 64277e9 on 26 December) ended in SIGNOFF PASS grodno and SIGNOFF PASS grodno128, each with 30 checks passed and record 16 of 16, and every own check passed on both layouts, the spi_cs_n race, the timing with the metal fill and 300 of 300 reset-level starts among them (``runs/release14.rst``). The whole runs with the deck's extra DRC rules on the same GDS and DEF (``signoff run signoff/grodno.toml`` and ``signoff run signoff/grodno128.toml``, side by side at commit 28f4246 on 26 December) ended in SIGNOFF PASS grodno and SIGNOFF PASS grodno128 as well, with no marker in the main rules, the density rules or the six parts of the extra rules; the 794 Pad.fR markers where the kit's bond pads meet their I/O cells were noted and not counted.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.4, 115.2 MHz
     - 1.4, 128 MHz grade
     - 1.2 (8.68 ns)
     - 1.3 (7.8125 ns)
   * - Setup, slow corner with 5% OCV / hold, fast corner
     - +0.718 / +0.081 ns
     - +0.410 / +0.093 ns
     - +0.952 / +0.082 ns
     - +0.556 / +0.096 ns
   * - Timing with the metal fill, setup all nets / one clock branch
     - +0.645 / +0.592 ns
     - +0.239 / +0.165 ns
     - +0.925 / +0.843 ns
     - +0.434 / +0.361 ns
   * - Timing with the metal fill, hold all nets / one clock branch
     - +0.077 / +0.053 ns
     - +0.090 / +0.062 ns
     - +0.073 / +0.043 ns
     - +0.101 / +0.056 ns
   * - Cells after synthesis
     - 71,002
     - 71,277
     - 70,883
     - 71,326
   * - Power at sign-off's workload (estimate), IR drop
     - 7.127 mW, 0.572 mV
     - 7.619 mW, 0.850 mV
     - 7.234 mW, 0.71 mV
     - 7.813 mW, 0.746 mV
   * - Idle and partial-load power (estimate)
     - 11.1%, 30.1%
     - 10.9%, 29.9%
     - 10.7%, 29.9%
     - 11.4%, 30.2%
   * - Scan chains
     - 2,718 and 2,719 flops
     - 2,718 and 2,719 flops
     - 2,772 and 2,773 flops
     - 2,772 and 2,773 flops

SHA-256 of the ``grodno.gds`` of release 1.4, as built by ``make gds THREADS=8`` and ``make grade128 THREADS=8`` in the working checkout from the inputs of commit 87176dd and again in a clean clone of commit f6fe31c: 56c20c531ef0d7a529e46b2df0ab37c8888522e65a7f2746ac0976ddf97f3378 (115.2 MHz) and 7d4d0bb7daf0c0e347506f87b46efb39670af58a62d4da680aabde1fab749854 (128 MHz grade). The DEF files came out equal too.

Release 1.3
-----------

Release 1.3 is the 128 MHz speed grade: release 1.2's function (REVISION 0x0000_1101) on a layout of every layer of its own, at a core clock of 7.8125 ns, for radars whose range cells run at 32 MHz. It keeps release 1.1's die, core, pad ring, pin order, keep-out, macro positions, power grid, spare clusters and revision tie pairs, so it is a base for changes of metal too. It has the three faults that release 1.4 repairs, and builds at commit ea5889f.

For a board the grade changes the clock frequencies (clk 128 MHz, vid_clk 32 MHz, rpt_clk 64 MHz while a record is sent) and the timing of the report port: rpt_d and rpt_valid change 3.906 ns after the rise of rpt_clk at the output registers (4.34 ns on release 1.2), which leaves -2.91 to +3.72 ns for the data's delay less rpt_clk's delay to the receiver, chip and board together (Integration notes, Board timing). The SPI, video and test timing at the pins is that of release 1.2, and the reset and SPI rules counted in clk cycles keep their counts (Grodno interface, Test mode and reset timing at the pins). The grade reads the same REVISION as release 1.2, and the marking on the part tells the two apart.

The layout differs from release 1.1's in three steps of its own, which the stages of releases 1.1 and 1.2 never read: the grade's constraints (``constraints/grade128``, with a clock-slew limit of 0.59 ns), the capture registers of every macro placed at its data pins with no cell between (``flow/grade128_capture.tcl``), and a clock lead for each macro taken from the structure of its branch of the tree (``flow/grade128_lead.tcl``, 0 to 0.99 ns, Floorplan, Macro clock lead). No RTL change was needed: the label loop and the association loop close at +0.556 and +0.564 ns, and association still takes 993 cycles.

Sign-off: the release run of the grade (``signoff run signoff/grodno128.toml --release``) on the layout of commit 22b397c ended in SIGNOFF PASS grodno128 with 30 checks passed and record 16 of 16: setup +0.556 ns at the slow corner and hold +0.096 ns at the fast corner over func, shift and bist, bench and netlist simulation at 7.8125 ns, equivalence, LVS, DRC main rules and density, IR drop 0.746 mV, power 7.813 mW (estimate). Every own check passed on the layout, the fill-timing bounds among them (setup +0.434 ns with fill on every net and +0.361 ns on one clock branch, hold +0.101 and +0.056 ns). The grade's whole run with the deck's extra DRC rules and the ``make signoff`` over the three levels have not been made yet, so release 1.3 is not yet signed off (``runs/grade128.rst``). Its hand-off views are built by ``make grade128_handoff``; its LEF equals release 1.1's except for the obstruction shapes.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2 (8.68 ns)
     - Release 1.3 (7.8125 ns)
   * - Setup, slow corner with 5% OCV
     - +0.952 ns
     - +0.556 ns
   * - Hold, fast corner
     - +0.082 ns
     - +0.096 ns
   * - Timing with the metal fill, all nets / one clock branch (setup)
     - +0.925 / +0.843 ns
     - +0.434 / +0.361 ns
   * - Timing with the metal fill, all nets / one clock branch (hold)
     - +0.073 / +0.043 ns
     - +0.101 / +0.056 ns
   * - Report port at the receiver, setup / hold margin
     - +2.38 / +3.20 ns (release 1.1)
     - +1.258 / +2.717 ns
   * - Clock transition (limit 0.64 ns; 0.59 ns on the grade)
     - 0.318 ns
     - 0.314 ns
   * - Association time (limit 1,000 cycles)
     - 993
     - 993
   * - Power at sign-off's workload (estimate)
     - 7.234 mW
     - 7.813 mW
   * - Idle and partial-load ratios (limits 15% and 40%, estimates)
     - 10.7% and 29.9%
     - 11.4% and 30.2%
   * - Static IR drop (limit 1.6%)
     - 0.71 mV (0.059%)
     - 0.746 mV (0.062%)
   * - Synthesized cells
     - 70,883
     - 71,326
   * - Utilization at the floorplan, synthesized netlist (52% +-2.5)
     - 51.97%
     - 52.03%

Releases 1.1 and 1.2 still build to their release bytes, from a clean clone of commit 07ba37c, and their release runs on that clone ended in SIGNOFF PASS grodno (30 passed) and SIGNOFF PASS grodno-metal1 (31 passed), both with record 16 of 16.

SHA-256 of the ``grodno.gds`` of release 1.3, as built by ``make grade128 THREADS=8`` in the working checkout and in two clean clones of commit 22b397c: 9db7dcfce2d49ef0adb6c9a834f43d088630c16bdb4d512dbe85378559113184.

Release 1.2
-----------

Release 1.2 is metal revision 1 of release 1.1, a change of metal and vias alone, and REVISION reads 0x0000_1101. It corrects one fault of release 1.1:

- On release 1.1 the SPI frame's start flags ``started`` and ``ignored`` are reset only by spi_cs_n high. A board that holds spi_cs_n low through power-up and rst_n, or through a rst_n pulse after a frame, can have the first frame after rst_n ignored (spi_miso reads 0 and a write is lost). The testbench shows it in 226 of 300 random starts of the 1.1 final netlist, from every start of sign-off's netlist simulation, and after three of four histories of spi_cs_n from any start (``runs/metal1.rst``). On release 1.2 rst_n resets the flags too, through the select reset mux's functional input, which now takes the frame reset (Grodno specification, Metal revisions).

A board with release 1.1 keeps spi_cs_n high through rst_n, or raises it for at least 40 ns after rst_n rises and before its first frame. On release 1.2 the first frame is served when its first spi_sclk edge comes 10 ns or more after the rise of rst_n, whatever spi_cs_n did before. spi_sclk edges while rst_n is low are not counted on release 1.2, so a frame that rst_n releases in its middle is decoded from its first edge after the rise and can write a register, where release 1.1 ignored it. The host must keep spi_sclk low while rst_n is low (Grodno interface, SPI after a reset; Integration notes, Revisions).

The layout change is a script on release 1.1's final database (``flow/eco_metal1.tcl``): A0 of ``u_core.u_spi_slave.u_select_bypass.u_cell`` moves from ``net18757`` to ``net5001``, and the load of revision bit 0 from ``u_rev_bit0_lo`` to ``u_rev_bit0_hi``. Four nets are routed again, and no cell is added, removed, moved or resized. No spare cell is used. The RTL and bench changes are patches in ``eco/metal1/``, applied to a copy of the frozen sources, which still build release 1.1.

Sign-off: in ``make signoff`` at commit 5ee9945 the release run of the rebuilt base ended in SIGNOFF PASS (30 passed), the release run of release 1.2 (``signoff run signoff/grodno_metal1.toml --release``) in SIGNOFF PASS grodno-metal1 (31 passed, record 16 of 16, frozen check with base layers, pins and outline unchanged, no cell added, removed, moved or resized), and every own check passed on both layouts; the whole run of release 1.2 with the deck's extra rules in the same ``make signoff`` ended in SIGNOFF PASS grodno-metal1 (31 passed, record 16 of 16, no DRC marker in the main rules or any part of the extra rules). The previous ``make signoff`` (commit 2cf9c12) gave the same verdicts for the base's release run and the revision's whole run (Metal revision 1). The hand-off views of release 1.2 are built by ``make handoff_metal1``; its LEF equals release 1.1's, and its timing models differ at rst_n and spi_cs_n.

SHA-256 of the ``grodno.gds`` of release 1.2, as built by ``make metal1 THREADS=8`` in the working checkout, in two clean clones of commit 5050392, in a clean clone of 5a23e6f, whose layout inputs equal those of the layout commit 8a5299d, and with the ECO script of commit 06898ce: 976e32e73123bce2664d3b2ccb31ccf4e7e9d6109a51f23e163a4ca536e7dcf2. Every layer below Metal1 equals release 1.1's.

Release 1.1
-----------

Release 1.1 is the base for changes of metal and vias alone, and the base of release 1.2. Its SPI start flags keep their power-up values while spi_cs_n is held low through rst_n (Release 1.2). It is built on release 1.0.1's die, core, pad ring and macro positions, which are now fixed settings of the flow, and adds:

- 132 clusters of spare cells over the standard-cell area, 2,508 cells and 34,488 um2 (2.46% of the final cell area), placed and fixed in the floorplan stage and marked dont_touch, with every placed cell within 142.9 um of a spare of each kind (floorplan chapter, Spare cells).
- A read-only REVISION register at 0x07, which reads 0x0000_1100: the base revision 0x11 and four metal revision bits, each driven by a tie pair in the chip top and set by metal alone (interface chapter, Registers; floorplan chapter, Metal revision). ID is unchanged.
- The labeler's branch clock request taken from the register sweep_hold in place of the net boundary, which drives 2,356 pins and put the branch enable at the end of its buffer tree in release 1.0.1.
- Timing bounds with the metal fill on one branch of a clock too (Timing with the metal fill).

The chip is signed off: the release run and the eighth whole run with the deck's extra rules, on a clean clone of commit 8b5439b, both ended in SIGNOFF PASS with 30 checks passed and record 16 of 16, with no DRC marker in the main rules or in any part of the extra rules, and every one of the project's own checks passed on the same layout (Whole sign-off on the final layout, Release 1.1).

SHA-256 of the ``grodno.gds`` of release 1.1, as built by ``make gds THREADS=8`` from a clean checkout of commit 8b5439b and again in the working checkout: 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3. Later commits change checks, records and documents, and no layout input.

Release 1.0.1
-------------

Release 1.0.1 is built from commit cf6fc35 and holds the same RTL as release 1.0. It changes the layout scripts in two places and extends the checks and the hand-off views:

- The limits stage on the routed database removes every standard cell that drives no load, and fails while one is left. Release 1.0 had five such repair cells (rebuffer6878, rebuffer7214, rebuffer8369, rebuffer16445 and rebuffer16680); release 1.0.1 has none.
- The metal fill keeps 1.2 um from clock wires on their own layer and 0.6 um clear of them on the layers above and below, so that the clock nets gain 2.9 pF from the fill instead of 6.5 pF.
- The timing with the metal fill is measured by the project's own extraction, because sign-off's extraction reads no fill. ``make signoff`` checks it on the final layout (Timing with the metal fill).
- The whole sign-off run takes the DRC deck's extra rules too.
- The timing models carry the report port's arcs from clk, taken from full timing (Hand-off views, Report port in the timing models).
- The random-start misses of the reset were run on the netlist with cell models that hold the reset level from time zero (Reset levels from random start states).

The chip is signed off again: the release run (``signoff run --release``) on a clean clone of commit cf6fc35 ended in SIGNOFF PASS with 30 checks passed and record 16 of 16, and every one of the project's own checks passed on the same layout, the timing with the metal fill among them. The whole run with the deck's extra rules, ``make signoff`` on the same build, ended in SIGNOFF PASS too, with 30 checks passed, record 16 of 16, no marker in the main rules or in any of the six parts of the extra rules, and every own check passed after it (Whole sign-off on the final layout, seventh run).

SHA-256 of the ``grodno.gds`` of release 1.0.1, as built by ``make gds`` from a clean checkout of cf6fc35: 06c10f2e3d9f543c7d6466f266fee5cfbfedc2dae15c74eb567ee94da04a91d8. A second build of the same scripts in another folder gave the same bytes.

Release 1.0
-----------

Release 1.0 stays buildable from commit 9d4e9bc, which holds the RTL frozen at commit 7862030 with two later changes, each with its reason in the specification's RTL freeze section: the branch clock gates and the reset of the pipeline and the SPI output from any start state. Its whole sign-off run and release run (``signoff run --release``) on a clean clone of that commit both ended in SIGNOFF PASS, and a clean build of the later commit 850fcb3 gave the same GDS, whose SHA-256 is dae2f275c03e09d145c464bb688a5d851ee9cf90c8cc83c18c091291d7af272a.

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

The views are described in the Integration notes, Views, and the checks that hold them to the layout in the run record Hand-off views. Release 1.4 is built from commit 87176dd or any later commit of it: ``make gds THREADS=8`` for the 115.2 MHz layout and ``make grade128 THREADS=8`` for the 128 MHz grade (SHA-256 in Release 1.4). Its hand-off views are built by ``make handoff`` and ``make grade128_handoff`` from the extraction of each layout's release run, and pass every check of theirs. Releases 1.1 to 1.3 are built at commit ea5889f, the last whose sources are release 1.2's: ``make gds`` gives release 1.1 (layout commit 8b5439b, ``grodno.gds`` SHA-256 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3), ``make metal1`` release 1.2 (layout commit 8a5299d, 976e32e73123bce2664d3b2ccb31ccf4e7e9d6109a51f23e163a4ca536e7dcf2) and ``make grade128`` release 1.3 (layout commit 22b397c, 9db7dcfce2d49ef0adb6c9a834f43d088630c16bdb4d512dbe85378559113184). The fill steps write the GDS without time stamps and in a fixed order, so the same commit gives the same bytes. The previous base, 1.0.1, is built from commit cf6fc35 (GDS SHA-256 06c10f2e3d9f543c7d6466f266fee5cfbfedc2dae15c74eb567ee94da04a91d8).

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
   * - Sixth whole run of Whole sign-off on the final layout, with the deck's extra rules, ``make signoff`` on a clean clone of commit cf6fc35 (release 1.0.1)
     - no verdict: every check passed but drc, which was still running its extra-rule part extra0 after 3 hours 35 minutes; the main rules and the other five parts of the extra rules found no marker
   * - Release run of release 1.0.1, ``signoff run signoff/grodno.toml --release`` on the same build
     - SIGNOFF PASS: 30 checks passed, record 16 of 16; frozen, rebuilt, levels and faults not applicable; every own check passed on the same layout
   * - Seventh whole run of Whole sign-off on the final layout, with the deck's extra rules, ``make signoff`` on the same build (release 1.0.1)
     - SIGNOFF PASS: 30 checks passed, record 16 of 16; frozen, rebuilt, levels and faults not applicable; no DRC marker in the main rules or the six parts of the extra rules (794 Pad.fR at the bond pads noted and not counted); every own check passed after it; 4 hours 24 minutes
   * - Release run of release 1.1, ``signoff run signoff/grodno.toml --release`` on a clean clone of commit 8b5439b
     - SIGNOFF PASS: 30 checks passed, record 16 of 16; frozen, rebuilt, levels and faults not applicable; every own check passed on the same layout
   * - Eighth whole run of Whole sign-off on the final layout, with the deck's extra rules, ``make signoff`` on the same build (release 1.1)
     - SIGNOFF PASS: 30 checks passed, record 16 of 16; frozen, rebuilt, levels and faults not applicable; no DRC marker in the main rules or the six parts of the extra rules (794 Pad.fR noted and not counted); 3 hours 48 minutes

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Second whole run
     - Fourth whole run and release run (9d4e9bc)
     - Seventh whole run and release run (1.0.1, cf6fc35)
     - Release 1.1 (release run, 8b5439b)
   * - Core clock, slow corner with 5% OCV, func and bist
     - 8.68 ns
     - setup +0.747 ns; hold +0.097 ns (fast)
     - setup +0.953 ns; hold +0.079 ns (fast)
     - setup +0.953 ns; hold +0.079 ns (fast); with the metal fill, bounds of +0.663 and +0.072 ns (own extraction)
     - setup +0.952 ns; hold +0.082 ns (fast); with the metal fill, bounds of +0.925 and +0.073 ns, and +0.843 and +0.043 ns on one clock branch (own extraction)
   * - Shift mode at 25 MHz, setup and hold
     - 40 ns
     - setup +16.28 ns; removal of rst_n -2.560 ns (slow)
     - met at every corner; rst_n static by the scan protocol
     - met at every corner
     - met at every corner
   * - Report port at the receiver
     - 8 ns setup, 1 ns hold
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - 3 pins of one net at 2.873 ns against 2.507 ns (slow)
     - no pin over a limit
     - no pin over a limit
     - no pin over a limit
   * - Association time, 64 plots and 32 conflicts
     - 1,000 cycles
     - 993
     - 993
     - 993
     - 993
   * - Static drop at full load
     - 1.6%
     - 0.068% at 10.21 mW
     - 0.058% (0.7 mV) at 6.995 mW
     - 0.058% (0.7 mV) at 6.995 mW, of which 4.96 mW in the core; scaled to the full load of 8.52 mW (estimate) 0.100%, and to 1.25 times it 0.125% against 2%
     - 0.059% (0.71 mV) at 7.234 mW, of which 5.20 mW in the core; scaled to the full load of 8.78 mW (estimate) 0.100%, and to 1.25 times it 0.125% against 2%
   * - Idle standard-cell power
     - 15% of full load
     - 46.3% (estimate)
     - 12.6% (estimate)
     - 12.6% (estimate)
     - 10.7% (estimate)
   * - Partial-load power, cells and SRAMs
     - 40% of full load
     - 51.3% (estimate)
     - 30.8% (estimate)
     - 30.8% (estimate)
     - 29.9% (estimate)
   * - DRC, main rules (extra rules in 1.0.1)
     - no marker
     - 68 markers
     - no marker
     - main rules: no marker; extra rules: no marker in any of the six parts (seventh run)
     - main rules: no marker (release run and eighth run); extra rules: no marker in any of the six parts (eighth run)
   * - LVS, routing, antennas, crossings, equivalence
     - clean
     - clean
     - clean
     - clean
     - clean
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 80% (24 of 30), 90% (18 of 20), in CI on commit c3dfdf8
     - 90% (27 of 30), 85% (17 of 20)
     - 90% (27 of 30), 85% (17 of 20)
     - 90% (27 of 30), 85% (17 of 20)
   * - Analog keep-out empty in the GDS
     - no shape
     - fill on nine layers (Hand-off views)
     - no shape (keep-out check of the hand-off views)
     - no shape (keep-out check of the hand-off views)
     - no shape (keep-out check of the hand-off views)

Known limitations
-----------------

- The netlist has 70,842 cells after synthesis in release 1.1 (70,865 in release 1.0.1), 2.3 times the specification's estimate of about 31,000. The locked cell limit of 62,000 is twice that estimate, so sign-off's size check, at 1.5 times the limit, passes a netlist far above the estimate. The labeler's per-label state and merge files and the association unit take most of the difference.
- Equivalence with the RTL is proved in func mode only, with scan_en and test_mode at 0. Scan paths and test mode rest on the simulated scan shift of the final netlist, which runs without cell delays.
- Sign-off's extraction reads no metal fill, so its timing is that of the layout without fill. The project's own extraction with the fill grounded gives setup +0.925 ns and hold +0.073 ns as bounds in every mode on release 1.1, and +0.843 and +0.043 ns with the fill on one clock branch (Timing with the metal fill). The release run leaves the deck's extra rules out, as sign-off does over 10,000 cells; the whole runs take them.
- The deck's extra rules run on one core over the flat die, and their part extra0 alone takes 3 hours 47 minutes, so a whole run with them takes over 4 hours and must start at the beginning of a session. Release 1.0's GDS has no verdict on extra0 (stopped after 3 hours 52 minutes with its first 16 rules clean); the other five parts found no marker on it.
- Power figures rest on the typical Liberty and on simulated activity, and are estimates. Glitch power is not counted, because the activity comes from runs without cell delays, and the project's power check counts SRAM energy at the clock edge of each access state only.
- The timing models give the latest arrival only. Their report-port arcs come from full timing through the project's generator, because the timer writes none, and a Liberty arc fires at every edge of its kind while the report port changes at every second one (Hand-off views).
- The RTL check of sign-off rests 132 of 35,354 compare points in release 1.1 (131 in release 1.0.1) (the association lanes' ``low_x`` bounds) on 20,000 random cycles rather than a proof.
- From random starts, the RTL leaves rpt_valid at 1 at the end of rst_n in 4 of 300 seeds. The final netlists of releases 1.0.1 and 1.1 pass 300 of 300 with cell models that hold the reset level from time zero and with the kit's models (Reset levels from random start states). The SPI flags started and ignored, which clear only while spi_cs_n is high, were never seen at 1 in those runs, so their clearing by the reset level is not shown.
- Release 1.1's spare cells take 2.46% of the cell area, more than the 1.5% aimed at, to keep every placed cell within 150 um of each kind. No metal change has been tried on this base, and the design review's open rows (a Metal2 track over each tie-high pin, a spare antenna diode, the flow variant for a metal-only release, a bench run with a metal bit forced) stand in the Design review.
- The other limitations, each with its figure and run, are listed in the Integration notes, Known limitations.
