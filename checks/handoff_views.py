import argparse
import re
import sys

# sky130 GDS layers: drawing datatype 20, pin datatype 16
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def read_def_head(def_file):
    """Die in microns, SRAM placements and pin count from the DEF."""
    units = None
    die = None
    srams = {}
    pins = 0
    section = None
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) / units for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("sky130_sram_"):
                srams[words[2]] = srams.get(words[2], 0) + 1
            elif section == "PINS" and words[0] == "+" and words[1] == "LAYER":
                pins += 1
            elif words[0] == "NETS":
                break
    if units is None or die is None:
        sys.exit(f"{def_file}: no UNITS or DIEAREA")
    return die, srams, pins


def check_gds(gds_file, def_file, top_name):
    import klayout.db as db

    failures = []
    die, srams, def_pins = read_def_head(def_file)
    layout = db.Layout()
    layout.read(gds_file)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"GDS FAIL: top cells {tops}, not {top_name} alone")
    top = layout.top_cell()

    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 1e-3 for a, b in zip(found, die)):
        failures.append(f"bounding box {found} um, DEF die {die} um")

    # every SRAM drawn in full and placed as often as in the DEF
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    shape_counts = {}
    for name, count in sorted(srams.items()):
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        shapes = 0
        for layer in layout.layer_indexes():
            for _ in cell.begin_shapes_rec(layer):
                shapes += 1
                if shapes >= 10000:
                    break
        shape_counts[name] = shapes
        if shapes < 10000:
            failures.append(f"{name} holds {shapes} shapes, an abstract rather than its layout")
        if placed.get(name, 0) != count:
            failures.append(f"{name} placed {placed.get(name, 0)} times, {count} in the DEF")

    # each pin shape on drawn metal, so that the chip's wires join it
    pins = 0
    for metal, number in METALS.items():
        pin_region = db.Region(top.shapes(layout.layer(number, 16)))
        pins += pin_region.count()
        drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 20))) & pin_region.sized(1000)
        uncovered = pin_region - drawn
        if not uncovered.is_empty():
            failures.append(f"{metal}: {uncovered.count()} pin pieces without drawn metal")
    if pins != def_pins:
        failures.append(f"{pins} pin shapes, {def_pins} in the DEF")

    srams_text = ", ".join(f"{name} x{srams[name]}" for name in sorted(srams))
    label = (f"{gds_file.rsplit('/', 1)[-1]}: top {top_name}, box {found[2]:.2f} x {found[3]:.2f} um as the DEF die, "
             f"{pins} pin shapes on drawn metal, SRAM layouts {srams_text}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"GDS {'FAIL' if failures else 'PASS'} {label}")
    return not failures


def clock_to_output(liberty_file):
    """Largest and smallest clock-to-output delay of each output pin."""
    with open(liberty_file) as handle:
        text = handle.read()
    library = re.search(r'library\s*\(\s*"?(\w+)', text)
    found = {}
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        values = []
        for arc in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", arc):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", arc):
                values += [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(1))]
        if values:
            found[pin.group(1)] = (max(values), min(values))
    return (library.group(1) if library else None), found


def check_liberty(slow, typical, fast):
    failures = []
    corners = []
    for liberty_file in (slow, typical, fast):
        name, delays = clock_to_output(liberty_file)
        if not delays:
            failures.append(f"{liberty_file}: no clock-to-output arc read")
        corners.append((liberty_file, name, delays))
    names = [name for _, name, _ in corners]
    if len(set(names)) != 3 or None in names:
        failures.append(f"library names {names} are not three different ones")
    pin_sets = [set(delays) for _, _, delays in corners]
    if pin_sets[0] != pin_sets[1] or pin_sets[0] != pin_sets[2]:
        failures.append("the three models time different output pins")

    # a faster corner gives a shorter clock-to-output on every pin, at both ends of its tables
    for pin in sorted(pin_sets[0] & pin_sets[1] & pin_sets[2]):
        for side, label in ((0, "largest"), (1, "smallest")):
            series = [delays[pin][side] for _, _, delays in corners]
            if not series[0] > series[1] > series[2]:
                failures.append(f"{pin}: {label} clock-to-output {series} ns does not fall from ss to tt to ff")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    pin = "tm_valid" if "tm_valid" in pin_sets[0] else sorted(pin_sets[0] or ["-"])[0]
    largest = " / ".join(f"{delays[pin][0]:.3f}" if pin in delays else "-" for _, _, delays in corners)
    files = ", ".join(liberty_file.rsplit("/", 1)[-1] for liberty_file, _, _ in corners)
    label = (f"{files}: clock-to-output falls from ss to tt to ff at all {len(pin_sets[0])} clocked outputs, "
             f"{pin} at most {largest} ns")
    print(f"LIBERTY {'FAIL' if failures else 'PASS'} {label}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("def_file")
    gds.add_argument("--top", default="martin_ble")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("slow")
    liberty.add_argument("typical")
    liberty.add_argument("fast")
    arguments = parser.parse_args()
    if arguments.command == "gds":
        passed = check_gds(arguments.gds, arguments.def_file, arguments.top)
    else:
        passed = check_liberty(arguments.slow, arguments.typical, arguments.fast)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
