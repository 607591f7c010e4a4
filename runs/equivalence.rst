Equivalence of the placed netlist
=================================

The placed netlist is proved equal to the RTL in two steps by ``make equivalence`` (``tools/equivalence.sh``): the RTL against the synthesized netlist, guided by the stages that synthesis writes, and the synthesized netlist against the netlist written from the database after global placement, with scan_en and test_mode held at 0.

A first single proof of the RTL against the placed netlist found 11,089 differing points, exactly the number of scan flops. The checker holds constants only at ports and reads an input pad cell as a box, so scan_en reached every SCE pin free. ``tools/eq_static_pads.py`` now reads the pads of scan_en and test_mode as wires in copies of both netlists. A single proof of the RTL against the rewritten placed netlist then ran 8 minutes and ended undecided, because the stages no longer matched the rewritten reference, which is why the proof is split.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time (4 threads)
   * - RTL against synthesized netlist, stages as hints
     - EQUIVALENT
     - 14 s
   * - synthesized against placed netlist, scan_en = test_mode = 0
     - EQUIVALENT
     - 3 s
   * - the same with one NAND2 of the placed netlist turned into an AND2
     - NOT-EQUIVALENT (exit 1)
     - 3 s

The proofs hold in functional mode only. Scan paths and test mode are left to the scan shift simulation of the own checks. Glitches on clocks and resets are not looked for (``control_rule: off``, needed with several clocks).
