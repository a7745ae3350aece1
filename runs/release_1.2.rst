Release 1.2
===========

Release 1.2 is commit ``76f77b2``. It keeps the layout of release 1.1 and changes what chip integration receives:
the hand-off SPEF is sign-off's own extraction, the timing views carry their derates in the clock insertion, a
raw reset's view arc counts no clock latency, and ``make handoff`` now checks every view against the layout it
comes from. The RTL, the testbench, the constraints and the routed layout are those of release 1.1. The release
was built once from an empty build folder at ``76f77b2``: ``make signoff``, ``make handoff``, the four damaged
cases, and the sign-off command with ``--release`` at each level, the slice first. Every run used four threads a
step.

Cause and fix
-------------

**SPEF.** The hand-off extracted each level with the router's own extractor after the platform's layer settings.
On the routed slice of ``f5bd93a`` that gave the median net 14% more capacitance and a third less coupling than
sign-off's parasitics, and the hand-off comparison put the top 5.97 ps and the slice 4.77 ps from sign-off. The
SPEF now comes from OpenROAD's extractor on the routed DEF, with the kit's rules file, the kit's cut
resistances and no layer setting of the flow, as sign-off describes its own extraction. It equals sign-off's
parasitics byte for byte, the date line aside, at every corner of both levels, and the comparison holds it to the
same 2 ps as sign-off's parasitics.

**Clock insertion.** The model writer leaves every derate out of a view's clock tree tables: the ``SS`` and
``SS_aged`` views of release 1.1 had the same tables, and the same clock-to-output arcs. A parent's derates do not
reach these tables either, in the router's timer or in OpenSTA, so the top's trunk and routed balance multiplied the
slice's insertion by the derate read off a trunk cell. Each view now scales its ``min_clock_tree_path`` and
``max_clock_tree_path`` tables by the ratio of the level's own earliest early and latest late sink arrival with its
derates to that without, both taken in the session that writes the view. The first form, one cell derate over the
whole insertion, put the top's latest core clock sink 3.68 ps late at ``SS_aged``, because the level derates its
wires by 1.05 and not by the cells' 1.113. A level with hard blocks is written with the blocks' unscaled views, so
that a block's insertion takes the derates once. The trunk and balance now read the slice's derated slow view as it
stands.

The first build with the derated views throughout (the flow of ``d1cbda4``) rebuilt the top, since the top's
timing-driven placement takes a slice's insertion as the ideal latency of its clock pins. One transport region then
grew to 0.4 by 37 um and legalization failed (``DPL-0036``), which ``272daf7`` mends by refusing a region narrower
than its widest cell. The rebuilt top passed sign-off but lost ground against release 1.1, so it was not taken:

