# Stream out

import os
import re
import sys

import klayout.db as db

out = os.environ.get("OUT", "build/zfb_part")
design = os.environ.get("DESIGN", "zfb_part")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.path.join(out, "6_final.def")
gds_file = os.path.join(out, "6_final.gds")

# Find the memories that the DEF places
with open(def_file) as handle:
    masters = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", handle.read(), re.M)))
print(f"gds: {len(masters)} memory masters: {' '.join(masters)}")

# Give the reader absolute LEF paths
# A relative path counts from the DEF's folder, and a missing LEF only warns
# and drops the vias, so every file is checked here.
lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", master + ".lef") for master in masters]
cell_layouts = [os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit_dir, "sg13g2_sram", "gds", master + ".gds") for master in masters
]

# Add the hardened partitions' abstracts and layouts
lef_files += os.environ.get("BLOCK_LEFS", "").split()
cell_layouts += os.environ.get("BLOCK_GDS", "").split()
for path in lef_files + cell_layouts + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# Read the DEF with the kit's layouts in place of the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cell_layouts
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)

# Check the result before writing it
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    sys.exit(f"gds: expected one top cell {design}, found {[cell.name for cell in tops]}")
top = tops[0]

# Count the routing, the router's vias being cells of their own
routing_cells = [top] + [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in routing_cells)
    counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + shapes
vias = {cell.name: 0 for cell in routing_cells[1:]}
for instance in top.each_inst():
    name = instance.cell.name
    if name in vias:
        vias[name] += 1
for name, layer in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)):
    placed = sum(count for cell, count in vias.items() if cell.lower().startswith(f"via_{name.lower()}"))
    if counts.get((layer, 0), 0) == 0 or placed == 0:
        sys.exit(f"gds: no {name} in the routing")
    print(f"gds: {name} {placed} vias placed")
for name, layer in (("Metal2", 10), ("Metal3", 30)):
    if counts.get((layer, 0), 0) == 0:
        sys.exit(f"gds: no {name} wires in the top cell")
    print(f"gds: {name} {counts[(layer, 0)]} shapes")
labels = sum(count for (layer, datatype), count in counts.items() if datatype == 25)
print(f"gds: {labels} pin labels")
if labels == 0:
    sys.exit("gds: no pin labels")

# Every placed cell must come from the kit's layouts
# The memories ship a few empty bit-cell wrappers, also as renamed copies.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed_empty.fullmatch(cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {' '.join(empty[:5])}")

# Drop the DEF's routing blockages, which are no layout
# The die outline (prBoundary, 189/4) stays.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 4 and info.layer != 189 and top.shapes(index).size() > 0:
        print(f"gds: removing {top.shapes(index).size()} blockage shapes on {info.layer}/{info.datatype}")
        top.shapes(index).clear()

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {layout.cells()} cells")
