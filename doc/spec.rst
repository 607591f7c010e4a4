Grodno specification
====================

Grodno is the plot extractor and automatic target tracker of a marine navigation radar processor. It takes thresholded range cells from the radar's video FPGA, joins hit cells into connected components across range and across sweeps, reduces each closed component to a plot in Cartesian coordinates, associates the plots with up to 256 tracks, updates the tracks with a fixed-gain alpha-beta filter and sends a report for every change of a track. A host reads status, counters and memories over SPI and starts the memory self-test.

The chip is one flat IHP SG13G2 design with a 72-pad ring, nine single-port SRAMs and about 31,000 standard cells, clocked at 115.2 MHz, or at 128 MHz in the speed grade of release 1.3 (128 MHz speed grade). The pins, the SPI frame, the registers and the report format are given in the interface description. The floorplan and the derivation of its sizes are in the floorplan chapter.

Data flow
---------

Range cells enter on the west edge, become labeled components, then plots, then track updates, and leave as reports on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Macros
     - Function
   * - Video receiver
     - ``video_rx``
     - vid_clk, clk
     - none
     - captures the bus, 8-entry FIFO with Gray pointers, range count and drop rules
   * - Labeler
     - ``labeler``
     - clk
     - u_lb0, u_lb1, u_mt
     - connected-component labeling, line buffer, merge table, closure
   * - Moment accumulator
     - ``moment_acc``
     - clk
     - u_ma0, u_ma1
     - sums and extents of each open component, merges, closed records
   * - Centroid
     - ``centroid``
     - clk
     - none
     - division of the sums and conversion to x and y (CORDIC)
   * - Plot queue
     - ``plot_queue``
     - clk
     - u_pf
     - FIFO of plots and end-of-sweep markers
   * - Association
     - ``assoc``, ``gate_lane``
     - clk
     - none
     - rounds and batches, candidate stream, gate test, conflicts
   * - Track filter
     - ``track_filter``
     - clk
     - u_tt0, u_tt1
     - alpha-beta update, track table port and scoreboard
   * - Track manager
     - ``track_mgr``
     - clk
     - none
     - initiation, coasting, deletion, sector moves
   * - Report queue
     - ``report_queue``
     - clk
     - u_rf
     - FIFO of report words
   * - Report transmitter
     - ``report_tx``
     - clk, rpt_launch
     - none
     - forwarded clock and 12-bit transfers
   * - Host interface
     - ``spi_slave``, ``host_regs``
     - spi_sclk, clk
     - none
     - SPI mode 0 slave, registers, counters, interrupt, posted memory reads
   * - Memory BIST
     - ``mbist``
     - clk
     - all nine
     - March C- through each macro's BIST port
   * - Clock and reset
     - ``clock_reset``
     - all
     - none
     - test clock muxes, reset synchronizers, soft reset, initialization walk

The SRAMs, clock gates, clock muxes, synchronizers and pads sit behind wrappers (``sram_512x64``, ``sram_512x16``, ``sram_256x48``, ``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync`` and the pad wrappers). No other module names a kit cell.

Range cells
-----------

A sweep is one radial line of video. It begins with a sweep word, which carries the azimuth (12 bits, 4,096 counts a turn, clockwise from north), and continues with range cells. The n-th cell after a sweep word has range n, counting from 0. A cell carries a hit flag and an 8-bit amplitude. Cells of range 2,048 and more are dropped and counted. Cells that arrive before the first sweep word after a reset are dropped and counted. The video receiver assigns the range in the vid_clk domain, so a word lost at a full FIFO does not shift the ranges of the words after it.

A cell arrives every four core cycles on average. vid_clk and clk come from different oscillators. The labeler takes one FIFO word (sweep word or cell) in each slot of four core cycles, so the FIFO absorbs the difference. vid_clk may run at most 1,000 ppm faster than a quarter of clk. A 2,048-cell sweep then builds a backlog of at most 3 words, and the FPGA's 16 idle video cycles between sweeps drain it. A word that finds the FIFO full is lost, and the next word that is written carries a flag that is counted as a video overflow.

The centroid unit takes 55 cycles for a plot (21 when its weight sum is 0), and the labeler ends a sweep only once the closures of the sweep before it have been read out. The video source must therefore leave at least max(4 N, 56 P) + 64 core cycles from one sweep word to the next, where N is the number of cells of the sweep and P the number of plots that close at its first sweep word. A full-load sweep (2,048 cells, 64 plots) needs 8,260 cycles, which is the sweep period at the longest range scale. A source that breaks the rule makes the labeler wait, and the FIFO loses words (counted).

Labeling
--------

Two hit cells belong to one component if they are in one sweep at adjacent ranges, or in consecutive sweeps at the same range. A run is a maximal group of hit cells at consecutive ranges in one sweep.

Labels are 9-bit numbers from 0 to 511. A new label is the lowest-numbered free label. A hit cell whose left neighbour (same sweep, range minus one) is not a hit and whose previous-sweep neighbour (same range) belongs to no live component takes a new label. If no label is free, the cell is dropped as if it were no hit and counted as a label exhaustion. Every other hit cell joins the component of its neighbours.

