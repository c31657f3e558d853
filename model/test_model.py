#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-test of the reference model
# ============================================================================

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmp_model as model
import dmp_scenario as scenario
from dmp_model import Descriptor


def descriptor(**fields):
    values = dict(ue_id=1, first_prb=0, num_prb=2, modulation=0, two_layers=0, slot=0,
                  dmrs_symbol=0, num_symbols=2, c_init=1, noise_var=1)
    values.update(fields)
    return Descriptor(**values)


# ----------------------------------------------------------------------------
# Gold sequence against the TS 38.211 recurrence
# ----------------------------------------------------------------------------
def direct_gold(c_init, length):
    total = 1600 + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_gold():
    for c_init in (0, 1, 0x2AAAAAAA, 0x7FFFFFFF, scenario.nr_c_init(5, 2, 522)):
        assert model.gold_sequence(c_init, 3276) == direct_gold(c_init, 3276), hex(c_init)
    c0, c1 = model.pilot_bits(0x1234567, 20)
    sequence = direct_gold(0x1234567, 40)
    assert list(c0) == sequence[0::2] and list(c1) == sequence[1::2]


# ----------------------------------------------------------------------------
# Descriptors and allocation table
# ----------------------------------------------------------------------------
def test_descriptors():
    plain = descriptor(ue_id=0xC3, first_prb=250, num_prb=23, modulation=3, two_layers=1,
                       slot=19, dmrs_symbol=2, num_symbols=12, c_init=0x7FFFFFFF,
                       noise_var=0xFFFF)
    gained = descriptor(has_gain=1, llr_gain=0xA7)
    beats = model.encode_descriptor(plain) + model.encode_descriptor(gained)
    assert len(beats) == 5
    assert model.parse_descriptors(beats) == [plain, gained]

    assert model.descriptor_fault(plain) is None
    assert model.descriptor_fault(descriptor(first_prb=161, num_prb=10))
    assert model.descriptor_fault(descriptor(first_prb=10, num_prb=11))
    assert model.descriptor_fault(descriptor(first_prb=272, num_prb=1)) is None
    assert model.descriptor_fault(descriptor(first_prb=262, num_prb=12))
    assert model.descriptor_fault(descriptor(num_prb=0))
    assert model.descriptor_fault(descriptor(slot=20))
    assert model.descriptor_fault(descriptor(num_symbols=0))
    assert model.descriptor_fault(descriptor(dmrs_symbol=3, num_symbols=12))
    assert model.descriptor_fault(descriptor(dmrs_symbol=2, num_symbols=12)) is None

    # 162-PRB carrier: bound at PRB 161, and no odd count at all
    narrow = model.DERIVATIVE
    assert model.descriptor_fault(descriptor(first_prb=0, num_prb=162), narrow) is None
    assert model.descriptor_fault(descriptor(first_prb=140, num_prb=22), narrow) is None
    assert model.descriptor_fault(descriptor(first_prb=156, num_prb=8), narrow) == "past PRB 161"
    assert model.descriptor_fault(descriptor(first_prb=156, num_prb=8)) is None
    assert model.descriptor_fault(descriptor(first_prb=162, num_prb=2), narrow) == "past PRB 161"
    assert model.descriptor_fault(descriptor(first_prb=130, num_prb=7), narrow) == "odd PRB count"
    assert model.descriptor_fault(descriptor(first_prb=160, num_prb=1), narrow) == "odd PRB count"
    assert model.descriptor_fault(descriptor(first_prb=272, num_prb=1), narrow) == "past PRB 161"
    assert model.descriptor_fault(descriptor(first_prb=161, num_prb=1), narrow) == "odd first PRB"


