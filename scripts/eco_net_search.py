#!/usr/bin/env python3
# ============================================================================
# eco_net_search.py
# Netlist nets that carry given RTL terms
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

CYCLES = 20000
MODEL_PREFIX = "eco_search_"
MAX_CONE_CELLS = 20000


class SearchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Terms file
# ----------------------------------------------------------------------------
def read_terms(path):
    """Cone roots, clocks, held inputs and terms, one per line."""
    if not os.path.isfile(path):
        raise SearchError(f"no terms file {path}")
    setup = {"cones": [], "clocks": [], "holds": {}, "terms": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            kind = words[0]
            if kind == "cone" and len(words) == 2:
                setup["cones"].append(words[1])
            elif kind == "clock" and len(words) == 2:
                setup["clocks"].append(words[1])
            elif kind == "hold" and len(words) == 3 and re.fullmatch(r"[01]", words[2]):
                setup["holds"][words[1]] = words[2]
            elif kind == "term" and len(words) >= 3:
                expression = line.split(None, 2)[2]
                setup["terms"].append((words[1], expression))
            else:
                raise SearchError(f"{path}:{number}: unparsed line")
    if not setup["cones"] or not setup["terms"] or not setup["clocks"]:
        raise SearchError(f"{path} names no cone, clock or term")
    names = [name for name, _ in setup["terms"]]
    if len(set(names)) != len(names):
        raise SearchError(f"{path}: a term name is used twice")
    return setup


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    """Bits of one pin connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [plain(part.strip()) for part in text[1:-1].split(",")]
    return [plain(text)]


def read_netlist(path):
    if not os.path.isfile(path):
        raise SearchError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.MULTILINE)
    if len(modules) != 1:
        raise SearchError(f"{path}: expected one flat module, found {len(modules)}")

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.MULTILINE):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 0
        ports[plain(name)] = (direction, width)

    instances = []
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        if not body.strip():
            continue
        pins = {pin: split_nets(nets) for pin, nets in connection.findall(body)}
        instances.append((cell, plain(name), pins))
    if not instances:
        raise SearchError(f"{path}: no instance found")
    return ports, instances


def rtl_port_directions(sources):
    """Port directions of every module in the RTL sources, for macros."""
    directions = {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\);", text, re.DOTALL):
            pins = {}
            declaration = re.compile(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")
            for found in declaration.finditer(module.group(2)):
                pins[found.group(2)] = found.group(1)
            directions.setdefault(module.group(1), pins)
    return directions


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
def read_cells(liberty, names):
    cells = {}
    for path in liberty:
        if not os.path.isfile(path):
            raise SearchError(f"no Liberty file {path}")
        cells.update(cell_models.parse_cells(cell_models.read_text(path), names))
    return cells


def is_sequential(cell):
    return bool(cell["storage"]) or cell["gating"] is not None


def cut_net(net, instances, cells):
    """Tie the first input of a net's driver to 0, for the demonstration."""
    for cell, name, pins in instances:
        if cell not in cells:
            continue
        directions = {pin: values.get("direction") for pin, values in cells[cell]["pins"].items()}
        if any(directions.get(pin) == "output" and connected == [net] for pin, connected in pins.items()):
            inputs = [pin for pin in directions if directions[pin] == "input" and pin in pins]
            if not inputs:
                break
            pins[inputs[0]] = ["1'b0"]
            return f"{name} ({cell}) input {inputs[0]}"
    raise SearchError(f"no cell drives net {net}")


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------
def register_path(instance):
    """RTL name of a synthesized register, without the cell kind."""
    return instance.split("$", 1)[0]


def build_cone(setup, ports, instances, cells, macro_pins):
    drivers = {}
    by_path = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell in cells:
            if is_sequential(cells[cell]):
                by_path.setdefault(register_path(name), []).append(index)
            for pin, nets in pins.items():
                if cells[cell]["pins"].get(pin, {}).get("direction") == "output":
                    for net in nets:
                        drivers[net] = (index, pin, 0)
        elif cell in macro_pins:
            for pin, nets in pins.items():
                if macro_pins[cell].get(pin) == "output":
                    for bit, net in enumerate(reversed(nets)):
                        drivers[net] = (index, pin, bit)
        elif cell_models.KIT_CELL.match(cell):
            raise SearchError(f"cell {cell} of {name} is not in the Liberty files")
        else:
            raise SearchError(f"macro {cell} of {name} is not in the RTL sources")

    roots = []
    for pattern in setup["cones"]:
        # Only * is a wildcard, because register names hold brackets.
        wanted = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        found = sorted(index for path, indices in by_path.items() if wanted.fullmatch(path) for index in indices)
        if not found:
            raise SearchError(f"cone root {pattern}: no register of that name in the netlist")
        for index in found:
            cell, name, pins = instances[index]
            if "D" not in pins or len(pins["D"]) != 1:
                raise SearchError(f"cone root {name} has no D pin")
            if index not in roots:
                roots.append(index)

    # Nets by distance in cells from a root's D pin
    depth = {}
    queue = deque()
    for index in roots:
        cell, name, pins = instances[index]
        depth.setdefault(pins["D"][0], 0)
        queue.append(pins["D"][0])
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin].get("direction") == "output":
                depth.setdefault(nets[0], 0)

    gates = {}
    boundary = {}
    while queue:
        net = queue.popleft()
        if net in ("1'b0", "1'b1"):
            boundary[net] = ("constant", net[-1])
            continue
        if net in drivers:
            index, pin, bit = drivers[net]
            cell, name, pins = instances[index]
            if cell in cells and not is_sequential(cells[cell]):
                if index not in gates:
                    gates[index] = True
                    if len(gates) > MAX_CONE_CELLS:
                        raise SearchError(f"cone exceeds {MAX_CONE_CELLS} cells")
                    for input_pin, nets in pins.items():
                        if cells[cell]["pins"][input_pin].get("direction") == "input":
                            for source in nets:
                                if source not in depth:
                                    depth[source] = depth[net] + 1
                                    queue.append(source)
                continue
            boundary[net] = ("register" if cell in cells else "macro", (index, pin, bit))
            continue
        port = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", net)
        if port.group(1) in ports and ports[port.group(1)][0] == "input":
            boundary[net] = ("port", net)
            continue
        raise SearchError(f"net {net} has no driver in the netlist")

    for index in roots:
        cell, name, pins = instances[index]
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin].get("direction") == "output":
                boundary[nets[0]] = ("register", (index, pin, 0))
    return roots, gates, boundary, depth


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
HIERARCHICAL = re.compile(r"(?<![\w.'$])([A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)+)")


