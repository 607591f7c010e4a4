Grodno interface
================

This chapter gives what is seen at Grodno's pins and registers. Timing budgets at the pins are those of the constraints (doc/spec.rst, Clocks). Where the 128 MHz grade (release 1.3) differs from release 1.2, both figures are given. A transfer on any port is defined only while its domain is out of reset and, for the video and report ports, after the initialization walk.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - clk
     - in
     - south
     - core clock, 115.2 MHz, 128 MHz on the 128 MHz grade (25 MHz in shift mode)
   * - rst_n
     - in
     - south
     - chip reset, active low, asynchronous
   * - vid_clk
     - in
     - west
     - forwarded video clock, 28.8 MHz, 32 MHz on the 128 MHz grade
   * - vid_valid
     - in
     - west
     - a range cell is on vid_d
   * - vid_sweep
     - in
     - west
     - a sweep word (azimuth) is on vid_d
   * - vid_d[11:0]
     - in
     - west
     - video data; scan_in[3:0] on bits 3 to 0 in test mode
   * - rpt_clk
     - out
     - east
     - forwarded report clock, 57.6 MHz (64 MHz on the 128 MHz grade) while a record is sent, low otherwise
   * - rpt_valid
     - out
     - east
     - a transfer is on rpt_d
   * - rpt_d[11:0]
     - out
     - east
     - report data; scan_out[3:0] on bits 3 to 0 in test mode
   * - spi_sclk
     - in
     - south
     - SPI clock, up to 25 MHz, mode 0
   * - spi_cs_n
     - in
     - south
     - SPI select, active low
   * - spi_mosi
     - in
     - south
     - SPI data in
   * - spi_miso
     - out
     - south
     - SPI data out, 0 outside a read's data bytes
   * - irq
     - out
     - south
     - interrupt, active high, level
   * - test_mode
     - in
     - south
     - 1 in scan test, else 0; static
   * - scan_en
     - in
     - south
     - 1 to shift the scan chains; static in func and bist

Video input
-----------

The FPGA drives vid_valid, vid_sweep and vid_d, which are sampled on the rising edge of vid_clk, with an input delay of 2 to 14 ns.

.. list-table::
   :header-rows: 1

   * - vid_sweep
     - vid_valid
     - Word
   * - 1
     - x
     - sweep word: azimuth on vid_d[11:0]
   * - 0
     - 1
     - range cell: hit on vid_d[8], amplitude on vid_d[7:0]
   * - 0
     - 0
     - idle

A word with both strobes high is taken as a sweep word and counted as malformed. A range cell with any of vid_d[11:9] set is used as it is (bits 11 to 9 ignored) and counted as malformed. The FPGA leaves at least 16 idle vid_clk cycles between the last cell of a sweep and the next sweep word.

Report output
-------------

A report record of three 32-bit words (doc/spec.rst, Reports) is sent as nine 12-bit transfers, three a word, most significant part first.

.. list-table::
   :header-rows: 1

   * - Transfer
     - rpt_d[11:0]
   * - 3 w
     - bit 11 = 1 for w = 0, else 0; bits 10:9 = w; bit 8 = 0; bits 7:0 = word w bits 31:24
   * - 3 w + 1
     - word w bits 23:12
   * - 3 w + 2
     - word w bits 11:0

rpt_valid is high during each of the nine transfers, which follow each other at one a rpt_clk period. rpt_clk runs from one period before the first transfer of a record to one period after its last and is held low otherwise. rpt_d and rpt_valid change half a clk period after a rising edge of rpt_clk and are sampled by the receiver on the next rising edge, which needs 8 ns of setup and 1 ns of hold into 10 pF. The next record may follow at once, and rpt_clk then keeps running. A reset during a record ends it after the transfer in progress, so the receiver must discard a record of fewer than nine transfers.

