Clock trees, routing and sign-off
=================================

Both levels were taken from placement to GDS with ``make final-top``, which builds the slice, its views and then
the top. Each stage is a database of its own: the clock tree (``cts``), global and detailed routing (``route``), the
routed repair and fill cells (``eco``), and the final database with its netlist and GDS (``final``). Figures at
``SS_aged`` come from the flow's own timing script on extracted wires unless a row names the sign-off command.

The slice
---------

The first tree (commit ``7270c77``) met timing, but the router found no access to the accumulator banks' pins, which
lay off the routing tracks. The memories are now placed with ``place_macro``, a gap of 0.864 um stands between
neighbouring pairs, whose edge metal broke the spacing rule, and the clock pin moved from M6 to M5, where a via on the
die's edge had left metal outside the die. The slice then routed with no violation in one pass.

The tree left the memories' clock pins at 80 to 100 ps of slew against the clock limit of 40 ps, since each pin is
as heavy as fifty registers and the memories' clock pins lay at the far end of their pin edges. The memories are
turned so that their clock pins face the band, and each such pin gets a BUFx12f of its own. The ring clock's pin
moved from the outer edge, where the memory rows and the rowless pin channel kept its root buffer 40 um away (47.5 ps
at the port), to the middle of the west edge's free stretch.

The first whole sign-off failed on the static drop: 1.56% of VDD at an accumulator bank against the slice's 0.5%. With
M5 straps of their own over each memory at a 1.08 um pitch, joined to M6, the drop is 0.365% (commit ``ddcab2f``).

The top's clock insertion
-------------------------

The clock report (``make clock-report``) measures insertion over every register and memory clock pin of the flat
design at ``SS_aged``, from the late arrival of the rising edge, derates included. The limit is 590 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``core_clk`` insertion ps
     - Skew ps
     - ``ring_clk`` insertion ps
   * - tree with the skew limit at 40 ps
     - ``f445af5``
     - 504.1
     - 48.6
     - 411.9
   * - the same after the slice's grid change, placed again
     - ``ddcab2f``
     - 725.7
     - 48.1
     - 550.5
   * - skew limit 60 ps, buffers alone
     - ``5bf14cc`` (trial)
     - 618.4
     - 57.8
     - 448.3
   * - a capture gate for each slice quarter
     - ``dd9305b``
     - 584.5
     - 63.0
     - 607.5
   * - ring tree built again on its own
     - ``5bf14cc``
     - 590.2
     - 63.9
     - 429.5
   * - a further gate for the handle (trial, taken back)
     - on ``5bf14cc``
     - 615.8
     - 67.4
     - 348.5
   * - slice outline at 115.29 um (trial, taken back)
     - on ``5bf14cc``
     - 646.5
     - 41.0
     - 397.5
   * - LVT clock buffers at both levels
     - ``ea14822``
     - 496.0
     - 50.0
     - 397.6
   * - the same, every run at four threads, new top grid
     - ``97cbd76``
     - 485.7
     - 56.6
     - 381.8
   * - a repeater on each clock net with a slow edge
     - ``d37ecca``
     - 495.7
     - 66.6
     - 408.6

The tree builder balances the top's registers to the slices' sinks and pads every branch to the deepest one. The
deepest was the emission capture register's single clock gate: its 346 registers stood by the four slices' read pins
and the replica queue, 220 by 150 um, and the gate's own subtree took 269 ps. With a gate for each slice's quarter the
deepest branch fell by 30 ps. Tree settings moved insertion by up to 150 ps from one placement to the next; only the
gates and the buffers' threshold voltage moved it reliably. The LVT buffers took the slice's tree from 300 to 259 ps
and the top's from 548 to 483 ps on the same placement. The ring clock's tree, built together with the core clock's,
padded its 469 registers to 470 ps; built again alone with repeaters up to 150 um apart it starts at 285 ps.

