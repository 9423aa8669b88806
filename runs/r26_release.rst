Run 26: release 1.2, two register changes in metal
==================================================

Run 26 makes release 1.2: release 1.1's top with two changes of function
made with spare cells alone (PSC interface, Metal revisions; PSC design
plan, Release 1.2 metal change). ``STALL_COUNT`` leaves out the stalls that
a clear makes, and ``ID[7:0]`` reads 0x02. The base RTL, bench and model
stay as they are. The change is ``eco/stall_clear_id``: ``rtl.patch``,
``bench.patch`` and the edit list ``psc_top.edits``.

Edit list
---------

The RTL patch adds the register ``clear_seen`` (``hold`` one edge late)
beside ``stall_event`` and masks ``stall_event``'s enable with it, and sets
``ID_VALUE`` to 0x5053_4302. The metal change builds the same structure. In
the router's timing of the 1.1 top (``reports/eco_timing.rpt``, SS, func):

* the counter's carry from ``stall_event`` to ``stall_count[31]`` had
  6.4 ps, so a mask there was out. A first edit list did put an AO21 in
  front of the carry-in inverter and read -146 ps;
* ``stall_event/D`` had 22.8 ps at sign-off (run 24), and its last gate, the
  OA211 ``_25241_``, takes the block enable on C with 205.4 ps, so the mask
  went there. From the spine root's cluster, 100 um away, the OA21 cost
  that path 240 ps (-33.9 ps); from the spine port's cluster, 24 um away,
  it left 133.6 ps;
* synthesis had folded ``hold`` into the ready logic, so a spare NAND2
  makes it again from the inverted outputs of ``clear_request`` and
  ``clear_active``. Tapping ``net6143``, the branch of ``clear_request``
  into the ready registers, slowed that path to -86.1 ps (it had 6.5 ps),
  so the NAND2 taps ``net36286`` and ``net1194``, with 160.2 and 237.6 ps,
  and stands with the flop in the spine root's cluster beside them;
* the ID select is a NAND2 of ``_08036_`` (read words 0x000 and 0x008) and
  ``read_word[3]``'s inverted output. A first try masked the late read
  value of bits 0 and 1 and cost 135 ps (-26.4 ps from ``accept_count[0]``
  into ``s_axi_rdata[0]``). Bit 0 now masks the read strobe, B2 of the
  AO32 ``_17790_``, and bit 1 pulls down the first term of the AND3
  ``_17794_``, which holds register-clock fields only: 114.9 and 119.0 ps.

Sign-off of that list then asked for two spare buffers: the flop's x1
output made a 322.6 ps slew over the 130 um to the mask (at most 320), and
the path from ``clear_request`` into the flop had 2.4 ps of hold at FF in
the shift mode, where the register block runs on ``clk``, against 178.7 ps
of functional setup. The final list uses eight spares (Integration notes,
Release 1.2). The router's own timing after it: worst setup +5.48 ps and
hold +10.52 ps in the functional mode, as the base's +5.46 and +10.52.

Negative case and own checks of the change
------------------------------------------

``make psc_top-metal-eco-negative ECO=stall_clear_id`` moved one base cell
and, in a second copy, put a buffer in place of a decap cell, and
``frozen`` failed on the base layers both times::

   PASS negative moved_cell: fail base_layers: 2 changes: _16318_ (INVx1_ASAP7_75t_SL gone from 460.35 140.67 R0), _16318_ (INVx1_ASAP7_75t_SL new at 460.404 140.67 R0)
   PASS negative added_cell: fail base_layers: 2 changes: FILLER_0_2 (DECAPx10_ASAP7_75t_R gone from 0.378 0.27 R0), eco_added_buffer (BUFx2_ASAP7_75t_R new at 0.378 0.27 R0)

This ran on the edit list before its two last buffers; the cases edit a
copy of the changed layout and do not depend on the edits.

In the clean checkout below, ``make psc_top-metal-eco-checks
ECO=stall_clear_id`` on the final list gave clock insertion and skew as
run 25, flat timing func SS setup +5.5 ps and FF hold +6.3 ps, shift SS
hold +21.9 ps and FF hold +6.3 ps, and the Vt mix of the top's own cells
RVT 71.2%, LVT 10.3%, SLVT 18.5%. The shift SS hold is 0.8 ps under the
base's +22.7 ps on the same path, ``drain7_valid`` into
``u_spine.port_valid[7]``: the flat check counts the input's budget from
the registers' mean clock arrival, which reads 489.4 ps on the changed top
against 490.1 ps, since the new flop now counts among the registers. (The
same checks in the working build, before the last buffer, had given 23.0
ps there.) ``make eco-reset-check`` passed the four-state reset
check on the patched copy in all three reset orders. The scan shift of the
changed top, on chains traced through its netlist, shifted all 100 chains,
with chain 98 at 838 flops and not inverting.

Patched bench
-------------

