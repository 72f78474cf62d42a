#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import os
import sys
import tomllib

import numpy as np
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

SUPPLY_V = 1.2
NETS = {"VDD": "power", "VSS": "ground"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Bin the cell terminals on the supply rail pitch (two rows of 3.78 um), so
# that every row of bins holds exactly one rail and none is left blank.
BIN_X_UM = 6.0
BIN_Y_UM = 7.56


class MapError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MapError(f"missing or empty {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise MapError(f"{path}: columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise MapError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                raise MapError(f"{path}:{number}: unreadable line {','.join(row)}")
            names.append(row[0])
    if not volts:
        raise MapError(f"{path} holds no terminal")
    return names, np.array(xs), np.array(ys), np.array(volts)


def def_statements(path, sections):
    """Yield (section, tokens) for each statement of the given DEF sections, and the DIEAREA."""
    if not os.path.isfile(path):
        raise MapError(f"missing {path}")
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DIEAREA":
                    yield "DIEAREA", tokens
                elif tokens[0] in sections:
                    section = tokens[0]
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue
            statement.extend(tokens)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise MapError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return float(tokens[index + 1]), float(tokens[index + 2])


def read_def(path, units, want_pins, want_components):
    die = None
    pins = []
    components = {}
    sections = set()
    if want_pins:
        sections.add("PINS")
    if want_components:
        sections.add("COMPONENTS")
    for section, tokens in def_statements(path, sections):
        if section == "DIEAREA":
            corners = [point(tokens, 1), point(tokens, 5)]
            if len(tokens) != 10:
                raise MapError(f"{path}: DIEAREA is not a rectangle")
            die = [value / units for corner in corners for value in corner]
        elif section == "COMPONENTS":
            if tokens[0] != "-":
                raise MapError(f"{path}: unreadable component '{' '.join(tokens[:6])}'")
            name, master = tokens[1], tokens[2]
            for status in ("FIXED", "PLACED"):
                if status in tokens:
                    index = tokens.index(status)
                    x, y = point(tokens, index + 1)
                    components[name] = (master, x / units, y / units, tokens[index + 5])
        elif section == "PINS":
            pins.extend(pin_shapes(tokens, units))
    if die is None:
        raise MapError(f"{path} has no DIEAREA")
    return die, pins, components


def pin_shapes(tokens, units):
    """Shapes of one DEF pin in die coordinates, as (net, layer, box)."""
    if tokens[0] != "-" or "NET" not in tokens:
        raise MapError(f"unreadable pin '{' '.join(tokens[:6])}'")
    net = tokens[tokens.index("NET") + 1]
    if net not in NETS:
        return []
    shapes = []
    ports = [[]]
    placed = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PORT":
            if ports[-1]:
                if len(placed) != len(ports):
                    raise MapError(f"pin {tokens[1]}: a port has no placement")
                ports.append([])
        elif token == "LAYER":
            layer = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise MapError(f"pin {tokens[1]}: unsupported LAYER option {tokens[index + 2]}")
            ports[-1].append((layer, point(tokens, index + 2), point(tokens, index + 6)))
            index += 9
            continue
        elif token in ("FIXED", "PLACED", "COVER"):
            placed.append((point(tokens, index + 1), tokens[index + 5]))
            index += 6
            continue
        index += 1
    if len(placed) != len([port for port in ports if port]):
        raise MapError(f"pin {tokens[1]}: {len(placed)} placements for {len(ports)} ports")
    for port, ((x, y), orient) in zip([port for port in ports if port], placed):
        if orient not in ("N", "S", "FN", "FS"):
            raise MapError(f"pin {tokens[1]}: orientation {orient} is not drawn")
        sign_x = -1 if orient in ("S", "FN") else 1
        sign_y = -1 if orient in ("S", "FS") else 1
        for layer, (x1, y1), (x2, y2) in port:
            xa, xb = sorted((x + sign_x * x1, x + sign_x * x2))
            ya, yb = sorted((y + sign_y * y1, y + sign_y * y2))
            shapes.append((net, layer, [xa / units, ya / units, xb / units, yb / units]))
    return shapes


def macro_sizes(config):
    sizes = {}
    for macro in config.get("macro", []):
        if "lef" not in macro:
            continue
        path = macro["lef"]
        if not os.path.isfile(path):
            raise MapError(f"missing {path}, the LEF of macro {macro['name']}")
        current = None
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if tokens[:1] == ["MACRO"]:
                    current = tokens[1]
                elif tokens[:1] == ["SIZE"] and current == macro["name"]:
                    sizes[current] = (float(tokens[1]), float(tokens[3]))
        if macro["name"] not in sizes:
            raise MapError(f"{path} gives no SIZE for {macro['name']}")
    return sizes


def def_units(path):
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(tokens[3])
            if tokens[:1] in (["COMPONENTS"], ["DIEAREA"]):
                break
    raise MapError(f"{path} gives no UNITS DISTANCE MICRONS")


def rasterize(die, xs, ys, drops):
    columns = max(1, int(np.ceil((die[2] - die[0]) / BIN_X_UM)))
    rows = max(1, int(np.ceil((die[3] - die[1]) / BIN_Y_UM)))
    column = np.clip(((xs - die[0]) / BIN_X_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / BIN_Y_UM).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drops)
    grid[np.isinf(grid)] = np.nan
    return grid.reshape(rows, columns)


# Name a file from the repository's root, as the pictures are committed
def shown_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    full = os.path.abspath(path)
    if os.path.commonpath([root, full]) != root:
        raise MapError(f"{path} lies outside the repository {root}")
    return os.path.relpath(full, root)


def draw(args, net, config, die, pins, components, sizes):
    table = os.path.join(args.signoff, "ir", f"{net}.voltage.csv")
    names, xs, ys, volts = read_voltages(table)
    table_name = shown_path(table)
    drops = (SUPPLY_V - volts if NETS[net] == "power" else volts) * 1e3
    worst = int(np.argmax(drops))
    worst_mv = drops[worst]
    worst_pct = 100.0 * worst_mv / (SUPPLY_V * 1e3)
    print(f"ir_map: {args.level} {net}: {len(drops)} terminals from {table}, "
          f"worst {worst_mv:.3f} mV ({worst_pct:.3f}%) at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f})")

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(9.0, 9.0 * height / width * 0.82 + 1.6), dpi=100)
    colormap = plt.get_cmap("viridis").copy()
    colormap.set_bad("#e8e8e8")
    image = axes.imshow(rasterize(die, xs, ys, drops), origin="lower", extent=die[:1] + die[2:3] + die[1:2] + die[3:4],
                        cmap=colormap, vmin=0.0, vmax=max(worst_mv, 1e-3), interpolation="nearest")
    colorbar = figure.colorbar(image, ax=axes, fraction=0.035, pad=0.02)
    colorbar.set_label(f"{net} drop (mV)")

    # Outline the die
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, edgecolor="black", linewidth=1.2))

    # Outline the partitions and give the drop at each one's supply terminal
    for name, (master, x, y, orient) in sorted(components.items()):
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        axes.add_patch(Rectangle((x, y), size_x, size_y, fill=False, edgecolor="black", linewidth=0.9, linestyle="--"))
        label = f"{name} ({master})"
        at_pins = [drops[index] for index, instance in enumerate(names) if instance == name]
        if at_pins:
            label += f"\n{max(at_pins):.2f} mV at its {net} terminal"
        axes.text(x + size_x / 2, y + size_y / 2, label, ha="center", va="center", fontsize=8)

    # Mark the supply taps
    if args.level == "zfb_top":
        sources = config.get("power", {}).get("sources", {}).get(net)
        if not sources:
            raise MapError(f"{args.config} has no [power] sources.{net}")
        layers = sorted({source[0] for source in sources})
        axes.plot([source[1] for source in sources], [source[2] for source in sources], linestyle="none",
                  marker="^", markersize=9, markerfacecolor="red", markeredgecolor="black",
                  label=f"supply tap ({', '.join(layers)}), {len(sources)}")
    else:
        shapes = [shape for shape in pins if shape[0] == net]
        if not shapes:
            raise MapError(f"the DEF has no pin on {net}")
        unknown = {shape[1] for shape in shapes} - set(LAYERS)
        if unknown:
            raise MapError(f"{net} has pins on {', '.join(sorted(unknown))}, which is not a layer of the kit's stack")
        top = max(LAYERS.index(shape[1]) for shape in shapes)
        boxes = [shape[2] for shape in shapes if LAYERS.index(shape[1]) == top]

        # Drop the shapes that lie inside another, such as a strap's end caps
        inside = lambda box, other: box != other and all(box[i] >= other[i] for i in (0, 1)) \
            and all(box[i] <= other[i] for i in (2, 3))
        boxes = [box for box in boxes if not any(inside(box, other) for other in boxes)]
        for box in boxes:
            axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], fill=False,
                                     edgecolor="red", linewidth=0.7))
        axes.plot([], [], linestyle="none", marker="s", markerfacecolor="none", markeredgecolor="red",
                  label=f"supply pin ({LAYERS[top]}), {len(boxes)}")

    # Label the worst point
    axes.plot(xs[worst], ys[worst], linestyle="none", marker="X", markersize=11, markerfacecolor="white",
              markeredgecolor="black", label="worst point")
    instance = names[worst].replace("\\", "") or "no instance"
    east = xs[worst] > (die[0] + die[2]) / 2
    north = ys[worst] > (die[1] + die[3]) / 2
    axes.annotate(f"{worst_mv:.2f} mV ({worst_pct:.2f}%)\n{instance}", (xs[worst], ys[worst]),
                  xytext=(-14 if east else 14, -14 if north else 14), textcoords="offset points", fontsize=9,
                  ha="right" if east else "left", va="top" if north else "bottom",
                  bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.85})

    axes.set_xlim(die[0] - 0.02 * width, die[2] + 0.02 * width)
    axes.set_ylim(die[1] - 0.02 * height, die[3] + 0.02 * height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.09), ncol=3, fontsize=8, frameon=False)
    axes.set_title(f"{args.level} {net} static IR drop, run {args.run}\n"
                   f"worst {worst_mv:.2f} mV ({worst_pct:.2f}% of {SUPPLY_V:.1f} V)", fontsize=11)
    figure.text(0.01, 0.005, f"Generated by flow/ir_map.py from {table_name}", fontsize=7, color="#555555")

    os.makedirs(args.out, exist_ok=True)
    picture = os.path.join(args.out, f"ir_{args.level}_{net.lower()}.png")
    figure.savefig(picture, bbox_inches="tight",
                   metadata={"Software": "flow/ir_map.py", "Source": table_name, "Title": f"{args.level} {net} run {args.run}"})
    plt.close(figure)
    size_kb = os.path.getsize(picture) / 1024
    print(f"ir_map: wrote {picture}, {size_kb:.0f} kB")
    if size_kb > args.max_kb:
        raise MapError(f"{picture} is {size_kb:.0f} kB, over {args.max_kb} kB")


