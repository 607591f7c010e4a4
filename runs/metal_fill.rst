Fill at the seal ring and metal fill in the core
===============================================

The GDS stage (``flow/finish_gds.sh``) puts the kit's seal ring on the merged GDS and then adds two fills of the project's own: Activ and GatPoly squares from ``flow/activ_fill.py`` and metal squares on Metal1 to TopMetal2 from ``flow/metal_fill.py``. The kit's ``filler.py`` is no longer run. All 68 DRC markers of the second whole sign-off run (:doc:`signoff_full`) were in the fill, and the kit's density and fill rules now find none on the same layout.

Cause
-----

Fourteen markers (AFil.c 4, AFil.c1 3, GFil.d 7) were Activ and GatPoly squares at the die corners. The Activ fill kept a fixed 38 um from the die edge, and the seal ring's chamfered corners reach further in than that.

The other 54 markers were metal density, 53 windows of 800 um and M2.j. The kit's metal fill places 4 um squares at a 6 um pitch and 1 um squares at a 3 um pitch, 0.42 um from the drawn metal. Few of them fit between the wires of the core, so the windows there held 12.95% to 24.87% on Metal1 to Metal5 against 25%, and Metal2 held 33.66% of the die against 35%.

Both fills also covered the analog keep-out, with 31,672 um2 each of Activ and GatPoly fill and 40,000 to 44,100 um2 of metal fill per layer, and the seal ring was 2,808.54 um wide and 2,808.96 um tall on a die of 2,808.96 by 2,808.54 um. The kit's ``sealring.py`` lays its width argument along y, so the ring ran 0.42 um over the top edge of the die.

Fix
---

The Activ fill is placed inside the seal ring (the hole of its EdgeSeal shapes), less the ring's own shapes grown by the distance of each rule. Activ squares keep 1.1 um from the ring's Cont and GatPoly (AFil.c), 0.42 um from its Activ (AFil.c1) and 1.0 um from NWell and nBuLay (AFil.d). GatPoly squares keep 1.1 um from its Activ, GatPoly, Cont, pSD, nSD:block and SalBlock (GFil.d) and from NWell and nBuLay (GFil.e). The squares sit 0.4 um inside their tiles, so they stand a further 0.4 um off.

The metal fill works on tiles of 100 um, also cut at every edge of an 800 um window, in four processes. On each layer the free ground is inside the seal ring and outside the keep-out, clear of every shape of the layer (drawing, pin, filler and slit) and of TRANS, and outside the SRAM outlines on Metal1 to Metal4. The SRAMs draw 38% to 48% of those layers themselves, so no floating metal is put over their bit lines. Squares are placed largest first, each size aligned to each piece of free ground that is left, and are kept on the 5 nm grid.

.. list-table::
   :header-rows: 1

   * - Layers
     - Squares (side at pitch)
     - Clearance to the layer
     - Kit rules
   * - Metal1 to Metal5
     - 4.0 um at 5.6 um, 2.4 um at 3.0 um, 1.2 um at 1.8 um
     - 0.43 um
     - MFil.c 0.42 um, MFil.a2 at most 5 um, MFil.a1 at least 1 um, MFil.b 0.42 um, MFil.d 1 um to TRANS
   * - TopMetal1, TopMetal2
     - 8 um at 11 um, 5 um at 8 um
     - 3.0 um
     - TM1Fil.c and TM2Fil.c 3 um, TM1Fil.a1 and TM2Fil.a1 at most 10 um, TM1Fil.a and TM2Fil.a at least 5 um, TM1Fil.b and TM2Fil.b 3 um, 4.9 um to TRANS

On Metal1 to TopMetal2 the squares also keep 1.2 um from the wires of clock nets on their own layer and 0.6 um clear of their outline on the layers above and below, which the script reads from the nets marked USE CLOCK in the final DEF. This keep-off came with release 1.0.1, and its reason and effect are in :doc:`fill_timing`. Neither fill enters the keep-out, which ``flow/finish_gds.sh`` takes from the DEF's only placement blockage. The script stops if the DEF has not exactly one. The seal ring is made with the width and height arguments swapped, and its EdgeSeal outline (39/4) now matches the die.

Run
---

``flow/finish_gds.sh`` was run on a copy of the flow's ``6_final.gds`` and ``grodno.def`` of the RTL-freeze layout in ``build/fill/run2`` with four processes. It took 8.5 minutes, of which the metal fill took about 7.5. The GDS grew from 179.5 MB to 192.4 MB, with 1,537,463 metal squares in 788,739 cell instances, most of them arrays, and 29,829 Activ and 29,825 GatPoly squares. The kit's DRC was run on the result with ``run_drc.py --density_only --density_thr=4`` (928 s, ``build/fill/drc_density2``) and with the main rules in full, ``--disable_extra_rules --no_density --mp=4`` (5,088 s, ``build/fill/drc_main2``), which ran 591 rules.

