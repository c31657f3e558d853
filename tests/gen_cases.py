#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases from fixed seeds
# ============================================================================

import argparse
import os
import sys
import textwrap

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import dmp_model as model
import dmp_scenario as scenario
from dmp_model import Descriptor
from dmp_scenario import User

CASES_DIR = os.path.join(HERE, "cases")
CASES_C60_DIR = os.path.join(HERE, "cases", "c60")


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------
def user(ue_id, first_prb, num_prb, modulation, two_layers, slot, dmrs_symbol,
         num_symbols, n_id, snr_db, llr_gain=None, varying=True, level=1.0):
    desc = Descriptor(
        ue_id=ue_id, first_prb=first_prb, num_prb=num_prb, modulation=modulation,
        two_layers=two_layers, slot=slot, dmrs_symbol=dmrs_symbol, num_symbols=num_symbols,
        c_init=scenario.nr_c_init(slot, dmrs_symbol, n_id),
        noise_var=scenario.gram_noise_var(scenario.noise_power(snr_db, level)),
        has_gain=0 if llr_gain is None else 1,
        llr_gain=16 if llr_gain is None else llr_gain,
    )
    return User(desc, snr_db, varying, level)


def workload_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    users = [user(0x01, 0, 273, 3, 1, 3, 0, 14, 301, 12.0)]
    return dict(
        seed=7301,
        symbols=[(3, symbol) for symbol in range(14)],
        users=users,
        order=[0],
        pkt_prb=64,
        pkt1=False,
        header_filler=False,
        text=(
            "One whole slot (slot 3, symbols 0 to 13) with a single allocation on "
            "PRBs 0 to 272, two layers of 256QAM, DMRS on symbol 0 and 14 symbols. "
            "The channel varies slowly over bundles and the SNR is 12 dB per antenna "
            "and layer. With PKT_PRB 64 every data symbol gives five packets (four "
            "of 64 PRBs and one of 17), 3,281 beats per symbol."
        ),
    )


def mixed_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    users = [
        user(0x77,   0, 136, 3, 1, 8, 0,  2, 877, 12.0, llr_gain=6),
        user(0x11,   0,  24, 0, 0, 5, 1,  6, 511, -8.0),
        user(0x22,  24,  56, 1, 1, 5, 1,  6, 522,  1.0, llr_gain=12),
        user(0x55, 161,  10, 1, 0, 5, 1,  6, 555,  3.0),
        user(0x33, 100,  60, 2, 0, 5, 2,  5, 533,  4.0, varying=False),
        user(0x44, 250,  23, 3, 1, 5, 1,  6, 544, 14.0, llr_gain=8),
        user(0x66, 180,  40, 3, 0, 5, 1, 13, 566, 10.0),
        user(0x88, 136, 137, 0, 1, 8, 0,  2, 888, -6.0, llr_gain=32),
    ]
    return dict(
        seed=7305,
        symbols=[(5, symbol) for symbol in range(8)] + [(8, symbol) for symbol in range(2)],
        users=users,
        order=[0, 7, 1, 2, 3, 4, 5, 6],
        pkt_prb=25,
        pkt1=False,
        header_filler=True,
        text=(
            "Slot 5 symbols 0 to 7, then slot 8 symbols 0 and 1 after a TDD gap. "
            "Symbol 0 of slot 5 has no allocation. Slot 5 holds QPSK on PRBs 0 to "
            "23 (one layer, bundle 0), 16QAM on 24 to 79 (two layers, gain 0.75), "
            "64QAM on 100 to 159 (one layer, DMRS on symbol 2, constant channel), "
            "256QAM on 180 to 219 (one layer, symbols 1 to 13, so the entry is "
            "freed by the change to slot 8) and 256QAM on 250 to 272 (two layers, "
            "23 PRBs with bundle 136, gain 0.5). The others have DMRS on symbol 1. "
            "Slot 8 holds 256QAM on PRBs 0 to 135 (two layers, gain 0.375) and QPSK "
            "on 136 to 272 (two layers, gain 2.0), both with DMRS on symbol 0 and "
            "one data symbol, and reuses the estimate and weight addresses of slot "
            "5. The slot 8 descriptors are sent first. The descriptor of UE 0x55 "
            "(first PRB 161) is rejected for its odd first PRB and has no signal. "
            "Header words carry random bits in their ignored fields. expect.hex is "
            "framed with PKT_PRB 25, which must be written to the register before "
            "the first symbol, and has packets that end in a partial beat."
        ),
    )


