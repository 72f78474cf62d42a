#!/usr/bin/env bash
# ECO 1 source tree
set -euo pipefail

tree=${1:-build/eco1/tree}
staging=$tree.new
rm -rf "$staging"
mkdir -p "$staging"

# Copy the sources that the ECO changes or reads
for path in rtl model tb designs tests/cases; do
  mkdir -p "$staging/$(dirname "$path")"
  cp -a "$path" "$staging/$path"
done

# Apply every patch in name order
# Fuzz is refused, so a hunk whose context has moved fails instead of landing
# on the wrong line. Without --forward, --batch would take a patch that is
# already applied as a reversed one and undo it.
count=0
for patch in $(find eco -maxdepth 1 -name '*.patch' 2>/dev/null | LC_ALL=C sort); do
  echo "tree: applying $patch"
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$staging" -i "$PWD/$patch"; then
    echo "tree: $patch does not apply" >&2
    exit 1
  fi
  rejects=$(find "$staging" -name '*.rej' -o -name '*.orig')
  if [ -n "$rejects" ]; then
    echo "tree: $patch left $rejects" >&2
    exit 1
  fi
  count=$((count + 1))
done

# Write the patched design's description with paths from the repository root
# The bench's test data stay the repository's, since the bench opens them by
# their path from the root and the patch leaves them as they are.
python3 - "$staging/designs/zfb_top.json" "$tree" "$staging/design.json" <<'PYTHON'
import json
import sys

source, tree, target = sys.argv[1:]
design = json.load(open(source))


def moved(paths):
    return [f"{tree}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{tree}/{design['model']}"
for key in ("files", "inc"):
    design["bench"][key] = moved(design["bench"].get(key, []))
json.dump(design, open(target, "w"), indent=2)
PYTHON

# Link the flow, so that synthesis runs the released scripts on the patched RTL
ln -s "$(realpath --relative-to="$staging" flow)" "$staging/flow"

rm -rf "$tree"
mv "$staging" "$tree"
echo "tree: $tree holds rtl, model, tb, designs and tests/cases with $count patches"
