# Grodno

Grodno is the plot extractor and automatic target tracker of a marine navigation radar processor, built as a complete IHP SG13G2 chip. It joins thresholded range cells from the radar's video FPGA into connected components across range and sweeps, turns each closed component into a plot in Cartesian coordinates, associates plots with up to 256 tracks in five parallel gate lanes, updates the tracks with a fixed-gain alpha-beta filter and sends a report for every change of a track. A host reads registers and memories and starts the memory self-test over SPI. The chip runs at 115.2 MHz with a 72-pad ring, nine SRAMs and about 71,000 standard cells, and in a 128 MHz speed grade on a layout of its own.

![Grodno layout](runs/grodno_layout.png)

## Releases

| Release | REVISION | Layout | GDS SHA-256 | Build |
|---|---|---|---|---|
| 1.3, 128 MHz grade | 0x0000_1101 | commit 22b397c (new layout, release 1.2's function) | 9db7dcfce2d49ef0adb6c9a834f43d088630c16bdb4d512dbe85378559113184 | `make grade128 THREADS=8` |
| 1.2, metal revision 1 | 0x0000_1101 | commit 8a5299d (ECO on 1.1) | 976e32e73123bce2664d3b2ccb31ccf4e7e9d6109a51f23e163a4ca536e7dcf2 | `make metal1 THREADS=8` |
| 1.1, base of 1.2 | 0x0000_1100 | commit 8b5439b | 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3 | `make gds THREADS=8` |
| 1.0.1, previous base | none | commit cf6fc35 | 06c10f2e3d9f543c7d6466f266fee5cfbfedc2dae15c74eb567ee94da04a91d8 | `make gds` at that commit |

Release 1.2 is metal revision 1 of release 1.1: a change of metal and vias alone that makes rst_n reset the SPI frame's start flags. On release 1.1 those flags are reset only by spi_cs_n high, so a board that holds spi_cs_n low through power-up and rst_n can have its first frame after rst_n ignored (spi_miso reads 0, a write is lost); the bench shows it in 226 of 300 random starts of the 1.1 netlist (`runs/metal1.rst`). Boards with release 1.1 must raise spi_cs_n for 40 ns after rst_n before the first frame (integration notes, Revisions). The frozen RTL, bench, constraints and flow scripts of release 1.1 are unchanged, so `make gds` still builds the 1.1 GDS byte for byte; the revision is a script on its final database (`flow/eco_metal1.tcl`) with the RTL and bench changes as patches in `eco/metal1/`, applied to a copy, and has its own sign-off configuration, `signoff/grodno_metal1.toml`.

Release 1.3 is the 128 MHz speed grade: release 1.2's function laid out again on every layer at a core clock of 7.8125 ns, for radars whose range cells run at 32 MHz, on release 1.1's die, pads, pin order, keep-out, macros, grid and spare clusters. It is the level `grodno128` with its own locked limits and sign-off configuration (`signoff/grodno128.toml`), constraints (`constraints/grade128`), flow settings (`flow/grade128.mk`) and make rules (`grade128.mk`), none of which the stages of releases 1.1 and 1.2 read, so those still build to their release bytes. Its layout places every macro's capture registers at the macro's data pins and gives each macro a clock lead from the structure of its tree (`runs/grade128.rst`). For a board the grade changes the clock frequencies and the report port's timing alone: the data change 3.906 ns after the rise of rpt_clk instead of 4.34 ns (integration notes, Board timing). It reads the same REVISION as release 1.2 and is told apart by its marking.

## Targets and results

Figures are those of release 1.2 (metal revision 1) unless marked 1.1. Sign-off figures come from `make signoff THREADS=8` on the working checkout at commit 5ee9945 (started 17:38:20 UTC on 25 December; layout inputs those of 8a5299d): the release runs of the rebuilt base (`signoff/grodno.toml --release`) and of the revision (`signoff/grodno_metal1.toml --release`) and the project's own checks on both layouts, beside the whole run of the revision with the deck's extra DRC rules (`runs/metal1.rst`). The run ended at 21:38:20 with every verdict SIGNOFF PASS and every own check passed; its lowest free memory was 715 MB. Power figures rest on simulated activity with typical Liberty and a typical-only SRAM model and are estimates. The 128 MHz grade's figures come from its release run (`signoff run signoff/grodno128.toml --release -j 4`, working checkout at commit c804a68, layout of commit 22b397c, 00:27:05 to 01:47:28 UTC on 26 December), from `make grade128_own_checks` and `make grade128_reset_levels` on the same layout with the parasitics of its recorded run, and from `scripts/timing_classes.tcl` on those parasitics for the report port (`runs/grade128.rst`).

| Target | Limit | Release 1.2 | 128 MHz grade (release 1.3) | Status (1.2 / grade) |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV, func and bist | 8.68 ns; 7.8125 ns on the grade | setup slack +0.952 ns; hold +0.082 ns at the fast corner (1.1: the same) | setup slack +0.556 ns; hold +0.096 ns at the fast corner | met |
| Shift mode (25 MHz), setup, hold, recovery and removal | 40 ns | met at every corner; rst_n held high by the scan protocol | met at every corner (release run) | met |
| Report port at the receiver | 8 ns setup, 1 ns hold | met in func and bist at every corner | met: setup +1.258 ns at the slow corner, hold +2.717 ns at the fast corner (timing by class on the release run's layout) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | no pin over a limit (electrical 28 of 28) | met |
| Clock transition | 0.64 ns; 0.59 ns on the grade | worst 0.318 ns (slow corner, func) | worst 0.314 ns (slow corner, func) | met |
| Association time, 64 plots and 32 conflicts | 1,000 cycles | 993 (`FIGURE assoc_cycles`, workload) | 993 at 7.8125 ns | met |
| Standard-cell instances | about 31,000 (estimate) | 70,883 after synthesis of the patched sources (1.1: 70,842) | 71,326 after synthesis (71,258 by sign-off's count) | far above the estimate |
| Die area | at most 7,889,100 um2 | 7,889,076 um2 (2,808.96 by 2,808.54 um), the outline of release 1.0.1, fixed | 7,889,076 um2, release 1.1's outline | met |
| Starting utilization | 52% | 52.78% at the floorplan with the spare cells, 51.97% without; final 55.35% with and 54.54% without (own figures, core less keep-out; unchanged by the revision) | 52.03% at the floorplan for the synthesized netlist (floorplan log), 52.89% with the spare cells; final 55.95% with them | met |
| Flops behind clock gates | at least 92% | 99.65% | 99.65% | met |
| SRAM chip selects in idle cycles | none but host access | 0 in 79,992 idle cycles | 0 in 79,997 idle cycles | met |
| Idle standard-cell power | at most 15% of full load | 10.7% (estimate) | 11.4% (estimate) | met |
| Partial-load power, cells and SRAMs | at most 40% of full load | 29.9% (estimate) | 30.2% (estimate) | met |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | 0.71 mV (0.059%) at sign-off's 7.234 mW (1.1: the same); scaled to full load (cells 6.11 mW, SRAMs 2.67 mW, estimate) and 1.25 times as in release 1.1, 1.20 mV (0.100%) and 1.50 mV (0.125%) | 0.75 mV (0.062%) at sign-off's 7.813 mW (estimate) | met |
| DRC, main and extra rules, density on | no marker | no marker in the main rules or in any of the six parts of the extra rules (revision's whole runs at 2cf9c12 and 5ee9945; 794 Pad.fR at the kit's bond pads noted and not counted, as in 1.1); release runs: no marker in the main rules | no marker in the main rules and density (release run); the extra rules not yet run on the grade | met / main rules met, extra rules open |
| LVS, routing, antennas, crossings, equivalence | clean | clean (LVS 27 of 27, crossings 13 of 13, equiv 6 of 6, rtl 7 of 7) | clean (LVS 27 of 27, crossings 13 of 13, equiv 6 of 6, rtl 7 of 7) | met |
| Change of metal alone | base layers, pins and outline of 1.1; no cell added, removed, moved or resized | frozen check: base_layers, pins, pin_order, outline 0 changes; 0 cells added, removed, moved, resized; 4 nets rerouted; 21 layers below Metal1 equal to 1.1's GDS | not applicable (new layout of all layers) | met / n/a |
| Timing with the metal fill (own extraction, fill grounded) | setup and hold met in every mode | setup +0.925 ns, hold +0.073 ns (bounds over fill on all, clock and data nets); on one clock branch setup +0.843 ns, hold +0.043 ns (1.1: the same) | setup +0.434 ns, hold +0.101 ns (fill on all nets); on one clock branch setup +0.361 ns, hold +0.056 ns | met |
| Whole sign-off and release run | SIGNOFF PASS | revision: release run SIGNOFF PASS grodno-metal1, 31 passed, record 16 of 16 (18:55:45 to 20:09:28); whole run with the extra rules SIGNOFF PASS grodno-metal1, 31 passed, record 16 of 16 (17:38:20 to 21:38:20); base: release run SIGNOFF PASS, 30 passed, record 16 of 16 (17:38:20 to 18:55:45) | release run SIGNOFF PASS grodno128, 30 passed, record 16 of 16 (00:27 to 01:47 UTC on 26 December, commit c804a68); no whole run with the extra rules yet | met / release run met, whole run open |
| Spare cells | about 1.5% of the cell area; every placed cell within 150 um of a spare of each kind | 132 clusters, 2,508 cells, 2.46% of the final cell area, none used by the revision; farthest cell 142.9 um from an unused spare (sg13g2_a21oi_1) | release 1.1's 132 clusters, 2,508 cells, 2.41% of the final cell area, all unused; farthest cell 142.5 um from a spare (sg13g2_a21oi_1) | reach met, area 2.46% / reach met, area 2.41% |
| Metal revision | REVISION readable, bits set by metal alone | 0x0000_1101: bit 0 on `u_rev_bit0_hi`, traced to its register (spare check with revision 0001) | 0x0000_1101, bit 0 joined in the RTL (spare check with revision 0001) | met |
| SPI after rst_n with spi_cs_n held low | first frame served from any start | served: bench 12 of 12 runs, sign-off netlist simulation from three random starts and all ones, and 300 of 300 level-model starts of the revision's final netlist (1.1: first frame ignored in 226 of 300) | served: bench 12 of 12 runs at 7.8125 ns, sign-off netlist simulation, 300 of 300 level-model starts of the grade's final netlist at 7.8125 ns | met |
| Coverage | 90% lines and branches | 98.857% lines, 96.745% branches (revision's whole run) | 98.857% lines, 96.745% branches (release run) | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | 90% (27 of 30), 85% (17 of 20) | met |
| Scan shift, BIST and four-state runs on the final netlist | pass | pass (scan shift through four chains of 2,772 and 2,773 flops, 132 unused spare flops off the chains, BIST with 9 of 9 faults, four-state) | pass (four chains of 2,772 and 2,773 flops in the stitch report's order, BIST 9 of 9 faults, four-state) | met |

## Status

Signed off: releases 1.1 and 1.2. `make signoff THREADS=8` at commit 5ee9945 (started 17:38:20 UTC on 25 December) checked that the rebuilt base's GDS and DEF are release 1.1's, and gave: the base's release run SIGNOFF PASS grodno with 30 checks passed (ended 18:55:45); the revision's release run SIGNOFF PASS grodno-metal1 with 31 checks passed and record 16 of 16 (ended 20:09:28), frozen (base_layers, pins, pin_order and outline unchanged), goals (no cell added, removed, moved or resized), equiv, rtl, bench, gatesim from three random starts and all ones, slack, LVS and DRC among them; every own check passed on both layouts, with reset levels 300 of 300 on each and the revision's 21 layers below Metal1 equal to the base's (ended 21:11:46); and the revision's whole run with the deck's extra DRC rules SIGNOFF PASS grodno-metal1 with 31 checks passed and record 16 of 16 (ended 21:38:20), with no DRC marker in the main rules, density or any of the six parts of the extra rules (863 rules; 794 Pad.fR at the kit's bond pads noted and not counted, as in 1.1). The lowest free memory in the run was 715 MB. The previous `make signoff` (commit 2cf9c12) gave the same two verdicts for the base's release run and the revision's whole run with the extra rules, with no DRC marker in the main rules or any part of the extra rules. The ECO script changed after the run (commit 06898ce: it now stops on a cell left without a load that it does not expect, and on negative slack) and builds the same GDS bytes. Release 1.1 stays signed off by its release run and eighth whole run (`runs/signoff_full.rst`).

The revision's GDS has the SHA-256 976e32e73123bce2664d3b2ccb31ccf4e7e9d6109a51f23e163a4ca536e7dcf2 from the working checkout and four clean builds (clones of 5050392 twice, of 5a23e6f, and of 5ee9945 with the ECO script of 06898ce), and its 21 layers below Metal1 equal release 1.1's. The fault and the fix are shown by the bench on both revisions: on the 1.1 sources the first frame after rst_n with spi_cs_n held low fails in 34 of 40 random starts of the sign-off's simulator, 226 of 300 level-model starts of the final netlist and every start of sign-off's netlist simulation; on the revision it passes in the sign-off's bench, in every start of sign-off's netlist simulation and in 300 of 300 level-model starts of its final netlist; the 40-seed runs of the RTL were not repeated on the revision (`runs/metal1.rst`). The hand-off views of release 1.2 (`make handoff_metal1`) were built and checked against its layout; its LEF equals release 1.1's. The design review has a section for the revision with 16 rows by a reader with no part in it (`doc/design_review.rst`).

Release 1.3, the 128 MHz grade, is not yet signed off: its release run ended in SIGNOFF PASS grodno128 with 30 checks passed and record 16 of 16 (equiv, rtl, bench and gatesim at 7.8125 ns, slack, LVS, DRC main rules and density, IR and power among them; 00:27:05 to 01:47:28 UTC on 26 December, layout of commit 22b397c), every own check passed on its layout, and two clean clones of 22b397c built the same GDS (9db7dcfc...) and DEF (eeb9a579...) as the working checkout. Not yet run: the grade's whole run with the deck's extra DRC rules and the `make signoff` that rebuilds the three levels and runs it beside the three release runs and the own checks of the three layouts (about six hours, to be started at the beginning of a session). A clean clone of commit 07ba37c rebuilt release 1.1's GDS and DEF and release 1.2's GDS to their release SHA-256 with the parametrized Makefile. On the same clean clone, with the committed configurations, the release runs of release 1.1 (`signoff run signoff/grodno.toml --release -j 4`) and release 1.2 (`signoff/grodno_metal1.toml`) side by side ended in SIGNOFF PASS grodno (30 passed, record 16 of 16) and SIGNOFF PASS grodno-metal1 (31 passed, record 16 of 16), 01:55:41 to 03:12:02 UTC on 26 December. The hand-off views of the grade (`make grade128_handoff`) pass their checks; the LEF's header, size and all 42 pins equal release 1.1's byte for byte, and only the obstruction shapes, which are the grade's own wires, differ.

Open and known weaknesses:

- Release 1.3: the whole run with the extra DRC rules and `make signoff` over three levels have not been run (above). The grade's hand-off views take the extraction of a sign-off run of their own on the released layout, since no whole run has judged it.
- Release 1.3: CI with the grade's steps took 21 min 2 s on a clean clone of commit b092ee7 with an empty HOME and THREADS=6 (20 passed), about a minute over the 20-minute aim, on a machine that was running a release run and the grade's own checks at the same time. No step was dropped.
- Release 1.3, from its design review (`doc/design_review.rst`): the lead cannot climb past an inverter of the other edge, so its reach depends on the tree that the builder makes; it is chosen with placement parasitics before the routing-stage repair; no equivalence run follows the clock tree in CI (sign-off's equivalence of the final netlist covers the lead's reconnections); the timing by class drops the three antenna diodes that the flow's netlist lacks; hold cells that the lead makes needless are not taken out.
- Release 1.3: the own checks of all levels write the same rows of `signoff/pending`, so a pass on one level clears a miss of another; the four-state check simulates the base's RTL beside each netlist, and the power and idle-select runs use the frozen bench without the revision's bench patches, as for release 1.2.
- Release 1.3: the minimum rst_n low time of 16 clk and 4 vid_clk periods is 125 ns at 128 MHz; the bench holds rst_n low for 140 ns in every run and never tries 125 ns.

- A frame that rst_n releases in its middle is decoded on release 1.2 from its first spi_sclk edge after the rise, and its rest can write a register (a read of CONTROL with a dummy byte of 0xFF writes 0xFE00_0000 to GATE); release 1.1 ignored such a frame where its flags started known. The documents say so and tell the host to keep spi_sclk low in rst_n. The bench shows a frame's rest after the rise writing GATE (select_late_write); no case sends a read whose rest becomes a write. The specification (Metal revisions) gives why no logic can both ignore such a frame and serve the first frame after a reset with spi_cs_n held low from every start state.
- The revision's bench patch turns off the spi_miso check of the write frames of reset_cycles, because bits after the rise of rst_n form a read of ID at two points.
- The frozen check starts from the base's final DEF, since sign-off reads database schema 0.129 and the router writes 0.139 (tried again with signoff 1.6d: the same); `make signoff` checks that DEF's SHA-256 and the base GDS's.
- The ECO script's broken-input cases (`make check_eco_metal1_faults`) need the rebuilt base database and are not in CI.
- The hand-off views of release 1.2 take the parasitics of the revision's whole run of commit 2cf9c12, which judged the same DEF and GDS.
- Cell count: about 71,000 cells against the estimate of 31,000, mostly the labeler's per-label state and merge files and the association unit. The locked limit of 62,000 is twice the estimate, so the size check passes; the project lists this in `signoff/pending` (limit_cells) as a note, not as a sign-off item.
- The spare cells take 2.46% of the final cell area, not the 1.5% aimed at, because the 150 um reach for every kind needs 132 clusters (`runs/spares.rst`).
- Open from the design review of release 1.1: a Metal2 track kept free over each tie-high pin (bit 0 had one; bits 1 to 3 have other nets' Metal2 over or beside their pins or loads), a spare antenna diode in each cluster, and a bench run with a metal bit forced (bits 1 to 3 are still never 1).
- The spare flops have no clock in any mode until a metal change gives their clock gates one; the recipes for clocking, resetting and scanning a spare flop are written and not tried (revision 1 used no spare).
- The deck's extra rules run on one core over the flat die: their part extra0 takes about three and a half hours, so a whole run must start at the beginning of a session.
- Sign-off's extraction does not read the metal fill, which is added to the GDS alone. The project's own extraction with the fill grounded gives the bounds in the table (`runs/fill_timing.rst`).
- Equivalence is proved in func mode only; test mode is covered by the scan shift simulation. The RTL check rests some compare points on random cycles instead of a proof.
- A stuck-at-1 fault on a branch request term keeps a branch open, which no logic test sees. Mutants survive (`runs/mutants.rst`).
- The timing models' report-port arcs are written by the project's generator from full timing, since the timer writes none (`runs/handoff_views.rst`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, report format, test mode), floorplan, integration notes with the pad table, design review, release notes |
| `rtl/` | SystemVerilog, one module per file; `grodno` is the chip top with its pads |
| `model/`, `tests/` | reference model, case generator and generated cases |
| `tb/` | self-checking testbench `grodno_tb` |
| `constraints/` | SDC for the modes func, shift and bist, and the layout's tighter func constraints; `constraints/grade128/` the same for the 128 MHz grade |
| `flow/` | pin order and the floorplan, pad, macro, grid, scan, clock, routing, limits and fill scripts, and the 128 MHz grade's settings, capture and clock-lead scripts |
| `scripts/` | the project's own checks, hand-off views and record generators |
| `signoff/` | sign-off configurations of release 1.1 (`grodno.toml`), metal revision 1 (`grodno_metal1.toml`) and the 128 MHz grade (`grodno128.toml`), locked limits and the pending list |
| `eco/metal1/` | metal revision 1: RTL and bench patches against the frozen sources, and the lists of used spare pins and unscanned flops |
| `runs/` | table of runs, run records, pictures, path and sign-off excerpts, `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The repository builds from its own checkout and the tools installed on the machine: the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check that it makes.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command): model checks, sign-off of sources, bench, coverage and mutants, lock, design and bench of metal revision 1 on its patched copy, the branch cover proof, the flow through detailed placement, the pad table, floorplan and grid checks, equivalence of the placed netlist with the RTL, and early sign-off; and for the 128 MHz grade its lock, design and bench at 7.8125 ns, its flow through detailed placement, floorplan and grid checks, equivalence and early sign-off |
| `make placed` | synthesis, floorplan, placement and the placed DEF |
| `make gds` | clock tree, routing, repair, limits stage, fill, final netlist, DEF and GDS with seal ring and fill |
| `make metal1` | release 1.2: the base, the patched copy of the sources and its synthesis, the ECO on the base's final database, and the revision's DEF, netlist and GDS in `build/metal1/final` |
| `make grade128` | release 1.3, the 128 MHz grade: release 1.2's patched sources synthesized with `constraints/grade128` and laid out in `build/grade128` (final DEF, netlist and GDS in `build/grade128/final`, and its floorplan DEF) |
| `make grade128_own_checks`, `make grade128_reset_levels` | the own checks and the 300-seed reset run on the grade's layout at 7.8125 ns (`GRADE128_CHECK_SPEF` names the parasitics) |
| `make grade128_handoff` | the grade's hand-off views in `build/handoff_grade128` |
| `make grade128_classes` | worst paths by class and for each macro on a stage's database of the grade (`CLASSES_STAGE`) |
| `make signoff` | rebuilds the three levels and fails unless the base's GDS and DEF and the revision's GDS are releases 1.1's and 1.2's; then, beside the grade's whole run with the deck's extra DRC rules, the release runs of the base, the revision and the grade one after another and the own checks of the three layouts one at a time (about six hours; not yet run with the grade) |
| `make check_eco_metal1_faults` | the ECO script on broken inputs and on revision bit 2, each in a flow variant of its own (under a minute once the base is built) |
| `make handoff_metal1` | the hand-off views of release 1.2 in `build/handoff_metal1`, from the revision's sign-off run in `build/signoff/metal1` |
| `make signoff_base` | the whole sign-off run of the base alone, with the extra DRC rules, and its own checks (`SIGNOFF_FLAGS=--record` to record) |
| `make check_reset_levels CHECK_DEF=build/flow/final/grodno.def CHECK_WORK=build/checks/final` | reset_random from 300 random starts on the final netlist with level-holding cell models (about 15 minutes) |
| `make handoff` | the hand-off views in `build/handoff` (integration notes, Views) |
| `make records` | the pictures and worst-path excerpt in `runs/` |

Only `SIGNOFF PASS` from `signoff` is signed off. Items not yet met stand in `signoff/pending`.
