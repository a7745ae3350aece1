Release notes
=============

Wurzburg-BFE is released as both of its levels, the slice ``bfe_slice`` and the top ``bfe_top``, at one commit.
Release 1.4 added the top of an ECO made on release 1.3's routed top. Every release below gave SIGNOFF PASS at
each of its levels with the sign-off command's ``--release`` option, and each has a run record of its own name.
The newest release comes first.

Release 1.6
-----------

A full build of both levels from the RTL that mends the pacing of the parser port. ``pr_ready`` falls on the accept
itself, so an idle engine holds it high in every cycle, and a cycle that a ring command for a bit-index entry or an
egress record takes from a packet delays the next accept, instead of every later packet (Interface, Handshakes and
Rate and latency; specification, Ingress). The slice has one more output, ``in_lost``; every other pin of both
levels stays where release 1.4 placed it, and ``make handoff`` holds the top's LEF equal to release 1.4's and the
slice's equal to it apart from ``in_lost``. The top's flow moves hold buffers that sit ahead of an input port's
buffer onto the loads that need them, where they would hold a setup path through the port under the release's
target. The testbench gains the ``pacing`` run. Integration takes again every view of both levels, the slice's LEF
included (Integration, Hand-off views). The figures come from the release build of ``726ec00`` (run record
"Release 1.6").

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (``21cd648``)
     - Release 1.6 (``9a3586d``)
     - Target of the release
   * - Sign-off with ``--release``
     - PASS at the slice (30 checks) and the top (31 checks)
     - PASS at the slice (30 checks) and the top (31 checks)
     - PASS at both levels: met
   * - ``pr_ready`` in an idle engine; parsers that drop ``pr_valid``
     - low in 32 of 64 cycles; 0 of 10 packets for two of three parsers
     - high in 64 of 64 cycles; 10 of 10 for each parser
     - high in every cycle, every parser served: met
   * - Worst first replica, stream at the full rate with ring reads
     - 37 cycles (release 1.5's RTL with the new testbench)
     - 28 cycles over 832 packets and 27 commands
     - at most 28: met
   * - Rate and idle latency
     - 8.00 and 27 cycles
     - 8.00 and 27 cycles
     - unchanged: met
   * - Tests
     - 15 of 15 items on the RTL, 22 of 22 on the netlists
     - 16 of 16 on the RTL at both levels, 24 of 24 on both netlists; scan shift and reset run pass
     - every item of the testbench: met
   * - Worst setup: slice, top, flat
     - +198.1, +52.6, +32.7 ps
     - +144.7, +79.6, +77.5 ps
     - at least +130, +70, +65: met
   * - Worst hold, every level and corner
     - +9.3, +6.6, +0.5 ps
     - +9.0, +9.3, +7.2 ps
     - positive, hold margin unchanged: met
   * - ``core_clk`` skew and insertion, flat, ``SS_aged``
     - 66.6, 559.5 ps
     - 55.2, 515.4 ps
     - at most 70 and 560: met
   * - Power, slice; top with its slices
     - 26.43 mW; 124.92 mW
     - 26.53 mW; 125.79 mW
     - at most 27.5 and 130.0 mW: met
   * - Cells: slice; top; top repeaters; top hold buffers
     - 20,203; 39,380; 14,653; 2,680
     - 20,241; 39,011; 14,378; 2,445
     - at most 20,650; 39,700; 14,700; 3,100: met
   * - Static IR drop
     - slice 0.164%, top 1.228% / 1.053%
     - slice 0.157%, top 1.232% / 1.057%
     - within 0.5% and 1.5%: met
   * - LEF
     - both levels equal to release 1.4's
     - top equal to release 1.4's, slice equal apart from ``in_lost``
     - equal but for the added pin: met
   * - Routing
     - DRC, LVS and routing clean
     - DRC, LVS and routing clean
     - unchanged: met

Open items: the top's Liberty check at ``ring_in_valid`` (listed, 5.81 ps against 5 ps), release 1.3's targets of
14,000 repeaters and 39,000 cells at the top (listed, 14,378 and 39,011), the hand-off views' stamp
``726ec00-dirty``, the spent spare cycle under the latency limit, and the open items of earlier releases that this
release does not touch (README, section Closed and open). The slice pins' arrival (226.7 ps against the
specification's split of 260 ps) and the flat hold (+7.2 ps) are no longer open.

Release 1.5
-----------

A full build of both levels from the RTL, in which the drop counter of ECO 1 is part of the RTL and a slice reads a
bit-index bank only for a set bit of the masked quarter (specification, Issue queue and steps). The testbench is
release 1.3's with ECO 1's patch, which the locked testbench holds. The pins of both levels are placed from tables
of release 1.4's LEF, and ``make handoff`` holds both LEFs equal to release 1.4's. The own check ``make
bank-reads`` counts the bank reads. Integration takes again every view but the LEFs (Integration, Hand-off views).
The figures come from the release build of ``598c353`` (run record "Release 1.5").

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (``f34d073``)
     - Release 1.5 (``21cd648``)
     - Target of the release
   * - Sign-off with ``--release``
     - PASS at the slice, release 1.3's top and the ECO top
     - PASS at the slice (30 checks) and the top (31 checks)
     - PASS at both levels: met
   * - Tests
     - 15 of 15 items on the patched RTL, 22 of 22 on the netlists
     - 15 of 15 on the RTL at both levels, 22 of 22 on both netlists; scan shift and reset run pass
     - every item of the locked testbench: met
   * - Bit-index lookups
     - 64 a packet in each slice
     - 5.78 to 5.97 a packet, one for each set bit
     - one for each set bit (``make bank-reads``): met
   * - Bit-index banks and their gates, slice, same workload
     - 4.871 mW
     - 1.385 mW, 71.6% lower
     - at least 60% lower: met
   * - Power, slice; top with its slices
     - 30.29 mW (30.155 mW on the merged workload); 140.63 mW
     - 26.43 mW; 124.92 mW
     - at most 27.5 and 130.0 mW: met
   * - Rate and latency
     - 8.00 and 27 cycles
     - 8.00 and 27 cycles
     - unchanged: met
   * - Worst setup: slice, top, flat
     - +151.5, +69.2 (ECO top), +68.4 ps
     - +198.1, +52.6, +32.7 ps
     - at least +130, +70, +65: slice met, top and flat missed (listed)
   * - Worst hold, every level and corner
     - +9.2, +8.6, +3.8 ps
     - +9.3, +6.6, +0.5 ps
     - positive, hold margin unchanged: met
   * - ``core_clk`` skew and insertion, flat, ``SS_aged``
     - 57.2, 537.5 ps
     - 66.6, 559.5 ps
     - at most 70 and 560: met
   * - Cells: slice; top; top repeaters; top hold buffers
     - 20,444; 39,707; 14,372 (release 1.3); 2,885
     - 20,203; 39,380; 14,653; 2,680
     - at most 20,650; 39,700; 14,700; 3,100: met
   * - Static IR drop
     - slice 0.137%, top 1.404% / 1.200%
     - slice 0.164%, top 1.228% / 1.053%
     - within 0.5% and 1.5%: met
   * - LEF
     -
     - both levels equal to release 1.4's
     - equal: met
   * - Routing
     - zero overflow; DRC, LVS clean
     - DRC, LVS and routing clean
     - unchanged: met

Open items: the top's and the flat setup targets (listed), the slice pins reached at 312.0 ps against the
specification's split of 260 ps, a flat hold of 0.5 ps, the top's Liberty check at ``ring_in_valid`` (listed, now 5.77 ps against 5 ps, ``ring_in_data[31]`` within the limit), and the open items of earlier releases that
this release does not touch (README, section Closed and open).

Release 1.4
-----------

ECO 1 adds a drop counter at node 0 of the configuration ring, made on the routed top of release 1.3 (Interface,
Drop counter; specification, Drop counter (ECO 1) at ``f34d073``). Its patches, layout stage, configuration and make
rules named below stand in release 1.4's commit; from release 1.5 on the counter is part of the RTL. The change's RTL, model and tests are patches in ``eco/eco1/``
that make applies to a copy of release 1.3's sources, and the ECO is the layout stage ``flow/bfe_top_eco1/`` on
release 1.3's routed top, with the sign-off configuration ``signoff/bfe_top_eco1.toml``. The ECO top
(``bfe_top_eco1``) is the hand-off of release 1.4. Its LEF equals release 1.3's, and integration takes again the
top's GDS, netlists, Liberty views, SPEF and clock report (Integration, Hand-off views). Release 1.3's RTL, testbench,
constraints, outlines and flow are unchanged, and the release build rebuilt its routed slice and top byte for
byte. The figures come from the release build of ``f34d073`` (run record "Release 1.4").

.. list-table:: ECO 1 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (``916f5b6``)
     - ECO 1 (``f34d073``)
     - Target of the release
   * - Sign-off with ``--release``
     - PASS, slice and top
     - PASS for the slice, release 1.3's top and the ECO top
     - PASS for all three: met
   * - Frozen start: ports, pins, pin order, outline, placement, clock tree
     -
     - kept; 110 cone cells removed and 36 registers added, each listed
     - met
   * - Cells added
     -
     - 673
     - at most 500: missed (listed)
   * - Worst setup, top and flat
     - +81.2, +74.5 ps
     - +69.2, +68.4 ps
     - at least +65 and +58: met
   * - Worst hold, top and flat
     - +9.3, +3.8 ps
     - +8.6, +3.8 ps
     - positive: met
   * - ``core_clk`` skew and insertion, flat, ``SS_aged``
     - 57.2, 537.5 ps
     - 57.2, 537.5 ps
     - at most 70 and 590: met
   * - Static IR drop, top
     - 1.404% VDD, 1.201% VSS
     - 1.404% VDD, 1.200% VSS
     - within 1.5%: met
   * - Power, top with its slices
     - 141.06 mW
     - 140.63 mW, on the patched workload
     - at most 141.56 mW: met
   * - Cells at the top; flat
     - 39,144; 120,920
     - 39,707; 121,483
     - recorded

Open items: the added cells (listed), the top's Liberty check at two tied ring inputs (listed, as in release 1.3),
and the open items of release 1.3 below that this release does not touch.

Release 1.3
-----------

The top is rebuilt with its repeaters recovered at their cause and on the slice's hand-off views, which carry the
derates in their clock insertion and which its flow and sign-off now read. A scan flop whose output misses the
transition limit after placement takes its strongest twin, port registers excepted; cells are sized before any net
is buffered; signal wires are estimated on M4; repeaters at placement come from ``BUFx6f`` up; the setup repair no
longer rebuffers; and the repair after global routing is left out. The clock insertion check of ``make handoff``
compares every slew of each table. The RTL, testbench, constraints, outlines and the slice's layout are those of
release 1.2. The figures come from the release build of ``916f5b6`` (run record "Release 1.3").

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (``76f77b2``)
     - Release 1.3 (``916f5b6``)
     - Target of the release
   * - Repeaters at the top (``make buffer-breakdown``)
     - 21,157
     - 14,372
     - at most 14,000: missed (listed)
   * - Cells at the top; flat
     - 46,072; 127,848
     - 39,144; 120,920
     - at most 39,000: missed (listed); flat recorded
   * - Hold buffers at the top
     - 3,005
     - 2,885
     - at most 3,500: met
   * - Slice views read by the top's flow and sign-off
     - raw, derates left out of the clock insertion
     - the hand-off views, with the derates
     - the views that are handed off: met
   * - Worst setup, top and flat
     - +72.6, +62.7 ps
     - +81.2, +74.5 ps
     - at least +65 and +58 ps: met
   * - Worst hold, top and flat, every corner
     - +9.1, +7.2 ps
     - +9.3, +3.8 ps
     - positive, margin unchanged: met
   * - ``core_clk`` skew and insertion, flat, ``SS_aged``
     - 57.3, 554.8 ps
     - 57.2, 537.5 ps
     - at most 70 and 590 ps: met
   * - Static IR drop, top
     - 1.403% VDD, 1.200% VSS
     - 1.404% VDD, 1.201% VSS
     - within 1.5%: met
   * - Power, top with its slices
     - 140.15 mW
     - 141.06 mW
     - not above release 1.2: missed (listed)
   * - Routing
     - zero overflow, DRC clean
     - DRC, LVS and routing clean
     - unchanged: met
   * - Clock insertion check of the hand-off
     - first slew of each table
     - every slew, within 0.08 ps (slice) and 0.13 ps (top)
     - every slew: met


.. list-table:: Release 1.3 build
   :header-rows: 1

   * - Item
     - State
   * - Commit
     - ``916f5b6`` (the flow of ``c6807b0`` and the record of its build)
   * - Build
     - ``make signoff`` with ``--record`` from an empty build folder at ``c6807b0`` (35m03s), ``make handoff`` (failing on the listed Liberty check), the damaged hand-off cases, then ``signoff run signoff/NAME.toml --release``, slice first
   * - ``bfe_slice``
     - SIGNOFF PASS with ``--release``, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels (6m13s)
   * - ``bfe_top``
     - SIGNOFF PASS with ``--release``, 31 checks passed, not applicable: frozen, antenna, rebuilt (21m07s)
   * - Own checks
     - all pass in ``make signoff``: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift, reset-x, ir-top
   * - Hand-off
     - every view of both levels with a manifest; timing comparison within 0.11 and 0.90 ps, clock insertion and LEF checks pass at both levels; the Liberty check passes in the slice and fails at the top on two ring inputs alone (listed), its output ports now within 4.96 ps; each check fails on its damaged case
   * - Open rows
     - ``signoff/pending``: the top's Liberty check at two ring inputs; the release's repeaters, cells and power

Still open after release 1.3: the three missed targets and the top's Liberty check at two ring inputs (``signoff/pending``), and a flat
hold margin of 3.8 ps at ``FF_aged`` that rests on the register near the mean arrival that each session chooses
(README, section Closed and open).

Release 1.2
-----------

The hand-off SPEF is now sign-off's own extraction, the timing views carry their derates in the clock insertion,
the top's raw resets get view arcs that count no clock latency, and ``make handoff`` checks every view against the
layout it comes from: the timing comparison with sign-off, a Liberty check of each view against its netlist and
SPEF, a clock insertion check and a LEF check. The top's clock trunk and balance read the slice's derated view
without scaling it. The RTL, testbench, constraints and layout are those of release 1.1, and the routed DEF and
netlists of both levels are the same byte for byte. The figures come from the release build of ``76f77b2`` (run
record "Release 1.2").

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (``7c737bb``)
     - Release 1.2 (``76f77b2``)
     - Target of the release
   * - Hand-off SPEF against sign-off, worst slack, every mode and corner
     - slice 4.77 ps, top 5.97 ps
     - slice 0.11 ps, top 1.66 ps; the SPEF equals sign-off's parasitics
     - at most 2 ps: met
   * - Stand-alone SDC with sign-off's parasitics
     - slice 0.11 ps, top 1.66 ps
     - slice 0.11 ps, top 1.66 ps
     - at most 2 ps, kept: met
   * - Liberty view against netlist with the hand-off SPEF, every port, mode and corner
     - not checked
     - slice +1.43 / -2.62 ps; top +0.35 / -13.92 ps, 86 of 14,490 slacks outside
     - at most 2 ps optimistic, 5 ps pessimistic: met in the slice, missed at the top (listed)
   * - Slice views' clock insertion at ``SS_aged`` and ``FF_aged``
     - derate left out: latest register 30.9 and 20.9 ps early
     - carried, within 0.01 ps of the slice's own arrivals
     - carried by the view: met
   * - LEF against the routed DEF
     - not checked
     - both levels pass, outline equal, 497 and 731 pins
     - every pin on its layer and within its shapes: met
   * - Layout, timing and clock
     - release 1.1
     - unchanged: routed DEF and netlists equal, top +72.6 / +9.1 ps, flat +62.7 / +7.2 ps, skew 57.3 ps
     - unchanged or not below: met

.. list-table:: Release 1.2 build
   :header-rows: 1

   * - Item
     - State
   * - Commit
     - ``76f77b2``
   * - Build
     - ``make signoff`` from an empty build folder (39m56s), ``make handoff`` (10m48s, failing on the listed Liberty
       check), the four damaged hand-off cases, then ``signoff run signoff/NAME.toml --release``, slice first
   * - ``bfe_slice``
     - SIGNOFF PASS with ``--release``, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels (6m57s)
   * - ``bfe_top``
     - SIGNOFF PASS with ``--release``, 31 checks passed, not applicable: frozen, antenna, rebuilt (21m01s)
   * - Own checks
     - all pass in ``make signoff``: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift,
       reset-x, ir-top
   * - Hand-off
     - every view of both levels with a manifest; timing comparison, clock insertion and LEF checks pass at both
       levels, the Liberty check passes in the slice and fails at the top (listed); each check fails on its damaged
       case
   * - Open rows
     - ``signoff/pending``: the top's Liberty check at its output ports and at two ring inputs; no sign-off row

Still open after release 1.2: the top's Liberty check fails at its output ports and at two ring inputs, both on the
pessimistic side (``signoff/pending``), and the top's flow still times with slice views whose clock insertion leaves
the derates out, since its placement takes that insertion as the slices' ideal clock latency (README, section Closed
and open).

