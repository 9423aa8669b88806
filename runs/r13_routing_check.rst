Run 13: sign-off routing check within its time
===============================================

In runs 10 and 12 the sign-off ``routing`` check stopped with an error: its
window ``tile21-1`` had not finished after 30 minutes, the second time with
nothing else running. Run 13 is the layout of commit 88efc0d, whose tile
abstract carries whole-layer blockages on M1 to M4. Its routing check passed
all six items in 632 s.

What the check does
-------------------

The check reads the routed DEF back into a fresh session and runs the
router's rule check over the die in five vertical strips, one after the
other, on four threads. It first tiles the strips 17 um apart. Where a strip
reports markers, it checks that strip again at a 21.3 um tiling, since a
bare check reports false markers at its tile edges. In run 12 every strip
but one had markers at 17 um (56 in all, 53 of them 2.0 um from an edge of
its tiles), so almost the whole die was checked twice. The first
pass took 14 to 21 minutes a strip. ``tile21-1`` is the second strip at
21.3 um, x from 187.9 to 371.3 um over the full height: tiles 4 to 7 and the
SRAMs of slices 2 and 3 above them.

Where the time went
-------------------

We split that window into four tile-wide columns, each in two parts (the
tile row, y up to 115 um, and the channel and SRAM row above it), and timed
the same rule check on each in OpenROAD on two threads, on the routed top of
run 12:

.. list-table::
   :header-rows: 1

   * - column (x, um)
     - tile row, run 12 abstract
     - tile row, whole-layer blockages
     - channel and SRAM row
   * - 187.9 to 233.8
     - 1,392 s
     - 26 s
     - 139 s
   * - 233.8 to 279.6
     - 1,416 s
     - not run
     - 123 s
   * - 279.6 to 325.4
     - 1,059 s
     - 19 s
     - 100 s
   * - 325.4 to 371.3
     - 1,296 s
     - not run
     - 118 s

Nearly all the time was spent over the tiles, where the top has no cells and
only its supply straps and a few M7 crossings. The tile's abstract carried
every routed shape of the tile, bloated by two pitches: 24,697 rectangles
on M1, 25,242 on M2, 47,971 on M3 and 21,615 on M4, about 119,500 per tile
and 478,000 in the window. The check compares these fixed shapes with each
other as well as with the top's wires. The supply vias of the halved M5, M6
and M8 pitches, the result bus and the SRAM pins were not the cause: the
channel and SRAM row, which hold all of them, took about two minutes a
column.

Fix
---

The top never routes on M1 to M4 over a tile, and its floorplan already
blocks M2 to M6 there except for a 1 um strip along the pin edges. The
tile's abstract for the top (``scripts/lef_blockages.py``, called from
``flow/tile.mk``) now blocks M1 and M2 whole, and M3 and M4 whole but for a
1 um band along the north and south edges, where the detailed blockages stay
so that the M3 pins can be reached. M5 and M6 keep their detailed shapes.
That leaves 1,289 rectangles on M1 to M4. The top routed with it as before,
and the sign-off check below found no violation.

Result
------

.. list-table::
   :header-rows: 1

   * -
     - run 12
     - run 13
   * - first pass, strip 0
     - 21 min (8 markers)
     - 55 s
   * - second pass, strip 0 (21.3 um)
     - 24 min (1 marker)
     - 71 s (0 markers)
   * - second pass, strip 1 (``tile21-1``)
     - over 30 min, stopped
     - finished
   * - whole check
     - 8,426 s, error
     - 632 s, 6 of 6 items passed

``signoff run signoff/psc_top.toml --only routing -j 8 --out
build/signoff/top-routing-r13a``, with ``patience = 3``; its only failure
was the pending row for this check, which now covers no failure and has
been removed. ``patience`` stays at 3 for the other long checks.

Not done: the markers that the first pass still finds at its tile edges were
not traced, since the second pass clears them as the check intends.
