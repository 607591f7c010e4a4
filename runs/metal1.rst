Metal revision 1
================

Metal revision 1 (release 1.2, REVISION 0x0000_1101) changes metal and vias alone on the layout of release 1.1. It makes rst_n reset the SPI frame's start flags ``started`` and ``ignored``, which on release 1.1 only spi_cs_n high resets, and it joins revision bit 0 to its tie-high cell. The rule and the reasons are in the specification (Resets, Metal revisions), the first frame after rst_n for each history of spi_cs_n in the interface chapter (SPI after a reset), and what a board with either revision must do in the integration notes (Revisions).

The fault on release 1.1
------------------------

The bench had no run that held spi_cs_n low from time zero, so the case was written first as ``eco/metal1/2_tb_select_low.patch`` and run on the 1.1 sources with that patch alone. The random-start run becomes ``+test=reset_random,reset_select,reset_combo``. reset_random holds spi_cs_n low from time zero and reads ID with the first spi_sclk edge after the rise of rst_n, then writes and reads back GATE. reset_select writes and reads GATE wholly inside a rst_n pulse (nothing may be written, and spi_miso must stay 0 at every edge), and then holds spi_cs_n low through rst_n after four histories and shows the workaround of revision 0, spi_cs_n raised for 40 ns after the rise.

.. list-table::
   :header-rows: 1

   * - Run on the 1.1 sources
     - Starts
     - Failed
     - Start flags at the end of rst_n in the failing starts
   * - sign-off bench, ``--only design,bench``
     - the run's own seed (``+verilator+seed+4``)
     - 1 of 12 runs: ``first frame, spi_cs_n low from time zero: register 00 reads 00000000, expected 47524f31``
     - not probed
   * - the sign-off's bench binary, ``+test=reset_random``
     - ``+verilator+seed+N``, N from 1 to 40
     - 34 of 40
     - not probed
   * - RTL in the four-state simulator, grodno in two states
     - random starts, seeds 1 to 40
     - 28 of 40
     - started alone 9, ignored alone 15, both 4
   * - final netlist with the level-holding cell models (``tools/reset_levels.sh`` with ``RESET_LEVELS_SOURCES``)
     - random starts, seeds 1 to 300
     - 226 of 300
     - started alone 84, ignored alone 80, both 62
   * - sign-off's netlist simulation (``--only gatesim``), synthesized and final netlists
     - three random starts and all ones
     - the random-start run on both netlists from all four starts (seed1, seed2, seed3, ones): ``first frame, spi_cs_n low from time zero: register 00 reads 00000000, expected 47524f31``; the other eleven runs passed (22 of 24 items)
     - not probed

In every failing start a flag was at 1, and in every passing start both were 0. Each failure was the single error on the first frame. The rest of reset_random, reset_select with the workaround, and reset_combo passed. The revision's bench patch (``3_tb_revision1.patch``) also reads ID after each history of reset_select before the workaround. On the 1.1 RTL that read fails in three of the four histories from any start (spi_cs_n left low after a whole frame, and one and two spi_sclk edges in rst_n), and passes where spi_cs_n fell before rst_n with no frame (design review, Review of metal revision 1).

The fix
-------

``eco/metal1/1_rtl_select_reset.patch`` joins the functional input of the select reset mux ``u_core.u_spi_slave.u_select_bypass`` to the frame reset (rst_n and not spi_cs_n), which the frame reset mux already takes, and joins revision bit 0 to ``u_rev_bit0_hi``. A flop on clk that clears the flags from the clk edges in reset was rejected, because its clear must also last to the rise of rst_n and it needs four spare cells and a crossing (specification, Metal revisions). Test mode keeps rst_n alone on both muxes. ``3_tb_revision1.patch`` expects 0x0000_1101, frames across the rise of rst_n taken from their first edge after it, and the read before the workaround. With the three patches the bench passes all twelve runs (17 of 17 items).

The layout change
-----------------

``make metal1`` builds the base (reused where its inputs are unchanged), the patched copy of the sources (``scripts/eco_sources.py``), its synthesized netlist, the ECO and the GDS. ``flow/eco_metal1.tcl`` reads the base's ``6_final.odb``, finds the two reset muxes and the tie pair of bit 0 by name, checks that the base state holds, and between the two halves of an incremental global route moves A0 of the select mux from ``net18757`` to ``net5001`` and the bit's one load, A1 of ``_088535_``, from ``_006778_`` to ``_001576_``. It routes the four changed nets in detail, and fails on a routing or antenna violation or on any other net changed by the router.

