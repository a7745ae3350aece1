Function and early sign-off
===========================

The checks that CI runs, on a clean clone of commit ``4c4b0a9`` with an empty home folder (``.ci/run``, 403 s in
all). The RTL is that of commit ``324c2f8``. Every check that was run passed. The lock is not applicable in a clone
that has no locked copy beside it, and passed in the working tree (``PASS lock 2 of 2 items``).

.. code-block:: text

   bfe_slice, --only lock,design,bench,coverage,mutants
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 100 s

   bfe_top, --only lock,design,bench,coverage,mutants
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 216 s

   bfe_slice, --early on the placed DEF
   PASS  placement    2 of 2 items passed, 2 s
   PASS  exceptions   3 of 3 items passed, 26 s
   PASS  constrained  19 of 19 items passed, 26 s
   PASS  sdc          23 of 23 items passed, 27 s

   bfe_top, --early on the synthesized netlist
   PASS  exceptions   3 of 3 items passed, 32 s
   PASS  constrained  12 of 12 items passed, 33 s
   PASS  sdc          23 of 23 items passed, 34 s

   equivalence of the placed slice with its RTL
   Verdict: EQUIVALENT (exit 0), registers free, scan_en held at 0, 16 macros compared at their pins

Figures of the bench, the same at both levels: ``bench_cycles_per_bitstring`` 8, ``bench_first_replica_latency``
27, ``bench_replay_cycles_per_bitstring`` 19 against 19 expected. Coverage (run of commit ``324c2f8``): lines 99.7%
and branches 99.3% at the top, 99.5% and 98.9% at the slice. The lines not reached are two arms of the ring side's
frame handling (``bfe_ring_ring_side.sv`` lines 139, 140 and 153).

Mutants (run of commit ``324c2f8``): slice 29 of 30 and 19 of 20 in control logic, top 30 of 30 and 18 of 20. The
survivors and why each is left are in the testbench's history: slice 22 (an extra write-mask bit that only ever
writes 0 over 0) and 108 (a register-file read in an idle cycle, whose data no port shows), top 102 (an extra load
of held response fields) and 106 (slice 3's ring reset register stuck at 0, seen only with a reset shorter than the
minimum). Each of these was applied by hand and passed every run.

The placement checks of CI (unconstrained endpoints, unmatched constraints, macro legality, supply pins) were seen to
fail on a constraint that names a port that does not exist (``[WARNING STA-0366] port 'no_such_port' not found``),
and the floorplan check on a flipped memory and a moved pin.

Not run: the whole sign-off of either level, which needs clock trees, routing and GDS.
