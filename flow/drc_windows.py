#!/usr/bin/env python3
# DRC window read-back

import argparse
import glob
import json
import multiprocessing
import os
import re
import sys

import klayout.db as db

COLUMNS = 20
ROWS = 16
# The command cuts each window about 0.6 um wider than its grid cell on every side and keeps the shapes
# that touch it whole, so only short shapes mark where a window lies, and a cell counts only where a
# window reaches well past that margin into it.
SMALL = 0.5
MARGIN = 1.0
REACH = 2.0
SHARE = 0.9


def fail(message):
    print(f"drc_windows: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Read the die and the macro outlines
def read_floorplan(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        found = 0
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
                found += 1
        if not found:
            fail(f"{lef} defines no macro with a size")
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"no DIEAREA in {def_path}")
    die = [int(value) / units for value in die.groups()]
    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    macros = []
    for entry in components.split(";"):
        found = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not found or found.group(1) not in sizes:
            continue
        width, height = sizes[found.group(1)]
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(found.group(2)) / units
        y = int(found.group(3)) / units
        macros.append((x, y, x + width, y + height))
    if not macros:
        fail(f"no macro of the given LEFs is placed in {def_path}")
    return die, macros


# Find the span of a window along one axis
def densest_span(values, span, path, axis):
    values = sorted(values)
    first = 0
    best = (0, 0)
    for last in range(len(values)):
        while values[last] - values[first] > span:
            first += 1
        if last - first > best[1] - best[0]:
            best = (first, last)
    share = (best[1] - best[0] + 1) / len(values)
    if share < SHARE:
        raise ValueError(f"{path} has only {share:.1%} of its short shapes within one window's "
                         f"{span:.2f} um along {axis}, so its extent cannot be found")
    return values[best[0]], values[best[1]]


# Find a window's extent from the centres of its short shapes
def window_extent(path, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        # Skip the die outline, which every window holds
        if layout.get_info(layer).layer == 235:
            continue
        shape = top.begin_shapes_rec(layer)
        while not shape.at_end():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() <= SMALL and box.height() <= SMALL:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shape.next()

    if not xs:
        raise ValueError(f"{path} holds no shape of {SMALL} um or less")
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    left, right = densest_span(xs, width + 2 * MARGIN, path, "x")
    bottom, top_edge = densest_span(ys, height + 2 * MARGIN, path, "y")
    return left, bottom, right, top_edge


# List the rows or columns that an extent reaches into
def axis_cells(low, high, origin, pitch, count):
    # Take an extent narrower than two reaches on the cell that holds its middle
    if high - low < 2 * REACH:
        middle = int(((low + high) / 2 - origin) // pitch)
        return [middle] if 0 <= middle < count else []
    return [index for index in range(count)
            if min(high, origin + (index + 1) * pitch) - max(low, origin + index * pitch) > REACH]


# Place one window on every grid cell that it covers
def window_cells(path, die):
    left, bottom, right, top = window_extent(path, die)
    rows = axis_cells(bottom, top, die[1], (die[3] - die[1]) / ROWS, ROWS)
    columns = axis_cells(left, right, die[0], (die[2] - die[0]) / COLUMNS, COLUMNS)
    if not rows or not columns:
        raise ValueError(f"{path} lies outside the die ({left:.2f}-{right:.2f} x {bottom:.2f}-{top:.2f} um)")
    return (left, bottom, right, top), [(row, column) for row in rows for column in columns]


def macro_share(row, column, die, macros):
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    x0 = die[0] + column * width
    y0 = die[1] + row * height
    covered = 0.0
    for mx0, my0, mx1, my1 in macros:
        covered += max(0.0, min(x0 + width, mx1) - max(x0, mx0)) * max(0.0, min(y0 + height, my1) - max(y0, my0))
    return covered / (width * height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("runs", nargs="+", metavar="LABEL=OUTDIR")
    arguments = parser.parse_args()
    die, macros = read_floorplan(arguments.def_path, arguments.lef)

    # Place each run's windows, since the command keeps them as GDS with no list of where they lie
    pool = multiprocessing.get_context("spawn").Pool(int(os.environ.get("THREADS", "4")))
    drawn = {}
    for run in arguments.runs:
        label, _, folder = run.partition("=")
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            fail(f"{report} is missing")
        status = json.load(open(report)).get("checks", {}).get("drc", {}).get("status")
        if status is None:
            fail(f"{report} has no drc check")
        windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                         key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
        if not windows:
            fail(f"{folder} holds no window files")
        print(f"drc_windows: reading {len(windows)} windows of {label}", flush=True)

        # A worker's exit would stall the pool, so its faults come back as exceptions
        try:
            placed = pool.starmap(window_cells, [(path, die) for path in windows])
        except ValueError as fault:
            pool.terminate()
            fail(str(fault))

        cells = sorted({cell for _, covered in placed for cell in covered})
        print(f"{label}: drc {status}, {len(windows)} windows on {len(cells)} grid cells")
        for path, (extent, covered) in zip(windows, placed):
            name = os.path.splitext(os.path.basename(path))[0]
            print(f"    {name:<10} {extent[0]:7.2f}-{extent[2]:7.2f} x {extent[1]:7.2f}-{extent[3]:7.2f} um  "
                  + " ".join(f"r{row}c{column}" for row, column in covered))
        for cell in cells:
            drawn[cell] = drawn.get(cell, 0) + 1

    pool.close()

    # Print the map, north at the top, with '.' for undrawn cells and 'm' for those mostly under macros
    print()
    print("       " + "".join(f"{column:>3}" for column in range(COLUMNS)))
    for row in reversed(range(ROWS)):
        marks = []
        for column in range(COLUMNS):
            count = drawn.get((row, column), 0)
            if count:
                marks.append(str(count) if count < 10 else "+")
            else:
                marks.append("m" if macro_share(row, column, die, macros) > 0.5 else ".")
        print(f"  r{row:<3} " + "".join(f"{mark:>3}" for mark in marks))

    missing = [(row, column) for row in range(ROWS) for column in range(COLUMNS) if (row, column) not in drawn]
    over_macros = sum(1 for row, column in missing if macro_share(row, column, die, macros) > 0.5)
    print()
    print(f"{len(arguments.runs)} runs drew {len(drawn)} of {ROWS * COLUMNS} grid cells; "
          f"{len(missing)} not drawn, {over_macros} of them more than half under macros")


if __name__ == "__main__":
    main()
