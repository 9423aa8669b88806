Run 19: both levels signed off from a clean checkout
====================================================

Run 19 is ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone
of commit 76e17f8, with its ``build`` link pointing at an empty folder. It
built the tile and the top from RTL to GDS, ran sign-off on the tile and then
on the top, each level's whole run with nothing else on the machine, and
then the project's own checks. Every part passed and make exited 0. The
layouts are those of run 18, since the flow repeats exactly at four threads.

Verdicts
--------

::

   SIGNOFF PASS psc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The full lists are in ``runs/excerpts/r19_psc_tile_signoff.txt`` and
``r19_psc_top_signoff.txt``, and ``runs/signoff.csv`` holds the recorded
figures. The tile's run took 28 minutes, power and IR drop being the last,
and the top's 64 minutes, with DRC the last at 3,842 s and the routing check
at 1,257 s.

.. list-table::
   :header-rows: 1

   * - figure
     - psc_tile
     - psc_top
   * - setup at SS, func / shift (ps)
     - 19.1 / 1,790.5
     - 8.2 / 2,331.3
   * - hold, worst over modes and corners (ps)
     - 6.6 (FF)
     - 2.5 (FF, both modes)
   * - static IR drop, VDD / VSS
     - 0.38% / 0.38% (limit 1%)
     - 1.37% / 1.63% (limit 2%)
   * - power on the workload
     - 10.34 mW
     - 502.2 mW, the 16 tiles and 32 SRAMs included
   * - DRC, LVS
     - 0 violations, 0 shorts and opens
     - 0 violations, 0 shorts and opens
   * - mutants caught
     - 50 of 50
     - 50 of 50
   * - routing check
     - 6 of 6 items, 356 s
     - 6 of 6 items, 1,257 s

Own checks
----------

The lines are in ``runs/excerpts/r19_own_checks.txt``:

* Scan shift through all 100 chains of the routed top (96 tile chains of
  1,026 flops, three top chains of 837 that invert and one of 836), and
  through the six chains of the tile alone: SCAN SHIFT PASS.
* Four-state reset check on the RTL, three reset orders: RESET CHECK PASS.
* Flat timing of the top with all 16 tile netlists, worst setup / hold:
  func SS 5.3 / 29.6 ps, func FF 145.1 / 6.8 ps, shift SS 2,346.9 / 29.6 ps,
  shift FF 2,583.7 / 6.8 ps. All four pass.
* Clock insertion and skew, flat, at SS: ``clk`` 510.8 to 589.3 ps over
  101,726 flop pins (limit 640 ps), spread 78.5 ps (limit 120 ps), at most
  216.9 ps inside a tile (limit 380 ps); SRAM clock pins 471.6 to 532.1 ps;
  ``clk_reg`` 527.8 to 570.9 ps (limit 760 ps), spread 43.1 ps. The tile
  alone: 211.3 to 246.6 ps, spread 35.3 ps (limit 60 ps).
* Utilization of the tile: 64.18% placed and 67.88% routed, against 68%.
* Vt mix: tile RVT 85.1%, LVT 10.3%, SLVT 4.6%; top RVT 67.3%, LVT 12.7%,
  SLVT 20.0% (limits: RVT at least 35%, SLVT at most 32%).
* Floorplan and scan targets of the top: 17 of 17 items pass.
* Equivalence of each level's routed netlist with its RTL: EQUIVALENT.

What the release commit changes
-------------------------------

The commit that carries this record differs from 76e17f8 in documents, run
records, the routed picture's size and the hand-off scripts only; no input
of either level's flow or sign-off changed (``git diff --stat 76e17f8`` over
``flow/scripts``, ``flow/tile``, ``flow/top``, the level make files,
``constraints``, ``rtl``, ``tb``, ``model``, ``signoff`` and the tool set-up
lists only ``flow/top/picture_routed.tcl`` and the first-line comment of
``tb/psc_tb_pkg.sv``).

