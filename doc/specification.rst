Wurzburg-BFE specification
==========================

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router, one engine for each of eight forwarding
pipelines. It is built in ASAP7 at 1.0 GHz for a long-life grade as four hardened slices (``bfe_slice``, instances
``u_slice0`` to ``u_slice3``) under a shared top (``bfe_top``). The top takes the packet, hashes its entropy field,
masks the BitString with the set's reachability mask and gives each slice its 64-bit quarter. Each slice maps its
bits to neighbors and accumulates one 64-bit mask per neighbor. The top then reads, for each neighbor that any slice
touched, the four quarters and the neighbor's egress record, and emits one replica per cycle.

What is seen at the ports, the forwarding rule, the ring frame and the outcome of every meeting on one resource are
in the Interface document. This document gives the structure behind them.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top level
     - ``bfe_top``
   * - Hardened partition
     - ``bfe_slice``, four copies, north row R0 and south row MX
   * - Clocks
     - ``core_clk`` 1.0 GHz (func) or 100 MHz (shift), ``ring_clk`` 100 MHz, asynchronous to each other
   * - Resets
     - ``core_rst_n`` and ``ring_rst_n``, asserted asynchronously at the top ports
   * - Modes
     - ``func`` and ``shift``
   * - Corners
     - ``SS``, ``SS_aged``, ``TT``, ``FF``, ``FF_aged``
   * - Sizing parameter
     - ``LANES`` in the package ``bfe_pkg``, 8 or 4, used by both levels

``LANES`` is 8. The first synthesis of each level is recorded in the run records, and ``LANES`` = 4 would be chosen
only if a slice at 8 lanes came out far above its planned 24,000 cells.

Pipeline
--------

A packet moves through a fixed pipeline from the parser port to the replica port. The table counts rising edges of
``core_clk`` from the edge at which the packet is accepted, for a packet that meets no conflict in an idle engine
with ``rp_ready`` high. The register named on each line is loaded at that edge.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Register
     - Work before the edge
   * - 0
     - ``u_ingress`` input register
     - Parser port, registered next to its pins.
   * - 1
     - reach-mask macro address (``u_reach_mask``)
     - The macro samples the set. The entropy hash is computed.
   * - 2
     - ``u_ingress`` mask register
     - Macro output and hash residues registered, with no logic before the register.
   * - 3
     - ``u_ingress`` issue register
     - AND of BitString and mask, credit check, buffer choice.
   * - 4
     - issue transport register (``u_issue_transport``)
     - Wire from the west strip toward the slices. Drives ``in_valid`` and the quarters.
   * - 5
     - slice input register (``u_issue``)
     - Slice port registered.
   * - 6
     - bit-index bank macro address (``u_bit_bank[l]``)
     - Step 0 address {set, step} sampled by every bank whose lane bit of step 0 is set.
   * - 7
     - bank output register (``u_lane``)
     - Macro output registered.
   * - 8
     - lane select register (``u_lane``)
     - Candidate chosen by the hash residues, requests from the quarter's bits, pairwise neighbor and bank compare.
   * - 9 to 16
     - grant register (``u_arbiter``)
     - One grant cycle per step, steps 0 to 7.
   * - 17
     - completion register (``u_touched``)
     - ``acc_done`` and ``acc_touched`` of the packet.
   * - 18
     - completion transport register (``u_done_transport``)
     - Wire from each slice toward the east strip.
   * - 19
     - union register (``u_union``)
     - The four slices' maps ORed into the buffer's union.
   * - 20
     - find-next register (``u_find_next``)
     - Lowest neighbor of the union.
   * - 21
     - read transport register (``u_read_transport``)
     - Wire from the east strip toward each slice.
   * - 22
     - slice read address register (``u_readout``)
     - Slice port registered.
   * - 23
     - register file read (``u_acc_bank[b]``)
     - The accumulator macro samples the read address.
   * - 24
     - slice output register (``u_readout``)
     - Word of the bank read, forced to zero unless the write map has the neighbor, drives ``acc_rd_data``.
   * - 25
     - data transport register (``u_data_transport``)
     - Wire from each slice toward the east strip.
   * - 26
     - top capture register (``u_emission``)
     - The four quarters and the egress record registered.
   * - 27
     - replica register (``u_replica_queue`` output)
     - First replica on the port.

The first replica therefore leaves 27 cycles after its packet is accepted, against the specification's limit of
64 / ``LANES`` + 20 = 28. The edge-1 macro read and the edge-2 register are one cycle more than the plan's first
count, because a macro output is registered before any logic. The four transport registers carry the slice
interfaces across the die: the first placement of the top with direct connections missed the period by up to 598 ps
on these wires alone (run records, first placement of the top), since the west column's slices lie about 300 um from
the east strip. A transport register is placed at every slice, so all four slices see the same latency.

The write of a grant reaches its accumulator bank *D* edges after the grant register, and the first read of the
packet samples the register file *T* + 1 edges after the completion register, where *T* is the number of registers
from the completion register to the slice's read address register. The slice keeps the last write one edge ahead of
the first read, and the buffer turnover keeps the first write of packet *k* + 2 two edges behind the release of
packet *k*. At the full rate both hold only with *D* = *T* + 1, so a register added on one side needs one on the
other. With the transport registers *T* is 5 and the delay line has *D* = 6 registers (``WRITE_DELAY`` in the
package). Writes of steps 0 to 7 land at edges 15 to 22, and the first read samples the register file at edge 23.

The one cycle left under the limit is spent by a table command that takes a lookup or replica cycle (see
`Ingress`_), so no further register may be added on the packet's path.

Ingress
-------

``u_ingress`` registers the parser port, reads the set's reachability word, computes the hash and issues the packet
to all four slices in one cycle. ``pr_ready`` is a register. It is high when the input register can take a packet in
the next cycle. A packet waits in the mask register while any slice has no credit or while the handle queue is full.
While it waits, the next packet stays in the input register and its reach-mask read is not issued, so a mask word is
read only when the mask register can take it in the next cycle. Ring node 0 takes the reach-mask port only in a cycle
in which ingress issues no read.

