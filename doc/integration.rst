Integration notes
=================

``psc_top`` goes into the NPU as one hardened block of 822.528 x 193.05 um.
It holds 16 instances of the lane tile ``psc_tile``, 32 SRAMs
(``fakeregfile_128x64``), the control spine and the port logic. Its wiring
uses M1 to M7, and its own supply straps take M8 and M9. What the block does
at its pins is specified in the PSC interface document. This page is for the
chip team. It lists what the block hands over and what the chip must give
it.

Release 1.3 hands over a new layout of the top (see Release 1.3 below) with
the tile of release 1.1, whose layout and views are unchanged but for its
shift-mode constraints. ``make
handoff`` writes both levels' views into ``build/handoff``; ``make
handoff-check``, ``handoff-check-negative``, ``handoff-compare`` and
``handoff-compare-negative`` ran on them in run 29, on the top's second
release 1.3 layout: all passed but one comparison, where the top's slow view
reads the hold of ``s_axi_awaddr[11]`` 2.04 ps above the netlist, against
the comparison's 2.0 ps (the netlist gives that input 317.3 ps of hold
there). Figures below that name run 19, 24 or 25 were measured on earlier
layouts of the top and have not been measured again on this one; the files
themselves carry the current numbers. Release 1.2's hand-off, of release 1.1's top with a metal-only
change, is made at commit b8c281d (``make handoff ECO=stall_clear_id``).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` and
lists them with their checksums in ``SHA256SUMS``. It rebuilds no layout and
only reads the routed databases, DEFs and parasitics. The files that the
hand-off scripts write (constraints, the top's abstract and timing views,
chain lists, Vt mix) name their script in their first lines. The others are
the flow's own results, copied unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - purpose
   * - ``psc_top.gds``
     - layout of the block, with the tile's layout merged into its 16
       instances. The kit has no layout for ``fakeregfile_128x64``, so that
       cell is empty.
   * - ``psc_tile.gds``
     - the tile alone, the same cell as in ``psc_top.gds``
   * - ``psc_top.lef``
     - abstract of the block: size, 5,060 signal pins on M5 (south and north
       edges) and M4 (east edge), ``VDD`` and ``VSS`` as pins on the M8 and
       M9 straps, obstructions on M1 to M7 and on the cells' Vt implant
       layers
   * - ``psc_tile.lef``
     - the abstract that the top was laid out with: 706 pins on M3 at the
       north and south edges, supply pins on M6 with the rail ends on M1 and
       M2, obstructions on M1 to M6
   * - ``psc_top.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing views of the block in the functional mode at SS, TT and FF
   * - ``psc_tile.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - the tile's views, with which the top was timed at sign-off
   * - ``psc_top.v``, ``psc_tile.v``
     - routed netlists with the scan chains stitched. The top instantiates
       ``psc_tile`` and ``fakeregfile_128x64``. Both hold fill, decap and tap
       cells, which have no timing view.
   * - ``psc_top.scan_chains.txt``, ``psc_tile.scan_chains.txt``
     - every chain's scan input and output, length, inversion and partition
   * - ``psc_top.spares.txt``, ``psc_tile.spares.txt``
     - every spare cell of the level: cell, place, orientation and the net
       on each pin, with a summary of each cluster (Spare cells, below)
   * - ``psc_top.spef``, ``psc_tile.spef``
     - parasitics of the routed level, for every corner
   * - ``psc_top.MODE.CORNER.sdc``, ``psc_tile.MODE.CORNER.sdc``
     - constraints of the functional (``func``) and scan shift (``shift``)
       modes at ``slow``, ``typical`` and ``fast``, which need no other file
   * - ``psc_top.vt_mix.txt``, ``psc_tile.vt_mix.txt``
     - Vt mix of each partition against the leakage targets
   * - ``SHA256SUMS``
     - checksums of all of the above

``make handoff-check`` reads every view back in fresh sessions, from the
hand-off folder alone and beside the kit's views. For each level, corner and
mode, OpenROAD loads the abstracts and timing views, holds the pins of the
LEF, the Liberty cell and the netlist to one another, checks the supply
layers, obstructions, pin edges and arcs, links the netlist, reads the
parasitics, the chain list and the constraints, and then times every port.
Any error or warning fails it. Each port's setup and hold slack must come out
within 0.01 ps of what the project's own constraints give on the same
layout. KLayout reads each GDS for its top cell, its cell list against the
netlist and its outline against the abstract, and checks that the tile in the
top's GDS equals ``psc_tile.gds``. ``make handoff-check-negative`` breaks one
view at a time (a Liberty pin removed, a constraint on a port that does not
exist, a missing parasitics file) and passes only if the check fails on each.

On this machine ``make -j 4 NUM_CORES=1 handoff`` took 5 minutes from an
empty folder (10 minutes while other runs shared the machine), most of it in
the six timing sessions of the top's constraints. ``make -j 4 handoff-check``
took 2.5 to 3 minutes and ``make handoff-check-negative`` 1 minute.
``make -j 3 handoff-compare handoff-compare-negative`` took about 1.5
minutes on built views, and 6 minutes when it first rebuilt them (run 19,
beside a sign-off run).

Timing views
~~~~~~~~~~~~

Each view is written in a session of its own with one corner loaded, from
the routed database and its parasitics, under the hand-off functional
constraints of that corner without their ``set_driving_cell`` lines. A
driving cell on ``clk`` would otherwise be counted into every arc. Every
output has an arc from ``clk``, and every input with a budget has setup and
hold checks against it, the AXI ports through the register clock. The constraints that the
views are written from hold the 5% derates for on-chip variation, and the
views keep them in part. The setup and hold checks at the inputs include
them, while the clock-to-output arcs do not. The chip's timer must therefore
apply ``set_timing_derate -cell_delay`` of 5% to the view, as sign-off does
on the tile's views, and no ``-cell_check`` derate. With the derates taken
out at both sides, the top's view of run 19 at SS reads the same output
slacks as the netlist, and 17 to 35 ps less slack at the inputs (for example
``drain3_data[100]`` setup, 24.7 against 42.2 ps). The shift mode has
no view, so scan timing at the chip uses the netlist, its parasitics and the
shift constraints.

The top's register clock ``clk_reg`` starts at the output of its clock
select, inside the block, and its view holds every register clock arc on
``clk``. The timer that writes the views gave that output a rising slew of
25.5 ps at SS, where sign-off's timer gives 32.5 ps, so the view's register
clock came out 1.6 ps early and read hold on ``cfg_rst_n`` 2.6 ps above the
netlist in run 19's first views. The view session now takes the slews at
the select's output from sign-off's timer (``flow/handoff/clock_slews.tcl``)
and assigns them before the view is written. A divided clock's source slew
follows its divider, not the ``clk`` slew that the view is characterised
over, so the fixed slews hold across the view's tables.

``make handoff-compare`` times each level's view against its netlist at SS
and FF. A wrapper holds the level as one Liberty cell and is timed under the
hand-off functional constraints, driving cells, loads and derates included.
The netlist is timed with its parasitics under the same constraints, and the
worst setup and hold slack of every port with a budget must not read more
than 2 ps higher in the view than in the netlist, since a view that reads
high would hide a miss at the chip. A view that reads low only costs margin,
and such ports are counted. The clock port is left out, because in the
netlist it carries every internal path. The AXI budgets on ``clk_reg`` are
moved onto ``clk`` in the wrapper, with a two-cycle setup and a same-edge
hold, and with the source latency of ``clk_reg`` that the hand-off
constraints give (263.4 ps late and 224.9 ps early at SS). Which of the two
is added follows from the netlist's timing, where the port and the register
share the path to the clock's source and the timer takes its spread back:
inputs get the early latency at ``-max`` and the late one at ``-min``, and
outputs the other way round. A chip that times the view this way reads the
AXI ports as the netlist does.

On the views of the run 24 layouts (release 1.1; run 25 rebuilt them
byte for byte and compared them again with the same figures), written with
the sign-off timer's slews, both levels pass at both corners. The tile reads at most 1.2 ps high at SS
and 1.6 ps at FF (``scan_out[2]`` hold), 1,398 slacks each; its lowest
reading is ``sram_rdata[63]`` hold, 16.3 ps low at SS and 9.3 ps at FF. The
top compares 9,776 slacks, the AXI ports included, and reads at most 1.1 ps
high (``drain4_data[26]`` setup at SS) and 0.3 ps at FF; the lowest reading
is ``res_req`` hold, 4.9 ps low at SS and 2.4 ps at FF. (Run 19's views read
from -16.1 to +1.2 ps in the tile and from -4.9 to +1.2 ps at the top, at
SS.) The
shift mode has no view, so it is not compared.

The comparison is not part of ``make handoff-check``.
``make handoff-compare-negative`` sets the hold checks of one input to zero
in a copy of a fast view, a tile input on ``clk`` (``drain_lane[0]``) and a
top AXI input on ``clk_reg`` (``s_axi_awvalid``), and passes only if the
comparison then fails on that input.

Parasitics
~~~~~~~~~~

ASAP7 has one set of extraction rules, so there is one parasitics file per
level, and it serves SS, TT and FF alike. Sign-off also extracts once and
reads the same parasitics at all three corners. The hand-off file is the
flow's own extraction with the kit's rules and via resistances. Sign-off
extracts afresh with the same rules and resistances, and the two still differ
on the clock nets: at FF the flow's file brings ``clk`` to the tiles' pins
about 11 ps earlier than sign-off's (run 15 record on timing correlation).

Constraints
~~~~~~~~~~~

The project's constraints count each port budget from the mean arrival of
its clock at the block's registers, which only a layout gives, and they ask
a procedure of the sign-off installation for it. The hand-off copies have that
arrival measured on the routed layout, one corner a session, and written
into each number. An input delay is the budget plus the clock's late arrival
(``-max``) or early arrival (``-min``) at the register nearest the mean, and
an output delay is the budget less it. At SS, for example, ``clk`` reaches
that register 591.695 ps late and 500.277 ps early, so a drain input gets
``-max 861.695`` (270 ps later) and ``-min 500.277``.

Numbers on ``clk`` count from the edge at the ``clk`` pin. Numbers on
``clk_reg`` count from its source, the output of the register clock select,
because the timer adds the latency from the ``clk`` pin to that point itself
(263.432 ps late and 224.934 ps early at SS, given in the file). Read back
with the netlist and its parasitics, the hand-off copies give every port the
same setup and hold slack as the project's constraints on the same layout,
within 0.01 ps.

Hand-off of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of the top's metal layers is handed off from its own layout, with
the tile's views of the release. ``make psc_top-metal-eco ECO=NAME`` builds
the change, and ``make handoff ECO=NAME`` then writes the same 32 files and
``SHA256SUMS`` into ``build/handoff/eco-NAME``. The top's GDS, netlist,
parasitics, abstract, timing views, constraints and spare list come from
``build/psc_top/eco/NAME/results``, its Vt mix from that layout's DEF, and
its chain list from a trace of the changed netlist. ``make handoff-check
ECO=NAME`` and ``make handoff-compare ECO=NAME`` read that folder back as
they do the release's, and the negative targets take ``ECO=NAME`` too. A
change with tile edits is refused, since the flow does not make a changed
tile's views.

Every file that depends on the top's layout is written again, so a change
differs from the release in more than its own cells. For ``stall_clear_id``,
built from its edit list at commit f6a20f7, 15 of the 32 files differ and 17
are the same:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - change against release 1.1
   * - ``psc_top.gds``, ``.v``, ``.spef``
     - the change's wiring and its eight spares in use
   * - ``psc_top.spares.txt``
     - the spares in use list the nets that the change gave them, and a
       header line names them
   * - ``psc_top.scan_chains.txt``
     - chain 98 holds 838 flops, with the spare flop between
       ``u_spine.sum_dest[26]`` and ``u_spine.sum_dest[14]``, and no longer
       inverts. 51 spare flops stay off the chains.
   * - ``psc_top.lef``
     - obstructions only, where the new wires run. The size and the 5,060
       pins are unchanged.
   * - ``psc_top.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - arcs of about 700 pins move by up to 0.27 ps at SS
       (``s_axi_rdata[0]``), with the parasitics extracted again
   * - six ``psc_top`` constraint files
     - the mean clock arrival moves by up to 0.024 ps on the new
       parasitics, so every port budget on ``clk`` and ``clk_reg`` moves
       with it, and the reference register of ``clk`` becomes
       ``u_spine.lookup_dest[19]``
   * - ``psc_top.vt_mix.txt``
     - the same. The change uses cells that were placed already.
   * - the 16 ``psc_tile`` files
     - the same, byte for byte

Clocks
------

``clk`` enters at the middle of the south edge. ``clk_reg`` is made inside
the block from ``clk`` and ``clk_reg_phase``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - clock
     - period
     - insertion at SS, pin to flop (run 19)
     - limit (PSC design plan, Clocks)
   * - ``clk``
     - 673.4 ps (1.485 GHz); 4 ns in scan shift
     - 510.8 to 589.3 ps, of which 216.9 ps at most inside a tile; skew
       78.5 ps
     - 640 ps, 380 ps inside a tile; skew 120 ps
   * - ``clk_reg``
     - 1,346.8 ps (742.5 MHz)
     - 527.8 to 570.9 ps; skew 43.1 ps
     - 760 ps; skew 120 ps

The chip's tree must balance against the mean arrival at the block's
registers, because every port budget counts from it. The chip should treat
the ``clk`` pin as a sink with that insertion delay, so that the block's
registers are clocked with the chip's registers on the same ports. The
figures below were measured by the hand-off build on run 19's layout and
stand in the constraint files' headers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mean arrival, late / early (ps)
     - SS
     - TT
     - FF
   * - ``clk``, functional
     - 591.7 / 500.3
     - 419.9 / 362.8
     - 324.6 / 281.3
   * - ``clk_reg``, functional
     - 593.5 / 511.2
     - 413.9 / 356.8
     - 311.6 / 270.1
   * - ``clk``, scan shift
     - 585.8 / 502.3
     - 419.8 / 361.3
     - 325.1 / 280.3

The timing views also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` (48.5 and 510.0 ps at SS, at the smallest input
slew). These are the extremes that the view writer found, not the mean, and
the budgets do not count from them.

