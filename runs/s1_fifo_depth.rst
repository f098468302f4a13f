s1: output FIFO depth
=====================

The requirements size the block at about 50,000 cells and let the output FIFO depth move between 4
and 16 after trial synthesis. We synthesized the same RTL (commit ca62563 less the depth change)
at three depths with the approved cell list.

.. list-table::
   :header-rows: 1

   * - OUT_FIFO_DEPTH
     - Cells
     - Area (um2)
   * - 4
     - 38,905
     - 5,697
   * - 8
     - 40,821
     - 6,122
   * - 16
     - 44,938
     - 6,990

Depth 16 comes nearest the estimate and is the default from ca62563 on. The count stays about 10%
under 50,000 even there. The estimate is not reached by padding: every cell serves the function.
Each refinement FIFO holds four more beats than the depth, for the reads in flight in its packer,
and these are counted in the figures above.