The hash is the CRC-16 of the Interface document, computed in one cycle. Its residues mod 2, 3 and 4 are computed in
the next cycle and travel with the packet as ``in_select``.

Each slice starts with two credits. An issue uses one credit of every slice, and an ``in_credit`` pulse returns one.

``pr_ready`` stays low for 64 / ``LANES`` - 1 cycles after every accept, so the engine takes at most one packet per
conflict-free packet time. Without that pacing a parser that offers a packet in every cycle fills both issue queue
entries and the ingress registers, and a packet accepted into a full pipeline waits up to 18 cycles before its first
step, which breaks the latency limit (a testbench run before the pacing was added, not recorded, measured 41 cycles). With the pacing a packet
reaches a slice just as the previous one finishes its last step. ``pr_ready`` falls at the edge that takes a packet,
so an idle engine holds it high in every cycle.

A ring command that takes a cycle from a step or from find-next leaves the engine one cycle late, and at the full rate
the packets behind it would wait that cycle in a queue for the rest of the stream. The lost cycle is therefore
reported to the ingress, which gives it back at the port. A slice pulses ``in_lost`` when its command took a cycle in
which a step was ready, and find-next flags a cycle that a record command held while its buffer was complete and the
replica queue had room. The slices' pulses pass a transport register like the credits, and with find-next's flag they
set the ingress register ``lag`` two or three cycles after the lost cycle. Once the pace has run out, ``lag`` holds
``pr_ready`` low for one more cycle and clears. The packets accepted before that take the lost cycle, one cycle at
most each, and the packet after it meets an engine that has caught up. One bit is enough: only one command is on the
ring at a time, so two table cycles lie at least five ``ring_clk`` cycles (50 core cycles) apart, and ``lag`` clears
within 64 / ``LANES`` + 1 cycles of being set. ``lag`` is set by every lost cycle, also when the parser has left a gap
after the packet that lost it and no later packet would meet the delay. ``pr_ready`` then falls for one cycle that an
exact rule would spare. The rule is kept simple, since the port protocol allows it and the rate is unchanged. Commands for the reachability mask, the drop counter and the staging
register take no lookup cycle and set nothing.
The buffer bit alternates with every issue, starting at 0 after reset, in the top and in every slice alike.

Slice
-----

Issue queue and steps
~~~~~~~~~~~~~~~~~~~~~

``u_issue`` holds up to two packets. ``u_step`` takes the oldest and walks its quarter in 64 / ``LANES`` steps, one
step per cycle while the lane pipeline has room. In step *t* lane *l* handles bit ``LANES`` * *t* + *l*, and reads bank
*l* at address {set, *t*} only when that bit of the quarter is set. The quarter is the one the slice took at
``in_quarter``, already masked by the reachability mask, so a step with no bit set reads no bank, and a packet whose
quarter is empty still walks all its steps without a read. A read whose lane bit is clear would serve no lane, so
the results are exactly those of a slice that reads all its banks in every step, as the plan has it, and every step
takes one cycle whatever its bits, so the rate, the latency, the grants and the replays do not change either. When
the last step of a packet has been issued, the packet's queue entry is freed and ``in_credit`` pulses once, in the
cycle after the edge at which that step is issued, whether or not any bank reads in it. Lookups are issued only when
the grant stage has room for the step's result, so no stall reaches a macro's output: a bank read is always
registered one cycle after it. With only the bank output
and lane select registers between the macro and the arbiter, that needs a look-ahead on the arbiter's replay, so a
queue of steps (at least two entries beyond the lane select register) lies between the lane select register and the
arbiter, and ``u_step`` counts its free entries. In the conflict-free case a step passes the queue without delay.

A ring command for the slice's table takes the port of one bank for one cycle. ``u_step`` issues no lookup in that
cycle, and if a step was ready in it (a packet at the head and room in the grant stage) it pulses ``in_lost`` at the
next edge (see `Ingress`_). The bank enables of a lookup are the issue AND the step's ``LANES`` bits of the quarter, selected by the step
counter from the head packet's quarter, and a ring command's enable replaces them in its cycle. With ``LANES`` = 4
a bank's enable reaches only the macro that its address selects, as for a ring command. The enable reaches
the bank's clock gate in the same cycle (Memories).

Lane select and compare
~~~~~~~~~~~~~~~~~~~~~~~

``u_lane`` registers the macro output, then picks candidate *n*\ :sub:`k`, *k* = *H* mod (*c* + 1), and marks the
lane as requesting when the quarter's bit is set. In the same cycle it compares every pair of lanes for an equal
neighbor and for an equal bank (neighbor bits [2:0]), whether or not they request. The step's neighbors, request bits and both compare
matrices are registered together.

The bank output register loads all lanes in the cycle after a lookup or a ring read, and not after a ring write. A
lane whose bank was not read takes the word that its bank's read port holds, which is the word of the bank's last
read (a write leaves the port as it was), or a random word after scan shift. That word is stale, or unknown for a
bank that has not been read since power-up (a reset does not clear a macro or the output register), and it flows on
into the hash pick, the neighbor and both compare matrices. Only the request bit decides whether it counts. The arbiter takes a lane into *R* only when its request
bit is set, leads and grants only lanes in *R*, and reads a pair's compare bits only where both lanes are in *R*. A
bank without a leader carries a zero neighbor and no lanes into the grant register. Neither a stale nor an unknown
word of a lane without a request therefore reaches *R*, a grant, a write, a write map, a completion, a credit or a
port. In four-state simulation such a word shows as unknown in the lane select register and the step queue.

A ring read of a bit-index entry loads the output register, and the node's core side registers the addressed lane's
word at the next edge and never later. A lookup in the following cycle loads the register again one edge after
that.

Arbiter
~~~~~~~

``u_arbiter`` holds the remaining-lanes register *R* of the step in progress. In each cycle, in every bank, the
lowest lane in *R* leads, and every lane in *R* with the leader's neighbor is granted with it. *R* loses the granted
lanes. When *R* becomes empty the next step is loaded in the same edge, otherwise the step replays. The register *R*
and its grant form the one-cycle loop of the slice, and the step's compare matrices are registered before it so that
the loop holds only the leader and grant logic.

