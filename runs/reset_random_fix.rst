Reset from random start states
==============================

This RTL change after the freeze has its reason in a failing bench run. The testbench's run reset_random, started by hand as ``+test=reset_random +verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 24, failed for seeds 2, 4, 5, 8, 9, 10, 16, 20, 21 and 24 on the RTL of commit f6a0b39, as the record Reset, test-mode and report-phase runs lists under Misses and weaknesses. The Grodno specification (Resets) has rst_n clear every domain and SPI return zeros while rst_n is low.

Cause
-----

Both misses have one cause. A register written as ``always_ff @(posedge clk or negedge rst_n)`` takes its reset in simulation only on a falling edge of the reset, or on a clock edge while the reset is low. A reset net that is already low when the simulation starts has no falling edge, so a register behind a closed clock gate keeps its random start value. On silicon the level of the reset holds the register, so only the RTL and simulations of the netlist from a random start are affected.

- SPI. The frame reset (rst_n low or spi_cs_n high) is low from time zero, because spi_cs_n starts high, and spi_sclk does not run between frames. spi_miso, the bit count and the command therefore keep their start values until spi_cs_n first rises. A start with spi_miso at 1 drives 1 through rst_n and up to the first spi_sclk edge (seeds 2, 4, 5, 8, 9, 10, 16 and 24). A start with the bit count away from 0 misreads the first frame. That showed in seeds 91, 135 and 331 of a run of 400 seeds once spi_miso alone was held at 0, as ``STATUS in the walk from a random start: register 02 reads 011d493c``.
- Pipeline. The pipeline reset comes from pipe_rst_q of the reset sequencer in ``clock_reset``. A start in BIST (seeds 4 and 21, with bist_busy from a random state of ``mbist``) or in the soft-reset phase with running set and the sequencer's gate closed (seed 20) holds it low from time zero until the walk starts at 265 ns, so it never falls. The pipeline's branch and register-group gates are closed for most of that time, and most of its registers keep their start values. With seed 20 at the end of rst_n the association unit held form_busy, scan_busy and next_valid at 1 with its branch enable at 0, and the report queue held three occupied entries. After the walk these gave plots, refused initializations and records with no video sent.

Fix
---

The pipeline now takes clk while the core is in reset, as the configuration registers of ``host_regs`` already did. In ``grodno_core`` the net pipeline_test_enable, scan_en or the inverted core reset, drives the test enable of the branch gates of the labeler, centroid, association, track and queue groups, and the scan_en port of ``labeler``, ``moment_acc``, ``centroid``, ``plot_queue``, ``assoc``, ``track_filter``, ``track_mgr`` and ``report_queue``. While rst_n holds the core in reset, every gate of these units passes clk and their macros are disabled, as in scan shift. Each register then takes the pipeline reset, which the sequencer holds low at that time, on the next clk edge. Outside rst_n the net equals scan_en, so a soft reset and BIST, whose pipeline reset does fall, are unchanged.

The video receiver's read side takes the core reset into the enable of its output gate instead, because its scan_en port also reaches the vid_clk side. Its clock request is that enable, so the labeler branch covers it. ``report_tx`` keeps scan_en. Its control gate enable holds every register whose start value matters, and the gate on rpt_launch must stay closed in reset so that rpt_valid and rpt_d hold until their delayed reset.

In ``spi_slave`` the bit count is read through position, which is 0 until armed is set, and the output is spi_miso and armed. armed is reset by rst_n directly and set by the first spi_sclk edge after it, so its reset has an edge in every run. On silicon the count and spi_miso are 0 whenever armed is 0, so the pins behave as before. The flop keeps the name spi_miso that the sign-off's crossing list uses, and the module's output port is now miso.

Results
-------

The seed runs used the bench that the sign-off built in each folder, once from commit f6a0b39 and once with this change.

.. list-table::
   :header-rows: 1

   * - Seeds of reset_random
     - f6a0b39
     - This change
   * - 1, 3, 6, 7, 11 to 15, 17 to 19, 22, 23
     - pass
     - pass
   * - 2, 5, 8, 9, 10, 16, 24
     - fail, 2 errors, ``spi_miso 1 at the end of rst_n`` and ``spi_miso is 1 at bit 0 outside the read data``
     - pass
   * - 4
     - fail, 30 errors, the same two, then ``register 04 reads 00000002`` and ``register 19 reads 000019f9`` after the walk, and records that the model does not give
     - pass
   * - 20, 21
     - fail, 7 errors, ``register 04 reads 00000002``, ``register 19 reads 000019f9``, ``quick: 0 of 2 records received``, PLOTS 62 and 67 where the case has 2
     - pass
   * - 1 to 400
     - 121 fail
     - 400 pass
   * - 1 to 300 in the four-state simulator (``tools/gate_sim.sh`` with a random two-state start of ``grodno``)
     - 36 fail, among them 5, 16 and 20 (seed 20 with ``PLOTS is 61, expected 2`` and ``TRACKS_LIVE is 17, expected 2``)
     - 4 fail (86, 198, 228 and 249, see below)

