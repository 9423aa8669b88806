Run 03: top clock tree and global route
=======================================

We took ``psc_top`` from its placement (placed WNS +17.3 ps at SS, ideal
clocks) through the clock tree, repair behind the tree and global routing
with repair on its wires (``make psc_top-global-route``). Each idea was
judged at global route, from the stage report and from the worst path of
each interface. Midway the tile's abstract changed from whole-layer
obstructions to obstructions that follow its shapes, and the top's figures
with it; both series are below. Detailed routing was not started: at global
route the design misses setup by 455 ps.

Clock tree
----------

``flow/top/cts.tcl`` builds the trunk to the tiles by hand: one repeater up
the spine, a node at the channel, one repeater on each half, and a binary
tree of three levels along the channel to the 16 tile clock pins, all
``BUFx12f`` under a rule of double width and spacing. Every tile pin is the
same six buffers from the clock pin. The top's registers, the SRAMs and the
register clock's divider get roots of their own and the tree builder makes
their trees; latency buffers then bring the registers to the mean arrival at
the tiles' flops (tile pin plus the mean of the slow view's minimum and
maximum clock tree paths, 229 ps at the pins' slew), the SRAM clock pins to
50 ps ahead of the registers and the divider to the earliest time that the
270 ps budget of ``clk_reg_phase`` allows. Global routing measures again on
its wires and adds latency buffers where they fall short.

These changes decided the result:

* The trunk first ran just above the tiles, through the wires that leave
  their 500 north pins. Its nets detoured on M2 and M3 (a 97 um branch took
  312 um of guides), and the tile pins spread from 512 to 627 ps. Moved
  30 um up into the channel, with only the last level just over the tiles,
  they spread from 662 to 686 ps (tile flops, mean 673 ps).
* With the nets behind the 120 clock gates named to the builder, the gated
  registers came 60 ps after the others; left out, the builder balances the
  gates' delay, and the registers spread 20 ps at placement.
* Hanging the SRAMs on nets of the register tree slowed the registers there
  by up to 120 ps, since each SRAM's two clock pins take 50 fF. They have a
  tree of their own.
* Placement had put the register clock's multiplexer by its registers, with
  an ``INVx1`` and two repeaters on 400 um of divided clock. The divider's
  clock pin was 600 ps from the register clock's leaves. The script now
  takes the repeaters out, sizes the inverter to ``INVx4`` and puts it and
  the multiplexer beside the divider, and a chain of trunk buffers carries
  the register clock on.
* The tree builder delayed the register clock's tree by 10 levels of single
  buffers to meet the core registers (CTS-0957), which left it 170 ps late.
  With ``-no_tree_balance`` our latency buffers do that instead.
* The divider's QN also starts a scan chain, and hold repair leaves that net
  alone because it carries the register clock: a buffer on the scan branch
  took hold from -280 to +3 ps.

Placement and repair
--------------------

* The register block moved from the east strip to a region in the channel
  over the spine. In the east strip its clock reached 1028 ps (the divider
  must sit by ``clk_reg_phase`` under the spine) and register paths into
  the core missed by 1.2 ns; over the spine the register clock ends at
  734 to 757 ps, and its AXI paths cross 400 um in half of the 1346.8 ps
  period.
* Holding each 32 result data registers beside their own pins made things
  worse (WNS -241 ps, TNS -127 ns against -120 ps and -33 ns without), since
  the reset and the result bus then fan out over the whole strip height. It
  was taken back.
* Repair at placement strings short buffers along the long wires, on wire
  values of the lower layers (14,129 of them). Taking them out before global
  routing and letting repair on the routed wires buffer those nets anew took
  TNS from -172 to -128 ns with the first abstract, but from -499 to -599 ns
  with the second. The stage now keeps them.
* Leaf clusters of up to 24 flops within 50 um cut the register tree's
  latency by 70 ps at placement, but the repair at global route then strung
  the result port's reset and data inputs through chains of small buffers
  (WNS -1003 ps). Taken back.
