Clock trunk and balance
=======================

The core clock is built in three steps. ``flow/clock_tree.tcl`` places a root buffer next to the clk pad at the south centre, groups the 182 loads of the pad net (153 clock gates, the muxes of the video, SPI and report clocks and a few registers) into six channels by place, and runs a chain of five buffers up and then across to each channel, so that every channel is reached after the same number of stages. The nine SRAMs hang on the trunk one stage before their nearest channel's tap, each through a buffer of its own. The tree builder then builds a tree below every tap, behind every clock gate and on the video and SPI clocks, with at most eight sinks a cluster. Last, ``flow/clock_balance.tcl`` evens out the result and sets the SRAM lead.

The first build stopped there, without the balance step. Each net that the script lists for the tree builder got a tree of its own depth, so a gate with two flops clocked its registers 0.9 ns before a gate with 600. The channels differed too: the labeler channel had four sinks and no level, the centre channel four levels.

::

  clk register pins 11107: min 1.254 p5 1.982 median 2.466 p95 2.706
  u_core.u_labeler.u_lb0.u_macro/A_CLK 1.367

A second try built the trees behind the gates first and the trees above them in a second call, so that the builder could balance the gated branches by the time behind each gate. The second call rebuilt the gated trees as well and left 189 clock buffers over the fanout limit of 8 (56 at worst), so it was dropped.

The balance step now groups the registers of clk by the clock gate above them (or by the register, where no gate is). It puts a small buffer (``sg13g2_buf_2``, or ``sg13g2_dlygate4sd1_1`` where more than 0.3 ns is missing) in front of the gate's clock pin of every group whose median arrival is more than 50 ps before the target, round by round, until all groups are within 50 ps. The target is the 98th percentile of the group medians, which leaves out the registers of the falling-edge report clock. The SRAM clock pins are then delayed the same way until they are 0.4 ns ahead of the median register.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner, placement parasitics)
     - Trunk and trees only
     - With the balance step
   * - Register clock arrival, clk (min to max, falling-edge groups aside)
     - 1.254 to 2.73 ns
     - 2.604 to 2.734 ns
   * - Median register arrival
     - 2.466 ns
     - 2.678 ns
   * - SRAM clock pins
     - 1.37 to 1.60 ns (about 1.0 ns ahead)
     - 2.269 to 2.308 ns (0.37 to 0.41 ns ahead)
   * - Cells added by the balance step
     - none
     - 857 in front of 214 groups, 50 in front of the SRAMs
   * - Hold buffers in the repair after the tree
     - 1,019
     - 606
   * - Setup and hold after the repair
     - +0.627 ns, +0.100 ns
     - +1.003 ns, +0.100 ns

``report_clock_skew`` still reads 1.3 ns for clk after the balance step. That figure pairs a register with a clock gate's own clock pin (``u_core.u_labeler.files.gate_current.u_cell/CLK`` at 1.219 ns), which is the gating check and not skew between registers.

Not balanced: the video and SPI clocks, whose trees are local to their pads and whose registers are not in the groups above. Their worst setup skew reads 1.0 and 1.6 ns, again against clock gate pins. The insertion delay of clk (2.7 ns) is long for a 8.68 ns period. It costs nothing between registers of clk, but it is the reason for the shift-mode removal misses on rst_n (see :doc:`first_route`).
