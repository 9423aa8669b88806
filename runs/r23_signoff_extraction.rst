Run 23: the top's last routed stages on sign-off's extraction
==============================================================

Run 22 left the top 2.9 ps short of setup and 3.0 ps short of shift hold at
sign-off, on paths that the flow read at +5.5 ps and +11.8 ps
(``runs/r22_result_port_placement.rst``). Run 23 finds the cause of the gap,
changes the last three routed stages of the top to pick their cells on the
same extraction as sign-off, adds a setup stage that resizes cells alone,
and signs off both levels with the spare cells. It also makes the first
metal-only ECO of the top.

Cause
-----

The top of run 22 was rebuilt from the committed files (commit cc9c6c7,
``make psc_top-final``); sign-off's slack item gave the same two misses to
the picosecond. The flow's timer then read the final layout twice, once with
the flow's own SPEF and once with sign-off's (``parasitics/SS.spef`` and
``FF.spef`` of the sign-off run), constraints read after the parasitics in
both cases:

.. list-table::
   :header-rows: 1

   * - path
     - flow's SPEF
     - sign-off's SPEF
     - sign-off
   * - setup, func SS, ``u_bank_ctl.g_bank[1].u_issue.add`` to
       ``u_tile_00/bank_add[1]``
     - +5.5 ps
     - -2.9 ps
     - -2.9 ps
   * - hold, shift FF, ``u_regs.port_enable[6]`` to ``u_spine.stall_event``
     - +13.9 ps
     - -2.9 ps
     - -3.0 ps

So the gap is all in the parasitics. Both extractions use the kit's rules
file and the same cut resistances, and they give each net nearly the same
total: for ``clknet_0_clock_registers_out24923``, 3,743 against 3,753 ohm
and 50.3 against 50.6 fF. But the flow's extraction splits that net into 81
resistors and sign-off's (OpenROAD's ``extract_parasitics``) into 16, and the
delays follow the network, not the totals. Along the register block's clock
tree in shift mode the capture clock came 20.2 ps later on sign-off's
parasitics, most of it on three long nets (3.2, 9.2 and 5.5 ps), while the
launch side moved 5.0 ps. The extraction options that could bring the two
together (resistance limit, coupling threshold, neighbour reach, context
depth) did not move the hold path, and taking resistance from the
technology LEF made it 1.2 ps more optimistic (tools/README.rst, Place and
route).

Fix
---

* ``flow/scripts/extract.tcl`` extracts a routed DEF in OpenROAD, with the
  kit's rules and the cut resistances of ``flow/scripts/via_resistances.tcl``
  (now shared by both extractions), and ``read_openroad_parasitics`` in
  ``flow/scripts/common.tcl`` reads the result into the flow's session.
* The shift stage (``flow/top/shift_eco.tcl``) lists the register block's
  branches short of hold in shift on that extraction, and now lists every
  path under its margin into an endpoint rather than only the worst: with
  only the worst padded, the next path from the register block into
  ``u_spine.stall_event`` (from ``u_regs.block_enable``) missed by 2.4 ps at
  sign-off. The hold stage's inputs now include that listing, so a changed
  listing reruns it.
* The hold stage (``flow/top/hold_eco.tcl``) picks its pins on the same
  extraction, with a target of 3 ps in place of 1.5 ps.
* A new stage, ``flow/top/setup_eco.tcl`` (``5_6_setup_eco``), reads the same
  extraction of the hold stage's result and repairs the ends under 3 ps of
  setup by resizing alone: no buffers, no moved cells, no clock tree
  change. Only the resized cells may move in legalization, and only their
  nets are routed again. The finish stage and the top's metal-only ECO now
  start from it.

The routed repair before them (``flow/top/eco.tcl``) still times on the
flow's own extraction, with its margins of 5 ps setup and 10 ps hold.

The layout
----------

``make psc_tile-all psc_top-final`` at ``NUM_CORES=4`` rebuilt both levels.
The tile, whose inputs changed only by the moved cut-resistance procedure,
came out as in run 20 (18,173 cells, 67.95%, 174 spares). The top's stages
up to the shift stage gave run 22's databases; from there:

