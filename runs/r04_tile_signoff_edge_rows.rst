Run 04: tile sign-off, static drop on the edge rows
===================================================

Once the top's testbench passed, we ran the whole sign-off on the layout of
run 02 (``signoff run signoff/psc_tile.toml -j 3``). The testbench, coverage
and mutants passed through the top, with the tile tested in place as
``dut.u_tile_00`` to ``dut.u_tile_15``. Two checks failed::

  FAIL  ir           0 of 2 items passed, 1014 s
          fail drop/VDD: 5.214 % (at most 1), 36.5 mV at input635 (0.567, 112.59)
          fail drop/VSS: 3.6773 % (at most 1), 25.7 mV at hold2113 (42.795, 0)
  FAIL  gatesim      0 of 22 items passed, 1162 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          %Error: psc_spine_slot.sv:118: Assertion failed in
          psc_tb.dut.u_spine.u_root.g_slot[0].u_slot.a_count_bound

Static drop
-----------

Over the whole tile the drop stayed under 2.6 mV, except on the rail along
the north edge (VDD) and the one along the south edge (VSS). The voltage
file shows that each of these is joined to the straps by a single via stack,
at the east end for VDD and at the west end for VSS, and carries the current
of its row along M1 and M2 for 45 um. The rails of the first and last rows
lie on the die edge, because the core fills the die, and the power grid fits
no via from M2 to the M5 straps there. Extending the straps to the die edge
did not add one. Insetting the core by one row at each edge gave 18 vias on
the edge rails, but lifted the utilization of the routed tile to 68.25%, over
the floorplan's 68%.

We kept the outline and the core, and placed blockages over the first and
last rows, between their taps, so that they hold no logic. The blockages are
removed before fill, so both rows still get their fill and decap cells. The
change is in ``flow/scripts/floorplan.tcl`` and ``flow/scripts/finish.tcl``,
and the tile was rebuilt from its floorplan. The two rows (0.5% of the core)
count in the utilization but hold only taps and fill: the other 415 rows hold
3,433 um2 of cells in 5,034 um2, or 68.2%. Note that this is over the
floorplan's 68% if the target is read for the rows that take logic.

Gate-level simulation
---------------------

Every gate-level run stops at time 0, before reset has acted, on assertions
of the spine's RTL (``a_count_bound`` in ``psc_spine_slot``,
``a_credit_bound`` in ``psc_spine_credit``). Their ``disable iff`` uses
``core_rst_n``, a register that can power up high, so a random start state
fires them. From all ones the testbench also reports AXI responses at edge 1
(``bvalid high with no write outstanding``). These are faults of the spine's
RTL and of the testbench, which we have reported and left unchanged. The runs
never get past them, so the tile's netlist is untested by gate-level
simulation. The check is listed in ``signoff/pending``.

Result
------

The rerun (``signoff run signoff/psc_tile.toml -j 3 --record``) gave SIGNOFF
OPEN, with 25 checks passed and gatesim open::

  PASS  ir           2 of 2 items passed, 1150 s
  OPEN  gatesim      0 of 22 items passed, 1247 s
  SIGNOFF OPEN psc_tile (not signed off): 25 passed; open: gatesim

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drop VDD, VSS
     - 5.21%, 3.68%
     - 0.36%, 0.37%
   * - setup WNS at SS (ps)
     - 21.8
     - 18.9
   * - hold WNS (ps)
     - 6.8
     - 6.8
   * - power on the workload (mW)
     - 10.75
     - 10.37
   * - cell area (um2)
     - 3387.6
     - 3403.0
   * - utilization, whole core
     - 67.57%
     - 67.88%
   * - clock latency at SS, skew (ps)
     - 246, 31
     - 228, 14
   * - global route overflow, DRC markers
     - 0, 0
     - 0, 0

The worst setup path moved to the bank pipeline, ``g_bank[3].u_bank.chain_q``
to ``g_bank[3].u_bank.sum[26]``. The project's own checks were run again on
the new layout. The equivalence check passed, all six chains of 1,026 flops
shift exactly, and the tree measures 212.9 to 248.2 ps with 35.3 ps of spread
at SS, and 109.1 to 130.8 ps with 21.8 ps at FF.

Not checked: gate-level simulation of the tile, as above. DRC ran on 36 of 60
windows. The IR drop is static, at the typical corner, fed over the tile's own
M6 pins, and leaves out the top's share of the drop.
