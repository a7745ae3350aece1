Hold recovery and routed clock balance
======================================

This record covers the work after release 1.0 that recovers the top's hold buffers at their causes and balances the
core clock on the routed layout. It did not reach a release: the last build, of commit ``612da9f``, gives SIGNOFF
PASS at both levels but fails flat timing by 0.9 ps of hold. The RTL, the constraints, the hold margin of 10 ps, the uncertainties, derates, transition limits
and port budgets are those of release 1.0; only the flow's scripts and settings changed. Every run used four threads
a step.

Release 1.0 on this machine
---------------------------

``make signoff`` from an empty build of ``0b24ae7`` (the sources of release 1.0, ``57a455a``, with documents and one
install step changed since) gave SIGNOFF PASS at both levels and passed every own check, with the figures of the
README to the last digit. ``make buffer-breakdown`` then read that layout and the sign-off parasitics of every mode
and corner, and gave each hold buffer the path with the least slack among those that it feeds.

.. list-table:: Hold buffers of the top in release 1.0 (``make buffer-breakdown``); arrivals and slack are means in ps at the binding corner
   :header-rows: 1

   * - Class
     - Buffers
     - Binding corner
     - Launch, early
     - Capture, late
     - Skew, both late
     - Slack
   * - register to scan input
     - 6,181
     - ``FF_aged`` (one at ``FF``)
     - 248.8
     - 301.8
     - 0.8
     - 32.3
   * - register to register data input
     - 2,377
     - ``FF_aged``
     - 246.7
     - 306.4
     - 8.6
     - 43.1
   * - parser input port to register
     - 1,564
     - ``FF_aged``
     - 250.3
     - 300.1
     -
     - 38.4
   * - slice output pin to register
     - 702
     - ``FF_aged``
     - 119.4 (slice pin)
     - 309.6
     -
     - 60.1
   * - register to memory input
     - 470
     - ``FF_aged``
     - 256.1
     - 296.8
     - -11.2
     - 32.3
   * - ring input port to register
     - 98
     - ``FF_aged``
     - 197.7
     - 237.0
     -
     - 26.9
   * - scan input port to scan input
     - 2
     - ``FF_aged``
     - 250.3
     - 313.9
     -
     - 43.9

Func and shift gave the same slack at every corner, since the scan inputs' hold checks stand in both modes. Of the
6,183 buffers on scan input paths, 6,182 lie between flops on different leaf drivers and 5,542 between flops behind
different clock gates under the east region's tap. The slice's 2,006 hold buffers split the same way: 1,254 at scan
inputs, 280 between registers, 266 at its issue and emission input ports, 199 at memory inputs, and 7 at its scan
and reset inputs, all binding at ``FF_aged`` with mean slacks of 23 to 33 ps.

Causes
------

Two findings explain most of them.

The hold repair pads ends that already meet its margin. Every class sits 17 to 50 ps above the 10 ps margin on
average, and the repairs after routing added 5,362 buffers for 274 failing ends::

    5_1_grt.log      [INFO RSZ-0046] Found 242 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 2893 hold buffers.
    5_3_fillcell.log [INFO RSZ-0046] Found 32 endpoints with hold violations.
                     0 | ... | -0.755 | -1.232 | u_handle_queue.entry\[0\]\[10\]$_DFFE_PP_/SI
                     [INFO RSZ-0032] Inserted 2469 hold buffers.

A scan hop carries only wire, and the stitch by location ran from one leaf net to the next at almost every hop.
With both arrivals taken late the flops of a hop were clocked within 1 ps of each other, so the trunk's balance
between the slices and the top was not the cause. The 53 ps between the early launch and the late capture is the
derate on the clock paths that the two flops do not share, which the hold check at ``FF_aged`` takes in full.

The parser inputs' minimum input delay of 0 ps counts from the mean register arrival, and their registers stand
within 11 ps of that mean (sign-off clocks, port skew), so the same derate sets their need. No register launches
into a slice earlier than the slice's registers capture by more than its view allows: no hold buffer binds on a
path into a slice pin.

