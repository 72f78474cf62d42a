#!/usr/bin/env python3
# ECO 1 patch plan

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

WIDTH = 256
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"
SCAN_PINS = {"SCD", "SCE"}
START = time.time()


def say(text):
    print(f"plan: [{time.time() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"plan: FAILED: {text}", flush=True)
    sys.exit(1)


# Read the cell library

def liberty_expression(text):
    """Translate a Liberty function into a Python expression over v[pin] and MASK."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return result


def read_liberty(path):
    """Pins, directions, output functions and kind of every cell."""
    text = open(path).read()
    cells = {}
    stack = []
    cell = None
    pin = None
    pattern = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for match in pattern.finditer(text):
        if match.group(1):
            group = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False, "gate": False})
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = name
                cell["pins"].setdefault(pin, "internal")
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif match.group(0) == "}":
            group = stack.pop() if stack else None
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
        else:
            attribute = match.group(3)
            value = match.group(4).strip().strip('"')
            if cell is None:
                continue
            if attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin is not None and len(stack) == 3 and stack[-1] == "pin":
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute in ("function", "state_function"):
                    cell["functions"][pin] = value
    for name, cell in cells.items():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        state = any(re.search(r"\bI?Q\w*\b|\bint_", function) for function in cell["functions"].values())
        if cell["gate"] or cell["sequential"] or state:
            cell["kind"] = "sequential"
        elif not outputs and not inputs:
            cell["kind"] = "physical"
        elif not outputs:
            cell["kind"] = "diode"
        elif all(cell["functions"].get(out, "").strip() in ("0", "1") for out in outputs):
            cell["kind"] = "tie"
        else:
            cell["kind"] = "combinational"
        if cell["kind"] in ("combinational", "tie"):
            cell["code"] = {out: compile(liberty_expression(cell["functions"][out]), f"{name}.{out}", "eval")
                            for out in outputs}
    return cells


# Read the netlists

def run_yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys stopped, see {log}.full")
    return open(log + ".full").read()


class Netlist:
    """A flat gate-level netlist, by net name as the database names them."""

    def __init__(self, label, cells, ports, library):
        self.label = label
        self.cells = cells  # name -> [master, {pin: net}]
        self.ports = ports  # port bit -> (direction, net)
        self.library = library
        self.index()

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.library:
            return self.library[master]["kind"]
        return "macro"

    def direction(self, name, pin):
        master = self.cells[name][0]
        if master in self.library:
            return self.library[master]["pins"].get(pin, "input")
        return self.macro_pins[master].get(pin.split("[")[0], "input")

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("", port)
            else:
                self.loads.setdefault(net, []).append(("", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                if self.direction(name, pin) == "output":
                    if net in self.driver and self.driver[net] != (name, pin):
                        fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def nets(self):
        return set(self.driver) | set(self.loads)


def database_name(name):
    """A name as OpenROAD's database holds it, with the brackets of an escaped name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(label, path, liberty, partition, library, work):
    """Read a structural netlist through yosys, bit by bit."""
    data_path = os.path.join(work, f"{label}.json")
    run_yosys(f"read_liberty -lib {liberty}; read_liberty -lib {partition}; read_verilog {path}; "
              f"hierarchy -top zfb_top; write_json {data_path}", os.path.join(work, f"{label}_read.log"))
    data = json.load(open(data_path))
    module = data["modules"]["zfb_top"]
    port_names = set(module["ports"])

    # Name each bit, preferring a wire over a port that an assign aliases
    names = {}
    ranked = []
    for name, entry in module["netnames"].items():
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if entry.get("upto") else position)
            bit_name = f"{database_name(name)}[{index}]" if len(bits) > 1 else database_name(name)
            rank = (entry.get("hide_name", 0), name in port_names)
            ranked.append((rank, bit, bit_name))
    for rank, bit, bit_name in sorted(ranked, key=lambda item: item[0]):
        names.setdefault(bit, bit_name)

    def net_of(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        return names.setdefault(bit, f"$bit{bit}")

    macro_pins = {}
    for name, entry in data["modules"].items():
        if name not in library and name != "zfb_top":
            macro_pins[name] = {port: value["direction"] for port, value in entry["ports"].items()}

    ports = {}
    for name, entry in module["ports"].items():
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if entry.get("upto") else position)
            port_bit = f"{name}[{index}]" if len(bits) > 1 else name
            ports[port_bit] = (entry["direction"], net_of(bit))

    cells = {}
    for name, entry in module["cells"].items():
        pins = {}
        for pin, bits in entry["connections"].items():
            if len(bits) == 1 and entry["type"] in library:
                pins[pin] = net_of(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{index}]"] = net_of(bit)
        cells[database_name(name)] = [entry["type"], pins]
    netlist = Netlist.__new__(Netlist)
    netlist.macro_pins = macro_pins
    Netlist.__init__(netlist, label, cells, ports, library)
    say(f"{label}: {len(cells)} cells, {len(netlist.nets())} nets read from {path}")
    return netlist


# Name registers, leaves and endpoints