def short_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    users = [
        user(0x0A,  0,  64, 1, 1, 1, 0, 4, 101,  1.0, varying=False),
        user(0x0B, 64, 209, 0, 0, 1, 0, 4, 102, -8.0, varying=False),
    ]
    return dict(
        seed=7308,
        symbols=[(1, symbol) for symbol in range(4)],
        users=users,
        order=[0, 1],
        pkt_prb=64,
        pkt1=True,
        header_filler=False,
        text=(
            "Slot 1 symbols 0 to 3 with two allocations, both DMRS on symbol 0 and "
            "a constant channel: 16QAM with two layers on PRBs 0 to 63, and QPSK "
            "with one layer on PRBs 64 to 272. expect.hex is framed with PKT_PRB 64 "
            "(703 beats per data symbol) and expect_pkt1.hex with PKT_PRB 1 "
            "(1,075 beats per data symbol)."
        ),
    )


def corners_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    modulations = (3, 2, 1, 0, 3, 2, 1, 3)
    levels = (1.0, 3.0, 5.0, 6.5, 7.5, 8.5, 10.0, 12.0)
    users = []
    for index in range(8):
        users.append(user(0x41 + index, 4 * index, 2, index % 4, index % 2, 12, 1, 2,
                          640 + index, 10.0, llr_gain=0 if index == 7 else None, varying=False))
        users.append(user(0x31 + index, 4 * index + 2, 2, modulations[index], 1, 12, 0, 3,
                          620 + index, 6.0, varying=False, level=levels[index]))
    return dict(
        seed=7312,
        symbols=[(12, symbol) for symbol in range(3)],
        users=users,
        order=list(range(16)),
        pkt_prb=64,
        pkt1=False,
        header_filler=False,
        text=(
            "Slot 12 symbols 0 to 2 with sixteen one-bundle allocations on PRBs 0 "
            "to 31, which fill the allocation table. Users 0x41 to 0x48 hold the "
            "even bundles with DMRS on symbol 1 and one data symbol, and 0x48 has an "
            "LLR gain of 0, so all its LLRs are 0. Users 0x31 to "
            "0x38 hold the odd bundles with two layers, DMRS on symbol 0 and two "
            "data symbols, so symbol 1 turns from a DMRS bundle to a data bundle "
            "eight times. Their channel level rises from 1 to 12 times the usual "
            "RMS at 6 dB SNR, which takes the unbiased determinant from 24 to 38 "
            "bits and clips some samples. The testbench delays the first group "
            "of bundle 15 in symbol 1 by one rx_clk cycle, so that its estimate "
            "read meets the write of bundle 14."
        ),
    )


# ----------------------------------------------------------------------------
# Derivative cases, 162-PRB carrier
# ----------------------------------------------------------------------------
def workload_c60_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    users = [user(0x01, 0, 162, 3, 1, 3, 0, 14, 301, 12.0)]
    return dict(
        seed=7401,
        symbols=[(3, symbol) for symbol in range(14)],
        users=users,
        order=[0],
        pkt_prb=64,
        pkt1=False,
        header_filler=False,
        text=(
            "One whole slot (slot 3, symbols 0 to 13) with a single allocation on "
            "PRBs 0 to 161, two layers of 256QAM, DMRS on symbol 0 and 14 symbols. "
            "The channel varies slowly over bundles and the SNR is 12 dB per antenna "
            "and layer. With PKT_PRB 64 every data symbol gives three packets (two "
            "of 64 PRBs and one of 34), 1,947 beats per symbol."
        ),
    )


