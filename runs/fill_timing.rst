Timing with the metal fill
==========================

The GDS stage adds about 1.5 million floating metal squares on Metal1 to TopMetal2 (``flow/metal_fill.py``). They are added to the GDS alone, and sign-off extracts its parasitics from the database that the DEF gives, so its timing does not see them. This record measures what the fill costs and gives the check that now holds it. Its figures are those of the release 1.0 and 1.0.1 layouts; those of the current layouts, and the drivers stage that keeps weak drivers off the long wires into the SRAMs, stand in :doc:`release142`.

Sign-off's extraction and fill
------------------------------

The extractor was given the sign-off database of the release 1.0 layout (commit 9d4e9bc) three times with the same rules file: as it is, with 2,592 fill squares of 4 um added over a 200 um field on Metal2 and Metal3 as fill objects of the database (``dbFill``), and with the same squares as shapes of a grounded special net. The total net capacitance was 728.018 pF in the first two runs, equal to the last digit, and changed only in the third. The extraction ignores fill objects, so a DEF with a FILLS section would change nothing. The fill therefore stays in the GDS, and the project extracts it with its own script.

Method
------

``make check_fill_timing`` (part of ``make own_checks`` on the final layout, and so of ``make signoff``) runs ``scripts/fill_timing.py``:

1. ``scripts/fill_shapes.py`` reads every fill square of the GDS's top cell.
2. ``scripts/fill_extract.tcl`` reads the final DEF with the technology, cell, pad and SRAM LEFs and extracts it twice with the kit's rules file and the technology LEF's cut resistance, once as it is and once with the squares as shapes of one grounded net. The run without fill must equal sign-off's typical SPEF net for net and line for line, or the check fails. It did on both layouts below, so the two extractions differ by the fill alone.
3. Sign-off's slow and fast SPEFs are the typical one with another capacitance unit (1.12 and 0.88 pF), as their headers show. The fill extraction is written with the same units.
4. ``scripts/fill_timing.tcl`` times func, shift and bist (setup at slow_1p08V_125C, hold at fast_1p32V_m40C) with the project's hand-off loader, once with sign-off's SPEF, once with the fill on every net, once with the fill on the clock nets alone and once on the data nets alone.

The fill is modelled as grounded. A floating square couples to a wire in series with its own capacitance to everything else, so the capacitance that it adds to any net lies between none and the grounded value. Setup is therefore bounded from below by the worst of the four cases: the grounded fill on data nets gives the longest data paths, and the clock-only and data-only cases cover a capture clock that is slowed less or more than its launch. Hold is bounded the same way, and its worst case is the fill on the clock nets alone, which delays the capture branches while the data paths keep their delays. The check fails if any mode's bound is negative. Fill on one branch of a clock and not on the other is not among these four cases and is bounded for each endpoint (see the section on one clock branch).

Results
-------

Worst slack in ns. The release 1.0 layout is the fourth whole run's build of commit 9d4e9bc. The second layout is the rebuild with the limits stage's removal of cells without a load (commit 27b420d) and the clock keep-off of the fill below (commit afc8c65); its sign-off parasitics came from ``signoff run signoff/grodno.toml --only parasitics,slack,electrical,clocks``, which gave setup +0.953 ns and hold +0.079 ns as before.

.. list-table::
   :header-rows: 1

   * - Layout
     - Mode, check
     - No fill (sign-off)
     - Fill on every net
     - Clock nets only
     - Data nets only
     - Bound
   * - release 1.0
     - func and bist, setup
     - +0.953
     - +0.640
     - +0.891
     - +0.703
     - +0.640
   * - release 1.0
     - func, shift and bist, hold
     - +0.079
     - +0.088
     - +0.062
     - +0.093
     - +0.062
   * - release 1.0
     - shift, setup
     - +15.196
     - +15.191
     - +15.286
     - +15.101
     - +15.101
   * - clock keep-off
     - func and bist, setup
     - +0.953
     - +0.663
     - +0.892
     - +0.725
     - +0.663
   * - clock keep-off
     - func, shift and bist, hold
     - +0.079
     - +0.093
     - +0.072
     - +0.093
     - +0.072
   * - clock keep-off
     - shift, setup
     - +15.196
     - +15.148
     - +15.238
     - +15.105
     - +15.105

The grounded fill adds 10.60% to the total net capacitance of the release 1.0 layout (728.0 to 805.2 pF, typical), of which 6.5 pF on the 2,754 clock nets. The nets that grow most are long data nets and the longest clock leaf net, with 43 to 79 fF each on 90 to 280 fF. The endpoints whose setup slack moves most are the enables of the branch clock gates and the inputs of the track SRAM ``u_core.u_track_filter.u_tt0`` (0.46 to 0.53 ns less). Those ends are reached by long nets across the core and had over 1.8 ns of slack. The worst setup end with fill is the labeler branch gate's enable, the same end as without. The worst hold end with fill on the clock nets is an SRAM input (``u_core.u_track_filter.u_tt1.u_macro/A_DIN[0]``), whose macro clock is delayed by the fill while its data path is not.