The parent of each label is kept in u_mt. A root points to itself. A label issued in the current sweep has its u_mt entry written once, with the root of the first previous-sweep component that its run touches, and it is absorbed into that root whatever their numbers. This takes no merge-file entry. When a cell joins two other different roots, the root with the lower label number survives and the other is absorbed. A merge of two roots that are both older than the current run goes into the current sweep's merge file, a table of 32 entries in flops from absorbed root to survivor. The file is kept flat: when a survivor is itself absorbed, every entry that names it is repointed in the same cycle. The previous sweep's file is kept beside it. The root of a label read from the line buffer is then found by one u_mt read, one lookup in the previous sweep's file and one in the current sweep's file, and no chain is walked. A 33rd root merge in one sweep is not made. The cell then stays with the root of its left neighbour, the previous-sweep root still counts as touched, the two components close as separate plots, and every cell that meets a refused merge is counted once. Where a cell both merges two roots and adds to a record, the merge is made first and the cell is then added to the survivor.

The line buffer holds the labels of the previous sweep. It is a pair of 512x64 macros (u_lb0, u_lb1), four 16-bit cells a word, swapped at every sweep word. Cell r of a sweep lies in word r / 4, bits 16 (r mod 4) + 15 down to 16 (r mod 4). A cell entry is the hit flag in bit 15 and the label in bits 8 to 0, and the empty value is 0. Labels are written as resolved at the time of writing. Each buffer has a written-length register, cleared by every reset, and reads beyond it return no hit. So a change of range scale or a reset never reads stale labels.

A component closes at the end of a sweep in which no cell touched it, if it was alive at the end of the sweep before. The end of sweep t is the moment the sweep word of sweep t+1 is taken. A component whose azimuth extent (see moment record) reaches 512 counts is closed at the end of the sweep in which it reached that extent, and counted as a forced close. Its labels are retired, so a cell of the next sweep that touches one of them sees no previous-sweep neighbour.

The roots that close at the end of a sweep are handed to the moment accumulator in ascending label order, and an end-of-sweep marker follows the last of them. Every label that stops being a live root during sweep t (absorbed in sweep t, or closed or force-closed at its end) is free again from the first cell of sweep t+2, once no line buffer can refer to it. If the closures of sweep t have not all been read out when sweep t+1 ends, the labeler waits, and video words meanwhile collect in the FIFO.

Cycle budget of a cell slot: one line-buffer read and one line-buffer write every 16 cycles (four cells a word), at most one u_mt read and one u_mt write, and at most two moment reads and one moment write. The loop that labels a cell from its registered neighbours and issues a new label is split over the four cycles of the slot with registered results, so no path spans more than one cycle and no multicycle exception is needed.

Moment record
-------------

Each live root owns a 128-bit record, u_ma1 holding bits 127 to 64 and u_ma0 bits 63 to 0 at the label's address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:116
     - first_az
     - azimuth of the component's first sweep
   * - 115:106
     - az_hi
     - largest azimuth offset of a cell, 0 to 1,023
   * - 105:96
     - az_lo
     - magnitude of the smallest (most negative) azimuth offset, 0 to 1,023
   * - 95:85
     - rmin
     - smallest range
   * - 84:74
     - rmax
     - largest range
   * - 73:70
     - exp
     - shared exponent of the three sums
   * - 69:54
     - sum_w
     - sum of weights, unsigned
   * - 53:27
     - sum_wr
     - sum of weight times range, unsigned
   * - 26:0
     - sum_wz
     - sum of weight times azimuth offset, two's complement

The weight of a cell is its amplitude plus one (1 to 256). Its azimuth offset is the sweep azimuth minus first_az modulo 4,096, read as a signed number from -2,048 to 2,047. The azimuth extent is az_hi plus az_lo.

The first cell of a new label writes the record afresh: first_az is the cell's azimuth, az_hi and az_lo are 0, rmin and rmax are its range, exp is 0, sum_w is w, sum_wr is w times r and sum_wz is 0, and its remainder is 0. So a record never needs clearing.

A later cell adds one scaled weight to all three sums, so that they keep one common weighting. At exponent e its scaled weight is q = floor((t + 2^(e-1)) / 2^e) (q = t at exponent 0), where t is the cell's weight plus the carried remainder, and it leaves the remainder t - 2^e q, which lies from -2^(e-1) to 2^(e-1) - 1. The accumulator keeps the remainder of the record that it formed last. The next cell that adds to that record, alone or through a merge with it, carries that remainder, and every other cell carries 0. The cell's contributions are q, q r and q z. They are added to the sums, and while any of the three totals leaves its field (sum_w above 65,535, sum_wr above 2^27 - 1, sum_wz outside -2^26 to 2^26 - 1), all three totals are shifted right by one (arithmetically for sum_wz, rounding towards minus infinity) and exp is increased by one. The contributions are not formed again, and the remainder, a weight in the units of w, is kept as it is. exp stops at 15. A component bounded by the forced close holds at most about 2^28 of weight and stays below exponent 14, so only a component whose azimuth stops advancing can reach it, and later shifts then halve the three sums together, which keeps their ratios but weighs the later cells more. rmin, rmax, az_hi and az_lo follow the cell, with az_hi and az_lo limited to 1,023.

