First placement of the real core
================================

The first placement of the real core (LANES = 6) used the stock global placement, which is not timing driven. Synthesis gave 76,321 cells, of which 11,435 are registers, against about 31,000 planned. The cells with scan flops take 1,327,018 um2, more than twice the estimate of 585,000 um2, so the core grew to 2,113.44 um and the die to 2,839.20 um at 51.97% utilization.

At the slow corner with ideal clocks, func missed by 5.135 ns with a TNS of -2,681 ns. 1,422 endpoints missed in the clk group, led by association (617, worst -5.135 ns), the track filter (276, -4.454 ns), the track manager (289, -4.297 ns), the labeler (169, -1.488 ns) and the moment accumulator (71, -1.357 ns). The worst path runs from ``u_assoc.result_sector[3]`` to ``u_assoc.last_access[15]`` through 24 gates.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Logic (ns)
     - Buffers (ns)
     - Wires (ns)
     - Gates
     - Distance (um)
     - Path length (um)
   * - u_assoc.last_access
     - -5.134
     - 5.648
     - 1.040
     - 6.125
     - 24
     - 421
     - 2,005
   * - u_track_filter.u_tt1 A_MEN
     - -4.449
     - 4.628
     - 1.017
     - 6.246
     - 18
     - 1,135
     - 2,297

The logic alone takes 5.6 ns of the 8.68 ns period, so the path can meet. Wires took 6.1 ns, and the path ran 2,005 um between registers 421 um apart. The cells on these paths were placed for wire length alone, and weak drivers (``inv_1`` on 0.13 pF) carried long nets. The next run makes global placement timing driven.

Four scan paths of the spi_sclk group also missed by up to 0.688 ns: a lockup latch clocked by vid_clk fed an SPI flop, a crossing between two asynchronous clocks that the constraints do not bound. See the record of the scan chain order.

Not checked: congestion beyond the placer's estimate (top 1% of bins at 0.992 of the target density).