def test_table():
    table = model.AllocationTable()
    first = descriptor(slot=5, first_prb=0, num_prb=10, dmrs_symbol=1, num_symbols=6)
    assert table.offer(first) == "accepted"
    assert table.offer(descriptor(slot=5, first_prb=8, num_prb=4, dmrs_symbol=6)) == "rejected"
    assert table.offer(descriptor(slot=5, first_prb=8, num_prb=4, dmrs_symbol=7)) == "accepted"
    assert table.offer(descriptor(slot=6, first_prb=0, num_prb=10, dmrs_symbol=1)) == "accepted"

    table.start_symbol(5, 0)
    assert table.live(5, 0) == []
    assert table.offer(descriptor(slot=5, first_prb=20, num_prb=2, dmrs_symbol=0)) == "late"
    table.start_symbol(5, 1)
    assert [entry.desc for entry in table.live(5, 1)] == [first]
    table.end_symbol(5, 1)
    assert table.live(5, 2)[0].dmrs_complete
    table.start_symbol(5, 7)
    assert [entry.desc.dmrs_symbol for entry in table.entries if entry.desc.slot == 5] == [7]
    table.start_symbol(6, 0)
    assert [entry.desc.slot for entry in table.entries] == [6]
    assert (table.reject_count, table.late_count) == (1, 1)

    for prb in range(0, 32, 2):
        table.offer(descriptor(slot=9, first_prb=prb, num_prb=2))
    assert len(table.entries) == model.TABLE_ENTRIES
    assert table.offer(descriptor(slot=9, first_prb=100, num_prb=2)) == "full"

    narrow = model.AllocationTable(model.DERIVATIVE)
    assert narrow.offer(descriptor(slot=5, first_prb=156, num_prb=8)) == "rejected"
    assert narrow.offer(descriptor(slot=5, first_prb=130, num_prb=7)) == "rejected"
    assert narrow.offer(descriptor(slot=5, first_prb=152, num_prb=10)) == "accepted"
    assert (narrow.reject_count, len(narrow.entries)) == (2, 1)


def test_commands():
    desc = descriptor(first_prb=2, num_prb=2, dmrs_symbol=0, num_symbols=3, c_init=77)
    entries = [model.Entry(desc)]
    dmrs = model.symbol_commands(entries, 0)
    data = model.symbol_commands(entries, 1)
    c0, c1 = model.pilot_bits(77, 12)
    assert dmrs[0] == (model.MODE_HEADER, 0, 0)
    assert dmrs[1:13] == [(model.MODE_SKIP, 0, 0)] * 12
    assert dmrs[13:25] == [(model.MODE_DMRS, 1, int(c1[i]) << 1 | int(c0[i])) for i in range(12)]
    assert dmrs[25] == (model.MODE_SKIP, model.DISCARD_BUNDLE, 0)
    assert len(dmrs) == 26
    assert data[13:25] == [(model.MODE_DATA, 1, 0)] * 12


# ----------------------------------------------------------------------------
# Fixed-point arithmetic against floating point
# ----------------------------------------------------------------------------
def test_weights():
    rng = np.random.default_rng(11)
    checked = 0
    for trial in range(400):
        two_layers = trial % 3 != 0
        modulation = trial % 4
        gain = int(rng.integers(1, 256))
        h = rng.standard_normal((32, 2)) + 1j * rng.standard_normal((32, 2))
        h *= 10 ** rng.uniform(0.5, 2.5)
        gram = h.conj().T @ h / 64
        g11 = int(round(gram[0, 0].real))
        g22 = int(round(gram[1, 1].real))
        g12r = int(round(gram[0, 1].real))
        g12i = int(round(gram[0, 1].imag))
        nv = int(rng.integers(1, 2000))
        weights = model.bundle_weights((g11, g22, g12r, g12i), nv, two_layers, modulation, gain)

        if two_layers:
            a = np.array([[g11 + nv, g12r + 1j * g12i], [g12r - 1j * g12i, g22 + nv]])
        else:
            a = np.array([[g11 + nv, 0], [0, 1]])
        inverse = np.linalg.inv(a)
        unbiased = 1 - nv * np.diag(inverse).real
        sent = rng.choice([-1, 1], size=2) + 1j * rng.choice([-1, 1], size=2)
        z = np.rint((a - nv * np.eye(2)) @ sent / 2)
        w = np.array(weights.w, dtype=np.int64)
        u_r, u_i = model.equalize(
            w[None, :, 0::2], w[None, :, 1::2], np.array([weights.shift]),
            z.real.astype(np.int64)[None], z.imag.astype(np.int64)[None])

        for layer in range(2 if two_layers else 1):
            wanted = 2 * 4096 * (inverse[layer] @ z) / unbiased[layer]
            shift = weights.shift[layer]
            bound = 1.5 + np.sum(np.abs(z)) / 2 ** shift + abs(wanted) * 2 ** -14
            if abs(wanted.real) < 32000 and abs(wanted.imag) < 32000 and shift > 1:
                got = complex(int(u_r[0, layer]), int(u_i[0, layer]))
                assert abs(got - wanted) <= bound, (trial, layer, got, wanted)
                checked += 1

            other = a[1, 1].real if layer == 0 else a[0, 0].real
            sinr = unbiased[layer] / (1 - unbiased[layer])
            formula = unbiased[layer] * np.linalg.det(a).real / (nv * other)
            assert abs(sinr - formula) <= sinr * 1e-9
            scale = sinr * model.CMOD[modulation] / 2 ** 14 * gain / 16
            got = weights.cm[layer] * 2.0 ** weights.ce[layer]
            assert abs(got - scale) <= scale * 2 ** -12, (trial, got, scale)
            assert 2 ** 15 <= weights.cm[layer] < 2 ** 16 and -128 <= weights.ce[layer] <= 127
    assert checked > 300


