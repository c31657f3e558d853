# ============================================================================
# dmp_scenario.py
# Uplink stimulus scenarios for the reference model
# ============================================================================

from dataclasses import dataclass

import numpy as np

import dmp_model as model

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Per-layer channel amplitude (RMS of |h| per antenna, LSB). Two layers of
# unit-power data scaled by sqrt(2) then give 2,048 LSB RMS per component,
# 24 dB below full scale.
CHANNEL_RMS    = 1448
FLOOR_SNR_DB   = 30.0
TAP_POWERS     = (0.6, 0.3, 0.1)
TAP_DELAYS_NS  = (0.0, 20.0, 50.0)
BUNDLE_HZ      = 24 * 30e3
QAM_NORM       = (2, 10, 42, 170)


@dataclass
class User:
    desc: model.Descriptor
    snr_db: float
    varying: bool = True
    level: float = 1.0


@dataclass
class Scenario:
    symbols: list
    descriptors: list
    descriptor_beats: list
    streams: list
    transmitted: dict
    clipped: int


def nr_c_init(slot, symbol, n_id, n_scid=0):
    return ((1 << 17) * (model.SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * n_id + 1)
            + 2 * n_id + n_scid) % (1 << 31)


def noise_power(snr_db, level=1.0):
    return 2 * (level * CHANNEL_RMS) ** 2 / 10 ** (snr_db / 10)


def gram_noise_var(power):
    return max(1, round(power / 2 ** 15))


# ----------------------------------------------------------------------------
# Modulation, TS 38.211 section 5.1
# ----------------------------------------------------------------------------
def pam_level(signs):
    if not signs:
        return 1
    return 2 ** len(signs) - signs[0] * pam_level(signs[1:])


def qam_map(bits, modulation):
    # bits [..., Qm] as 0/1; result has unit average power
    signs = [1 - 2 * bits[..., index].astype(np.int64) for index in range(bits.shape[-1])]
    real = signs[0] * pam_level(signs[2::2])
    imag = signs[1] * pam_level(signs[3::2])
    return (real + 1j * imag) / np.sqrt(QAM_NORM[modulation])


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
def make_channel(rng, layers, varying, level=1.0, carrier=model.BLOCK):
    # Held constant within a bundle, so the bundle average is unbiased
    taps = len(TAP_POWERS) if varying else 1
    powers = np.array(TAP_POWERS[:taps]) / sum(TAP_POWERS[:taps])
    shape = (taps, model.ANTENNAS, layers)
    gains = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
    gains *= np.sqrt(powers)[:, None, None]
    delays = np.array(TAP_DELAYS_NS[:taps]) * 1e-9
    phase = np.exp(-2j * np.pi * BUNDLE_HZ * np.outer(np.arange(carrier.bundles), delays))
    return level * CHANNEL_RMS * np.einsum("bt,tal->bal", phase, gains)


# ----------------------------------------------------------------------------
# Resource grid
# ----------------------------------------------------------------------------
def build_scenario(rng, symbols, users, descriptors, header_filler=False, noiseless=False,
                   carrier=model.BLOCK):
    grid = np.zeros((len(symbols), carrier.groups, 2, model.ANTENNAS), dtype=complex)
    floor = noise_power(FLOOR_SNR_DB)
    power = np.full((len(symbols), carrier.groups), 0.0 if noiseless else floor)
    transmitted = {}

    for user in users:
        desc = user.desc
        layers = desc.layers
        channel = make_channel(rng, layers, user.varying, user.level, carrier)
        groups = np.arange(desc.first_group, desc.first_group + desc.group_count)
        gains = channel[groups // 12]
        c0, c1 = model.pilot_bits(desc.c_init, desc.group_count)
        for index, (slot, symbol) in enumerate(symbols):
            if not desc.covers(slot, symbol):
                continue
            if not noiseless:
                power[index, groups] = noise_power(user.snr_db, user.level)

            # DMRS on the even subcarrier, OCC (+1, -1) on layer 1
            if symbol == desc.dmrs_symbol:
                pilots = (1 - 2 * c0) + 1j * (1 - 2 * c1)
                cover = np.stack([np.ones(len(groups)), 1 - 2 * (groups & 1)], axis=1)
                sent = pilots[:, None] * cover[:, :layers]
                grid[index, groups, 0] = np.einsum("gal,gl->ga", gains, sent)
                continue

            # Data at the pilots' power
            qm = model.BITS_PER_RE[desc.modulation]
            bits = rng.integers(0, 2, size=(len(groups), 2, layers, qm), dtype=np.uint8)
            sent = np.sqrt(2) * qam_map(bits, desc.modulation)
            grid[index, groups] = np.einsum("gal,grl->gra", gains, sent)
            transmitted[(slot, symbol, desc.first_prb)] = bits.reshape(-1)

    shape = grid.shape
    noise = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
    grid += noise * np.sqrt(power)[:, :, None, None]

    samples_i = np.rint(grid.real)
    samples_q = np.rint(grid.imag)
    clipped = int(np.sum(np.abs(samples_i) > 32767) + np.sum(np.abs(samples_q) > 32767))
    samples_i = np.clip(samples_i, -32768, 32767).astype(np.int64)
    samples_q = np.clip(samples_q, -32768, 32767).astype(np.int64)

    streams = encode_streams(rng, symbols, samples_i, samples_q, header_filler, carrier)
    beats = [beat for desc in descriptors for beat in model.encode_descriptor(desc)]
    return Scenario(symbols, descriptors, beats, streams, transmitted, clipped)


# ----------------------------------------------------------------------------
# Ingress words
# ----------------------------------------------------------------------------
def encode_streams(rng, symbols, samples_i, samples_q, header_filler, carrier=model.BLOCK):
    # Filler in the ignored header bits checks that they are ignored
    ignored = 0xFFFFFFFFFFFFF0E0
    streams = []
    for part in range(model.PARTITIONS):
        antennas = slice(model.PART_ANTENNAS * part, model.PART_ANTENNAS * (part + 1))
        firsts = []
        datas = []
        for index, (slot, symbol) in enumerate(symbols):
            header = slot | symbol << 8
            if header_filler:
                header |= int(rng.integers(0, 1 << 63)) << 1 & ignored
            fields = [
                samples_i[index, :, 0, antennas],
                samples_q[index, :, 0, antennas],
                samples_i[index, :, 1, antennas],
                samples_q[index, :, 1, antennas],
            ]
            words = np.zeros((carrier.groups, model.PART_ANTENNAS), dtype=np.uint64)
            for position, field in enumerate(fields):
                words |= (field & 0xFFFF).astype(np.uint64) << np.uint64(16 * position)
            first = np.zeros(carrier.symbol_words, dtype=np.uint8)
            first[0] = 1
            firsts.append(first)
            datas.append(np.concatenate([np.array([header], dtype=np.uint64), words.reshape(-1)]))
        streams.append((np.concatenate(firsts), np.concatenate(datas)))
    return streams
