# ECO change map: where an ECO added and removed cells on the routed top
#
# Reads the start and the final DEF, compares their placed components by name
# and draws the die, the hard blocks, the removed cells (blue) and the added
# cells (red; fill, decap and diodes left out) into a PNG, with the partitions
# drawn at their abstract's size. Prints the counts it
# drew, and stops on a DEF without a die area or a placed component.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, final_def, block_lef, png_file = sys.argv[1:5]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
SKIPPED = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp)")


def read_def(path):
    """Die box, units and {name: (master, x, y)} of the placed components."""
    units = None
    die = None
    cells = {}
    inside = False
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        die = tuple(int(value) for value in match.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"change map: {path} has no units, die area or components")
    for entry in section.group(1).split(";"):
        parts = entry.split()
        if len(parts) < 3 or parts[0] != "-":
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            cells[parts[1]] = (parts[2], int(placed.group(1)), int(placed.group(2)))
    if not cells:
        sys.exit(f"change map: {path} has no placed component")
    return units, die, cells


units, die, start = read_def(start_def)
_, _, final = read_def(final_def)
added = [name for name in final if name not in start and not SKIPPED.match(final[name][0])]
removed = [name for name in start if name not in final and not SKIPPED.match(start[name][0])]
blocks = [name for name, (master, x, y) in final.items() if master == "zfb_part"]
match = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(block_lef).read(), re.M)
if not match:
    sys.exit(f"change map: {block_lef} has no SIZE")
block_size = [round(float(value) * units) for value in match.groups()]

# Draw in a layout of its own: outline, blocks, removed and added cells
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco_changes")
outline = layout.layer(1, 0)
block = layout.layer(2, 0)
gone = layout.layer(3, 0)
new = layout.layer(4, 0)
top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
mark = 6 * units  # each cell as a 6 um square, so that single cells show
for name in blocks:
    master, x, y = final[name]
    top.shapes(block).insert(db.Box(x, y, x + block_size[0], y + block_size[1]))
for names, target, cells in ((removed, gone, start), (added, new, final)):
    for name in names:
        master, x, y = cells[name]
        top.shapes(target).insert(db.Box(x - mark // 2, y - mark // 2, x + mark // 2, y + mark // 2))
path = png_file + ".gds"
layout.write(path)

view = lay.LayoutView()
view.load_layout(path, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer_number, colour in ((1, 0x404040), (2, 0x808080), (3, 0x2050e0), (4, 0xe02020)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer_number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if layer_number >= 3 else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
height = max(1, round(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(png_file, width, height)
os.remove(path)
print(f"change map: {len(added)} cells added (red), {len(removed)} removed (blue), fill, decap and diodes left out; "
      f"wrote {png_file}, {width} x {height} pixels")
