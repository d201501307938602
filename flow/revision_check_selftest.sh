#!/bin/bash
# Metal revision check on spoiled copies

set -u
layout_dir=$1
folder=$2
mkdir -p "$folder"
passed=0
failed=0

# Write a spoiled copy of the database into its own folder
spoil() {
  local name=$1
  mkdir -p "$folder/$name"
  if ! REVISION_LAYOUT_DIR=$layout_dir REVISION_SPOIL=$name REVISION_SPOIL_OUT=$folder/$name $SPOIL_RUN \
      > "$folder/$name/spoil.log" 2>&1; then
    echo "selftest: the $name copy could not be made, see $folder/$name/spoil.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run the check on one copy, which must fail with the message given
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$folder/$name/check.log
  echo "selftest: $name"
  env "$@" REVISION_LAYOUT_DIR="$folder/$name" $CHECK_RUN > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL .*$message" "$log"; then
    echo "selftest: $name caught: $(grep -m1 "^FAIL .*$message" "$log")"
    passed=$((passed + 1))
  else
    echo "selftest: $name not caught (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Remove bit 0's tie-high
spoil no_high && expect_failure no_high "no tie-high" REVISION_PAIRS_PLACED=

# Join bit 0 to its tie-high, as a metal-only change would
spoil swap_join && expect_failure swap_join "value .*the joins read 0x" REVISION_PAIRS_PLACED=

# Place every pair side by side, which must pass, then lift one tie-high a row
if spoil paired; then
  echo "selftest: paired"
  if REVISION_PAIRS_PLACED=1 REVISION_LAYOUT_DIR=$folder/paired $CHECK_RUN > "$folder/paired/check.log" 2>&1; then
    echo "selftest: paired passed, as it must"
    passed=$((passed + 1))
  else
    echo "selftest: paired failed, see $folder/paired/check.log"
    failed=$((failed + 1))
  fi
fi
spoil apart && expect_failure apart "pair 0 .*in different rows" REVISION_PAIRS_PLACED=1

# Give the check a package whose value it cannot read, and a folder without a database
mkdir -p "$folder/package" "$folder/missing"
sed "s/\(METAL_REVISION *= *\)[^;]*;/\1REVISION_VALUE;/" rtl/dfe_pkg.sv > "$folder/package/dfe_pkg.sv"
ln -sfn "$(realpath "$layout_dir/walpolar_dfe.odb")" "$folder/package/walpolar_dfe.odb"
expect_failure package "no METAL_REVISION value" REVISION_PACKAGE="$folder/package/dfe_pkg.sv"
rm -f "$folder/missing/walpolar_dfe.odb"
expect_failure missing "walpolar_dfe.odb is missing"

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
