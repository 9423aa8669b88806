Run 24: clock slew at the result port, and the top signed off with spares
=========================================================================

Run 23's full sign-off failed the top on one check, ``clocks``: 71 result
data registers had up to 76.4 ps of clock slew at TT against a limit of
60 ps (``runs/r23_signoff_extraction.rst``, Full sign-off). Run 24 finds
the cause, mends it in the clock tree stage, closes the timing that the
change moved, and signs off both levels.

Cause
-----

In the routed DEF of run 23 the four leaf nets of those registers
(``clknet_leaf_165`` to ``168`` of the register tree) each drive 16 to 19
registers that lie within 27 um of one another, on their pins' rows along
the east edge (y = 47 to 73 um), but their leaf buffers stand at
x = 798 to 799 um, y = 119 to 120 um, 50 to 70 um away. The result port's
registers belong to the inclusive region of the east interface strip, and
the legalizer keeps every other cell out of a region: the tree builder's
leaf buffers, which belong to no region, were pushed out of the strip to
the nearest free rows. A slew limit at the register pins
(``-max_sink_slew 65``) left the tree unchanged, since the builder already
aimed at 33 ps where rows had room, and a limit on a sink cluster's span
would not have helped, since the clusters were compact.

Fix
---

* The top's clock tree stage (``flow/top/cts.tcl``): after the tree is
  built, a leaf buffer whose sinks all lie in one region joins that region
  and is put at their mean place before legalization. 39 leaf buffers moved
  (the result port's and the register block's).
* The shift listing (``flow/top/shift_eco.tcl``) now gives each path under
  the margin with its input pins, and the hold stage
  (``flow/top/hold_eco.tcl``) puts as many buffers as the path needs, at
  12 ps each at FF, on the first of those pins whose functional setup can
  pay 28 ps a buffer at SS. On the first build with the tree fix, one buffer
  at the branch pin of a path listed at -11.8 ps left
  ``u_regs.clear_request`` to ``u_bank_ctl.read_allow`` 0.75 ps short of
  hold in shift at sign-off; that path now gets a second buffer further
  along (``hold37741/A``).
* The setup stage (``flow/top/setup_eco.tcl``) first takes the last hold
  buffer out of each end under its 3 ps margin whose worst hold exceeds
  30 ps (``spare_hold_floor``), then resizes. With the tree fix the
  registers' clock came out so that the drain inputs into the tiles read
  down to -5.5 ps on OpenROAD's extraction, while their hold at FF was
  45 to 51 ps; resizing alone (299 cells, first build) reached +0.07 ps in
  the flow and -0.1 ps at sign-off.

The layout
----------

