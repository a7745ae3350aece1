Interface
=========

Wurzburg-BFE is a per-bit ECMP BIER forwarding engine. It accepts a 256-bit BitString with its set identifier,
entropy field and packet handle from the header parser, and emits one replica for each neighbor that serves at least
one of the packet's bits. This page gives everything that can be seen at the ports of ``bfe_top`` and ``bfe_slice``,
and the tables that the configuration ring reaches. A testbench can be written from it alone.

All ports are synchronous to ``core_clk`` unless the table says otherwise. Every output of ``bfe_top`` is driven
from a register, and every input is registered next to its pin.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0 GHz in functional mode, 100 MHz in shift mode.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. See `Resets`_.
   * - ``ring_clk``
     - in
     -
     - Configuration ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low.
   * - ``pr_valid``
     - in
     - core
     - A packet is offered.
   * - ``pr_ready``
     - out
     - core
     - The engine takes the packet in this cycle if ``pr_valid`` is high.
   * - ``pr_bitstring[255:0]``
     - in
     - core
     - BitString. Bit *i* stands for BFR-id *i* + 1 of the set.
   * - ``pr_set[4:0]``
     - in
     - core
     - Set identifier, 0 to 31.
   * - ``pr_entropy[19:0]``
     - in
     - core
     - Entropy field, hashed to choose among equal-cost candidates.
   * - ``pr_handle[15:0]``
     - in
     - core
     - Packet handle, returned with every replica of the packet.
   * - ``rp_valid``
     - out
     - core
     - A replica (or a drop) is offered.
   * - ``rp_ready``
     - in
     - core
     - The egress side takes the replica in this cycle if ``rp_valid`` is high.
   * - ``rp_neighbor[7:0]``
     - out
     - core
     - Neighbor of the replica. Zero in a drop transfer.
   * - ``rp_bitstring[255:0]``
     - out
     - core
     - The packet's bits that this neighbor serves. Zero in a drop transfer.
   * - ``rp_record[63:0]``
     - out
     - core
     - The neighbor's egress record. Zero in a drop transfer.
   * - ``rp_handle[15:0]``
     - out
     - core
     - Handle of the packet.
   * - ``rp_last``
     - out
     - core
     - Last transfer of the packet.
   * - ``rp_drop``
     - out
     - core
     - The packet selected no neighbor. Always sent with ``rp_last``.
   * - ``ring_in_valid``
     - in
     - ring
     - A ring word is offered.
   * - ``ring_in_ready``
     - out
     - ring
     - The ring takes the word in this ``ring_clk`` cycle if ``ring_in_valid`` is high.
   * - ``ring_in_data[31:0]``
     - in
     - ring
     - Ring word.
   * - ``ring_out_valid``
     - out
     - ring
     - A ring word leaves. There is no back pressure on the ring output.
   * - ``ring_out_data[31:0]``
     - out
     - ring
     - Ring word.
   * - ``scan_en``
     - in
     - core, ring
     - Scan shift enable. Low in functional mode. Also the test enable of every clock gate.
   * - ``scan_in[4:0]``
     - in
     - see `Scan`_
     - Scan chain inputs. Chains 0 to 3 are on ``core_clk``, chain 4 on ``ring_clk``.
   * - ``scan_out[4:0]``
     - out
     - see `Scan`_
     - Scan chain outputs.

Handshakes
~~~~~~~~~~

Both packet interfaces use valid and ready. A transfer takes place at a rising edge of ``core_clk`` at which valid
and ready are both high. Once ``pr_valid`` is high it is not required to stay high, and the engine never relies on
it. ``rp_valid`` stays high, with every ``rp_`` output stable, until the transfer takes place. While ``rp_valid`` is
low the other ``rp_`` outputs carry no meaning, and after reset they may be unknown until the first replica. After a
transfer at edge *A*, ``pr_ready`` is low for the next 64 / ``LANES`` - 1 cycles, so the earliest next transfer is at
edge *A* + 64 / ``LANES``, and it is then high until the next transfer. An idle engine therefore holds it high in
every cycle. It is also low while the engine's queues are full, in reset (see `Resets`_), and for one further cycle
for each command for a bit-index entry or an egress record that took a lookup or replica cycle from a packet in the
engine (see `Table access and lookups`_). ``rp_ready`` may be held low for any time, and the engine then stops taking packets once its
queues are full, without losing or reordering anything.

