Release 1.1
===========

Release 1.1 is commit ``7c737bb``. It recovers the top's hold buffers at their causes and balances the core
clock on the routed layout, with the RTL, constraints, hold margin of 10 ps, uncertainties, derates, transition
limits and port budgets of release 1.0. Its layout was built once from an empty build folder by ``make signoff``
with ``--record`` at commit ``f5bd93a``, its hand-off views were written by ``make handoff`` on that build, and the
sign-off command then ran with ``--release`` at each level, the slice first. The commits between ``f5bd93a`` and
the release change documents, ``runs/signoff.csv`` and the hand-off's choice of reference pins, none of them an
input of the layout. Every run used four threads a step.

Cause and fix
-------------

The run record "Hold recovery and routed clock balance" gives the causes and most of the fixes. In short, release
1.0's hold repair padded ends that already met its margin, and the chains were stitched by location across leaf
clock nets, so that the derate on the unshared clock paths set a hold need at almost every scan hop. Every hold
repair now buffers only the ends that miss the margin, the chains visit their flops in clock order once the tree
is built, the top's setup repair adds no buffers, and the routed repair balances the core clock once more on
extracted wires.

That work's last build, of commit ``612da9f``, failed flat timing by 0.9 ps of hold. The routed balance pads each
register that drives an output port one step more, since the padding of the early groups raises the mean arrival
that the port budgets count from. The search for those registers also returned the slices, which drive the scan
outputs, so each slice took a second padding step: its registers reached 559.0 ps, flat setup fell to +39.0 ps and
the parser inputs' flat hold to -0.9 ps. Commit ``6a528ba`` leaves the slices out of that step, so that a slice
keeps its own place in the balance. The balance log of the release build::

   5_3_fillcell.log  [INFO FLW-0572] core clock from 456.7 to 555.3 ps; 78 padding buffers of 31.0 ps ahead of 78
                     clock tree cells and pins; now from 480.2 to 554.7 ps

The hold repairs of the top added 13 and 2,832 buffers after the tree, 72 after global routing and 88 in the routed
repair, against 2,893 after global routing and 2,469 in the routed repair of release 1.0::

   4_1_cts.log       [INFO RSZ-0046] Found 1230 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 2832 hold buffers.
   5_1_grt.log       [INFO RSZ-0046] Found 65 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 72 hold buffers.
   5_3_fillcell.log  [INFO RSZ-0046] Found 354 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 88 hold buffers.

Hold buffers
------------

``make buffer-breakdown`` on the release build gives each hold buffer the path with the least slack among those
that it feeds, over both modes and all five corners. ``FF_aged`` binds every buffer at both levels, and func and
shift give the same slack there for all but one, the slice's buffer at its reset input, which func alone binds.

.. list-table:: Hold buffers of the top, release 1.0 against release 1.1 (``make buffer-breakdown``); arrivals and slack are means in ps at ``FF_aged``
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - Launch, early
     - Capture, late
     - Skew, both late
     - Slack
   * - parser input port to register
     - 1,564
     - 1,306
     - 268.7
     - 330.9
     -
     - 15.0
   * - register to register data input
     - 2,377
     - 800
     - 276.6
     - 336.4
     - 3.2
     - 25.1
   * - register to memory input
     - 470
     - 444
     - 273.8
     - 324.8
     - -3.8
     - 18.8
   * - register to scan input
     - 6,181
     - 284
     - 271.5
     - 330.0
     - 1.7
     - 18.4
   * - ring input port to register
     - 98
     - 96
     - 176.8
     - 212.4
     -
     - 13.2
   * - slice output pin to register
     - 702
     - 74
     - 136.2 (slice pin)
     - 338.7
     -
     - 19.0
   * - scan input port to scan input
     - 2
     - 1
     - 268.7
     - 326.0
     -
     - 14.7
   * - total
     - 11,394
     - 3,005
     -
     -
     -
     -

