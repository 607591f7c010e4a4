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

Review of the spare cells and the metal revision
------------------------------------------------

The spare cells and the metal revision bits of release 1.1 were reviewed by a reader who had no part in them. The reader was given the floorplan chapter (Core and die size, Spare cells, Metal revision), the RTL freeze section of the specification, the REVISION register of the interface chapter, the tie pairs in ``rtl/grodno.sv`` and the REVISION read in ``rtl/host_regs.sv``, the flow scripts that place, keep, stitch and clock the spares (``flow/spares.tcl``, ``floorplan.tcl``, ``keepout.tcl``, ``loadless.tcl``, ``scan_stitch.tcl``, ``clock_tree.tcl`` and ``config.mk``), commits 42f866d and d920b76, and the sign-off command's rules for a frozen metal-only change. The figures come from the layout built at 05:46 on 25 December from the working tree after d920b76, which already held the spare clock gates on the centroid branch and other changes not yet committed. Its final DEF was read by script, ``check_spares`` and its fault copies were run on a copy of it, OpenROAD's timer was run on it in func mode at the slow corner with placement parasitics, ``flow/clock_tree.tcl`` was replayed on its ``3_5_place_dp.odb``, and the power check and the partial sign-off run made on the same layout were read and compared with release 1.0.1. No metal change was tried. Rows whose fix column starts with "No change" were examined and found to hold, with the evidence named. Rows that start with "Open" need a change of the design, the flow, a check or the chapter.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Seven kinds of spare lie more than 150 um (Manhattan, between centres) from parts of the standard-cell area. The stage adds clusters by the distance to cluster centres, sampled on every third row and every 10 um, and its log reads 143.1 um, yet a row point at (2,300.3, 795.7) um is 147.5 um from the nearest centre, over ``SPARE_REACH`` of 145 um, and a cell of a cluster stands up to 15.5 um from its centre. Over every row at a step of 1 um the worst are the tie-high cell with 157.3 um at (363.4, 1,328.7) um on the west edge, XOR 154.4, mux 153.9, NAND 152.7, flop and clock gate 151.5 and delay cell 150.3 um. From placed cells, as the check measures it, four kinds miss (tie-high 156.4, mux 153.0, flop and XOR 150.7 um).
     - medium
     - Fixed (commit 8b5439b). ``flow/spares.tcl`` measures the reach of each kind from its cell centres in the cluster and adds clusters until every sampled row point lies within 140 um of each kind, which leaves about 10 um for the unsampled points. That gives 132 clusters, and the check finds every placed cell within 142.9 um of a spare of each kind on the release 1.1 layout.
     - ``make check_spares`` (reach of each kind from every placed cell), which fails on this layout
   * - The 119 spare gates on the centroid branch spread that branch over the die. In the final DEF, 25 buffers (20 of them sg13g2_buf_8) and 24,175 um of clock wire serve spare gates alone, where the whole branch had 13 cells and 653 um in release 1.0.1. The tree builder then moved the branch gate from (955.68, 1,984.50) um, where ``flow/clock_tree.tcl`` leaves it, to (1,350.24, 1,629.18) um, about 750 um from the six centroid gates. The power check on this layout gives the spare-only buffers 0.329 mW and the spare cells 0.088 mW at full load, 6.8% of the 6.14 mW of standard-cell power, 0.098 mW together at partial load and none in idle (estimate). The spare flops and gates are also dont_touch sinks of the tree, on which the sign-off command's notes say that OpenROAD's own tree builder stops (ODB-0370).
     - medium
     - Fixed (commit 8b5439b). The spare gates' CLK is tied low, so no spare is part of the tree and the centroid branch is as in release 1.0.1. The branch gates are not fixed after ``flow/clock_tree.tcl``, which stays open (the tree builder still moves them, as it did in release 1.0.1).
     - ``make check_power`` (power by level, idle and partial ratios); ``make check_layout_figures``
   * - The chapter gives as the reason for the spare gates that the spare flop is then a timed register on a balanced clock, while a tied clock pin would leave a register that timing sign-off does not accept. OpenROAD's timer gives the 119 spare flop clock pins no clock, since the tied-low GATE and SCE make the gate's output a constant. The partial sign-off run on this layout counts 11,089 registers and 103,762 timed endpoints, the same as release 1.0.1, so the spare flops are not timed now either. The idle headroom of about 0.17 mW names no run, and the README's figures give 0.14 mW (2.4% of 5.85 mW).
     - low
     - Fixed. The chapter says that the spare flop has no clock until a change gives its gate one, and names the runs behind the choice. A copy of this layout's DEF with the spare gates' CLK moved to their tie nets passed sign-off's structure and constrained checks before the change was made, and the layout with it passed structure, constrained, clocks and slack.
     - sign-off slack, clocks and constrained, which passed in the partial run on this layout
   * - The chapter's clock recipe fails in two ways. With GATE on the tie-high cell, the flop takes edges only while the centroid branch is open (29.1% of workload cycles, none in idle), so a fix in any other unit, such as a flag in host_regs, misses edges. For another unit the recipe moves the spare gate's CLK onto a leaf net, which lies behind a register-group gate, and the power check's trace then stops with "sits below register-group gate ..., which is not a branch gate" (``scripts/power.py``).
     - medium
     - Fixed in the chapter: the recipe moves the spare flop's own CLK onto a leaf net whose gate opens whenever the fix needs an edge, or the spare gate's CLK onto the unit's clock nets between its branch gate and its register-group gates. Of the leaf nets, 706 have fewer than eight sinks, the nearest a median 52 um from a spare flop, so the buffer step is needed only where none of them is close.
     - ``make check_power`` on the changed layout; ``make branch_cover`` on the changed RTL
   * - To put a used spare flop into a chain, the chapter joins its SCD, Q and SCE, but the spare gate's SCE stays on the tie-low net. A flop whose gate takes a functional enable then takes shift edges only when that enable happens to be 1, and the chain breaks. The scan checks follow each chain from vid_d to rpt_d and never count the scan flops on no chain, so a real flop caught by the stitch's ``spare_*`` filter would pass unseen too. On this layout the 11,208 scan flops less the 119 spares equal the 11,089 of the four chains.
     - low
     - Fixed. The recipe also joins the spare gate's SCE to the scan enable, and ``scripts/scan_chains.py`` fails on a scan flop that is on no chain unless it is named ``spare_<cluster>_flop``: on the release 1.1 netlist it finds the 132 spare flops alone, and on a copy with one spare flop renamed it fails ("1 scan flops on no chain: probe_flop").
     - ``make check_scan_shift`` on the changed layout
   * - The chapter says a bit is flipped by a change of Metal1 and Metal2 with their vias. Over the high cells of bits 1, 2 and 3 another net's Metal2 wire runs on the track above the L_HI pin (``_037986_`` at x = 1,199.52 um, ``net16860`` at 1,203.36 um, ``net6755`` at 1,207.20 um), so the only Metal2 track over the pin is taken, and the router must move that net as well. The bit nets themselves leave the low cells on Metal2 and reach their loads on Metal3 to Metal5.
     - medium
     - Open: a Metal2 routing blockage over each high cell's pin keeps its track free, or both outputs of each pair are brought up to short Metal2 stubs under a Metal3 bit net in the base layout, so that a flip moves one Via2.
     - none; the check covers the cells of each pair, their abutment and a single driver
   * - Tie repair or dead-logic removal could replace a revision tie or drop the unloaded high cell, and the keep list (``u_rev_bit*_lo``) would hide a low cell that lost its load.
     - high
     - No change. In the final DEF each ``u_rev_bit<n>_lo`` alone drives its bit net, three or four cells ahead of ``reg_rdata[n]``, each high cell is present with its output open, and the eight cells abut in one row at y = 1,538.46 um from x = 1,192.32 um, fixed. The floorplan's tie repair inserted its 73 tie-low and 882 tie-high cells elsewhere. A low cell without a load fails the check, since neither cell of its pair then drives.
     - ``make check_spares`` (revision items); ``make check_spares_faults``, in which the copy without ``u_rev_bit2_hi`` failed
   * - The bench expects 0x0000_1100 alone, so an RTL read path that drops or swaps the metal bits passes (``runs/revision_bench.rst``).
     - low
     - Open: a bench run that forces the output of each ``u_rev_bit<n>_lo`` to 1 in turn and expects bit n alone set, and a copy with two bit nets swapped among the check's faults. On the layout the check already traces each tie to ``reg_rdata[n]`` within eight cells, and a copy of this DEF with the ties of bits 0 and 1 swapped failed it ("does not reach").
     - ``make check_spares``; the bench once the run is added
   * - A flip made in the layout alone leaves ``rtl/grodno.sv`` joining each bit to its low cell and the bench expecting 0x0000_1100, so sign-off's equiv and rtl checks and every bench and netlist run that reads REVISION fail on the revised layout.
     - low
     - Fixed in the chapter: a metal revision joins the bit to ``u_rev_bit<n>_hi`` in ``rtl/grodno.sv`` and changes the bench's REVISION value in the same commit as the layout.
     - sign-off equiv, rtl and gatesim; the bench
   * - The next release is judged against this database with ``keep = ["base_layers"]``, which refuses any added, removed or moved cell, fill cells included. The flow's later stages do all three: the limits stage removes every cell without a load that the keep list does not name (such as a gate that a fix leaves unloaded), antenna repair adds diodes, and the fill-cell stage places fillers again. The clusters hold no antenna diode, so an antenna on a long new net can be mended only by a change of layer.
     - medium
     - Partly fixed in the chapter: a metal-only release runs none of the stages that add, move or remove cells. Open: the flow variant for such a release (from ``6_final.odb``, incremental routing, the final report and the GDS steps), and a spare antenna diode in each cluster.
     - sign-off's frozen check with ``keep = ["base_layers"]`` in the revision's configuration; the limits stage, which fails on a keep name that matches no cell
   * - The frozen check compares databases, while the masks are made from the GDS, to which the flow adds the seal ring and its own Activ and GatPoly fill. That fill is drawn from the cell outlines and the seal ring alone (``flow/activ_fill.py``), so a metal-only change leaves it as it is, but no check compares the base layers of two GDS files.
     - low
     - Fixed for the next release: ``scripts/base_layers_xor.py`` compares every layer below Metal1, their fill datatypes and the seal ring between two GDS files. Two builds of release 1.1 gave 21 equal layers, and release 1.1 against release 1.0.1 failed with 8 layers that differ.
     - ``scripts/base_layers_xor.py`` on the revision's GDS
   * - A fix could need a change below Metal1, a contact or poly, which the frozen check refuses.
     - high
     - No change. Every pin and obstruction of the thirteen spare masters, the two tie cells among them, lies on Metal1 in the kit's LEF, so every connection starts on Metal1 with Via1.
     - sign-off's frozen check with ``keep = ["base_layers"]``
   * - A tie net over the fanout limit, a spare input on no net or a spare output with a load would break the electrical check or make a spare live.
     - medium
     - No change. The 476 tie nets hold at most eight loads. The tielo_2 and tielo_3 nets hold exactly eight, so a new low input takes tielo_0 (seven) or tielo_1 (six). All 3,451 spare inputs are held by a tie of their own cluster within 21.6 um, no spare output has a load, and every tie net and spare clock net is routed.
     - ``make check_spares``; ``make check_spares_faults``, in which the copies with a floating input and a removed cluster failed; sign-off electrical
   * - The spare sinks could stretch the clock tree, add skew or make the centroid branch gate's enable late.
     - medium
     - No change. The partial sign-off run on this layout gives a clock skew of 0.768 ns and a latency of 4.693 ns against 0.818 and 4.771 ns in release 1.0.1, setup +0.860 ns and hold +0.082 ns. In OpenROAD's timer the spare gates' clocks arrive at 2.24 to 2.78 ns, against 2.42 to 2.86 ns at the centroid flops, and the gating setup at the centroid branch gate is +4.40 ns against +5.08 ns on the release 1.0.1 layout.
     - sign-off slack and clocks
   * - The idle-power, clock-gating and equivalence checks could miscount the spares or fail on them.
     - low
     - No change. The spares take no idle power, since the centroid branch is closed in idle (0.010 mW for every cell at branch-gate level). ``check_clock_gating`` counts the spare flops as gated, behind gates that never open, which moves its share by less than 0.01 point. The equivalence run of 05:52 on this build's placed netlist proves the outputs with registers free, counts 255 more state points than in the synthesized netlist, and is EQUIVALENT, since no spare reaches an output.
     - ``make check_power``; ``make check_clock_gating``; the equivalence step of ``make ci``
   * - A fix that needs several register bits in one unit must gather spare flops from far apart. From the centre of the host registers the 4th nearest spare flop is 231 um away, the 8th 390 um and the 12th 452 um, and the centroid, SPI and report units are alike. Each of those flops then needs its own clock connection.
     - low
     - No change. The fixes that the known weaknesses point to, a reset term for the SPI frame flags or for rpt_valid, take one gate term each, which every cluster holds.
     - none

