import os
import re
from pyosys import libyosys as ys

gold_file = os.environ["MITER_GOLD"]
gate_file = os.environ["MITER_GATE"]
reset = os.environ["MITER_RESET"]
free = set(os.environ.get("MITER_FREE", "").split())
invariants = os.environ.get("MITER_INVARIANTS", "")
output = os.environ["MITER_OUTPUT"]

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def note(text):
    ys.log("MITER: %s\n" % text)


def fail(text):
    ys.log_error("%s\n" % text)


def ident(text):
    return ys.IdString(text)


run("read_rtlil %s" % gold_file)
run("read_rtlil %s" % gate_file)
run("miter -equiv -flatten -make_outputs gold gate miter")
run("hierarchy -top miter")

# Enables become hold multiplexers, so that the hold path of a merged register reads the merged value and the
# logic of both copies can be shared.
run("dffunmap")
module = design.top_module()
count = [0]


def label(text):
    count[0] += 1
    return ys.IdString("$miter$%s$%d" % (text, count[0]))


# One assertion holds them all, so that the engine proves the conjunction, which alone is inductive. Each part is
# kept as a wire named check.NAME for the trace.
checks = []


def prove(name, condition):
    wire = module.addWire(ident("\\check." + name), 1)
    wire.set_bool_attribute(ident("\\keep"), True)
    module.connect(ys.SigSpec(wire), condition)
    checks.append(ys.SigSpec(wire))


# every output equal in every cycle
trigger = module.wire(ident("\\trigger"))
trigger.port_output = False
for wire in list(module.selected_wires()):
    match = re.fullmatch(r"\\gold_(.*)", wire.name.str())
    if not wire.port_output or not match:
        continue
    other = module.wire(ident("\\gate_" + match.group(1)))
    prove("output." + match.group(1), module.Eq(label("eq"), ys.SigSpec(wire), ys.SigSpec(other)))
    wire.port_output = False
    other.port_output = False
module.fixup_ports()

# registers by copy and name
register_types = ("$dff", "$adff", "$aldff")
reset_types = ("$adff", "$aldff")
registers = {"gold": {}, "gate": {}}
for cell in module.selected_cells():
    kind = cell.type.str()
    if kind.startswith("$") and cell.hasPort(ident("\\Q")) and kind not in register_types:
        fail("register %s of type %s" % (cell.name.str(), kind))
    if kind not in register_types:
        continue
    for index, bit in enumerate(cell.getPort(ident("\\Q")).to_sigbit_vector()):
        match = re.fullmatch(r"(?:\$flatten)?\\(gold|gate)\.(.*)", bit.wire.name.str()) if bit.wire is not None else None
        if not match:
            fail("register %s drives a constant" % cell.name.str())
        registers[match.group(1)][(match.group(2), bit.offset)] = (cell, index, bit)

pairs = sorted(set(registers["gold"]) & set(registers["gate"]))
unpaired = sorted(set(registers["gold"]) ^ set(registers["gate"]))
missing = free - set(name for name, _ in pairs)
if missing:
    fail("no register pair named %s" % ", ".join(sorted(missing)))
initstate = module.Initstate(label("initstate"))

# Registers without a reset start from the same power-up value in both copies. Paired registers are merged: the
# mutant reads the original's register, and its own next value must equal the original's in every cycle after the
# first, so a proof of all assertions shows that both copies really stay equal.
plan = {}
for name, offset in pairs:
    gold_cell, _, gold_bit = registers["gold"][(name, offset)]
    gate_cell, gate_index, _ = registers["gate"][(name, offset)]
    if name not in free:
        plan.setdefault(gate_cell.name.str(), {})[gate_index] = ("merge", name, gold_bit, offset)
    elif gold_cell.type.str() not in reset_types and gate_cell.type.str() not in reset_types:
        plan.setdefault(gate_cell.name.str(), {})[gate_index] = ("start", name, gold_bit, offset)

