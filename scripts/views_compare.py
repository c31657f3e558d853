#!/usr/bin/env python3
# ============================================================================
# views_compare.py
# Boundary slack through the views against flat timing
# ============================================================================

import argparse
import math
import pathlib
import sys


def read_summary(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[0] == "all":
            continue
        group, corner, setup, hold = fields
        slacks[(group, corner)] = (float(setup), float(hold))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    rows = []
    for mode in arguments.modes:
        view = read_summary(views / "view_timing" / f"{mode}_summary.txt")
        flat = read_summary(views / "flat" / f"{mode}_summary.txt")
        if set(view) != set(flat):
            print(f"FAIL views_compare {mode}: the view and flat runs time different groups")
            return 1
        for corner in ("SS", "TT", "FF"):
            for group in sorted({key[0] for key in view}):
                view_setup, view_hold = view[(group, corner)]
                flat_setup, flat_hold = flat[(group, corner)]
                rows.append((group, corner, mode, "hold", view_hold, flat_hold))
                rows.append((group, corner, mode, "setup", view_setup, flat_setup))

    # Difference is view minus flat, so a positive hold difference is the
    # margin by which the view reads better than the layout.
    header = f"{'group':<16} {'corner':<6} {'mode':<6} {'check':<6} {'view_ps':>9} {'flat_ps':>9} {'diff_ps':>9}"
    lines = [header, "-" * len(header)]
    for group, corner, mode, check, view_slack, flat_slack in rows:
        lines.append(f"{group:<16} {corner:<6} {mode:<6} {check:<6} {view_slack:9.1f} {flat_slack:9.1f} "
                     f"{view_slack - flat_slack:+9.1f}")

    # Integration keeps, per check and mode, the largest amount by which the
    # view reads better than flat, rounded up to half a picosecond.
    lines.append("")
    lines.append("Margins against the views, per check and mode:")
    for check in ("hold", "setup"):
        for mode in arguments.modes:
            selected = [row for row in rows if row[3] == check and row[2] == mode]
            better = [row for row in selected if row[4] > row[5]]
            if not better:
                lines.append(f"  {check:<5} {mode:<5}  the view never reads better than flat ({len(selected)} rows)")
                continue
            worst = max(better, key=lambda row: row[4] - row[5])
            margin = math.ceil(2 * (worst[4] - worst[5])) / 2
            groups = ", ".join(sorted({row[0] for row in better}))
            lines.append(f"  {check:<5} {mode:<5}  keep {margin:.1f} ps: the view reads better on {len(better)} of "
                         f"{len(selected)} rows, most in {worst[0]} at {worst[1]} ({groups})")
    flat_negative = [row for row in rows if row[5] < 0]
    lines.append(f"Boundary rows with negative flat slack: {len(flat_negative)}")

    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("Margins against the views, per check and mode:"):]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
