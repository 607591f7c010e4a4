Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each fault below was shown with a failing case, and the specification now carries the fix. The last column names the testbench run (``+test=NAME``), sign-off check or project script that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A single cell bridges two merged groups of the previous sweep, so keeping u_mt flat needs several writes in one slot. A comb of 200 new labels needs 201 writes at the next merge, and a stale root double-counts a moment record.
     - high
     - Parent pointers in u_mt written once per new label. Root merges in a flat 32-entry merge file per sweep in flops, current and previous. Lookup is one u_mt read and two file lookups. The 33rd root merge is refused and counted.
     - ``test=shapes`` (U, W and comb echoes, over 32 root merges in a sweep) against the reference model
   * - After power-up, a soft reset or BIST the line buffer, u_mt, u_ma and u_tt hold random or March data, which the pipeline reads as labels, records and tracks. BIST started over SPI can meet an active A_MEN when A_BIST_EN changes.
     - high
     - An initialization walk writes 0 to every table after each reset and BIST, with the ports held as in reset. BIST holds the pipeline in soft reset and keeps both enables low one cycle around A_BIST_EN changes.
     - ``test=reset_rst``, ``test=reset_soft``, ``test=bist`` (traffic right after), gate simulation from random starts, the four-state reset simulation
   * - Falling-edge clk registers give only 4.34 ns before the receiver's rpt_clk edge, about -4.4 ns of setup after the pad delay. 10 pF is above the output pads' capacitance limit.
     - high
     - The output registers run on rpt_launch, a falling-edge divide-by-two, so the true relation is timed without an exception. One drive strength for all 14 report pads, whose outside pins are listed as macro pins.
     - sign-off slack on the report outputs in func and bist at both corners, and the electrical check on the report pads
   * - The west side needs 19 pad positions (15 video, VDD, VSS and an I/O pair) of 18.
     - high
     - A per-side table with one I/O supply pad on the west side and the other I/O pairs on the north and south sides.
     - the floorplan check in CI (pin sides and counts against the committed pin order)
   * - 64 plots split 31 and 33 between two sectors need 17 batches at 4 lanes, 1,036 cycles. Batches formed in queue order or before the centroid has finished shrink towards one plot each.
     - medium-high
     - LANES from 5 to 8. Plots carry their centroid's sector, a marker follows a sweep's last plot, and batches are formed by sector after it. The count includes the track manager's port time.
     - ``test=workload`` prints ``FIGURE assoc_cycles N``, held to 1,000 by the goal
   * - After a soft reset the first sweep reads stale labels. A short sweep after a long one leaves labels beyond its end never closed, and a later long sweep reads labels two sweeps old.
     - medium
     - A written-length register per line buffer, cleared by every reset, with reads beyond it empty. Closure by label. Cells before the first sweep word or past range 2,047 are dropped and counted.
     - ``test=video_errors`` (range-scale change both ways, two sweep words in a row, over 2,048 cells, cells before any sweep word), ``test=reset_soft``
   * - The SPI reset released through a synchronizer on spi_sclk misses the first two bits of the first frame after rst_n, which can then write soft reset or BIST start.
     - medium
     - The frame logic is reset asynchronously by rst_n low or spi_cs_n high and released by the fall of spi_cs_n. spi_cs_n never clears the handshake toggles or their held data.
     - ``test=reset_spi`` (a write and a read in the first frame after each reset)
   * - With 16 fixed slots a sector, 256 tracks fit only at exactly 16 in each sector. A track that must change sector finds no slot.
     - medium
     - At most 16 tracks a sector is part of the specification. A refused initiation and a blocked move have defined outcomes and are counted.
     - ``test=tracks`` (full sector, refused initiation, blocked move, lost track)
   * - 64 closures a sweep with components open for 8 sweeps keep all 512 labels live.
     - medium
     - A hit that finds no free label is dropped and counted. Absorbed labels are free again two sweeps later.
     - ``test=shapes`` (label exhaustion)
   * - u_lb0, u_mt and u_tt0 on the south edge take 1,698 of 1,742 um, and the clock entry falls behind u_mt.
     - medium
     - u_mt moves up beside u_lb1 with its pins into the labeler channel, and the south centre stays free. Utilization is the project's own figure, core less keep-out.
     - the floorplan check in CI (utilization, macro positions and orientation, keep-out)
   * - A register read's first data bit can be due three sclk edges after the address. A read of u_tt cannot be served while association holds the port.
     - low
     - A dummy byte in each read frame. Posted memory reads with a ready flag. Host access to u_tt between batches.
     - ``test=spi_regs`` (every register, every macro, u_tt during association)
   * - rst_n asserted just after rpt_clk rises cuts its high phase and changes rpt_d inside the receiver's hold window.
     - low
     - report_tx takes its reset on a clk edge.
     - ``test=reset_rst`` (rst_n in mid-record, with the receiver checking every transfer)
   * - A component from azimuth 4,090 to 5 sums the two as they are, so its centroid lands near 2,048.
     - low
     - Azimuth sums are kept relative to the component's first azimuth.
     - ``test=shapes`` (an echo straddling azimuth 0)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Rain gives 512 isolated hits in one sweep and none in the next. The 512 plots and the marker need more words than u_pf holds, the centroid stalls with the marker behind it, and association waits for the marker for ever.
     - high
     - A round ends at a marker or after 64 plots, whichever comes first, so a full queue is always drained and the marker can enter.
     - ``test=tracks`` with the clutter case
   * - Batch 1 wins the first candidate it read, but its winners are known only about six cycles after its last read. Batch 2 of the same sector starts at once and reads the old track before the scoreboard marks it.
     - high
     - A batch's candidate reads start only after the previous batch's winners are in the scoreboard. The wait is part of the cycle formula, and LANES is chosen from the corrected figure.
     - ``test=tracks`` (the scoreboard case) against the model, and ``test=workload`` for the time
   * - A coast of 200 by 200 cells at full amplitude needs 135 bits of sums and extents, and sea clutter that touches every sweep never closes and wraps its azimuth offset.
     - medium
     - Field widths are specified, the three sums share an exponent and are scaled together before one overflows, and a component closes when its azimuth extent reaches 512 counts.
     - ``test=shapes`` (renormalization and forced close)
   * - No mode times the scan capture cycle, in which video, SPI and core flops share clk through the clock muxes but have different trees, so a short crossing path can fail hold.
     - medium
     - The shift-mode constraints leave scan_en free and omit the crossing exceptions, so shift and capture paths are both timed at 25 MHz.
     - sign-off slack in mode shift at both corners

