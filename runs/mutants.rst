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

Faults that move no plot
------------------------

Two one-line faults of the moment accumulator passed every CI step of commit caffbbe. In the first, stage 3 takes the absorbed operand's rmax in every merge and in every update whose result record has the larger rmax (``p2_merge ||`` in place of ``p2_merge &&``). In the second, the absorbed record's az_lo is taken without its lowest bit, so a merge rebases half of it. Neither reaches a plot word, because the centroid reads only the sums (and rmin when sum_w is 0), and az_lo changes a plot only where it moves a forced close. The host sees both in a memory read of u_ma0 and u_ma1.

The testbench therefore reads back, after each case and before any reset, the moment records that the case's ``moments.hex`` lists, and compares all 128 bits with the reference model's final records. The generator writes the file for every case. Only ``shapes`` lists records, three of them, from a last shape of seven short sweeps (``build_readback`` in ``tests/gen_cases.py``). A component turns back 9 counts in azimuth, so its record gets az_lo 9, and a later run with a lower label absorbs it, so the merged az_lo (14) comes from the absorbed record. The first cell of the turning component follows the record of an echo at range 60, which the first fault copies into its rmax. The generator models both faults and stops unless each changes a listed record; each moves 0 report words.

.. list-table::
   :header-rows: 1

   * - Run (``tools/rtl_bench.sh DIR +test=shapes``)
     - Result
   * - sources of this commit
     - BENCH PASS, 3 moment records read
   * - rmax fault
     - BENCH FAIL, 2 errors: label 0 holds ``af50040e0280f003...``, expected ``af50040e0280a803...`` (rmax 60 for 42), and label 1 the same
   * - az_lo fault
     - BENCH FAIL, 1 error: label 0 holds ``af500409...``, expected ``af50040e...`` (az_lo 9 for 14)
   * - either fault with the previous testbench and cases
     - BENCH PASS

A missing ``moments.hex``, a count that does not match its lines, a label of 512 and a wrong expected record each fail the run. The readback adds 53 us of simulated time to the 3.31 ms of ``shapes`` (1.6%).
