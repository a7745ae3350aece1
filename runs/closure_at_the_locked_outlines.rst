Closure at the locked outlines
==============================

The slice was rebuilt at the 115.29 um outline of the specification and the top at 424.44 x 282.96 um. Every macro
clock pin got a clock gate of its own, and the top's core clock a trunk built by script. Figures at ``SS_aged`` come
from the flow's own timing unless a row names the sign-off command or ``make clock-report``.

Outlines
--------

An earlier trial at 115.29 um left 17 router violations and 646.5 ps of top insertion. That trial came before the
LVT clock buffers and the capture register's per-quarter gates. Rebuilt at 115.29 um (commit ``aaaa90d``), the
slice routed with no violation and the top reached 496.7 to 534.3 ps of insertion over three placements.

The top's floorplan check then failed twice:

::

   FAIL: channels of 12.01 and 11.88 um, not above 0 and at most 12.0 um
   FAIL: the reset copy slice_core_rst[0]$_DFF_P_ is 66 um from its slice pin

``place_macro`` had moved the east slice column by 18 nm onto the routing tracks, which widened the vertical channel
to 12.006 um. The column now starts one site further west if that happens (11.958 um). Slice 0's reset copy had
lost its place at the slice pin to the issue transport of slice 1, whose region was grown first, and the region
search put it 66 um away. The reset copies now take their regions before the transports, since each must stand
within 20 um of its pin while a transport may sit anywhere along its span.

The top's floorplan check
-------------------------

On the signed-off layout of ``d37ecca``, ``u_issue_transport[1].g_gated.payload[30]`` stood under a channel's soft
blockage. In the global placement it stood inside its region (x = 97.918 um, region from 97.8 um), and after
legalization 0.77 um west of it (x = 97.146 um). The regions had been taken out before the first legalization, so
the legalizer moved the register of a full window beside it. The regions now hold their registers through that
legalization and are taken out only before repair (commit ``65575ec``). The check passed on the next layouts.

Memory clock gates
------------------

Every macro clock pin's view charges 1.345 pJ an edge whatever its enables do. In the slice's sign-off power of
``d37ecca`` the 24 macro clock pins took 66.7 of 90.7 mW, and 21.6 mW more are the draws that sign-off adds for IR
analysis:

::

   u_acc_bank[0].u_macro             fakeregfile_64x64   0.005381  ...  total 0.005510
   u_bit_bank[0].g_macro[0].u_macro  fakeram7_256x34     0.002690  ...  total 0.002821

Each macro clock pin now has its own gate, enabled by that pin's access (commit ``d1ab3c8``, reviewed before the
RTL, design review G1 to G8). The clock tree step sizes the 24 memory gates of a slice and the top's two up to
``ICGx4`` (review G1).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off power and ir
     - Before (``d37ecca``)
     - After (``62d04aa``)
   * - slice power in the workload
     - 90.7 mW
     - 30.3 mW
   * - the slice's 24 macros, views' own power
     - 66.7 mW
     - 6.8 mW
   * - slice static drop
     - 0.365%
     - 0.137%

The bit-index banks' clocks run in about a fifth of the workload's cycles and the accumulator banks' in fewer.

The top's static drop
---------------------

Sign-off read 4.15% of VDD at ``u_slice1``'s centre on ``d37ecca``. The drop check gives each slice its power as one
instance, and the network that it solves (written again with ``write_pg_spice`` in a scratch copy) ties that
instance's one node with 1 mOhm to the middle point of each of the slice's 21 M6 pin shapes, all on the slice's
centre line:

::

   u_slice1,VDD,M1,250.4640,200.8560,0.670935
   R685355 ITermNode_M1_250464_200856 Node_M6_250464_146856 R=1.000000e-03
   M6,247.1240,200.8560,M6,250.4640,200.8560,2.367e-03

