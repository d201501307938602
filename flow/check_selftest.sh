#!/bin/bash
# Floorplan check on spoiled layouts

set -u
layout=$1
folder=$2
record=${3:-build/flow/scan_stitch/chains.txt}
mkdir -p "$folder"
passed=0
failed=0

# Spoil a copy of the layout: turn a macro, or move a pin
spoil() {
  python3 - "$layout" "$1" "$2" <<'PY'
import re, sys
source, kind, target = sys.argv[1:]
text = open(source).read()
if kind == "turn":
    pattern = re.compile(r"(- \S+ fakeregfile_128x64\s+\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)")
    text, count = pattern.subn(lambda m: m.group(1) + "W", text, count=1)
else:
    pattern = re.compile(r"(- el_valid \+ NET el_valid.*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + m.group(2) + " 0" + m.group(4) + "N", text, count=1)
if count != 1:
    sys.exit(f"selftest: could not spoil the layout ({kind})")
open(target, "w").write(text)
PY
}

# Spoil a copy of the chain record: give chain 3 its first flop as its last
spoil_record() {
  awk -F '\t' -v OFS='\t' '$1 == "3" { $5 = $4; found = 1 } { print } END { exit !found }' "$record" > "$1" \
    || { echo "selftest: could not spoil the record $record"; return 1; }
}

# Run the check on one spoiled layout or record, which must fail on the item named
expect_failure() {
  local name=$1 kind=$2 item=$3
  local bad_layout=$layout bad_record=$record
  echo "selftest: $name"
  if [ "$kind" = record ]; then
    bad_record=$folder/$name.txt
    spoil_record "$bad_record" || { failed=$((failed + 1)); return; }
  else
    bad_layout=$folder/$name.def
    spoil "$kind" "$bad_layout" || { failed=$((failed + 1)); return; }
  fi
  CHECK_DEF=$bad_layout CHECK_CHAINS=$bad_record $CHECK_RUN > "$folder/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $item" "$folder/$name.log"; then
    echo "selftest: $name caught: $(grep "^FAIL $item" "$folder/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "selftest: $name not caught (exit $status), see $folder/$name.log"
    failed=$((failed + 1))
  fi
}

expect_failure turned_macro turn "macro orientation"
expect_failure moved_pin move "pin sides"
expect_failure wrong_chain_end record "scan chains *chain 3 differs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