def mixed_c60_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    users = [
        user(0x77,   0, 80, 3, 1, 8, 0,  2, 877, 12.0, llr_gain=6),
        user(0x11,   0, 16, 0, 0, 5, 1,  6, 511, -8.0),
        user(0x22,  16, 32, 1, 1, 5, 1,  6, 522,  1.0, llr_gain=12),
        user(0x55,  91,  4, 1, 0, 5, 1,  6, 555,  3.0),
        user(0x33,  48, 32, 2, 0, 5, 2,  5, 533,  4.0, varying=False),
        user(0x44, 140, 22, 3, 1, 5, 1,  6, 544, 14.0, llr_gain=8),
        user(0x66, 100, 28, 3, 0, 5, 1, 13, 566, 10.0),
        user(0x88,  80, 82, 0, 1, 8, 0,  2, 888, -6.0, llr_gain=32),
        user(0x5A, 156,  8, 1, 0, 5, 7,  1, 590,  3.0),
        user(0x5B, 130,  7, 1, 0, 5, 1,  3, 591,  3.0),
    ]
    return dict(
        seed=7405,
        symbols=[(5, symbol) for symbol in range(8)] + [(8, symbol) for symbol in range(2)],
        users=users,
        order=[0, 7, 1, 2, 3, 4, 5, 6, 8, 9],
        pkt_prb=25,
        pkt1=False,
        header_filler=True,
        text=(
            "Slot 5 symbols 0 to 7, then slot 8 symbols 0 and 1 after a TDD gap, on "
            "a 162-PRB carrier. Symbol 0 of slot 5 has no allocation. Slot 5 holds "
            "QPSK on PRBs 0 to 15 (one layer, bundles 0 to 7), 16QAM on 16 to 47 "
            "(two layers, gain 0.75), 64QAM on 48 to 79 (one layer, DMRS on symbol "
            "2, constant channel), 256QAM on 100 to 127 (one layer, symbols 1 to "
            "13, so the entry is freed by the change to slot 8) and 256QAM on 140 "
            "to 161 (two layers, gain 0.5, ending on the last bundle). The others "
            "have DMRS on symbol 1. PRBs 80 to 99 and 128 to 139 of slot 5 carry no "
            "allocation. Slot 8 holds 256QAM on PRBs 0 to 79 (two layers, gain "
            "0.375) and QPSK on 80 to 161 (two layers, gain 2.0), both with DMRS on "
            "symbol 0 and one data symbol, and reuses the estimate and weight "
            "addresses of slot 5. The slot 8 descriptors are sent first. Three "
            "descriptors of slot 5 are rejected and have no signal: UE 0x55 (first "
            "PRB 91) for its odd first PRB, UE 0x5A (PRBs 156 to 163, DMRS on "
            "symbol 7) for reaching past PRB 161, and UE 0x5B (7 PRBs from 130) for "
            "its odd PRB count. Neither of the last two overlaps another allocation, "
            "and the 273-PRB block would take the first of them. Header words carry "
            "random bits in their ignored fields. expect.hex is framed with PKT_PRB "
            "25, which must be written to the register before the first symbol, and "
            "has packets that end in a partial beat."
        ),
    )


def short_c60_case():
    # ue id, first PRB, PRBs, modulation, two layers, slot, DMRS, symbols, N_ID, SNR dB
    users = [
        user(0x0A,  0, 64, 1, 1, 1, 0, 4, 101,  1.0, varying=False),
        user(0x0B, 64, 98, 0, 0, 1, 0, 4, 102, -8.0, varying=False),
    ]
    return dict(
        seed=7408,
        symbols=[(1, symbol) for symbol in range(4)],
        users=users,
        order=[0, 1],
        pkt_prb=64,
        pkt1=True,
        header_filler=False,
        text=(
            "Slot 1 symbols 0 to 3 of a 162-PRB carrier with two allocations, both "
            "DMRS on symbol 0 and a constant channel: 16QAM with two layers on PRBs "
            "0 to 63, and QPSK with one layer on PRBs 64 to 161. expect.hex is "
            "framed with PKT_PRB 64 (534 beats per data symbol) and expect_pkt1.hex "
            "with PKT_PRB 1 (742 beats per data symbol)."
        ),
    )