Release 1.1
-----------

Hold repair buffers only the ends that miss its margin, the scan chains are put in clock order once the tree is
built, the top's setup repair adds no buffers, and the routed repair pads the early parts of the core clock's tree,
each slice as a whole and each top register that drives an output port one step more. The stand-alone constraints
of the hand-off pick their reference registers on the sign-off's parasitics, by early and late arrival, since the
first ``make handoff`` of this layout missed its 2 ps by 0.71 ps. The RTL, constraints, hold margin, uncertainties,
derates, transition limits and port budgets are those of release 1.0. The figures come from ``make signoff`` with
``--record`` from an empty build of ``f5bd93a``, ``make buffer-breakdown`` and ``make clock-report`` on that build
(run records "Release 1.1" and "Hold recovery and routed clock balance").

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (``57a455a``)
     - Release 1.1
     - Target of the release
   * - Hold buffers, top
     - 11,394
     - 3,005
     - at most 4,000: met
   * - Hold buffers, slice
     - 2,006
     - 380
     - each class explained, scan and boundary classes recovered: met
   * - ``core_clk`` skew, flat, ``SS_aged``
     - 77.4 ps
     - 57.3 ps, and 61.6 ps on a placement at density 0.50
     - at most 70 ps on both: met
   * - Worst setup, top and flat
     - +56.0 and +50.2 ps
     - +72.6 and +62.7 ps
     - not below release 1.0: met
   * - Hold, slice, top, flat
     - +14.1, +14.6, +4.8 ps
     - +9.2, +9.1, +7.2 ps
     - positive with the margin unchanged: met
   * - Cells, top and slice
     - 53,538 and 22,013
     - 46,072 and 20,444
     - recorded
   * - Power, top with its slices
     - 140.6 mW (top's own cells 12.1 mW)
     - 140.15 mW (11.8 mW)
     - recorded

.. list-table:: Release 1.1 build
   :header-rows: 1

   * - Item
     - State
   * - Commit
     - ``7c737bb``
   * - Build
     - ``make signoff`` with ``--record`` from an empty build folder at ``f5bd93a``, then ``make handoff`` and
       ``signoff run signoff/NAME.toml --release``, slice first, at ``7c737bb`` on that build
   * - ``bfe_slice``
     - SIGNOFF PASS with ``--release``, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels
   * - ``bfe_top``
     - SIGNOFF PASS with ``--release``, 31 checks passed, not applicable: frozen, antenna, rebuilt
   * - Own checks
     - all pass: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift, reset-x, ir-top
   * - Hand-off
     - every view of both levels with a manifest; timing comparison within 1.66 ps of sign-off with its parasitics
       and 5.97 ps with the hand-off SPEF; ``make handoff-damaged`` fails as it must
   * - Open sign-off rows
     - none (``signoff/pending`` is empty at both levels)

Still open after release 1.1: the parser inputs keep 1,306 of the top's hold buffers, since their registers were not
clocked earlier, and no repeater attempt was made, because the nets between the slices and the top carry a third of
the top's repeaters and not most of them (README, section Closed and open).

Release 1.0
-----------

The release's layout is that of ``535fc31``. The routed DEF and netlists of both levels are the same byte for byte in
the two empty builds.

.. list-table:: Release 1.0 build
   :header-rows: 1

   * - Item
     - State
   * - Commit
     - ``57a455a``
   * - Build
     - ``make signoff`` from an empty build folder, then ``make handoff``, then
       ``signoff run signoff/NAME.toml --release``, slice first
   * - ``bfe_slice``
     - SIGNOFF PASS with ``--release``, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels
   * - ``bfe_top``
     - SIGNOFF PASS with ``--release``, 31 checks passed, not applicable: frozen, antenna, rebuilt
   * - Own checks
     - all pass: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift, reset-x, ir-top
   * - Hand-off
     - every view of both levels with a manifest; timing comparison within 0.99 ps of sign-off with its parasitics
       and 8.40 ps with the hand-off SPEF; ``make handoff-damaged`` fails as it must
   * - Open sign-off rows
     - none (``signoff/pending`` is empty at both levels)

The release was built again from an empty build on a fresh machine with sign-off command 1.6d. Its first ``make
signoff`` (``70a0907``) failed because the model checker that a slice fault runs was not installed. Since
``b6839a2`` make installs it, and at ``00f444d`` ``make signoff``, ``make handoff`` and both release runs passed with
the same figures (run record "Release 1.0", section Repeat on a fresh machine).

RTL freeze
----------

The RTL was frozen at commit ``dd9305b``. One change followed, declared here: commit ``d1ab3c8`` put a clock gate on
every macro clock pin, because each pin's view charges its clock energy on every edge, 66.7 of the slice's 90.7 mW in
the sign-off power of ``d37ecca`` (``power/instances.tsv`` of that run). It was reviewed before its RTL (design
review, memory clock gates). The freeze otherwise stands.
