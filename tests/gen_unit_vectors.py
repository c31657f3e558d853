#!/usr/bin/env python3
# ============================================================================
# gen_unit_vectors.py
# Writes the numeric units' vectors from the model
# ============================================================================

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import dmp_model as model

UNIT_DIR = os.path.join(HERE, "cases", "unit")

SEEDS = {"mmse": 5101, "eq": 5102, "llr": 5103, "mf": 5104, "est": 5105}

# G and Z are sums of four partitions' saturated 20-bit fields
G_LOW      = -(1 << 21)
G_HIGH     = 4 * ((1 << 19) - 1)
Z_LOW      = -(1 << 21)
Z_HIGH     = 4 * ((1 << 19) - 1)
SAMPLE_MAX = (1 << 15) - 1
SAMPLE_MIN = -(1 << 15)
H_MAX      = (1 << 11) - 1
H_MIN      = -(1 << 11)


# ----------------------------------------------------------------------------
# Line packing
# ----------------------------------------------------------------------------
# Every field starts on a hex digit, so a line reads field by field from
# the right. The layouts are given in tests/cases/unit/README.rst.
LAYOUTS = {
    "mmse": (("g", 88), ("nv", 16), ("two_layers", 4), ("mod", 4), ("gain", 8),
             ("bundle", 8), ("word", 192)),
    "eq":   (("z", 88), ("bundle", 8), ("word", 192), ("u", 64), ("scale", 48)),
    "llr":  (("u", 64), ("scale", 48), ("mod", 4), ("two_layers", 4), ("llr0", 32),
             ("llr1", 32)),
    "mf":   (("words", 512), ("estimate", 384), ("z0", 80), ("z1", 80), ("lost", 8)),
    "est":  (("samples", 3072), ("pilots", 24), ("bundle", 8), ("lost", 96),
             ("estimate", 384), ("gram", 80)),
}


def field_bits(value, bits):
    value = int(value)
    if value < -(1 << (bits - 1)) or value >= (1 << bits):
        raise ValueError("%d does not fit %d bits" % (value, bits))
    return value & ((1 << bits) - 1)


