# PSC: partial-sum collector

The PSC is the smart-camera NPU's partial-sum collector. It takes one 16-lane
INT32 partial-sum vector a cycle from each of eight drain ports, adds vectors
that share an output tag in a 4-2-1 reduction tree, and accumulates the
results into four banks of SRAM, from which finished rows are read out over a
512-bit result port. It runs at 1.485 GHz in ASAP7, built as 16 instances of
one hardened lane tile (`psc_tile`) and a top level (`psc_top`) that holds the
control spine, 32 SRAMs, the AXI4-Lite register block and the port logic.

![psc_top floorplan: 16 tiles, the spine and the SRAM row (run 03)](runs/r03_top_global_route.png)

**Status: the tile is signed off; the block is not.** The table gives the specification's targets
against the latest measured figures; each figure names the run in
[runs/](runs/runs.rst) that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 673.4 ps, setup slack >= 0 | tile +18.9 ps (sign-off); top -74.9 ps placed, -89.9 ps at global route | r08, r05 |
| hold at FF | >= 0 | tile +6.8 ps (sign-off); top -7.1 ps at global route | r08, r05 |
| clock insertion, pin to flop | 640 ps for `clk` (380 ps of it in a tile), 760 ps for `clk_reg` | tile 213 to 248 ps at SS; top about 654 ps for `clk` and 736 ps for `clk_reg` at global route | r04, r05 |
| clock skew | 120 ps block, 60 ps tile | tile 35 ps at SS; block not measured | r04 |
| Vt mix per partition | SLVT <= 32%, RVT >= 35% | tile SLVT 4.6%, RVT 85.0%; top not measured | r04 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.37%; top not run | r08 |
| tile utilization | 68% | 67.9% routed | r04 |
| plain channel between tiles | <= 10 um | 3.456 um | r03 |
| merge throughput | 8,000 vectors per 1,000 cycles | 8,000 | r06 |
| all-distinct throughput | 2,000 vectors per 1,000 cycles | 2,000 | r06 |
| drain acceptance to bank write | <= 14 cycles | 11 cycles; a read is accepted 7 edges after the last drain | r06 |
| scan chains | <= 1,200 flops, inside one partition | tile 6 x 1,026; top 4 x 829 | r04, r03 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks); top not run | r08 |

Figures are from the layouts and runs of commit 4754af1. Closed: the RTL and
its bench (coverage 100% of lines and branches, mutants 30 of 30 and 20 of
20, fairness and every review case), and the tile, which passes the whole sign-off. Open: the
top level, whose placement misses the clock by 74.9 ps, whose global route
overflows on 157 edges, and which has not been detail-routed or signed off;
each open item stands in [signoff/pending](signoff/pending) with its figure.
RTL freeze has not been declared.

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

The flow has no ECO stage yet: the tile closed without one, and the top has
not been routed.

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
