First synthesis of both levels
==============================

Both levels were synthesized at full size with ``LANES`` = 8, at the slow corner with the 1000 ps clock, LVT and RVT
cells, before scan. The slice was synthesized from commit ``b87c6b0`` and the top's own logic (slices as black
boxes) from commit ``ab74fd8``, with ``make synth-slice`` and ``make synth-top``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area um2
     - Plan
   * - ``bfe_slice``
     - 12,105
     - 2,983
     - 6,446 (4,873 of it macros)
     - 24,000 cells
   * - ``bfe_top`` own logic
     - 17,365
     - 6,186
     - 5,101 (macros included)
     - 14,000 cells

A slice came out at half the planned 24,000 cells. ``LANES`` = 4 gave 10,311 cells in a trial of the slice, further
from the plan, so ``LANES`` stays 8, which also holds the 8-cycle rate. No logic was added to reach the planned size.
The whole engine is about 66,000 cells before scan, repair and the clock trees, against the plan's 110,000. The top's
own logic is 24% above its plan, mostly the replica queue (about 2,770 flops at that commit) and the ingress copies of
the BitString.

The slice's outline follows from its cell area at the starting utilization of 52%: a square of 112.3 um, smaller
than the plan's first estimate of 126 um. The top's outline follows from the slices (415.5 x 277.0 um at that size).
