Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Every
finding below came with a failing case, and the plan was changed for each. The
last column names the bench run, assertion or layout run that covers it. Bench
runs are the bench's plusargs (``test=NAME``), and layout runs are recorded in
runs/. Figures in the failing cases of the first two reviews are estimates
worked from the plan. Measured figures name their run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 28 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - All tags distinct at depth 8. Each middle node takes four vectors and
       sends two a cycle regardless of room at the root. Drain ready falls
       near cycle 14 while each middle node still holds about 24 vectors, and
       the root slots overflow about five cycles later, losing a partial sum.
     - Credits from each root slot to its middle node. A middle node uses an
       output only while the root slot behind it has room, counting sends in
       flight.
     - ``test=distinct`` with exact bank contents, and the slot-overflow
       assertion in the spine
   * - R2
     - serious
     - Bank 0 row 5 gets +1 at cycle 0, row 9 +100 at cycle 1, row 5 +2 at
       cycle 2. The third update reads 0, ``sum`` holds row 9, and 2 is written
       where 3 is right. Gaps of two and three cycles fail the same way.
     - Forwarding from the updates one, two and three cycles ahead: the adder
       takes ``sum`` for the previous update, and the operand register takes
       ``sum`` or ``hist`` for the two before it.
     - ``test=hazard``: one row at gaps of 1 to 4 with other rows between, in
       every bank
   * - R3
     - serious
     - Depth 3, all ports on one tag. Counting undecided vectors on top of
       three free entries let ready stay high one cycle in three, so depth set
       the peak rate.
     - Per slot, count the entries stored after this cycle's decision plus
       the vectors accepted and not yet decided. Ready is set while that is
       at most depth - 1.
     - ``test=workload`` merge phase (``FIGURE merge_vectors_per_kcycle``),
       and a depth-3 run in the sizing study (run 01)
   * - R4
     - serious
     - Tags 0 to 7 with equal ``tag[10:4]`` reached only four rows, so a map
       with ``table[0] = table[4]`` added two outputs into one row. A table
       write or register reset while a tag waited in a slot let a new vector of
       that tag merge with it under another bank.
     - Bank from a 4-entry map on ``tag[1:0]``, row ``tag[8:2]`` plus the
       bank's base. The destination is bound at acceptance and nodes merge
       on it. Aliasing of ``tag[13:9]`` is specified.
     - ``test=window`` (512-tag window read back; table write and register
       reset with one tag in flight)
   * - R5
     - serious
     - The register clock was divided inside and reset by ``rst_n``, with no
       clock or phase at the boundary. In antiphase the AXI master's data came
       3.4 ps before capture, and releasing both resets on one edge left the
       registers unknown.
     - Input ``clk_reg_phase``. The divider takes its next state from it
       every cycle, has no reset and runs through both resets. AXI budgets
       are against ``clk_reg``.
     - Four-state reset check with both resets released on one edge, and
       ``test=resets`` (phase check against the bench's own register clock)
   * - R6
     - serious
     - ``drain0_valid`` and ``drain0_ready`` high on the edge at which
       ``rst_n`` is first low: the sender counts the transfer and the reset
       loses it without the specification saying so. The same holds for an AXI
       write and its response.
     - Resets are registered before use, and each ready output is the AND of
       its register and the registered reset. The transfer on the first edge
       is taken and discarded, as specified, and none is taken later in the
       reset.
     - ``test=resets``: each reset alone in mid-traffic with valid held
       across the edge, and an access in the first cycle after the reset ends
   * - R7
     - serious
     - A 28 um channel had to carry about 1,000 wires at its east end against
       about 765 usable M4 and M6 tracks.
     - Result bus and SRAM-to-tile wires on M6 over the SRAM row, and a
       40 um channel.
     - Top-level global route and detailed route. Run 05 left 157 congested
       edges after repair. Runs 09, 10 and 19 routed with no router DRC
       marker. Sign-off's routing check passed in full in run 19 (6 of 6
       items), after it had ended in an error in runs 10 and 12.
   * - R8
     - serious
     - At depth 8 a tile has about 5,256 flops. As scan flops they fill 67% of
       the cell area that 40 x 105 um allows at 68%, and the tile lands near
       77%.
     - Tile sized from scan-flop area, with the die planned at about
       835 x 200 um. The die built is 822.528 x 193.05 um (run 19).
     - Utilization script: tile 67.9% routed in run 04, and 64.2% placed
       and 67.9% routed in run 19
   * - R9
     - serious
     - A node stage with head multiplexer, 4:2 compressor and 32-bit adder in
       one cycle is 13 logic levels, 666 ps in LVT at SS against about 605 ps.
     - Each middle and root stage split into select and add, which gives 11
       cycles to the bank write, within 14.
     - ``test=latency``, and setup at SS at sign-off. The tile met it in runs
       08, 10 and 19. The top missed by 44.1 ps in run 10 on the result bus
       and drain data, not on a node stage, and met it by 1.8 ps in run 12
       and by 8.2 ps in runs 18 and 19.
   * - R10
     - minor
     - Two distinct rows of one bank at the root in the last drain cycles
       delay the last write to cycle 15.
     - Counted as a collision for the 14-cycle bound, as the interface
       specifies.
     - ``test=latency``: bound without collisions and a reported same-bank
       case
   * - R11
     - minor
     - A result read and a drain on one edge meet on one row. A clear meets
       traffic on the write ports.
     - The read enters the bank pipeline first. Readies are low while a
       clear is pending or running.
     - ``test=ordering``
   * - R12
     - minor
     - A one-cycle core event is seen by only every second register edge.
     - Event counters kept in the core domain and read across.
     - ``test=counters``: counters against the events sent
   * - R13
     - minor
     - 500 um of trunk to tile 0 with 380 ps inside the tile needs
       0.52 ps/um, and RVT repeaters give 0.51 to 0.66, about 711 ps against
       640.
     - Tile insertion at most 300 ps, and the trunk on M7 and M6 with a
       non-default rule.
     - Insertion and skew script. The tile alone took 213 to 248 ps at SS
       in run 04 and 211.3 to 246.6 ps in run 19. At the top ``clk`` took
       about 655 ps with RVT trunk buffers (run 11), 578 ps at most with LVT
       ones and skew 101 ps (run 12), and 510.8 to 589.3 ps with skew
       78.5 ps (run 19). The top's registers are balanced to the tiles'
       flops' mean in the flat view, 588.7 against 582.5 ps (runs 18 and
       19). Sign-off's clocks check passes (runs 10, 12, 18 and 19).
   * - R14
     - minor
     - A 44 um pitch is 814.8 sites and a 105 um height 388.9 rows, so pins
       and rows fall off grid.
     - Tile width a multiple of 1.728 um, height a multiple of 0.27 um.
     - Floorplan check in CI
   * - R15
     - minor
     - The result bus from slice 0 to the east edge is about 726 ps in one
       cycle.
     - Pipeline registers near the spine and at the east interface.
     - Timing at SS. The result bus into the east port register was the
       worst sign-off path, -44.1 ps (run 10). The flow makes the 1,024
       registers of both stages LVT at the scan swap, and timing repair
       after placement may return those with slack to RVT. In run 19, 439
       of them are LVT and 585 RVT, and the top meets setup at sign-off.
       The spine register of slices 0 to 2 lies between their SRAMs and the
       spine, and that of slice 3 and of the slices east of the spine
       beside their SRAMs (plan, Result path, run 19).

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each is now a rule of the interface specification and a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 28 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A register reset clears a base at edge R. A vector accepted at R is
       looked up after R with base 0, and the ready register only sees the
       cleared enable at R+1, so the vector accepted at R+1 also goes to the
       wrong row. A table write in mid-traffic has the same fault.
     - The lookup reads copies of the map and bases delayed by two core
       cycles, so every vector that the old ready let through uses the old
       values.
     - ``test=window``
   * - S2
     - serious
     - ``clk_reg_phase`` was described only as the SoC's register-clock
       phase. Driven from the SoC divider's own level, the block's register
       clock rises one core cycle late, and the AXI inputs have 3.4 ps. Block
       timing and a bench of either polarity still pass.
     - The pin is defined as the next state of the SoC register clock. The
       bench makes its own register clock and checks that the block's AXI
       outputs change only after its rising edges.
     - ``test=resets``
   * - S3
     - serious
     - A clear starting one edge after a drain meets that vector on the write
       port. Either the row keeps its old sum or the update is lost.
     - On a clear, readies fall and the engine waits until the tree, the bank
       pipelines and result reads are empty before it writes.
     - ``test=ordering``
   * - S4
     - serious
     - Software writes the clear while the core is still in reset at
       power-up, or a core reset stops a clear at row 60. Busy either clears
       with rows unknown or never clears.
     - The request is a level held in the register block until the core
       reports completion. After a core reset a pending clear restarts at
       row 0, and a running clear finishes through a register reset.
     - ``test=ordering``
   * - S5
     - serious
     - Two reads of one row on consecutive edges: the second reads the SRAM
       before the first one's zero is written and returns the old sum again.
     - A read that follows a read of the same row in the same bank within
       three edges returns zero.
     - ``test=ordering``
   * - S6
     - minor
     - ``res_ready`` leaves at the east edge, about 420 um from the reset
       register and the drain logic, and cannot follow either within the
       318 ps that its output budget leaves.
     - ``res_ready`` is registered at the east edge and takes a copy of the
       core reset register there, fed from the ``rst_n`` pin, so the port
       closes on the same edge as the drain ports (from release 1.3; before
       it the port closed one edge later, see N2). A read is ordered against
       drains by the rule of the interface specification.
     - ``test=ordering`` (reads on the edges around a core reset), and N2

