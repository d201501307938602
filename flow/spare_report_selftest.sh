#!/bin/bash
# Spare coverage report on spoiled layouts

set -u
layout_dir=$1
folder=$2
mkdir -p "$folder"
passed=0
failed=0

# Count the cells that the report finds beyond reach in its log
beyond() {
  sed -n 's/^FAIL reach: \([0-9]*\) of .*/\1/p; s/^PASS reach: \([0-9]*\) of .*/\1/p' "$1" | head -1
}

# Run the report on the layout as it is, for the figures that a spoil must worsen
echo "selftest: clean layout $layout_dir"
SPARE_LAYOUT_DIR=$layout_dir SPARE_OUT=$folder/clean/report $PNR_RUN flow/spare_report.tcl > "$folder/clean.log" 2>&1
clean_beyond=$(beyond "$folder/clean.log")
if [ -z "$clean_beyond" ]; then
  echo "selftest: the clean run gave no reach figure, see $folder/clean.log"
  exit 1
fi
echo "selftest: clean layout has $clean_beyond cells beyond reach, $(tail -1 "$folder/clean.log")"

# Spoil a copy and run the report on it, which must fail on each item named
expect_failure() {
  local name=$1 items=$2
  local copy=$folder/$name
  echo "selftest: $name"
  if ! SPARE_LAYOUT_DIR=$layout_dir SPARE_SPOIL=$name SPARE_SPOIL_DIR=$copy $PNR_RUN flow/spare_spoil.tcl \
      > "$folder/${name}_spoil.log" 2>&1; then
    echo "selftest: $name could not be spoiled, see $folder/${name}_spoil.log"
    failed=$((failed + 1))
    return
  fi
  grep '^spare spoil: ' "$folder/${name}_spoil.log" | tail -2
  SPARE_LAYOUT_DIR=$copy SPARE_OUT=$copy/report $PNR_RUN flow/spare_report.tcl > "$copy/report.log" 2>&1
  local status=$?
  for item in $items; do
    local caught=0
    if [ $status -ne 0 ] && grep -q "^FAIL $item" "$copy/report.log"; then
      caught=1
      if [ "$item" = reach ] && [ "$(beyond "$copy/report.log")" -le "$clean_beyond" ]; then
        caught=0
      fi
    fi
    if [ $caught = 1 ]; then
      echo "selftest: $name caught: $(grep -m1 "^FAIL $item" "$copy/report.log")"
      passed=$((passed + 1))
    else
      echo "selftest: $name not caught on $item (exit $status), see $copy/report.log"
      failed=$((failed + 1))
    fi
  done
}
expect_failure group "spares reach"
expect_failure move reach
expect_failure tiehi ties

# Point the report at a folder without a layout
echo "selftest: missing layout"
mkdir -p "$folder/missing"
if SPARE_LAYOUT_DIR=$folder/missing $PNR_RUN flow/spare_report.tcl > "$folder/missing.log" 2>&1 \
    || ! grep -q "^FAIL database" "$folder/missing.log"; then
  echo "selftest: missing layout not caught, see $folder/missing.log"
  failed=$((failed + 1))
else
  echo "selftest: missing layout caught: $(grep -m1 '^FAIL database' "$folder/missing.log")"
  passed=$((passed + 1))
fi

echo "selftest: $passed caught, $failed not caught"
[ $failed -eq 0 ]
