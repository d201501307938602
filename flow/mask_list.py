#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import collections
import decimal
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may touch these layers, in every datatype the layer properties give them
METAL = re.compile(r"^(M[2-9]|V[1-9])$")


def log(message):
    print(f"mask list: {message}", flush=True)


def fail(message):
    print(f"mask list: FAIL {message}", flush=True)
    sys.exit(1)


# Read layer names and GDS numbers from the kit's layer properties
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        source = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        # Strip the "19   / 0" prefix that the kit puts in front of each name
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name and key not in names:
            names[key] = name
    return names


# Open one GDS file and find its top cell
def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    named = [cell for cell in tops if cell.name == top_name]
    if named:
        top = named[0]
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"cannot read {path}: {len(tops)} top cells and none is {top_name}")
    log(f"read {path}: top {top.name}, {top.child_instances()} instances, dbu {layout.dbu} um")
    return layout, top


# Count the labels that one layout has and the other has not
def label_changes(start_top, start_layer, final_top, final_layer):
    counts = []
    for top, layer in ((start_top, start_layer), (final_top, final_layer)):
        labels = collections.Counter()
        if layer is not None:
            for text in db.Texts(top.begin_shapes_rec(layer)).each():
                labels[(text.string, text.x, text.y)] += 1
        counts.append(labels)
    return sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())


# Write an area exactly, without an exponent
def square_microns(value):
    return format(value.normalize(), "f")


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("start_gds")
    parser.add_argument("final_gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="walpolar_dfe")
    parser.add_argument("--lyp", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout", "asap7.lyp"))
    args = parser.parse_args()

    # Remove an old list so that a failed run leaves none behind
    if os.path.exists(args.out):
        os.remove(args.out)

    # Map the layer names
    names = read_layer_names(args.lyp)
    stack = {}
    for (number, datatype), name in names.items():
        word = name.split()[0]
        if datatype == 0 and re.match(r"^[MV]\d$", word):
            stack[word] = number
    expected = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)]
    missing = [word for word in expected if word not in stack]
    if missing:
        fail(f"no drawing layer for {' '.join(missing)} in {args.lyp}")
    order = ["M1"] + [word for level in range(1, 10) for word in (f"V{level}", f"M{level + 1}")][:17]
    log(f"layer map from {os.path.basename(args.lyp)}: "
        + ", ".join(f"{word} {stack[word]}" for word in order))
    log("metal layers (may differ): V1 to V9 and M2 to M9 in every datatype named for them, "
        "base layers (must not differ): all others, unnamed ones included")

    # Read both layouts and compare their tops
    start, start_top = read_layout(args.start_gds, args.top)
    final, final_top = read_layout(args.final_gds, args.top)
    if start_top.name != final_top.name:
        fail(f"top cells differ in name: {start_top.name} and {final_top.name}")
    if start.dbu != final.dbu:
        fail(f"database units differ: {start.dbu} and {final.dbu} um")
    start_box = start_top.dbbox()
    final_box = final_top.dbbox()
    if start_box != final_box:
        fail(f"top cells differ in bounding box: {start_box} and {final_box}")
    log(f"top {start_top.name}, bounding box {start_box} um in both")

    # Gather every layer in either file
    layers = {}
    for layout, side in ((start, 0), (final, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    keys = sorted(layers)
    log(f"{len(keys)} layers to compare")

    # XOR each layer on the flattened top
    unit = decimal.Decimal(repr(start.dbu)) ** 2
    rows = []
    errors = []
    for position, key in enumerate(keys, 1):
        start_layer, final_layer = layers[key]
        name = names.get(key, "")
        metal = bool(name) and bool(METAL.match(name.split()[0]))
        began = time.time()
        try:
            start_region = db.Region(start_top.begin_shapes_rec(start_layer)) if start_layer is not None \
                else db.Region()
            final_region = db.Region(final_top.begin_shapes_rec(final_layer)) if final_layer is not None \
                else db.Region()
            difference = start_region ^ final_region
            area = difference.area()
            shapes = difference.count()
            labels = label_changes(start_top, start_layer, final_top, final_layer)
            if not isinstance(area, int) or area < 0:
                raise ValueError(f"area {area!r}")
        except Exception as error:
            errors.append(f"{key[0]}/{key[1]} {name}: {error}")
            rows.append((key, name, metal, None, None, None))
            log(f"[{position}/{len(keys)}] {key[0]}/{key[1]} {name or 'unnamed'}: not computed ({error})")
            continue
        area_um2 = area * unit
        rows.append((key, name, metal, area_um2, shapes, labels))
        log(f"[{position}/{len(keys)}] {key[0]}/{key[1]} {name or 'unnamed'}: {square_microns(area_um2)} um2, "
            f"{shapes} shapes, {labels} labels ({time.time() - began:.1f} s)")

    # Lay out the table
    lines = [
        f"Mask list: {args.start_gds} against {args.final_gds}, top {start_top.name}",
        "",
        f"{'layer':<20} {'GDS':>7} {'class':<5} {'area um2':>16} {'shapes':>7} {'labels':>7}  differs",
    ]
    differ = []
    base_differ = []
    for key, name, metal, area_um2, shapes, labels in rows:
        label = name or "unnamed"
        number = f"{key[0]}/{key[1]}"
        kind = "metal" if metal else "base"
        if area_um2 is None:
            lines.append(f"{label:<20} {number:>7} {kind:<5} {'n/a':>16} {'n/a':>7} {'n/a':>7}  not computed")
            continue
        changed = area_um2 > 0 or shapes > 0 or labels > 0
        if changed:
            differ.append(f"{name or 'unnamed'} ({number}) {square_microns(area_um2)} um2")
            if not metal:
                base_differ.append(f"{name or 'unnamed'} ({number}): {square_microns(area_um2)} um2 in "
                                   f"{shapes} shapes, {labels} labels")
        lines.append(f"{label:<20} {number:>7} {kind:<5} {square_microns(area_um2):>16} {shapes:>7} {labels:>7}  "
                     f"{'DIFFERS' if changed else '-'}")
    lines.append("")
    lines.append(f"Layers that differ: {', '.join(differ) if differ else 'none'}")
    if errors:
        verdict = [f"FAIL not computed: {error}" for error in errors]
    elif base_differ:
        verdict = [f"FAIL base layer {entry}" for entry in base_differ]
    else:
        verdict = ["PASS only metal layers above M1 differ"]
    lines += verdict

    # Print the table and write it out
    print("\n".join(lines), flush=True)
    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    log(f"wrote {args.out}")
    log("layers that differ: " + (", ".join(entry.rsplit(" ", 2)[0] for entry in differ) or "none"))
    for entry in verdict:
        log(entry)
    if errors or base_differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