* Each of the 180 nets that reach all 16 tiles got a tree of ``BUFx12f``
  LVT repeaters before global routing, built like the clock trunk and kept
  from repair (3,060 cells). The broadcasts improved (spine to tiles from
  -105 to -84 ps, bank control from -100 to -61 ps), but the trees' runs
  detoured in the channel (64 fF on the root's 200 um) and the other
  interfaces lost 100 to 200 ps to the crowding: WNS -297 ps, TNS -151 ns.
  Taken back.
* Barring ``BUFx2`` and ``BUFx3`` at the top, for stronger repeaters, broke
  repair at global route (area from 96,000 to 116,500 um2, slack in tens of
  nanoseconds). Taken back.

The tile's second abstract
--------------------------

The tile's abstract now blocks only its own shapes, bloated by two pitches,
so that the top can reach the tile pins; the first one blocked M1 to M6
over the whole tile, pins included. With the same scripts the last global
route of the first series went from WNS -140 ps and TNS -39 ns to -260 ps
and -207 ns. The gaps between the tile's shapes look like free tracks on M2
to M6, which the top may not use, so the floorplan now puts routing
obstructions on M2 to M6 over each tile, 1 um short of its north and south
edges, where the pins are reached. The top then crosses the tiles on M7
alone, as planned, and every interface lost 100 to 300 ps against the first
series: the channel carries all the wires that had cut across the tiles.
Even placement, with ideal clocks, now reads -180 ps, on the result port's
reset to its 512 data registers.

Figures
-------

Global route runs, setup at SS and hold over both corners, in ps (TNS in
ns), overflow after repair in gcell edges:

.. list-table::
   :header-rows: 1

   * - configuration
     - WNS
     - TNS
     - hold
     - overflow
   * - trunk over the tile edges, register block and multiplexer east
     - -1277
     - -369.4
     - -416
     - 154
   * - multiplexer back to the spine
     - -335
     - -130.8
     - -81
     - 2
   * - trunk 30 um into the channel
     - -350
     - -24.7
     - +3
     - 2
   * - latency matched at global route
     - -285
     - -15.8
     - +7
     - 2
   * - divided clock, register block over the spine, result data bands
     - -293
     - -172.5
     - -280
     - 2
   * - placement repeaters taken out, divider's scan branch buffered
     - -241
     - -126.6
     - -13
     - 1
   * - result data bands taken back
     - -120
     - -33.4
     - +3
     - 1
   * - register clock chain behind ``clk_reg``
     - -140
     - -38.9
     - +6
     - 1
   * - second tile abstract, same scripts
     - -260
     - -207.4
     - -16
     - 1
   * - obstructions over the tiles on M2 to M6
     - -806
     - -599.1
     - +2
     - 1
   * - placement repeaters kept
     - -481
     - -499.0
     - +2
     - 1
   * - the same on the tile's views rebuilt at 04:24, as built now
     - -455
     - -388.8
     - +2
     - 6

The row "register clock chain behind ``clk_reg``" differs from the one
before only in where the register clock's chain starts: it now leaves the
net ``clk_reg`` at the multiplexer's output, where the constraints define the
register clock, instead of taking that net's name along to its far end. The
20 ps between the two runs is the spread that small changes give here.

Worst path of each interface on the last global route, timed again from the
saved database (the stage report's worst setup path is ``drain7_data[510]``
into ``u_tile_15`` at -455.2 ps, on the tile's new views)::

  clk_reg_phase to the divider                -149.8
  drain data into the tiles                   -507.4
  spine broadcast to u_tile_00                -381.7
  bank control broadcast to u_tile_00         -358.2
  spine internal                              -320.0
  AXI inputs to u_regs                        -472.9
  AXI outputs                                 -361.1
  result port reset                           -341.5
  result bus, spine to east port registers    -368.5
  res_data outputs                            -407.4
  tile write data into the SRAMs              -167.6
  SRAM read data to the result path           +121.1

Clock latencies at SS on the last global route, from its log::

  latency tiles: 16 pins, 654.2 to 673.1 ps, mean 663.5 ps
  latency registers: 3230 pins, 360.5 to 715.1 ps, mean 675.7 ps
  latency srams: 32 pins, 613.4 to 641.4 ps, mean 629.0 ps
  latency register_clock: 87 pins, 704.7 to 716.7 ps, mean 705.8 ps

The tile figure is the tile pin plus 229 ps; with the tile's own spread of
215 to 268 ps the latest tile flops are near 712 ps. Both the tiles and the
top's registers are over the 640 ps insertion limit; the register clock is
under its 760 ps. The lowest register figure is the divider, clocked early
on purpose; the core registers lie about 12 ps after the tiles' flops.

What is left
------------

In the first series the broadcast was a chain of about ten small repeaters
along the channel, one tap a tile, 50 to 68 ps each (470 ps from the spine
register to ``u_tile_00``). At 400 um and about 0.5 ps/um with strong repeaters on M6,
the wire needs about 200 ps. With our own trees the broadcast came within
61 to 84 ps, and the trees' segments were still up to 158 ps for what is
200 um of wire in a straight line, because the router took them around the
channel's crowding; OpenROAD's commands give no way to hold one net to M6
and M7. So we do not yet know that the broadcast fits one
cycle; the figures above are the evidence so far, and the second broadcast
stage that the plan keeps in reserve is not ruled out. The SRAM addresses to
slice 0 and the AXI inputs are long wires of short, weak repeaters too.
With the tiles closed to the top below M7, the channel now carries all of
these, and every long path of the top misses by 320 to 510 ps at global
route; the channel's room and the repeaters on it are the next work. The
trunk's six buffers take 425 to 444 ps from the clock pin, against about
340 ps in the plan, which puts the tile flops over the insertion limit.

The picture ``r03_top_global_route.png`` shows the globally routed top from
its DEF: the tiles, the SRAM row and the clock nets (OpenROAD ``read_def``
and ``save_image``).

Not done and not checked
------------------------

* Detailed routing, finish, the merged GDS and the sign-off run on the
  routed layout (``--only timing,layout``) were not run, since timing at
  global route is not nearly met. ``flow/top/finish.tcl`` is untried.
* Skew across the block was not measured with the tiles' flops; the top's
  own figures above leave out the tiles' internal spread.
* Shift mode was not timed in the flow.
* ``signoff run --early`` passed on the placed DEF (lock, placement taps,
  exceptions, constrained, sdc).
