Run 29: the top's port registers on the registers' mean
=======================================================

Run 28's top failed sign-off's clock check on port skew alone: the result
port's 512 data registers were clocked 14 to 65 ps after the registers'
mean at SS, against 33.7 ps (5% of the period), on one branch of the
register tree in the east strip (design review N5). Run 29 changes only the
top's clock tree and routed stages (commit 64f872c); RTL, constraints,
floorplan and tile are run 28's. The stages before the clock tree ran again,
since the settings file that they read changed.

Every layout below ran at ``NUM_CORES=4`` on the machine. Setup is at SS
and hold the worst over the corners, in ps; "flow" is the last routed
stage on OpenROAD's extraction (sign-off's), "router" the final report on
the router's. The port register figures are the flow's own timing of the
final database: the latest and earliest of the 617 registers on port paths
against the mean of the ``clk`` registers.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 14 14 28

   * - layout
     - change
     - setup, flow / router
     - hold, flow
     - port registers at SS, worst path
   * - a
     - the result port's 526 registers on a tree of their own, brought by
       latency buffers to 10 ps after the core registers
     - -14.4 / -
     - 5.6
     - ``res_data[66]``: its register's output runs 50 um north to its
       inverter and 115 um south through two buffers before its pin; the
       last setup stage then stopped on an added buffer. The result port
       came 30 ps after the core registers on the global routes, since the
       other roots' padding moved the trunk after its target was taken
   * - b
     - a with the result tree at the core registers' mean, and the routed
       trim picking the flavors of its root and latency buffers
     - 3.0 / -
     - 10.2
     - +33.6 / -13.1 ps: with the result port no longer late, the mean
       fell and the spine's drain ready registers (``ready_q[4]``) came
       33.6 ps after it, against 33.7
   * - c
     - b with the leaf buffers of port registers more than 20 ps from the
       mean in the flavor that evens them (seven leaves went SLVT)
     - 3.1 / 5.8
     - 10.2
     - +19.4 / -12.4 ps (FF +18.8 / -21.4 ps); no register needed useful
       skew
   * - trial
     - c with the spare covers reaching 2.9 um less (half the diagonal of
       the placement raster's square)
     - 3.3 / -
     - -2.4
     - 1,354 spares (3.35%), farthest cell 35.0 um; hold missed by 2.4 ps
       after the hold stage, so the spares' reach stays listed

Layout c is the release's. CI's clean clone of commit 64f872c rebuilt
both levels' layouts byte for byte (md5 of ``6_final.def``, ``6_final.odb``,
``6_final.v`` and ``6_final.gds`` of the top, ``6_final.def`` and
``6_final.gds`` of the tile).

In a timing session of our own on sign-off's database and SS parasitics of
layout c (the parasitics read ahead of the constraints), whose worst setup
came out at sign-off's +3.88 ps, ``close_rst_n`` has 14.2 ps
of setup on its input from ``rst_n`` and 75.1 ps on its way to
``res_ready``, ``stall_event`` 11.5 ps, ``read_addr_q`` 21.7 ps, and the
result outputs 70.4 ps at least. From sign-off's own clock arrivals, the
port registers lie 14.4 ps before to 21.1 ps after the registers' mean at
SS, up to 27.8 ps after it at TT and up to 30.0 ps after it at FF
(``res_data[90]``), against 33.7 ps. Why the result port's registers sit
later against the mean at FF than at SS was not traced.

Sign-off
--------

The working build's first run (commit 64f872c) passed every check that
had ended but one, before it was stopped in its DRC: the clock check passed
all its port skew items and failed only because ``signoff/pending`` still
listed the port skew, which no longer failed
(``runs/excerpts/r29_psc_top_first.txt``). With that row removed (commit
cc9e6c5) the top's run at ``-j 6`` with ``--record`` gave
(``runs/excerpts/r29_psc_top_signoff.txt``)::

   PASS  clocks       13 of 13 items passed, 3326 s
   PASS  drc          3 of 3 items passed, 4353 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +3.9 ps (``u_spine.u_root.bypass[3]`` into ``u_tile_00`` at SS),
