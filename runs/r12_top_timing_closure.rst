Run 12: top timing closed at sign-off
=====================================

Run 11 left the top 12.7 ps short of setup at SS on the result bus and
3.2 ps short of hold at FF at the tiles' mask inputs, with ``clk`` reaching
the tiles' flops about 655 ps after the pin against 640. Run 12 is the
layout of commit 5f54d03. The RTL is unchanged and the changes are in the
flow. The tile, built from the same files as in run 10, signs off again with
the same slack and power, now on a GDS merged by KLayout
(``scripts/gds_merge.py``), as is the top's.

Causes and fixes
----------------

The result bus crosses the die in two register stages. The placer keeps
each bit of the spine register next to its slice's SRAMs, so for slice 0
the second stage runs about 650 um to the east port register, with 120 ps
of clock to output from an RVT SDFHx2 at its start. The 1,024 registers of
both stages are now LVT scan flops (``lvt_registers``), which take about
30 ps off the clock to output at SS, and the repair may use LVT scan flops
elsewhere at the top. The tile keeps RVT flops.

The trunk's BUFx12f buffers are now LVT. The insertion of ``clk`` fell from
about 655 ps to 578 ps at SS, and the top's registers follow the tiles'
leaves through the latency buffers as before.

The first build with these changes missed setup by 10.7 ps on 930 drain
inputs. Each path carried up to three hold buffers from the repair after the
clock tree, where the top's registers still ran about 45 ps ahead of the
tiles' leaves, since their latency is matched only on the global routes. At
the top, hold repair now waits for that stage (``hold_repair_after_latency``).

Sign-off's timer read the trunk to tile 8 about 13 ps slower than the flow's
at FF (the two parasitic files agree within 1%), so the routed repair aims
18 ps above hold and 5 ps above setup. Shift mode had one hold miss of
14 ps on a chain link from the register block into the spine, which the
functional constraints time across the divided clock. A new routed stage
(``flow/top/shift_eco.tcl``) repairs hold on the scan inputs alone with the
shift constraints; a first version that also took the ports and the data
pins padded the drain inputs by 120 ps and lost 94 ps of functional setup.

The routed repair then stopped 0.1 ps short of hold at two of tile 8's
drain inputs at sign-off. The last stage (``flow/top/hold_eco.tcl``) puts
one buffer in front of each pin whose hold is under 1.5 ps and whose setup
can take the buffer's 28 ps at SS, eight pins here, and routes the two nets
of each again. Its first version picked its pins from the router's
extraction alone, in which the tile clocks came out 110 ps early; it now
reads the extraction back from a SPEF, as the finish stage does.

Figures
-------

Sign-off output folders: ``top-slack-r12h`` (slack and electrical) and
``psc_top`` (the whole run, ``signoff run signoff/psc_top.toml -j 8
--record``, alone on the machine), with the tile's whole run in
``psc_tile`` (``-j 6``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup at SS, sign-off (ps)
     - -12.7, 24 endpoints
     - +1.8
   * - hold, all modes and corners, sign-off (ps)
     - -3.2 at FF, 66 endpoints
     - +0.2
   * - setup at SS / hold at FF, CI gate, one corner a session (ps)
     - -10.1 / +1.7
     - +7.9 / +0.6
   * - ``clk`` insertion at SS, registers (ps, at most 640)
     - about 655
     - 476.7 to 577.7, spread 101.0
   * - ``clk_reg`` insertion at SS (ps, at most 760)
     - 712 to 742
     - 509.6 to 543.1
   * - router DRC markers after the last routed stage
     - 0
     - 0
   * - cell area with the macros (um2)
     - 95,421
     - 95,479
   * - Vt mix of the top's own cells, routed
     - 62.2% RVT, 24.7% SLVT (run 10)
     - 68.8% RVT, 13.3% LVT, 17.9% SLVT

The whole sign-off of this layout ended SIGNOFF FAIL with 28 checks passed
and one in error (``runs/excerpts/r12_psc_top_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 426 s
    PASS  ir           2 of 2 items passed, 1683 s
    PASS  mutants      2 of 2 items passed, 4530 s
    PASS  drc          3 of 3 items passed, 6176 s
    ERROR routing      5 of 6 items passed, 8426 s
            error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out); see build/signoff/psc_top/routing/tile21-1.log
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL psc_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The routing check's window tile21-1 stopped at its 30-minute time-out as in
run 10, this time with nothing else on the machine, so load was not the
cause. The other five items of the check passed; whether the window's rules
item would pass is not known. ``patience = 3`` is now set in
``signoff/psc_top.toml`` for the next run, and the item stands in
``signoff/pending``. Every other check passed, among them slack, ir (static
drop), drc, lvs, equiv, gatesim, clocks, electrical and mutants, which now
catches all 50 mutants drawn (30 of 30 and 20 of 20). The tile's own whole
run passed (SIGNOFF PASS, 27 checks, ``runs/excerpts/r12_psc_tile_signoff.txt``).

The recorded power rose from 337 mW (run 10) to 503 mW. The difference,
166 mW, is the tiles' 16 x 10.37 mW, which sign-off now counts because the
tile's own run had finished before the top's; in run 10 it had not. The
margins are thin: 1.8 ps of setup and 0.2 ps of hold.

Flat timing
-----------

Flat timing of the top with all 16 tile netlists and their parasitics
(``make flat-timing``) fails on port paths: the drain inputs miss setup at
SS by up to 14.0 ps (TNS 15.8 ns) and the result outputs miss hold at FF by
up to 5.0 ps (4.7 ps in shift). Between registers the flat view passes:
setup +6.9 ps at SS and hold +6.9 ps at FF. The port budgets count from the
mean clock arrival of all registers, which in the flat view are mostly the
tiles' 98,000 flops. Their leaves sit after the top's own registers, on
which the hierarchical view's mean rests, so every port budget moves by the
difference:

.. list-table::
   :header-rows: 1

   * - mean late arrival of ``clk``, flat (ps)
     - SS
     - FF
   * - top's registers
     - 552.9
     - 302.9
   * - tiles' flops
     - 577.8
     - 339.5

This is open. The global route stage matches the top's registers to the
tiles' leaves as their timing views give them, which falls 25 ps short at
SS. Matching to the flat leaf arrival is the next step.

Picture
-------

``r12_top_routed.png`` shows the routed top from its final DEF (OpenROAD's
``save_image``, ``make psc_top-picture-routed``), scaled to 1,600 pixels
wide with 64 colours.

.. image:: r12_top_routed.png