* the shift listing held four branches under 10 ps on sign-off's
  extraction (``_18330_/A`` -2.89 ps, ``_25227_/A`` -2.21, ``_18324_/A``
  +2.36 and ``_17903_/A`` +8.39); the hold stage padded all four, each with
  over 31 ps of functional setup, and no other pin was under 3 ps;
* the setup stage found nine ends under 3 ps, the worst
  ``u_tile_00/bank_add[1]`` at -2.94 ps, and resized seven cells (one
  larger buffer on the bank add path, ``load_slew19217`` BUFx5 to BUFx6f;
  one smaller input buffer; five buffers from RVT to LVT, four of them hold
  buffers); nothing moved in legalization, and the router
  ended with no violation. On sign-off's extraction the flow then read
  +2.83 ps of setup and +6.17 ps of hold;
* cell area 95,202 um2, as in run 22.

The rebuild took about 10 minutes for both levels on four threads.

Sign-off's slack item on the rebuilt top (``--only slack``,
build/signoff/top-slack-r23)::

   FAIL  slack        36 of 37 items passed, 253 s
           fail pending/*: nothing fails under the pending row psc_top:slack:*: remove the row
   figures: period_ns=0.6734 setup_slack_ns=0.003873 hold_slack_ns=0.006147

Every timing item passed; the one failure asked for the pending row of run
22 to go, and ``signoff/pending`` is empty again.

.. list-table::
   :header-rows: 1

   * - check
     - run 19 (release 1.0)
     - run 22
     - run 23
   * - top setup at SS (sign-off)
     - +8.2 ps
     - -2.9 ps
     - +3.9 ps
   * - top hold, worst over modes and corners (sign-off)
     - +2.5 ps
     - -3.0 ps (shift FF)
     - +6.1 ps (shift FF)
   * - flat func SS setup, TNS
     - +5.3 ps
     - +4.2 ps
     - +5.9 ps, 0
   * - flat hold, func FF and shift FF
     - +6.8 ps, +6.8 ps
     - +0.3 ps, +0.3 ps
     - +0.7 ps, +0.9 ps
   * - flat hold, func SS and shift SS
     -
     -
     - +13.6 ps, +13.4 ps
   * - top ``clk`` registers, SS
     - 510.8 to 589.3 ps, spread 78.5 ps
     - 486.6 to 568.6 ps, spread 82.0 ps
     - 486.6 to 568.6 ps, spread 82.0 ps
   * - top Vt mix (SLVT, LVT, RVT)
     - 20.0%, 12.7%, 67.3%
     - 22.7%, 8.4%, 68.9%
     - 22.7%, 8.4%, 68.9%
   * - top spares
     -
     - 1,090, farthest cell 38.5 um
     - 1,090, farthest cell 38.5 um

The floorplan and scan check, the spares check, the Vt mix, flat timing in
both modes at SS and FF and the clock tree check passed on this layout
(``make psc_top-checks psc_top-spares flat-timing psc_top-clock-tree``).

Margins against release 1.0
---------------------------

The top's hold margin is larger than release 1.0's (+6.1 against +2.5 ps).
Its setup margin is smaller (+3.9 against +8.2 ps). The worst setup path is
a drain input into tile 0, ``drain4_data[13]`` to
``u_tile_00/drain_lane[141]``: the input's budget counts from the top
registers' mean clock arrival (590.3 ps at SS on this layout), tile 0's
clock pin is reached at 307.9 ps, and between them lie the input buffer and
two hold buffers (``hold44652``, ``hold50979``, 59.4 ps at SS). The same
input has 48.6 ps of hold at FF, so one of those buffers is more than its
hold budget needs. The setup stage resizes only and takes no buffer out, so
it left the path at +3.9 ps; the path read the same in run 22. Flat hold at
FF (+0.7 and +0.9 ps) is thinner than release 1.0's 6.8 ps; as in run 22 it
lies at a result data output (``res_data[169]``), whose register now sits
beside its pin, so that the output path is short.

The tile's margins are run 20's: setup +19.6 ps against +19.1, hold
+5.2 ps against +6.6, explained in ``runs/r20_spares.rst`` (more hold
buffers behind the tree, with the hold padding capped at 67.9%).

The first metal-only ECO of the top
-----------------------------------

The change ``eco/regs_scan_link_hold`` takes the top's worst hold endpoint
at sign-off, the scan link from ``u_regs.block_enable`` into
``u_regs.s_axi_rdata[24]`` (+6.1 ps, shift FF), and puts a spare buffer of
the register block's own cluster, ``spare_regs_bufx2_2``, 12.7 um away, in
front of the flop's scan input. The link's setup on the 4 ns shift clock has
over 3.8 ns to spare, and in the functional mode the scan input is not
selected, so the change keeps the function and the timing that matters.

``make psc_top-metal-eco ECO=regs_scan_link_hold NUM_CORES=4`` on the run
23 top reported ``Edits: 7 on 3 nets, 1 spares used`` in 22 s; the router
ended with no violation. ``make psc_top-metal-eco-scan-shift`` (new in this
run) shifted all 100 chains of the changed top and its tiles: pass.

``signoff run signoff/psc_top_eco.toml --only frozen,slack -j 8``
(build/signoff/top-eco-try)::

   PASS  frozen       5 of 5 items passed, 218 s
   PASS  slack        36 of 36 items passed, 263 s
   figures: period_ns=0.6734 setup_slack_ns=0.003731 hold_slack_ns=0.007092
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

.. list-table:: Timing before and after, sign-off, ps
   :header-rows: 1

   * - figure
     - base (run 23)
     - after the change
   * - setup at SS, func
     - +3.9
     - +3.7
   * - hold, worst over modes and corners
     - +6.1 (``s_axi_rdata[24]/SI``, shift FF)
     - +7.1 (``u_spine.stall_event/D``, shift FF)
   * - hold at FF, shift, ``u_regs.s_axi_rdata[24]/SI``
     - +6.1
     - +30.7
   * - setup at SS, shift, ``u_regs.s_axi_rdata[24]/SI``
     - +3,869
     - +3,820

The four nets rerouted are the scan link, the new net, the cluster's tie
net ``spare_regs_low`` and one neighbour that the router moved. The
functional setup moved by 0.1 ps on that neighbour's coupling.

Full sign-off
-------------

``make signoff SIGNOFF_FLAGS="-j 8 --record" NUM_CORES=4`` ran in a fresh
clone of commit c8cc8f1 with an empty build folder. Make rebuilt both
levels, and each level's sign-off then ran alone on the machine.

* ``psc_tile``: SIGNOFF PASS, 27 checks passed (about 24 minutes): setup
  +19.6 ps, hold +5.2 ps, 67.95% utilization, IR drop 0.45%, power
  10.22 mW.
* ``psc_top``: SIGNOFF FAIL on one check, ``clocks``, after 62 minutes; the
  other 28 checks passed, the audit items that run 20 had not finished
  (``sdc``, ``constrained``, ``exceptions``) among them::

     FAIL  clocks       11 of 13 items passed, 3739 s
             fail slew/func/TT: 76.376 ps (at most 60), u_result_port.res_data[27]$_DFF_P_/CLK; 71 of 3399 pins over
             fail slew/shift/TT: 76.376 ps (at most 60), u_result_port.res_data[27]$_DFF_P_/CLK; 71 of 3399 pins over

All 71 pins are result data registers. Since run 22 each of them stands on
its own pin's row along the east edge, a column 190 um tall, and the tree
builder, which groups sinks by count, made leaves of 17 to 20 of them that
span 68 to 83 um (``clknet_leaf_165`` to ``168`` of the register tree). The
worst pin reads 90.6 ps at SS and 71.3 ps at FF; every other clock pin of
the top reads 47.4 ps or less at TT. The project's own clock check measures
insertion and skew, not slew, and the slack item does not judge clock
slew, so no earlier run of 22 or 23 showed it. Run 24 gives the tree
builder a slew limit at the register pins (``runs/r24_signoff.rst``).

The top's ECO sign-off started on this base was stopped, since it would
fail the same check.

Not run or open
---------------

* The drain input into tile 0 carries one hold buffer more than its hold
  needs (48.6 ps of hold at FF, 3.9 ps of setup at SS). A setup stage that
  may take buffers out was not tried.
* The routed repair itself still reads the flow's extraction. Its margins
  cover the gap on average, and the stages after it correct single ends.
* The top's own SPEF of the finish stage, which the hand-off views, the
  clock tree check and flat timing read, is still the flow's extraction.