def rtl_reference(path):
    return HIERARCHICAL.sub(lambda match: "dut." + match.group(1), path)


def evaluate(expression, values):
    text = cell_models.to_verilog(expression)
    text = text.replace("1'b0", "0").replace("1'b1", "1").replace("~", "1^")
    return eval(text, {"__builtins__": {}}, values) & 1


def output_inverted(name, cell, pin):
    """Whether a register output carries the complement of the D pin's value."""
    if len(cell["storage"]) != 1 or cell["storage"][0][0] != "ff" or "D" not in cell["pins"]:
        raise SearchError(f"{name}: output {pin} is not that of a D flip-flop")
    _, state, state_inverse, attributes = cell["storage"][0]
    clock = re.sub(r"[!\s]", "", attributes["clocked_on"])
    others = [other for other, values in cell["pins"].items()
              if values.get("direction") == "input" and other not in ("D", "SE", clock)]
    function = cell["pins"][pin].get("function")
    if function is None:
        raise SearchError(f"{name}: output {pin} has no function")
    seen = set()
    for combination in range(1 << len(others)):
        values = {other: (combination >> bit) & 1 for bit, other in enumerate(others)}
        values.update({"SE": 0, clock: 0})
        if any(evaluate(attributes[key], values) for key in ("clear", "preset") if key in attributes):
            continue
        outputs = []
        for data in (0, 1):
            stored = evaluate(attributes["next_state"], dict(values, D=data))
            outputs.append(evaluate(function, {state: stored, state_inverse: 1 - stored}))
        seen.add(tuple(outputs))
    if seen == {(0, 1)}:
        return False
    if seen == {(1, 0)}:
        return True
    raise SearchError(f"{name}: output {pin} does not follow the D pin")


