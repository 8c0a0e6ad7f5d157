import os
from pyosys import libyosys as ys

top = os.environ["MITER_TOP"]
sources = os.environ["MITER_SOURCES"].split()
name = os.environ["MITER_NAME"]
output = os.environ["MITER_OUTPUT"]
parameters = "".join(" -G " + value for value in os.environ.get("MITER_PARAMETERS", "").split())

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def note(text):
    ys.log("MITER: %s\n" % text)


def fail(text):
    ys.log_error("%s\n" % text)


def ident(text):
    return ys.IdString(text)


# elaboration, with the RTL's own assertions left out
run("read_slang --ignore-assertions --top %s%s %s" % (top, parameters, " ".join(sources)))
run("hierarchy -top %s" % top)
run("proc")
run("flatten")
run("memory -nomap -nordff")
run("memory_map")
run("opt_clean")
module = design.top_module()

# nets joined by plain connections
parent = {}


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def find(key):
    while parent.get(key, key) != key:
        parent[key] = parent.get(parent[key], parent[key])
        key = parent[key]
    return key


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        a, b = find(bit_key(a)), find(bit_key(b))
        if a != b:
            parent[a] = b


def net(signal):
    bits = signal.to_sigbit_vector()
    if len(bits) != 1:
        fail("%d-bit clock or enable" % len(bits))
    return find(bit_key(bits[0]))


def port(cell, pin):
    return cell.getPort(ident("\\" + pin))


# A flop on a gated clock loads at a rising edge exactly when the gate's enable was high before it, because the
# latch of the kit cell is open while the clock is low. Each such flop becomes an enable flop on the free clock.
gates = {}
for cell in list(module.selected_cells()):
    if cell.type.str() == "\\ble_clock_gate":
        gates[net(port(cell, "gclk"))] = cell

moved = 0
for cell in list(module.selected_cells()):
    if not cell.hasPort(ident("\\CLK")) or net(port(cell, "CLK")) not in gates:
        continue
    gate = gates[net(port(cell, "CLK"))]
    enable = port(gate, "enable")
    kind = cell.type.str()
    if kind in ("$dff", "$adff", "$aldff"):
        cell.type = ident(kind + "e")
    elif kind in ("$dffe", "$adffe", "$aldffe"):
        own = port(cell, "EN")
        if not cell.getParam(ident("\\EN_POLARITY")).as_bool():
            own = module.Not(ys.IdString("$miter$enable_not$%d" % moved), own)
        enable = module.And(ys.IdString("$miter$enable_and$%d" % moved), own, enable)
    else:
        fail("gated cell %s of type %s" % (cell.name.str(), kind))
    cell.setParam(ident("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ident("\\EN"), enable)
    cell.setPort(ident("\\CLK"), port(gate, "clk"))
    moved += 1

for gate in gates.values():
    module.remove(gate)
run("opt_clean")
note("%d clock gates, %d flops moved to enables" % (len(gates), moved))

for cell in module.selected_cells():
    if cell.type.str() == "\\ble_clock_gate":
        fail("clock gate %s left" % cell.name.str())
    if cell.hasPort(ident("\\CLK")) and net(port(cell, "CLK")) in gates:
        fail("%s still on a gated clock" % cell.name.str())


# Each SRAM macro is cut at its pins. Its read data becomes a free input, which the miter shares between the two
# copies, and what it samples becomes outputs, so the proof compares every access. Data bytes outside the write
# mask and addresses of a deselected port are zeroed first, since the macro ignores them.
def new_port(wire_name, signal, is_input):
    if signal.size() == 0:
        return
    wire = module.addWire(ident("\\" + wire_name), signal.size())
    if is_input:
        wire.port_input = True
        module.connect(signal, ys.SigSpec(wire))
    else:
        wire.port_output = True
        module.connect(ys.SigSpec(wire), signal)


def gated(signal, select, label):
    width = signal.size()
    zero = ys.SigSpec(ys.Const(0, width))
    return module.Mux(ys.IdString("$miter$%s" % label), zero, signal, select)


for cell in list(module.selected_cells()):
    kind = cell.type.str()
    if not kind.startswith("\\sky130_sram_"):
        continue
    prefix = cell.name.str().lstrip("\\")
    clock = net(ys.SigSpec(module.wire(ident("\\clk"))))
    if net(port(cell, "clk0")) != clock:
        fail("%s.clk0 is not on the unit clock" % prefix)
    idle1 = port(cell, "csb1").is_fully_const() and port(cell, "csb1").as_const().as_int() == 1
    if net(port(cell, "clk1")) != clock and not idle1:
        fail("%s.clk1 is not on the unit clock" % prefix)
    write = module.And(ys.IdString("$miter$%s$write" % prefix),
                       module.Not(ys.IdString("$miter$%s$select" % prefix), port(cell, "csb0")),
                       module.Not(ys.IdString("$miter$%s$web" % prefix), port(cell, "web0")))
    selected0 = module.Not(ys.IdString("$miter$%s$select0" % prefix), port(cell, "csb0"))
    selected1 = module.Not(ys.IdString("$miter$%s$select1" % prefix), port(cell, "csb1"))
    byte_enable = ys.SigSpec()
    mask = port(cell, "wmask0").to_sigbit_vector()
    for byte in range(port(cell, "din0").size() // 8):
        enable = module.And(ys.IdString("$miter$%s$byte%d" % (prefix, byte)), write, ys.SigSpec(mask[byte], 1))
        for _ in range(8):
            byte_enable.append(enable)
    data = module.And(ys.IdString("$miter$%s$data" % prefix), port(cell, "din0"), byte_enable)
    new_port(prefix + ".csb0", port(cell, "csb0"), False)
    new_port(prefix + ".web0", gated(port(cell, "web0"), selected0, prefix + "$web0"), False)
    new_port(prefix + ".addr0", gated(port(cell, "addr0"), selected0, prefix + "$addr0"), False)
    new_port(prefix + ".wmask0", gated(port(cell, "wmask0"), write, prefix + "$wmask0"), False)
    new_port(prefix + ".din0", data, False)
    new_port(prefix + ".csb1", port(cell, "csb1"), False)
    new_port(prefix + ".addr1", gated(port(cell, "addr1"), selected1, prefix + "$addr1"), False)
    for pin in ("dout0", "dout1"):
        if cell.hasPort(ident("\\" + pin)):
            new_port(prefix + "." + pin, port(cell, pin), True)
    module.remove(cell)
    note("macro %s cut at its pins" % prefix)

# functional mode
for pin in ("scan_en", "test_mode"):
    wire = module.wire(ident("\\" + pin))
    if wire is not None and wire.port_input:
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, 1)))
module.fixup_ports()

# x of the RTL (default branches, indices out of range) reads 0 in both copies
run("opt_clean")
run("opt_expr -mux_undef")
run("opt_clean")
run("setundef -zero")
run("rename %s %s" % (top, name))
run("check -assert")
run("write_rtlil %s" % output)
