Integration
===========

Wurzburg-BFE reaches the chip as one hard block, ``bfe_top``. It is a 3:2 rectangle that holds four copies of the
hardened slice ``bfe_slice`` in a 2x2 block, with the ingress strip and its reach-mask macro to the west and the
emission strip and its egress-record macro to the east. The header parser connects to the west edge, the egress block
to the east edge and the configuration ring to the north edge. The core clock, the core reset and scan enter on the
south edge. Signals use M1 to M7 at the top and M1 to M6 in a slice. M8 and M9 carry only the supply, which the top
takes from a bump array on M9. The slice is described here as well, because it is a hardened block with a sign-off
of its own and can be placed in another design.

What the ports carry, the forwarding rule, the ring frame and the effect of each reset are given in the Interface
document and are not repeated here. This document gives where the ports and supplies are, what the neighbouring
blocks must meet at the ports, how the clocks and resets are to be driven, and how the hand-off views are made.

Release 1.6 hands off a full build of both levels from the RTL, in which a table command that takes a lookup or
replica cycle delays the next accept instead of the later packets, and ``pr_ready`` is high in every cycle of an
idle engine (run record "Release 1.6"). The slice has one more output, ``in_lost``, on the free M4 track beside
``in_credit``, which the top connects to its lost-cycle transport. Every other pin of both levels keeps release
1.4's place, and ``make handoff`` holds the top's LEF equal to release 1.4's and the slice's equal to it apart from
``in_lost``. The outlines, supplies, port budgets, resets and scan ports below are unchanged. Integration takes again
every view of both levels: the slice's LEF, the GDS, netlists, Liberty views, SPEF, constraints and clock report, and
the scan chain lengths (section Scan). The counter's ``drop_taken`` register is a load of ``rp_ready``, placed by
the router next to the counter, and the hold buffers that it needs stand between ``rp_ready``'s input buffer and
that register.

Positions are given by the rule that places them, and the tables add what the layout of release 1.1 measures.
Release 1.2 (commit ``76f77b2``) has the same layout, byte for byte in its routed DEF and netlists, and changes the
hand-off views and their checks only (section Hand-off views). That layout was built by ``make signoff`` from an
empty build of commit ``f5bd93a``. The run gave SIGNOFF PASS at
both levels, and every one of the project's own checks passed (run record "Release 1.1"). The layout has the
specification's outlines, a slice of 115.29 um square and a top of 424.44 x 282.96 um. Every macro clock pin has a
clock gate, and the top's core clock is built on a trunk by script and balanced again after routing. Each table
names its source as the commit and the run: the whole sign-off of a level, ``make clock-report``, ``make
scan-shift`` or the routed DEF. Release 1.0 (commit ``57a455a``, the layout of commit ``950882d``) has the same
outlines, pins and scan chain lengths but other figures of timing, clock arrival, static drop and power (run record
"Release 1.0"). Figures of timing, clock arrival, static drop and power rest on the kit's memory views, which are
typical only, and are estimates.

Coordinates are in um from the lower-left corner of a level's die, in that level's own frame. The core lies 1.08 um
inside the die on every side at both levels.

Outlines and orientation
------------------------

The four slices are ``u_slice0`` in the north-west, ``u_slice1`` in the north-east, ``u_slice2`` in the south-east
and ``u_slice3`` in the south-west, which is the order that the ring and the scan chains follow. The north row is
placed in R0 and the south row in MX (DEF orientations N and FS). A slice's inner edge, which is south in the slice's
own frame, therefore faces the horizontal channel in both rows, and its outer edge faces the north or south margin
of the die.

The west column starts 70 um from the west edge of the die, snapped down to the site grid, and the east column
follows after one slice and a channel of at most 12 um. Where the snap to the routing tracks would widen that
channel past 12 um, the east column starts one site further west. The two rows are centred in the height of the die
with a channel of at most 12 um between them, which leaves margins of about 20 um along the north and south edges.
The top's height is that of two slices, the channel and both margins, rounded up to a multiple of 0.54 um, and the
width is 1.5 times the height. The reach-mask macro stands in the north-west corner of the core, turned MY so that
its pins face east, and the egress-record macro stands in the north-east corner in R0 with its pins facing west.
The specification gives the derivation of both outlines and the arrangement inside a slice (section Floorplan).

