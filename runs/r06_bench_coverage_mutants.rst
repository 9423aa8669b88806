Run 06: bench, coverage and mutants on the RTL
==============================================

We ran the sign-off command's function checks on the top's RTL with the
eleven bench runs::

  signoff run signoff/psc_top.toml --only bench,coverage,mutants --out build/signoff/tb-check

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the bench changes
   * - bench
     - 14 of 14 items, 37 s
     - 14 of 14 items, 42 s with the build
   * - coverage
     - one branch missed (a clear request dropped while the engine waits)
     - 436 of 436 lines, 143 of 143 branches
   * - mutants, all modules
     - 30 of 30 caught
     - 30 of 30 caught
   * - mutants, control logic
     - 18 of 20 caught (bar 14)
     - 19 of 20 caught

The bench figures are 8000 merged and 2000 distinct vectors per 1,000
cycles, seven edges from the last drain to an accepted read without
collisions, and 13 with two rows of one bank at the root.

Survivors
---------

Mutant 106 held the clear engine's ``clear_active`` high in its done state,
which started a second clear while the request was still seen high. Its only
effect at the pins in simulation was one more edge of low readies after the
clear. The interface now bounds an idle block's clear at 140 edges, and the
bench checks that bound (138 measured) and that ``BUSY`` never rises again
without a write. The mutant is now caught.

Mutant 108 holds one slot entry's write enable high in the tile, so that the
entry takes the link's data on every edge at which the write pointer names
it. That only matters while the slot is full and its head is that entry. The
bench now fills every middle slot to its depth of 10 and holds it, and the
sums stay right, but the mutant survives. In our probes the slot of middle
node 1, position 3 is served at one fixed point of its node's rotation, and
the ready logic refills it on exactly that cycle, so it is never full for two
edges in a row, which the mutant needs. We did not prove this; it stays a
survivor within the bar.

The RTL change of run 07 (the per-node priority pointer) moves that rotation,
so the draw will be run again against it.

Not checked
-----------

* Gate-level simulation fails in every run at time 0, before reset acts:
  the spine's RTL assertions check the random start state, and the bench
  judges the AXI responses at edge 1. Both are listed in signoff/pending.
* Counter wrap at 2\ :sup:`32` and scan mode are not simulated by the bench.
