Hand-off views
==============

``make handoff`` builds every view that chip integration and the radar makers receive from the layout that sign-off judges, and checks each against that layout.

Report port in the timing models
--------------------------------

The models that ``write_timing_model`` writes had no arc for rpt_valid and rpt_d[11:0], whose registers a generated clock on an inner pin launches (rpt_launch at the launch mux), and related the clock-to-output of rpt_clk to rpt_clk itself, with three more arcs from rpt_clk that full timing has no counterpart for (one of them a negative delay). The timer relates an output arc only to a clock's source pin when that pin is a port, so no constraint form makes it write these arcs from clk: rpt_launch is made by a register (the divider on the inverted clk), through which no clock propagates without a generated clock. The models now take the report port's arcs from full timing instead:

- ``scripts/handoff_report_arcs.tcl``, sourced by ``scripts/handoff_liberty.tcl`` in each corner's model session after ``write_timing_model``, reads the model's load index (1, 3, 7, 9, 12 and 15 pF), sets derates of 1 and no uncertainty, and for each output puts the output at the edge of each port clock and the load at each index value in turn. The arc is the latest arrival at the pin less the launching edge, from the edge of clk at which the launching clock rises, and the transition is the slew at the output pad's pin, as the timer takes it. rpt_clk, which is the source of the generated clock rpt_clk, is timed last with that generated clock deleted, as the path from its register clocked by rising clk; the rise and fall so found equal the generated clock's latencies at the pin (8.06971 and 7.67390 ns, slow).
- ``scripts/liberty_report_arcs.py`` replaces every timing group of rpt_clk, rpt_valid and rpt_d[11:0] (``HANDOFF_REPORT_PORTS`` in handoff.mk) in the timer's model (``work/model/grodno_<corner>_timer.lib``) with these arcs: rising_edge from clk for rpt_clk, falling_edge from clk for rpt_valid and rpt_d, each with rise and fall delay and transition tables over the model's index. Before it writes, it holds the same measurement of irq and spi_miso to the timer's own tables of those outputs at all six loads and stops on a difference over 1 ps.
- ``scripts/handoff_timing.tcl`` now also records both edges of the forwarded clock at its pin, as the latest arrival that a hold check at the other outputs takes for each edge of rpt_clk, and ``scripts/liberty_compare.py`` compares them with the model's rpt_clk arc. ``HANDOFF_UNMODELLED`` in handoff.mk is empty, and the comparison no longer matches rpt_clk's arc against one related to rpt_clk.

The arcs are from falling clk, not rising: the report registers take rpt_launch, which the divider on the inverted clk makes, so the event that launches rpt_valid and rpt_d is a falling edge of clk, and full timing gives the launch at 4.34 ns. Both report clocks divide clk by two, so rpt_clk changes on every second rising edge of clk and the report outputs on every second falling edge at most, which a Liberty arc cannot say; a board tool sees the arcs at every such edge.

``make handoff THREADS=2`` was run from /work/main with ``HANDOFF_DIR=/var/cache/grodno/rpt_arcs/handoff`` and ``HANDOFF_DEF``, ``HANDOFF_GDS``, ``HANDOFF_REFERENCE`` and ``HANDOFF_WHOLE_RUN`` at the build of commit 9d4e9bc (the fourth whole run's layout: DEF e26656cf..., GDS dae2f275..., sign-off's SPEF of each corner). The whole target took 11 minutes 21 seconds, each model session about 70 seconds, and every check passed:

::

  liberty_report_arcs: 14 arcs on 14 report outputs from full timing at 6 loads, 2 timing groups of the timer replaced; the same measurement gives the timer's arcs of irq, spi_miso within 0.000 ps (delay) and 0.000 ps (transition)
  liberty_report_arcs: 14 arcs on 14 report outputs from full timing at 6 loads, 2 timing groups of the timer replaced; the same measurement gives the timer's arcs of irq, spi_miso within 0.010 ps (delay) and 0.000 ps (transition)
  liberty_report_arcs: 14 arcs on 14 report outputs from full timing at 6 loads, 2 timing groups of the timer replaced; the same measurement gives the timer's arcs of irq, spi_miso within 0.010 ps (delay) and 0.010 ps (transition)
  CHECK handoff_netlists: PASS timing netlist 84013 cells, no physical cell, equal to /var/cache/grodno/final4/build/flow/final/grodno.v cell by cell and pin by pin; LVS netlist 565415 cells (481402 physical) with supply ports IOVDD, IOVSS, VDD, VSS, every cell powered
  CHECK handoff_lef: PASS 42 pins, each with its 70 um bond pad on TopMetal2, size 2808.96 by 2808.54 um
  CHECK keepout: PASS no wire, via or GDS shape inside the keep-out, 1 um border aside (/var/cache/grodno/final4/build/flow/final/grodno.def and /var/cache/grodno/rpt_arcs/handoff/grodno.gds)
  CHECK liberty_slow_1p08V_125C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
  CHECK liberty_typ_1p20V_25C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
  CHECK liberty_fast_1p32V_m40C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses

The 97 arcs are the 70 of before, the fall of rpt_clk from clk, and the rise and fall of rpt_valid and each rpt_d bit from falling clk (26). The figures below are full timing of the 9d4e9bc layout at the 10 pF board load, without derates and uncertainty, as the comparison reads them; the model's arcs interpolated at 10 pF differ from them by at most 0.01 ps (the model's five decimals).

.. list-table::
   :header-rows: 1

   * - Corner
     - clk rising to rpt_clk, rise and fall
     - clk falling to rpt_valid, rise and fall
     - clk falling to rpt_d, latest (rpt_d[11]), rise and fall
     - clk falling to the report outputs, earliest of the arcs
   * - slow_1p08V_125C
     - 8.06971, 7.67390 ns
     - 9.20070, 8.99931 ns
     - 9.32180, 9.10279 ns
     - 8.94876 ns (rpt_d[8] fall)
   * - typ_1p20V_25C
     - 4.92179, 4.48512 ns
     - 5.62888, 5.30635 ns
     - 5.70091, 5.36673 ns
     - 5.27733 ns (rpt_d[7] fall)
   * - fast_1p32V_m40C
     - 3.31546, 2.93622 ns
     - 3.76104, 3.43506 ns
     - 3.80579, 3.47192 ns
     - 3.41932 ns (rpt_d[7] fall)

Each mode's SDC view with the netlist and slow SPEF views read the three models back without a warning on them (the two STA-1212 warnings a model of before, on the arcs related to the output rpt_clk, are gone) and gave the same slacks as before (func setup +0.953 ns, hold +0.286 ns). Read alone in the timer as the cell of a top with clk, a 10 pF load on each output and propagated clocks, each model gives the report port's arrivals of full timing (slow: rpt_clk rise 8.06971 ns, rpt_d[11] rise 13.66180 ns, that is 4.34 plus 9.32180 ns from falling clk). With an ideal clk, the timer takes about 2.39 ns off every arc from rising clk and 2.94 ns off every arc from falling clk at the slow corner, the timer's own irq and spi_miso arcs alike; the models are meant to be read with propagated clocks.

To see the comparison fail, a copy of the slow model was made with one value of rpt_d[11]'s rise table, at 9 pF, raised by 20 ps (9.15409 to 9.17409 ns, 13.3 ps at 10 pF), and compared with the same full timing::

  python3 scripts/liberty_compare.py --liberty /var/cache/grodno/rpt_arcs/bad/grodno_slow_rpt_d11_changed.lib \
    --timing /var/cache/grodno/rpt_arcs/handoff/work/timing_slow_1p08V_125C.tsv --corner slow_1p08V_125C \
    --report /var/cache/grodno/rpt_arcs/bad/liberty_slow_changed.txt
  CHECK liberty_slow_1p08V_125C: FAIL 97 arcs within 13.33 ps of full timing at 10 pF; 0 listed gaps; 1 misses
    rpt_d[11] falling_edge rise from clk: 9.33513 against 9.32180 ns

The model of the 9d4e9bc hand-off, written by the timer alone, now fails the same comparison with 32 misses (rpt_clk rise and fall from clk, 26 report output arcs missing, and the three arcs from rpt_clk), since no port is listed as unmodelled any more. The writer's own check was seen to fail on a copy of the slow figures with irq's rise at 12 pF raised by 2 ps: ``liberty_report_arcs: FAIL the measurement does not give the timer's own arcs``, naming irq's cell_rise from clk.

Left open:

- The transitions of every output in the models, the timer's and these alike, are the output pads' slews, which the pad library measures from 10 to 90%, under the model's header of 20 and 80% thresholds. The timer gives the same edge at the port as 2.81 ns against 3.75 ns at the pad pin (slow, 10 pF, rise). The report port follows the timer here, so that the outputs agree with each other; a board tool reads every transition about a third slower than it is.
- The launching edge is taken at the rise of the launching clock, in the comparison as in the writer; a register on a falling edge of its clock would be put half a period off in both.
- The models give the latest arrival only, as before, and func mode only.