def test_fnorm_and_quantize():
    assert model.fnorm(0, 5) == (0, 0)
    assert model.fnorm(1, 0) == (32768, -15)
    assert model.fnorm(0x1FFFF, 3) == (0xFFFF, 4)
    assert model.reciprocal(1) == (1, 65535)
    assert model.reciprocal(3) == (2, 43690)

    level = np.array([1000, -1000, 3, -3, 0, 5, -5, 1, -1])
    assert list(model.quantize_llr(level, 32768, -4)) == [7, -8, 2, -1, 0, 3, -2, 1, 0]
    assert list(model.quantize_llr(level, 32768, 12)) == [7, -8, 7, -8, 0, 7, -8, 7, -8]
    assert list(model.quantize_llr(level, 32768, -60)) == [0] * 9


def test_llr_levels():
    # Max-log LLR signs on the 256QAM grid, level L in v units of 4096
    grid = np.arange(-15, 16, 2)
    u = np.rint(grid * 4096 * np.sqrt(2 / 170)).astype(np.int64)
    levels = model.llr_levels(u, 3)
    for index, point in enumerate(grid):
        bits = [int(point < 0), int(abs(point) > 8),
                int(abs(abs(point) - 8) > 4), int(abs(abs(abs(point) - 8) - 4) > 2)]
        signs = [int(value < 0) for value in levels[index]]
        assert signs == bits, (point, levels[index])


def test_llr_beats():
    llrs = np.array([1, -1, 7, -8] * 5)
    beats = model.llr_beats(llrs, flagged=True)
    assert len(beats) == 2
    assert beats[0] == model.Beat(0, 0, 0xFF, 0x87F187F187F187F1)
    assert beats[1] == model.Beat(1, 1, 0x03, 0x87F1)
    assert model.llr_beat_count(1, 0, 0) == 2
    assert model.llr_beat_count(64, 3, 1) == 768


def test_header_flag():
    desc = descriptor(ue_id=0x5C, first_prb=10, num_prb=5, modulation=1, two_layers=1, slot=7,
                      dmrs_symbol=2, num_symbols=3)
    llrs = np.zeros((12 * desc.num_prb, 2, 4), dtype=np.int64)
    for complete in (True, False):
        entry = model.Entry(desc)
        entry.dmrs_complete = complete
        beats = model.allocation_packets(entry, 3, llrs, 2)
        packets = model.parse_packets(beats)
        assert [fields["first_prb"] for fields, _ in packets] == [10, 12, 14]
        for fields, _ in packets:
            assert fields["flagged"] == int(not complete)
            assert fields["tuser"] == int(not complete)
        starts = [0] + [index + 1 for index, beat in enumerate(beats[:-1]) if beat.tlast]
        for index in starts:
            assert beats[index].tdata >> 38 & 0x3 == int(not complete)
            assert beats[index].tdata >> 48 & 0xFF == 0


# ----------------------------------------------------------------------------
# Whole chain on a noiseless channel
# ----------------------------------------------------------------------------
def test_noiseless():
    rng = np.random.default_rng(5)
    # ue id, first PRB, PRBs, modulation, two layers, DMRS, symbols
    table = [
        (1,   0, 12, 0, 0, 0, 3),
        (2,  12, 20, 1, 1, 0, 3),
        (3,  40, 30, 2, 0, 1, 2),
        (4, 100, 16, 3, 1, 0, 3),
        (5, 200, 73, 3, 0, 1, 2),
        (6, 140, 40, 2, 1, 0, 3),
    ]
    users = []
    for ue_id, first_prb, num_prb, modulation, two_layers, dmrs_symbol, num_symbols in table:
        users.append(descriptor(
            ue_id=ue_id, first_prb=first_prb, num_prb=num_prb, modulation=modulation,
            two_layers=two_layers, dmrs_symbol=dmrs_symbol, num_symbols=num_symbols))
    users[4].has_gain = 1
    users[4].llr_gain = 200
    users[5].noise_var = 0
    for index, desc in enumerate(users):
        desc.c_init = scenario.nr_c_init(0, desc.dmrs_symbol, 100 + index)
    symbols = [(0, 0), (0, 1), (0, 2)]
    built = scenario.build_scenario(
        rng, symbols, [scenario.User(desc, 0.0) for desc in users], users, noiseless=True)
    egress = model.run(built.streams, built.descriptor_beats, pkt_prb=7)

    assert built.clipped == 0
    assert set(egress.llrs) == set(built.transmitted)
    for key, llrs in egress.llrs.items():
        bits = built.transmitted[key]
        flat = llrs.reshape(-1)
        assert np.all(flat != 0), key
        assert np.array_equal(flat < 0, bits == 1), key

    for slot, symbol, count in egress.symbols:
        assert count == model.symbol_beat_count(users, slot, symbol, 7)

    by_user = {}
    for fields, llrs in model.parse_packets(egress.beats):
        assert fields["tag"] == model.HEADER_TAG and fields["tuser"] == 0
        assert fields["flagged"] == 0
        by_user.setdefault((fields["symbol"], fields["ue_id"]), []).append((fields, llrs))
    for desc in users:
        for symbol in range(desc.dmrs_symbol + 1, desc.last_symbol + 1):
            packets = by_user[(symbol, desc.ue_id)]
            assert [fields["number"] for fields, _ in packets] == list(range(len(packets)))
            assert sum(fields["prb_count"] for fields, _ in packets) == desc.num_prb
            assert packets[0][0]["first_prb"] == desc.first_prb
            joined = [value for _, llrs in packets for value in llrs]
            assert joined == list(egress.llrs[(0, symbol, desc.first_prb)].reshape(-1))


