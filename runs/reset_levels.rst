Reset levels from random start states
=====================================

The bench's run reset_random starts the design from the simulator's random state and gives it one rst_n pulse of 140 ns. The record Reset from random start states (Not fixed and not run) left two misses of such starts open as effects of the simulation model: rpt_valid at 1 at the end of rst_n in seeds 86, 198, 228 and 249 of 300 in the four-state simulator, and the SPI frame flags ``started`` and ``ignored``, whose only reset is spi_cs_n high. This record runs the final netlist with cell models that hold the reset level from time zero, and with the PDK's own models, to see whether silicon's reset levels clear both.

Cause
-----

A register written as ``always_ff @(posedge clk or negedge rst_n)`` takes its reset in simulation only on a falling edge of the reset or on a clock edge while the reset is low, so a reset that is low from time zero leaves the register at its random start value. On silicon the level of the reset holds the register from power-up.

The four seeds are misses of the RTL, not of the netlist. The runs below on the RTL of commit 9d4e9bc fail in exactly those four seeds, whichever cell models are used, because the registers of the RTL are written as above. On the netlist every register is a cell. The PDK's model of the scan flop and of the latch is a user-defined primitive with a level row for the clear, and the simulator evaluates each primitive when its input nets take their first values at time zero. The PDK's models therefore already hold a clear that is low at time zero, and the netlist does not show the miss with them in any of the 300 seeds. The edge-only behaviour that was expected of the PDK's models belongs to the RTL.

A test with a single cell showed the difference. ``sim/reset_level_cell.v`` holds the kit's scan flop and the same reset written as an RTL register, each reset once by a tie-low cell and once by a flop without reset whose clock is stopped, so that it keeps its random start. ``tools/reset_level_cell.sh`` reads them 1 ns after a random two-state start, with the kit's models and with the level models below. Over seeds 1 to 8 (commit of release 1.1), the kit's flop behind the tie-low cell read 0 in 8 of 8 seeds with either models, while the RTL register behind the same tie kept a start value of 1 in 3 of 8. Behind the flop, in the five seeds where it started at 0, the kit's flop read 0 in all five and the RTL register kept 1 in all five. With the level models, the flop-driven case read 0 in both seeds where the source started at 0. An earlier form of this test, run for release 1.0 and not kept, gave the same pattern (the RTL register kept 1 in 7 of 8 seeds behind the tie).

Level models
------------

The final netlist uses four sequential cells. ``sim/level_reset_cells.v`` models each from its ``ff``, ``latch`` or ``statetable`` group in the typical Liberty of the standard cells, not from the PDK's Verilog.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Function in the Liberty
     - Model
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``
     - 10,799 and 290
     - flop on the rise of CLK, next state SCD when SCE is 1 and D when it is 0, clear while RESET_B is 0
     - a clock process and a level process that holds the state at 0 with a procedural continuous assignment while RESET_B is 0
   * - ``sg13g2_dllrq_1`` (scan lockup latch)
     - 17
     - latch open while GATE_N is 0, clear while RESET_B is 0
     - one level process
   * - ``sg13g2_slgcp_1``
     - 159
     - latch of GATE or SCE open while CLK is 0, GCLK is CLK and the latch
     - one level process

Each level process runs once at time zero and then on every change of its inputs, so a clear that is low from the start holds the cell without an edge. An unknown clear gives an unknown state. The netlist has no flop with a set. Combinational cells, pads and SRAMs keep the PDK's models. The PDK's cell file is read as a library, so the four modules of ``sim/level_reset_cells.v`` take the place of the PDK's models and the PDK gives only the rest. The probe reads the state of the model of rpt_valid's flop in runs with these models, so a run that fell back on the PDK's flop does not build. That was seen once: the probe with this read on the PDK's models stopped with ``state is not declared in the scope that the path reaches``.

Check
-----

``tools/reset_levels.sh`` runs reset_random (``+test=reset_random +seed=1``) on a netlist or on the RTL, once per seed, with grodno in two states and a random start drawn from the seed. ``sim/reset_levels_probe.sv`` prints rpt_valid at the pin, ``\u_core.u_spi_slave.started``, ``\u_core.u_spi_slave.ignored`` and ``\u_core.u_report_tx.tx_rst_q`` at 1 ns and at the first rise of rst_n (245 ns). A seed passes when rpt_valid, started and ignored are 0 at that rise and the bench passes. A run that gives no figure or no bench verdict fails. The script ends in one line ``CHECK reset_levels: PASS|FAIL``, and exits 1 when any seed fails.

