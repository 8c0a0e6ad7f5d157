"""Compare two GDS files of one design layer by layer and list the masks that differ.

usage: mask_diff.py BASE_GDS NEW_GDS [--allow LAYER ...]
       mask_diff.py --damage LAYER BASE_GDS OUT_GDS

A layer differs where a cell's own shapes on it differ, or where the
exclusive or of the two files' merged shapes on it is not empty inside a
window round a changed top-level shape or placement. The run fails when a
layer outside the allowed list differs. --damage writes a copy of BASE_GDS with one shape of LAYER moved
by 1 um, as the bad input that the comparison must refuse.
"""

import argparse
import sys

import klayout.db as kdb

# sky130 drawing layers by GDS layer and datatype, from the kit's layer table
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
    (81, 4): "areaid.standardc", (81, 2): "areaid.sc", (81, 14): "areaid.lowTapDensity",
    (122, 16): "pad", (236, 0): "prBoundary",
}
LABEL_DATATYPES = {5, 16}
PIN_DATATYPE = 16


def layer_name(info):
    key = (info.layer, info.datatype)
    if key in LAYER_NAMES:
        return LAYER_NAMES[key]
    base = LAYER_NAMES.get((info.layer, 20)) or LAYER_NAMES.get((info.layer, 44))
    if base and info.datatype in LABEL_DATATYPES:
        return f"{base}.{'pin' if info.datatype == PIN_DATATYPE else 'label'}"
    return f"{info.layer}/{info.datatype}"


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"mask_diff: {path} has {len(top)} top cells")
    return layout, top[0]


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def cell_content(layout, cell, layer_map):
    """Shapes per layer and child instances of one cell, as comparable text."""
    shapes = {key: sorted(str(shape) for shape in cell.shapes(index).each()) for key, index in layer_map.items()}
    children = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.na} {instance.nb}"
                      for instance in cell.each_inst())
    return shapes, children


def compare(base_path, new_path, allowed):
    base_layout, base_top = load(base_path)
    new_layout, new_top = load(new_path)
    if base_top.name != new_top.name:
        raise SystemExit(f"mask_diff: top cells {base_top.name} and {new_top.name} differ")
    base_layers = layers(base_layout)
    new_layers = layers(new_layout)
    all_layers = sorted(set(base_layers) | set(new_layers))
    dbu = base_layout.dbu
    changed = {}

    # cell definitions other than the top: a change shows on its layers wherever it is placed
    base_cells = {cell.name: cell for cell in base_layout.each_cell() if cell.cell_index() != base_top.cell_index()}
    new_cells = {cell.name: cell for cell in new_layout.each_cell() if cell.cell_index() != new_top.cell_index()}
    for name in sorted(set(base_cells) | set(new_cells)):
        if name not in base_cells or name not in new_cells:
            continue
        base_shapes, base_children = cell_content(base_layout, base_cells[name], base_layers)
        new_shapes, new_children = cell_content(new_layout, new_cells[name], new_layers)
        for key in all_layers:
            if base_shapes.get(key, []) != new_shapes.get(key, []):
                changed.setdefault(key, []).append(f"cell {name}")
        if base_children != new_children:
            raise SystemExit(f"mask_diff: cell {name} places other cells in the two files")

    # top-level instances and shapes: each change opens a window, and the layers are compared flat inside it
    windows = kdb.Region()
    base_instances = {}
    for instance in base_top.each_inst():
        base_instances.setdefault(f"{base_layout.cell(instance.cell_index).name} {instance.trans}", []).append(instance)
    new_instances = {}
    for instance in new_top.each_inst():
        new_instances.setdefault(f"{new_layout.cell(instance.cell_index).name} {instance.trans}", []).append(instance)
    for key in set(base_instances) | set(new_instances):
        base_list = base_instances.get(key, [])
        new_list = new_instances.get(key, [])
        if len(base_list) != len(new_list):
            for instance in base_list + new_list:
                windows.insert(instance.bbox())
    for key in all_layers:
        base_shapes = {}
        if key in base_layers:
            for shape in base_top.shapes(base_layers[key]).each():
                base_shapes[str(shape)] = shape.bbox()
        new_shapes = {}
        if key in new_layers:
            for shape in new_top.shapes(new_layers[key]).each():
                new_shapes[str(shape)] = shape.bbox()
        for text in set(base_shapes) ^ set(new_shapes):
            windows.insert(base_shapes.get(text) or new_shapes.get(text))
    windows = windows.sized(int(1.0 / dbu))
    windows.merge()

    for key in all_layers:
        for box in windows.each():
            box = box.bbox()
            regions = []
            for layout, top, layer_map in ((base_layout, base_top, base_layers), (new_layout, new_top, new_layers)):
                region = kdb.Region()
                if key in layer_map:
                    region = kdb.Region(top.begin_shapes_rec_overlapping(layer_map[key], box)) & kdb.Region(box)
                regions.append(region)
            if not (regions[0] ^ regions[1]).is_empty():
                changed.setdefault(key, []).append(f"{box.width() * dbu:.1f} x {box.height() * dbu:.1f} um window")

    print(f"mask_diff: {len(base_layers)} layers in {base_path}, {len(new_layers)} in {new_path}, "
          f"{windows.count()} windows of change")
    bad = []
    for key in sorted(changed):
        info = kdb.LayerInfo(*key)
        name = layer_name(info)
        verdict = "allowed" if name.split(".")[0] in allowed else "NOT ALLOWED"
        if verdict != "allowed":
            bad.append(name)
        print(f"changed {name} ({key[0]}/{key[1]}): {len(changed[key])} places, {verdict}")
    if bad:
        print(f"MASK DIFF FAIL: {', '.join(bad)}")
        return 1
    names = [layer_name(kdb.LayerInfo(*key)) for key in sorted(changed)]
    print(f"MASK DIFF PASS: changed masks {', '.join(names) or 'none'}")
    return 0


def damage(layer, base_path, out_path):
    layout, top = load(base_path)
    target = next((key for key, name in LAYER_NAMES.items() if name == layer), None)
    index = layout.find_layer(*target) if target else None
    if index is None:
        raise SystemExit(f"mask_diff: no layer {layer} in {base_path}")
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        for shape in shapes.each():
            shape.transform(kdb.Trans(kdb.Vector(int(1.0 / layout.dbu), 0)))
            layout.write(out_path)
            print(f"mask_diff: moved one {layer} shape of cell {cell.name} by 1 um into {out_path}")
            return
    raise SystemExit(f"mask_diff: no {layer} shape in {base_path}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--damage")
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()
    if args.damage:
        damage(args.damage, args.base, args.new)
        return 0
    return compare(args.base, args.new, set(args.allow))


if __name__ == "__main__":
    sys.exit(main())
