#!/usr/bin/env python3
# ============================================================================
# views_level_check.py
# Level names in the views of a derivative
# ============================================================================

import argparse
import pathlib
import re
import struct
import sys

COMMENTS = {
    ".def": r"#",
    ".lef": r"#",
    ".lib": r"/\*",
    ".v": r"//",
    ".sdc": r"#",
    ".spef": r"//",
}
VIEW_SUFFIXES = set(COMMENTS) | {".gds"}
HEADER_LINES = 5


def gds_library(path):
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if len(header) < 4:
                return None
            size, kind, _ = struct.unpack(">HBB", header)
            if size < 4:
                return None
            body = handle.read(size - 4)
            if kind == 0x02:
                return body.rstrip(b"\0").decode("ascii", "replace")


def header_names(path, level):
    pattern = re.compile(rf"^\s*{COMMENTS[path.suffix]}.*(?<![\w]){re.escape(level)}(?![\w])")
    with open(path, "r", errors="replace") as handle:
        for _ in range(HEADER_LINES):
            line = handle.readline()
            if pattern.search(line):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True, help="names that begin the views' file names")
    parser.add_argument("--views", required=True, help="folder of the views, every one of which is checked")
    parser.add_argument("files", nargs="+", help="views that must be present")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    label = f"views_level {views}"
    faults = []

    # Every view in the folder, so that one named as the block's is found too
    found = set()
    if views.is_dir():
        found = {path for path in views.iterdir() if path.is_file() and path.suffix in VIEW_SUFFIXES}
    for name in sorted(set(arguments.files)):
        path = pathlib.Path(name)
        if path.is_file():
            found.add(path)
        else:
            faults.append(f"{name}: missing")
    if not found:
        print(f"FAIL {label}: cannot run: no view in the folder")
        return 1

    levels = sorted(arguments.levels, key=len, reverse=True)
    for path in sorted(found):
        level = next((name for name in levels if re.match(rf"{re.escape(name)}[._]", path.name)), None)
        if level is None:
            faults.append(f"{path.name}: the file name holds no level name ({', '.join(arguments.levels)})")
            continue
        if path.suffix == ".gds":
            library = gds_library(path)
            if library != level:
                faults.append(f"{path.name}: GDS library name {library}, not {level}")
        elif not header_names(path, level):
            faults.append(f"{path.name}: no comment naming {level} in the first {HEADER_LINES} lines")

    for fault in faults:
        print(f"views_level: {fault}")
    if faults:
        print(f"FAIL {label}: {len(faults)} of {len(found)} views do not name their level")
        return 1
    print(f"PASS {label}: {len(found)} views name their level in file name and header")
    return 0


if __name__ == "__main__":
    sys.exit(main())
