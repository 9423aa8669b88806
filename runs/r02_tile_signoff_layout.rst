Run 02: tile sign-off of the routed layout
==========================================

We took the routed ``psc_tile`` from the make flow (``make psc_tile-all``) to
the sign-off command for the first time, with the groups that need no
testbench: logic, timing, layout and decks. The configuration
``signoff/psc_tile.toml`` gives the synthesized netlist, the final DEF and
GDS, the functional and shift modes with their SDC files, the port budgets of
the tile's SDC and the scan ports as inserted in the layout, held at
``scan_en`` = 0 for the functional comparison.

Command::

  signoff run signoff/psc_tile.toml --only logic,timing,layout,decks -j 3 \
    --out build/signoff/psc_tile-impl

Every check in those groups passed but ``power`` and ``ir``, which could not
run. Both simulate the top's workload on the tile's final netlist, and the
top's testbench did not build yet::

  ERROR power        0 of 1 items passed, 199 s
          error run: the bench does not build: %Error: tb/psc_tb.sv:7:10:
          Import package not found: 'psc_model_pkg'
  PASS  slack        30 of 30 items passed, 189 s
  PASS  drc          3 of 3 items passed, 720 s
          note: the deck ran on 36 of the die's 60 windows; --seed draws others
  SIGNOFF FAIL psc_tile (not signed off): 18 passed; failed: power, ir

The worst setup path at SS is the root's masked add, ``u_root.add_mask[2]``
to ``u_root.result[31]``, with 21.8 ps to spare. The worst hold path is
``bank_zero[0]`` into its tile-edge register at FF, 6.8 ps. The sign-off's
extraction read 4 ps more setup slack than the flow's own final report, and
0.5 ps less hold slack.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report
     - sign-off
   * - setup WNS at SS (ps)
     - 17.8
     - 21.8
   * - TNS (ps)
     - 0
     - 0
   * - hold WNS (ps)
     - 7.3
     - 6.8 (FF)
   * - shift mode setup, hold (ps)
     -
     - 1619, 6.8
   * - global route overflow
     - 0
     -
   * - router and DRC violations
     - 0
     - 0 (16,343 stock markers, not judged)
   * - cell area (um2)
     - 3418 (with taps)
     - 3387.6
   * - utilization
     - 67.6%
     - 67.6%
   * - clock latency, skew (ps)
     -
     - 246 mean at SS, 31

The project's own checks on the same layout passed as well. The equivalence
check proved the routed netlist, scan stitched, equal to the RTL with ``scan_en`` low
(``make psc_tile-equiv``, 4 s), all six chains of 1,026 flops shift a
128-bit pattern to ``scan_out`` after exactly their length
(``make psc_tile-scan-shift``), and the clock tree measures 215 to 268 ps at
SS with 53 ps of spread between registers (``make psc_tile-clock-tree``,
limits 300 and 60 ps). Each of these was first seen to fail on a bad input.
A netlist copy with one AND2 turned into an OR2 was found not equivalent.
A netlist copy with one flop's SE tied low (``g_bank[2].u_bank.sum[7]``)
failed the shift on chain 3 with 74 mismatches, and a length one short on
chain 0 failed it with 67. The placed DEF before the clock tree failed the
clock check at 2430 to 4141 ps.

Before the equivalence target ran, make rebuilt the tile from synthesis,
because a stage stamp was newer than its checkpoint. The rebuilt netlist, DEF
and GDS were byte for byte those that the sign-off had read.

Not checked in this run: bench, gatesim, coverage, mutants, power and IR drop,
which need the top's testbench, and lock, design, rebuilt, levels, goals,
faults and record. DRC ran on 36 of 60 windows. The clock check measures
without on-chip variation derates and counts the SDC's driving cell at the
clock port (about 14 ps at SS).
