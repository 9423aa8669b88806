#!/usr/bin/env python3
"""Spare cells of a routed level, for a later metal-only ECO.

write: lists every spare cell of the routed DEF (its cell, where it lies,
and the net on each pin) with a summary by cluster.
check: reads such a list back against the hand-off netlist: each spare must
be there with the same cell and the same nets, and the netlist must hold no
other spare. Any difference, or a line that can't be read, fails.
"""
import argparse
import re
import sys
from collections import OrderedDict

SPARE = re.compile(r"^spare_")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Spare components with their places, and the nets on their pins."""
    units = None
    spares = OrderedDict()
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words, statement = statement.split(), ""
            if not words or words[0] != "-":
                continue
            if section == "components":
                name = unescape(words[1])
                if not SPARE.match(name):
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if placed is None:
                    sys.exit(f"FAIL {path}: spare {name} is not placed")
                spares[name] = {"cell": words[2], "x": int(placed.group(1)), "y": int(placed.group(2)),
                                "orient": placed.group(3), "pins": {}}
            else:
                net = unescape(words[1])
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
                    inst = unescape(inst)
                    if inst in spares:
                        spares[inst]["pins"][pin] = net
    if units is None:
        sys.exit(f"FAIL {path}: no UNITS DISTANCE MICRONS")
    return units, spares


def cluster_of(name, pins):
    """The cluster whose tie nets the spare's pins are on.

    A spare that a change has taken in may have left its ties, and its name
    then gives the cluster.
    """
    for net in sorted(pins.values()):
        tie = re.match(r"^spare_(.+)_(?:high|low)$", net)
        if tie:
            return tie.group(1)
    named = re.match(r"^spare_(.+)_[a-z0-9]+_\d+$", name)
    if named:
        return named.group(1)
    sys.exit(f"FAIL spare {name} has no pin on a cluster's tie net")


def in_use(pins):
    """A spare is in use once a pin other than its clock is off the tie nets."""
    return any(not re.match(r"^spare_.+_(?:high|low)$", net) for pin, net in pins.items() if pin != "CLK")


def write(args):
    units, spares = read_def(args.def_file)
    if not spares:
        sys.exit(f"FAIL {args.def_file}: no spare cells")
    clusters = OrderedDict()
    for name, spare in spares.items():
        cluster = clusters.setdefault(cluster_of(name, spare["pins"]), {"cells": {}, "ties": set(), "x": [], "y": []})
        cluster["cells"][spare["cell"]] = cluster["cells"].get(spare["cell"], 0) + 1
        cluster["x"].append(spare["x"] / units)
        cluster["y"].append(spare["y"] / units)
        for net in spare["pins"].values():
            if SPARE.match(net) and net.endswith(("_low", "_high")):
                cluster["ties"].add(net)
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.design}, from its routed DEF, written by scripts/handoff_spares.py\n")
        out.write(f"# {len(spares)} spares in {len(clusters)} clusters. Inputs are tied to the cluster's tie nets,\n")
        out.write("# outputs are open. A spare flop's clock pin is on the clock tree leaf next to\n")
        out.write("# it; a spare clock gate's clock is tied low. Places are the cells' lower left\n")
        out.write("# corners in um, in the level's own coordinates.\n")
        used = [name for name, spare in spares.items() if in_use(spare["pins"])]
        if used:
            out.write(f"# {len(used)} spares are in use by a change, with the nets it gave them: {' '.join(used)}\n")
        out.write("#\n# cluster: spares, x and y range in um, tie nets, cells\n")
        for name, cluster in clusters.items():
            cells = " ".join(f"{cell}={count}" for cell, count in sorted(cluster["cells"].items()))
            out.write(f"# {name}: {sum(cluster['cells'].values())}, x {min(cluster['x']):.3f} to "
                      f"{max(cluster['x']):.3f}, y {min(cluster['y']):.3f} to {max(cluster['y']):.3f}, "
                      f"{' '.join(sorted(cluster['ties'])) or '-'}, {cells}\n")
        out.write("#\n# instance\tcell\tx_um\ty_um\torientation\tpin=net ...\n")
        for name, spare in spares.items():
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(spare["pins"].items()))
            out.write(f"{name}\t{spare['cell']}\t{spare['x'] / units:.3f}\t{spare['y'] / units:.3f}\t"
                      f"{spare['orient']}\t{pins}\n")
    print(f"{args.design}: {len(spares)} spares in {len(clusters)} clusters listed in {args.out}")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    spares = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = unescape(name)
        if not SPARE.match(name):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = unescape(net)
        spares[name] = {"cell": cell, "pins": pins}
    return spares


def check(args):
    listed = OrderedDict()
    with open(args.list_file) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {args.list_file}:{number}: cannot read '{line.strip()}'")
            name, cell, x, y, orient, pins = fields
            try:
                float(x), float(y)
                pin_map = dict(pair.split("=", 1) for pair in pins.split())
            except ValueError:
                sys.exit(f"FAIL {args.list_file}:{number}: cannot read '{line.strip()}'")
            listed[name] = {"cell": cell, "pins": pin_map}
    if not listed:
        sys.exit(f"FAIL {args.list_file}: no spare listed")
    netlist = read_netlist(args.netlist)
    faults = []
    for name, spare in listed.items():
        found = netlist.get(name)
        if found is None:
            faults.append(f"{name} is not in the netlist")
            continue
        if found["cell"] != spare["cell"]:
            faults.append(f"{name} is {found['cell']} in the netlist, {spare['cell']} in the list")
        if found["pins"] != spare["pins"]:
            faults.append(f"{name}: pins {found['pins']} in the netlist, {spare['pins']} in the list")
    for name in netlist:
        if name not in listed:
            faults.append(f"{name} is in the netlist but not in the list")
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL {args.design} spares: {len(faults)} differences between {args.list_file} and {args.netlist}")
        sys.exit(1)
    print(f"PASS {args.design} spares: {len(listed)} listed, each in the netlist with its cell and nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("write")
    one.add_argument("--design", required=True)
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--out", required=True)
    two = sub.add_parser("check")
    two.add_argument("--design", required=True)
    two.add_argument("--list", dest="list_file", required=True)
    two.add_argument("--netlist", required=True)
    args = parser.parse_args()
    write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    main()
