# ============================================================================
# compare_masks.py -- layer-by-layer difference of two GDS files
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    text = open(properties).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)</name>", text):
        layer, datatype, name = match.groups()
        names[(int(layer), int(datatype))] = name.strip()
    return names


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"compare_masks: no cell {name}")
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties with the layer names")
    parser.add_argument("--held", default="", help="space-separated layer names that must not differ")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    base = db.Layout()
    base.read(args.base)
    changed = db.Layout()
    changed.read(args.changed)
    base_top = top_cell(base, args.top)
    changed_top = top_cell(changed, args.top)

    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        name = names.get(key, "unnamed")
        rows.append((key, name, count, area))

    held = set(args.held.split())
    missing = held - {name.split()[0] for _, name, _, _ in rows}
    faults = []
    lines = ["layer    name                     polygons  area_um2"]
    for (layer, datatype), name, count, area in rows:
        lines.append(f"{layer:3d}/{datatype:<4d} {name:24s} {count:8d}  {area:9.4f}")
        mask = name.split()[0]
        if count and mask in held:
            faults.append(f"{mask} ({name}) differs in {count} polygons")
    changed_masks = sorted({name.split()[0] for _, name, count, _ in rows if count and name.endswith("drawing")})
    lines.append("")
    lines.append("changed masks: " + (" ".join(changed_masks) if changed_masks else "none"))
    for name in sorted(missing):
        faults.append(f"held layer {name} is in neither file")
    for fault in faults:
        lines.append("FAIL " + fault)
    lines.append("FAIL" if faults else "PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
