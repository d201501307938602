#!/bin/bash
# Stage check on spoiled constraints and layouts

set -u
layout=$1
folder=$2
: "${CHECK_RUN:?}" "${PNR_RUN:?}"
rm -rf "$folder"
mkdir -p "$folder"
passed=0
failed=0

# Copy the constraints with one change to a file
spoil_constraints() {
  local name=$1 file=$2 kind=$3
  mkdir -p "$folder/$name"
  cp -r constraints "$folder/$name/constraints"
  python3 - "$folder/$name/constraints/$file" "$kind" <<'PY'
import re, sys
path, kind = sys.argv[1:]
text = open(path).read()
if kind == "no_output_delay":
    text, count = re.subn(r"^set_output_delay .*dfab_out.*\n", "", text, flags=re.M)
else:
    text += "\n# Cut the third stage\nset_false_path -to [get_cells u_passthru/u_stage3_data*]\n"
    count = 1
if count == 0:
    sys.exit(f"selftest: could not spoil {path} ({kind})")
open(path, "w").write(text)
PY
}

# Copy the layout with a macro on its neighbour, or without the VDD straps on M5
spoil_layout() {
  local name=$1 kind=$2
  mkdir -p "$folder/$name"
  python3 - "$layout" "$folder/$name/layout.def" "$kind" <<'PY'
import re, sys
source, target, kind = sys.argv[1:]
text = open(source).read()
if kind == "stacked_macro":
    pattern = re.compile(r"^(\s+- \S+ fakeregfile_128x64 \+ (?:FIXED|FIRM|PLACED) )\( (-?\d+) (-?\d+) \)", re.M)
    macros = list(pattern.finditer(text))
    if len(macros) < 2:
        sys.exit("selftest: fewer than two fakeregfile macros in the layout")
    first, second = macros[0], macros[1]
    moved = f"{second.group(1)}( {first.group(2)} {first.group(3)} )"
    text = text[:second.start()] + moved + text[second.end():]
else:
    start = text.index("\n    - VDD ", text.index("\nSPECIALNETS"))
    end = text.index(";\n", start)
    net, count = re.subn(r"^\s+NEW M5 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\n", "",
                         text[start:end], flags=re.M)
    if count == 0:
        sys.exit("selftest: no VDD strap on M5 in the layout")
    text = text[:start] + net + text[end:]
open(target, "w").write(text)
PY
}

# Copy the placed database with one supply pin taken off its net
spoil_database() {
  local name=$1
  mkdir -p "$folder/$name"
  cat > "$folder/$name/spoil.tcl" <<'TCL'
source flow/settings.tcl
read_db $build_dir/place/$design.odb
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {[[$inst getMaster] getType] eq "CORE" && $pin ne "NULL"} {
    $pin disconnect
    puts "selftest: [$inst getName] has no VDD"
    write_db $::env(SPOILED_DB)
    exit 0
  }
}
exit 1
TCL
  SPOILED_DB="$folder/$name/layout.odb" $PNR_RUN "$folder/$name/spoil.tcl" > "$folder/$name/spoil.log" 2>&1
}

# Run the check on one spoiled input, which must fail on the item named, with the fault in its log or report
expect_failure() {
  local name=$1 item=$2 report=$3 fault=$4
  shift 4
  local log=$folder/$name/check.log
  echo "selftest: $name"
  env "$@" CHECK_OUT="$folder/$name" $CHECK_RUN > "$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $item" "$log" && grep -qF "$fault" "$folder/$name/$report"; then
    echo "selftest: $name caught: $(grep "^FAIL $item" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "selftest: $name not caught (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

if spoil_constraints no_output_delay passthru.sdc no_output_delay; then
  expect_failure no_output_delay "unconstrained endpoints" check.log "dfab_out[0]" \
    CHECK_SDC="$folder/no_output_delay/constraints/wide.sdc" CHECK_LAYOUT=0
else
  failed=$((failed + 1))
fi

if spoil_constraints unmatched_cell passthru.sdc unmatched_cell; then
  expect_failure unmatched_cell "constraints" check.log "u_passthru/u_stage3_data" \
    CHECK_SDC="$folder/unmatched_cell/constraints/wide.sdc" CHECK_LAYOUT=0
else
  failed=$((failed + 1))
fi

if spoil_layout stacked_macro stacked_macro; then
  expect_failure stacked_macro "placement" placement_faults.txt "u_macro" \
    CHECK_DEF="$folder/stacked_macro/layout.def"
else
  failed=$((failed + 1))
fi

if spoil_layout cut_supply cut_supply; then
  expect_failure cut_supply "VDD grid" grid_faults_VDD.txt "VDD" CHECK_DEF="$folder/cut_supply/layout.def"
else
  failed=$((failed + 1))
fi

if spoil_database loose_supply; then
  expect_failure loose_supply "supply pins" check.log "/VDD on nothing" CHECK_DB="$folder/loose_supply/layout.odb"
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