Review of metal revision 1
--------------------------

Metal revision 1 (release 1.2) was reviewed by a reader who had no part in it. The reader was given the specification (Resets, RTL freeze, Metal revisions), the interface chapter (SPI, Registers, Test mode and reset timing at the pins, SPI after a reset), the integration notes (Revisions, Known limitations), ``rtl/spi_slave.sv`` and the three patches of ``eco/metal1`` applied to a copy by ``scripts/eco_sources.py``, ``flow/eco_metal1.tcl``, ``eco.mk`` and the ECO's log, the final DEF and netlist of release 1.1 and of the revision, ``signoff/grodno_metal1.toml`` beside ``signoff/grodno.toml`` with the sign-off command's rules for frozen, equiv, rtl and crossings, the signoff target of the Makefile with ``scripts/signoff_both.sh``, the changed spare and scan checks with their fault tests, the frozen and goals run on the revision, the func timing files of the revision's record run while that run was still going, and the record of the bench case's first runs on the 1.1 sources. The DEFs around the changed pins and nets were read by script. ``check_spares`` was run on the revision's DEF with the used list and revision 0001. The sign-off's design and bench checks were run on four copies: the 1.1 RTL with patches 2 and 3, the 1.1 RTL and the revision's RTL each with a read of ID added before spi_cs_n is raised in the held-low histories of ``reset_select``, and the revision's RTL with a read of CONTROL across the rise of rst_n. These copies are not part of the repository. No whole sign-off, equiv, rtl, crossings, DRC, LVS, antenna or gatesim check, scan shift simulation, power check or reset-levels run was made on the revision in this review, and nothing was measured on silicon. Rows whose fix column starts with "No change" were examined and found to hold, with the evidence named. Rows that start with "Open" need a change of the design, the flow, a check or a document, and the row that starts with "Fixed" names the commit that fixed it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The fix might cure one history of spi_cs_n and miss another: power-up with spi_cs_n low, spi_cs_n left low after a frame through a rst_n pulse, or spi_cs_n falling while rst_n is low, with or without spi_sclk edges in the reset.
     - high
     - No change. In func mode the select mux now takes rst_n and not spi_cs_n, so rst_n low clears ``started``, ``ignored``, ``armed`` and the bit count together from any start state. After the rise both flags take their first edge on the same spi_sclk edge, ``started & ~armed`` is never 1 at an edge, and ``ignored`` stays 0. Only a first edge inside the recovery spread between ``armed`` and the flags could set it, which ignores that one frame until spi_cs_n rises, and the 10 ns rule of the interface chapter keeps every edge out of that spread. With a read of ID added before spi_cs_n is raised in the held-low histories of ``reset_select``, the revision's copy passed 17 of 17 bench items, and the 1.1 copy failed that read after a whole frame and after one and two edges in rst_n and passed it where spi_cs_n fell before rst_n with no frame.
     - ``+test=reset_random`` (spi_cs_n low from time zero), ``+test=reset_select`` and ``+test=reset_spi``; the held-low reads once the next row's fix is in
   * - The bench would not show the fault's second history on revision 1. The four held-low histories of ``reset_select`` raise spi_cs_n for 40 ns (the workaround of revision 0) before their first frame on both revisions, so the case that the specification gives as the second failing one, spi_cs_n low since an earlier frame through a rst_n pulse, is never served without the workaround. The fault is then shown on the 1.1 sources only by the first frame of ``reset_random``, which depends on the random start (34 of 40 seeds fail there, and the sign-off's seed 4 is one of them).
     - medium
     - Fixed (commit a953968): patch 3 reads ID half a clk period after the rise of rst_n in each history before ``raise_select``. Such a read fails on the 1.1 sources in three of the four histories whatever the start, and passes on the revision (previous row).
     - ``+test=reset_select``
   * - The checks of patch 3 might not fail on revision 0. They had not been run on the 1.1 RTL.
     - medium
     - No change. The 1.1 RTL with patches 2 and 3 failed the bench in 5 of 17 items. Apart from REVISION, which reads 0x0000_1100, the failures are ``spi_rise_frame`` at all seven edges, ``select_late_write`` and ``select_late_read`` at 1, 6, 11 and 16 edges in rst_n, and the first frame of ``reset_random``. With all three patches the bench passed 17 of 17 in the bench case's first runs and again in this review's copy with the added reads.
     - sign-off bench on the patched sources (``make metal1_sources``)
   * - Patch 3 turns off the spi_miso check for all 56 write frames of ``reset_cycles``, because at two points the bits after the rise form a read of ID. A fault that drives spi_miso outside a read in those frames now passes.
     - low
     - Open: ``reset_cycles`` predicts the frame that the bits after the rise form, expects ID's data where that frame is a read and 0 elsewhere, and keeps the check on.
     - ``+test=reset_cycles``
   * - A frame that straddles the rise of rst_n is decoded from its first edge after the rise, and its tail can complete a write that the host never sent. A 48-bit read whose first one to eight edges fall in rst_n leaves at least 40 bits, a whole write frame whenever the bit that lands first is 0. A read of CONTROL (0x01) with a dummy byte of 0xFF and spi_mosi low after it, whose first edge falls in rst_n, writes 0xFE00_0000 to GATE (0x03). Revision 0 ignored such a frame. The documents say the frame is taken or decoded from that edge and tell the host to keep spi_sclk low in rst_n, but none says that a register can be written.
     - medium
     - Fixed in the documents (commit d7bacd7): the specification (Metal revisions), the interface chapter (SPI after a reset) and the integration notes (Revisions) state that the tail of such a frame is a frame of its own and can write a register, with this example. Open: the bench case for this read. A write frame of 40 bits cannot complete in this way. In a copy of the revision's bench, the first 41 bits of that read, held across the rise as ``select_late_write`` holds its frames, left GATE at 0xFE00_0000, and on the 1.1 sources ``select_late_write`` shows that such a tail writes nothing.
     - the documents; a ``reset_select`` case for this read, which the copy of this review had
   * - The specification argues that the rule of revision 0, which ignores a frame with an spi_sclk edge while rst_n is low, cannot hold from every start state together with serving the first frame after a reset through which spi_cs_n stays low. A flaw would make the accepted cost avoidable.
     - medium
     - No change. The argument holds. While rst_n is low with spi_sclk still, only clk edges act, and any state that an early spi_sclk edge leaves is also a possible power-up state, since rst_n may be low from time zero with no falling edge. The same clk edges from the same state cannot both serve the frame and ignore it, so only a clear that lasts to the rise of rst_n serves every start, and that clear erases any record of the edge. The rejected flop on clk differs only for an spi_sclk edge before the first clk edge of a reset, and it adds a crossing and four spare cells.
     - specification, Metal revisions; the rows above
   * - The integration notes disagree with the change. The Revisions section names ``runs/metal1.rst``, which is not in the repository, and says that ``reset_random`` shows the workaround of revision 0, whereas with patch 2 ``reset_random`` holds spi_cs_n low from time zero with no workaround and the workaround runs in ``reset_select``. Known limitations still says that ``started`` and ``ignored`` were never seen at 1, while the 1.1 netlist with level models and spi_cs_n low from time zero had a flag at 1 in 226 of 300 starts. The 10 ns from the rise of rst_n to the first spi_sclk edge appears in the interface chapter alone, and its row of the reset timing table gives the revision 1 rule without naming the revision.
     - low
     - Fixed (commit d7bacd7): the Revisions section names the run record and ``reset_select`` for the workaround, Known limitations gives the held-low figure of the 1.1 netlist, the Reset sequence table and the Revisions table give the 10 ns, and the interface row names revision 1.
     - the integration notes; interface chapter, Test mode and reset timing at the pins
   * - Test mode and scan shift might change with the select reset.
     - medium
     - No change. Both reset muxes still take rst_n on A1 when test_mode is 1, and the ECO moves only A0 of the select mux, so shift and capture see the resets of release 1.1. The specification (Metal revisions) and the interface chapter (Capture in test mode) both say so. The bench's ``test_mode`` run passed with all three patches.
     - ``+test=test_mode``; ``check_scan_shift`` in ``make signoff`` on the revision's netlist (not run in this review); equiv proves func mode only
   * - A0 of the select mux moves from ``net18757`` (inverter ``_068290_`` of spi_cs_n and hold buffer ``hold19239``) to ``net5001``, the frame reset after ``_078331_`` and ``rebuffer5001``. The start flags gain a recovery path from rst_n and lose the hold buffer on their removal path from spi_cs_n.
     - medium
     - No change. In the func timing of the revision's record run, the flags' recovery from rst_n has +6.547 ns at the slow corner (+6.640 ns for ``armed``), and their removal from spi_cs_n has +0.383 ns at the fast corner and +1.064 ns at the slow one. The base's record run gives +0.346 and +0.957 ns for that removal. The ECO's log gives setup +0.959 ns and hold +0.107 ns with the router's extraction. ``net5001`` grows from 13 to 54 um of wire and drives two mux inputs from a sg13g2_buf_1, with no slew or capacitance violation outside the pads.
     - sign-off slack and exceptions on the revision (the record run had not ended when read)
   * - Two cells are left without a load. ``hold19239`` drives ``net18757``, which has no wire, and its input still follows spi_cs_n. ``u_rev_bit0_lo`` drives ``_006778_``, which has no wire either. The base flow fails on any cell without a load that ``flow/loadless.tcl`` does not keep, and the ECO runs no such probe, so a later change could leave an unplanned one unseen.
     - low
     - Fixed in the script (commit 06898ce): ``flow/eco_metal1.tcl`` lists the cells whose outputs drive no input before and after the edit and stops unless the new ones are exactly the drivers of the nets it cut (``hold19239`` and ``u_rev_bit0_lo`` here); ``make check_eco_metal1_faults`` shows it stop on a copy that cuts one more net's only load (Metal revision 1). Open: the specification does not yet name the idle buffer. The cells themselves need no change. Neither net has a wire, so neither has an antenna, and the buffer switches only with spi_cs_n. ``u_rev_bit0_lo`` is in the keep list, and the router's antenna check reports guides without wires for the two nets and 0 violations. Sign-off's structure rules name latches, loops, constant outputs, unread inputs, undriven nets and several drivers, not an output without a load.
     - the ECO's log ("net18757 keeps 0 loads", "_006778_ keeps 0 loads"); sign-off structure (result on the revision not read)
   * - The crossing ``rst_n`` to ``u_core.u_spi_slave.*`` (scheme other) gives as its reason that the SPI frame logic is released by the fall of spi_cs_n. On the revision the flags, like the bit count, are also released by the rise of rst_n, asynchronous to spi_sclk. The SDC reason for the 8.68 ns maximum delay from rst_n names only the reset synchronizers.
     - low
     - Fixed in the configuration (commit 2cf9c12): the reason in ``signoff/grodno_metal1.toml`` names release by the later of the rise of rst_n and the fall of spi_cs_n, timed as recovery. Open: the SDC comment, which belongs to the frozen constraints of release 1.1. The entry's pattern still covers the flags, so the list is complete, and no crossing is added.
     - sign-off crossings (not run in this review; scheme other is printed as not verified)
   * - The ECO script reported no other net's Metal2 over the pins it reaches. Its probe looks only at wire segments on Metal2 that overlap the pin's box, not at vias or at shapes within spacing of the pin.
     - medium
     - No change for this revision. In the base DEF no other net's Metal2 or Via1 overlaps A0 of ``u_core.u_spi_slave.u_select_bypass.u_cell``, L_HI of ``u_rev_bit0_hi`` or A1 of ``_088535_``. The nearest is the select mux's own A1 net ``net4575``, with Metal2 at x = 1,198.56 um and a Via1 at (1,198.56, 1,691.76) um, 0.245 um from the A0 pin. Over L_HI only Metal3 of ``memory_data[62]`` passes. The new wires reach all three pins on Metal2 through Via1_YY, A0 at its old access point and A1 of ``_088535_`` along the old bit net's Metal2. Bit 0's high cell had a free track, unlike bits 1 to 3 (Review of the spare cells and the metal revision).
     - the ECO's log; a script reading both DEFs around the three pins (this review)
   * - The ECO script finds its objects by name and checks the base state (distinct nets before the edit, no load on the high cell), but it does not fail on its own results. The detailed route's DRC report, the antenna count and the set of rerouted nets are only written or printed, so ``make metal1_eco`` would finish on a layout with violations or with a net rerouted that the edit did not touch.
     - medium
     - Fixed (commit 8a5299d): the script exits with an error on a marker in ``6_eco_drc.rpt``, on any antenna violation, and when the rerouted nets differ from the four it touched, and it names the cells left without a load. On this layout the report is empty, the antenna check found 0 net and 0 pin violations, and the rerouted nets are exactly ``_001576_``, ``_006778_``, ``net18757`` and ``net5001``, which the sign-off's frozen check confirms with nets_rerouted 4.
     - the ECO's log; sign-off frozen (base_layers, pins, pin_order and outline with 0 changes, 0 cells added, removed, moved or resized)
   * - The spare and scan checks might judge a metal change wrongly.
     - low
     - No change for this revision, which uses no spare and adds no flop. ``check_spares`` on the revision's DEF with the used list and revision 0001 passes 132 of 132 clusters, 0 used, and traces bit 0 from ``u_rev_bit0_hi``. Open for a later revision: ``scripts/scan_chains.py`` does not compare the chain lengths with release 1.1's 2,772 and 2,773 flops, which the integration notes require a revision to restate when it puts a spare flop on a chain.
     - ``make check_spares`` with SPARE_USED and SPARE_REVISION; ``make check_spares_faults`` and ``check_scan_chain_faults`` in CI
   * - The release steps do not compare everything below Metal1. ``make signoff`` checks the rebuilt base GDS against release 1.1's SHA-256, but ``scripts/base_layers_xor.py`` runs in no target, although the GDS step draws the seal ring and the Activ and GatPoly fill again for the revision. Sign-off's base_layers item compares the DEFs, not the GDS. The frozen start is the base's final DEF, whose hash the report records but nothing checks against release 1.1, while the ECO starts from the base's ``6_final.odb``.
     - medium
     - Fixed in part (commit 8a5299d): ``make check_metal1_base_layers`` runs the XOR of the base GDS against the revision's GDS, and ``scripts/signoff_both.sh`` runs it and fails on any difference. Fixed (commit ed8d4c7): the Makefile pins the base DEF's SHA-256 beside the GDS's. The ECO's commit names one XOR by hand with 21 equal layers, and this review read no record of it.
     - ``make signoff``
   * - Review of the spare cells and the metal revision left four rows open: the Metal2 track over the tie-high pins, the spare antenna diode, the flow variant for a metal-only release and a bench run with a metal bit forced.
     - low
     - Fixed (commit 72c5c52) for the flow variant. ``eco.mk`` builds the revision from ``6_final.odb`` with incremental routing, the final report and the GDS steps. The other three stay open. Patch 3's REVISION value of 0x0000_1101 reads bit 0 at 1 through its path, and bits 1 to 3 are still never forced.
     - ``make metal1``; the earlier rows

