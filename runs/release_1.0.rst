Release 1.0
===========

Release 1.0 is commit ``57a455a``. It was built once from an empty build folder by ``make signoff``, its hand-off
views were written by ``make handoff``, and the sign-off command then ran with ``--release`` at each level, the slice
first, on the same build. Every run used four threads a step.

Commits after ``535fc31`` up to the release change documents, the hand-off's choice of slice views for its timing
comparison and the counterexample traces of the models. The layout is the one of ``535fc31``: the routed DEF and
the final netlist of both levels are the same byte for byte in the two empty builds. The GDS files have the same
size and differ in 1,272 bytes, the first of them in the library's date fields.

make signoff
------------

``make signoff`` took 32 minutes 40 seconds and passed every step.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - ``signoff-bfe_slice``
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels
   * - ``signoff-bfe_top``
     - SIGNOFF PASS, 31 checks passed, not applicable: frozen, antenna, rebuilt
   * - ``check-slice``, ``check-top``
     - pass, five chains a level ending at their ports, no cell in a keep-out, transports at most 64% of a span
   * - ``flat-timing``
     - pass, worst setup +50.2 ps (func, ``SS_aged``), worst hold +4.8 ps (``FF_aged``)
   * - ``clock-report``
     - pass, ``core_clk`` 523.4 ps insertion and 77.4 ps skew (222.7 ps to the slice pins, 276.1 ps at most inside a
       slice), ``ring_clk`` 397.3 and 29.2 ps, no clock net off its layers
   * - ``cell-report``
     - pass, SLVT 0% at both levels, 22,013 logic cells a slice and 53,538 at the top
   * - ``scan-shift``
     - pass, five chains of the top (5,145 to 5,150 bits on ``core_clk``, 986 on ``ring_clk``), no mismatch
   * - ``reset-x``
     - pass, no control output unknown in 400 cycles after reset
   * - ``ir-top``
     - pass, 1.237% of VDD and 0.799% of VSS with the current spread over the slices' pins

The sign-off figures are those of ``535fc31``: setup +192.6 ps in the slice and +56.0 ps at the top, hold +14.1 and
+14.6 ps, static drop 0.144% in the slice and 1.405% at the top, power 30.3 and 140.6 mW, coverage 99.5 / 98.9% and
99.7 / 99.3% of lines and branches, mutants 96.7 / 95% and 100 / 90%. ``runs/signoff.csv`` holds them, and the record
check of both release runs found every figure within its tolerance, so the file was not renewed. The timing, clock,
drop and power figures rest on the kit's memory views, which are typical only, and are estimates.

make handoff
------------

``make handoff`` took 13 minutes 19 seconds and wrote every view of both levels with a manifest stamped
``57a455a``. Its timing comparison times the hand-off netlist, constraints and views at both modes and all five
corners, once with sign-off's parasitics and once with the hand-off SPEF, against the worst slack of the sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Sign-off's parasitics, largest difference (limit 2 ps)
     - Hand-off SPEF, largest difference (limit 10 ps)
     - Result
   * - ``bfe_slice``
     - 0.62 ps (func setup, ``TT``)
     - 1.28 ps (func setup, ``FF_aged``)
     - pass at every mode, corner and check
   * - ``bfe_top``
     - 0.99 ps (func setup, ``FF_aged``)
     - 8.40 ps (func setup, ``FF_aged``)
     - pass at every mode, corner and check

The top's hand-off SPEF is the router's extraction, which gives the top's func setup between 3.98 ps less
(``SS_aged``) and 8.40 ps more (``FF_aged``) than sign-off's extraction. Hold stays within 0.3 ps.

``make handoff-damaged`` then timed a copy of the slice's func constraints with the issue inputs 400 ps late. The
comparison failed on it, as it must: setup at ``SS_aged`` came out at -181.34 ps against sign-off's +192.58 ps.

Release runs
------------

``signoff run signoff/bfe_slice.toml --release`` took 5 minutes 22 seconds and ``signoff run signoff/bfe_top.toml
--release`` 18 minutes 3 seconds, on the build of ``make signoff`` and after ``make handoff``. Both ended with
SIGNOFF PASS, and each report marks the run as a release run with no check left out:

::

   SIGNOFF PASS bfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

