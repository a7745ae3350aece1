Placement of the top
====================

Both levels were placed with ``make place-slice abstract-slice place-top`` and timed at ``SS_aged`` with ideal clocks
and wires estimated from placement.

First placement
---------------

The first placement used the top's RTL between commits ``fa42f35`` and ``4af36a2`` (17,365 cells in synthesis). The
slice met the period (+87 ps), and the top missed it by 598 ps, with TNS of -138.7 ns. Grouped by start and end:

.. code-block:: text

   -597.9  u_slice0/acc_touched[*] -> u_union.g_buffer[*].summary_q[*]
   -462.4  u_slice3/acc_rd_data[*] -> u_emission.capture_bitstring[*]
   -420.5  u_find_next.rd_neighbor[*] -> u_slice3/acc_rd_neighbor[*]
   -378.7  u_slice2/in_credit -> u_ingress.credit[*]
   -324.3  u_ingress.in_buffer -> u_slice2/in_buffer
   -291.7  u_ring_node.u_core_side.table_select -> u_replica_queue.reserved[*]

The worst path spends 1,030 ps in 28 buffers on the wire from slice 0's ``acc_touched`` pins to the union in the
east strip, about 300 um away. Every failing group is a slice interface that crosses the die, or ring node 0 reaching
into a strip's loop. Placement cannot fix a 300 um wire in one cycle.

Fix: a transport register on each slice interface (issue, credit, completion, read, read data), the same for all
four slices, with the write delay line raised from four to six registers, so that the delay line still matches the
read path (the rule *D* = *T* + 1 of the specification). Node 0's requests were registered in each strip, and the
resets were copied per slice and per strip (commits ``995f67f``, ``4566c93``, ``c96740d``, ``e30ce56``). Latency to
the first replica rose from 23 to 27 cycles against the limit of 28, and the rate stayed at 8.00.

Second placement
----------------

With the transport registers the top still missed by 493 ps (TNS -18.6 ns), because timing-driven global placement
left each transport register at one end of its wire. The flow now finds the two ends of each transport's span through
the timing graph, holds the registers in a region on the channel route between them, split by the slack on each
side, and removes the regions before repair (commit ``edfb480``, RTL of commit ``324c2f8``).

.. list-table::
   :header-rows: 1

   * - Level
     - WNS ps
     - TNS ns
     - Worst hold ps
     - Utilization
     - Cells
   * - ``bfe_top`` before
     - -492.7
     - -18.6
     - 19.3
     - 53.2%
     - 55,731
   * - ``bfe_top`` after
     - 0 (worst +55.9)
     - 0
     - 21.7
     - 52.8%
     - 39,563
   * - ``bfe_slice``
     - 0 (worst +73.9)
     - 0
     - 16.9
     - 63.3% placed, 54.7% from synthesis
     - 20,355

The worst remaining top paths are ``u_slice3/scan_out`` to ``scan_out`` (+55.9 ps) and the union to find-next loop
(+93.7 ps). Two margins still rest on placement: the completion transport into the union's group summary, and the
handle queue, which is written in the west strip and read in the east. A trial global route of the top left 24 edges
over capacity by one track each, all beside free tracks; the slice had none.

Not run: clock trees, routing, hold at the fast corners, and the sign-off's timing. The flow's own mode times
``scan_en`` at 1 GHz, whose tree to 8,700 enable pins then misses by up to 918 ps, so placement repair holds it at 0;
the sign-off's modes hold it by case analysis.