.. list-table:: Outlines and placement (commit ``f5bd93a``, routed DEFs)
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Rule
     - Measured
   * - ``bfe_slice`` die
     - square
     - 115.29 x 115.29
   * - ``bfe_top`` die
     - 3:2
     - 424.44 x 282.96
   * - ``u_slice0`` origin, orientation
     - north-west, R0
     - (69.984, 147.168), N
   * - ``u_slice1`` origin, orientation
     - north-east, R0
     - (197.232, 147.168), N
   * - ``u_slice2`` origin, orientation
     - south-east, MX
     - (197.232, 19.998), FS
   * - ``u_slice3`` origin, orientation
     - south-west, MX
     - (69.984, 19.998), FS
   * - Vertical channel
     - at most 12 um
     - 11.958
   * - Horizontal channel
     - at most 12 um
     - 11.880
   * - South and north margins
     - about 20 um
     - 19.998 and 20.502
   * - Reach mask (``u_ingress.u_reach_mask.u_macro``)
     - north-west corner of the core, MY
     - (1.080, 234.912), FN
   * - Egress record (``u_emission.u_egress_record.u_macro``)
     - north-east corner of the core, R0
     - (406.620, 239.760), N

Top ports
---------

The chip sees only the top's ports. Their directions, clocks and meaning are in Interface, section Top ports. A port
is a pin at the die's edge, 0.084 x 0.024 um on M4 on the west and east edges and 0.024 x 0.084 um on M5 on the
north and south edges. ``core_clk`` alone is an M7 pin of 0.032 x 0.070 um, so that the clock rises on M7 from the
pin. The pin placer orders the bits of a bus along the edge by wire length rather than by index, so the position of
each bit is taken from the hand-off LEF. Pins keep 5 um from the die's corners and from the two top-level macros.

.. list-table:: Top ports (commit ``f5bd93a``, routed DEF)
   :header-rows: 1
   :widths: 14 26 10 26 24

   * - Interface
     - Ports
     - Edge, layer
     - Rule
     - Position
   * - Parser
     - ``pr_valid``, ``pr_ready``, ``pr_bitstring[255:0]``, ``pr_set[4:0]``, ``pr_entropy[19:0]``,
       ``pr_handle[15:0]``
     - west, M4
     - within 100 um of the middle of the west edge
     - y 183.564 to 229.836, with ``pr_valid`` at 208.140 and ``pr_ready`` at 209.388
   * - Replica
     - ``rp_valid``, ``rp_ready``, ``rp_neighbor[7:0]``, ``rp_bitstring[255:0]``, ``rp_record[63:0]``,
       ``rp_handle[15:0]``, ``rp_last``, ``rp_drop``
     - east, M4
     - within 80 um of the middle of the east edge
     - y 151.788 to 221.388, with ``rp_valid`` at 156.108 and ``rp_ready`` at 156.684
   * - Ring input
     - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[31:0]``
     - north, M5
     - anywhere on the north edge
     - x 48.396 to 55.404
   * - Ring output
     - ``ring_out_valid``, ``ring_out_data[31:0]``
     - north, M5
     - anywhere on the north edge
     - ``ring_out_valid`` at x 59.052, data at 113.004 to 124.524
   * - Ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - north, M5
     - anywhere on the north edge
     - x 60.876 and 56.748
   * - Core clock
     - ``core_clk``
     - south, M7
     - at the centre of the vertical channel between the slice columns
     - x 191.248
   * - Core reset
     - ``core_rst_n``
     - south, M5
     - within 20 um of the core clock pin
     - x 172.236
   * - Scan
     - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - south, M5
     - within 20 um of the core clock pin
     - ``scan_en`` at x 211.212, ``scan_in`` at 171.276 to 171.660, ``scan_out`` at 171.756 to 172.140

The top has 729 signal pins and the two supply pins.

Slice ports
-----------

The top connects every slice port. A design that places the slice elsewhere sees the pins below, whose meaning is
in Interface, section Slice ports. Positions are in the slice's own frame, in which the inner edge is south and the
outer edge north. The pins have the shapes of the top's pins, M4 on the west and east edges and M5 on the north and
south edges, and ``core_clk`` is an M5 pin. The free stretch of the west or east edge is the part between the
memory rows that reach that edge, or the whole edge where none does. The slice has 495 signal pins and the two
supply pins.

