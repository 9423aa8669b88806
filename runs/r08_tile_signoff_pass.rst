Run 08: tile signed off
=======================

Run 04 left gate-level simulation as the tile's one open check. Every run
stopped before reset had acted, for two reasons:

* The spine's RTL assertions used ``disable iff (!core_rst_n)``, and the
  registered core reset can power up high, so the first edge checked a
  random or all-ones state (``a_count_bound``, ``a_credit_bound``).
* From all ones, the bench judged AXI responses at edge 1, before the
  register domain's reset had acted.

Each assertion now checks on the edge after its attempt starts (``1'b1 |=>``),
when the registered reset is already low, and the bench judges AXI responses
only once it judges the other outputs. Neither change touches the design's
logic; the RTL bench still passes all eleven runs. The tile's layout is the
one of run 04.

We removed the tile's pending row and ran the whole sign-off::

  signoff run signoff/psc_tile.toml -j 4 --out build/signoff/psc_tile

  PASS  gatesim      22 of 22 items passed, 1088 s
  PASS  ir           2 of 2 items passed, 1025 s
  PASS  slack        30 of 30 items passed, 328 s
  PASS  lvs          7 of 7 items passed, 71 s
  PASS  drc          3 of 3 items passed, 1093 s
          note: the deck ran on 36 of the die's 60 windows; --seed draws others
  SIGNOFF PASS psc_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 08
   * - verdict
     - OPEN (gatesim)
     - PASS
   * - gate-level runs passing
     - 0 of 22
     - 22 of 22
   * - setup WNS at SS (ps)
     - 18.9
     - 18.9
   * - hold WNS at FF (ps)
     - 6.8
     - 6.8
   * - IR drop (%)
     - 0.37
     - 0.37
   * - power on the workload (mW)
     - 10.37
     - 10.37

``r08_psc_tile_layout.png`` shows the routed tile from its final DEF (OpenROAD
``read_def`` and ``save_image``), the drain lanes at the south edge and the
bank pipelines at the north.

.. image:: r08_psc_tile_layout.png

Not checked by this run: the DRC deck covered 36 of the tile's 60 windows,
as the command draws them. The tile's figures at the top (flat timing with
the top's parasitics) wait for a routed top.
