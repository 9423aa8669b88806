Run 25: release 1.1 from a clean checkout
=========================================

Run 25 makes release 1.1 from commit 200ff49, the head after run 24. It
changes no design or flow file: it rebuilds both levels from an empty build
folder, signs them off with one ``make signoff``, builds and checks the
hand-off, and runs the release bars of both levels.

The layouts
-----------

A fresh clone of commit 200ff49, with ``build/`` a link to an empty
folder. ``make signoff NUM_CORES=4 SIGNOFF_FLAGS="-j 8 --record"`` began at
04:58 UTC and first built both levels from RTL to GDS, the tile in about 2
minutes and the top in about 15 (GDS written at 05:16). Their final database, netlist and GDS
came out byte for byte equal to run 24's clean checkout of commit 8b28ab3
(md5 of ``6_final.odb``, ``6_final.v`` and ``6_final.gds`` at both
levels), so every figure of run 24's layouts holds for the release.

Full sign-off
-------------

``make signoff`` ran each sign-off alone on the machine, one after the
other, the tile first, so that the top's ``levels`` check and its power
read the tile's run from the same folder. The verdicts
(``runs/excerpts/r25_make_signoff_verdicts.txt``)::

   SIGNOFF PASS psc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS psc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS psc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, ps unless named
   :header-rows: 1

   * - figure
     - ``psc_tile``
     - ``psc_top``
   * - setup at SS
     - +19.6
     - +2.8
   * - hold, worst over modes and corners
     - +5.2
     - +7.0
   * - power on the workload, mW
     - 10.22
     - 500.44 (the 16 tiles by the tile's run)
   * - cell area, um2
     - 3,407.0
     - 5,323.1 (the top's own cells; sign-off's count)
   * - run time, minutes
     - 29
     - 69

Each ``--record`` run wrote its figures into that checkout's
``runs/signoff.csv``, and the file came out equal to the committed one,
which run 24 had written: no figure moved.

Margins against release 1.0
---------------------------

The sign-off slacks are run 24's (tile: run 20's), on the same paths:

.. list-table:: Worst slack at sign-off, ps
   :header-rows: 1

   * - figure
     - release 1.0 (run 19)
     - release 1.1 (run 25)
     - worst end in run 25
   * - top setup at SS
     - +8.2
     - +2.8
     - ``drain4_data[264]`` into ``u_tile_08/drain_lane[136]``
   * - top hold
     - +2.5
     - +7.0
     - ``u_regs.port_enable[3]`` to ``u_spine.stall_event``, shift at FF
   * - tile setup at SS
     - +19.1
     - +19.6
     - ``leaf_merge_q[2]`` to ``link[159]``
   * - tile hold
     - +6.6
     - +5.2
     - ``g_middle[0].u_node.slot_write_q[0]`` to the scan input of
       ``u_root.g_position[1].u_slot.g_entry[2].entry[30]``, func at FF

The two smaller margins keep the causes that their runs found. At the
top, the drain inputs into the tiles are budgeted from the top registers'
mean clock arrival, which the routed repair trims to about 5 ps after the
tiles' flops, and the setup stage stops at its 3 ps aim
(``runs/r24_signoff.rst``, Margins against release 1.0). In the tile, more
ends missed hold behind the clock tree, and the hold repair had less room
once the spares counted within the 68% utilization
(``runs/r20_spares.rst``).

Metal-only ECOs
---------------

``make signoff`` then applied each committed change to its level's routed
database (``eco/port_scan_link_hold`` at the top, ``eco/scan_link_hold`` in
the tile), signed off the changed level with its ECO configuration and
shifted every chain of the changed netlist:

.. list-table:: ECO sign-off, frozen check and timing
   :header-rows: 1

   * - figure
     - ``psc_top_eco`` (``port_scan_link_hold``)
     - ``psc_tile_eco`` (``scan_link_hold``)
   * - frozen: ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``logic``
     - 0 changes each
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 3
     - 6
   * - setup at SS, hold (worst), ps
     - +2.8, +7.0 (as the base)
     - +19.6, +5.2 (as the base)
   * - scan shift of the changed netlist
     - pass
     - pass
   * - run time, minutes
     - 65
     - 22

The top's ECO ran for as long as the top's own run: the changed database
is signed off in full, not by difference.

