#!/usr/bin/env python3
# Read-back of a hand-off GDS: top cell, cell list and the partitions merged in

import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"FAIL gds: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and hold it to its netlist and LEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--netlist", required=True, help="hand-off netlist of the level")
    parser.add_argument("--lef", required=True, help="hand-off abstract of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=GDS",
                        help="partition whose own GDS must be merged in unchanged (repeatable)")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="REGEX",
                        help="cells that the kit ships without a layout (repeatable)")
    return parser.parse_args()


def netlist_cells(path, top):
    # One instance a statement: "CELL NAME (" at the start of a line
    cells = collections.Counter()
    module = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"module\s+(\S+)\s*\(", line)
            if found:
                module = found.group(1)
                continue
            found = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if found and module == top and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                cells[found.group(1)] += 1
    if module != top:
        fail(f"{path} holds no module {top}")
    if not cells:
        fail(f"{path}: no instances found in {top}")
    return cells


def lef_size(path, top):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"MACRO\s+{re.escape(top)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S)
    if not found:
        fail(f"{path} gives no size for {top}")
    return float(found.group(1)), float(found.group(2))


def digest(layout, cell):
    # Shapes per layer and child instances, enough to tell two copies apart
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if cell.shapes(index).size():
            shapes[(info.layer, info.datatype)] = cell.shapes(index).size()
    children = collections.Counter(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children, str(cell.dbbox())


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds} has top cells {tops}, not {arguments.top}")
    top = layout.cell(arguments.top)

    allowed = [re.compile(pattern) for pattern in arguments.allow_empty]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if not any(pattern.match(name) for pattern in allowed):
            fail(f"cell {name} has no layout")

    # Every cell of the netlist is in the layout, as often as instantiated
    placed = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    instances = netlist_cells(arguments.netlist, arguments.top)
    for name, count in instances.items():
        if placed[name] != count:
            fail(f"{name}: {count} instances in the netlist, {placed[name]} in the GDS")

    # The outline matches the abstract within a wire's overhang
    width, height = lef_size(arguments.lef, arguments.top)
    box = top.dbbox()
    if box.left > 0.001 or box.bottom > 0.001 or box.right < width - 0.001 or box.top < height - 0.001 \
            or box.right > width + 0.1 or box.top > height + 0.1 or box.left < -0.1 or box.bottom < -0.1:
        fail(f"layout extends over {box}, the abstract is {width} x {height} um")

    for entry in arguments.partition:
        name, path = entry.split("=", 1)
        own = db.Layout()
        own.read(path)
        if layout.cell(name) is None or own.cell(name) is None:
            fail(f"partition {name} is missing in {arguments.gds} or {path}")
        if digest(layout, layout.cell(name)) != digest(own, own.cell(name)):
            fail(f"partition {name} in {arguments.gds} differs from {path}")
        print(f"GDS {arguments.top}: {placed[name]} instances of {name}, the same layout as {path}")

    print(f"GDS {arguments.top}: top cell {arguments.top}, {layout.cells()} cells, "
          f"{sum(instances.values())} netlist instances placed, outline {box.width():.3f} x {box.height():.3f} um, "
          f"empty cells {empty or 'none'}")
    print(f"PASS gds {arguments.top}")


if __name__ == "__main__":
    main()