::

  metal_fill: Metal2 324032 squares, die 13.99% -> 40.61%, worst 800 um window 5.40% -> 28.11%
  metal_fill: Metal4 277920 squares, die 30.67% -> 51.12%, worst 800 um window 4.82% -> 33.51%
  Metal2     Density % = 40.61%  [Min = 35.00%,  Max = 60.00%]
  KLayout DRC Check Passed: No DRC violations detected in the layout.

The script's own figures count drawing and filler over the die and over the deck's 800 um windows at a 400 um step. Run on the sign-off GDS, they match the deck's report of that GDS to the second decimal (Metal2 33.66% of the die, worst Metal4 window 12.95%).

.. list-table::
   :header-rows: 1

   * - Layer
     - Die, sign-off GDS
     - Die, new fill
     - Worst window, sign-off GDS
     - Worst window, new fill
     - Rule (die, window)
   * - Activ
     - 36.34%
     - 35.97%
     - no marker
     - no marker
     - 35% to 55%, 25% to 65%
   * - GatPoly
     - 16.30%
     - 15.93%
     - no window rule
     - no window rule
     - at least 15%
   * - Metal1
     - 40.32%
     - 51.48%
     - 23.83%
     - 41.93%
     - 35% to 60%, 25% to 75%
   * - Metal2
     - 33.66%
     - 40.61%
     - 14.14%
     - 28.11%
     - 35% to 60%, 25% to 75%
   * - Metal3
     - 40.29%
     - 48.44%
     - 15.10%
     - 28.65%
     - 35% to 60%, 25% to 75%
   * - Metal4
     - 40.49%
     - 51.12%
     - 12.95%
     - 33.51%
     - 35% to 60%, 25% to 75%
   * - Metal5
     - 39.53%
     - 53.28%
     - 14.28%
     - 34.25%
     - 35% to 60%, 25% to 75%
   * - TopMetal1
     - 42.57%
     - 49.56%
     - 26.11%
     - 32.28%
     - 25% to 70%, no window rule
   * - TopMetal2
     - 36.36%
     - 50.08%
     - 22.79%
     - 40.68%
     - 25% to 70%, no window rule

The die figures are the deck's (sign-off's density run and ``build/fill/drc_density2``). The worst windows of the sign-off GDS on Metal1 to Metal5 are the lowest of its markers, and the others come from ``flow/metal_fill.py`` on each GDS. The largest window figures were not recorded, and the deck found none over 75%.

.. list-table::
   :header-rows: 1

   * - DRC markers
     - Sign-off GDS
     - New fill
   * - AFil.c, AFil.c1, GFil.d
     - 4, 3, 7
     - 0
   * - M1Fil.h to M5Fil.h
     - 1, 13, 13, 12, 14
     - 0
   * - M2.j
     - 1
     - 0
   * - Other fill rules of the main deck (22 in all)
     - 0
     - 0
   * - Other main rules
     - 0
     - 0
   * - Recommended pad rules (Pad.fR on Metal2 to TopMetal2)
     - 794
     - 794
   * - Off-grid Metal1 pins
     - not run
     - 6,400

The 794 Pad.fR markers are recommendations. Sign-off's report of the old GDS holds the same 794, and they were not among its 68 markers. Sign-off runs without the off-grid rules. The 6,400 off-grid markers are the SRAMs' own Metal1 pin shapes, whose GDS has vertices off the 5 nm grid (1,024 to 4,096 a macro), and no filler shape is off the grid.

The deck's extra rules, which sign-off does not run, were run with the main rules on six clips of 120 um to 300 um cut from the new GDS: the south-west and north-east die corners, the south-west corner of the keep-out, a core region, the north-east corner of an SRAM and the west pads at the core edge (``build/fill/clips``). All 52 fill rules ran. Their markers lie within 12 um of a clip edge, where the cut leaves squares narrower than the width rules (MFil.a1, TM1Fil.a, AFil.a1, GFil.b), and none lies further in. The clips' markers on other rules are shapes cut at the clip edge and were not read one by one.

The three stops of the scripts were each seen once on a bad input, a GDS of one Metal2 box and a DEF with no blockage: ``metal_fill: no EdgeSeal shapes, so the seal ring is missing``, ``activ_fill: no seal ring in the layout`` and ``finish_gds: expected one placement blockage``, each with exit code 1. The keep-out check (``scripts/keepout_check.py``) passes on the new GDS and fails on the sign-off GDS, with fill on nine layers inside.

Not checked
-----------

- Timing with the fill. Extraction works from the DEF and does not see the GDS fill, so the added capacitance of the floating squares next to the wires is not in any slack figure.
- The deck's extra rules on the whole die. They ran on six clips only, and elsewhere the squares meet the extra fill rules by construction.
- The kit's rule values file gives 2 um for MFil_a1 and 0.6 um for MFil_b, where the deck's extra rules check 1 um and 0.42 um. The 1.2 um squares meet only the deck's width.
- LVS on the new GDS. The fill is on the filler datatype (22), which the kit's LVS does not extract.
- Activ and GatPoly are now 0.97% and 0.93% above their global minimum, because the keep-out no longer holds fill. Analog blocks in the keep-out will add their own Activ and GatPoly.
- ``make gds`` as a whole was not run. The stage was run by hand on the flow's GDS and DEF.
