Integration notes
=================

Grodno is delivered as a complete chip with its pad ring, seal ring and fill. These notes give what the board and the system around it must provide.

Supplies and pads
-----------------

The core runs at 1.2 V nominal (1.08 V to 1.32 V) and the pad ring at 3.3 V. Five core VDD and five core VSS pads are spread over the four sides, and every one must be connected, because the static-drop target of 2% at 1.25 times full-load power assumes all ten feeds. The I/O supply pads are listed in doc/floorplan.rst. The pin order is the inherited 72-pad order of ``flow/pin_order.csv``. No-connect positions hold I/O filler and may be left open on the board.

Clocks
------

clk must be 115.2 MHz, four times the range-cell rate. vid_clk is the FPGA's forwarded 28.8 MHz clock and may run up to 1,000 ppm faster than a quarter of clk. spi_sclk may run up to 25 MHz and only needs to toggle inside a frame. rpt_clk is generated on the chip and runs only while a record is sent.

Video source
------------

The FPGA must leave at least 16 idle vid_clk cycles before each sweep word, and must keep sweep words far enough apart for the plots that close at them, as doc/spec.rst (Range cells) gives. At the longest range scale the radar's sweep period of 2,065 vid_clk cycles meets the rule for up to 64 plots a sweep.

Report receiver
---------------

The receiver samples rpt_d and rpt_valid on the rising edge of rpt_clk, with 8 ns of setup and 1 ns of hold into 10 pF. It must discard a record of fewer than nine transfers, which only a reset can cut short, and can use the 12-bit sequence number to detect records dropped at a full report queue.

Host
----

The host uses SPI mode 0 and the register map of doc/interface.rst. It must hold rst_n low for at least 140 ns, and wait for STATUS bit 0 before sending video. BIST and a soft reset each end with an initialization walk of 512 cycles, during which video is dropped.

Test
----

test_mode and scan_en must be tied low in the application. In scan test, test_mode is 1, clk runs at up to 25 MHz, scan_in[3:0] enter on vid_d[3:0] and scan_out[3:0] leave on rpt_d[3:0]. The four chains are balanced at about 2,772 flops each.

Keep-out
--------

The 300 um square at the north-east corner of the core is empty of cells, macros, power straps and routing, and is reserved for the analog group's temperature sensor and process monitor.