Own checks
----------

The own checks that ``make signoff`` runs after the sign-offs all passed
(``runs/excerpts/r25_make_signoff_verdicts.txt``):

* tile: utilization 67.95% routed against 68%; Vt mix RVT 86.8%, SLVT
  5.3%; 174 spares in 6 clusters, 1.03%, farthest cell 28.4 um from a
  cluster; scan shift through all six chains; clock insertion 213.4 to
  257.5 ps at SS (spread 44.0 ps, at most 60); equivalence of the routed
  netlist with the RTL;
* top: floorplan and scan targets (17 items, among them 16 tiles, 32 SRAMs,
  channels of 3.456 um, 100 chains each in one partition, longest top
  chain 837 flops); the four-state reset check in three orders of reset;
  scan shift through all 100 chains; clock insertion of ``clk`` 495.2 to
  580.5 ps at SS (spread 85.3 ps; 222.2 ps at most inside a tile) and of
  ``clk_reg`` 572.8 to 616.3 ps; equivalence; 1,090 spares in 66
  clusters, 2.61%, farthest cell 38.5 um; Vt mix RVT 71.2%, LVT 10.3%,
  SLVT 18.5%;
* flat timing of the top with all 16 tile netlists and their parasitics:
  func setup +5.5 ps at SS, hold +6.3 ps at FF; shift hold +22.7 ps at SS
  and +6.3 ps at FF.

The whole command, from the empty folder, ended at 08:32 UTC, 3 hours
34 minutes after it began. Its exit status was not kept; its log holds no
FAIL and no error from make, which the target prints when any part
fails.

Hand-off
--------

In the same checkout, after ``make signoff`` and beside the two release
runs below, ``make NUM_CORES=1 handoff``, ``make handoff-check``,
``handoff-check-negative``, ``handoff-compare`` and
``handoff-compare-negative`` ran one after the other, each with exit status
0 (``runs/excerpts/r25_handoff.txt``):

* ``handoff`` wrote the 32 files in 20 minutes, and their ``SHA256SUMS``
  equals run 24's line for line, so the views, constraints, chain lists,
  Vt mix and spare lists are those that run 24 read back and compared;
* ``handoff-check`` passed both levels at each corner and mode, both GDS
  read-backs, both spare lists (174 and 1,090 spares, each found in the
  netlist with its cell and nets) and the checksums;
* ``handoff-check-negative`` saw each of its four broken copies fail (a
  pin missing from a view, a port that the constraints name and the
  netlist lacks, a missing parasitics file, a changed spare tie net);
* ``handoff-compare``: the tile's views read -16.3 to +1.2 ps at SS and
  -9.3 to +1.6 ps at FF against the netlist; the top's -4.9 to +1.1 ps at SS
  and -2.4 to +0.3 ps at FF, every budgeted port compared; none reads more
  than 2 ps above the netlist;
* ``handoff-compare-negative`` saw both views with a zeroed hold fail.

Release bars
------------

In the same checkout, after ``make signoff``, the release bars ran on both
levels side by side, with the hand-off beside them:

* ``signoff run signoff/psc_tile.toml --release -j 4 --out
  build/release/psc_tile``, in a folder of its own so that the top's
  ``levels`` check and power kept reading the recorded tile run in
  ``build/signoff/psc_tile``; 35 minutes
  (``runs/excerpts/r25_psc_tile_release.txt``);
* ``signoff run signoff/psc_top.toml --release -j 8``, into
  ``build/signoff/psc_top``, whose recorded run's report had been copied
  aside; 59 minutes (``runs/excerpts/r25_psc_top_release.txt``).

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``record`` checks compared the figures with the ``runs/signoff.csv``
that the recorded runs had just written, which equals the committed file.
Release 1.1 is commit 200ff49. The commit that records it changes only
documents and run records.

Not done in this run: the ECO configurations were not run with
``--release`` (the release is of the base layouts, and the ECOs are run
records of the stage); no DRC sample beyond sign-off's own window draw was
taken.

CI
--

``.ci/run`` in a fresh clone of commit 589c5ea, which records this run and
changes only documents and run records after 200ff49, with an empty
environment apart from the tools' paths: 15 of 15 steps passed in
29.4 minutes.
