#!/usr/bin/env python3
"""Flow against sign-off slack, endpoint by endpoint, grouped by path class.

Usage: timing_correlation.py FLOW.tsv SIGNOFF_STA.tsv SIDE

FLOW.tsv comes from scripts/endpoint_slack.tcl (ps); SIGNOFF_STA.tsv is the
sign-off run's timing/MODE/CORNER/sta.tsv (ns). SIDE is max or min. Prints,
for each class, the endpoints matched and the flow's optimism (flow slack
less sign-off slack): mean, largest, and the worst sign-off slack.
"""

import collections
import sys


def plain(name):
    return name.replace("\\", "")


def path_class(endpoint, startpoint):
    if "/" not in endpoint:
        return "outputs"
    if "/" not in startpoint:
        return "inputs"
    if endpoint.startswith("u_tile_"):
        return "into tiles"
    if startpoint.startswith("u_tile_"):
        return "out of tiles"
    if endpoint.split("/")[0].endswith(".u_ram"):
        return "into SRAMs"
    if startpoint.split("/")[0].endswith(".u_ram"):
        return "out of SRAMs"
    return "top registers"


def main():
    flow_file, signoff_file, side = sys.argv[1:4]
    flow = {}
    with open(flow_file) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"timing_correlation: cannot read '{line.strip()}' in {flow_file}")
            if fields[0] == side:
                flow[plain(fields[1])] = (float(fields[2]), plain(fields[3]))
    if not flow:
        raise SystemExit(f"timing_correlation: no {side} endpoints in {flow_file}")

    signoff = {}
    with open(signoff_file) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise SystemExit(f"timing_correlation: cannot read '{line.strip()}' in {signoff_file}")
            endpoint = plain(fields[5])
            slack = float(fields[4]) * 1000.0
            if endpoint not in signoff or slack < signoff[endpoint][0]:
                signoff[endpoint] = (slack, plain(fields[6]))
    if not signoff:
        raise SystemExit(f"timing_correlation: no {side} slack lines in {signoff_file}")

    groups = collections.defaultdict(list)
    for endpoint, (flow_slack, startpoint) in flow.items():
        if endpoint in signoff:
            signoff_slack = signoff[endpoint][0]
            groups[path_class(endpoint, startpoint)].append((flow_slack - signoff_slack, signoff_slack, endpoint))
    if not groups:
        raise SystemExit("timing_correlation: no endpoint in both reports")

    print(f"{'class':14} {'matched':>7} {'mean':>6} {'largest':>7} {'worst sign-off':>14}  endpoint of the largest")
    for name in sorted(groups):
        offsets = groups[name]
        largest = max(offsets)
        print(f"{name:14} {len(offsets):7d} {sum(o for o, _, _ in offsets) / len(offsets):6.1f} "
              f"{largest[0]:7.1f} {min(s for _, s, _ in offsets):14.1f}  {largest[2]}")
    print(f"flow endpoints {len(flow)}, sign-off endpoints {len(signoff)}, matched "
          f"{sum(len(v) for v in groups.values())}")


if __name__ == "__main__":
    main()
