Run 05: top placement and global route
======================================

We took ``psc_top`` again from the floorplan to global routing
(``make psc_top-global-route``) on the tile's current views, reading the
worst paths of each stage. Placement with ideal clocks now misses by 75 ps
(was 194), global routing by 89.9 ps (was 455). Detailed routing was not
started: with the kit's capacity derating global routing now shows the
overflow that the last trial route ran into.

Placement
---------

The -194 ps at placement came from the result port's reset copy, not from
the obstructions over the tiles, which stay and cost nothing once the
reset's gates had moved. The reset copy's register
is in the east strip, but ``result_take = result_valid & port_rst_n`` and
the 512 gates ``result_take & result_data[i]`` carry no module name after
synthesis, so they stayed out of the strip's region and placement put them
by the result bus's source at the spine. The reset went 400 um west and
every gated bit 400 um back. The floorplan now puts into the strip the cells
that lie both behind the reset copy and in front of the port's registers
(532 gates). Placement went to -74.9 ps, TNS -1.9 ns, and the reset paths
read +45 ps at global route.

What is left at placement is the AXI read path, ``s_axi_araddr`` to
``s_axi_rdata``: 670 ps of the 1346.8 ps register clock are outside, and the
address crosses 525 um from the south end of the east edge to the register
block over the spine. We moved the block, and each place cost something
else:

* at the east end of the channel, with ``clk_reg_phase`` and ``cfg_rst_n``
  beside the AXI pins, AXI met (-3.4 ps), but the spine's logic followed the
  block 150 um east (spine internal and ``drain*_ready`` -47 ps), and the
  divider, now by the east pin, missed ``clk_reg_phase`` by 303 ps at the
  clock tree. A region for the spine then broke its own paths (-93 and
  -74 ps). The pins stay under the spine.
* 150 um east of the spine, placement came to -9.0 ps and global routing to
  -117 ps, the best figures of the run, but the register clock's chain grew
  by 150 um and its leaves came to 889 ps, over their 760 ps limit.
* in the spine's own column AXI missed by 116 ps.

Clock tree
----------

A plain ``clock_tree_synthesis`` of the whole top (``-max_skew 40``, the
SRAMs off the clock during the build and on a root of their own after it,
as before) balanced the tiles by their views' insertion delay, but it
clocked the divider with the core registers, so the register clock came to
927 ps at the clock tree and 1074 ps at global route, and global routing
read -443 ps and -500 ns. The hand-built trunk stays (-171 ps with the same
placement).

``clk_reg_phase`` missed by 151 ps at the clock tree. The divider stood 65 um
up the spine, and the port itself takes 41 ps for its 10 fF load and its
buffer 48 ps, where the setting of the divider's advance on the core
registers (313 ps) left 30 ps for all of it. The clock tree stage now puts
the port buffer at the pin and the divider beside it, and the advance is
250 ps. Taking the port buffer out gained its 48 ps, but sign-off wants a
buffer at each port that switches, so it stays.

A later divider makes a later register clock: its leaves follow the
divider's clock pin by 330 to 400 ps, and at 280 ps advance they reached
768 ps, over their 760 ps limit. The divider is now ``SDFHx4``, 30 ps
faster on its own, and at 250 ps advance the leaves end at 735.8 ps while
the phase path reads -3.6 ps. Repeaters every 50 um on the register clock's
chain, in place of 150, made it slower (783 ps) and were taken back; a tree
of ``BUFx12f`` alone under the chain gave 736.9 ps and was not kept.

Global route
------------

``repair_design`` on the routed wires buffered 18,630 nets, 13,009 of them
for edges over the tiles, in chains of ``BUFx2``, and took WNS
from -264 to -910 ps before setup repair could mend part of it; the same
stage swung from -171 to -458 ps between two runs that differed only in
where the divider stood. The stage now runs setup and hold repair alone,
and puts a repeater halfway along any wire that still breaks the slew
limit (one in the last run, and none left after it).

The trial route of the last floorplan left 25,213 violations after five
rounds (50,308 after a second start), mostly shorts and end-of-line faults on M2, M4
and M6 in the channel, although global routing had counted no overflow. Our
global routing used every track; the stock flow takes 25% off each layer.
With that derating the layout overflows by 198 tracks on 185 edges
(M6 69, M2 52, M4 52 in the congestion table), and 127 edges stayed
congested after repair: 56 in the channel over the spine, where the
register block sits, 34 elsewhere in the channel, 16 by the east strip. The
last run reads 201 tracks on 188 edges, and 157 edges after repair. A target
density of 0.45 in place of 0.55 left the 127 edges as they were and cost
20 ps at placement; it was taken back. The stage now derates, so that its
overflow can be trusted before detailed routing.

Figures
-------

Placement, ideal clocks, setup at SS in ps (TNS in ns):

.. list-table::
   :header-rows: 1

   * - configuration
     - WNS
     - TNS
   * - run 03 as committed
     - -193.7
     - -24.2
   * - reset gates in the east strip
     - -74.9
     - -1.9
   * - register block at the east end, its two pins by the AXI pins
     - -47.0
     - -2.9
   * - the same, spine region in its column and the channel
     - -93.4
     - -4.4
   * - the same, spine region in the channel
     - -74.3
     - -2.5
   * - register block 150 um east of the spine
     - -9.0
     - -0.1
   * - register block in the spine column
     - -115.6
     - -0.9

