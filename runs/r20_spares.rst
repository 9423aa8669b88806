Run 20: spare cells in the tile and the top
===========================================

Release 1.0 had no spare cells, so any later fix would have needed new
placement. Run 20 adds clusters of spare gates, scan flops and a clock gate
to both levels, made in the global placement step, so that a fix of the
control logic can be made in metal and vias. The mix, the clusters and the
handling of the spare flops are set out in the PSC design plan (Spare
cells). Both levels were rebuilt from synthesis with ``make psc_tile-all``
and ``make psc_top-final`` on commit 82055c3. No RTL changed.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - share of the other cells
     - farthest cell from a cluster
     - spare area
   * - ``psc_tile``
     - 6 control
     - 174
     - 1.03% of 16,956
     - 28.4 um
     - 19.0 um2
   * - ``psc_top``
     - 13 control, 54 cover
     - 1,101
     - 2.63% of 41,860
     - 38.2 um
     - 103.4 um2

Tile area
---------

The tile had 5.9 um2 left under its 68% before the spares. The first layout
with spares was at 67.83%, but only because the tree builder, on the new
placement, drove 32 registers from most leaves and built 263 buffers
instead of 391. That tree left the tile's flops 27 ps later on average (234.0
against 206.8 ps at SS in the timing view's insertion file) and 54.1 ps apart
against 35.3. The top balances its own registers to the tiles' flops, and
on that tile its spine registers came to 642.4 ps after the clock pin,
over the 640 ps limit, with setup at -25.0 ps into tile 0 in the flow. The
tree's leaf clusters are now held to 20 registers.

The room comes from the hold repair on the global routes. It pads ends that
already meet the 5 ps margin, for coupling and variation, and in run 19 that
took 217 buffers. The padding now stops at 67.9% (``hold_padding_limit``).
In run 20 it added 4 buffers, and the routed tile is at 67.95%:

.. list-table::
   :header-rows: 1

   * - cells (count, um2)
     - run 19
     - run 20
   * - clock tree buffers
     - 391, 94.0
     - 387, 78.9
   * - hold buffers
     - 994, 88.8
     - 1,096, 89.5
   * - port buffers
     - 701, 54.3
     - 701, 52.1
   * - timing repair buffers
     - 492, 48.3
     - 515, 52.3
   * - spares
     - 0
     - 174, 19.0
   * - other logic
     - 14,265, 3,118.1
     - 14,257, 3,115.3
   * - taps
     - 1,043, 30.4
     - 1,043, 30.4
   * - total, utilization
     - 3,433.8, 67.88%
     - 3,437.5, 67.95%

More ends missed hold behind the clock tree (1,092 buffers there against
775 in run 19), so the hold area ended where it was. The room came from the
padding that was left out and from a clock tree 15 um2 smaller. The tile's
sign-off hold fell from 6.6 to 5.2 ps.

Results
-------

Sign-off was run with ``--only timing,structure,placement`` at each level
(build/signoff/tile-try2 and top-try2). In the tile every item of these
checks passed. In the top, structure, placement, parasitics, electrical,
slack and corners passed, and the run was stopped after 60 minutes with its
exceptions, constrained, clocks and sdc items still in progress, so those
are unchecked at the top. The project's own checks were run on the same
layouts.

.. list-table::
   :header-rows: 1

   * - check
     - run 19
     - run 20
   * - tile setup at SS, hold (sign-off)
     - +19.1 ps, +6.6 ps
     - +19.6 ps, +5.2 ps
   * - top setup at SS, hold (sign-off)
     - +8.2 ps, +2.5 ps
     - +5.9 ps, +1.4 ps (shift, FF)
   * - flat func SS setup
     - +5.3 ps
     - **-24.5 ps** (``res_data[69]``), TNS -43.7 ps
   * - flat hold, func FF and shift FF
     - +6.8 ps, +6.8 ps
     - +1.9 ps, +1.7 ps
   * - tile clock, SS
     - 211.3 to 246.6 ps, spread 35.3 ps
     - 213.4 to 257.5 ps, spread 44.0 ps
   * - top ``clk`` registers, SS
     - 510.8 to 589.3 ps, spread 78.5 ps
     - 507.6 to 603.5 ps, spread 95.9 ps
   * - top ``clk_reg`` registers, SS
     -
     - 545.1 to 587.7 ps, spread 42.6 ps
   * - tile Vt mix (SLVT, LVT, RVT)
     - 4.6%, 10.3%, 85.1%
     - 5.3%, 7.9%, 86.8%
   * - top Vt mix
     - 20.0%, 12.7%, 67.3%
     - 22.0%, 11.0%, 67.0%
   * - top own cells routed
     - 39,346
     - 42,961 with the spares

Both levels pass sign-off's slack, structure and placement checks, the
equivalence proof, the scan shift through all 100 chains, the clock tree
check, the Vt mix, the utilization check, the top's floorplan and scan
check and the spares check. The structure check needs no entry for the
spares. The router reported no DRC at either level.

Flat timing fails
-----------------

Flat timing misses setup at SS on four result data outputs, the worst by
24.5 ps::

   u_result_port.res_data[69]$_DFF_P_/CLK   577.9
   ...QN (SDFHx3_ASAP7_75t_L)              678.0
   5 buffers                               838.6
   res_data[69] (out)                      853.4   required 828.9

Global placement put that register at y = 122.2 um, 58 um north of its pin
at y = 63.8 um, where run 19 had it at 78.1 um. The spares are made after
global placement, so they are not the cause. The tile's new views changed
the timing-driven placement of the east strip. Sign-off's hierarchical
timing reads the same outputs within their budget. The miss is listed in
``signoff/pending``. A fix would place each result port register beside its
pin before global placement, since the strip's region keeps them in the
strip but not near their own pins.

Run 22 makes that fix right after global placement, and flat timing passes
there (runs/r22_result_port_placement.rst).

Not run or open
---------------

* The full ``make signoff`` was not run, so run 20 is not signed off: DRC,
  LVS, antenna, IR drop, power, the benches and the rest of sign-off's checks
  are unchecked on these layouts. Only ``--only timing,structure,placement``
  was run, and at the top its exceptions, constrained, clocks and sdc items
  did not finish.
* The flat setup miss above.
* Hold margins are thinner: 5.2 ps in the tile, 1.4 ps at the top's sign-off
  and 1.7 ps in flat timing.
* The tile's clock spread is 44.0 ps against the 60 ps limit (35.3 ps in
  run 19), and the top's block skew 95.9 ps against 120.
* No fix has been made with the spares yet, so the rewiring that the plan
  describes has not been tried on a routed database.
