#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class NetlistError(Exception):
    pass


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
    if not outputs:
        raise NetlistError("no cell read from the LEF files")
    return outputs


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(words, top):
    index = 0
    while index < len(words):
        if words[index] == "module" and words[index + 1] == top:
            break
        index += 1
    else:
        raise NetlistError(f"module {top} not found")
    statement = []
    for word in words[index:]:
        if word == "endmodule":
            return
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    raise NetlistError(f"module {top} has no endmodule")


# net names in a list of tokens: name, name[bit], or a concatenation of them
def net_names(words):
    names = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word or word.isdigit():
            names.append(None)
            index += 1
            continue
        name = word[1:] if word.startswith("\\") else word
        if words[index + 1: index + 2] == ["["]:
            close = words.index("]", index)
            name += "[" + "".join(words[index + 2: close]) + "]"
            index = close + 1
        else:
            index += 1
        names.append(name)
    return names


def read_netlist(path, top, outputs):
    instances = {}
    drivers = {}
    aliases = {}
    for statement in statements(tokens(path), top):
        if not statement:
            continue
        head = statement[0]
        if head == "assign":
            equals = statement.index("=")
            left = net_names(statement[1:equals])
            right = net_names(statement[equals + 1:])
            if len(left) == 1 and len(right) == 1 and left[0] and right[0]:
                aliases[left[0]] = right[0]
            continue
        if head in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if head not in outputs:
            raise NetlistError(f"cell {head} is in no LEF file given")
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            close = index + 2
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            nets = net_names(statement[index + 3: close])
            if len(nets) == 1:
                pins[pin] = nets[0]
                if pin in outputs[head] and nets[0]:
                    drivers[nets[0]] = (name, head, pin)
            else:
                for bit, net in enumerate(reversed(nets)):
                    if pin in outputs[head] and net:
                        drivers[net] = (name, head, f"{pin}[{bit}]")
            index = close + 1
        instances[name] = (head, pins)
    return instances, drivers, aliases


# walk back from scan_out through buffers and inverters to scan_in
def trace(chain, instances, drivers, aliases):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == start:
            return list(reversed(flops)), inverted
        if net is None:
            raise NetlistError(f"chain {chain} is tied to a constant")
        if net in seen:
            raise NetlistError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        name, cell, pin = drivers[net]
        pins = instances[name][1]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = pins["SCD"]
        elif BUFFER.match(cell) and pin == "X":
            net = pins["A"]
        elif INVERTER.match(cell) and pin == "Y":
            inverted ^= 1
            net = pins["A"]
        else:
            raise NetlistError(f"chain {chain}: net {net} is driven by {cell} {name}, which is no buffer or scan flop")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist, traced from each scan_out to its scan_in.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="martin_ble")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and polarities")
    options = parser.parse_args()

    try:
        instances, drivers, aliases = read_netlist(options.netlist, options.top, output_pins(options.lef))
        chains = [trace(chain, instances, drivers, aliases) for chain in range(options.chains)]
    except (NetlistError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # every scan flop on exactly one chain
    owner = {}
    failures = []
    for chain, (flops, _) in enumerate(chains):
        for flop in flops:
            if flop in owner:
                failures.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    # An unused spare flop has its output open and stays off the chains; a used
    # one drives a net and must be on a chain like any other flop.
    scan_flops = [name for name, (_, pins) in instances.items()
                  if "SCD" in pins and not (name.startswith("spare_") and "Q" not in pins)]
    for flop in scan_flops:
        if flop not in owner:
            failures.append(f"{flop} is on no chain")
    for chain, (flops, _) in enumerate(chains):
        if not flops:
            failures.append(f"chain {chain} holds no flop")

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first, last")
    for chain, (flops, inverted) in enumerate(chains):
        ends = f"{flops[0]}, {flops[-1]}" if flops else "-"
        print(f"{chain:>5} {len(flops):>6} {inverted:>8}  {ends}")
    print(f"{len(owner)} of {len(scan_flops)} scan flops on {options.chains} chains")

    if options.plusargs:
        with open(options.plusargs, "w") as out:
            for chain, (flops, inverted) in enumerate(chains):
                out.write(f"+chain_length_{chain}={len(flops)} +chain_inverted_{chain}={inverted}\n")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} faults in the scan chains")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
