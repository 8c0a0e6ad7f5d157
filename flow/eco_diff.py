#!/usr/bin/env python3
"""Functional ECO: the difference between the frozen netlist and a new synthesis, as a patch for the routed database.

Registers pair by instance name. Registers of the new netlist that the frozen one lacks are new; their fan-in cones
are copied from the new netlist. A cone stops at a register, a macro or a port, and at a net that an unchanged
register of both netlists reads on the same pin, which the database already carries. Registers whose cone reaches
a new register are changed; for them the script prints their cone sizes, and the patch keeps their frozen cone and
adds a term in front of the D pin (see the ECO stage).
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|edf|sedf|s?dlclkp|dlx|dlr)")
MACRO = re.compile(r"sky130_sram_")
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        module = text.index("module ")
        header_end = text.index(");", module)
        self.inputs = set()
        self.outputs = set()
        for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text[header_end:], re.M):
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body)
            names = []
            if bus:
                high, low, base = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                names = [f"{base}[{bit}]" for bit in range(low, high + 1)]
            else:
                names = [name.strip() for name in body.split(",")]
            (self.inputs if kind == "input" else self.outputs).update(names)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [clean(part) for part in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"FAIL: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def is_macro(self, name):
        return bool(MACRO.match(self.cells[name]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    frozen = Netlist(args.frozen, directions)
    new = Netlist(args.new, directions)

    registers_frozen = {name for name in frozen.cells if frozen.is_register(name)}
    registers_new = {name for name in new.cells if new.is_register(name)}
    added = sorted(registers_new - registers_frozen)
    # the clock tree's gate copies are made in layout
    dropped = sorted(name for name in registers_frozen - registers_new if not name.startswith("clock_gate_copy_"))
    if dropped:
        print(f"FAIL: registers of the frozen netlist that the new one lacks: {' '.join(dropped[:10])}")
        sys.exit(1)

    # changed registers: an input reaches a new register through logic alone
    changed = set()
    seen = set()
    stack = [net for name in added for pin, net in new.pins[name].items()
             if directions[new.cells[name]][pin] == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in new.loads.get(net, []):
            if new.is_register(cell) or new.is_macro(cell):
                if cell not in added and pin not in CLOCK_PINS:
                    changed.add(cell)
            else:
                stack.extend(net2 for pin2, net2 in new.pins[cell].items()
                             if directions[new.cells[cell]][pin2] == "OUTPUT")

    # nets that an unchanged register reads on the same pin in both netlists
    # sorted, so that the same nets give the same patch in every run
    known = {}
    for cell in sorted(registers_new & registers_frozen):
        if cell in changed:
            continue
        for pin, net in new.pins[cell].items():
            if pin in CLOCK_PINS or directions[new.cells[cell]][pin] == "OUTPUT":
                continue
            if pin in frozen.pins.get(cell, {}):
                known.setdefault(net, []).append((cell, pin))

    def cone(roots, stop_known=True):
        cells = set()
        boundary = {}
        stack = list(roots)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in new.inputs:
                boundary[net] = ("port", net)
                continue
            if net not in new.driver:
                sys.exit(f"FAIL: net {net} has no driver")
            cell, pin = new.driver[net]
            if new.is_register(cell) or new.is_macro(cell):
                boundary[net] = ("new", cell, pin) if cell in added else ("pin", cell, pin)
                continue
            if stop_known and net in known:
                boundary[net] = ("pin",) + known[net][0]
                continue
            cells.add(cell)
            for pin2, net2 in new.pins[cell].items():
                if directions[new.cells[cell]][pin2] != "OUTPUT":
                    stack.append(net2)
        return cells, boundary

    roots = [net for name in added for pin, net in new.pins[name].items()
             if pin not in CLOCK_PINS and directions[new.cells[name]][pin] != "OUTPUT"]
    cells, boundary = cone(roots)

    print(f"registers: {len(added)} new, {len(changed)} changed, {len(registers_new & registers_frozen)} kept")
    print(f"new registers: {' '.join(added)}")
    print(f"changed registers: {' '.join(sorted(changed))}")
    print(f"cone of the new registers: {len(cells)} cells, {len(boundary)} inputs from the database")
    kinds = defaultdict(int)
    for item in boundary.values():
        kinds[item[0]] += 1
    print("cone inputs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    changed_roots = [net for name in changed for pin, net in new.pins[name].items()
                     if pin not in CLOCK_PINS and directions[new.cells[name]][pin] != "OUTPUT"]
    changed_cells, _ = cone(changed_roots)
    frozen_cone = set()
    stack = [frozen.pins[name]["D"] for name in changed if "D" in frozen.pins[name]]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net in frozen.inputs or net not in frozen.driver:
            continue
        visited.add(net)
        cell, _ = frozen.driver[net]
        if frozen.is_register(cell) or frozen.is_macro(cell):
            continue
        frozen_cone.add(cell)
        stack.extend(net2 for pin2, net2 in frozen.pins[cell].items()
                     if directions[frozen.cells[cell]][pin2] != "OUTPUT")
    print(f"cones of the changed registers: {len(changed_cells)} cells in the new netlist, "
          f"{len(frozen_cone)} in the frozen one")

    # the patch for the ECO stage
    nets = {}
    with open(args.patch, "w") as out:
        out.write("# generated by flow/eco_diff.py from the frozen and the new netlist\n")
        out.write(f"set eco_changed_registers {{{' '.join('{' + name + '}' for name in sorted(changed))}}}\n")
        # logic cells are renamed, since synthesis numbers them afresh; registers keep their names
        def patch_name(name):
            return name if name in added else f"eco_{name}"

        out.write("set eco_cells {\n")
        for name in sorted(cells) + added:
            out.write(f"  {{{{{patch_name(name)}}} {new.cells[name]}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for name in sorted(cells) + added:
            for pin, net in sorted(new.pins[name].items()):
                if name in added and pin in CLOCK_PINS:
                    continue
                if net in boundary and directions[new.cells[name]][pin] != "OUTPUT":
                    item = boundary[net]
                    if item[0] == "port":
                        ref = f"port {{{item[1]}}}"
                    elif item[0] == "new":
                        ref = f"net {{eco_net_{net}}}"
                    else:
                        # a net that several registers read is taken from one of the reading cell's own unit
                        unit = name.split(".")[0]
                        choices = known.get(net, [item[1:]])
                        cell, cell_pin = next((c for c in choices if c[0].split(".")[0] == unit), choices[0])
                        ref = f"pin {{{cell}}} {cell_pin}"
                else:
                    if net not in new.driver:
                        sys.exit(f"FAIL: net {net} has no driver")
                    ref = f"net {{eco_net_{net}}}"
                out.write(f"  {{{{{patch_name(name)}}} {pin} {ref}}}\n")
        out.write("}\n")
    print(f"patch written to {args.patch}")


if __name__ == "__main__":
    main()