hold +4.6 ps (``u_regs.port_enable[7]`` into ``u_spine.ready_q[7]``, shift
mode at FF; +10.2 ps in the functional mode at FF), the result outputs
+70.4 ps of setup at SS, power 501.05 mW, the worst clock slew 27.5 ps and
the static IR drop 1.63% on VSS and 1.37% on VDD. The clock check's port
skew: 21.1 ps at SS, 27.8 ps at TT and 30.0 ps at FF for ``clk``
(``res_data[90]``, 0 of 617 port registers over 33.7 ps), 5.8 ps for
``clk_reg``, and 60.4 ps in the shift mode against 200 ps. The tile's
sign-off of run 28 (SIGNOFF PASS, 28 checks) stands for the same tile
layout, and the top's levels check read it.

On the release's commit (c0b3b3e), ``signoff run --release`` passed at
both levels, each with its own output folder: the tile with 28 checks and
the top with 30, its record now compared with the rows of the run above
(``runs/excerpts/r29_release.txt``).

Own checks
----------

On layout c (``runs/excerpts/r29_own_checks.txt``): floorplan and scan
targets, Vt mix (SLVT 24.8%, LVT 8.9%, RVT 66.3%), clock insertion and
skew (``clk`` 487.4 to 586.5 ps at SS, spread 99.1 ps; ``clk_reg`` 549.5
to 589.5 ps), equivalence of the routed netlist with the RTL, scan shift
through all 100 chains and the trace of the top's four through the netlist
(838, 838, 838 and 835 flops), and the flat timing in both modes with the tiles'
``scan_en`` pins (func SS setup +6.1 ps, FF hold +6.3 ps; shift SS setup
+689.6 ps, hold +12.7 ps; ``scan_en`` at the tiles' pins 2,059.2 ps late
at most against 2,500 and 59.1 ps early at least against 0) all pass. The
four-state reset check reads the RTL, which did not change, and its pass
stands. The spares check misses as in run 28: the same SRAM clock leaf
buffer position in the top row, 40.7 um from a cluster against 40 um
(``clkbuf_leaf_56_clock_srams_out21378``). Covering the raster squares in
full (the trial) gave 35.0 um but broke hold, so the miss stays listed.

The hand-off was built again and read back (``runs/excerpts/r29_handoff.txt``):
32 files, every read-back check and negative case PASS. The comparison of
the views with the netlists passes for the tile at both corners and for
the top at FF (-2.9 to +1.6 ps), and fails for the top at SS on one port:
the view reads the hold of ``s_axi_awaddr[11]`` 2.04 ps above the netlist,
against 2.0 ps, where the netlist gives it 317.3 ps of hold. The
comparison's other 9,775 port slacks at SS lie from -1.7 to +1.5 ps
(``s_axi_araddr[10]`` hold). The
cause was not found; the miss is listed.

Margins against releases 1.2 and run 28
---------------------------------------