.. list-table:: Hold buffers of the slice, release 1.0 against release 1.1 (``make buffer-breakdown``); means in ps at ``FF_aged``
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - Launch, early
     - Capture, late
     - Slack
   * - issue input port to register
     - 266 with the emission read port
     - 230
     - 130.6
     - 157.2
     - 14.0
   * - emission read input port to register
     -
     - 32
     - 130.6
     - 159.6
     - 16.4
   * - register to scan input
     - 1,254
     - 56
     - 130.7
     - 161.1
     - 19.4
   * - register to memory input
     - 199
     - 29
     - 128.4
     - 161.4
     - 18.1
   * - register to register data input
     - 280
     - 28
     - 132.8
     - 163.0
     - 25.4
   * - scan and reset input ports
     - 7
     - 5
     - 130.6
     - 165.0 and 160.6
     - 12.6 and 13.2
   * - total
     - 2,006
     - 380
     -
     -
     -

What stays is what the paths need. The input ports keep most of theirs, since their minimum input delay of 0 ps
counts from the mean register arrival and the derate on the clock paths that a port register does not share with
that mean sets the need. Every one of the 285 buffers on the top's scan input paths lies between flops on different
leaf drivers, and 280 of them between flops behind different clock gates.

Skew and the slices' clock pins
-------------------------------

.. list-table:: ``core_clk`` over the flat design at ``SS_aged`` (``make clock-report``)
   :header-rows: 1

   * - Layout
     - Insertion ps
     - Skew ps
     - Slice clock pins, latest, ps
     - Inside a slice, at most, ps
   * - release 1.0
     - 523.4
     - 77.4
     - 222.7
     - 276.1
   * - ``612da9f``
     - 559.0
     - 61.6
     - 278.4
     -
   * - release 1.1 (``f5bd93a``)
     - 554.8
     - 57.3
     - 252.0
     - 280.6
   * - ``f5bd93a`` with a global placement density of 0.50 instead of 0.55
     - 531.0
     - 61.6
     - 249.9
     - 280.7

The latest register of the release is ``u_issue_transport[1].g_gated.flags`` and the earliest ``u_ingress.hash[11]``.
On the changed placement the earliest sink is a memory of ``u_slice0`` at 469.3 ps, and the balance placed 69
padding buffers of 30.5 ps where the release placed 78 of 31.0 ps. Both layouts keep the skew under 70 ps with the
same scripts, so the trunk and the routed balance set it and not the placement. The changed placement was built
only to the routed top with the sign-off's slack check (setup +42.4 ps, hold +3.8 ps) and the clock report, and
was not signed off. An earlier build of the same placement at ``6a528ba`` gave the same clock report.

The slices' clock pins are now reached at 252.0 ps, 29.3 ps later than in release 1.0, because the balance pads the
slices along with the top's early registers to bring their registers within 55 ps of the latest top register. The
specification's split of the insertion limit (Clocking) was re-derived from these figures.

Repeaters
---------

The top carries 21,157 repeaters, 20,430 of them for slew and load, against 20,208 in release 1.0. The nets between
the slices and the top's registers carry 6,729 of them: 4,934 from slice outputs to registers (124 um mean span, 4.0
a net), 1,119 from registers to slice inputs and 676 from slice to slice. Register outputs into local logic carry
6,293 over 63 um spans, and ``scan_en`` 1,100. The transport nets carry a third of the repeaters, as in release 1.0,
so no layer assignment or repeater plan was tried.

make signoff
------------

``make signoff`` with ``--record`` took 33 minutes 36 seconds and passed every step.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - ``signoff-bfe_slice``
     - SIGNOFF PASS, 29 checks passed, not applicable: frozen, antenna, rebuilt, levels, record
   * - ``signoff-bfe_top``
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna, rebuilt, record
   * - ``check-slice``, ``check-top``
     - pass, every chain ending at its ports, no cell in a keep-out, transports at most 64% of a span
   * - ``flat-timing``
     - pass, worst setup +62.7 ps (func, ``SS_aged``), worst hold +7.2 ps (``FF_aged``)
   * - ``clock-report``
     - pass, ``core_clk`` 554.8 ps insertion and 57.3 ps skew (252.0 ps to the slice pins, 280.6 ps at most inside
       a slice), ``ring_clk`` 351.9 and 19.0 ps, no clock net off its layers
   * - ``cell-report``
     - pass, SLVT 0% at both levels, 20,444 logic cells a slice and 46,072 at the top
   * - ``scan-shift``
     - pass, five chains of the top (5,145 to 5,150 bits on ``core_clk``, 986 on ``ring_clk``), no mismatch
   * - ``reset-x``
     - pass, no control output unknown in 400 cycles after reset
   * - ``ir-top``
     - pass, 1.230% of VDD and 0.798% of VSS with the current spread over the slices' pins