.. code-block:: text

   eco: u_core.u_spi_slave.u_select_bypass.u_cell/A0 moves from net18757 to net5001
   eco: _088535_/A1 moves from _006778_ to _001576_
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: nets rerouted 4: _001576_ _006778_ net18757 net5001
   eco: hold19239/X drives no load now, and the cell stays
   eco: u_rev_bit0_lo/L_LO drives no load now, and the cell stays
   eco: u_core.u_spi_slave.u_select_bypass.u_cell/A0 reached by Metal2 Via1_YY
   eco: u_rev_bit0_hi/L_HI reached by Metal2 Via1_YY
   eco: _088535_/A1 reached by Metal2 Via1_YY
   worst slack max 0.959
   worst slack min 0.107

No other net's Metal2 runs over the three pins, so the script named none. The script also lists the cells whose outputs drive no input before and after the edit, and stops unless the new ones are exactly the drivers of the nets that it cut (``eco: cells left without a load 2: hold19239 u_rev_bit0_lo``); and it stops on negative setup or hold slack at its own extraction. No spare cell is used, so ``eco/metal1/used_spares.txt`` and ``unscanned_flops.txt`` list none. The buffer ``hold19239`` (its input still follows spi_cs_n) and ``u_rev_bit0_lo`` are left with no load and no wire.

``make check_eco_metal1_faults`` (``tests/eco_metal1_faults.sh``) runs the script on broken inputs, each in a flow variant of its own, on the rebuilt base database; it is not in CI, which builds no layout. In a clean clone of commit 5ee9945 with the script of commit 06898ce, at four threads, it took 31 s:

.. code-block:: text

   ok extra_cut: stopped with 'eco: cells left without a load are _060232_ hold19239 u_rev_bit0_lo, expected hold19239 u_rev_bit0_lo'
   ok tight_setup: stopped with 'eco: setup slack -0.281 ns after the change'
   ok bad_bit: stopped with 'eco: ECO_REVISION_BIT is 7, not one of 0 to 3'
   ok not_base: stopped with 'eco: the select reset already takes the frame reset; is this the base?'
   ok bit2: 3 reports of Metal2 over the pins (script exit 0)
      eco: Metal2 of _035774_ runs over _095373_/A1
      eco: Metal2 of u_core.u_host_regs.bist_finished runs over _095373_/A1
      eco: Metal2 of u_core.u_host_regs.memory_ready runs over _095373_/A1
      eco: nets rerouted 4: _006780_ _009998_ net18757 net5001
      eco: _095373_/A1 reached by Metal2 Metal3 Via1_XY Via2_YX
   CHECK eco_metal1_faults: PASS 5 of 5 cases as expected

extra_cut is a copy of the script that cuts the only load of one more net after the routing checks; tight_setup adds 1.5 ns of setup uncertainty on clk; bit2 takes revision bit 2 (``ECO_REVISION_BIT=2``) in place of bit 0, whose load ``_095373_/A1`` lies under three other nets' Metal2, and the router reached it through Metal3 and Via2. The ECO GDS built with the script of commit 06898ce in that clone has the same SHA-256 as before (976e32e7...).

Wire and vias of the four nets (``scripts/eco_wires.py`` on the two final DEFs):

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.1
     - Metal revision 1
   * - ``net5001`` (frame reset, now also the select reset)
     - Metal2 0.84 um, Metal3 12.48 um, 2 Via1, 2 Via2
     - Metal2 5.88 um, Metal3 12.40 um, Metal4 36.12 um, 3 Via1, 3 Via2, 2 Via3
   * - ``net18757`` (hold buffer to the select mux)
     - Metal2 3.42 um, 2 Via1
     - none
   * - ``_001576_`` (``u_rev_bit0_hi``)
     - none
     - Metal2 27.84 um, Metal3 4.32 um, 2 Via1, 2 Via2
   * - ``_006778_`` (``u_rev_bit0_lo``)
     - Metal2 25.95 um, Metal3 2.40 um, 2 Via1, 2 Via2
     - none

