Run 27: interface figures at the pins
=====================================

Several sentences of the interface specification gave no figure a user of
the pins could check: the all-distinct rate with no traffic named, fairness
"within a bounded time", the burst that the buffers absorb, and the first
transfers after a reset or a clear as "can rise from edge X". Run 27
measures them with a bench of its own, ``tb/psc_interface_tb.sv``, which
drives ``psc_top`` at its pins alone, on the RTL of commit 8a4733e (the
reset mends of release 1.3 included). ``make interface-figures`` runs its
25 cases, two at a time, in about 8 seconds, and writes
``build/interface/figures.txt``; the lines that the specification uses are
in ``runs/excerpts/r27_interface_figures.txt``.

Every case clears the SRAMs, sets a permutation in ``BANK_MAP``, enables all
ports, and reads all 512 rows back at the end against the bench's own sums,
so a figure never comes from a run with a wrong row. A negative case adds
one to every lane sum in a copy of the tile bank and must fail that check;
it did, with 30 rows wrong.

All-distinct rates
------------------

All eight ports hold ``valid`` on every edge, each vector with a row of its
own, over 2,000 edges after 300 edges of warm-up. The bank of each vector
follows the port:

.. list-table::
   :header-rows: 1

   * - banks that the ports send to
     - vectors per 1,000 edges
   * - ports 0 to 3 to banks 0 and 1, ports 4 to 7 to banks 2 and 3
     - 2,000.0
   * - the same order of the four banks on both middle nodes (the
       workload's, and 0213 on both)
     - 1,999.0
   * - other orders of the four banks on the two middle nodes
     - 1,982.0 to 2,000.0
   * - a random bank for every vector (seeds 1 to 3)
     - 1,970.0 to 1,974.0
   * - banks 0 and 1 on both middle nodes, by port, by leaf, alternating
     - 1,888.0, 1,850.5, 1,910.0

The root sends two vectors only while the heads of its four buffers hold
two banks. When both middle nodes send the same two banks, the heads often
hold one, and the rate falls to 1.85 a cycle at the lowest.

Fairness, bursts and edges
--------------------------

* The longest wait of a port holding ``valid`` was 7 edges in every case,
  against the 64 that the project's testbench allows. With every port
  sending distinct rows of one bank, each port got 12.50% of the vectors.
* From an empty block, all eight readies stayed high for the first 16
  edges of all-distinct traffic (128 vectors).
* After a core reset first seen high at edge k (resets of one and six
  edges), the first drain transfer was on k+2 and the first result read on
  k+3.
* A clear written at register edge W on an idle block gave its first drain
  transfer on W+138 and its first result read on W+139 in this zero-delay
  simulation. The laid-out block's register domain takes the clear's
  completion one register cycle later (PSC design plan, Registers and
  clocks), so the specification gives W+140 and W+141 at the latest.
* With ``cfg_rst_n`` first seen low at register edge R, the last drain
  transfer was on core edge R+3, with the old map and bases, and every
  ready was low from R+4. A clear running when the register reset came read
  ``BUSY`` 1 until it ended, and every row read zero after it.
* A core reset in traffic, first seen low at edge r: with merging traffic
  every row last updated up to r-9 was exact and every row from r-8 on was
  not. With collisions, rows of vectors accepted up to r-122 came out wrong,
  because those vectors still waited in a buffer. Reads accepted on r-10 to
  r-5 were returned, those on r-4 to r were discarded, and a row whose read
  on r-5 was returned kept its sum, since the clearing write was lost.
  ``res_ready`` was low at r+1.

What changed
------------

The interface specification's Rates, Clear and Resets sections, and the
integration notes, now give these edges and figures, and the README's
all-distinct row names its traffic and its lowest figure.

Not done: only the row check of the interface bench was seen to fail on a
bad input. Its checks of result timing, of ``res_data`` while ``res_valid``
is low and of the AXI4-Lite responses were never made to fail. The bench
runs in the project's simulator and not in Verilator.
