Floorplan
=========

Grodno is a square die with 18 pad positions a side, a square core, nine SRAMs placed around logic channels, and the analog group's keep-out in the north-east corner of the core. The scripts in ``flow/`` build it from the synthesized netlist and the committed pin order, and find every object by query.

Core and die size
-----------------

The outline is fixed. ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk`` hold release 1.0.1's die and core, which were sized at RTL freeze so that standard cells, counted as their scan flops, and macros filled 52% of the core area less the 300 um keep-out. The floorplan stage no longer sizes the core from the netlist. It reports the synthesized netlist's share of the core less the keep-out in its log (``floorplan:`` lines), so that an RTL change shows as a change of utilization and never moves the outline, the pad ring or the macros. The utilization is the project's own figure. The sign-off command counts the keep-out as core, so its figure is higher, because it also counts the clock tree, repair buffers and fill it finds in the final layout.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells, flops as scan flops
     - 1,261,180 um2 at RTL freeze (commit 7862030), 1,260,761 um2 in release 1.1
     - floorplan log
   * - Macros (four 512x64, one 512x16, two 256x48, two 512x32)
     - 946,859 um2
     - macro LEFs
   * - Keep-out
     - 90,000 um2
     - 300 um square
   * - Core, sized at RTL freeze as sqrt((cells + macros) / 0.52 + keep-out), rounded up to rows and sites
     - 2,083.20 by 2,082.78 um (551 rows)
     - ``CORE_AREA``
   * - Utilization less keep-out
     - 51.97% at RTL freeze, 51.96% in release 1.1 (before the spare cells)
     - floorplan log
   * - Pad ring and core ring between die and core edge
     - 362.88 um a side
     - ``CORE_AREA``
   * - Die
     - 2,808.96 by 2,808.54 um, 7,889,076 um2
     - ``DIE_AREA``

The plan's estimate was 585,000 um2 of cells, a core of about 1,740 um and a die of about 2,460 um. The first synthesis gave more than twice the estimated cell area, mostly in the labeler's per-label state and merge files and in the association unit, so the core came out at 2,083.20 by 2,082.78 um (rows and sites round the two sides differently). The outline was fixed at RTL freeze, commit 7862030. About 900 um2 of cell area can be added before the old sizing would have added a row, and one more row (2,812.32 um a side, 7,909,144 um2) would break the die-area limit of 7,889,100 um2, which is why the outline is now a setting.

Pads
----

The ring has 18 positions a side, numbered counter-clockwise from the west end of the south side. ``flow/pin_order.csv`` is the committed pin order, and ``flow/pads.tcl`` places the ring from it.

.. list-table::
   :header-rows: 1

   * - Side
     - Positions
     - Signals
     - Core supply
     - I/O supply
     - No-connect
   * - South
     - 1 to 18
     - clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq, test_mode, scan_en
     - VDD, VSS
     - two pairs, one at each end
     - 3
   * - East
     - 19 to 36
     - rpt_d[11:0], rpt_valid, rpt_clk
     - VDD, VSS
     - IOVDD at the south end, IOVSS at the north end
     - 0
   * - North
     - 37 to 54
     - none
     - two VDD, two VSS
     - two pairs, one at the east end
     - 10
   * - West
     - 55 to 72
     - vid_d[11:0], vid_valid, vid_sweep, vid_clk
     - VDD, VSS
     - IOVDD
     - 0

Inputs use sg13g2_IOPadIn and all 16 outputs sg13g2_IOPadOut16mA, so the 14 report pads share one drive strength. The I/O supply rails run through every pad, filler and corner cell by abutment, so the west inputs are fed from the ring. A no-connect position holds I/O filler.

Macros
------

Every macro has its pin edge towards the logic that reads it, R0 or MX only, and a halo of at least 20 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Channel
   * - Line buffer
     - u_lb0 (MX) at the south-west corner, u_lb1 (R0) above it, pins facing
     - labeler and video FIFO
   * - Merge table
     - u_mt (R0) east of u_lb1, pins down into the labeler channel
     - shared with the labeler
   * - Moment
     - u_ma0 (MX) back to back with u_lb1, u_ma1 (R0) above it, on the west edge
     - moment accumulator, centroid at its east mouth
   * - Track table
     - u_tt0 (MX) on the south edge at the east corner, u_tt1 (R0) above it, pins facing
     - capture registers along both pin edges, gate lanes and filter
   * - FIFOs
     - u_pf (R0) and u_rf (R0) on the north edge, u_rf west of the keep-out
     - plot and report queue control under each