def boundary_source(kind, value, instances, cells):
    """Expression of a cut net and the RTL register that it reads, if any."""
    if kind == "constant":
        return f"1'b{value}", None
    if kind == "port":
        return value, None
    index, pin, bit = value
    cell, name, pins = instances[index]
    if kind == "macro":
        return f"dut.{name}.{pin}[{bit}]", None
    inverted = output_inverted(cell, cells[cell], pin)
    path = register_path(name)
    if not re.fullmatch(r"[A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*", path):
        raise SearchError(f"register {name} has no RTL name")
    vector = re.sub(r"\[\d+\]$", "", path)
    return ("~" if inverted else "") + "dut." + path, vector


def term_expression(expression):
    match = re.fullmatch(r"next\(\s*([^()\s]+)\s*\)", expression)
    if match:
        return "next", rtl_reference(match.group(1))
    return "now", rtl_reference(expression)


def write_bench(path, setup, ports, instances, cells, gates, boundary, nets, cycles):
    index_of = {net: number for number, net in enumerate(nets)}
    width = len(nets)
    lines = ["`timescale 1ns / 1ps", "", "module eco_search_tb;", ""]

    # Top ports
    inputs = []
    lines.append("reg clock = 1'b0;")
    for name, (direction, bits) in sorted(ports.items()):
        vector = f"[{bits - 1}:0] " if bits else ""
        if direction == "input" and name not in setup["clocks"]:
            lines.append(f"reg  {vector}{name};")
            inputs.append((name, max(bits, 1)))
        elif direction != "input":
            lines.append(f"wire {vector}{name};")
    missing = [name for name in list(setup["clocks"]) + list(setup["holds"]) if name not in ports]
    if missing:
        raise SearchError(f"not ports of the netlist: {' '.join(missing)}")
    connections = ",\n    ".join(f".{name}({'clock' if name in setup['clocks'] else name})" for name in sorted(ports))
    lines += ["", "dmp_top dut (", f"    {connections}", ");", ""]

    # Cut nets
    deposits = set()
    lines.append(f"wire [{width - 1}:0] cone;")
    for net, (kind, value) in sorted(boundary.items(), key=lambda item: index_of[item[0]]):
        source, vector = boundary_source(kind, value, instances, cells)
        if vector:
            deposits.add(vector)
        lines.append(f"assign cone[{index_of[net]}] = {source};")
    lines.append("")

    # Cone cells
    for index in sorted(gates):
        cell, name, pins = instances[index]
        connected = ", ".join(f".{pin}(cone[{index_of[net[0]]}])" for pin, net in sorted(pins.items()) if net)
        lines.append(f"{MODEL_PREFIX}{cell} cell_{index} ({connected});")
    lines.append("")

    # Terms
    terms = setup["terms"]
    for number, (name, expression) in enumerate(terms):
        timing, reference = term_expression(expression)
        lines.append(f"wire term_{number} = {reference};  // {name}, {timing}")
    lines += [
        "",
        f"logic [{width - 1}:0] equal [{len(terms)}];",
        f"logic [{width - 1}:0] inverse [{len(terms)}];",
        f"logic [{width - 1}:0] sample;",
        f"int ones [{len(terms)}];",
        f"int zeros [{len(terms)}];",
        f"int unknown [{len(terms)}];",
        "",
        "localparam int WIDE = 512;",
        "",
        "// Vectors lean to all-0, all-1, 1, small, one-hot or held values, so",
        "// that compares and decodes of wide registers see both outcomes.",
        "function automatic logic [WIDE-1:0] biased(input int bits, input logic [WIDE-1:0] held);",
        "    logic [WIDE-1:0] value;",
        "    int pick;",
        "    for (int i = 0; i < WIDE; i += 32) value[i +: 32] = $urandom;",
        "    pick = $urandom_range(99);",
        "    if (pick < 12) value = '0;",
        "    else if (pick < 24) value = '1;",
        "    else if (pick < 34) value = 1;",
        "    else if (pick < 46) value = $urandom_range(15);",
        "    else if (pick < 54) value = WIDE'(1) << $urandom_range(bits - 1);",
        "    else if (pick < 74 && !$isunknown(held)) value = held;",
        "    if (bits < WIDE) value = value & ((WIDE'(1) << bits) - 1);",
        "    return value;",
        "endfunction",
        "",
        "task automatic compare(input int term, input logic value);",
        "    if ($isunknown(value)) begin",
        "        unknown[term]++;",
        "    end else begin",
        "        if (value) ones[term]++; else zeros[term]++;",
        "        equal[term] &= value ? sample : ~sample;",
        "        inverse[term] &= value ? ~sample : sample;",
        "    end",
        "endtask",
        "",
        "initial begin",
        "    int seed;",
        "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
        "    void'($urandom(seed));",
        "    for (int t = 0; t < $size(equal); t++) begin",
        "        equal[t] = '1;",
        "        inverse[t] = '1;",
        "        ones[t] = 0;",
        "        zeros[t] = 0;",
        "        unknown[t] = 0;",
        "    end",
        "",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "        // Stimulus on the falling edge",
    ]
    for name, bits in inputs:
        if name in setup["holds"]:
            lines.append(f"        {name} = 1'b{setup['holds'][name]};")
        else:
            lines.append(f"        {name} = biased({bits}, {name});")
    for vector in sorted(deposits):
        lines.append(f"        dut.{vector} = biased($bits(dut.{vector}), dut.{vector});")
    lines += [
        "",
        "        // Settled values before the rising edge",
        "        #4;",
        "        sample = cone;",
    ]
    for number, (name, expression) in enumerate(terms):
        if term_expression(expression)[0] == "now":
            lines.append(f"        compare({number}, term_{number});")
    lines += [
        "        #1 clock = 1'b1;",
        "",
        "        // Register terms after the edge",
        "        #1;",
    ]
    for number, (name, expression) in enumerate(terms):
        if term_expression(expression)[0] == "next":
            lines.append(f"        compare({number}, term_{number});")
    lines += [
        "        #4 clock = 1'b0;",
        "    end",
        "",
        "    for (int t = 0; t < $size(equal); t++) begin",
        '        $display("TERM %0d %0d %0d %0d %b %b", t, ones[t], zeros[t], unknown[t], equal[t], inverse[t]);',
        "    end",
        '    $display("SEARCH END");',
        "    $finish;",
        "end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(deposits)


def write_models(path, gates, instances, cells):
    models = ["`timescale 1ns / 1ps\n"]
    for cell in sorted({instances[index][0] for index in gates}):
        text = cell_models.write_model(cell, cells[cell], cell_models.CLOCK_TO_OUTPUT_NS)
        models.append(text.replace(f"module {cell} ", f"module {MODEL_PREFIX}{cell} ", 1))
    with open(path, "w") as handle:
        handle.write("\n".join(models))


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def read_results(path, count, width):
    if not os.path.isfile(path):
        raise SearchError(f"no simulation log {path}")
    results = {}
    ended = False
    pattern = re.compile(rf"^TERM (\d+) (\d+) (\d+) (\d+) ([01xz]{{{width}}}) ([01xz]{{{width}}})$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "SEARCH END":
                ended = True
            elif line.startswith("TERM"):
                match = pattern.match(line)
                if not match:
                    raise SearchError(f"{path}: unparsed line {line[:80]!r}")
                number, ones, zeros, unknown = (int(group) for group in match.groups()[:4])
                # Bit strings are printed from the highest net down.
                results[number] = (ones, zeros, unknown, match.group(5)[::-1], match.group(6)[::-1])
    if not ended or sorted(results) != list(range(count)):
        raise SearchError(f"{path}: the simulation did not reach its end")
    return results


def rank(nets, equal, inverse, depth, drivers_of):
    """Same polarity first, then nets driven by logic rather than buffers, then nearest the root."""
    found = []
    for bit, net in enumerate(nets):
        for mark, flags in (("", equal), ("~", inverse)):
            if flags[bit] == "1":
                found.append((mark == "~", drivers_of.get(net, 1), depth.get(net, 0), net, mark))
    return [(mark + net, level) for _, _, level, net, mark in sorted(found)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Find the netlist nets that carry RTL terms, by random simulation.")
    parser.add_argument("--netlist", required=True, help="flat gate netlist of the top")
    parser.add_argument("--terms", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources and their models")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell flavor used")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs FOLDER TOP FILE_LIST")
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", help="tie the first input of this net's driver to 0 first")
    arguments = parser.parse_args()

    label = f"eco_net_search {os.path.basename(arguments.netlist)}"
    started = time.time()
    try:
        setup = read_terms(arguments.terms)
        for path in arguments.rtl:
            if not os.path.isfile(path):
                raise SearchError(f"missing source {path}")
        ports, instances = read_netlist(arguments.netlist)
        kit = {cell for cell, _, _ in instances if cell_models.KIT_CELL.match(cell)}
        cells = read_cells(arguments.liberty, kit)
        macro_pins = rtl_port_directions(arguments.rtl)
        if arguments.cut:
            print(f"{label}: net {arguments.cut} cut at {cut_net(arguments.cut, instances, cells)}")
        roots, gates, boundary, depth = build_cone(setup, ports, instances, cells, macro_pins)

        # Buffers and inverters rank behind the logic that they repeat.
        nets = sorted(depth)
        drivers_of = {}
        for index in gates:
            cell, name, pins = instances[index]
            repeater = re.match(r"(BUF|INV|HB)", cell) is not None
            for pin, connected in pins.items():
                if cells[cell]["pins"][pin].get("direction") == "output":
                    drivers_of[connected[0]] = 1 if repeater else 0
        for net, (kind, _) in boundary.items():
            drivers_of[net] = 0 if kind == "register" else 2
        print(f"{label}: {len(gates)} cells and {len(boundary)} cut nets in the cones of "
              f"{len(roots)} registers, {len(nets)} candidate nets")

        os.makedirs(arguments.out, exist_ok=True)
        bench = os.path.join(os.path.abspath(arguments.out), "eco_search_tb.sv")
        models = os.path.join(os.path.abspath(arguments.out), "cone_cells.v")
        deposits = write_bench(bench, setup, ports, instances, cells, gates, boundary, nets, arguments.cycles)
        write_models(models, gates, instances, cells)
        file_list = os.path.join(arguments.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join([os.path.abspath(path) for path in arguments.rtl] + [models, bench]) + "\n")
        with open(os.path.join(arguments.out, "nets.txt"), "w") as handle:
            for bit, net in enumerate(nets):
                handle.write(f"{bit} {net} {depth[net]}\n")
        print(f"{label}: {deposits} RTL registers randomized each cycle, {arguments.cycles} cycles")

        log = os.path.join(arguments.out, "sim.log")
        with open(log, "w") as handle:
            status = subprocess.call(arguments.simulator.split() + [arguments.out, "eco_search_tb", file_list,
                                                                    f"+seed={arguments.seed}"],
                                     stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            raise SearchError(f"the simulator ended with status {status}, see {log}")
        results = read_results(log, len(setup["terms"]), len(nets))
    except (SearchError, OSError, KeyError, cell_models.LibertyError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 1

    # Report
    failures = []
    lines = []
    for number, (name, expression) in enumerate(setup["terms"]):
        ones, zeros, unknown, equal, inverse = results[number]
        found = rank(nets, equal, inverse, depth, drivers_of)
        shown = " ".join(f"{net}({level})" for net, level in found) or "none"
        lines.append(f"{name:<16} {ones:>6} {zeros:>6} {unknown:>6}  {shown}")
        if ones == 0 or zeros == 0:
            failures.append(f"{name} never toggled")
        elif not found:
            failures.append(f"{name} has no matching net")
    header = f"{'term':<16} {'ones':>6} {'zeros':>6} {'unknown':>6}  nets, best first (cells from the root)"
    report = os.path.join(arguments.out, "search.txt")
    with open(report, "w") as handle:
        handle.write(header + "\n" + "\n".join(lines) + "\n")
    print(header)
    print("\n".join(lines))

    elapsed = time.time() - started
    if failures:
        print(f"FAIL {label}: {'; '.join(failures)}")
        return 1
    print(f"PASS {label}: {len(setup['terms'])} terms matched over {arguments.cycles} cycles in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
