Run 01: buffer depth from the first synthesis
=============================================

The collision-buffer depth is the one sizing parameter, planned at 8 and
accepted from 3 to 10. The plan sized the tile at about 19,000 cells as placed,
of which about 5,300 flops. We synthesized the tile alone at SS, 673.4 ps,
with the RVT, LVT and SLVT libraries, at three depths.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - timing at synthesis
   * - 3
     - 9,921
     - 3,420
     - 48
     -
     - met
   * - 8 (planned)
     - 12,869
     - 5,364
     - 108
     - 2,342
     - met, worst path the middle node's masked 4-input add
   * - 10
     - 14,073
     - 6,156
     - 132
     -
     - met

The flop count at depth 8 matches the plan, but the other logic came out at
7,500 cells against the 13,700 that the plan assumed, because the slot heads
are AND-OR selects and ASAP7 maps the adders into few large cells. Placement
adds buffers and the clock tree, but not enough to reach 19,000. The largest
depth in range comes nearest, so we set ``BUFFER_DEPTH`` to 10.

At depth 10 the tile has 6,156 flops, more than five chains of 1,200 can
hold, so the tile gets six scan chains (``TILE_CHAINS`` = 6) and the block 100
scan port pairs.

The tile at depth 10 therefore stays below the planned 19,000 cells. The
corrected planned size is given in the plan once the first placement has
counted it.