The arbiter keeps a 256-bit grant map of the packet in ``u_touched``. A grant sets the neighbor's bit. At the packet's
last grant the map is copied into the completion register and cleared, and the next packet's grants start from an
empty map in the next cycle.

Write path
~~~~~~~~~~

A grant produces, for its bank, the neighbor, the buffer, the packet's lap bit (below), the step and the mask of
granted lanes. ``u_crossbar`` carries these through a delay line of ``WRITE_DELAY`` registers to the bank, and there expands
them into the 64-bit write data and write mask: bit ``LANES`` * *t* + *l* is set for every granted lane *l* of step
*t*. The write address is {buffer, neighbor[7:3]}.

``u_touched`` holds two write maps of 256 bits, one for each buffer. When a write reaches its bank and the neighbor's
bit in the buffer's write map is clear, the write uses a full mask, which clears whatever an older packet left in the
word, and sets the bit. Later writes of that neighbor use only their own bits.

Write gate
~~~~~~~~~~

Packet *k* writes buffer *k* mod 2, and packet *k* + 2 reuses it once the top has read packet *k*. Every packet
carries a lap bit, which flips every second packet, so that a write can tell which use of the buffer it belongs to.
Each buffer has an open lap, 0 after reset for both buffers. A write whose lap is the buffer's open lap passes. A
write of the next lap waits at the end of the delay line, and the whole delay line and the arbiter hold with it, until
the buffer's release has arrived. The release of buffer *b* arrives with the last read of the packet in *b*: it is
registered at edge *X* in the read address register, the last read samples the register file at *X* + 1, and the
buffer's write map is cleared at *X* + 1, after that read has sampled it. The buffer's open lap flips at *X* + 1, so
the first write of the next lap can land at *X* + 2.

Completion rule
~~~~~~~~~~~~~~~

The top's first read of a packet samples the register file *T* + 1 edges after ``acc_done`` is registered. ``acc_done`` of packet *k* is registered at the first edge *E* at which:

- the packet's last grant has been registered (*E* is at least the last grant plus one),
- the packet's lap has been open in its buffer since *E* - 1 or earlier (*E* is at least *X* + 2 when the release
  arrived at *X*), and
- ``acc_done`` of packet *k* - 1 has been sent at an earlier edge.

Every write of the packet then lands at *E* + *T* or earlier, one edge before the first read. A held delay line holds
at most *D* writes of the packet, which drain at *X* + 2 to *X* + *D* + 1 when its release arrives at *X*, and the
first read comes at *X* + *T* + 3 = *X* + *D* + 2 at the earliest. At full rate the
release arrives before the last grant, so no cycle is lost.

A one-bit lap can alias. If packet 0 is still being read and packets 2 and 3 have no bits in a slice, packet 4
(buffer 0, lap 0 again) would find its lap open and write into words that the top is reading. The arbiter therefore
holds a packet's last grant in the grant register while the previous packet's ``acc_done`` is still pending, and the
delay line holds with it. Packet 4 then cannot grant before ``acc_done`` of packet 2 has left, which needs the
release of packet 0. At the full rate the previous packet's ``acc_done`` has left seven cycles before the last grant,
so the hold costs nothing there. Sending ``acc_done`` at *X* + 1 instead lets the first
read meet the last write, and is the failing case of the second review.

Readout
~~~~~~~

``u_readout`` registers ``acc_rd_*`` and ``acc_release*``, reads the word {buffer, neighbor[7:3]} of bank
neighbor[2:0] one edge later, and samples the buffer's write-map bit of the neighbor at the same edge. At the next edge
the word is registered as ``acc_rd_data``, or zero when the bit was clear. A stale word therefore never leaves the
slice. ``acc_rd_data`` is valid in the cycle after the output register loads, three edges after the read was sampled
at the slice's input.

Emission
--------

``u_union`` holds one 256-bit union register and one completion count for each buffer. A slice's ``acc_done`` ORs its
``acc_touched`` into the union of ``acc_done_buffer`` and counts one. A slice that runs a packet ahead of another
writes the other buffer's union, so no packet's map is overwritten. Emission of the next packet, in accept order,
starts when its buffer's count reaches four.

``u_find_next`` yields the lowest set neighbor of the union in each cycle and clears it. It keeps a 16-bit summary of
the union's 16-bit groups, so that a cycle needs a 16-way priority over the summary and a 16-way priority inside one
group. The loop from the union through the priority and the clear back to the union is kept under one leaf clock
branch.

For each neighbor the emission sends ``acc_rd_valid`` with the buffer and neighbor to all four slices, and reads the
neighbor's egress record from ``u_egress_record`` in the cycle that the slices read their register files. With the
packet's last neighbor it sends ``acc_release`` with the buffer. A packet whose union is empty sends ``acc_release``
alone, with ``acc_rd_valid`` low, and queues its drop transfer. The union count of the buffer is cleared with the
release.

A read is issued only when the replica queue (``u_replica_queue``) has an entry free for its result, counting the
reads in flight, so ``rp_ready`` never stalls a read. Seven reads are in flight at the full rate (find-next to
capture), so the queue holds ten entries, its output register included. With eight the rate fell to 8.6 cycles a
packet in a workload run that was not recorded. The queue's output register drives every ``rp_`` port. Back
pressure from ``rp_ready`` stops the reads, which holds the release of the buffer, then the slices' writes and
completions, then their credits and finally ``pr_ready``.

A record command holds find-next for one cycle, so that the record port is free for it four cycles later. A held
cycle in which find-next had a read or a drop to issue is flagged to the ingress (see `Ingress`_).

``u_handle_queue`` holds the handles of accepted packets in order. It is written from the issue register, and
ingress holds one credit for each of its eight entries, which the queue returns from a register, so that no path
runs from the east strip's queue back into the issue decision in one cycle. The handle of a packet leaves the queue
with its last replica or its drop.

The egress record is read in the cycle that the slices read their register files and waits in one more register, so
that it meets the four quarters at the top capture register. The capture register has a clock gate for each slice's
quarter, whose registers stand by that slice's read pins, and one for its other fields, all on the same enable. Under
one gate its clock tree spanned 220 um, and that branch set the top's clock insertion.

