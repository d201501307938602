#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402
from netsim import BUILD, Netlist  # noqa: E402

CHAINS = 16
MARGIN = 64
CLOCK_PORTS = {"pll_fast_clk", "pll_slow_clk", "rf_clk", "hclk", "dfab_clk", "scan_clk"}
DOMAINS = {
    "core_clk": {"pll_fast_clk", "pll_slow_clk"},
    "rf_clk": {"rf_clk"},
    "hclk": {"hclk"},
    "dfab_clk": {"dfab_clk"},
}


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


def is_latch(cell):
    return re.match(r"D[HL]Lx", cell) is not None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}
        self.domains = {}

    def source(self, net):
        """First driver behind buffers and inverters, and the inversions on the way"""
        inversions = 0
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, net, inversions
            instance, pin = driver
            if instance is None:
                return None, pin, inversions
            if is_buffer(instance.cell) or is_inverter(instance.cell):
                inversions += is_inverter(instance.cell)
                net = self.netlist.net_of(instance, "A")
                continue
            return instance, pin, inversions
        return None, net, inversions

    def clock_root(self, instance):
        """Cell at the root of a register's clock tree"""
        net = self.netlist.net_of(instance, "CLK")
        path = []
        root = None
        while net is not None:
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] is None:
                root = driver[1] if driver else None
                break
            cell = driver[0]
            if is_buffer(cell.cell) or is_inverter(cell.cell):
                net = self.netlist.net_of(cell, "A")
            elif cell.cell.startswith("ICG"):
                net = self.netlist.net_of(cell, "CLK")
            else:
                root = cell.name
                break
        for name in path:
            self.roots[name] = root
        return root

    def domain(self, root):
        """Scan domain of a clock root, from the clock ports behind it"""
        if root in self.domains:
            return self.domains[root]
        ports = set()
        seen = set()
        pending = []
        if root in self.netlist.instances:
            pending = [net for pin, nets in self.netlist.instances[root].pins.items()
                       if pin != "Y" for net in nets]
        elif root is not None:
            ports.add(root)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            cell, pin = driver
            if cell is None:
                if pin in CLOCK_PORTS:
                    ports.add(pin)
                continue
            if is_scan_flop(cell.cell) or cell.cell.startswith(("DFF", "fake")):
                continue
            for input_pin, nets in cell.pins.items():
                if input_pin in ("Y", "GCLK") or (cell.cell.startswith("ICG") and input_pin != "CLK"):
                    continue
                pending.extend(nets)
        name = None
        if "scan_clk" in ports:
            for domain, domain_ports in DOMAINS.items():
                if ports - {"scan_clk"} == domain_ports:
                    name = domain
        self.domains[root] = name
        return name

    def chain(self, index):
        """Walk one chain back from its scan output: flops from scan_in on, inversions, latches"""
        netlist = self.netlist
        gate, pin, output_inversions = self.source(f"scan_out[{index}]")
        if gate is None:
            return None, f"scan_out[{index}] has no driver"
        if not gate.cell.startswith("AND2") or "u_scan_gate" not in gate.name or output_inversions % 2:
            return None, f"scan_out[{index}] is driven by {gate.name}, not a scan gate"
        enable, enable_port, enable_inversions = self.source(netlist.net_of(gate, "B"))
        if enable is not None or enable_port != "test_mode" or enable_inversions % 2:
            return None, f"scan gate {gate.name} is not enabled by test_mode"

        flops = []
        latches = 0
        inversions = 0
        seen = set()
        net = netlist.net_of(gate, "A")
        while True:
            cell, pin, count = self.source(net)
            inversions += count
            if cell is None:
                if pin != f"scan_in[{index}]":
                    return None, f"chain reaches {pin}, not scan_in[{index}]"
                break
            if cell.name in seen or len(seen) > len(netlist.instances):
                return None, f"chain loops at {cell.name}"
            seen.add(cell.name)
            if is_scan_flop(cell.cell) and pin == "QN":
                flops.append(cell)
                inversions += 1
                net = netlist.net_of(cell, "SI")
            elif is_latch(cell.cell) and pin == "Q":
                latches += 1
                net = netlist.net_of(cell, "D")
            else:
                return None, f"chain reaches {cell.name} ({cell.cell} {pin}) after {len(flops)} flops"
            if net is None:
                return None, f"{cell.name} has an open scan input"
        flops.reverse()

        # Every flop between two lock-up latches shares one clock tree
        roots = []
        for flop in flops:
            root = self.clock_root(flop)
            if not roots or roots[-1] != root:
                roots.append(root)
        if len(roots) > latches + 1:
            return None, f"chain crosses {len(roots)} clock trees with {latches} lock-up latches"
        domains = {self.domain(root) for root in roots}
        if None in domains:
            return None, f"scan_clk does not clock the tree at {roots[0]}"
        return {
            "flops": [flop.name for flop in flops],
            "parity": inversions % 2,
            "latches": latches,
            "domain": "+".join(sorted(domains)),
        }, ""