def pack(unit, fields):
    line = 0
    position = 0
    for name, bits in LAYOUTS[unit]:
        line |= field_bits(fields[name], bits) << position
        position += bits
    return "%0*x" % (position // 4, line)


def join_parts(parts, bits):
    word = 0
    for index, part in enumerate(parts):
        word |= field_bits(part, bits) << (bits * index)
    return word


def bit_ranges(unit):
    ranges = []
    position = 0
    for name, bits in LAYOUTS[unit]:
        ranges.append((name, position + bits - 1, position))
        position += bits
    return ranges


# ----------------------------------------------------------------------------
# Random values
# ----------------------------------------------------------------------------
def pick(rng, values):
    return int(values[int(rng.integers(len(values)))])


def spread(rng, low, high):
    # Uniform in a random number of bits, so that small values appear too
    size = int(rng.integers(1, max(abs(low), high).bit_length() + 1))
    value = int(rng.integers(-(1 << size), 1 << size))
    return min(max(value, low), high)


def channel(rng, amplitude, count):
    phase = rng.uniform(0, 2 * np.pi, count)
    radius = amplitude * np.sqrt(rng.exponential(1.0, count))
    return radius * np.cos(phase), radius * np.sin(phase)


# ----------------------------------------------------------------------------
# Weights (dmp_mmse)
# ----------------------------------------------------------------------------
def weight_word(gram, nv, two_layers, modulation, gain):
    weights = model.bundle_weights(model.Gram(*gram), nv, two_layers, modulation, gain)
    for exponent in weights.ce:
        if not -128 <= exponent <= 127:
            raise ValueError("ce %d leaves 8 bits for %s" % (exponent, (gram, nv, gain)))
    words = model.pack_weight_words(weights)
    return words[0] | words[1] << 64 | words[2] << 128


def channel_gram(rng, amplitude):
    terms = []
    for _ in range(model.PARTITIONS):
        h_i = np.clip(np.round(rng.normal(0, amplitude, (8, 2))), H_MIN, H_MAX).astype(np.int64)
        h_q = np.clip(np.round(rng.normal(0, amplitude, (8, 2))), H_MIN, H_MAX).astype(np.int64)
        terms.append(model.gram_terms(h_i, h_q))
    return tuple(model.sum_gram(terms))


def singular_gram(rng):
    g11 = int(rng.integers(0, G_HIGH + 1)) >> int(rng.integers(0, 20))
    g22 = int(rng.integers(0, G_HIGH + 1)) >> int(rng.integers(0, 20))
    size = int(round(np.sqrt(g11 * g22))) + int(rng.integers(-3, 4))
    angle = rng.uniform(0, 2 * np.pi)
    g12r = int(np.clip(round(size * np.cos(angle)), G_LOW, G_HIGH))
    g12i = int(np.clip(round(size * np.sin(angle)), G_LOW, G_HIGH))
    return g11, g22, g12r, g12i


def mmse_cases(rng):
    g_corners = (G_LOW, -1, 0, 1, 2, 1 << 20, G_HIGH)
    nv_corners = (0, 1, 2, 255, 65535)
    gain_corners = (0, 1, 16, 255)
    cases = []

    # Corner grid of G
    for g11 in g_corners:
        for g12 in g_corners:
            for two_layers in (0, 1):
                gram = (g11, pick(rng, g_corners), g12, pick(rng, g_corners))
                cases.append((gram, pick(rng, nv_corners), two_layers,
                              int(rng.integers(4)), pick(rng, gain_corners)))

    # Full-scale G with every modulation, gain and noise_var corner
    for modulation in range(4):
        for gain in gain_corners:
            for nv in nv_corners:
                gram = (G_HIGH, G_HIGH, G_HIGH, G_HIGH)
                cases.append((gram, nv, int(rng.integers(2)), modulation, gain))

    # Nearly singular Gram matrices
    for _ in range(150):
        nv = pick(rng, (0, 1, 2, int(rng.integers(1, 64)), int(rng.integers(1, 1 << 16))))
        cases.append((singular_gram(rng), nv, int(rng.integers(2)), int(rng.integers(4)),
                      pick(rng, (0, 16, 255, int(rng.integers(256))))))

    # Channels and plain random fields
    for _ in range(250):
        amplitude = pick(rng, (8, 30, 300, 1448, 2047))
        nv = pick(rng, (0, 1, int(rng.integers(1, 64)), int(rng.integers(1, 1 << 16))))
        cases.append((channel_gram(rng, amplitude), nv, int(rng.integers(2)),
                      int(rng.integers(4)), pick(rng, (16, int(rng.integers(256))))))
    for _ in range(200):
        gram = tuple(spread(rng, G_LOW, G_HIGH) for _ in range(4))
        cases.append((gram, int(rng.integers(0, 1 << 16)), int(rng.integers(2)),
                      int(rng.integers(4)), int(rng.integers(256))))
    return cases


def mmse_lines(rng):
    lines = []
    for gram, nv, two_layers, modulation, gain in mmse_cases(rng):
        bundle = pick(rng, (0, 136, int(rng.integers(137))))
        fields = {
            "g": join_parts(gram, 22), "nv": nv, "two_layers": two_layers,
            "mod": modulation, "gain": gain, "bundle": bundle,
            "word": weight_word(gram, nv, two_layers, modulation, gain),
        }
        lines.append(pack("mmse", fields))
    return lines


# ----------------------------------------------------------------------------
# Equalizer (dmp_eq)
# ----------------------------------------------------------------------------
def scale_field(word):
    return word >> 140 & ((1 << 48) - 1)


def random_weight_word(rng):
    w_corners = (-32768, -32767, -1, 0, 1, 32767)
    parts = []
    for _ in range(8):
        parts.append(pick(rng, w_corners) if rng.random() < 0.2 else spread(rng, -32768, 32767))
    # w00i and w11i are 0 in every word that the weight calculation writes
    parts[1] = 0
    parts[7] = 0
    shifts = [pick(rng, (1, 2, 47)) if rng.random() < 0.2 else int(rng.integers(1, 48))
              for _ in range(2)]
    scales = [int(rng.integers(1 << 16)) | int(rng.integers(256)) << 16 for _ in range(2)]
    word2 = shifts[0] | shifts[1] << 6 | scales[0] << 12 | scales[1] << 36
    return join_parts(parts[:4], 16) | join_parts(parts[4:], 16) << 64 | word2 << 128


def split_word(word):
    w = [model.signed(word >> (16 * index), 16) for index in range(8)]
    shift = (word >> 128 & 0x3F, word >> 134 & 0x3F)
    return w, shift


def equalized(z, word):
    w, shift = split_word(word)
    w_r = np.array([[[w[0], w[2]], [w[4], w[6]]]], dtype=np.int64)
    w_i = np.array([[[w[1], w[3]], [w[5], w[7]]]], dtype=np.int64)
    z_r = np.array([[z[0], z[2]]], dtype=np.int64)
    z_i = np.array([[z[1], z[3]]], dtype=np.int64)
    u_r, u_i = model.equalize(w_r, w_i, np.array([shift], dtype=np.int64), z_r, z_i)
    return [int(u_r[0, 0]), int(u_i[0, 0]), int(u_r[0, 1]), int(u_i[0, 1])]


def matched_sums(rng, gram):
    # Z = G x / sqrt(2) for unit-power symbols x, plus noise
    g11, g22, g12r, g12i = gram
    g12 = g12r + 1j * g12i
    matrix = np.array([[g11, g12], [np.conj(g12), g22]])
    symbols = (rng.choice((-3, -1, 1, 3), 2) + 1j * rng.choice((-3, -1, 1, 3), 2)) / np.sqrt(10)
    noise = rng.normal(0, 0.05 * np.sqrt(max(g11, g22, 1)), 2) * (1 + 1j)
    z = matrix @ symbols / np.sqrt(2) + noise
    parts = [z[0].real, z[0].imag, z[1].real, z[1].imag]
    return [int(np.clip(round(part), Z_LOW, Z_HIGH)) for part in parts]


def eq_lines(rng):
    z_corners = (Z_LOW, Z_LOW + 1, -1, 0, 1, Z_HIGH)
    lines = []
    for index in range(2000):
        if index < 300:
            word = random_weight_word(rng)
            z = [pick(rng, z_corners) for _ in range(4)]
            if index < 40:
                # Full-scale products into the smallest shifts
                word = (join_parts([-32768, 0, -32768, -32768], 16)
                        | join_parts([-32768, -32768, -32768, 0], 16) << 64
                        | (1 + (index & 1)) << 128 | (1 + (index >> 1 & 1)) << 134)
                z = [pick(rng, (Z_LOW, Z_HIGH)) for _ in range(4)]
        elif index < 1200:
            amplitude = pick(rng, (30, 300, 1448, 2047))
            gram = channel_gram(rng, amplitude)
            nv = pick(rng, (0, 1, int(rng.integers(1, 1 << 16))))
            word = weight_word(gram, nv, int(rng.integers(2)), int(rng.integers(4)),
                               int(rng.integers(256)))
            z = matched_sums(rng, gram) if index < 900 else [spread(rng, Z_LOW, Z_HIGH) for _ in range(4)]
        else:
            word = random_weight_word(rng)
            z = [spread(rng, Z_LOW, Z_HIGH) for _ in range(4)]
        fields = {
            "z": join_parts(z, 22), "bundle": int(rng.integers(256)), "word": word,
            "u": join_parts(equalized(z, word), 16), "scale": scale_field(word),
        }
        lines.append(pack("eq", fields))
    return lines


# ----------------------------------------------------------------------------
# LLRs (dmp_llr)
# ----------------------------------------------------------------------------
def llr_fields(u, cm, ce, modulation, two_layers):
    u_r = np.array([[u[0], u[2]]], dtype=np.int64)
    u_i = np.array([[u[1], u[3]]], dtype=np.int64)
    llrs = model.re_llrs(u_r, u_i, modulation, np.array([cm], dtype=np.int64),
                         np.array([ce], dtype=np.int64))
    fields = []
    for layer in range(2):
        values = [int(value) for value in llrs[0, layer]] if layer == 0 or two_layers else []
        fields.append(join_parts(values, 4))
    return fields


def small_level(rng, modulation):
    # u where v or one of the later levels is within a few hundred of 0
    edges = [0]
    step = model.LLR_A1[modulation]
    while step >= 8192:
        edges = [edge + sign * step for edge in edges for sign in (-1, 1)] + edges
        step //= 2
    edge = pick(rng, [edge for edge in edges if edge >= 0])
    u = (edge * 256) // model.LLR_K[modulation] + int(rng.integers(-48, 49))
    if rng.random() < 0.5:
        u = u & ~15
    return int(np.clip(u if rng.random() < 0.5 else -u, -32768, 32767))


def llr_lines(rng):
    u_corners = (-32768, -32767, -4096, -1, 0, 1, 4095, 4096, 32767)
    ce_corners = (-128, -80, -40, -25, -24, -23, -1, 0, 1, 10, 11, 12, 13, 40, 127)
    lines = []
    for index in range(3000):
        modulation = index % 4
        two_layers = index >> 2 & 1
        if index < 600:
            u = [pick(rng, u_corners) for _ in range(4)]
            cm = [pick(rng, (0, 1, 32768, 65535, int(rng.integers(1 << 16)))) for _ in range(2)]
            ce = [pick(rng, ce_corners) for _ in range(2)]
        elif index < 1800:
            # Scales as the weight calculation writes them
            gram = channel_gram(rng, pick(rng, (30, 300, 1448)))
            nv = pick(rng, (0, 1, int(rng.integers(1, 1 << 16))))
            word = weight_word(gram, nv, two_layers, modulation,
                               pick(rng, (0, 16, 255, int(rng.integers(256)))))
            scale = scale_field(word)
            cm = [scale & 0xFFFF, scale >> 24 & 0xFFFF]
            ce = [model.signed(scale >> 16, 8), model.signed(scale >> 40, 8)]
            u = [spread(rng, -32768, 32767) for _ in range(4)]
        elif index < 2400:
            # Levels near 0 under fine scales, where one LSB of L moves q
            u = [small_level(rng, modulation) for _ in range(4)]
            cm = [int(rng.integers(1 << 15, 1 << 16)) for _ in range(2)]
            ce = [int(rng.integers(-8, 1)) for _ in range(2)]
        else:
            u = [spread(rng, -32768, 32767) for _ in range(4)]
            cm = [int(rng.integers(1 << 16)) for _ in range(2)]
            ce = [int(rng.integers(-40, 20)) if rng.random() < 0.8 else int(rng.integers(-128, 128))
                  for _ in range(2)]
        llr0, llr1 = llr_fields(u, cm, ce, modulation, two_layers)
        scale = (cm[0] | (ce[0] & 0xFF) << 16) | (cm[1] | (ce[1] & 0xFF) << 16) << 24
        fields = {
            "u": join_parts(u, 16), "scale": scale, "mod": modulation,
            "two_layers": two_layers, "llr0": llr0, "llr1": llr1,
        }
        lines.append(pack("llr", fields))
    return lines


# ----------------------------------------------------------------------------
# Matched filter (dmp_mf)
# ----------------------------------------------------------------------------
def estimate_word(h_i, h_q):
    # h is [antenna, layer], estimate e = 2*antenna + layer
    parts = []
    for antenna in range(8):
        for layer in range(2):
            parts.append(int(h_i[antenna, layer]))
            parts.append(int(h_q[antenna, layer]))
    return join_parts(parts, 12)


def mf_sums(h_i, h_q, y_i, y_q):
    # y is [re, antenna]; the result is {z1i, z1r, z0i, z0r} per RE
    h_i = np.broadcast_to(h_i, (2, 8, 2))
    h_q = np.broadcast_to(h_q, (2, 8, 2))
    z_r, z_i = model.matched_filter(h_i, h_q, y_i, y_q)
    return [join_parts([z_r[re, 0], z_i[re, 0], z_r[re, 1], z_i[re, 1]], 20) for re in range(2)]


def round_half_z(h_i, h_q, y_i, y_q, re):
    # Moves both sums of layer re of this RE to 1024 modulo 2048, where the
    # rounding of z is a tie. Antenna 0 sets the imaginary sum through its
    # Q sample, and antenna 1, with h = (1, 0), the real sum.
    layer = re
    h_i[0, layer] = 1
    h_i[1, layer] = 1
    h_q[1, layer] = 0
    sum_i = int(np.sum(h_i[:, layer] * y_q[re] - h_q[:, layer] * y_i[re]))
    y_q[re, 0] += (-sum_i) % 2048 - 1024
    sum_r = int(np.sum(h_i[:, layer] * y_i[re] + h_q[:, layer] * y_q[re]))
    y_i[re, 1] += (-sum_r) % 2048 - 1024


def mf_lines(rng):
    lines = []
    for index in range(1500):
        kind = index % 6
        if index < 16:
            # Every operand at one limit, which alone saturates z
            h_value = (H_MIN, H_MAX)[index & 1]
            y_value = (SAMPLE_MIN, SAMPLE_MAX)[index >> 1 & 1]
            h_i = np.full((8, 2), h_value, dtype=np.int64)
            h_q = np.full((8, 2), h_value if index & 4 else -h_value - 1, dtype=np.int64)
            y_i = np.full((2, 8), y_value, dtype=np.int64)
            y_q = np.full((2, 8), y_value if index & 8 else -y_value - 1, dtype=np.int64)
        elif index < 80:
            h_i = rng.integers(H_MIN, H_MAX + 1, (8, 2))
            h_q = rng.integers(H_MIN, H_MAX + 1, (8, 2))
            y_i = rng.integers(-30000, 30001, (2, 8))
            y_q = rng.integers(-30000, 30001, (2, 8))
            for re in range(2):
                round_half_z(h_i, h_q, y_i, y_q, re)
        elif kind < 2:
            h_i = rng.integers(H_MIN, H_MAX + 1, (8, 2))
            h_q = rng.integers(H_MIN, H_MAX + 1, (8, 2))
            y_i = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (2, 8))
            y_q = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (2, 8))
        elif kind == 2:
            h_i = rng.choice((H_MIN, -1, 0, 1, H_MAX), (8, 2))
            h_q = rng.choice((H_MIN, -1, 0, 1, H_MAX), (8, 2))
            y_i = rng.choice((SAMPLE_MIN, -1, 0, 1, SAMPLE_MAX), (2, 8))
            y_q = rng.choice((SAMPLE_MIN, -1, 0, 1, SAMPLE_MAX), (2, 8))
        else:
            # A channel and two layers of symbols with noise
            amplitude = pick(rng, (50, 400, 1400))
            g_i, g_q = channel(rng, amplitude, 16)
            g = (g_i + 1j * g_q).reshape(8, 2)
            h_i = np.clip(np.round(g.real), H_MIN, H_MAX).astype(np.int64)
            h_q = np.clip(np.round(g.imag), H_MIN, H_MAX).astype(np.int64)
            x = rng.choice((-1, 1), (2, 2)) + 1j * rng.choice((-1, 1), (2, 2))
            level = pick(rng, (2, 6, 12))
            noise = rng.normal(0, 0.05 * amplitude, (2, 8)) + 1j * rng.normal(0, 0.05 * amplitude, (2, 8))
            y = level * (x @ g.T + noise)
            y_i = np.clip(np.round(y.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
            y_q = np.clip(np.round(y.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
        h_i = np.asarray(h_i, dtype=np.int64)
        h_q = np.asarray(h_q, dtype=np.int64)
        y_i = np.asarray(y_i, dtype=np.int64)
        y_q = np.asarray(y_q, dtype=np.int64)
        words = [join_parts([y_i[0, antenna], y_q[0, antenna], y_i[1, antenna], y_q[1, antenna]], 16)
                 for antenna in range(8)]
        z0, z1 = mf_sums(h_i, h_q, y_i, y_q)
        lost = 1 << int(rng.integers(8)) if rng.random() < 0.05 else 0
        fields = {
            "words": join_parts(words, 64), "estimate": estimate_word(h_i, h_q),
            "z0": z0, "z1": z1, "lost": lost,
        }
        lines.append(pack("mf", fields))
    return lines


# ----------------------------------------------------------------------------
# Estimate and Gram terms (dmp_dmrs_est)
# ----------------------------------------------------------------------------
def round_half(rng, y_i, y_q, c0, c1, group_numbers, antenna):
    # Moves one sum of the antenna to an odd multiple of 2**15, where
    # S * R falls exactly halfway between two estimates
    p_i = 1 - 2 * np.asarray(c0)
    layer_sign = 1 - 2 * (np.asarray(group_numbers) & 1) if rng.random() < 0.5 else 1
    e_i, e_q = model.pilot_product(y_i[:, antenna], y_q[:, antenna], c0, c1)
    samples, e = (y_i, e_i) if rng.random() < 0.5 else (y_q, e_q)
    weights = p_i * layer_sign
    total = int(np.sum(layer_sign * e))
    target = pick(rng, (-3, -1, 1, 3)) << 15
    shares = np.full(len(weights), (target - total) // len(weights))
    shares[:(target - total) % len(weights)] += 1
    samples[:, antenna] += weights * shares


def est_lines(rng):
    lines = []
    for index in range(320):
        bundle = 136 if index % 4 == 3 else int(rng.integers(136))
        groups = 6 if bundle == 136 else 12
        group_numbers = 12 * bundle + np.arange(groups)
        c0 = rng.integers(0, 2, groups)
        c1 = rng.integers(0, 2, groups)
        kind = index % 5
        if index < 16:
            # Every despread term at one limit saturates h and the Gram terms
            value = (SAMPLE_MIN, SAMPLE_MAX)[index & 1]
            y_i = np.full((groups, 8), value, dtype=np.int64)
            y_q = np.full((groups, 8), value if index & 2 else -value - 1, dtype=np.int64)
            c0 = np.full(groups, index >> 2 & 1)
            c1 = np.full(groups, index >> 3 & 1)
        elif index < 80:
            y_i = rng.integers(-1000, 1001, (groups, 8))
            y_q = rng.integers(-1000, 1001, (groups, 8))
            for antenna in range(8):
                round_half(rng, y_i, y_q, c0, c1, group_numbers, antenna)
        elif kind == 0:
            y_i = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (groups, 8))
            y_q = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (groups, 8))
        else:
            # Two layers on the cover code, with the allocation's pilots
            c0, c1 = model.pilot_bits(int(rng.integers(1 << 31)), groups)
            amplitude = pick(rng, (200, 3000, 12000, 30000))
            h0_i, h0_q = channel(rng, amplitude, 8)
            h1_i, h1_q = channel(rng, amplitude if kind > 1 else amplitude / 8, 8)
            pilot = (1 - 2 * c0) + 1j * (1 - 2 * c1)
            cover = 1 - 2 * (group_numbers & 1)
            h0 = h0_i + 1j * h0_q
            h1 = h1_i + 1j * h1_q
            y = pilot[:, None] * (h0[None, :] + cover[:, None] * h1[None, :]) / 2
            y = y + rng.normal(0, 0.02 * amplitude, y.shape) + 1j * rng.normal(0, 0.02 * amplitude, y.shape)
            y_i = np.clip(np.round(y.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
            y_q = np.clip(np.round(y.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
        y_i = np.asarray(y_i, dtype=np.int64)
        y_q = np.asarray(y_q, dtype=np.int64)
        c0 = np.asarray(c0, dtype=np.int64)
        c1 = np.asarray(c1, dtype=np.int64)

        h_i, h_q = model.estimate_bundle(y_i, y_q, group_numbers, c0, c1)
        gram = model.gram_terms(h_i, h_q)

        samples = [join_parts([y_i[group, antenna], y_q[group, antenna]], 16)
                   for group in range(groups) for antenna in range(8)]
        pilots = [int(c1[group]) << 1 | int(c0[group]) for group in range(groups)]
        lost = 1 << int(rng.integers(8 * groups)) if rng.random() < 0.05 else 0
        fields = {
            "samples": join_parts(samples, 32), "pilots": join_parts(pilots, 2),
            "bundle": bundle, "lost": lost, "estimate": estimate_word(h_i, h_q),
            "gram": join_parts([gram.g11, gram.g22, gram.g12r, gram.g12i], 20),
        }
        lines.append(pack("est", fields))
    return lines


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
WRITERS = {"mmse": mmse_lines, "eq": eq_lines, "llr": llr_lines, "mf": mf_lines, "est": est_lines}


def write_unit(unit, out_dir):
    lines = WRITERS[unit](np.random.default_rng(SEEDS[unit]))
    folder = os.path.join(out_dir, unit)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write("%08x\n" % len(lines))
    return len(lines), len(lines[0]) * 4


def main():
    parser = argparse.ArgumentParser(description="Write the unit vectors from the model.")
    parser.add_argument("units", nargs="*", default=sorted(WRITERS), help="units to write")
    parser.add_argument("--out", default=UNIT_DIR, help="folder of the unit folders")
    parser.add_argument("--layout", action="store_true", help="print the line layouts")
    args = parser.parse_args()

    if args.layout:
        for unit in args.units:
            print(unit)
            for name, high, low in bit_ranges(unit):
                print("    %-12s [%d:%d]" % (name, high, low))
        return
    for unit in args.units:
        count, bits = write_unit(unit, args.out)
        print("%-5s %5d vectors of %4d bits" % (unit, count, bits))


if __name__ == "__main__":
    main()