Forwarding
----------

The result of a packet depends only on its fields and on the tables at the time it is looked up. For a packet with
BitString *B*, set *s*, entropy *e* and handle *h*:

1. The hash *H* is a CRC-16 of the 20-bit entropy field with the polynomial
   x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1 (0x1021), initial value 0xFFFF, bits taken from bit 19 down to
   bit 0, without reflection and without a final XOR. `Hash examples`_ gives values to check a model against.
2. The masked BitString is *M* = *B* AND *R*\ [*s*], where *R*\ [*s*] is word *s* of the reachability mask.
3. For each bit *i* that is set in *M*, the entry *E* = *T*\ [*i* / 64][*s*, *i* mod 64] of the bit-index table of
   slice *i* / 64 gives four candidates *n*\ :sub:`0` to *n*\ :sub:`3` and a count *c*. The bit's neighbor is
   *n*\ :sub:`k` with *k* = *H* mod (*c* + 1).
4. Every neighbor *N* that at least one bit maps to receives one replica. Its ``rp_bitstring`` holds exactly the bits
   of *M* that map to *N*, its ``rp_record`` is word *N* of the egress record table, and its ``rp_handle`` is *h*.
5. The replicas of a packet leave in ascending neighbor order, and the last one has ``rp_last`` set.
6. A packet with no neighbor (*M* is zero) leaves as one drop transfer: ``rp_drop`` and ``rp_last`` set, ``rp_handle``
   *h*, and ``rp_neighbor``, ``rp_bitstring`` and ``rp_record`` zero.

Packets leave in the order they were accepted, and every accepted handle comes back exactly once, unless a core
reset discards the packet.

Hash examples
~~~~~~~~~~~~~

The hash is given by the rule above. These values follow from it:

.. list-table::
   :header-rows: 1

   * - Entropy
     - Hash
     - mod 2
     - mod 3
     - mod 4
   * - 0x00000
     - 0xC0D1
     - 1
     - 2
     - 1
   * - 0x00001
     - 0xD0F0
     - 0
     - 1
     - 0
   * - 0x80000
     - 0x6970
     - 0
     - 1
     - 0
   * - 0xFFFFF
     - 0xF1EF
     - 1
     - 0
     - 3
   * - 0x12345
     - 0xBC35
     - 1
     - 1
     - 1

Rate and latency
~~~~~~~~~~~~~~~~

With ``LANES`` = 8, a packet whose bits meet no bank conflict (see `Bank conflicts`_) and that has at most eight
replicas takes 8 cycles of the engine, so a sustained stream of such packets is accepted at one packet every 8 cycles.
In general a stream of equal packets, with ``rp_ready`` high, is accepted once every max(64 / ``LANES``, *S*, *R*)
cycles, where *S* is the number of cycles that the slowest slice takes for the packet's steps (see `Bank conflicts`_)
and *R* is the packet's number of replicas. The first replica of a packet is offered (``rp_valid`` high) at most 28
cycles after the edge at which the packet was accepted, counted to the edge that raises ``rp_valid``, provided that
since the engine last held no packet ``rp_ready`` has been high and every packet accepted has met no conflict and had at
most eight replicas. This holds for a parser that offers packets in every cycle: the engine takes at most one packet
every 8 cycles, its conflict-free rate, so that no packet waits in a queue inside the engine when nothing ahead of it
was slowed. It holds with table commands in service too. A command that takes a lookup or replica cycle from a packet in
the engine (see `Table access and lookups`_) adds one low cycle of ``pr_ready`` before a later transfer. Every packet
accepted before that cycle is delayed by one cycle at most, and the packets accepted after it are not delayed. With
``LANES`` = 4 these figures are 16 and 36.

Bank conflicts
~~~~~~~~~~~~~~