.. list-table::
   :header-rows: 1

   * - Check
     - Command or method
     - f6a0b39
     - This change
   * - Lint
     - ``verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME`` on the files of design.json, with the kit models of the sign-off's design check
     - pad supply pins, one include path and the macro models' specify blocks
     - the same warnings, none new
   * - Design and bench
     - ``signoff run signoff/grodno.toml --only design,bench,coverage -j 4 --out build/rtl_reset/bench``
     - design 14 of 14, bench 17 of 17, 12 runs BENCH PASS in 41 s
     - design 14 of 14, bench 17 of 17, 12 runs BENCH PASS in 42 s, association time 993 cycles
   * - Coverage, same command
     - lines and branches
     - 98.893% (2,680 of 2,710), 96.959% (861 of 888)
     - 98.857% (2,680 of 2,711), 96.742% (861 of 890)
   * - Cover proof of the branch gates
     - ``scripts/branch_cover.sh build/rtl_reset/branch_cover``, the step of make branch_cover
     - 163 of 163, as the record Branch clock gates gives
     - ``CHECK branch_cover: PASS 163 of 163 implications proved``
   * - Synthesis
     - ``make synth BUILD=build/rtl_reset/flow THREADS=4``, and the same on an export of f6a0b39
     - 71,035 cells, 11,089 registers, 159 clock gates, worst setup slack -1.370 ns
     - 70,933 cells, 11,089 registers, 159 clock gates, worst setup slack -1.478 ns
   * - Paths of the change
     - a timing report to every clock gate's test enable and to spi_miso, same synthesis
     - test enables not timed (scan_en is 0), spi_miso +14.741 ns
     - test enables +4.528 ns from the core reset synchronizer, spi_miso +13.879 ns from armed

The worst setup path ends at ``u_centroid.y_value[19]`` in both netlists and touches none of the changed logic. Its slack and the cell count differ because synthesis maps the unchanged logic differently.

The coverage figures moved with the seed, not with the RTL. With this RTL and the entry's former seed, on an export of f6a0b39 with the three changed files, coverage gave 2,681 of 2,711 lines and 863 of 890 branches, with the same uncovered list as f6a0b39. With seed 4, the centroid's WAIT state (centroid.sv lines 154 and 155) and the labeler's ``flush_old`` branch are no longer reached, and the branch at moment_acc.sv line 284 is.

The reset_random entry of design.json now ends in ``+verilator+seed+4``, which overrides the ``+verilator+seed+1`` that the sign-off puts first. It was seen to fail on the bench of f6a0b39 with that command, with 30 errors, the first ``reset_random: rpt_clk 0, rpt_valid 0, irq 0, spi_miso 1 at the end of rst_n``. It passes with this change.

Not fixed and not run
---------------------

- The report output registers from a random start. In the four-state simulator seeds 86, 198, 228 and 249 end in ``rpt_clk 0, rpt_valid 1, irq 0, spi_miso 0 at the end of rst_n``, on f6a0b39 and on this change alike. tx_rst_n comes from the three flops without reset that follow the pipeline reset. When all three start at 0 and the pipeline reset is low from time zero, tx_rst_n never falls, and rpt_launch, which clocks rpt_valid and rpt_d, is held by the same reset. A fix needs either a pulse on tx_rst_n that releases these registers for a cycle inside rst_n, or a clock for them in reset through the launch mux, which changes the report port's clocks and their constraints. It is left open. The 400 bench seeds did not show it.
- The SPI started and ignored flags. Their only reset is spi_cs_n high, which must keep them through rst_n, so from a random start they keep their start values until spi_cs_n first rises, and the first frame is then ignored when either starts at 1. At the end of rst_n in 8 seeds traced on f6a0b39, 3 had one of them at 1. This change leaves them as they were. No run can show it, because the first frame of reset_random reads STATUS, which an ignored frame also returns as 0.
- The video receiver's seen_sweep needs the new enable term only when the FIFO is empty at time zero. No run reached that case, so the term rests on reasoning.
- Not run on this RTL: mutants, gate-level runs, equivalence, layout, timing with propagated clocks and power. The pipeline's clocks now run for the length of every rst_n pulse, which no power figure counts. How the gate-level check's three random starts combine with the entry's fixed seed was not checked.
- The specification's clock gating text, which has the gates pass the clock while scan_en is 1, and the misses listed in the reset run record do not yet describe this change.