def read_report(path):
    expected = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0].isdigit():
                expected[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                            "first": fields[3], "last": fields[4]}
            elif fields[0] != "chain":
                raise ValueError(f"{path}: unreadable line {line.strip()}")
    return expected


def trace(netlist, expected):
    """Trace every chain and compare it with the stitch record"""
    tracer = Tracer(netlist)
    results = []
    placed = {}
    for index in range(CHAINS):
        chain, problem = tracer.chain(index)
        result = {"index": index, "chain": chain, "problems": [problem] if problem else []}
        want = expected.get(index)
        if want is None:
            result["problems"].append("not in the stitch record")
        elif chain:
            flops = chain["flops"]
            if len(flops) != want["length"]:
                result["problems"].append(f"{len(flops)} flops, {want['length']} stitched")
            if chain["domain"] != want["domain"]:
                result["problems"].append(f"domain {chain['domain']}, {want['domain']} stitched")
            if flops and (flops[0] != want["first"] or flops[-1] != want["last"]):
                result["problems"].append("first or last flop differs from the stitch record")
            for flop in flops:
                placed.setdefault(flop, []).append(index)
        results.append(result)
        status = "traced" if chain else "NOT TRACED"
        detail = (f"{len(chain['flops'])} flops, parity {chain['parity']}, {chain['domain']}, "
                  f"{chain['latches']} lock-up latches" if chain else "")
        print(f"trace: chain {index:2d} {status} {detail} {' '.join(result['problems'])}".rstrip(),
              flush=True)

    # Every scan flop sits on exactly one chain
    scan_flops = [name for name, instance in netlist.instances.items() if is_scan_flop(instance.cell)]
    missing = [name for name in scan_flops if name not in placed]
    shared = [name for name, chains in placed.items() if len(chains) > 1]
    print(f"trace: {len(scan_flops)} scan flops, {len(missing)} on no chain, {len(shared)} on two",
          flush=True)
    return results, missing, shared


def simulate(netlist_path, results, name, timeout, reset_low):
    """Shift the pattern through every traced chain; per-chain figures from the testbench"""
    lengths = [len(result["chain"]["flops"]) if result["chain"] else 0 for result in results]
    cycles = 2 * max(lengths + [1]) + MARGIN
    plusargs = [f"+cycles={cycles}"] + (["+reset_low"] if reset_low else [])
    for result, length in zip(results, lengths):
        parity = result["chain"]["parity"] if result["chain"] else 0
        plusargs += [f"+length{result['index']}={length}", f"+invert{result['index']}={parity}"]
    print(f"simulate: {cycles} shift cycles", flush=True)
    lines, status, seconds = netsim.simulate(name, "scan_shift_tb", netlist_path, "tb/scan_shift_tb.sv",
                                             plusargs, timeout, ("shift:", "chain "))

    figures = {}
    for line in lines:
        match = re.match(r"chain (\d+): length (\d+) invert (\d) compared (\d+) mismatches (\d+)", line)
        if match:
            figures[int(match.group(1))] = {"compared": int(match.group(4)),
                                            "mismatches": int(match.group(5))}

    # The testbench ends with an error when a chain fails, so only a clean end counts as a finish
    finished = any(line.startswith("shift: done") for line in lines)
    failed = any(figure["mismatches"] for figure in figures.values())
    return figures, finished and (status == 0 or failed), seconds


