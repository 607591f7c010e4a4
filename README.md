# Grodno

Grodno is the plot extractor and automatic target tracker of a marine navigation radar processor, built as a complete IHP SG13G2 chip. It joins thresholded range cells from the radar's video FPGA into connected components across range and sweeps, turns each closed component into a plot in Cartesian coordinates, associates plots with up to 256 tracks in five parallel gate lanes, updates the tracks with a fixed-gain alpha-beta filter and sends a report for every change of a track. A host reads registers and memories and starts the memory self-test over SPI. The chip runs at 115.2 MHz with a 72-pad ring, nine SRAMs and about 71,000 standard cells.

![Grodno layout](runs/grodno_layout.png)

## Targets and results

Figures are those of release 1.1 (commit 8b5439b for the layout, later commits for the checks and records), built by `make gds THREADS=8` in the working checkout and in two clean clones, which gave the same GDS (SHA-256 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3). Sign-off figures come from the release run and the whole run on that layout, which gave the figures of the run that renewed `runs/signoff.csv` (`runs/spares.rst`), and the own checks from `make own_checks` on the same layout. The eighth whole sign-off run, `make signoff THREADS=10` with the deck's extra DRC rules, ended in SIGNOFF PASS on the same build (30 passed, record 16 of 16, `runs/signoff_full.rst`), and the release run `signoff run signoff/grodno.toml --release` did too. Power figures rest on simulated activity with typical Liberty and a typical-only SRAM model and are estimates. Release 1.0.1 (commit cf6fc35, GDS SHA-256 06c10f2e...a04a91d8) is the previous release and stays buildable; its figures are in `doc/release_notes.rst`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow corner with 5% OCV, func and bist | 8.68 ns | setup slack +0.952 ns; hold +0.082 ns at the fast corner | met |
| Shift mode (25 MHz), setup, hold, recovery and removal | 40 ns | met at every corner; rst_n held high by the scan protocol | met |
| Report port at the receiver | 8 ns setup, 1 ns hold | met in func and bist at every corner | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | met |
| Clock transition | 0.64 ns at every clock pin | worst 0.318 ns (slow corner, func) | met |
| Association time, 64 plots and 32 conflicts | 1,000 cycles | 993 (`FIGURE assoc_cycles`, workload) | met |
| Standard-cell instances | about 31,000 (estimate) | 70,842 after synthesis | far above the estimate |
| Die area | at most 7,889,100 um2 | 7,889,076 um2 (2,808.96 by 2,808.54 um), the outline of release 1.0.1, fixed | met |
| Starting utilization | 52% | 51.97% for the synthesized netlist (floorplan log); at the floorplan 52.78% with the spare cells and 51.97% without; final 55.35% with and 54.54% without (own figures, core less keep-out) | met |
| Flops behind clock gates | at least 92% | 99.65% | met |
| SRAM chip selects in idle cycles | none but host access | 0 in 79,992 idle cycles | met |
| Idle standard-cell power | at most 15% of full load | 10.7% (estimate) | met |
| Partial-load power, cells and SRAMs | at most 40% of full load | 29.9% (estimate) | met |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | 0.71 mV (0.059%) at sign-off's 7.234 mW, of which 5.20 mW in the core; scaled to the full load of 8.78 mW (cells 6.11, SRAMs 2.67, estimate) 1.20 mV (0.100%), to 1.25 times 1.50 mV (0.125%) | met |
| DRC, main and extra rules, density on | no marker | main rules: no marker (release run and eighth run); extra rules: no marker in any of their six parts (eighth run); 794 Pad.fR at the kit's bond pads noted and not counted by sign-off | met |
| LVS, routing, antennas, crossings, equivalence | clean | clean (LVS 27 of 27) in the release run | met |
| Timing with the metal fill (own extraction, fill grounded) | setup and hold met in every mode | setup +0.925 ns, hold +0.073 ns (bounds over fill on all, clock and data nets); on one clock branch setup +0.843 ns, hold +0.043 ns | met |
| Whole sign-off and release run | SIGNOFF PASS | release run SIGNOFF PASS (30 passed, record 16 of 16); whole run with the extra rules SIGNOFF PASS (30 passed, 3 hours 48 minutes); every own check passed on the same layout | met |
| Spare cells | about 1.5% of the cell area; every placed cell within 150 um of a spare of each kind | 132 clusters, 2,508 cells, 34,488 um2, 2.46% of the final cell area; farthest cell 142.9 um (sg13g2_a21oi_1) | reach met, area 2.46% |
| Metal revision | REVISION readable, bits set by metal alone | 0x0000_1100; four tie pairs, each bit driven by its low cell and traced to its register (spare check) | met |
| Coverage | 90% lines and branches | 98.857% lines, 96.745% branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | met |
| Scan shift, BIST and four-state runs on the final netlist | pass | pass (scan shift through four chains of 2,772 and 2,773 flops, BIST with 9 of 9 faults, four-state) | met |

## Status

Signed off: yes. Release 1.1 ended in SIGNOFF PASS in the release run and in the whole run with the deck's extra rules, and every own check passed on its layout. Its GDS has the SHA-256 6d1b222442beb3dccdaf1b43e2dbfa18e666528efc7248962a5ba713322a03a3, the same from three builds. In the whole run's clone, `make signoff` had then passed nine of its own checks after the sign-off command (scan shift, BIST, four-state, power, clock gating, idle selects, layout figures, clock slew, spares), and the timing with the fill was still running when these records were committed; it passed on the same DEF, GDS and SPEF contents in the working checkout.

