#!/usr/bin/env python3
# Power by group and unit

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = {"fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GATE_PINS = {"u_read_gate": "rclk", "u_write_gate": "wclk", "u_gate": "clk"}
UNITS = [
    ("u_fft/u_twiddle/", "dfe_twiddle"),
    ("u_fft/", "dfe_fft"),
    ("u_capture/", "dfe_capture"),
    ("u_tracking/", "dfe_tracking"),
    ("u_demapper/", "dfe_demapper"),
    ("u_timing_loop/", "dfe_timing_loop"),
    ("u_nco/", "dfe_nco"),
    ("u_rotator/", "dfe_rotator"),
    ("u_rf_if/", "dfe_rf_if"),
    ("u_ahb_regs/", "dfe_ahb_regs"),
    ("u_core_regs/", "dfe_core_regs"),
    ("u_clock_ctrl/", "dfe_clock_ctrl"),
    ("u_passthru/", "dfe_passthru"),
]
GROUPS = [
    "macros, Liberty power",
    "macro clock gates",
    "clock mux",
    "register clock gates",
    "clock tree buffers",
    "registers",
    "hold cells",
    "port buffers",
    "scan enable tree",
    "combinational",
    "fill, decap and taps",
]


def fail(message):
    print(f"power report: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(folder):
    path = folder / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(text) * 1e3 for text in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power is not a number: {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: the parts do not add up to the total")
            rows.append((plain(fields[0]), fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_constant(config, rows):
    limits = tomllib.load(open(config, "rb"))
    per_macro = limits.get("power", {}).get("macro_mw", {})
    constant = 0.0
    for _, cell, *_ in rows:
        constant += per_macro.get(cell, 0.0)
    return constant, per_macro


def read_figure(folder):
    path = folder.parent / "report.json"
    if not path.is_file():
        return None
    return json.load(open(path)).get("figures", {}).get("power_mw")


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if "/" in name:
        return "top level"
    return "no unit (tree, repair, ports, fill)"


def classify(rows):
    macro_paths = {name.rsplit("/", 1)[0]: name for name, cell, *_ in rows if cell in MACROS}
    group = {}
    gate_of = {}
    for name, cell, *_ in rows:
        if cell in MACROS:
            group[name] = "macros, Liberty power"
        elif cell.startswith("ICG"):
            parts = name.split("/")
            wrapper = "/".join(parts[:-2])
            if wrapper in macro_paths and parts[-2] in GATE_PINS:
                group[name] = "macro clock gates"
                gate_of[name] = (macro_paths[wrapper], GATE_PINS[parts[-2]])
            elif name.startswith("u_clock_ctrl/"):
                group[name] = "clock mux"
            else:
                group[name] = "register clock gates"
        elif name.startswith("u_clock_ctrl/u_core_mux/"):
            group[name] = "clock mux"
        elif name.startswith("clkbuf") or name.startswith("clkinv") or name.startswith("clkload"):
            group[name] = "clock tree buffers"
        elif REGISTER.match(cell):
            group[name] = "registers"
        elif cell.startswith("HB") or re.fullmatch(r"hold\d+", name):
            group[name] = "hold cells"
        elif re.match(r"(input|output)\d+$", name) or name.startswith("port_buffer"):
            group[name] = "port buffers"
        elif name.startswith("scan_en_buffer"):
            group[name] = "scan enable tree"
        elif cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("FILLER", "TAP_")):
            group[name] = "fill, decap and taps"
        else:
            group[name] = "combinational"
    return group, gate_of


def summarize(folder, config):
    rows = read_table(folder)
    constant, per_macro = read_constant(config, rows)
    group, gate_of = classify(rows)
    result = {
        "rows": len(rows),
        "constant": constant,
        "per_macro": per_macro,
        "figure": read_figure(folder),
        "groups": defaultdict(lambda: [0, 0.0]),
        "units": defaultdict(float),
        "macros": {},
        "gates": {},
        "vt": defaultdict(float),
        "parts": [0.0, 0.0, 0.0],
    }
    for name, cell, internal, switching, leakage, total in rows:
        entry = result["groups"][group[name]]
        entry[0] += 1
        entry[1] += total
        result["units"][unit_of(name)] += total
        for index, value in enumerate((internal, switching, leakage)):
            result["parts"][index] += value
        match = VT.search(cell)
        result["vt"][VT_NAMES[match.group(1)] if match else "macros and others"] += leakage
        if cell in MACROS:
            result["macros"][name] = (cell, total, leakage)
        if name in gate_of:
            result["gates"][gate_of[name]] = total
    result["table"] = sum(result["parts"])
    return result


def line(label, values, width=44, digits=3):
    cells = "".join(f"{value:>12.{digits}f}" if isinstance(value, float) else f"{value:>12}" for value in values)
    return f"{label:<{width}}{cells}"


def report(now, base):
    runs = [run for run in (base, now) if run is not None]
    heads = ["before mW", "after mW"] if base else ["mW"]
    out = []

    # Totals
    out.append(line("Total", heads))
    for run in runs:
        if run["figure"] is None:
            out.append("note: report.json gives no power_mw figure beside this table")
    out.append(line("sign-off power_mw", [run["figure"] if run["figure"] is not None else "none" for run in runs]))
    out.append(line("specification's macro powers", [run["constant"] for run in runs]))
    out.append(line("per-instance table", [run["table"] for run in runs]))
    out.append(line("  internal", [run["parts"][0] for run in runs]))
    out.append(line("  switching", [run["parts"][1] for run in runs]))
    out.append(line("  leakage", [run["parts"][2] for run in runs]))
    out.append("")

    # Groups
    out.append(line("Group", [*heads, "cells"]))
    for name in GROUPS:
        values = [run["groups"][name][1] if run["groups"][name][0] else "none" for run in runs]
        out.append(line(name, [*values, runs[-1]["groups"][name][0]]))
    out.append("")

    # Units
    out.append(line("Unit", heads))
    units = sorted(set().union(*(run["units"] for run in runs)), key=lambda unit: -runs[-1]["units"].get(unit, 0.0))
    for unit in units:
        out.append(line(unit, [run["units"].get(unit, 0.0) for run in runs]))
    out.append("")

    # Leakage by Vt
    out.append(line("Leakage by Vt", heads))
    for vt in ["RVT", "LVT", "SLVT", "macros and others"]:
        out.append(line(vt, [run["vt"].get(vt, 0.0) for run in runs]))
    out.append("")

    # Macros and their clock pins
    out.append(line("Macro (Liberty power) and clock pin gates", heads))
    for name in sorted(runs[-1]["macros"]):
        cell = runs[-1]["macros"][name][0]
        out.append(line(f"{name.rsplit('/', 1)[0]} ({cell})",
                        [run["macros"].get(name, (cell, 0.0))[1] for run in runs], digits=4))
        for pin in ["rclk", "wclk", "clk"]:
            if any((name, pin) in run["gates"] for run in runs):
                out.append(line(f"  gate of {pin}", [run["gates"].get((name, pin), "none") for run in runs], digits=4))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and unit")
    parser.add_argument("power_dir", help="power folder of a sign-off run")
    parser.add_argument("--base", help="power folder of an earlier run, shown beside it")
    parser.add_argument("--config", default="signoff/walpolar_dfe.limits.toml")
    parser.add_argument("--out", help="file to write the report to as well")
    options = parser.parse_args()

    print(f"power report: reading {options.power_dir}")
    now = summarize(Path(options.power_dir), options.config)
    base = None
    if options.base:
        print(f"power report: reading {options.base}")
        base = summarize(Path(options.base), options.config)
    text = report(now, base)
    print(text)
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(text + "\n")
    print(f"power report: {now['rows']} instances read")


if __name__ == "__main__":
    main()
