#!/bin/bash
# Equivalence of a netlist with the RTL

set -uo pipefail

usage() {
  cat <<EOF
usage: tools/equiv.sh [--spoil] NETLIST STAGES FOLDER

Writes the reference of the RTL and a copy of NETLIST without scan outputs and physical cells
into FOLDER/inputs, and proves the copy equal to the reference in FOLDER, with the synthesis
stages in STAGES as hints. With --spoil one gate of the copy gets another function, and the run
passes only if the check finds the difference.
Environment: RTL_FILES, RTL_INCLUDES, DESIGN_JSON, THREADS, PLATFORM_DIR, HOLD (port=value ...),
SCAN_OUTPUTS, EQUIV_BUDGET (seconds, 1800 unless set).
EOF
}

spoil=0
if [ "${1:-}" = "--spoil" ]; then
  spoil=1
  shift
fi
if [ $# -ne 3 ]; then
  usage
  exit 2
fi
netlist=$1
stages=$2
folder=$3
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
budget=${EQUIV_BUDGET:-1800}
start=$SECONDS

fail() {
  echo "equiv: FAIL, $1"
  exit 1
}

# Check the inputs
for variable in RTL_FILES DESIGN_JSON THREADS PLATFORM_DIR HOLD SCAN_OUTPUTS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -d "$stages" ] || fail "synthesis stages $stages are missing"
command -v "$synth_tool" > /dev/null || fail "$synth_tool is not installed"
command -v "$equiv_tool" > /dev/null || fail "$equiv_tool is not installed"

# Take the top, libraries and clocks from the settings and the design description
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$DESIGN_JSON") \
  || fail "no top in $DESIGN_JSON"
mapfile -t clocks < <(python3 -c 'import json, sys; [print(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]]' \
  "$DESIGN_JSON") || fail "no clocks in $DESIGN_JSON"
[ ${#clocks[@]} -gt 0 ] || fail "no clocks in $DESIGN_JSON"
libraries=$(echo 'source flow/settings.tcl; puts [join $slow_libs \n]' | tclsh) || fail "flow/settings.tcl does not load"
mapfile -t libraries <<< "$libraries"
for library in "${libraries[@]}"; do
  [ -s "$library" ] || fail "library $library is missing"
done

# Work in the real folder, since the checker refuses paths through symbolic links
mkdir -p "$folder" || fail "cannot make $folder"
work=$(cd "$folder" && pwd -P)
inputs=$work/inputs
rm -rf "$inputs" "$work/job.yaml" "$work/report.json" "$work/equiv.log" "$work/checker.log"
mkdir -p "$inputs"
echo "equiv: $top in $work, $THREADS threads, budget $budget s"

# Write the reference of the RTL without the scan outputs
read -ra rtl_files <<< "$RTL_FILES"
reference_options=(--top "$top" --threads "$THREADS" -o "$inputs/reference.v" --findings "$inputs/reference.findings")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for port in $SCAN_OUTPUTS; do
  reference_options+=(--remove-port "$port")
done
for include in ${RTL_INCLUDES:-}; do
  reference_options+=(-I "$include")
done
echo "equiv: writing the reference from ${#rtl_files[@]} RTL files"
"$synth_tool" ref "${reference_options[@]}" "${rtl_files[@]}" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; fail "the reference was not written, see $work/reference.log"; }
[ -s "$inputs/reference.v" ] || fail "the reference is empty"
if grep -q '^stop' "$inputs/reference.findings"; then
  grep '^stop' "$inputs/reference.findings"
  fail "the reference stopped"
fi
echo "equiv: reference findings: $(cut -d' ' -f1 "$inputs/reference.findings" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')"

# Copy the netlist without scan outputs and without cells that have no pins (taps, fill)
echo "equiv: copying $netlist"
python3 - "$netlist" "$inputs/netlist.v" "$SCAN_OUTPUTS" "$spoil" <<'EOF' || fail "the netlist copy failed"
import re
import sys

source, target, scan_outputs, spoil = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4] == "1"
text = open(source).read()
header, separator, body = text.partition(");\n")
if not separator:
    sys.exit("equiv: no module header in " + source)

# Drop the scan outputs from the ports, and keep their nets as wires
for port in scan_outputs:
    header, count = re.subn(r",\s*" + port + r"\b", "", header)
    body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + port + r"\s*;)", r"\1wire\2", body, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"equiv: scan output {port} not found in the ports of {source}")

# Drop the physical cells
body, dropped = re.subn(r"^\s*\w+\s+\\?\S+\s*\(\s*\);\n", "", body, flags=re.M)
print(f"equiv: {dropped} cells without pins left out")

# Spoil the first AND2 that drives an output port, straight or through its port buffer, for the self-test
if spoil:
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, flags=re.M):
        outputs.add(match.group(1))
    buffer = re.compile(r"^\s*BUF\w+\s+\\?\S+\s*\(\s*\.A\((\w+)\)\s*,\s*\.Y\((\w+)[^)]*\)\s*\);", re.M)
    for match in buffer.finditer(body):
        if match.group(2) in outputs:
            outputs.add(match.group(1))
    pattern = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)(\s+(\\?\S+)\s*\([^;]*?\.Y\((\w+)[^)]*\)[^;]*;)", re.M)
    for match in pattern.finditer(body):
        if match.group(5) in outputs:
            body = body[:match.start()] + match.group(1) + "OR2" + match.group(2) + match.group(3) + body[match.end():]
            print(f"equiv: spoiled {match.group(4)}, AND2 to OR2, which drives {match.group(5)}")
            break
    else:
        sys.exit("equiv: no AND2 drives an output port, so nothing was spoiled")

open(target, "w").write(header + separator + body)
EOF

# Give the synthesis stages as hints
cp -r "$stages" "$inputs/stages" || fail "cannot copy $stages"

# Write the job with every clock and the test ports held
# The reference has x where the RTL leaves a case item open, and synthesis may fill it as it likes,
# so golden_x is dont_care.
quote() {
  local list="" item
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
constants=""
for hold in $HOLD; do
  constants+="${constants:+, }${hold%%=*}: ${hold#*=}"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "${libraries[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quote "${clocks[@]}")
control_rule: off
constants: {$constants}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: report.json
log_file: checker.log
EOF
echo "equiv: job $work/job.yaml, clocks ${clocks[*]}, held $HOLD"

# Run the check in its own folder
echo "equiv: checking"
(cd "$work" && timeout $((budget + 300)) "$equiv_tool" --config job.yaml) > "$work/equiv.log" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/equiv.log" | tail -1)
difference=$(grep -o 'Found difference for .*' "$work/equiv.log" | head -1)
case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="the netlist was refused" ;;
  4) meaning="the job, a library or the reference was refused" ;;
  5) meaning="the checker could not run" ;;
  124) meaning="timed out" ;;
  *) meaning="crashed" ;;
esac
echo "equiv: exit $status ($meaning) after $((SECONDS - start)) s"
echo "equiv: ${verdict:-no verdict in $work/equiv.log}"

# Judge
if [ $spoil = 1 ]; then
  [ $status -eq 1 ] || fail "the spoiled netlist was not found different ($meaning)"
  echo "equiv: PASS, the spoiled netlist was caught: ${difference:-difference reported}"
else
  [ $status -eq 0 ] || { tail -15 "$work/equiv.log"; fail "$meaning, see $work/equiv.log"; }
  echo "equiv: PASS"
fi