.. code-block:: sh

   tools/reset_levels.sh level NETLIST WORK_DIR $(seq 1 300)
   tools/reset_levels.sh kit NETLIST WORK_DIR $(seq 1 300)
   tools/reset_levels.sh kit rtl WORK_DIR $(seq 1 300)
   make check_reset_levels CHECK_DEF=build/flow/final/grodno.def CHECK_WORK=build/checks/final

``level`` adds the models above and ``kit`` leaves the PDK's models alone. The make target runs the level models over seeds 1 to 300 on the netlist written from ``CHECK_DEF``, as the other checks of ``checks.mk`` do. Each run takes two threads. The netlist is the final netlist of release 1.0 (``build/flow/final/grodno.v`` in a clean clone of commit 9d4e9bc), and the work folders were under the build folder of that clone. The RTL, testbench and design.json are unchanged since that commit.

Results
-------

A seed gives a different start state with each set of models, because the random draw follows the variables of the design, so a row compares seed numbers and not equal starts. On the RTL the two sets gave the same four failures.

.. list-table::
   :header-rows: 1

   * - Seeds of reset_random
     - RTL, PDK's models
     - Netlist, PDK's models
     - Netlist, level models
   * - 86, 198, 228, 249
     - each fails, rpt_valid 1, started 0, ignored 0, ``rpt_clk 0, rpt_valid 1, irq 0, spi_miso 0 at the end of rst_n``, 14 errors
     - each passes, rpt_valid 0, started 0, ignored 0
     - each passes, rpt_valid 0, started 0, ignored 0
   * - 1 to 300
     - 4 fail (86, 198, 228, 249), 296 pass
     - 300 pass
     - 300 pass
   * - started or ignored at 1 at the end of rst_n
     - none of 300
     - none of 300
     - none of 300
   * - tx_rst_q at 0 at 1 ns, and rpt_valid at 0 at 1 ns among them
     - 159, of which 87
     - 175, of which 175
     - 144, of which 144

The RTL with the level models for its instantiated cells also failed in seeds 86, 198, 228 and 249 and passed in the other 296. The make target, with ``CHECK_DEF`` set to the final DEF of the same build and ``CHECK_WORK`` in the build folder, gave ``CHECK reset_levels: PASS 300 of 300 seeds`` on the netlist written from that DEF.

The misses of rpt_valid are cleared by the reset level. With either set of cell models, wherever tx_rst_q starts at 0, and so tx_rst_n is low from time zero, rpt_valid reads 0 from 1 ns on, while the RTL keeps a start value of 1 in 72 of its 159 such seeds. In the four failing RTL seeds the pipeline reset is also low from time zero, so tx_rst_n never falls and rpt_valid keeps its 1.

The check failed as intended on the RTL, in the four seeds above. It also failed before any run when it was given a netlist path that does not exist (``CHECK reset_levels: FAIL did not run: no netlist at ...``).

Release 1.1 netlist
-------------------

``make check_reset_levels CHECK_DEF=build/flow/final/grodno.def CHECK_WORK=build/checks/final`` on the final netlist of release 1.1 (layout of commit 8b5439b, with the spare cells and the REVISION register) gave ``CHECK reset_levels: PASS 300 of 300 seeds end rst_n with rpt_valid, started and ignored at 0 (level models)``, in about 15 minutes beside other runs.

Not shown and not run
---------------------

- The miss of the SPI flags was not reproduced, so the runs neither show nor rule out that the level clears it. In every run of this simulator, on the RTL and on the netlist, started and ignored read 0 from 1 ns on. The frame reset gets a falling edge at time zero: the testbench sets spi_cs_n to 1 at time zero, and until then the two-state design reads it as 0. In six seeds traced on the RTL, select_rst_n started at 1 and fell at time zero, and in one of them started went from 1 to 0 on that edge. The flags were seen at 1 in the traces of the earlier record, made in the sign-off's two-state simulator, which the level models were not run in. On the netlist the flags' clear is spi_cs_n high through the same flop cell, whose level model holds a clear that is low from time zero, as the single-cell test shows.
- Only reset_random was run, without reset_combo, which follows it in the bench's entry. Seeds beyond 300, starts from unknown values and the other bench runs were not run with the level models.
- The level models were not compared with the PDK's models over a whole bench run or in test mode and scan shift. reset_random's own traffic after rst_n (the quick case with two records) passed in every netlist seed.
- The netlist rebuilt without the loadless repair buffers of release 1.0.1 was not run.
