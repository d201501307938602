#!/bin/bash
# Testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: tb/run.sh [--flow-sim] [-j JOBS] [--no-build] [TEST ...]

Builds the testbench in Verilator, as sign-off does, and runs every entry of the bench's
plusargs in design.json, or the runs whose test is named. --flow-sim runs them in the
team's simulator instead, through tools/sim.mk. Logs go to build/tb/logs.
EOF
}

simulator=verilator
jobs=1
build=1
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --flow-sim) simulator=flow ;;
    -j) jobs="$2"; shift ;;
    --no-build) build=0 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) tests+=("$1") ;;
  esac
  shift
done
if [ "$jobs" -gt 3 ]; then
  echo "run: at most 3 jobs"
  jobs=3
fi

# Read the design description
mkdir -p build/tb/logs
python3 - > build/tb/plan.txt <<'EOF'
import glob, json, tomllib

design = json.load(open("design.json"))
bench = design["bench"]
files = list(design["files"])

# Macro models come from the sign-off configuration, kit cells from their own models
try:
    config = tomllib.load(open("signoff/walpolar_dfe.toml", "rb"))
    for macro in config.get("macro", []):
        files += [name for name in macro.get("model", []) if name not in files]
except FileNotFoundError:
    pass
files += [name for name in sorted(glob.glob("rtl/cell_models/*.v")) if name not in files]

print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for name in files + bench["files"]:
    print("file", name)
for folder in design.get("inc", []) + bench.get("inc", []):
    print("inc", folder)
for entry in bench["plusargs"]:
    print("run", entry)
EOF
top=$(awk '$1 == "top" {print $2}' build/tb/plan.txt)
period=$(awk '$1 == "period" {print $2}' build/tb/plan.txt)
awk '$1 == "file" {print $2}' build/tb/plan.txt > build/tb/files.f
awk '$1 == "inc" {print "+incdir+" $2}' build/tb/plan.txt >> build/tb/files.f
mapfile -t runs < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' build/tb/plan.txt)

# Pick the runs
selected=()
for run in "${runs[@]}"; do
  name=$(sed 's/^+test=\([^ ]*\).*/\1/' <<< "$run")
  if [ ${#tests[@]} -eq 0 ] || printf '%s\n' "${tests[@]}" | grep -qx "$name"; then
    selected+=("$run")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "run: no run matches ${tests[*]}"
  exit 2
fi

# Build
if [ "$simulator" = verilator ] && [ "$build" = 1 ]; then
  echo "build: $(grep -c . build/tb/files.f) files, top $top"
  start=$SECONDS
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -Mdir build/tb/verilator --build-jobs 3 -f build/tb/files.f \
    > build/tb/logs/build.log 2>&1 || { tail -30 build/tb/logs/build.log; echo "build: failed"; exit 1; }
  echo "build: done in $((SECONDS - start)) s"
fi

# One run, judged as sign-off does: the last line of the bench is BENCH PASS
run_one() {
  local plusargs="$1" name log start status
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log=build/tb/logs/$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 600 "build/tb/verilator/V$top" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  else
    timeout 1800 make -s -f tools/sim.mk sim-run SIM_FILES=build/tb/files.f SIM_TOP="$top" \
      SIM_ARGS="$plusargs +period_ns=$period" > "$log" 2>&1 || true
  fi
  status=FAIL
  if ! grep -q "BENCH FAIL" "$log" && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
    status=PASS
  fi
  printf '%-24s %-5s %7.1f s\n' "$name" "$status" "$(echo "$(date +%s.%N) - $start" | bc)"
}
export -f run_one
export simulator top period

label=Verilator
[ "$simulator" = flow ] && label="the flow's simulator"
echo "runs: ${#selected[@]} in $label, $jobs at a time"
start=$(date +%s.%N)
printf '%s\n' "${selected[@]}" | xargs -d '\n' -P "$jobs" -I {} bash -c 'run_one "$1"' _ {} | tee build/tb/logs/summary.txt
total=$(echo "$(date +%s.%N) - $start" | bc)
passed=$(grep -c " PASS " build/tb/logs/summary.txt || true)
failed=$(grep -c " FAIL " build/tb/logs/summary.txt || true)
printf 'runs: %.1f s in all\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