Configuration ring
------------------

Node 0 (the top's tables) is ``u_ring_node`` in the top, and nodes 1 to 4 are the slices' ``u_ring_node``. The ring
runs from ``ring_in`` through node 0, slices 0 to 3, back to the top and out to ``ring_out``. Every hop is a register
on ``ring_clk``, and every slice's ring inputs are registered inside the slice before its node, which adds one ring
cycle a slice.

A node forwards every frame that is not a command for itself unchanged. It takes a command for itself off the ring
and sends its response on once the response is ready. Only one command is on the ring at a time, so no frame can
overtake another. The top's
``ring_in_ready`` falls once a command's data word has been taken, and rises when that frame has left ``ring_out``.

A node's ring side turns a command for one of its tables into a four-phase request to its core side: the command is
held stable while the request is high, the core side acts only on a rising request, steals one cycle of the table's
port, and raises its acknowledge with the status and read data held stable under it. The ring side then registers the
response, lowers the request, and waits for the acknowledge to fall before it raises another request. Request and
acknowledge each cross through a three-flop synchronizer (``bfe_sync``). The command and the response fields are
sampled only while the synchronized request or acknowledge is high, so they are stable when read.

Each side's crossing flops are cleared by both resets, the other domain's through its own synchronizer, so a reset of
either domain alone can neither start nor repeat a command. The crossing flops are the request, the acknowledge and
their synchronizers. The command fields held under the request and the response fields held under the acknowledge
have no reset: clearing them while the other side samples them could turn a completed read into a status 0 with zero
data. The ring side checks a synchronized core-in-reset flag
before it raises a request, and answers with status 1 at once when the flag is set. If the flag rises while a request
is pending, the ring side lowers the request and answers with status 1. A write answered so may or may not have taken
place.

Every node checks the range of a command (table, address, chunk) on its ring side and answers status 2 without a
request. A slice node answers status 2 for table 1 or a chunk other than 0.
It also keeps the 224-bit staging register for the lower chunks of wide words on its ring side, so that only the
highest chunk of a write, with the whole word, crosses to the core side. A slice node accepts table 0, any of its 2048
addresses and chunk 0.

In the top, node 0's request is registered in the strip whose table it uses before it holds ingress or find-next,
and the egress record's read data returns to the node through ``u_record_transport``, since the node may lie far from
either strip. The core side of a node offers the command to its unit as a one-cycle request with the write flag, table, address and
whole write word. The unit takes the table's port in a cycle of its choice, at most four cycles later, and returns a
one-cycle done with the whole word read. The core side picks the command's 32-bit chunk and, for a bit-index entry,
the count, and holds them under the acknowledge.

Drop counter
------------

The top counts the drop transfers on the replica port. The Interface document gives what is seen at the ring. The
slices and their nodes do not take part.

``u_drop_counter`` (``bfe_drop_counter``) runs on ``core_clk`` and is cleared by a copy of its own of the core
reset's second plain flop (``counter_core_rst``), like the strips and slices, so that the copy can stand beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Content
   * - ``drop_taken``
     - 1
     - ``rp_valid`` and ``rp_ready`` and ``rp_drop`` at the last edge, so that ``rp_ready`` gains one load; no
       reset, since ``rp_valid`` is low throughout a core reset
   * - ``count``
     - 32
     - the count; loads the write data on a write, otherwise adds ``drop_taken`` unless it is all ones
   * - ``done``
     - 1
     - one cycle after each access of the counter, read or write

The node's core side offers a command at table 1, address 256, as it offers an egress record command, and the top
steers it with three terms:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Function
   * - emission's table select
     - ``table_select`` and not ``table_address[8]``
   * - counter access
     - ``table_request`` and ``table_select`` and ``table_address[8]``
   * - record transport payload bits 63:32
     - ``count`` when the counter's ``done`` is high, else the record's read data

The emission strip's ring pipeline, its hold of find-next and its record port all follow the masked select, so a
counter command takes no record port cycle and holds no lookup. The node's range check admits address bit 8 only
at address 256, so no record command reaches the counter. The counter takes the core side's write flag and the write
word's bits 63:32, where a chunk 1 lands. The flag of ``u_record_transport`` is the OR of the record's done and the
counter's ``done``, and the core side picks chunk 1 from the returned word as it does for a record, after a write as
after a read. A command reaches the counter at the edge that ends the request's cycle (edge *A* in the Interface
document), and the read data is the count after that edge.

Node 0's ring side accepts table 1, address 256, chunk 1, besides the ranges of its tables. Chunk 1 is the highest
chunk of a record, so the staging decision leaves the command unstaged, and the staging register keeps its word. The
ring side is shared with the slices, but the counter's address lies in the top node's branch of the range check,
which a slice does not build.

Resets
------

Each raw reset enters ``bfe_reset_sync`` in the top: three of the kit's asynchronous set and reset flops, which assert
at once and release on the third edge of the reset's own clock. Two plain flops follow, so that the logic enters and
leaves reset on a clock edge. The port handshake registers (``pr_ready``, ``rp_valid``, ``ring_in_ready``,
``ring_out_valid``) are cleared synchronously from the first plain flop, and everything else from the second, so the
ports close one cycle before the logic behind them enters reset. The top keeps one copy of the second plain flop for each slice, one for the ingress strip, one for the emission
strip and one for the drop counter, so that each copy lies next to its loads. Each slice registers ``core_rst`` and ``ring_rst``
once more, and ``pr_ready`` and ``ring_in_ready`` rise only after the slices have left reset. No flop other than the
three synchronizer stages has an asynchronous reset.

A clock gate's enable includes the synchronous reset of the registers behind it, so that a gated register group is
cleared by a reset like any other. Each node synchronizes the other domain's reset into its own clock with ``bfe_sync`` to clear its crossing flops and
to form the core-in-reset flag.

The minimum length of each raw reset is 16 ``ring_clk`` periods (160 ns). It covers the slower clock's path through
every stage that the reset must clear, counted in the worst case: three synchronizer edges and two plain flops in the
reset's own domain, one slice register, three synchronizer edges in the other domain, one edge for the ring side to
lower a pending request, and three edges for the core side to see the request low, in all 13 ring periods, with one
period of phase uncertainty at each of the three crossings.

