The 128 MHz speed grade
=======================

The grade (release 1.3, level ``grodno128``) lays out release 1.2's function again at a core clock of 7.8125 ns, on the pads, pin order, die, core and keep-out of release 1.1. Its constraints are in ``constraints/grade128``, its flow settings in ``flow/grade128.mk`` and its sign-off configuration in ``signoff/grodno128.toml``. The figures below name the run and commit that made them.

Bench at 7.8125 ns
------------------

The frozen bench with metal revision 1's two patches and the committed cases, every run at ``+period_ns=7.8125`` (vid_clk follows at four core periods), before any layout of the grade:

.. code-block:: text

   $ signoff run signoff/grodno128.toml --only lock,design,bench --out build/signoff/grade_bench -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 75 s
   figures: bench_assoc_cycles=993

Association takes 993 cycles, within the 1,000-cycle goal, as at 8.68 ns, since the bench counts cycles and the function is unchanged.
