Release 1.4
===========

Release 1.4 is commit ``f34d073``. It adds a drop counter, read and written over the configuration ring at node 0,
as ECO 1 on the routed top of release 1.3. The RTL, the testbench, the constraints, the outlines and the flow of
release 1.3 stay as they are: the release build rebuilt release 1.3's routed DEF and netlist of both levels byte for
byte. The ECO's RTL, model and tests stand as patches in ``eco/eco1/``, which make applies to a copy under the
build, and the ECO is a scripted stage on release 1.3's routed top (``flow/bfe_top_eco1/``). Its top is the
current hand-off. The release was built from an empty build folder: ``make signoff`` with ``--record`` at
``478130e``, then ``make handoff`` with the ECO top's views, the damaged cases and the sign-off command with
``--release`` for ``bfe_slice``, ``bfe_top`` and ``bfe_top_eco1`` at ``f34d073``, which adds only the record.

The change
----------

The interface and the specification give the counter (Interface, Drop counter; specification, Drop counter (ECO
1)). It counts each edge at which ``rp_valid``, ``rp_ready`` and ``rp_drop`` are high, saturates at 0xFFFFFFFF, is
cleared by a core reset and kept by a ring reset, and answers at table 1, address 256, chunk 1, which release 1.3
refused. Chunk 1 is a record's highest chunk, so the node's staging decision needs no change. The top steers the
access away from the record port with address bit 8 and returns the count through ``u_record_transport``. The
counter has a reset copy of its own beside it, after the first layout, on which the worst setup path ran from the
emission strip's reset copy through its tree to the counter (+22.3 ps at ``SS_aged``).

The review of the specification change found four faults, all in the documents (``doc/design_review.rst``, Review
of ECO 1). The testbench patch was written from the documents alone. It keeps every test of release 1.3, reads the
counter at the end of every run and during the workload, and adds the runs ``counter`` and ``counter_resets``. The
run ``counter`` finds edge *A* at 35 ``core_clk`` cycles after the data word, as the interface states. To see the new
checks fail without reading the RTL, a counter was written from the specification with the real module's ports,
and damaged copies of it were run in place of the counter: a drop winning over the write, a write plus the drop, no
saturation, no clear by the core reset and a read one cycle late each failed a run of ``counter`` or
``counter_resets``, and the undamaged copy passed. These runs are not part of the bench.

ECO steps
---------

``make eco1-netlist`` synthesizes the patched RTL, compares every endpoint of the synthesis with release 1.3's
routed netlist by simulation and a proof at each, and carries the cones of those that changed:

.. code-block:: text

   changed endpoints: 102, of which 0 are taken as changed for want of a proof
   unchanged endpoints, each proven: 9893, of which 663 read other cut points
   new registers: 36
   cells added: 337 (logic 301, tie 0, inverters for complements 0, registers 36)
   cells removed: 110

The changed endpoints are ``state[2:1]``, ``command_data``, ``ring_out_data`` and ``ring_out_valid`` of node 0's
ring side, the emission strip's ``ring_stage[1]``, and the record transport's flag, payload bits 63:32 and clock
gate enable. The staging register is proven unchanged. A net of the patch is taken from the routed netlist only
where a proof shows it equal, and within a changed register's old cone the release's copy nearest the register is
taken, so that the release's repeaters on the way stay in use. ``make eco1-netlist-self`` finds no change between
release 1.3's synthesis and its routed netlist, and ``make eco1-netlist-damaged`` finds a damaged gate.
``make eco1-slice-equivalence`` proves the slice's routed netlist of release 1.3 equal to the patched slice RTL,
and fails on a damaged slice range check.

``make eco1-final`` runs the layout stage on release 1.3's routed top: the patch is applied, each new cell placed by
its pins with every release cell locked, the new registers joined to the nearest ``core_clk`` leaves that keep their
slew within the limit and spliced into top chain 0 (2,061 to 2,097 flops), new nets repaired with every release cell
untouched, the changed nets routed incrementally and the routed top repaired, filled and streamed out. The router's
own figures:

.. code-block:: text

   timing at global route (ps): func SS_aged setup all 53.44
   timing at detailed route (ps): func SS_aged setup all 61.81, FF_aged hold 8.91, FF hold 11.27
   DRC violations after detailed route: 0
   nets rerouted: 1026, of which 94 not touched by the change (94 of them neighbours of changed nets)
   cells added by kind: flop 36 logic 301 isolation 49 repeater 203 setup 68 hold 16

The 94 untouched nets lie within 2 um of a changed net's wire and were moved by the router to make room. No clock
buffer was added. Six leaves took the new registers at 19.8 to 33.5 ps of slew on placement estimates.

The sign-off run of ``bfe_top_eco1`` gives the frozen check's figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 110 changes
           note: clock_tree: frozen.except allows 36 changes
   figures: cells_added=673 cells_removed=110 cells_resized=0 cells_moved=0 nets_rerouted=1136

Ports, pins, pin order and outline are unchanged, no release cell moved or was resized, and the clock tree keeps
its cells. The exceptions, the 110 removed cone cells and the 36 registers added as sinks, are generated from the
patch into ``signoff/bfe_top_eco1.frozen.toml``.

Cells added: attempts
---------------------

The target of at most 500 added cells was missed. Each attempt is a whole ECO layout on the same patch tool:

