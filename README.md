# Grodno

Grodno is the plot extractor and automatic target tracker of a marine navigation radar processor, built as a complete IHP SG13G2 chip. It joins thresholded range cells from the radar's video FPGA into connected components across range and sweeps, turns each closed component into a plot in Cartesian coordinates, associates plots with up to 256 tracks in five parallel gate lanes, updates the tracks with a fixed-gain alpha-beta filter and sends a report for every change of a track. A host reads registers and memories and starts the memory self-test over SPI. The chip runs at 115.2 MHz with a 72-pad ring, nine SRAMs and about 71,000 standard cells, and in a 128 MHz speed grade on a layout of its own.

![Grodno layout](runs/grodno_layout.png)

## Releases

| Release | REVISION | Layout | GDS SHA-256 | Build |
|---|---|---|---|---|
| 1.4.2, 115.2 MHz | 0x0000_1200 | commit 8cb8da0 (release 1.4.1's layout to the limits stage, then the drivers stage) | ba3450168edf5637a4cf3d265c20c9d4567ab88e3f2f31257308ebf88ec4252f | `make gds THREADS=8` |
| 1.4.2, 128 MHz grade | 0x0000_1200 | commit 8cb8da0 (release 1.4.1's layout to the limits stage, then the drivers stage) | 6674877c64526fb81d2a64744ad7d3747136ba41f9b952b3b2a0b7ed9a95125d | `make grade128 THREADS=8` |
| 1.4.1, 115.2 MHz, replaced by 1.4.2 | 0x0000_1200 | commit 9ed2f1d (new layout of every layer, core ring lines 5 um apart) | b0417346909fe0cb6ecfdc994313a40723000ba07a613a04e4daa5c6d126ea5e | `make gds THREADS=8` at commit 9f422aa |
| 1.4.1, 128 MHz grade, replaced by 1.4.2 | 0x0000_1200 | commit 9ed2f1d (new layout of every layer, core ring lines 5 um apart) | bcf2d395d259e37fb90d7189c211c39080780979ab95f9d28122c0273a0ff454 | `make grade128 THREADS=8` at commit 9f422aa |
| 1.4, 115.2 MHz, replaced by 1.4.1 | 0x0000_1200 | commit 87176dd (new layout of every layer) | 56c20c531ef0d7a529e46b2df0ab37c8888522e65a7f2746ac0976ddf97f3378 | `make gds THREADS=8` at commit caffbbe |
| 1.4, 128 MHz grade, replaced by 1.4.1 | 0x0000_1200 | commit 87176dd (new layout of every layer) | 7d4d0bb7daf0c0e347506f87b46efb39670af58a62d4da680aabde1fab749854 | `make grade128 THREADS=8` at commit caffbbe |
| 1.3, 128 MHz grade | 0x0000_1101 | commit 22b397c | 9db7dcfce2d49ef0adb6c9a834f43d088630c16bdb4d512dbe85378559113184 | `make grade128 THREADS=8` at commit ea5889f |
| 1.2, metal revision 1 | 0x0000_1101 | commit 8a5299d (ECO on 1.1) | 976e32e73123bce2664d3b2ccb31ccf4e7e9d6109a51f23e163a4ca536e7dcf2 | `make metal1 THREADS=8` at commit ea5889f |
| 1.1, base of 1.2 | 0x0000_1100 | commit 8b5439b | 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3 | `make gds THREADS=8` at commit ea5889f |
| 1.0.1, previous base | none | commit cf6fc35 | 06c10f2e3d9f543c7d6466f266fee5cfbfedc2dae15c74eb567ee94da04a91d8 | `make gds` at that commit |

Release 1.4.2 is release 1.4.1's layout up to its limits stage, followed by one more stage (`make drivers`, `flow/eco_drivers.tcl`) and the fill cells, final netlist and GDS built again. It takes every cell on the worst setup path into an SRAM input whose output edge at the slow corner is over 0.3 ns and sizes it up or puts a buffer after it, where that gains setup and keeps the hold slack through the cell at 0.1 ns or, where it was below, does not lower it. Weak drivers of long wires are where the metal fill, which sign-off's extraction does not see, costs most delay. The stage sizes 103 cells and adds 54 buffers on the grade, 155 and 133 at 115.2 MHz. The RTL, the function and REVISION are release 1.4.1's. Release 1.4.1's grade does not meet timing with the metal fill, and release 1.4.1's GDS must not be used. The record is `runs/release142.rst`.

Release 1.4.1 is release 1.4's sources laid out again at both speeds, with the two 10 um lines of the core ring 5 um apart instead of 2 um. On TopMetal2 the lines run side by side along the north and south sides, and the kit's rule TM2.bR asks for 5 um beside a TopMetal2 line over 5 um wide over a parallel run of more than 50 um. The sign-off's DRC does not report the 2 um gaps, because the kit deck's form of the rule takes them as shielded, so the sign-off now runs the rule once more as an own deck (`scripts/tm2_wide_space.drc`): 2 markers on each GDS of release 1.4, none on release 1.4.1's. The RTL, the function and REVISION are release 1.4's, and release 1.4's GDS must not be used. The testbench also reads moment records back over SPI, which catches two faults of the moment accumulator that move no plot word (`runs/mutants.rst`). The record is `runs/release141.rst`.

Release 1.4 is base revision 0x12, laid out on every layer at 115.2 MHz and as the 128 MHz grade from the same sources, on release 1.1's die, pads, pin order, keep-out, macros, grid and spare clusters. It has release 1.2's function with three repairs, which releases 1.1 to 1.3 lack:

- The plot is the component's centre of mass. The moment record adds one scaled weight to all three sums, carries its rounding remainder from cell to cell, and drops the same weight from all three sums where a merge aligns a record, within the accuracy that the specification states (Moment record). On releases 1.1 to 1.3 a component of 30 sweeps of 100 cells at amplitude 254 closes 41 cells beyond its centre at range 1,350, a slanted one of 300 sweeps 489 cells off, and a rain area of 1,024 cells over 200 sweeps about 1,100 cells off.
- STATUS bit 1 (BIST busy) stays set until the edge that sets bits 2 and 3, so no read at the end of BIST shows neither busy nor done, as one read did on releases 1.1 to 1.3.
- The hold of a write's held registers against a rise of spi_cs_n 0 ns after the last spi_sclk edge, through the frame reset's clear arcs, is timed on the final layout at every corner by an own check (`check_cs_race`). It needed no layout change. Releases 1.2 and 1.3 were not timed, and release 1.1 has +0.428 ns.

Metal revision 1's select reset is in the RTL of release 1.4, so its RTL and bench patches and the ECO script (`eco/metal1/`, `eco.mk`, `flow/eco_metal1.tcl`) are no longer needed by the build. They stay in the tree, apply to release 1.1 alone and run at commit ea5889f, the last whose sources are release 1.2's, where `make gds`, `make metal1` and `make grade128` still build releases 1.1, 1.2 and 1.3 to their release bytes (release 1.1's GDS was rebuilt there on 26 December to 6d1b2224...). The record of the repairs and the layouts is `runs/release14.rst`.

## Targets and results

Figures are those of release 1.4.2 (layouts of commit 8cb8da0). Sign-off figures come from the release runs of `make signoff` (`scripts/signoff_all.sh 8`: `signoff run signoff/grodno.toml --release -j 4` from 18:13:09 to 19:21:00 UTC and `signoff run signoff/grodno128.toml --release -j 4` from 18:13:09 to 19:23:28 UTC on 27 December, side by side) in the working checkout at commit 40029b4, each after its recorded run. The own-check figures come from the own checks and reset levels of each layout that the same `make signoff` ran after its release run, with that run's extraction. Power figures rest on simulated activity with typical Liberty and a typical-only SRAM model and are estimates. Release 1.1 to 1.4.1 figures stand in their run records and the release notes.

| Target | Limit | 115.2 MHz layout | 128 MHz grade | Status |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV, func and bist | 8.68 ns; 7.8125 ns on the grade | setup slack +0.811 ns (a u_mt read into the labeler); hold +0.042 ns at the fast corner (into u_ma0) | setup slack +0.591 ns (a gate lane into the association state); hold +0.097 ns at the fast corner | met |
| Shift mode (25 MHz), setup, hold, recovery and removal | 40 ns | met at every corner; rst_n held high by the scan protocol | met at every corner | met |
| Report port at the receiver | 8 ns setup, 1 ns hold | met in func and bist at every corner (sign-off's port budget) | met in func and bist at every corner (sign-off's port budget) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit (electrical 28 of 28) | no pin over a limit (electrical 28 of 28) | met |
| Clock transition | 0.64 ns; 0.59 ns on the grade; sign-off's 150 ps at the typical corner | worst 0.304 ns (slow corner, func), 120.7 ps typical; clocks 27 of 27 | worst 0.341 ns (slow corner, func), 95.3 ps typical; clocks 27 of 27 | met |
| Association time, 64 plots and 32 conflicts | 1,000 cycles | 993 (`FIGURE assoc_cycles`, workload) | 993 at 7.8125 ns | met |
| Plot at the centre of mass | within 1 cell, or 1% of the range length, and the specification's bound | 0.025 to 0.185 cells in plot_centroid (bench), 0.100 in plot_rain and 0.452 in plot_slant (`make bench_long`); model cases within their bounds | the same RTL; bench at 7.8125 ns | met |
| STATUS at the end of BIST | busy or done in every read | bist_status: 24 reads busy, 24 done with pass, none 0x00 | the same at 7.8125 ns | met |
| Hold of a write against spi_cs_n rising 0 ns after the last edge | not negative at any corner, func and bist | +0.671 ns at the fast corner (reg_wdata[31]); all 40 held registers reached through a clear arc | +0.400 ns at the fast corner (reg_addr[3]) | met |
| Standard-cell instances | about 31,000 (estimate) | 71,002 after synthesis | 71,277 after synthesis | far above the estimate |
| Die area | at most 7,889,100 um2 | 7,889,076 um2 (2,808.96 by 2,808.54 um), release 1.1's outline | the same | met |
| Starting utilization | 52% | 52.68% at the floorplan, final 55.06% (own figures, core less keep-out, with the spare cells) | 52.60% at the floorplan, final 55.58% | met |
| Flops behind clock gates | at least 92% | 99.65% of 11,005 | 99.65% of 11,005 | met |
| SRAM chip selects in idle cycles | none but host access | 0 in 79,992 idle cycles | 0 in 79,997 idle cycles | met |
| Idle standard-cell power | at most 15% of full load | 11.1% (estimate) | 13.1% (estimate) | met |
| Partial-load power, cells and SRAMs | at most 40% of full load | 30.1% (estimate; full load 6.00 mW cells and 2.67 mW SRAMs) | 31.1% (estimate; 6.73 and 2.96 mW) | met |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | 0.706 mV (0.059%) at sign-off's 7.130 mW (estimate) | 0.842 mV (0.070%) at sign-off's 7.942 mW (estimate) | met |
| DRC, main rules, density on | no marker | no marker in the main rules, density and TM2.bR (own deck) in the release run; the extra rules were not run on this layout | no marker in the main rules, density and TM2.bR in the release run; the extra rules were not run | met in the release runs; extra rules open |
| LVS, routing, antennas, crossings, equivalence | clean | clean (LVS 27 of 27, routing 6 of 6, antenna 1 of 1, crossings 13 of 13, equiv 6 of 6, rtl 7 of 7) | clean (the same counts) | met |
| Timing with the metal fill (own extraction, fill grounded) | setup and hold met in every mode | setup +0.778 ns, hold +0.063 ns (fill on all nets; hold +0.029 ns with fill on the clock nets alone); on one clock branch setup +0.710 ns, hold +0.005 ns | setup +0.571 ns, hold +0.095 ns (fill on all nets; setup +0.563 ns on the data nets alone, hold +0.090 ns on the clock nets alone); on one clock branch setup +0.505 ns, hold +0.062 ns | met |
| Release run | SIGNOFF PASS | SIGNOFF PASS grodno, 30 passed, record 16 of 16 (18:13:09 to 19:21:00 UTC, 27 December, in `make signoff`) | SIGNOFF PASS grodno128, 30 passed, record 16 of 16 (18:13:09 to 19:23:28 UTC, in the same `make signoff`) | met |
| Whole run with the extra DRC rules | SIGNOFF PASS | not run on release 1.4.2 (about 4.5 hours a layout); the last run with them to the end is release 1.4's | not run on release 1.4.2 | open |
| Spare cells | about 1.5% of the cell area; every placed cell within 150 um of a spare of each kind | 132 clusters, 2,508 cells, 2.48% of the final cell area; farthest cell 143.0 um from a spare (sg13g2_a21oi_1) | 2.44%; farthest 142.7 um (sg13g2_o21ai_1) | reach met, area above |
| Metal revision | REVISION readable, bits set by metal alone | 0x0000_1200, all four bits on their low ties (spare check with revision 0000) | the same | met |
| SPI after rst_n with spi_cs_n held low | first frame served from any start | bench 12 of 12 runs, 300 of 300 level-model starts of the final netlist | 300 of 300 at 7.8125 ns with rst_n low 125 ns | met |
| Coverage | 90% lines and branches | 98.704% lines, 96.484% branches | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | the same | met |
| Scan shift, BIST and four-state runs on the final netlist | pass | pass (four chains of 2,718 and 2,719 flops in the stitch report's order, 132 unused spare flops off the chains, BIST with 9 of 9 faults, four-state) | pass (the same lengths in the grade's own order) | met |

## Status

Signed off: release 1.4.2 at 115.2 MHz and as the 128 MHz grade. One `make signoff THREADS=8` at commit 40029b4 (18:13:09 to 20:17:56 UTC on 27 December) ran both release runs side by side, each followed by the own checks and reset levels of its layout with its run's extraction. The release run of the 115.2 MHz layout ended in SIGNOFF PASS grodno with 30 checks passed and record 16 of 16: bench and netlist simulation, equivalence, the RTL check, slack in func, shift and bist at every corner, clocks, electrical, LVS, DRC main rules and density, the own TM2.bR deck, IR and power among them. The release run of the grade ended in SIGNOFF PASS grodno128 with 30 checks passed and record 16 of 16, the netlist simulation at 7.8125 ns among them. Every own check passed on both layouts: scan shift, BIST, four-state, power, clock gating, idle SRAM selects, layout figures, clock slew, spares with revision 0000, timing with the metal fill on every net and on one clock branch, the spi_cs_n race and 300 of 300 reset-level starts (at rst_n low for 125 ns on the grade) (`runs/signoff_release142_excerpt.txt`). The deck's extra DRC rules were not run on release 1.4.2 (open below). Releases 1.4 and 1.4.1 are replaced: release 1.4's core ring breaks TM2.bR, and release 1.4.1's grade misses timing with the metal fill on one clock branch; their figures stand in `runs/release14.rst` and `runs/release141.rst`. Releases 1.1 and 1.2 stay signed off by their earlier runs, and release 1.3 by its release run alone.

The repairs of release 1.4 are shown by the testbench on the released sources (`runs/release14.rst`): plot_centroid (41.4, 9.1 and 14.1 cells off on release 1.1's sources, 0.025 to 0.185 cells now), plot_rain (1,109 cells, now 0.100) and plot_slant (489 cells, now 0.452) against the centre of mass that the testbench computes from the cells, and bist_status (one read of 48 at 0x00 on release 1.1's sources, none now). The spi_cs_n race check fails on 12 of 12 broken inputs (release 1.4's layout) and passes on both layouts of release 1.4.2 with +0.671 and +0.400 ns. The own TM2.bR deck gives 2 markers on each GDS of release 1.4 and none on those of releases 1.4.1 and 1.4.2. The fill-timing check fails on release 1.4.1's grade (setup -0.028 ns on one clock branch) and passes on release 1.4.2's (+0.505 ns). The moment-record readback fails the shapes case with either of the two faults that it was written for, and both passed the previous testbench.

The hand-off views of both layouts (`make handoff HANDOFF_WHOLE_RUN=build/signoff/base THREADS=2` and `make grade128_handoff GRADE128_HANDOFF_RUN=build/signoff/grade128 THREADS=2`, with the release runs' extraction, 19:55 to about 20:30 UTC) pass every check of theirs: timing netlists equal to the final netlists (85,993 and 88,009 cells), LEF with 42 pins and the die size, nothing in the keep-out, and 97 arcs a corner within 0.01 ps of full timing at the slow, typical and fast corners; the two LEF files are equal up to the obstruction shapes.

A clean clone of commit 8cb8da0 built both layouts with `make gds THREADS=3` and `make grade128 THREADS=3` to the same GDS and DEF bytes as the working checkout, which built them with THREADS=7 (GDS SHA-256 in the release table; DEF c494bb2e... and 27f8b834...).

CI (`.ci/run` on a clean clone of commit 83d260c with an empty HOME and THREADS=8) passed 20 steps in 19 min 41 s; a clean clone of commit 40029b4 with THREADS=6 passed the same 20 in 22 min 32 s beside the last own checks of `make signoff`. The later commit changes this paragraph alone.

Open and known weaknesses:

- Release 1.4.2: no whole run was made, and the deck's extra DRC rules were not run on either layout (about 4.5 hours each; the last run with them to the end is release 1.4's). The race check's fault cases were not run again on the new layouts.
- Release 1.4.2: global routing, which comes before the drivers stage and is release 1.4.1's, left 249 gcell edges over the adjusted capacity on the 115.2 MHz layout and 519 on the grade (240 and 458 on release 1.4); detailed routing and the drivers stage's incremental routing ended with 0 violations on both.
- The grade's power at sign-off's workload is 7.942 mW (estimate), 1.114 times the 115.2 MHz layout's, where release 1.4's grade gave 7.619 mW; its idle ratio is 13.1% (10.9% on release 1.4). Release 1.4's reports were not kept, so the cause was not found. The 115.2 MHz layout's static drop rose from 0.570 mV on release 1.4.1 to 0.706 mV, worst at _070269_ (an and2_1 at 1,181 by 979 um); its cause was not analysed, and it is 0.059% against the 1.6% limit.
- The drivers stage judges hold through a cell in func at the router's extraction alone; shift and bist hold and sign-off's extraction are judged by the release runs. It leaves 25 drivers on the 115.2 MHz layout and 2 on the grade slower than its 0.3 ns bound, where no change gained setup within the hold floor; all are on paths with at least 2.54 ns of setup slack at the router's extraction (`runs/release142.rst`).
- Release 1.4's own layout-figures check read a floorplan DEF left from an earlier build, because `make gds` does not write `build/flow/floorplan.def` and the own checks, given absolute paths, do not remake it; it gave 51.98% at the floorplan, where the floorplan of release 1.4's sources gives 52.68% (`runs/release141.rst`). `make signoff` builds the file first.
- The kit deck's form of TM2.bR takes the gap between two wide TopMetal2 lines as shielded by their own edges, so the sign-off's DRC alone would not show such a gap; the own deck measures the rule without shielding. The kit's other recommended rules are Pad.fR, which the sign-off runs and notes at the bond pads, and MIM.gR and npn13G2.bR, for devices of which the 115.2 MHz GDS has no shape (no MIM on 36/0, no emitter window on 33/0).
- The moment-record readback lists three records of one case (shapes); other cases list none.
- Release 1.4, from its design review (`doc/design_review.rst`): no bench case reaches exponent 15, where the RTL keeps shifting with exp held (the model now does the same); the spi_cs_n check's fault cases are not in CI, which builds no routed layout; the grade's clock-edge step is calibrated from one pin and judges neither slack nor the macro clock pins after it sizes drivers.
- Release 1.4: the slanted bench case's 1% limit (3.99 cells) also passes the first repair (3.75 cells), so only the released sources fail it; the model's check of the same case is listed as a miss for that reason. Some wrong forms of the merge rule (rounding of f z towards zero, the range of the cell before) would still pass the bench.
- The sign-off's bench runs take 42 and 45 s together in release 1.4.2's release runs (70 to 75 s on release 1.4.1's, on a more loaded machine), over its 40 s guideline, so netlist simulation and mutants run longer; the rain-area and slanted runs run in `make bench_long` and not in the sign-off's bench.
- The grade's least rst_n low time of 125 ns (16 clk and 4 vid_clk periods) is tried on the RTL by the reset runs of `make bench_long` and on the grade's final netlist by `make grade128_reset_levels` (`runs/bench_resets.rst`); the sign-off's bench and netlist simulation of the grade hold rst_n low for 140 ns.
- A frame that rst_n releases in its middle is decoded from its first spi_sclk edge after the rise, and its rest can write a register (a read of CONTROL with a dummy byte of 0xFF writes 0xFE00_0000 to GATE). The documents say so and tell the host to keep spi_sclk low in rst_n (Grodno specification, Metal revisions).
- Cell count: about 71,000 cells against the estimate of 31,000, mostly the labeler's per-label state and merge files and the association unit. The locked limit of 62,000 is twice the estimate, so the size check passes; the project lists this in `signoff/pending` (limit_cells) as a note, not as a sign-off item.
- The spare cells take 2.48% of the final cell area (2.44% on the grade), not the 1.5% aimed at, because the 150 um reach for every kind needs 132 clusters (`runs/spares.rst`). A Metal2 track is not kept free over each tie-high pin, the clusters have no spare antenna diode, no bench run forces a metal revision bit to 1, and the recipes for clocking, resetting and scanning a spare flop are written and not tried.
- Sign-off's extraction does not read the metal fill, which is added to the GDS alone. The project's own extraction with the fill grounded gives the bounds in the table (`runs/fill_timing.rst`).
- Equivalence is proved in func mode only; test mode is covered by the scan shift simulation. The RTL check rests some compare points on random cycles instead of a proof.
- A stuck-at-1 fault on a branch request term keeps a branch open, which no logic test sees. Mutants survive (`runs/mutants.rst`).
- The timing models' report-port arcs are written by the project's generator from full timing, since the timer writes none (`runs/handoff_views.rst`).
- Releases 1.1 to 1.3 keep the three faults that release 1.4 repairs (integration notes, Revisions); the frozen check of release 1.2 starts from release 1.1's final DEF, since sign-off reads database schema 0.129 and the router writes 0.139.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, report format, test mode), floorplan, integration notes with the pad table, design review, release notes |
| `rtl/` | SystemVerilog, one module per file; `grodno` is the chip top with its pads |
| `model/`, `tests/` | reference model, case generator and generated cases, and the fault cases of the own checks |
| `tb/` | self-checking testbench `grodno_tb` |
| `constraints/` | SDC for the modes func, shift and bist, and the layout's tighter func constraints; `constraints/grade128/` the same for the 128 MHz grade |
| `flow/` | pin order and the floorplan, pad, macro, grid, scan, clock, routing, limits, drivers and fill scripts, and the 128 MHz grade's settings, capture, clock-lead and clock-edge scripts |
| `scripts/` | the project's own checks, hand-off views and record generators |
| `signoff/` | sign-off configurations of the 115.2 MHz layout (`grodno.toml`) and the 128 MHz grade (`grodno128.toml`), locked limits and the pending list; `grodno_metal1.toml` is metal revision 1 of release 1.1 |
| `eco/metal1/`, `eco.mk`, `flow/eco_metal1.tcl` | metal revision 1 of release 1.1 (release 1.2): patches against release 1.1's sources, the ECO script and its make rules, which apply to release 1.1 alone and run at commit ea5889f (`make metal1` there); the current build and CI do not use them |
| `runs/` | table of runs, run records, pictures, path and sign-off excerpts, `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The repository builds from its own checkout and the tools installed on the machine: the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check that it makes.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command): model checks, sign-off of sources, bench, coverage and mutants, the long bench runs, the branch cover proof, the flow through detailed placement, the pad table, floorplan and grid checks, the spare and scan-chain fault cases, equivalence of the placed netlist with the RTL, and early sign-off; and for the 128 MHz grade its lock, design and bench at 7.8125 ns, its flow through detailed placement, floorplan and grid checks, equivalence and early sign-off |
| `make placed` | synthesis, floorplan, placement and the placed DEF |
| `make gds` | the 115.2 MHz layout: clock tree, routing, repair, limits stage, drivers stage, fill, final netlist, DEF and GDS with seal ring and fill in `build/flow/final` |
| `make grade128` | the 128 MHz grade: the sources synthesized with `constraints/grade128` and laid out in `build/grade128` (final DEF, netlist and GDS in `build/grade128/final`, and its floorplan DEF) |
| `make signoff` | rebuilds both layouts, then the release run of each followed by its own checks and reset levels, the two side by side (about two and a half hours) |
| `make own_checks CHECK_DEF=... CHECK_SPEF=... CHECK_GDS=...` | the project's own checks on a layout (`checks.mk`), among them `check_cs_race`, the hold of the end of a write against the rise of spi_cs_n |
| `make grade128_own_checks`, `make grade128_reset_levels` | the own checks and the 300-seed reset run on the grade's layout at 7.8125 ns (`GRADE128_CHECK_SPEF` names the parasitics) |
| `make check_cs_race_faults`, `make check_spares_faults`, `make check_scan_chain_faults` | the own checks on broken inputs, each of which must fail |
| `make bench_long` | the testbench's rain-area and slanted-component runs (`plot_rain`, `plot_slant`) on the RTL, too long for the sign-off's bench, and the reset runs at the grade's clocks with rst_n low for 125 ns |
| `make signoff_base` | the whole sign-off run of the 115.2 MHz layout, with the extra DRC rules, and its own checks (`SIGNOFF_FLAGS=--record` to record) |
| `make check_reset_levels CHECK_DEF=build/flow/final/grodno.def CHECK_WORK=build/checks/final` | reset_random from 300 random starts on the final netlist with level-holding cell models (about 15 minutes) |
| `make handoff`, `make grade128_handoff` | the hand-off views in `build/handoff` and `build/handoff_grade128` (integration notes, Views) |
| `make grade128_classes` | worst paths by class and for each macro on a stage's database of the grade (`CLASSES_STAGE`) |
| `make records` | the pictures and worst-path excerpt in `runs/` |

Releases 1.1, 1.2 and 1.3 are built at commit ea5889f, the last whose sources are release 1.2's: `make gds`, `make metal1` and `make grade128` there give their release bytes.

Only `SIGNOFF PASS` from `signoff` is signed off. Items not yet met stand in `signoff/pending`.
