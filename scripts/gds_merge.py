#!/usr/bin/env python3
# Final GDS of one level: the routed DEF with the cell layouts merged in

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db


def fail(message):
    sys.exit(f"gds_merge: ERROR: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Stream out a routed DEF to GDS, with the cells' own layouts in place of their LEF abstracts.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cell LEFs and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, searched in the order given")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="REGEX",
                        help="cells that may stay without a layout, written as empty cells (repeatable)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def def_summary(def_file):
    # Via names are taken from the routing text, because the reader drops a via
    # that no LEF defines with no more than a warning.
    with open(def_file, errors="replace") as stream:
        text = stream.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not design:
        fail(f"{def_file} has no DESIGN statement")
    routing = min((position for position in (text.find("\nSPECIALNETS "), text.find("\nNETS "))
                   if position >= 0), default=len(text))
    vias = set(re.findall(r"\)[ \t]+([A-Za-z_][^\s();]*)", text[routing:]))
    vias |= set(re.findall(r"\+\s*VIA\s+([^\s();]+)", text[routing:]))
    vias -= {"RECT", "MASK", "VIRTUAL", "NEW"}
    return design.group(1), vias


def layer_mapping(target, source):
    by_number = {}
    for index in target.layer_indexes():
        info = target.get_info(index)
        by_number[(info.layer, info.datatype)] = index
    mapping = db.LayerMapping()
    for index in source.layer_indexes():
        info = source.get_info(index)
        key = (info.layer, info.datatype)
        if key not in by_number:
            by_number[key] = target.insert_layer(db.LayerInfo(info.layer, info.datatype))
        mapping.map(index, by_number[key])
    return mapping


def contents(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            geometry = shape.text if shape.is_text() else shape.polygon
            shapes[(info.layer, info.datatype, str(geometry))] += 1
    for instance in cell.each_inst():
        array = instance.cell_inst
        placement = (str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)
        shapes[(layout.cell(instance.cell_index).name, placement)] += 1
    return shapes


def is_placeholder(cell):
    return cell.is_ghost_cell() and cell.is_empty()


class Library:
    """One GDS file, read on its own so that its cells are copied in by name."""

    def __init__(self, path, target):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.target = target
        self.layers = layer_mapping(target, self.layout)
        self.imported = {}
        self.compared = {}

    def has(self, name):
        cell = self.layout.cell(name)
        return cell is not None and not is_placeholder(cell)

    def copy_cell(self, source):
        if source.cell_index() in self.imported:
            return self.imported[source.cell_index()]

        target = self.target.cell(source.name)
        if target is None:
            target = self.target.create_cell(source.name)
        elif not is_placeholder(target):
            # A cell that is already defined is kept, and a second copy of it
            # must match, because vias and kit cells recur in every block.
            if not is_placeholder(source) and not self.matches(source, target):
                fail(f"cell {source.name} in {self.path} differs from the one already merged")
            self.imported[source.cell_index()] = target
            return target
        self.imported[source.cell_index()] = target
        if is_placeholder(source):
            target.ghost_cell = True
            return target

        target.ghost_cell = False
        target.copy_shapes(source, self.layers)
        for instance in source.each_inst():
            child = self.copy_cell(self.layout.cell(instance.cell_index))
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            if instance.has_prop_id():
                target.insert(array, self.target.properties_id(instance.properties()))
            else:
                target.insert(array)
        return target

    def matches(self, source, target):
        if source.cell_index() in self.compared:
            return self.compared[source.cell_index()]
        same = contents(self.layout, source) == contents(self.target, target)
        if same:
            for instance in source.each_inst():
                child = self.layout.cell(instance.cell_index)
                if not self.matches(child, self.target.cell(child.name)):
                    same = False
                    break
        self.compared[source.cell_index()] = same
        return same


def main():
    arguments = parse_arguments()
    start = time.time()

    # Inputs
    for path in [arguments.tech, arguments.def_file] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    allowed = [re.compile(pattern) for pattern in arguments.allow_empty]
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # DEF with explicit LEFs
    # The .lyt names its LEFs relative to the DEF's folder, and the reader would
    # also pick up any LEF beside the DEF, so both are replaced by our own list.
    # Macros come in as empty placeholders, never as LEF geometry. Regions and
    # placement blockages have no layer in the kit's map and are left out, to
    # avoid outlines on a made-up layer number.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True
    lefdef.macro_resolution_mode = 2
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False
    via_prefix = lefdef.via_cellname_prefix
    options.lefdef_config = lefdef

    design, via_names = def_summary(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"design {design} not found after reading {arguments.def_file}")

    via_cells = [layout.cell(via_prefix + name) for name in via_names]
    lost = sorted(name for name, cell in zip(via_names, via_cells) if cell is None or cell.is_empty())
    if lost:
        fail(f"{len(lost)} vias of the DEF have no geometry (is the technology LEF given?): {' '.join(lost[:20])}")

    # Cell layouts
    # Updates are held back while cells are copied in, because reading a cell's
    # shapes otherwise sorts the whole layout again after every insertion.
    libraries = [Library(path, layout) for path in arguments.gds]
    tried = set()
    while True:
        placeholders = [cell for cell in (layout.cell(index) for index in top.called_cells())
                        if is_placeholder(cell) and cell.name not in tried]
        if not placeholders:
            break
        layout.start_changes()
        for cell in placeholders:
            tried.add(cell.name)
            library = next((library for library in libraries if library.has(cell.name)), None)
            if library is not None:
                library.copy_cell(library.layout.cell(cell.name))
        layout.end_changes()

    # Cells without a layout
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if any(pattern.search(cell.name) for pattern in allowed):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cells of {design} in {' '.join(arguments.gds)}: "
             f"{' '.join(sorted(missing)[:20])}")

    # Unused cells
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Wires as boxes
    # The DEF reader gives wires as paths with extended ends. They are written
    # as boxes with their net name, as in the router's own GDS.
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        wires = [(shape.polygon, shape.prop_id) for shape in shapes.each(db.Shapes.SPaths)]
        if not wires:
            continue
        shapes.clear(db.Shapes.SPaths)
        for polygon, properties in wires:
            shapes.insert(polygon.bbox() if polygon.is_box() else polygon, properties)

    # Output
    # Written without timestamps, so that the same inputs give the same file,
    # and renamed at the end, so that a failed run leaves no partial GDS.
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    partial = arguments.out + ".partial"
    layout.write(partial, save)
    os.replace(partial, arguments.out)

    print(f"gds_merge: {design}: {layout.cells()} cells, {len(via_names)} vias, "
          f"{top.child_instances()} instances in the top cell, written to {arguments.out} "
          f"in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
