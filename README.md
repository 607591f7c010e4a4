# Grodno

Grodno is the plot extractor and automatic target tracker of a marine navigation radar processor, built as a complete IHP SG13G2 chip. It joins thresholded range cells from the radar's video FPGA into connected components across range and sweeps, turns each closed component into a plot in Cartesian coordinates, associates plots with up to 256 tracks in five parallel gate lanes, updates the tracks with a fixed-gain alpha-beta filter and sends a report for every change of a track. A host reads registers and memories and starts the memory self-test over SPI. The chip runs at 115.2 MHz with a 72-pad ring, nine SRAMs and about 71,000 standard cells.

![Grodno layout](runs/grodno_layout.png)

## Targets and results

Figures are those of release 1.0.1 (commit cf6fc35), from a clean clone of that commit after `make gds THREADS=10` there: the release run `signoff run signoff/grodno.toml --release`, the seventh whole sign-off run `make signoff THREADS=10` with the deck's extra DRC rules (`runs/signoff_full.rst`), and the project's own checks, which `make signoff` runs after the sign-off command on the same final layout with the run's SPEF. The release run and the whole run both ended in SIGNOFF PASS (30 checks passed, record 16 of 16), no part of the deck, main or extra, found a marker, and every own check passed. Later commits add run records, documents and `scripts/pad_pair.py`, and change no layout script or check. Power figures rest on simulated activity with typical Liberty and a typical-only SRAM model and are estimates. Release 1.0 (commit 9d4e9bc, GDS SHA-256 dae2f275...d7af272a) stays buildable; its figures are in `doc/release_notes.rst`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow corner with 5% OCV, func and bist | 8.68 ns | setup slack +0.953 ns; hold +0.079 ns at the fast corner | met |
| Shift mode (25 MHz), setup, hold, recovery and removal | 40 ns | met at every corner; rst_n held high by the scan protocol | met |
| Report port at the receiver | 8 ns setup, 1 ns hold | met in func and bist at every corner | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | met |
| Clock transition | 0.64 ns at every clock pin | worst 0.298 ns (slow corner, every mode) | met |
| Association time, 64 plots and 32 conflicts | 1,000 cycles | 993 (`FIGURE assoc_cycles`, workload) | met |
| Standard-cell instances | about 31,000 (estimate) | 70,865 after synthesis | far above the estimate |
| Die area | at most 7,889,100 um2 | 7,889,076 um2 (2,808.96 by 2,808.54 um) | met |
| Starting utilization | 52% | 52.13% at the floorplan (own figure, core less keep-out); 54.58% final | met |
| Flops behind clock gates | at least 92% | 99.65% | met |
| SRAM chip selects in idle cycles | none but host access | 0 in 79,992 idle cycles | met |
| Idle standard-cell power | at most 15% of full load | 12.6% (estimate) | met |
| Partial-load power, cells and SRAMs | at most 40% of full load | 30.8% (estimate) | met |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | 0.7 mV (0.058%) at sign-off's 6.995 mW, of which 4.96 mW in the core; scaled to the full load of 8.52 mW (cells 5.85, SRAMs 2.67, estimate) 1.20 mV (0.100%), to 1.25 times 1.50 mV (0.125%) | met |
| DRC, main and extra rules, density on | no marker | main rules: no marker (release run and seventh run); extra rules: no marker in any of their six parts (seventh run); 794 Pad.fR at the kit's bond pads noted and not counted by sign-off | met |
| LVS, routing, antennas, crossings, equivalence | clean | clean (LVS 27 of 27) | met |
| Timing with the metal fill (own extraction, fill grounded) | setup and hold met in every mode | setup +0.663 ns, hold +0.072 ns (bounds over fill on all, clock and data nets) | met |
| Whole sign-off and release run | SIGNOFF PASS | release run SIGNOFF PASS (30 passed); whole run with the extra rules SIGNOFF PASS (30 passed, 4 hours 6 minutes) and every own check passed after it | met |
| Coverage | 90% lines and branches | 98.857% lines, 96.742% branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | met |
| Scan shift, BIST and four-state runs on the final netlist | pass | pass (scan shift through four chains, BIST with 9 of 9 faults, four-state) | met |

## Status

Signed off: yes. Release 1.0.1 ended in SIGNOFF PASS in the release run, which leaves the extra rules out as sign-off does over 10,000 cells, and in the whole run `make signoff` with the deck's extra rules, after which every own check passed. The GDS of release 1.0.1 has the SHA-256 06c10f2e3d9f543c7d6466f266fee5cfbfedc2dae15c74eb567ee94da04a91d8, and two builds of its scripts gave the same bytes.

Release 1.0.1 removes the five repair cells that drove no load (the limits stage now fails while one is left), keeps the metal fill 1.2 um from clock wires and off the layers next to them, times the layout with its metal fill by the project's own extraction (`runs/fill_timing.rst`), runs the deck's extra DRC rules in the whole run, writes the report port's arcs into the timing models (`runs/handoff_views.rst`), and runs the reset from 300 random starts on the netlist with cell models that hold the reset level (`runs/reset_levels.rst`).

Closed (`runs/closure.rst`): the shift-mode removal miss (scan protocol and constraints), the slew net (a limits stage on the routed database that fails the build while a violation is left), the power ratios (a branch clock gate for each unit group and one tree balanced through the gates), fill against the seal ring and metal density, the mutant score (reset, test-mode and report-phase runs), and registers that kept their start values through rst_n from random starts. The repair buffers were traced and a trial without the placer's kept repair was made; they serve the library's limits and stay (`runs/repair_growth.rst`).

Open and known weaknesses:

- Cell count: about 71,000 cells against the estimate of 31,000, mostly the labeler's per-label state and merge files and the association unit. The locked limit of 62,000 is twice the estimate, so the size check passes; the project lists this in `signoff/pending` (limit_cells) as a note, not as a sign-off item.
- The deck's extra rules run on one core over the flat die: their part extra0 (179 front-end and remaining rules) took 3 hours 47 minutes, and the whole run with them 4 hours 24 minutes with the own checks, so it must start at the beginning of a session. Release 1.0's GDS has no verdict on extra0, which was stopped after 3 hours 52 minutes with its first 16 rules clean (`runs/signoff_full.rst`).
- Sign-off's extraction does not read the metal fill, which is added to the GDS alone. The project's own extraction with the fill grounded gives setup +0.663 ns and hold +0.072 ns as bounds, against +0.953 and +0.079 ns without it (`runs/fill_timing.rst`).
- Equivalence is proved in func mode only; test mode is covered by the scan shift simulation. The RTL check rests 131 of 35,354 compare points on random cycles instead of a proof.
- From random starts, the RTL leaves rpt_valid at 1 at the end of rst_n in 4 of 300 seeds. The final netlist passes 300 of 300 with cell models that hold the reset level from time zero, and with the kit's models. The SPI frame flags `started` and `ignored`, reset only while spi_cs_n is high, were never seen at 1 in these runs, so their clearing by the reset level is not shown (`runs/reset_levels.rst`).
- A stuck-at-1 fault on a branch request term keeps a branch open, which no logic test sees. Six mutants survive (`runs/mutants.rst`).
- The timing models' report-port arcs are written by the project's generator from full timing, since the timer writes none. A Liberty arc fires at every edge of its kind, while the report port changes at every second one.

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