A slice handles its quarter in 64 / ``LANES`` steps. In step *t*, lane *l* handles bit ``LANES`` * *t* + *l* of the
quarter. The slice's accumulator is split into eight banks by neighbor bits [2:0]. In each step, a bank can take one
neighbor per cycle. Lanes of one step whose neighbors differ but fall in the same bank conflict: the bank takes the
neighbor of the lowest lane first, together with every lane bound for the same neighbor, and each further neighbor in
that bank costs one replay cycle. A step therefore takes as many cycles as the largest number of distinct neighbors
that its lanes send to one bank, and at least one. Conflicts change the timing only, never the result.

Configuration ring
------------------

The ring carries frames of two 32-bit words: a header word and a data word. The host sends a command frame into
``ring_in``, and receives exactly one frame for it from ``ring_out``: the response, or the command itself if no node
took it. Only one command may be outstanding. ``ring_in_ready`` enforces this: it is low from the ``ring_clk`` cycle
after the one in which the data word of a command is taken, and rises again no earlier than the cycle in which the last
word of that command's frame leaves ``ring_out``. The host may leave idle cycles between a header and its data word.
Words on ``ring_out`` leave in consecutive ``ring_clk`` cycles with ``ring_out_valid`` high.

The last word of the response is on ``ring_out`` at most 19 ``ring_clk`` cycles after the edge at which ``ring_in``
takes the command's data word, whatever the packet traffic, or 20 when the first stage of a synchronizer resolves late.
The data word passes 13 registers from ``ring_in`` to ``ring_out``, the first at that edge, so a frame that no node
takes has its last word on ``ring_out`` 12 cycles later. A node that takes a command raises its request two edges after
the edge at which it would have passed the header on. Its core side raises the acknowledge within 12 ``core_clk``
cycles, so the first stage of the acknowledge's synchronizer takes it at the second ``ring_clk`` edge after the request
at the latest. The third stage follows two edges later, and the response header is registered at the next edge, five
edges after the request. The node therefore holds a frame at most 7 cycles longer than a node that passes it on.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31
     - response
     - 0 in a command, 1 in a response.
   * - 30
     - write
     - 1 for a write, 0 for a read.
   * - 29:27
     - node
     - 0 for the top, 1 to 4 for slices 0 to 3. A command for nodes 5 to 7 returns unchanged.
   * - 26
     - table
     - Node 0: 0 for the reachability mask, 1 for the egress records and the drop counter. Slices:
       must be 0 (bit-index table).
   * - 25:15
     - address
     - Reachability mask: the set, 0 to 31. Egress record: the neighbor, 0 to 255. Drop counter: 256.
       Bit-index table: {set[4:0], bit[5:0]}, where bit is the bit's position in the slice's 64-bit quarter.
   * - 14:12
     - chunk
     - Which 32 bits of a wide word: 0 to 7 for a reachability mask word (bits 32 * chunk + 31 down to 32 * chunk),
       0 to 1 for an egress record, 0 for a bit-index entry, 1 for the drop counter.
   * - 11:4
     - reserved
     - Zero in a command, ignored by the engine, zero in a response.
   * - 3:2
     - status
     - Zero in a command. In a response: 0 done, 1 refused because the node's core logic is in reset or entered reset
       during the command, 2 refused because the table, address or chunk is out of range.
   * - 1:0
     - count
     - Bit-index entry only: the count *c* (entry bits 33:32) to write, or the count read. Zero otherwise.

The data word holds the 32 bits to write, or the 32 bits read. The data word of a read command is ignored. A write's
response carries the data word of its command, and a refused response carries zero. A bit-index entry's data word holds
the candidates: *n*\ :sub:`0` in bits 7:0, *n*\ :sub:`1` in 15:8, *n*\ :sub:`2` in 23:16 and *n*\ :sub:`3` in 31:24. A
response copies every header field of its command except response and status, and the count of a bit-index read that is
done, which is the count read. Reserved bits are zero in a response. ``ring_out_data`` is zero while ``ring_out_valid``
is low, in reset too. A read of an entry that was never written returns undefined data and, for a bit-index entry, an
undefined count. A refused write of a lower chunk leaves the staging register unchanged.