When root a is absorbed into root s, d is first_az(a) minus first_az(s) modulo 4,096, read as signed. sum_wz(a) becomes sum_wz(a) + d sum_w(a). The record with the smaller exponent has its sums shifted right (arithmetically for sum_wz) by the difference k of the exponents. The weight that this shift drops from its sum_w, the fraction f = (sum_w mod 2^k) / 2^k of one unit, is dropped from its other two sums too, as if it lay at the cell: floor(f r) is subtracted from its shifted sum_wr and floor(f z) (rounding towards minus infinity) from its shifted and rebased sum_wz, r and z being the cell's range and azimuth offset from first_az(s). The shifted sum_wr can fall below 0 by this and is added as it is. A merged sum_wr total below 0 is 0. Without the drop the shift would keep the dropped weight's moments and move the plot outward at every merge. The cell that makes the merge forms its scaled weight at the larger exponent, and the two aligned records and the cell's contributions are added in one sum, which is then renormalized as above (at most three shifts). az_hi becomes the larger of az_hi(s) and az_hi(a) + d, az_lo the larger of az_lo(s) and az_lo(a) - d (each limited to 0 to 1,023), rmin and rmax the smaller and larger of the two, and all four then follow the cell. first_az stays that of s. The absorbed record is left as it is.

At exponent 0 the sums are exact. Above it, every sum is in units of 2^e, and the rounding of each cell's weight and the shifts of the sums move the plot away from the centre of mass of the cells (weighted by w). Because each cell carries the remainder of the one before it in the same record, the weight lost or gained over a chain of such cells never exceeds 2^(e-1). The plot's range then differs from the range of the centre of mass by less than (R L + 2 (rmax + 1)) / sum_w cells and its azimuth offset from the centre's by less than (R A + 2 (A + 1)) / sum_w counts. R is the number of runs of the component plus the number of merges that it took, L is rmax - rmin + 1, A is the azimuth extent plus one, and sum_w is that of the closed record, which is at least 16,384 above exponent 0. A component whose runs span whole sweeps over tens of sweeps therefore lands well within a cell, and the divider adds its own truncation of 1/16 of a cell or count. Because all three sums take the same weights, the plot lies within the ranges and azimuth offsets of the component's cells, up to the truncation of the shifts.

Centroid and conversion
-----------------------

For each closed record the centroid unit computes the range and azimuth of the centre of mass in sixteenths of a count, using an iterative divider.

- range16 = floor(16 sum_wr / sum_w), limited to 32,767 (15 bits).
- offset16 = the sign of sum_wz times floor(16 |sum_wz| / sum_w), rounded towards zero.
- theta16 = (16 first_az + offset16) modulo 65,536, 16 bits, 65,536 counts a turn.
- If sum_w is 0, range16 is 16 rmin and offset16 is 0.
- The plot's sector is theta16 >> 12 (16 sectors of 22.5 degrees).

The Cartesian position (x east, y north, signed 16 bits in eighths of a cell) comes from an iterative CORDIC in rotation mode.

1. q = ((theta16 + 8,192) >> 14) modulo 4 and phi = theta16 - 16,384 q, read as a signed 16-bit number (-8,192 to 8,191).
2. X = (16 range16 * 39,797) >> 16, Y = 0, Z = phi. 39,797 is the reciprocal of the CORDIC gain in 16 fractional bits. X and Y are signed 20-bit numbers in units of 1/256 of a cell.
3. For i from 0 to 13: if Z is 0 or positive, X, Y, Z become X - (Y >>> i), Y + (X >>> i), Z - A(i), else X + (Y >>> i), Y - (X >>> i), Z + A(i). A(i) is the integer nearest to 65,536 atan(2^-i) / (2 pi): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
4. c = X >>> 5 and s = Y >>> 5 (eighths of a cell). For q = 0, 1, 2, 3 the position (x, y) is (s, c), (c, -s), (-s, -c), (-c, s).

Plot queue
----------

Plots and markers go into u_pf (512 words of 32 bits). A plot is two words, a marker one.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - plot, first word
     - 31:30 = 01, 29:26 sector, 25:23 = 0, 22:12 range16 >> 4, 11:0 theta16 >> 4
   * - plot, second word
     - 31:16 x, 15:0 y
   * - marker
     - 31:30 = 10, 29:12 = 0, 11:0 azimuth of the sweep that ended

The centroid unit waits while the queue is full. Association reads the queue in rounds. A round is the run of plots that starts at the head of the queue and ends at the next marker, which the round consumes, or after 64 plots. A marker that directly follows the 64th plot is consumed by that round. A marker with no plot before it is a round of no plots. Rounds are numbered from 0 after a reset, and report sequence numbers start at 0. A round starts once all its words are in the queue. So a cluttered sweep that fills the queue before its marker is still drained, and the marker can enter.

Association
-----------

Track slots are numbered 0 to 255. Slot 16 k + i belongs to sector k (i from 0 to 15), so a sector holds at most 16 tracks. A plot of sector s is tested against the live tracks in the 48 slots of sectors s - 1, s and s + 1 (modulo 16).

Within a round, sectors are taken in ascending order 0 to 15, and the plots of one sector in queue order, in batches of LANES consecutive plots (the last batch of a sector may be shorter). LANES is 5. The first synthesis of the whole core, at LANES = 6, gave about 74,000 cells, far above the estimate of 31,000, with about 2,750 cells a lane, so the lowest lane count that meets the association bound comes nearest to the estimate. Each batch streams its 48 candidate records, one a cycle (96 bits, both track macros at one address), past all lanes.