The top's own registers are balanced to the mean arrival at the tiles'
flops, so the mean that the budgets count from is nearly the same whether the
tiles are timed by their views or flat. Timed flat with every tile's netlist,
the tiles' flops come 6.2 ps before the top's registers at SS and 15.6 ps
after them at FF (run 18 record), and every port meets its budget in both
modes at SS and FF, with at least 5.3 ps of setup and 6.8 ps of hold.

Register clock phase
~~~~~~~~~~~~~~~~~~~~

The SoC must drive ``clk_reg_phase`` as the next state of its 742.5 MHz
register clock, high in the core cycle before each of that clock's rising
edges. A connection of the register clock's own level is half a register
period wrong, and block timing does not show it. ``clk_reg_phase`` is timed
like the other core inputs, at most 270 ps and at least 0 ps after the mean
arrival of ``clk`` (861.7 ps and 500.3 ps after the edge at the pin, at SS).
A port register takes it, and the divider takes that register's complement
one edge later (PSC design plan, Clocks), so ``clk_reg`` rises on the same
core edge as the SoC's register clock while the phase alternates. The AXI
master runs on the SoC's register clock, and the block's AXI budgets (670 ps
each way) count from the mean arrival of the block's ``clk_reg`` at its
registers, 593.5 ps late at SS.

