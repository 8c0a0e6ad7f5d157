#!/usr/bin/env python3
"""Power by cell group and by part of the clock network, from sign-off's per-instance table."""

import argparse
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT = "sky130_fd_sc_hd__"
SRAM = re.compile(r"^sky130_sram_")
FLOP = re.compile(r"^s?df|^sdlclkp|^dlclkp")
PHYSICAL = re.compile(r"^(decap|fill|tapvpwrvgnd|diode)_")

# parts of the clock network, by the names that the flow gives its cells
CLOCK_PARTS = [
    ("pin pairs", re.compile(r"^clock_(gate_|flop_)?root_[ab]$")),
    ("balance pairs at the pin", re.compile(r"^clock_balance_[ab]_\d+$")),
    ("balance pairs ahead of leaves", re.compile(r"^clock_\w+_tree_[\d_]*leaf_\d+_delay_[ab]_\d+$")),
    ("pairs ahead of tree branches", re.compile(r"^clock_tree_[\d_]+(leaf_\d+_)?delay_[ab]_\d+$")),
    ("pairs ahead of bank buffers", re.compile(r"^clock_bank_buffer_\w+_delay_[ab]_\d+$")),
    ("gate tree leaves", re.compile(r"^clock_gate_tree_[\d_]*leaf_\d+$")),
    ("flop tree leaves", re.compile(r"^clock_flop_tree_[\d_]*leaf_\d+$")),
    ("gate tree levels", re.compile(r"^clock_gate_tree_[\d_]+$")),
    ("flop tree levels", re.compile(r"^clock_flop_tree_[\d_]+$")),
    ("tree leaves", re.compile(r"^clock_tree_[\d_]*leaf_\d+$")),
    ("tree levels", re.compile(r"^clock_tree_[\d_]+$")),
    ("bank buffers", re.compile(r"^clock_bank_buffer_\w+$")),
    ("clk_reg trees", re.compile(r"^clkbuf_\w*(clk_reg|u_regport_)\w*$")),
    ("bank trees", re.compile(r"^clkbuf_\w+$")),
]


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: unexpected columns {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable power figure in {line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def cell_group(name, cell):
    if SRAM.match(cell):
        return "SRAM macros"
    if not cell.startswith(KIT):
        sys.exit(f"instance {name}: cell {cell} is neither the kit's nor an SRAM")
    kind = cell[len(KIT):]
    if kind == "clkinv_8":
        return "clock inverters clkinv_8"
    if kind.startswith("sdlclkp") or kind.startswith("dlclkp"):
        return "clock gates"
    if kind == "clkinv_2":
        return "clock inverters clkinv_2"
    if kind.startswith("clkinv") or kind.startswith("clkbuf"):
        return "other clock inverters and buffers"
    if FLOP.match(kind):
        return "flip-flops"
    if PHYSICAL.match(kind):
        return "taps, fill, decap and diodes"
    return "logic, buffers and inverters"


GROUP_ORDER = [
    "SRAM macros",
    "clock inverters clkinv_8",
    "clock gates",
    "clock inverters clkinv_2",
    "other clock inverters and buffers",
    "flip-flops",
    "logic, buffers and inverters",
    "taps, fill, decap and diodes",
]


def clock_part(name, cell):
    kind = cell[len(KIT):] if cell.startswith(KIT) else ""
    if kind.startswith("sdlclkp") or kind.startswith("dlclkp"):
        return "clock gates"
    if not (kind.startswith("clkinv") or kind.startswith("clkbuf")):
        return None
    for part, pattern in CLOCK_PARTS:
        if pattern.match(name):
            return part
    return None


def print_table(title, totals, order, grand_total):
    print(title)
    print(f"  {'group':40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for key in order:
        if key not in totals:
            continue
        count, internal, switching, leakage, total = totals[key]
        print(f"  {key:40s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} {total * 1e3:9.3f}")
    print(f"  {'total':40s} {'':7s} {'':9s} {'':9s} {'':8s} {grand_total * 1e3:9.3f}")


def add(totals, key, row):
    entry = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += row[index + 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    groups = {}
    parts = {}
    clock_kinds = {}
    for row in rows:
        name, cell = row[0], row[1]
        add(groups, cell_group(name, cell), row)
        part = clock_part(name, cell)
        kind = cell[len(KIT):] if cell.startswith(KIT) else cell
        if part is not None:
            add(parts, part, row)
            add(clock_kinds, f"{part}: {kind}", row)
        elif kind.startswith("clkinv") or kind.startswith("clkbuf"):
            add(parts, "clock cells in logic", row)
    grand_total = sum(row[5] for row in rows)

    print_table("power by cell group (mW)", groups, GROUP_ORDER, grand_total)
    clock_total = sum(entry[4] for key, entry in parts.items() if key != "clock cells in logic")
    print()
    order = [part for part, _ in CLOCK_PARTS[:2]] + ["balance pairs ahead of leaves"] + \
        [part for part, _ in CLOCK_PARTS if part not in ("pin pairs", "balance pairs at the pin")] + \
        ["clock gates", "clock cells in logic"]
    order = list(dict.fromkeys(order))
    print_table("clock network by part (mW, flops' clock pins not included)", parts, order, clock_total)
    print()
    print_table("clock network by part and cell (mW)", clock_kinds, sorted(clock_kinds), clock_total)


if __name__ == "__main__":
    main()
