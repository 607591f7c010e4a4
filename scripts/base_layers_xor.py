#!/usr/bin/env python3
"""XOR of every layer below Metal1 between two GDS files; exit 1 if any shape differs or a file cannot be read."""
import argparse
import sys

import klayout.db as db

# metal, via and pad layers of SG13G2 that a change of metal and vias may touch; every other layer is the base
METAL_LAYERS = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.reference, args.design):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print("CHECK base_layers: FAIL cannot read %s: %s" % (path, error))
            return 1
        if len(layout.top_cells()) != 1:
            print("CHECK base_layers: FAIL %s has %d top cells" % (path, len(layout.top_cells())))
            return 1
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in METAL_LAYERS:
                keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    differences = []
    compared = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        compared += 1
        if not xor.is_empty():
            differences.append("%d/%d: %d" % (layer, datatype, xor.count()))
        print("base_layers: %d/%d %s" % (layer, datatype, "differs" if not xor.is_empty() else "equal"), flush=True)

    if differences:
        print("CHECK base_layers: FAIL %d of %d layers differ (layer/datatype: shapes) %s"
              % (len(differences), compared, ", ".join(differences[:10])))
        return 1
    print("CHECK base_layers: PASS %d layers below Metal1 equal in %s and %s" % (compared, args.reference, args.design))
    return 0


if __name__ == "__main__":
    sys.exit(main())