The GDS step draws the metal fill again and the seal ring and the Activ and GatPoly fill with the base's scripts. ``scripts/base_layers_xor.py`` finds the 21 layers below Metal1 of the revision's GDS equal to the base's. The ECO GDS has the SHA-256 976e32e73123bce2664d3b2ccb31ccf4e7e9d6109a51f23e163a4ca536e7dcf2 from the working checkout and from two clean clones of commit 5050392 built by ``make metal1 THREADS=8`` (9 min 33 s and 7 min 55 s), and again after the ECO script gained its own failure checks (commit 8a5299d), which left the layout as it was.

.. image:: metal1_select_reset.png
   :width: 45%
.. image:: metal1_revision_bit.png
   :width: 45%

The pictures (``make metal1_picture``) show ``net5001`` from the frame mux's buffer to both muxes, and ``_001576_`` from ``u_rev_bit0_hi`` to ``_088535_``, with their cells highlighted and every other net hidden.

Sign-off
--------

``make signoff THREADS=8`` ran on the working checkout at commit 5ee9945, started at 17:38:20 UTC on 25 December. It checked the rebuilt base GDS and DEF against release 1.1's SHA-256, then ran the revision's whole run with the deck's extra rules (``signoff run signoff/grodno_metal1.toml -j 8``) and beside it, one after the other, the base's release run (``signoff run signoff/grodno.toml --release -j 4``), the revision's release run (``signoff run signoff/grodno_metal1.toml --release -j 4``) and the own checks of both layouts at once (``scripts/signoff_both.sh``). Nothing was built again: the base and the revision came from the build of the previous ``make signoff``, whose layout inputs are unchanged. Its summary (``build/signoff/both.txt``, lines shortened):

.. code-block:: text

   start 2026-12-25 17:38:20 UTC
   base sign-off ended 18:55:45: SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults
   metal revision 1 release sign-off ended 20:09:28: SIGNOFF PASS grodno-metal1: 31 passed; not applicable: rebuilt, levels, faults
   metal revision 1 own checks ended 21:11:46
   base own checks ended 21:11:46
   base CHECK scan_shift: PASS chain 0 2772/2772 flops 0 errors; chain 1 2773/2773 ...; chain 3 2772/2772 flops 0 errors
   base CHECK bist_netlist: PASS clean run all nine macros pass, 9 of 9 injected faults seen on their own macro only
   base CHECK four_state: PASS RTL: none of 4472 samples unknown, ID 47524f31; netlist: none of 4472 samples unknown
   base CHECK power: PASS idle 10.7% (limit 15%), partial 29.9% (limit 40%); full load 6.11 mW cells and 2.67 mW SRAMs
   base CHECK clock_gating: PASS 99.65% of 11221 flops behind a clock gate (limit 92%)
   base CHECK sram_idle_select: PASS 0 selects in 79992 idle cycles of the idle run; 0 selects in 5960 idle cycles ...
   base CHECK layout_figures: PASS utilization at the floorplan 52.78% (target 52% +-2.5); final 55.35% ...
   base CHECK clock_slew: PASS func.sdc slow: 0 of 16579 clock pins over 0.640 ns, worst 0.318 ns
   base CHECK spares: PASS 132 of 132 clusters complete, 2508 cells ... revision 0000
   base CHECK fill_timing: PASS setup and hold met in every mode with grounded fill ...
   base CHECK reset_levels: PASS 300 of 300 seeds end rst_n with rpt_valid, started and ignored at 0 (level models)
   metal1 CHECK scan_shift: PASS chain 0 2772/2772 flops 0 errors; chain 1 2773/2773 ...; chain 3 2772/2772 flops 0 errors
   metal1 CHECK bist_netlist: PASS clean run all nine macros pass, 9 of 9 injected faults seen on their own macro only
   metal1 CHECK four_state: PASS RTL: none of 4472 samples unknown, ID 47524f31; netlist: none of 4472 samples unknown
   metal1 CHECK power: PASS idle 10.7% (limit 15%), partial 29.9% (limit 40%); full load 6.11 mW cells and 2.67 mW SRAMs
   metal1 CHECK clock_gating: PASS 99.65% of 11221 flops behind a clock gate (limit 92%)
   metal1 CHECK sram_idle_select: PASS 0 selects in 79992 idle cycles of the idle run; 0 selects in 5960 idle cycles ...
   metal1 CHECK layout_figures: PASS utilization at the floorplan 52.78% (target 52% +-2.5); final 55.35% ...
   metal1 CHECK clock_slew: PASS func.sdc slow: 0 of 16579 clock pins over 0.640 ns, worst 0.318 ns
   metal1 CHECK spares: PASS 132 of 132 clusters complete, 2508 cells (0 used, 2508 unused) ... revision 0001
   metal1 CHECK fill_timing: PASS setup and hold met in every mode with grounded fill ...; one clock branch hold +0.043 ns
   metal1 CHECK reset_levels: PASS 300 of 300 seeds end rst_n with rpt_valid, started and ignored at 0 (level models)
   metal1 CHECK base_layers: PASS 21 layers below Metal1 equal in build/flow/final/grodno.gds and build/metal1/final/grodno.gds
   metal revision 1 sign-off ended 21:38:20: SIGNOFF PASS grodno-metal1: 31 passed; not applicable: rebuilt, levels, faults
   end 2026-12-25 21:38:20 UTC; lowest free memory 715 MB at 18:08:21

