Spare cells and metal revision
==============================

Release 1.1 adds spare cells and four metal revision bits on release 1.0.1's outline, so that a later fix can be a change of metal and vias alone. The design is in the floorplan chapter (Spare cells, Metal revision) and the REVISION register in the interface chapter. This record gives the layouts that led to it and the figures of the release layout, commit 8b5439b, built by ``make gds THREADS=8`` in the working checkout and again in a clean clone, which gave the same GDS (SHA-256 6d1b2224...322a03a3).

Layouts
-------

Each layout below was built from the floorplan on, and judged by the spare check (``make check_spares``, ``scripts/spare_check.py``) and the sign-off checks named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - What was found
   * - first, the scripts of commit d920b76 before its scan stitch change
     - 119 clusters of 18 cells, flop clock pins meant to be tied
     - The flops' CLK pins were left unconnected, because the insertion skipped pins of type CLOCK. Sign-off's structure check reported 119 undriven pins and its constrained check 119 registers clocked in no mode. The scan stitch ordered domains by mean x and started every chain in the SPI domain, which timed vid_d into spi_sclk flops at -14 ns in the flow, so the video domain now comes first by name.
   * - second, commit 02e8e6a with the labeler request change e8ccc16
     - 119 clusters of 19 cells, each flop behind a spare clock gate on the centroid branch
     - Structure and constrained passed. The spare check failed on reach (tie-high 156.4 um, mux 153.0 um, flop and XOR 150.7 um from placed cells), since the stage measured reach to cluster centres. The design review found 25 tree buffers and 24 mm of clock wire serving the spare gates alone, about 0.42 mW at full load (estimate), and the centroid branch gate moved 750 um by the tree builder. Sign-off: setup +0.860 ns, hold +0.082 ns, 7.158 mW.
   * - release, commit 8b5439b
     - 132 clusters of 19 cells, spare gates' CLK tied low, reach measured for each kind
     - Every own check passes, the spare check among them. Sign-off (``--only placement,routing,slack,power,size,bench,exceptions,constrained,sdc,structure,clocks,electrical --record``): every check passed, setup +0.952 ns, hold +0.082 ns, 7.234 mW.

A copy of the second layout's DEF with the spare gates' CLK moved to their tie nets passed sign-off's structure and constrained checks before the third layout was built. On the release layout the structure check reports nothing of the spares (its only note is the 17 listed lockup latches), so no ``[[allow]]`` entry was added, and the equiv and rtl checks pass with the spares in the netlist (:doc:`signoff_full`).

The release layout
------------------

``make check_spares`` on the final DEF:

.. code-block:: text

   CHECK spares: PASS 132 of 132 clusters complete, 2508 cells, 34488 um2 (2.46% of 1404785 um2 of standard
   cells), 3960 inputs tied within 21.6 um, flops on their clusters' clock gates, reach in um a21oi_1 142.9
   buf_8 139.5 dlygate4sd3_1 139.5 inv_1 141.7 mux2_1 141.1 nand2_1 141.3 nor2_1 141.8 o21ai_1 142.7
   sdfrbpq_1 141.0 slgcp_1 139.5 tiehi 140.9 tielo 136.0 xor2_1 139.5, worst a21oi_1 at rebuffer4854,
   revision 0000 (bits 3 to 0, lo = 0) (final netlist)

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
     - Farthest placed cell (um)
   * - sg13g2_nand2_1
     - 264
     - 1,916
     - 141.3
   * - sg13g2_nor2_1
     - 264
     - 1,916
     - 141.8
   * - sg13g2_inv_1
     - 264
     - 1,437
     - 141.7
   * - sg13g2_buf_8
     - 132
     - 3,114
     - 139.5
   * - sg13g2_dlygate4sd3_1
     - 132
     - 2,156
     - 139.5
   * - sg13g2_mux2_1
     - 132
     - 2,395
     - 141.1
   * - sg13g2_a21oi_1
     - 132
     - 1,198
     - 142.9
   * - sg13g2_o21ai_1
     - 132
     - 1,198
     - 142.7
   * - sg13g2_xor2_1
     - 132
     - 1,916
     - 139.5
   * - sg13g2_sdfrbpq_1
     - 132
     - 8,383
     - 141.0
   * - sg13g2_slgcp_1
     - 132
     - 4,072
     - 139.5
   * - sg13g2_tiehi
     - 132
     - 958
     - 140.9
   * - sg13g2_tielo
     - 528
     - 3,832
     - 136.0
   * - all
     - 2,508
     - 34,488
     -