The routed slice at the frozen RTL's outline (115.29 um, 52% of the frozen netlist) left 17 router violations and
raised the top's insertion to 646.5 ps, so the layout keeps the 112.32 um outline (specification, Floorplan).

The top's first whole sign-off
------------------------------

The first whole run of the top (RVT clock buffers, commit ``73ccb9b``) gave:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail loop: 4 combinational loops not listed under [[allow]] what = "loop": (load_slew196699, ...
           fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  equiv        5 of 7 items passed
           fail macros: 5 of 876 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...
   FAIL  electrical   15 of 21 items passed
           fail slew/func/SS: 1 pins over; worst clkbuf_5_2_0_core_clk/A 0.07402 ns (at most 0.06)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 20.89 % (at most 1.5), 146 mV at u_slice3 (126.144, 75.648)
           fail drop/VSS: 13.201 % (at most 1.5), 92.4 mV at u_slice0 (126.144, 200.472)
   PASS  slack        65 of 65 items passed
   SIGNOFF FAIL bfe_top (not signed off): 18 passed; failed: equiv, rtl, structure, routing, ir, drc, lvs,
   parasitics, clocks, electrical, levels, record

Routing, DRC, LVS, parasitics, clocks and levels failed only because their pending rows no longer held a miss. The
loops and fighting drivers were in the netlist alone: repair had put a slew buffer between each scan output's port
buffer and its port and left the port's name on the inner net, and the netlist writer merged that net with the port.
The routed repair now renames such nets (commit ``ea14822``). The scan inputs of slice 0 take the top's own segment
ahead of them, which the RTL does not, and are listed as rewired by scan.

The drop was the grid. The top draws 0.38 W on 0.115 mm2 (3.3 W/mm2), and sign-off reads M8 and M9 at 0.4 ohm a
square. A 1.6 um M9 strap between bumps 50 um apart drops about 20 mV on its own. No M8 strap may be wider than 2 um
and M7 takes only the widths of its table, so M8 and M9 now carry bundles of 2 um straps on 6.4 and 8 um pitches and
M7 has straps every 5.4 um. The static analysis is fed under 16 um bump pads on a 50 um pitch for each rail
(``scripts/bump_sources.py``), not along every M9 strap.

Netlist checks and flat timing
------------------------------

On the routed netlists of commit ``d37ecca``:

.. code-block:: text

   func_SS          setup      82.8 ps  tns       0.0 ps  hold      37.8 ps
   shift_SS         setup     287.0 ps  tns       0.0 ps  hold      37.8 ps
   func_SS_aged     setup      50.8 ps  tns       0.0 ps  hold      33.5 ps
   shift_SS_aged    setup     246.7 ps  tns       0.0 ps  hold      33.5 ps
   func_TT          setup     198.8 ps  tns       0.0 ps  hold      20.9 ps
   shift_TT         setup     524.0 ps  tns       0.0 ps  hold      20.9 ps
   func_FF          setup     259.1 ps  tns       0.0 ps  hold      12.9 ps
   shift_FF         setup     651.9 ps  tns       0.0 ps  hold      12.9 ps
   func_FF_aged     setup     242.2 ps  tns       0.0 ps  hold       7.7 ps
   shift_FF_aged    setup     632.5 ps  tns       0.0 ps  hold       7.7 ps
   flat timing: PASS
   clock core_clk: 20658 clock pins, insertion 495.7 ps at u_emission.ring_write_data[45]$_DFFE_PP_/CLK,
     earliest 429.2 ps at u_emission.stage_neighbor[35]$_DFF_P_/CLK, skew 66.6 ps
   clock ring_clk: 989 clock pins, insertion 408.6 ps at u_slice2/u_ring_node.u_ring_side.ring_out_data[18]$_DFF_P_/CLK,
     earliest 335.8 ps at slice_ring_rst[1]$_DFF_P_/CLK, skew 72.7 ps
   insertion and skew: PASS (at most 590 and 100 ps)
   clock layers: PASS (0 faults)      slice: 85 non-leaf core_clk nets on M5 and M6, 3 of ring_clk
   clock layers: PASS (0 faults)      top
   bfe_slice 21005 logic cells, LVT 959, RVT 20046, SLVT 0; utilization 63.9% of the core by cells and macros
   bfe_top   64399 logic cells, LVT 7989, RVT 56410, SLVT 0; utilization 53.7%
   slvt share: PASS (0.00%, at most 32%)
   scan-shift: PASS                   five chains at each level, 500 bits each after the fill, no mismatch
   reset-x: PASS                      no control output unknown in 400 core cycles after reset, both levels

The top's floorplan check fails on this layout:

.. code-block:: text

   6 macros, 0 cells in keep-outs, 5 chains with 8707 flops
   FAIL: 1 transport or reset registers under a soft blockage, such as ['u_issue_transport[1].g_gated.payload[30]$_DFF_P_']
   bfe_top: FAIL (1 failed)

It passed on commit ``5bf14cc``, after slivers under 10 um between windows were dropped; the later placements put
one register of slice 1's issue transport beside its window again. The slice's check passes.

The top's chains hold 5,145, 5,149, 5,145, 5,150 and 986 flops: its own 2,061 or 2,062 (462 on ``ring_clk``) and
the slices' 771 or 772 (131) each.

Flat timing reads the flow's own extraction of each level (one corner of the extraction rules), not the sign-off
command's. The skew of the clock report is the spread of late arrivals; taken from the earliest early arrival to the
latest late one, with the 0.95 and 1.113 derates, it was 128.8 ps on commit ``f445af5``.

Each own check was seen to fail on a bad input: flat timing with the core period cut to 500 ps (``func_SS_aged setup
-484.3 ps``, FAIL), the clock report with 200 ps of source latency (insertion 704 ps, FAIL) and with the slice's layers
given as M6 and M7 (53 faults, FAIL), the SLVT share with a limit of -1% (FAIL), the scan-shift run on a netlist with
one scan input rewired or one scan enable moved (FAIL), and the reset run on a netlist whose valid register never
leaves X (FAIL).

The whole runs
--------------

Both levels at commit ``d37ecca``, with the figures that ``runs/signoff.csv`` held at commit ``f1e712d``. The
slice:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   21 of 21 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bfe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   setup_slack_ns=0.184895 hold_slack_ns=0.01042 ir_drop_pct=0.365 power_mw=90.68
   lines_percent=99.5 branches_percent=98.9 mutants_percent=96.7 control_mutants_percent=95.0

The top, with its drop as the one pending row:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   21 of 21 items passed
   PASS  slack        65 of 65 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.1521 % (at most 1.5), 29.1 mV at u_slice1 (250.464, 200.856)
           fail drop/VSS: 3.8017 % (at most 1.5), 26.6 mV at u_slice0 (126.144, 200.472)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF OPEN bfe_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

   setup_slack_ns=0.06937 hold_slack_ns=0.015381 power_mw=382.3 clock_latency_ns=0.416 clock_skew_ns=0.073
   lines_percent=99.7 branches_percent=99.3 mutants_percent=100 control_mutants_percent=90

The surviving mutants are the same as before: slice 22 and 108, top 102 and 106.

The top's drop lies at the slices' centres, where 0.35 W of the 0.38 W is drawn on four 112 um squares, mostly in the
memories' views (88 mW a slice in the workload). The top's own cells drop at most 1.9% (13 mV, in the horizontal
channel). M8 allows no strap wider than 2 um and needs 1 um between wide straps, so their share of the layer can rise
from 62% to 67% at most, and M9 from 50% to 67%; neither closes a factor of 2.8. A trial with five M9 straps of a
rail in a bundle under each bump column, so that each pad fed five straps rather than two, gave 3.92% of VDD and
3.61% of VSS, and left the top's setup slack at +13.8 ps and its skew at 93.7 ps on the placement that followed; it
was taken back. The row stays open.