On the release 1.0.1 layout (the own-check run of :doc:`signoff_full`, sixth run), the largest growths and the largest moves with fill on every net are:

.. list-table::
   :header-rows: 1

   * - Net
     - Without fill (fF, typical)
     - Added by the grounded fill (fF)
   * - net16357
     - 159.4
     - 57.9
   * - net5761
     - 182.4
     - 55.0
   * - clknet_leaf_0__000617_ (clock leaf)
     - 277.6
     - 53.9
   * - net5785
     - 166.5
     - 52.1
   * - net8116
     - 209.4
     - 49.3

.. list-table::
   :header-rows: 1

   * - Endpoint, func
     - Check
     - Without fill (ns)
     - With fill (ns)
     - Move (ns)
   * - ``u_core.u_track_filter.u_tt0.u_macro/A_DIN[41]``
     - setup
     - +2.932
     - +2.415
     - -0.517
   * - ``u_core.u_track_filter.u_tt0.u_macro/A_REN``
     - setup
     - +2.673
     - +2.185
     - -0.488
   * - ``u_core.u_queue_branch_gate.u_cell/GATE``
     - setup
     - +3.746
     - +3.267
     - -0.479
   * - ``u_core.u_report_tx.rpt_d[4]$_DFF_PN0_/SCD``
     - hold
     - +0.605
     - +0.520
     - -0.086
   * - ``u_core.u_report_tx.rpt_d[0]$_DFF_PN0_/SCD``
     - hold
     - +0.611
     - +0.533
     - -0.078

The worst hold end with fill on the clock nets alone is ``u_core.u_labeler.u_lb0.u_macro/A_ADDR[2]`` at +0.072 ns.

Fix
---

The fill costs hold margin only through the clock nets, so ``flow/metal_fill.py`` now keeps its squares 1.2 um from clock wires on their own layer (0.43 um from other wires) and 0.6 um clear of the clock wires' outline on the layers above and below. It reads the wires of the nets marked USE CLOCK from the final DEF. The clock nets then gain 2.9 pF instead of 6.5, and the hold bound rose from +0.062 to +0.072 ns. The fill has 4% fewer squares (1,485,549 against 1,551,007), and the densest rule stays met: Metal2 holds 39.94% of the die (35% required) and 26.40% in its worst 800 um window (25% required).

The setup cost of about 0.29 ns comes from the data nets and is left. The bound is still +0.663 ns, and the floating fill adds less than the grounded bound. Wider clearances from every wire would take Metal2 below its window density.

Fill on one clock branch
------------------------

