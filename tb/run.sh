#!/bin/bash
# Testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: tb/run.sh [--flow-sim] [--extra] [--units 2|4] [--cases DIR] [-j JOBS] [--build-jobs JOBS]
                 [--no-build] [TEST ...]

Builds the testbench in Verilator, as sign-off does, and runs every entry of the bench's
plusargs in design.json, or the runs whose test is named. --extra takes the files and runs
of the extra bench in signoff/walpolar_dfe.toml instead (the macro clock check), built in
build/tb/extra. --flow-sim runs them in the team's simulator instead, through tools/sim.mk.
--build-jobs sets the compile jobs of the Verilator build (3 unless given).
Logs go to build/tb/logs, or build/tb/extra/logs.

--units 2 runs the design built with two butterfly units. A copy of rtl/walpolar_dfe.sv with
NUM_BFU = 2 and the cases generated for two units are written to build/tb/units2, with the
logs. A case that the two-unit rate table refuses is left out of the +next chain of its run.
--cases DIR runs the cases in DIR instead of tests/cases, or of the generated two-unit set.
EOF
}

simulator=verilator
bench=main
jobs=1
build_jobs=3
build=1
units=4
cases=
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --flow-sim) simulator=flow ;;
    --extra) bench=extra ;;
    --units) units="$2"; shift ;;
    --cases) cases="$2"; shift ;;
    -j) jobs="$2"; shift ;;
    --build-jobs) build_jobs="$2"; shift ;;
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
if [ "$units" != 2 ] && [ "$units" != 4 ]; then
  echo "run: --units takes 2 or 4"
  exit 2
fi
if [ "$units" = 2 ] && [ "$bench" = extra ]; then
  echo "run: --units 2 runs the main bench only"
  exit 2
fi
if [ -n "$cases" ] && [ ! -d "$cases" ]; then
  echo "run: no case folder $cases"
  exit 2
fi

# Read the design description
out=build/tb
[ "$bench" = extra ] && out=build/tb/extra
[ "$units" = 2 ] && out=build/tb/units2
mkdir -p $out/logs
python3 - "$bench" > $out/plan.txt <<'EOF'
import glob, json, sys, tomllib

design = json.load(open("design.json"))
bench = design["bench"]
files = list(design["files"])

# Macro models come from the sign-off configuration, kit cells from their own models
try:
    config = tomllib.load(open("signoff/walpolar_dfe.toml", "rb"))
    for macro in config.get("macro", []):
        files += [name for name in macro.get("model", []) if name not in files]
except FileNotFoundError:
    config = {}

# Take the top, files and runs of the extra bench
if sys.argv[1] == "extra":
    extra = config.get("extra_bench", [])
    if len(extra) != 1:
        sys.exit(f"run: {len(extra)} extra benches in signoff/walpolar_dfe.toml, expected 1")
    bench = {"inc": [], **extra[0]}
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
top=$(awk '$1 == "top" {print $2}' $out/plan.txt)
period=$(awk '$1 == "period" {print $2}' $out/plan.txt)
awk '$1 == "file" {print $2}' $out/plan.txt > $out/files.f
awk '$1 == "inc" {print "+incdir+" $2}' $out/plan.txt >> $out/files.f
mapfile -t runs < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' $out/plan.txt)

# Put a copy of the top with two butterfly units in place of the top
if [ "$units" = 2 ]; then
  mkdir -p $out/rtl
  sed -E 's/^( *parameter int NUM_BFU = )4$/\12/' rtl/walpolar_dfe.sv > $out/rtl/walpolar_dfe.sv
  removed=$(diff rtl/walpolar_dfe.sv $out/rtl/walpolar_dfe.sv | grep -c '^<' || true)
  added=$(diff rtl/walpolar_dfe.sv $out/rtl/walpolar_dfe.sv | grep '^>' || true)
  if [ "$removed" != 1 ] || ! grep -qxE '> +parameter int NUM_BFU = 2' <<< "$added"; then
    echo "run: the NUM_BFU = 2 copy of rtl/walpolar_dfe.sv changes $removed lines, expected exactly 1"
    exit 1
  fi
  if [ "$(grep -cx rtl/walpolar_dfe.sv $out/files.f)" != 1 ]; then
    echo "run: rtl/walpolar_dfe.sv is not listed once in design.json"
    exit 1
  fi
  sed -i "s|^rtl/walpolar_dfe.sv\$|$out/rtl/walpolar_dfe.sv|" $out/files.f
  echo "units: 2, top from $out/rtl/walpolar_dfe.sv"
fi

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