Changes of run 10
-----------------

Run 10 changed the architecture in three places, each for a failing path or
check of runs 05 and 09 (T1, T2 and T4). This review of those changes works
from the run records and the RTL. T3 is a fault of the interface
specification in the timing that T2 rests on, found by reading the register
block's RTL and not by a simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 28 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - The spine's decision paths were the worst placed paths of run 05.
       Its slot logic took 20 levels in one cycle and read -89 ps on routed
       wires, and the leaf merge compared rows after the base adder.
     - The leaf merge compares the bank and ``tag[8:2]``, which is exact
       because a row adds the bank's base to ``tag[8:2]`` modulo 128. The
       middle and root nodes compute the second pick for each possible
       first pick in parallel from registered four-way compares, and count
       slots up and down instead of adding.
     - Assertion ``a_merge_dest`` (merge equals the destination compare),
       the node assertions ``a_outputs_apart`` and ``a_banks_apart``,
       ``test=window``, ``test=workload`` and ``test=distinct``. With T2,
       placed setup at SS in the flow went from -74.9 ps (run 09) to +12 ps
       (run 10).
   * - T2
     - serious
     - Setup paths from the AXI ports failed in run 09. The inputs leave
       677 ps of the register cycle inside the block, and the register
       block sits 350 um from the east pins.
     - The AXI address, write byte 0 and strobe are registered at every
       register edge and decoded from those copies. A ready rises one
       register edge after its valids, so the copies equal the pins on the
       handshake edge.
     - Assertions ``a_write_held`` and ``a_read_held``, ``test=registers``,
       and setup at sign-off (runs 12 and 19)
   * - T3
     - minor
     - The AXI readies come from registers loaded from the valids, so the
       earliest handshake is on the second register edge with the valids
       high, and the first after a register reset is on the second register
       edge after ``cfg_rst_n`` is first seen high. The interface
       specification gave no ready timing and put that first transfer on the
       next register edge. A master or bench built from it expects each of
       these transfers one register edge early.
     - The interface specification now gives both edges (AXI4-Lite timing,
       Resets).
     - ``make axi-check`` (run 26): the checker ``tb/psc_axil_check.sv``,
       bound into the testbench, holds the pins to both edges in all 11
       bench runs and fails on two register blocks with a ready one edge
       early. It runs beside sign-off's bench, whose design check refuses a
       bind.
   * - T4
     - serious
     - Sign-off's port-skew item of the ``clocks`` check failed in run 09.
       The divider sampled ``clk_reg_phase`` at the pin, so it was a port
       register and could be clocked only 250 ps ahead of the core
       registers.
     - A port register takes the phase like any other input, and the
       divider takes its complement one edge later, which is the same value
       while the phase alternates. The divider is clocked about 460 ps
       ahead of the core registers.
     - Sign-off's ``clocks`` check (runs 10, 12 and 19), the four-state
       reset check and ``test=resets`` (phase check against the bench's own
       register clock)

