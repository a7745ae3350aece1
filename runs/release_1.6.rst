Release 1.6
===========

Release 1.6 is commit ``9a3586d``. It mends two faults at the parser port: ``pr_ready`` fell in every other cycle
of an idle engine, and a ring command for a bit-index entry or an egress record added a cycle of latency to every
later packet of a stream at the full rate. Both levels were built again, from an empty build folder: ``make signoff``
with ``--record`` at ``726ec00``, then ``make handoff``, the damaged cases and the sign-off command with
``--release`` for ``bfe_slice`` and, after it, ``bfe_top``.

Faults
------

``pr_ready`` was set from its own inverse, ``~pr_ready & ~accepted & ...``, since the accept reached the register only
one edge later through ``accepted``. It therefore fell after every cycle in which it was high. An idle engine held it
low in 32 of 64 cycles, a parser that offered only at odd edges got none of ten packets in 600 cycles, and a parser
that offered for one cycle after seeing ``pr_ready`` high offered only in the cycles in which it was low. The
testbench's parser never drops ``pr_valid``, which hid the fault.

The ingress paces ``pr_ready`` by a fixed count from each accept. A command for a bit-index entry stops the slice's
step walk for one cycle (``u_step`` issues no lookup while ``ring_pending`` is high), and a record command holds
find-next for one cycle. At the full rate the next packet was already accepted, waited that cycle in the issue queue
or the read pipeline, and so did every packet after it, since the parser's packets came at exactly the conflict-free
rate. On release 1.5's RTL the new ``pacing`` run measured:

.. code-block:: text

   check pacing:idle_ready missed: pr_ready low in 32 of 64 cycles of an idle engine, first in cycle 0
   check pacing:alternate_odd missed: 0 of 10 packets taken within 100 cycles (0 within 600)
   check pacing:after_ready missed: 0 of 10 packets taken within 100 cycles (0 within 600)
   check ring_latency:first_replica missed: handle 005f: first replica 29 cycles after the accept edge, limit 28

The worst first replica of that stream came 37 cycles after its accept, against the limit of 28.

Change
------

``pr_ready`` now falls on the accept itself (``pr_valid & pr_ready``). A slice pulses a new output, ``in_lost``, when a
bit-index command took a cycle in which a step was ready, and find-next flags a cycle that a record command held while
it had a read or a drop to issue. The slices' pulses pass a transport register like the credits, and with find-next's
flag they set the ingress register ``lag``. Once the pace has run out, ``lag`` holds ``pr_ready`` low for one more
cycle. The packets accepted before that cycle take the lost cycle, one at most each, and the packets after it meet
an engine that has caught up (specification, Ingress). The slice's pin ``in_lost`` takes the free M4 track beside
``in_credit``; every other pin of both levels stays where release 1.4 placed it.

Review and tests
----------------

The change was reviewed on the requirements and the specification documents alone, after its RTL was written
(``doc/design_review.rst``, Review of the ingress pacing). The review found no packet over the latency limit and
three faults in the documents, all mended: the spare latency cycle, which placement was still allowed to spend on a
wire stage, is the one a lost table cycle takes; ``pr_ready``'s port rule is given exactly, with the one spare low
cycle that ``lag`` can cost a nearly idle engine; and the interface names the packets that a lost cycle delays and
defines ``in_lost`` at the slice's ports.

The testbench's ``pacing`` run, written from the documents by an engineer who did not write the RTL, checks
``pr_ready`` in an idle engine and after a lone accept, three parsers that the handshake allows (offers at even
edges only, at odd edges only, and for one cycle after seeing ``pr_ready`` high), and a stream of 832 eight-replica
packets without conflicts at the full rate while bit-index entries of every slice and egress records are read
through the ring, back to back and spaced. Sign-off takes at most twelve bench runs, so the stream is part of the
same run. On the release RTL:

.. code-block:: text

   check pacing:idle_ready passed at 10807.0 ns
   check pacing:alternate_odd passed at 11477.0 ns
   check pacing:after_ready passed at 11609.0 ns
   check pacing:first_replica passed at 80573.0 ns
   check pacing:quiet_interval passed at 80573.0 ns
   check pacing:command_cost passed at 80573.0 ns
   FIGURE ring_latency_first_replica_max 28
   FIGURE ring_latency_commands 27
   FIGURE ring_latency_accept_cycles_lost 25