.. list-table:: Slice ports (commit ``f5bd93a``, routed DEF)
   :header-rows: 1
   :widths: 14 28 10 26 22

   * - Interface
     - Ports
     - Edge, layer
     - Rule
     - Position
   * - Issue and credit
     - ``in_valid``, ``in_buffer``, ``in_quarter[63:0]``, ``in_set[4:0]``, ``in_select[5:0]``, ``in_credit``,
       ``in_lost``
     - west, M4
     - 40 um of the free stretch, starting 2 um from its inner end
     - y 50.796 to 66.924
   * - Ring clock
     - ``ring_clk``
     - west, M4
     - middle of the issue pins' stretch, within 1 um
     - y 58.572
   * - Completion and read
     - ``acc_done``, ``acc_done_buffer``, ``acc_touched[255:0]``, ``acc_rd_valid``, ``acc_rd_buffer``,
       ``acc_rd_neighbor[7:0]``, ``acc_release``, ``acc_release_buffer``, ``acc_rd_data[63:0]``
     - east, M4
     - 60 um of the free stretch, ending 2 um from its outer end
     - y 53.292 to 85.260
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``, ``ring_rst``,
       ``node_id[1:0]``
     - north, M5
     - within 15 um of the centre of the outer edge
     - x 42.732 to 52.908
   * - Core clock
     - ``core_clk``
     - south, M5
     - within 2 um of the centre of the inner edge
     - x 55.692
   * - Core reset and scan
     - ``core_rst``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - south, M5
     - within 10 um of the centre of the inner edge
     - x 47.724 to 67.596

The slice's LEF closes M1 to M6 over the whole block, so a parent routes over a slice on M7 and above only.

Supplies and bumps
------------------

The slice's supply pins are its M6 straps, 21 for each net. Each net has a strap 0.288 um wide every 5.4 um,
running across the core from the west edge to the east edge, with each VSS strap 0.384 um below a VDD strap. A
parent connects to them from above with vertical straps on M7. The top does so with M7 straps 0.544 um wide every
5.4 um, and adds the M8 and M9 mesh above them (specification, section Power).

The top's supply pins are its M9 straps. They run from the south edge to the north edge, 2 um wide, one of each net
every 8 um, with each VSS strap 4 um west of a VDD strap. The grid expects a bump array on M9 that is laid out by
this rule, in the top's own frame:

- VDD bumps stand at (25 + 50 *i*, 25 + 50 *j*) um and VSS bumps 25 um east of them, at (50 + 50 *i*,
  25 + 50 *j*) um, for every position inside the die.
- Each bump has a 16 um pad, which lands on the M9 straps of its net that pass under it, two at the 8 um pitch.
- The array moves with the top, so the chip's bump grid must meet this rule wherever and in whatever orientation the
  top is placed.

At the outline of 424.44 x 282.96 um the rule gives 8 columns and 6 rows of each rail: VDD columns at x = 25 to 375,
VSS columns at 50 to 400 and rows at y = 25 to 275. The sign-off configuration feeds the top's static drop analysis
at the two M9 straps under each pad, 96 points a rail, from the list that ``scripts/bump_sources.py`` writes from the
routed DEF.

Static drop
~~~~~~~~~~~

The static drop limit of 2% per rail is shared between the levels as 0.5% in a slice and 1.5% at the top, because
the drops add (specification, section Power). The slice is analysed with ideal supplies at its M6 pins, and the top
with ideal supplies at the bumps and each slice at the power of its own run. A drop above the bumps belongs to the
chip. Both analyses take the supply as 0.7 V and the power of the testbench's workload run, to which the
specification's draw of each memory is added. Only the static drop is analysed.

The sign-off's check at the top takes each slice's power at one node. That node is tied to the middle of each of
the slice's M6 pin shapes, so the slice's current enters the top's grid along the slice's centre line, where the
top's worst drop lies. The project's own check, ``make ir-top``, spreads each slice's power over its supply pins on
the same routed top and with the same power.

.. list-table:: Static drop (commit ``f5bd93a``, whole sign-off, estimates)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Worst place
     - Power in the workload
     - Verdict
   * - ``bfe_slice``
     - 0.5%
     - 0.137% (0.96 mV)
     - 0.121% (0.85 mV)
     - ``clkbuf_leaf_6_core_clk`` at (11.34, 56.43) for VDD, ``clkbuf_leaf_28_core_clk`` at (21.76, 58.86) for VSS
     - 30.3 mW
     - pass
   * - ``bfe_top``
     - 1.5%
     - 1.403% (9.82 mV)
     - 1.200% (8.40 mV)
     - inside ``u_slice1`` at (254.88, 203.83) for VDD and (254.88, 203.45) for VSS
     - 140.15 mW, each slice at the 30.3 mW of its own run
     - pass

Added together, the worst drops of the two levels come to 1.54% of VDD and 1.32% of VSS, within the engine's 2% per
rail.

Clocks
------

``core_clk`` enters at the centre of the vertical channel on the south edge, rises on M7 through that channel and
splits on M6 along the horizontal channel to the four slice clock pins and the two strips. This trunk is built by
script, and the tree builder works only below its taps. Each slice's ``core_clk`` pin lies at the centre of its
inner edge, on a leaf net of the top's tree. ``ring_clk`` enters on the north edge and has a tree of its own, and in
a slice it enters in the middle of the west edge's issue pins. The specification gives the clocking and the
insertion and skew limits (sections Clocking and Timing budgets).