Hand-off
--------

``make -j 4 NUM_CORES=1 handoff`` and ``make -j 4 handoff-check`` then ran
in the same checkout, updated to the commit with the hand-off scripts, with
nothing else on the machine. They rebuilt no layout. The hand-off build wrote
30 files and ``SHA256SUMS`` into ``build/handoff``, the GDS, LEF, Liberty at
SS, TT and FF, netlist, scan chain list, SPEF, the SDC of each mode at each
corner and the Vt mix of both levels, and the read-back passed all 15 of its
sessions (the Integration notes list the files).

Timing views against netlists
-----------------------------

``make -j 3 handoff-compare handoff-compare-negative`` ran later in a fresh
clone of b462d56, where it first rebuilt the hand-off views from the same
layouts. Each level's view, timed as one cell under the hand-off functional
constraints, must not read any port's slack more than 2 ps above the
netlist's with its parasitics (``runs/excerpts/r19_view_comparison.txt``)::

   PASS psc_tile slow view: 1398 port slacks compared, 0 ports not compared; the view reads from -16.1 ps (sram_rdata[63] hold) to +1.0 ps (scan_out[0] hold) against the netlist, 1 more than 2.0 ps under it
   FAIL psc_top slow view: 1 read more than 2.0 ps over the netlist; 9626 port slacks compared, 75 ports not compared; the view reads from -4.9 ps (res_req hold) to +2.6 ps (cfg_rst_n hold) against the netlist, 1 more than 2.0 ps under it
   PASS psc_top fast view: 9626 port slacks compared, 75 ports not compared; the view reads from -2.4 ps (res_req hold) to +1.3 ps (cfg_rst_n hold) against the netlist, 1 more than 2.0 ps under it
   PASS negative zero_hold: drain_lane[0] hold 99.35 19.02 +80.33

The tile passes at both corners. The top fails at SS on ``cfg_rst_n`` hold,
which reads 50.0 ps in the view and 47.5 ps in the netlist. Traced, the
view's clock side of that check is 8.0 ps shorter than the netlist's and the
driving cell's delay into the input 5.4 ps shorter, and we have not found
why the clock side differs. The miss stays listed, and the Integration notes
tell the chip team to take 2.6 ps off that input's hold in the view. The
75 ports not compared are the top's AXI ports, whose budgets are on
``clk_reg``. Another 71 ports are left out because the netlist does not
connect them: drain tag bits 9 to 13, AXI write data above bit 7, strobe
bits 1 to 3 and address bits 1 and 0. The
tolerance of 2 ps was set from the earlier one-off comparison (within
0.9 ps), before this run. The first version of the check also failed on
views that read low, and ``sram_rdata[63]`` of the tile reads 16.1 ps low on
hold at SS. Such ports are now counted, not failed, since they cost the
chip margin and hide nothing.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 8`` then ran on each level in
the same checkout, the tile alone and the top beside a CI run. The last
lines (``runs/excerpts/r19_psc_tile_release.txt`` and
``r19_psc_top_release.txt``):

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 5062.1, recorded as 5334 (within 107)
   SIGNOFF FAIL psc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's one failure is ours, not the design's. The ``--record`` run had
written run 19's figures into that checkout's ``runs/signoff.csv``; the copy
was then reset to the committed file, which still held run 12's figures,
before the checkout was updated, and the release run compared against it.
The committed ``runs/signoff.csv`` now holds run 19's figures (cell area
5,062.1 um2).

Both levels' ``--release`` runs were then repeated in a fresh clone of
commit cca8c03, on the same layouts (the flow's inputs are unchanged since
76e17f8, so make rebuilt nothing), the top with ``-j 8`` and the tile beside
it with ``-j 4``. Both passed, the top's ``record`` included
(``runs/excerpts/r19_release_cca8c03.txt``)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run took about 52 minutes and the tile's about 33.

