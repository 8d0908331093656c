Partition sizing
================

The first synthesis of ``ring_scorer`` at the slow corner (ss 1.60 V 100 C,
12.5 ns) was run with ``RADII`` at its planned value of 8, from commit
``3ceacda``. It gave 9,583 cells (9,578 without buffers and ties), 3,630 flops
and 124,823 um2 of cell area, well below the planned 15,000 cells. The flops
are 38% of the cells, and most of the logic is the ten-bit popcount trees.

The allowed range is 6 to 10, and every step adds one mask of 144 flops, one
threshold and one popcount tree, so 10 comes nearest to 15,000. We set
``RADII`` to 10 in commit ``263ee41``.

.. list-table::
   :header-rows: 1

   * - ``RADII``
     - Cells
     - Flops
     - Cell area (um2)
     - Worst slack by estimate (ns)
   * - 8
     - 9,583
     - 3,630
     - 124,823
     - +3.31 (ideal clocks)
   * - 10
     - 11,338
     - 4,127
     - 145,239
     - -1.06 (unbuffered reset fanout of 90, before repair)

The estimate's worst path at 10 radii is ``rst_n`` into the mask registers
through one ``and2_1`` driving 90 loads, which the buffering at placement
removes. The partition stays at about 76% of the planned cell count. The
sizing parameter is at the top of its range, and the design is neither padded
nor cut to reach the estimate. The outline is derived from the synthesized
area at 50% utilization with scan flops counted, so the abstract is smaller
than the plan's first estimate of 420 x 860 um.