Each new register was also stuck at zero in a scratch copy of the RTL, outside the make rules, and the ``pacing``
run failed each time on ``pacing:first_replica`` with a first replica 29 cycles after its accept: ``lag`` (508
misses), the slices' ``step_lost`` (277) and find-next's ``issue_lost`` (247). A pace one cycle longer failed
``quiet_interval`` and ``command_cost``, and two low cycles for each lost one failed ``command_cost``. Sign-off's
mutant draw holds none of the new logic.

The top's input hold buffers
----------------------------

The first build of the top on the new RTL (dev build of ``3f2c0be``) signed off at +40.5 ps of setup, against the
release's target of +70 ps, on the path from ``rp_ready`` to the enable of the replica queue's output gate:

.. code-block:: text

   0.5000    0.9884 v input external delay
   0.0019    0.9903 v rp_ready (in)
   0.0293    1.0196 v hold290309/Y (BUFx2_ASAP7_75t_R)
   0.0448    1.0645 v hold290310/Y (BUFx4_ASAP7_75t_R)
   0.0366    1.1011 v input351/Y (BUFx16f_ASAP7_75t_R)
   0.0550    1.1560 v _23923_/Y (OR3x1_ASAP7_75t_R)
             0.0405   slack (MET)

The two hold buffers lie between the port and its input buffer, which drives the gate's OR and the drop counter's
AND. At ``FF_aged`` only the counter's ``drop_taken`` needs them: its clock arrives 50 ps after the port's
reference register, and it keeps +15.4 ps of hold with them, while the gate's enable keeps +90 ps. The post-tree
hold repair had placed them where they delay both. ``flow/bfe_top/port_hold.tcl``, run after the common post-tree
steps at the top only, moves such a chain behind the input buffer onto the loads that need it, wherever it holds a
setup path through the port under the release's target, and repairs hold again. It moved ``rp_ready``'s two buffers
onto one of its two loads. The find-next loop now limits the top at +79.6 ps, and flat timing gives +77.5 ps.

A release build of ``3f2c0be`` from an empty folder was stopped when sign-off's design check failed the slice: the
testbench then had 13 runs, against sign-off's limit of 12, and the stream was folded into the ``pacing`` run.

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``21cd648``)
     - Release 1.6
   * - ``pr_ready`` low in 64 idle cycles
     - 32
     - 0
   * - Worst first replica in the stream with ring reads (cycles)
     - 37 (release 1.5's RTL with the new testbench)
     - 28
   * - Rate and idle latency (cycles)
     - 8.00, 27
     - 8.00, 27
   * - Worst setup: slice, top, flat (ps)
     - +198.1, +52.6, +32.7
     - +144.7, +79.6, +77.5
   * - Worst hold: slice, top, flat (ps)
     - +9.3, +6.6, +0.5
     - +9.0, +9.3, +7.2
   * - ``core_clk`` insertion and skew, flat, ``SS_aged`` (ps)
     - 559.5, 66.6
     - 515.4, 55.2
   * - Slice pins reached; longest path inside a slice (ps)
     - 312.0; 247.4
     - 226.7; 272.3
   * - Power: slice, top with its slices (mW)
     - 26.43, 124.92
     - 26.53, 125.79
   * - Cells: slice, top, flat
     - 20,203; 39,380; 120,192
     - 20,241; 39,011; 119,975
   * - Static IR drop: slice; top VDD, VSS
     - 0.164%; 1.228%, 1.053%
     - 0.157%; 1.232%, 1.057%
   * - Scan chain lengths: slice; top
     - 771, 772, 771, 772, 131; 5,154, 5,158, 5,154, 5,159, 986
     - 771, 772, 772, 772, 131; 5,155, 5,160, 5,160, 5,160, 986
   * - Slice LEF
     - equal to release 1.4's
     - equal to release 1.4's apart from the added pin ``in_lost``

The slice's worst path moved from +198.1 to +144.7 ps in the crossbar with the new netlist's placement, within the
release's target of +130 ps. The core clock reaches the slice pins 85 ps earlier than in release 1.5 and the whole
tree's insertion fell by 44 ps, which closes the slice pins' arrival against the specification's split of the
insertion limit (260 ps).

Sign-off excerpts
-----------------

From the ``--release`` runs on the release build of ``726ec00`` at ``9a3586d`` (``build/signoff/NAME/report.json``):

.. code-block:: text

   bfe_slice setup/func/SS_aged 0.14472 ns (at least 0), u_crossbar.g_stage[4].bank_valid[4]$_SDFFE_PP0P_/QN to u_crossbar.first[7]$_DFF_P_/D
   bfe_slice hold/func/FF_aged 0.009036 ns (at least 0), u_crossbar.g_stage[4].stage_write[76]$_DFF_P_/QN to u_acc_bank[2].u_macro/waddr_in[2]
   bfe_slice goal power_mw 26.528 (at most 27.5)
   bfe_slice goal setup_slack_ns 0.14472 (at least 0.13)
   SIGNOFF PASS bfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bfe_top setup/func/SS_aged 0.079574 ns (at least 0), u_union.g_buffer[0].map_q[160]$_DFF_P_/QN to u_find_next.rd_neighbor[3]$_DFFE_PP_/D
   bfe_top hold/func/FF_aged 0.009304 ns (at least 0), u_replica_queue.g_slot[5].slot_q[164]$_DFF_P_/QN to u_replica_queue.g_slot[2].slot_q[149]$_DFF_P_/SI
   bfe_top goal power_mw 125.79 (at most 130)
   bfe_top goal setup_slack_ns 0.079574 (at least 0.07)
   SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both runs have ``release`` true and nothing left unrun; their record checks pass against ``runs/signoff.csv``.

Hand-off
--------

``make handoff`` on the release build exits 2 only on the top's Liberty check, at ``ring_in_valid`` (listed in
``signoff/pending``):