.. list-table::
   :header-rows: 1

   * - Report port
     - Release 1.2
     - 128 MHz grade
   * - rpt_clk period
     - 17.36 ns
     - 15.625 ns
   * - Data change after the rise of rpt_clk, at the chip's output registers
     - 4.34 ns
     - 3.906 ns
   * - Setup margin at the receiver, with equal delays of data and rpt_clk
     - 5.02 ns
     - 3.72 ns
   * - Hold margin at the receiver, with equal delays of data and rpt_clk
     - 3.34 ns
     - 2.91 ns

The setup margin is the rpt_clk period less the data change and the receiver's 8 ns, and the hold margin is the data change less the receiver's 1 ns. The data's delay to the receiver less rpt_clk's, in the chip and on the board together, must therefore stay within -3.34 to +5.02 ns on release 1.2 and within -2.91 to +3.72 ns on the grade. The chip's own share is given in the Integration notes, Board timing.

SPI
---

SPI runs in mode 0, most significant bit first. spi_mosi is sampled on the rising edge of spi_sclk. spi_miso changes after the rising edge that samples the previous bit, and the master samples it on the next rising edge. A frame is a command byte, a dummy byte on a read, and four data bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame
     - Read frame
   * - 0
     - 0, address[6:0]
     - 1, address[6:0]
   * - 1
     - data[31:24]
     - dummy (ignored)
   * - 2 to 4
     - data[23:0]
     - data[31:8] on spi_miso
   * - 5
     - none
     - data[7:0] on spi_miso

A write takes effect once its 32nd data bit is sampled. A frame that ends earlier has no effect, and bits after the last data byte are ignored. A read samples the register during the dummy byte. Reading has no side effect on any register. Frames on consecutive addresses need no pause beyond the 40 ns of spi_cs_n high. The first rising spi_sclk edge after rst_n rises starts a frame, whether spi_cs_n fell before or after the rise (SPI after a reset).

Registers
---------

