Interface figures of the ring and the resets
============================================

The Interface gives, for the RTL of release 1.6, the edge at which a command reaches its node, the bound on a ring
response, the edges at which each register group leaves reset, and the accept rate of a stream with more than eight
replicas. These were measured once, on the RTL of ``6731614`` (unchanged since release 1.6), with a scratch copy
of the testbench that is not in the repository: a monitor of the ring port and of every node's request and
acknowledge, added to every run, and one more run that releases each reset with the other held or not, streams
packets with up to 32 replicas, and stops ``ring_clk`` while ``ring_in_ready`` is high. The monitor ran on the 12
runs of the sign-off list and on seven more seeds (``config`` 21 and 22, ``pacing`` 23 and 24, ``backpressure`` 25,
``workload`` 26), the extra run at seeds 1 to 3, all in the simulator only and all ending in BENCH PASS.

A command reaches node *n* at the (2 *n* + 3)th ``ring_clk`` edge after the edge that takes its data word, not the
*n* + 3rd, since each slice registers its ring inputs before its node. The slowest response is an egress record's,
whose core side takes 11 to 12 ns, so its acknowledge misses the first ``ring_clk`` edge after the request. Commands
that a reset came near (within 40 ``ring_clk`` cycles) are left out of the figures. Lines from ``config`` seed 4:

.. code-block:: text

   PROBE response record_rd      n 192    min 19  max 19
   PROBE response slice_wr       n 240    min 18  max 18
   PROBE response staged_lo      n 289    min 13  max 13
   PROBE response unclaimed      n 6      min 12  max 12
   PROBE request node 0 n    485 min   3 max   3
   PROBE request node 4 n    125 min  11 max  11
   PROBE acknowledge record_rd      n 192    min 11.012 max 11.998 ns

.. list-table:: Figures over all runs
   :header-rows: 1

   * - Figure
     - Measured
     - Interface
   * - Request edge after the data word, nodes 0 to 4
     - 3, 5, 7, 9, 11 in every command
     - 2 *n* + 3
   * - Last response word after the data word's edge
     - records 19; mask, bit-index and counter 18; staged chunks and range refusals 13; frames no node takes 12
       (about 16,000 commands)
     - at most 19, 20 with a late first stage
   * - Core side, request to acknowledge
     - records 11.0 to 12.0 ns, mask 7.0 to 9.0, bit-index 7.0 to 8.0, counter 6.0 to 7.0
     - within 12 ``core_clk`` cycles
   * - Reset release, six times a domain, half with the other reset held
     - port registers 4, top 5, slices 6, ``pr_ready`` and ``ring_in_ready`` 7, every time
     - 4, 5, 6 and 7
   * - Streams of equal packets without conflicts, 12, 20 and 32 replicas
     - 11.86, 20.00 and 32.00 cycles a packet
     - max(8, *S*, *R*)
   * - Streams with 15 step cycles and 8, 14 and 22 replicas
     - 15, 15 and 22 cycles (21 at seed 3, where two neighbors merged into 21 replicas)
     - max(8, *S*, *R*)
   * - ``ring_clk`` stopped about 6 us with ``ring_in_ready`` high
     - 500 packets returned, each checked by the reference model; a read answered after the restart
     - packets do not depend on ``ring_clk``

The 12-replica stream measures 11.86 rather than 12, since the replica queue absorbs the first packets of the
measured window. A late synchronizer stage was never seen, since the simulator never resolves late, so the figure of
20 cycles is derived only. None of these rules has a check in the committed testbench (README, Closed and open).