def register_key(name):
    """The RTL name of a register, without the mapped flop's type."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def leaf_of(netlist, net):
    """The name of a cone's leaf, with its polarity, or None for a logic net."""
    if net.startswith("1'b"):
        return None
    driver = netlist.driver.get(net)
    if driver is None:
        return (f"U:{netlist.label}:{net}", False)
    cell, pin = driver
    if cell == "":
        return (f"P:{pin}", False)
    kind = netlist.kind(cell)
    if kind == "sequential":
        if pin == "Q_N":
            return (f"R:{register_key(cell)}:Q", True)
        return (f"R:{register_key(cell)}:{pin}", False)
    if kind == "macro":
        return (f"B:{cell}/{pin}", False)
    return None


def endpoints(netlist, skip_scan):
    """Every register, gate, partition and output pin that the logic drives."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("sequential", "macro"):
            continue
        for pin, net in pins.items():
            if netlist.direction(name, pin) != "input" or net is None:
                continue
            if skip_scan and (pin in SCAN_PINS or name.startswith("scan_lockup_")):
                continue
            if kind == "sequential":
                points[f"E:{register_key(name)}:{pin}"] = (name, pin, net)
            else:
                points[f"E:B:{name}/{pin}"] = (name, pin, net)
    for port, (direction, net) in netlist.ports.items():
        if direction == "output":
            points[f"E:P:{port}"] = ("", port, net)
    return points


def registers(netlist):
    return {register_key(name): name for name in netlist.cells
            if netlist.kind(name) == "sequential" and not name.startswith("scan_lockup_")}


# Simulate with random words

def leaf_word(leaf):
    return random.Random(leaf).getrandbits(WIDTH)


def simulate(netlist):
    """A random signature for every net, the same for equal leaves in every netlist."""
    values = {}
    library = netlist.library
    order = []
    state = {}
    for name in netlist.cells:
        if netlist.kind(name) not in ("combinational", "tie"):
            continue
        if name in state:
            continue
        stack = [(name, False)]
        while stack:
            cell, done = stack.pop()
            if done:
                state[cell] = 2
                order.append(cell)
                continue
            if state.get(cell):
                continue
            state[cell] = 1
            stack.append((cell, True))
            master, pins = netlist.cells[cell]
            for pin in library[master]["inputs"]:
                net = pins.get(pin)
                driver = netlist.driver.get(net) if net else None
                if driver and driver[0] and netlist.kind(driver[0]) in ("combinational", "tie"):
                    if state.get(driver[0]) == 1:
                        fail(f"{netlist.label}: combinational loop through {driver[0]}")
                    if not state.get(driver[0]):
                        stack.append((driver[0], False))

    def value(net):
        if net is None:
            return 0
        if net in values:
            return values[net]
        if net == "1'b1":
            return MASK
        if net == "1'b0":
            return 0
        leaf, inverted = leaf_of(netlist, net) or (None, False)
        if leaf is None:
            fail(f"{netlist.label}: net {net} read before its driver")
        word = leaf_word(leaf)
        if inverted:
            word ^= MASK
        values[net] = word
        return word

    for cell in order:
        master, pins = netlist.cells[cell]
        entry = library[master]
        inputs = {pin: value(pins.get(pin)) for pin in entry["inputs"]}
        for out, code in entry["code"].items():
            net = pins.get(out)
            if net is not None:
                values[net] = eval(code, {"MASK": MASK, "v": inputs})
    for net in netlist.nets():
        if net not in values:
            value(net)
    return values


# Prove with yosys

def escape(name):
    return "\\" + name + " "


def cut_module(netlist, module, outputs, inputs):
    """A combinational module from the leaves to the named nets."""
    cells = []
    seen = set()
    stack = [net.lstrip("~") for net in outputs.values()]
    leaves = {}
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        leaf = leaf_of(netlist, net)
        if leaf is not None:
            leaves[net] = leaf
            continue
        cell = netlist.driver[net][0]
        if cell in cells:
            continue
        cells.append(cell)
        master, pins = netlist.cells[cell]
        for pin in netlist.library[master]["inputs"]:
            if pins.get(pin):
                stack.append(pins[pin])
    local = {}

    def wire(net):
        if net is None:
            return ""
        if net.startswith("1'b"):
            return net
        if net not in local:
            local[net] = f"{module}_w{len(local)}"
        return local[net]

    lines = [f"module {module} ("]
    ports = [f"  input {escape(leaf)}" for leaf in inputs] + [f"  output {escape(name)}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    body = []
    for net, (leaf, inverted) in leaves.items():
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}{escape(leaf)};")
    for index, cell in enumerate(cells):
        master, pins = netlist.cells[cell]
        entry = netlist.library[master]
        connections = ", ".join(f".{pin}({wire(pins.get(pin))})" for pin in entry["inputs"] + entry["outputs"])
        body.append(f"  {master} {module}_c{index} ({connections});")
    for name, net in outputs.items():
        inverted = "~" if net.startswith("~") else ""
        body.append(f"  assign {escape(name)} = {inverted}{wire(net.lstrip('~'))};")
    declarations = [f"  wire {name};" for name in local.values()]
    return "\n".join(lines + declarations + body + ["endmodule", ""]), len(cells)


def cone_leaves(netlist, nets):
    found = set()
    seen = set()
    stack = [net.lstrip("~") for net in nets]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        leaf = leaf_of(netlist, net)
        if leaf is not None:
            found.add(leaf[0])
            continue
        master, pins = netlist.cells[netlist.driver[net][0]]
        stack.extend(pins[pin] for pin in netlist.library[master]["inputs"] if pins.get(pin))
    return found


def prove(gold, gold_nets, gate, gate_nets, liberty, work, tag):
    """Prove each named pair of nets equal; return the names left unproven.

    equiv_simple proves a point on the assumption that every other point in its
    cone is equal, so a result holds only in a run that leaves nothing unproven.
    The unproven points are taken out and the rest proven again until then.
    """
    names = set(gold_nets) & set(gate_nets)
    left = set()
    attempt = 0
    while names - left:
        attempt += 1
        found = prove_once(gold, gold_nets, gate, gate_nets, sorted(names - left), liberty, work, f"{tag}_{attempt}")
        if not found:
            break
        if found <= left:
            fail(f"proof {tag}: round {attempt} proves nothing new")
        left |= found
    return left


def prove_once(gold, gold_nets, gate, gate_nets, names, liberty, work, tag):
    gold_outputs = {name: gold_nets[name] for name in names}
    gate_outputs = {name: gate_nets[name] for name in names}
    inputs = sorted(cone_leaves(gold, gold_outputs.values()) | cone_leaves(gate, gate_outputs.values()))
    gold_text, gold_cells = cut_module(gold, "gold", gold_outputs, inputs)
    gate_text, gate_cells = cut_module(gate, "gate", gate_outputs, inputs)
    path = os.path.join(work, f"{tag}.v")
    with open(path, "w") as handle:
        handle.write(f"// Generated by flow/eco1/plan.py: cones of {gold.label} and {gate.label}\n")
        handle.write(gold_text)
        handle.write(gate_text)
    say(f"proof {tag}: {len(names)} points, {gold_cells} cells of {gold.label} against {gate_cells} of {gate.label}")
    log = run_yosys(f"read_liberty -ignore_miss_func {liberty}; read_verilog {path}; hierarchy -check; flatten; "
                    f"opt_clean; equiv_make gold gate equiv; hierarchy -top equiv; equiv_struct; equiv_simple; "
                    f"equiv_status", os.path.join(work, f"{tag}.log"))
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        log, re.S)
    if not summary:
        fail(f"proof {tag}: no equivalence summary in {os.path.join(work, tag + '.log.full')}")
    total, proven, unproven = (int(value) for value in summary.groups())
    paired = set(re.findall(r"^Presumably equivalent wires: (\S+)_gold ", log, re.M))
    if len(paired & set(names)) != len(names):
        fail(f"proof {tag}: {len(set(names) - paired)} points were not paired, see {os.path.join(work, tag + '.log.full')}")
    # Name each unproven point by the signals that equiv_make paired with it
    aliases = {}
    for match in re.finditer(r"^Presumably equivalent wires: (\S+)_gold \((\S+)\), \S+_gate \((\S+)\)", log, re.M):
        for alias in match.group(2, 3):
            aliases.setdefault(alias, set()).add(match.group(1))
    left = set()
    for match in re.finditer(r"^\s*Unproven \$equiv \S+: (\S+) (\S+)$", log, re.M):
        found = aliases.get(match.group(1), set()) | aliases.get(match.group(2), set())
        for signal in match.group(1, 2):
            own = re.sub(r"_(gold|gate)$", "", signal.lstrip("\\"))
            if own in names:
                found.add(own)
        if not found:
            fail(f"proof {tag}: unproven signal {match.group(1)} is no named point")
        left |= found & set(names)
    if unproven and not left:
        fail(f"proof {tag}: {unproven} unproven points that name nothing")
    say(f"proof {tag}: {proven} proven, {unproven} unproven")
    return left


# Compute the patch

def protected_cells(netlist):
    """Clock-tree and scan-path cells, found back from clock and scan pins."""
    found = set()
    stack = []
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        for pin, net in pins.items():
            if net is None or netlist.direction(name, pin) != "input":
                continue
            base = pin.split("[")[0]
            if kind == "sequential" and (pin in ("CLK", "GATE_N") or pin in SCAN_PINS or name.startswith("scan_lockup_")):
                stack.append(net)
            elif kind == "macro" and base in ("clk", "scan_in", "scan_en", "test_mode"):
                stack.append(net)
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and port.startswith("scan_out"):
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if not driver or not driver[0] or netlist.kind(driver[0]) not in ("combinational", "tie"):
            continue
        found.add(driver[0])
        master, pins = netlist.cells[driver[0]]
        stack.extend(pins[pin] for pin in netlist.library[master]["inputs"] if pins.get(pin))
    return found


def old_cone(netlist, nets, protected):
    """Combinational cells in the fan-in of the nets, up to registers, ports and partitions."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if not driver or not driver[0] or driver[0] in protected:
            continue
        if netlist.kind(driver[0]) not in ("combinational", "tie"):
            continue
        cells.add(driver[0])
        master, pins = netlist.cells[driver[0]]
        stack.extend(pins[pin] for pin in netlist.library[master]["inputs"] if pins.get(pin))
    return cells


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def new_cone_nets(netlist, nets):
    """Logic nets in the fan-in of the nets, through the mapper's buffers."""
    found = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b") or leaf_of(netlist, net) is not None:
            continue
        seen.add(net)
        found.append(net)
        master, pins = netlist.cells[netlist.driver[net][0]]
        stack.extend(pins[pin] for pin in netlist.library[master]["inputs"] if pins.get(pin))
    return found


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def build_plan(old, new, routed, liberty, work):
    library = routed.library

    # Compare the syntheses register by register
    old_points = endpoints(old, True)
    new_points = endpoints(new, True)
    common = sorted(set(old_points) & set(new_points))
    old_values = simulate(old)
    new_values = simulate(new)
    differing = {name for name in common if old_values[old_points[name][2]] != new_values[new_points[name][2]]}
    say(f"compare: {len(common)} common points, {len(differing)} differ in simulation")
    unproven = prove(old, {name: old_points[name][2] for name in common},
                     new, {name: new_points[name][2] for name in common}, liberty, work, "compare")
    if not differing <= unproven:
        fail(f"compare: simulation and proof disagree on {sorted(differing - unproven)}")
    changed_points = sorted(unproven)
    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed = sorted({name.split(":")[1] for name in changed_points if not name.startswith(("E:P:", "E:B:"))})
    say(f"compare: {len(changed)} registers changed, {len(added)} added, {len(removed)} removed")
    for name in changed_points:
        evidence = "counterexample" if name in differing else "unproven"
        say(f"  changed {name[2:]} ({evidence})")
    for name in added:
        say(f"  added {new_registers[name]}")
    for name in removed:
        say(f"  removed {old_registers[name]}")
    for name in changed_points:
        if name.startswith("E:P:"):
            fail(f"output port {name[4:]} changes, which the plan cannot reconnect")
        if name.endswith((":CLK", ":GATE_N")):
            fail(f"clock of {name[2:]} changes, which the plan leaves to the clock tree")

    plan = {"source": None, "changed_registers": [new_registers[name] for name in changed],
            "remove": [], "nets": [], "add": [], "reconnect": [], "registers": []}
    report = {"changed_points": changed_points, "added": added, "removed": removed}
    if not changed_points and not added and not removed:
        return plan, report

    # Find the released registers in the routed netlist
    routed_registers = registers(routed)
    for name in old_registers:
        if name not in routed_registers:
            fail(f"register {old_registers[name]} is not in the routed netlist")
    routed_points = endpoints(routed, True)
    protected = protected_cells(routed)
    say(f"routed: {len(protected)} clock-tree and scan-path cells are held")

    # Take the old cones of changed and removed registers
    start_nets = [routed_points[name][2] for name in changed_points]
    for name in removed:
        master, pins = routed.cells[routed_registers[name]]
        start_nets.extend(net for pin, net in pins.items()
                          if net and routed.direction(routed_registers[name], pin) == "input"
                          and pin not in SCAN_PINS and pin not in ("CLK", "GATE_N"))
    cone = old_cone(routed, start_nets, protected)
    say(f"routed: {len(cone)} cells in the old cones")

    # Find routed nets equal to the new cones' nets
    targets = {name: new_points[name][2] for name in changed_points}
    for name in added:
        for point, (cell, pin, net) in new_points.items():
            if cell == new_registers[name]:
                targets[point] = net
    cone_nets = new_cone_nets(new, targets.values())
    routed_values = simulate(routed)
    by_value = {}
    for net, value in routed_values.items():
        if value in (0, MASK) or net.startswith("1'b"):
            continue
        driver = routed.driver.get(net)
        if driver is None or (driver[0] and driver[0] in protected):
            continue
        by_value.setdefault(value, []).append(net)

    # Prefer a net outside the old cones, so that the sweep can take them, and
    # the driver's own net over a repair buffer's copy
    def preference(net):
        driver = routed.driver[net]
        inside = driver[0] in cone
        buffered = bool(driver[0]) and is_buffer(routed.cells[driver[0]][0])
        return (inside, buffered, net)

    candidates = {}
    for net in cone_nets:
        if is_buffer(new.cells[new.driver[net][0]][0]):
            continue
        found = by_value.get(new_values[net])
        if found:
            candidates[f"C:{net}"] = (net, min(found, key=preference))
            continue

        # An inverted match costs one inverter
        found = by_value.get(new_values[net] ^ MASK)
        if found:
            candidates[f"C:{net}"] = (net, "~" + min(found, key=preference))
    say(f"reuse: {len(cone_nets)} nets in the new cones, {len(candidates)} with an equal routed net in simulation")
    refused = prove(new, {name: pair[0] for name, pair in candidates.items()},
                    routed, {name: pair[1] for name, pair in candidates.items()}, liberty, work, "reuse")
    reuse = {pair[0]: pair[1] for name, pair in candidates.items() if name not in refused}
    inverted = sum(1 for match in reuse.values() if match.startswith("~"))
    say(f"reuse: {len(reuse)} routed nets proven equal and reused, {inverted} of them through an inverter")

    # Name new cells and nets apart from the routed ones
    routed_nets = routed.nets()
    new_net_names = []
    added_cells = {}

    # A Verilog netlist cannot hold a cell and a net of the same name, so a new
    # name avoids every cell and net, routed or new
    def taken(name):
        return name in routed_nets or name in new_net_names or name in routed.cells or name in added_cells

    def fresh_net(name):
        candidate = name if not taken(name) else PREFIX + name
        while taken(candidate):
            candidate = candidate + "_"
        new_net_names.append(candidate)
        return candidate

    def fresh_cell(name):
        candidate = PREFIX + name
        while taken(candidate):
            candidate = candidate + "_"
        return candidate

    # Give each added register its output net
    mapped = {}
    for name in added:
        cell = new_registers[name]
        master, pins = new.cells[cell]
        if cell in routed.cells:
            fail(f"added register {cell} is already in the routed netlist")
        for pin in library[master]["outputs"]:
            if pins.get(pin):
                mapped[pins[pin]] = fresh_net(pins[pin])
        added_cells[cell] = {"name": cell, "master": master, "connections": {}}

    # Read an input port behind its input buffer, as the released logic does
    def port_net(port):
        net = routed.ports[port][1]
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] and is_buffer(routed.cells[loads[0][0]][0]):
            return routed.cells[loads[0][0]][1]["X"]
        return net

    def leaf_net(net):
        leaf, inverted = leaf_of(new, net)
        kind, _, rest = leaf.partition(":")
        if kind == "P":
            result = port_net(rest)
        elif kind == "B":
            cell, _, pin = rest.partition("/")
            result = routed.cells[cell][1].get(pin)
        elif kind == "R":
            key, _, pin = rest.rpartition(":")
            if key in added:
                result = mapped[new.cells[new_registers[key]][1][pin]]
            else:
                result = routed.cells[routed_registers[key]][1].get(pin)
        else:
            fail(f"new netlist net {net} has no driver")
        if result is None:
            fail(f"leaf {leaf} has no net in the routed netlist")
        if inverted:
            result = inverter(result)
        return result

    inverters = {}

    def inverter(net):
        if net not in inverters:
            name = fresh_cell(f"inv_{len(inverters)}")
            output = fresh_net(f"{name}_y")
            added_cells[name] = {"name": name, "master": "sg13g2_inv_1", "connections": {"A": net, "Y": output}}
            inverters[net] = output
        return inverters[net]

    ties = {}

    def tie(value):
        if value not in ties:
            master, pin = ("sg13g2_tiehi", "L_HI") if value == "1'b1" else ("sg13g2_tielo", "L_LO")
            name = fresh_cell(f"tie_{pin.lower()}")
            ties[value] = fresh_net(f"{name}_y")
            added_cells[name] = {"name": name, "master": master, "connections": {pin: ties[value]}}
        return ties[value]

    def map_net(net):
        if net.startswith("1'b"):
            return tie(net)
        if net in mapped:
            return mapped[net]
        if leaf_of(new, net) is not None:
            mapped[net] = leaf_net(net)
            return mapped[net]
        if net in reuse:
            match = reuse[net]
            mapped[net] = inverter(match[1:]) if match.startswith("~") else match
            return mapped[net]
        cell, _ = new.driver[net]
        master, pins = new.cells[cell]
        if is_buffer(master):
            mapped[net] = map_net(pins["A"])
            return mapped[net]
        name = fresh_cell(cell)
        entry = {"name": name, "master": master, "connections": {}}
        added_cells[name] = entry
        for pin in library[master]["outputs"]:
            if pins.get(pin):
                mapped[pins[pin]] = fresh_net(PREFIX + pins[pin] if not pins[pin].startswith(PREFIX) else pins[pin])
                entry["connections"][pin] = mapped[pins[pin]]
        for pin in library[master]["inputs"]:
            if pins.get(pin):
                entry["connections"][pin] = map_net(pins[pin])
        return mapped[net]

    # Connect the changed pins to their new cones
    reconnect = []
    for name in changed_points:
        cell, pin, net = routed_points[name]
        target = map_net(new_points[name][2])
        if target != net:
            reconnect.append({"inst": cell, "pin": pin, "net": target})

    # Connect the added registers, clock and reset as a kept neighbour has them
    for name in added:
        cell = new_registers[name]
        master, pins = new.cells[cell]
        connections = added_cells[cell]["connections"]
        for pin in library[master]["outputs"]:
            if pins.get(pin):
                connections[pin] = mapped[pins[pin]]
        for pin in library[master]["inputs"]:
            net = pins.get(pin)
            if net is None:
                continue
            neighbours = [other for other in new.loads.get(net, [])
                          if other[1] == pin and other[0] != cell and register_key(other[0]) in routed_registers
                          and register_key(other[0]) not in changed]
            if pin in ("CLK", "RESET_B") and neighbours:
                other = max(neighbours, key=lambda item: (common_prefix(item[0], cell), item[0]))
                connections[pin] = routed.cells[routed_registers[register_key(other[0])]][1][pin]
            elif pin == "CLK":
                fail(f"added register {cell} has no kept register on its clock net {net}")
            else:
                connections[pin] = map_net(net)
        plan["registers"].append(cell)

    # Buffer the new loads of each released net that gains two or more
    # A reused net keeps its released driver, sized for the released loads: in
    # run eco1-1 the plan hung seven new loads on the sg13g2_nor4_1 _20307_,
    # which had driven one, and one sg13g2_inv_1 took 32. The second repair
    # round started at -3.173 ns on that path. A buffer among the new loads
    # takes them, so that the released driver gains one load.
    new_set = set(new_net_names)
    gained = {}
    for entry in added_cells.values():
        inputs = library[entry["master"]]["inputs"]
        for pin, net in entry["connections"].items():
            if pin in ("CLK", "RESET_B", "SET_B") or pin not in inputs or net in new_set:
                continue
            gained.setdefault(net, []).append((entry["name"], pin))
    buffered = 0
    for net in sorted(gained):
        loads = gained[net]
        if len(loads) < 2:
            continue
        size = "sg13g2_buf_2" if len(loads) <= 4 else "sg13g2_buf_4" if len(loads) <= 8 else "sg13g2_buf_8"
        name = fresh_cell(f"load_buf_{buffered}")
        output = fresh_net(f"{name}_y")
        added_cells[name] = {"name": name, "master": size, "connections": {"A": net, "X": output}}
        for cell, pin in loads:
            added_cells[cell]["connections"][pin] = output
        buffered += 1
    say(f"loads: {buffered} buffers take the new loads of released nets that gain two or more")
    report["load_buffers"] = buffered

    # Sweep the old cones, keeping each cell that still drives a kept load
    patched = apply_plan(routed, {"add": list(added_cells.values()), "reconnect": reconnect, "remove": [],
                                  "nets": new_net_names})
    removable = set(cone) | {routed_registers[name] for name in removed}
    shrinking = True
    while shrinking:
        shrinking = False
        for cell in sorted(removable):
            if routed.kind(cell) == "sequential":
                continue
            master, pins = routed.cells[cell]
            for pin in library[master]["outputs"]:
                for load in patched.loads.get(pins.get(pin), []):
                    if load[0] == "" or (load[0] not in removable and patched.kind(load[0]) != "diode"):
                        removable.discard(cell)
                        shrinking = True
                        break
                if cell not in removable:
                    break

    # Bridge the scan chain over each removed register
    for name in removed:
        cell = routed_registers[name]
        pins = routed.cells[cell][1]
        source = pins.get("SCD")
        while source and routed.driver.get(source, ("", ""))[0] in removable:
            source = routed.cells[routed.driver[source][0]][1].get("SCD")
        for output in ("Q", "Q_N"):
            for load in patched.loads.get(pins.get(output), []):
                if load[0] in removable or (load[0] and patched.kind(load[0]) == "diode"):
                    continue
                if load[0] and (load[1] == "SCD" or load[0].startswith("scan_lockup_") or load[0] in protected):
                    reconnect.append({"inst": load[0], "pin": load[1], "net": source})
                    say(f"scan: {load[0]}/{load[1]} now follows {source}, over the removed {cell}")
                else:
                    fail(f"removed register {cell} still drives {load[0] or 'port'} {load[1]}")

    # Remove the diodes left on nets that lose their driver
    for cell in list(removable):
        master, pins = routed.cells[cell]
        for pin in library[master]["outputs"]:
            for load in patched.loads.get(pins.get(pin), []):
                if load[0] and patched.kind(load[0]) == "diode":
                    others = [other for other in patched.loads[pins[pin]]
                              if other[0] and other[0] not in removable and patched.kind(other[0]) != "diode"]
                    if not others:
                        removable.add(load[0])

    kept = len(cone) - len([cell for cell in cone if cell in removable])
    say(f"sweep: {len(removable)} cells removed, {kept} cells of the old cones kept for other loads")
    plan["remove"] = sorted(removable)
    plan["nets"] = new_net_names
    plan["add"] = list(added_cells.values())
    plan["reconnect"] = reconnect
    report["reused"] = len(reuse)
    return plan, report