The checks, in the order of the release runs' logs (excerpt):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - ``bfe_slice``
     - ``bfe_top``
   * - lock
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - frozen
     - N/A, the configuration freezes nothing
     - N/A, the configuration freezes nothing
   * - rebuilt
     - N/A, no [[rebuilt]] view is listed
     - N/A, no [[rebuilt]] view is listed
   * - antenna
     - N/A, the kit has no antenna rules
     - N/A, the kit has no antenna rules
   * - size
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - structure
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - placement
     - PASS, 4 of 4 items passed
     - PASS, 4 of 4 items passed
   * - crossings
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - design
     - PASS, 14 of 14 items passed
     - PASS, 14 of 14 items passed
   * - equiv
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - grid
     - PASS, 7 of 7 items passed
     - PASS, 7 of 7 items passed
   * - rtl
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - bench
     - PASS, 13 of 13 items passed
     - PASS, 13 of 13 items passed
   * - electrical
     - PASS, 21 of 21 items passed
     - PASS, 21 of 21 items passed
   * - parasitics
     - PASS, 5 of 5 items passed
     - PASS, 5 of 5 items passed
   * - slack
     - PASS, 60 of 60 items passed
     - PASS, 65 of 65 items passed
   * - corners
     - PASS, 13 of 13 items passed
     - PASS, 13 of 13 items passed
   * - coverage
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - macros
     - PASS, 11 of 11 items passed
     - PASS, 15 of 15 items passed
   * - power
     - PASS, 4 of 4 items passed
     - PASS, 4 of 4 items passed
   * - gatesim
     - PASS, 18 of 18 items passed
     - PASS, 18 of 18 items passed
   * - exceptions
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - constrained
     - PASS, 19 of 19 items passed
     - PASS, 19 of 19 items passed
   * - clocks
     - PASS, 24 of 24 items passed
     - PASS, 24 of 24 items passed
   * - sdc
     - PASS, 23 of 23 items passed
     - PASS, 23 of 23 items passed
   * - lvs
     - PASS, 7 of 7 items passed
     - PASS, 7 of 7 items passed
   * - routing
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - ir
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - mutants
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - drc
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - levels
     - N/A, no macro is a hardened block with a gds and no netlist
     - PASS, 1 of 1 items passed
   * - goals
     - PASS, 4 of 4 items passed
     - PASS, 5 of 5 items passed
   * - faults
     - PASS, 5 of 5 items passed
     - PASS, 7 of 7 items passed
   * - record
     - PASS, 27 of 27 items passed
     - PASS, 27 of 27 items passed

Not applicable, as the runs say: no view is frozen or rebuilt, the kit has no antenna rules, and the slice holds no
hardened block for the levels check. The faults check ran every listed fault, five of the slice and seven of the top,
and each command failed with the message its entry names: at the slice ``credit_unknown_after_reset``,
``placement_unmatched_port``, ``floorplan_turned_bank``, ``scan_enable_moved`` and ``model_without_completion_hold``,
at the top ``valid_unknown_after_reset``, ``slvt_cells``, ``scan_input_rewired``, ``clock_source_latency``,
``clock_net_off_layers``, ``flat_half_period`` and ``model_drop_past_reads``. The top's levels check read the slice's
report of its release run, which says PASS.

Open at the release
-------------------

Nothing is open in the sign-off: ``signoff/pending`` lists no item at either level, which ``--release`` requires.
The weaknesses that the README lists under Closed and open stand as written there.

Repeat on a fresh machine
-------------------------

The release was built again from an empty build folder on a fresh machine of the same kind (Debian 13, sign-off
command 1.6d, the tool versions that ``tools/README.rst`` gives), at commit ``70a0907``, whose changes after
``57a455a`` are in documents and in one message of the hand-off latency script.

The first ``make signoff`` failed 2 of its 10 steps. The model checker was not installed on the new machine, so the
slice's fault ``model_without_completion_hold``, which runs a model, could not run its clean case, and the top's
levels check then failed on the slice's report:

::

   ERROR faults       4 of 5 items passed, 30 s
           error model_without_completion_hold: the command fails without the fault: make[2]: *** [murphi/model.mk:69:
           build/model/slice_pipeline_control.done] Error 127
   SIGNOFF FAIL bfe_slice (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
   FAIL  levels       0 of 1 items passed, 0 s
           fail bfe_slice: build/signoff/bfe_slice/report.json says FAIL

Every other check of both levels and every own check passed, and the top's sign-off figures were those of
``runs/signoff.csv`` to the last digit. Commit ``b6839a2`` lets make install the checker from Debian's package when
it is missing. ``make model`` then gave every run its expected verdict with the state counts of the specification's
table (Model checking), for example 11,191,884 states for the buffer protocol and 2,680,215 to 2,873,537 for the
six data runs. Five of the six counterexample traces of this run differ from those under ``tests/cases/models/``,
and each stops on the same error. The checker runs four threads, and three further runs of the drop past the reads
gave three different traces, so the traces are examples of each error rather than fixed outputs.

The second ``make signoff``, at ``00f444d`` on the same build, found every layout stage up to date, took 32 minutes
15 seconds and passed all 10 steps. ``make handoff`` (14 minutes 24 seconds) and the release runs followed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run at ``00f444d``
     - Result
   * - ``make signoff``
     - PASS, SIGNOFF PASS for ``bfe_slice`` (30 checks) and ``bfe_top`` (31 checks), every own check passes with the
       figures of the release (flat timing +50.2 / +4.8 ps, ``core_clk`` 523.4 ps and 77.4 ps, ``ir-top`` 1.237% and
       0.799%)
   * - ``make handoff``
     - PASS, largest differences 0.62 / 1.28 ps (slice) and 0.99 / 8.40 ps (top), as in the release
   * - ``signoff run signoff/bfe_slice.toml --release``
     - SIGNOFF PASS, 30 checks passed, 7 minutes 3 seconds
   * - ``signoff run signoff/bfe_top.toml --release``
     - SIGNOFF PASS, 31 checks passed, 22 minutes 23 seconds
   * - ``make handoff-damaged``
     - fails as it must: setup at ``SS_aged`` -181.34 ps against sign-off's +192.58 ps

Both release reports mark the run as a release run with no check left out, and the faults (5 and 7) pass. The
record check passed at both levels in every whole run, so ``runs/signoff.csv`` was not renewed.
