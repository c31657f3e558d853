#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Power of the final top netlist from its own activity
# ============================================================================
#
# Reads: the top's and the partition's final netlists, the TT Liberty of
# every threshold voltage and of the macros, the constraints of mode func,
# and the typical parasitics that a sign-off power run extracted for each
# level. The activity comes either from an idle run of the netlist in the
# simulator (tests/idle/idle_top_tb.sv, nets of the top and of each
# partition over a window of core_clk cycles) or from the activity files of
# sign-off power runs (the top's, and the partition's for all four
# partitions), which checks the method against the workload.
#
# Leaves out: glitches, since the cell models have no delay and every net
# changes at most once per event; the power of the memory arrays beyond
# their Liberty views, which are typical only, so the macro figure is an
# estimate; the supply network and pads. The configured power of each macro
# instance (the sign-off configuration's [power] macro_mw) is added to the
# macro group and to the total, as sign-off adds it.

import argparse
import os
import re
import subprocess
import sys
import tomllib

WINDOW_LINE = re.compile(r"^IDLE window ([0-9.]+) ([0-9.]+) ns")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
SIGNOFF_ACTIVITY = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
MACRO_CELL = re.compile(r"^\s*(fakeram_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
INSTANCE_HEADER = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


class PowerError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise PowerError(f"no file {path}")
    return path


# ----------------------------------------------------------------------------
# Configured macro power
# ----------------------------------------------------------------------------
def configured_macro_mw(path):
    """[power] macro_mw of a sign-off configuration, its includes first."""
    with open(need_file(path), "rb") as handle:
        try:
            data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{path}: {error}")
    values = {}
    if "include" in data:
        values.update(configured_macro_mw(data["include"]))
    values.update(data.get("power", {}).get("macro_mw", {}))
    return values


# ----------------------------------------------------------------------------
# Netlists without physical cells
# ----------------------------------------------------------------------------
# Fill, tap and decap cells have no pins and no Liberty. Taking them out
# saves the timer about two million black boxes.
def strip_netlist(source, target):
    kept = 0
    dropped = 0
    with open(need_file(source)) as reader, open(target, "w") as writer:
        for line in reader:
            if PHYSICAL_CELL.match(line):
                dropped += 1
                continue
            writer.write(line)
            kept += 1
    if kept == 0:
        raise PowerError(f"{source} is empty")
    return dropped


def macro_counts(netlist):
    with open(need_file(netlist)) as handle:
        text = handle.read()
    counts = {}
    for match in MACRO_CELL.finditer(text):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# ----------------------------------------------------------------------------
# Idle run in the simulator
# ----------------------------------------------------------------------------
# Every register and latch of the cell models starts at a random value, as
# the silicon does at power-up. Left unknown, the datapath registers that no
# reset reaches would hide whatever toggles behind them.
def random_start(models):
    with open(models) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*)reg (\w+);$", r"\1reg \2;\n\1initial \2 = $urandom % 2;", text, flags=re.MULTILINE)
    if count == 0:
        raise PowerError(f"{models} holds no register")
    with open(models, "w") as handle:
        handle.write(text)


