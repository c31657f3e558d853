#!/usr/bin/env python3
# ============================================================================
# bump_sites.py
# Top bump sites from the M8 and M9 straps
# ============================================================================

import argparse
import re
import sys

GRID_UM = 40.0
VSS_SHIFT_UM = 10.0
SITES_PER_LINE = 4

NET_HEADER = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


class SiteError(Exception):
    pass


# ----------------------------------------------------------------------------
# Straps from the DEF
# ----------------------------------------------------------------------------
def read_straps(path):
    units = None
    die = None
    straps = {}
    net = None
    inside = False
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                header = NET_HEADER.match(line)
                if header:
                    net = header.group(1)
                    continue
                stripe = STRIPE.search(line)
                if not stripe:
                    continue
                layer, width, x1, y1, x2, y2 = stripe.groups()
                width = int(width)
                if width == 0:
                    continue
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                straps.setdefault((net, layer), []).append((width, x1, y1, x2, y2))
    if units is None or die is None or not straps:
        raise SiteError(f"{path}: no units, die area or supply straps")
    return units, die, straps


# ----------------------------------------------------------------------------
# Crossings on the bump grid
# ----------------------------------------------------------------------------
# M9 straps run north, M8 straps east. A site is the centre of a crossing,
# and the square of the strap width around it must lie on both straps and
# inside the die.
def rail_straps(straps, net):
    verticals = [s for s in straps.get((net, "M9"), []) if s[1] == s[3]]
    horizontals = [s for s in straps.get((net, "M8"), []) if s[2] == s[4]]
    if not verticals or not horizontals:
        raise SiteError(f"{net}: no M9 or M8 straps")
    return verticals, horizontals


def rail_sites(straps, die, net, first_x, first_y, grid):
    verticals, horizontals = rail_straps(straps, net)

    sites = []
    for m8 in sorted(horizontals, key=lambda s: s[2]):
        y = m8[2]
        if (y - first_y) % grid or y < first_y:
            continue
        for m9 in sorted(verticals, key=lambda s: s[1]):
            x = m9[1]
            if (x - first_x) % grid or x < first_x:
                continue
            half = max(m9[0], m8[0]) // 2
            on_m9 = min(m9[2], m9[4]) <= y - half and y + half <= max(m9[2], m9[4])
            on_m8 = min(m8[1], m8[3]) <= x - half and x + half <= max(m8[1], m8[3])
            in_die = die[0] <= x - half and x + half <= die[2] and die[1] <= y - half and y + half <= die[3]
            if on_m9 and on_m8 and in_die:
                sites.append((x, y))
    if not sites:
        raise SiteError(f"{net}: no crossing on the grid")
    return sites


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def toml_list(net, sites, units):
    entries = [f'["M9", {microns(x, units)}, {microns(y, units)}]' for x, y in sites]
    lines = []
    for start in range(0, len(entries), SITES_PER_LINE):
        lines.append("    " + ", ".join(entries[start:start + SITES_PER_LINE]))
    return f"sources.{net} = [\n" + ",\n".join(lines) + "\n]"


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Bump sites of the top from its DEF")
    parser.add_argument("def_file", help="routed or power-grid DEF of dmp_top")
    parser.add_argument("--update", metavar="TOML", help="replace sources.VDD and sources.VSS in this file")
    arguments = parser.parse_args()

    try:
        units, die, straps = read_straps(arguments.def_file)
        grid = round(GRID_UM * units)
        shift = round(VSS_SHIFT_UM * units)
        verticals, horizontals = rail_straps(straps, "VDD")
        first_x = min(s[1] for s in verticals)
        first_y = min(s[2] for s in horizontals)
        lists = {
            "VDD": rail_sites(straps, die, "VDD", first_x, first_y, grid),
            "VSS": rail_sites(straps, die, "VSS", first_x + shift, first_y + shift, grid),
        }
    except (OSError, SiteError) as error:
        print(f"bump_sites: {error}", file=sys.stderr)
        return 1

    blocks = {net: toml_list(net, sites, units) for net, sites in lists.items()}
    for net, sites in lists.items():
        print(f"bump_sites: {net} {len(sites)} sites", file=sys.stderr)

    if not arguments.update:
        print("\n".join(blocks.values()))
        return 0

    with open(arguments.update) as channel:
        text = channel.read()
    for net, block in blocks.items():
        pattern = re.compile(rf"^sources\.{net} = \[.*?^\]", re.S | re.M)
        if not pattern.search(text):
            print(f"bump_sites: {arguments.update} has no sources.{net} list", file=sys.stderr)
            return 1
        text = pattern.sub(lambda _: block, text, count=1)
    with open(arguments.update, "w") as channel:
        channel.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