merged = 0
for cell in list(module.selected_cells()):
    if cell.name.str() not in plan:
        continue
    bits = plan[cell.name.str()]
    q = cell.getPort(ident("\\Q")).to_sigbit_vector()
    own = module.addWire(label("own"), len(q))
    current = ys.SigSpec()
    for index in range(len(q)):
        how, name, gold_bit, _ = bits.get(index, ("own", None, None, None))
        if how == "merge":
            current.append(ys.SigSpec(gold_bit, 1))
        elif how == "start":
            current.append(module.Mux(label("start"), ys.SigSpec(own, index, 1), ys.SigSpec(gold_bit, 1), initstate))
        else:
            current.append(ys.SigSpec(own, index, 1))
    for index in range(len(q)):
        module.connect(ys.SigSpec(q[index], 1), current.extract(index, 1))

    kind = cell.type.str()
    cell.setPort(ident("\\Q"), ys.SigSpec(own))

    for name in sorted(set(item for how, item, _, _ in bits.values() if how == "merge")):
        indices = sorted(index for index, (how, item, _, _) in bits.items() if how == "merge" and item == name)
        gold_value = ys.SigSpec()
        own_value = ys.SigSpec()
        for index in indices:
            gold_value.append(ys.SigSpec(bits[index][2], 1))
            own_value.append(ys.SigSpec(own, index, 1))
        same = module.Eq(label("same"), gold_value, own_value)
        if kind not in reset_types:
            same = module.Or(label("same"), same, initstate)
        prove("register.%s.%d" % (name, min(bits[index][3] for index in indices)), same)
        merged += len(indices)

note("%d register bits paired, %d merged" % (len(pairs), merged))
note("left free: %s" % (" ".join(sorted(free)) or "none"))
without = sorted(set("%s (%s)" % (name, "original" if key in registers["gold"] else "mutant")
                     for key in unpaired for name in [key[0]]))
note("without a pair: %s" % (", ".join(without) or "none"))

# Invariants of the mutant, proved with the rest. A port gold_NAME or gate_NAME reads the signal of that copy whose
# name ends in NAME, with __ for each level of hierarchy.
if invariants:
    run("read_slang --top invariants %s" % invariants)
    checker = module.addCell(ident("\\invariants"), ident("\\invariants"))
    template = design.module(ident("\\invariants"))
    for wire in template.selected_wires():
        if not (wire.port_input or wire.port_output):
            continue
        match = re.fullmatch(r"\\(gold|gate)_(.*)", wire.name.str())
        if not match or wire.port_output:
            fail("invariant port %s" % wire.name.str())
        path = match.group(2).replace("__", ".")
        found = [candidate for candidate in module.selected_wires()
                 if re.fullmatch(r"\\%s\.(.*\.)?%s" % (match.group(1), re.escape(path)), candidate.name.str())]
        if len(found) != 1:
            fail("%d signals for invariant port %s" % (len(found), wire.name.str()))
        if found[0].width != wire.width:
            fail("invariant port %s is %d bits wide, %s %d"
                             % (wire.name.str(), wire.width, found[0].name.str(), found[0].width))
        checker.setPort(wire.name, ys.SigSpec(found[0]))
    run("hierarchy -top miter")
    run("flatten")
    run("chformal -lower")
    module = design.top_module()
    for cell in list(module.selected_cells()):
        if cell.type.str() in ("$assume", "$cover", "$check", "$live", "$fair"):
            fail("invariant cell %s of type %s" % (cell.name.str(), cell.type.str()))
        if cell.type.str() != "$assert":
            continue
        name = cell.name.str().lstrip("\\").replace("invariants.", "", 1)
        holds = module.Or(label("holds"), cell.getPort(ident("\\A")), module.Not(label("idle"), cell.getPort(ident("\\EN"))))
        module.remove(cell)
        prove("invariant." + name, holds)

everything = ys.SigSpec()
for check in checks:
    everything.append(check)
module.addAssert(ident("\\equal"), module.ReduceAnd(label("all"), everything), ys.SigSpec(ys.Const(1, 1)))
note("%d checks in one assertion" % len(checks))

# reset held in the first cycle, free afterwards
wire = module.wire(ident("\\in_" + reset))
if wire is None:
    fail("no reset input %s" % reset)
wire.port_input = False
driven = module.addWire(ident("\\" + reset), 1)
driven.port_input = True
initstate = module.Initstate(label("initstate"))
module.addAnd(label("reset"), ys.SigSpec(driven), module.Not(label("reset"), initstate), ys.SigSpec(wire))
module.fixup_ports()

# logic that the merge made equal in both copies is shared
run("opt -fast")

# an index out of range reads 0 in both copies
run("opt_clean")
run("techmap t:$shiftx t:$bmux")
run("opt_clean")
run("setundef -zero")
run("check -assert")
run("stat")
run("write_rtlil %s" % output)