Release 1.2's figures are run 26's, on release 1.1's layout of the top;
run 28's are the first release 1.3 layout's.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - figure
     - release 1.2 (run 26)
     - run 28
     - run 29
     - path now
   * - top setup at SS, sign-off
     - +2.8 ps
     - +3.0 ps
     - +3.9 ps
     - ``u_spine.u_root.bypass[3]`` into ``u_tile_00``
   * - top hold at FF, sign-off
     - +7.0 ps
     - +2.5 ps
     - +4.6 ps
     - ``u_regs.port_enable[7]`` into ``u_spine.ready_q[7]`` in the shift
       mode, from the register block into the spine, as in run 28
   * - port skew, sign-off (at most 33.7 ps)
     - 21 ps (release 1.1's layout)
     - 65.3 ps, a miss
     - 21.1 ps at SS, 27.8 ps at TT, 30.0 ps at FF
     - ``res_data[90]`` at FF
   * - flat func SS setup / FF hold
     - +5.5 / +6.3 ps
     - +1.8 / +6.3 ps
     - +6.1 / +6.3 ps
     -
   * - flat shift SS hold / FF hold
     - +21.9 / +6.3 ps
     - +28.8 / +6.3 ps
     - +12.7 / +6.3 ps
     -
   * - ``clk`` insertion at SS, skew
     - 495.2 to 580.5 ps, 85.3 ps
     - 504.3 to 605.9 ps, 101.6 ps
     - 487.4 to 586.5 ps, 99.1 ps
     - the spine's root slots earliest, ``u_spine.sum_dest[9]`` latest
   * - ``clk_reg`` insertion at SS, skew
     - 572.8 to 616.3 ps, 43.5 ps
     - 563.3 to 605.8 ps, 42.5 ps
     - 549.5 to 589.5 ps, 40.1 ps
     -
   * - top Vt mix, SLVT / LVT / RVT
     - 18.5 / 10.3 / 71.2%
     - 18.8 / 11.7 / 69.5%
     - 24.8 / 8.9 / 66.3%
     - see below
   * - top IR drop, VSS / VDD
     - 1.63%
     - 1.63% / 1.37%
     - 1.63% / 1.37%
     -
   * - power as sign-off counts it
     - 500.44 mW
     - 500.57 mW
     - 501.05 mW
     -
   * - worst clock slew
     - 43.0 ps
     - 24.0 ps
     - 27.5 ps
     -
   * - top's own cell area
     - 5,323.1 um2
     - 5,161.5 um2
     - 5,412.2 um2
     -
   * - top spares, farthest cell
     - 1,090, 38.5 um
     - 1,112, 40.7 um
     - 1,112, 40.7 um
     - a miss, listed
   * - top chains 96 to 99
     - 837, 837, 838, 836
     - 838, 838, 838, 835
     - 838, 838, 838, 835
     -

The setup margin moved from the drain inputs to a path from the spine's
root into a tile, and the shift hold margin is on the same kind of path
as run 28's. The flat shift hold at SS fell from +28.8 to +12.7 ps and
stays above the flow's 10 ps aim. The top's SLVT share rose from 18.8% to
24.8%, within the 32% limit, and the top has 4,947 more cells than in run
28 besides the spares (44,662 against 39,715, as the spares check counts
them). Where the repair stages put those cells and SLVT swaps was not
traced; run 28's databases were not kept.

What failed or went unchecked
-----------------------------

* The spares' reach at the top misses by 0.7 um, listed, as in run 28.
* The hand-off's comparison of the top's slow timing view with its netlist
  misses by 0.04 ps on the hold of ``s_axi_awaddr[11]``, listed; its cause
  was not found.
* ``make signoff`` from a clean checkout of this layout was not run: the
  clean clone's run of commit 64f872c was stopped during the top's
  sign-off, since the working build's first run had shown that the stale
  pending row failed the clock check. That clone had passed the tile's
  sign-off (26 checks; its lock check was not applicable, since no lock
  lies beside it). CI's clean clone rebuilt the layouts byte for byte.
* The tile's ECO ``scan_link_hold`` was not signed off again: the tile
  and the ECO's inputs did not change since run 28's pass.
* Sign-off's shift mode does not time ``scan_en`` at the top; the flow's
  shift repair and the flat timing do.
* The hand-off's timing views carry the functional mode only, as before.
* The first CI run (commit 64f872c) failed the top's gate on hold at SS
  (-0.9 ps), because the gate read the constraints before the parasitics
  and counted the port budgets from registers picked on bare wires; with
  the parasitics first the same layout reads +25.3 ps (sign-off +25.8 ps),
  and CI passed 18 of 18 steps in 25.2 minutes on commit e27e879
  (``runs/excerpts/r29_ci.txt``).