Review of the branch clock gates
--------------------------------

The second level of clock gating and the clock tree built through it were reviewed by a reviewer who was given only the specification and the change. Rows whose fix column starts with "no change" were examined and found to hold, with the evidence named.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A request term missing from a branch enable (for example a host read of u_ma0 posted while the labeler branch is closed, or a label-state group enable truncated to one bit) stops a register or an SRAM from taking an edge it needs, and a posted read then never completes.
     - high
     - No change in the RTL. A proof on the RTL, with every register value free, shows that every register-group gate enable, every SRAM enable (A_MEN and the BIST stage enable) and every register straight on a branch clock is covered by its branch enable. It fails on 29 of 163 implications with three request terms removed.
     - ``make branch_cover`` in CI (scripts/branch_cover.sh); ``test=spi_regs`` (host reads of every memory) against the model
   * - The tree builder's options are replaced by the flow's own list, so nothing balances the sinks behind zero, one and two gates, and hold fails between ungated and gated flops.
     - high
     - No change. The layout tool's tree builder balances the branches behind gates against the rest of one tree by default, and the flow gives it the whole network from the clock pads in one call. The CTS log names the gates moved to their loads.
     - register arrival spread per clock in the layout figures check; sign-off hold in func, bist and shift at the fast corner
   * - A branch gate sits earlier in the tree than its leaves, and some requests come through cross-group logic (plot queue words, association results, BIST commands straight from the controller), so a branch enable can miss the gate's setup at the slow corner and a BIST step or host read loses its first edge.
     - medium
     - No change. The clock gating checks of every gate are timed with propagated clocks in each mode and corner.
     - sign-off slack (gating setup and hold on every branch gate)
   * - Event outputs of the labeler, moment accumulator and centroid are not named in their requests, so a counted event could be held for many cycles.
     - medium
     - No change. Each event output is decoded from its unit's state (ev_plot is state WRITE_SECOND), and the state register's gate opens whenever the state is not IDLE, which the branch proof covers.
     - counters compared with the model in every run; ``make branch_cover``
   * - A BIST failure flag that stays set would hold its owner's branch open after a failing BIST.
     - low
     - No change. bist_fail is loaded on every enabled edge with the compare result, so it is a one-cycle pulse.
     - ``test=bist``; the BIST netlist check with injected faults
   * - Gates moved to the middle of their loads can land in a macro halo, and the queue group's gate stands between the plot queue and the report transmitter, which are far apart.
     - low
     - Detailed placement legalizes every moved gate. The queue group is kept whole, since its branch is open only while a plot or report word moves and its idle power is nil.
     - the placement check of sign-off; power by level in the project's power check
   * - rpt_clk is launched behind two gates while rpt_d is launched behind the ungated divider and one gate, which moves the forwarded clock against its data.
     - low
     - No change. The forwarded clock is a generated clock through the gates, so the port timing sees the shift.
     - sign-off slack on the report port in func and bist at both corners
   * - The clock-path limit of 0.65 ns was above the 0.64 ns table point that it cites.
     - low
     - The limit is 0.64 ns. The net between the report divider and the launch mux lies ahead of rpt_launch's source, so it keeps the library's slew limit.
     - the project's clock slew check in every mode and corner; sign-off electrical
   * - A constant rst_n in shift leaves the test-mode reset tree, which reaches every flop through the bypass muxes, with no check.
     - medium
     - No change. A bound of one shift period (40 ns) on rst_n in shift was tried and refused, since the specification allows no maximum delay above 8.68 ns and the tester's 10 ns input delay leaves no room under it. The tree behind the bypass muxes is the one that func times for recovery from the reset synchronizers within 8.68 ns, and the protocol gives rst_n 40 ns from any edge.
     - sign-off slack in func (recovery at every reset pin); sign-off sdc check on the shift constraints
   * - A stuck-at-1 fault on a request term only keeps a branch open, which no logic test sees.
     - low
     - Not fixed. Listed as a limitation of the production test; an idle supply current test would see it.
     - none
   * - The specification's idle paragraph holds only without sweep words, and the Clocks and Power sections listed different ungated logic.
     - low
     - Idle is defined with no valid cell and no sweep word, as the power check measures it, and both sections name the same ungated logic.
     - the power check's workload evidence