Fixes
-----

* Every hold repair (after the tree, after global routing, and the routed repair) buffers only the ends that miss
  the margin. The option is set in ``tools/tools.mk``, and the margin is unchanged.
* Once the tree is built, each chain visits its flops by leaf clock net from the latest arrival to the earliest in
  steps of 10 ps, the nearest leaf next, so that a hop between leaves goes to an earlier clock. The first and last
  flops stay beside the chain's ends, and a hop over 60 um gets repeaters from the launching flop on, because
  shift paths are timed at the functional clock as well. The chains now also run through the scan ports' own
  buffers, which drove nothing in release 1.0 (with five repeaters behind ``scan_in[1]``, 15 cells in all).
  No lockup latch was needed, so the equivalence and scan checks saw no new cell kind.
* The top's setup repair sizes, swaps and rebuilds logic but adds no buffers. With the new chains the repair after
  the tree twice buffered about 23,000 nets where at most a few ends failed (``Inserted 22479 buffers``, then
  ``Inserted 23256 buffers`` with no end failing at its start); release 1.0 had no setup buffer from it.

The parser input registers were left at the mean arrival. Clocking them earlier would take their hold need down,
but it was not needed for the target and would spend the 50 ps of port skew that sign-off allows.

Skew
----

The routed trees arrive up to 25 ps away from the placement's estimates on which the trunk is balanced: on one
layout the centre region's register tree came 23 to 28 ps late and the east region's 10 to 18 ps early. Of that,
the routed repeaters for slow clock edges (``129 clock nets got a repeater``) made each branch that took one up to
28 ps late, since they come after the balance.

The first attempt put those repeaters ahead of the balance. The east end then became the latest, every other end
was padded up to it, and one repeater that the routed wires still asked for landed on the centre's tree: skew 105.2
ps and insertion 582.6 ps, which fails the limit. It was taken back.

The second attempt balances the routed clock once more in the routed repair, after its repeaters: every leaf net's
registers and every slice (its pin plus its view's earliest and latest insertion) that lead the latest register by
more than 55 ps ask for padding, and the padding goes as high in each region's tree as every sink below allows. With
padding at the leaves it gave 47.1 to 56.2 ps, but it padded each clock gate's registers and not the gate, and the
path from ``rp_ready`` to the output gate's enable fell from +73.0 to +50.9 ps. Padded as high as the sinks allow,
23 buffers did the work of 363, and that path came back to +73.4 ps.

.. list-table:: ``core_clk`` over the flat design at ``SS_aged`` (``make clock-report``)
   :header-rows: 1

   * - Layout
     - Insertion ps
     - Skew ps
   * - release 1.0
     - 523.4
     - 77.4
   * - ``913fb3c`` (sign-off slack run)
     - 554.8
     - 57.3
   * - ``612da9f``, empty build
     - 559.0
     - 61.6
   * - ``913fb3c``, global placement density 0.50 instead of 0.55
     - 530.9
     - 61.6

A density of 0.60 failed the top's legalization of the transport regions (``DPL-0036``, two ``u_ingress.credit``
flops) and was not judged.

Repeaters
---------

Of the top's 20,208 repeaters in release 1.0, the nets between the slices and the top's registers carry 6,413:
4,730 from slice outputs to registers (126 um mean span, 3.8 a net), 1,012 from registers to slice inputs and 671
from slice to slice. Register outputs into local logic carry 5,440 over 70 um spans, and ``scan_en`` 1,110. Their
wires lie on every layer from M2 to M7. The transport nets carry a third of the repeaters, not most of them, so no
layer assignment or repeater plan was tried; the table of the breakdown is kept here for that decision.

Whole sign-off
--------------

