# Hand-off layout read-back

import os
import re
import sys

import klayout.db as db

level, views = sys.argv[1:3]
gds_file = os.path.join(views, level + ".gds")
lef_file = os.path.join(views, level + ".lef")
netlist_file = os.path.join(views, level + ".v")
for path in (gds_file, lef_file, netlist_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"read-back: {path} is missing or empty")

# Read the layout
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    sys.exit(f"read-back: cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != level:
    sys.exit(f"read-back: {gds_file} has the top cells {[cell.name for cell in tops]}, not {level} alone")
top = tops[0]
box = top.dbbox()
print(f"read-back: {level}.gds top cell {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

# Compare the outline with the abstract
with open(lef_file) as handle:
    size = re.search(rf"MACRO {level}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.S)
if not size:
    sys.exit(f"read-back: {lef_file} gives no SIZE for {level}")
width, height = float(size.group(1)), float(size.group(2))
if box.left != 0 or box.bottom != 0 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"read-back: {level}.gds spans {box}, the LEF {width} x {height} um")
print(f"read-back: {level}.gds outline is the LEF's {width} x {height} um")

# Find a drawn layout for every master in the netlist
# A master that the stream-out could not find is left as an empty cell.
with open(netlist_file) as handle:
    masters = set(re.findall(r"^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(", handle.read(), re.M))
masters -= {"module", "input", "output", "inout", "wire", "assign"}
if not masters:
    sys.exit(f"read-back: no instances found in {netlist_file}")
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None or (cell.is_empty() and cell.child_cells() == 0):
        missing.append(name)
if missing:
    sys.exit(f"read-back: {len(missing)} masters of {level}.v have no layout in {level}.gds: {' '.join(missing[:5])}")
print(f"read-back: {level}.gds draws all {len(masters)} masters of {level}.v")
print(f"read-back: {level} layout PASS")
