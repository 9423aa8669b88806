Run 28: the release 1.3 top layout
==================================

Two reset faults at the ports needed new logic in the top (design review N1
and N2), so run 28 lays the top out again from RTL. The RTL now holds release
1.2's change in the structure that its patch had, with ``ID[7:0]`` at 0x03,
and the two mends: ``s_axi_bvalid`` and ``s_axi_rvalid`` ANDed with
``cfg_rst_n_q``, and ``res_ready`` closed by ``close_rst_n``, a copy of the
core reset register at the east edge. The top's shift constraints changed
as well (below). The tile keeps its layout: its synthesis ran again on the
changed package, gave the same netlist, and no later tile stage ran.

Every layout below ran at ``NUM_CORES=4`` on the machine, from an empty
build folder for the first and from the stage that changed for the others.
Setup is at SS and hold the worst over the corners, in ps; "flow" is the
last routed stage on OpenROAD's extraction (sign-off's), "router" the
final report on the router's.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 14 14 28

   * - layout
     - change
     - setup, flow / router
     - hold, flow / router
     - worst path
   * - a
     - the new RTL
     - -5.8 / -3.2
     - 4.6 / 10.4
     - ``stall_event`` (flow); ``rst_n`` into ``close_rst_n`` (router)
   * - b
     - a: ``close_rst_n`` taken out of the east strip
     - -31.9 / -24.3 (TNS -800.6)
     - 9.3 / 10.2
     - spine ``lookup_dest`` into a slot count: the whole placement moved
   * - c
     - a: the last routed stage gives a late register one 20 ps clock
       buffer where its own paths have 40 ps
     - 2.3 / -3.2
     - 4.6 / 10.4
     - ``close_rst_n`` left out, its own paths had 23.3 ps
   * - d
     - c: the buffer is the slowest of three flavors that evens the
       register's input and its own paths
     - 3.0 / 3.9
     - 4.6 / 10.4
     - ``stall_event`` took an RVT buffer, ``close_rst_n`` an SLVT one
   * - trial
     - d: cover clusters for the placement raster's squares
     - -12.2 (flow)
     - 2.8
     - ``close_rst_n``; the spares then reach 34.8 um, but the placement moved
   * - trial
     - d: the result port's branch of the register tree in faster flavors
     - -24.5 (5_3), -21.1 (5_5)
     - 3.9
     - ``close_rst_n`` and ``read_addr_q``: the port registers' clock came
       earlier; the setup stage then stopped on an added buffer

Layout a met every path but two. ``close_rst_n`` takes the ``rst_n`` pin
under the spine, 420 um from the east strip, through nine SLVT BUFx12f
(289 ps), against the 270 ps input budget, and its clock leaf runs early
for the result port's outputs. ``stall_event``, the path that release 1.2
had to spare, missed by 5.8 ps with the mask in its enable. Moving
``close_rst_n`` out of the strip (b) made the placer redo the whole top,
and the spine lost 24 ps, so the floorplan stayed as it was and the fix went
into the last routed stage instead: useful skew on the two registers, one
clock buffer each, with only their clock nets routed again (c, d). In
sign-off's timing of layout d, ``close_rst_n`` has 15.7 ps of setup on its
input and 57.2 ps on its way to ``res_ready``.

Layout d is the release's. A clean clone of commit 905e8e1 rebuilt it byte
for byte (md5 of ``6_final.def``, ``6_final.v`` and ``6_final.gds`` at both
levels), and that clone's sign-off of the tile passed (27 checks, with
``--record``). Its run was then stopped, because the top's clock check had
failed in the working build (below).

Sign-off
--------

In the working build, at ``-j 4``: the tile's sign-off gave SIGNOFF PASS
with 28 checks, with setup +19.6 ps and hold +5.2 ps as in run 25, and the
tile's ECO ``scan_link_hold`` SIGNOFF PASS with 29 checks. The top's first run, on the
shift constraints that timed ``scan_en`` as a port, failed three checks
(``runs/excerpts/r28_psc_top_first.txt``)::

   fail port_skew/func/SS/clk: 0.065295 ns (at most 0.03367), u_result_port.res_data[3]$_DFF_P_/CLK at 0.6303, mean 0.565; 293 of 617 port registers over
   fail port_skew/shift/SS/clk: 0.39544 ns (at most 0.2), u_clock_divider.divided_clk$_DFF_P_/CLK at 0.1674, mean 0.5628; 1 of 3349 port registers over
   fail psc_tile: no run of its own has judged this GDS
   SIGNOFF FAIL psc_top (not signed off): 27 passed; failed: clocks, levels, record

``levels`` and ``record`` failed because the run began while the tile's own
run was still emptying and filling its folder, so the tile's power (16 x
10.22 mW) was missing from the top's 337.01 mW as well; a new layout also
needs new record rows. The shift-mode port skew is the register clock
divider, which is clocked about 400 ps ahead of the other registers on
purpose and became a port register once ``scan_en`` was timed in sign-off's
shift mode, while every path from ``scan_en`` met setup and hold. Sign-off's
shift constraints therefore hold ``scan_en`` again, and the flow's shift
repair and the flat timing time it (commit bcfc1c4; the layout came out
byte for byte as before). The second run, with ``--record``, gave
(``runs/excerpts/r28_psc_top_signoff.txt``)::

   OPEN  clocks       10 of 13 items passed, 4560 s
           fail port_skew/func/SS/clk: 0.065295 ns (at most 0.03367), u_result_port.res_data[3]$_DFF_P_/CLK at 0.6303, mean 0.565; 293 of 617 port registers over [open: ...]
   PASS  drc          3 of 3 items passed, 8343 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN psc_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +3.0 ps (``drain0_data[160]`` into ``u_tile_05`` at SS) and hold
