#!/usr/bin/env python3
# Base-layer check of a metal-only change

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Routing metals and vias from M1 and V1 up may change, and so may the die area marker
ROUTING_LAYER = re.compile(r"^(M|V)[1-9][0-9]*$")
OUTLINE_LAYERS = {"Die", "DIEAREA"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare every layer below M1 of two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties file")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def report(message):
    print(f"check_base_layers: {message}", flush=True)


def layer_names(path):
    """Return the kit's name of each GDS layer number, from the layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        words = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)", name)
        if match and words:
            names.setdefault(int(match.group(1)), words.group(1))
    return names


def is_base_layer(name):
    return not ROUTING_LAYER.match(name) and name not in OUTLINE_LAYERS


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    return layout, tops[0]


def layers_with_shapes(layout, top):
    """Return each layer and datatype that holds a shape below the top cell, with its index."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


def texts(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = []
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def main():
    args = parse_arguments()
    start = time.time()
    faults = []

    names = layer_names(args.layers)
    if not names:
        report(f"FAIL: no layer names read from {args.layers}")
        return 1
    base_names = sorted({name for name in names.values() if is_base_layer(name)})
    report(f"base layers by the kit's names in {args.layers}: {' '.join(base_names)}")

    layouts = {}
    for role, path in (("base", args.base), ("changed", args.changed)):
        try:
            layouts[role] = read_layout(path)
        except Exception as error:
            report(f"FAIL: cannot read the {role} GDS {path}: {error}")
            return 1
        report(f"read the {role} GDS {path}, top cell {layouts[role][1].name}")
    base_layout, base_top = layouts["base"]
    changed_layout, changed_top = layouts["changed"]
    if base_layout.dbu != changed_layout.dbu:
        report(f"FAIL: database units differ ({base_layout.dbu} and {changed_layout.dbu} um)")
        return 1
    if base_top.name != changed_top.name:
        faults.append(f"top cells differ ({base_top.name} and {changed_top.name})")

    # Sort every layer with shapes into base and routing layers, and stop on any the kit does not name
    base_layers = layers_with_shapes(base_layout, base_top)
    changed_layers = layers_with_shapes(changed_layout, changed_top)
    compared = []
    for key in sorted(set(base_layers) | set(changed_layers)):
        label = f"{names.get(key[0], '?')} {key[0]}/{key[1]}"
        if key[0] not in names:
            faults.append(f"layer {key[0]}/{key[1]} is not in the kit's layer properties")
        elif not is_base_layer(names[key[0]]):
            continue
        elif key not in changed_layers:
            faults.append(f"layer {label} is only in the base")
        elif key not in base_layers:
            faults.append(f"layer {label} is only in the changed GDS")
        else:
            compared.append((key, label))
    if not compared:
        faults.append("no base layer holds shapes in both files")

    # XOR each base layer of the two files, hierarchically
    store = db.DeepShapeStore()
    store.threads = args.threads
    for key, label in compared:
        base_region = db.Region(base_top.begin_shapes_rec(base_layers[key]), store)
        changed_region = db.Region(changed_top.begin_shapes_rec(changed_layers[key]), store)
        difference = base_region ^ changed_region
        count = difference.count()
        if count:
            box = difference.bbox().to_dtype(base_layout.dbu)
            faults.append(f"layer {label} differs in {count} shapes within {box}")
        elif texts(base_layout, base_top, base_layers[key]) != texts(changed_layout, changed_top,
                                                                     changed_layers[key]):
            faults.append(f"layer {label} has other texts")
        else:
            report(f"layer {label} equal")

    elapsed = time.time() - start
    for fault in faults:
        report(f"FAIL: {fault}")
    if faults:
        report(f"FAIL: {len(faults)} faults, {len(compared)} base layers compared in {elapsed:.1f} s")
        return 1
    report(f"PASS: {len(compared)} base layers equal in {elapsed:.1f} s "
           f"({' '.join(label for key, label in compared)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
