#!/usr/bin/env bash
# Patched copy of the frozen sources for an ECO
#
# usage: eco_source.sh DEST PATCH...
# Copies rtl/, tb/ and design.json into DEST/src, applies each patch there
# with patch -p1, and writes DEST/design.json with the file paths moved
# into the copy.
set -euo pipefail

dest=$1
shift
src=$dest/src

# Copy the frozen sources
rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb design.json "$src/"

# Apply the patches in order
for patch_file in "$@"; do
  echo "[eco-src] applying $patch_file"
  patch -p1 --forward --no-backup-if-mismatch --batch -s -d "$src" < "$patch_file"
done
if find "$src" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "[eco-src] rejected hunks in $src" >&2
  exit 1
fi

# Point the design description at the copy
python3 - "$src" "$dest/design.json" <<'PYTHON'
import json
import sys

src, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))


def moved(path):
    return f"{src}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON
echo "[eco-src] $dest/design.json"