def apply_plan(routed, plan):
    """The routed netlist with the plan's edits."""
    cells = {name: [master, dict(pins)] for name, (master, pins) in routed.cells.items()}
    for name in plan["remove"]:
        del cells[name]
    for entry in plan["add"]:
        cells[entry["name"]] = [entry["master"], dict(entry["connections"])]
    for entry in plan["reconnect"]:
        cells[entry["inst"]][1][entry["pin"]] = entry["net"]
    patched = Netlist.__new__(Netlist)
    patched.macro_pins = routed.macro_pins
    Netlist.__init__(patched, "patched", cells, dict(routed.ports), routed.library)
    return patched


# Check a plan

def check_plan(plan, routed, new, liberty, work):
    """Stop on a plan that names an unknown net, leaves a pin open or breaks a function."""
    library = routed.library
    problems = []
    routed_nets = routed.nets()
    new_nets = set(plan["nets"])
    for key in ("source", "changed_registers", "remove", "nets", "add", "reconnect", "registers"):
        if key not in plan:
            problems.append(f"the plan has no {key}")
    if problems:
        fail("; ".join(problems))

    # Check the names
    for net in new_nets & routed_nets:
        problems.append(f"new net {net} is already in the routed netlist")
    for name in plan["remove"]:
        if name not in routed.cells:
            problems.append(f"removed cell {name} is not in the routed netlist")
    names = set()
    for entry in plan["add"]:
        if entry["name"] in routed.cells or entry["name"] in names:
            problems.append(f"added cell {entry['name']} is not a new name")
        names.add(entry["name"])
        master = library.get(entry["master"])
        if master is None:
            problems.append(f"added cell {entry['name']} has an unknown master {entry['master']}")
            continue
        for pin, net in entry["connections"].items():
            if pin not in master["inputs"] + master["outputs"]:
                problems.append(f"added cell {entry['name']} has no pin {pin}")
            if net not in routed_nets and net not in new_nets:
                problems.append(f"added cell {entry['name']} pin {pin} names an unknown net {net}")
        for pin in master["inputs"]:
            if pin not in entry["connections"]:
                problems.append(f"added cell {entry['name']} ({entry['master']}) has its input {pin} open")
        if not any(pin in entry["connections"] for pin in master["outputs"]):
            problems.append(f"added cell {entry['name']} ({entry['master']}) drives nothing")
    for entry in plan["reconnect"]:
        if entry["inst"] not in routed.cells:
            problems.append(f"reconnected cell {entry['inst']} is not in the routed netlist")
        elif entry["inst"] in plan["remove"]:
            problems.append(f"reconnected cell {entry['inst']} is also removed")
        elif entry["pin"] not in routed.cells[entry["inst"]][1]:
            problems.append(f"reconnected pin {entry['inst']}/{entry['pin']} is not connected in the routed netlist")
        if entry["net"] not in routed_nets and entry["net"] not in new_nets:
            problems.append(f"reconnect of {entry['inst']}/{entry['pin']} names an unknown net {entry['net']}")
    for name in plan["registers"]:
        if name not in names:
            problems.append(f"register {name} is not an added cell")
    # A Verilog netlist cannot hold a cell and a net of the same name
    for name in sorted((names & (routed_nets | new_nets)) | (new_nets & set(routed.cells))):
        problems.append(f"{name} names both a cell and a net")
    if problems:
        fail(f"{len(problems)} problems: " + "; ".join(problems[:20]))

    # Check the connections after the edits
    patched = apply_plan(routed, plan)
    removed = set(plan["remove"])
    for name in removed:
        master, pins = routed.cells[name]
        for pin in library[master]["outputs"]:
            for load in patched.loads.get(pins.get(pin), []):
                if load[0] == "" or patched.kind(load[0]) != "diode":
                    problems.append(f"removed {name} drives the kept {load[0] or 'port'} {load[1]}")
    open_before = {(cell, pin) for net, loads in routed.loads.items() if net not in routed.driver for cell, pin in loads}
    for net, loads in patched.loads.items():
        if net in patched.driver:
            continue
        for cell, pin in loads:
            if (cell, pin) not in open_before and (cell == "" or patched.kind(cell) != "diode"):
                problems.append(f"{cell or 'port'} {pin} reads the undriven net {net}")
    for net in new_nets:
        if net not in patched.driver:
            problems.append(f"new net {net} has no driver")
        if not patched.loads.get(net):
            problems.append(f"new net {net} has no load")
    if problems:
        fail(f"{len(problems)} problems: " + "; ".join(problems[:20]))

    # Prove every point that the plan reaches against the new synthesis
    new_points = endpoints(new, True)
    patched_points = endpoints(patched, True)
    new_registers = registers(new)
    patched_registers = registers(patched)
    missing = sorted(set(new_registers) - set(patched_registers))
    extra = sorted(set(patched_registers) - set(new_registers))
    if missing or extra:
        fail(f"registers missing after the plan: {missing[:10]}, left over: {extra[:10]}")
    touched = set(plan["nets"]) | {entry["net"] for entry in plan["reconnect"]}
    for name in removed:
        touched.update(net for net in routed.cells[name][1].values() if net)
    for entry in plan["reconnect"]:
        touched.add(routed.cells[entry["inst"]][1][entry["pin"]])
    reached = set()
    stack = list(touched)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, pin in patched.loads.get(net, []):
            if cell and patched.kind(cell) in ("combinational", "tie"):
                master, pins = patched.cells[cell]
                stack.extend(pins[out] for out in library[master]["outputs"] if pins.get(out))
    points = sorted(name for name, (cell, pin, net) in patched_points.items() if net in reached and name in new_points)
    unmatched = sorted(name for name, (cell, pin, net) in patched_points.items() if net in reached and name not in new_points)
    if unmatched:
        fail(f"points reached by the plan that the new synthesis lacks: {unmatched[:10]}")
    unproven = prove(new, {name: new_points[name][2] for name in points},
                     patched, {name: patched_points[name][2] for name in points}, liberty, work, "check")
    if unproven:
        fail(f"{len(unproven)} points differ from the new synthesis after the plan: {sorted(unproven)[:10]}")

    # Find the points whose cones hold a cell that the plan adds or rewires
    # These are the points whose logic differs in structure from the release's:
    # the new cells' nets and the outputs of each kept cell with a reconnected
    # pin, followed through the combinational cells, and each reconnected pin
    # of a register or a partition.
    rewired_nets = set(new_nets)
    rewired_pins = set()
    for entry in plan["reconnect"]:
        cell = entry["inst"]
        rewired_pins.add((cell, entry["pin"]))
        if patched.kind(cell) in ("combinational", "tie"):
            master, pins = patched.cells[cell]
            rewired_nets.update(pins[out] for out in library[master]["outputs"] if pins.get(out))
    stack = list(rewired_nets)
    rewired_nets = set()
    while stack:
        net = stack.pop()
        if net in rewired_nets:
            continue
        rewired_nets.add(net)
        for cell, pin in patched.loads.get(net, []):
            if cell and patched.kind(cell) in ("combinational", "tie"):
                master, pins = patched.cells[cell]
                stack.extend(pins[out] for out in library[master]["outputs"] if pins.get(out))
    rewired = sorted(name for name, (cell, pin, net) in patched_points.items()
                     if name in new_points and (net in rewired_nets or (cell, pin) in rewired_pins))
    # A register with a reconnected scan pin counts too: the chain closes
    # around a removed scan flop through the next flop's scan input
    rewired += sorted(f"E:{register_key(cell)}:{pin}" for cell, pin in rewired_pins
                      if pin in SCAN_PINS and patched.kind(cell) == "sequential")

    # Count the changes
    rerouted = set()
    for net in set(routed.nets()) | set(patched.nets()):
        before = sorted(routed.loads.get(net, [])) + [routed.driver.get(net)]
        after = sorted(patched.loads.get(net, [])) + [patched.driver.get(net)]
        if before != after:
            rerouted.add(net)
    emptied = {net for net in rerouted if net not in patched.driver and not patched.loads.get(net)}
    counts = {"cells_added": len(plan["add"]), "cells_removed": len(plan["remove"]),
              "nets_new": len(new_nets), "nets_changed": len(rerouted - new_nets - emptied),
              "nets_emptied": len(emptied), "points_proven": len(points)}
    say("check: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
    return counts, sorted(rerouted - new_nets - emptied), points, rewired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released synthesis")
    parser.add_argument("--new", required=True, help="synthesis of the patched tree")
    parser.add_argument("--routed", required=True, help="released routed netlist")
    parser.add_argument("--partition", required=True, help="partition's Liberty view, for its pins")
    parser.add_argument("--liberty", required=True, help="cell Liberty")
    parser.add_argument("--out", required=True, help="folder for plan.json and the proofs")
    parser.add_argument("--check", help="check this plan only, as the plan is checked before it is written")
    args = parser.parse_args()

    work = os.path.join(args.out, "plan_work")
    os.makedirs(work, exist_ok=True)
    library = read_liberty(args.liberty)
    say(f"{len(library)} cells read from {args.liberty}")
    routed = read_netlist("routed", args.routed, args.liberty, args.partition, library, work)
    new = read_netlist("new", args.new, args.liberty, args.partition, library, work)

    if args.check:
        plan = json.load(open(args.check))
        check_plan(plan, routed, new, args.liberty, work)
        say(f"{args.check} passes every check")
        return

    old = read_netlist("old", args.old, args.liberty, args.partition, library, work)
    plan, report = build_plan(old, new, routed, args.liberty, work)
    plan["source"] = args.routed
    counts, rerouted, points, rewired = check_plan(plan, routed, new, args.liberty, work)

    # Write the plan and its summary
    path = os.path.join(args.out, "plan.json")
    with open(path + ".tmp", "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    os.replace(path + ".tmp", path)
    with open(os.path.join(args.out, "plan_summary.txt"), "w") as handle:
        handle.write("# ECO 1 patch plan summary, written by flow/eco1/plan.py\n")
        handle.write(f"routed {args.routed}\n")
        handle.write(f"synthesis {args.new}\n")
        for key, value in counts.items():
            handle.write(f"{key} {value}\n")
        handle.write(f"nets_reused {report.get('reused', 0)}\n")
        handle.write(f"load_buffers {report.get('load_buffers', 0)}\n")
        for name in report["changed_points"]:
            handle.write(f"changed_point {name[2:]}\n")
        for name in plan["changed_registers"]:
            handle.write(f"changed_register {name}\n")
        for name in plan["registers"]:
            handle.write(f"added_register {name}\n")
        for name in report["removed"]:
            handle.write(f"removed_register {name}\n")
        for net in rerouted:
            handle.write(f"changed_net {net}\n")
        # Every point whose cone the plan's nets reach, proved against the new synthesis
        for name in points:
            handle.write(f"reached_point {name[2:]}\n")
        # The points among them whose cones hold a new or rewired cell
        for name in rewired:
            handle.write(f"rewired_point {name[2:]}\n")
    say(f"plan: {len(plan['changed_registers'])} changed registers, {len(plan['registers'])} added registers, "
        f"{len(plan['add'])} cells added, {len(plan['remove'])} removed, {len(plan['nets'])} new nets, "
        f"{len(plan['reconnect'])} pins reconnected, written to {path}")


if __name__ == "__main__":
    main()
