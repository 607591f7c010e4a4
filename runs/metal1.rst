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

No other net's Metal2 runs over the three pins, so the script named none. Its probe was seen to report one: run on a clean clone of commit 5050392 with bit 2 in place of bit 0 (a local copy of the script that took the bit from a variable, not committed, in a flow variant of its own), it named the Metal2 of ``_035774_``, ``u_core.u_host_regs.bist_finished`` and ``u_core.u_host_regs.memory_ready`` over A1 of ``_095373_``, which the router then reached through Metal3 and Via2. No spare cell is used, so ``eco/metal1/used_spares.txt`` and ``unscanned_flops.txt`` list none. The buffer ``hold19239`` (its input still follows spi_cs_n) and ``u_rev_bit0_lo`` are left with no load and no wire.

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

``make signoff THREADS=8`` started at 12:45:55 UTC on 25 December in the working checkout (commit 2cf9c12, layout inputs those of 8a5299d). It checked the rebuilt base GDS against release 1.1's SHA-256, then ran the base's release run (``signoff run signoff/grodno.toml --release -j 4``) beside the revision's whole run with the deck's extra rules (``signoff run signoff/grodno_metal1.toml -j 8``). The lowest free memory was 141 MB at 13:16:26, with 8 GB of swap in use, while both runs' DRC and the mutant and netlist simulations ran together.

.. code-block:: text

   base sign-off ended 14:15:47: SIGNOFF PASS grodno: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 554 s        (revision's whole run)
   PASS  bench        17 of 17 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 3383 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 3893 s
   PASS  slack        57 of 57 items passed, 980 s
   PASS  lvs          27 of 27 items passed, 3261 s
   PASS  drc          3 of 3 items passed, 15954 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS grodno-metal1: 31 passed; not applicable: rebuilt, levels, faults

The revision's whole run ended at 17:12:15 in SIGNOFF PASS grodno-metal1 with 31 checks passed (rebuilt, levels and faults not applicable) and record 16 of 16. Its DRC gave no marker in the main rules or any of the six parts of the extra rules (drc took 4 h 26 min, extra0 the longest). The 794 Pad.fR at the kit's bond pads are noted and not counted, as in release 1.1. The revision's release run was not made in this session. The base's own checks in ``make signoff`` all passed, with reset levels 300 of 300 (with the 1.1 bench), at 15:19 and after. ``make signoff`` then ran the revision's own checks, which had not ended when this record was committed. The same checks had been run on the same DEF, GDS and SPEF files beside the sign-off, outside ``make signoff``, and all passed:

.. code-block:: text

   CHECK scan_shift: PASS chain 0 2772/2772 flops 0 errors; chain 1 2773/2773 ...; chain 3 2772/2772 flops 0 errors
   CHECK bist_netlist: PASS clean run all nine macros pass, 9 of 9 injected faults seen on their own macro only
   CHECK four_state: PASS RTL: none of 4472 samples unknown, ID 47524f31; netlist: none of 4472 samples unknown
   CHECK power: PASS idle 10.7% (limit 15%), partial 29.9% (limit 40%); full load 6.11 mW cells and 2.67 mW SRAMs
   CHECK clock_gating: PASS 99.65% of 11221 flops behind a clock gate (limit 92%)
   CHECK sram_idle_select: PASS 0 selects in 79992 idle cycles of the idle run; 0 selects in 5960 idle cycles ...
   CHECK layout_figures: PASS utilization at the floorplan 52.78% (target 52% +-2.5); final 55.35% ...
   CHECK clock_slew: PASS func.sdc slow: 0 of 16579 clock pins over 0.640 ns, worst 0.318 ns
   CHECK spares: PASS 132 of 132 clusters complete, 2508 cells (0 used, 2508 unused), ... revision 0001
   CHECK fill_timing: PASS setup and hold met in every mode with grounded fill ...; bound setup +0.925, hold +0.073 ns
   CHECK reset_levels: PASS 300 of 300 seeds end rst_n with rpt_valid, started and ignored at 0 (level models)
   CHECK base_layers: PASS 21 layers below Metal1 equal in build/flow/final/grodno.gds and build/metal1/final/grodno.gds

A first concurrent start of those checks through make raced ``make signoff``'s own make on the stamp of the base's synthesis and synthesized the base again. Its netlist came out byte for byte the same (SHA-256 bcab34ae...), the stamp was written again by hand, and the checks were then started with absolute paths, which make does not match to the revision's build rules. A third clean clone, of commit 5a23e6f, built the base GDS (6d1b2224...) and the revision's GDS (976e32e7...) again.

A recorded run of ``grodno-metal1`` (``--record --only lock,design,bench,size,placement,routing,slack,exceptions,constrained,power,frozen,goals``) wrote its 14 rows of ``runs/signoff.csv`` before the whole run, so that its record check has figures to compare with.

Before and after
----------------

Sign-off figures of the base come from its release run in ``make signoff``, those of the revision from the revision's whole run in the same ``make signoff``, and the ratios from the own power check on each layout (estimates).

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

- The release run of the revision, ``signoff run signoff/grodno_metal1.toml --release``, was not made, and ``make signoff``'s own checks of the revision had not ended at the commit of this record.
- A frame that rst_n releases in its middle is decoded from its first edge after the rise, and its rest can write a register, which revision 0 ignored where its flags started known. The documents say so; no bench case writes a register in this way (a copy of the bench in the design review did).
- ``3_tb_revision1.patch`` turns off the spi_miso check of the write frames of reset_cycles, because bits after the rise form a read of ID at two points.
- ``scripts/scan_chains.py`` does not compare the chain lengths with release 1.1's, and the ECO script fails on no cell left without a load that it does not expect.
- The ECO script names revision bit 0 in its code; the copy that took the bit from a variable, with which the Metal2 probe was seen to report on bit 2, is not committed.
- The frozen check starts from the base's final DEF, since sign-off reads database schema 0.129 and the router writes 0.139 (``incompatible database schema revision 0.139 > 0.129``). ``make signoff`` checks that DEF's SHA-256 (ec61b159...) and the base GDS's before it starts.
