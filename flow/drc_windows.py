#!/usr/bin/env python3
# DRC window read-back

import argparse
import glob
import json
import multiprocessing
import os
import re
import sys
import textwrap

import klayout.db as db

COLUMNS = 20
ROWS = 16
REACH = 1.0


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


# Place one window by the grid cell that its shapes touch
def window_cell(path, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    touches = {}
    shapes = 0
    for layer in layout.layer_indexes():
        # The die outline covers every cell
        if layout.get_info(layer).layer == 235:
            continue
        shape = top.begin_shapes_rec(layer)
        while not shape.at_end():
            # Shapes are taken whole where they touch the window, so count each against every cell within reach
            box = shape.shape().dbbox().transformed(shape.dtrans()).enlarged(REACH, REACH)
            shapes += 1
            for row in range(max(0, int((box.bottom - die[1]) // height)), min(ROWS - 1, int((box.top - die[1]) // height)) + 1):
                for column in range(max(0, int((box.left - die[0]) // width)), min(COLUMNS - 1, int((box.right - die[0]) // width)) + 1):
                    touches[(row, column)] = touches.get((row, column), 0) + 1
            shape.next()

    if not shapes:
        raise ValueError(f"{path} holds no shapes")
    ranked = sorted(touches.items(), key=lambda item: -item[1])
    best = ranked[0][1] / shapes
    second = ranked[1][1] / shapes if len(ranked) > 1 else 0.0
    if best < 0.95 or second > best - 0.1:
        raise ValueError(f"{path} fits no one grid cell: {best:.1%} of its shapes reach the best, {second:.1%} the next")
    return ranked[0][0]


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
        windows = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not windows:
            fail(f"{folder} holds no window files")
        # A worker's exit would stall the pool, so its faults come back as exceptions
        try:
            cells = sorted(set(pool.starmap(window_cell, [(path, die) for path in windows])))
        except ValueError as fault:
            pool.terminate()
            fail(str(fault))
        print(f"{label}: drc {status}, {len(windows)} windows in {len(cells)} grid cells")
        print(textwrap.fill(" ".join(f"r{row}c{column}" for row, column in cells), width=104,
                            initial_indent="    ", subsequent_indent="    "))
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