``make psc_top-final NUM_CORES=4`` rebuilt the top from the floorplan (the
tile is run 20's, unchanged).

* Clock tree stage: ``Leaf buffers to their sinks' region: 39``.
* Global routing: 166 tracks of overflow on 164 edges after repair; the
  router ended with no violation, as in the earlier runs.
* Routed repair: setup +5.4 ps, hold +10.5 ps on the flow's extraction.
* Hold stage: four pins padded (``rebuffer6143/A``, ``hold37741/A``,
  ``_18326_/A``, ``_25227_/A``); no functional pin under 3 ps.
* Setup stage: 342 ends under 3 ps (worst -5.54 ps,
  ``u_tile_00/drain_lane[134]``), each with 48 to 51 ps of hold; one hold
  buffer out of each, then no end left for resizing. On OpenROAD's
  extraction: setup +2.85 ps, hold +9.87 ps.
* Cell area 95,468 um2.

The clock slew of the top's own clock pins, read at TT in OpenROAD on the
final DEF with the setup stage's OpenROAD parasitics (a probe, not a
committed check; on run 23 it gave sign-off's 76.376 ps and 71 pins): worst
52.3 ps, at clock gates of the spine, and no pin over 60 ps.

Sign-off's slack item (``--only slack``, build/signoff/top-slack-r24c)::

   PASS  slack        36 of 36 items passed, 178 s
   figures: period_ns=0.6734 setup_slack_ns=0.002834 hold_slack_ns=0.006971

The worst setup is a drain input into tile 8 (``drain4_data[264]``), and
the worst hold ``u_regs.port_enable[3]`` to ``u_spine.stall_event`` in
shift at FF.

Margins against release 1.0
---------------------------

Top setup +2.8 ps against +8.2 ps; hold +7.0 ps against +2.5 ps. The setup
margin lies at the drain inputs into the tiles, as in run 23: their budget
counts from the top registers' mean clock arrival, which the routed repair
trims to 5 ps after the tiles' flops, in steps of about 20 ps and then by
the roots' Vt. The setup stage aims 3 ps and stops there. Tile setup
+19.6 ps against +19.1, hold +5.2 ps against +6.6 (run 20).

The top's metal-only ECO
------------------------

Run 23's change no longer fits this base, whose hold buffers differ. The
new change ``eco/port_scan_link_hold`` takes the worst hold endpoint that
can take a buffer. The worst of all, ``u_spine.stall_event/D`` (+7.0 ps,
shift FF), has only 22.8 ps of functional setup at SS, less than a buffer
and its wire take, so the change pads the next, the scan link from
``u_result_port.res_data[255]`` into ``res_data[257]`` (+9.9 ps at FF in
both modes), with ``spare_result_port0_bufx2_2``, 11.6 um away. The stage
reported ``Edits: 7 on 3 nets, 1 spares used`` in 20 s with no router
violation, and ``make psc_top-metal-eco-scan-shift`` shifted all 100 chains
of the changed top: pass.

``signoff run signoff/psc_top_eco.toml -D eco=port_scan_link_hold --only
frozen,slack -j 4`` (build/signoff/top-eco-r24)::

   PASS  frozen       5 of 5 items passed, 195 s
   PASS  slack        36 of 36 items passed, 354 s
   figures: period_ns=0.6734 setup_slack_ns=0.002834 hold_slack_ns=0.006971
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The three nets rerouted are the scan link, the new net and the cluster's
tie net ``spare_result_port0_low``.

.. list-table:: Timing before and after, sign-off, ps
   :header-rows: 1

   * - figure
     - base (run 24)
     - after the change
   * - setup at SS, func
     - +2.8
     - +2.8
   * - hold, worst over modes and corners
     - +7.0 (``u_spine.stall_event/D``, shift FF)
     - +7.0 (the same end, not touched)
   * - hold at FF, ``u_result_port.res_data[257]/SI``, both modes
     - +9.9
     - +37.2
   * - setup at SS, ``res_data[257]/SI``, func and shift
     - +553.6, +3,880.2
     - +491.0, +3,817.6

Full sign-off
-------------

Both levels were built with ``make psc_tile-all psc_tile-checks
psc_top-final NUM_CORES=4`` in a fresh clone of commit 8b28ab3 with an empty
build folder; the tile came out byte for byte as in run 23's clean
checkout (DEF, GDS and views), and the top as in this checkout's build
(DEF and GDS). ``signoff run signoff/psc_top.toml -j 8 --record`` then ran
alone on the machine, for 59 minutes::

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed, 3412 s
   PASS  constrained  19 of 19 items passed, 3412 s
   PASS  sdc          20 of 20 items passed, 3419 s
   PASS  drc          3 of 3 items passed, 3530 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail psc_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL psc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top's own layout, timing, constraints, function and
drawing passed: setup +2.8 ps, hold +7.0 ps, worst clock slew 43.0 ps, IR
drop 1.63%, 258,655 DRC markers only in the 15 rules that stock blocks
break too, on 332 of 1,660 windows. ``levels`` reads the tile's own
sign-off run from the same build folder, for its GDS, RTL and power, and
that clone held none: the tile's run of run 23 is in another checkout. For
the same reason the run's power, 336.9 mW, counts the SRAMs (310.1 mW) and
the top's own cells but not the 16 tiles, and it went into
``runs/signoff.csv`` with the other figures. The tile's and the top's runs
must therefore be repeated in one folder, the tile first.

The picture of the routed top, ``runs/r24_top_routed.png``, was drawn from
this layout by ``make psc_top-picture-routed``.

Hand-off and CI
---------------

On this checkout's build, which equals the clean checkout's layouts, ``make
-j 2 NUM_CORES=1 handoff`` first stopped at the tile's chain list, which
counted the tile's 12 spare flops as scan flops off every chain; the tracer
now counts spare flops whose scan input is on a tie net apart (commit
140630b). A second ``-j 2`` run stopped with no message in its log; a serial
``make NUM_CORES=1 handoff`` then wrote all 32 files. ``make
handoff-check`` passed every level, corner and mode, both GDS read-backs,
both spare lists (174 and 1,090 spares) and the checksums;
``handoff-check-negative`` saw all four broken copies fail, the changed
spare tie net among them; ``handoff-compare`` passed at both levels and
corners (Integration notes, Timing views) and ``handoff-compare-negative``
saw both zeroed holds fail.

``.ci/run`` in a fresh clone of commit 43b8f4b with an empty HOME: 15 of 15
steps passed in 27.8 minutes. Later commits change documents, run records
and the hand-off chain tracer only.

Release bars
------------

In the clean checkout of 8b28ab3, ``signoff run signoff/psc_tile.toml
--release -j 4`` gave SIGNOFF PASS with the record check passing (19 of 19
figures within 2% of ``runs/signoff.csv``). This run is also the tile's
sign-off run that the top's ``levels`` check reads in that folder.
``signoff run signoff/psc_top.toml --release --record`` was refused at
once (``CI and releases compare figures with the record; write it in a run
of your own``), so the top was run again with ``--record`` alone.

``signoff run signoff/psc_top_eco.toml -D eco=port_scan_link_hold --record
-j 6``, in the same folder after the tile's run, beside the top's recorded
run: SIGNOFF PASS, 30 checks passed, frozen with 0 cells added, removed,
resized or moved and 3 nets rerouted, setup +2.8 ps, hold +7.0 ps, power
500.4 mW on the workload (the 16 tiles counted with the tile's own run).

``signoff run signoff/psc_top.toml --record -j 8`` in the same folder,
after the tile's run: SIGNOFF PASS, 29 checks passed, ``levels`` among them
(``runs/excerpts/r24_psc_top_signoff.txt``). Setup +2.8 ps, hold +7.0 ps,
clock slew 43.0 ps at worst, IR drop 1.63%, power 500.4 mW with the 16
tiles counted by the tile's run (the first run's 336.9 mW had left them
out). ``runs/signoff.csv`` holds this run's figures. It ran beside the
top's ECO sign-off, not alone. The top's ``--release`` run has not been
made; release 1.1 is not recorded.

On this checkout's build (the same top), ``make psc_top-scan-shift
psc_top-reset-check psc_top-equiv`` then passed: all 100 chains shift, the
four-state reset check passes, and the routed top is equivalent to its RTL.
