Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and the
specification was reviewed again after it changed the plan. Each finding below was worked through as a concrete
failing case, and each has a test or run that covers it. Tests are named as ``run:check`` of the testbench (the
run's ``+test=`` name and the check inside it) or by the model or flow run that covers them.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two touched maps serve three live packets. Packet *k* is read while packet *k* + 2 in the same buffer is
       granted, so clearing the map loses *k*'s replicas and keeping it gives *k* + 2 stale bits.
     - high
     - A grant map per packet for ``acc_touched``, and a write map per buffer, set when a delayed write reaches its
       bank and cleared by the buffer's release.
     - ``review:shared_neighbor``, ``workload:sustained``; slice pipeline model
   * - 2
     - A packet with no neighbor issues no read, so its buffer is never released and ``pr_ready`` stays low after
       the first drop.
     - high
     - The drop sends the release with ``acc_rd_valid`` low.
     - ``drops:drop_then_two``, ``drops:back_to_back``; buffer protocol model
   * - 3
     - ``acc_done`` at the last grant does not bound the last write when the release holds the writes, so a read can
       return an older packet's word.
     - high
     - ``acc_done`` waits for the buffer's release as well (refined by case S1 below).
     - ``backpressure:buffer_reuse`` (24 replicas), ``backpressure:stalls``
   * - 4
     - A toggle crossing split across two resets gives a phantom or a repeated ring command after a reset of one
       domain alone.
     - high
     - Four-phase request and acknowledge, acting on a rising request, crossing flops cleared by both resets, a
       synchronized core-in-reset flag.
     - ``reset_sweep:core_sweep``, ``reset_sweep:ring_sweep``, ``reset_sweep:both_sweep``, ``resets:core_alone``, ``resets:ring_alone``
   * - 5
     - One capture register per slice for ``acc_touched``: a slice running a packet ahead overwrites its previous map
       before the union is taken.
     - medium
     - A union register per buffer, ORed as each completion arrives.
     - ``review:dense_slice``
   * - 6
     - With a purely synchronous reset, ``pr_ready`` and ``rp_valid`` stay high for the synchronizer's cycles after
       the raw reset asserts, so transfers complete into logic that is being reset.
     - medium
     - The ports close one cycle before the logic enters reset (refined by case S2 below).
     - port checks in every run of ``resets`` and ``reset_sweep``
   * - 7
     - ``LANES`` between 5 and 7 leaves the step count fractional, and ``LANES`` = 4 needs 512-word banks.
     - medium
     - ``LANES`` is 8 or 4, and a bank is 8 / ``LANES`` macros of 256 words.
     - not covered: ``LANES`` = 4 needs a parameter change, which the testbench may not make, and it is not run
   * - 8
     - The cycle budget left out the scan flop's aged overhead and clock OCV.
     - medium
     - Logic sized to 700 ps, both loops under one leaf clock branch.
     - placed timing at ``SS_aged`` (run records, placement of the top)
   * - 9
     - Scaling the kit's tables for aging slows early arcs too, crediting capture clocks and hold paths.
     - medium
     - The views stay unchanged and the aged corners raise only the late cell derate.
     - the aged corners' SDC derates (constraints), checked by the sign-off's sdc check in the early runs
   * - 10
     - The first latency estimate left out the bit-bank read.
     - medium
     - A named edge table in the specification, measured by the workload run.
     - ``workload:idle_latency``, ``workload:latency``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``acc_done`` sent one edge after a late release, packet writes held at the gate drain until four edges
       after the release, and the first read meets the last write, so a replica loses bits.
     - high
     - ``acc_done`` no earlier than two edges after the release arrives (specification, Completion rule).
     - ``review:late_lowest``; slice pipeline model
   * - S2
     - An asynchronous reset assertion reaches synchronously reset flops at different times, so a table write can go
       to the wrong address, and ``rp_valid`` can change in the egress block's setup window.
     - high
     - Two plain flops after each synchronizer, and every register reset synchronously from them.
     - ``resets:*``, ``reset_sweep:*``
   * - S3
     - A core reset during a pending ring command leaves the node waiting for an acknowledge that never comes.
     - high
     - The node ends the command with status 1 when the synchronized core reset is seen.
     - ``review:core_reset_command``
   * - S4
     - The ring input has no ready, so words sent in the first cycles after a ring reset are lost or taken as the
       start of another command.
     - high
     - A registered ``ring_in_ready``, low in reset and while a command is outstanding.
     - ``review:ring_first_cycle``

Review of the specification
---------------------------

The specification changed the plan (a ``ring_in_ready`` port, clock-aligned reset assertion, a lap bit and a new
completion rule, the ring frame, a 23-cycle edge table, error answers after a core reset), so it was reviewed again in
the same way, by a reviewer who had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stream of conflict-free packets with eight replicas each: one register added anywhere between a grant and
       the release that it waits for turns 8 cycles per packet into 8.5, and one added to the write delay line lets
       the first read meet the last write.
     - high
     - Wire stages only ahead of the slice input register or after the top capture register, stated in the
       specification.
     - ``workload:sustained`` (8.00 cycles a packet); the delay line at 5 or 7 was seen to fail the workload and seven runs, in runs that were not recorded
   * - R2
     - The cycle budget aged only the logic. With the launch clock late at 1.113 and the capture clock early at
       0.95, 300 ps of unshared clock costs 49 ps, and a slice-to-top path with 450 ps unshared is left with 699 ps.
     - medium
     - Budget redone, and paths across a slice pin limited to half a period on each side.
     - placed timing at ``SS_aged``
   * - R3
     - A core reset clears the held read data under an acknowledge that the ring side has already sampled, and a
       completed read returns status 0 with zero data.
     - medium
     - Only the request, the acknowledge and their synchronizers are reset. The held fields have no reset.
     - ``reset_sweep:core_sweep``
   * - R4
     - A ring read sent a few ring cycles after ``core_rst_n`` rises is answered with status 1, because the
       core-in-reset flag leaves reset through a synchronizer, which the interface did not allow.
     - medium
     - Status 0 or 1 allowed for a command whose data word is taken within 12 ``ring_clk`` cycles after the reset
       rises (Interface, Resets). The first fix allowed 8 cycles to the command's arrival at its node.
     - ``resets:status_window``
   * - R5
     - A step with a bank conflict replays while the next steps' macro outputs have no register to go to, and a
       packet waiting for a credit leaves the next packet's mask word without a register.
     - medium
     - A step queue ahead of the arbiter with free-entry counting, and no mask read while ingress waits.
     - ``conflicts:replay_rate``, ``conflicts:directed_steps``, ``conflicts:dense_banks``
   * - R6
     - With a late first synchronizer stage, the slices leave reset seven edges after the raw reset rises, outside
       the stated three to six.
     - low
     - The edge is given for each group: the port registers at the fourth, the top's other logic at the fifth and
       the slices at the sixth, one more for a late first stage (Interface, Resets).
     - port checks in ``resets`` and ``reset_sweep``
   * - R7
     - A ring reset between the two words of a frame cuts it on ``ring_out`` or leaves a lone header taken on
       ``ring_in``.
     - low
     - The interface states that a ring reset may cut a frame and that the host starts again with a header.
     - ``reset_sweep:ring_sweep``
   * - R8
     - The slice clock pin on a horizontal edge would sit on M5, which the top's clock may not use, and the clock
       pin at the die's centre misses the vertical channel by 26 um.
     - low
     - ``core_clk`` below the vertical channel, and the slice's clock pin on a leaf net of the top's tree
       (specification, Clocking). The pin was first put on M6, and moved to M5 when a via at the die's edge left
       metal outside the die.
     - ``scripts/check_floorplan.py`` (clock pin layer and place)
   * - R9
     - Gaps: replica queue depth, a slice's answer to an out-of-range command, clock gate enables that ignore the
       reset, the readout's multiplexer in front of its register, and the corner of the insertion split.
     - low
     - Each stated in the specification.
     - statements of the specification; the queue depth by ``workload:sustained``
   * - R10
     - Found while the slice was written: packet 0 is read late, packets 2 and 3 have no bits in a slice, and packet
       4, whose one-bit lap equals packet 0's, finds the gate open and writes into words that the top is reading.
     - high
     - The arbiter holds a packet's last grant while the previous packet's ``acc_done`` is pending.
     - ``review:lap_alias``
   * - M1
     - Found by the buffer protocol model: packet A with eight or more replicas and a drop B right behind it. A drop
       queued straight into the replica queue leaves before A's last replicas.
     - high
     - The drop takes a slot of the read pipeline, in order with the replicas.
     - ``drops:drop_after_replicas``; buffer protocol model
   * - M2
     - Found by the slice pipeline model: the completion hold stops the whole delay line, and with a delay line longer
       than two packets' grant cycles it would freeze writes of an older packet whose ``acc_done`` has left.
     - low
     - The limit *D* at most 2 x 64 / ``LANES`` is stated in the specification. At 8 lanes *D* = 6 against 16.
     - slice pipeline model, variant ``short_packets``

Review of the memory clock gates
--------------------------------

The clock gates on the macro clock pins (specification, Memories) changed the clock structure after the RTL
freeze, and were reviewed before their RTL by a reviewer who had only the requirements and the specification. The
figures come from the kit's Liberty views, whose macro views are typical only, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The wrapper's gate is ``ICGx1``. Into a macro clock pin's 25 fF it gives a 291 ps edge at ``SS``, and its
       edge passes 40 ps at about 3 fF, so even a strong buffer beside the pin leaves it under 1 fF of wire.
     - high
     - The clock tree step sizes every memory gate up to ``ICGx4``, which drives the buffer at the macro's clock
       pin.
     - sign-off electrical (clock transition), both levels
   * - G2
     - The net from a memory gate to that buffer is a clock net above the leaves, and left to the router it runs
       on M1 and M2, off the clock layers.
     - medium
     - The routing step holds every non-leaf clock net, these included, to M5 and M6 in a slice and M6 and M7 at
       the top.
     - ``make clock-report`` (clock layers)
   * - G3
     - The gate and buffer take about 74 ps at ``SS_aged``. If the tree builder treats the gate's clock pin as a
       sink, the macro pins arrive that much late, which breaks the skew limit and adds hold buffers on every
       macro input.
     - high
     - The tree is built through the gates, so the macro pins are balanced with the registers, and the insertion
       and skew are measured on the flat design.
     - ``make clock-report`` (insertion and skew); sign-off slack (hold at ``FF`` and ``FF_aged``)
   * - G4
     - The gate samples its enable about 63 ps ahead of the macro's edge, and its enable setup is up to 22 ps more
       than a flop's, so an enable path has about 717 ps of aged logic where other paths have 802 ps.
     - medium
     - None needed where the enable paths meet timing; they are timed at the gates' enable pins.
     - sign-off slack (setup at ``SS_aged``)
   * - G5
     - The saving of about 65 mW a slice is the free-running cost. At the sustained rate all eight bit-index
       banks are read in every step, so only the accumulator banks' clocks stop.
     - medium
     - The figure is corrected in the specification, with the power of the runs before and after.
     - sign-off power, both levels
   * - G6
     - The specification fixes each macro's draw for IR analysis, so the gates would not change the static drop.
     - low
     - Sign-off adds those draws to the views' own power, which holds the clock energy, so the drop does change.
       The specification says so.
     - sign-off ir, both levels
   * - G7
     - With ``scan_en`` on the test enable every memory gate is open in shift mode, and the shifting registers
       read and write the tables at random.
     - low
     - None in the design: the tables were written in shift mode before the gates as well, and a scan test is
       followed by a new configuration. The specification says that the tables must be loaded again.
     - statement of the specification, Memories
   * - G8
     - The Resets section adds the reset to a clock gate's enable, but a memory gate has no registers behind it,
       and with the reset term every macro clock would run through a reset.
     - low
     - A memory gate's enable is the access alone, as the specification now states.
     - ``make reset-x``; testbench runs ``resets`` and ``reset_sweep``


Review of ECO 1 (drop counter)
------------------------------

The drop counter of ECO 1 was reviewed before its RTL patch was committed, on the specification's section "Drop
counter (ECO 1)" and the Interface document alone. The RTL was drafted while the review ran and was checked against
its findings. Every finding was mended in the documents, and none needed a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The documents gave no place for edge *A*, at which a command reaches the counter. A testbench could not
       check either meeting of a command and a counted drop, and a counter that counted one edge early, or a write
       that lost two drops, would pass.
     - medium
     - The Interface document fixes *A* from the port edge that takes the data word (the fifth ``core_clk`` edge
       after node 0's request edge, 35 cycles on common edges) and states that *A* comes before the response.
     - ``counter:read_edge`` (measures 35), ``counter:write_meets_drop``
   * - E2
     - A write cut short by a ring reset "may or may not have taken place" without a bound, so a read after a later
       write could be judged neither right nor wrong.
     - low
     - Such a write lands before ``ring_in_ready`` rises again after the reset, or never, and no reset makes node 0
       deliver a command twice.
     - ``counter_resets:reset_sweep``, ``counter_resets:after_ring_reset``
   * - E3
     - The steering text could be read so that every chunk 1 record read returns the count, or so that a record
       write of chunk 1 also loads the counter.
     - low
     - The specification gives the three steering terms as a table (the emission's select masked with address bit
       8, the counter's access, the transport payload's bits 63:32 under the counter's ``done``).
     - ``readback`` and ``config`` runs (records read and written in traffic), ``counter:staging_kept``
   * - E4
     - The Interface said that tables keep their contents through both resets and placed the counter in table 1,
       while a core reset clears the counter.
     - low
     - The counter is a register reached at table 1, not part of the egress record table.
     - ``counter_resets:core_alone``, ``counter_resets:cleared``

The review also named three cases that the documents did not decide. A command delivered twice after a reset is
excluded by the crossing's clearing (``counter_resets:reset_sweep``). The record port and the hold of find-next
follow the masked select, so a counter command takes neither (``workload`` reads the counter mid-stream and checks
every replica's record). The core side takes the transport's flag after a write as after a read, for records and
the counter alike (``counter:load_at_limit``).

Review of the bit-index read gating
-----------------------------------

The rule that a lookup reads only the banks of its set bits was reviewed before its RTL was committed, on the
requirements, the specification's change and the Interface document alone. The review worked through the first
lookup after each reset with a bank never read, ring reads and writes next to a gated step, steps and packets with
no bit set, replays, the hash pick and compare matrices fed by a held word, scan shift and capture, and the enable's
timing against the memory's clock gate, and found the design right in each. Its findings concern the documents and
the checks. The RTL matched the documents after the edits, with one exception: the draft gave each lane's word of the
bank output register a clock gate of its own, which was dropped (see the run record of release 1.5), so R3 and R7
were answered for the register's common gate.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The queue entry and ``in_credit`` were tied to the banks sampling a packet's last step. A slice quarter with no
       bit in its last step, or an empty quarter (every drop), reads no bank there, so as written the entry is never
       freed and after two such packets ``pr_ready`` stays low.
     - medium
     - The entry is freed and the credit sent on the issue of the last step, whatever its bank enables.
     - ``drops`` (every quarter empty), ``workload``, ``config:table_steal`` (packets of a set without reach)
   * - G2
     - The gating cannot be seen at the ports. A bank read in every step, or with the previous packet's bits,
       passes every test, and a sign-off mutant that undoes it survives.
     - medium
     - An own check counts each bank's lookup reads against the set bits of the quarters that the slice took, and
       checks each issued step's enables; its damaged copy reads in every step.
     - ``make bank-reads``, ``make bank-reads-damaged``, the sign-off fault that plants the damaged copy
   * - G3
     - Statements made false by the change: every consumer takes a macro word at the edge after the read and never
       later; a held word equals the read port after a ring write or scan shift; step 0 sampled by every bank; the
       step's eight bits where ``LANES`` bits are meant, with no word on the two-macro bank at four lanes; the
       departure from reading every bank in each cycle not stated.
     - low
     - Reworded in Issue queue and steps, Lane select and compare, Memories and the pipeline table.
     - document
   * - G4
     - "Compares every pair of requesting lanes" contradicted compare bits computed for every lane and masked in the
       arbiter.
     - low
     - The compare bits are computed for every pair and masked only by *R*.
     - document
   * - G5
     - The claim that no unknown passes the arbiter's masks was wider than the masks defined. A bank without a
       grant was not said to carry a known neighbor into the delay line.
     - low
     - A bank without a leader carries a zero neighbor and no lanes; the claim is narrowed to *R*, grants, writes,
       write maps, completions, credits and ports.
     - four-state testbench runs on the RTL (``make bench``) and sign-off's netlist simulation (``gatesim``)
   * - G6
     - The power figures of the memories were measured when every bank was read in every step, and "its clock stops
       in every other cycle" read as alternate cycles.
     - low
     - The old figures are marked as such, the new ones come from release 1.5's run, and the IR draws are stated as
       unchanged.
     - document; sign-off power of release 1.5
   * - G7
     - The edge at which the core side takes a ring read's word was not fixed. A late capture would return the next
       lookup's word when the next step reads that lane, and a held word now hides it when it does not.
     - low
     - The core side registers the word at the edge after the output register loads, never later.
     - ``readback:full_slice`` (2,048 distinct entries, 40 reads under traffic, compared with the model)

Review of the ingress pacing
----------------------------

The rule that ``pr_ready`` falls on the accept, and that a lookup or replica cycle taken by a table command delays
the next accept rather than the later packets, was reviewed after its RTL was written and before the testbench's
checks of it were committed, on the requirements and the specification documents alone. The review worked lost
steps at each phase of a walk at both lane counts, record commands holding find-next at the full rate, the credits
and the handle queue, back pressure, conflicts, resets of either domain with a command in flight, the closest
spacing of two table cycles that the ring allows (about 100 core cycles, against ``lag``'s life of at most
64 / ``LANES`` + 1 cycles), and parsers that drop and raise ``pr_valid`` in any pattern, and found no packet over
the latency limit. Its findings concern the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The specification still let placement add a wire stage on the packet's path in the one cycle left under the
       latency limit. With that stage the idle latency is 28, and a lost table cycle takes a packet to 29.
     - medium
     - The spare cycle is stated as spent by a lost table cycle, and no register may be added on the packet's path.
     - document; ``pacing:first_replica`` (worst 28 cycles against 28)
   * - H2
     - A cycle lost by the last packet before a gap in the parser's offers still sets ``lag``, so ``pr_ready`` falls
       for one cycle in which the engine could take a packet without delaying it. The interface did not state that
       ``pr_ready`` is low for exactly 64 / ``LANES`` - 1 cycles after a transfer, nor where the extra low cycle
       may fall, so a port check could neither pass nor fail such a cycle.
     - medium
     - The interface states the port rule, with one further low cycle for each lost table cycle, falling between
       the command's data word and its response. The spare low cycle is kept and stated: it costs no rate, and an
       exact rule would need the accept history at the time of the loss.
     - ``pacing:idle_ready``, ``pacing:ready_after_accept``, ``pacing:quiet_interval``,
       ``pacing:command_cost``
   * - H3
     - The flag reaches ``lag`` two or three cycles after the lost cycle, so the packet accepted in that time is
       delayed too, while the interface said that the packets after the command are not delayed. ``in_lost`` was
       defined by the slice's internal state.
     - low
     - The interface says that the packets accepted before the extra low cycle are delayed by one cycle at most,
       and defines ``in_lost`` from ``in_valid``, ``in_credit`` and the ring ports.
     - ``pacing:first_replica`` (every packet within 28 cycles, 832 packets, back-to-back and spaced
       commands)

The review also noted that find-next's flag crosses from the east strip to the ingress in the west strip in one
cycle without a transport register, and did not show that it fails timing. The sign-off of release 1.6 times that
path with the rest of the top.
