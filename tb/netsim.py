"""Netlist simulation helpers"""

import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

BUILD = "build/netsim"

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK", "rd_out", "rdata_out"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\w+(?:\[\d+\])?)\s*=\s*(\\\S+\s|\w+(?:\[\d+\])?)\s*;", re.M)


def net_key(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_key(part) for part in re.findall(r"\\\S+\s|[^{},\s]+", text[1:-1])]
    return [net_key(text)] if text else []


class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        module = re.search(r"^module\s+(\w+)", self.text, re.M)
        if not module:
            raise ValueError(f"{path}: no module")
        self.top = module.group(1)

        # Read the ports bit by bit
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # Read the instances and index every net's driver and loads
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), net_key(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: split_nets(net) for pin, net in PIN.findall(body)}
            instance = Instance(name, cell, pins, match.span())
            self.instances[name] = instance
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

        # Follow a port that the writer joins to a net of another name
        for left, right in ASSIGN.findall(self.text):
            left, right = net_key(left), net_key(right)
            if right in self.driver:
                self.driver[left] = self.driver[right]
            self.loads.setdefault(right, []).append((None, left))

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def raw_net(self, instance, pin):
        """Net text of a pin as written, escapes and all"""
        body = self.text[instance.span[0]:instance.span[1]]
        match = re.search(r"\." + pin + r"\(\s*((?:\\\S+\s|[^()])*?)\s*\)", body)
        return match.group(1) if match else None

    def rewired(self, changes):
        """Copy of the text with some pins moved to other nets: {(instance, pin): raw net}"""
        edits = []
        for (instance, pin), net in changes.items():
            start, end = instance.span
            body = self.text[start:end]
            pattern = re.compile(r"(\." + pin + r"\(\s*)((?:\\\S+\s|[^()])*?)(\s*\))")
            if len(pattern.findall(body)) != 1:
                raise ValueError(f"{instance.name}: pin {pin} not found once")
            edits.append((start, end, pattern.sub(lambda m: m.group(1) + net + m.group(3), body)))
        text = self.text
        for start, end, body in sorted(edits, reverse=True):
            text = text[:start] + body + text[end:]
        return text


def snapshot(path, name):
    """Copy of the netlist for one run, so that a layout stage writing it meanwhile cannot split the run"""
    os.makedirs(BUILD, exist_ok=True)
    copy = f"{BUILD}/{name}_netlist.v"
    shutil.copyfile(path, copy)
    with open(copy, "rb") as netlist:
        digest = hashlib.sha256(netlist.read()).hexdigest()
    print(f"netlist: {path}, sha256 {digest[:16]}, copied to {copy}", flush=True)
    return copy


def build_models():
    """Run-time models of the kit cells, written into the build folder"""
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run([sys.executable, "tb/netlist_models.py", f"{BUILD}/cells.v"], check=True)


def simulate(name, top, netlist_path, testbench, plusargs, timeout, echo):
    """Compile and run one testbench on the netlist; returns the log lines, the exit status and the seconds"""
    files = [f"{BUILD}/cells.v"] + sorted(glob.glob("rtl/cell_models/*.v")) \
        + sorted(glob.glob("rtl/macro_models/*.v")) + [netlist_path, testbench]
    file_list = f"{BUILD}/{name}.f"
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    command = ["make", "-s", "-f", "tools/sim.mk", "netsim-run", f"SIM_FILES={file_list}",
               f"SIM_TOP={top}", "SIM_THREADS=1", "SIM_BUILD_THREADS=3",
               f"SIM_ARGS={' '.join(plusargs)}"]
    log_path = f"{BUILD}/{name}.log"
    print(f"simulate: {top} on {netlist_path}, log in {log_path}", flush=True)

    # Echo the testbench's progress while the log is written
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(echo):
                    print(f"  {line.rstrip()}", flush=True)
                if time.time() - start > timeout:
                    print(f"simulate: timed out after {timeout} s", flush=True)
                    process.kill()
                    break
        finally:
            status = process.wait()
    seconds = time.time() - start
    print(f"simulate: exit {status} after {seconds:.0f} s", flush=True)
    return lines, status, seconds