The same runs were repeated on commit b462d56, which adds the view
comparison and the document fixes, again in a fresh clone on the same
layouts, and both passed (``runs/excerpts/r19_release_b462d56.txt``)::

   SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS psc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tag ``v1.0`` is on the commit that records them. Between b462d56 and that
commit only documents, run records, ``tools/README.rst``, a log excerpt in
``tools/logs`` and a comment in ``flow/handoff/compare.tcl`` changed.

Note added on 2026-12-23: a fresh clone of the repository shows no tag.
Release 1.0 is commit 865191d, as the README's table of releases gives it.

Release 1.0.1
-------------

Release 1.0.1 corrects the hand-off on the same layouts. Nothing that
sign-off reads has changed, so the sign-off above stands for it.

**Flow comment.** ``flow/top/settings.tcl`` said that the result-bus
registers are LVT; the comment now says that the scan swap makes them LVT
and repair may swap them back (585 of 1,024 are RVT). The settings file is
an input of every top stage, so ``make psc_top-final NUM_CORES=4`` in a
fresh clone of commit 308123f, with the tile's results and the top's
synthesis copied in, ran the top again from the floorplan (about 7 minutes).
``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``,
``5_2_route.odb`` and ``3_3_place.def`` came out byte for byte equal to run
19's (SHA-256), and the GDS, whose inputs were unchanged, was not rebuilt.

**Power by part.** ``make power-breakdown`` reads sign-off's
``power/instances.tsv`` and figures of both levels. Run 19, on the workload
at TT, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - ``psc_top``
     - ``psc_tile``
   * - clock tree (sign-off's clock group)
     - 6.78
     - 2.33
   * - registers (sequential group)
     - 5.43
     - 5.80
   * - hold buffers
     - 3.26 (11,631 cells)
     - 0.19 (994)
   * - repair buffers
     - 7.67 (7,570)
     - 0.13 (502)
   * - port buffers
     - 1.49 (4,763)
     - 0.24 (701)
   * - logic
     - 2.07
     - 1.65
   * - own cells
     - 26.70
     - 10.34
   * - 32 SRAMs: view 262.05, added 48.00
     - 310.05
     -
   * - 16 tiles at their own run's 10.34
     - 165.45
     -
   * - sign-off's ``power_mw``
     - 502.20
     - 10.34
   * - with each SRAM at 1.5 mW alone
     - 240.15
     - 10.34

The SRAM view's internal power gives 8.2 mW an instance on the workload,
and sign-off adds the specification's 1.5 mW to it (``[power] macro_mw`` in
the locked limits), so the block draws about 240 mW by the specification,
not 502 mW. The top's own cells draw 27 mW, most of it in the clock tree and
the repair buffers of the long result-bus and spine wires; the runs 10 and
11 records, which put the power in those cells, have dated notes. Sign-off's
IR drop is computed at 502 mW and is pessimistic. The only way in the
project's own configuration to count the SRAMs at 1.5 mW alone would be a
timing view of the SRAM without its power, which is a copy of a kit file,
so it was not done; the locked limit stays, since the higher figure errs on
the safe side for the drop. ``scripts/power_breakdown.py`` fails when its
parts do not add up to sign-off's totals or a named macro is not in the
table; it was seen to fail on a made-up macro name.

**Timing views.** The top's view read ``cfg_rst_n`` hold 2.6 ps above the
netlist at SS. Traced at SS with no driving cells, in the view writer's own
timer, the view's hold table equals the netlist's timing at the grid points
tried (clock and data slews of 0, 80 and 160 ps at the pins, exactly) and at
run 19's own slews (136 and 120 ps, within 0.2 ps), and the clock reaches
the capturing register at 516.42 ps whether the netlist is read from the
database or from Verilog. The sign-off timer gives 518.00 ps. Along the
``clk_reg`` path the two timers agree within 0.1 ps on every slew but one,
the rising slew at the register clock select's output, the clock's source
(25.45 ps against 32.49 ps); with that slew assigned in the view writer's
session, it gave 518.05 ps. The rest of the 2.6 ps, about 0.9 ps, comes from
the driving cells, which the wrapper drives into the view's lumped pin
capacitance and the netlist into the routed net. The view session now takes
the sign-off timer's slews at each generated clock's source
(``flow/handoff/clock_slews.tcl``). Neither open timer could write the view
instead: both leave every ``clk_reg`` check and arc out of it.

