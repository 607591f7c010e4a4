Integration notes
=================

Grodno is delivered as one IHP SG13G2 die of 2,808.96 by 2,808.54 um with 72 pad positions, a seal ring and fill. It takes range cells from the radar's video FPGA on the west side, sends track reports to a receiver on the east side, and is controlled by a host over SPI on the south side. These notes give what the chip integrator, the board designer and the test engineer need beyond the specification and the interface description (Grodno interface). The 128 MHz grade is the same die, pad ring and pin order laid out again for a core clock of 128 MHz (release 1.3 with release 1.2's function, release 1.4 with its own). Where its figures differ from the 115.2 MHz layout's, both are given. Release 1.4.1 (REVISION 0x0000_1200) is the current release at both speeds. It replaces the layouts of release 1.4, whose core ring breaks the kit's rule TM2.bR, and releases 1.1 to 1.3 have the faults listed under Revisions.

Views
-----

``make handoff`` builds every view from the final layout that sign-off judges and checks each against that layout, as the run record Hand-off views describes. ``make handoff`` builds the views of the 115.2 MHz layout in ``build/handoff`` and ``make grade128_handoff`` those of the 128 MHz grade in ``build/handoff_grade128``, with the same files and checks, from the extraction of a sign-off run of the layout (``HANDOFF_WHOLE_RUN``, ``GRADE128_HANDOFF_RUN``). The views of release 1.4.1 were built from the extraction of each layout's release run and pass every check (netlists, LEF with 42 pins, keep-out, 97 arcs a corner within 0.01 ps of full timing). The views of releases 1.1 to 1.3 are built at commit ea5889f (``make handoff``, ``make handoff_metal1``, ``make grade128_handoff``). Their LEF has release 1.1's header, size and 42 pins, and a new layout differs only in the obstruction shapes, which are its own wires; the timing models of release 1.2 differ from 1.1's at rst_n and spi_cs_n (Metal revision 1, Hand-off views).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``grodno.gds``
     - the layout with seal ring and fill, the file that sign-off's DRC and LVS read (``sources.txt`` tells whether a whole run has judged it)
   * - ``grodno.v``
     - netlist for timing: logic, SRAMs and pad cells, without fill, decap, antenna diodes, I/O filler, corner cells and bond pads
   * - ``grodno_lvs.v``
     - netlist for LVS: every cell of the layout, with the supply ports VDD, VSS, IOVDD and IOVSS and the supply pins of every cell
   * - ``grodno_slow_1p08V_125C.spef``, ``grodno_typ_1p20V_25C.spef``, ``grodno_fast_1p32V_m40C.spef``
     - sign-off's extracted parasitics, one file for each sign-off corner
   * - ``grodno_func.sdc``, ``grodno_shift.sdc``, ``grodno_bist.sdc``, ``grodno_common.sdc``
     - the project's constraints for each mode, each headed by a note of what the mode assumes at the pins; the mode files source the common one
   * - ``grodno.lef``
     - abstract of the die, with every port's bond pad as a pin on TopMetal2
   * - ``grodno_slow_1p08V_125C.lib``, ``grodno_typ_1p20V_25C.lib``, ``grodno_fast_1p32V_m40C.lib``
     - timing model of the chip's pins in func mode, one file for each corner
   * - ``sources.txt``
     - the SHA-256 sums of the DEF, GDS and SPEF files that the views were made from

The timing models are written one corner per session, without the constraints' driving cell, derates and clock uncertainty, which the user adds. Each output edge has one delay table, for the latest arrival. The timer writes no arc for the report port, so its arcs are taken from full timing of the layout in the same session and written into each model, and held to full timing like the timer's own (Hand-off views): rpt_clk from the rising edge of clk, rpt_valid and rpt_d[11:0] from the falling edge of clk, at which rpt_launch rises. Both report clocks divide clk by two, which a model cannot say, so the port changes on at most every second such edge (Board timing). Read the models with propagated clocks: with an ideal clock the timer takes the clock insertion off every clock-to-output arc.

Pads
----