Launch and capture branches of one clock can see different fill. The worst case for hold is a capture branch that gains the fill while the launch branch and the data path do not, and for setup a launch branch that gains it while the capture branch does not. Each timing run therefore also writes the latest clock arrival at every register clock pin and at every other capture clock pin (the clock gates' CLK pins), for each clock, edge and transition. The growth of a pin is the largest difference over these between the clock-only case and the case without fill, and is taken as zero if negative. The bounds of an endpoint are:

- hold at the fast corner: its hold slack without fill, less the growth of its capture clock pin
- setup at the slow corner: its setup slack with the fill on the data nets alone, less the growth of the clock pin of the register that launches its worst path in that case

Endpoints without a register on one side take the growth of the register that exists:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup
     - Hold
   * - path from an input port
     - growth of the capturing register
     - growth of the capture clock pin, as for any other endpoint
   * - output port
     - growth of the launching register
     - the larger of the launching register's growth and the forwarded clock's (``rpt_clk`` at its port)
   * - unclocked endpoint
     - growth of the launching register, or none if there is none
     - the same

Unclocked endpoints are printed by name in the check's output and kept in ``branch_<mode>_<check>.tsv`` with every other endpoint, sorted by bound. The check fails if either bound is negative in any mode, or if a clock pin that a bound needs has no arrival in one of the two cases. The growth includes the tree above the point where the two branches split, which both branches see, so the bound is pessimistic by that part. Paths under ``set_max_delay -ignore_clock_latency`` are charged the launch growth as well, although their check does not see clock latency.

The figures below come from the check with the branch bounds on the release 1.0.1 layout, in the clean clone of commit cf6fc35 that built it, on its final DEF and GDS with the sign-off parasitics of its seventh whole run, and a work folder of its own that is not kept:

.. code-block:: text

   make check_fill_timing CHECK_DEF=build/flow/final/grodno.def CHECK_GDS=build/flow/final/grodno.gds \
     CHECK_SPEF=build/signoff/full/parasitics/typ_1p20V_25C.spef \
     CHECK_WORK=WORK CHECK_THREADS=4 CHECK_SOURCE="release 1.0.1 layout"

   fill_timing: func setup, one clock branch: bound +0.622 ns at u_core.u_labeler_branch_gate.u_cell/GATE
     (+0.725 ns less 0.102 ns, launch u_core.u_labeler.scan_state[0]$_DFFE_PN0P_/CLK); 7 unclocked endpoints in branch_func_setup.tsv
   fill_timing: func hold, one clock branch: bound +0.043 ns at u_core.u_track_filter.u_tt1.u_macro/A_DIN[0]
     (+0.079 ns less 0.036 ns, capture u_core.u_track_filter.u_tt1.u_macro/A_CLK); 0 unclocked endpoints in branch_func_hold.tsv
   CHECK fill_timing: PASS setup and hold met in every mode with grounded fill, on clock and data nets alone and
     on one clock branch; one clock branch setup func +0.622, shift +15.029, bist +0.622 ns; one clock branch
     hold func +0.043, shift +0.043, bist +0.043 ns (release 1.0.1 layout)

The same run repeated the four-case bounds of the release 1.0.1 layout given above. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Bound over the four cases
     - One clock branch
     - Worst endpoint on one branch
   * - func and bist, setup
     - +0.663
     - +0.622
     - ``u_core.u_labeler_branch_gate.u_cell/GATE``, launched by ``u_core.u_labeler.scan_state[0]``
   * - shift, setup
     - +15.105
     - +15.029
     - ``u_core.u_report_tx.rpt_d[2]$_DFF_PN0_/SCD``, launched by the lockup latch ``scan_lockup_2_12``
   * - func, shift and bist, hold
     - +0.072
     - +0.043
     - ``u_core.u_track_filter.u_tt1.u_macro/A_DIN[0]``, captured at the SRAM's ``A_CLK``

Both bounds are met in every mode. The clock pins gain 21.5 to 140.5 ps at the slow corner (median 87 ps) and 7.6 to 50.0 ps at the fast corner (median 33 ps), both largest at ``u_core.u_spi_slave.u_toggle_sync.meta$_DFF_PN0_/CLK``, as read from the func arrival files of this run. The worst hold end is the worst end without fill (+0.079 ns). Its SRAM clock gains 36 ps, and its launching register ``u_core.u_track_filter.write_vy[8]`` gains 32 ps, which the clock-only case credits to the path and the branch bound does not. The only unclocked endpoints are in func and bist setup: ``irq``, charged the growth of its register ``u_core.u_host_regs.irq``, and six from ``rst_n`` (its pad pin and five reset bypass mux inputs), which have no register and keep their slack of +6.366 ns or more.

The setup bound takes the launching register of each endpoint's worst path only. The worst data-only slack less the largest growth of any clock pin, +0.725 less 0.141 ns, gives +0.584 ns for every path whatever its launching register.

Failing once
------------

The check was run on the rebuilt layout with the sign-off parasitics of the release 1.0 layout, which has five more cells. It failed with ``extraction without fill differs from sign-off's typ_1p20V_25C parasitics`` (folder ``build/fill_timing/bad`` of the run, not kept).

The branch bounds were run on a copy of the work folder of the release 1.0.1 run above with ``FILL_TIMING_OPTIONS=--reuse``, which keeps the timing reports already there, and three arrival files of the clock-only case changed: 0.1 ns added at ``u_core.u_track_filter.u_tt1.u_macro/A_CLK`` in ``clocks_func_hold_arrivals.tsv``, 1 ns at ``u_core.u_labeler.scan_state[0]$_DFFE_PN0P_/CLK`` in ``clocks_bist_setup_arrivals.tsv``, and the lines of ``scan_lockup_2_12/GATE_N`` removed from ``clocks_shift_setup_arrivals.tsv``. The check failed with:

.. code-block:: text

   CHECK fill_timing: FAIL func hold one clock branch -0.057 ns at u_core.u_track_filter.u_tt1.u_macro/A_DIN[0];
     shift setup: clock arrival without or with fill missing at 1 pin (scan_lockup_2_12/GATE_N (clk)); bist setup
     one clock branch -0.378 ns at u_core.u_labeler_branch_gate.u_cell/GATE; one clock branch setup func +0.622,
     shift +15.076, bist -0.378 ns; one clock branch hold func -0.057, shift +0.043, bist +0.043 ns
     (release 1.0.1 layout, changed arrivals)

Not checked
-----------

- Activ and GatPoly fill is not extracted. It lies under Metal1 at the distance of the field oxide and outside the cells.
- Coupling between a signal and a floating square is not treated as crosstalk. The sign-off timing has no crosstalk analysis either.
- No extraction with fill on one branch alone was timed. The branch bounds assume that a clock pin gains no more from the fill on its own branch than from the fill on every clock net, which holds while cell and wire delays grow with load.
