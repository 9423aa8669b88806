# PSC: partial-sum collector

The PSC is the smart-camera NPU's partial-sum collector. It takes one 16-lane
INT32 partial-sum vector a cycle from each of eight drain ports, adds vectors
that share an output tag in a 4-2-1 reduction tree, and accumulates the
results into four banks of SRAM, from which finished rows are read out over a
512-bit result port. It runs at 1.485 GHz in ASAP7, built as 16 instances of
one hardened lane tile (`psc_tile`) and a top level (`psc_top`) that holds the
control spine, 32 SRAMs, the AXI4-Lite register block and the port logic.

![psc_top routed: the SRAM row and spine above 16 tiles (run 29, drawn by make psc_top-picture-routed)](runs/r29_top_routed.png)

**Status: release 1.3 (a new top layout with release 1.2's register
changes in its base layers and two reset mends at the ports) is signed off
at both levels in the working build: the tile and its ECO passed sign-off
(run 28, 28 and 29 checks), and the top's second layout passed sign-off
with 29 checks and its record written (run 29); `signoff run --release`
then passed at both levels (tile 28 checks, top 30). The first layout's
port skew miss (run 28) is mended: the result port's registers have a
clock tree of their own. Two own checks miss and stand in
`signoff/pending`: a clock leaf buffer lies 40.7 um from the nearest spare
cluster, against 40 um, and the hand-off's comparison reads one input's
hold in the top's slow timing view 2.04 ps above the netlist, against
2.0 ps. Every other own check passes, the hand-off was built and read back,
and CI passed 18 of 18 steps on commit e27e879. The figures are the working
build's at commits 64f872c (layout) and cc9e6c5 (sign-off), whose layouts
CI's clean clone rebuilt byte for byte; `make signoff` from a clean
checkout of this layout was not run to its end (run 29). Release 1.2
(commit b8c281d) and release 1.1 (commit 200ff49) keep the top layout of
runs 24 to 26.** `signoff` is the installed
sign-off command that the project needs; only its SIGNOFF PASS counts as
signed off. The table gives the specification's targets against the
measured figures of the head's layouts; each names the run that made it,
as listed in the [table of runs](runs/runs.rst). Release 1.2's figures
stand beside them where the new top differs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 673.4 ps, setup slack >= 0 | tile +19.6 ps, top +3.9 ps at sign-off (1.2: +2.8 ps) | r25, r29 |
| hold at FF | >= 0 | tile +5.2 ps, top +4.6 ps at sign-off, every mode and corner (1.2: +7.0 ps) | r25, r29 |
| flat timing of the top with all tile netlists | setup and hold >= 0, func and shift, SS and FF | func SS setup +6.1 ps, FF hold +6.3 ps; shift SS setup +689.6 ps and hold +12.7 ps, FF hold +6.3 ps; `scan_en` at the tiles' pins 2,059.2 ps late at most (budget 2,500) and 59.1 ps early at least (budget 0) (1.2: func SS setup +5.5 ps, shift SS hold +21.9 ps) | r29 |
| clock insertion, pin to flop | 640 ps for `clk` (380 ps of it in a tile), 760 ps for `clk_reg` | `clk` 487.4 to 586.5 ps at SS (221.0 ps at most inside a tile), `clk_reg` 549.5 to 589.5 ps (1.2: 495.2 to 580.5 and 572.8 to 616.3 ps) | r29 |
| clock skew | 120 ps block, 60 ps tile | block 99.1 ps at SS for `clk`, 40.1 ps for `clk_reg`; tile 44.0 ps; the top's worst clock slew 27.5 ps; sign-off's port skew 30.0 ps at most against 33.7 (1.2: 85.3 and 43.5 ps) | r29 |
| Vt mix per partition | SLVT <= 32%, RVT >= 35% | tile SLVT 5.3%, RVT 86.8%; top SLVT 24.8%, LVT 8.9%, RVT 66.3% (1.2: 18.5%, 10.3%, 71.2%) | r25, r29 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.45%; top 1.63% (VSS; VDD 1.37%) (1.2: 1.63%) | r25, r29 |
| die area | tile <= 5,059 um2, top <= 158,790 um2 | 5,058.4 um2 and 158,789 um2 | r25 |
| tile utilization | 68%, spares counted | 67.95% routed | r25 |
| plain channel between tiles | <= 10 um | 3.456 um | r25 |
| merge throughput | 8,000 vectors per 1,000 cycles | 8,000 | r28, r29 |
| all-distinct throughput | 2,000 vectors per 1,000 cycles | 2,000 in the workload's traffic; by the banks that the ports send to, 1,999 to 2,000 when the middle nodes send to different banks or to the four banks in the same order, down to 1,850.5 when both send to the same two banks | r27, r28, r29 |
| drain acceptance to bank write | <= 14 cycles | 11 cycles; a read is accepted 7 edges after the last drain | r06 |
| scan chains | <= 1,200 flops, inside one partition | tile 6 x 1,026; top 838, 838, 838 and 835; shift through all 100 chains passes | r29 |
| spare cells | about 1% of each level, no cell over about 40 um from a cluster | tile 174 (1.03%), 28.4 um; top 1,112 (2.49%), 40.7 um: a miss, listed | r29 |
| power on the workload | reported | tile 10.22 mW; block 501.05 mW as sign-off counts it (each SRAM at its view's power plus the specification's 1.5 mW); release 1.0's split by the specification's SRAM figure: 240.2 mW | r28, r29, r19 |
| sign-off | SIGNOFF PASS at both levels | tile and the tile's ECO PASS (run 28); top PASS, 29 checks (run 29); `--release` PASS at both levels on release 1.3's layouts (run 29) and on release 1.1's (run 25) | r28, r29, r25 |

