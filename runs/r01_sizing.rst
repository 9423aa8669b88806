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

The make flow then took both levels at depth 10 through placement, and the
tile through routing. Counts exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - routed
     - flops
     - planned
   * - ``psc_tile``
     - 14,312
     - 16,496
     - 17,821
     - 6,156
     - about 19,000
   * - ``psc_top``, own logic
     - 11,830
     - 25,825
     -
     - 3,313
     - about 25,000

The top's placed count holds 4,797 port buffers and 2,048 tie cells for the
SRAM write masks. The tile stays about 6% below its planned size with the
parameter at the end of its range, and the plan now gives the figures above
as the planned sizes.

The rates do not depend on the depth: a scratch simulation of the spine with a
one-lane datapath gave 8.000 vectors a cycle with two destinations per middle
node, and 2.0 with every destination distinct, at depths 3, 8 and 10.
