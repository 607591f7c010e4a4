# Grodno

Grodno is the plot extractor and automatic target tracker of a marine navigation radar processor, built as a complete IHP SG13G2 chip. It joins thresholded range cells from the radar's video FPGA into connected components across range and sweeps, turns each closed component into a plot in Cartesian coordinates, associates plots with up to 256 tracks in five parallel gate lanes, updates the tracks with a fixed-gain alpha-beta filter and sends a report for every change of a track. A host reads registers and memories and starts the memory self-test over SPI. The chip runs at 115.2 MHz with a 72-pad ring, nine SRAMs and about 71,000 standard cells.

![Grodno layout](runs/grodno_layout.png)

## Targets and results

Figures come from the second whole sign-off run of `runs/signoff_full.rst`, on the layout built from a clean clone of commit 0b834fe (RTL frozen at 7862030), from CI on commit c3dfdf8 for the mutants, and from the project's own checks (`make own_checks`) on the final netlist of that layout. Power ratios rest on simulated activity with typical Liberty and are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow corner with 5% OCV, func and bist | 8.68 ns | setup slack +0.747 ns; hold +0.097 ns at the fast corner | met |
| Shift mode (25 MHz), setup and hold | 40 ns | setup +16.28 ns; removal of rst_n misses by 2.560 ns (slow) | open |
| Report port at the receiver | 8 ns setup, 1 ns hold | met in func and bist at both corners | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 3 pins of one net at 2.873 ns against 2.507 ns (slow) | open |
| Association time, 64 plots and 32 conflicts | 1,000 cycles | 993 (`FIGURE assoc_cycles`, workload) | met |
| Standard-cell instances | about 31,000 (estimate) | 70,863 after synthesis, 67,130 logic cells | far above the estimate |
| Starting utilization | 52% | 51.97% at the floorplan at RTL freeze (own figure, core less keep-out) | met |
| Flops behind clock gates | at least 92% | 99.45% | met |
| SRAM chip selects in idle cycles | none but host access | 0 in 79,992 idle cycles | met |
| Idle standard-cell power | at most 15% of full load | 46.3% (estimate) | open |
| Partial-load power, cells and SRAMs | at most 40% of full load | 51.3% (estimate) | open |
| Static IR drop at full load | 1.6% (2% at 1.25 times) | 0.068% at 10.21 mW | met |
| DRC (main rules) | no marker | 68 markers: fill near the seal-ring corners, metal density | open |
| LVS, routing, antennas, crossings, equivalence | clean | clean | met |
| Coverage | 90% lines and branches | 98.8% lines, 96.6% branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20) | open |
| Scan shift, BIST and four-state runs on the final netlist | pass | pass | met |

## Status

Signed off: no. The last whole run ended in SIGNOFF FAIL, with electrical failed and mutants, DRC, shift-mode slack and the run record open. Every miss stands in `signoff/pending` with its figure.

Closed: specification, reference model, full RTL at LANES = 5, testbench with twelve runs, constraints for the three modes, floorplan, pad ring, power grid, scan, clock tree, routing, GDS with seal ring and fill, equivalence, LVS, IR drop, timing in func and bist.

Open:

- Shift-mode removal from rst_n: the 0 ns input delay of rst_n in shift meets about 2.7 ns of clock insertion, and the repair that would fix it broke func setup.
- DRC: Activ and GatPoly fill within the rule distance of the seal ring's corner shapes, and metal density under 35% globally on Metal2 and under 25% in some windows on Metal1 to Metal5, because the kit's metal fill leaves the core rows empty.
- Mutants: 24 of 30 caught over all modules. The six survivors act only in test mode, are hidden by the initialization walk, capture equal data half a cycle early, move only the phase of the report clock after reset, or serve a read whose data never reaches spi_miso; no test at the pins was found for them.
- Power: idle and partial-load ratios miss, mostly clock-tree power into 156 clock gates that run at idle. A second level of gating per unit is the planned fix.
- Slew: one net left by the routed repair after its first session, for the next ECO round.
- Cell count: about 71,000 cells against the estimate of 31,000, mostly the labeler's per-label state and merge files and the association unit. At RTL freeze the core is 2,083.20 by 2,082.78 um and the die 2,808.96 by 2,808.54 um.
- The deck's extra DRC rules were not run (`[decks] extra_rules = false`).
- The run record `runs/signoff.csv` has no row yet (a whole run with `--record`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, report format), floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `grodno` is the chip top with its pads |
| `model/`, `tests/` | reference model, case generator and generated cases |
| `tb/` | self-checking testbench `grodno_tb` |
| `constraints/` | SDC for the modes func, shift and bist |
| `flow/` | pin order and the floorplan, pad, macro, grid, scan, clock, routing and finishing scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs, run records, layout picture and sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The repository builds from its own checkout and the tools installed on the machine: the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check that it makes.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command): model checks, sign-off of sources, bench, coverage and mutants, the flow through detailed placement, the floorplan and grid checks, equivalence of the placed netlist with the RTL, and early sign-off of the constraints |
| `make placed` | synthesis, floorplan, placement and the placed DEF |
| `make final` | clock tree, routing, repair, fill, final netlist, DEF and GDS with seal ring |
| `make signoff` | the whole sign-off run and the project's own checks on the final netlist |
| `make handoff` | GDS, final netlist, SPEF, SDC, abstract LEF and slow-corner Liberty in `build/handoff` |

Only `SIGNOFF PASS` from `signoff` is signed off. Items not yet met stand in `signoff/pending`.