The tile's figures come from run 25 and again from run 28, whose tile
layout is the same. The top's come from run 29
([Run 29](runs/r29_top_port_skew.rst)): the layout of commit 64f872c, which
CI's clean clone rebuilt byte for byte, signed off in the working build
with `--record` at commit cc9e6c5, and the project's own checks there.
The merge and all-distinct rates come from sign-off's bench, which is the
RTL's and did not change since run 28. The interface figures come from run
27 ([Run 27](runs/r27_interface_figures.rst)).

Still open or thin: the spares' reach and the one view comparison
(above); the top's setup margin of +3.9 ps, on a path from the spine's root
into a tile; its hold of +4.6 ps in the shift mode at FF, from the
register block into the spine; and the port registers' clock, up to
30.0 ps from the registers' mean at FF against 33.7 ps. Sign-off's shift mode holds `scan_en` high; the flow's shift repair
and the flat timing time it. The SRAM timing is an estimate from a
typical-only view, and the power leaves out glitches. A `make -j 2`
hand-off run once stopped with no message (run 24), and its cause is still
not known. The AXI4-Lite checker runs beside sign-off's bench rather than in it,
since sign-off's design check refuses its bind.

## Releases

| release | commit | layouts | sign-off | what changed |
|---|---|---|---|---|
| 1.0 | 865191d | commit 76e17f8, run 19 | run 19 (`make signoff` from a clean checkout); `signoff run --release` passed at both levels on cca8c03 and on b462d56 | first release |
| 1.0.1 | 9e3a1bb | commit 76e17f8, run 19 | run 19; no file that sign-off reads has changed. From a clean checkout of 9e3a1bb with an empty build folder, make rebuilt both layouts bit for bit (GDS included), and `make handoff`, `handoff-check`, `handoff-compare` and `handoff-compare-negative` passed; CI passed on 87a6730 | power by part and by the specification's SRAM figure; the top's timing view takes the sign-off timer's slew at the register clock's source; every budgeted port of both views compared, the AXI ports included; two more DRC samples at each level, all clean; a flow comment corrected |
| 1.1 | 200ff49 | commit 200ff49, run 25 (byte for byte run 24's) | run 25: `make signoff` with `--record` from a clean checkout, both levels and both ECOs SIGNOFF PASS, own checks pass; `make handoff`, `handoff-check`, `handoff-compare` and their negative cases pass; `signoff run --release` passed at both levels | spare cells at both levels (174 in the tile, 1,090 at the top); a metal-only ECO stage with a `[frozen]` sign-off configuration for each level, shown on one change a level; the top's last routed stages on sign-off's extraction, a setup resizing stage, leaf clock buffers in their sinks' region |
| 1.2 | b8c281d | commit b8c281d, run 26: release 1.1's layouts byte for byte and the top changed in metal by `eco/stall_clear_id` | run 26: clean-checkout `make signoff`: tile, tile ECO and the change SIGNOFF PASS, own checks pass, the top's and top ECO's runs killed for memory, their new runs unfinished (22 checks passed each, none failed); `signoff run --release` on the change PASS (31 checks); `make handoff ECO=stall_clear_id`, `handoff-check`, `handoff-compare` and their negative cases pass; CI 17 of 17 | `STALL_COUNT` leaves out the stalls that a clear makes and `ID[7:0]` reads 0x02, in metal and vias alone with eight spares; the function is the RTL with `eco/stall_clear_id`'s patches applied; a path for changes of function (patched copy, resynthesis, `signoff/psc_top_change.toml`); chains traced through the netlist; AXI4-Lite edge checker |
| 1.3 | c142bc3 | commit 64f872c, run 29: a new top layout, the tile of release 1.1 | run 28: the tile and its ECO SIGNOFF PASS; run 29: the top SIGNOFF PASS (29 checks, `--record`, working build), `signoff run --release` PASS at both levels; own checks pass but the spares' reach (40.7 um) and one view comparison (2.04 ps against 2.0), both listed; `make handoff`, `handoff-check` and its negative cases pass; CI 18 of 18 on e27e879; run 28's first top layout failed its port skew | `s_axi_bvalid` and `s_axi_rvalid` low from the first register edge of a register reset; `res_ready` low from the edge at which the core resets; release 1.2's `STALL_COUNT` in the RTL and `ID[7:0]` 0x03; a bench copy with the release's patches (`tb/patches`), tests of both mends and an interface bench; CI's gate in both modes; `scan_en` timed by the flow and the flat timing, the tile's `scan_en` budget with the top's tree; useful skew in the last routed stage |

Release 1.0.1 keeps the layouts of release 1.0. Its one change to a flow
input, a comment in `flow/top/settings.tcl`, made the top's stages run
again, and the rebuilt database, DEF, netlist and parasitics came out
byte for byte equal to run 19's ([Run 19](runs/r19_signoff.rst), Release
1.0.1). Each release contains:

* the RTL, the testbench and reference model, and the constraints;
* the flow of both levels from RTL to GDS, with its settings and the routed
  repair stages, rebuilt by `make` from committed files;
* the sign-off configurations with the specification's locked limits, and
  `signoff/pending`, empty up to 1.2;
* the hand-off views of both levels, built by `make handoff`, read back
  by `make handoff-check` and compared with the netlists by
  `make handoff-compare` ([Integration notes](doc/integration.rst));
* the run records in the [table of runs](runs/runs.rst), the release run
  being [Run 19](runs/r19_signoff.rst) for 1.0 and 1.0.1 and
  [Run 25](runs/r25_release.rst) for 1.1, [Run 26](runs/r26_release.rst)
  for 1.2 and [Run 29](runs/r29_top_port_skew.rst) for 1.3;
* from 1.1 on, the spare cells of both levels, listed in the hand-off, and
  the metal-only ECO stage with its sign-off configurations;
* from 1.2 on, the change `eco/stall_clear_id` (RTL and bench patches, edit
  list), whose patched copy is the function of release 1.2, and the hand-off
  of the changed top in `build/handoff/eco-stall_clear_id`;
* from 1.3 on, the bench's patches in `tb/patches`, applied to a copy of
  the locked bench by `make bench-source`, which both design files name.

Release 1.1 keeps every figure of run 24's layouts, which make rebuilt from
its commit byte for byte.

Known limits: the timing margins above, the SRAM's typical-only view, power
without glitches, and a top timing view without on-chip-variation derates
on its clock-to-output arcs, which the chip's timer must apply itself (its
input checks already hold them). The views carry the functional mode only,
so scan shift is timed at the chip from the netlists. Sign-off counts each
SRAM's view power and the specification's 1.5 mW on top of it, so its
power (501.05 mW in 1.3, 500.4 mW in 1.1, 502.2 mW in 1.0) and IR drop are pessimistic against the specification's
count of 240.2 mW.

**RTL freeze** is declared as of run 10: the tile is 44.928 x 112.59 um
(die and core), 67.9% utilized routed against 68%; the top's die is
822.528 x 193.05 um with a core of 821.988 x 192.51 um. From freeze on an
RTL change needs a reason from a report, a review or a failing test (see
the PSC design plan, RTL freeze).

## Spare cells and release 1.1 (runs 20 to 25)