The south edge between u_lb0 and u_tt0 is free of macros for the clock root, the reset synchronizers and the SPI logic near their pads. The macro positions were set for the planned 1,740 um core and have not yet been moved out for the larger core, so the channels are wider than planned.

Keep-out
--------

The 300 um square at the north-east corner of the core holds the analog group's temperature sensor and process monitor. ``flow/keepout.tcl`` puts a placement blockage, a power-grid blockage and a routing blockage on every layer over it. Rows are not cut inside it.

Spare cells
-----------

Spare cells make a logic fix possible by a change of metal and vias alone. ``flow/spares.tcl`` places them in the floorplan stage, after the keep-out and before the power grid, so that every later stage finds them placed, fixed and marked dont_touch. Clusters first stand on a checkerboard lattice with a step of 138.9 um in x and y (the core divided into 15 equal steps, ``SPARE_PITCH``). A lattice point inside a macro, its halo or the keep-out moves to the nearest free place in the rows or, if that is more than a step away, is dropped. Clusters are then added at the worst sampled point of the free rows (every 10 um in every third row) until every such point lies within 140 um (``SPARE_REACH``, Manhattan) of a cell of each kind. The 10 um samples leave up to about 10 um unsampled, so the 140 um of the stage stand for the bound of 150 um between the centres of any placed cell and the nearest spare of each kind, which the spare check measures on the final layout. This gives 132 clusters (``SPARE_CLUSTERS``, which the stage checks). Each cluster fills three rows and 25.44 um, and no cluster lies in the keep-out, a macro halo or the pad ring, since only free row space is used.

The 150 um bound takes 34,488 um2, 2.5% of the final standard-cell area. An earlier layout of this release, with clusters added by their distance to cluster centres, had 119 clusters (2.2%) and left placed cells up to 156 um from a spare of some kind. The bound is kept at 150 um because the gain of a spare lies in its reach, while 0.6% of the cell area costs neither the die nor timing.

The contents follow what a fix of this design needs: gates to add or change a term, a strong buffer and a delay cell for slew and hold, a mux and a flop for a changed state or a pipeline stage, and a clock gate for a new enable.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In the chip
     - Area (um2)
   * - 2-input NAND
     - sg13g2_nand2_1
     - 2
     - 264
     - 1,916
   * - 2-input NOR
     - sg13g2_nor2_1
     - 2
     - 264
     - 1,916
   * - inverter
     - sg13g2_inv_1
     - 2
     - 264
     - 1,437
   * - strong buffer
     - sg13g2_buf_8
     - 1
     - 132
     - 3,114
   * - delay cell
     - sg13g2_dlygate4sd3_1
     - 1
     - 132
     - 2,156
   * - 2-to-1 mux
     - sg13g2_mux2_1
     - 1
     - 132
     - 2,395
   * - AND-OR-invert
     - sg13g2_a21oi_1
     - 1
     - 132
     - 1,198
   * - OR-AND-invert
     - sg13g2_o21ai_1
     - 1
     - 132
     - 1,198
   * - XOR
     - sg13g2_xor2_1
     - 1
     - 132
     - 1,916
   * - scan flop with reset
     - sg13g2_sdfrbpq_1
     - 1
     - 132
     - 8,383
   * - clock gate
     - sg13g2_slgcp_1
     - 1
     - 132
     - 4,072
   * - tie high
     - sg13g2_tiehi
     - 1
     - 132
     - 958
   * - tie low, holding the inputs
     - sg13g2_tielo
     - 4
     - 528
     - 3,832
   * - all
     -
     - 19
     - 2,508
     - 34,488

The instances are named ``spare_<cluster>_<role>``. Every input is held low by a tie-low cell of its own cluster over a net ``spare_<cluster>_tie_<n>`` of at most eight loads, the library's fanout limit, and every output is left open. Held low, each gate is quiet, and the flop is held in reset. The tie-high cell is a spare too, for an input that a fix must hold high.

The spare flop's clock pin is driven by the cluster's spare clock gate, whose CLK, GATE and SCE are tied low like the other inputs. Its clock is therefore off for good and costs no power in any mode, and the timer gives it no clock, as it does any register behind a gate held closed. The first layout of this release left the flops' clock pins unconnected, which sign-off's structure check reported as undriven and its constrained check as registers clocked in no mode. The next one hung the spare gates on the centroid branch, which is closed in idle: the 119 gates then took 25 tree buffers and 24 mm of clock wire, about 0.42 mW at full load (estimate from the power check), and the tree builder moved the centroid branch gate by 750 um, while the timer still gave the spare flops no clock. With the gate tied off, the cluster keeps a clock gate for a new enable, and the power, clock-gating and idle-select checks read the spare flops as gated flops without activity.

