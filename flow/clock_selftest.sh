#!/bin/bash
# Clock report on bad inputs

set -u
layout=$1
folder=$2
mkdir -p "$folder"
passed=0
failed=0

# Run the report on one bad input, which must fail on the item named
expect_failure() {
  local name=$1 item=$2
  shift 2
  local log=$folder/$name.log
  echo "selftest: $name"
  rm -rf "$folder/$name"
  mkdir -p "$folder/$name"
  env CLOCK_LAYOUT="$layout" CLOCK_REPORT_DIR="$folder/$name" "$@" $CLOCK_RUN > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$item" "$log"; then
    echo "selftest: $name caught: $(grep -m1 "$item" "$log")"
    passed=$((passed + 1))
  else
    echo "selftest: $name not caught (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

expect_failure tight_skew "^FAIL skew, all sinks" CLOCK_MODE=wide CLOCK_LIMIT_SKEW=1
expect_failure macro_unclocked "no clock arrival" CLOCK_MODE=wide CLOCK_SPOIL=1
expect_failure tight_insertion "^FAIL insertion" CLOCK_MODE=wide CLOCK_LIMIT_INSERTION=100
expect_failure narrow_alone "has nothing to match" CLOCK_MODE=narrow
expect_failure missing_layout "does not exist" CLOCK_MODE=wide CLOCK_LAYOUT=$folder/missing.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