Release 1.1 layout
------------------

``make handoff THREADS=3`` was run in the working checkout on the layout of commit 8b5439b, whose DEF and GDS equal those of the clean clone that the sign-off runs judged. No whole run had finished on it yet, so ``scripts/handoff_inputs.py`` took the parasitics from sign-off's extraction alone (``signoff run --only parasitics``), which gave a typical SPEF equal to the whole run's but for its date line. Every check passed:

::

  CHECK handoff_netlists: PASS timing netlist 86154 cells, no physical cell, equal to build/flow/final/grodno.v cell by cell and pin by pin; LVS netlist 558303 cells (472149 physical) with supply ports IOVDD, IOVSS, VDD, VSS, every cell powered
  CHECK handoff_lef: PASS 42 pins, each with its 70 um bond pad on TopMetal2, size 2808.96 by 2808.54 um
  CHECK keepout: PASS no wire, via or GDS shape inside the keep-out, 1 um border aside (build/flow/final/grodno.def and build/handoff/grodno.gds)
  CHECK liberty_slow_1p08V_125C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
  CHECK liberty_typ_1p20V_25C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
  CHECK liberty_fast_1p32V_m40C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses

The timing netlist holds the 2,508 spare cells and the eight revision tie cells. Over the 497 figures that the hand-off timing of release 1.0.1 and of release 1.1 both hold, 408 moved by more than 50 ps, since the placement changed with the spares and the RTL change. The largest change is the setup slack of rst_n at the slow corner, +6.783 to +5.363 ns, and the largest in the tables of the integration notes is 0.65 ns at the SPI pins. The board timing of the integration notes now gives release 1.1's figures, computed from its ``work/timing_<corner>.tsv`` files as before.

Release 1.0.1 layout (sixth whole run)
--------------------------------------

``make handoff THREADS=2`` was run in the clean clone of commit cf6fc35 on its build's DEF, GDS and the sixth whole run's sign-off folder (:doc:`signoff_full`), while that run's DRC was still going. It took 19 minutes and every check passed:

::

  CHECK handoff_netlists: PASS timing netlist 84008 cells, no physical cell, equal to build/flow/final/grodno.v cell by cell and pin by pin; LVS netlist 565418 cells (481410 physical) with supply ports IOVDD, IOVSS, VDD, VSS, every cell powered
  CHECK handoff_lef: PASS 42 pins, each with its 70 um bond pad on TopMetal2, size 2808.96 by 2808.54 um
  CHECK keepout: PASS no wire, via or GDS shape inside the keep-out, 1 um border aside (build/flow/final/grodno.def and build/handoff/grodno.gds)
  CHECK liberty_slow_1p08V_125C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
  CHECK liberty_typ_1p20V_25C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
  CHECK liberty_fast_1p32V_m40C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses

The timing netlist has five cells fewer than release 1.0, the repair cells without a load that the limits stage now removes, and every loaded net has parasitics (``38 drivers without wire: 0 with no load``, the nets from a port to its pad pin). The report port's arcs at 10 pF are those of the table above to within 7 ps: rpt_clk 8.06971 and 7.67391 ns (slow), rpt_valid unchanged, and rpt_d[11], still the latest, 9.31481 ns rise at slow, 5.69698 ns at typical and 3.80202 ns at fast. Over the 213 figures that both hand-off timings hold at each corner, the largest change from the release 1.0 layout is 7.3 ps (the setup slack of rpt_d[11] at slow), so the board timing of the Integration notes, taken from the release 1.0 layout, stands for this layout to within that.

Final layout (fourth whole run)
-------------------------------

``make handoff THREADS=8`` was run in the clean clone of commit 9d4e9bc in which the fourth whole run and the release run had just passed (:doc:`signoff_full`), on that build's DEF, GDS and sign-off folder. It found two faults in the project's own hand-off scripts, both fixed in the commit after this record's figures and run again in the same folder with the fixed scripts:

- The parasitics check stopped on ``rebuffer16445/Y``, whose net has no load and so no wire in the SPEF. Five cells that timing repair left drive no load (rebuffer6878, rebuffer7214, rebuffer8369, rebuffer16445 and rebuffer16680). The check now lets a driver pass whose net has no load pin and no port, and names each. With the SPEF less the net of ``rebuffer16444`` (which has three loads) it still stops: ``net of rebuffer16444/Y has no parasitics``.
- The abstract check failed with 3 pins without a bond pad shape (clk first): the clock tree marks the nets of clk, vid_clk and spi_sclk as CLOCK, and the script gave bond pads to SIGNAL nets only. It now skips only supply nets.

The second run ended with every check passing, in about 12 minutes:

::

  CHECK handoff_netlists: PASS timing netlist 84013 cells, no physical cell, equal to build/flow/final/grodno.v cell by cell and pin by pin; LVS netlist 565415 cells (481402 physical) with supply ports IOVDD, IOVSS, VDD, VSS, every cell powered
  CHECK handoff_lef: PASS 42 pins, each with its 70 um bond pad on TopMetal2, size 2808.96 by 2808.54 um
  CHECK keepout: PASS no wire, via or GDS shape inside the keep-out, 1 um border aside (build/flow/final/grodno.def and build/handoff/grodno.gds)
  CHECK liberty_slow_1p08V_125C: PASS 70 arcs within 0.00 ps of full timing at 10 pF; 30 listed gaps; 0 misses
  CHECK liberty_typ_1p20V_25C: PASS 70 arcs within 0.01 ps of full timing at 10 pF; 30 listed gaps; 0 misses
  CHECK liberty_fast_1p32V_m40C: PASS 70 arcs within 0.01 ps of full timing at 10 pF; 30 listed gaps; 0 misses

The SPEF of each corner left 43 drivers without wire: the 38 nets from a port to its own pad pin and the five drivers without a load. Each mode's SDC view, read on the timing netlist view with the slow SPEF view, gave the whole run's worst slacks at the slow corner: func and bist setup +0.953 ns and hold +0.286 ns, shift setup +15.196 ns and hold +0.286 ns (sign-off: +0.95349, +0.28619, +15.196, +0.28617 ns). The timer warned on 37 lines of the SPEF, all for the seven antenna diodes that the timing netlist leaves out. The model's one table for each output edge lies up to 355 ps (slow), 221 ps (typical) and 138 ps (fast) above the earliest arrival, on the rise of spi_miso, whose output now comes from either the data flop or the armed flop of the reset fix. The board timing of the Integration notes comes from this run's full timing. The 30 listed gaps were the report port, which the models of this run lack; the models now carry it (Report port in the timing models, above). The GDS view is the file whose sum the whole run names, dae2f275...d7af272a. The keep-out now holds no shape.

The sections below record the first hand-off run, on an earlier layout, with the checks seen to fail.

Layout of the RTL freeze (second whole run)
-------------------------------------------

It was run as ``make -f handoff.mk handoff THREADS=2`` on the layout of the second whole sign-off run (RTL freeze 7862030, :doc:`signoff_full`), with ``HANDOFF_DEF``, ``HANDOFF_GDS``, ``HANDOFF_REFERENCE``, ``HANDOFF_WHOLE_RUN`` and ``HANDOFF_CONSTRAINTS`` pointing at that run's DEF, GDS, final netlist, sign-off folder and constraints, and ``HANDOFF_DIR`` at a folder of its own. The whole target took about 11 minutes, most of it in the ten timer sessions, and ended with an error because the keep-out check fails on this layout (below).

The DEF and GDS had the SHA-256 sums that the whole run's report gives for its inputs (8c12c6fb... and c9b87371...), so the SPEF of each corner was copied from that run's extraction. Sign-off extracts once and scales the capacitance unit by corner (1.12 pF slow, 0.88 pF fast), so the three SPEF files differ only in their ``*C_UNIT`` line.

For a layout that no whole run has judged, ``scripts/handoff_inputs.py`` runs sign-off's extraction alone (``signoff run signoff/grodno.toml --only parasitics``). This was tried in a clean clone with the same DEF, GDS and netlists linked into its build folder and no sign-off run: the extraction took 8.5 minutes on 2 threads and gave SPEF files equal to the whole run's but for the ``*DATE`` line.