After release 1.0.1 both levels were given spare cells for metal-only
fixes: 174 in the tile and 1,090 in the top, in clusters at the control
logic and, at the top, cover clusters over the rows (PSC design plan, Spare
cells; [Run 20](runs/r20_spares.rst)). The hand-off lists every spare with
its place and tie nets (Integration notes, Spare cells). Closing the top
with them took four more runs:

* [Run 22](runs/r22_result_port_placement.rst) moves each result data
  register to its pin's row after global placement, which closes flat
  timing at the outputs.
* [Run 23](runs/r23_signoff_extraction.rst) finds that the router's
  extraction splits long nets into resistors differently from OpenROAD's,
  which sign-off uses, and reads single paths up to 17 ps better. The
  top's last three routed stages now pick their cells on OpenROAD's
  extraction, and a new stage resizes cells on ends under 3 ps of setup.
  `make signoff` in a clean checkout signed off the tile and the tile's
  ECO; the top failed only the clock slew limit, at 71 result data
  registers.
* [Run 24](runs/r24_signoff.rst): the legalizer had kept the leaf clock
  buffers of those registers out of their placement region, 50 to 70 um
  away. Leaf buffers now join their sinks' region, the hold stage gives
  each short shift path as many buffers as it needs, and the setup stage
  first takes out hold buffers that an end can spare.

* [Run 25](runs/r25_release.rst) makes release 1.1 from a clean checkout
  of commit 200ff49: one `make signoff` with `--record`, each sign-off
  alone on the machine, signed off both levels and both ECOs, and every own
  check passed; the hand-off was built, read back and compared; and
  `signoff run --release` passed at both levels.

Against release 1.0 (run 19), the top's setup margin fell from +8.2 to
+2.8 ps, at the drain inputs into the tiles, whose budget counts from the
top registers' mean clock arrival (Run 24, Margins against release 1.0);
the top's hold rose from +2.5 to +7.0 ps; the tile's setup went from
+19.1 to +19.6 ps and its hold from +6.6 to +5.2 ps, on a scan link from a
middle node into the root, since the hold repair has less room once the
spares count in the 68% (Run 20; Run 25, Margins).

## Release 1.2 (run 26)

Release 1.2 changes two registers of the top in metal and vias alone, on
release 1.1's base layers (PSC interface, Revisions). `STALL_COUNT`
no longer counts the edges at which a clear holds the drain readies low,
and `ID` reads 0x5053_4302, its low byte giving the metal revision. The
function of release 1.2 is the RTL with the patches of `eco/stall_clear_id`
applied (`make eco-source`); at its commit, b8c281d, the committed RTL,
bench and model were those of the base layers, so make rebuilt release 1.1
as it was there.

The RTL patch adds `clear_seen` (`hold` one edge late) beside
`stall_event` and masks `stall_event`'s enable with it, and the edit list
builds the same structure from eight spares of the top: two NAND2, three
OA21, two buffers and a scan flop, which joins chain 98 (PSC design plan,
Release 1.2 metal change; Integration notes, Release 1.2). Each gate sits
on an early input of the logic that it changes, since the counter's carry
and `stall_event`'s data had no setup to spare. The bench patch makes the
model follow the change and adds the run `test=stall_clear`, which fails on
the release's RTL and on release 1.1's netlist and passes on the patched
RTL and the changed netlist. A checker bound into the testbench now holds
the AXI4-Lite ports to the interface specification's edges in every bench
run (`make axi-check`).