The ring has 18 positions a side, numbered counter-clockwise from the west end of the south side. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. A no-connect position holds I/O filler and has no bond pad. The table is written from the pin order and the placed layout by ``make pad_table``, and ``make check_pad_table`` holds it to the layout.

.. include:: pad_table.rst

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Voltage
   * - VDD
     - 5
     - 1.2 V core supply, 1.08 to 1.32 V
   * - VSS
     - 5
     - core ground
   * - IOVDD
     - 6
     - 3.3 V pad ring supply, 3.0 to 3.6 V
   * - IOVSS
     - 5
     - pad ring ground

Every supply pad must be bonded. The I/O rails run through every pad, filler and corner cell by abutment, and the core ring on TopMetal1 and TopMetal2 is fed from all ten core pads, which sign-off's drop analysis takes as its sources. The static drop target is derived in the Floorplan chapter, Power grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole sign-off run
     - Third and fourth whole sign-off runs
   * - Static drop at full load
     - 0.068% (0.82 mV) at 10.21 mW
     - 0.058% (0.7 mV) at 6.995 mW
   * - Power at full load, sign-off's workload (cells, SRAMs and pads)
     - 10.21 mW
     - 6.995 mW
   * - Standard cells at full load
     - 9.065 mW (estimate)
     - 5.85 mW (estimate)
   * - Standard cells and SRAMs at full load
     - 11.731 mW (estimate)
     - 8.52 mW (estimate)
   * - Standard cells and SRAMs at partial load
     - 6.013 mW (estimate)
     - about 2.62 mW (30.8% of full load, estimate)
   * - Standard cells when idle
     - 4.201 mW (estimate)
     - about 0.74 mW (12.6% of full load, estimate)

The sign-off figures come from the second, third and fourth whole runs of Whole sign-off on the final layout; the third was made on commit d99f28f with the branch clock gates, and the fourth, on commit 9d4e9bc with the same layout, gave the same figures and SIGNOFF PASS. The release run of release 1.0.1 (commit cf6fc35) gave 6.995 mW and 0.7 mV again, and the project's power check the same cell and SRAM figures. Static drop scales with the current, so at the full load of 8.52 mW the drop would be 0.7 mV times 8.52 over the 4.96 mW that sign-off's analysis puts into the core (its 6.995 mW less 2.03 mW of pads), 1.20 mV or 0.100%, and at 1.25 times full load 1.50 mV or 0.125%, against 1.6% and 2%. The scaling takes the current to be spread as in sign-off's workload. The cell and SRAM figures come from the project's power check on the final netlist of the same layout (README, Targets and results). Both rest on simulated activity and the typical Liberty. The two checks simulate different windows of the workload, and the project's check counts SRAM energy from access counts, so their totals differ. The workloads are defined in the Grodno specification, Power.

Dynamic power scales with the clock, so the 128 MHz grade draws about 8% more than release 1.1: 7.813 mW at sign-off's workload in the grade's release run, against the 7.234 mW of release 1.1's. The project's power check on the grade's layout, with the grade's workloads at 7.8125 ns, gives 6.61 mW of cells and 2.96 mW of SRAMs at full load, an idle ratio of 11.4% and a partial-load ratio of 30.2%. All are estimates, for the reasons given above. The supplies and the grid are release 1.1's.

Board timing
------------

Every output drives the board's 10 pF. The figures below are the chip's own requirement at its pins, from full timing of the final layout at each corner with sign-off's parasitics, without derates and clock uncertainty and with sharp input edges (Hand-off views). The board must meet the budget in the second column. The last column is the worst margin against that budget with the constraints as sign-off reads them (the 5% derates, the 0.26 ns (setup) and 0.05 ns (hold) of clock uncertainty and the sg13g2_buf_4 driver), from the same hand-off timing. Sign-off's own worst output figures in the fourth whole run of Whole sign-off on the final layout are +2.596 ns of setup (rpt_d[11], slow) and +2.626 ns of hold (spi_miso, fast); it lists the worst output only. The figures are those of the release 1.1 layout (Hand-off views, Release 1.1 layout), computed from its hand-off timing files as the earlier figures of release 1.0 were. Against release 1.0.1 they moved by up to 0.65 ns, most at the SPI pins.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Budget at the pins
     - Setup needed before the edge, slow, typical, fast
     - Hold needed after the edge, slow, typical, fast
     - Sign-off margin, setup (slow), hold (fast)
   * - vid_valid, vid_sweep, vid_d[11:0], rising vid_clk
     - change 2 to 14 ns after the edge
     - 6.37, 3.92, 2.59 ns
     - -4.97, -3.12, -2.12 ns
     - +13.59, +3.88 ns
   * - spi_mosi, spi_cs_n, rising spi_sclk
     - change 0 to 18 ns after the edge
     - 3.31, 2.04, 1.33 ns
     - -1.26, -0.75, -0.46 ns
     - +18.11, +0.32 ns