For each candidate the lane forms the prediction px = x + (vx >>> 2), py = y + (vy >>> 2), and the squared distance d2 = (plot x - px)^2 + (plot y - py)^2. A candidate is in the gate if d2 is at most the GATE register. Each lane keeps the nearest and the second-nearest candidate in the gate, ordered by d2 and then by lower slot number.

Conflicts are resolved once per batch, in lane order.

1. A track claimed as nearest by several lanes goes to the lane with the smaller d2, the lower lane on a tie (lane j holds the j-th plot of the batch). A track claimed by n lanes makes n - 1 conflicts. Each losing lane takes two cycles of resolution, which overlap the filter's updates, so a conflict adds at most 2 cycles to the association time.
2. A losing lane takes its second choice if that exists and no lane won it in step 1. If several losing lanes take one second choice, it goes by the same rule and the others stay unassociated.
3. A lane with no candidate in the gate, or without a track after step 2, is unassociated.

A batch's candidate reads start only after the winners of the batch before it are in the scoreboard. Candidates whose update or initiation by the batch before is still in flight are streamed last, after their writes have landed. So a later plot always sees the update of an earlier one and any track that an earlier batch started.

Track filter
------------

A track record is 96 bits, u_tt1 holding bits 95 to 48 and u_tt0 bits 47 to 0 at the slot's address. The empty value is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:80
     - x
     - position east, eighths of a cell, signed
   * - 79:64
     - y
     - position north, eighths of a cell, signed
   * - 63:52
     - vx
     - velocity east, 1/32 of a cell an update, signed
   * - 51:40
     - vy
     - velocity north, 1/32 of a cell an update, signed
   * - 39:36
     - quality
     - 0 to 15
   * - 35:33
     - age
     - maintenance visits without an update, 0 to 7
   * - 32
     - confirmed
     - quality has reached 3
   * - 31
     - updated
     - updated since the last maintenance visit
   * - 30
     - valid
     - the slot holds a track
   * - 29:0
     - reserved
     - 0

An associated plot (px0, py0) updates its track with the fixed gains alpha = 1/2 and beta = 1/8. With p = x + (vx >>> 2) and r = px0 - p (17 bits), the new x is p + (r >>> 1) and the new vx is vx + (r >>> 1), each saturated to its field, and likewise for y. Quality rises by one up to 15, confirmed is set once quality reaches 3, age becomes 0 and updated becomes 1. A report of type UPDATE follows.

The filter reads the winning track, updates it and writes it back within 9 cycles of that read. Its writes take the port ahead of candidate reads. The updates of a batch are made in lane order.

Track manager
-------------

After each batch the unassociated plots of the batch start tracks, in lane order. A plot of sector s takes the lowest free slot of sector s, with its position, zero velocity, quality 1, age 0, updated 1 and valid 1, and a report of type NEW follows. If sector s is full, the initiation is refused and counted.

A maintenance visit is made when a round that consumed a marker ends and the marker's sector (azimuth >> 8) differs from that of the marker before it (after a reset, sector 0 counts as the one before). The visit covers the 16 slots of the sector opposite, m = (marker sector + 8) modulo 16, in slot order. For each valid track:

1. If updated is set, it is cleared.
2. Otherwise age rises by one. A track that is not confirmed, or whose age reaches 4, is deleted (valid cleared) with a report of type DELETE. Any other gives a report of type COAST.
3. A track that stays is checked against the sector of its position, ps. If ps is m nothing happens. If ps is m - 1 or m + 1 (modulo 16) and sector ps has a free slot, the track moves to the lowest free slot of ps, its old slot is cleared, and a report of type MOVE follows with the new slot. If ps is adjacent but full, the track keeps its slot and a blocked move is counted. If ps is not adjacent, the track has left its 48-candidate window and is deleted, with a report of type DELETE and a count of a lost track.

A deleted track's slot and a moved track's old slot are written with the empty value 0.

The sector of a position (x, y) is found without trigonometry. The quadrant q is 0 for x >= 0 and y > 0, 1 for x > 0 and y <= 0, 2 for x <= 0 and y < 0, and 3 for x < 0 and y >= 0. (0, 0) lies in sector 0. Within the quadrant, (u, v) is (y, x), (x, -y), (-y, -x) or (-x, y) for q = 0 to 3. The sector is 4 q + k, where k counts how many of the three tests 256 v >= 106 u, v >= u and 106 v >= 256 u hold.

Reports
-------

Each report is a record of three 32-bit words in u_rf.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - 31:28 type, 27:20 slot, 19 confirmed, 18:15 quality, 14:12 age, 11:0 sequence number
   * - 1
     - 31:16 x, 15:0 y
   * - 2
     - 31:20 vx, 19:8 vy, 7:0 round number

Types are 1 NEW, 2 UPDATE, 3 COAST, 4 DELETE and 5 MOVE. The fields are those of the record as written. A DELETE carries the record as it stood before valid was cleared, with its age already raised by the visit. A track that coasts and then moves or is lost in one visit gives two reports, COAST and then MOVE or DELETE. The sequence number counts every report made since reset, modulo 4,096, including reports that are dropped. The round number counts rounds since reset, modulo 256.

