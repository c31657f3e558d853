#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power of one level summed by unit
# ============================================================================

import argparse
import collections
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import CELL_HEADER, KIT_CELL, LibertyError, parse_cells, read_text  # noqa: E402

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
HOLD = re.compile(r"^hold([0-9]+|_fix_.+)$")
SPARE = re.compile(r"^spare_")
SCAN = re.compile(r"^scan_(lockup|out_gate)_[0-9]+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.DOTALL)
PORT_HEADER = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.DOTALL)

# Fixed groups, in the order in which an instance is claimed
MACROS = "macro"
PHYSICAL_GROUP = "fill, taps and decaps"
SPARES = "spares"
CLOCK = "clock network"
HOLD_GROUP = "hold-fix"
CONFIGURED = "configured macro power"
UNATTRIBUTED = "unattributed logic"


class BreakdownError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no file {path}")
    return path


# ----------------------------------------------------------------------------
# Sign-off figures and instance power
# ----------------------------------------------------------------------------
def read_figures(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise BreakdownError(f"{path}: header {header} is not {list(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if fields[0] in instances:
                raise BreakdownError(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Instances with their pin connections, port directions and bus widths."""
    with open(need_file(path)) as handle:
        text = handle.read()
    statements = text.split(";")
    widths = {}
    ports = {}
    instances = {}
    module = None
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module "):
            if module is not None:
                raise BreakdownError(f"{path}: more than one module")
            module = statement.split()[1]
            continue
        if statement.startswith("endmodule"):
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, _, high, low, names = match.groups()
            for name in (item.strip().lstrip("\\") for item in names.split(",")):
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = kind
            continue
        if statement.startswith("assign "):
            raise BreakdownError(f"{path}: assign statements are not read: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            raise BreakdownError(f"{path}: cannot parse statement {statement[:80]!r}")
        cell, name, body = match.groups()
        connections = {pin: expression for pin, expression in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, connections)
    if module is None:
        raise BreakdownError(f"{path}: no module")
    return module, instances, ports, widths


def bits_of(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression.strip("{}")
        return [bit for item in inner.split(",") for bit in bits_of(item, widths)]
    if re.fullmatch(r"\d+'[bB][01xz]+", expression):
        return [None]
    name = expression.lstrip("\\").strip()
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# ----------------------------------------------------------------------------
# Pin roles from Liberty
# ----------------------------------------------------------------------------
def macro_pins(text, wanted):
    """Output pins and buses of the macro cells that a Liberty file holds."""
    found = {}
    headers = list(CELL_HEADER.finditer(text))
    for index, header in enumerate(headers):
        if header.group(1) not in wanted:
            continue
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        outputs = set()
        for pin in PORT_HEADER.finditer(body):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", body[pin.end():])
            if direction and direction.group(1) == "output":
                outputs.add(pin.group(2))
        found[header.group(1)] = outputs
    return found


def cell_roles(cells, liberty_files):
    """Output pins, clock pins and the kind of every cell in the netlist."""
    reference = {cell: KIT_CELL.match(cell).group(1) + "_ASAP7_75t_R" for cell in cells
                 if KIT_CELL.match(cell) and not PHYSICAL.match(cell)}
    macros = {cell for cell in cells if not KIT_CELL.match(cell)}
    parsed = {}
    outputs = {}
    for path in liberty_files:
        text = read_text(need_file(path))
        parsed.update(parse_cells(text, set(reference.values())))
        outputs.update(macro_pins(text, macros))
    roles = {}
    for cell, name in reference.items():
        if name not in parsed:
            raise BreakdownError(f"cell {cell} is not in the Liberty files")
        pins = parsed[name]["pins"]
        roles[cell] = {
            "outputs": {pin for pin, attributes in pins.items() if attributes.get("direction") == "output"},
            "clocks": {pin for pin, attributes in pins.items()
                       if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true"},
            "sequential": bool(parsed[name]["storage"]),
            "gate": parsed[name]["gating"] is not None,
            "macro": False,
        }
    for cell in macros:
        if cell not in outputs:
            raise BreakdownError(f"macro {cell} is not in the Liberty files")
        roles[cell] = {"outputs": outputs[cell], "clocks": set(), "sequential": True, "gate": False, "macro": True}
    return roles


# ----------------------------------------------------------------------------
# Groups and units
# ----------------------------------------------------------------------------
def unit_of_name(name, level):
    if SCAN.match(name):
        return "scan"
    if "." in name:
        return name.split(".", 1)[0]
    if "$_" in name:
        return f"{level} own registers"
    return None


def breakdown(level, instances, power, roles, clock_ports, used_spares):
    nets = collections.defaultdict(lambda: {"driver": [], "loads": []})
    _, cells, ports, widths = instances
    for name, (cell, connections) in cells.items():
        role = roles.get(cell)
        for pin, expression in connections.items():
            for bit in bits_of(expression, widths):
                if bit is None or role is None:
                    continue
                if pin in role["outputs"]:
                    nets[bit]["driver"].append((name, pin))
                else:
                    nets[bit]["loads"].append((name, pin))
    for port, direction in ports.items():
        for bit in bits_of(port, widths):
            nets[bit]["driver" if direction == "input" else "loads"].append((None, port))

    group = {}
    for name, (cell, _) in cells.items():
        if cell not in roles:
            continue
        if roles[cell]["macro"]:
            group[name] = f"{MACROS} {cell}"
        elif SPARE.match(name) and name not in used_spares:
            group[name] = SPARES
    for name, (cell, _) in power.items():
        if PHYSICAL.match(cell):
            group[name] = PHYSICAL_GROUP

    # Clock network, forward from the clock ports through combinational
    # cells and through clock gates from their clock pin
    outputs_of = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        role = roles.get(cell)
        if role is None:
            continue
        for pin, expression in connections.items():
            if pin in role["outputs"]:
                outputs_of[name].extend(bit for bit in bits_of(expression, widths) if bit)
    frontier = [bit for port in ports if ports[port] == "input" and any(fnmatch.fnmatch(port, pattern) for pattern in clock_ports)
                for bit in bits_of(port, widths)]
    if not frontier:
        raise BreakdownError(f"no input port matches {' '.join(clock_ports)}")
    seen = set(frontier)
    while frontier:
        bit = frontier.pop()
        for name, pin in nets[bit]["loads"]:
            if name is None or name in group:
                continue
            role = roles.get(cells[name][0])
            if role is None or role["sequential"] or (role["gate"] and pin not in role["clocks"]):
                continue
            group[name] = CLOCK
            for output in outputs_of[name]:
                if output not in seen:
                    seen.add(output)
                    frontier.append(output)

    for name in cells:
        if name not in group and HOLD.match(name):
            group[name] = HOLD_GROUP

    # Named units: registers, clock gates and ties keep their unit's prefix
    unit = {}
    for name in cells:
        named = unit_of_name(name, level)
        if named is not None and not SPARE.match(name):
            unit[name] = named

    # Anonymous logic goes to the units whose registers it feeds, else to
    # those that feed it, in equal parts. Hold-fix cells are passed through.
    anonymous = {name for name in cells if name not in group and name not in unit}
    passable = anonymous | {name for name, kind in group.items() if kind == HOLD_GROUP}
    inputs_of = collections.defaultdict(list)
    for name in passable:
        cell, connections = cells[name]
        role = roles[cell]
        for pin, expression in connections.items():
            if pin not in role["outputs"]:
                inputs_of[name].extend(bit for bit in bits_of(expression, widths) if bit)

    def spread(seeds, backward):
        reached = collections.defaultdict(set)
        for label, bits in seeds.items():
            frontier = list(bits)
            seen_bits = set(frontier)
            while frontier:
                bit = frontier.pop()
                for name, _ in nets[bit]["driver" if backward else "loads"]:
                    if name is None or name not in passable or label in reached[name]:
                        continue
                    reached[name].add(label)
                    for following in (inputs_of if backward else outputs_of)[name]:
                        if following not in seen_bits:
                            seen_bits.add(following)
                            frontier.append(following)
        return reached

    endpoints = collections.defaultdict(set)
    startpoints = collections.defaultdict(set)
    for name, label in unit.items():
        cell, connections = cells[name]
        role = roles.get(cell)
        for pin, expression in connections.items():
            for bit in bits_of(expression, widths):
                if bit is None:
                    continue
                if role is not None and pin in role["outputs"]:
                    startpoints[label].add(bit)
                else:
                    endpoints[label].add(bit)
    for name, kind in group.items():
        if kind.startswith(MACROS):
            label = name.split(".", 1)[0] if "." in name else f"{name} outputs"
            cell, connections = cells[name]
            for pin, expression in connections.items():
                if pin in roles[cell]["outputs"]:
                    startpoints[label].update(bit for bit in bits_of(expression, widths) if bit)
    for port, direction in ports.items():
        if direction == "input":
            startpoints["ports"].update(bits_of(port, widths))

    fed = spread(endpoints, backward=True)
    feeding = spread(startpoints, backward=False)
    for name in anonymous:
        labels = fed.get(name) or feeding.get(name)
        unit[name] = sorted(labels) if labels else [UNATTRIBUTED]

    # Sums
    sums = collections.OrderedDict()

    def add(label, kind, values, register, share=1.0):
        entry = sums.setdefault(label, {"kind": kind, "cells": 0.0, "registers": 0.0, "values": [0.0, 0.0, 0.0, 0.0]})
        entry["cells"] += share
        if register:
            entry["registers"] += values[3] * share
        for index, value in enumerate(values):
            entry["values"][index] += value * share

    missing = [name for name in cells if name not in power]
    if missing:
        raise BreakdownError(f"{len(missing)} netlist instances have no power line, {missing[0]} first")
    for name, (cell, values) in power.items():
        role = roles.get(cell)
        register = role is not None and role["sequential"] and not role["macro"]
        if name in group:
            add(group[name], "group", values, register)
        elif name in unit:
            labels = unit[name] if isinstance(unit[name], list) else [unit[name]]
            for label in labels:
                add(label, "unit", values, register, 1.0 / len(labels))
        else:
            raise BreakdownError(f"instance {name} of instances.tsv is not in the netlist")
    return sums


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_tables(level, folder, figures, sums, prefix):
    listed = sum(entry["values"][3] for entry in sums.values())
    parts = sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(listed - parts) > max(0.001, 1e-4 * parts):
        raise BreakdownError(f"instances.tsv sums to {listed:.4f} mW, the figures' internal, switching and "
                             f"leakage to {parts:.4f} mW")
    configured = figures["power_mw"] - listed
    macro_listed = sum(entry["values"][3] for label, entry in sums.items() if label.startswith(MACROS))
    if abs(figures["macro_power_mw"] - macro_listed - configured) > 0.001:
        raise BreakdownError(f"power_mw exceeds instances.tsv by {configured:.4f} mW, but macro_power_mw exceeds "
                             f"its macros by {figures['macro_power_mw'] - macro_listed:.4f} mW")
    if configured > 0.0005:
        sums[CONFIGURED] = {"kind": "group", "cells": 0, "registers": 0.0, "values": [0.0, 0.0, 0.0, configured]}

    total = figures["power_mw"]
    units = sorted((label for label, entry in sums.items() if entry["kind"] == "unit"),
                   key=lambda label: -sums[label]["values"][3])
    macros = sorted(label for label in sums if label.startswith(MACROS))
    groups = [label for label in (CLOCK, HOLD_GROUP, SPARES, *macros, CONFIGURED, PHYSICAL_GROUP) if label in sums]
    order = units + groups

    lines = [f"{level}: sign-off power by unit, {folder}", ""]
    lines.append("Figures of report.json, mW")
    for name in FIGURES:
        lines.append(f"  {name:<26} {figures[name]:10.4f}")
    lines.append("")
    header = (f"{'unit or group':<32} {'kind':<6} {'cells':>9} {'internal':>10} {'switching':>10} {'leakage':>10} "
              f"{'total':>10} {'share':>7} {'registers':>10}")
    lines.append(header)
    lines.append("-" * len(header))
    csv = ["name,kind,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,registers_mw"]
    for label in order:
        entry = sums[label]
        internal, switching, leakage, power = entry["values"]
        share = 100.0 * power / total
        lines.append(f"{label:<32} {entry['kind']:<6} {entry['cells']:9.1f} {internal:10.4f} {switching:10.4f} "
                     f"{leakage:10.4f} {power:10.4f} {share:6.2f}% {entry['registers']:10.4f}")
        csv.append(f"{label},{entry['kind']},{entry['cells']:.1f},{internal:.6f},{switching:.6f},{leakage:.6f},"
                   f"{power:.6f},{share:.3f},{entry['registers']:.6f}")
    lines.append("-" * len(header))
    summed = sum(sums[label]["values"][3] for label in order)
    lines.append(f"{'sum':<32} {'':<6} {'':>9} {'':>10} {'':>10} {'':>10} {summed:10.4f} {100.0 * summed / total:6.2f}%")
    clock = sums.get(CLOCK, {"values": [0.0] * 4})["values"][3]
    lines.append("")
    lines.append(f"Clock network traced from the clock ports: {clock:.4f} mW, against clock_power_mw "
                 f"{figures['clock_power_mw']:.4f} mW.")
    lines.append("Logic without a register name is shared equally among the units whose registers it feeds, "
                 "else among those that feed it. Column registers holds the flip-flops' and latches' part.")
    with open(prefix + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(prefix + ".csv", "w") as handle:
        handle.write("\n".join(csv) + "\n")
    return lines, summed, total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off power run's instances.tsv by unit.")
    parser.add_argument("folder", help="output folder of a sign-off power run")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the kit cells, one threshold voltage")
    parser.add_argument("--netlist", help="the level's netlist; default: layout/final.v of the folder")
    parser.add_argument("--clock-ports", nargs="+", default=["*clk*"])
    parser.add_argument("--spares-used", help="spares that a functional change took over, one per line")
    parser.add_argument("--out", required=True, help="prefix of the .txt and .csv tables")
    arguments = parser.parse_args()

    folder = arguments.folder
    try:
        figures = read_figures(folder)
        power = read_instances(folder)
        netlist = read_netlist(arguments.netlist or os.path.join(folder, "layout", "final.v"))
        level = netlist[0]
        used = set()
        if arguments.spares_used:
            with open(need_file(arguments.spares_used)) as handle:
                for number, line in enumerate(handle, 1):
                    line = line.strip()
                    if not line or line.startswith("#"):
                        continue
                    fields = line.split()
                    if len(fields) != 3 or not SPARE.match(fields[0]):
                        raise BreakdownError(f"{arguments.spares_used}:{number}: cannot parse {line!r}")
                    used.add(fields[0])
        roles = cell_roles({cell for cell, _ in netlist[1].values()}, arguments.liberty)
        sums = breakdown(level, netlist, power, roles, arguments.clock_ports, used)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        lines, summed, total = write_tables(level, folder, figures, sums, arguments.out)
    except (BreakdownError, LibertyError, OSError) as error:
        print(f"FAIL power_breakdown: {error}")
        return 1

    print("\n".join(lines))
    print(f"PASS power_breakdown {level}: {summed:.4f} of {total:.4f} mW placed in units and groups, "
          f"tables {arguments.out}.txt and .csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