+2.5 ps (shift mode at FF), power 500.57 mW, the worst clock slew 24.0 ps
and the static IR drop 1.63% on VSS and 1.37% on VDD.

The functional port skew is listed in ``signoff/pending``. The result
port's 512 data registers are clocked 579.2 to 630.3 ps at SS against the
registers' mean of 565.0 ps, on one branch of the register tree in the east
strip; in release 1.1's layout the port skew was 21 ps. A trial that gave
that branch's clock buffers faster flavors brought the registers to within
29.2 ps of the mean in the flow's timing, but ``close_rst_n`` and
``read_addr_q`` sit on the same branch and take inputs with budgets of 270
and 300 ps, and they lost 21 to 25 ps of setup. The output registers need a
branch of their own, which the next layout will give them.

The project's own checks on the same layout all passed but one: utilization,
Vt mix, floorplan and scan targets at both levels, clock insertion and
skew (below), equivalence of both routed netlists with their RTL, the
four-state reset check, scan shift through all 100 chains (the top's four
traced through the netlist), the flat timing in both modes with the tiles'
``scan_en`` pins, and its negative case. The spares check finds one cell
40.7 um from a cluster, against 40 um: the SRAM clock leaf buffer
``clkbuf_leaf_20_clock_srams_out21377`` in the top row, which the tree
placed after the spares. The cover clusters reach every point of the 4 um
placement raster, not every point between them. Covering the raster's
squares in full (the first trial above) gave 34.8 um, but moved the whole
placement, so the miss is listed instead (``runs/excerpts/r28_own_checks.txt``).

The hand-off was built again on the final constraints and read back and
compared: 32 files, every check and negative case PASS
(``runs/excerpts/r28_handoff.txt``).

Margins against release 1.2
---------------------------

Release 1.2's figures are run 26's, on release 1.1's layout of the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 1.3
     - path now
   * - top setup at SS, sign-off
     - +2.8 ps
     - +3.0 ps
     - ``drain0_data[160]`` into ``u_tile_05``, as in 1.2: the drain inputs'
       budget counts from the top registers' mean
   * - top hold at FF, sign-off
     - +7.0 ps
     - +2.5 ps
     - ``u_regs.bank_map[1]`` into ``u_spine.bank_map_d1[1]`` in the shift mode, from the register block into the spine
   * - flat func SS setup / FF hold
     - +5.5 / +6.3 ps
     - +1.8 / +6.3 ps
     - ``ready_q[7]`` to ``drain7_ready``: in the flat view the output's
       budget counts from the tiles' flops' mean, 2.6 ps before the top's
   * - flat shift SS hold / FF hold
     - +21.9 / +6.3 ps
     - +28.8 / +6.3 ps
     -
   * - ``clk`` insertion at SS, skew
     - 495.2 to 580.5 ps, 85.3 ps
     - 504.3 to 605.9 ps, 101.6 ps
     - the result port's branch and the two skew buffers
   * - ``clk_reg`` insertion at SS, skew
     - 572.8 to 616.3 ps, 43.5 ps
     - 563.3 to 605.8 ps, 42.5 ps
     -
   * - top Vt mix, SLVT / LVT / RVT
     - 18.5 / 10.3 / 71.2%
     - 18.8 / 11.7 / 69.5%
     -
   * - top IR drop, VSS / VDD
     - 1.63%
     - 1.63% / 1.37%
     -
   * - power as sign-off counts it
     - 500.44 mW
     - 500.57 mW
     -
   * - top spares, farthest cell
     - 1,090, 38.5 um
     - 1,112, 40.7 um
     - a miss, listed
   * - top chains 96 to 99
     - 837, 837, 838, 836
     - 838, 838, 838, 835
     - two more flops: ``close_rst_n`` and ``clear_seen``

The setup margin is on the same drain inputs as release 1.2's. The
smaller hold margin is on a path of the register block into the
spine in the shift mode at FF, where the register block takes ``clk`` and
leads the core's leaves; the shift repair pads only the chain links, and the
routed hold stage aims 10 ps above zero on the router's extraction, which
sign-off reads lower.

CI
--

In a fresh clone of commit d1094fa with an empty ``HOME``, CI passed 17 of
its 18 steps in 36.4 minutes (``runs/excerpts/r28_ci_first.txt``). The
top's gate failed its new shift item for unconstrained ends, 1,081 at each
corner: with ``scan_en`` held high again, the clock gates' test enables hold
their clocks off in the timer. The gate's shift sessions now lift that case
analysis as the flow does (commit 7d86c30), and CI then passed 18 of 18 in
34.0 minutes on that commit, with the top's layout byte for byte the
working build's.

What failed or went unchecked
-----------------------------

* The top is not signed off: the functional port skew of the result port's
  data registers, listed.
* The spares' reach at the top misses by 0.7 um, listed.
* The clean clone's ``make signoff`` of commit 905e8e1 was stopped after
  the tile's sign-off, since the top's clock check had already failed; the
  release's sign-off figures are the working build's. That build's
  layouts are byte for byte the clean clone's.
* Sign-off's shift mode does not time ``scan_en`` at the top; the flow's
  shift repair and the flat timing do.
* The hand-off's timing views carry the functional mode only, as before.
