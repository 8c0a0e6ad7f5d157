"""Splice the routed wiring of the touched nets into the edited DEF.

usage: eco_splice.py EDITED_DEF ROUTED_DEF TOUCHED_LIST OUT_DEF
"""

import sys


def net_entries(lines):
    """Map each net of the NETS section to the index range of its entry."""
    entries = {}
    inside = False
    name = None
    first = 0
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if name is None:
            if not stripped.startswith("- "):
                raise SystemExit(f"eco_splice: unexpected line {index + 1} in NETS: {stripped[:60]}")
            name = stripped.split()[1]
            first = index
        if stripped.endswith(";"):
            entries[name] = (first, index + 1)
            name = None
    if not inside:
        raise SystemExit("eco_splice: no NETS section")
    return entries


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    edited_path, routed_path, touched_path, out_path = sys.argv[1:]
    with open(edited_path) as handle:
        edited = handle.read().split("\n")
    with open(routed_path) as handle:
        routed = handle.read().split("\n")
    with open(touched_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]

    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)

    # every touched net must come out of the router with its pins unchanged
    replacements = {}
    for name in touched:
        if name not in edited_nets or name not in routed_nets:
            raise SystemExit(f"eco_splice: net {name} is missing from a DEF")
        first, last = edited_nets[name]
        old = edited[first:last]
        first, last = routed_nets[name]
        new = routed[first:last]
        old_head = " ".join(old).split("+ ROUTED")[0].rstrip(" ;")
        new_head = " ".join(new).split("+ ROUTED")[0].rstrip(" ;")
        if old_head != new_head:
            raise SystemExit(f"eco_splice: net {name} has other pins in the routed DEF")
        replacements[edited_nets[name][0]] = (edited_nets[name][1], new)

    out = []
    index = 0
    routed_count = 0
    while index < len(edited):
        if index in replacements:
            last, new = replacements[index]
            out.extend(new)
            routed_count += any("+ ROUTED" in line for line in new)
            index = last
        else:
            out.append(edited[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_splice: {len(replacements)} nets spliced, {routed_count} of them routed")


if __name__ == "__main__":
    main()
