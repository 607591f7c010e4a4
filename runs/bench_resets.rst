Reset, test-mode and report-phase runs
======================================

The testbench has eight runs for resets, test mode and the phase of the report clock. They were written from the reset table of the Grodno specification (Resets) and from the Grodno interface (Test mode and reset timing at the pins, Report output, SPI), which gives the edge at which each event follows a reset. The sign-off allows twelve bench entries, so each new run follows an existing one in the same simulation (``+test=A,B`` plays A and then B, each from its own rst_n). Expected records come from the reference model through the case ``quick`` of the case generator, two NEW records about 4 us after its first sweep word, which lets a record follow every reset within a few thousand cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Entry in design.json
     - What is checked
   * - reset_alone
     - ``+test=reset_rst,reset_alone,reset_first``
     - rst_n of 140 ns, a soft reset and frames cut by spi_cs_n, each on an idle chip that holds a BIST result, two live tracks, a landed posted read, counters and registers away from their reset values. After rst_n every register reads its reset value and the tracks are empty. After a soft reset the host registers, counters, STATUS bits 2 to 4 and irq are kept, TRACKS_LIVE is 0 and the tracks are empty. After cut frames every register and track is unchanged.
   * - reset_traffic
     - ``+test=reset_soft,reset_traffic``
     - each reset while a sweep, a record (3 to 6 transfers in) and a frame are in flight. The cut record's transfers are compared with the record that was due, the frame is ignored after rst_n and served after a soft reset, and rpt_clk, rpt_valid and rpt_d follow the edges of the interface after rst_n (low from edge 1, held until edge 3) and after a soft reset (low from edge 6, held from edge 5 until edge 8). The case is then replayed against the model.
   * - reset_first
     - same entry as reset_alone
     - words sampled on the first vid_clk edge after rst_n are dropped uncounted, a frame whose spi_cs_n falls in rst_n is served when its first spi_sclk edge follows the rise, the frame 40 ns after a soft reset write or after a cut frame is served, and the cells taken after a soft reset match clk edge 531.
   * - reset_min
     - ``+test=spi_regs,reset_min``
     - rst_n of 140 ns falling as spi_cs_n rises for its 40 ns, rst_n in five places of a soft reset, and all three together. A frame that starts in rst_n returns 0 and writes nothing, and the next frame and the next case are served normally.
   * - reset_cycles
     - ``+test=reset_spi,reset_cycles``
     - rst_n of 140 ns in each of 48 half cycles of clk from the first rising rpt_clk of two records, and after each of the 40 edges of a write frame, the 48 edges of a read frame and 15 clk edges of each frame's handshake. Read data up to the fall of rst_n is kept and the rest is 0, a write never survives, and the next frame reads GATE at its reset value.
   * - reset_random
     - ``+test=reset_random,reset_combo +seed=1 +verilator+rand+reset+2``
     - the simulation starts every register of the design at random, and a single rst_n of 140 ns follows. The report pins, irq and spi_miso are 0 at its end, every register reads its reset value, words 0 and last of macros 1 to 7 read 0, and the case is replayed against the model.
   * - reset_phase
     - ``+test=video_errors,reset_phase``
     - four rst_n releases (after an even and an odd count of clk edges, early and late in the period) and two soft resets (32nd data bit after an even and an odd count). Cells are sent on every vid_clk edge, and CELLS_EARLY must equal the number written after clk edge 513 (rst_n) or 531 (soft reset). In the case that follows, every rising rpt_clk falls on an even clk edge counted from the reset and rpt_valid and rpt_d change only on the falling clk edge while rpt_clk is high.
   * - test_mode
     - ``+test=bist,test_mode``
     - test_mode 1 and scan_en 0 with clk at 25 MHz, rst_n changed only with clk stopped. A read of ID with spi_cs_n high is served from clk edge 1 (data bit 31 after edge 16, bit 0 after edge 47, 0 elsewhere). A write of IRQ_ENABLE in the frame of edges 1 to 48 takes effect, and irq shows that a cell sampled on edge 509 is dropped and one sampled on edge 510 is taken. The case played from edge 521 gives its records, rpt_clk rises on odd edges, rpt_valid and rpt_d change on the rising clk edge on which rpt_clk falls, and rst_n clears rpt_clk, rpt_valid and rpt_d at once. The run ends with rst_n in func mode and the case replayed.

The soft reset numbers of the interface are counted from the spi_sclk edge of the 32nd data bit, so the bench holds that edge and releases it 1 to 2 ns after a rising clk edge. A rst_n release is placed 0.2 or 0.7 periods after a rising edge. No release falls in a synchronizer's window, so the one-edge shifts of the interface are not exercised.

Checks seen to fail
-------------------

