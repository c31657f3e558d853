#!/usr/bin/env python3
# ============================================================================
# view_label.py
# Level name in the header of a hand-off view
# ============================================================================

import argparse
import os
import pathlib
import shutil
import struct
import sys

COMMENTS = {
    ".def": ("# ", ""),
    ".lef": ("# ", ""),
    ".lib": ("/* ", " */"),
    ".v": ("// ", ""),
    ".sdc": ("# ", ""),
    ".spef": ("// ", ""),
}

GDS_LIBNAME = 0x02
GDS_ASCII = 0x06


def label_gds(source, target, level):
    # Only the LIBNAME record changes. Every other record, the zero dates and
    # the structure names among them, is copied byte for byte.
    name = level.encode("ascii")
    if len(name) % 2:
        name += b"\0"
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while True:
            header = reader.read(4)
            if len(header) < 4:
                raise ValueError(f"{source}: no LIBNAME record")
            size, kind, _ = struct.unpack(">HBB", header)
            body = reader.read(size - 4)
            if kind == GDS_LIBNAME:
                writer.write(struct.pack(">HBB", len(name) + 4, GDS_LIBNAME, GDS_ASCII) + name)
                break
            writer.write(header + body)
        shutil.copyfileobj(reader, writer, 1 << 24)


def label_text(source, target, line):
    # SPEF must open with its *SPEF line, so its comment follows that line.
    with open(source, "rb") as reader, open(target, "wb") as writer:
        if source.suffix == ".spef":
            writer.write(reader.readline())
        writer.write(line.encode() + b"\n")
        shutil.copyfileobj(reader, writer, 1 << 24)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--note", required=True)
    parser.add_argument("--out", help="labelled copy of the single input, else each input is labelled in place")
    parser.add_argument("inputs", nargs="+")
    arguments = parser.parse_args()

    if arguments.out and len(arguments.inputs) != 1:
        print("view_label: --out takes one input")
        return 1

    for name in arguments.inputs:
        source = pathlib.Path(name)
        target = pathlib.Path(arguments.out) if arguments.out else source
        temporary = target.with_name(target.name + ".label")
        try:
            if source.suffix == ".gds":
                label_gds(source, temporary, arguments.level)
            elif source.suffix in COMMENTS:
                opening, closing = COMMENTS[source.suffix]
                label_text(source, temporary, f"{opening}{arguments.level}: {arguments.note}{closing}")
            else:
                print(f"view_label: no header syntax for {source}")
                return 1
        except (OSError, ValueError) as error:
            temporary.unlink(missing_ok=True)
            print(f"view_label: {error}")
            return 1
        os.replace(temporary, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