The revision's whole run ended at 21:38:20 in SIGNOFF PASS grodno-metal1 with 31 checks passed (rebuilt, levels and faults not applicable), frozen 4 of 4, goals 6 of 6 and record 16 of 16. Its drc took 14,386 s (4 h 0 min) over 863 KLayout rules and density, and no marker was found in the main rules, the density rules or any of the six parts of the extra rules (extra0 to extra5); the 794 Pad.fR markers where a bond pad meets its I/O cell are noted and not counted, as in release 1.1. The lowest free memory was 715 MB at 18:08:21, 30 minutes after the start, with the base's release run and the whole run side by side.

The revision's release run:

.. code-block:: text

   signoff 1.6d: grodno-metal1 (block, ihp-sg13g2)
   PASS  frozen       4 of 4 items passed, 372 s
   PASS  bench        17 of 17 items passed, 404 s
   PASS  equiv        6 of 6 items passed, 734 s
   PASS  slack        57 of 57 items passed, 922 s
   PASS  lvs          27 of 27 items passed, 2554 s
   PASS  drc          3 of 3 items passed, 2898 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 3248 s
   PASS  gatesim      24 of 24 items passed, 4173 s
   PASS  mutants      2 of 2 items passed, 4411 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno-metal1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the whole run's of the previous ``make signoff``: setup +0.952 ns (slow), hold +0.082 ns (fast), 7.234 mW, 0.71 mV, wire 4,983,686 um, cells added, removed, moved and resized 0, nets rerouted 4. The release run leaves the deck's extra rules out, as sign-off does over 10,000 cells; the whole runs take them. The scan check compares each traced chain's length with the stitch report of release 1.1's flow (``--report``); given a copy of that report with chain 2 at 2,771 flops, it stopped with ``CHECK scan_shift: FAIL did not run: chain 2 has 2772 flops in the netlist and 2771 in /tmp/stitch_bad.txt``.

The frozen check starts from the base's final DEF: signoff 1.6d, tried again on ``6_final.odb`` with ``--only frozen``, still stops with ``incompatible database schema revision 0.139 > 0.129``.

After the run, commit 06898ce changed the ECO script (above); a clean clone built the ECO GDS with it to the same SHA-256, 976e32e7..., so the verdicts of this ``make signoff`` stand for the bytes that it builds.