The bench patch makes the model follow release 1.2 (its own ID constant,
and ``STALL_COUNT`` without the stalled edges W+2 to F+1 of a clear, also
across a core reset while the request is pending) and adds the run
``test=stall_clear``: an ID read, drains that start before, in and after a
clear, a clear under back-pressure, three clears under colliding traffic
with two ports disabled, a core reset in a clear, and a core reset with a
clear pending. The other eleven runs are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off's bench on the patched copy
     - PASS, 15 of 15 items, all 12 runs
   * - ``make eco-bench-on-base``: the patched bench on the release's RTL
     - ``test=stall_clear`` fails (1 ID, 1 register value, 28 counter
       failures); ``registers``, ``resets`` and ``counters`` fail there too
   * - ``make eco-gate-bench``, changed routed netlist
     - ``test=stall_clear`` passes
   * - ``make eco-gate-bench ECO_GATE_EXPECT=fail``, release 1.1's netlist
     - ``test=stall_clear`` fails (1 ID, 1 register value, 28 counter
       failures); the same target expecting a pass fails on it
   * - sign-off's gatesim on the change (synthesised and final netlists)
     - PASS, 24 of 24
   * - coverage on the patched copy
     - 100% of 465 lines and 153 branches
   * - sign-off's mutants on the patched copy
     - 30 of 30 and 20 of 20 control mutants killed
   * - six mutants of ``clear_seen`` made by hand
     - five (stuck at 0 and 1, inverted, ``hold`` taken directly, two
       edges of delay) failed the first version of the run; the sixth,
       ``clear_seen <= hold & core_rst_n``, survived it and fails the final
       version, whose case of a core reset with a clear pending was written
       for it. The five were not run again on the final version.

The gate-level runs are on the final edit list and patches
(``runs/excerpts/r26_gate_bench.txt``).
None of sign-off's 50 drawn mutants lands on the new logic, which is why the
hand-made ones were written.

AXI4-Lite checker
-----------------

``make axi-check`` binds ``tb/psc_axil_check.sv`` into the testbench and
runs all 11 bench runs of ``design.json`` with it on the RTL: each passes
and prints what the checker judged (``registers``: 131 writes, 188 reads,
11 reads on the edge of a write). On the register block with the readies on
a core edge the checker fails with 944 failures, and on the one with
``arready`` on the register edge that sees ``arvalid`` with 751. The bench's
own checks fail on both blocks as well, so neither case shows a fault that
only the checker catches. Sign-off's design check refuses the bind, so the
checker is not in sign-off's bench runs.

Hand-off
--------

``make handoff ECO=stall_clear_id`` wrote the 32 files into
``build/handoff/eco-stall_clear_id`` in 25 minutes, and ``handoff-check``,
``handoff-check-negative``, ``handoff-compare`` and
``handoff-compare-negative`` with the same ``ECO`` ran one after the other
in 17 minutes, with 33 PASS lines and no FAIL
(``runs/excerpts/r26_handoff.txt``). This ran in the working build, whose
base and changed layouts are byte for byte those of the clean checkout
below (md5 of ``6_final.v``, ``6_final.def`` and ``6_final.gds``). Against
release 1.1's ``SHA256SUMS``, 15 files differ and 17 are the same: the 16
tile files and the top's Vt mix are the same, and the top's GDS, netlist,
parasitics, spare list, chain list, abstract (obstructions only), three
timing views (up to 0.27 ps) and six constraint files (budgets up to
0.024 ps) differ (Integration notes, Hand-off of a metal-only change). The
read-back traced the top's chains as ``96 837 yes 97 837 yes 98 838 no 99
836 no`` (chain, flops, inverts) and found the 1,090 spares of the list in
the netlist with their cells and nets. The views compare as release 1.1's:
the top's read -4.9 to +1.1 ps at SS and -2.4 to +0.3 ps at FF against its
netlist.

The ``make -j 2`` hand-off that stopped without a message in run 24 did not
stop again in two ``-j 2`` runs, one ``-j 4`` run and two runs with
``--shuffle``, all with checksums equal to the serial build's. A trace of
the ``-j 4`` run showed no file written by two recipes and no temporary
file outside ``build/``, and no session passed 1.3 GB. One prerequisite was
missing (the tile's abstract for the top's constraint and clock slew
sessions) and was added. It cannot explain the stop in run 24, whose cause
stays unknown.

CI
--

``.ci/run`` in a fresh clone of commit b8c281d, with an empty environment
apart from the tool paths, passed 17 of 17 steps in 32.4 minutes, the new
steps ``axi-check`` (16 s) and ``change-bench`` (195 s) among them.

Margins against release 1.1
---------------------------

.. list-table:: ps, sign-off of the changed top against run 25's top
   :header-rows: 1

   * - figure
     - release 1.1 (run 25)
     - release 1.2 (run 26)
   * - setup at SS, worst
     - +2.8, ``drain4_data[264]`` into ``u_tile_08/drain_lane[136]``
     - +2.8, the same path
   * - hold at FF, worst
     - +7.0, ``port_enable[3]`` into ``u_spine.stall_event/D``, shift
     - +7.0, the same path
   * - ``stall_event/D`` setup at SS
     - +22.8 (run 24)
     - +22.6
   * - the new flop's data, hold at FF in shift
     - none
     - +19.9 (+2.4 before its buffer)
   * - IR drop, clock slew, power
     - 1.63%, 43.0, 500.44 mW
     - 1.63%, 43.0, 500.44 mW