A node checks a command in this order: a command out of range is answered with status 2, then a write of a lower chunk
is answered with status 0, and only then can the core-in-reset flag give status 1. A word that follows a header is
always taken as its data word, and any other word as a header.

Writes of wide words
~~~~~~~~~~~~~~~~~~~~

A bit-index entry is written in one command. A reachability mask word or an egress record is written chunk by chunk,
with the highest chunk last (chunk 7 and chunk 1). Node 0 keeps the lower chunks in a staging register and writes the
whole word to the table when the highest chunk arrives, so a lookup sees either the old word or the new one. A lower
chunk *c* is kept in bits 32 * *c* + 31 to 32 * *c* of the staging register whichever table it is for. A record's chunk
0 and a mask word's chunk 0 therefore share one place, and a chunk-7 mask write takes whichever of them was staged last
as its chunk 0. A write of a lower chunk is answered at once with status 0 and does not reach the table. The staging
register is shared by both tables, is not cleared by the highest chunk, and is cleared by a ring reset. Reads take one
chunk at a time from the table, never from the staging register.

Table access and lookups
~~~~~~~~~~~~~~~~~~~~~~~~

A command that reaches a table takes one cycle of the table's port from the lookups, which wait for that cycle. For
a bit-index entry or an egress record that cycle is lost to a packet in the engine whenever the packet had a step or a
replica ready in it. The lost cycle adds one low cycle of ``pr_ready`` (see `Rate and latency`_), which falls after
the command's data word has been taken and before its response has left ``ring_out``. A reachability mask command takes the port in a cycle without a lookup, and costs no packet a cycle. The
order between a table write and a lookup of the same entry is free: a packet that is being looked up while the write
takes place may see the old or the new entry, and packets accepted after the response has left ``ring_out`` see the
new entry. Within one packet, bit-index entries read before the write are old and those read after are new, since a
slice reads a step's entries together. A table read returns the entry as it was in the cycle of the read.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Node
     - Table
     - Entries
     - Width
     - Content after power-up
   * - 0
     - reachability mask
     - 32 (sets 0 to 31)
     - 256
     - undefined until written
   * - 0
     - egress record
     - 256 (neighbors 0 to 255)
     - 64
     - undefined until written
   * - 1 to 4
     - bit-index table of slice 0 to 3
     - 2048 ({set, bit})
     - 34
     - undefined until written

Tables keep their contents through both resets. The drop counter is not a table (see below).

Drop counter
~~~~~~~~~~~~

The engine counts the drop transfers on the replica port. Every rising edge of
``core_clk`` at which ``rp_valid``, ``rp_ready`` and ``rp_drop`` are all high adds one to a 32-bit counter, which
stops at 0xFFFFFFFF. The counter is reached over the configuration ring like a table of node 0.

.. list-table::
   :header-rows: 1

   * - Node
     - Table
     - Address
     - Chunk
     - Width
     - Access
     - After a core reset
     - After a ring reset
   * - 0
     - 1
     - 256
     - 1
     - 32
     - read and write
     - 0
     - kept

A read returns the count in its data word. A write loads the written data into the counter, so a write of zero
clears it and a test can preset it to any value. Its response carries the data word of the command, as for a table.
Every other chunk at address 256 is out of range and is answered with status 2, as are addresses 257 to 2047 of table
1. The counter takes no cycle from
the lookups.

A command to the counter never touches the staging register of wide writes. A write at chunk 1 is complete in
itself, so nothing is staged and the staging register keeps what it held for a later mask or record write. A write at
address 256 with another chunk is refused with status 2 before anything is staged.

A drop transfer at edge *t* is counted at edge *t* + 1. A command reaches the counter at one ``core_clk`` edge *A*,
through node 0's crossing like a table access. A read returns the count held after edge *A*, which includes every
drop transfer up to edge *A* - 1. A write loads the counter at edge *A*. A drop transfer at edge *A* - 1, which
would be counted at edge *A*, is lost, and transfers from edge *A* on are counted on top of the written value.

