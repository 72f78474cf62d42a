# Hand-off manifest

import csv
import hashlib
import os
import subprocess
import sys

manifest, run = sys.argv[1:3]
entries = [argument.split("=") for argument in sys.argv[3:]]
folder = os.path.dirname(manifest)
if not run:
    sys.exit("manifest: no run name")

# Describe the work tree
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
tree = f"dirty ({len(changes)} paths changed or untracked)" if changes else "clean"
print(f"manifest: run {run}, commit {commit}, tree {tree}")

# Hold the folder to the listed views
listed = {os.path.relpath(path, folder) for path, *_ in entries}
found = set()
for level in ("zfb_part", "zfb_top"):
    for name in os.listdir(os.path.join(folder, level)):
        found.add(os.path.join(level, name))
if listed != found:
    sys.exit(f"manifest: views listed but not written {sorted(listed - found)}, written but not listed {sorted(found - listed)}")

# Hash each view
rows = []
for path, maker, source in entries:
    size = os.path.getsize(path)
    if size == 0:
        sys.exit(f"manifest: {path} is empty")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append([os.path.relpath(path, folder), size, digest.hexdigest(), maker, source, run, commit, tree])

with open(manifest + ".tmp", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "bytes", "sha256", "made_by", "from", "run", "commit", "tree"])
    writer.writerows(rows)
os.replace(manifest + ".tmp", manifest)
print(f"manifest: {len(rows)} views listed in {manifest}")