.. list-table:: Hold buffers after the fixes, layout of ``913fb3c`` (``make buffer-breakdown``); means in ps at ``FF_aged``, which binds every one
   :header-rows: 1

   * - Class
     - Top, 1.0
     - Top, after
     - Slack, after
     - Slice, 1.0
     - Slice, after
     - Slack, after
   * - register to scan input
     - 6,181
     - 262
     - 17.5
     - 1,254
     - 56
     - 19.4
   * - register to register data input
     - 2,377
     - 799
     - 25.1
     - 280
     - 28
     - 25.4
   * - input ports to registers (parser, slice issue and emission read)
     - 1,564
     - 1,306
     - 15.0
     - 266
     - 262
     - 14.0 and 16.4
   * - slice output pin to register
     - 702
     - 74
     - 19.0
     -
     -
     -
   * - register to memory input
     - 470
     - 444
     - 18.8
     - 199
     - 29
     - 18.1
   * - ring input port to register
     - 98
     - 96
     - 13.2
     -
     -
     -
   * - scan and reset input ports
     - 2
     - 1
     - 14.7
     - 7
     - 5
     - 12.6 and 13.2
   * - total
     - 11,394
     - 2,982
     -
     - 2,006
     - 380
     -

What stays is what the paths need. The input ports keep almost all of theirs, since their need comes from the
budgets' reference and not from padding, and the scan hops that remain go between leaves of one step of 10 ps. The
top's repeaters rose from 20,208 to 21,157, 59 of them along long scan hops.

``make signoff`` with ``--record`` ran twice, first from an empty build and then on the same build, which redid the
top from its floorplan. Both times both levels gave SIGNOFF PASS and flat timing failed.

* ``913fb3c``: the replica outputs' hold in flat timing was -4.6 ps at ``FF_aged`` (``rp_bitstring[41]``, launched
  at 271.1 ps against a reference register at 339.5 ps). Flat timing takes its port budgets from the mean over
  every register of the flat design, the slices' included, and the routed balance had raised the slices' registers
  by one padding step, while the top's own sign-off takes the mean over the top's registers alone. The top's
  faults check failed with it, since its ``flat_half_period`` fault needs flat timing to pass on a clean copy.
* ``612da9f`` pads each register that drives an output port one step more. The outputs' hold came back, but
  ``get_fanin`` also returned the slices, which drive the scan outputs, so the slices took a second step: their
  registers reached 559.0 ps, flat setup fell to +39.0 ps (func, ``SS_aged``) and the parser inputs' flat hold to
  -0.9 ps (``u_ingress.input_bitstring[203]``). That fix should have taken registers only. It was found after the
  build, and there was no time for another.

``make buffer-breakdown`` on the layout of ``612da9f`` gives 3,005 hold buffers at the top and 380 in the slice.


.. list-table:: Release 1.0 against the build of ``612da9f``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``612da9f``
     - Target of the job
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
     - 61.6 ps, and 61.6 ps at density 0.50 (``913fb3c``)
     - at most 70 ps on both: met
   * - Worst setup, top and flat
     - +56.0 and +50.2 ps
     - +72.4 and +39.0 ps
     - not below release 1.0: flat missed
   * - Hold, slice, top and flat
     - +14.1, +14.6, +4.8 ps
     - +9.2, +9.1, -0.9 ps
     - positive: flat missed
   * - Cells, top and slice
     - 53,538 and 22,013
     - 46,073 and 20,444
     - recorded
   * - Power, top with its slices
     - 140.6 mW (the top's own cells 12.1 mW)
     - 140.2 mW (11.8 mW)
     - recorded

Not run or unchecked
--------------------

* The parser input registers were not clocked earlier, and 1,306 of the top's hold buffers stay there (layout of
  ``913fb3c``).
* The repeater attempt was not made, for the reason above.
* The first skew attempt and the runs that added setup buffers are recorded in the runs table; their databases
  were not kept.
* Release 1.1 was not built: no ``make handoff`` and no run with ``--release`` followed either build.
* Flat timing fails by 0.9 ps of hold, and flat setup is 11.2 ps below release 1.0; both follow from the slices'
  second padding step and are listed in the sign-off's open items.
* The power saving is small, as expected: the top's hold buffers drew 0.44 mW in release 1.0 and 0.12 mW now.
* ``LANES`` = 4 is still not run.