Because the divider takes a registered copy of the phase, ``clk_reg`` rises
once more than the SoC's register clock when the phase stops alternating,
and misses the SoC's first edge after a restart. A transfer across a stop
would then complete on an edge that the master does not have, so the SoC may
stop its register clock only after an edge that leaves no AXI4-Lite valid
and no ``bvalid`` or ``rvalid`` high.

Resets
------

Both resets are synchronous and active low, and each is registered before
use. ``rst_n`` belongs to ``clk``, and ``cfg_rst_n`` to the register clock,
which it shares with the AXI master. Both are timed like the other core
inputs (270 ps). No order between them is required. They may be released
together or either one first, and the four-state reset check
(``tb/psc_reset_check.sv``) releases them in those three orders. The
register domain samples ``cfg_rst_n`` on ``clk_reg`` edges only, so ``clk``
must run and ``clk_reg_phase`` alternate while it is low.

After power-up, software must write ``CLEAR.START`` and wait for
``CLEAR.BUSY`` to fall before the first drain, because the SRAM contents are
unknown. On an idle block ``BUSY`` falls no later than 140 edges after the
register edge W of the write, and the first drain transfer can take place
on edge W+140 and the first result read on edge W+141 at the latest.

Port budgets
------------

Drain data pins lie on the south edge in the PE array's lane-major order:
lane 0 of ports 0 to 7, then lane 1, and so on, so that lane l's 256 pins
sit under tile l. Tags, valids, readies, clocks and resets are under the
central spine. The result port and the AXI port are on the east edge, and
the scan pins on the north edge.

