#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Verilog models of the used kit cells, from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

# Sequential outputs switch this long after their clock edge, so that every
# flop behind a buffered clock tree samples before any of them changes.
CLOCK_TO_OUTPUT_NS = 0.01

KIT_CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)$")
CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN_HEADER = re.compile(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
STORAGE = re.compile(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
ATTRIBUTE = re.compile(r"(?<![\w])(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", token):
            raise LibertyError(f"unknown character {token!r} in function {text!r}")
    return tokens


def to_verilog(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f"function {text!r} ends early")
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            take()
            result = f"(~{primary()})"
        elif re.fullmatch(r"[A-Za-z_][\w]*", token):
            result = take()
        elif token in ("0", "1"):
            result = "1'b" + take()
        else:
            raise LibertyError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise LibertyError(f"trailing text in function {text!r}")
    return expression


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cells(text, wanted):
    cells = {}
    headers = list(CELL_HEADER.finditer(text))
    for index, header in enumerate(headers):
        name = header.group(1)
        if name not in wanted:
            continue
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        cell = {"pins": {}, "storage": [], "gating": None}

        gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", body)
        if gating:
            cell["gating"] = gating.group(1)

        pins = list(PIN_HEADER.finditer(body))
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            attributes = {}
            for match in ATTRIBUTE.finditer(body[pin.end():pin_end]):
                key, value = match.group(1), match.group(2).strip('"')
                attributes.setdefault(key, value)
            cell["pins"][pin.group(1)] = attributes

        for match in STORAGE.finditer(body):
            kind, state, state_inverse, group = match.groups()
            attributes = {m.group(1): m.group(2).strip('"') for m in ATTRIBUTE.finditer(group)}
            cell["storage"].append((kind, state, state_inverse, attributes))

        cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def edge_of(expression, cell_name):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise LibertyError(f"{cell_name}: clock expression {expression!r} is not a pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def preset_value(letter, cell_name):
    values = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": None, "T": None}
    if letter not in values or values[letter] is None:
        raise LibertyError(f"{cell_name}: clear and preset rule {letter!r} is not modelled")
    return values[letter]


def write_model(name, cell, delay):
    pins = cell["pins"]
    ports = [pin for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"    {pins[pin]['direction']} {pin};")

    for kind, state, state_inverse, attributes in cell["storage"]:
        lines.append(f"    reg {state};")
        lines.append(f"    wire {state_inverse} = ~{state};")
        clear = to_verilog(attributes["clear"]) if "clear" in attributes else None
        preset = to_verilog(attributes["preset"]) if "preset" in attributes else None
        both = preset_value(attributes.get("clear_preset_var1", "X"), name) if clear and preset else None

        if kind == "ff":
            triggers = [edge_of(attributes["clocked_on"], name)]
            if clear:
                lines.append(f"    wire {state}_clear = {clear};")
                triggers.append(f"posedge {state}_clear")
            if preset:
                lines.append(f"    wire {state}_preset = {preset};")
                triggers.append(f"posedge {state}_preset")
            lines.append(f"    always @({' or '.join(triggers)}) begin")
            branch = "if"
            if clear and preset:
                lines.append(f"        if ({state}_clear && {state}_preset) {state} <= #{delay} {both};")
                branch = "else if"
            if clear:
                lines.append(f"        {branch} ({state}_clear) {state} <= #{delay} 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"        {branch} ({state}_preset) {state} <= #{delay} 1'b1;")
                branch = "else if"
            next_state = to_verilog(attributes["next_state"])
            if branch == "if":
                lines.append(f"        {state} <= #{delay} {next_state};")
            else:
                lines.append(f"        else {state} <= #{delay} {next_state};")
            lines.append("    end")
        else:
            if clear or preset:
                raise LibertyError(f"{name}: latch with clear or preset is not modelled")
            enable = to_verilog(attributes["enable"])
            data = to_verilog(attributes["data_in"])
            lines.append("    always @* begin")
            lines.append(f"        if ({enable}) {state} <= #{delay} {data};")
            lines.append("    end")

    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol":
            raise LibertyError(f"{name}: clock gate kind {cell['gating']} is not modelled")
        clock = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, attributes in pins.items()
                   if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true"]
        internal = [pin for pin, attributes in pins.items() if attributes.get("direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise LibertyError(f"{name}: clock gate pins not found")
        lines.append(f"    reg {internal[0]};")
        lines.append("    always @* begin")
        lines.append(f"        if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")
        lines.append("    end")

    for pin in ports:
        attributes = pins[pin]
        if attributes["direction"] != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {to_verilog(function)};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Cells of the netlists
# ----------------------------------------------------------------------------
def used_cells(netlists):
    names = set()
    connected = set()
    instance = re.compile(r"^\s*([A-Za-z][\w]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.MULTILINE)
    for path in netlists:
        with open(path) as handle:
            for match in instance.finditer(handle.read()):
                names.add(match.group(1))
                if match.group(2) is None:
                    connected.add(match.group(1))
    cells = sorted(name for name in names if KIT_CELL.match(name))
    return cells, connected


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit cells that netlists use.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one threshold voltage")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        cells, connected = used_cells(arguments.netlists)
        if not cells:
            raise LibertyError("the netlists use no kit cell")
        reference = {name: KIT_CELL.match(name).group(1) + "_ASAP7_75t_R" for name in cells}
        wanted = set(reference.values())
        parsed = {}
        for path in arguments.liberty:
            parsed.update(parse_cells(read_text(path), wanted))
        # Tap and other physical cells have no Liberty and no connection.
        missing = sorted(name for name in cells if reference[name] not in parsed and name in connected)
        if missing:
            raise LibertyError(f"not in the Liberty files: {' '.join(missing)}")
        models = ["`timescale 1ns / 1ps\n"]
        for name in cells:
            if reference[name] in parsed:
                models.append(write_model(name, parsed[reference[name]], CLOCK_TO_OUTPUT_NS))
            else:
                models.append(f"module {name} ();\nendmodule\n")
    except (LibertyError, OSError, KeyError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(models))
    print(f"cell_models: {len(cells)} cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