``--record`` makes the record check not applicable and writes the figures to ``runs/signoff.csv``. The slice's
figures are those of the hold recovery's builds, and the top's moved by less than 0.2 ps from the build of
``612da9f``. Sign-off gives setup +151.5 ps in the slice and +72.6 ps at the top (func ``SS_aged``, ``rp_ready`` to
the replica queue's output gate), hold +9.2 and +9.1 ps (``FF_aged``), static drop 0.137% in the slice and 1.403%
of VDD and 1.200% of VSS at the top, power 30.3 and 140.15 mW. The timing, clock, drop and power figures rest on the
kit's memory views, which are typical only, and are estimates.

make handoff
------------

The first ``make handoff`` on the build, with the sources of ``f5bd93a``, failed at the top. With the sign-off's
parasitics, func setup from ``rp_ready`` to the replica queue's output gate came out 2.71 ps below sign-off's at
``TT`` and 2.42 ps below at ``FF_aged``, over the check's 2 ps::

   sign-off     func   TT       setup      205.87     203.16    -2.71  FAIL
   sign-off     func   FF_aged  setup      247.23     244.81    -2.42  FAIL

The path starts from the port's reference register. The stand-alone constraints named
``u_replica_queue.g_slot[6].slot_q[38]``, whose late arrival at ``TT`` is 380.8 ps, while sign-off's procedure
took ``u_ring_node.u_core_side.table_write_data[104]`` at 378.1 ps. The hand-off had picked its pin by midway
latency on the router's extraction, where it lay 0.17 ps from the mean at ``TT``. Sign-off takes at each corner a
register within a few hundredths of a picosecond of the mean on its own extraction, and on this layout registers within a hundredth of a picosecond of
that mean differ by more than a picosecond in their late arrival. A second run that picked the pin by midway latency
on the sign-off's parasitics still failed (+2.04 ps, func setup at ``FF``).

Commit ``7c737bb`` picks the pin whose early and late arrivals lie nearest those of each corner's nearest register,
over all corners at once, on the sign-off's parasitics. At the top that is
``u_emission.g_capture_quarter[1].word[47]``, within 1.86 ps of them, and in the slice
``u_lane.g_skid[1].stored[107]``, within 0.44 ps. ``make handoff`` then ran again from an empty hand-off folder at
``7c737bb``, and every view is stamped with that commit. After the release, commit ``cb3d40a`` takes each corner's
register from the sign-off command's procedure (``at_mean_arrival``) in the latency session, where the script had
found it again by the same rule. ``make handoff`` and ``make handoff-damaged`` at ``cb3d40a`` chose the same pins
and gave the same figures.

.. list-table:: ``make handoff`` at ``7c737bb``, 13 minutes 21 seconds
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Sign-off's parasitics, largest difference (limit 2 ps)
     - Hand-off SPEF, largest difference (limit 10 ps)
     - Result
   * - ``bfe_slice``
     - 0.11 ps (func setup, ``TT``)
     - 4.77 ps (func setup, ``SS``)
     - pass at every mode, corner and check
   * - ``bfe_top``
     - 1.66 ps (func setup, ``FF``)
     - 5.97 ps (func setup, ``FF``)
     - pass at every mode, corner and check

The slice's difference with the hand-off SPEF rose from 1.28 ps in release 1.0 to 4.77 ps, with a reference pin
that is now chosen on the sign-off's parasitics rather than the router's. ``make handoff-damaged`` then timed a copy of the
slice's func constraints with the issue inputs 400 ps late, and the comparison failed on it, as it must: setup at
``SS_aged`` came out at -158.47 ps against sign-off's +151.46 ps.

Release runs
------------

``signoff run signoff/bfe_slice.toml --release`` took 6 minutes 36 seconds and ``signoff run signoff/bfe_top.toml
--release`` 21 minutes 57 seconds, at ``7c737bb`` on the build of ``make signoff`` and after ``make handoff``. Both
ended with SIGNOFF PASS, and each report marks the run as a release run with no check left out::

   SIGNOFF PASS bfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

Excerpt of the logs:

::

   PASS  lock         3 of 3 items passed         (both levels: locked files, open items, limits)
   PASS  slack        60 of 60 items passed       (slice)
   PASS  slack        65 of 65 items passed       (top)
   PASS  clocks       24 of 24 items passed       (both levels)
   PASS  levels       1 of 1 items passed         (top)
   PASS  faults       5 of 5 items passed         (slice)
   PASS  faults       7 of 7 items passed         (top)
   PASS  record       27 of 27 items passed       (both levels)

Not applicable, as the runs say: no view is frozen or rebuilt, the kit has no antenna rules, and the slice holds no
hardened block for the levels check. The record check found every figure within its tolerance of
``runs/signoff.csv`` as ``make signoff`` wrote it, so the file was not renewed. ``signoff/pending`` lists no item at
either level, which ``--release`` requires.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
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
     - 57.3 ps, and 61.6 ps at a placement density of 0.50
     - at most 70 ps on both: met
   * - Worst setup, top and flat
     - +56.0 and +50.2 ps
     - +72.6 and +62.7 ps
     - not below release 1.0: met
   * - Hold, slice, top and flat
     - +14.1, +14.6 and +4.8 ps
     - +9.2, +9.1 and +7.2 ps
     - positive with the margin unchanged: met
   * - Cells, top and slice
     - 53,538 and 22,013
     - 46,072 and 20,444
     - recorded
   * - Power, top with its slices
     - 140.6 mW (the top's own cells 12.1 mW)
     - 140.15 mW (11.8 mW)
     - recorded
   * - Static drop, slice and top (VDD)
     - 0.144% and 1.405%
     - 0.137% and 1.403%
     - within the specification's limits
   * - ``core_clk`` insertion, flat, ``SS_aged``
     - 523.4 ps
     - 554.8 ps
     - within the specification's 590 ps

The worst hold of each level is lower than in release 1.0, because the repair no longer pads ends that already meet
its margin of 10 ps. The worst ends now sit near that margin, and sign-off's extraction puts the slice's and the
top's 0.8 and 0.9 ps below it. The power saving is small, as expected: the top's own cells, memories aside, draw 11.8 mW of
the 140.15 mW.

Not run or unchecked
--------------------

* The parser input registers were not clocked earlier, and 1,306 of the top's hold buffers stay at the parser
  inputs.
* No repeater attempt was made, for the reason given above.
* The top's port registers lie within 24.7 ps of their mean arrival at ``SS_aged`` (sign-off clocks), against
  11.4 ps in release 1.0, since the routed balance pads the registers that drive output ports one step more
  (``u_replica_queue.rp_handle[8]`` at +24.7 ps). Sign-off allows 50 ps, and the spread counts against the port
  budgets of the neighbouring blocks (Integration, section Clocks).
* The changed placement was judged at the clock report and the sign-off's slack only.
* The stand-alone constraints name one reference register a clock for every corner, which at the top lies up to
  1.86 ps, early or late, from the procedure's register at some corner. The hand-off comparison passed with
  0.34 ps of its 2 ps to spare. On the same parasitics the procedure does not always give the same register in the
  hand-off's session as in sign-off's: at the top, sign-off's register ranked second to fifth by distance from the
  mean in the hand-off's session at four corners and 40th at ``TT``, all within 0.05 ps of the mean. The sessions
  differ in the database read (sign-off reads its own export) and the slice's views, and which of these moves the
  choice was not traced. Constraints written for each corner, naming sign-off's own register, would follow
  sign-off exactly, and were not tried.
* A global placement density of 0.60 failed the top's legalization in the hold recovery's runs (``DPL-0036``) and
  was not tried again.
* ``LANES`` = 4 is still not run.
