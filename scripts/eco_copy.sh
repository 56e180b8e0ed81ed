#!/bin/bash
# Usage: eco_copy.sh ECO FOLDER [PATCH]
# Copies the tree of the commit that eco/ECO/base names into FOLDER and
# applies the patches that eco/ECO/series lists, in order. PATCH replaces the
# series with one file.
set -euo pipefail
eco=$1
dest=$2
root=$(pwd)

if [ $# -ge 3 ]; then
  patches=("$3")
else
  [ -s "eco/$eco/series" ] || { echo "ECO COPY FAIL: eco/$eco/series is missing or empty"; exit 1; }
  mapfile -t patches < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "eco/$eco/series" | sed "s|^|eco/$eco/|")
fi

[ -s "eco/$eco/base" ] || { echo "ECO COPY FAIL: eco/$eco/base is missing or empty"; exit 1; }
base=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "eco/$eco/base" | head -1)
git rev-parse --verify --quiet "$base^{commit}" > /dev/null || { echo "ECO COPY FAIL: base commit $base is not in this repository"; exit 1; }

rm -rf "$dest"
mkdir -p "$dest"
git archive "$base" | tar -x -C "$dest"

for patch in "${patches[@]}"; do
  if ! (cd "$dest" && git apply --verbose "$root/$patch"); then
    echo "ECO COPY FAIL: $patch does not apply to $base"
    exit 1
  fi
done
echo "ECO COPY PASS: ${#patches[@]} patches of $eco applied to a copy of $base in $dest"