Reports are made in this order within a round: for each batch the updates in lane order and then the initiations in lane order, and after the last batch the maintenance visit in slot order. A report that finds fewer than three free words in u_rf is dropped and counted.

Association time
----------------

The association time of a round runs from the first candidate read of its first batch to the last track write of the round, maintenance included. A round with no batch is timed from the start of its maintenance visit to its last track write, and reads 0 if it writes no track. ASSOC_LAST is written at the end of every round. A round of 64 plots in two sectors, with 32 conflicts, must finish within 1,000 cycles. ASSOC_LAST and ASSOC_MAX hold the time of the last round and the longest since rst_n.

With B batches, C conflicts, W cycles between a batch's last candidate read and its winners reaching the scoreboard, and M cycles of the track manager's port time, the time is at most about B (48 + W) + 2 C + 64 + M, in which 2 C is an upper bound. For 64 plots split 31 and 33 between two sectors, LANES = 5 needs 14 batches and LANES = 6 needs 12.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Number
     - Use
   * - u_lb0, u_lb1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1, 2
     - line buffer
   * - u_mt
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 3
     - label parent and state
   * - u_ma0, u_ma1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4, 5
     - moment record
   * - u_tt0, u_tt1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 6, 7
     - track record
   * - u_pf
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8
     - plot FIFO
   * - u_rf
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 9
     - report FIFO

The read access of these macros is 5.3 to 6.6 ns at the slow corner against a period of 8.68 ns, or 7.8125 ns in the 128 MHz grade. Every read data bit therefore goes straight into a capture register in the wrapper, with no logic in between, and read data is valid two cycles after the request. In the grade each macro's clock is also scheduled against the clock of its capture registers (Floorplan, Macro clock lead). A_MEN is asserted only in a cycle that accesses the macro, so no chip select is active in an idle cycle except for a host access. A_DLY is tied to 1. In shift mode every macro is disabled.

No macro's contents are trusted after a reset or a BIST run. After rst_n, a soft reset and BIST, an initialization walk writes 0 into every word of u_lb0, u_lb1, u_mt, u_ma0, u_ma1, u_tt0 and u_tt1 in 512 cycles, and the pipeline stays in reset until it ends. The FIFOs u_pf and u_rf need no walk, because every reset sets their pointers to address 0.

Memory BIST
-----------

The host starts BIST by CONTROL. BIST holds the pipeline in soft reset and runs March C- with solid backgrounds on all nine macros at once, through their BIST ports, at the core clock (115.2 MHz, or 128 MHz in the grade): write 0 ascending; read 0 and write 1 ascending; read 1 and write 0 ascending; read 0 and write 1 descending; read 1 and write 0 descending; read 0. A_MEN and A_BIST_MEN stay low for one cycle on each side of a change of A_BIST_EN, as the macro datasheet requires. A local stage at each macro registers the BIST controls and compares the read data. A macro fails if any read differs from its background. The result stands in BIST_RESULT, and STATUS and IRQ_STATUS show the end. The initialization walk then runs.

For a test of the test logic, CONTROL can name one macro whose writes have bit 0 inverted during the second march element. That macro must then fail and every other pass.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Period, 128 MHz grade
     - Domain
   * - clk
     - pad clk
     - 8.68 ns (40 ns in shift)
     - 7.8125 ns (40 ns in shift)
     - core
   * - vid_clk
     - pad vid_clk
     - 34.72 ns, asynchronous
     - 31.25 ns, asynchronous
     - video capture and FIFO write side
   * - spi_sclk
     - pad spi_sclk
     - 40 ns, asynchronous
     - 40 ns, asynchronous
     - SPI shift logic
   * - rpt_clk
     - clk divided by 2 on the rising edge, port rpt_clk
     - 17.36 ns
     - 15.625 ns
     - forwarded report clock
   * - rpt_launch
     - clk divided by 2 on the falling edge
     - 17.36 ns
     - 15.625 ns
     - the 13 report output registers

Crossings are the video FIFO (Gray pointers, two-flop synchronizers), SPI to core and core to SPI (toggle handshakes with held data), and the asynchronous pins rst_n and irq. Each has a maximum delay of at most one core period (8.68 ns, or 7.8125 ns in the grade) and no hold check.

Clock edges must reach every clock pin of the core within 0.64 ns at the slow corner. That is about 7.5% of the 8.68 ns period, and it is the 0.64 ns point of the clock gates' delay tables, which run from 0.019 to 2.51 ns and are dense only below that point. A slower edge would leave the gates' delays to coarse interpolation and eat into the high phase that a gated pulse keeps after two levels of gates. The forwarded rpt_clk is outside this limit, because its only clock path is the output pad into the board's load. The 128 MHz grade derives its own limit in the same way (Floorplan, Clock-slew limit).

clk reaches the registers and SRAMs of the core through the branch gate of their unit group and, for nearly every register, a register-group gate below it, as the clock gating structure under Power describes. Only the synchronizers, the reset logic of ``clock_reset``, the report clock dividers and the report transmitter's three-flop reset delay take clk ungated.

Modes
-----