A negative hold means that the input may change that long before the edge.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Budget at the pins
     - Delay at 10 pF, slow, typical, fast
     - Sign-off margin, setup (slow), hold (fast)
   * - spi_miso, from rising spi_sclk
     - sampled by the host on the next rising edge with 20 ns setup and 0 ns hold
     - 8.48, 5.14, 3.42 ns (earliest 2.88 ns, fast)
     - +10.83, +2.69 ns
   * - irq, from rising clk
     - asynchronous level, its path from the register bounded to 8.68 ns (7.8125 ns on the 128 MHz grade)
     - 8.02, 4.90, 3.31 ns
     - +2.51 ns
   * - rpt_clk, from rising clk
     - forwarded clock
     - 7.93, 4.84, 3.27 ns
     - not a data output
   * - rpt_valid, rpt_d[11:0], after rising rpt_clk at the pins
     - sampled by the receiver on the next rising edge of rpt_clk with 8 ns setup and 1 ns hold
     - change 5.53 to 5.92, 4.89 to 5.32, 4.56 to 4.94 ns after rpt_clk rises
     - +2.38, +3.20 ns

rpt_clk is clk divided by two on the rising edge and is forwarded with the data through the same kind of output pad. The report registers run on rpt_launch, the divide-by-two on the falling edge, so rpt_valid and rpt_d change half a clk period after rpt_clk rises at the registers. At the pins this phase ranges over 4.56 to 5.92 ns across the corners, because the two clocks reach their pads through different trees. The timing models carry the same figures as arcs from clk: rpt_clk from its rising edge (rise 7.93, 4.84, 3.27 ns and fall 7.57, 4.43, 2.90 ns at 10 pF), rpt_valid and rpt_d from its falling edge (latest 9.49, 5.81, 3.87 ns, release 1.1). A record is nine transfers at one a rpt_clk period of 17.36 ns (15.625 ns on the 128 MHz grade), and rpt_clk runs only while a record is sent. The receiver must discard a record of fewer than nine transfers, which only a reset can cut short, and can use the 12-bit sequence number to find records dropped at a full report queue.

clk must be 115.2 MHz, or 128 MHz on the 128 MHz grade, four times the range-cell rate. vid_clk is the FPGA's forwarded 28.8 MHz clock (32 MHz on the grade) and may run up to 1,000 ppm faster than a quarter of clk. spi_sclk may run up to 25 MHz and only needs to toggle inside a frame. The FPGA must leave at least 16 idle vid_clk cycles before each sweep word and must keep sweep words as far apart as the Grodno specification, Range cells, requires.

For a board the 128 MHz grade changes the clock frequencies and the timing of the report port alone. The pads, the pin order, the 10 pF loads and the budgets of the video and SPI inputs are those above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.1 and 1.2
     - 128 MHz grade
   * - clk, four times the range-cell rate
     - 115.2 MHz (8.68 ns)
     - 128 MHz (7.8125 ns)
   * - vid_clk, up to 1,000 ppm faster than a quarter of clk
     - 28.8 MHz (34.72 ns)
     - 32 MHz (31.25 ns)
   * - rpt_clk while a record is sent
     - 57.6 MHz (17.36 ns)
     - 64 MHz (15.625 ns)
   * - Report data change after the rise of rpt_clk, at the output registers
     - 4.34 ns
     - 3.906 ns
   * - Data delay less rpt_clk delay to the receiver, chip and board together
     - -3.34 to +5.02 ns
     - -2.91 to +3.72 ns
   * - Report port, sign-off margin of setup (slow)
     - +2.38 ns
     - +1.258 ns
   * - Report port, sign-off margin of hold (fast)
     - +3.20 ns
     - +2.717 ns
   * - Video inputs, sign-off margin of setup (slow)
     - +13.59 ns
     - 3.47 ns less at the same delays