The port budgets count from the mean arrival of the port's clock at the top's port registers, so the parser and
the egress block must be balanced to that arrival. A difference between their clock and the top's port registers
counts against the budgets of `Port budgets`_, on the late side against the maximum delay and on the early side
against the minimum of 0 ps. The figures below come from two analyses with different extraction and are not to be
mixed. The sign-off extracts the layout afresh, while the clock report reads the flow's own extraction of each
level and takes the late arrival at each pin.

.. list-table:: Clock arrival of the rising edge, derates included (release 1.6, release build of ``726ec00``, runs as listed, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``core_clk``
     - ``ring_clk``
     - Run
   * - Top port registers, mean at ``SS_aged``
     - 445.3 ps, 652 registers within 25.5 ps of the mean
     - 311.8 ps, 71 registers within 3.1 ps of the mean
     - whole sign-off, clocks
   * - Top port registers, mean at ``SS``, ``TT``, ``FF``, ``FF_aged``
     - 433.5, 334.8, 277.4, 284.3 ps
     - 303.4, 229.2, 186.3, 191.1 ps
     - whole sign-off, clocks
   * - Every register and memory clock pin of the flat design, latest at ``SS_aged``
     - 515.4 ps of 20,704 pins (``u_replica_queue.g_slot[4].slot_q[263]``)
     - 341.3 ps of 989 pins (``u_ring_node.u_ring_side.command_data[0]``)
     - ``make clock-report``
   * - The same, earliest
     - 460.2 ps (``u_data_transport[3].data_out[0]``)
     - 327.0 ps (``u_slice2/u_ring_node.u_ring_side.expect_data``)
     - ``make clock-report``
   * - Skew over the flat design
     - 55.2 ps
     - 14.2 ps
     - ``make clock-report``
   * - Slice clock pins, latest arrival, and the longest path inside a slice
     - 226.7 ps to the pins, at most 272.3 ps inside a slice
     -
     - ``make clock-report``
   * - Clock nets above the leaf level, off their layers
     - none of 398 at the top (M6, M7) and 115 in the slice (M5, M6)
     - none of 30 at the top and 3 in the slice
     - ``make clock-report``
   * - Slice port registers from the slice's pin, mean at ``SS_aged``
     - 250.8 ps, 421 registers within 6.3 ps of the mean
     - 85.5 ps, 71 registers within 1.0 ps of the mean
     - whole sign-off of the slice, clocks

The slice of release 1.6 takes 272.3 ps from its pin to its latest register, 25 ps more than release 1.5's, and the
top's trunk reaches the slice pins 85 ps sooner, so the slice pins now lie within the specification's split. A block
that drives or reads a slice pin directly in another design must allow for the slice's own view.

The specification splits the insertion limit into at most 260 ps from the port to a slice's clock pin and at most
290 ps inside a slice, with 40 ps held back (section Clocking).

Port budgets
------------

Every budget below is the delay outside the top, counted from the mean arrival of the named clock at the top's port
registers, and holds at every corner. An input's maximum is the time by which the outside has the data at the pin,
and its minimum of 0 ps means the data may change at the pin from that arrival on. An output's maximum is the time
left to the outside from the pin to its capturing register's setup, and its minimum of 0 ps means that the capturing
register outside must need no hold time after that arrival. The uncertainty of 30 ps for setup and 8 ps for hold is
counted inside the top. Every input, the clock inputs included, is timed as driven by a ``BUFx2_ASAP7_75t_L``, so a
neighbour must drive each pin at least that strongly. Every output is timed into 4 fF, so a neighbour must buffer an
output close to the pin.

.. list-table:: Top port budgets (``constraints/bfe_top.sdc`` and the top's limits)
   :header-rows: 1
   :widths: 38 12 12 19 19

   * - Ports
     - Modes
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``pr_valid``, ``pr_bitstring``, ``pr_set``, ``pr_entropy``, ``pr_handle``
     - func
     - ``core_clk``
     - 400 ps, 0
     -
   * - ``pr_ready``
     - func
     - ``core_clk``
     -
     - 400 ps, 0
   * - ``rp_ready``
     - func
     - ``core_clk``
     - 500 ps, 0
     -
   * - ``rp_valid``, ``rp_neighbor``, ``rp_bitstring``, ``rp_record``, ``rp_handle``, ``rp_last``, ``rp_drop``
     - func
     - ``core_clk``
     -
     - 500 ps, 0
   * - ``ring_in_valid``, ``ring_in_data``
     - func, shift
     - ``ring_clk``
     - 4.5 ns, 0
     -
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - func, shift
     - ``ring_clk``
     -
     - 4.5 ns, 0
   * - Parser and replica ports
     - shift
     - ``core_clk``
     - 4 ns, 0
     - 4 ns, 0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``
     - func, shift
     - ``core_clk``
     - 40% of the period (400 ps, 4 ns), 0
     - 40% of the period, 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - func, shift
     - ``ring_clk``
     - 4 ns, 0
     - 4 ns, 0
   * - ``core_rst_n``, ``ring_rst_n``
     - func
     - none
     - asynchronous, the pin to its synchronizer within 1 ns and 10 ns, no hold check
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - shift
     - ``core_clk``, ``ring_clk``
     - 4 ns, 0, held inactive
     -

``scan_en`` is held constant by case analysis in both sign-off modes, so its budget bounds a static signal.

A slice pin has half the period of its clock on the outside, with a register on both sides (specification, section
Timing budgets). A design that places the slice elsewhere must meet the following budgets, counted from the mean
arrival at the slice's port registers (249.7 ps after the slice's ``core_clk`` pin at ``SS_aged``, commit
``f5bd93a``, whole sign-off of the slice), with the same driver and load as at the top.

.. list-table:: Slice port budgets (``constraints/bfe_slice.sdc`` and the slice's limits)
   :header-rows: 1
   :widths: 50 14 36

   * - Ports
     - Clock
     - Delay outside, max and min
   * - ``in_valid``, ``in_buffer``, ``in_quarter``, ``in_set``, ``in_select``, ``acc_rd_valid``, ``acc_rd_buffer``,
       ``acc_rd_neighbor``, ``acc_release``, ``acc_release_buffer``, ``core_rst``, ``scan_en``, ``scan_in[3:0]``
       (inputs), ``in_credit``, ``in_lost``, ``acc_done``, ``acc_done_buffer``, ``acc_touched``, ``acc_rd_data``, ``scan_out[3:0]``
       (outputs)
     - ``core_clk``
     - 50% of the period (500 ps in func, 5 ns in shift), 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst``, ``node_id``, ``scan_in[4]`` (inputs), ``ring_out_valid``,
       ``ring_out_data``, ``scan_out[4]`` (outputs)
     - ``ring_clk``
     - 5 ns, 0

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, and each enters a synchronizer in its own clock domain inside
the top (specification, section Resets). The chip can therefore assert and release either reset at any time
relative to either clock, and needs no synchronizer of its own. The minimum length of each reset and what a reset
of one domain alone does are given in Interface, section Resets. The minimum length counts edges of both clocks, so
both clocks must run while either reset is asserted. ``ring_clk`` may stop while ``ring_in_ready`` is high and neither
reset is asserted, and packets do not depend on it. The two resets need no order between them, and either can be
asserted alone in traffic.

The tables' content after power-up and through resets is given in Interface, section Tables. At power-up the
engine is brought up in this order:

1. Both resets are asserted with both clocks running, for at least the minimum length.
2. Both resets are released, in either order.
3. The host writes every table entry that the traffic will use through the ring once ``ring_in_ready`` is high,
   and checks that every response has status 0. A command answered with status 1 reached its node while the core
   logic was in reset, or within the cycles after ``core_rst_n`` rose that Interface, section Resets gives, and is
   sent again.
4. The parser starts to offer packets.

The level of both raw resets in shift mode is given in Interface, section Resets.

A slice's ``core_rst`` and ``ring_rst`` are synchronous and active high. At the top they come from the top's
synchronizers, one register copy for each slice, and are timed as inputs with half a period on their clocks. The
slice has no minimum reset length of its own, since the top's minimum covers it. A design that places the slice
elsewhere must hold each slice reset for at least the top's minimum length (Interface, section Resets) with both
clocks running.

Scan
----

Scan uses ``scan_en``, ``scan_in[4:0]`` and ``scan_out[4:0]`` on the south edge. Chain clocks, the shift rate and
the order of each top chain through the top's segment and the slices are given in Interface, section Scan. The
reset synchronizers are off the chains (specification, section Test). A parity of 1 means that a bit leaves the
chain inverted.

.. list-table:: Scan chains of release 1.6 (release build of ``726ec00``, ``make scan-shift``, 500 bits through each chain, no mismatch)
   :header-rows: 1

   * - Chain
     - Clock
     - Top length
     - Top parity
     - Top segment
     - Slice length
     - Slice parity
   * - 0
     - ``core_clk``
     - 5,155
     - 1
     - 2,071
     - 771
     - 1
   * - 1
     - ``core_clk``
     - 5,160
     - 0
     - 2,072
     - 772
     - 0
   * - 2
     - ``core_clk``
     - 5,160
     - 0
     - 2,072
     - 772
     - 0
   * - 3
     - ``core_clk``
     - 5,160
     - 0
     - 2,072
     - 772
     - 0
   * - 4
     - ``ring_clk``
     - 986
     - 0
     - 462
     - 131
     - 1

The lengths follow the netlist and change with any rebuild. The slice's chains hold 3,218 flops, the lost-step
register more than release 1.5's. The top's four ``core_clk`` segments hold 8,287 flops, six more than release 1.5's
(the four lost-step transports, find-next's flag and ``lag``), stitched by location and balanced like the rest.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/bfe_slice`` and ``build/handoff/bfe_top``,
each with a manifest that lists them, and checks each view against the layout it comes from and each LEF against
release 1.4's. Each timing view comes from the routed database of its level.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - View
     - Corner or mode
     - Use and how it is written
   * - GDS
     -
     - The routed level with its fill. The top's GDS holds the slice's.
   * - LEF
     -
     - The abstract for placement and routing over the level, with its signal and supply pins. Every layer that
       the level uses is closed over the whole block, M1 to M6 for the slice.
   * - Liberty
     - ``SS``, ``SS_aged``
     - Setup, and at ``SS_aged`` setup and hold with the aging derate.
   * - Liberty
     - ``TT``
     - Typical timing.
   * - Liberty
     - ``FF``, ``FF_aged``
     - Hold, without and with the aging derate.
   * - Netlist with physical cells
     -
     - Tap, fill and decap cells and the supply connections included, for LVS against the GDS.
   * - Netlist without physical cells
     -
     - Tap, fill and decap cells left out, for simulation, equivalence and timing.
   * - SPEF
     - each corner
     - Parasitics of the routed level, for flat timing with the netlist.
   * - SDC
     - ``func``, ``shift``
     - The level's constraints for one mode with every value resolved, so that a timer needs neither the
       procedures of the sign-off command nor the level's settings. Each port delay counts from the clock pin of one
       register, the one whose early and late arrivals lie nearest, over all corners, those of the register that the
       sign-off command's procedure takes at each corner (the one nearest the mean), on sign-off's parasitics.
   * - SDC, aging derates
     - ``SS_aged``, ``FF_aged``
     - The aged derates alone, read after the mode's constraints at the two aged corners.
   * - Clock report
     - ``SS_aged``
     - Insertion, skew and the layers of every clock net above the leaf level (``make clock-report``).
   * - Timing comparison
     - every mode and corner
     - The worst setup and hold slack of the hand-off files against sign-off's.
   * - Liberty check
     - every mode and corner
     - Each view against the netlist and SPEF of its level, port by port.
   * - Clock insertion check
     - every corner
     - Each view's clock insertion against the level's own clock arrivals.
   * - LEF check
     -
     - The abstract against the routed DEF.

Each Liberty view is written in a session of its own with one corner loaded, because a session with several corners
gives every view the slow corner's clock-to-output. The view is written from the level's own SDC with its derates,
the built tree's latencies and the hand-off SPEF, and without the SDC's driving cells, since a view would otherwise
count the driver's delay into every arc from a pin. Setup is judged at ``SS`` and ``SS_aged`` and hold at the slow
and fast corners (specification, section Timing budgets).

The model writer treats the derates in three ways, and a parent must read the views accordingly:

- The setup and hold arcs carry the level's derates. A timer applies no cell derate to a check arc.
- The clock-to-output arcs carry no derate, so the views of ``SS`` and ``SS_aged`` have the same clock-to-output
  arcs. A parent applies the corner's cell derates to the instance, as the level's SDC does globally
  (``set_timing_derate -cell_delay``, 0.95 early, 1.05 late and 1.113 late at the aged corners).
- The clock insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) is the earliest register's early
  arrival and the latest register's late arrival. The writer leaves every derate out of these tables, and a
  parent's derates do not reach them, so ``make handoff`` scales each table by the ratio of the level's own
  arrival with its derates to that without, both at the clock port in the session that writes the view. The top's
  view is written with the slice's unscaled views, so that the slice's part takes the derates once.

The raw resets ``core_rst_n`` and ``ring_rst_n`` of the top are bounded by a maximum delay that ignores clock
latency. The writer gives each an ordinary setup arc that credits the internal clock latency of its synchronizer,
about 450 ps for ``core_rst_n`` at ``SS``. ``make handoff`` writes those arcs from the bound's own requirement,
the port's delay to the synchronizer plus its recovery time, with the same values at every clock slew. A parent must
therefore give these ports the same kind of bound, ``set_max_delay -ignore_clock_latency``, as the top's SDC does.

ASAP7 has one set of extraction rules, so the SPEF of each corner carries the same parasitics. The SPEF is extracted
from the routed DEF by OpenROAD's extractor with the kit's rules file, the kit's cut resistances and the default
coupling threshold of 0.1 fF, and without any layer setting of the flow, as sign-off describes its own extraction.
On the layout of releases 1.1 and 1.2 it is equal to sign-off's parasitics byte for byte, the date line aside.

``make handoff`` checks the hand-off files as follows. Each check fails on a missing or unread input, and each was
seen to fail once on a damaged copy, kept under ``tests/cases/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What is compared
     - Passes when
   * - Timing comparison
     - The hand-off netlist with the stand-alone SDC in a plain timer, once with sign-off's parasitics and once
       with the hand-off SPEF, worst setup and hold slack at every mode and corner against sign-off's report. The
       top reads the slice's hand-off views.
     - within 2 ps, both times (``make handoff-damaged``: issue inputs 400 ps late)
   * - Liberty check
     - Each view of each corner in a wrapper with one instance of it, under the stand-alone SDC of each mode with
       every reference pin replaced by its arrival at that corner (late for a maximum delay, early for a minimum),
       against the netlist with the hand-off SPEF under the stand-alone SDC: the worst setup and hold slack at every
       input (over the paths from it) and every output (over the paths to it).
     - the view at most 2 ps optimistic and 5 ps pessimistic at every port (``make handoff-liberty-damaged``:
       ``acc_done``'s clock-to-output arc 1.2 times slower)
   * - Clock insertion check
     - Each view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at its first slew against the earliest
       early and latest late arrival at the level's clock sinks in the session that wrote it, a hard block's sinks
       by its view.
     - within 2 ps (``make handoff-clock-damaged``: the late derate left out)
   * - LEF check
     - Each level's LEF, read with the kit's technology LEF, against its routed DEF: outline, every signal and supply
       pin on its layer and within its routed shapes, and a blockage over the die on every layer that the level
       uses.
     - nothing differs (``make handoff-lef-damaged``: ``acc_done`` moved one track)

.. list-table:: Hand-off checks of release 1.6 (``make handoff`` on the release build of ``726ec00``), largest differences in ps
   :header-rows: 1
   :widths: 34 26 40

   * - Check
     - ``bfe_slice``
     - ``bfe_top``
   * - Timing comparison with sign-off
     - 0.25 (func setup at ``TT``), pass
     - 0.43 (func setup at ``TT``), pass
   * - Liberty check, optimistic and pessimistic
     - +1.62 and -2.67, pass (9,840 slacks)
     - +0.39 and -5.81, FAIL: 4 of 14,490 slacks, all the hold of ``ring_in_valid`` at ``SS`` and ``SS_aged``
   * - Clock insertion check, every slew
     - 0.08, pass
     - 0.15, pass
   * - LEF check
     - pass, 498 pins; equal to release 1.4's LEF apart from ``in_lost``
     - pass, 731 pins; equal to release 1.4's LEF

The hand-off SPEF of both equals sign-off's parasitics at every corner, the date line aside. The top's LEF equals
release 1.4's, and the slice's equals it once the PIN block of ``in_lost`` is left out (``LEVEL_lef_release.txt`` in
the manifest). The top's Liberty check fails only at ``ring_in_valid``, by 5.81 ps against its 5 ps (5.77 ps in
release 1.5). The views and the manifest carry the stamp ``726ec00-dirty``, since they were written while the new
record of sign-off figures was not yet committed; commit ``9a3586d`` holds that record unchanged and nothing else.
In release 1.5 the comparison with sign-off was within 1.09 ps in the slice and 0.31 ps at the top, and the clock
insertion check within 0.07 and 0.36 ps. In release 1.4 the ECO top's comparison was within 1.67 ps and its Liberty
check failed on 14 slacks at ``ring_in_data[31]`` and ``ring_in_valid``. Release 1.2 gave the top 1.66 ps in
both comparisons, 0.06 ps in the clock insertion check (first slew only) and its Liberty check failed on 86 of
14,490 slacks, the output ports included (up to -5.28 ps). On release 1.3's layout (``make handoff`` at ``916f5b6``) the comparison
with sign-off is within 0.11 ps in the slice and 0.90 ps at the top, the clock insertion check, now at every slew
of each table, within 0.08 and 0.13 ps, and the LEF check passes at both levels. The Liberty check passes in the
slice, and at the top fails only at ``ring_in_data[31]`` (-12.65 ps) and ``ring_in_valid`` (-5.73 ps); the top's
output ports read 4.96 ps pessimistic at most. In release 1.1
the router's extraction put the slice 4.77 ps and the top 5.97 ps from sign-off, and the slice's views gave the
latest core clock register at ``SS_aged`` 30.9 ps early (243.43 against 274.34 ps); the Liberty and LEF checks
did not exist (run record "Release 1.2").

The slice's scan enable has no timing arc in the slice's views, since the sign-off modes hold it constant. A design
that times ``scan_en`` into the slice does so from the slice's netlist and SPEF.

The top is built and signed off, since release 1.3, with the slice's LEF of ``make abstract-slice`` and the slice's
hand-off Liberty views, the same files that ``make handoff`` delivers, whose clock insertion carries the derates:
its flow reads the ``SS_aged`` and ``FF`` views, its clock trunk and routed balance read ``SS_aged``, and its
sign-off reads the view of each corner. The hand-off chooses its reference registers on its own SPEF, which equals
sign-off's parasitics, so the slice's views do not wait for the slice's sign-off run. Until release 1.2 the top
was built on the views as the writer gives them, with the derates left out of their clock insertion (run records
"Release 1.2" and "Release 1.3").

Using the hand-off
------------------

After ``make handoff`` in a checkout, ``build/handoff`` holds everything below. Paths are given from that folder,
and ``$KIT`` stands for the kit's Liberty folder (``platforms/asap7/lib/NLDM`` of the flow scripts). The order
matters where a later file refers to an earlier one.

For flat timing of the top at one corner and mode, in a plain timer:

#. The kit's Liberty of the corner, ``AO``, ``INVBUF``, ``OA``, ``SEQ`` and ``SIMPLE`` in LVT, RVT and SLVT, and
   the four memory views ``fakeram7_256x34``, ``fakeregfile_64x64``, ``fakeram7_64x256`` and ``fakeram_256x64``.
   The aged corners read the views of ``SS`` and ``FF``. For mode ``shift``, read a copy of each ``SEQ`` view
   without the ``when`` condition ``(ENA) + (!ENA * SE)`` on the clock gates' clock arcs. Otherwise the timer passes
   no rising edge through a gate whose test enable is held at 1, and the registers behind it go untimed.
#. ``bfe_slice/bfe_slice.v`` and ``bfe_top/bfe_top.v``, then link ``bfe_top``.
#. ``bfe_top/bfe_top_func.sdc`` (or ``_shift``), at the aged corners ``bfe_top/bfe_top_aged.sdc`` after it, and the
   slice memories' derates. The top's SDC derates only the memories in use at the top, so take the lines that name
   ``fakeram7_256x34`` and ``fakeregfile_64x64`` from ``bfe_slice/bfe_slice_func.sdc`` (at the aged corners from
   ``bfe_slice/bfe_slice_aged.sdc``).
#. ``bfe_top/bfe_top_CORNER.spef``, and ``bfe_slice/bfe_slice_CORNER.spef`` once for each of ``u_slice0`` to
   ``u_slice3`` (``read_spef -path``).

For timing with the views, the same without the slice's netlist, SPEF and memory derates: the kit's Liberty, the
top's two memory views and ``bfe_slice/bfe_slice_CORNER.lib``, then ``bfe_top/bfe_top.v``, the SDC and
``bfe_top/bfe_top_CORNER.spef``. A design that places the whole engine reads ``bfe_top/bfe_top_CORNER.lib`` and
``bfe_top/bfe_top.lef`` instead, applies the corner's cell derates to the instance, and bounds the raw resets as
described above.

Both recipes were tried as written on the release build, in OpenSTA, at func and ``SS_aged``. Flat timing gave
+71.00 ps of setup and +29.17 ps of hold, and timing with the slice's views gave the same, against the top's sign-off
at +72.55 and +29.17 ps. ``make flat-timing``, which reads the level's own constraints in the flat session and so
takes the mean register arrival there, gives +62.7 ps; that difference was not traced further.

Open items
----------

- The top's Liberty check fails at one ring input: hold at ``ring_in_valid`` reads 5.81 ps pessimistic at ``SS``
  and ``SS_aged`` in release 1.6 (5.77 ps in release 1.5), against the check's 5 ps. In releases 1.3 and 1.4 ``ring_in_data[31]`` failed
  as well, by 12.65 ps, since its net drove two inputs of one AO32 gate, which the router's timer, which writes the
  views, takes as switching as one.
- The stand-alone constraints name one reference register a clock for every corner, while sign-off takes a
  register near the mean at each corner. At the top the two differ by up to 1.67 ps in their late arrival and
  1.84 ps in their early arrival, which leaves the comparison's 2 ps little room.
- For the project's own checks on this layout, see the README's Closed and open section.
