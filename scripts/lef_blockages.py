#!/usr/bin/env python3
"""Coarsen the obstructions of a block's abstract LEF.

Usage: lef_blockages.py IN.lef OUT.lef --solid M1,M2 --banded M3,M4 --band 1.0

Solid layers get one rectangle over the whole block. Banded layers get one
rectangle over the block less a band along the top and bottom edges, where
the detailed obstructions stay so that the pins there can still be reached.
Other layers are copied as they are.
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--solid", default="")
    parser.add_argument("--banded", default="")
    parser.add_argument("--band", type=float, default=1.0)
    return parser.parse_args()


def split_layers(lines):
    """OBS body as [(layer, [line, ...]), ...] in file order."""
    layers = []
    for line in lines:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layers.append((match.group(1), []))
        elif layers:
            layers[-1][1].append(line)
        elif line.strip():
            raise SystemExit(f"lef_blockages: unexpected line before the first layer: {line.strip()}")
    return layers


def rects(body, layer):
    found = []
    for line in body:
        match = RECT.match(line)
        if match:
            found.append(tuple(float(value) for value in match.groups()))
        elif line.strip():
            raise SystemExit(f"lef_blockages: {layer}: cannot read '{line.strip()}'")
    if not found:
        raise SystemExit(f"lef_blockages: {layer} has no rectangles")
    return found


def rect_line(box):
    return "     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box)


def main():
    args = parse_args()
    solid = {name for name in args.solid.split(",") if name}
    banded = {name for name in args.banded.split(",") if name}
    with open(args.source) as source:
        lines = source.readlines()

    size = next((line for line in lines if re.match(r"^\s*SIZE\s", line)), None)
    if size is None:
        raise SystemExit("lef_blockages: no SIZE line")
    width, height = (float(value) for value in re.findall(r"[\d.]+", size)[:2])

    starts = [index for index, line in enumerate(lines) if re.match(r"^\s*OBS\s*$", line)]
    if len(starts) != 1:
        raise SystemExit(f"lef_blockages: {len(starts)} OBS sections, one expected")
    start = starts[0]
    end = next(index for index in range(start + 1, len(lines)) if re.match(r"^\s*END\s*$", lines[index]))

    layers = split_layers(lines[start + 1:end])
    missing = (solid | banded) - {name for name, _ in layers}
    if missing:
        raise SystemExit(f"lef_blockages: no obstructions on {', '.join(sorted(missing))}")

    body = []
    counts = []
    for layer, layer_lines in layers:
        boxes = rects(layer_lines, layer)
        if layer in solid:
            kept = [(0.0, 0.0, width, height)]
        elif layer in banded:
            low, high = args.band, height - args.band
            kept = [box for box in boxes if box[1] < low or box[3] > high]
            kept.append((0.0, low, width, high))
        else:
            kept = boxes
        counts.append(f"{layer} {len(boxes)}->{len(kept)}")
        body.append(f"    LAYER {layer} ;\n")
        body.extend(rect_line(box) for box in kept)

    with open(args.target, "w") as target:
        target.writelines(lines[:start + 1] + body + lines[end:])
    print("lef_blockages: " + ", ".join(counts))


if __name__ == "__main__":
    sys.exit(main())