def run_idle(arguments, netlists):
    simulation = os.path.join(arguments.out, "simulation")
    os.makedirs(simulation, exist_ok=True)
    cells = os.path.join(arguments.out, "cells.v")
    command = [sys.executable, arguments.cell_models, "--liberty", *arguments.model_liberty, "--out", cells, *netlists]
    if subprocess.run(command).returncode != 0:
        raise PowerError("cell models could not be written")
    random_start(cells)

    files = os.path.join(simulation, "files.f")
    sources = [*netlists, cells, *arguments.memory_models, arguments.bench]
    with open(files, "w") as handle:
        handle.write("".join(os.path.abspath(need_file(path)) + "\n" for path in sources))

    log = os.path.join(simulation, "sim.log")
    dump = "idle.vcd"
    command = [arguments.simulator, simulation, "idle_top_tb", files, f"+cycles={arguments.cycles}", f"+dump={dump}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    with open(log) as handle:
        text = handle.read()
    window = None
    for line in text.splitlines():
        match = WINDOW_LINE.match(line)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if status != 0 or "\nPASS idle:" not in "\n" + text or "FAIL idle" in text or window is None:
        raise PowerError(f"idle run failed (exit {status}), see {log}")
    return os.path.join(simulation, dump), window


# ----------------------------------------------------------------------------
# Activity of each net over the window
# ----------------------------------------------------------------------------
def vcd_activity(path, window, target):
    """Toggle density and duty of every bit that the dump holds, by net."""
    start_ns, end_ns = window
    scale_ns = None
    scopes = []
    names = {}
    widths = {}
    state = {}
    toggles = {}
    high_ps = {}
    since = {}
    time_ps = None
    start_ps = None
    end_ps = None

    def change(code, value):
        bits = widths[code]
        if len(value) < bits:
            pad = value[0] if value[0] in "xz" else "0"
            value = pad * (bits - len(value)) + value
        previous = state[code]
        for index, bit in enumerate(value[-bits:]):
            old = previous[index]
            if bit == old:
                continue
            if old == "1":
                high_ps[code][index] += time_ps - since[code][index]
            if bit in "01" and old in "01":
                toggles[code][index] += 1
            since[code][index] = time_ps
        state[code] = list(value[-bits:])

    with open(need_file(path)) as handle:
        header = True
        pending = []
        for line in handle:
            if header:
                pending.append(line)
                if "$end" not in line:
                    continue
                text = " ".join(part.strip() for part in pending)
                pending = []
                words = text.split()
                if words[0] == "$timescale":
                    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
                    if not match:
                        raise PowerError(f"{path}: unknown timescale {text}")
                    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                    scale_ns = int(match.group(1)) * unit
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    width = int(words[2])
                    code = words[3]
                    reference = words[4:-1]
                    base = reference[0].lstrip("\\")
                    if len(scopes) < 2:
                        raise PowerError(f"{path}: variable {base} outside the design")
                    prefix = "/".join(scopes[2:])
                    full = f"{prefix}/{base}" if prefix else base
                    if width == 1:
                        bit_names = [full]
                    else:
                        match = re.fullmatch(r"\[(\d+):(\d+)\]", "".join(reference[1:]))
                        if not match:
                            raise PowerError(f"{path}: vector {full} has no range")
                        high, low = int(match.group(1)), int(match.group(2))
                        step = -1 if high >= low else 1
                        bit_names = [f"{full}[{bit}]" for bit in range(high, low + step, step)]
                    if code in widths and widths[code] != width:
                        raise PowerError(f"{path}: code {code} has two widths")
                    widths[code] = width
                    names.setdefault(code, []).append(bit_names)
                elif words[0] == "$enddefinitions":
                    if scale_ns is None:
                        raise PowerError(f"{path}: no timescale")
                    header = False
                    start_ps = round(start_ns / scale_ns)
                    end_ps = round(end_ns / scale_ns)
                    for code, bits in widths.items():
                        state[code] = ["x"] * bits
                        toggles[code] = [0] * bits
                        high_ps[code] = [0] * bits
                        since[code] = [start_ps] * bits
                continue

            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time_ps = int(line[1:])
                if time_ps > end_ps:
                    break
                continue
            if time_ps is None:
                raise PowerError(f"{path}: value before the first time")
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "rR":
                raise PowerError(f"{path}: real variable {line}")
            else:
                value, code = line[0], line[1:]
            if code not in widths:
                raise PowerError(f"{path}: unknown code {code}")
            change(code, value.lower())

    if header or time_ps is None:
        raise PowerError(f"{path}: dump holds no values")
    # The window ends on a core_clk edge, which the dump holds.
    if time_ps < end_ps:
        raise PowerError(f"{path}: dump ends at {time_ps * scale_ns:.3f} ns, before the window's end")

    # Values before the window's start count from its start, and a bit that
    # stays unknown throughout counts as quiet and half high.
    seconds = (end_ps - start_ps) * scale_ns * 1e-9
    lines = 0
    unknown = 0
    with open(target, "w") as handle:
        handle.write(f"# nets of {path}, {start_ns:.3f} to {end_ns:.3f} ns\n")
        for code, aliases in names.items():
            for index in range(widths[code]):
                bit = state[code][index]
                high = high_ps[code][index]
                if bit == "1":
                    high += end_ps - max(since[code][index], start_ps)
                if bit in "xz" and toggles[code][index] == 0 and high == 0:
                    unknown += 1
                    duty = 0.5
                else:
                    duty = high / (end_ps - start_ps)
                density = toggles[code][index] / seconds
                for bit_names in aliases:
                    handle.write(f"net\t{bit_names[index]}\t{density:.6g}\t{duty:.6g}\n")
                    lines += 1
    return lines, unknown


# ----------------------------------------------------------------------------
# Activity of sign-off's workload runs
# ----------------------------------------------------------------------------
def signoff_activity(top_file, part_file, partitions, target):
    lines = 0

    def read(path):
        entries = []
        with open(need_file(path)) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = SIGNOFF_ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    raise PowerError(f"{path}:{number}: cannot parse {line.strip()}")
                entries.append((match.group(1).replace("\\", ""), match.group(2), match.group(3)))
        if not entries:
            raise PowerError(f"{path} holds no activity")
        return entries

    top = read(top_file)
    part = read(part_file)
    with open(target, "w") as handle:
        handle.write(f"# pins of {top_file}, and of {part_file} in each partition\n")
        for name, density, duty in top:
            handle.write(f"pin\t{name}\t{density}\t{duty}\n")
            lines += 1
        for partition in partitions:
            for name, density, duty in part:
                handle.write(f"pin\t{partition}.{name}\t{density}\t{duty}\n")
                lines += 1
    return lines


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def read_groups(path):
    groups = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = GROUP_LINE.match(line)
            if match:
                try:
                    groups[match.group(1)] = [float(match.group(index)) * 1e3 for index in range(2, 6)]
                except ValueError:
                    raise PowerError(f"{path}: cannot parse {line.strip()}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)} line")
    return groups


def instance_cells(netlist, prefixes):
    with open(need_file(netlist)) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE_HEADER.finditer(text):
        for prefix in prefixes:
            cells[prefix + match.group(2).lstrip("\\")] = match.group(1)
    return cells


def write_instances(report, netlist_cells, target):
    count = 0
    with open(need_file(report)) as reader, open(target, "w") as writer:
        writer.write("instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        body = False
        for line in reader:
            if line.startswith("----"):
                body = True
                continue
            if not body or not line.strip():
                continue
            match = INSTANCE_LINE.match(line)
            if not match:
                raise PowerError(f"{report}: cannot parse {line.strip()}")
            values = [float(match.group(index)) * 1e3 for index in range(1, 5)]
            name = match.group(5)
            writer.write(f"{name}\t{netlist_cells.get(name, '-')}\t" + "\t".join(f"{value:.9g}" for value in values) + "\n")
            count += 1
    if count == 0:
        raise PowerError(f"{report} lists no instance")
    return count


def write_table(groups, macro_mw, macro_added, target, title):
    rows = []
    total = groups["Total"][3] + macro_added
    rows.append(f"{title}")
    rows.append("")
    rows.append(f"{'group':<28} {'internal_mw':>12} {'switching_mw':>12} {'leakage_mw':>12} {'total_mw':>12} {'share':>7}")
    for group in GROUPS:
        internal, switching, leakage, power = groups[group]
        if group == "Macro":
            power += macro_added
        if group == "Total":
            power = total
        rows.append(f"{group.lower():<28} {internal:12.4f} {switching:12.4f} {leakage:12.4f} {power:12.4f} "
                    f"{100.0 * power / total:6.2f}%")
    rows.append("")
    for name, (count, each) in sorted(macro_mw.items()):
        rows.append(f"configured macro power: {count} x {name} at {each:g} mW = {count * each:.3f} mW "
                    f"(in macro and total)")
    with open(target, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power of the flat top, idle or from sign-off's workload activity.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="TT Liberty of every cell and macro")
    parser.add_argument("--signoff-config", help="sign-off configuration whose [power] macro_mw is added")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="CELL=MW added to each instance, beyond the configuration's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--power-script", default="scripts/power_flat.tcl")
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--label", default="dmp_top")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--idle", action="store_true", help="run the idle bench on the netlists")
    source.add_argument("--signoff-activity", nargs=2, metavar=("TOP", "PART"),
                        help="activity files of the top's and the partition's sign-off power runs")
    parser.add_argument("--bench", default="tests/idle/idle_top_tb.sv")
    parser.add_argument("--memory-models", nargs="*", default=[])
    parser.add_argument("--model-liberty", nargs="*", default=[], help="Liberty of one threshold voltage for the cell models")
    parser.add_argument("--cell-models", default="scripts/cell_models.py")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--cycles", type=int, default=4000)
    arguments = parser.parse_args()

    mode = "idle" if arguments.idle else "workload"
    label = f"{arguments.label} {mode}"
    try:
        os.makedirs(arguments.out, exist_ok=True)
        configured = configured_macro_mw(arguments.signoff_config) if arguments.signoff_config else {}
        for item in arguments.macro_mw:
            name, equals, value = item.partition("=")
            if not equals:
                raise PowerError(f"--macro-mw {item} is not CELL=MW")
            configured[name] = float(value)
        macro_mw = {}
        counts = macro_counts(arguments.top_netlist)
        for name, value in configured.items():
            if counts.get(name, 0) == 0:
                raise PowerError(f"macro_mw names {name}, which the top netlist does not use")
            macro_mw[name] = (counts[name], float(value))
        macro_added = sum(count * each for count, each in macro_mw.values())

        netlists = [os.path.abspath(need_file(arguments.top_netlist)), os.path.abspath(need_file(arguments.part_netlist))]
        activity = os.path.join(arguments.out, "activity.tsv")
        if arguments.idle:
            if not arguments.model_liberty or not arguments.memory_models:
                raise PowerError("--idle needs --model-liberty and --memory-models")
            dump, window = run_idle(arguments, netlists)
            lines, unknown = vcd_activity(dump, window, activity)
            print(f"NOTE idle_power {label}: window {window[0]:.3f} to {window[1]:.3f} ns, "
                  f"{lines} net bits, {unknown} unknown throughout")
        else:
            lines = signoff_activity(*arguments.signoff_activity, PARTITIONS, activity)
            print(f"NOTE idle_power {label}: {lines} pin activities from sign-off")

        stripped = []
        for netlist in netlists:
            target = os.path.join(arguments.out, os.path.basename(os.path.dirname(netlist)) + "." + os.path.basename(netlist))
            dropped = strip_netlist(netlist, target)
            stripped.append(target)
            print(f"NOTE idle_power {label}: {dropped} fill, tap and decap cells left out of {netlist}")

        environment = dict(os.environ)
        environment.update({
            "POWER_OUT": os.path.join(arguments.out, "power"),
            "POWER_LABEL": label,
            "POWER_TOP_NETLIST": stripped[0],
            "POWER_PART_NETLIST": stripped[1],
            "POWER_TOP_SPEF": os.path.abspath(need_file(arguments.top_spef)),
            "POWER_PART_SPEF": os.path.abspath(need_file(arguments.part_spef)),
            "POWER_SDC": os.path.abspath(need_file(arguments.sdc)),
            "POWER_ACTIVITY": os.path.abspath(activity),
            "POWER_LIBERTY": " ".join(os.path.abspath(need_file(path)) for path in arguments.liberty),
        })
        log = os.path.join(arguments.out, "power.log")
        with open(log, "w") as handle:
            status = subprocess.run([arguments.timer, "-no_init", "-exit", need_file(arguments.power_script)],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        with open(log) as handle:
            verdicts = [line.rstrip() for line in handle if line.startswith(("PASS ", "FAIL ", "NOTE "))]
        for line in verdicts:
            print(line)
        if status != 0 or not any(line.startswith("PASS power_flat") for line in verdicts):
            raise PowerError(f"power run failed (exit {status}), see {log}")

        groups = read_groups(os.path.join(arguments.out, "power", "groups.rpt"))
        cells = instance_cells(stripped[0], [""])
        cells.update(instance_cells(stripped[1], [f"{partition}/" for partition in PARTITIONS]))
        count = write_instances(os.path.join(arguments.out, "power", "instances.rpt"), cells,
                                os.path.join(arguments.out, "instances.tsv"))
        title = f"{label}: power by group at TT, flat with the four partitions, mW ({count} instances)"
        total = write_table(groups, macro_mw, macro_added, os.path.join(arguments.out, "groups.txt"), title)
    except (PowerError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL idle_power {label}: cannot run: {error}")
        return 1

    with open(os.path.join(arguments.out, "groups.txt")) as handle:
        sys.stdout.write(handle.read())
    print(f"PASS idle_power {label}: {total:.3f} mW in all, table in {os.path.join(arguments.out, 'groups.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
