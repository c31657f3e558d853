#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Distinct DRC windows over several sign-off runs
# ============================================================================

import argparse
import glob
import math
import os
import sys

import klayout.db as db


def window_index(path):
    # The die is cut into ceil(side / 10 um) equal windows a side, and a
    # window's centre names it.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / 10.0 - 1e-6)
    rows = math.ceil(die.height() / 10.0 - 1e-6)
    # Per axis, the layers whose extent is one window wide with its margin
    # give the window; shapes kept whole are longer, and sparse layers shorter.
    centres = {'x': [], 'y': []}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if 10.5 <= box.width() <= 12.5:
            centres['x'].append(box.center().x)
        if 10.5 <= box.height() <= 12.5:
            centres['y'].append(box.center().y)
    # A window with no such layer on an axis, over a macro say, takes the
    # centre of its densest layer there.
    densest = max((db.Region(top.begin_shapes_rec(index)) for index in layout.layer_indexes()),
                  key=lambda region: region.count())
    if densest.is_empty():
        raise ValueError(f'{path}: empty window')
    fallback = densest.bbox().to_dtype(layout.dbu).center()
    centres['x'] = centres['x'] or [fallback.x]
    centres['y'] = centres['y'] or [fallback.y]
    centre = db.DPoint(sorted(centres['x'])[len(centres['x']) // 2], sorted(centres['y'])[len(centres['y']) // 2])
    column = int((centre.x - die.left) / (die.width() / columns))
    row = int((centre.y - die.bottom) / (die.height() / rows))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folders', nargs='+', help='drc folders of sign-off runs')
    args = parser.parse_args()

    seen = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
        if not files:
            print(f'drc_windows: cannot run: no windows in {folder}')
            return 1
        centres = {window_index(path) for path in files}
        new = centres - seen
        seen |= centres
        print(f'{folder}: {len(files)} windows, {len(centres)} distinct, {len(new)} not in the folders before')
    print(f'drc_windows: {len(seen)} distinct windows in all')
    return 0


if __name__ == '__main__':
    sys.exit(main())