Addresses are 7 bits. Unused addresses read 0 and ignore writes. Read-only registers ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4752_4F31
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - 0 soft reset, 1 BIST start, 7:4 BIST fault injection (macro number, 0 for none)
   * - 0x02
     - STATUS
     - RO
     - 0
     - 0 ready, 1 BIST busy, 2 BIST done, 3 BIST pass, 4 memory data ready, 5 memory read pending
   * - 0x03
     - GATE
     - RW
     - 0x0000_1000
     - squared gate distance, in 1/64 of a square cell
   * - 0x04
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 BIST done, 1 an error counter rose, 2 a round ended
   * - 0x05
     - IRQ_ENABLE
     - RW
     - 0
     - bits as IRQ_STATUS
   * - 0x06
     - BIST_RESULT
     - RO
     - 0
     - bit n - 1 set if macro n failed
   * - 0x07
     - REVISION
     - RO
     - 0x0000_1200
     - 15:8 base revision, 3:0 metal revision, other bits 0
   * - 0x08
     - MEM_ADDR
     - RW
     - 0
     - 31 start (write 1 to post a read; reads 0), 27:24 macro number, 8:0 word address
   * - 0x09
     - MEM_DATA_LO
     - RO
     - 0
     - read data bits 31:0
   * - 0x0A
     - MEM_DATA_HI
     - RO
     - 0
     - read data bits 63:32 (zero above the macro's width)
   * - 0x10
     - SWEEPS
     - RO
     - 0
     - sweep words taken
   * - 0x11
     - CELLS_EARLY
     - RO
     - 0
     - cells before the first sweep word
   * - 0x12
     - CELLS_LATE
     - RO
     - 0
     - cells of range 2,048 or more
   * - 0x13
     - VIDEO_OVERFLOW
     - RO
     - 0
     - words lost at a full video FIFO (counted once for each run of lost words)
   * - 0x14
     - MALFORMED
     - RO
     - 0
     - malformed video words
   * - 0x15
     - LABELS_EXHAUSTED
     - RO
     - 0
     - hit cells dropped for want of a label
   * - 0x16
     - MERGES_REFUSED
     - RO
     - 0
     - root merges refused (33rd and later in a sweep)
   * - 0x17
     - FORCED_CLOSES
     - RO
     - 0
     - components closed at 512 counts of azimuth extent
   * - 0x18
     - PLOTS
     - RO
     - 0
     - plots queued
   * - 0x19
     - INIT_REFUSED
     - RO
     - 0
     - initiations refused in a full sector
   * - 0x1A
     - MOVES_BLOCKED
     - RO
     - 0
     - sector moves blocked by a full sector
   * - 0x1B
     - TRACKS_LOST
     - RO
     - 0
     - tracks deleted on leaving their candidate window
   * - 0x1C
     - REPORTS_DROPPED
     - RO
     - 0
     - reports dropped at a full report queue
   * - 0x1D
     - ASSOC_LAST
     - RO
     - 0
     - association time of the last round, cycles
   * - 0x1E
     - ASSOC_MAX
     - RO
     - 0
     - longest association time since rst_n, cycles
   * - 0x1F
     - TRACKS_LIVE
     - RO
     - 0
     - valid tracks

Bits that the table does not list read 0 and ignore writes. A write of MEM_ADDR while a read is pending is ignored. A batch in progress when GATE is written can test its candidates against either value.

ID is the same on every revision of the chip. REVISION tells the revisions apart. Its base revision is fixed in the RTL and changes only with a new mask set, so REVISION never reads 0 like an unused address. Its four metal revision bits are each driven by a pair of tie cells in the layout, and a change of metal and vias alone sets them. A fix of the function takes the same number on the 115.2 MHz layout and on the 128 MHz grade, which a host cannot tell apart by a register. The marking on the part tells them apart.

.. list-table::
   :header-rows: 1

   * - REVISION
     - Releases
   * - 0x0000_1200
     - 1.4 (115.2 MHz) and 1.4 at 128 MHz
   * - 0x0000_1101
     - 1.2 (metal revision 1 of 1.1) and 1.3 (128 MHz)
   * - 0x0000_1100
     - 1.1

Counters at 0x10 to 0x1C are 16 bits, saturate at 65,535 and are cleared only by rst_n, as are ASSOC_LAST and ASSOC_MAX. The counters at 0x11 to 0x17, 0x19, 0x1A, 0x1B and 0x1C are error counters, and a rise of any sets IRQ_STATUS bit 1. irq is high while any bit of IRQ_STATUS is set together with its bit in IRQ_ENABLE, and follows IRQ_STATUS and IRQ_ENABLE one clk edge later (the fifth clk edge after the last data bit of a write, or the sixth). Writing 1 to an IRQ_STATUS bit clears it. If an event sets a bit in the cycle of the write that clears it, the bit stays set.

Writing 1 to CONTROL bit 0 starts a soft reset, and the bit reads 1 until the reset and the initialization walk have ended. Writing 1 to CONTROL bit 1 starts BIST with the fault injection of bits 7 to 4, and is ignored while BIST or a soft reset is in progress. Bit 1 of CONTROL and of STATUS reads 1 while BIST runs and falls on the clk edge that sets STATUS bits 2 and 3, so every read shows BIST busy or done. If both bits are written as 1 together, BIST is started. A soft reset written during BIST is ignored. A soft reset written during a soft reset or its walk starts it again. A fault-injection number outside 1 to 9 injects no fault. STATUS bit 2 is cleared when BIST starts. STATUS bit 0 is 1 while the pipeline runs, and 0 during any reset, BIST and initialization walk.

A write of MEM_ADDR with bit 31 set posts a read of one macro word. The owning unit serves it at the next cycle in which its macro is free, a host read of u_tt0 or u_tt1 between batches. STATUS bit 5 is then 1 until the data lands in MEM_DATA_LO and MEM_DATA_HI, and bit 4 is set when it lands and cleared by the next posted read. A read posted while one is pending is ignored. A read posted while the pipeline is in reset, BIST or its initialization walk waits and is served after the walk. Macro numbers are those of doc/spec.rst, Memories, and a number outside 1 to 9 returns 0 at once.

Test mode and reset timing at the pins
--------------------------------------

This section gives the behaviour after a reset and in the capture cycles of scan test, counted in rising edges of the pins' clocks. After rst_n, clk edge 1 is the first rising edge of clk after rst_n rises, with recovery met at that edge. If rst_n rises within the recovery window of a clk edge in func mode, the reset synchronizer may release one edge later, and every number of the rst_n func column moves by one. After a soft reset, clk edge 1 is the first rising edge of clk after the rising edge of spi_sclk that samples the 32nd data bit of the CONTROL write. The SPI handshake synchronizer can take one edge more in silicon, which delays every soft reset number by one edge. An event "after edge n" is set by edge n and is seen from there on.

.. list-table::
   :header-rows: 1

   * - Event
     - rst_n, func mode
     - Soft reset, func mode
     - rst_n, test mode
   * - pipeline in reset, STATUS bit 0 cleared
     - while rst_n is low
     - after edge 5
     - while rst_n is low
   * - pipeline out of reset, initialization walk starts
     - after edge 3
     - after edge 21
     - after edge 1
   * - walk ends, STATUS bit 0 set
     - after edge 515
     - after edge 533
     - after edge 513
   * - first video word taken
     - the first written after clk edge 513
     - the first written after clk edge 531
     - the one sampled on clk edge 510
   * - rpt_clk rises on
     - even edges
     - even edges
     - odd edges
   * - rpt_valid and rpt_d change on
     - the falling clk edge after rpt_clk rises
     - the falling clk edge after rpt_clk rises
     - the rising clk edge on which rpt_clk falls
   * - rpt_clk low from
     - the first edge after rst_n falls
     - edge 6
     - the fall of rst_n
   * - rpt_valid and rpt_d cleared
     - on the third edge after rst_n falls
     - on edge 8
     - at the fall of rst_n
   * - first SPI frame served
     - the first whose first spi_sclk edge comes 10 ns or more after the rise of rst_n (SPI after a reset)
     - SPI is not reset
     - bits sampled on clk edges 1 to 48

The numbers of this section were read from the RTL at the freeze. The edge numbers of the table and the vid_clk counts were also confirmed in an RTL simulation of the chip with the kit's cell models and clocks at their nominal periods, in a harness that is not part of the testbench. The following were derived from the RTL only and not simulated: the synchronizer windows, the one-edge shifts in silicon and the scan protocol. The 128 MHz grade keeps every edge number and vid_clk count, because its vid_clk is again four clk periods. The harness ran with clk at 8.68 ns only.

The rules that are counted in clk edges take the following times. An event after edge n comes at most n clk periods after the edge that starts the count, one more where a synchronizer takes an extra edge.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.2 (8.68 ns)
     - 128 MHz grade (7.8125 ns)
   * - rst_n low, at least 16 clk and 4 vid_clk periods
     - 140 ns
     - 125 ns
   * - Walk ends after rst_n rises (edge 515, or 516)
     - within 4.48 us
     - within 4.03 us
   * - Walk ends after a soft reset (edge 533, or 534)
     - within 4.64 us
     - within 4.17 us
   * - Register write takes effect (fourth clk edge after the last data bit, or fifth)
     - within 43.40 ns
     - within 39.06 ns
   * - First rising spi_sclk edge after the rise of rst_n
     - 10 ns or more
     - 10 ns or more

The 10 ns rule stays, because it exceeds the bound on the reset paths of the SPI frame logic on both (SPI after a reset). The 40 ns of spi_cs_n high between frames and the 40 ns of the scan protocol do not depend on clk.

Reset release
~~~~~~~~~~~~~

In func mode the two-flop synchronizer releases the core reset after edge 2, one edge before the reset sequencer releases the pipeline and starts the initialization walk of 512 edges. A soft reset holds the pipeline in reset for 16 edges before its walk, and CONTROL bit 0 reads 1 from the start of the soft reset until its walk ends.

While the pipeline is in reset or in its walk, the video FIFO is read on every clk edge on which it holds a word, and the word is dropped. No counter sees a dropped word, and the FIFO cannot fill.

Video after a reset
~~~~~~~~~~~~~~~~~~~

A video word is written into the FIFO on the vid_clk edge after the one that samples it. Its write pointer crosses to clk through a two-flop synchronizer, so the word is read on the second clk edge after the first clk edge that follows the write. The word is therefore taken if its write falls after the clk edge that the table gives and dropped if it falls before. Within the synchronizer's setup and hold window around that edge either outcome is correct. The words after it are taken in order. With nominal clocks, and counting the first rising edge of vid_clk after rst_n rises as vid_clk edge 1, the first word taken is the one sampled on vid_clk edge 128 or 129. After a soft reset it is the word sampled on vid_clk edge 132 or 133, with vid_clk edge 1 the first rising edge of vid_clk after the spi_sclk edge that numbers the clk edges. Cells taken before the first sweep word are counted in CELLS_EARLY.

Report clock phase
~~~~~~~~~~~~~~~~~~

rpt_clk and rpt_launch are paced by a divide-by-two on clk, which the pipeline reset clears and which toggles on every edge from the first edge after the pipeline leaves reset (edge 4 after rst_n and edge 22 after a soft reset). A record starts on an odd edge and rpt_clk is set only on an edge at which the divider is low, so in func mode rpt_clk rises on even edges and falls on odd ones. rpt_launch rises on the falling clk edge that follows, where rpt_valid and rpt_d change. Because each reset clears the divider, this phase is the same after any reset, whatever the phase of rpt_clk before it.

When rst_n falls in func mode, the transmitter's sequencer is cleared at once, so rpt_clk ends a high phase on the next clk edge and then stays low. The output registers take their reset through three flops on clk that carry no reset, so rpt_valid and rpt_d hold their values until the reset reaches them. A soft reset acts the same way from the edge on which it resets the pipeline.

SPI after a reset
~~~~~~~~~~~~~~~~~

The SPI frame logic is reset by rst_n and spi_cs_n directly, without a synchronizer, and its reset paths take at most one core period (8.68 ns, or 7.8125 ns on the 128 MHz grade). spi_sclk edges while rst_n is low are not counted, no write takes effect and spi_miso stays 0. A frame whose first rising spi_sclk edge comes 10 ns or more after the rise of rst_n is served in full, whether spi_cs_n fell before or after rst_n rose, from any start state. Every frame whose spi_cs_n falls 10 ns or more after the rise of rst_n is therefore served. The table gives the first frame after rst_n for each history of spi_cs_n, on releases 1.2 to 1.4 (REVISION 0x0000_1101 and 0x0000_1200) and on release 1.1 (0x0000_1100).

.. list-table::
   :header-rows: 1

   * - spi_cs_n before the rise of rst_n
     - 1.2 to 1.4
     - 1.1
   * - high
     - served
     - served
   * - fell while rst_n was low, spi_sclk still
     - served
     - served
   * - low from power-up through rst_n
     - served
     - ignored until spi_cs_n rises if either start flag powered up at 1
   * - low since an earlier frame, through a rst_n pulse
     - served
     - ignored until spi_cs_n rises
   * - low across the rise, with rising spi_sclk edges while rst_n was low
     - taken from its first edge after the rise
     - ignored until spi_cs_n rises, where the flags started known

A frame with rising spi_sclk edges while rst_n is low and spi_cs_n low across the rise is therefore decoded from its first edge after the rise, as a frame of its own. Its rest can write a register that the host never addressed: a read of CONTROL (0x01) with a dummy byte of 0xFF whose first edge falls in rst_n writes 0xFE00_0000 to GATE. The host must not clock spi_sclk while rst_n is low unless it raises spi_cs_n before its next frame. On release 1.1 a board that cannot keep spi_cs_n high through rst_n must raise it for at least 40 ns after rst_n rises, before its first frame (Integration notes, Revisions). The host registers are out of reset from edge 3, long before a frame's request reaches them, so the first frame is served during the walk. A register write takes effect on the fourth clk edge after the spi_sclk edge that samples its last data bit (edge 4 in the numbering of a soft reset).

Capture in test mode
~~~~~~~~~~~~~~~~~~~~

With test_mode at 1 and scan_en at 0 the functional logic runs on clk alone. The clock muxes put the video capture and FIFO write registers and the SPI frame logic on clk, and the vid_clk and spi_sclk pins are not used. In the report transmitter the divider for rpt_launch runs on the rising edge of clk in place of the falling edge, and the launch mux clocks the output registers of rpt_valid and rpt_d from clk in place of rpt_launch. rpt_clk is made as in func mode.

Each reset mux selects rst_n. This bypasses the core and video reset synchronizers, the pipeline reset of the sequencer, the three-edge reset delay of the report output registers, and the SPI frame and select resets. rst_n then acts on all registers directly and all domains leave reset together, on edge 1. The test-mode column of the table follows from this.

- Video words are sampled on rising edges of clk from edge 1, written into the FIFO on the next edge and read three edges after the write. Words sampled before the first one taken are read during the walk and dropped, uncounted.
- spi_cs_n has no effect. The frame logic counts clk edges from edge 1, so bit i of a frame (i from 1 to 48) is sampled on clk edge i, as if spi_cs_n had fallen with rst_n. A write frame takes effect on edge 44. A read frame puts data bit 31 on spi_miso after edge 16 and bit 0 after edge 47, and spi_miso is 0 before edge 16 and from edge 48 on. The bit count stops at 48, so exactly one frame is taken after each release of rst_n. With spi_mosi held at 0 that frame is a write to the read-only ID register, which has no effect.
- rpt_clk rises on odd edges, and rpt_valid and rpt_d change on the next rising edge of clk, on which rpt_clk falls. A receiver that samples on the rising edge of rpt_clk sees the same nine transfers of a record as in func mode, with about one clk period of setup and of hold.
- rst_n low clears rpt_clk, rpt_valid and rpt_d at once.
- A soft reset or a BIST run does not clear the pipeline registers, because the pipeline reset follows rst_n. The walk still follows it, and video words are dropped while the walk runs.

Scan protocol
~~~~~~~~~~~~~

Scan test runs at 25 MHz with the pins below. The shift-mode constraints time the chip for a tester that changes its inputs between 0 and 10 ns after a rising edge of clk and strobes the outputs in the 10 ns before the next rising edge. test_mode stays at 1 for the whole test.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - test_mode
     - 1
     - 1
   * - scan_en
     - 1
     - 0
   * - rst_n
     - 1
     - 1
   * - clk
     - 25 MHz
     - 25 MHz
   * - vid_clk, spi_sclk, spi_cs_n
     - unused, held
     - unused, held
   * - vid_d[3:0]
     - scan_in[3:0]
     - pattern data
   * - vid_d[11:4], vid_valid, vid_sweep, spi_mosi
     - held
     - pattern data
   * - rpt_d[3:0]
     - scan_out[3:0]
     - pattern response
   * - rpt_d[11:4], rpt_valid, rpt_clk, spi_miso, irq
     - not strobed
     - pattern response

rst_n is held high through every clocked shift and capture cycle. It may change only while clk is stopped, at least 40 ns (one shift period) after the last edge of clk and at least 40 ns before the next one. A pulse of rst_n low then resets every register at once, and with scan_en at 0 the chip continues as the test-mode column of the table gives.