The modes are func, shift and bist. In func and bist, test_mode and scan_en are 0, and bist is func with the BIST controller driving the macros. In shift, test_mode and scan_en are 1, clk runs at 25 MHz, and every flop, the video, SPI and report domains included, is clocked from clk through a clock mux. Full scan has four chains of equal length that share the video and report pads: scan_in[3:0] is vid_d[3:0] and scan_out[3:0] is rpt_d[3:0]. A lockup latch stands at each change of clock domain in a chain, and no chain ends on a synchronizer's first stage. Clock gates pass the clock while scan_en is 1, and the gates of the processing pipeline also while rst_n holds the core in reset.

The capture cycle of a scan test (test_mode 1, scan_en 0) is timed as well: the shift-mode constraints leave scan_en free and omit the crossing exceptions, so that both shift and capture paths are checked at 25 MHz.

In test mode rst_n is a static control. The tester holds it high through every shift and capture cycle and changes it only while clk is stopped, at least one shift period from an edge (interface description, Scan protocol). The shift-mode constraints therefore hold rst_n at 1. The reset tree behind the bypass muxes is the one that func mode times for recovery from the reset synchronizers within one core period (8.68 ns, or 7.8125 ns in the grade), well inside the 40 ns that the protocol leaves.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - rst_n low
     - 140 ns (125 ns in the 128 MHz grade)
     - everything: every domain, host registers, counters, SPI frame logic and handshakes; the initialization walk follows
     - nothing
   * - spi_cs_n high
     - 40 ns
     - the SPI frame logic (bit count, shift register, command, start flags)
     - handshake toggles and held data, host registers, pipeline
   * - soft reset
     - 16 cycles, made internally
     - the processing pipeline from the video FIFO's read side to the report transmitter; the initialization walk follows
     - host registers, counters, SPI, the video FIFO's write side

rst_n is asserted asynchronously and released through reset synchronizers in the clk and vid_clk domains. 140 ns covers 16 clk periods and 4 vid_clk periods (138.88 ns), which is enough for the report transmitter, which takes its reset on a clk edge, to finish the high phase of rpt_clk and the hold of its data. In the 128 MHz grade the same counts take 125 ns, so 140 ns serves both. The SPI frame logic, its start flags included, is reset asynchronously by rst_n low or spi_cs_n high and released by the later of the rise of rst_n and the fall of spi_cs_n, while spi_sclk is low. spi_sclk edges while rst_n is low are not counted, so the first rising spi_sclk edge after the rise of rst_n is the first bit of a frame, whatever spi_cs_n did before the rise and from any start state. A frame in progress when rst_n is released is taken from that edge. These are the rules of metal revision 1. Revision 0 differs (Metal revisions).

While a domain is in reset or in its initialization walk, its port accepts nothing. The video receiver drops words (uncounted), rpt_valid stays low and rpt_clk is held low, and SPI returns zeros while rst_n is low. After a soft reset the first sweep starts at the next sweep word, and cells before it are dropped and counted.

Power
-----

The core clock is gated at two levels, so that a unit group with no work takes no clock at all and a busy group clocks only the registers that change. At least 92% of flops must sit behind a clock gate. Standard-cell idle power must be at most 15% of full load, and partial-load power (cells and SRAMs together) at most 40% of full load.

.. list-table::
   :header-rows: 1

   * - Workload
     - Definition
   * - full load
     - 2,048 cells a sweep, 64 plots and 256 live tracks a sweep, 32 conflicts a sweep
   * - partial load
     - 512 cells a sweep at the same sweep rate, 16 plots a sweep
   * - idle
     - vid_clk running with no valid cell and no sweep word, host polling over SPI

Clock gating structure
~~~~~~~~~~~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around the kit's latch-based gate, with scan_en as its test enable, so that every gate passes the clock in shift. The gates and macros of the processing pipeline take scan_en or the core reset as their test enable, so that during rst_n every register behind these gates sees clk edges while its reset is asserted and its macros stay disabled. Such a register then clears even where a reset that is already low at power-up never has a falling edge, which is what an event-driven simulation of a random start needs. The report output registers (rpt_valid, rpt_d), whose launch clock stops in reset, the reset sequencer and the host registers are not behind these gates, and in such a simulation they clear only on a falling edge of their reset. A branch gate ``u_core.u_<group>_branch_gate`` stands at the root of each unit group's clock tree and is clocked by clk. The register-group gates of the group's units hang below it, and so do the group's SRAMs. A register-group gate opens only in the cycles in which its registers load. The association's round state registers and the irq register have no gate of their own and run on their branch clock.

.. list-table::
   :header-rows: 1

   * - Branch gate
     - Units and macros
     - Branch enable is 1 while
   * - u_labeler_branch_gate
     - video receiver read side, labeler with its label state and merge file, moment accumulator, u_lb0, u_lb1, u_mt, u_ma0, u_ma1
     - a word is in the video FIFO or a cell or event stands at its output, the labeler or the moment accumulator is busy (a cell in its pipeline, a sweep boundary, the closure scan, a forced close, a parent write, a record or a host read in flight), the free-label search runs after a change, the initialization walk runs, or a wrapper has a read or a BIST step in flight
   * - u_centroid_branch_gate
     - centroid
     - the centroid is out of IDLE, or a record or marker is offered to it
   * - u_assoc_branch_gate
     - association with its gate lanes
     - the round state is not SCAN, a scan starts or reads, a round has been found, a plot queue read is in flight, a candidate waits or is in the prediction and compare pipeline, the association time runs, or a round-end or maintenance pulse is high
   * - u_track_branch_gate
     - track filter, track manager, u_tt0, u_tt1
     - a round's results start, the filter walks the lanes or has an update in flight, a report waits in its queue, a round ends, a candidate is requested, a host read is pending, the initialization walk runs, the manager initiates, visits or moves a track or raises an event, or a wrapper has a read or a BIST step in flight
   * - u_queue_branch_gate
     - plot queue, report queue, report transmitter, u_pf, u_rf
     - a plot word waits to be written or read, a round releases its plots, a record is offered or staged, an unread word is in the report FIFO, a fetch, pop or host read is in flight, a record was dropped, the transmitter sends or holds a word or rpt_clk is high, or a wrapper has a read or a BIST step in flight
   * - u_host_branch_gate
     - SPI slave core side, host registers, memory BIST
     - an SPI request is seen or passed on, the core is in reset, a soft reset or BIST starts, BIST runs or ends, a counted event or round end arrives, irq is about to change, or a posted memory read is pending