Against release 1.1 (run 25) the changed top keeps its sign-off margins:
setup +2.8 ps at SS and hold +7.0 ps at FF (both on the same paths as
1.1's), clock insertion and skew, IR drop (1.63%), the clock slew (43.0 ps)
and the power (500.44 mW) are unchanged to the digit, and `frozen` finds no
base cell added, removed, resized or moved, with 24 nets rerouted. One own
figure is smaller: flat timing's shift SS hold is +21.9 ps against +22.7 ps,
on the same path (`drain7_valid` into `u_spine.port_valid[7]`), because the
input's budget counts from the registers' mean clock arrival, which the new
flop moves 0.7 ps earlier.
The new flop's data had 2.4 ps of hold at FF in the shift mode before a
spare buffer went in front of it, and now has 19.9 ps. Of the pins that
the change touched, `stall_event/D` is the closest: 22.6 ps of setup at SS
from `drain2_valid` (22.8 ps in run 24; the mask takes the block enable's
input, not this one) and 7.0 ps of hold at FF from `port_enable[3]`, as in
1.1.

## Release 1.3 (runs 27 to 29)

Two reset faults at the ports were mended at their cause (PSC interface,
Resets; design review N1 and N2). A register reset now closes
`s_axi_bvalid` and `s_axi_rvalid` with the AXI readies, so a master that
resets with the block never sees the response of a transfer that the reset
discarded. `res_ready` takes `close_rst_n`, a copy of the core reset
register at the east edge fed from the `rst_n` pin, so no read is accepted
on the edge at which the core logic resets and then lost. Both needed new
logic, so the top was laid out again, with release 1.2's two register
changes in the RTL in the structure of their patch and `ID[7:0]` at 0x03.
`eco/port_scan_link_hold` and `eco/stall_clear_id` change release 1.1's
top layout; they stay in `eco/`, out of the build and CI, and are made at
commit b8c281d.

The locked bench stays as it is. `make bench-source` copies it to
`build/bench` and applies `tb/patches`: release 1.2's model rule and run
`test=stall_clear`, and the run `test=reset_ports` with the model's rule
that `res_ready` falls on r+1 and a check of the response valids in reset.
`make reset-ports-check` sees that run fail on copies of the RTL with
either mend undone. The CI gate now times both levels in the shift mode
too, and the flat timing holds the tiles' `scan_en` pins to the tile's
budget, which now allows for the top's own tree. The interface
specification gives the rates, fairness, bursts and reset edges that the
interface bench of run 27 measured at the pins.

The new layout met timing after one change to the last routed stage: a
register still late on its input takes its clock one buffer later, sized so
that its input and its own paths come out about even. That took
`close_rst_n`, whose wire from the pin under the spine has nothing to
spare, and `stall_event`. Against release 1.2 the top's setup margin went
from +2.8 to +3.0 ps and its hold from +7.0 to +2.5 ps (Run 28,
Margins). Sign-off's clock check then failed on the port skew of the result
port's data registers, which the tree builder had clocked up to 65 ps late
on one branch in the east strip (design review N5). The second layout (run
29) gives the result port's registers a clock tree of their own, brought to
the core registers' mean, and evens the leaves of the other port registers;
useful skew was no longer needed, and the top passed sign-off with setup
+3.9 ps and hold +4.6 ps ([Run 29](runs/r29_top_port_skew.rst), Margins).
CI's gate now reads the parasitics before the constraints, as sign-off
does: read after them, it counted the top's port budgets from registers
picked on bare wires and failed hold at SS by 0.9 ps where sign-off reads
+25.8 ps.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, four-state reset check, macro and cell models for simulation (locked), the bench's patches (`tb/patches`), the AXI4-Lite checker and the interface bench |
| `constraints/` | SDC per level and mode |
| `flow/` | one Tcl script per stage, level settings, make includes, the hand-off scripts (`flow/handoff/`) |
| `tools/` | tool command lines, synthesis script, equivalence set-up, tool versions |
| `scripts/` | the project's own checks (utilization, Vt mix, floorplan and scan targets, clock tree, scan shift, flat timing, hand-off GDS) and the GDS merge |
| `tests/cases/` | inputs of the negative tests: hand-off read-back, view comparison, metal-only ECO, AXI4-Lite checker, reset mends, CI gate |
| `eco/` | metal-only changes after tape-out, one folder each, with an edit list per level |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Building

The flow needs the machine's tools: the `signoff` command, the team's
synthesis, place-and-route, simulation and equivalence tools (see
[tools/](tools/README.rst)), OpenROAD, Verilator, Yosys, KLayout
and its Python module for `python3`, with the ASAP7 platform under
`$FLOW_HOME`.

```
make psc_tile-all      # tile from RTL to GDS, abstract and timing views
make psc_top-final     # top level, using the tile's views
make ci                # the test command: what CI runs
make signoff           # every level and change from a clean checkout, then sign-off
                       # (SIGNOFF_FLAGS="-j 4 --record" SIGNOFF_JOBS=2 for a recorded run)
make bench-source      # the locked bench copied to build/bench with tb/patches applied
make axi-check         # AXI4-Lite edge checker in every bench run, and its negative cases
make reset-ports-check # run reset_ports on the RTL and on copies with a reset mend undone
make interface-figures # the interface bench's figures at the pins
make flat-timing       # the top flat with every tile netlist, both modes, SS and FF
make handoff           # hand-off views of both levels in build/handoff
make handoff-check     # every hand-off view read back in a fresh session
make handoff-compare   # each level's timing view against its netlist
make power-breakdown   # sign-off's power of each level by part
```

`build/` holds every result and can be deleted at any time. Stages are redone
when the content of their inputs changes.

The top's clock tree stage gives the result port's registers a tree of
their own, balanced to the core registers' mean, since sign-off holds every
register on a port path to 5% of the period from that mean (PSC design
plan, Clocks). The top has four scripted repair stages on its routed
database, run by `make psc_top-eco`: a trim of its registers' clock latency
to the tiles' flops, of the result port's tree to the core registers and of
the port registers' leaves, and timing repair in the functional mode
(`flow/top/eco.tcl`), hold on
the scan chain links and chain outputs in shift mode
(`flow/top/shift_eco.tcl`), one buffer at each pin still short of hold, and
on each branch from the register block that is short of hold in shift
(`flow/top/hold_eco.tcl`), and resizing on the ends still short of setup,
then one clock buffer of useful skew on a register still late on its input,
within 25 ps of the mean for a port register (`flow/top/setup_eco.tcl`). The last three pick their cells on
OpenROAD's extraction of the routed DEF, which is sign-off's
(`flow/scripts/extract.tcl`); the router's own extraction read single paths
up to 17 ps better. The tile closed without one. The GDS of each
level is merged by KLayout (`scripts/gds_merge.py`).
`make psc_top-picture-routed` draws the routed top.

The hand-off views (GDS, LEF, Liberty, netlists, scan chain lists, SPEF,
SDC by mode and corner, Vt mix) are written from the routed layouts of both
levels and listed in the [Integration notes](doc/integration.rst). Their
timing sessions are single-threaded, so once both layouts are built (at
`NUM_CORES=4`, since a layout repeats only at its own thread count),
`make -j 4 NUM_CORES=1 handoff` keeps to four threads; with a layout out of
date it would rebuild it at one thread, and differently. `make handoff-check-negative` shows the read-back
failing on broken copies of the tile's views.

## Metal-only ECOs

A change after tape-out is made with the spare cells (`spare_*`), which are
placed at both levels with their inputs tied and their outputs open. Only
metal changes: pins move between nets, and no cell is added, moved or
removed. Each change is a folder `eco/NAME/` with an edit list for each
level it touches (`psc_tile.edits`, `psc_top.edits`):

```
make psc_tile-metal-eco ECO=NAME    # build/psc_tile/eco/NAME/results/6_final.*
make psc_top-metal-eco ECO=NAME     # build/psc_top/eco/NAME/results/6_final.*
```

The stage (`flow/scripts/spare_eco.tcl`) reads the level's signed-off
`6_final.odb`, which make rebuilds from the release's own scripts, applies
the edits, removes the wires of every net they touch and routes those nets
again with an incremental global route and the detailed router. The result
goes through the level's own finish step and GDS merge, pointed at the
change's folder, which gives the new database, DEF, netlist, SPEF and GDS.
The fill step finds no gap and places nothing. Every other wire stays as it
was. An edit list has one edit a line, and `#` starts a comment:

| edit | effect |
|---|---|
| `use INSTANCE CELL` | claims a spare cell, which must be a CELL and drive nothing yet |
| `net NAME` | creates a net |
| `disconnect INSTANCE PIN` | takes the pin off its net |
| `connect INSTANCE PIN NET` | puts a free pin on the net |
| `reroute NET` | routes a net again that no edit touched |

A spare must be claimed with `use` before its pins can change, because it
is dont_touch, and every input that an edit touches must end on a net with
one driver. `reroute` is for the router's stop on a pin without an access
point (DRT-1231) on a net next to the change. The stage reports the touched
nets (`reports/eco_nets.txt`), the router's DRC markers, and the setup and
hold of every edited base pin before and after (`reports/eco_timing.rpt`).

Each level's change is signed off by its own configuration,
`signoff/psc_tile_eco.toml` or `signoff/psc_top_eco.toml`, with the same
locked limits as the level itself and `-D eco=NAME`. Its `[frozen]` table
compares the change with the base's final DEF: the base layers (every cell
and fill cell in its place), pins, pin order and outline must be unchanged,
and the logic the same up to buffers and inverter pairs. Its goals allow no
cell added, moved or removed. `make psc_tile-metal-eco-negative ECO=NAME`
moves one cell, and adds another, in copies of the change's layout, and
passes only if `frozen` then fails on the base layers
(`tests/cases/eco/`).