The spare flops stay out of the scan chains, whose lengths a metal change keeps (Integration notes, Scan test). A metal change that uses a spare flop works as follows:

- Clock: the flop's CLK is moved from the spare gate to a leaf net of the register-group gate of the unit that the fix belongs to, one that opens whenever the fix needs an edge. For a new enable, the spare gate's CLK goes instead onto the unit's clock nets between its branch gate and its register-group gates, and its GATE to the enable, so that the power check still finds every register-group gate below a branch gate. Leaf nets drive at most eight sinks, the library's fanout limit, and 706 leaf nets of an earlier layout of this release had fewer than eight, the nearest a median 52 um from a spare flop. Where the nearest leaf of the right gate already drives eight, the cluster's spare buffer is put on that leaf's driver net in place of one of its sinks, and it drives that sink and the spare flop. That sink then moves by one buffer delay, so the change must be timed again, and so must every use of a spare on a clock.
- Reset: RESET_B is moved from the tie-low net to the tie-high cell for a flop without reset, or to a reset net of its unit, with the same rule for a net that already drives eight loads.
- Scan: the flop stays out of the chains and is not tested by scan. To put it into a chain, the chain is cut between two neighbouring flops, SCD and Q are joined to them, SCE to the scan enable net, and the clock gate's SCE to the scan enable as well, so that the flop shifts. The chain is then one flop longer, so the test program changes with it.

The limits stage removes every cell without a load but the names of ``flow/loadless.tcl``'s keep list (``spare_*`` and the revision tie cells), and it fails if a name of the list matches no cell, so that a lost spare cannot pass unseen. A metal-only release must run none of the stages that add, move or remove cells (limits removal, antenna diodes, fill cells), since sign-off's frozen check compares the base layers with this release's database. Such a release is built as a flow variant of its own from the base's ``6_final.odb`` (``eco.mk``, ``flow/eco_metal1.tcl`` for metal revision 1): its script moves pins between nets between the two halves of an incremental global route, routes the changed nets in detail, fails on a routing or antenna violation or on a net that the router changed besides them, and hands the database to the final report and the GDS steps, which draw the metal fill again. Metal revision 1 uses no spare cell.

Metal revision
--------------

REVISION bits 3 to 0 come from four tie pairs in the chip top, ``u_rev_bit<n>_lo`` (sg13g2_tielo) and ``u_rev_bit<n>_hi`` (sg13g2_tiehi). Synthesis keeps them, the floorplan stage marks both cells and their nets dont_touch before its dead-logic removal and tie repair, and ``flow/spares.tcl`` places the eight cells side by side in one row near the host registers (x from 1,192.32 um, y 1,538.46 um), fixed. Each bit's net is joined to the low cell of its pair, so the base layout reads 0x0000_1100. To flip a bit, the bit's net is cut from the low cell's output pin and joined to the high cell's output pin beside it, a change of metal and vias alone, since both pins are on Metal1. The router chooses the layers. Where another net already runs on Metal2 over the high cell's pin, as the design review found for three bits of an earlier layout of this release, the join goes up to Metal3 or that wire moves. The other cell of the pair then drives nothing, which the limits stage allows by name. The RTL follows the layout in the same commit: ``rtl/grodno.sv`` joins the bit to ``u_rev_bit<n>_hi``, and the testbench's REVISION value changes with it, or the equivalence checks and the bench fail on the revised layout. Metal revision 1 flips bit 0 in this way. No other net's Metal2 runs over L_HI of ``u_rev_bit0_hi``, the router reaches the pin on Metal2 through Via1, and the bit's net now takes 27.84 um of Metal2 and 4.32 um of Metal3 to its one load (``runs/metal1.rst``).

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed from the ten core supply pads. Its VSS line lies 4.5 um outside the core edge and its VDD line 5 um beyond, each 10 um wide. The 5 um are the kit's recommended space beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR), and the kit deck's form of that rule does not see a gap between two such lines, so the sign-off runs the rule once more as an own deck (``scripts/tm2_wide_space.drc``). TopMetal1 and TopMetal2 straps cross the core, Metal5 straps cross the SRAMs' Metal4 supply pins, and the standard-cell rails are on Metal1. Nothing of the grid enters the keep-out. The static drop is to stay under 2% at 1.25 times full-load power, which is 1.6% at full load. Signals route on Metal2 to TopMetal1, with no signal on TopMetal2.

Clocks
------