Budgets count from the mean arrival of the clock at the block's registers.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF in the constraints. A different driver or load at the chip must be
timed again with the views.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``drain<p>_valid``, ``drain<p>_tag``, ``drain<p>_data``
     - ``clk``
     - 270 / 0
     -
   * - ``drain<p>_ready``
     - ``clk``
     -
     - 300 / 0
   * - ``res_req``, ``res_addr``
     - ``clk``
     - 300 / 0
     -
   * - ``res_ready``, ``res_valid``, ``res_data``
     - ``clk``
     -
     - 335 / 0
   * - ``s_axi_*``
     - ``clk_reg``
     - 670 / 0
     - 670 / 0
   * - ``clk_reg_phase``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``
     - ``clk``
     - 270 / 0
     -
   * - ``scan_out``
     - ``clk``
     -
     - 300 / 0
   * - every port, scan shift mode
     - ``clk`` at 4 ns
     - 1000 / 0
     - 1000 / 0

In the functional mode ``test_mode`` and ``scan_en`` are held low, and
``scan_in`` and ``scan_out`` keep only their hold checks, since with
``scan_en`` low they capture nothing.

Power
-----

``VDD`` and ``VSS`` are pins on the block's top two layers. On M9 each rail
has 38 straps 1.6 um wide, running north to south over the whole height at a
21.6 um pitch. On M8 each rail has 18 straps 1.6 um wide, running east to
west at a 10.8 um pitch. The abstract gives all of them as pins, because the
chip grid joins the block there, and M8 and M9 carry nothing else inside the
block. Below them the block's own grid reaches the cell rails, the SRAMs'
M4 supply stripes and the tiles' M6 supply pins.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add.