`make signoff` builds every committed change of the current layouts after
the two levels, runs its configuration in full beside the top's own run,
and shifts all chains of the changed level (`make LEVEL-metal-eco-scan-shift
ECO=NAME`, on the chains traced through the changed netlist). One change
applies to the current layouts: `eco/scan_link_hold`, in the tile, puts a
spare buffer in front of two scan links that were its worst hold endpoints
in run 21 and keeps the function. Its whole sign-off passed in runs 23, 25,
26 and 28 (SIGNOFF PASS, `frozen` with 6 nets rerouted and no cell added,
removed, resized or moved).

Two more are changes of release 1.1's top layout, which release 1.3
replaced, and are made at commit b8c281d, where they passed sign-off in
runs 24 to 26: `eco/port_scan_link_hold` (a spare buffer on the top's worst
hold endpoint whose setup can pay for it) and `eco/stall_clear_id`, which
changes the function and is release 1.2. The flow names the changes of the
current layouts in `ECO_CHANGES` (`flow/common.mk`), and `make handoff
ECO=NAME` refuses the other two with that reason. A change that needs new
RTL or tests carries them as `eco/NAME/*.patch`:

```
make eco-source ECO=NAME         # patched copy of rtl/, tb/, model/, design.json
make eco-synth ECO=NAME          # that copy synthesised as the top is
make eco-reset-check ECO=NAME    # four-state reset check of the copy
make eco-bench-on-base ECO=NAME  # the copy's bench on the release's RTL: its new runs must fail
make eco-gate-bench ECO=NAME ECO_GATE_NETLIST=FILE ECO_GATE_EXPECT=pass|fail
make psc_top-metal-eco-checks ECO=NAME   # clock tree, flat timing, Vt mix of the changed top
make handoff ECO=NAME            # hand-off of the changed top in build/handoff/eco-NAME
```

