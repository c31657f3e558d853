#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of every chain of a level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CHECKED_BITS = 200


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain records
# ----------------------------------------------------------------------------
def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            end = position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise CheckError("unbalanced braces in a chain record")
            words.append(text[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_record(path):
    """Chains by port: length in flip-flops, members and expected inversion."""
    if not os.path.isfile(path):
        raise CheckError(f"no chain record {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = tcl_words(line)
            if len(words) < 3 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line")
            members = []
            for word in words[3:]:
                tree, colon, name = word.partition(":")
                if not colon:
                    raise CheckError(f"{path}:{number}: member {word!r} has no tree")
                members.append((tree, name))
            flops = [name for tree, name in members if tree != "lockup"]
            length = int(words[2])
            if length != len(flops):
                raise CheckError(f"{path}:{number}: length {length} but {len(flops)} flip-flops listed")
            # Every chain flip-flop has only QN; lockup latches and the
            # output gate keep the polarity.
            chains[int(words[1])] = {"length": length, "inverted": length % 2, "flops": flops}
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def read_trace(path, width):
    if not os.path.isfile(path):
        raise CheckError(f"no simulation log {path}")
    outputs, inputs = [], []
    ended = False
    pattern = re.compile(rf"^SHIFT (\d+) ([01xzXZ]{{{width}}}) ([01]{{{width}}})$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("SHIFT"):
                continue
            if line == "SHIFT END":
                ended = True
                continue
            match = pattern.match(line)
            if not match or int(match.group(1)) != len(outputs):
                raise CheckError(f"{path}: unparsed line {line!r}")
            # Bit strings are printed from the highest chain down.
            outputs.append(match.group(2)[::-1].lower())
            inputs.append(match.group(3)[::-1])
    if not ended:
        raise CheckError(f"{path}: the simulation did not reach its end")
    return outputs, inputs


def measure(outputs, inputs, chain, longest):
    """Delay and inversion under which the output repeats the input."""
    out = "".join(cycle[chain] for cycle in outputs)
    straight = "".join(cycle[chain] for cycle in inputs)
    inverse = straight.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, longest + 1):
        seen = out[delay:]
        if len(seen) < CHECKED_BITS or set(seen) - {"0", "1"}:
            continue
        for inverted, pattern in ((0, straight), (1, inverse)):
            if seen == pattern[:len(seen)]:
                found.append((delay, inverted))
    return found


# ----------------------------------------------------------------------------
# Broken chain for the demonstration
# ----------------------------------------------------------------------------
def netlist_name(name):
    return name.replace("\\", "")


def instance_span(text, name):
    plain = netlist_name(name)
    for written in ("\\" + plain + " ", plain + " "):
        match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
        if match:
            end = text.index(");", match.end())
            return match.end(), end
    raise CheckError(f"instance {plain} not found in the netlist")


def break_chain(netlist, out, chains, port):
    """Feed a flip-flop from its predecessor's scan input, so one drops out."""
    flops = chains[port]["flops"]
    middle = len(flops) // 2
    with open(netlist) as handle:
        text = handle.read()
    start, end = instance_span(text, flops[middle])
    source = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    start, end = instance_span(text, flops[middle + 1])
    target = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not source or not target:
        raise CheckError("scan input of the chosen flip-flops not found")
    text = text[:start + target.start(1)] + source.group(1) + text[start + target.end(1):]
    with open(out, "w") as handle:
        handle.write(text)
    return netlist_name(flops[middle + 1])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--chains", type=int, required=True, help="scan ports of the level")
    parser.add_argument("--record", required=True, help="chain record of the level")
    parser.add_argument("--partition-record", help="chain record of the partition, at the top")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--sources", nargs="+", required=True, help="testbench, other netlists and models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs FOLDER TOP FILE_LIST")
    parser.add_argument("--break-chain", type=int, help="cut one flip-flop out of this chain first")
    arguments = parser.parse_args()

    label = f"scan_shift {arguments.level} {arguments.stage}"
    try:
        for path in [arguments.netlist] + arguments.sources:
            if not os.path.isfile(path):
                raise CheckError(f"missing source {path}")
        chains = read_record(arguments.record)
        if arguments.partition_record:
            part_chains = read_record(arguments.partition_record)
            for partition in range(arguments.partitions):
                for port, chain in part_chains.items():
                    chains[partition * len(part_chains) + port] = chain
        if sorted(chains) != list(range(arguments.chains)):
            raise CheckError(f"records cover ports {sorted(chains)}, not 0 to {arguments.chains - 1}")

        os.makedirs(arguments.out, exist_ok=True)
        netlist = os.path.abspath(arguments.netlist)
        if arguments.break_chain is not None:
            broken = os.path.join(os.path.abspath(arguments.out), "broken_" + os.path.basename(netlist))
            name = break_chain(netlist, broken, chains, arguments.break_chain)
            print(f"{label}: chain {arguments.break_chain} skips {name} in {broken}")
            netlist = broken
        sources = [netlist] + [os.path.abspath(path) for path in arguments.sources]

        file_list = os.path.join(arguments.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")
        longest = max(chain["length"] for chain in chains.values())
        cycles = longest + CHECKED_BITS + 16
        log = os.path.join(arguments.out, "sim.log")
        with open(log, "w") as handle:
            status = subprocess.call(arguments.simulator.split() + [arguments.out, arguments.top, file_list,
                                                                    f"+cycles={cycles}", "+seed=1"],
                                     stdout=handle, stderr=subprocess.STDOUT)
        outputs, inputs = read_trace(log, arguments.chains)
        if status != 0:
            raise CheckError(f"the simulator ended with status {status}, see {log}")
    except (CheckError, OSError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 1

    failures = []
    for port in range(arguments.chains):
        expected = (chains[port]["length"], chains[port]["inverted"])
        found = measure(outputs, inputs, port, longest + 8)
        if found != [expected]:
            seen = ", ".join(f"{delay} inverted {inverted}" for delay, inverted in found) or "no delay"
            failures.append(f"chain {port} expected {expected[0]} inverted {expected[1]}, seen {seen}")

    lengths = [chain["length"] for chain in chains.values()]
    figure = (f"{arguments.chains} chains of {min(lengths)} to {max(lengths)} flip-flops, "
              f"{CHECKED_BITS} or more bits each")
    if failures:
        shown = "; ".join(failures[:3]) + ("; ..." if len(failures) > 3 else "")
        print(f"FAIL {label}: {len(failures)} of {arguments.chains} chains wrong: {shown}")
        return 1
    print(f"PASS {label}: {figure}, length and inversion as recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
