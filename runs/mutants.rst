Mutants
=======

The mutant check simulates the RTL as Yosys reads it. Its first run failed before any mutant was switched on: the workload run gave a wrong record 15 (an UPDATE of slot 0 in place of a NEW in slot 15). Keeping modules out of the mutation narrowed it to the labeler. A side-by-side run of the labeler and its Yosys reading showed the first difference in the assembled line-buffer word at cycle 9,751: entries in cell slots 1 to 3 were written empty. Yosys writes a variable part-select assignment (``merged_word[16*commit_slot +: 16] = ...``) as a select with a negative offset, which Verilator reads as offset 0 (``SELRANGE``), while Icarus simulates the same netlist correctly. The two writes in the labeler and one in association now loop over constant offsets, with the same function.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 85% of 30)
     - Control logic (bar 70% of 20)
   * - labeler kept out, before the fix
     - 24 of 30
     - 17 of 20
   * - after the part-select fix, nothing kept
     - 23 of 30
     - 15 of 20
   * - tests of commit 89af90f (second choices, round times, rst_n in a read frame)
     - 24 of 30
     - 18 of 20
   * - tests of commit c3dfdf8 (parent pointers, merge chains, exhaustion, busy host reads)
     - 24 of 30
     - 18 of 20

The draw changed with the RTL between rows, so the rows are not the same set of mutants. Six survivors remain over all modules, and no test at the pins was found for them: two act only with test_mode at 1, one is a synchronizer stage hidden by the initialization walk, one captures equal data half a cycle early, one moves only the phase of the report clock after reset, and one serves a read frame whose data never reaches spi_miso. The item stays open in signoff/pending.