Views and their checks
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Checked by
     - Result
   * - ``grodno.gds``, seal ring and fill
     - copy of the GDS whose sum the whole run's report names
     - sum against the report; keep-out (below)
     - same file; keep-out FAIL
   * - ``grodno.v``, timing netlist
     - ``write_verilog`` from the DEF, without fill, decap, tap, antenna, I/O filler, corner and bond-pad cells (by LEF class)
     - ``scripts/handoff_views.py``: no physical master (by name), every other DEF component present, equal cell by cell and pin by pin to the router's final netlist
     - PASS, 84,491 cells
   * - ``grodno_lvs.v``, LVS netlist
     - ``write_verilog -include_pwr_gnd`` from the DEF
     - every DEF component present, the four supply ports, both supplies on every cell (all four on pad-ring cells), signal pins wired as in the timing netlist
     - PASS, 556,211 cells, 471,720 of them physical
   * - ``grodno.lef``, abstract
     - ``write_abstract_lef``, after each signal port is given its bond pad on TopMetal2 as a pin shape, as the supply ports have
     - size equal to the die, the layout's 42 ports, a 70 um bond pad in every pin, obstructions present
     - PASS
   * - ``grodno_<corner>.spef``
     - copy of sign-off's extraction
     - read with the DEF and with the timing netlist; every net annotated but the 38 from a port to its own pad pin
     - PASS
   * - ``grodno_<mode>.sdc`` and ``grodno_common.sdc``
     - ``scripts/handoff_sdc.py``: the project's constraints with a note of what the mode assumes at the pins
     - read with the timing netlist and the slow SPEF (below)
     - PASS
   * - ``grodno_<corner>.lib``
     - ``write_timing_model`` in one session per corner, from func without ``set_driving_cell``
     - compared with full timing at the same corner (below); read back by the timer, which warns that the two rpt_clk arcs are related to an output port (STA-1212)
     - PASS, with 30 listed gaps a corner (the report port, since added: Report port in the timing models)

Netlist, SPEF and SDC views together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode's SDC view was read on the timing netlist view with the slow SPEF view, as an integrator would read them. The worst slacks equal those of sign-off's whole run on the layout.

.. list-table::
   :header-rows: 1

   * - Mode, slow corner
     - Views: setup, hold
     - Sign-off: setup, hold
   * - func
     - +0.747, +0.334 ns
     - +0.746635, +0.333838 ns
   * - bist
     - +0.747, +0.334 ns
     - not listed separately
   * - shift
     - +16.284, -2.560 ns
     - +16.284018, -2.559633 ns

The shift hold figure is the removal of rst_n, which the constraints of this layout still checked. The timer warns on 12 lines of the SPEF, all for the four antenna diodes (``ANTENNA_1`` to ``ANTENNA_4``) that the timing netlist leaves out. Their pin capacitance is lost, which moves no slack at three decimals.

Liberty against full timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer writes its model without derates and without clock uncertainty: three slow models, written with the constraints as they stand, with derates of 1 and with no uncertainty, were identical. Full timing is therefore read in the same session setup with derates of 1 and no uncertainty, at the 10 pF board load, and the model's load tables are interpolated there. Inputs are set at the clock's edge, setup and hold are the worst over every register that the same clock captures, and clock-to-output is the latest arrival at the pin from the launching edge (``scripts/handoff_timing.tcl``). ``scripts/liberty_compare.py`` matches the two arc by arc with a tolerance of 10 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Worst difference
     - Listed gaps
     - Clock-to-output above its minimum
   * - slow_1p08V_125C
     - 70
     - 0.01 ps
     - 30
     - up to 29 ps (spi_miso rise)
   * - typ_1p20V_25C
     - 70
     - 0.01 ps
     - 30
     - up to 23 ps (spi_miso rise)
   * - fast_1p32V_m40C
     - 70
     - 0.01 ps
     - 30
     - up to 18 ps (irq rise)

The 70 arcs are setup and hold of vid_d, vid_valid, vid_sweep, spi_mosi and spi_cs_n, the recovery of rst_n against clk, vid_clk and spi_sclk, and the clock-to-output of irq, spi_miso and rpt_clk. The model holds one table for each output edge, the latest. A hold check at the top that uses it sees an output up to the last column later than its earliest arrival. The eight clock insertion arcs of the clock pins were not compared.

The 30 listed gaps were given to the comparison by ``--unmodelled`` in handoff.mk. The timer writes no arc for rpt_d[11:0] and rpt_valid, which are launched by rpt_launch, a generated clock on an inner pin (26 arcs). It relates the clock-to-output of rpt_clk to rpt_clk itself instead of clk, with the value of full timing from clk (7.82193 ns slow), and adds three arcs from rpt_clk that full timing has no counterpart for. The report port was therefore given at the pins in the integration notes only; the models now carry its arcs from full timing, and no gap is listed (Report port in the timing models, above).