Edge *A* is fixed by the ``ring_clk`` edge *P* at which ``ring_in`` takes the command's data word. Node 0 raises its
request at the third ``ring_clk`` edge after *P*. Counting the first ``core_clk`` edge strictly later than that
request edge as the first, edge *A* is the fifth, or the sixth when the first stage of node 0's request synchronizer
resolves late (never in simulation). With ``ring_clk`` at 100 MHz and ``core_clk`` at 1 GHz on common edges, *A* is
therefore 35 ``core_clk`` cycles after *P*. Reads and writes take the same path, and *A* always comes before the
response leaves ``ring_out``. This holds because node 0's previous handshake has always ended by then: the previous
response passes the four slices before ``ring_in_ready`` rises again.

The drop counter is a register reached at table 1, not a part of the egress record table. A core reset clears the
counter, which stays at zero while the core logic is in reset. A command to the counter
while the core logic is in reset is refused with status 1, as for a table, and a command answered with status 1
leaves no count behind once the reset has ended. A ring reset leaves the counter and its counting alone. A write
that a ring reset cuts short reaches the counter before ``ring_in_ready`` rises again after that reset, or never,
and no response comes for it. Neither reset can make node 0 deliver a command to the counter twice.


Resets
------

Each clock domain has its own reset. ``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously, low, and each must
be held low for at least 16 ``ring_clk`` periods (160 ns). A reset that is shorter may leave a command half done. The
length is derived in the specification, section Resets.

Each raw reset enters a synchronizer in its own clock domain. The engine's logic enters reset two to four rising edges
of that clock after the raw reset falls (the first edge that clears it). After the raw reset rises, the port registers
leave reset at the fourth rising edge, the top's other logic at the fifth and the slices at the sixth (the last edge
that clears them). ``pr_ready`` rises at the seventh ``core_clk`` edge after ``core_rst_n`` rises and ``ring_in_ready``
at the seventh ``ring_clk`` edge after ``ring_rst_n`` rises, each one edge later when the synchronizer's first stage
resolves late, and whether or not the other reset is asserted. No port takes or offers a transfer while the logic behind it is in reset:
``pr_ready`` and ``rp_valid`` are low from the cycle before the core logic enters reset until it has left reset in every
slice, and ``ring_in_ready`` and ``ring_out_valid`` likewise for the ring logic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every packet in the engine is discarded, including a packet that was accepted in the last cycles before the
       reset. Its handle does not return, and a replica that was being offered is withdrawn. Tables keep their contents.
       A command whose table is in a node's core logic is answered with status 1 if it reaches its node while the core
       logic is in reset, or if the core reset begins before the command completed. A write answered so may or may not
       have taken place. The node decides when the command reaches it, not when the command enters ``ring_in``. A
       command reaches node *n* at the (2 *n* + 3)th ``ring_clk`` edge after the edge that takes its data word. A
       command that reaches its node after ``core_rst_n`` rises, and whose data word is taken no later than 12
       ``ring_clk`` cycles after the rise, may be answered with status 0 or status 1, since the node learns of the end
       of the reset through a synchronizer. A command taken just before the rise can therefore be answered with status
       0, and has then taken place. Ring commands that only write the staging register are not affected. The drop
       counter is cleared.
   * - ``ring_rst_n`` alone
     - The frame in the ring is discarded, and no response comes for it. A frame may be cut: a header may leave
       ``ring_out`` without its data word, and a header taken on ``ring_in`` before the reset is forgotten. After a
       ring reset the host drops any partial frame and starts again with a header. A write that was on its way into a table may
       or may not have taken place. The staging register is cleared. Packets flow on unaffected, and the drop counter
       keeps its count.
   * - both
     - Both of the above.

In shift mode both raw resets are held high.

Scan
----

Scan chains exist only after synthesis. In shift mode (``scan_en`` high) both clocks run at 100 MHz, and chain *c*
shifts on ``core_clk`` for *c* = 0 to 3 and on ``ring_clk`` for *c* = 4. Each top chain runs through the top's own
segment, then slices 0 to 3. ``scan_out`` is driven low in the RTL. In the netlist it is the last flop of its chain,
and its value outside shift mode carries no meaning. The functional ports are not used in shift mode.