The previous ``make signoff`` (commit 2cf9c12, started 12:45:55 UTC the same day) gave the base's release run SIGNOFF PASS (30 passed, ended 14:15:47) and the revision's whole run with the extra rules SIGNOFF PASS grodno-metal1 (31 passed, record 16 of 16, ended 17:12:15; drc 4 h 26 min with no marker in the main rules or any of the six parts of the extra rules, 794 Pad.fR at the kit's bond pads noted and not counted, as in release 1.1). Its lowest free memory was 141 MB at 13:16:26, with 8 GB of swap in use. Its own checks of the revision were cut short by the end of that session; the same checks passed on the same files beside it. A first concurrent start of those checks through make raced that ``make signoff``'s own make on the stamp of the base's synthesis and synthesized the base again, to the same bytes (SHA-256 bcab34ae...); ``scripts/signoff_both.sh`` now gives the base's checks absolute paths, so that only one make looks at the build's stages.

A recorded run of ``grodno-metal1`` (``--record --only lock,design,bench,size,placement,routing,slack,exceptions,constrained,power,frozen,goals``) wrote its 14 rows of ``runs/signoff.csv`` before the first whole run, so that its record check has figures to compare with.

Hand-off views
--------------

``make handoff_metal1 THREADS=2`` built the views of the revision in ``build/handoff_metal1`` in a clean clone (commit 6ad09c8), with the parasitics of the revision's whole run of the previous ``make signoff``, which judged the same DEF (0191d287...) and GDS (976e32e7...). It took 38 min 41 s beside the sign-off runs, and every check passed:

.. code-block:: text

   CHECK handoff_netlists: PASS timing netlist 86154 cells, no physical cell, equal to build/metal1/final/grodno.v cell by cell and pin by pin; LVS netlist 558303 cells (472149 physical) with supply ports IOVDD, IOVSS, VDD, VSS, every cell powered
   CHECK handoff_lef: PASS 42 pins, each with its 70 um bond pad on TopMetal2, size 2808.96 by 2808.54 um
   CHECK keepout: PASS no wire, via or GDS shape inside the keep-out, 1 um border aside
   CHECK liberty_slow_1p08V_125C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
   CHECK liberty_typ_1p20V_25C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses
   CHECK liberty_fast_1p32V_m40C: PASS 97 arcs within 0.01 ps of full timing at 10 pF; 0 listed gaps; 0 misses

The LEF is byte for byte release 1.1's. The timing models differ from release 1.1's in a few values, among them the setup of rst_n to spi_sclk (0.352 to 0.409 ns at the slow corner), since rst_n now also reaches the select reset, and the setup and hold of spi_cs_n to spi_sclk.

Before and after
----------------

Sign-off figures of both come from their release runs in ``make signoff`` at commit 5ee9945 (the revision's whole run of the commit 2cf9c12 gave the same), and the ratios from the own power check on each layout (estimates).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Metal revision 1
   * - setup slack, slow corner
     - +0.952 ns
     - +0.952 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
   * - removal of ``started`` and ``ignored`` from spi_cs_n, fast and slow corner (func mode, sign-off's timing of both runs)
     - +0.346 and +0.957 ns
     - +0.383 and +1.064 ns
   * - recovery of ``started`` and ``ignored`` from rst_n, fast and slow corner
     - no such path
     - +7.818 and +6.547 ns
   * - power (sign-off, typical)
     - 7.234 mW
     - 7.234 mW
   * - static IR drop, worst
     - 0.71 mV (0.06%)
     - 0.71 mV (0.06%)
   * - idle and partial power ratio (estimate)
     - 10.7% and 29.9%
     - 10.7% and 29.9%
   * - wire length (sign-off)
     - 4,983,640 um
     - 4,983,690 um
   * - cells after synthesis (sign-off's count)
     - 70,842
     - 70,883 (the patched sources synthesized again)
   * - timing with the fill, bounds
     - setup +0.925 ns, hold +0.073 ns
     - setup +0.925 ns, hold +0.073 ns
   * - reset levels, 300 random starts of the final netlist
     - 300 of 300 with the 1.1 bench; 226 of 300 fail with the held-low case
     - 300 of 300 with the revision's bench

What is open
------------

- A frame that rst_n releases in its middle is decoded from its first edge after the rise, and its rest can write a register, which revision 0 ignored where its flags started known. The documents say so. The bench's select_late_write shows the mechanism: the bits after the rise of a frame whose first edges fall in rst_n write GATE. No case sends a read whose rest becomes such a write (a copy of the bench in the design review did).
- ``3_tb_revision1.patch`` turns off the spi_miso check of the write frames of reset_cycles, because bits after the rise form a read of ID at two points.
- The frozen check starts from the base's final DEF, since sign-off reads database schema 0.129 and the router writes 0.139 (``incompatible database schema revision 0.139 > 0.129``). ``make signoff`` checks that DEF's SHA-256 (ec61b159...) and the base GDS's before it starts.