.. list-table:: ECO layouts (dev build of release 1.3, the router's and the sign-off's figures)
   :header-rows: 1

   * - Layout
     - Cells added
     - Removed
     - Setup ``SS_aged``
     - Taken
   * - patch takes the original driver of each equal net
     - 1,116
     - 278
     - +18.5 ps (router)
     - no
   * - patch takes the copy nearest the changed register
     - 795
     - 109
     - +22.3 ps (sign-off)
     - no
   * - reset copy beside the counter, every new register on one leaf with a branch of its own
     - 674
     - 110
     - +13.2 ps (router), 39 clock buffers
     - no
   * - registers placed by the new logic that drives them, each group on its nearest leaf
     - 673
     - 110
     - +69.2 ps (sign-off)
     - yes
   * - as above, every new cell made stronger before buffering
     - 568
     - 110
     - +50.3 ps (router)
     - no
   * - as above, only new registers made stronger
     - 600
     - 110
     - +45.5 ps (router)
     - no

The patch's own 337 cells leave 163 for buffering, while the counter's nets run from node 0's core side to the
record transport and from the replica port across the north strip. The missed target is listed in
``signoff/pending`` (``eco1_cells_added``).

Release 1.3 against the ECO top
-------------------------------

.. list-table:: Release 1.3 (``c6807b0``) and ECO 1 (``478130e``), release builds
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
     - Target
   * - Sign-off
     - SIGNOFF PASS, ``bfe_slice`` and ``bfe_top``
     - SIGNOFF PASS with ``--release``, ``bfe_slice`` (30 checks), ``bfe_top`` and ``bfe_top_eco1`` (31 each)
     - SIGNOFF PASS with ``--release`` at all three: met
   * - ``[frozen]``
     - 
     - PASS, 7 of 7 items, exceptions listed
     - met
   * - Start cells moved or resized
     - 
     - none; 110 cone cells removed, each listed
     - met
   * - Cells added
     - 
     - 673: 301 logic, 36 flops, 203 repeaters, 49 isolating buffers, 68 setup and 16 hold buffers, no clock buffer
     - at most 500: missed
   * - Nets rerouted
     - 
     - 1,136 (sign-off); the router counts 1,026, of which 94 neighbours the change did not touch
     - recorded
   * - Equivalence
     - 
     - sign-off equiv and rtl PASS; the slice's netlist equal to the patched slice RTL
     - met
   * - Tests
     - 13 of 13 items, RTL and both netlists
     - 15 of 15 items on the RTL, 22 of 22 gate-level items, scan shift through every chain
     - met
   * - Coverage, mutants
     - 99.7% / 99.3%, 100% and 90%
     - 99.7% / 99.3%, 100% and 90%
     - the locked bars: met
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
     - 140.63 mW
     - at most 141.56 mW: met
   * - Routing
     - DRC, LVS and routing clean
     - DRC, LVS and routing clean (sign-off)
     - unchanged: met
   * - Cells at the top
     - 39,144
     - 39,707
     -

The ECO top's power comes from the patched workload, in which one packet in sixteen is a drop, so it is not the
same stream as release 1.3's.

``make signoff`` took 1h04m48s and passed all 20 of its steps: SIGNOFF PASS for ``bfe_slice`` (29 checks),
release 1.3's ``bfe_top`` (30) and ``bfe_top_eco1`` (30, the record check not applicable under ``--record``), and
every one of the project's own checks on both tops. Its routed slice and release 1.3 top equal release 1.3's
build byte for byte, and the ECO top's DEF equals the dev build's. ``make handoff`` then wrote the views of the
slice, release 1.3's top and the ECO top. The ECO top's views compare with its sign-off within 1.67 ps (func setup at ``FF``)
with sign-off's parasitics and with the hand-off SPEF, which equals sign-off's parasitics at every corner; the clock
insertion check passes within 0.13 ps at every slew; the LEF check passes (731 pins); and the LEF equals release
1.3's. The Liberty check fails, as on release 1.3, on 14 of 14,490 slacks, all at ``ring_in_data[31]`` (hold,
-12.65 ps) and ``ring_in_valid`` (-5.73 ps), so ``make handoff`` exits with an error (listed). The slice's and
release 1.3's top's checks gave release 1.3's figures. The damaged cases each failed their check, as they
must (the four hand-off cases of release 1.3, the ECO top's LEF with ``rp_valid`` moved, the damaged slice range check against the slice's netlist, and a damaged gate for the patch tool, which finds no change between release 1.3's synthesis and its routed netlist). The sign-off command with ``--release`` gave SIGNOFF PASS for ``bfe_slice`` (30 checks, the record 27 of 27). The first runs of
``bfe_top`` and ``bfe_top_eco1`` were started beside the slice's and failed two checks each: ``levels``, since the
slice's run had emptied its folder and no run of its own had yet judged the slice's GDS, and ``record``, since the
top's power then took no slice power (19.89 and 19.45 mW against 141.06 and 140.63 recorded); every other check
passed (29 each). The make target runs the slice first for this reason. Both were run again after the slice's run:
SIGNOFF PASS for ``bfe_top`` (31 checks, 38m59s beside the ECO's) and ``bfe_top_eco1`` (31 checks, 33m41s),
each with release=true, nothing left unrun and the record 27 of 27.

What failed or went unchecked
-----------------------------

- The target of at most 500 added cells is missed (673), listed in ``signoff/pending``.
- The first layout's sign-off slack run gave +22.3 ps of setup, through the emission strip's reset tree; the RTL
  patch then gave the counter its own reset copy.
- The top's Liberty check still fails at the two tied ring inputs, on the ECO top as on release 1.3.
- The mutant survivors are release 1.3's two slice survivors; a ring reset sweep added to the tests did not catch
  the one at ``u_slice3.ring_reset``.
- The commit message of ``9f4af7c`` names chain 1 for the new registers; the release build splices them into chain
  0, as this record and the specification state.
- The layout experiments ran on the dev copy of the release 1.3 build, from the committed scripts or edits of them
  named above; the release itself was built only from committed files.