def check(netlist_path, report_path, name, timeout, reset_low=False):
    """Verdict, the failed chains and whether the simulation finished"""
    problems = []
    if not os.path.isfile(netlist_path):
        print(f"FAIL scan shift: no netlist {netlist_path}")
        return False, None, False
    netlist_path = netsim.snapshot(netlist_path, name)
    try:
        expected = read_report(report_path)
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: stitch record unreadable ({error})")
        return False, None, False

    # Trace the chains in the netlist
    start = time.time()
    netlist = Netlist(netlist_path)
    results, missing, shared = trace(netlist, expected)
    print(f"trace: done in {time.time() - start:.0f} s", flush=True)
    if missing or shared:
        problems.append(f"{len(missing)} scan flops on no chain, {len(shared)} on two")

    # Shift through the traced chains
    netsim.build_models()
    figures, finished, seconds = simulate(netlist_path, results, name, timeout, reset_low)
    if not finished:
        problems.append("simulation did not finish")

    # Per-chain table
    print("chain  domain    length  parity  compared  mismatches  result")
    failed = set()
    total_compared = 0
    total_mismatches = 0
    for result in results:
        chain = result["chain"]
        figure = figures.get(result["index"])
        verdict = "pass"
        if not chain or result["problems"]:
            verdict = "FAIL"
        elif figure is None or figure["compared"] < MARGIN or figure["mismatches"]:
            verdict = "FAIL"
        if verdict == "FAIL":
            failed.add(result["index"])
        compared = figure["compared"] if figure and chain else 0
        mismatches = figure["mismatches"] if figure and chain else 0
        total_compared += compared
        total_mismatches += mismatches
        print(f"{result['index']:5d}  {chain['domain'] if chain else '-':8s}  "
              f"{len(chain['flops']) if chain else 0:6d}  {chain['parity'] if chain else '-':>6}  "
              f"{compared:8d}  {mismatches:10d}  {verdict}")
    if failed:
        problems.append(f"{len(failed)} of {CHAINS} chains failed")

    lengths = [len(r["chain"]["flops"]) for r in results if r["chain"]]
    summary = (f"{len(lengths)}/{CHAINS} chains traced, {sum(lengths)} flops, "
               f"{total_compared} bits compared, {total_mismatches} mismatches, "
               f"simulation {seconds:.0f} s")
    if problems:
        print(f"FAIL scan shift: {summary}; {'; '.join(problems)}")
        return False, failed, finished
    print(f"PASS scan shift: {summary}")
    return True, failed, finished


def spoil(netlist_path, report_path, timeout):
    """Self-test: each spoiled copy of the netlist must fail"""
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist)
    first, _ = tracer.chain(1)
    second, _ = tracer.chain(2)
    base, _ = tracer.chain(0)
    if not (first and second and base):
        print("FAIL scan shift self-test: the unspoiled chains 0 to 2 do not trace")
        return False
    os.makedirs(f"{BUILD}/spoil", exist_ok=True)

    # Swap the scan inputs of two flops on different chains
    left = netlist.instances[first["flops"][100]]
    right = netlist.instances[second["flops"][100]]
    swapped = netlist.rewired({(left, "SI"): netlist.raw_net(right, "SI"),
                               (right, "SI"): netlist.raw_net(left, "SI")})

    # Tie one flop's scan enable low, so it takes D while the chain shifts
    middle = netlist.instances[base["flops"][len(base["flops"]) // 2]]
    held = netlist.rewired({(middle, "SE"): "1'b0"})

    # Count a spoil as caught only where the check fails on the spoiled chains alone
    cases = [("swap", f"SI of {left.name} and {right.name} swapped", swapped, {1, 2}),
             ("hold", f"SE of {middle.name} tied low", held, {0})]
    caught = 0
    for name, description, text, chains in cases:
        path = f"{BUILD}/spoil/scan_{name}.v"
        with open(path, "w") as out:
            out.write(text)
        print(f"self-test: {description}", flush=True)
        passed, failed, finished = check(path, report_path, f"scan_shift_{name}", timeout)
        if passed:
            print(f"self-test: {name} passed, so the check missed it", flush=True)
        elif failed != chains or not finished:
            print(f"self-test: {name} failed chains {sorted(failed or [])}, not {sorted(chains)}, "
                  f"or did not finish", flush=True)
        else:
            print(f"self-test: {name} caught on chains {sorted(chains)}", flush=True)
            caught += 1
    if caught == len(cases):
        print(f"PASS scan shift self-test: {caught}/{len(cases)} spoiled netlists failed")
        return True
    print(f"FAIL scan shift self-test: {caught}/{len(cases)} spoiled netlists failed")
    return False


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/flow/final/walpolar_dfe.v")
    parser.add_argument("--chains", default="build/flow/scan_stitch/chains.txt",
                        help="stitch record with each chain's domain, length and end flops")
    parser.add_argument("--spoil", action="store_true", help="run the self-test on spoiled copies")
    parser.add_argument("--reset-low", action="store_true", help="shift with every reset port held low")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    args = parser.parse_args()
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    args.netlist = os.path.relpath(os.path.abspath(args.netlist), root)
    args.chains = os.path.relpath(os.path.abspath(args.chains), root)
    os.chdir(root)

    if args.spoil:
        if not os.path.isfile(args.netlist):
            print(f"FAIL scan shift self-test: no netlist {args.netlist}")
            return 1
        return 0 if spoil(args.netlist, args.chains, args.timeout) else 1
    name = "scan_shift_reset_low" if args.reset_low else "scan_shift"
    return 0 if check(args.netlist, args.chains, name, args.timeout, args.reset_low)[0] else 1


if __name__ == "__main__":
    sys.exit(main())
