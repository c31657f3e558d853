#!/usr/bin/env python3
# ============================================================================
# t_vectors.py
# Reference vectors for the top's numeric units
# ============================================================================
"""Usage: t_vectors.py OUT_DIR [SEED]"""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import dmp_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Counts and corner values
# ----------------------------------------------------------------------------
MMSE_RANDOM    = 400
MMSE_CHANNEL   = 400
EQ_RANDOM      = 3000
LLR_RANDOM     = 6000

G_CORNERS      = (-(1 << 21), -1, 0, 1, 2, (1 << 21) - 1, (1 << 20), -(1 << 20))
NV_CORNERS     = (0, 1, 2, 255, 65535)
GAIN_CORNERS   = (0, 1, 16, 255)
Z_CORNERS      = (-(1 << 21), -(1 << 21) + 1, -1, 0, 1, (1 << 21) - 1)
W_CORNERS      = (-32768, -32767, -1, 0, 1, 32767)
U_CORNERS      = (-32768, -32767, -1, 0, 1, 32767)
CE_CORNERS     = (-128, -80, -40, -24, -23, 0, 10, 11, 12, 13, 40, 127)


def unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def hexfield(value, bits):
    return "%0*x" % ((bits + 3) // 4, unsigned(value, bits))


# ----------------------------------------------------------------------------
# Weights
# ----------------------------------------------------------------------------
def channel_gram(rng, amplitude):
    # Gram terms of a random two-layer channel, summed as the top does
    terms = []
    for _ in range(model.PARTITIONS):
        h_i = np.clip(np.round(rng.normal(0, amplitude, (8, 2))), -2048, 2047).astype(np.int64)
        h_q = np.clip(np.round(rng.normal(0, amplitude, (8, 2))), -2048, 2047).astype(np.int64)
        terms.append(model.gram_terms(h_i, h_q))
    return model.sum_gram(terms)


def mmse_cases(rng):
    cases = []
    for g11 in G_CORNERS:
        for g12 in G_CORNERS:
            gram = model.Gram(g11, int(rng.choice(G_CORNERS)), g12, int(rng.choice(G_CORNERS)))
            cases.append((gram, int(rng.choice(NV_CORNERS)), int(rng.integers(2)),
                          int(rng.integers(4)), int(rng.choice(GAIN_CORNERS))))
    for _ in range(MMSE_RANDOM):
        gram = model.Gram(*(int(value) for value in rng.integers(-(1 << 21), 1 << 21, 4)))
        cases.append((gram, int(rng.integers(0, 1 << 16)), int(rng.integers(2)),
                      int(rng.integers(4)), int(rng.integers(0, 256))))
    for _ in range(MMSE_CHANNEL):
        amplitude = float(rng.choice((30.0, 300.0, 1448.0, 2047.0)))
        gram = channel_gram(rng, amplitude)
        nv = int(rng.choice((0, 1, int(rng.integers(1, 64)), int(rng.integers(1, 1 << 16)))))
        gain = int(rng.choice((16, int(rng.integers(0, 256)))))
        cases.append((gram, nv, int(rng.integers(2)), int(rng.integers(4)), gain))
    return cases


def write_mmse(path, cases):
    words = []
    with open(path, "w") as out:
        for index, (gram, nv, two_layers, modulation, gain) in enumerate(cases):
            weights = model.bundle_weights(gram, nv, two_layers, modulation, gain)
            word = model.pack_weight_words(weights)
            packed = word[0] | word[1] << 64 | word[2] << 128
            g = (unsigned(gram.g11, 22) | unsigned(gram.g22, 22) << 22
                 | unsigned(gram.g12r, 22) << 44 | unsigned(gram.g12i, 22) << 66)
            bundle = index % 137
            out.write("%s %s %x %x %s %s %s\n" % (
                hexfield(g, 88), hexfield(nv, 16), two_layers, modulation,
                hexfield(gain, 8), hexfield(bundle, 8), hexfield(packed, 192)))
            words.append(packed)
    return words


# ----------------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------------
def word_fields(packed):
    w = [model.signed(packed >> (16 * index), 16) for index in range(8)]
    shift = (packed >> 128 & 0x3F, packed >> 134 & 0x3F)
    return w, shift


def random_word(rng):
    # w00i and w11i are 0 in every word that the weight calculation writes
    w = [int(rng.choice(W_CORNERS)) if rng.random() < 0.1 else int(rng.integers(-32768, 32768))
         for _ in range(8)]
    w[1] = 0
    w[7] = 0
    shift = [int(rng.integers(1, 48)) for _ in range(2)]
    scale = int(rng.integers(0, 1 << 48))
    packed = 0
    for index, part in enumerate(w):
        packed |= unsigned(part, 16) << (16 * index)
    packed |= shift[0] << 128 | shift[1] << 134 | scale << 140
    return packed


def random_z(rng, scale):
    if rng.random() < 0.1:
        return [int(rng.choice(Z_CORNERS)) for _ in range(4)]
    return [int(np.clip(round(rng.normal(0, scale)), -(1 << 21), (1 << 21) - 1)) for _ in range(4)]


def write_eq(path, rng, mmse_words):
    packed_list = list(mmse_words) + [random_word(rng) for _ in range(EQ_RANDOM)]
    with open(path, "w") as out:
        for packed in packed_list:
            w, shift = word_fields(packed)
            z = random_z(rng, float(rng.choice((300.0, 30000.0, 500000.0))))
            w_r = np.array([[[w[0], w[2]], [w[4], w[6]]]], dtype=np.int64)
            w_i = np.array([[[w[1], w[3]], [w[5], w[7]]]], dtype=np.int64)
            z_r = np.array([[z[0], z[2]]], dtype=np.int64)
            z_i = np.array([[z[1], z[3]]], dtype=np.int64)
            u_r, u_i = model.equalize(w_r, w_i, np.array([shift], dtype=np.int64), z_r, z_i)
            u = [u_r[0, 0], u_i[0, 0], u_r[0, 1], u_i[0, 1]]
            z_packed = sum(unsigned(part, 22) << (22 * index) for index, part in enumerate(z))
            u_packed = sum(unsigned(part, 16) << (16 * index) for index, part in enumerate(u))
            out.write("%s %s %s\n" % (hexfield(z_packed, 88), hexfield(packed, 192),
                                      hexfield(u_packed, 64)))


# ----------------------------------------------------------------------------
# LLRs
# ----------------------------------------------------------------------------
def random_scale(rng):
    choice = rng.random()
    if choice < 0.05:
        cm = 0
    elif choice < 0.8:
        cm = int(rng.integers(1 << 15, 1 << 16))
    else:
        cm = int(rng.integers(0, 1 << 16))
    if rng.random() < 0.2:
        ce = int(rng.choice(CE_CORNERS))
    elif rng.random() < 0.5:
        ce = int(rng.integers(-128, 128))
    else:
        ce = int(rng.integers(-40, 12))
    return cm, ce


def write_llr(path, rng):
    with open(path, "w") as out:
        for _ in range(LLR_RANDOM):
            modulation = int(rng.integers(4))
            two_layers = int(rng.integers(2))
            if rng.random() < 0.1:
                u = [int(rng.choice(U_CORNERS)) for _ in range(4)]
            else:
                u = [int(value) for value in rng.integers(-32768, 32768, 4)]
            scale = [random_scale(rng) for _ in range(2)]
            layers = 2 if two_layers else 1
            u_r = np.array([[u[0], u[2]]], dtype=np.int64)[:, :layers]
            u_i = np.array([[u[1], u[3]]], dtype=np.int64)[:, :layers]
            cm = np.array([[scale[0][0], scale[1][0]]], dtype=np.int64)[:, :layers]
            ce = np.array([[scale[0][1], scale[1][1]]], dtype=np.int64)[:, :layers]
            llrs = model.re_llrs(u_r, u_i, modulation, cm, ce)
            packed = [0, 0]
            for layer in range(layers):
                for index, value in enumerate(llrs[0, layer]):
                    packed[layer] |= unsigned(value, 4) << (4 * index)
            u_packed = sum(unsigned(part, 16) << (16 * index) for index, part in enumerate(u))
            scale_packed = (scale[0][0] | unsigned(scale[0][1], 8) << 16
                            | scale[1][0] << 24 | unsigned(scale[1][1], 8) << 40)
            out.write("%s %s %x %x %s %s\n" % (
                hexfield(u_packed, 64), hexfield(scale_packed, 48), modulation, two_layers,
                hexfield(packed[0], 32), hexfield(packed[1], 32)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    os.makedirs(out_dir, exist_ok=True)
    words = write_mmse(os.path.join(out_dir, "mmse.vec"), mmse_cases(rng))
    write_eq(os.path.join(out_dir, "eq.vec"), rng, words)
    write_llr(os.path.join(out_dir, "llr.vec"), rng)


if __name__ == "__main__":
    main()