# Generate the two-unit cases one at a time, since the generator stops at a case it refuses
refused=()
if [ "$units" = 2 ] && [ -z "$cases" ]; then
  cases=$out/cases
  rm -rf "$cases"
  mkdir -p "$cases"
  mapfile -t names < <(printf '%s\n' "${selected[@]}" | tr ' ' '\n' | sed -n 's/^+\(test\|next\)=//p' \
    | tr ',' '\n' | awk '!seen[$0]++')
  echo "cases: ${#names[@]} for two butterfly units in $cases"
  for name in "${names[@]}"; do
    status=0
    python3 model/gen_cases.py --units 2 --out "$cases" "$name" > "$out/logs/gen_$name.log" 2>&1 || status=$?
    case $status in
      0) echo "cases: $(tail -1 "$out/logs/gen_$name.log")" ;;
      3)
        echo "cases: $(head -1 "$out/logs/gen_$name.log")"
        refused+=("$name") ;;
      *)
        tail -20 "$out/logs/gen_$name.log"
        echo "cases: $name failed"
        exit 1 ;;
    esac
  done

  # Leave refused cases out of the chains. A refused first case stays, so that its run fails.
  for index in "${!selected[@]}"; do
    run="${selected[$index]}"
    words=()
    for word in $run; do
      if [[ "$word" == +next=* ]]; then
        kept=()
        IFS=, read -ra chain <<< "${word#+next=}"
        for name in "${chain[@]}"; do
          if printf '%s\n' "${refused[@]}" | grep -qx "$name"; then
            echo "cases: $name left out of $run"
          else
            kept+=("$name")
          fi
        done
        [ ${#kept[@]} -gt 0 ] && word="+next=$(IFS=,; echo "${kept[*]}")" || word=
      fi
      [ -n "$word" ] && words+=("$word")
    done
    selected[$index]="${words[*]}"
  done
fi
case_args=
[ -n "$cases" ] && case_args="+cases=$cases/"

# Build
if [ "$simulator" = verilator ] && [ "$build" = 1 ]; then
  echo "build: $(grep -c . $out/files.f) files, top $top"
  start=$SECONDS
  # Split the model and compile at -O1, as sign-off does, since one -Os unit of the bench takes most of an hour
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "$top" -Mdir $out/verilator --build-jobs "$build_jobs" -f $out/files.f \
    > $out/logs/build.log 2>&1 || { tail -30 $out/logs/build.log; echo "build: failed"; exit 1; }
  echo "build: done in $((SECONDS - start)) s"
fi

# One run, judged as sign-off does: the last line of the bench is BENCH PASS
run_one() {
  local plusargs="$1" name log start status
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log=$out/logs/$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 600 "$out/verilator/V$top" $plusargs $case_args +period_ns="$period" > "$log" 2>&1 || true
  else
    timeout 1800 make -s -f tools/sim.mk sim-run SIM_FILES=$out/files.f SIM_TOP="$top" \
      SIM_ARGS="$plusargs $case_args +period_ns=$period" > "$log" 2>&1 || true
  fi
  status=FAIL
  if ! grep -q "BENCH FAIL" "$log" && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
    status=PASS
  fi
  report=$(printf '%-24s %-5s %7.1f s' "$name" "$status" "$(echo "$(date +%s.%N) - $start" | bc)")

  # Add the cause of a failed run, or the log's end if the bench gave none. One write keeps the
  # lines of parallel runs together.
  if [ "$status" = FAIL ]; then
    report+=$'\n'$({ grep -m1 "BENCH FAIL" "$log" || tail -3 "$log"; } | sed 's/^/    /')
  fi
  printf '%s\n' "$report"
}
export -f run_one
export simulator top period out case_args

label=Verilator
[ "$simulator" = flow ] && label="the flow's simulator"
echo "runs: ${#selected[@]} in $label, $jobs at a time${case_args:+, $case_args}"
start=$(date +%s.%N)
printf '%s\n' "${selected[@]}" | xargs -d '\n' -P "$jobs" -I {} bash -c 'run_one "$1"' _ {} | tee $out/logs/summary.txt
total=$(echo "$(date +%s.%N) - $start" | bc)
passed=$(grep -cE '^[^ ]+ +PASS ' $out/logs/summary.txt || true)
failed=$(grep -cE '^[^ ]+ +FAIL ' $out/logs/summary.txt || true)
printf 'runs: %.1f s in all\n' "$total"
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne ${#selected[@]} ]; then
  echo "run: $((passed + failed)) results for ${#selected[@]} runs"
  failed=$((failed + 1))
fi
if [ ${#refused[@]} -gt 0 ]; then
  echo "not run: ${refused[*]}, over the rate table of two butterfly units"
fi
[ "$failed" -eq 0 ]