The release's sources stay as they are, so make still rebuilds the base
layers. The copy's design file names its own files, and a change with
patches is judged by `signoff/psc_top_change.toml`: the copy for the bench
and the `rtl` check, its synthesis for `equiv`, and `[frozen]` on the base
layers, pins, pin order and outline but not the logic, with no cell added,
moved or removed.

## Test

The test command is `make ci`, which is what CI runs. It takes sign-off's
lock, design and bench checks on both levels and the coverage and mutants on
the top, all on the bench copy of `make bench-source`, the four-state reset
check, the AXI4-Lite edge checker with its early-ready cases
(`make axi-check`), the reset-port runs with their undone mends
(`make reset-ports-check`), the flow at full size through detailed routing
at each level, sign-off's early check of each placed layout, the floorplan,
scan and utilization checks, and the equivalence of each level's routed
netlist with its RTL. A gate (`scripts/flow_gate.tcl`) then holds each
routed layout to the faults that stop a landing: an unconstrained endpoint,
a constraint that matches nothing, an illegal macro, a loose supply pin, an
unrouted or open net, a router DRC marker, or negative setup or hold slack
at SS or FF in the functional or the shift mode, each mode and corner timed
in a session of its own. `make ci-gate-negative` sees the shift items fail
on broken shift constraints while the functional ones pass. A gate failure
that is known and accepted for now is listed in `signoff/pending` under a
key such as `psc_top.flow.setup_ss` or `psc_top.flow.shift_hold_ff`, with
its figure.

The steps run in two lanes side by side, each on `NUM_CORES` (4): the
benches, reset checks, coverage and mutants in one, the flow of both levels
and its checks in the other. Every step runs even when one before it fails,
but a step that needs a flow that failed is counted as failed without
running. Each step prints one line with its time, the logs are in
`build/ci/`, and the run ends with the count of steps passed and failed; it
fails unless every step of both lanes reported. In a fresh clone of commit e27e879 with an
empty `HOME` the two lanes took 25.2 minutes and passed 18 of 18 steps
(run 29). On commit 64f872c the top's gate had failed its hold item at SS
by 0.9 ps, because its timing sessions read the constraints before the
parasitics, so that the port budgets counted from registers picked on bare
wires; the gate now reads the extracted parasitics first, as sign-off
does. On commit d1094fa (run 28) the top's gate had failed its shift item
for unconstrained ends (1,081 at each corner).