def corners_c60_case():
    # The block's allocations, which all lie below PRB 32
    case = corners_case()
    case.update(
        seed=7412,
        text=(
            "Slot 12 symbols 0 to 2 of a 162-PRB carrier with sixteen one-bundle "
            "allocations on PRBs 0 to 31, which fill the allocation table. Users "
            "0x41 to 0x48 hold the even bundles with DMRS on symbol 1 and one data "
            "symbol, and 0x48 has an LLR gain of 0, so all its LLRs are 0. Users "
            "0x31 to 0x38 hold the odd bundles with two layers, DMRS on symbol 0 and "
            "two data symbols, so symbol 1 turns from a DMRS bundle to a data bundle "
            "eight times. Their channel level rises from 1 to 12 times the usual "
            "RMS at 6 dB SNR, which takes the unbiased determinant from 24 to 38 "
            "bits and clips some samples. At the derivative's pacing a group "
            "ends 16 rx_clk cycles after the one before it, so no data command "
            "comes near the estimate write of the DMRS bundle before it. The "
            "testbench delays no group, and holds fh_tready low for 230 ns from "
            "word 1,305 of symbol 1, so that three DMRS groups of bundle 14 queue "
            "behind the last data group of bundle 13, which waits for egress room."
        ),
    )
    return case


CASES = {
    "workload": workload_case,
    "mixed": mixed_case,
    "short": short_case,
    "corners": corners_case,
}

CASES_C60 = {
    "workload": workload_c60_case,
    "mixed": mixed_c60_case,
    "short": short_c60_case,
    "corners": corners_c60_case,
}

CARRIERS = {
    model.BLOCK.prbs: (model.BLOCK, CASES, CASES_DIR, None),
    model.DERIVATIVE.prbs: (model.DERIVATIVE, CASES_C60, CASES_C60_DIR,
                            "tests/gen_cases.py --carrier 162"),
}


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------
def write_lines(path, lines, generator=None):
    # The first line is then a $readmemh comment, which every reader skips
    with open(path, "w") as handle:
        if generator:
            handle.write("// Generated by %s\n" % generator)
        handle.write("\n".join(lines))
        handle.write("\n")


def stream_lines(stream):
    first, data = stream
    return ["%x%016x" % (int(flag), int(word)) for flag, word in zip(first, data)]


def beat_lines(beats):
    return ["%x%02x%016x" % (beat.tuser << 1 | beat.tlast, beat.tkeep, beat.tdata)
            for beat in beats]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def read_stream(path):
    words = read_hex(path)
    first = np.array([word >> 64 for word in words], dtype=np.uint8)
    data = np.array([word & (1 << 64) - 1 for word in words], dtype=np.uint64)
    return first, data


def read_beats(path):
    beats = []
    for word in read_hex(path):
        beats.append(model.Beat(word >> 73 & 1, word >> 72 & 1, word >> 64 & 0xFF,
                                word & (1 << 64) - 1))
    return beats


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------
def quality(egress, transmitted):
    rows = []
    for key in sorted(egress.llrs):
        llrs = egress.llrs[key].reshape(-1)
        bits = transmitted[key]
        errors = float(np.mean((llrs < 0) != (bits == 1)))
        saturated = float(np.mean((llrs == 7) | (llrs == -8)))
        rows.append((key, errors, saturated))
    return rows


