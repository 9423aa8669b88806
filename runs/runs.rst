Runs
====

WNS and TNS are setup at SS, hold is the worst hold slack over the corners,
all in ps. Overflow is that of global routing, DRC the count of router and
sign-off DRC markers, and area the cell area in um2 without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - r01 psc_tile
     - synthesis at depths 3, 8 and 10, then routed at depth 10
     - met at synthesis
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r01 psc_top
     - placement at depth 10
     - not recorded
     - not recorded
     - not recorded
     - -
     - not routed
     - not recorded
   * - r02 psc_tile
     - sign-off, all but the testbench checks
     - 21.8
     - 0
     - 6.8
     - 0
     - 0
     - 3387.6
   * - r03 psc_top
     - global route with repair
     - -455.2
     - -388769
     - 1.6
     - 6 edges
     - not routed
     - 95803 (with the macros)
   * - r04 psc_tile
     - sign-off, OPEN on gate-level simulation
     - 18.9
     - 0
     - 6.8
     - 0
     - 0
     - 3403.0
   * - r05 psc_top
     - global route with repair, 25% layer derating
     - -89.9
     - -28659
     - -7.1
     - 157 edges after repair (201 tracks first)
     - not routed
     - 95413 (with the macros)
   * - r06 psc_top
     - RTL only: sign-off's bench, coverage and mutants checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - r07 psc_top
     - RTL only: bench probe of a busy bank, pointer per node
     - -
     - -
     - -
     - -
     - -
     - -
   * - r08 psc_tile
     - sign-off, SIGNOFF PASS
     - 18.9
     - 0
     - 6.8
     - 0
     - 0
     - 3403.0
   * - r09 psc_top
     - sign-off in full, SIGNOFF FAIL
     - -85.1
     - not recorded
     - -20.8
     - 0
     - 0 router, sign-off DRC passed
     - not recorded
   * - r10 psc_top
     - routed repair, sign-off in full (see the record)
     - -44.1
     - -1674
     - met
     - 0
     - 0 router
     - 95275 (with the macros)
   * - r10 psc_tile
     - sign-off, SIGNOFF PASS
     - 18.9
     - 0
     - 6.8
     - 0
     - 0
     - 3403.0
   * - r11 psc_top
     - denser power grid; sign-off ir and slack only
     - -12.7
     - -97
     - -3.2
     - 0
     - 0 router
     - 95421 (with the macros)
   * - r12 psc_top
     - LVT trunk and result bus, shift-mode and pin hold stages; sign-off in
       full (see the record)
     - 1.8
     - 0
     - 0.2
     - 379 tracks on 375 edges after repair
     - 0 router
     - 95479 (with the macros)
   * - r12 psc_tile
     - sign-off on the KLayout GDS, SIGNOFF PASS
     - 18.9
     - 0
     - 6.8
     - 0
     - 0
     - 3403.0
   * - r13 psc_top
     - coarse tile abstract; sign-off routing check alone, PASS in 632 s
     - flow 3.2, read before the parasitics
     - 0
     - flow 15.1
     - not recorded
     - 0 router and sign-off
     - not recorded
   * - r15 psc_top
     - via resistances and budgets after extraction, routed latency trim;
       sign-off slack, electrical, routing
     - 7.0
     - 0
     - -0.5 (shift, FF)
     - not recorded
     - 0 router and sign-off
     - not recorded
   * - r18 psc_top
     - shift hold on branches; flat timing passes in both modes at SS and
       FF; sign-off slack and electrical
     - 8.2
     - 0
     - 2.5
     - 250 tracks on 248 edges after repair
     - 0 router
     - 95207 (with the macros)
   * - r19 psc_top
     - make signoff from a clean checkout, SIGNOFF PASS (29 checks)
     - 8.2
     - 0
     - 2.5
     - 250 tracks on 248 edges after repair
     - 0 router and sign-off
     - 95207 (with the macros)
   * - r19 psc_tile
     - make signoff from a clean checkout, SIGNOFF PASS (27 checks)
     - 19.1
     - 0
     - 6.6
     - not recorded
     - 0
     - 3403.4
   * - r20 psc_tile
     - spares; routed, views, own checks; sign-off timing, structure and
       placement
     - 19.6
     - 0
     - 5.2
     - not recorded
     - 0 router
     - 3407.1
   * - r20 psc_top
     - spares; routed and ECO stages, own checks; sign-off timing, structure
       and placement; flat setup at SS fails by 24.5 ps
     - 5.9
     - 0
     - 1.4
     - 207 tracks on 203 edges after repair
     - 0 router
     - 95478 (with the macros)
   * - r21 psc_tile
     - metal-only ECO ``scan_link_hold`` on the tile with spares (5e4a6e4);
       sign-off's frozen, layout, timing, equivalence, DRC and LVS checks
     - 19.2
     - 0
     - 7.6
     - incremental, 6 nets
     - 0 router and sign-off
     - 3401
   * - r22 psc_top
     - result port registers at their pins; routed and ECO stages, own
       checks, flat timing passes; sign-off slack misses setup by 2.9 ps
       and shift hold by 3.0 ps
     - -2.9
     - -2.9
     - -3.0
     - 120 tracks on 119 edges after repair
     - 0 router
     - 95201 (with the macros)
   * - r23 psc_top
     - last routed stages on sign-off's extraction, setup resizing stage;
       ``make signoff`` in a clean checkout: tile and tile ECO SIGNOFF PASS,
       top fails only ``clocks`` (clock slew at 71 result data registers);
       top ECO ``regs_scan_link_hold`` passes frozen and slack
     - 3.9
     - 0
     - 6.1
     - 120 tracks on 119 edges after repair
     - 0 router
     - 95202 (with the macros)
   * - r24 psc_top
     - leaf clock buffers in their sinks' region, hold by path, setup stage
       takes out spare hold buffers; clean checkout: tile ``--release``,
       top and top ECO ``port_scan_link_hold`` SIGNOFF PASS
     - 2.8
     - 0
     - 7.0
     - 166 tracks on 164 edges after repair
     - 0 router and sign-off
     - 95468 (with the macros)
   * - r25 both levels
     - release 1.1: clean checkout of 200ff49, one ``make signoff`` with
       ``--record`` (tile, top and both ECOs SIGNOFF PASS, own checks
       pass), hand-off built, checked and compared, ``--release`` at both
       levels; layouts byte for byte run 24's
     - 2.8
     - 0
     - 5.2
     - as run 24
     - 0 router and sign-off
     - 3407.0 tile; 95468 top with the macros (as run 24)
   * - r26 psc_top
     - release 1.2: the metal-only change ``stall_clear_id`` on release 1.1's
       top (8 spares, 24 nets rerouted, no cell added or moved), SIGNOFF
       PASS with ``--record`` in the working build and in the clean checkout of
       b8c281d, with the tile and the tile's ECO; ``--release`` PASS on the
       change; the top's runs killed for memory, their new runs unfinished;
       hand-off built, checked and compared
     - 2.8
     - 0
     - 7.0
     - none (metal-only stage)
     - 0 router and sign-off
     - 5323.1 top's own cells (as run 25)
   * - r27 psc_top RTL
     - interface figures at the pins by ``make interface-figures`` (25 cases
       of ``tb/psc_interface_tb.sv``, every row read back exact), on the
       RTL of release 1.3
     - not a layout
     - -
     - -
     - -
     - -
     - -
   * - r28 psc_top
     - release 1.3 layout: the reset mends and release 1.2's change in the
       RTL; useful skew on two registers in the last routed stage; tile and
       tile ECO SIGNOFF PASS, top SIGNOFF OPEN (port skew in the
       functional mode, listed); own checks pass but the spares' reach
       (40.7 um, listed); hand-off built, checked and compared
     - 3.0
     - 0
     - 2.5
     - 110 tracks on 108 edges after repair
     - 0 router and sign-off
     - 5161.5 top's own cells
   * - r29 psc_top
     - release 1.3's second top layout: the result port's registers on a
       clock tree of their own, port register leaves evened in the routed
       stage; top SIGNOFF PASS with ``--record`` (29 checks) in the
       working build, ``--release`` PASS at both levels; own checks pass
       but the spares' reach (40.7 um) and
       one view comparison (2.04 ps against 2.0), both listed; hand-off
       built and checked; CI 18 of 18 after the gate's fix
     - 3.9
     - 0
     - 4.6
     - 132 tracks on 131 edges after repair
     - 0 router and sign-off
     - 5412.2 top's own cells