Each branch enable is the OR of the clock requests of the units below it. A unit's clock request must be 1 in every cycle in which the enable of any of its register-group gates, or A_MEN or A_BIST_EN of any of its SRAMs, can be 1, and in every cycle in which a register on the branch clock itself would change, so that no register or macro loses an edge. An SRAM does nothing on an edge with A_MEN and A_BIST_EN low, so it needs no gate of its own. The requests are taken from register outputs and shallow logic, because the branch gate sits earlier in the clock tree than the gates below it and its enable has less of the period.

The two-flop synchronizers of the video write pointer and the SPI request toggle, the reset synchronizers of ``clock_reset`` and the gate of its reset sequencer, the report transmitter's divide-by-two of rpt_clk and rpt_launch, and its three-flop reset delay run on the ungated clk. A branch gate would hold up a synchronizer, move the phase of rpt_clk or delay the reset of the report output registers. The report output registers have their own gate on rpt_launch. The video write side and the SPI frame logic are clocked by vid_clk and spi_sclk.

In idle, every branch gate but the host's stays closed. The clk network then toggles only up to the six branch gates and into the ungated logic above, and the host branch opens for a few cycles for each register access over SPI. No SRAM is clocked in idle except for a host read.

RTL freeze
----------

The RTL was frozen at commit 7862030. At that netlist (70,931 cells after synthesis at LANES = 5) a starting utilization of 52% of the core less the keep-out gives a core of 2,083.20 by 2,082.78 um and a die of 2,808.96 by 2,808.54 um. A later RTL change needs a reason from a report, a review or a failing test, recorded in its commit and in runs/. The branch gates were added after the freeze, because the power report of the final layout put idle standard-cell power at 46.3% and partial-load power at 51.3% of full load, against limits of 15% and 40%. The pipeline clocks in reset and the masking of spi_miso by the frame's armed flag were added after it, because the testbench's run from random start states (reset_random) failed on 10 of 24 seeds with registers that kept their start values through rst_n. The REVISION register and its metal revision bits were added after it, because release 1.0.1 gave the host no way to tell one revision of the chip from the next and left no base for a change of metal alone. REVISION (0x07) reads the base revision in bits 15 to 8 and the metal revision in bits 3 to 0. Each metal revision bit is the output of a tie cell of a pair ``u_rev_bit<n>_lo`` and ``u_rev_bit<n>_hi`` (n = 0 to 3) in the chip top, joined to the low cell on a base layout. The reset of the SPI frame's start flags by rst_n came with metal revision 1 of base revision 0x11, because a frame after rst_n with spi_cs_n held low through it could be ignored (Metal revisions), and is in the RTL of base revision 0x12. Base revision 0x12 (release 1.4, REVISION 0x0000_1200 on both of its layouts) also changed the moment record's arithmetic, because the plot of a large component lay outward of its centre of mass (41 cells at range 1,350 for 30 sweeps of 100 cells at amplitude 254), and made BIST busy in STATUS and CONTROL fall on the edge that sets the done and pass bits, because one read at the end of BIST showed neither busy nor done (Moment record; Grodno interface, Registers).

Metal revisions
---------------

A metal revision changes metal and vias alone on a base layout and sets its number in REVISION bits 3 to 0 by joining a bit to the high cell of its tie pair. The table gives the revisions of base revision 0x11 (release 1.1). Release 1.4 (base revision 0x12) has none yet, and its layouts read metal revision 0.

.. list-table::
   :header-rows: 1

   * - REVISION
     - Metal revision
     - Change
     - Reason
   * - 0x0000_1100
     - 0
     - none (release 1.1)
     -
   * - 0x0000_1101
     - 1
     - The SPI frame's start flags are reset by rst_n as well as by spi_cs_n high.
     - With spi_cs_n held low through power-up and rst_n, the flags kept their power-up values, and the first frame after rst_n was ignored when either was 1.

In revision 0 the start flags ``started`` and ``ignored`` of the SPI frame logic were reset by spi_cs_n high alone, through the select reset, so that they could record a rising spi_sclk edge while rst_n was low and have that frame ignored until spi_cs_n rose. A board can hold spi_cs_n low through power-up and rst_n, for example with a host pin that powers up low or a host that is itself held in reset. The flags then keep their power-up values, and with either at 1 the first frame after rst_n is ignored, so spi_miso reads 0 and a write is lost. The same happens after a rst_n pulse with spi_cs_n low since an earlier frame, whose edges leave ``started`` at 1.