Every new check compares against an expected value or condition that ``+break=NAME`` makes wrong (a value with bit 0 inverted, a count plus one, a condition inverted, or a test-mode cell moved to edge 509). Each of the 75 names was run once alone with the bench of commit a3f677e, and each run ended in BENCH FAIL with its first error on the check named. The names are:

.. list-table::
   :header-rows: 1

   * - Run
     - +break= names
   * - reset_alone
     - alone_state, alone_rst_pins, alone_rst_walk, alone_rst, alone_rst_tracks, alone_soft_during, alone_soft, alone_soft_irq, alone_soft_tracks, alone_cs, alone_cs_tracks
   * - reset_traffic
     - traffic_rst_clk, traffic_rst_hold, traffic_rst_pins, traffic_rst_irq, traffic_rst_edges, traffic_rst_record, traffic_rst_data, traffic_rst_frame, cut_count, traffic_soft_clk, traffic_soft_hold, traffic_soft_pins, traffic_soft_edges, traffic_soft_cut, traffic_soft_data, traffic_soft_frame, traffic_soft_after, traffic_cs, quiet_clk, quiet_valid, quiet_data
   * - reset_first
     - first_rst_frame, first_rst_next, first_rst_video, first_soft_control, first_soft_frame, first_soft_video, first_cs_read, first_cs_write
   * - reset_min
     - min_rst_cs, min_rst_cs_next, min_rst_cs_write, min_rst_soft, min_rst_soft_after, min_all, min_all_regs
   * - reset_cycles
     - cycles_report_clk, cycles_report_hold, cycles_report_pins, cycles_report_irq, cycles_report_edges, cycles_report_record, cycles_report_data, cycles_write, cycles_read, cycles_read_next
   * - reset_random
     - random_pins, random_walk, random_regs, random_walk_macros
   * - reset_phase
     - phase_rst_video, phase_soft_video, phase, phase_edge, phase_launch, phase_records
   * - test_mode
     - mode_clear, mode_frame, mode_early, mode_video, mode_launch, mode_records, mode_exit, phase

For example, ``+test=reset_phase +break=phase`` ends with ``rpt_clk rose on clk edge 1738 after the reset, in func mode``, and ``+test=test_mode +break=mode_video`` with ``irq did not rise after a cell sampled on edge 510 in test mode``.

Results
-------

The new figures come from a clean export of commit a3f677e, whose RTL is that of the freeze (7862030), run as ``signoff run signoff/grodno.toml --only design,bench,coverage -j 3`` and ``--only mutants -j 3``. The earlier ones are those of the mutant record and of the second whole sign-off run, with the same tests, and the bench time of a run on deca618, whose tests are also those of c3dfdf8.

.. list-table::
   :header-rows: 1

   * - Check
     - Tests of c3dfdf8
     - Tests of a3f677e
   * - bench
     - 12 runs pass, 24.3 s
     - 12 runs pass, 47.9 s
   * - coverage, lines
     - 98.8%
     - 98.9% (2,680 of 2,710)
   * - coverage, branches
     - 96.6%
     - 97.0% (861 of 888)
   * - mutants, all modules (bar 85%)
     - 24 of 30
     - 26 of 30 (86.7%), 1 more proved equivalent
   * - mutants, control logic (bar 70%)
     - 18 of 20
     - 18 of 20 (90%)

The bench time was taken with the machine at a load of about 11. The five runs that did not change took 1.55 times as long as in a run at low load, so the new total is about 31 s at that load (an estimate). The sign-off notes that more than 40 s makes gatesim and mutants slow. The mutant run took 15 minutes.

Two former survivors are now caught: ``report_tx.parity is never reset`` by reset_phase, and ``u_report_tx.u_launch_mux`` stuck at 0 by test_mode. The survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Why no run catches it
   * - spi_slave.sv:142, ``~ignore_now`` stuck at 1 (read_request)
     - all
     - an ignored frame's read request is served, but a read has no side effect and the frame's spi_miso stays 0
   * - reset_mux.sv:9, the video reset bypass held at 1 in test mode
     - all
     - in test mode rst_n changes only with clk stopped, and every word that the video domain's reset could affect is dropped in the walk
   * - clock_gate.sv:8, u_mt capture gate clock inverted
     - all
     - captures equal data half a cycle early
   * - reset_sync.sv:11, video reset synchronizer first stage stuck at 1
     - all
     - the video domain leaves reset one vid_clk edge early, on a word that the walk drops, and the first word taken depends on clk edge 513 alone
   * - assoc.sv:225, round_marker inverted
     - control
     - not a reset or test-mode path
   * - labeler.sv:117, ``sweep_timer == 2'd0`` stuck at 1
     - control
     - not a reset or test-mode path

The pending row ``grodno:mutants:all`` no longer matches a failure, and the sign-off fails the check until it is removed.

Misses and weaknesses
---------------------

