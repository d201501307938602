#!/usr/bin/env python3
# DRC window read-back
#
# The sign-off command's drc check runs its deck on 64 of the die's 320 windows and keeps each clipped
# window as drc/windowN.gds in the run's --out folder, with no list of where they lie. This script
# places each window in a grid of 20 columns by 16 rows over the die and prints, for each run given,
# the grid cells that it drew, then a map of how often each cell was drawn. Cells not drawn are shown
# as '.' over logic and 'm' where macros cover more than half of the cell.
#
# Usage: flow/drc_windows.py --def DEF --lef MACRO.lef ... LABEL=OUTDIR ...

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

COLUMNS = 20
ROWS = 16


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


# Place one clipped window by the middle of its shapes
def window_cell(path, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    def middle(layer_number):
        layer = layout.find_layer(layer_number, 0)
        if layer is None:
            return None
        box = top.dbbox_per_layer(layer)
        return None if box.empty() else box.center()

    # M3 runs across and M2 up, so their middles fall inside the window; M5 and M4 serve over a macro
    across = middle(30) or middle(50) or middle(40)
    up = middle(20) or middle(50) or middle(40)
    if across is None or up is None:
        fail(f"{path} has no M2 to M5 shapes to place it by")
    column = int((across.x - die[0]) // ((die[2] - die[0]) / COLUMNS))
    row = int((up.y - die[1]) // ((die[3] - die[1]) / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        fail(f"{path} lies outside the die")
    return row, column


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

    # Read each run's verdict and windows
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
        cells = sorted({window_cell(path, die) for path in windows})
        print(f"{label}: drc {status}, {len(windows)} windows in {len(cells)} grid cells")
        print("    " + " ".join(f"r{row}c{column}" for row, column in cells))
        for cell in cells:
            drawn[cell] = drawn.get(cell, 0) + 1

    # Print the map, north at the top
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
