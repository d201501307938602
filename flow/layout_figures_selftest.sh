#!/bin/bash
# Layout figures on spoiled layouts

set -u
def_file=$1
folder=$2
mkdir -p "$folder"
passed=0
failed=0

# Run the figures on one spoiled DEF, which must fail on the item named
expect_failure() {
  local name=$1 item=$2
  local log=$folder/$name.log
  echo "selftest: $name"
  FIGURES_DEF=$folder/$name.def $FIGURES_RUN > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $item" "$log"; then
    echo "selftest: $name caught: $(grep -m1 "^FAIL $item" "$log")"
    passed=$((passed + 1))
  else
    echo "selftest: $name not caught (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Turn every RVT and LVT cell into its SLVT twin
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$def_file" > "$folder/all_slvt.def"
expect_failure all_slvt "SLVT share"

# Take the rows of the top fifth away, so the core is no longer 1.25:1
top=$(awk '/^ROW / && $5 > top { top = $5 } END { print top }' "$def_file")
awk -v limit=$((top * 4 / 5)) '/^ROW / && $5 > limit { next } { print }' "$def_file" > "$folder/short_core.def"
expect_failure short_core outline

echo "selftest: $passed caught, $failed not caught"
[ $failed -eq 0 ]