The specification counts each SRAM at 1.5 mW. Sign-off adds that figure to
the power that the SRAM's own timing view gives on the workload, about
8.2 mW an instance, so it counts every SRAM twice over. The table gives the
block's power on the workload both ways, from sign-off's power tables of
run 19 (``make power-breakdown``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - part
     - sign-off, mW
     - specification, mW
   * - top's own cells: clock tree 6.8, registers 5.4, hold buffers 3.3,
       repair buffers 7.7, port buffers 1.5, logic 2.1
     - 26.7
     - 26.7
   * - 32 SRAMs
     - 310.1 (262.1 from the view, 48.0 added)
     - 48.0
   * - 16 tiles at 10.34 mW (clock tree 2.3, registers 5.8, buffers 0.6,
       logic 1.7)
     - 165.4
     - 165.4
   * - block
     - 502.2
     - 240.2

The chip's power budget should take 240 mW for the block at 1.485 GHz on
this workload. The top's own logic draws about 27 mW of it and the tiles
165 mW. Sign-off's IR drop in the table below is computed at 502 mW, so it
is pessimistic, most of all at the SRAM row.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - level
     - share
     - measured, static
     - run
   * - ``psc_tile``
     - 1.0%
     - 0.38% (VDD and VSS)
     - r19
   * - ``psc_top``
     - 2.0%
     - 1.37% (VDD), 1.63% (VSS)
     - r19

Sign-off fed each rail with ideal supplies over all 38 of its M9 pin shapes
(run 19). The chip grid must therefore feed every M9 strap, and any drop in
the chip grid above the straps comes on top of these figures.

Test
----

With ``test_mode`` high the register domain is clocked by ``clk``. With
``scan_en`` high every chain shifts by one bit on each ``clk`` edge, at
250 MHz in the shift constraints. Functional operation needs both low. Chain
c runs from ``scan_in[c]`` to ``scan_out[c]``, and the chain lists give each
one as traced in the hand-off netlists:

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - chains
     - partition
     - flops
     - inverts
   * - 0 to 95
     - tile t holds chains 6t to 6t+5
     - 1,026 each
     - no
   * - 96 to 98
     - top
     - 838 each
     - no
   * - 99
     - top
     - 835
     - yes

In release 1.2 chain 98 holds 838 flops and does not invert, since the
change's spare flop joined it.

The kit's scan flop has only an inverted output, so a chain inverts when it
holds an odd number of inversions, flops and inverters together. The value
shifted out of such a chain is the complement of the value shifted in. A
shift simulation through all 100 chains of the routed top passes (run 19).
``make handoff-check`` also traces the top's own chains in the hand-off
netlist a second way, from each ``scan_in`` through buffers to its
``scan_out`` (``scripts/scan_chains_trace.py``), and the list must give
each of them the same length and inversion.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes after tape-out, in
clusters beside the control logic and, at the top, cover clusters that
leave no standard cell more than 40 um from one (PSC design plan, Spare
cells). ``psc_tile.spares.txt`` and ``psc_top.spares.txt`` list every spare
with its cell, its place and the net on each pin, and open with one line a
cluster: its spares, the box they lie in, its tie nets and its cells.
``make handoff-check`` reads each list back against the hand-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - level
     - spares
     - clusters
   * - ``psc_tile``
     - 174, each of the 16 instances
     - six of 29 cells each: ``leaf``, ``middle0``, ``middle1``, ``root``
       (one a node stage of the reduction tree), ``bank_west`` and
       ``bank_east`` (the bank path); each has two-input NAND and NOR,
       inverters, buffers, AND-OR and OR-AND cells, an exclusive-or, two
       scan flops, a clock gate and one tie-high and one tie-low cell
   * - ``psc_top``
     - 1,090
     - 13 control clusters of 37 cells (spine, bank control, register block,
       result path and port) and 53 cover clusters of 11 logic cells and
       their two ties, spread over the rows

Every spare is RVT, has its inputs on its cluster's tie nets
(``spare_CLUSTER_high`` and ``spare_CLUSTER_low``) and its outputs open, and
is dont_touch in the flow. A spare flop's clock pin is already on the
nearest leaf of the clock tree and its scan input and enable are tied low,
so it takes part in no chain until an ECO links it; a spare clock gate has
its clock tied low. An ECO that uses a spare takes its pins off the tie net
and onto the nets of the change; ``eco/NAME/LEVEL.edits`` and ``make
LEVEL-metal-eco ECO=NAME`` make that change on the signed-off database and
route only the changed nets (README, Metal-only ECOs). The spare lists give
the places in each level's own coordinates; a tile's spares lie at the same
places in each of its 16 instances, moved and mirrored with the instance.

Release 1.2
-----------

Release 1.2 is release 1.1's top with two register changes made in metal and
vias alone (PSC interface, Revisions). ``ID`` reads 0x5053_4302, and
``STALL_COUNT`` leaves out the stalls that a clear makes. Every base cell of
the top stands where it stood, and the tile is release 1.1's. The function
of the block is the RTL with the patches of ``eco/stall_clear_id`` applied
(``make eco-source``); the committed RTL is still that of the base layers.

Eight spares of the top's own clusters took the change, and 1,082 remain
unused. In the tile none was used, so its 174 remain.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - spare
     - cell
     - place (um)
     - nets (inputs, then output)
   * - ``spare_spine_root_nand2x1_0``
     - NAND2x1
     - 486.756, 137.16
     - ``net36286``, ``net1194``; ``stall_clear_hold``
   * - ``spare_spine_root_bufx2_1``
     - BUFx2
     - 491.508, 136.35
     - ``stall_clear_hold``; ``stall_clear_hold_late``
   * - ``spare_spine_root_sdfhx1_1``
     - SDFHx1
     - 485.73, 137.7
     - D ``stall_clear_hold_late``, SI ``net47898``, SE ``net20826``,
       clock on its leaf; QN ``stall_clear_seen_n``
   * - ``spare_spine_root_bufx2_2``
     - BUFx2
     - 491.346, 137.43
     - ``stall_clear_seen_n``; ``stall_clear_seen_far``
   * - ``spare_spine_port_oa21x2_2``
     - OA21x2
     - 406.566, 88.02
     - ``net39323`` (A1, A2), ``stall_clear_seen_far``; ``stall_enable``
   * - ``spare_regs_nand2x1_0``
     - NAND2x1
     - 436.482, 126.36
     - ``_08036_``, ``_03214_``; ``id_read_n``
   * - ``spare_regs_oa21x2_0``
     - OA21x2
     - 436.05, 126.09
     - ``net6222`` (A1, A2), ``id_read_n``; ``id_read_strobe0``
   * - ``spare_regs_oa21x2_1``
     - OA21x2
     - 438.102, 126.36
     - ``_08477_`` (A1, A2), ``id_read_n``; ``id_read_term1``

The new flop joins chain 98 between ``u_spine.sum_dest[26]`` and
``u_spine.sum_dest[14]``, so that chain holds 838 flops and no longer
inverts. The other 99 chains are unchanged.

The top's views of release 1.2 are those of ``make handoff
ECO=stall_clear_id`` (see Hand-off of a metal-only change above, which lists
the files that differ from release 1.1 and why). The tile's are release
1.1's.

Estimates
---------

These figures rest on models rather than on the layout alone:

* The SRAM has a typical view only, so every path that touches it is an
  estimate. Sign-off and the constraints give its arcs 10% derates, and the
  top's timing views rest on the same typical view.
* The power on the workload, 240.2 mW by the specification's SRAM figure
  and 502.2 mW as sign-off counts it (run 19, Power above), leaves out
  glitch power, because its activity comes from a simulation without cell
  delays. The IR-drop figures rest on sign-off's higher figure.
* The top's sign-off timed the tile by its timing views, not flat. The
  project's flat timing of the top with every tile's netlist passes
  separately (run 19).
* LVS of the top took the SRAMs as black boxes and traced the metal to the
  cells' pins, since ASAP7 has no LVS deck (run 19).

Release 1.3
-----------

Release 1.3 lays the top out again from RTL that holds release 1.2's two
register changes and two mends of the reset behaviour at the ports (PSC
interface, Revisions and Resets): ``ID`` reads 0x5053_4303, ``s_axi_bvalid``
and ``s_axi_rvalid`` are low from the register edge after the one at which
``cfg_rst_n`` is first seen low, and ``res_ready`` is low from the edge
after the one at which ``rst_n`` is first seen low. The pins, their order
and the outline are those of release 1.1. The tile's layout is release
1.1's, so its GDS, LEF, netlist, SPEF, timing views and lists are the same
files. Its shift-mode constraints give ``scan_en`` 2.5 ns, the top's 1 ns
budget and 1.5 ns for the top's own tree (PSC design plan, Tile port
budgets).

Every file of the top's hand-off is new: GDS, LEF, netlist, SPEF, chain list,
spare list, Vt mix, timing views and constraints. The top carries 1,112
spares in 68 clusters. Its own chains 96 to 99 hold 838, 838, 838 and 835
flops, and chain 99 inverts. Against the netlist, the top's views read from
-1.7 ps (``s_axi_rdata[28]`` hold) to +2.04 ps (``s_axi_awaddr[11]`` hold)
at SS and from -2.9 to +1.6 ps at FF (run 29). The top's own clock tree
changed from run 28's, whose sign-off failed its port skew: the result
port's registers have a tree of their own (PSC design plan, Clocks).

The shift mode's constraints hold ``scan_en`` high, as before. The chip's
own scan timing should give ``scan_en`` the 1 ns test-port budget: inside
the block its tree reaches the tiles' pins up to 1,059 ps after that budget
at SS, and every flop and clock gate still meets setup by 689 ps at SS and
hold at FF in the block's flat timing (run 29).