The window of the report port follows from the receiver's 8 ns of setup and 1 ns of hold (Grodno interface, Report output). On release 1.1's layout the chip itself took 1.19 to 1.58 ns of it at the slow corner, the data changing 5.53 to 5.92 ns after rpt_clk at the pins. The grade's margins at the report port are those of its released layout (commit 22b397c), timed with the parasitics of its recorded sign-off run by ``scripts/timing_classes.tcl``: +1.258 ns of setup at the slow corner and +2.717 ns of hold at the fast corner. At the same delays the hold margin loses the 0.434 ns by which the data change moves earlier, and the video inputs lose the 3.47 ns by which vid_clk is shorter; the video margin is not measured apart on the grade's layout, whose release run passed every port budget.

Reset sequence
--------------

rst_n is asserted asynchronously and released through the reset synchronizers of clk and vid_clk. clk must run while rst_n is low, because the report transmitter takes its reset on a clk edge, and both clocks must run for their domains to leave reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Minimum
     - Minimum, 128 MHz grade
     - What follows
   * - rst_n low, with clk and vid_clk running
     - 140 ns (16 clk and 4 vid_clk periods)
     - 125 ns (the same counts)
     - every domain in reset; rpt_clk low, spi_miso 0
   * - rst_n high
     - none
     - none
     - initialization walk of 512 clk cycles (4.4 us, or 4.0 us on the grade), then STATUS bit 0 reads 1 and video words are taken
   * - first rising spi_sclk edge after rst_n rises
     - 10 ns
     - 10 ns
     - the frame is served in full, whether spi_cs_n fell before or after the rise (metal revision 1); spi_sclk must stay low while rst_n is low
   * - spi_cs_n high between SPI frames
     - 40 ns
     - 40 ns
     - SPI frame logic cleared
   * - soft reset, CONTROL bit 0 written as 1
     - 16 clk cycles, made on the chip
     - 16 clk cycles, made on the chip
     - pipeline reset, then the walk; host registers and counters kept

A board that holds rst_n low for 140 ns meets both. The host must wait for STATUS bit 0 before it sends video. Words that arrive during a reset or the walk are dropped. The edge-by-edge sequence after each reset is given in the Grodno interface, Test mode and reset timing at the pins.

Scan test
---------

Full scan has four chains, each entering on a vid_d pad and leaving on the rpt_d pad of the same bit. A chain shifts one bit a clk cycle, and its length in cycles is its number of flops. The 17 lockup latches at the changes of clock domain add no cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops, release 1.4 (both layouts)
     - Flops, releases 1.1 and 1.2
   * - 0
     - vid_d[0]
     - rpt_d[0]
     - 2,718
     - 2,772
   * - 1
     - vid_d[1]
     - rpt_d[1]
     - 2,719
     - 2,773
   * - 2
     - vid_d[2]
     - rpt_d[2]
     - 2,718
     - 2,772
   * - 3
     - vid_d[3]
     - rpt_d[3]
     - 2,718
     - 2,772

test_mode is 1 for the whole test, scan_en is 1 to shift and 0 to capture, and clk runs at 25 MHz for both. The tester changes its inputs 0 to 10 ns after a rising edge of clk and strobes rpt_d[3:0] in the 10 ns before the next rising edge. rst_n is held high through every clocked shift and capture cycle and changes only while clk is stopped. The pins of each phase and the behaviour of capture are given in the Grodno interface, Scan protocol. The chain lengths are those of the project's scan check on the final netlists, which flushed every chain in simulation without cell delays (releases 1.1 and 1.2: the fourth whole run; release 1.4: its own checks on both layouts, whose chains have the same lengths though each layout stitches its own order). The 128 MHz grade shifts at the same 25 MHz.