The distances are Manhattan, between cell centres, over the 83,582 placed standard cells that are no spare. The spares are 2.46% of the final standard-cell area of 1,404,785 um2 and 2.7% of the synthesized cell area (1,261,458 um2 with flops as scan flops, floorplan log). The review's finding that the bound of 150 um needs more than the 1.5% aimed at is in the floorplan chapter.

The four revision bits are driven by ``u_rev_bit<n>_lo`` and reach ``u_core.u_host_regs.reg_rdata[n]`` through three or four cells. The eight tie cells stand side by side from x = 1,192.32 um at y = 1,538.46 um, fixed, and each ``u_rev_bit<n>_hi`` output is open (the four unloaded outputs of ``runs/paths_excerpt.txt``).

The broken copies of ``make check_spares_faults`` each failed for their own reason on this DEF: a cluster removed (``1 of 132 clusters missing: spare_066``), one spare input taken off its tie (``1 spare inputs on no net: spare_000_nand2_1/B``) and one revision cell removed (``revision bit 2: u_rev_bit2_hi missing``).

Outline
-------

``scripts/outline_compare.py`` with release 1.0.1's final DEF as the reference:

.. code-block:: text

   CHECK outline: PASS die ( 0 0 ) ( 2808960 2808540 ) ;, 608 rows from (362880, 362880) to (2446080, 2441880),
   309 pad ring cells and 9 macros in the same places

The same comparison failed on a copy with ``u_pad_irq`` moved by one site (``1 differences``). The floorplan log gives 1,261,458 um2 of cells with flops as scan flops and 51.97% utilization of the core less the keep-out, against 51.96% for release 1.0.1.

Utilization, by the layout figures check (core less keep-out):

.. list-table::
   :header-rows: 1

   * - Point
     - With the spares
     - Without the spares
     - Release 1.0.1
   * - floorplan
     - 52.78%
     - 51.97%
     - 52.13%
   * - final
     - 55.35%
     - 54.54%
     - 54.58%

The figures without the spares take their 34,488 um2 off the cell area.

Cells without a load
--------------------

The limits stage removed two repair cells without a load in its func session (rebuffer6921, rebuffer6923) and found none left in any mode. ``scripts/loadless_probe.tcl`` runs its search alone in a session of the layout tool:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - release 1.1, ``5_2_eco.odb``
     - 0 cells without a load, exit 0
   * - the same with one unnamed sg13g2_inv_1 added (``LOADLESS_ADD=1``)
     - 1 cell without a load, probe_without_load, exit 1
   * - release 1.1, ``5_2_eco_timing.odb`` (the limits stage's input)
     - 2 cells without a load, rebuffer6921 rebuffer6923, exit 1
   * - release 1.0.1, ``5_2_eco.odb``
     - no cell matches spare_* of the keep list, exit 1

Not checked
-----------

- No metal change was made on this base. The clock, reset and scan recipes of the floorplan chapter and the flip of a revision bit are written, not tried.
- The bench reads REVISION only as 0x0000_1100, so it cannot see the metal bits dropped or swapped in the RTL (``runs/revision_bench.rst``). The spare check traces each bit's net to its register instead.
- Reach is measured from placed cells, not from every point of the free rows.
