#!/bin/bash
# ECO start layout check

set -eu -o pipefail
base=$1
folder=$2
design=walpolar_dfe

# Unpack the start DEF and compare it with its recorded sha256
mkdir -p "$folder"
gzip -dc "$base/$design.def.gz" > "$folder/$design.def"
recorded=$(cut -d' ' -f1 "$base/$design.def.sha256")
found=$(sha256sum "$folder/$design.def" | cut -d' ' -f1)
if [ -z "$recorded" ] || [ "$found" != "$recorded" ]; then
  echo "eco start: $base/$design.def.gz does not match its recorded sha256 (${found:0:16} against ${recorded:0:16})"
  rm -f "$folder/$design.def"
  exit 1
fi
echo "eco start: $base/$design.def.gz matches its recorded sha256 ${recorded:0:16}"