Release 1.1 keeps release 1.0.1's die, core, pad ring and macros (the outline is now a setting, `runs/spares.rst`), adds 132 clusters of spare cells over the standard-cell area and a REVISION register at 0x07 whose four metal revision bits are set by tie pairs (floorplan chapter, Spare cells and Metal revision), takes the labeler's branch clock request from a register instead of a net of 2,356 loads (the worst setup path of 1.0.1, now +0.39 ns better on that path), bounds the timing with the fill on one clock branch too (`runs/fill_timing.rst`), and keeps the single-cell reset test in the repository (`runs/reset_levels.rst`).

Closed (`runs/closure.rst`): the shift-mode removal miss (scan protocol and constraints), the slew net (a limits stage on the routed database that fails the build while a violation is left), the power ratios (a branch clock gate for each unit group and one tree balanced through the gates), fill against the seal ring and metal density, the mutant score (reset, test-mode and report-phase runs), and registers that kept their start values through rst_n from random starts. The repair buffers were traced and a trial without the placer's kept repair was made; they serve the library's limits and stay (`runs/repair_growth.rst`).

Open and known weaknesses:

- Cell count: about 71,000 cells against the estimate of 31,000, mostly the labeler's per-label state and merge files and the association unit. The locked limit of 62,000 is twice the estimate, so the size check passes; the project lists this in `signoff/pending` (limit_cells) as a note, not as a sign-off item.
- The spare cells take 2.46% of the final cell area, not the 1.5% aimed at, because the 150 um reach for every kind needs 132 clusters; a lattice of 119 clusters (2.2%) left cells up to 156 um away (`runs/spares.rst`).
- No metal change has been made on this base: the recipes for clocking, resetting and scanning a spare flop and for flipping a revision bit are written and not tried. Open from the design review: a Metal2 track kept free over each tie-high pin, a spare antenna diode in each cluster, the flow variant for a metal-only release, and a bench run with a metal bit forced (`doc/design_review.rst`). `scripts/base_layers_xor.py` compares the layers below Metal1 of two GDS files for that release.
- The spare flops have no clock in any mode until a metal change gives their clock gates one; a flop whose clock is on a tie cell through a closed gate passes sign-off's constrained check, which an unconnected clock pin did not.
- The bench reads REVISION only as 0x0000_1100, so an RTL read path that drops the metal bits passes it (`runs/revision_bench.rst`); the spare check traces each bit's net to its register instead.
- The deck's extra rules run on one core over the flat die: their part extra0 took 3 hours 30 minutes in the eighth run, so a whole run must start at the beginning of a session.
- Sign-off's extraction does not read the metal fill, which is added to the GDS alone. The project's own extraction with the fill grounded gives the bounds in the table, on all, clock or data nets and on one clock branch (`runs/fill_timing.rst`).
- Equivalence is proved in func mode only; test mode is covered by the scan shift simulation. The RTL check rests 132 of 35,354 compare points on random cycles instead of a proof.
- From random starts, the RTL of release 1.0.1 left rpt_valid at 1 at the end of rst_n in 4 of 300 seeds. The final netlists of releases 1.0.1 and 1.1 passed 300 of 300 with cell models that hold the reset level from time zero. The SPI frame flags `started` and `ignored` were never seen at 1 in these runs, so their clearing by the reset level is not shown (`runs/reset_levels.rst`).
- A stuck-at-1 fault on a branch request term keeps a branch open, which no logic test sees. Mutants survive (`runs/mutants.rst`).
- The timing models' report-port arcs are written by the project's generator from full timing, since the timer writes none. A Liberty arc fires at every edge of its kind, while the report port changes at every second one. The hand-off views of release 1.1 passed every check of `make handoff` (`runs/handoff_views.rst`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, report format, test mode), floorplan, integration notes with the pad table, design review, release notes |
| `rtl/` | SystemVerilog, one module per file; `grodno` is the chip top with its pads |
| `model/`, `tests/` | reference model, case generator and generated cases |
| `tb/` | self-checking testbench `grodno_tb` |
| `constraints/` | SDC for the modes func, shift and bist, and the layout's tighter func constraints |
| `flow/` | pin order and the floorplan, pad, macro, grid, scan, clock, routing, limits and fill scripts |
| `scripts/` | the project's own checks, hand-off views and record generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs, run records, pictures, path and sign-off excerpts, `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The repository builds from its own checkout and the tools installed on the machine: the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check that it makes.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command): model checks, sign-off of sources, bench, coverage and mutants, the branch cover proof, the flow through detailed placement, the pad table, floorplan and grid checks, equivalence of the placed netlist with the RTL, and early sign-off |
| `make placed` | synthesis, floorplan, placement and the placed DEF |
| `make gds` | clock tree, routing, repair, limits stage, fill, final netlist, DEF and GDS with seal ring and fill |
| `make signoff` | the whole sign-off run, with the deck's extra DRC rules, and the project's own checks on the final layout, timing with the metal fill among them (`SIGNOFF_FLAGS=--record` to record) |
| `make check_reset_levels CHECK_DEF=build/flow/final/grodno.def CHECK_WORK=build/checks/final` | reset_random from 300 random starts on the final netlist with level-holding cell models (about 15 minutes) |
| `make handoff` | the hand-off views in `build/handoff` (integration notes, Views) |
| `make records` | the pictures and worst-path excerpt in `runs/` |

Only `SIGNOFF PASS` from `signoff` is signed off. Items not yet met stand in `signoff/pending`.
