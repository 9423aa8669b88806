Run 21: the metal-only ECO stage and its first change
=====================================================

Run 21 tries the metal-only ECO stage (``make LEVEL-metal-eco ECO=NAME``)
on the tile that carries spare cells, at commit 5e4a6e4 of the flow, and
signs off its first change, ``eco/scan_link_hold``. The change puts a spare
buffer in front of the scan input of the tile's two worst hold endpoints.
Both are scan links, whose setup on the 4 ns shift clock has over 500 ps to
spare, so a buffer and its wire cost nothing that matters. The logic is
unchanged, so the change needs no RTL patch.

Base
----

``make psc_tile-final`` rebuilt the tile from the committed files. Sign-off's
slack check on that base (``--only slack``, with the ECO configuration
pointed at the base's own DEF) gave setup +19.2 ps at SS and hold +7.1 ps at
FF, the hold at ``g_middle[1].u_node.result[34]$_DFF_P_/SI``. The flow's
own timing of the same layout puts ``d1[137]$_DFF_P_/SI`` first at +7.5 ps
and ``result[34]`` second at +7.8 ps, so the change takes both.

Edits
-----

Each buffer comes from the nearest cluster that has one free:
``spare_root_bufx2_1`` for ``result[34]``, 16.0 um from its flop, and
``spare_leaf_bufx2_0`` for ``d1[137]``, 16.6 um away. Per buffer the list
claims the spare, takes its input off the cluster's tie net, puts it on the
scan link, and moves the flop's ``SI`` to a new net from the buffer's
output (14 edits in all). The stage reported ``Edits: 14 on 6 nets, 2
spares used`` and took 10 s, and the router ended with no violation. The
finish step took 7 s. The router's lines are in ``tools/logs``.

The six nets routed again are the two scan links, the two new nets and the
tie nets ``spare_root_low`` and ``spare_leaf_low``. Every other wire and
every cell stayed where it was.

The first try, on a build of the spare clusters, stopped at the first edit.
The database would not take ``spare_leaf_bufx2_0/A`` off ``spare_leaf_low``,
because the clusters' tie nets are dont_touch as well as the spares. The
stage now lets a claimed spare's pin leave or join a dont_touch net and
holds the net again afterwards. A pin of any other cell on such a net is
still refused.

Sign-off
--------

``signoff run signoff/psc_tile_eco.toml --only
frozen,placement,routing,antenna,parasitics,slack,electrical,clocks,equiv,drc,lvs,goals``
on the change::

   PASS  frozen       5 of 5 items passed, 102 s
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass logic: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

Placement, routing, parasitics, slack (30 of 30), electrical, equivalence
with the synthesized netlist (6,156 registers, with ``scan_en`` at 0) and
LVS passed. Antenna is not applicable, since the kit has no antenna rules.
The clocks check passed (6,168 clock pins, port skew 21.0 ps at SS against
33.7 ps). The DRC deck found nothing beyond the 11 rules that stock blocks
break too, on 36 of the die's 60 windows, which the check draws at random.
The whole run took 18 minutes on four threads, 13.8 of them in clocks and
17.9 in DRC, side by side.

.. list-table:: Timing before and after, ps
   :header-rows: 1

   * - figure
     - base
     - after the change
   * - setup at SS, func (sign-off)
     - 19.2
     - 19.2
   * - hold at FF, worst over both modes (sign-off)
     - 7.1 (``result[34]/SI``)
     - 7.6 (``g_bank[2].u_bank.hist[7]/SI``)
   * - hold at FF, ``result[34]/SI`` (flow)
     - 7.8
     - 35.4
   * - hold at FF, ``d1[137]/SI`` (flow)
     - 7.5
     - 35.5
   * - setup at SS, shift, ``result[34]/SI`` (flow)
     - 516.5
     - 451.1
   * - setup at SS, shift, ``d1[137]/SI`` (flow)
     - 519.4
     - 453.2

Each buffer and its 16 um of wire add about 28 ps to its link at FF and 66 ps
at SS. The worst
hold moves to the next scan link, the flow's third.

Negative test
-------------

``make psc_tile-metal-eco-negative ECO=scan_link_hold`` moves one base
cell a site, and in a second copy puts a new buffer where a decap cell was.
``frozen`` fails on both, as it must::

   PASS negative moved_cell: fail base_layers: 2 changes: _14816_ (INVx1_ASAP7_75t_R gone from 1.08 106.11 MX), _14816_ (INVx1_ASAP7_75t_R new at 1.134 106.11 MX)
   PASS negative added_cell: fail base_layers: 2 changes: FILLER_0_2 (DECAPx10_ASAP7_75t_R gone from 0.108 0.0 R0), eco_added_buffer (BUFx2_ASAP7_75t_R new at 0.108 0.0 R0)

The top
-------

The top had no spare clusters in a committed flow yet, so its stage was
tried only on a scratch copy of the release's top, with two small clusters
(a tie cell, a buffer and two inverters each) placed in decap gaps beside
the driver of ``u_tile_09/bank_retire[0]``, release 1.0's worst hold pin.
With a spare buffer in front of that pin the stage took 23 s, the router
left no violation, the pin's hold in the flow went from +11.6 to +24.4 ps,
and the flow's worst setup from +5.26 to +5.04 ps. ``frozen`` of
``signoff/psc_top_eco.toml`` passed on it (base layers, pins, pin order,
outline and logic, 3 nets rerouted), in 183 s. The same was done on a
scratch copy of the release's tile before the spares were committed. The
scratch bases are not part of the project, and no change of the top is
committed.

Not run or open
---------------

* A whole sign-off run of the change (``signoff run
  signoff/psc_tile_eco.toml -j 4``) was still going when this record was
  written. After 32 minutes every check it had finished had passed: lock,
  design, bench, coverage, rtl, size, structure, crossings, equiv, frozen,
  placement, grid, routing, lvs, parasitics, corners, slack, electrical,
  clocks, sdc, constrained, exceptions, power and ir. Mutants, gate-level
  simulation, DRC, goals and the rest had not reported, so the change is not
  signed off yet. ``make signoff`` now runs every committed change's whole
  sign-off after the two levels.
* Of the project's own checks only the scan shift ran on the changed tile
  (``make psc_tile-metal-eco-scan-shift``), since the change puts a buffer
  inside two chains. It passed on all six chains of 1,026 flops. Clock
  insertion and the top's flat timing with the changed tile were not run.
* The top's configuration takes the release's tile views. A change at both
  levels needs the changed tile's views in the top's run, which no target
  makes yet.
* ``make eco-source`` patches a copy of the RTL and tests, but nothing yet
  synthesizes or simulates that copy.

On the run 20 tile
------------------

The proof above ran on the tile of commit 5e4a6e4. The committed tile of run
20 (clock tree leaves of at most 20 registers, commit 49b412b) is a
different base. The same edit list applied to it unchanged
(``make psc_tile-metal-eco ECO=scan_link_hold NUM_CORES=4``: 14 edits on 6
nets, 2 spares used, no router violation after the last pass), and
``signoff run signoff/psc_tile_eco.toml --only frozen,slack,goals -j 2``
(``build/signoff/eco-r20-try``) gave::

   PASS  frozen       5 of 5 items passed, 69 s
   PASS  slack        30 of 30 items passed, 361 s
   ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
   figures: period_ns=0.6734 setup_slack_ns=0.01964 hold_slack_ns=0.005172

The goals item errs only because ``--only`` left out the layout group that
measures the die area. Setup (+19.6 ps) and hold (+5.2 ps) equal run 20's
own: on this base the two scan links that the change pads are not the worst
hold endpoints, so the change leaves the worst hold where it was. The whole
sign-off of the change on this base has not been run.