The revision 0 rule that a frame with a rising spi_sclk edge while rst_n is low is ignored cannot hold from every start state together with serving the first frame after a reset through which spi_cs_n stays low. While rst_n is low with spi_cs_n low and spi_sclk still, the only events are clk edges, and the logic that they clock evolves from its power-up state alone. The state that an spi_sclk edge early in the reset leaves behind is also a possible power-up state, and from it the same clk edges must lead to a served frame. Logic that takes a known state from the clk edges in reset therefore has to hold that state up to the rise of rst_n, and an spi_sclk edge before the rise cannot be told from a power-up value. Revision 1 gives up the rule. spi_sclk edges while rst_n is low are not counted, and a frame in progress at the rise of rst_n is taken from its first edge after the rise as a frame of its own. While rst_n is low such a frame still writes nothing and reads 0, but its rest after the rise can write a register: a 48-bit read whose first one to eight edges fall in rst_n leaves 40 bits or more, a whole write frame when the first of them is 0 (a read of CONTROL with a dummy byte of 0xFF writes 0xFE00_0000 to GATE). The host must keep spi_sclk low while rst_n is low, or raise spi_cs_n before its first frame.

Revision 1 joins the functional input of the select reset mux ``u_core.u_spi_slave.u_select_bypass`` to the frame reset (rst_n and not spi_cs_n), which the frame reset mux already takes. One input pin moves to an existing net, and no cell is added or moved. Test mode keeps rst_n alone on both muxes, as before. The alternative that was rejected clears the flags from a flop on clk behind a clock gate that is open while the core reset is asserted, qualified by rst_n. It takes a spare flop, a spare clock gate and two gates, adds a crossing from clk into the reset of the spi_sclk domain, and by the argument above gives the same outcome, since its clear too lasts to the rise of rst_n. It would differ only for an spi_sclk edge before the first clk edge of a reset. The flags ``armed`` and ``ignored`` stay in the netlist, and ``ignored`` now stays 0 once rst_n has been low. Revision bit 0 is joined to ``u_rev_bit0_hi``.

128 MHz speed grade
-------------------

The 128 MHz speed grade serves radars whose range cells come at 32 MHz. It runs the core clock at 128 MHz, again four times the cell rate, on a layout of every layer of its own. Release 1.3 was the grade of release 1.2's function. Release 1.4 lays out the same sources at both speeds. The grade's sign-off level is ``grodno128``. Every budget of this specification that is written in core cycles keeps its count in the grade, and only its time follows the period.

.. list-table::
   :header-rows: 1

   * - Item
     - 128 MHz grade (releases 1.3 and 1.4)
     - 115.2 MHz (releases 1.1, 1.2 and 1.4)
   * - clk in func and bist
     - 7.8125 ns (128 MHz)
     - 8.68 ns (115.2 MHz)
   * - clk in shift
     - 40 ns
     - 40 ns
   * - vid_clk
     - 31.25 ns (32 MHz), four core periods
     - 34.72 ns (28.8 MHz), four core periods
   * - Video input delay
     - 2 ns min, 14 ns max
     - the same
   * - rpt_clk and rpt_launch
     - 15.625 ns (64 MHz)
     - 17.36 ns (57.6 MHz)
   * - Report data change after the rise of rpt_clk
     - 3.906 ns
     - 4.34 ns
   * - Report receiver
     - 8 ns setup, 1 ns hold, 10 pF
     - the same
   * - spi_sclk
     - 40 ns
     - the same
   * - Clock uncertainty, derates, corners
     - 0.26 ns setup, 0.05 ns hold, 5% OCV, slow (1.08 V, 125 C), typical and fast
     - the same
   * - Maximum delay of the crossings, rst_n and irq
     - 7.8125 ns
     - 8.68 ns
   * - Clock-slew limit
     - 0.59 ns
     - 0.64 ns
   * - Function and registers
     - 1.3 has release 1.2's and reads 0x0000_1101, 1.4 reads 0x0000_1200
     - 1.1 reads 0x0000_1100, 1.2 reads 0x0000_1101, 1.4 reads 0x0000_1200
   * - Association time bound
     - 1,000 cycles
     - the same
   * - Power limits (idle, partial load)
     - 15% and 40% of full load, measured on the grade's own workloads at 7.8125 ns
     - the same limits at 8.68 ns
   * - Pads, pin order, die, core, keep-out
     - release 1.1's
     - release 1.1's
   * - Macro positions, power grid, spare clusters, revision tie pairs
     - release 1.1's plan
     - release 1.1's plan

A grade reads the REVISION of the function it carries: 0x0000_1101 on release 1.3 and 0x0000_1200 on release 1.4, as at 115.2 MHz. A host cannot tell a grade from the 115.2 MHz layout of the same function by a register, and the marking on the part tells them apart. A later fix of the function takes the same metal revision number on both layouts.

The testbench runs on the grade at a core period of 7.8125 ns, with vid_clk at four core periods, and its bench run of the grade's sign-off level gives the same association time of 993 cycles as at 8.68 ns, against the bound of 1,000. For a board the grade changes the clock frequencies and the timing of the report port alone (Integration notes, Board timing).
