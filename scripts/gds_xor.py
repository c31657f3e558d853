#!/usr/bin/env python3
# ============================================================================
# gds_xor.py
# Layer-by-layer XOR of two layouts
# ============================================================================

import argparse
import collections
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

    # Each cell's own shapes are XORed layer by layer, and its instances
    # compared by master and placement, which is the whole layout without
    # flattening it.
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    names = [set(cell.name for cell in layout.each_cell()) for layout in layouts]
    lines = []
    changed = []
    for name in sorted(names[0] ^ names[1]):
        lines.append(f'cell {name} in one layout only')
        changed.append(f'cell:{name}')
    totals = {}
    for name in sorted(names[0] & names[1]):
        cells = [layout.cell(name) for layout in layouts]
        placements = []
        for layout, cell in zip(layouts, cells):
            placements.append(sorted(f'{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb}'
                                     for inst in cell.each_inst()))
        if placements[0] != placements[1]:
            gone = collections.Counter(text.split()[0] for text in set(placements[0]) - set(placements[1]))
            new = collections.Counter(text.split()[0] for text in set(placements[1]) - set(placements[0]))
            for master in sorted(set(gone) | set(new)):
                lines.append(f'cell {name} instances of {master}: {gone[master]} only in the first, {new[master]} only in the second')
                changed.append(f'instances:{master}')
        for layer, datatype in sorted(keys):
            regions = []
            for layout, cell in zip(layouts, cells):
                index = layout.find_layer(layer, datatype)
                regions.append(db.Region() if index is None else db.Region(cell.shapes(index)))
            difference = regions[0] ^ regions[1]
            count = difference.count()
            if count:
                key = f'{layer}/{datatype}'
                polygons, area = totals.get(key, (0, 0.0))
                totals[key] = (polygons + count, area + difference.area() / 1.0e6)
    for key in sorted(totals, key=lambda text: tuple(int(part) for part in text.split('/'))):
        polygons, area = totals[key]
        lines.append(f'{key} xor_polygons {polygons} xor_area_um2 {area:.6f}')
        changed.append(key)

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