Review of the 128 MHz speed grade
---------------------------------

The 128 MHz grade (release 1.3, level ``grodno128``) was reviewed by a reader who had no part in it. The reader was given the specification (128 MHz speed grade), the floorplan chapter (128 MHz speed grade), the interface chapter and the integration notes, all as they stood in the working tree after commit 07ba37c, ``constraints/grade128`` beside ``constraints``, ``flow/grade128.mk``, ``flow/grade128_lead.tcl``, ``flow/grade128_capture.tcl`` (working tree), ``grade128.mk``, the Makefile with its stage variables, ``tools/tools.mk``, ``checks.mk``, ``scripts/signoff_all.sh``, ``scripts/ci.sh``, ``signoff/grodno128.toml`` beside the configurations of the base and the revision, the locked limits, ``scripts/grade_design.py``, ``scripts/timing_classes.tcl`` and ``runs/grade128.rst``. The figures come from the grade layout whose sign-off slack run commit e04bf9f quotes (+0.464 ns setup, +0.080 ns hold), called the layout read here below: the timing reports of that run, its timing by class at the slow corner in func, and OpenSTA runs of this review on its final netlist with the run's slow and fast parasitics under the grade's constraints. The clock-tree log of a later grade build (23:30 on 25 December, same lead script) was read for the choices of the lead. The input lists of the base's stage stamps were expanded from the current Makefile and compared with the stamps in the build folder, and the SHA-256 of the built base and revision files was taken. No make target was run and no layout was built. No sign-off, fill-timing, power, scan shift, BIST or reset-levels check was run in this review, and nothing was measured on silicon. Rows whose fix column starts with "No change" were examined and found to hold. Rows that start with "Fixed" name the change, and rows or parts that start with "Open" need a change of the flow, a check or a document.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A clock lead of d on a macro raises each of its read paths by d and lowers each path into its address, data and enable pins by d. With the 0.40 ns lead that the plot FIFO needs, a path into A_MEN with +1.09 ns at 8.68 ns has 1.09 - 0.87 - 0.40 = -0.18 ns at 7.8125 ns, since A_MEN and A_WEN need up to 0.97 ns of setup at the slow corner.
     - high
     - Fixed (commits b0a4490 and e04bf9f). ``flow/grade128_lead.tcl`` moves each macro's A_CLK up its own branch to the tree net with the same edge that gives the best of its worst read path and its worst path into its pins at the slow corner, and ``flow/grade128_capture.tcl`` places the capture registers at the data pins with no buffer between. On the layout read here the worst read is +0.464 ns (u_rf) and the worst path into macro pins +1.321 ns (``lane[0]`` into u_tt0 A_MEN). The 96 data pins of u_tt0 and u_tt1 still reach their registers through buffers there (buffered 48/48 in the timing by class). The capture script of commit 3a35c25 takes such buffers out first (204 cells) and places all 432 registers at their pins; on the layout of commit 22b397c every macro read has at least +0.877 ns at sign-off with 0 buffered pins, and the leads are tabulated in the run record (Macro clock leads). Open: hold cells that the lead makes needless. The lead now runs after the first repair, which had already put 861 hold buffers in (its worst endpoints included u_rf A_DIN[26] and BIST address pins of u_tt1 and u_ma0), and the repair after the lead found no setup violation and took no cell out.
     - the grade's timing by class per macro (``make grade128_classes``), once recorded in ``runs/grade128.rst``; sign-off slack in func and bist
   * - The metal fill cost 0.33 to 0.37 ns of setup on release 1.0.1 and 0.11 ns on release 1.1. A target of +0.25 ns of sign-off setup leaves a bound of -0.08 ns for fill on one clock branch with release 1.0.1's cost, and the fill-timing check fails make signoff.
     - high
     - Fixed in the targets. The grade's margin target is the fill-timing check itself, with setup and hold of at least zero over all nets and on one clock branch (Floorplan, Timing budget at 7.8125 ns), and ``make grade128_own_checks`` runs it on the grade's final layout with the grade's constraints. The layout read here has +0.464 ns of sign-off setup overall and +1.421 ns at the branch-gate enables. On the layout of commit 22b397c the check passes: setup +0.434 ns with the fill on every net and +0.361 ns on one clock branch, hold +0.101 and +0.056 ns (Run record, The 128 MHz speed grade). It times each BIST read from A_CLK, as sign-off does, which holds since A_BIST_CLK shares A_CLK's net (row on A_BIST_CLK below).
     - ``make grade128_own_checks`` (fill-timing check) in ``make signoff``
   * - Association takes 993 cycles against the bound of 1,000. A register stage in the track-table read costs a cycle in each of the 14 batches at LANES = 5, 1,007 cycles, and the label loop's slot is fixed by the cell rate.
     - high
     - Fixed. Neither loop takes a stage. The grade synthesizes release 1.2's patched copy of the sources with no patch of its own (``GRADE_RTL`` is the revision's copy), and the long paths are left to placement, sizing and the clock lead. The bench at 7.8125 ns gives 993 cycles (``runs/grade128.rst``, Bench at 7.8125 ns).
     - the grade's bench, ``FIGURE assoc_cycles`` at 7.8125 ns held to 1,000 by the goal ``bench_assoc_cycles``; CI step grade128_function on every landing
   * - The base's clock-tree script balances every sink and built the late macro clock. Editing it, the routing settings or the repair hook, or adding a grade SDC where the base's wildcard matches it, changes an input of the base's stamped stages, so the base is rebuilt and make signoff fails unless its GDS is still release 1.1's.
     - high
     - Fixed (commits 550e843 and b0a4490). The stages take their settings, scripts and constraint folder from variables whose defaults are the base's files, and the grade passes its own (``constraints/grade128``, ``flow/grade128.mk`` and the capture and lead scripts), which no stage of the base reads. In this review the input lists of the eleven base stamps, expanded from the current Makefile, equal those in ``build/flow/stamps`` file for file and in order, every listed file still has its stamped SHA-256, and the built base GDS and DEF and the revision GDS have the SHA-256 values that the Makefile pins. No clean rebuild was made.
     - make signoff's SHA-256 checks of the rebuilt base GDS and DEF and of the revision GDS (not yet run with the grade)
   * - CI left out the grade's placement and early sign-off, so a grade SDC line that matches nothing would land unseen and first fail about five hours into make signoff.
     - high
     - Fixed (commit 07ba37c). ``scripts/ci.sh`` runs the grade's design file, its lock, design and bench at 7.8125 ns, its flow through detailed placement, the equivalence of its placed netlist with its RTL and its early sign-off. ``.ci/run`` on a clean clone of commit b092ee7 with an empty HOME and THREADS=6 passed 20 steps in 21 min 2 s, a minute over the 20-minute aim, on a loaded machine, and the README says so; its grade equivalence step ran on the placement of the capture script that removes buffers and inverter pairs. The floorplan and grid checks of the grade were added (row below).
     - CI steps grade128_design, grade128_function, grade128_placement, grade128_equivalence and grade128_early; ``.ci/run`` on a clean clone (not recorded)
   * - The macros clock from A_BIST_CLK while A_BIST_EN is 1 (the kit's model of the macro selects its clock by A_BIST_EN), but their Liberty gives A_DOUT an arc from A_CLK alone. The lead moves A_CLK and leaves A_BIST_CLK on its balanced leaf, so in bist mode every read is launched later than sign-off and the fill-timing check assume. On the layout read here A_BIST_CLK arrives 0.45 to 1.26 ns after A_CLK at the slow corner (0.000 ns apart on release 1.1's routed database). The u_rf read that sign-off reports with +0.464 ns in bist mode has about -0.004 ns from A_BIST_CLK, and the u_pf read +0.051 ns. The mux's switch at a change of A_BIST_EN has no timing arc. On this layout A_BIST_EN changes as little as 0.02 ns after the latest rise of A_BIST_CLK (u_mt at the fast corner, u_lb1 at the slow one). Were it to change first on entry to BIST, the mux would cut A_CLK's high phase short and give the macro a second rising edge in that cycle.
     - high
     - Fixed (commit 22b397c). The lead moves A_BIST_CLK with A_CLK onto the same net, so that both arrive as one edge, and the paths into the BIST pins are among the paths into the pins that its score takes. The timing by class fails when a macro's two clock pins are on different nets; it failed on the layout of commit 3a35c25 (8 of 9 macros apart) and passes on that of 22b397c (Run record, The 128 MHz speed grade).
     - the timing by class per macro once it reports both clock pins, which must fail on the layout read here; sign-off slack in bist cannot see the case
   * - The climb stops at the first net of the other edge, and the queue branch of the layout read here starts with an inverter (``clkbuf_0__000512_``, sg13g2_inv_2) and has another at ``clkbuf_4_1_0__000512_``. u_pf and u_rf can therefore climb no higher than ``clknet_4_1_0__000512_``, four cells below their branch gate. u_rf's A_CLK still arrives after its capture registers' clock in its worst read (2.411 against 2.247 ns at the slow corner), and its read is the worst setup path of the layout (+0.464 ns) with +3.321 ns into its pins. In the later build that branch has no net of the other edge above the FIFOs, and both climbed five levels to the net of its first buffer, so the reach of the lead depends on the cells that the tree builder picks.
     - medium
     - Open: where no net of the same edge lies near the gate, the lead adds a clock buffer on the branch gate's output for the macros of that branch, or the grade's trees are built from buffers alone on the branches that hold macros. The lead's log states where each climb stopped and why.
     - the timing by class per macro, with a negative skew column for every macro on each grade layout
   * - The lead is chosen after the clock tree with placement parasitics, before the routing-stage repair, which keeps 0.6 ns in hand and can still shorten the paths into the pins, while nothing shortens a read. In the later build u_lb0 stopped three levels up at +0.915 ns read and +0.815 ns into its pins. On the layout read here u_lb0 has +0.732 ns read against +2.191 ns into its pins, so its read stays up to 0.73 ns below a balanced lead.
     - medium
     - Open: the lead takes the highest net at which the paths into the pins keep a set floor at placement (the repair margin, for example) instead of the best of the two slacks, or a second lead step runs on the routed database ahead of the last repair.
     - the timing by class per macro at sign-off
   * - The grade's own checks read ``build/grade128/floorplan.def`` for the layout figures, but no target that make signoff runs writes it. The Makefile's rule writes the floorplan DEF of the folder of the make that runs it, and ``make -n build/grade128/floorplan.def`` gives "No rule to make target". The file is not in the grade's build folder, so the layout-figures check fails on a clean rebuild. The base's check reads ``build/flow/floorplan.def`` by an absolute path that no rule matches, and passes only because an earlier build left the file.
     - medium
     - Fixed (commit 22b397c). The grade128 target also builds ``$(GRADE)/floorplan.def`` through the grade's make, and make signoff builds the base's floorplan DEF before its checks.
     - make signoff from a clean clone
   * - CI holds the base's placed design and settings to the floorplan, scan and grid targets (check_floorplan, check_grid) but not the grade's, whose placement moves the capture registers and whose settings add a file. A grade change that moved a macro, a pin or the keep-out would first be seen by sign-off in make signoff. The equivalence in CI ends at global placement, so the lead's reconnection of nine clock pins is first proved by sign-off's equivalence in make signoff.
     - medium
     - Fixed in part (commit 22b397c): CI runs check_floorplan and check_grid through the grade's make on ``build/grade128/placed.def`` (grade128_floorplan, grade128_grid). Open: an equivalence run of the grade's netlist after the clock tree; the lead's reconnections are proved by sign-off's equivalence of the final netlist in the grade's release run.
     - CI; the grade's own checks
   * - make signoff now runs the three release runs one after another and then the own checks of the three layouts one at a time. In the run at commit 5ee9945 a release run took 1 h 14 min to 1 h 17 min and the own checks of two layouts side by side took 62 min. The sequence then takes about 3 h 45 min plus 2 to 3 h, about 5 h 45 min to 6 h 50 min, against the Makefile's about five hours, beside a whole run of about 4 h.
     - low
     - Fixed in part: the Makefile gives about six hours. Open: the time of the first make signoff with the grade, and starting the base's own checks beside a release run where the free-memory record allows.
     - the run's record with start and end times and the lowest free memory
   * - The documents differ from the flow. The floorplan chapter (128 MHz speed grade) says the flow differs by one step after the clock tree, but ``flow/grade128_capture.tcl`` after global placement is a second. Its Macro clock lead says the lead runs before the timing repair and leaves the hold repair less to add, while it runs between two repairs, after hold buffers are in, and it names a section Macro clock leads in ``runs/grade128.rst`` that does not exist. The integration notes give +1.013 ns as the grade's sign-off setup margin at the report port, which is the timing by class on release 1.2's layout, while the sign-off slack run of the layout read here gives +1.201 ns. The pad table gives clk as 115.2 MHz and vid_clk as 28.8 MHz with no value for the grade.
     - low
     - Fixed: the floorplan chapter gives the capture step and the lead in flow order with the repairs around the lead, the run record has its table of leads (Macro clock leads), the report margin in the integration notes names its run, and ``scripts/pad_table.py`` gives the grade's frequencies beside the base's.
     - the documents; ``make check_pad_table`` in CI
   * - ``tools/README.rst`` lists no step of the grade (its synthesis, the capture and lead hooks under the router, the parasitics writer of the timing by class), and ``grade128_classes`` in ``grade128.mk`` spells out the router's flow call with ``OPENROAD_EXE=$(LAYPNR)`` instead of taking ``ORFS`` from ``tools/tools.mk``.
     - low
     - Fixed (commits 22b397c and 7a5533c). The README's table of steps has the grade's rows, and the grade's classes target calls the generic one through the grade's make, which takes the router's call from ``tools/tools.mk``.
     - ``tools/README.rst``
   * - The timing by class of the layout read here pairs the flow's final netlist with sign-off's parasitics, which hold three antenna diodes that the netlist lacks. The timer warns "instance ANTENNA_1:A not found" for each, drops their loads and goes on.
     - low
     - Open: ``scripts/timing_classes.tcl`` fails on a parasitics line that it cannot attach, or reads the netlist that sign-off timed.
     - the timing by class
   * - The lead could break the clock gating, the clock-slew limit or the scan modes.
     - medium
     - No change. The climb passes buffers and inverters alone and never reaches a gate's output, and on the layout read here the walk of the netlist from each macro's A_CLK reaches the same branch gate as its A_BIST_CLK. The macro clock pins have at most 0.329 ns of slew (u_rf A_CLK, slow corner, func), and the timer with the grade's constraints reports no pin over a slew limit apart from the board-side pins of the output pads. The lead script of the working tree also passes over a net on which the macro's clock edge would exceed 0.45 ns at placement (``LEAD_MAX_SLEW``). Shift mode keeps every macro disabled, and its hold is +0.080 ns at the fast corner in the sign-off slack run.
     - the grade's clock-slew check in make signoff; sign-off slack in shift
   * - A period-dependent figure could be left at 8.68 ns, and the documents' arithmetic could be wrong.
     - low
     - No change. Every bound in ``constraints/grade128`` follows 7.8125 ns (the crossings, rst_n and irq, the clock-slew limit of 0.59 ns), shift stays at 40 ns, and the layout-only constraints only tighten (0.9 ns data edges, 7 ns at the report port). The locked limits and the configuration carry the same periods, and the own checks get 7.8125 ns, 0.59 ns and the scaled power windows from ``checks.mk``. The reset time of 125 ns, the walk ends of 4.03 and 4.17 us, the write delay of 39.06 ns, the BIST time of 40.2 us, the report window of -2.91 to +3.72 ns, the 17.25 ns of the video port and the half sums of the lead table recompute as written.
     - the documents; ``make grade128_own_checks``

