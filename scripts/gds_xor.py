#!/usr/bin/env python3
# ============================================================================
# gds_xor.py
# Layer-by-layer XOR of two layouts
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--expect-equal', action='store_true',
                        help='fail on any difference')
    parser.add_argument('--held', nargs='*', default=[],
                        help='layer/datatype pairs that must not differ')
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f'gds_xor: no cell {args.top} in {path}')
            return 1
        layouts.append(layout)

    # Layers of either file, matched by layer and datatype
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    lines = []
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1.0e6
        count = difference.count()
        lines.append(f'{layer}/{datatype} xor_polygons {count} xor_area_um2 {area:.6f}')
        if count:
            changed.append(f'{layer}/{datatype}')

    status = 0
    if args.expect_equal and changed:
        status = 1
    held = [name for name in changed if name in args.held]
    if held:
        status = 1
        lines.append('held layers changed: ' + ' '.join(held))
    lines.append('layers_changed ' + (' '.join(changed) if changed else 'none'))
    lines.append('gds_xor: ' + ('PASS' if status == 0 else 'FAIL'))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-3:]))
    return status


if __name__ == '__main__':
    sys.exit(main())
