Runs 13 to 18: flat timing at the ports, clock latency and shift hold
=====================================================================

Run 12 met setup and hold at sign-off, but the project's flat timing of
the top with all 16 tile netlists missed setup at the drain inputs by
14.0 ps at SS and hold at the result outputs by 5.0 ps at FF. Run 18 is
the layout of commit 76e17f8. Its flat timing passes in both modes at SS
and FF, and sign-off's slack check passes with 8.2 ps of setup and 2.5 ps
of hold. The RTL is unchanged.

Flat timing at the ports
------------------------

The port budgets count from the mean clock arrival of all registers. In
the hierarchical view that sign-off times, the tiles are Liberty views, so
the mean is that of the top's own 3,231 registers. In the flat view the
98,000 tile flops dominate it. The top's latency buffers had brought its
registers to the tiles' flops as the tile's timing view gives them, but in
the flat view of run 12 the flops came 25 ps later at SS (577.8 against
552.9 ps) and 37 ps later at FF. Every input then lost that much setup and
every output that much hold against the flat mean. Three causes added up:

* The tile's view gives only the shortest and longest clock paths. The top
  took their midpoint, 188.5 ps at SS, while the flops' mean is 206.8 ps.
  The tile's view session now writes the mean (``psc_tile.slow.insertion``)
  and the top adds the 17.7 ps difference.
* The flow's extraction gave the vias no resistance and so read the top's
  clock early against sign-off (record "Runs 12 to 15: flow timing against sign-off").
* On the detailed routes the top's registers came out 8 to 11 ps earlier
  against the tiles' flops than on the global routes. The routed repair
  stage now measures both on the extracted clock and trims the registers,
  the SRAMs and the divider alike to 5 ps after the flops: buffers of the
  roots' own cell (BUFx2 buffers there unloaded the trunk and moved the
  tiles 14 ps earlier, run 15), then the roots' flavor, SLVT, LVT or RVT.

The target of 5 ps after the flops splits the flat port margin between the
inputs, which lose what the registers lead by, and the outputs, which lose
what they lag by. At FF the tiles' flops still come about 15 ps after the
top's registers, since the top's trunk is LVT and long and the tile's tree
RVT, so the outputs' flat hold at FF has 15 ps less than in the
hierarchical view.

Shift-mode hold
---------------

In shift mode the register block takes ``clk`` through the register clock
select and skips the divider, so its leaves lead the core's by about 80 ps
at FF. Its paths into the spine then missed hold at sign-off: by 13.5 ps
in run 14 and by 0.5 ps in run 15 (where the flow read 4.8 ps). Repairing
them at the spine's data pins in the shift stage (run 17) cost the spine's
own paths into the same pins 140 ps of setup. The shift stage now lists the
first pin after the register block's output on each path under its margin,
and the last stage buffers it where functional setup allows: 7 pins in run
18. The chain outputs get 20 ps more hold in the shift stage than their
budget, because the flat view counts them from the later flat mean; the
first top chain's output had 0.1 ps of flat hold in run 15 and has 10.8 ps
now.

Figures
-------

Flat timing is ``make flat-timing`` (``scripts/flat_timing.tcl``), and the
sign-off figures are ``signoff run signoff/psc_top.toml --only
slack,electrical,clocks`` (folder ``top-r18``) unless noted.

.. list-table::
   :header-rows: 1

   * -
     - run 12
     - run 15
     - run 18
   * - flat mean clk arrival at SS, top registers / tile flops (ps)
     - 552.9 / 577.8
     - 583.3 / 568.0
     - 588.7 / 582.5
   * - flat, func SS: inputs / outputs setup (ps)
     - -14.0 / 30.9
     - 19.5 / -1.1
     - 9.9 / 5.3
   * - flat, func FF: outputs hold (ps)
     - -5.0
     - 12.9
     - 11.0
   * - flat, shift FF: worst hold (ps)
     - -4.7
     - 0.1
     - 6.8
   * - flat, register to register at SS / FF (ps)
     - 6.9 / 6.9
     - 10.8 / 6.8
     - 13.4 / 6.8
   * - sign-off setup at SS (ps)
     - 1.8
     - 7.0
     - 8.2
   * - sign-off hold, worst mode at FF (ps)
     - 0.2
     - -0.5 (shift)
     - 2.5
   * - sign-off routing check
     - error at 8,426 s
     - pass, 659 s
     - see the release run

Runs 14, 16 and 17 were intermediate: run 14 missed shift hold by 13.5 ps
at sign-off, run 16 stopped in the routed stage (a flavor swap inside an
incremental global route left five clock nets open), and run 17 lost
140 ps of setup to the shift repair described above.

Open: the margins are thin (5.3 ps of flat output setup, 2.5 ps of hold at
sign-off), and single endpoints can differ by up to 15 ps between the
flow's extraction and sign-off's, so each layout is judged by sign-off.
