#!/bin/bash
# Floorplan on spoiled pin files

set -u
pin_file=$1
folder=$2
mkdir -p "$folder"
passed=0
failed=0

# Spoil a copy of the pin file: drop a row, add one, stack two pins, or move one off its track
spoil() {
  python3 - "$pin_file" "$1" "$2" <<'PY'
import sys
source, kind, target = sys.argv[1:]
lines = open(source).read().splitlines()
rows = {line.split(",")[0]: number for number, line in enumerate(lines) if not line.startswith("#") and "," in line}
count = 0
if kind == "missing" and "test_mode" in rows:
    del lines[rows["test_mode"]]
    count = 1
elif kind == "unknown":
    lines.append("spare_in,input,south,M5,40.044,0.042,0.024,0.084,clocks and test")
    count = 1
elif kind == "overlap" and "el_valid" in rows and "el_ready" in rows:
    fields = lines[rows["el_valid"]].split(",")
    ready = lines[rows["el_ready"]].split(",")
    fields[4] = ready[4]
    lines[rows["el_valid"]] = ",".join(fields)
    count = 1
elif kind == "track" and "el_valid" in rows:
    fields = lines[rows["el_valid"]].split(",")
    fields[4] = f"{float(fields[4]) + 0.012:.3f}"
    lines[rows["el_valid"]] = ",".join(fields)
    count = 1
if count != 1:
    sys.exit(f"selftest: could not spoil the pin file ({kind})")
open(target, "w").write("\n".join(lines) + "\n")
PY
}

# Run the floorplan on one spoiled file, which must stop with the message given
expect_stop() {
  local name=$1 message=$2
  local bad=$folder/$name.csv
  local run=$folder/$name
  echo "selftest: $name"
  if ! spoil "$name" "$bad"; then
    failed=$((failed + 1))
    return
  fi
  mkdir -p "$run"
  ln -sfn "$(realpath build/flow/synth)" "$run/synth"
  PIN_FILE=$bad FLOW_BUILD_DIR=$run $PNR_RUN flow/floorplan.tcl > "$folder/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ ! -e "$run/floorplan/walpolar_dfe.odb" ] && grep -q "$message" "$folder/$name.log"; then
    echo "selftest: $name stopped: $(grep -m1 "$message" "$folder/$name.log")"
    passed=$((passed + 1))
  else
    echo "selftest: $name not stopped (exit $status), see $folder/$name.log"
    failed=$((failed + 1))
  fi
}

expect_stop missing "port test_mode has no row"
expect_stop unknown "names spare_in, which is no port"
expect_stop overlap "el_ready and el_valid overlap on M5\|el_valid and el_ready overlap on M5"
expect_stop track "el_valid at .* is off the M5 tracks"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