So 73% of the slice's 130 mA entered the top grid at the 42 of its 420 M7 crossings next to that line. Solved again
outside the command, the same network gave 30.0 mV, of which 8.6 to 15 mV fell along the slice's own pin shapes and
15 to 16.5 mV in the M8 and M9 mesh, loaded along one line. With the current spread over the pins, the same grid
gives 1.16% of VDD and 1.04% of VSS (``make ir-top``, the project's own check, commit ``44450cf``), and 3.6% with
the middle bump rows removed. The grid was left as it was.

With the memory clock gates the slices draw 30.3 mW each, and on the layout of commit ``950882d`` sign-off's drop
check passes with its one-node model: 1.405% of VDD (9.83 mV) and 1.201% of VSS against 1.5%, with the top at 140.6
mW. With the slice's own 0.144% the levels drop at most 1.55% of VDD together, within the 2% of the specification.
The row of the static drop has left ``signoff/pending``. The check's one-node model still concentrates each slice's
current, so ``make ir-top`` stays among the project's own checks.

Scan chains and the synchronizers
---------------------------------

The slice's sign-off at the new outline failed crossings:

::

   fail reset/core_reset: ... u_core_reset_sync.stages[0] must feed one flip-flop of its own clock and nothing
   else, and feeds scan_out[4], u_ring_node.u_ring_side.u_core_reset_sync.stages[1]

The stitching and the floorplan check had taken a first stage to be a flop whose data pin is driven straight from a
flop of another clock. The synchronizer's own reset gate stands between them, so neither saw it, and the ring chain
ended on it. Both now follow the data pin back through gates (commit ``ffa3b51``). The floorplan check fails on the
layout that sign-off failed, and passes after the stitching change.

Cell growth
-----------

``make cell-growth`` counts each level's cells after every stage. On ``d37ecca`` the top grew from 39,324 placed to
64,399 routed:

.. list-table::
   :header-rows: 1

   * - ``bfe_top``, ``d37ecca``
     - Logic
     - Flops
     - Hold
     - Clock
     - Rebuffer
     - Slew and load
     - Placed
   * - place
     - 12,031
     - 8,747
     - 0
     - 0
     - 0
     - 17,806
     - 39,324
   * - cts
     - 12,060
     - 8,747
     - 2,234
     - 813
     - 18,619
     - 16,495
     - 59,707
   * - final
     - 12,060
     - 8,747
     - 6,473
     - 828
     - 18,619
     - 16,933
     - 64,399

The 18,619 rebuffered cells came from the setup repair after the tree. In the flow's own mode ``scan_en`` was timed
at the core period, and its tree missed by 800 ps (``Found 3460 endpoints with setup violations``, the worst from
``scan_en`` to ``slice_ring_rst[1]/SE``), so the repair's global pass resized and buffered nearly every register
output. ``scan_en`` changes only between shift and capture, with the core clock at the shift rate, and sign-off holds
it constant in both modes, so the flow now gives its paths one shift period (commit ``ffa3b51``). Of the hold
buffers, 3,648 end at scan inputs between registers of different clock arrival and 2,130 at the parser inputs; 82
come from the slice view's pins and 87 feed memory pins, so neither the slice's view nor the memories' hold drives
them.

On the layout of commit ``950882d`` (``make cell-growth``):

.. list-table::
   :header-rows: 1

   * - ``bfe_top``, ``950882d``
     - Logic
     - Flops
     - Hold
     - Clock
     - Rebuffer
     - Slew and load
     - Placed
   * - place
     - 12,068
     - 8,749
     - 0
     - 0
     - 0
     - 18,963
     - 40,520
   * - cts
     - 12,067
     - 8,749
     - 6,032
     - 968
     - 0
     - 19,026
     - 47,582
   * - final
     - 12,068
     - 8,749
     - 11,394
     - 1,106
     - 0
     - 19,481
     - 53,538

The rebuffered cells are gone, and the top ends at 53,538 cells against 64,399. Hold buffers rose from 6,473 to
11,394. The trunk clocks the slices' registers up to about 50 ps apart from the top's, and the scan paths between
them, which carry only wire, take the difference. This was not reduced further. The slice grows from 19,954 placed
cells to 22,013, 2,006 of them hold buffers. The flat design has 141,590 cells.

The top's core clock trunk
--------------------------

The tree builder's insertion had moved by up to 150 ps from one placement to the next. The core clock is now built
on the specification's trunk (``flow/bfe_top/clock_trunk.tcl``), with the tree builder below the trunk's taps only.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` insertion ps
     - Skew ps
     - ``ring_clk`` insertion ps
     - Skew ps
   * - tree builder alone, new outline, no memory gates
     - 525.5
     - 58.9
     - 446.1
     - 44.2
   * - first trunk
     - 694.6
     - 128.6
     - 378.2
     - 14.3
   * - a tap of its own for the deepest gate, wide trunk wires, trunk held from repair, view insertion with the
       late derate
     - 501.9
     - 58.7
     - 388.8
     - 17.8
   * - the same script on the next placement
     - 568.9
     - 100.1
     - 334.5
     - 14.8
   * - sub-trees aiming at 28 ps edges
     - 533.5
     - 72.1
     - 342.4
     - 10.3
   * - gate taps at the region's point, rise repeater moved (commit ``574caf0``)
     - 527.7
     - 93.1
     - 344.0
     - 11.9

The slice pins are reached at 217 to 222 ps and the slice registers at 466 to 500 ps. Skew is set by about 100
reset registers at the channel crossing (435 to 460 ps) and by the west strip, whose trees route about 30 ps longer
than estimated; the routed repair adds 53 to 85 repeaters to slow tree nets after the balance. Five regions instead
of three gave 155.1 ps of skew and were taken back.

Two later changes moved the placement. The reset copies now take their regions first, and the registers at a
strip end of a transport's flow are held where the first placement put them. Left free, the issue registers were
drawn towards the four issue transports, and the transport of slice 3 stood at 76% of its span, where the
floorplan check fails above 75%. On the layout of commit ``950882d``:

::

   clock core_clk: 20658 clock pins, insertion 523.4 ps ..., skew 77.4 ps
   clock ring_clk: 989 clock pins, insertion 397.3 ps ..., skew 29.2 ps
   clock core_clk: slice clock pins reached at 222.7 ps at the latest, 276.1 ps at most inside a slice

The slice's tree does not meet the old split of 230 ps, so the split was derived again from the built trees:
at most 240 ps to a slice's clock pin and 290 ps inside it, with 60 ps held back (specification, Clocking).

Sign-off of the layout
----------------------

Whole runs of commit ``950882d`` (the slice's run on ``3e5dc40``, whose slice layout is the same):

::

   SIGNOFF PASS bfe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL bfe_top (not signed off): 27 passed; failed: ir, faults; not applicable: lock, frozen, antenna,
   rebuilt, record

The top's two failures were not in the layout. Its ``ir`` check passed both rails and failed only on the pending row,
which had nothing left to cover, and the row was removed. Its ``faults`` check stopped on the flat timing fault,
because sign-off leaves its own outputs out of a fault's copy of the project, so the fault now stages the flow's
final netlists and extraction as flat timing's inputs (it passes clean and fails on the halved period).

``make signoff`` from an empty build of commit ``535fc31`` then gave SIGNOFF PASS at both levels, with these
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bfe_slice``
     - ``bfe_top``
   * - worst setup, every mode and corner
     - +192.6 ps
     - +56.0 ps
   * - worst hold
     - +14.1 ps
     - +14.6 ps
   * - power in the workload
     - 30.3 mW
     - 140.6 mW
   * - static drop
     - 0.144%
     - 1.405% VDD, 1.201% VSS
   * - coverage, lines and branches
     - 99.5%, 98.9%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 96.7%, 95%
     - 100%, 90%

Flat timing on sign-off's parasitics
------------------------------------

``make flat-timing`` now reads each level's sign-off netlist and per-corner parasitics, a slice's under each
instance, every mode and corner in a session of its own, and fails on a missing file or on a loaded driver without
parasitics. On the layout of ``d37ecca`` it gave func ``SS_aged`` setup +45.5 ps and ``FF_aged`` hold +4.3 ps (the
flow's extraction had given +50.8 and +7.7 ps). The slices' memory derates moved from the script into the top's
constraints, which now derate every memory view that is loaded, with the same figures on the same inputs.

Tests
-----

The surviving mutants are unchanged by the gates: slice 22 and 108, top 102 and 106. No port shows any of them in a
specified use. Slice 22 forces a write-mask bit that only ever writes 0 over 0, slice 108 reads in cycles whose
data no register takes, top 102 loads a response that the next command overwrites, and top 106 leaves slice 3's
ring reset register out where a reset of the minimum length keeps the ring port in reset for longer than the
command takes. They stay listed survivors.

The slice pipeline model now holds the RTL's T = 5 and D = 6, with packets of three steps, and ``make model`` passes
every run within five minutes (the specification, Model checking, says what the cuts leave out). Its counterexample
of ``acc_done`` one edge after the release became the testbench run ``review:full_line``, which fails with a
delay line one register longer.

Not run
-------

``make ir-top`` was not run on the layout of ``950882d`` before this record; its figure of 1.16% of VDD is from
``d37ecca``. The counterexample traces under ``tests/cases/models/`` come from the model at T = 3 and were not
written again.

Both were done later. ``make ir-top`` ran in the ``make signoff`` of ``535fc31`` (1.237% of VDD, 0.799% of VSS),
and commit ``57a455a`` wrote the traces again from the current models.
