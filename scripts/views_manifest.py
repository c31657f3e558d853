#!/usr/bin/env python3
# ============================================================================
# views_manifest.py
# Manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

KINDS = {
    ".gds": "layout",
    ".def": "routed DEF",
    ".lef": "abstract",
    ".lib": "timing view",
    ".v": "gate netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".txt": "report",
}


def commit():
    described = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                               capture_output=True, text=True)
    return described.stdout.strip() or "unknown"


def stamp(path):
    # The first line of a final stamp hashes the routed database's inputs
    try:
        return pathlib.Path(path).read_text().split()[0][:12]
    except (OSError, IndexError):
        return "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--part-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--part-stamp", required=True)
    parser.add_argument("--top-stamp", required=True)
    parser.add_argument("--grade", help="name of a speed grade, whose views replace the block's")
    parser.add_argument("--derivative", help="name of a derivative, whose views keep the block's cell names")
    parser.add_argument("--revision", help="name of a revision of the block, whose views replace the block's")
    parser.add_argument("--levels", nargs=2, default=["dmp_part", "dmp_top"], help="partition and top, as the files are named")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    part, top = arguments.levels
    runs = {
        part: f"{arguments.part_run} (stamp {stamp(arguments.part_stamp)})",
        top: f"{arguments.top_run} (stamp {stamp(arguments.top_stamp)})",
    }
    runs["both"] = f"{runs[part]}, {runs[top]}"
    revision = commit()

    rows = []
    for path in sorted(views.rglob("*")):
        if not path.is_file() or path.suffix not in KINDS or path.name == "MANIFEST.txt":
            continue
        relative = path.relative_to(views)
        if relative.parts[0] in ("logs", "sdc"):
            continue
        level = next((name for name in (part, top) if path.name.startswith(name)), "both")
        built = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        digest = hashlib.md5(path.read_bytes()).hexdigest()
        rows.append((str(relative), level, KINDS[path.suffix], path.stat().st_size, digest, built, revision, runs[level]))

    if not rows:
        print(f"FAIL views_manifest: no views in {views}")
        return 1

    width = max(len(row[0]) for row in rows)
    level_width = max(8, len(part), len(top))
    title = "Offshore-DMP hand-off views"
    if arguments.grade:
        title += f", {arguments.grade} grade"
    if arguments.derivative:
        title += f", {arguments.derivative} derivative"
    if arguments.revision:
        title += f", {arguments.revision} revision"
    lines = [title, ""]
    if arguments.grade:
        lines += [
            "The grade replaces the 1.125 GHz block in place. The LEF of each level",
            "is the block's (make dropin-check compares them), so the outlines, pins,",
            "grid and bumps stay. Every other view differs from the block's and must",
            "be swapped with it: the GDS, netlist, Liberty, SPEF and the SDC of each",
            "mode, whose core_clk and the bounds that follow it are the grade's.",
            "",
        ]
        kinds_kept = {"abstract"}
    if arguments.revision:
        lines += [
            f"The {arguments.revision} revision replaces the 1.125 GHz block in place. The",
            "LEF of each level is the block's (make dropin-check compares them), so",
            "the outlines, pins, grid and bumps stay. The partition is the block's",
            "layout, so its views equal the block's by their MD5 sums. The top's",
            "GDS, netlist, Liberty, SPEF and the SDC of each mode differ from the",
            "block's and must be swapped with them: its macros take their clocks",
            "through clock gates of their own. The clocks and bounds are the block's.",
            "",
        ]
        kinds_kept = {"abstract"}
    if arguments.derivative:
        lines += [
            f"The derivative's levels are {part} and {top}. Their cells",
            "and modules keep the block's names (dmp_part, dmp_top), so every file",
            "names its level in its file name and in a comment near its top, and",
            "each GDS in its library name. A library holds the partition of either",
            "the block or the derivative, so these views must not be loaded with",
            "the block's.",
            "",
        ]
    lines += [
        "The extraction rules of the ASAP7 platform hold one RC set, so the SPEF",
        "of each corner is the same extraction, written once a corner.",
        "The SDC files are written per mode and corner, because each port delay",
        "is resolved to a number that holds that corner's clock arrival.",
        "The GDS files carry zero dates in their library and structure records,",
        "so a rebuild of the same layout gives the same file, and every view,",
        "the GDS among them, is compared with a release by its MD5 below.",
        "",
        f"{'file':<{width}}  {'level':<{level_width}}  {'kind':<12}  {'bytes':>11}  {'md5':<32}  {'built':<16}  {'commit':<20}  run",
    ]
    for name, level, kind, size, digest, built, revision, run in rows:
        line = f"{name:<{width}}  {level:<{level_width}}  {kind:<12}  {size:>11}  {digest:<32}  {built:<16}  {revision:<20}  {run}"
        if (arguments.grade or arguments.revision) and kind != "report":
            line += ", same as the block's" if kind in kinds_kept else ", swap for the block's"
        lines.append(line)
    (views / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"views_manifest: {len(rows)} files in {views}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
