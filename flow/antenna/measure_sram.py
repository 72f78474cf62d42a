# Memory pin antenna figures from layout

import argparse
import re
import sys

import klayout.db as db

# GDS layers of the kit's layer map, in process order
CONDUCTORS = [
    ("Metal1", 8, "metal"),
    ("Via1", 19, "cut"),
    ("Metal2", 10, "metal"),
    ("Via2", 29, "cut"),
    ("Metal3", 30, "metal"),
    ("Via3", 49, "cut"),
    ("Metal4", 50, "metal"),
    ("Via4", 66, "cut"),
    ("Metal5", 67, "metal"),
    ("TopVia1", 125, "cut"),
    ("TopMetal1", 126, "metal"),
]
ACTIV = 1
GATPOLY = 5
CONT = 6
THICK_GATE_OXIDE = 44
STAGES = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Measure the gate, diffusion and metal behind memory pins on the memory's layout.")
    parser.add_argument("--gds", required=True, help="the memory's layout")
    parser.add_argument("--lef", required=True, help="the memory's LEF")
    parser.add_argument("--pin", action="append", required=True, help="LEF pin name, for example A_ADDR[3]")
    parser.add_argument("--placed", help="a layout that places the memory, traced at the same gates layer by layer")
    parser.add_argument("--gate", action="append", default=[], help="x,y in the placed layout, a gate region to trace there as well")
    return parser.parse_args()


