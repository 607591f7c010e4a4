Scan chain order
================

The chains follow clock domains with a lockup latch at each change. In func mode scan_en is held low, but the timer still checks the scan data pin of each flop, so every change of domain on a chain is a path between two clocks. The first order, by the mean x of each domain, put the SPI domain between the video and clk domains and in front of the report registers. That made paths from vid_clk to spi_sclk and from spi_sclk to rpt_launch, which no exception bounds.

::

  Startpoint: scan_lockup_1_4 (negative level-sensitive latch clocked by vid_clk)
  Endpoint: u_core.u_spi_slave.reg_wdata[26]$_DFFE_PN0P_  -0.688 (VIOLATED)
  Startpoint: scan_lockup_2_9 (negative level-sensitive latch clocked by spi_sclk)
  Endpoint: u_core.u_report_tx.rpt_d[...]  -2.165 (VIOLATED)

Each chain now runs video, the first half of its clk segment, SPI and the report divider, the second half of clk, and the report registers last. Every change of domain is then either related to clk or a crossing with clk that the constraints already bound at 8.68 ns. The cost is one more lockup latch on each chain that has an SPI segment (13 to 17 in all).

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner)
     - By mean x
     - Video, clk, others, clk, report
   * - Worst scan path between unrelated clocks
     - -2.165 ns
     - none
   * - Lockup latches
     - 13
     - 17
   * - Chain lengths (LANES = 6)
     - 2,859, 2,859, 2,858, 2,859
     - 2,861 each

Not checked: shift-mode hold on the chains, which the flow repairs only after the clock tree is built.