``make handoff-compare`` now also compares the AXI ports, with their
``clk_reg`` budgets moved onto ``clk`` in the wrapper (Integration notes,
Timing views). A first version added the late source latency at ``-max``,
which left every AXI slack 38.5 ps low in the view at SS (18 ps at FF), the
spread of the source path that the netlist's timer takes back; with the
early latency at ``-max`` and the late one at ``-min`` the AXI slacks agree
within 1.2 ps. Results on the new views:

.. list-table::
   :header-rows: 1

   * - level, corner
     - slacks compared
     - view against netlist
     - more than 2 ps low
   * - ``psc_tile`` SS
     - 1,398
     - -16.1 (``sram_rdata[63]`` hold) to +1.0 ps
     - 1
   * - ``psc_tile`` FF
     - 1,398
     - -8.8 to +1.2 ps
     - 1
   * - ``psc_top`` SS
     - 9,776
     - -4.9 (``res_req`` hold) to +1.2 ps (``s_axi_awvalid`` hold)
     - 1
   * - ``psc_top`` FF
     - 9,776
     - -2.4 to +1.0 ps
     - 1

``cfg_rst_n`` hold now reads +0.9 ps at SS (was +2.6 ps). The negative test
fails both cases as it should: zeroing ``drain_lane[0]``'s hold checks in
the tile's fast view reads +80.3 ps, and ``s_axi_awvalid``'s in the top's
reads +113.1 ps. ``make handoff-check`` passed on the new views at every
level, corner and mode. The views carry the functional mode only, so the
shift mode is not compared.

**DRC samples.** Sign-off's DRC runs the deck on a sample of windows: 36 of
the tile's 60 and 332 of the top's 1,660. ``signoff run signoff/NAME.toml
--only drc --seed N`` drew two more samples on each level's release layout,
each with its own output folder and at most two at a time
(``runs/excerpts/r19_drc_seeds.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - verdict
     - time
   * - ``psc_tile``
     - default (run 19)
     - 36 of 60
     - pass, 0 violations
     -
   * - ``psc_tile``
     - seed 2
     - 36 of 60
     - pass, 0 violations
     - 951 s
   * - ``psc_tile``
     - seed 3
     - 36 of 60
     - pass, 0 violations
     - 878 s
   * - ``psc_top``
     - default (run 19)
     - 332 of 1,660
     - pass, 0 violations
     - 3,842 s
   * - ``psc_top``
     - seed 2
     - 332 of 1,660
     - pass, 0 violations
     - 3,393 s
   * - ``psc_top``
     - seed 3
     - 332 of 1,660
     - pass, 0 violations
     - 2,812 s

Sign-off does not say which windows a draw took, so the windows that the
three draws cover together were not counted. If the draws are independent,
about 6% of the tile's windows and about half of the top's were in none of
them. The first tile draw with seed 3 stopped without a verdict when the
session's runs were interrupted, and was run again from the start.

**From a clean checkout.** In a fresh clone of commit 9e3a1bb with an empty
build folder, ``make psc_tile-all psc_top-final NUM_CORES=4`` rebuilt both
levels, and their ``6_final.odb``, ``6_final.def`` and ``6_final.gds`` equal
run 19's byte for byte. ``make -j 3 NUM_CORES=1`` of ``handoff``,
``handoff-check``, ``handoff-compare`` and ``handoff-compare-negative`` then
passed with the figures above, in about 50 minutes in all beside other
runs.