def generate(name, out_dir, carrier):
    _, cases, _, generator = CARRIERS[carrier.prbs]
    case = cases[name]()
    rng = np.random.default_rng(case["seed"])
    descriptors = [case["users"][index].desc for index in case["order"]]
    sending = [item for item in case["users"]
               if model.descriptor_fault(item.desc, carrier) is None]
    built = scenario.build_scenario(rng, case["symbols"], sending, descriptors,
                                    header_filler=case["header_filler"], carrier=carrier)
    egress = model.run(built.streams, built.descriptor_beats, case["pkt_prb"], carrier)
    single = model.run(built.streams, built.descriptor_beats, 1, carrier) if case["pkt1"] else None

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    for part, stream in enumerate(built.streams):
        write_lines(os.path.join(folder, "rx%d.hex" % part), stream_lines(stream), generator)
    write_lines(os.path.join(folder, "desc.hex"),
                ["%016x" % beat for beat in built.descriptor_beats], generator)
    write_lines(os.path.join(folder, "expect.hex"), beat_lines(egress.beats), generator)
    if single:
        write_lines(os.path.join(folder, "expect_pkt1.hex"), beat_lines(single.beats), generator)
    write_lines(os.path.join(folder, "symbols.hex"),
                ["%03x" % (slot << 4 | symbol) for slot, symbol in case["symbols"]], generator)
    counts = [
        len(built.streams[0][1]),
        len(built.descriptor_beats),
        len(egress.beats),
        len(case["symbols"]),
        case["pkt_prb"],
        len(single.beats) if single else 0,
    ]
    write_lines(os.path.join(folder, "counts.hex"), ["%08x" % count for count in counts], generator)
    lines = [
        ".. " + "=" * 76,
        ".. case.rst",
        ".. Contents of the %s case" % name,
        ".. " + "=" * 76,
        "",
        name,
        "=" * len(name),
        "",
        textwrap.fill(case["text"], 79),
    ]
    if generator:
        lines += ["", textwrap.fill("Every file of this case is generated by ``%s`` from "
                                    "the reference model and must not be edited by hand."
                                    % generator, 79)]
    write_lines(os.path.join(folder, "case.rst"), lines)

    print("%s: %d PRBs, %d symbols, %d words per stream, %d descriptor beats, %d beats, "
          "%d in expect_pkt1, %d rejected, %d clipped samples"
          % (name, carrier.prbs, counts[3], counts[0], counts[1], counts[2], counts[5],
             egress.reject_count, built.clipped))
    for key, errors, saturated in quality(egress, built.transmitted):
        print("  slot %d symbol %2d PRB %3d: hard-decision errors %.4f, saturated %.3f"
              % (key + (errors, saturated)))
    sizes = {entry: os.path.getsize(os.path.join(folder, entry))
             for entry in sorted(os.listdir(folder))}
    print("  %d bytes: %s" % (sum(sizes.values()),
                              ", ".join("%s %d" % item for item in sizes.items())))


def check(name, out_dir, carrier):
    folder = os.path.join(out_dir, name)
    counts = read_hex(os.path.join(folder, "counts.hex"))
    streams = [read_stream(os.path.join(folder, "rx%d.hex" % part)) for part in range(4)]
    descriptor_beats = read_hex(os.path.join(folder, "desc.hex"))
    failures = 0
    runs = [("expect.hex", counts[4])]
    if counts[5]:
        runs.append(("expect_pkt1.hex", 1))
    for file_name, pkt_prb in runs:
        expected = read_beats(os.path.join(folder, file_name))
        egress = model.run(streams, descriptor_beats, pkt_prb, carrier)
        same = [tuple(beat) for beat in egress.beats] == [tuple(beat) for beat in expected]
        verdict = "match" if same else "MISMATCH"
        print("%d PRBs %s/%s: %d beats, %s" % (carrier.prbs, name, file_name, len(expected),
                                                verdict))
        failures += not same
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names (default: all of the carrier)")
    parser.add_argument("--carrier", type=int, choices=sorted(CARRIERS),
                        help="carrier width in PRBs (default: both, each to its own folder)")
    parser.add_argument("--out", help="folder of the cases, with --carrier")
    parser.add_argument("--check", action="store_true",
                        help="read the written files back and compare with the model")
    arguments = parser.parse_args()
    if arguments.out and arguments.carrier is None:
        parser.error("--out needs --carrier")
    widths = [arguments.carrier] if arguments.carrier else sorted(CARRIERS, reverse=True)

    failures = 0
    for width in widths:
        carrier, cases, folder, _ = CARRIERS[width]
        names = arguments.cases or list(cases)
        unknown = [name for name in names if name not in cases]
        if unknown:
            parser.error("no case %s" % ", ".join(unknown))
        for name in names:
            if arguments.check:
                failures += check(name, arguments.out or folder, carrier)
            else:
                generate(name, arguments.out or folder, carrier)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