Clock tree and global route, setup at SS and hold over both corners in ps
(TNS in ns), register clock leaves at global route in ps. Every row after
the first is on the placement "reset gates in the east strip", but the one
marked as on its own:

.. list-table::
   :header-rows: 1

   * - configuration
     - clock tree WNS
     - global route WNS
     - TNS
     - hold
     - register clock
   * - run 03 as committed
     - -193.3
     - -455.2
     - -388.8
     - +1.6
     - 705.8
   * - reset gates in the east strip
     - -157.7
     - -171.0
     - -72.7
     - +1.1
     - 671.6
   * - plain clock_tree_synthesis
     - -199.6
     - -443.2
     - -500.3
     - +1.4
     - 1073.8
   * - divider at its pin
     - -163.1
     - -457.7
     - -354.9
     - +4.9
     - 716.2
   * - no repair_design at global route
     - -166.3
     - -140.9
     - -38.3
     - +2.3
     - 742.9
   * - register block 150 um east, on its own placement
     - -85.4
     - -117.1
     - -19.8
     - -6.3
     - 888.5
   * - the same in the make flow, divider advance 280 ps
     - -166.4
     - -156.6
     - -43.9
     - +0.0
     - 767.8
   * - 25% derating at global route
     - -166.3
     - -151.6
     - -37.4
     - +5.0
     - 741.1
   * - register clock repeaters every 50 um
     - -171.7
     - -94.5
     - -28.5
     - -10.6
     - 783.3
   * - divider SDFHx4, port buffer out, advance 280 ps
     - -159.0
     - -98.5
     - -40.5
     - +6.1
     - 713.5
   * - port buffer back, advance 250 ps, as built now
     - -162.0
     - -89.9
     - -28.7
     - -7.1
     - 735.8

The last three rows differ from the row "25% derating" only in the register
clock's cells, and global-route WNS moved by 53 to 62 ps on paths that
clock does not reach; a change under that is not a result.

Worst path of each interface on the last global route, timed again from the
saved database after an incremental route (the stage report's worst setup
path is ``u_spine`` slot occupancy to a slot count, -89.9 ps; its worst hold
path a scan input in the spine at FF, -7.1 ps)::

  clk_reg_phase to the divider                  -3.6
  drain data into the tiles                    -46.4
  drain valid and tags                          -1.0
  spine to u_tile_00                           -28.8
  bank control to u_tile_00                    -26.3
  spine internal                               -88.8
  AXI inputs                                   -88.0
  result bus, spine to east port registers     -93.1
  res_data outputs                              -7.4
  SRAM read data                                -8.7
  AXI outputs, registers to core, reset         +33.9 or better

Clock latencies at SS on the last global route, from its log::

  latency tiles: 16 pins, 648.3 to 659.0 ps, mean 654.3 ps
  latency registers: 3230 pins, 405.4 to 695.6 ps, mean 652.2 ps
  latency srams: 32 pins, 599.6 to 635.8 ps, mean 617.9 ps
  latency divider: 1 pins, 405.4 to 405.4 ps, mean 405.4 ps
  latency register_clock: 87 pins, 734.4 to 738.0 ps, mean 735.8 ps

What is left
------------

* Placement misses the 5% goal on the AXI read path alone (-74.9 ps against
  -34). The place that met it, 150 um east, puts the register clock over
  its limit; the register block wants a shorter register clock before it
  can move.
* The spine's slot logic, 20 levels in one cycle, reads -10 to -26 ps at
  placement and -89 ps on routed wires; the result bus to the east port
  registers -93 ps, AXI inputs -88 ps.
* ``clk_reg_phase`` (-3.6 ps) and the register clock's limit (735.8 ps of
  760) leave each other about 25 ps.
* Hold misses by 7.1 ps at FF on a scan input in the spine, after repair.
* The derated global route overflows at the channel over the spine and by
  the east strip (157 edges). Detailed routing waits for it.
* The tiles' flops and the top's registers sit near 654 ps, over the 640 ps
  insertion limit: the tile trunk still takes about 425 ps, as in run 03.

Not done and not checked
------------------------

* Detailed routing, finish, the merged GDS and the sign-off run: not run.
* Shift mode was not timed in the flow.
* The flow gate ran on the global-route DEF, which it times on placement
  estimates without parasitics; its routing, DRC, setup and hold items fail
  there, as expected before detailed routing.
* Whether sign-off's clock check leaves the divider, clocked 250 ps ahead of
  the core registers on the path from ``clk_reg_phase``, out of its port
  registers, as the mean arrival of the port budgets does, was not checked.
* Each idea was tried in one run; with the spread noted above, rows within
  60 ps of each other are not ranked.
* The trials ran on scratch copies of the stage scripts. The placement row
  "reset gates in the east strip" and the rows "the same in the make flow",
  "divider SDFHx4, port buffer out" and "port buffer back" were built by
  make.