::

  CHECK handoff_netlists: PASS timing netlist 84491 cells, no physical cell, equal to .../grodno.v cell by cell and pin by pin; LVS netlist 556211 cells (471720 physical) with supply ports IOVDD, IOVSS, VDD, VSS, every cell powered
  CHECK handoff_lef: PASS 42 pins, each with its 70 um bond pad on TopMetal2, size 2808.96 by 2808.54 um
  CHECK liberty_slow_1p08V_125C: PASS 70 arcs within 0.01 ps of full timing at 10 pF; 30 listed gaps; 0 misses
  CHECK liberty_typ_1p20V_25C: PASS 70 arcs within 0.01 ps of full timing at 10 pF; 30 listed gaps; 0 misses
  CHECK liberty_fast_1p32V_m40C: PASS 70 arcs within 0.01 ps of full timing at 10 pF; 30 listed gaps; 0 misses

Keep-out
~~~~~~~~

``scripts/keepout_check.py`` takes the keep-out from the DEF's only placement blockage (2,146.08, 2,145.66 to 2,446.08, 2,445.66 um), looks for any wire or via of the DEF inside it, counts the GDS shapes inside it less a 1 um border where the implant and well layers of abutting cells overhang, and lists the supply shapes that end within 30 um of each edge. No wire or via of the DEF lies inside. The GDS has fill inside on nine layers, because the kit's metal fill and the project's Activ and GatPoly fill did not skip the keep-out, so the check fails on this layout.

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Shapes inside
     - Area inside (um2)
   * - Activ fill (1/22)
     - 1,809
     - 31,343.6
   * - GatPoly fill (5/22)
     - 1,810
     - 31,336.2
   * - Metal1 fill (8/22)
     - 3,617
     - 43,265.9
   * - Metal2 fill (10/22)
     - 3,660
     - 43,334.7
   * - Metal3, Metal4, Metal5 fill (30/22, 50/22, 67/22)
     - 2,500 each
     - 39,549.2 each
   * - TopMetal1 fill (126/22)
     - 848
     - 41,367.2
   * - TopMetal2 fill (134/22)
     - 848
     - 41,204.9

The placed DEF carries the routing obstructions on Metal1 to TopMetal2 that ``flow/keepout.tcl`` makes, but the final DEF has only the placement blockage, so the final database no longer forbids routing there. Nothing was routed inside all the same.

Pad table
~~~~~~~~~

``make check_pad_table`` regenerates the table from ``flow/pin_order.csv`` and a DEF and compares it with the committed ``doc/pad_table.rst``. The generator derives each pad's side and position from its place in the DEF, between the corner cells, and stops on any disagreement with the pin order, cell kind or bond pad. The committed table was written from the placed DEF of commit 8b5946e and matches the final DEF of the layout above.

To see the check fail, a copy of that placed DEF was made with ``u_pad_clk.u_cell`` and its bond pad moved 115 um east, into the next slot::

  CHECK pad_table: FAIL 1 of the pin order's rows disagree with build/handoff_dev/bad/placed_clk_moved.def
    clk: pin order gives south 9, the DEF has it at south 10

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - handoff_netlists
     - the timing netlist with one ``sg13g2_fill_2`` instance added
     - FAIL: 1 physical cell, 1 cell not in the layout
   * - handoff_lef
     - the abstract as ``write_abstract_lef`` writes it, without the bond pads of the signal ports
     - FAIL: 38 pins without a bond pad shape
   * - liberty
     - a fast model written in one session with the slow and fast corners loaded (``define_corners slow fast``, ``read_liberty -corner`` and ``read_spef -corner`` for each, ``write_timing_model -scene fast``)
     - FAIL: irq rise 7.32957 ns in the model against 3.55887 ns at the fast corner, and the same on irq fall, spi_miso and rpt_clk; the input arcs agreed
   * - pad_table
     - clk moved one slot (above)
     - FAIL
   * - keepout
     - none needed, the layout itself fails
     - FAIL

Not checked
~~~~~~~~~~~

- The LVS netlist was not run through LVS against the GDS. Sign-off's LVS compares the GDS with the database from which the netlist was written.
- The SPEF views are sign-off's files, not a second extraction.
- The views were read by OpenROAD's timer only, not by another timer or a package tool.
- The Liberty views cover func. Shift and bist have no model, and bist has the same pin constraints as func.
- The fast SRAM views of the kit are at -55 C, the other cells' at -40 C, in the views as in sign-off.