From random starts the RTL is not fully reset by rst_n of 140 ns. The sign-off runs every run with ``+verilator+seed+1``, for which reset_random passes. Runs of ``+test=reset_random +verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 24 failed 10 times:

.. list-table::
   :header-rows: 1

   * - Seeds
     - First errors
   * - 2, 5, 8, 9, 10, 16, 24
     - ``spi_miso 1 at the end of rst_n`` with spi_cs_n high, and ``spi_miso is 1 at bit 0 outside the read data`` in the first frame, after which spi_miso is 0
   * - 4
     - the same on spi_miso, and after the walk IRQ_STATUS reads 2 and INIT_REFUSED 0x19f9 with no video sent, and the case gives records that the model does not
   * - 20, 21
     - IRQ_STATUS 2 and INIT_REFUSED 0x19f9 after the walk, PLOTS 62 and 67 where the case has 2, and none of the case's records

The specification has rst_n clear every domain and SPI return zeros while rst_n is low, so both were misses of the RTL. Both are fixed by commit 29eca2c (:doc:`reset_random_fix`), and the reset_random entry now runs seed 4, which failed on both; seeds 1 to 400 pass. The text below describes the state before the fix. The second shows in the four-state simulator of the project's own checks as well: with a random two-state start of the design and seed 20 it gave PLOTS 61, TRACKS_LIVE 17 and no record of the case, while seeds 3 and 4 and a start from unknown values passed. The bench run keeps seed 1 because a run that fails with no mutant on stops the mutant check from judging any mutant. Appending ``+verilator+seed+4`` to the reset_random entry makes the bench fail on both misses.

Two sentences of the Grodno interface differ. Report output says that a reset during a record ends it after the transfer in progress, while Test mode and reset timing at the pins has rpt_clk low from the first clk edge after rst_n falls. A transfer already on rpt_d when rst_n falls therefore never gets its rising edge, and the receiver sees the record end before it. The bench follows the timing section. The specification's statement that rpt_valid stays low while a domain is in reset holds only from the third clk edge after the fall of rst_n.

Not checked by these runs:

- ASSOC_LAST and ASSOC_MAX after a soft reset, because the specification does not say whether a soft reset clears them.
- STATUS bit 0 at edges 5, 515 and 533, because a read samples its register somewhere in the dummy byte. The walk's end is checked through the first video word taken.
- the one-edge shifts of the synchronizer windows, which an RTL simulation without setup and hold times cannot show.
- shift mode and the scan protocol, since the RTL has no scan chains, and a soft reset or BIST in test mode.
- the soft reset's report pins in every cycle of a record (one position only) and rst_n in each cycle of a record in test mode.
- random starts other than seed 4 in the sign-off (those above were run by hand).

rst_n at 125 ns on the 128 MHz grade's clocks
---------------------------------------------

The Grodno interface (Test mode and reset timing at the pins) gives the least rst_n low time as 16 clk and 4 vid_clk periods: 140 ns at 8.68 ns and 125 ns on the 128 MHz grade. The sign-off's bench holds rst_n low for 140 ns in every run at both levels. The bench takes the low time from ``+reset_ns=`` (140 ns when it is not given), and ``make bench_long`` adds two simulations of the RTL with clk at 7.8125 ns, vid_clk at four clk periods and rst_n low for 125 ns: the reset runs reset_rst, reset_alone, reset_first, reset_soft, reset_traffic, reset_spi, reset_cycles, reset_min, reset_phase and reset_combo one after the other, and reset_random and reset_select from a random start (``+verilator+seed+4``). Both end in BENCH PASS.

Played in one simulation, reset_rst and reset_soft first failed at both periods and at 140 ns as well (``2 records discarded at the soft reset, expected 1``): they counted the receiver's discarded records from the start of the simulation, so a run before them added its own. They now count from their own power-on. The sign-off's bench plays each of them first in its simulation and was not affected.

Shorter pulses were tried once to see that the runs depend on the low time, and are not part of any target: at 60 ns reset_min fails (``read that started in rst_n gives 47524f31``, and MEM_ADDR keeps a write after all three resets), and at 20 ns reset_traffic stops at the watchdog. reset_random and reset_select pass at 60 and 20 ns.

The reset-level check of the grade (``make grade128_reset_levels``) now holds rst_n low for 125 ns on the grade's final netlist with level-holding cell models, and checks that each seed's log states that time; the base's check keeps 140 ns. On the release 1.4 grade's final netlist (layout of commit 87176dd) it gave ``CHECK reset_levels: PASS 300 of 300 seeds end rst_n with rpt_valid, started and ignored at 0 (level models, ..., rst_n low 125 ns)`` in 10 min 41 s at one thread. With the testbench of commit 1c11ccd, which has no such setting, seed 1 fails (``rst_n low for no stated time, not 125 ns``).
