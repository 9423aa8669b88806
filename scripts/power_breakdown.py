#!/usr/bin/env python3
"""Power of one level by part, from sign-off's own power tables.

Reads the level's report.json (power figures and groups) and
power/instances.tsv (one row an instance) from a sign-off folder, and prints
the level's power by part:

  clock tree, registers   sign-off's clock and sequential groups
  hold buffers            combinational cells named hold*
  repair buffers          named rebuffer*, load_slew*, max_length*, split*
  port buffers            named input*, output*
  logic                   the rest of the combinational group
  each macro              its rows in the table, plus what sign-off adds to
                          each instance ([power] macro_mw of --limits) and, for a hardened
                          block, its own run's power (--block)

With --spec-mw NAME=MW the macro NAME is also counted at MW an instance in
place of its view's power and sign-off's addition, as the specification
counts it. Any row, group or figure that can't be read fails the script.
"""
import argparse
import csv
import json
import re
import sys
import tomllib

NAMED = [
    ("hold buffers", re.compile(r"hold\d")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew|max_length|split)\d")),
    ("port buffers", re.compile(r"(input|output)\d")),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def pairs(values, what):
    table = {}
    for value in values:
        name, _, number = value.partition("=")
        try:
            table[name] = float(number)
        except ValueError:
            fail(f"{what} {value!r} is not NAME=MW")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off output folder")
    parser.add_argument("--limits", help="the level's limits file, whose [power] macro_mw sign-off adds to each instance")
    parser.add_argument("--block", action="append", default=[], help="NAME=FOLDER, a hardened block's own sign-off folder")
    parser.add_argument("--spec-mw", action="append", default=[], help="NAME=MW an instance by the specification")
    args = parser.parse_args()
    added = {}
    if args.limits:
        try:
            added = {name: float(value) for name, value in
                     tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {}).items()}
        except (OSError, ValueError, TypeError, AttributeError) as error:
            fail(f"{args.limits} can't be read: {error!r}")
    blocks = {}
    for value in args.block:
        name, _, folder = value.partition("=")
        try:
            blocks[name] = float(json.load(open(f"{folder}/report.json"))["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            fail(f"--block {value!r}: power_mw can't be read: {error!r}")
    spec = pairs(args.spec_mw, "--spec-mw")

    try:
        report = json.load(open(f"{args.folder}/report.json"))
        figures = {name: entry["value"] if isinstance(entry, dict) else float(entry)
                   for name, entry in report["figures"].items()}
        total = figures["power_mw"]
        clock = figures["clock_power_mw"]
        sequential = figures["sequential_power_mw"]
        combinational = figures["combinational_power_mw"]
        macro = figures["macro_power_mw"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"report.json of {args.folder} can't be read: {error!r}")

    cells = 0.0
    named = {part: [0, 0.0] for part, _ in NAMED}
    macros = {}
    try:
        with open(f"{args.folder}/power/instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                name, master, watts = row["instance"], row["cell"], float(row["total_w"])
                if "_ASAP7_" not in master:
                    entry = macros.setdefault(master, [0, 0.0])
                    entry[0] += 1
                    entry[1] += watts * 1e3
                    continue
                cells += watts * 1e3
                if PHYSICAL.match(master):
                    continue
                leaf = name.rsplit("/", 1)[-1]
                for part, pattern in NAMED:
                    if pattern.match(leaf) and master.startswith(("BUF", "INV")):
                        named[part][0] += 1
                        named[part][1] += watts * 1e3
                        break
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"power/instances.tsv of {args.folder} can't be read: {error!r}")

    for name in list(added) + list(blocks) + list(spec):
        if name not in macros and name not in blocks:
            fail(f"{name} is no macro of the table")
    logic = combinational - sum(value for _, value in named.values())
    rows = [("clock tree", None, clock), ("registers", None, sequential)]
    rows += [(part, count, value) for part, (count, value) in named.items()]
    rows += [("logic", None, logic)]
    own = clock + sequential + combinational
    if abs(own - cells) > 0.05:
        fail(f"the groups sum to {own:.2f} mW and the table's cells to {cells:.2f} mW")

    counted = own
    by_spec = own
    print(f"# {report.get('name', '?')}: power on the workload by part (mW), from {args.folder}")
    for part, count, value in rows:
        label = f"{part} ({count} cells)" if count is not None else part
        print(f"{label:52s} {value:8.2f}")
    print(f"{'own standard cells':52s} {own:8.2f}")
    names = sorted(set(macros) | set(blocks))
    for name in names:
        count, view = macros.get(name, [0, 0.0])
        if name in blocks:
            count = count or None
        plus = added.get(name, 0.0) * (count or 0)
        if name in blocks:
            if count is None:
                fail(f"the table has no instance of {name}")
            plus += blocks[name] * count
        part = view + plus
        counted += part
        detail = f"view {view:.2f}" + (f" + {plus:.2f} added" if plus else "")
        print(f"{f'{count} x {name} ({detail})':52s} {part:8.2f}")
        by_spec += spec[name] * count if name in spec else part
    print(f"{'total, as sign-off counts it':52s} {counted:8.2f}")
    if abs(counted - total) > 0.05:
        fail(f"the parts sum to {counted:.2f} mW and sign-off's power_mw is {total:.2f} mW")
    if abs(counted - own - macro) > 0.05:
        fail(f"the macros sum to {counted - own:.2f} mW and sign-off's macro_power_mw is {macro:.2f} mW")
    if spec:
        terms = ", ".join(f"{name} at {value} mW" for name, value in spec.items())
        print(f"{f'total with {terms}':52s} {by_spec:8.2f}")


if __name__ == "__main__":
    main()