A reset of one domain alone does what the Interface document states. Resets are held inactive in shift mode.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit cell
     - Count
     - Level
     - Wrapper
   * - bit-index table bank
     - ``fakeram7_256x34``
     - 8 a slice, 32 in all
     - slice
     - ``bfe_bit_bank_ram``
   * - accumulator bank
     - ``fakeregfile_64x64`` (1R1W, write mask)
     - 8 a slice, 32 in all
     - slice
     - ``bfe_acc_bank_ram``
   * - reachability mask
     - ``fakeram7_64x256``
     - 1
     - top
     - ``bfe_reach_mask_ram``
   * - egress record
     - ``fakeram_256x64``
     - 1
     - top
     - ``bfe_egress_record_ram``

With ``LANES`` = 4 a bank holds 512 words in two macros, and the bank keeps 66 macros in all. The reachability mask
uses words 0 to 31. The kit's views of these macros are typical only, so every figure that rests on them is an
estimate. The kit ships no usable model of ``fakeregfile_64x64`` (its model has other ports) or ``fakeram7_64x256``
(an empty stub), and its fakeram models OR a write into the old word. The project's own models of all four cells
write the whole word (the register file under its mask), and the register file model returns the inverted old word
when a read and a write meet on one address, so that any reliance on that order fails in simulation.

Every macro clock pin has a clock gate of its own inside the memory's wrapper, enabled by that pin's access in
the same cycle: a bit-index bank's ``clk`` by its enable, an accumulator bank's ``rclk`` by its read and ``wclk`` by
its write, and the ``clk`` of the reachability mask and of the egress record by their enables. A memory gate's enable
is the access alone, with no reset term, since every macro enable is low in reset. A macro's clock pin draws its
clock energy on every edge whether or not the macro is enabled (1.345 pJ an edge in the kit's views, 2.69 mW a pin
at 1 GHz), and sign-off adds the specification's draws for IR analysis to that power. Free-running, the 24 pins of
a slice took 66.7 mW of its 90.7 mW in the testbench's workload. Gated by the access alone, with every bit-index
bank read in every step, they took 6.8 mW, and the slice 30.3 mW, of which 21.6 mW are the draws added for IR
analysis (run record "Closure at the locked outlines"). A bit-index bank's clock now runs only in the cycles in which
it is read, for a set lane bit or a ring command. The draws for IR analysis are fixed figures and do not change with
the gating.

A macro's read port holds its last read while its clock is stopped. Every consumer takes the word into a register
at the edge after the read. A bit-index bank's word then stays in its lane's register and is used again in later
steps only under a clear request bit, where it does not count (Lane select and compare), so a stopped clock changes
no result. The gate's test enable is
``scan_en``, so every memory clock runs in shift mode, and the shifting registers then read and write the tables
at random, as they did before the gates. The tables must be loaded again after a scan test.

The wrapper's gate is the kit's smallest, whose edge passes the 40 ps clock limit at about 3 fF, and a macro clock
pin is 25 fF. The clock tree step therefore sizes each memory gate up to ``ICGx4`` where it drives the buffer at the
macro's clock pin, and the net between them is a clock net above the leaves, held to the clock layers. The
tree balances the macro pins through their gates, so the gate's enable is timed to a clock pin that the tree reaches
one gate and one buffer ahead of the macro's, about 63 ps at ``SS_aged``.

Every macro output is registered with no logic before the register, with one exception. In the slice's readout the
word of the bank that was read is picked from the eight banks and forced to zero in front of the output register.
That path is a 254 ps macro read, an 8-way multiplexer and one gate, and stays well inside the period, whereas a
register on every bank output would add 512 flops to each slice and a cycle to the latency.

Timing budgets
--------------

Setup is checked at ``SS`` (0.63 V, 100 C) and ``SS_aged``, hold at ``FF`` and ``FF_aged`` as well as at the slow
corners, each with 5% OCV early and late on cells and nets. The aged corners use the kit's views unchanged and raise
the late cell derate to 1.05 x 1.06 = 1.113 in the SDC, on macros too (1.10 x 1.06 = 1.166, since their views are
typical only). Early arcs are never aged, so a capture clock is never credited with aging. A flow session that loads
several corners applies the aged late derate at all of them, so that repair covers the fresh and aged corners at once.
The flow's repairs aim at 10 ps of setup and hold slack, and hold repair buffers only the ends that miss that
margin, so a hold buffer stands only where a path needs it. At an input port the repair puts its buffers ahead of
the port's input buffer, where they delay every load of the port. At the top, where such a chain leaves a setup path
through the port under the release's setup target of 70 ps, it is moved behind the input buffer onto the loads that
need it (``flow/bfe_top/port_hold.tcl``). For ``rp_ready`` the chain serves the drop counter's ``drop_taken`` alone,
whose clock arrives 50 ps after the port's reference register at ``FF_aged``, and ahead of the input buffer it would
cost the replica queue's output gate 74 ps.

At ``SS_aged`` one cycle of ``core_clk`` leaves this much for logic:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - -30
   * - LVT scan flop, clock to output and setup, aged
     - -119
   * - OCV and aging on about 300 ps of clock path that launch and capture do not share (late 1.113, early 0.95)
     - -49
   * - Left for aged logic
     - 802
   * - The same as fresh logic (/ 1.113)
     - 720

Logic is sized to 700 ps of fresh delay per cycle. A path between a slice and the top shares only the clock trunk,
and about 450 ps of its clock is unshared, which costs 73 ps and leaves 699 ps of fresh logic. Such paths are
therefore sized to half a period on each side of the slice pin, with a register on both sides, and hold no more than
wire and a few gates. A macro read costs 218 x 1.10 x 1.06 = 254 ps before OCV, which
is why every macro output goes straight into a register. The arbiter's grant loop and the find-next loop are each
kept under one leaf clock branch, so that their launch and capture share all but the last buffer.

