Run 11: denser top power grid
=============================

Run 10's sign-off failed static IR drop at 3.95% (VDD) and 3.92% (VSS)
against the top's 2.0% share. Sign-off feeds the block at its 38 M9 straps;
the workload's 337 mW lies almost all in the top's own cells over the spine
strip above the tiles, about 4 W/mm2, and the worst drop was at the SRAM
row and the north edge, so the straps between M9 and the rails were too far
apart. Run 11 halves three pitches in ``flow/top/pdn.tcl``: M5 and M6 from
10.8 to 5.4 um (they stop at the tiles), and M8 from 21.6 to 10.8 um. M7 and
M9 are unchanged. Every other input is that of run 10.

Note added on 2026-12-23: most of the 337 mW was in the 32 SRAMs as sign-off
counts them (their view's power plus 1.5 mW each), not in the top's own
cells, which draw about 27 mW (Run 19, Power by part). The denser grid is
still what brought the drop under the share, but at 337 mW where the
specification's count gives the top's own cells and SRAMs about 75 mW (the
tiles' power was not counted at the top then).

Commands: the top flow from the power-grid stage on (``make psc_top-final``),
then ``signoff run signoff/psc_top.toml --only ir`` and ``--only slack``,
each with an output folder of its own (``so-ir``, ``so-slack``). The whole
sign-off was not run on this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - static IR drop, VDD / VSS (%), sign-off
     - 3.95 / 3.92 (FAIL)
     - 1.37 / 1.63 (PASS)
   * - setup at SS, func, sign-off (ps)
     - -44.1, 159 endpoints, TNS -1,674
     - -12.7, 24 endpoints, TNS -97
   * - hold at FF, func, sign-off (ps)
     - met
     - -3.2, 66 endpoints, TNS -43 (shift: 86 endpoints, TNS -62)
   * - setup at SS, flow (ps)
     - -17.5, TNS -18,441
     - -10.1, TNS -53
   * - hold, flow (ps)
     - +8.3
     - +8.1
   * - router DRC markers after the routed repair
     - 0
     - 0
   * - cell area with the macros (um2)
     - 95,275
     - 95,421

The worst setup path is still the result bus into the east port
(``u_result_path.result_data[7]`` to ``u_result_port.res_data[7]``). The
new hold misses are from the spine's middle-node mask registers into tile
8's ``mid_sum_mask`` pins (worst ``u_spine.g_middle[1].u_node.sum_mask[1]``
to ``u_tile_08/mid_sum_mask[9]``, -3.2 ps): the flow's hold repair, with its
8 ps margin, reads these paths as met, so the flow's and sign-off's
extraction differ there by more than the margin. Why the denser grid also
improved setup so much was not studied; the grid takes M5 and M6 tracks in
the channel, which changes the routing.

Run 10's full sign-off finished with two more failures that are not about
the layout: ``routing`` stopped with an error, its window tile21-1 not
finished after 30 minutes while CI and two other runs shared the machine
(run 09's routing check had passed), and ``levels`` failed because the
tile's own run had not finished when the top's started; ``--only levels``
then passed (output folder ``top-levels``).