.. code-block:: text

   FAIL ring_in_valid hold func SS_aged: view 35.24, netlist 41.05, difference -5.81 ps
   Liberty views of bfe_top: 14490 port slacks compared in 10 modes and corners, 4 failures: FAIL
   bfe_slice: LEF equal to release 1.4's apart from the added pins in_lost (SHA-256 235350c7...2a2e21ccaabacbb58f2927e2703fd944): PASS
   bfe_top: LEF equal to release 1.4's (SHA-256 607245b1...ed83b8e02437595fba10d3): PASS

The timing comparison with sign-off is within 0.25 ps in the slice and 0.43 ps at the top, the clock insertion
check within 0.08 and 0.15 ps, and the slice's Liberty check passes. Every damaged case failed as it must
(``make handoff-damaged``, ``handoff-clock-damaged``, ``handoff-lef-damaged``, ``handoff-lef-release-damaged``,
``handoff-liberty-damaged`` and ``bank-reads-damaged``). The views carry the stamp ``726ec00-dirty``, since the
record of ``--record`` was not yet committed when they were written; ``9a3586d`` commits it unchanged.

Second reading
--------------

After the release two mends came from reading the change again, neither a layout or check input of the release
build. ``port_hold.tcl`` now takes cell pins with the shared scan procedures' ``scan_port_buffer_pin`` instead of a
copy of its own; ``make final-top`` from the release build's placement rebuilt the top's routed DEF, netlist and GDS
byte for byte. The ``pacing`` run judges its first replicas with the testbench's existing latency figure instead of a
monitor block of its own, equally strict: on the release RTL it passes in both simulators (worst 28), and on a copy
with ``lag`` stuck at 0 it fails with a worst first replica of 37 cycles.

Not run or open
---------------

- ``LANES`` = 4 is not built; the new checks are written for it.
- Sign-off's mutants draw nothing of the new logic; the stuck-at copies above were scratch runs.
- The top has 39,011 cells and 14,378 repeaters against release 1.3's targets of 39,000 and 14,000
  (``signoff/pending``); 2,445 hold buffers.
- The top's Liberty check at ``ring_in_valid`` (-5.81 ps against -5 ps) stays open.
- The worst first replica with table commands in service equals the limit of 28 cycles.