Each slice pin has half the period on either side (500 ps on ``core_clk``, 5 ns on ``ring_clk``), and no path
crosses a slice without a register. The top's port budgets are the specification's: 400 ps outside for the parser
ports, 500 ps for the replica ports, 4.5 ns for the ring, and 40% of the 10 ns period for every port in shift mode.

Clock insertion from ``core_clk`` to any flop or macro pin is at most 590 ps at ``SS_aged``, late, with OCV and aging.
It is split between the top and the slices as the Clocking section derives, each part measured at ``SS_aged``
in the same way. Skew over the whole flat design is at
most 100 ps, and the top's own flops are balanced to the slices' sinks.

Every crossing between ``core_clk`` and ``ring_clk`` is a single bit into a three-flop synchronizer, or a field held
stable under a synchronized handshake. Such paths are bounded by ``set_max_delay`` to one period of the faster clock,
without clock latency, and have no hold check.

Floorplan
---------

The slice is square. From the plan's 24,000 cells of about 0.13 um\ :sup:`2` (3,120 um\ :sup:`2`) and 4,873
um\ :sup:`2` of macros (8 x 8.93 x 42 um plus 8 x 8.36 x 28 um), a utilization of 52% gives 15,370 um\ :sup:`2`, a
square of about 124 um. The synthesized netlist is much smaller, and the outlines follow from it:

.. list-table::
   :header-rows: 1

   * - Level
     - Basis
     - Core
     - Die
   * - ``bfe_slice``
     - 52% of the frozen netlist's 1,767.4 um\ :sup:`2` of cells and 4,873.1 um\ :sup:`2` of macros, on the site
       and row grid
     - 113.13 x 113.13 um
     - 115.29 x 115.29 um
   * - ``bfe_top``
     - two 115.29 um slices, a 12 um channel and 20 um margins, rounded up to rows; 3:2
     - 422.28 x 280.80 um
     - 424.44 x 282.96 um

The die adds 1.08 um to the core on every side. Both outlines are limits of the specification. An earlier layout
kept a 112.32 um slice from the first synthesis; at 115.29 um the slice now routes with no violation and the top's
insertion stays within its limit (run record "Closure at the locked outlines"). Snapped to the sites, the vertical channel would come out at
12.006 um, so the east slice column starts one site further west, which leaves 11.958 um.

Inside a slice the macros form two rows along its north and south edges. In each row the bit-index banks lie toward
the west and the accumulator banks toward the east, in facing pairs whose pin edges share one channel. The lane,
arbiter and crossbar logic fills the band between the rows. The ``in_`` pins lie on the west edge near the inner
end (the edge that faces the channel between the slice rows), the ``acc_`` pins on the east edge near the outer
end, the clock pin at the centre of the inner edge, the ring pins on the outer edge and the scan pins on the inner
edge. In the slice's own frame the inner edge is south. The ring clock enters in the middle of the west edge's free
stretch, where rows reach the pin, so that its root buffer stands beside it; at the outer edge the memory rows kept
the root 40 um away and the port's driver gave too slow an edge. Each memory is turned so that the end of its pin
edge that carries the clock pins faces the band, where a strong buffer beside each memory clock pin keeps its edge
within the limit. Neighbouring pairs stand 0.864 um apart, so that their edge metal keeps its spacing.

The top is a 3:2 rectangle. With 115.29 um slices, 12 um channels and 20 um margins along the north and south
edges, it measures 424.44 x 282.96 um, which leaves a 70 um west strip and an east strip of about 112 um. The four slices sit as a 2x2 block,
the north row in R0 and the south row in MX, so that every slice's inner edge faces the horizontal channel. The west
strip holds ingress and the reach-mask macro, and the east strip holds emission and the egress-record macro. Parser
pins lie on the west edge, replica pins on the east edge, ring pins on the north edge, and ``core_clk`` and the scan
pins on the south edge below the vertical channel. The east column's completion and read data face the east strip directly. The
west column's run through the vertical channel into the 20 um margins, one slice each, and the horizontal channel
carries the issue traffic to the east column.

The transport registers lie on the channel route between their two ends, and each splits its route by the slack
that each side leaves rather than exactly in half. The issue and credit transports of the east column sit in the
horizontal channel, about 40% of the way from the west strip, and those of the west column in the west strip. The
completion, read and data transports of the west column sit in the north margin (slice 0) and the south margin
(slice 3), and the vertical channel carries only their wires. The completion transports sit about 40% of the way
from the union, because the union's OR and group summary follow them in the same cycle. The record transport sits in
the north margin between node 0 and emission, and the handle queue midway in the north margin, since it is written
from the west strip and read from the east. The port reset register sits near the crossing of the channels, and each
slice's reset copies at that slice's reset pins. The soft blockages over the channels are opened where these
registers sit.

Signal routing uses M1 to M6 in a slice and M1 to M7 at the top. M8 and M9 carry power only.

Clocking
--------