Memory BIST
-----------

The host runs the self-test of all nine SRAMs over SPI.

1. Write CONTROL (0x01) with bit 1 set and bits 7 to 4 at 0. A macro number 1 to 9 in bits 7 to 4 instead inverts bit 0 of that macro's writes, and that macro must then fail. A fault-injection number outside 1 to 9 injects no fault.
2. STATUS (0x02) bit 1 reads 1 while BIST runs, and the pipeline is held in reset.
3. At the end STATUS bit 2 (done) is set on the clk edge on which bit 1 falls, bit 3 tells pass, and IRQ_STATUS bit 0 is set, which raises irq if IRQ_ENABLE bit 0 is set.
4. BIST_RESULT (0x06) has bit n - 1 set for each failing macro n. The macro numbers are those of the Grodno specification, Memories.

A run takes 5,142 clk cycles (44.6 us, or 40.2 us on the 128 MHz grade) from the start to done: March C- makes ten accesses to each of 512 words, and the controller adds 22 cycles to enter and leave. The initialization walk of 512 cycles (4.4 us, or 4.0 us on the grade) follows before STATUS bit 0 returns. These times were counted from the RTL of the BIST controller and were not measured at the pins.

Analog keep-out
---------------

The 300 um square at the north-east corner of the core, from (2,146.08, 2,145.66) to (2,446.08, 2,445.66) um in die coordinates, is reserved for the analog group's temperature sensor and process monitor. Its north and east edges are the core's edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Blockage
   * - Standard cells and macros
     - hard placement blockage; rows are not cut inside it
   * - Metal1 to TopMetal2
     - routing obstruction over the whole square, made before the power grid, which stops at its edges; missing from the final database (see Known limitations)
   * - Activ, GatPoly and metal fill
     - none: the fill steps skip the square, and the keep-out check of the hand-off views found no shape inside on the layouts of the fourth whole run and of release 1.0.1

.. list-table::
   :header-rows: 1

   * - Edge
     - Supply shapes at the edge
   * - North
     - the core ring: VSS 4.5 um outside the edge and VDD 5 um beyond it, each 10 um wide on TopMetal2; TopMetal1 strap stubs between the edge and the ring
   * - East
     - the same ring on TopMetal1; TopMetal2 strap stubs and Metal1 rail stubs between the edge and the ring
   * - South
     - ends of the TopMetal1 straps, 3.2 um wide: VDD at x = 2,162.16, 2,222.64, 2,283.12, 2,343.60 and 2,404.08 um, VSS at x = 2,192.40, 2,252.88, 2,313.36, 2,373.84 and 2,434.32 um
   * - West
     - ends of the TopMetal2 straps, 3.2 um wide: VDD at y = 2,162.16, 2,222.64, 2,283.12, 2,343.60 and 2,404.08 um, VSS at y = 2,192.40, 2,252.88, 2,313.36, 2,373.84 and 2,434.32 um; ends of the Metal1 rails of the rows up to about y = 2,232 um

The analog block may take its supplies from the ring on the north and east and from the TopMetal1 and TopMetal2 strap ends on the south and west. The Metal1 rails carry only their rows' current and must not feed it. These positions were read from the final DEF of the second whole run, and the keep-out check of the hand-off views lists the same strap ends on the layout of the fourth whole run and on the 115.2 MHz layout of release 1.4.1 (Hand-off views).

Revisions
---------

The host tells revisions of the chip apart by REVISION (0x07): the base revision in bits 15 to 8 (0x12 on release 1.4, 0x11 before) and the metal revision in bits 3 to 0 (Grodno interface, Registers). ID reads 0x4752_4F31 on every revision. A later revision that changes metal and vias alone keeps the masks of the other layers, the pad ring and every pin of its base, and sets its number in the metal revision bits. It draws on 132 clusters of spare cells spread over the core, none of them in the analog keep-out (Floorplan, Spare cells). Their flops are on no scan chain, so a metal revision keeps the four chains' lengths of its base (Scan test), and a revision that puts a spare flop on a chain says so with the chain's new length.

