Runs 09 and 10: the top routed and signed off in full
=====================================================

Run 09 took the top through detailed routing for the first time and ran the
whole sign-off on it. Run 10 is the same flow after the RTL and flow changes
that run 09's reports called for, with a scripted repair on the routed
database (``flow/top/eco.tcl``).

Changes between the two runs
----------------------------

* Spine: the leaf merge compares the bank and tag bits 8 to 2 only
  (assertion ``a_merge_dest``); the middle and root nodes compute the second
  pick for each possible first pick in parallel from registered four-way
  compares, and count slots up and down instead of adding. Reason: the
  decision paths were the worst placed paths of run 05.
* Register block: the AXI address, write byte 0 and strobe are registered
  at every register-clock edge (assertions ``a_write_held``,
  ``a_read_held``). Reason: setup paths from the AXI ports in run 09.
* Clock divider: the phase input is registered at the port and the divided
  clock is the inverse of that register, placed beside the pin by the tree
  stage. Reason: sign-off's port-skew item of the ``clocks`` check failed in
  run 09.
* Routed repair stage: six rounds of setup and hold repair on the routed
  database, with the router's DRC checked after it
  (``reports/5_3_eco_drc.rpt``).

Figures
-------

Run 09 is the layout before the routed repair (sign-off output folder
``top-r09``); run 10 is the layout of commit a81dbfa, with the bench of
commit 0b7485b (sign-off output folder ``top-r10``, started with
``signoff run signoff/psc_top.toml -j 8 --record``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - placed setup WNS at SS, flow (ps)
     - -74.9
     - +12
   * - routed setup WNS at SS, flow (ps)
     - -91.2
     - -17.5 (TNS -18.4 ns)
   * - routed hold WNS, flow (ps)
     - not recorded
     - +8.3
   * - router DRC markers
     - 0
     - 0
   * - sign-off setup at SS, func (ps)
     - -85.1
     - -44.1 (159 of 18,394 endpoints, TNS -1.674 ns)
   * - sign-off hold at FF (ps)
     - -20.8
     - met (the ``slack`` check's hold items pass)
   * - sign-off static IR drop, VDD / VSS (%)
     - 3.95 / 3.91
     - 3.95 / 3.92
   * - sign-off ``clocks``
     - FAIL (port skew of the divider)
     - PASS, 13 of 13
   * - sign-off ``structure``, ``crossings``
     - FAIL
     - PASS
   * - cell area with the macros (um2)
     - not recorded
     - 95,275 (60% of the core)

In run 10 every check that had finished when this record was written
passed except ``slack`` and ``ir``: lock, size, structure, design,
placement, parasitics, electrical, corners, equiv, grid, coverage, rtl,
crossings, power, bench, macros, lvs, gatesim, exceptions, clocks,
constrained, sdc, mutants, drc (8,021 s) and goals. The verdict was
SIGNOFF FAIL: besides ``slack`` and ``ir``, ``routing`` stopped with an
error (window tile21-1 not finished after 30 minutes, with other runs on
the machine) and ``levels`` failed because the tile's own run had not
finished when the top's began; ``--only levels`` passed afterwards. The
log is ``runs/excerpts/r10_psc_top_signoff.txt``. Run 09's DRC check passed on 332 of the die's 1,660 windows
(4,132 s), and its routing check took 6,528 s.

The worst setup path at sign-off runs from the result-path register
``u_result_path.result_data[18]`` to the east port register
``u_result_port.res_data[18]``: the result bus crosses the die from the SRAM
row to the east edge. The other misses are drain data into the tiles.

The mutant check passes (2 of 2 items), with one survivor: mutant 20
inverts bit 8 of the root's slot 0 head in the destination compare. The
paired-bank backlog added to the random run in commit 0b7485b did not kill
it; it stays listed as a weakness of the bench.

IR drop
-------

Sign-off feeds VDD and VSS at the 38 M9 straps over the die's full height.
The workload's power is 337 mW, almost all of it in the top's own cells
above the tiles (the tiles' views carry no power), about 4 W/mm2 over the
spine strip. The worst drop is at the SRAM row (y = 176 um), 27.7 mV; the
worst standard cells, at the north edge, drop about 20 mV. The grid from M5
to M8 over that strip is the bottleneck. Run 11 halves those pitches.

Note added on 2026-12-23: the 337 mW did not lie in the top's own cells.
Run 19's power tables put the top's own cells at 26.7 mW and the 32 SRAMs at
310.1 mW as sign-off counts them, 262.1 mW from the SRAM view's power on the
workload and 1.5 mW added to each instance. By the specification's 1.5 mW
an SRAM, the SRAMs draw 48 mW (Run 19, Power by part). The drop was highest
at the SRAM row because the SRAMs carried most of the current.

Flow timing against sign-off
----------------------------

The CI gate (``scripts/flow_gate.tcl``) loaded the slow and fast libraries
in one session, and there it read setup at SS of -140.1 ps and hold at FF
of -191.5 ps on the run 10 layout, where sign-off, one corner a session,
reads -44.1 ps and no hold miss. With several corners in one session the
divided register clock gets a latency that mixes the corners. The gate now
times each corner in a session of its own (``scripts/gate_timing.tcl``), and
on the same layout reads setup -17.2 ps at SS (TNS -18.4 ns) and hold
-3.4 ps at FF on one endpoint. Sign-off's extraction reads the setup miss
27 ps deeper than the flow's; that difference is not yet explained.

Tile
----

The tile's sign-off was run again on the rebuilt tile
(``signoff run signoff/psc_tile.toml -j 4 --record``): SIGNOFF PASS, 26
checks passed in 2,264 s, setup +18.9 ps at SS, hold +6.8 ps, 10.37 mW on
the workload.

``r10_top_routed.png`` shows the routed top from its final DEF (OpenROAD
``read_def`` and ``save_image``, power nets hidden): the SRAM row and the
spine above the sixteen tiles, the drain lanes at the south edge.