``core_clk`` enters on the south edge below the vertical channel between the slice columns (not the die's centre),
rises on M7 through that channel, and splits on M6 along the horizontal channel to the four slice clock pins and the
two strips. A slice's clock pin is an M5 pin within 2 um of the centre of its inner edge, on a leaf net of the top's
tree. Above the leaf level, clock nets use only M5 and M6 in a slice and only M6 and M7 at the top; leaf nets reach
their registers from below. ``ring_clk`` enters on the north edge and has a tree of its own, built apart from the core
clock's with repeaters up to 150 um apart. The transition limit is 40 ps on clock nets and 60 ps on data nets.

At the top, ``core_clk`` is built on that trunk by script. The root buffer stands at the port, a repeater three
fifths of the way up the vertical channel carries the clock to the crossing of the channels, and from there
branches run along the horizontal channel to a tap below each slice's clock pin, and through a relay halfway out to
a tap in each strip. The trunk's cells are placed at points found from the slices, the channels and the port, its
wires are twice the width and spacing, and repair leaves them alone. The tree builder works only below the taps: the
nets behind the clock gates first, then the registers of each region, so that each tree is balanced against the
delay already built below it. Each end of the trunk is then measured, a slice's as its pin's arrival plus its
view's insertion scaled by the late derate, which the view leaves out, and an end more than 15 ps ahead of the
latest gets padding buffers beside its tap. These measurements rest on the placement's wire estimates, and the
routed trees arrive up to 25 ps away from them, so the routed repair measures the routed clock once more on
extracted wires. Every group of registers on one leaf driver, and every slice (its pin's arrival plus its view's
insertion, earliest and latest), whose earliest register leads the latest register of the top by more than 55 ps
gets padding buffers ahead of it, as many as keep its own latest register within that latest. A top register that
drives an output port takes one step more, since the padding raises the mean arrival that the port budgets count
from. A slice drives output ports too (its scan outputs), but keeps its own place in the balance. The rise repeater is
held on its spot, since the legalizer would otherwise move it up a full channel and lengthen the root's span. The
slice's own tree is built by the tree builder with a skew limit of 40 ps. Insertion and skew count over every register and memory clock pin of the flat design at ``SS_aged``, from
the late arrival of the rising edge, derates included; skew is the spread of these arrivals.

The split of the insertion limit follows the built trees. The core clock reaches the slices' clock pins at 252.0 ps
at the latest, since the routed balance pads a slice as a whole to bring its registers within 55 ps of the top's
latest, and a slice's tree, with its memory clock gates, takes at most 280.6 ps inside the slice (``make
clock-report`` of commit ``f5bd93a``, which prints both). The split is therefore at most 260 ps from the port to a
slice's clock pin and at most 290 ps inside a slice, with 40 ps held back for the difference between the slice
alone and in place, which was 20.2 ps on that build (the slice's slow view gives 260.4 ps with a 40 ps edge at its
pin; run record "Release 1.1"). The slice of release 1.6 takes at most 272.3 ps inside, and the core clock reaches
the slice pins at 226.7 ps, within both parts of the split, with the total of 515.4 ps (``make clock-report`` of the
release build of ``726ec00``).

Wire reach
----------

At the slow corner the data transition limit, rather than delay, sets how far one buffer can drive a wire. A route
on a layer pair is modelled as a uniform RC line with half its length on each layer, using the kit's resistance
and capacitance per um for each layer. Vias and coupling are left out. The line is given to the timer as 50 pi
sections, so that the far-end slew is the timer's own figure. It ends at the input of the same buffer. The driver
sees the limit itself at its input, as it does behind a full reach, and slews are not derated.

.. list-table::
   :header-rows: 1

   * - Layer pair
     - ohm/um
     - fF/um
     - ``BUFx6f`` RVT, um
     - ``BUFx16f`` RVT, um
     - ``BUFx24`` LVT, um
   * - M2-M3
     - 41.3
     - 0.169
     - 64
     - 68
     - 70
   * - M4-M5
     - 19.8
     - 0.181
     - 80
     - 95
     - 100
   * - M6-M7
     - 12.2
     - 0.162
     - 98
     - 127
     - 135

``BUFx24`` LVT is the strongest buffer. It drives at most 77 fF of lumped load within the limit, and ``BUFx6f``
RVT drives 22 fF. On M2 and M3 the wire's own resistance sets the reach. A buffer larger than ``BUFx8`` gains
little there, because the larger input of the next buffer offsets its extra drive. On M6 and M7 the reach grows
with the drive. A net that spans 185 um from a slice pin to a register needs at least one repeater on M6 and M7 or on M4
and M5, and at least two on M2 and M3. These counts assume the strongest buffer at every stage, whereas the driving
register or slice pin is weaker, and they leave out repeaters that are placed for delay. The figures are generated
by ``make repeater-reach`` from the kit's libraries and layer RC. The table "Repeater reach" gives every ``BUF``
size from x2 to x24 in RVT and LVT, with its reach into a register data pin as well, and ``make buffer-breakdown``
sets each class of repeater against the fewest that this reach allows.

The drivers set the reach as much as the wire. At ``SS`` a single-drive scan flop reaches the limit at about 3 fF of
load and its four-drive twin at about 11 fF, so at the top a scan flop whose output misses the limit after placement
takes the four-drive twin, unless it drives an output port, whose hold needs the slower path (run record "Release
1.3"). The top's flow estimates signal wires on M4 rather than on an average that holds M2's resistance, and its
repair at placement places repeaters from ``BUFx6f`` up.

Power
-----

A slice has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. Each memory has M5 straps of its own at a
1.08 um pitch over its M4 supply bars, joined to the M6 straps; with only the core's straps across it an accumulator
bank dropped 1.6% of the supply. The top adds M7 straps every 5.4 um that reach the slices'
M6 pins and an M8 and M9 mesh, fed from a bump array on M9 with VDD and VSS each on a 50 um pitch. No M8 strap may be
wider than 2 um and M7 takes only the widths of its table, so M8 and M9 carry 2 um straps on 6.4 and 8 um pitches. The static IR limit
of 2% per rail is shared as 0.5% in a slice and 1.5% at the top, since the drops add. For IR analysis each
``fakeram7_256x34`` draws 1.5 mW, each ``fakeregfile_64x64`` 1.2 mW and each top macro 2.0 mW.

In the testbench's workload a slice reads a bit-index bank for 5.8 to 6.0 of the 64 bits of a packet's quarter,
and the eight banks with their clock gates draw 1.39 mW, of which 1.03 mW is leakage. The slice draws 26.53 mW and
the top with its slices 125.79 mW, the slice's figure including the 21.6 mW of draws for IR analysis (release build
of ``726ec00``). Release 1.4's slice, which read every bank in every step, drew 30.16 mW on the same workload, its
banks and gates 4.87 mW (run record "Release 1.5").

Test
----

Scan flops replace every flop except the three stages of each reset synchronizer, which are the kit's asynchronous
flops. Chains never mix clocks. A slice and the top's own logic each have four chains on ``core_clk`` and one on
``ring_clk``. Top chain *c* runs through the top's segment *c* and then through slices 0 to 3. No chain ends on a
synchronizer's first stage. Chains are stitched by location after the first placement, through the scan ports' own
buffers. Once the clock tree is built, the flops of each chain between its first and last flop are put in order by
leaf clock net, from the latest arrival to the earliest in steps of 10 ps, the nearest leaf next. A shift hop
between two leaves then goes to an earlier clock, and the derates on the clock paths that the two flops do not
share ask for no hold buffer. A hop longer than 60 um gets repeaters from the launching flop on, because shift paths
are timed at the functional clock as well. Clock gates are the kit's ICG cells behind ``bfe_clock_gate``, with ``scan_en`` on their
test enable. In shift mode both raw resets are held inactive.

