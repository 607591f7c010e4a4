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

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed from the ten core supply pads. TopMetal1 and TopMetal2 straps cross the core, Metal5 straps cross the SRAMs' Metal4 supply pins, and the standard-cell rails are on Metal1. Nothing of the grid enters the keep-out. The static drop is to stay under 2% at 1.25 times full-load power, which is 1.6% at full load. Signals route on Metal2 to TopMetal1, with no signal on TopMetal2.

Clocks
------

The core clock enters at the south centre. Before the tree is built, every clock gate is moved to the middle of the pins that it clocks, so that each branch gate stands in the middle of its unit group and each register-group gate next to its registers. The tree builder then builds one tree from the clock pads and balances it through both levels of gates, with at most eight sinks to a driver, the library's fanout limit. The SRAM clock pins are ordinary sinks of their group's branch, with no lead; the read paths meet the period without one. The video and SPI trees are local to their pads and FIFOs.
