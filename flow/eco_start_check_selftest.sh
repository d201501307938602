#!/bin/bash
# ECO start layout check on spoiled copies

set -u
base=$1
folder=$2
design=walpolar_dfe
rm -rf "$folder"
mkdir -p "$folder"
failed=0

# Check the copy as committed, then with one DEF line changed, then with a wrong hash
run_case() {
  local name=$1 expected=$2
  if flow/eco_start_check.sh "$folder/$name" "$folder/$name/unpacked" > "$folder/$name.log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  echo "eco start selftest: $name $outcome, expected $expected: $(tail -n 1 "$folder/$name.log")"
  if [ "$outcome" != "$expected" ]; then
    failed=$((failed + 1))
  fi
}

mkdir -p "$folder/committed" "$folder/spoiled_def" "$folder/spoiled_hash"
cp "$base/$design.def.gz" "$base/$design.def.sha256" "$folder/committed/"
gzip -dc "$base/$design.def.gz" | sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' | gzip -n > "$folder/spoiled_def/$design.def.gz"
cp "$base/$design.def.sha256" "$folder/spoiled_def/"
cp "$base/$design.def.gz" "$folder/spoiled_hash/"
sed 's/^./0/' "$base/$design.def.sha256" > "$folder/spoiled_hash/$design.def.sha256"
run_case committed pass
run_case spoiled_def fail
run_case spoiled_hash fail
echo "eco start selftest: $failed of 3 cases not as expected"
[ $failed -eq 0 ]
