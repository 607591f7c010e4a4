Grodno interface
================

This chapter gives what is seen at Grodno's pins and registers. Timing budgets at the pins are those of the constraints (doc/spec.rst, Clocks). A transfer on any port is defined only while its domain is out of reset and, for the video and report ports, after the initialization walk.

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
     - core clock, 115.2 MHz (25 MHz in shift mode)
   * - rst_n
     - in
     - south
     - chip reset, active low, asynchronous
   * - vid_clk
     - in
     - west
     - forwarded video clock, 28.8 MHz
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
     - forwarded report clock, 57.6 MHz while a record is sent, low otherwise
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

rpt_valid is high during each of the nine transfers, which follow each other at one a rpt_clk period. rpt_clk runs from one period before the first transfer of a record to one period after its last and is held low otherwise. rpt_d and rpt_valid change 4.34 ns after a rising edge of rpt_clk and are sampled by the receiver on the next rising edge, which needs 8 ns of setup and 1 ns of hold into 10 pF. The next record may follow at once, and rpt_clk then keeps running. A reset during a record ends it after the transfer in progress, so the receiver must discard a record of fewer than nine transfers.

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

A write takes effect once its 32nd data bit is sampled. A frame that ends earlier has no effect, and bits after the last data byte are ignored. A read samples the register during the dummy byte. Reading has no side effect on any register. Frames on consecutive addresses need no pause beyond the 40 ns of spi_cs_n high. The first frame after rst_n rises is served normally if spi_cs_n falls after rst_n rises.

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
     - longest association time since reset, cycles
   * - 0x1F
     - TRACKS_LIVE
     - RO
     - 0
     - valid tracks

Counters at 0x10 to 0x1C are 16 bits, saturate at 65,535 and are cleared only by rst_n. The counters at 0x11 to 0x17, 0x19, 0x1A, 0x1B and 0x1C are error counters, and a rise of any sets IRQ_STATUS bit 1. irq is high while any bit of IRQ_STATUS is set together with its bit in IRQ_ENABLE. Writing 1 to an IRQ_STATUS bit clears it. If an event sets a bit in the cycle of the write that clears it, the bit stays set.

Writing 1 to CONTROL bit 0 starts a soft reset, and the bit reads 1 until the reset and the initialization walk have ended. Writing 1 to CONTROL bit 1 starts BIST with the fault injection of bits 7 to 4, and is ignored while BIST or a soft reset is in progress. Bit 1 reads 1 while BIST runs. If both bits are written as 1 together, BIST is started. A soft reset written during BIST is ignored. STATUS bit 2 is cleared when BIST starts. STATUS bit 0 is 1 while the pipeline runs, and 0 during any reset, BIST and initialization walk.

A write of MEM_ADDR with bit 31 set posts a read of one macro word. The owning unit serves it at the next cycle in which its macro is free, a host read of u_tt0 or u_tt1 between batches. STATUS bit 5 is then 1 until the data lands in MEM_DATA_LO and MEM_DATA_HI, and bit 4 is set when it lands and cleared by the next posted read. A read posted while one is pending is ignored. A read posted while the pipeline is in reset, BIST or its initialization walk waits and is served after the walk. Macro numbers are those of doc/spec.rst, Memories, and a number outside 1 to 9 returns 0 at once.
