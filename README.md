# PSC: partial-sum collector

The PSC is the smart-camera NPU's partial-sum collector. It takes one 16-lane
INT32 partial-sum vector a cycle from each of eight drain ports, adds vectors
that share an output tag in a 4-2-1 reduction tree, and accumulates the
results into four banks of SRAM, from which finished rows are read out over a
512-bit result port. It runs at 1.485 GHz in ASAP7, built as 16 instances of
one hardened lane tile (`psc_tile`) and a top level (`psc_top`) that holds the
control spine, 32 SRAMs, the AXI4-Lite register block and the port logic.

![psc_top routed: the SRAM row and spine above 16 tiles (run 10)](runs/r10_top_routed.png)

**Status: the tile is signed off; the block is not.** The top is routed
with no router DRC marker and has run the whole sign-off (run 10); with the
denser power grid of run 11 it passes static IR drop and misses setup at SS
by 12.7 ps and hold at FF by 3.2 ps. The table gives the specification's
targets against the latest measured figures; each figure names the run in
[runs/](runs/runs.rst) that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 673.4 ps, setup slack >= 0 | tile +18.9 ps (sign-off); top -12.7 ps at sign-off, 24 of 18,394 endpoints (-10.1 ps in the flow) | r10, r11 |
| hold at FF | >= 0 | tile +6.8 ps (sign-off); top -3.2 ps at sign-off, 66 endpoints (+8.1 ps in the flow) | r10, r11 |
| clock insertion, pin to flop | 640 ps for `clk` (380 ps of it in a tile), 760 ps for `clk_reg` | tile 213 to 248 ps at SS; top about 655 ps for `clk` (over) and 712 to 742 ps for `clk_reg` at global route | r04, r10 |
| clock skew | 120 ps block, 60 ps tile | tile 35 ps at SS; block: sign-off's `clocks` check passes (13 of 13) | r04, r10 |
| Vt mix per partition | SLVT <= 32%, RVT >= 35% | tile SLVT 4.6%, RVT 85.0%; top SLVT 24.7%, RVT 62.2% | r10 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.37%; top 1.37% (VDD) and 1.63% (VSS) | r08, r11 |
| tile utilization | 68% | 67.9% routed | r10 |
| plain channel between tiles | <= 10 um | 3.456 um | r03 |
| merge throughput | 8,000 vectors per 1,000 cycles | 8,000 | r10 |
| all-distinct throughput | 2,000 vectors per 1,000 cycles | 2,000 | r10 |
| drain acceptance to bank write | <= 14 cycles | 11 cycles; a read is accepted 7 edges after the last drain | r06 |
| scan chains | <= 1,200 flops, inside one partition | tile 6 x 1,026; top 4 x 829; shift through all 100 chains passes | r04, r03 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (26 checks); top SIGNOFF FAIL in run 10 (`slack`, `ir`, `routing` time-out; `levels` passed on its own run); run 11 not signed off in full | r10, r11 |

Figures are from the layouts of commit a81dbfa and the bench of commit
0b7485b (run 10), and for the top's timing and IR drop from the power grid
committed with run 11. Closed: the RTL and its bench (mutants pass, with one survivor
listed below), the tile, which passes the whole sign-off, and at the top
routing without router DRC markers, equivalence of the routed netlist,
LVS, gate-level simulation, clocks, crossings and structure. Open at the
top: setup at SS (-12.7 ps) and hold at FF (-3.2 ps) at sign-off, the
insertion of `clk` to the tiles (about 655 ps against 640), sign-off's
routing check, which timed out on one window in run 10, and a whole
sign-off of the run 11 layout. Each open item stands in
[signoff/pending](signoff/pending) with its figure. Mutant 20 (bit 8 of the
root's slot 0 head in the destination compare) survives the bench.

**RTL freeze** is declared as of run 10: the tile is 44.928 x 112.59 um
(die and core), 67.9% utilized routed against 68%; the top's die is
822.528 x 193.05 um with a core of 821.988 x 192.51 um. From freeze on an
RTL change needs a reason from a report, a review or a failing test (see
the specification, RTL freeze).

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, four-state reset check, macro and cell models for simulation |
| `constraints/` | SDC per level and mode |
| `flow/` | one Tcl script per stage, level settings, make includes |
| `tools/` | tool command lines, synthesis script, equivalence set-up, tool versions |
| `scripts/` | the project's own checks: utilization, Vt mix, floorplan and scan targets, clock tree, scan shift |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Building

The flow needs the machine's tools: the `signoff` command, the team's
synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst)), OpenROAD, Verilator, Yosys and KLayout,
with the ASAP7 platform under `$FLOW_HOME`.

```
make psc_tile-all      # tile from RTL to GDS, abstract and timing views
make psc_top-final     # top level, using the tile's views
make ci                # the test command: what CI runs
make signoff           # every level from a clean checkout, then sign-off
```

`build/` holds every result and can be deleted at any time. Stages are redone
when the content of their inputs changes.

The top has a scripted repair stage on its routed database
(`flow/top/eco.tcl`, `make psc_top-eco`); the tile closed without one.
`make psc_top-picture-routed` draws the routed top.

## Test

The test command is `make ci`, which is what CI runs. It takes sign-off's
lock, design and bench checks on both levels and the mutants on the top, the
four-state reset check, the flow at full size through detailed routing at
each level, sign-off's early check of each placed layout, the floorplan, scan
and utilization checks, and the equivalence of each level's routed netlist
with its RTL. A gate (`scripts/flow_gate.tcl`) then holds each routed layout
to the faults that stop a landing: an unconstrained endpoint, a constraint
that matches nothing, an illegal macro, a loose supply pin, an unrouted or
open net, a router DRC marker, or negative setup or hold slack at SS or FF.
A gate failure that is known and accepted for now is listed in
`signoff/pending` under a key such as `psc_top.flow.setup_ss`, with its figure.

Every step runs even when one before it fails, but a step that needs a flow
that failed is counted as failed without running. Each step prints one line
with its time, the logs are in `build/ci/`, and the run ends with the count of
steps passed and failed.