.. list-table::
   :header-rows: 1

   * - REVISION
     - Release
     - Change
     - What the board must do
   * - 0x0000_1100
     - 1.1 (metal revision 0)
     - base
     - Keep spi_cs_n high through rst_n, or raise it for at least 40 ns after rst_n rises and before the first frame. Otherwise the first frame after rst_n can be ignored where spi_cs_n was low through power-up or since an earlier frame.
   * - 0x0000_1101
     - 1.2 (metal revision 1)
     - The SPI frame's start flags are also reset by rst_n (Grodno specification, Metal revisions).
     - Nothing for spi_cs_n, if the first spi_sclk edge comes 10 ns or more after rst_n rises. Keep spi_sclk low while rst_n is low: edges then are not counted, and the rest of a frame that rst_n releases in its middle is decoded as a frame of its own, which can write a register (a read of CONTROL with a dummy byte of 0xFF whose first edge falls in rst_n writes 0xFE00_0000 to GATE). A host that cannot keep spi_sclk low raises spi_cs_n before its first frame.
   * - 0x0000_1101
     - 1.3 (128 MHz grade)
     - Release 1.2's function on a new layout at a core clock of 128 MHz (Grodno specification, 128 MHz speed grade).
     - As for release 1.2, with the clock frequencies and report port timing of Board timing.
   * - 0x0000_1200
     - 1.4, at 115.2 MHz and as the 128 MHz grade
     - A new layout of every layer of both, with release 1.2's function and three repairs: the plot lies at the component's centre of mass, STATUS bit 1 stays set until bits 2 and 3 are, and the end of a write frame is timed against the rise of spi_cs_n.
     - As for release 1.2 (1.3 for the grade). The host needs none of the workarounds below.
   * - 0x0000_1200
     - 1.4.1, at 115.2 MHz and as the 128 MHz grade
     - Both layouts of release 1.4 again, with the two lines of the core ring 5 um apart, for the kit's rule TM2.bR; function and RTL are release 1.4's.
     - As for release 1.4. Release 1.4's GDS must not be used.
   * - 0x0000_1200
     - 1.4.2, at 115.2 MHz and as the 128 MHz grade
     - Both layouts of release 1.4.1 to the limits stage, then weak drivers of long wires into the SRAMs sized up or buffered, for timing with the metal fill; function and RTL are release 1.4's.
     - As for release 1.4. Release 1.4.1's GDS must not be used.

The 128 MHz grade of release 1.3 reads the same REVISION as release 1.2, and the layouts of releases 1.4, 1.4.1 and 1.4.2 all read the same REVISION. The marking on the part tells them apart.

Releases 1.1 to 1.3 have three faults that release 1.4 repairs:

- The plot of a component whose moment record has reached an exponent above 0 lies outward of its centre of mass, because the record's weight sum lost up to one unit a cell against the weighted range sum. 30 sweeps of 100 cells at amplitude 254 put it 41 cells beyond its centre at range 1,350, and a rain area of 1,024 cells over 200 sweeps wraps its range and lands about 1,100 cells off. Components of cells at amplitude 255 alone are not affected. No setting of the chip avoids it, so a tracker behind those releases should not trust plots of large components.
- STATUS read in the one clk cycle after BIST ends shows neither bit 1 (busy) nor bit 2 (done). A host on those releases that sees bit 1 fall reads STATUS again before it takes bits 2 and 3.
- The hold of the write at the end of a frame against a rise of spi_cs_n 0 ns after the last spi_sclk edge was not timed. On release 1.1's layout it has +0.43 ns at the fast corner (the own check below, run on that layout after its release); releases 1.2 and 1.3 were not timed. A board for those releases that can raise spi_cs_n within a few ns of the last edge can delay it to be safe; release 1.4 times it on both layouts.