The core clock enters at the south centre. Before the tree is built, every clock gate is moved to the middle of the pins that it clocks, so that each branch gate stands in the middle of its unit group and each register-group gate next to its registers. The tree builder then builds one tree from the clock pads and balances it through both levels of gates, with at most eight sinks to a driver, the library's fanout limit. The SRAM clock pins are ordinary sinks of their group's branch, with no lead; the read paths meet the period without one. The 128 MHz grade gives each a lead (Macro clock lead). The video and SPI trees are local to their pads and FIFOs.

128 MHz speed grade
-------------------

The 128 MHz grade (release 1.3) is a new layout of every layer on this floorplan. It keeps release 1.1's outline, pad ring and pin order, keep-out, macro positions and orientations, power grid, spare clusters and revision tie pairs. Its flow differs in its constraints (``constraints/grade128``), its settings (``flow/grade128.mk``), one step after global placement (``flow/grade128_capture.tcl``) and one after the clock tree (``flow/grade128_lead.tcl``). The stages of releases 1.1 and 1.2 read none of these files.

Timing budget at 7.8125 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 0.8675 ns shorter than 8.68 ns, and every setup path from clk to clk on an unchanged layout loses that much. The worst path of release 1.1 at sign-off is the plot FIFO's read into its capture register, at +0.952 ns (``runs/paths_excerpt.txt``). At 7.8125 ns it keeps +0.085 ns.

.. list-table::
   :header-rows: 1

   * - Part of the u_pf read path, slow corner
     - ns
   * - Period
     - 7.8125
   * - Access, A_CLK to A_DOUT[0], with OCV
     - -6.807
   * - Repair buffer and wire between A_DOUT[0] and the capture register
     - -0.147
   * - Capture clock ahead of the macro's clock
     - -0.397
   * - Clock reconvergence pessimism removed
     - +0.201
   * - Clock uncertainty
     - -0.260
   * - Setup of the capture scan flop
     - -0.318
   * - Slack
     - +0.085

The buffer and the late macro clock cost 0.54 ns together. The grade's layout therefore places each capture register at its macro's data pin with no cell between, and gives each macro a clock that leads its capture registers' clock. Without the buffer and with the two clocks level, the same read would have about +0.6 ns.

Release 1.2's final layout with its sign-off parasitics, timed at the slow corner under the grade's constraints by ``scripts/timing_classes.tcl``, gives the worst setup slack of each class of path.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup slack (ns)
     - Worst path
   * - Macro read
     - +0.085
     - ``u_core.u_plot_queue.u_pf.u_macro/A_DOUT[0]`` into ``rdata[0]``
   * - Into macro pins
     - +0.604
     - the labeler's ``scan_state`` into u_lb1 A_DIN
   * - Branch-gate enable
     - +0.578
     - a memory BIST command into the labeler's branch gate
   * - Inputs
     - +4.114
     - from an input port
   * - Report port
     - +1.013
     - rpt_d and rpt_valid

The same run gives each macro's worst read path and worst path into its pins. Moving a macro's clock earlier by d raises the first by d and lowers the second by d, so half their sum is the most that a lead alone can give on that layout.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read (ns)
     - Into pins (ns)
     - Half the sum (ns)
   * - u_lb0
     - +0.341
     - +0.765
     - +0.55
   * - u_lb1
     - +0.527
     - +0.604
     - +0.57
   * - u_mt
     - +0.163
     - +1.977
     - +1.07
   * - u_ma0
     - +0.364
     - +1.927
     - +1.15
   * - u_ma1
     - +0.208
     - +1.329
     - +0.77
   * - u_pf
     - +0.085
     - +3.689
     - +1.89
   * - u_rf
     - +0.393
     - +3.391
     - +1.89
   * - u_tt0
     - +0.465
     - +0.889
     - +0.68
   * - u_tt1
     - +0.372
     - +0.828
     - +0.60

The FIFOs, the merge table and the moment macros have room on both sides. The line buffers and the track table have the least, 0.55 to 0.68 ns, so they need the capture registers at their pins and short paths into their pins as well as a lead.

On release 1.1's layout every setup endpoint other than the ten macro reads of ``runs/paths_excerpt.txt`` had at least +1.092 ns, so at least +0.22 ns at 7.8125 ns. The long ones among them are the labeler's branch-gate enables, the label loop and the fanout of the 96-bit track-table read into the prediction stage and the gate lanes. They close by placement, sizing and clock scheduling. Neither the label loop nor the association loop takes a register stage. The label loop's slot of four cycles is fixed by the cell rate. Association takes 993 cycles in the bench at 7.8125 ns against the bound of 1,000 (``runs/grade128.rst``), and a stage in the track-table read would cost a cycle in each of the 14 batches at LANES = 5, 1,007 cycles. An RTL change is made only for a path that a timing report of the grade's layout shows cannot close, as a patch with its reason. It must keep the association bound, the filter's 9-cycle update bound and the testbench.

