Runs
====

Timing is func mode at the slow corner with 5% OCV and 0.26 ns setup uncertainty. Up to detailed placement it is read with ideal clocks and hold is before any hold repair. From the clock tree on, clocks are propagated, hold is after repair, and each row names the parasitics. Area is the standard-cell area in the placed or final DEF (macros take 946,859 um2 more). Overflow is from global routing where it was run, else from the placer's estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - :doc:`flow_on_stand_in`
     - detailed placement
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 613,841
   * - :doc:`first_placement` (LANES = 6)
     - detailed placement
     - -5.135
     - -2,680.9
     - -0.441
     - not run (estimate: top 1% of bins at 0.992)
     - not run
     - 1,410,936
   * - :doc:`timing_driven_placement` with :doc:`scan_chain_order` (LANES = 6)
     - detailed placement
     - -0.768
     - -4.062
     - -0.480
     - not run
     - not run
     - 1,373,082
   * - :doc:`five_lane_placement` (LANES = 5)
     - detailed placement, global route as a check
     - -0.831 (report pins, ideal clocks)
     - -4.261
     - -0.548
     - 1 edge over adjusted capacity, 0 over real
     - not run
     - 1,332,327

   * - :doc:`clock_trunk`
     - clock tree and repair
     - +1.003 (placement parasitics)
     - 0
     - +0.100
     - not run
     - not run
     - not read
   * - :doc:`first_route`
     - routed, repaired, GDS with seal ring and fill
     - +0.464 (router's extraction)
     - 0
     - +0.105
     - 96 edges over adjusted capacity by 110 tracks, 0 over real
     - 0 (router)
     - 1,413,833

   * - :doc:`signoff_full` (RTL with the kept reset mux)
     - GDS, whole sign-off
     - +0.423 (sign-off, slow corner); shift removal -2.248
     - 0 in func
     - met in func and bist
     - 179 edges over adjusted capacity by 195 tracks, 0 over real
     - 69 (deck, main rules); 0 (router)
     - 1,411,077
   * - :doc:`signoff_full` (second run, RTL freeze 7862030)
     - GDS and whole sign-off
     - +0.747 (sign-off, slow corner)
     - 0
     - +0.097 (fast corner)
     - 0 over real capacity
     - 0 (router), 68 (DRC deck, main rules)
     - 1,405,436

   * - :doc:`closure` (new tree, limits stage, freeze RTL)
     - GDS, sign-off slack and electrical
     - +0.906 (sign-off, slow corner)
     - 0
     - +0.088 (fast corner)
     - not read
     - not run
     - not read
   * - :doc:`closure` with :doc:`branch_clock_gates` and :doc:`reset_random_fix`
     - GDS and whole sign-off (:doc:`signoff_full`, third run)
     - +0.953 (sign-off, slow corner)
     - 0
     - +0.079 (fast corner)
     - 0 over real capacity
     - see :doc:`signoff_full`
     - see the layout figures check
   * - :doc:`signoff_full` (fourth run and release run, 9d4e9bc)
     - GDS, whole sign-off and release run: SIGNOFF PASS
     - +0.953 (sign-off, slow corner)
     - 0
     - +0.079 (fast corner)
     - 0 over real capacity
     - 0 (DRC deck, main rules)
     - 1,372,053
   * - :doc:`repair_growth` (placement's repair not kept, 4 threads)
     - global route
     - +0.844 (after the clock tree's repair, router's estimate)
     - 0
     - +0.100 (after the clock tree's repair)
     - total congestion 241 (57 with the repair kept)
     - not run
     - 1,361,217 (1,367,279 with the repair kept; core cells at global route)

   * - :doc:`fill_timing` (release 1.0 layout, grounded fill, own extraction)
     - GDS with fill, timing with fill
     - +0.640 (bound over fill on all, clock and data nets, slow corner)
     - 0
     - +0.062 (bound, fast corner)
     - not run
     - not run
     - 1,372,053
   * - :doc:`fill_timing` (loadless cells removed, fill kept off clock wires)
     - GDS with fill, timing with fill
     - +0.663 (bound, slow corner); +0.953 without fill
     - 0
     - +0.072 (bound, fast corner); +0.079 without fill
     - not run
     - not run
     - 1,372,024
   * - :doc:`signoff_full` (sixth and seventh run and release run, release 1.0.1, cf6fc35)
     - GDS, whole sign-off with the extra DRC rules, and release run: release run SIGNOFF PASS; seventh run (whole, extra rules) SIGNOFF PASS; sixth run not finished (extra0)
     - +0.953 (sign-off, slow corner)
     - 0
     - +0.079 (fast corner)
     - 0 over real capacity
     - 0 (main rules and all six parts of the extra rules, seventh run)
     - 1,372,024
   * - :doc:`spares` (second layout, spare gates on the centroid branch, 02e8e6a)
     - GDS, sign-off in part
     - +0.860 (sign-off, slow corner)
     - 0
     - +0.082 (fast corner)
     - not run
     - not run
     - 1,391,578
   * - :doc:`spares` (release 1.1, 132 spare clusters, 8b5439b)
     - GDS, sign-off in part with the record renewed
     - +0.952 (sign-off, slow corner)
     - 0
     - +0.082 (fast corner)
     - not run
     - not run
     - 1,404,785
   * - :doc:`signoff_full` (release run and eighth run, release 1.1, 8b5439b)
     - GDS, release run and whole sign-off with the extra DRC rules: both SIGNOFF PASS
     - +0.952 (sign-off, slow corner)
     - 0
     - +0.082 (fast corner)
     - 127 tracks over adjusted capacity on 114 gcell edges, 0 edges short of tracks
     - 0 (main rules and all six parts of the extra rules, eighth run)
     - 1,404,785
   * - :doc:`metal1` (metal revision 1 on release 1.1, 8a5299d; make signoff at 2cf9c12 and at 5ee9945)
     - ECO of metal and vias, GDS, release runs of the base and the revision, whole runs of the revision with the extra DRC rules: base release run SIGNOFF PASS (both); revision's release run SIGNOFF PASS (31 passed); revision's whole run SIGNOFF PASS (31 passed, 2cf9c12) and again at 5ee9945 (31 passed)
     - +0.952 (sign-off, slow corner)
     - 0
     - +0.082 (fast corner)
     - incremental: 4 nets rerouted, 0 routing violations
     - 0 (main rules and all six parts of the extra rules; 794 Pad.fR noted)
     - 1,404,785
   * - :doc:`grade128` (128 MHz grade, release 1.3, layout of 22b397c; release run at c804a68)
     - new layout of all layers at 7.8125 ns with capture registers at the macros' data pins and macro clock leads, GDS, recorded run and release run: SIGNOFF PASS grodno128 (30 passed, record 16 of 16); whole run with the extra DRC rules not yet made
     - +0.556 (sign-off, slow corner)
     - 0
     - +0.096 (fast corner)
     - 154 gcell edges over the adjusted capacity at global route, 0 routing violations after detailed route
     - 0 (main rules and density, release run; extra rules not run; 794 Pad.fR noted)
     - 1,430,330
   * - :doc:`release14` (release 1.4 at 115.2 MHz, layout of 87176dd; recorded run at cab6878, release run at 64277e9, whole run at 28f4246)
     - new layout of all layers with the moment record's new arithmetic, STATUS repair and the sources of metal revision 1, GDS, recorded run and release run: SIGNOFF PASS grodno (30 passed, record 16 of 16); whole run with the extra DRC rules: SIGNOFF PASS grodno (30 passed, record 16 of 16)
     - +0.718 (sign-off, slow corner)
     - 0
     - +0.081 (fast corner)
     - 240 gcell edges over the adjusted capacity at global route, 0 routing violations after detailed route
     - 0 (main rules and density in the release run; main rules, density and the six parts of the extra rules in the whole run; 794 Pad.fR noted)
     - 1,396,213
   * - :doc:`release14` (release 1.4, 128 MHz grade, layout of 87176dd; recorded run at 64277e9, release run at 64277e9, whole run at 28f4246)
     - new layout of all layers at 7.8125 ns with the clock lead's fanout bound and the clock-edge step, GDS, recorded run and release run: SIGNOFF PASS grodno128 (30 passed, record 16 of 16); whole run with the extra DRC rules: SIGNOFF PASS grodno128 (30 passed, record 16 of 16)
     - +0.410 (sign-off, slow corner)
     - 0
     - +0.093 (fast corner)
     - 458 gcell edges over the adjusted capacity at global route, 0 routing violations after detailed route
     - 0 (main rules and density in the release run; main rules, density and the six parts of the extra rules in the whole run; 794 Pad.fR noted)
     - 1,413,452
   * - :doc:`release141` (release 1.4.1 at 115.2 MHz, layout of 9ed2f1d; recorded run at c8f8a54, release run at 9f422aa)
     - release 1.4's sources on a new layout of all layers with the core ring's lines 5 um apart (TM2.bR), GDS, recorded run and release run: SIGNOFF PASS grodno (30 passed, record 16 of 16)
     - +0.813 (sign-off, slow corner)
     - 0
     - +0.042 (fast corner)
     - 249 gcell edges over the adjusted capacity at global route, 0 routing violations after detailed route
     - 0 (main rules, density and the own TM2.bR deck in the release run; extra1 to extra5 of the extra rules without marker in a DRC run alone, extra0 not ended; 794 Pad.fR noted)
     - 1,390,215
   * - :doc:`release141` (release 1.4.1, 128 MHz grade, layout of 9ed2f1d; recorded run at c8f8a54, release run at 9f422aa)
     - the same change on the grade, GDS, recorded run and release run: SIGNOFF PASS grodno128, 30 passed, record 16 of 16 (13:32:17 to 15:07:28 UTC)
     - +0.408 (sign-off, slow corner)
     - 0
     - +0.097 (fast corner)
     - 519 gcell edges over the adjusted capacity at global route, 0 routing violations after detailed route
     - 0 (main rules, density and the own TM2.bR deck in the release run; extra rules not run; 794 Pad.fR noted)
     - 1,413,739
   * - :doc:`release142` (release 1.4.2 at 115.2 MHz, layout of 8cb8da0; recorded run at 8cb8da0, release run in ``make signoff`` at 40029b4)
     - release 1.4.1's layout to the limits stage, then the drivers stage (weak drivers of long wires into the SRAMs sized up or buffered), GDS, recorded run and release run: SIGNOFF PASS grodno (30 passed, record 16 of 16); every own check passed
     - +0.811 (sign-off, slow corner)
     - 0
     - +0.042 (fast corner)
     - 249 gcell edges over the adjusted capacity at global route (release 1.4.1's), 0 routing violations after detailed route and the stage
     - 0 (main rules, density and the own TM2.bR deck in the release run; extra rules not run; 794 Pad.fR noted)
     - 1,392,488
   * - :doc:`release142` (release 1.4.2, 128 MHz grade, layout of 8cb8da0; recorded run at 8cb8da0, release run in ``make signoff`` at 40029b4)
     - the same stage on the grade: 103 cells sized up, 54 buffers; SIGNOFF PASS grodno128 (30 passed, record 16 of 16); every own check passed, fill timing on one clock branch setup +0.505 ns (-0.028 ns on release 1.4.1)
     - +0.591 (sign-off, slow corner)
     - 0
     - +0.097 (fast corner)
     - 519 gcell edges over the adjusted capacity at global route (release 1.4.1's), 0 routing violations after detailed route and the stage
     - 0 (main rules, density and the own TM2.bR deck in the release run; extra rules not run; 794 Pad.fR noted)
     - 1,414,651

:doc:`floorplan_check_case` records the floorplan check failing on a bad input. :doc:`metal_fill`, :doc:`fill_timing`, :doc:`bench_resets`, :doc:`reset_levels`, :doc:`power_levels`, :doc:`handoff_views`, :doc:`revision_bench` and :doc:`records` record the fill, the reset runs, power by clock level, the hand-off views and the generated pictures.
