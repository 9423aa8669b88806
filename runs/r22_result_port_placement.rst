Run 22: result port registers at their pins
===========================================

The 512 result data registers (``u_result_port.res_data``) drive the east
edge pins with a 335 ps output budget, so their output wire must stay short.
The floorplan keeps them in the east interface strip with an inclusive
region, but the region does not hold a register near its own pin. In run 20
the flat timing of the top with every tile netlist missed setup at SS on
four of these outputs, the worst by 24.5 ps (runs/r20_spares.rst, Flat
timing fails).

Cause
-----

Every data input of the port is gated by the port's reset copy
(``u_result_port.port_rst_n``), and the floorplan puts those gates in the
strip with their registers. The timing-driven global placement gathered the
512 gates near the reset register at about y = 122 um, and each register
followed its gate. After global placement in run 20 the registers were on
average 25.4 um from their pins' rows, 206 of them more than 20 um and the
farthest 89.5 um. The output inverter and port buffer of a bit were then
placed near the pin, so the bit's output path ran the whole distance::

   u_result_port.res_data[69]$_DFF_P_/CLK   577.9
   ...QN (SDFHx3_ASAP7_75t_L)              678.0
   5 buffers                               838.6
   res_data[69] (out)                      853.4   required 828.9   slack -24.5

The input side of these registers has a full clock period from
``u_result_path.result_data``, and its worst slack in the same flat view was
+22.3 ps (``res_data[64]``), with a median well over 100 ps.

Fix
---

The top now has its own global placement script. Right after
``global_placement`` and before the spares are made, each result data
register is moved to the row of its own pin, keeping its x. The cells that
feed only that register (its reset gate and any buffer between them) and the
inverters and buffers between the register and the pin move with it.
Detailed placement then legalizes them. Scan stitching, which runs next, sees
the new places, so the chains follow the registers. The tile is not changed,
and its views are those of run 20.

In the global placement log::

   Result port: 1725 cells to their pins' rows, registers moved 25.4 um on average, at most 89.5 um
   Spares: 1090 cells in 66 clusters, 53 of them to cover the rows; farthest row place 36.5 um from a cluster

The top was rebuilt with ``make psc_top-final`` from synthesis on commit
e356b0c plus this change. The layout's checks, flat timing and sign-off's
slack item (``--only slack``, build/signoff/top-flat-try) were then run on
it.

Results
-------

The moved path reads as follows in the flat view at SS::

   u_result_port.res_data[69]$_DFF_P_/CLK   558.8
   ...QN (SDFHx4_ASAP7_75t_L)              643.9
   _16423_ (INVx1), 1 buffer               705.8
   res_data[69] (out)                      728.0   required 813.0   slack +84.9

Its input path grew to six buffers and still has +120.0 ps. The worst input
into a result data register is now +17.6 ps (``res_data[58]``).

.. list-table::
   :header-rows: 1

   * - check
     - run 20
     - run 22
   * - result data registers from their pins after global placement
     - 25.4 um mean, 89.5 um worst
     - 0.1 um worst
   * - sign-off setup at SS, hold
     - +5.9 ps, +1.4 ps (shift, FF)
     - **-2.9 ps** (func SS), **-3.0 ps** (shift FF)
   * - flat func SS setup
     - -24.5 ps (``res_data[69]``), TNS -43.7 ps
     - +4.2 ps (``u_bank_ctl`` to ``u_tile_00``), TNS 0
   * - flat func SS, worst result data output
     - -24.5 ps
     - +29.6 ps
   * - flat func SS, worst input of a result data register
     - +22.3 ps
     - +17.6 ps
   * - flat func SS, register to register
     - +11.9 ps
     - +4.2 ps
   * - flat hold, func FF and shift FF
     - +1.9 ps, +1.7 ps
     - +0.3 ps, +0.3 ps (``res_data[169]`` output)
   * - flow after the last repair, setup and hold
     - +4.9 ps, +10.1 ps
     - +5.5 ps, +12.2 ps
   * - top ``clk`` registers, SS
     - 507.6 to 603.5 ps, spread 95.9 ps
     - 486.6 to 568.6 ps, spread 82.0 ps
   * - top ``clk_reg`` registers, SS
     - 545.1 to 587.7 ps, spread 42.6 ps
     - 563.1 to 599.0 ps, spread 35.9 ps
   * - top Vt mix (SLVT, LVT, RVT)
     - 22.0%, 11.0%, 67.0%
     - 22.7%, 8.4%, 68.9%
   * - spares check
     - 1,101 spares, farthest cell 38.2 um
     - 1,090 spares, farthest cell 38.5 um
   * - global routing overflow after repair
     - 207 tracks on 203 edges
     - 120 tracks on 119 edges
   * - cell area
     - 95,478 um2
     - 95,201 um2

Flat timing passes in both modes at SS and FF. The floorplan and scan check,
the clock tree check, the Vt mix, the spares check and the scan shift
through all 100 chains pass on the new layout, and the router reported no
DRC.

Sign-off's slack item fails on two single endpoints that the move does not
touch::

   fail setup/func/SS: -0.002891 ns (at least 0), u_bank_ctl.g_bank[1].u_issue.add$_DFF_P_/QN to u_tile_00/bank_add[1]; 1 of 18394 endpoints miss
   fail hold/shift/FF: -0.003026 ns (at least 0), u_regs.port_enable[6]$_DFFE_PP_/QN to u_spine.stall_event$_DFF_P_/D; 1 of 18494 endpoints miss

The setup path is the bank 1 add select from the spine to tile 0, which
the flow read at +5.5 ps and the flat view at +4.2 ps. Sign-off times it
into the tile's Liberty view and reads 8 ps less. The hold path runs from
the register block, on the register clock through the scan clock mux, into
``u_spine.stall_event``. The flow's shift hold repair read +11.8 ps on this
layout. Both misses are listed in ``signoff/pending``.

Note that the global route stage read -80.1 ps before its repair, against
-28.0 ps in run 20, on spine paths (``drain1_valid`` to
``u_spine.stall_event``) that the move does not touch. The routed repair
closed them, and the resizing there is the likely cause of the thinner hold
into ``u_spine.stall_event``. The spine's placement and clock tree are
sensitive to small changes elsewhere, so its margins after routing can move
by several ps from one rebuild to the next.

Not run or open
---------------

* Sign-off's slack item misses setup by 2.9 ps and shift hold by 3.0 ps,
  as above. No second layout was tried for them.
* Flat hold at FF is now +0.3 ps on the result data outputs. With the
  registers beside their pins an output path is about 67 ps long at FF, so
  its hold rests on the port registers' clock leading the tiles' flops by no
  more than that.
* The port's spare clusters are placed after the move, at the registers' new
  mean, so the south end of the port is served by its cover clusters.
* The tile was not rebuilt. Equivalence, the four-state reset check, every
  sign-off item other than slack and the full ``make signoff`` were not run
  on this layout, so it is not signed off.
