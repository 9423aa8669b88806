Integration notes
=================

This page is for the chip team that places ``psc_top`` in the NPU. The pin
behaviour is in the interface specification; what follows is what the chip
level must provide and what it gets.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - ``psc_top.gds`` with the 16 tile instances merged in, and
       ``psc_tile.gds``. The SRAM macro ``fakeregfile_128x64`` has no layout
       in the kit and stays a reference.
   * - LEF
     - abstracts of ``psc_top`` and ``psc_tile``
   * - Liberty
     - timing views of both levels at SS, TT and FF, each written in a
       session of its own from constraints without a driving cell
   * - netlist
     - the routed, scan-stitched Verilog of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - ``constraints/psc_top.func.sdc`` and ``psc_top.shift.sdc``, and the
       tile's pair
   * - Vt mix
     - ``vt_mix.txt`` per partition

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge. The SoC must drive
``clk_reg_phase`` as the next state of its 742.5 MHz register clock: high in
the core cycle before each of that clock's rising edges. A connection of the
register clock's own level is half a register period wrong, and block timing
does not show it. The AXI master runs on the SoC's register clock, and the
block's AXI budgets (670 ps each way) count from the mean arrival of the
block's ``clk_reg`` at its registers.

Both resets are synchronous and active low: ``rst_n`` to ``clk``, and
``cfg_rst_n`` to the register clock, shared with the AXI master. After
power-up, software must write ``CLEAR.START`` and wait for ``BUSY`` to fall
before the first drain, because the SRAM contents are unknown.

Pins
----

Drain data pins lie on the south edge in the PE array's lane-major order:
lane 0 of ports 0 to 7, then lane 1, and so on, so that lane l's 256 pins sit
under tile l. Tags, valids, readies, clocks and resets are under the central
spine. The result port and the AXI port are on the east edge, and the scan
pins on the north edge. Every input budget assumes a driver of
``BUFx2_ASAP7_75t_R`` and every output a 10 fF load.

Power
-----

The block's supply pins are on M9, and its grid uses M1 to M9. M8 and M9 are
the chip grid's layers; the chip grid must join the block's M9 straps. The
static IR-drop budget is split 1.0% to the tile and 2.0% to the top, 3% in
all, with 1.5 mW per SRAM macro.

Test
----

``test_mode`` gives the register domain ``clk``. There are 100 scan chains of
at most 1,200 flops each: six in each tile and four in the top. A chain can
invert, because the kit's scan flop has only an inverted output; the chain
lengths and inversions are listed with the scan netlists.