Spare cells
-----------

Release 1.0 had no spare cells, so a functional fix after tape-out would
have needed new base layers. Runs 20 to 23 add spares and the stage that
uses them (PSC design plan, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - serious
     - No spare gates or registers at either level, so no logic change
       could be made in metal and vias alone.
     - Clusters of RVT spares (NAND2, NOR2, inverters, buffers, AO21,
       OA21, XOR2, scan flops and a clock gate, with their own tie cells)
       made after global placement: 174 in the tile and about 1,100 at the
       top, weighted to the control logic, no cell more than about 40 um
       from a cluster.
     - ``scripts/spares_check.tcl`` in each level's checks (runs 20 and 22);
       equivalence and the structure check with the spares in (run 20)
   * - U2
     - serious
     - A metal-only change needs a stage that touches only the changed
       nets and a check that the base layers did not move.
     - ``flow/scripts/spare_eco.tcl`` applies an edit list to the routed
       database and reroutes the touched nets; each level has an ECO
       sign-off configuration with a ``[frozen]`` table on the base layers.
     - ``eco/scan_link_hold`` in the tile passes ``frozen`` (run 21), and
       ``make psc_tile-metal-eco-negative`` sees a moved and an added cell
       fail it; ``eco/regs_scan_link_hold`` at the top passes ``frozen``,
       slack and the shift of all 100 chains (run 23)
   * - U3
     - minor
     - The spares took the tile's last 0.1% of utilization and moved
       placement at the top, where flat timing then missed by 24.5 ps.
     - Hold padding on the global routes stops at 67.9%; the top's result
       data registers are moved to their pins' rows after global placement.
     - Tile at 67.95% (run 20); flat timing passes (runs 22 and 23).
   * - U4
     - minor
     - The flow's extraction reads single paths of the routed top up to
       17 ps better than sign-off's, whose resistor networks differ, so the
       routed repair closed two paths that sign-off then failed by 3 ps
       (run 22).
     - The top's last three routed stages pick their cells on OpenROAD's
       extraction, which is sign-off's, and a last stage resizes cells on
       ends under 3 ps of setup.
     - Sign-off's slack item on the top (run 23)

Release 1.2
-----------

Release 1.1's spares and metal-only stage had only carried changes that
keep the function. Release 1.2 makes two changes of function on the top in
metal alone (PSC design plan, Release 1.2 metal change), and its bench and
hand-off work found the rest of these items.

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 28 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - serious
     - ``STALL_COUNT`` counted the edges at which a clear held the drain
       readies low, up to about 140 a clear, so a sequencer that drains
       while a clear runs read the clear as back-pressure.
     - The register ``clear_seen`` takes ``hold`` on every edge, and
       ``stall_event`` needs ``~clear_seen`` on its enable side, made with
       eight spares of the top.
     - ``test=stall_clear`` of the patched bench: passes on the patched RTL
       and at gate level on the changed top, fails on the release's RTL
       (``make eco-bench-on-base``) and on release 1.1's netlist
       (``make eco-gate-bench``), run 26
   * - M2
     - minor
     - Software could not tell a metal revision from the base layers.
     - ``ID[7:0]`` is the revision, 0x01 in the base layers and 0x02 from
       release 1.2.
     - ``test=stall_clear`` reads ``ID``; it fails on the base as above
   * - M3
     - minor
     - The path for a change of function (patches, resynthesis, sign-off with
       ``[frozen]`` off the logic) had never been run, and ``make eco-source``
       wrote a design file whose ``model`` key pointed into the copy.
     - ``make eco-synth``, ``signoff/psc_top_change.toml``, and
       ``make signoff`` now runs a change with patches under it; the design
       file keeps its keys.
     - Sign-off of ``stall_clear_id`` (run 26), and
       ``make psc_top-metal-eco-negative`` sees a moved and an added cell
       fail ``frozen`` on this change
   * - M4
     - minor
     - The interface specification put ``res_ready`` low from the second
       edge after a ``CLEAR.START`` write, while the RTL has lowered it from
       the third since release 1.0, and raised it one edge after the drain
       readies.
     - The Clear section gives both edges.
     - ``test=stall_clear`` checks the drain readies only at W+2
   * - M5
     - minor
     - Sign-off's 50 drawn mutants of the patched RTL put none on the new
       logic.
     - Six mutants of ``clear_seen`` were made by hand in a copy of the
       patched RTL.
     - ``test=stall_clear`` kills five (stuck at 0 and 1, inverted,
       ``hold`` taken directly, two edges of delay). The sixth,
       ``clear_seen <= hold & core_rst_n``, changes the count only on the
       edge that releases a core reset, which the interface specification
       leaves open, so it survives and no test is written for it.
   * - M6
     - minor
     - The locked testbench's ``check_register_timing`` packs 41 bits of
       AXI outputs into a 39-bit vector and drops ``awready`` and
       ``wready``, so its own check of output edges never sees the write
       readies.
     - The bench file is locked and stays as it is; the AXI4-Lite checker
       of T3 holds both readies.
     - ``make axi-check``


Release 1.3
-----------

N1 to N4 were found after release 1.2, at the port boundaries of a reset
and in the timing checks. The two reset faults needed new logic, so release
1.3 lays out the top again (PSC design plan, Release 1.3 layout). N5 was
found in that layout's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 28 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - serious
     - A write to ``CTRL`` is accepted and the master holds ``bready`` low.
       ``cfg_rst_n`` is low for one register cycle, first seen at register
       edge R, where the master resets too. At R+1 the master samples
       ``s_axi_bvalid`` high, a response of a transfer that the reset
       discarded (the same with a read and ``s_axi_rvalid``). AMBA AXI asks
       a slave to drive both valids low during reset.
     - Both valids are their registers ANDed with the registered reset, as
       the AXI readies are.
     - ``test=reset_ports`` (8 register resets with a response held) and the
       AXI4-Lite checker's rule for valids in reset; both fail with the mend
       undone (``make reset-ports-check``)
   * - N2
     - serious
     - Drains idle, ``res_req`` high on every edge, ``rst_n`` first seen low
       at edge r. The core logic resets at r+1, but ``res_ready``, closed by
       the port's later reset copy, is still high there, so a read completes
       its handshake at r+1 and is dropped, and no ``res_valid`` follows.
     - ``res_ready`` also takes ``close_rst_n``, a copy of the core reset
       register at the east edge fed from the ``rst_n`` pin. The locked
       bench's ordering run offered a read at r+1 and counted it; the bench
       patch now expects that read after the reset.
     - ``test=reset_ports`` (28 core resets of 1 to 24 edges with a read on
       every edge) and the model's rule that ``res_ready`` is low from r+1;
       both fail with the mend undone (``make reset-ports-check``)
   * - N3
     - minor
     - The CI gate timed each routed level in the functional mode alone, so
       a shift-mode hold miss such as run 22's (3.0 ps at FF) landed and was
       first seen by sign-off.
     - The gate also times both levels in the shift mode at SS and FF,
       setup and hold, under keys of their own.
     - ``make ci-gate-negative`` (the shift items fail on broken shift
       constraints while the functional ones pass), in CI
   * - N4
     - minor
     - The top held ``scan_en`` by case analysis in both modes, so its tree
       to the top's flops, clock gates and tile pins was timed in no mode.
       Timed flat, it reaches the tiles' pins up to 1,160 ps after the 1 ns
       test-port budget at SS, against a tile budget of 1 ns that left the
       top no time for its tree.
     - The flow's shift repair and the flat timing time ``scan_en`` with the
       1 ns budget, to the top's flops and clock gates and the tiles' pins.
       The tile's ``scan_en`` budget is the top's 1 ns and 1.5 ns for the
       top's tree, and the flat timing holds each tile's pin to it.
       Sign-off's shift mode at the top still holds ``scan_en`` high,
       because timed there it makes the register clock divider, clocked
       about 400 ps early on purpose, a port register outside the 200 ps
       port skew window.
     - ``make flat-timing`` (shift SS and FF lines for the tile pins) and
       ``make flat-timing-negative``; the tile's sign-off in shift
   * - N5
     - serious
     - Release 1.3's first top layout (run 28) hung the result port's 512
       data registers on one branch of the register tree in the east strip,
       which the tree builder left 14 to 65 ps after the registers' mean at
       SS. Sign-off holds registers on port paths to 33.7 ps, so its clock
       check failed. Faster buffers on that branch would have cost the
       strip's input registers, on the same branch, up to 25 ps of setup.
     - The result port's registers get a clock tree of their own, brought
       to the core registers' mean by latency buffers and, on the routed
       wires, by the flavors of its root and latency buffers. The routed
       stage evens the leaf buffers of port registers more than 20 ps from
       the mean, and useful skew keeps a port register within 25 ps of it
       (PSC design plan, Clocks).
     - sign-off's clock check on run 29's layout (port skew at SS, TT and
       FF in both modes)