.. list-table:: The top rebuilt on derated slice views, against release 1.1 (``make signoff`` on the build of
   ``f5bd93a``'s slice)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt
   * - Worst setup and hold, top's sign-off
     - +72.6, +9.1 ps
     - +68.6, +7.1 ps
   * - Flat timing, setup and hold
     - +62.7, +7.2 ps
     - +70.6, -1.1 ps (``FF_aged``): FAIL
   * - ``core_clk`` skew, flat, ``SS_aged``
     - 57.3 ps
     - 65.8 ps
   * - Slice clock pins reached at
     - 252.0 ps
     - 282.3 ps

The top's flow and sign-off therefore read the slice's views as the writer gives them, and only the clock trunk
and the routed balance read the derated slow view. Its decisions are the same as release 1.1's: the trunk's
23 padding buffers and the balance's 78, and the routed top's DEF and netlist equal release 1.1's byte for byte::

   4_1_cts.log       [INFO FLW-0558] trunk balanced to 498.0 ps with 23 padding buffers
   5_3_fillcell.log  [INFO FLW-0572] core clock from 421.9 to 555.3 ps; 78 padding buffers of 31.0 ps ahead of 78
                     clock tree cells and pins; now from 445.6 to 554.7 ps

The balance's first figure moved from 456.7 ps because a slice's earliest register is now taken at the early
arrival that its view gives.

**Raw resets.** The top bounds ``core_rst_n`` and ``ring_rst_n`` by a maximum delay that ignores clock latency. The
writer gives each an ordinary setup arc, which credits the internal clock latency of its synchronizer, and the
Liberty check read these ports 442 ps optimistic on release 1.1's views. Each such arc is now written from the
bound's own requirement, the port's delay to the synchronizer plus its recovery time, with the same values at every
clock slew. Keeping the writer's steps between rows, which follow the credited latency, left them 4.4 ps
optimistic behind the clock port's driver.

**Checks.** ``make handoff`` now runs four checks on the files it writes: the timing comparison with sign-off, the
Liberty check of each view against its netlist and SPEF, the clock insertion check and the LEF check (Integration,
section Hand-off views). Each was seen to fail on a damaged copy.

Results
-------

The release build reproduced release 1.1's layout: the routed DEF and netlists of both levels are the same byte for
byte as those of the build of ``f5bd93a``, and ``make signoff`` gave the same figures (slice +151.5 / +9.2 ps,
top +72.6 / +9.1 ps, flat +62.7 / +7.2 ps, ``core_clk`` skew 57.3 ps, 140.15 mW). ``runs/signoff.csv`` was left as
it is, since no figure moved.

.. list-table:: Hand-off figures, release 1.1 (``make handoff`` at ``cb3d40a``) against release 1.2 (``76f77b2``), in ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Comparison with sign-off, sign-off's parasitics, slice and top
     - 0.11, 1.66
     - 0.11, 1.66
   * - Comparison with sign-off, hand-off SPEF, slice and top
     - 4.77, 5.97 (held to 10)
     - 0.11, 1.66 (held to 2)
   * - Slice's ``SS_aged`` view, ``core_clk`` insertion against the slice's own arrivals, min and max
     - +4.62, -30.91
     - +0.00, -0.00
   * - Slice's ``FF_aged`` view, the same
     - +1.93, -20.89
     - -0.00, -0.00
   * - Liberty check, slice, optimistic and pessimistic
     - +1.18, -2.05 (release files, run before the check was part of ``make handoff``)
     - +1.43, -2.62
   * - Liberty check, top, raw resets
     - +442.07
     - -0.18, -0.12
   * - Liberty check, top, outputs at the aged corners
     - -3.90
     - -5.28
   * - Liberty check, top, ``ring_in_data[31]`` hold at ``SS``
     - -13.86
     - -13.92
   * - LEF check, slice and top
     - pass, pass (release files)
     - pass, pass

The slice's Liberty figures moved because its views are now written with sign-off's parasitics. A few lines of the
release's reports::

   bfe_top_spef.txt           SS_aged: equal to sign-off's parasitics, the date line aside
   bfe_top_timing.txt         hand-off     func   FF       setup      264.01     265.68    +1.66  pass
   bfe_top_clock_insertion.txt
                              SS_aged  core_clk   max      547.38    547.37   +0.00  pass
   liberty_SS.log (top)       asynchronous input core_rst_n: rise setup 209.129 ps at zero slews, moved by 454.789 ps
   bfe_top_liberty.txt        rp_handle[*]   output   16   320   -   -5.28  rp_handle[13] setup shift SS_aged   FAIL (16)
                              Liberty views of bfe_top: 14490 port slacks compared in 10 modes and corners, 86 failures: FAIL
   bfe_top_lef_check.txt      lef check: PASS (0 failed)

``make handoff`` wrote every file of both levels with its manifest and then failed on the top's Liberty report, as
it must while that check fails. ``make handoff-damaged``, ``handoff-clock-damaged``, ``handoff-lef-damaged`` and
``handoff-liberty-damaged`` each failed its check on the damaged copy, as they must. The sign-off command with
``--release`` then gave SIGNOFF PASS for the slice (30 checks, 6m57s) and the top (31 checks, 21m01s), each with release=true, nothing left unrun and the record check 27 of 27.

After the release, commit ``39991fe`` writes the slice's derated view for the slow corner alone, the only one that
the top's trunk and balance read, and has them read it with the procedures that write it. ``make final-top`` on the
release build then redid the top's stages from its floorplan and gave the same padding and the same routed DEF.

What failed or went unchecked
-----------------------------

- The top's Liberty check fails at its output ports and at two ring inputs (``signoff/pending``). The outputs read
  up to 5.28 ps pessimistic at the aged corners, against 3.9 ps with release 1.1's views: one Liberty arc takes
  one derate, which a parent applies to the top's wires as to its cells. ``ring_in_data[31]`` reads 13.92 ps
  pessimistic on hold, because its net drives two inputs of one AO32 gate, which the router's timer switches as one,
  13 ps faster than the plain timer. Views written by OpenSTA instead read up to 60 ps optimistic at every input of
  the top (release 1.1's files, ``SS_aged``) and were not taken. Fewer than three ways were tried for each, and
  both misses are pessimistic.
- The top's flow still times with views whose clock insertion leaves the derates out.
- The clock insertion check compares each table at its first slew only, the session's own.
- The integration notes' recipes were tried on this build as written (Integration, section Using the hand-off),
  with OpenSTA only.