No sign-off margin is smaller than release 1.1's. Of the own checks, flat
timing's shift SS hold is 0.8 ps smaller, on the same path, for the reason
given above. ``frozen`` found 0 cells added,
removed, resized or moved, and 24 nets rerouted.

Full sign-off
-------------

In the working build, ``signoff run signoff/psc_top_change.toml -D
eco=stall_clear_id -j 4 --record`` gave SIGNOFF PASS with 30 checks in
132 minutes, beside the clean checkout's runs below
(``runs/excerpts/r26_change_record.txt``). It wrote the change's 17
figures into ``runs/signoff.csv``, which no other row changed.

A fresh clone of commit b8c281d with an empty build folder ran ``make
signoff NUM_CORES=4 SIGNOFF_FLAGS="-j 4 --record" SIGNOFF_JOBS=4`` from
17:17 to 20:56 UTC (3 hours 39 minutes, ``runs/excerpts/r26_make_signoff.txt``).
Its base layouts and its changed top came out byte for byte equal to the
working build's (md5 of ``6_final.v``, ``6_final.def`` and ``6_final.gds``),
and so byte for byte run 25's at the base. The verdicts::

   SIGNOFF PASS psc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   make[1]: *** [flow/release.mk:44: signoff-psc_top] Error 137
   make[1]: *** [flow/eco.mk:75: signoff-psc_top_eco-port_scan_link_hold] Error 137
   SIGNOFF PASS psc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psc_top_change-stall_clear_id: 30 passed; not applicable: antenna, rebuilt, faults, record

The change's recorded figures equal the working build's, line for line in
``runs/signoff.csv``. The top's run and the run of its ECO
``port_scan_link_hold`` were killed by the kernel for lack of memory about
70 and 80 minutes into them (``Out of memory: Killed process``, 7.8 and
12.1 GB resident), while five sign-off runs shared the 47 GB machine: four
of this ``make signoff`` and the working build's recorded run above. They
gave no verdict, ``make signoff`` counted them as failed and ended with
``Error 1``, and it now takes ``SIGNOFF_JOBS=2`` for a recorded run.

Every own check after the sign-offs passed: utilization (67.95%), Vt mix,
spares (174 and 1,090), floorplan and scan targets, the trace of the top's
chains against the stitcher's list, the scan shift of all 100 chains of the
base and of each changed top (chain 98 at 838 flops on ``stall_clear_id``),
the four-state reset check of the RTL and of the patched copy, clock
insertion and skew, equivalence at both levels, flat timing of the base and
of each changed top, and the Vt mix of each changed top.

In the same clone, ``signoff run signoff/psc_top.toml -j 3 --record`` began
again at 19:50 UTC, and ``signoff/psc_top_eco.toml`` for
``port_scan_link_hold`` at 20:49, three runs on the machine with the
release bar below. At 22:00 UTC each had passed 22 checks and failed none
(the top: slack, equiv, rtl, frozen, routing, lvs, power, ir, bench,
coverage, mutants and gatesim among them), and the timing audits
(``exceptions``, ``clocks``, ``constrained``, ``sdc``) and DRC were still
running when the session ended and stopped them
(``runs/excerpts/r26_top_reruns.txt``). So the base top, whose layout is
run 25's byte for byte, has no whole sign-off run in run 26; its last is run
25's SIGNOFF PASS.

Release bar
-----------

``signoff run signoff/psc_top_change.toml -D eco=stall_clear_id --release
-j 6 --out build/release/psc_top_change`` began at 19:32 UTC in the clean
clone, whose ``runs/signoff.csv`` had been given the working build's record
of the change (the clone's own recorded run later wrote the same figures).
It ended at 21:11 UTC after 99 minutes (``runs/excerpts/r26_change_release.txt``)::

   PASS  frozen       4 of 4 items passed, 417 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psc_top_change-stall_clear_id: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check compared the figures with the change's 17 rows of
``runs/signoff.csv``, which the working build's and the clone's recorded
runs wrote alike. Release 1.2 is commit b8c281d; the commits after it
change only documents, run records, that record and a comment in
``flow/release.mk``.

Not done
--------

* A whole sign-off of the base top and of its ECO ``port_scan_link_hold``
  in run 26 (killed for memory, then stopped by the session's end). The
  single ``make signoff`` of the clean checkout therefore did not pass.
* ``--release`` on the base levels and on release 1.1's ECOs.
* The metal-only stage still times the functional mode alone, so a
  shift-mode hold miss on an edited pin is first seen by sign-off.
* The cause of run 24's silent ``make -j 2`` hand-off stop.

