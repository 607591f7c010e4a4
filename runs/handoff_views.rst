Hand-off views
==============

``make handoff`` builds every view that chip integration and the radar makers receive from the layout that sign-off judges, and checks each against that layout.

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

The SPEF of each corner left 43 drivers without wire: the 38 nets from a port to its own pad pin and the five drivers without a load. Each mode's SDC view, read on the timing netlist view with the slow SPEF view, gave the whole run's worst slacks at the slow corner: func and bist setup +0.953 ns and hold +0.286 ns, shift setup +15.196 ns and hold +0.286 ns (sign-off: +0.95349, +0.28619, +15.196, +0.28617 ns). The timer warned on 37 lines of the SPEF, all for the seven antenna diodes that the timing netlist leaves out. The model's one table for each output edge lies up to 355 ps (slow), 221 ps (typical) and 138 ps (fast) above the earliest arrival, on the rise of spi_miso, whose output now comes from either the data flop or the armed flop of the reset fix. The board timing of the Integration notes comes from this run's full timing. The GDS view is the file whose sum the whole run names, dae2f275...d7af272a. The keep-out now holds no shape.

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
     - PASS, with 30 listed gaps a corner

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

The 30 listed gaps are given to the comparison by ``--unmodelled`` in handoff.mk, with the reason there. The timer writes no arc for rpt_d[11:0] and rpt_valid, which are launched by rpt_launch, a generated clock on an inner pin (26 arcs). It relates the clock-to-output of rpt_clk to rpt_clk itself instead of clk, with the value of full timing from clk (7.82193 ns slow), and adds three arcs from rpt_clk that full timing has no counterpart for. The report port is therefore given at the pins in the integration notes, from the same full timing.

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
