#!/bin/bash
# Testbench runs on a netlist

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: tb/netlist_run.sh [--spoil] [--verilator] [--macro-clocks] [-t THREADS] NETLIST RUN...

Runs the testbench against NETLIST, whose top is walpolar_dfe, with zero-delay kit cell models
and test_mode, scan_en and scan_in held at 0. Each RUN is a test name of the bench (switch100).
The flow's simulator runs in four states from X, through tools/sim.mk. --verilator runs
Verilator instead, in two states from random values. --spoil replaces, in a copy of NETLIST,
the synchronizer that carries the slow gate's state to the fast gate by a plain wire, and
passes only if the bench then fails on a short core_clk_out pulse. --macro-clocks binds the macro
clock check to the macro models and turns it on with +macro_clocks, as the extra bench of sign-off
does. Logs go to build/switchsim/.
EOF
}

simulator=flow
spoil=0
macro_clocks=0
threads=4
while [ $# -gt 0 ]; do
  case "$1" in
    --spoil) spoil=1 ;;
    --verilator) simulator=verilator ;;
    --macro-clocks) macro_clocks=1 ;;
    -t) threads="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) break ;;
  esac
  shift
done
if [ $# -lt 2 ]; then
  usage
  exit 2
fi
netlist="$1"
shift
runs=("$@")
if [ "$threads" -gt 4 ]; then
  echo "netlist run: at most 4 threads"
  threads=4
fi

# Print one verdict line, and exit 0 only on PASS
verdict() {
  echo "netlist run: $1"
  if [ "${1%% *}" = PASS ]; then exit 0; fi
  exit 1
}

if [ ! -s "$netlist" ] || ! grep -q "^module walpolar_dfe\b" "$netlist"; then
  verdict "FAIL $netlist is missing or has no module walpolar_dfe"
fi
stage=$(basename "$(dirname "$netlist")")
work=build/switchsim/${stage}_$simulator
if [ "$spoil" = 1 ]; then
  work=build/switchsim/${stage}_spoil_$simulator
fi
check_file=
extra_args=
if [ "$macro_clocks" = 1 ]; then
  work=build/switchsim/${stage}_macro_clocks_$simulator
  check_file=tb/macro_clock_check.sv
  extra_args=+macro_clocks
fi
rm -rf "$work"
mkdir -p "$work"
echo "netlist run: $netlist in $work, $simulator simulator, $threads threads"

# Write the kit cell models
python3 tb/netlist_models.py "$work/cells.v" || verdict "FAIL no cell models"

# Find the core_clk mux select, and spoil the copy when asked
python3 - "$netlist" "$work" "$spoil" <<'EOF' || verdict "FAIL the netlist could not be prepared"
import re, sys

netlist, work, spoil = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(netlist).read()
instance = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def pins_of(match):
    return {name: net.strip() for name, net in pin.findall(match.group(3))}


def find(pattern):
    found = [m for m in instance.finditer(text) if re.search(pattern, m.group(2))]
    if len(found) != 1:
        sys.exit(f"netlist run: {len(found)} instances match {pattern}")
    return found[0], pins_of(found[0])


# An escaped name ends at white space
def spaced(net):
    return f"{net} " if net.startswith("\\") else net


# Give the bench the select net, since it times each switch from its change
match, pins = find(r"^\\u_clock_ctrl/slow_selected\b")
net = pins.get("QN") or pins.get("Q")
if not net:
    sys.exit("netlist run: the select flop has no Q or QN")
with open(f"{work}/select.v", "w") as out:
    out.write(f"`define CORE_CLOCK_SELECT dut.{spaced(net)}\n")
print(f"netlist run: select of the core_clk mux is {match.group(1)} {match.group(2)}, net {net}")

# Feed the slow gate's state straight to the fast side, as though its synchronizer were bypassed
if spoil:
    first, first_pins = find(r"u_clock_ctrl/u_sync_slow_open/stage\[0\]")
    second, second_pins = find(r"u_clock_ctrl/u_sync_slow_open/stage\[1\]")
    source, middle, output = first_pins.get("D"), second_pins.get("D"), second_pins.get("QN")
    if not (source and middle and output and first_pins.get("QN")):
        sys.exit("netlist run: the synchronizer flops have no D and QN")
    # The bypass keeps the polarity of the chain, which has an inverter between the stages or none
    inverters = [m for m in instance.finditer(text) if m.group(1).startswith("INV")
                 and pins_of(m).get("A") == first_pins["QN"] and pins_of(m).get("Y") == middle]
    if middle == first_pins["QN"]:
        cell = "BUFx2_ASAP7_75t_R"
    elif inverters:
        cell = "INVx1_ASAP7_75t_R"
    else:
        sys.exit("netlist run: the synchronizer's stages are not joined by a wire or an inverter")
    bypass = f" {cell} spoil_sync_bypass (.A({spaced(source)}), .Y({spaced(output)}));\n"
    text = text[:second.start()] + bypass + text[second.end():]
    print(f"netlist run: spoiled, {second.group(2)} replaced by {cell} from {source} to {output}")
with open(f"{work}/netlist.v", "w") as out:
    out.write(text)
EOF

# List the files, the select first so that the bench sees its define
{
  echo "$work/select.v"
  echo "$work/cells.v"
  ls rtl/cell_models/*.v rtl/macro_models/*.v
  echo "$work/netlist.v"
  echo tb/walpolar_dfe_tb_pkg.sv
  [ -z "$check_file" ] || echo "$check_file"
  echo tb/walpolar_dfe_tb.sv
} > "$work/files.f"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "netlist run: building, $(grep -c . "$work/files.f") files"
  start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-initial unique --x-assign unique --top-module walpolar_dfe_tb -Mdir "$work/verilator" \
      --build-jobs "$threads" -f "$work/files.f" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    verdict "FAIL the build failed, see $work/build.log"
  fi
  echo "netlist run: built in $((SECONDS - start)) s"
fi

# Run each test. A run passes when the bench prints BENCH PASS and no BENCH FAIL, and the simulator exits 0.
limit=7200
passed=0
failed=0
pulse_failures=0
summary=()
for run in "${runs[@]}"; do
  log=$work/$run.log
  echo "netlist run: $run started"
  start=$SECONDS
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    setsid stdbuf -oL "$work/verilator/Vwalpolar_dfe_tb" +test="$run" $extra_args +period_ns="$period" \
      +verilator+rand+reset+2 > "$log" 2>&1 &
  else
    setsid make -s -f tools/sim.mk netsim-run SIM_FILES="$work/files.f" SIM_TOP=walpolar_dfe_tb \
      SIM_THREADS="$threads" SIM_BUILD_THREADS="$threads" SIM_ARGS="+test=$run $extra_args +period_ns=$period" \
      > "$log" 2>&1 &
  fi
  pid=$!
  trap 'kill -- -"$pid" 2> /dev/null' INT TERM

  # Report progress, and stop a spoiled run at its first short pulse or any run at the time limit
  shown=0
  while kill -0 "$pid" 2> /dev/null; do
    sleep 5
    lines=$(grep -cE "stream: [0-9]+ of|core_clk_out: " "$log" || true)
    if [ "$lines" -gt "$shown" ]; then
      grep -E "stream: [0-9]+ of|core_clk_out: " "$log" | tail -n +$((shown + 1)) \
        | sed "s/^/netlist run: $run at $((SECONDS - start)) s /"
      shown=$lines
    fi
    if [ "$spoil" = 1 ] && grep -q "BENCH FAIL .*core_clk_out \(low\|high\) pulse of" "$log"; then
      echo "netlist run: $run stopped at its first short pulse"
      kill -- -"$pid" 2> /dev/null || true
      break
    fi
    if [ $((SECONDS - start)) -gt "$limit" ]; then
      echo "BENCH FAIL netlist run stopped after $limit s" >> "$log"
      kill -- -"$pid" 2> /dev/null || true
      break
    fi
  done
  status=0
  wait "$pid" 2> /dev/null || status=$?
  seconds=$((SECONDS - start))

  grep "^FIGURE " "$log" | sed "s/^/netlist run: $run /" || true
  grep "macro clocks: " "$log" | sed "s/^/netlist run: $run /" || true
  if [ "$status" = 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    summary+=("$run PASS ${seconds} s")
  else
    failed=$((failed + 1))
    summary+=("$run FAIL ${seconds} s")
    grep -m 5 "BENCH FAIL" "$log" | sed "s/^/netlist run: $run /" || tail -5 "$log"
    if grep -q "BENCH FAIL .*core_clk_out \(low\|high\) pulse of" "$log"; then
      pulse_failures=$((pulse_failures + 1))
    fi
  fi
  echo "netlist run: $run finished in $seconds s"
done

# Give the verdict
if [ "$spoil" = 1 ]; then
  if [ "$pulse_failures" -eq "${#runs[@]}" ]; then
    verdict "PASS the spoiled netlist failed the pulse check in every run (${summary[*]})"
  else
    verdict "FAIL the spoiled netlist failed the pulse check in $pulse_failures of ${#runs[@]} runs (${summary[*]})"
  fi
elif [ "$failed" -eq 0 ]; then
  verdict "PASS $passed runs on $netlist (${summary[*]})"
else
  verdict "FAIL $failed of ${#runs[@]} runs on $netlist (${summary[*]})"
fi