The metal fill costs setup after routing, 0.33 to 0.37 ns on release 1.0.1 and 0.11 ns on release 1.1, most on long nets such as the branch-gate enables and the inputs of u_tt0 (Timing with the metal fill). The grade's margin target is the fill-timing check itself: setup and hold of at least zero with the fill over all nets and on one clock branch. With release 1.0.1's fill cost this asks for about +0.4 ns of sign-off setup at the long nets. The branch-gate enables of release 1.2's layout meet it and its macro reads do not.

The report port leaves 15.625 - 3.906 - 8 = 3.72 ns for the difference between the delays of the data and of rpt_clk to the receiver. The router's extraction gives each port's net the bond pad's 1.5 pF, which sign-off leaves out, and reads the port about 1.2 ns worse than sign-off on release 1.2's layout. The layout constraints (``constraints/grade128/func_flow.sdc``) therefore hold the port to 7 ns of output delay, while sign-off keeps the receiver's 8 ns. Release 1.2's layout has +1.013 ns at the port under the grade's constraints.

A video input may change up to 14 ns after the rise of vid_clk, which leaves 31.25 - 14 = 17.25 ns, about 17 ns after setup and uncertainty, from the pad to its capture register. On input paths like release 1.1's the sign-off margin of +13.59 ns (Integration notes, Board timing) falls by 34.72 - 31.25 = 3.47 ns to about +10.1 ns.

Capture registers
~~~~~~~~~~~~~~~~~

``flow/grade128_capture.tcl`` runs after global placement and before the scan stitch. For every macro data pin it follows the pin's net through single-load buffers and inverter pairs to the flop that captures it, takes those cells out, and places the flop just outside the macro's edge at that pin, where legalization puts it. The net is then kept from repair buffering. The timing-driven placement had put such cells on 152 of the 432 data pins, all 96 of the track table's among them. A read path is then the macro's access, one short wire and the flop's setup, and its hold rests on an access of 1.89 ns or more at the fast corner.

Macro clock lead
~~~~~~~~~~~~~~~~

``flow/grade128_lead.tcl`` runs after the clock tree is built and its first timing repair, and the repair runs again after it. It moves each macro's clock pins up its own branch of the tree, one tree net at a time, and for each net times the macro's worst read path and its worst path into its pins at the slow corner with placement parasitics. The pins stay on the net where the smaller of the two slacks is largest. A candidate net carries the same edge as the pins' own net (an even number of inversions above it) and is driven by a tree buffer. A net that would give the macro's clock an edge slower than 0.45 ns at placement is passed over, which leaves room under the 0.59 ns limit for routing and for the 15% margin of the limits stage. The climb stops below the branch clock gate, whose own output is too weak to drive a macro's clock pin, so every macro stays behind its branch gate and keeps its gated clock. Buffers that are left without a load are removed. No delay cell is added, and the lead comes from the structure of the tree alone.

A_CLK and A_BIST_CLK move together onto one net. The macro selects between them by A_BIST_EN, and its Liberty starts the read data's arcs at A_CLK alone, so two arrivals would let sign-off time BIST reads from the wrong edge and would let the selection switch between two edges.

A lead of d gives d to every read path of the macro and costs d on every path into its address, data and enable pins. A_MEN and A_WEN need up to 0.97 ns of setup at the slow corner, so the paths into the pins are not free, and each lead is set from both sides. The paths into the pins gain the same d of hold. The read paths lose d of hold against an access of 1.89 ns or more at the fast corner. How far a lead can reach depends on the tree that the builder makes: a branch whose upper levels are inverters offers fewer nets of the right edge. The leads of the released layout are listed in ``runs/grade128.rst`` (Macro clock leads).

Clock-slew limit
~~~~~~~~~~~~~~~~

The limit of 0.64 ns at 8.68 ns is about 7.5% of that period and the 0.64 ns point of the clock gates' delay tables, whose slew index runs 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns. 7.5% of 7.8125 ns is 0.586 ns, so the grade's limit is 0.59 ns, which lies between the points 0.329 and 0.641 ns, in the densely characterized part of the tables. It stands in ``constraints/grade128/grodno.sdc``, from which the grade's clock-slew check takes it.
