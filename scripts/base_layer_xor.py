#!/usr/bin/env python3
"""XOR two GDS files on every layer below Metal1, and fail on any difference."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TECH = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech"


def stack_layers(path):
    # layer numbers that the kit's stream map gives the routing stack, from Metal1 up
    numbers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or line.startswith("#"):
            continue
        name, kinds, number = fields[0], fields[1], fields[-2]
        if re.fullmatch(r"(Metal\d|TopMetal\d|Via\d|TopVia\d)", name) and ("NET" in kinds or "VIA" in kinds):
            numbers[int(number)] = name
    return numbers


def kit_layers(path):
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)", source or "")
        if name and match:
            layers[(int(match[1]), int(match[2]))] = name
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    stack = stack_layers(TECH / "sg13g2.map")
    layers = kit_layers(TECH / "sg13g2.lyp")
    if "Metal1" not in stack.values() or "Cont.drawing" not in layers.values():
        sys.exit(f"XOR FAIL: the kit's layer map under {TECH} does not name Metal1 and Cont")

    # Every layer of the kit's layer table that is not on a metal or via
    # layer of the stack is compared: the front end, contacts and markers.
    compared = {key: name for key, name in layers.items() if key[0] not in stack}

    base, respin = db.Layout(), db.Layout()
    for layout, path in ((base, options.base), (respin, options.respin)):
        if not Path(path).is_file():
            sys.exit(f"XOR FAIL: {path} does not exist")
        layout.read(path)
    tops = [layout.top_cell().name for layout in (base, respin)]
    if tops[0] != tops[1]:
        sys.exit(f"XOR FAIL: top cells {tops[0]} and {tops[1]} differ")

    unknown = set()
    for layout in (base, respin):
        for info in layout.layer_infos():
            key = (info.layer, info.datatype)
            if key not in layers and info.layer not in stack:
                unknown.add(key)
    if unknown:
        sys.exit(f"XOR FAIL: layers {sorted(unknown)} are not in the kit's layer table")

    store = db.DeepShapeStore()
    store.threads = options.threads
    differences = 0
    checked = 0
    for (number, datatype), name in sorted(compared.items()):
        regions = []
        for layout in (base, respin):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        if regions[0].is_empty() and regions[1].is_empty():
            continue
        checked += 1
        difference = regions[0] ^ regions[1]
        count = difference.count()
        shapes = regions[0].count()
        if count:
            box = difference.bbox()
            print(f"FAIL base-layers: {name} {number}/{datatype}, {count} differing shapes within "
                  f"({box.left / 1000:.2f}, {box.bottom / 1000:.2f}) to ({box.right / 1000:.2f}, {box.top / 1000:.2f}) um")
            differences += 1
        else:
            print(f"xor: {name} {number}/{datatype}, {shapes} shapes, no difference")
    print(f"xor: {len(compared)} kit layers below the routing stack, {checked} drawn in either file, "
          f"{len(stack)} stack layers left out ({', '.join(sorted(set(stack.values())))})")
    if checked == 0:
        sys.exit("XOR FAIL: no layer below Metal1 holds shapes")
    print(f"{'XOR FAIL' if differences else 'XOR PASS'}: {differences} layers differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