def lef_pin(lef, name):
    with open(lef) as handle:
        text = handle.read()
    match = re.search(r"\n\s*PIN %s\n(.*?)\n\s*END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if not match:
        sys.exit("measure_sram: no PIN %s in %s" % (name, lef))
    body = match.group(1)
    figures = {}
    for keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR"):
        for value, layer in re.findall(r"%s\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;" % keyword, body):
            figures[(keyword, layer or "-")] = float(value)
    port = re.search(r"PORT\s+LAYER\s+(\S+)\s*;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    if not port:
        sys.exit("measure_sram: no PORT rectangle on %s in %s" % (name, lef))
    x0, y0, x1, y1 = (float(value) for value in port.groups()[1:])
    return figures, port.group(1), db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)


# Extract with the layers up to one metal only, as the wafer stands after it
# Gate is GatPoly over Activ, and diffusion is Activ outside GatPoly, so that
# a gate and its own source or drain stay on different nets.
def extract(layout, top, last):
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    activ = l2n.make_layer(layout.layer(ACTIV, 0), "Activ")
    poly = l2n.make_layer(layout.layer(GATPOLY, 0), "GatPoly")
    cont = l2n.make_layer(layout.layer(CONT, 0), "Cont")
    gate = activ & poly
    field_poly = poly - activ
    diffusion = activ - poly
    l2n.register(gate, "gate")
    l2n.register(field_poly, "field_poly")
    l2n.register(diffusion, "diffusion")
    for layer in (gate, field_poly, diffusion, cont):
        l2n.connect(layer)
    l2n.connect(gate, field_poly)
    l2n.connect(field_poly, cont)
    l2n.connect(diffusion, cont)
    layers = {"gate": gate, "diffusion": diffusion}
    below = cont
    for name, number, kind in CONDUCTORS:
        region = l2n.make_layer(layout.layer(number, 0), name)
        l2n.connect(region)
        l2n.connect(below, region)
        layers[name] = region
        below = region
        if name == last:
            break
    l2n.extract_netlist()
    return l2n, layers


def net_shapes(l2n, layers, net):
    return {name: l2n.shapes_of_net(net, region, True).merged() for name, region in layers.items()}


# Find the transformation from a probed net's cell to the top cell
# The probe leaves a step of the path empty where the netlist dropped a
# circuit, so an empty step gives no transformation.
def path_trans(path, dbu):
    trans = db.DCplxTrans()
    for subcircuit in path:
        if subcircuit is None:
            return None
        trans = trans * subcircuit.trans
    return trans.to_itrans(dbu)


def area(region):
    return region.area() * 1e-6


def main():
    arguments = parse_arguments()
    print("measure_sram: reading %s" % arguments.gds, flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit("measure_sram: database unit %g, expected 0.001" % layout.dbu)

    # Check that every gate is thin oxide
    thick = layout.find_layer(THICK_GATE_OXIDE, 0)
    thick_shapes = 0 if thick is None else sum(1 for _ in top.begin_shapes_rec(thick))
    print("measure_sram: %s has %d ThickGateOx shapes" % (top.name, thick_shapes))
    if thick_shapes:
        sys.exit("measure_sram: thick-oxide gates are not separated, stopping")

    # Trace each pin's net with every layer
    print("measure_sram: extracting %s with every layer" % top.name, flush=True)
    pins = {name: lef_pin(arguments.lef, name) for name in arguments.pin}
    l2n, layers = extract(layout, top, CONDUCTORS[-1][0])
    gates = {}
    for name, (lef, layer, point) in pins.items():
        path = []
        net = l2n.probe_net(layers[layer], point, path)
        if net is None:
            sys.exit("measure_sram: no %s shape under pin %s at %s" % (layer, name, point))
        shapes = net_shapes(l2n, layers, net)
        trans = path_trans(path, layout.dbu)
        if trans is None:
            sys.exit("measure_sram: pin %s lies on a net inside a cell that the netlist dropped" % name)
        boxes = [polygon.bbox().transformed(trans).to_dtype(layout.dbu) for polygon in shapes["gate"].each()]
        if not boxes:
            sys.exit("measure_sram: pin %s reaches no gate" % name)
        gates[name] = boxes
        print()
        print("Pin %s, traced from its %s shape at %s with every layer" % (name, layer, point))
        print("  %-22s %10s %10s" % ("figure (um2)", "layout", "LEF"))
        rows = [("ANTENNAGATEAREA", "gate", "gate")]
        rows += [("ANTENNADIFFAREA", "-", "diffusion")]
        rows += [("ANTENNAPARTIAL%sAREA" % ("METAL" if kind == "metal" else "CUT"), conductor, conductor)
                 for conductor, number, kind in CONDUCTORS]
        for keyword, layer_name, key in rows:
            listed = [value for (word, listed_layer), value in lef.items()
                      if word == keyword and (listed_layer == layer_name or layer_name in ("gate", "-"))]
            measured = area(shapes[key])
            if measured or listed:
                label = keyword.replace("ANTENNA", "").lower() + ("" if layer_name in ("gate", "-") else " " + layer_name)
                print("  %-22s %10.4f %10s" % (label, measured, " ".join("%g" % value for value in listed) or "-"))
        for (word, listed_layer), value in lef.items():
            if word == "ANTENNAMAXAREACAR":
                print("  LEF maxareacar %g on %s" % (value, listed_layer))
        for box in boxes:
            print("  gate region %s" % box)

    # Trace from the gates with the layers up to each metal
    print()
    print("Staged trace in %s: figures joined to the gate when the named metal is the top layer" % top.name)
    staged(layout, top, [(name, boxes[0].center()) for name, boxes in gates.items()], None)

    # Trace the same gates where the memory is placed
    if arguments.placed:
        print()
        print("measure_sram: reading %s" % arguments.placed, flush=True)
        placed = db.Layout()
        placed.read(arguments.placed)
        placed_top = placed.top_cell()
        instances = [instance for instance in placed_top.each_inst() if instance.cell.name == top.name]
        if len(instances) != 1:
            sys.exit("measure_sram: %d instances of %s in %s, expected one" % (len(instances), top.name, arguments.placed))
        trans = instances[0].dcplx_trans
        print("Staged trace in %s, %s placed at %s: figures joined to the gate, and the part not drawn in the memory" % (placed_top.name, top.name, trans))
        targets = [(name, trans * boxes[0].center()) for name, boxes in gates.items()]
        targets += [("gate at %s" % point, db.DPoint(*(float(value) for value in point.split(",")))) for point in arguments.gate]
        staged(placed, placed_top, targets, instances[0])


def staged(layout, top, targets, instance):
    own = {}
    if instance is not None:
        box = instance.dbbox()
        for name, point in targets:
            if not box.contains(point):
                sys.exit("measure_sram: %s at %s lies outside the memory" % (name, point))
        for name, number, kind in CONDUCTORS:
            own[name] = db.Region(instance.cell.begin_shapes_rec(layout.layer(number, 0))).transformed(instance.cplx_trans)
    for last in STAGES:
        print("measure_sram: extracting with the layers up to %s" % last, flush=True)
        l2n, layers = extract(layout, top, last)
        for name, point in targets:
            path = []
            net = l2n.probe_net(layers["gate"], point, path)
            if net is None:
                sys.exit("measure_sram: no gate region at %s (%s)" % (point, name))
            shapes = net_shapes(l2n, layers, net)
            gate = area(shapes["gate"])
            parts = []
            for conductor, number, kind in CONDUCTORS:
                if conductor not in shapes or not area(shapes[conductor]):
                    continue
                text = "%s %.4f" % (conductor, area(shapes[conductor]))
                if instance is not None and path:
                    text += " (all the memory's)"
                elif instance is not None:
                    text += " (%.4f not the memory's)" % area(shapes[conductor] - own[conductor])
                parts.append(text)
            diffusion = area(shapes["diffusion"])
            ratio = area(shapes[last]) / gate
            print("  %-16s up to %-6s gate %.5f diffusion %.4f, %s ratio %.2f; %s"
                  % (name, last, gate, diffusion, last, ratio, ", ".join(parts)))


if __name__ == "__main__":
    main()