Model checking
--------------

The buffer protocol and the slice pipeline are model checked in Murphi (``murphi/``, run by ``make model`` outside
CI). Each run must end without error with every cover reached, within five minutes on four threads, and a faulty
variant of each model must stop on its error. The models were written alongside the RTL of the units they cover, not
ahead of it, and what they found is stated here and in the testbench.

The buffer protocol model exchanges messages between the top and two slices: issue under credits into a two-entry
queue, credits, ``acc_done`` with the touched map into a union register per buffer, reads to every slice, the
release with the last read and the release alone for a drop. Egress may hold ``rp_ready`` low for any time. A
message that its receiver does not expect is an error. Two slices stand for four, since the top waits for every
slice alike. It found that a drop must take a slot of the read pipeline and reach the replica queue in order with
the replicas ahead of it: a drop queued straight into the replica queue leaves before the last replicas of the packet
before it (testbench check ``drops:drop_after_replicas``). No completion arrives for a buffer whose union is still in
use, so the union needs no queue.

The slice pipeline model runs the slice edge by edge from the remaining-lanes register to the readout, with the
design's registers on both paths: *T* = 5 from the completion register to the read address register, and *D* = 6
from the grant register to the bank. The top's emission is reduced to what the slice sees of it, the union and the
release. Every packet takes one find-next slot, which carries the release, and a stall may come in any cycle, so
this gives the release every timing that a slot for each neighbor gives. The model checks that no write of packet
*k* + 2 lands before the last read of packet *k* plus one edge, that every write of a packet lands strictly before
its first read, and that no read returns a stale bit or misses one. The first-write flag and the read's forcing use
the write map as it stood before the edge, and a packet's words do not change from its first read until the edge
after its release.

The completion register takes the grant map when the packet's last grant leaves the grant register into the delay
line, and one run checks that form. The other runs check an earlier form, in which the completion may be taken
while the write gate still holds the last grant in the grant register. That form passes with ``acc_done`` at *X* + 2
and fails at *X* + 1, where the first read meets the last write at *X* + *D* + 1. The form of the RTL also passed every check at
*X* + 1 in a run by hand, which was not recorded.

The completion hold stops the whole delay line, so it would also hold writes of the packet before the pending one,
whose ``acc_done`` has already left. This cannot happen while *D* is no more than the grant cycles of two packets,
2 x 64 / ``LANES``, which is 16 at 8 lanes and 32 at 4, against *D* = 6. A register added to the delay line must keep
to this limit. The model's packets therefore have three steps, the fewest with six grant cycles in two packets, and
with two steps it fails on this limit.

The slice model is cut down to hold each run within five minutes. Every slice run has 2 lanes, 2 banks and packets
of 3 steps. The control checks run twice: with 2 neighbors in one bank and gaps inside packets, and with 3 neighbors
in two banks and no gaps. A packet that has both a gap inside it (a ring command's stolen lookup) and a step that
writes two banks in one cycle is therefore not checked. The full control run, 3 neighbors in two banks with gaps and
a find-next slot for each neighbor, passed once with 11.9 million states in 17 minutes, in a run that was not recorded. The data check runs on
2 neighbors in one bank, with packets back to back and no gaps inside them. Each of its six runs follows one bit of
a packet, a step and a lane, so that every bit is followed. Two neighbors in one bank are interchangeable, so
neighbor 0 stands for both. Packets that follow an idle cycle, gaps inside packets and neighbors in two banks are
left out of the data check. One followed bit with idle cycles allowed between packets took more
than five million states and four minutes in a run that was not recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Seconds
     - Result
   * - Buffer protocol
     - 2 slices, 4 handles, 2 neighbors, 2 replica queue entries
     - 11.2 million
     - 51
     - no error
   * - Slice pipeline, control
     - 2 neighbors in one bank, gaps inside packets
     - 1.18 million
     - 35
     - no error
   * - Slice pipeline, banks
     - 3 neighbors in two banks, no gaps
     - 2.13 million
     - 122
     - no error
   * - Slice pipeline, completion of the RTL
     - as control
     - 1.17 million
     - 35
     - no error
   * - Slice pipeline, data, six runs
     - 2 neighbors in one bank, packets back to back, one bit of a packet followed in each run
     - 2.68 to 2.87 million each
     - 82 to 87 each
     - no error

The times are those of one ``make model`` of commit ``ec80a0e`` on a machine shared with other jobs. Each faulty variant stops on its
error, and its counterexample is a testbench check:

.. list-table::
   :header-rows: 1

   * - Faulty variant
     - Error
     - Testbench check
   * - Drop without a release
     - deadlock
     - ``drops:drop_then_two``, ``drops:back_to_back``
   * - Drop queued past the reads
     - transfer out of packet order
     - ``drops:drop_after_replicas``
   * - ``acc_done`` at *X* + 1, earlier completion form
     - a write lands at or after its packet's first read
     - ``review:full_line``
   * - No completion hold
     - the last grant leaves while the completion register holds a pending packet
     - ``review:lap_alias``
   * - Packets of two steps
     - a write lands at or after its packet's first read
     - none, since every packet of the design has eight grant cycles
   * - Readout without forcing
     - a read returns a stale bit or misses a bit
     - ``review:shared_neighbor``

In ``review:full_line`` the packet after next fills the whole delay line at the write gate, with its last grant in
the grant register, and its lowest neighbor is written in its last step. The packet ahead of it has 9 to 16
replicas, which moves the release across the edge at which the gate starts to wait. A delay line one register longer
than *T* + 1 passes every other check of the review run and fails this one.

The buffer protocol model delivers issues and credits at once, since those links are plain delays, and has 2 replica
queue entries instead of 10. Neither model covers resets or the ring, which the testbench's reset runs cover.
