#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402
from netsim import BUILD, Netlist  # noqa: E402

CONTROL = ["el_valid", "ahb_hreadyout", "ahb_hresp", "core_clk_out", "scan_out", "dfab_out"]
DATA = ["el_data", "el_tag", "ahb_hrdata"]
REPORT = re.compile(r"output (\w+) (control|data) known_since (-?[\d.]+) unknown_bits (\d+) "
                    r"watched_unknown (\d+) value (\S+)")


def check(netlist_path, name, run_ns, settle_ns, timeout):
    """Verdict, the unknown control outputs and whether the simulation finished"""
    if not os.path.isfile(netlist_path):
        print(f"FAIL reset x: no netlist {netlist_path}")
        return False, None, False
    netlist_path = netsim.snapshot(netlist_path, name)

    # Run from X through the power-up reset
    netsim.build_models()
    plusargs = [f"+run_ns={run_ns}", f"+settle_ns={settle_ns}"]
    lines, status, seconds = netsim.simulate(name, "reset_x_tb", netlist_path, "tb/reset_x_tb.sv",
                                             plusargs, timeout, ("reset:",))
    outputs = {}
    clock_edges = None
    for line in lines:
        match = REPORT.match(line)
        if match:
            outputs[match.group(1)] = {"known_since": float(match.group(3)),
                                       "unknown_bits": int(match.group(4)),
                                       "watched_unknown": int(match.group(5)),
                                       "value": match.group(6)}
        match = re.match(r"reset: core_clk_out had (\d+) rising edges", line)
        if match:
            clock_edges = int(match.group(1))
    problems = []
    finished = status == 0 and "reset: done" in lines
    if not finished:
        problems.append(f"simulation did not finish (exit {status})")

    # Every control output known from shortly after the release, data outputs for information
    print("output         kind     known from (ns)  unknown bits  unknown while watched  final  result")
    unknown = {"control": [], "data": []}
    for output in CONTROL + DATA:
        kind = "control" if output in CONTROL else "data"
        figure = outputs.get(output)
        if figure is None:
            unknown[kind].append(output)
            problems.append(f"{output} not reported")
            print(f"{output:14s} {kind:8s} {'-':>15s}  {'-':>12s}  {'-':>21s}  {'-':>5s}  FAIL")
            continue
        known = figure["known_since"] >= 0 and figure["unknown_bits"] == 0 and figure["watched_unknown"] == 0
        if not known:
            unknown[kind].append(output)
        verdict = "pass" if known else "FAIL" if kind == "control" else "info"
        since = f"{figure['known_since']:.3f}" if figure["known_since"] >= 0 else "never"
        print(f"{output:14s} {kind:8s} {since:>15s}  {figure['unknown_bits']:12d}  "
              f"{figure['watched_unknown']:21d}  {figure['value']:>5s}  {verdict}")
    if unknown["control"]:
        problems.append(f"unknown: {' '.join(unknown['control'])}")
    if not clock_edges:
        problems.append("core_clk_out does not run")

    summary = (f"{len(CONTROL) - len(unknown['control'])}/{len(CONTROL)} control outputs known, "
               f"{len(DATA) - len(unknown['data'])}/{len(DATA)} data outputs known, "
               f"core_clk_out {clock_edges or 0} edges while watched, "
               f"{run_ns:.0f} ns simulated in {seconds:.0f} s")
    if problems:
        print(f"FAIL reset x: {summary}; {'; '.join(problems)}")
        return False, unknown["control"], finished
    print(f"PASS reset x: {summary}")
    return True, unknown["control"], finished


def valid_register(netlist):
    """The register behind el_valid, found in the port's input cone"""
    pending = [("el_valid", 0)]
    seen = set()
    while pending:
        net, depth = pending.pop(0)
        if net in seen or depth > 8:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            continue
        cell = driver[0]
        if cell.cell.startswith(("SDF", "DFF")):
            if "out_valid" in cell.name:
                return cell
            continue
        for pin, nets in cell.pins.items():
            if pin not in ("Y", "QN"):
                pending.extend((other, depth + 1) for other in nets)
    return None


def spoil(netlist_path, run_ns, settle_ns, timeout):
    """Self-test: a netlist whose el_valid register has lost its reset must fail"""
    netlist = Netlist(netlist_path)
    register = valid_register(netlist)
    if register is None:
        print("FAIL reset x self-test: no el_valid register in the netlist")
        return False

    # Feed the register its own output, so nothing clears it
    os.makedirs(f"{BUILD}/spoil", exist_ok=True)
    path = f"{BUILD}/spoil/reset_valid.v"
    with open(path, "w") as out:
        out.write(netlist.rewired({(register, "D"): netlist.raw_net(register, "QN")}))
    print(f"self-test: D of {register.name} taken from its own QN", flush=True)
    passed, unknown, finished = check(path, "reset_x_valid", run_ns, settle_ns, timeout)
    if passed:
        print("FAIL reset x self-test: the spoiled netlist passed")
        return False
    if unknown != ["el_valid"] or not finished:
        print(f"FAIL reset x self-test: the spoiled netlist failed on {unknown or 'no output'}, "
              "not on el_valid alone, or did not finish")
        return False
    print("PASS reset x self-test: the spoiled netlist failed on el_valid")
    return True


def main():
    parser = argparse.ArgumentParser(description="Run a netlist from X through reset and check its outputs.")
    parser.add_argument("netlist", nargs="?", default="build/flow/final/walpolar_dfe.v")
    parser.add_argument("--run-ns", type=float, default=5000.0, help="simulated time")
    parser.add_argument("--settle-ns", type=float, default=100.0,
                        help="time after the release from which every control output must stay known")
    parser.add_argument("--spoil", action="store_true", help="run the self-test on a spoiled copy")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    args = parser.parse_args()
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    args.netlist = os.path.relpath(os.path.abspath(args.netlist), root)
    os.chdir(root)

    if args.spoil:
        if not os.path.isfile(args.netlist):
            print(f"FAIL reset x self-test: no netlist {args.netlist}")
            return 1
        return 0 if spoil(args.netlist, args.run_ns, args.settle_ns, args.timeout) else 1
    return 0 if check(args.netlist, "reset_x", args.run_ns, args.settle_ns, args.timeout)[0] else 1


if __name__ == "__main__":
    sys.exit(main())
