#!/bin/sh
# Patched copy of the frozen sources
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: eco/apply.sh OUT [PATCH...], with OUT relative to the project root}
shift
[ $# -gt 0 ] || echo "eco: no patches given, the copy equals the frozen sources"
cd "$root"

# Copy the sources that the patches may change
rm -rf "$out"
mkdir -p "$out"
cp -r rtl sim model tb tests doc design.json "$out/"
echo "eco: copied the frozen sources to $out"

# Apply the patches in the order given
for patch in "$@"; do
  [ -f "$patch" ] || { echo "eco: FAIL patch $patch not found"; exit 1; }
  patch -p1 -s -N --no-backup-if-mismatch -d "$out" < "$patch" || { echo "eco: FAIL $patch does not apply"; exit 1; }
  echo "eco: applied $patch"
done

# Make the scripts that the patches add runnable, since a patch keeps no mode
find "$out" -name '*.sh' -exec chmod +x {} +

# Point the copy's design.json at the copy, since sign-off reads its paths
# from the project root
python3 - "$out" <<'PY'
import json, os, sys
out = sys.argv[1]
path = os.path.join(out, "design.json")
design = json.load(open(path))
def moved(name):
    return os.path.join(out, name) if os.path.exists(os.path.join(out, name)) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
print(f"eco: {path} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files")
PY
