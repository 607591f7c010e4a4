REVISION register in the testbench
==================================

The testbench checks REVISION (0x07) against 0x0000_1100, the value that the interface gives for the base layout. The run ``+test=spi_regs,reset_min`` reads it after rst_n, after a write of ones to every read-only and unused address, after writes of 0x0000_0000, 0xFFFF_EEFF and 0x0000_220F to REVISION itself, and at the end of the run, and checks ID after the writes. Every run that compares the register file with its reset values (reset_alone, reset_min, reset_random and test_mode) now expects 0x0000_1100 at 0x07 instead of 0. The bench has no list of unused addresses other than this default of 0, and the reference model holds only the counters at 0x10 to 0x1F, so it is unchanged.

Runs
----

The bench was run on a copy of the working tree (commit f0003fa with the REVISION RTL), with only ``rtl/host_regs.sv`` changed for each mutant:

.. code-block:: sh

   signoff run signoff/grodno.toml --only bench --out DIR -j 4

Each run used a folder of its own outside ``build/``. The unmutated copy was run before the mutants and again after ``rtl/host_regs.sv`` had been restored byte for byte.

.. list-table::
   :header-rows: 1

   * - Mutant of the read path
     - REVISION reads
     - Bench verdict
   * - none (before the mutants)
     - 0x0000_1100
     - pass, 17 of 17 items
   * - ``~metal_revision`` in bits 3 to 0
     - 0x0000_110F
     - fail, 13 of 17 items
   * - BASE_REVISION 8'h10
     - 0x0000_1000
     - fail, 13 of 17 items
   * - ADDR_REVISION case removed
     - 0x0000_0000
     - fail, 13 of 17 items
   * - ``8'd0`` in bits 7 to 0, metal_revision not read
     - 0x0000_1100
     - pass, 17 of 17 items (not caught)
   * - none (after the mutants)
     - 0x0000_1100
     - pass, 17 of 17 items

Each caught mutant failed the same four runs: reset_rst with reset_alone and reset_first, reset_random with reset_combo, spi_regs with reset_min, and bist with test_mode. For the inverted metal revision the run spi_regs printed::

   ERROR 25945.000 ns spi_regs: reset value: register 07 reads 0000110f, expected 00001100
   ERROR 258345.000 ns spi_regs: REVISION after a write of 00000000: register 07 reads 0000110f, expected 00001100
   BENCH FAIL reset_min: 7 errors, first: reset value: register 07 reads 0000110f, expected 00001100

The bench reads only the base layout, on which every metal revision bit is 0. A read path that drops the metal revision bits therefore passes, as the last mutant shows, and one that reorders them would pass for the same reason (not run). The tie cells behind these bits are not checked by any run of the bench. The three runs that passed took 30.4, 44.8 and 49.5 s of simulation in all, depending on the load of the machine, against 42 to 46 s in the sign-off runs of release 1.0.1, so the sign-off note on runs over 40 s still appears at times. The sign-off checks coverage and mutants were not run.