def main():
    parser = argparse.ArgumentParser(description="Draw sign-off's static IR drop tables of one level.")
    parser.add_argument("signoff", help="the sign-off run's folder, which holds ir/ and layout/")
    parser.add_argument("level", choices=["zfb_top", "zfb_part"])
    parser.add_argument("run", help="the run's name, for the titles")
    parser.add_argument("--config", help="the level's sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--nets", nargs="+", default=list(NETS), choices=list(NETS))
    parser.add_argument("--out", default="doc/images")
    parser.add_argument("--max-kb", type=int, default=300)
    args = parser.parse_args()
    args.config = args.config or f"signoff/{args.level}.toml"

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        layout = os.path.join(args.signoff, "layout", "final.def")
        print(f"ir_map: reading {layout}")
        sizes = macro_sizes(config) if args.level == "zfb_top" else {}
        die, pins, components = read_def(layout, def_units(layout), args.level == "zfb_part", args.level == "zfb_top")
        if args.level == "zfb_top":
            placed = [name for name, component in components.items() if component[0] in sizes]
            if not placed:
                raise MapError(f"{layout} places no {', '.join(sizes) or 'hardened macro'}")
            components = {name: components[name] for name in placed}
        for net in args.nets:
            draw(args, net, config, die, pins, components, sizes)
    except (MapError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"ir_map: {error}")


if __name__ == "__main__":
    main()