The testbench shows the fault of revision 0 and the workaround on the release 1.1 sources (``runs/metal1.rst``). Its reset_random run holds spi_cs_n low from time zero, and the first frame after rst_n reads 0 where a start flag powered up at 1. Its reset_select run holds spi_cs_n low through rst_n after four histories, raises it for 40 ns after the rise and then reads ID and writes and reads back GATE, which revision 0 serves. Revision 1 serves the first frame without the rise.

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
     - Run
   * - Cell count against the specification's estimate
     - 70,865 cells after synthesis against about 31,000; the locked limit of 62,000 lets the size check pass
     - fourth whole run of Whole sign-off on the final layout
   * - The keep-out's routing obstructions are missing from the final database
     - present in the placed DEF, absent from the final DEF; no wire, via or fill lies inside
     - Hand-off views, fourth whole run's layout
   * - Timing models
     - the report port's arcs come from full timing, not from the timer, and fire at every edge of clk of their kind while the port changes at every second; output transitions are the pads' 10 to 90% slews under the models' 20 and 80% thresholds; one table for each output edge; func mode only
     - Hand-off views, report port in the timing models
   * - Metal fill in timing
     - sign-off's extraction reads no fill; the project's extraction with the fill grounded bounds setup and hold in every mode, on every net and on one clock branch: on release 1.4.2 setup +0.778 and hold +0.029 ns at 115.2 MHz (one clock branch +0.710 and +0.005 ns), +0.563 and +0.090 ns on the grade (+0.505 and +0.062 ns), against +0.811 / +0.042 and +0.591 / +0.097 ns without fill
     - own checks of release 1.4.2 (``runs/release142.rst``); method in Timing with the metal fill
   * - The deck's extra DRC rules
     - signed off on the release 1.0.1 GDS and on both GDS of release 1.4 with no marker in any of their six parts; sign-off runs them on one core over the flat die, so a whole run with them takes over 4 hours, 3 hours 47 minutes of it in the part extra0 (179 front-end and remaining rules). They were not run to the end on releases 1.4.1 and 1.4.2, so they are not signed off on the current layouts
     - seventh whole run of Whole sign-off on the final layout; whole runs of release 1.4 (``runs/release14.rst``); DRC run of release 1.4.1 (``runs/release141.rst``)
   * - The kit's TM2.bR in the sign-off's DRC
     - the kit deck's form of the rule takes the gap between two TopMetal2 lines over 5 um wide as shielded by their own edges and finds none; the own deck ``scripts/tm2_wide_space.drc`` measures it without shielding in every sign-off run (2 markers on each GDS of release 1.4, none on releases 1.4.1 and 1.4.2)
     - release runs of releases 1.4.1 and 1.4.2 (``runs/release141.rst``, ``runs/release142.rst``)
   * - Antennas at the inputs of the output pads and at the bond pads
     - not checked, because their LEF has no gate area
     - every whole run and the release run
   * - Equivalence
     - proved in func mode only; scan paths and test mode rest on the scan simulation; the RTL check rests 131 of 35,354 compare points on 20,000 random cycles
     - fourth whole run and the release run
   * - Power figures
     - typical Liberty, typical-only SRAM model, activity without cell delays (no glitch power): estimates
     - the project's power check, fourth whole run
   * - Figures of the 128 MHz grade
     - the grade's release run and, on release 1.4, its whole run with the deck's extra DRC rules passed; on release 1.4.2 the release run and every own check passed and the extra rules were not run; the video margin is scaled from release 1.1's
     - release run of the grade (``runs/grade128.rst``), whole run of release 1.4 (``runs/release14.rst``), release 1.4.2 (``runs/release142.rst``)
   * - Start from a random state in simulation
     - the RTL leaves rpt_valid at 1 at the end of rst_n in 4 of 300 random starts; the final netlist, with cell models that hold the reset level from time zero and with the kit's models, passes 300 of 300; with spi_cs_n held low from time zero the 1.1 final netlist keeps the SPI flag started or ignored at 1 in 226 of 300 starts, and its first frame reads 0 (fixed in metal revision 1, where the reset levels pass with that case)
     - Reset levels from random start states, release 1.0.1 netlist; ``runs/metal1.rst``