Review of release 1.4
---------------------

Release 1.4 (base revision 0x12, REVISION 0x0000_1200, levels ``grodno`` and ``grodno128``) was reviewed by a reader who had no part in the change. The reader was given commits 00cba5c to 81572a7 (``git log ea5889f..HEAD``) with their messages, the diffs of ``rtl/moment_acc.sv``, ``rtl/centroid.sv``, ``rtl/host_regs.sv``, ``model/grodno_model.py``, ``tests/test_model.py``, the bist_status run of ``tb/grodno_tb.sv``, ``scripts/cs_race.py``, ``scripts/cs_race.tcl``, ``tests/cs_race_faults.sh``, ``checks.mk``, the Makefile, ``grade128.mk``, ``flow/grade128.mk``, ``flow/grade128_lead.tcl``, ``flow/grade128_clock_slew.tcl``, ``scripts/ci.sh`` and ``scripts/signoff_all.sh``, the Moment record and RTL freeze sections of the specification, the Registers section of the interface chapter, the Revisions section of the integration notes, and ``README.md``, ``doc/release_notes.rst`` and ``runs/release14.rst`` as they stood in the working tree at the end of the review, while the first two were still being rewritten. ``python3 tests/test_model.py`` was run and passed (11 of 11, 8.5 s). Two scripts of this review drove the model's traced copy from that test with shapes of its own: a component whose run starts one cell lower in every sweep, the same component without the slant, and discs of random and full amplitude. No make target, bench, simulation of the RTL, layout or timing run was made in this review. The figures of the released sources, of the bench and of the spi_cs_n check are those of the commits and the run record, and were not reproduced. The release runs of both layouts were still going when the review ended (the base's had passed 14 of its checks in ``build/signoff/base.log`` with none failed, and the grade's had not started), so no sign-off result of release 1.4 was read. Rows whose fix column starts with "No change" were examined and found to hold, and rows that start with "Open" need a change of the RTL, the flow, a check or a document.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A merge still truncates sum_w and sum_wr apart. When a run's first cell finds no label above it, it opens a new record, and the run's second cell merges that record into the label above. The new record (one cell, exponent 0) is shifted to the survivor's exponent, so at exponent 7 a cell of weight 255 keeps 1 unit of sum_w but 1.99 r of sum_wr. A component whose runs start one cell lower in every sweep, 100 cells at amplitude 254 over 300 sweeps, closes 5.65 cells outward of its centre of mass at range 1,800 in the model (bound 2.08 cells, exponent 7, sum_w 59,531), and 4.09 cells over 200 sweeps (bound 1.61). Both miss the bench's own limit of 1% of the range length. The same component without the slant closes 0.007 cells off, and discs of radius 50 and 100 cells stay within 0.23 cells and inside the bound, since they grow outward only while the exponent is low. The specification's bound counts the rounding of cell weights and the renormalizing shifts, but not the alignment of an absorbed record, which costs up to (rmax + 1) / sum_w for each merge.
     - high
     - Fixed (commit 87176dd), in another way than proposed here: adding the dropped weight to the merging cell would have kept the dropped weight's moments in sum_wr and sum_wz as well and counted them twice. The shifted record now drops the same weight from its moments, at the merging cell's range and offset (floor(f r) and floor(f z), f the dropped fraction of a unit), and the bound counts merges with the runs (Moment record). The model, the RTL and the specification changed together. The slanted case of this row closes 0.45 cells off its centre from range 1,300 and 0.46 cells from 1,900 in the model (3.75 and 5.76 before), and the bench's plot_slant gives 0.452 cells on the RTL (488.9 on the released sources, 3.746 on the first repair). A scene of 99 first-contact merges in the shapes case fails the model without the rule.
     - a slanted case in ``test=shapes`` and ``tests/test_model.py`` (none of the present cases has a run that opens a label and merges above exponent 0 over many sweeps)
   * - The exponent saturates at 15 in the RTL, which still shifts the three sums while exp stays at 15, while the model raises OverflowError and the specification gives no limit. Because a shift happens only above 65,535 units, exponent e needs more than 65,535 times 2^(e-1) of weight. A component bounded by the forced close at 512 counts holds at most about 513 times 2,048 cells of weight 256 (about 2^28), which stops at exponent 12. A component that never closes because its azimuth does not advance (an antenna that has stopped while sweep words still come) reaches 15 after about 4.2 million cells at weight 256, about 2,050 full sweeps.
     - low
     - Open in part. The specification now says what the RTL does: exp stops at 15, and later shifts halve the three sums together, which keeps their ratios but weighs later cells more, and only a component whose azimuth stops advancing can get there. The model now holds exp at 15 and still shifts the sums, as the RTL does; the model's test of renormalization adds a cell at exponent 15, which the raising model failed. No bench case reaches exponent 15 on the RTL. A forced close at exponent 15 would be a change of the function and was not made.
     - a ``test=shapes`` scene at a fixed azimuth, once the rule is written
   * - The remainder might not fit its 15 bits at the highest exponent, or the rounding might go wrong for a negative carry.
     - medium
     - No change. The remainder lies from -2^(e-1) to 2^(e-1) - 1, which at e = 15 is exactly the range of a 15-bit signed value. The sum t + 2^(e-1) stays within 17 bits and is never negative (a weight of at least 1 with a carry of at least -2^(e-1)), q is at most 256 at exponent 0 and 128 above it, and the masked low bits minus half wrap correctly in 15 bits even at e = 15, where the mask covers bit 14. A new record takes exponent 0 and no carry.
     - ``tests/test_model.py`` (test_scaled_weight over every exponent); ``test=shapes`` against the model
   * - The RTL carries the remainder on every merge (``carry`` in stage 2), while the model carries it only when the record formed last is the survivor or the absorbed record. A merge whose operands are both other records would take a stranger's remainder.
     - medium
     - No change. Every merge involves the current run's record, which the cell before it formed, whether that record survives or is absorbed (``p2_keep_previous`` selects which), so both rules give the same carry. The comment at ``carry`` states it, and the shapes case, which has merges of the run's own record both ways, agrees with the model in the bench.
     - ``test=shapes`` (17 of 17 in the bench of commit 6c67936, not run here)
   * - Commands closer than 4 cycles would read a stale result record or remainder, since the record is forwarded at stage 3 and the remainder is read at stage 4.
     - medium
     - No change. The labeler takes a cell only with ``slot_wait`` at 0 and sets it to 3 on each, so commands are at least 4 cycles apart. The record forward needs 4 and the remainder 3. No assertion in the bench checks the spacing, which follows from the labeler alone.
     - the structure of ``rtl/labeler.sv``
   * - A host read or a close between two cells of one record could replace the remainder, or a freed label could inherit it.
     - low
     - No change. Host reads and closes use the macro port only, and the result register and its remainder load only when a cell command leaves stage 5. A reused label starts a new record, which carries 0, and a read of the same label in a later sweep carries it, as the specification's rule says.
     - ``test=spi_regs`` (host reads of every macro); ``test=shapes``
   * - range16 might still wrap for a record whose ratio passes 2,048 cells.
     - low
     - No change. ``rtl/centroid.sv`` sets range16 to 32,767 when any bit of the numerator above bit 14 is set, as the model's min does, and the specification says so.
     - ``test=plot_rain`` in ``make bench_long``; the rain cases of ``tests/test_model.py``
   * - The new runs might not fail on the released sources.
     - medium
     - No change, on the evidence of commit df19e82 and the run record, not reproduced here. On a copy of release 1.1's sources plot_centroid was 41.4, 9.1 and 14.1 cells out, plot_rain 1,109 cells and bist_status had one read of 48 at 0x00, and the old RTL failed shapes from report 45. On the repaired sources they gave 0.025 to 0.185 cells, 0.100 cells and every read busy or done. The copy was of release 1.1, not of 1.2 or 1.3, whose moment and host logic are the same. plot_rain runs only in ``make bench_long`` in CI, not in sign-off's bench.
     - ``test=plot_centroid`` and ``test=bist_status`` in the bench; ``make bench_long`` in CI
   * - STATUS and CONTROL bit 1 could still show neither busy nor done, or stay high after done.
     - low
     - No change. Bit 1 is bist_busy or the one-cycle bist_done pulse, and the pulse sets bist_finished on the same edge that ends it, so bit 1 falls as bits 2 and 3 rise. bist_finished clears on a BIST start, as the interface chapter says. bist_status asserts that no read shows both bit 1 and bit 2 at 0.
     - ``test=bist_status``
   * - The spi_cs_n race check passes when it finds one held register through a clear arc, whatever the others do. A constraint or an arc that hid the paths to some of the held data pins would leave it passing. Its fault cases cover the input delay, the parasitics, a false path, missing corners and the reports, but no input on which the guards for no held path or for a search cut short at 100,000 paths fire, so those guards have not been seen to fail. On the grade the worst decisive endpoint is the D pin of a scan lock-up latch (``scan_lockup_2_10/D``, +0.457 ns), which the record gives in place of the held registers' own figure.
     - medium
     - Fixed in part (commit f6fe31c). The check walks the held gate's clock tree to the 40 held registers of the write (held_write, reg_addr, reg_wdata) and fails unless each data pin is reached through a clear arc in every mode and corner; the gate's toggle takes the write by its enable, which the gate kind covers. Two fault cases were added, the hold checks of eleven reg_wdata bits disabled (fails, 11 of 40 not reached) and every clear arc of the frame flops left out (fails, no hold path), and ``make check_cs_race_faults`` ends 11 of 11 as expected on the 115.2 MHz layout. Later (commit b82def7), the path limit became an option of the check (100,000 by default), and a fault case at 100, below the 137 endpoints of the 115.2 MHz layout, sees the guard for a search cut short fire; the check's figure now gives the worst held slack beside the worst decisive one; ``make check_cs_race_faults`` ends 12 of 12 as expected on that layout with its release run's extraction. Open: the fault cases are not in CI, which builds no routed layout.
     - ``make check_cs_race`` and ``make check_cs_race_faults`` (the faults are not in CI)
   * - The clock-edge step of the grade is calibrated from one pin: 0.155 ns at the slow corner in the router's extraction is taken to leave about 0.01 ns under sign-off's 150 ps at the typical corner, from the pin that read 0.173 and 0.155 ns. After sizing, it fails only on a flop clock pin still over the limit. It prints the worst setup and hold slack without judging them, and it does not look again at the macro clock pins or at the nets above the sized buffers, whose load grew, and nothing after it repairs timing.
     - medium
     - Open: the step fails on negative setup or hold slack at the slow and fast corners, and on a macro clock pin over ``LEAD_MAX_SLEW`` or a net over the Liberty slew limit after sizing. The calibration of ``CLOCK_SINK_SLEW`` is checked on more than one pin. The commit gives 12 pins over before and 0 after, with the router's setup at +0.439 ns and hold at +0.105 ns.
     - sign-off clocks, slack and electrical on the grade (its release run had not started)
   * - The grade's clock lead might still break the fanout limit, or skip nets wrongly.
     - low
     - No change. The lead counts the input pins of a candidate net after the move, one macro after another, so a later macro on the same net sees the earlier ones, and it skips a net above ``LEAD_MAX_FANOUT`` of 8, the Liberty limit. It counts pins and not fanout loads, which is the same here, since the cell library gives every pin the default fanout load of 1. The commit gives a clean limits stage in func, shift and bist.
     - the limits stage of the grade; sign-off electrical
   * - REVISION might read differently from what the documents give, or the two layouts might differ.
     - low
     - No change. ``rtl/host_regs.sv`` sets base revision 0x12 and both layouts tie the metal bits low, so both read 0x0000_1200. The specification (RTL freeze, Metal revisions, 128 MHz speed grade), the interface chapter, the integration notes (Revisions) and the release notes give the same value and say that a marking tells the two layouts apart.
     - the bench's REVISION read on each level; the spare check with revision 0000
   * - The documents contradict the tree. The specification states an accuracy bound that the slanted component of the first row breaks. ``README.md`` has no row for release 1.4 in its release table, still gives ``make gds`` and ``make metal1`` in that table as the builds of releases 1.1 and 1.2, and still says that ``make gds`` builds the 1.1 GDS byte for byte, while ``eco.mk`` is no longer included and the base now builds release 1.4. Further down it says these builds run at commit ea5889f. The 1.3 section of the release notes still says that releases 1.1 and 1.2 build byte for byte, and the 1.4 section holds the placeholder ``SIGNOFF_RESULTS_14``.
     - low
     - Fixed with this section's commit: the bound counts merges (first row), the README's release table names commit ea5889f for the builds of releases 1.1 to 1.3 and carries both layouts of release 1.4, and the release notes give the sign-off results of release 1.4.
     - the documents