Slice ports
-----------

The slice is seen only by the top. Its ports are listed here because each slice is a hardened partition with its own
sign-off. Every slice input is registered inside the slice, and every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - Clocks.
   * - ``core_rst``, ``ring_rst``
     - in
     - Synchronous resets, active high, from the top's synchronizers. The slice registers each once more.
   * - ``in_valid``
     - in
     - A packet is issued. The top issues only with a credit.
   * - ``in_buffer``
     - in
     - Accumulator buffer of the packet, alternating 0, 1, 0, ... from reset.
   * - ``in_quarter[63:0]``
     - in
     - The slice's quarter of the masked BitString: bits 64 * slice + 63 down to 64 * slice.
   * - ``in_set[4:0]``
     - in
     - Set.
   * - ``in_select[5:0]``
     - in
     - *H* mod 2 in bits 1:0, *H* mod 3 in bits 3:2, *H* mod 4 in bits 5:4.
   * - ``in_credit``
     - out
     - One pulse for each entry of the slice's two-entry issue queue that is freed. The top starts with two credits.
   * - ``in_lost``
     - out
     - One pulse, in the cycle after it, for each cycle in which a command for the bit-index table took the bank port
       while a packet was walking its steps (after its ``in_valid`` and before its ``in_credit``) and no replay held
       the walk. The bank cycle lies after the slice has taken the command's data word from ``ring_in`` and before
       the response's first word leaves ``ring_out``. The top gives each pulse one low cycle of ``pr_ready``.
   * - ``acc_done``
     - out
     - One pulse for each packet, in packet order, when its accumulator words can be read.
   * - ``acc_done_buffer``
     - out
     - The packet's buffer.
   * - ``acc_touched[255:0]``
     - out
     - The neighbors that the slice's bits of the packet map to. Valid with ``acc_done``.
   * - ``acc_rd_valid``
     - in
     - Read of one accumulator word.
   * - ``acc_rd_buffer``, ``acc_rd_neighbor[7:0]``
     - in
     - Buffer and neighbor of the read.
   * - ``acc_release``, ``acc_release_buffer``
     - in
     - The buffer's last read. Sent with the last read of the packet, or alone for a packet without neighbors.
   * - ``acc_rd_data[63:0]``
     - out
     - The read word: the slice's bits of the packet that map to the neighbor, bit *j* for quarter bit *j*, and zero
       for a neighbor that the slice's bits do not map to. Driven three cycles after the read was sampled at the
       slice's input.
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - Ring words from the previous node, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - Ring words to the next node, on ``ring_clk``.
   * - ``node_id[1:0]``
     - in
     - Strap: the slice number. The slice is ring node ``node_id`` + 1.
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, out
     - Scan, as at the top.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A ring write and a lookup of the same table entry
     - Order is free, as stated under `Table access and lookups`_.
   * - A ring command for a node whose core logic enters reset
     - Status 1, as stated under `Resets`_.
   * - A read and a write of one accumulator word in one cycle
     - Never happens: the slice orders every write of a packet before the packet's first read, and every read of a
       packet before the first write of the next packet in that buffer. The register file's result for such a cycle
       is undefined and is not relied on.
   * - A release and a read of one buffer
     - The release travels with the buffer's last read, and takes effect in the cycle after that read has sampled the
       buffer.
   * - Two lanes of one step bound for one neighbor
     - Merged into one write.
   * - Two lanes of one step bound for different neighbors in one bank
     - The lower lane's neighbor first, as under `Bank conflicts`_.
   * - ``rp_ready`` low while reads are in flight
     - Reads are issued only with a free entry in the replica queue, so nothing is lost.
   * - A write of the drop counter and a drop transfer counted at the same edge
     - The write wins: the counter takes the written data, and that drop transfer is not counted.
   * - A read of the drop counter and a drop transfer counted at the same edge
     - The read returns the count with that drop transfer in it.
   * - A drop transfer with the counter at 0xFFFFFFFF
     - The counter stays at 0xFFFFFFFF. A write loads its data at any count.
