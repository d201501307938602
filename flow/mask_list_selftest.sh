#!/bin/bash
# Mask list on spoiled copies

set -u
start_gds=$1
final_gds=$2
folder=$3
flow=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
mkdir -p "$folder"
passed=0
failed=0

for file in "$start_gds" "$final_gds"; do
  if [ ! -f "$file" ]; then
    echo "selftest: FAIL no input $file"
    exit 1
  fi
done

# Write a spoiled copy of one GDS file, finding the layers by name in the kit's layer properties
spoil() {
  local kind=$1 source=$2 target=$3
  echo "selftest: spoil $kind from $source"
  if ! "$python" - "$flow" "$kind" "$source" "$target" <<'PY'
import os
import sys

sys.path.insert(0, sys.argv[1])
import klayout.db as db
from mask_list import read_layer_names

kind, source, target = sys.argv[2:]
names = read_layer_names(os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                      "KLayout", "asap7.lyp"))
numbers = {name: key for key, name in names.items()}
layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def layer_of(name):
    number, datatype = numbers[name]
    return layout.layer(number, datatype)


# Find a square micron with nothing on the layer, scanning out from the middle of the die
def free_box(layer):
    die = top.bbox()
    size = int(round(1.0 / layout.dbu))
    center = die.center()
    for reach in range(0, min(die.width(), die.height()) // 2 - size, 10 * size):
        for dx, dy in ((reach, 0), (-reach, 0), (0, reach), (0, -reach)):
            box = db.Box(center.x + dx, center.y + dy, center.x + dx + size, center.y + dy + size)
            if top.begin_shapes_rec_overlapping(layer, box).at_end():
                return box
    sys.exit(f"spoil: no free spot on the layer for {kind}")


if kind in ("base_shape", "metal_only"):
    name = "M1 drawing" if kind == "base_shape" else "M3 drawing"
    layer = layer_of(name)
    box = free_box(layer)
    top.shapes(layer).insert(box)
    print(f"spoil: one {name} rectangle at {box.to_dtype(layout.dbu)} um")
    with open(target + ".layer", "w") as out:
        out.write(f"{name} ({numbers[name][0]}/{numbers[name][1]})\n")
elif kind == "moved_cell":
    active = layer_of("Active drawing")
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.bbox(active).empty() and cell.name.startswith(("INV", "NAND", "NOR", "BUF")):
            break
    else:
        sys.exit("spoil: no logic cell in the top cell")
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(int(round(1.0 / layout.dbu)), 0))
    print(f"spoil: {cell.name} moved from {before} to {instance.dcplx_trans.disp} um")
else:
    sys.exit(f"spoil: unknown kind {kind}")
layout.write(target)
print(f"spoil: wrote {target}")
PY
  then
    echo "selftest: FAIL the $kind copy could not be made"
    failed=$((failed + 1))
    return 1
  fi
}

# Run the list on one pair, which must fail with the message given
expect_failure() {
  local name=$1 message=$2 start=$3 final=$4
  local log=$folder/$name.log
  echo "selftest: $name"
  "$python" "$flow/mask_list.py" "$start" "$final" --out "$folder/$name.txt" > "$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^mask list: FAIL $message" "$log"; then
    echo "selftest: $name caught: $(grep -m1 "^mask list: FAIL $message" "$log")"
    passed=$((passed + 1))
  else
    echo "selftest: $name not caught (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Run the list on one pair, which must pass and name exactly the layers given
expect_pass() {
  local name=$1 layers=$2 start=$3 final=$4
  local log=$folder/$name.log
  echo "selftest: $name"
  "$python" "$flow/mask_list.py" "$start" "$final" --out "$folder/$name.txt" > "$log" 2>&1
  local status=$?
  local listed
  listed=$(grep -m1 "^mask list: layers that differ: " "$log" | sed 's/^mask list: layers that differ: //')
  if [ $status -eq 0 ] && grep -q "^mask list: PASS" "$log" && { [ -z "$layers" ] || [ "$listed" = "$layers" ]; }; then
    echo "selftest: $name passed, as it must, listing: $listed"
    passed=$((passed + 1))
  else
    echo "selftest: $name did not pass as it must (exit $status, listing: ${listed:-nothing}), see $log"
    failed=$((failed + 1))
  fi
}

# Add one M1 rectangle to the final layout
spoil base_shape "$final_gds" "$folder/base_shape.gds" &&
  expect_failure base_shape "base layer M1 " "$start_gds" "$folder/base_shape.gds"

# Move one logic cell a micron to the right
spoil moved_cell "$final_gds" "$folder/moved_cell.gds" &&
  expect_failure moved_cell "base layer " "$start_gds" "$folder/moved_cell.gds"

# Name a file that is not there, and one that is not GDS
rm -f "$folder/missing.gds"
expect_failure missing "cannot read $folder/missing.gds" "$start_gds" "$folder/missing.gds"
head -c 4096 /dev/urandom > "$folder/unreadable.gds"
expect_failure unreadable "cannot read $folder/unreadable.gds" "$folder/unreadable.gds" "$final_gds"

# Compare the real pair, which must pass
expect_pass unspoiled "" "$start_gds" "$final_gds"

# Add one M3 rectangle to the start layout and compare it with the start, which must pass on M3 alone
if spoil metal_only "$start_gds" "$folder/metal_only.gds"; then
  expect_pass metal_only "$(cat "$folder/metal_only.gds.layer")" "$folder/metal_only.gds" "$start_gds"
fi

echo "selftest: $passed behaved as expected, $failed did not"
[ $failed -eq 0 ]