# ----------------------------------------------------------------------------
# Vector path against a scalar one
# ----------------------------------------------------------------------------
def scalar_llrs(desc, pilot_grid, data_grid, carrier):
    # Sample grids are [group, re, antenna] of (I, Q) integer pairs
    c0, c1 = model.pilot_bits(desc.c_init, desc.group_count)
    nv = desc.noise_var or 1
    estimates = {}
    weights = {}
    for bundle in desc.bundles():
        groups = range(12 * bundle, min(12 * bundle + 12, carrier.groups))
        pairs = len(groups) // 2
        h = {}
        gram = [0, 0, 0, 0]
        for part in range(4):
            for antenna in range(8 * part, 8 * part + 8):
                sums = [[0, 0], [0, 0]]
                for group in groups:
                    y_i, y_q = pilot_grid[group][0][antenna]
                    p_i = 1 - 2 * int(c0[group - desc.first_group])
                    p_q = 1 - 2 * int(c1[group - desc.first_group])
                    e = (p_i * y_i + p_q * y_q, p_i * y_q - p_q * y_i)
                    sign = 1 if group % 2 == 0 else -1
                    for part_index in range(2):
                        sums[0][part_index] += e[part_index]
                        sums[1][part_index] += sign * e[part_index]
                r = model.ESTIMATE_R[pairs]
                h[antenna] = [[max(min((total * r + 2 ** 15) >> 16, 2047), -2048)
                               for total in layer] for layer in sums]
            antennas = range(8 * part, 8 * part + 8)
            terms = [
                sum(h[a][0][0] ** 2 + h[a][0][1] ** 2 for a in antennas),
                sum(h[a][1][0] ** 2 + h[a][1][1] ** 2 for a in antennas),
                sum(h[a][0][0] * h[a][1][0] + h[a][0][1] * h[a][1][1] for a in antennas),
                sum(h[a][0][0] * h[a][1][1] - h[a][0][1] * h[a][1][0] for a in antennas),
            ]
            for index in range(4):
                gram[index] += max(min((terms[index] + 32) >> 6, 2 ** 19 - 1), -2 ** 19)
        estimates[bundle] = h
        weights[bundle] = model.bundle_weights(
            tuple(gram), nv, desc.two_layers, desc.modulation, desc.llr_gain)

    qm = model.BITS_PER_RE[desc.modulation]
    equalized = []
    llrs = []
    for group in range(desc.first_group, desc.first_group + desc.group_count):
        bundle = group // 12
        h = estimates[bundle]
        weight = weights[bundle]
        for re in range(2):
            z = []
            for layer in range(2):
                total_r = 0
                total_i = 0
                for part in range(4):
                    sum_r = 0
                    sum_i = 0
                    for antenna in range(8 * part, 8 * part + 8):
                        y_i, y_q = data_grid[group][re][antenna]
                        h_i, h_q = h[antenna][layer]
                        sum_r += h_i * y_i + h_q * y_q
                        sum_i += h_i * y_q - h_q * y_i
                    total_r += max(min((sum_r + 1024) >> 11, 2 ** 19 - 1), -2 ** 19)
                    total_i += max(min((sum_i + 1024) >> 11, 2 ** 19 - 1), -2 ** 19)
                z.append((total_r, total_i))
            for layer in range(desc.layers):
                w = weight.w[layer]
                acc_r = w[0] * z[0][0] - w[1] * z[0][1] + w[2] * z[1][0] - w[3] * z[1][1]
                acc_i = w[0] * z[0][1] + w[1] * z[0][0] + w[2] * z[1][1] + w[3] * z[1][0]
                shift = weight.shift[layer]
                u = [max(min((acc + (1 << (shift - 1))) >> shift, 32767), -32768)
                     for acc in (acc_r, acc_i)]
                equalized.append(u)
                levels = []
                for component in u:
                    level = [max(min((component * model.LLR_K[desc.modulation] + 128) >> 8,
                                     2 ** 19 - 1), -2 ** 19)]
                    for index in range(1, qm // 2):
                        step = model.LLR_A1[desc.modulation] >> (index - 1)
                        level.append(max(min(step - abs(level[-1]), 2 ** 19 - 1), -2 ** 19))
                    levels.append(level)
                for j in range(qm):
                    p = levels[j % 2][j // 2] * weight.cm[layer]
                    k = 12 - weight.ce[layer]
                    if k >= 1:
                        q = max(min((p + 2 ** (k - 1)) >> k, 7), -8)
                    else:
                        q = 7 if p > 0 else (-8 if p < 0 else 0)
                    llrs.append(q)
    return equalized, llrs


def check_scalar_path(carrier, seed, table):
    rng = np.random.default_rng(seed)
    users = []
    for ue_id, first_prb, num_prb, modulation, two_layers, n_id, snr_db in table:
        desc = descriptor(
            ue_id=ue_id, first_prb=first_prb, num_prb=num_prb, modulation=modulation,
            two_layers=two_layers, slot=2, dmrs_symbol=0, num_symbols=2,
            c_init=scenario.nr_c_init(2, 0, n_id),
            noise_var=scenario.gram_noise_var(scenario.noise_power(snr_db)),
            has_gain=1, llr_gain=int(rng.integers(1, 256)))
        users.append(scenario.User(desc, snr_db))
    descriptors = [item.desc for item in users]
    built = scenario.build_scenario(rng, [(2, 0), (2, 1)], users, descriptors, carrier=carrier)
    egress = model.run(built.streams, built.descriptor_beats, carrier=carrier)
    assert len(built.streams[0][1]) == 2 * carrier.symbol_words
    assert egress.reject_count == 0

    grids = []
    for _, _, y_i, y_q in model.split_streams(built.streams, carrier):
        grids.append([[list(zip(y_i[group, re].tolist(), y_q[group, re].tolist()))
                       for re in range(2)] for group in range(carrier.groups)])
    for desc in descriptors:
        equalized, llrs = scalar_llrs(desc, grids[0], grids[1], carrier)
        u_r, u_i = egress.equalized[(2, 1, desc.first_prb)]
        assert equalized == np.stack([u_r, u_i], axis=-1).reshape(-1, 2).tolist(), desc.ue_id
        assert llrs == egress.llrs[(2, 1, desc.first_prb)].reshape(-1).tolist(), desc.ue_id


def test_scalar_path():
    # ue id, first PRB, PRBs, modulation, two layers, N_ID, SNR dB
    check_scalar_path(model.BLOCK, 23, [
        (1,  20,  4, 2, 1, 41, 10.0),
        (2, 266,  7, 3, 0, 42, 16.0),
        (3,  60,  2, 0, 1, 43, -9.0),
    ])


def test_derivative_path():
    # The last bundle of a 162-PRB carrier is a whole one, 160 and 161
    check_scalar_path(model.DERIVATIVE, 29, [
        (1,  20,  4, 2, 1, 51, 10.0),
        (2, 154,  8, 3, 0, 52, 16.0),
        (3,  60,  2, 0, 1, 53, -9.0),
    ])

    # A stream of the other carrier's symbol length is refused
    rng = np.random.default_rng(31)
    desc = descriptor(first_prb=0, num_prb=2)
    built = scenario.build_scenario(rng, [(0, 0), (0, 1)], [scenario.User(desc, 10.0)], [desc])
    try:
        model.run(built.streams, built.descriptor_beats, carrier=model.DERIVATIVE)
    except ValueError:
        pass
    else:
        raise AssertionError("a 273-PRB stream was taken as a 162-PRB one")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
TESTS = [
    test_gold,
    test_descriptors,
    test_table,
    test_commands,
    test_weights,
    test_fnorm_and_quantize,
    test_llr_levels,
    test_llr_beats,
    test_header_flag,
    test_noiseless,
    test_scalar_path,
    test_derivative_path,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print("pass %s" % test.__name__)
        except Exception:
            failures += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc()
    print("%d of %d tests failed" % (failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
