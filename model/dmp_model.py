# ============================================================================
# dmp_model.py
# Bit-exact reference model of the datapath
# ============================================================================

from collections import deque, namedtuple
from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Carrier and format constants
# ----------------------------------------------------------------------------
PARTITIONS       = 4
PART_ANTENNAS    = 8
ANTENNAS         = 32
SYMBOLS_PER_SLOT = 14
SLOTS            = 20
TABLE_ENTRIES    = 16
HEADER_TAG       = 0xA5

MODE_SKIP        = 0
MODE_DMRS        = 1
MODE_DATA        = 2
MODE_HEADER      = 3
DISCARD_BUNDLE   = 255

BITS_PER_RE      = (2, 4, 6, 8)
CMOD             = (32768, 6554, 1560, 386)
LLR_K            = (256, 572, 1173, 2360)
LLR_A1           = (0, 8192, 16384, 32768)
ESTIMATE_R       = {6: 171, 3: 341}
GOLD_NC          = 1600


# ----------------------------------------------------------------------------
# Carrier width
# ----------------------------------------------------------------------------
class Carrier(namedtuple("Carrier", "prbs")):
    __slots__ = ()

    @property
    def groups(self):
        return 6 * self.prbs

    @property
    def bundles(self):
        return (self.prbs + 1) // 2

    @property
    def symbol_words(self):
        return 1 + self.groups * PART_ANTENNAS


BLOCK            = Carrier(273)
DERIVATIVE       = Carrier(162)


def bitlen(value):
    return int(value).bit_length()


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, (np.ndarray, np.generic)):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Gold sequence and pilot bits
# ----------------------------------------------------------------------------
def gold_sequence(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for step in range(GOLD_NC + length):
        if step >= GOLD_NC:
            bits.append((x1 ^ x2) & 1)
        x1_next = (x1 ^ (x1 >> 3)) & 1
        x2_next = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (x1_next << 30)
        x2 = (x2 >> 1) | (x2_next << 30)
    return bits


def pilot_bits(c_init, groups):
    sequence = np.array(gold_sequence(c_init, 2 * groups), dtype=np.int64)
    return sequence[0::2], sequence[1::2]


# ----------------------------------------------------------------------------
# Estimate, per partition and bundle
# ----------------------------------------------------------------------------
def pilot_product(y_i, y_q, c0, c1):
    p_i = 1 - 2 * c0
    p_q = 1 - 2 * c1
    return p_i * y_i + p_q * y_q, p_i * y_q - p_q * y_i


def occ_sums(e, group_numbers):
    sign = 1 - 2 * (np.asarray(group_numbers) & 1)
    return e.sum(axis=0), (sign[:, None] * e).sum(axis=0)


def bundle_estimate(total, pairs):
    return sat((total * ESTIMATE_R[pairs] + (1 << 15)) >> 16, 12)


def estimate_bundle(y_i, y_q, group_numbers, c0, c1):
    # Samples are [group, antenna] and estimates [antenna, layer]
    c0 = np.asarray(c0)[:, None]
    c1 = np.asarray(c1)[:, None]
    e_i, e_q = pilot_product(y_i, y_q, c0, c1)
    pairs = len(group_numbers) // 2
    s0_i, s1_i = occ_sums(e_i, group_numbers)
    s0_q, s1_q = occ_sums(e_q, group_numbers)
    h_i = np.stack([bundle_estimate(s0_i, pairs), bundle_estimate(s1_i, pairs)], axis=1)
    h_q = np.stack([bundle_estimate(s0_q, pairs), bundle_estimate(s1_q, pairs)], axis=1)
    return h_i, h_q


# ----------------------------------------------------------------------------
# Gram terms, per partition and bundle
# ----------------------------------------------------------------------------
Gram = namedtuple("Gram", "g11 g22 g12r g12i")


def gram_terms(h_i, h_q):
    g11 = int(np.sum(h_i[:, 0] ** 2 + h_q[:, 0] ** 2))
    g22 = int(np.sum(h_i[:, 1] ** 2 + h_q[:, 1] ** 2))
    g12r = int(np.sum(h_i[:, 0] * h_i[:, 1] + h_q[:, 0] * h_q[:, 1]))
    g12i = int(np.sum(h_i[:, 0] * h_q[:, 1] - h_q[:, 0] * h_i[:, 1]))
    return Gram(*(sat((term + 32) >> 6, 20) for term in (g11, g22, g12r, g12i)))


# ----------------------------------------------------------------------------
# Matched filter, per partition and RE
# ----------------------------------------------------------------------------
def matched_filter(h_i, h_q, y_i, y_q):
    # Estimates are [re, antenna, layer], samples [re, antenna], sums [re, layer]
    y_i = y_i[:, :, None]
    y_q = y_q[:, :, None]
    sum_r = np.sum(h_i * y_i + h_q * y_q, axis=1)
    sum_i = np.sum(h_i * y_q - h_q * y_i, axis=1)
    return sat((sum_r + (1 << 10)) >> 11, 20), sat((sum_i + (1 << 10)) >> 11, 20)


# ----------------------------------------------------------------------------
# Sum of the partitions
# ----------------------------------------------------------------------------
def sum_gram(terms):
    return Gram(*(sum(term[index] for term in terms) for index in range(4)))


def sum_partials(partials):
    return sum(part[0] for part in partials), sum(part[1] for part in partials)


# ----------------------------------------------------------------------------
# Weights and LLR scale, per bundle
# ----------------------------------------------------------------------------
Weights = namedtuple("Weights", "w shift cm ce")


def reciprocal(value):
    size = bitlen(value)
    return size, min((1 << (size + 15)) // value, 65535)


def fnorm(mantissa, exponent):
    if mantissa == 0:
        return 0, 0
    size = bitlen(mantissa)
    if size > 16:
        return mantissa >> (size - 16), exponent + size - 16
    return mantissa << (16 - size), exponent - (16 - size)


def llr_scale(determinant, noise_var, other, modulation, llr_gain):
    den = noise_var * other
    size, inverse = reciprocal(den)
    mantissa, exponent = fnorm(determinant, 0)
    mantissa, exponent = fnorm(mantissa * inverse, exponent - (size + 15))
    mantissa, exponent = fnorm(mantissa * CMOD[modulation], exponent - 14)
    mantissa, exponent = fnorm(mantissa * llr_gain, exponent - 4)
    return mantissa, exponent


def bundle_weights(gram, noise_var, two_layers, modulation, llr_gain):
    nv = noise_var or 1
    g11, g22, g12r, g12i = gram

    # One layer drops the second layer's terms everywhere
    if not two_layers:
        g12r = 0
        g12i = 0
    a11 = max(g11, 0) + nv
    a22 = max(g22, 0) + nv if two_layers else 1
    det = a11 * a22 - g12r ** 2 - g12i ** 2
    unbiased = (max(det - nv * a22, 1), max(det - nv * a11, 1))
    rows = ((a22, 0, -g12r, -g12i), (-g12r, g12i, a11, 0))
    others = (a22, a11)

    w = []
    shift = []
    cm = []
    ce = []
    for layer in range(2):
        size, inverse = reciprocal(unbiased[layer])
        top = max(bitlen(max(abs(part) for part in rows[layer])), 1)
        w.append(tuple((part * inverse + (1 << top)) >> (top + 1) for part in rows[layer]))
        shift.append(min(max(size - top + 1, 1), 47))
        mantissa, exponent = llr_scale(unbiased[layer], nv, others[layer], modulation, llr_gain)
        cm.append(mantissa)
        ce.append(exponent)
    return Weights(tuple(w), tuple(shift), tuple(cm), tuple(ce))


def pack_weight_words(weights):
    words = []
    for layer in range(2):
        word = 0
        for index, part in enumerate(weights.w[layer]):
            word |= (part & 0xFFFF) << (16 * index)
        words.append(word)
    words.append(
        weights.shift[0]
        | weights.shift[1] << 6
        | weights.cm[0] << 12
        | (weights.ce[0] & 0xFF) << 28
        | weights.cm[1] << 36
        | (weights.ce[1] & 0xFF) << 52
    )
    return words


# ----------------------------------------------------------------------------
# Equalizer, per RE
# ----------------------------------------------------------------------------
def equalize(w_r, w_i, shift, z_r, z_i):
    # Weights are [re, layer, input layer], shifts and sums [re, layer]
    z_r = z_r[:, None, :]
    z_i = z_i[:, None, :]
    acc_r = np.sum(w_r * z_r - w_i * z_i, axis=2)
    acc_i = np.sum(w_r * z_i + w_i * z_r, axis=2)
    half = np.int64(1) << (shift - 1)
    return sat((acc_r + half) >> shift, 16), sat((acc_i + half) >> shift, 16)


# ----------------------------------------------------------------------------
# LLRs and quantization
# ----------------------------------------------------------------------------
def llr_levels(u, modulation):
    levels = [sat((u * LLR_K[modulation] + 128) >> 8, 20)]
    for index in range(1, BITS_PER_RE[modulation] // 2):
        step = LLR_A1[modulation] >> (index - 1)
        levels.append(sat(step - np.abs(levels[-1]), 20))
    return np.stack(levels, axis=-1)


def quantize_llr(level, cm, ce):
    product = level * cm
    k = 12 - np.asarray(ce, dtype=np.int64)

    # Clip the shift to 37 because |product| < 2**35 rounds to 0 beyond it
    # and int64 cannot hold the rounding constant of a larger shift.
    kept = np.clip(k, 1, 37)
    rounded = np.clip((product + (np.int64(1) << (kept - 1))) >> kept, -8, 7)
    saturated = np.where(product > 0, 7, np.where(product < 0, -8, 0))
    return np.where(k >= 1, rounded, saturated)


def re_llrs(u_r, u_i, modulation, cm, ce):
    # Inputs are [re, layer] and LLRs [re, layer, j]
    levels = np.stack([llr_levels(u_r, modulation), llr_levels(u_i, modulation)], axis=2)
    q = quantize_llr(levels, cm[:, :, None, None], ce[:, :, None, None])
    return np.swapaxes(q, 2, 3).reshape(q.shape[0], q.shape[1], -1)


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------
@dataclass
class Descriptor:
    ue_id: int
    first_prb: int
    num_prb: int
    modulation: int
    two_layers: int
    slot: int
    dmrs_symbol: int
    num_symbols: int
    c_init: int
    noise_var: int
    has_gain: int = 0
    llr_gain: int = 16

    @property
    def last_symbol(self):
        return self.dmrs_symbol + self.num_symbols - 1

    @property
    def layers(self):
        return 2 if self.two_layers else 1

    @property
    def first_group(self):
        return 6 * self.first_prb

    @property
    def group_count(self):
        return 6 * self.num_prb

    def bundles(self):
        return range(self.first_prb // 2, (self.first_prb + self.num_prb + 1) // 2)

    def covers(self, slot, symbol):
        return slot == self.slot and self.dmrs_symbol <= symbol <= self.last_symbol


def encode_descriptor(desc):
    beat0 = (
        desc.ue_id
        | desc.first_prb << 8
        | desc.num_prb << 17
        | desc.modulation << 26
        | desc.two_layers << 28
        | desc.slot << 29
        | desc.dmrs_symbol << 34
        | desc.num_symbols << 38
        | desc.has_gain << 42
    )
    beats = [beat0, desc.c_init | desc.noise_var << 32]
    if desc.has_gain:
        beats.append(desc.llr_gain)
    return beats


def parse_descriptors(beats):
    descriptors = []
    position = 0
    while position < len(beats):
        beat0 = beats[position]
        beat1 = beats[position + 1]
        has_gain = beat0 >> 42 & 1
        llr_gain = beats[position + 2] & 0xFF if has_gain else 16
        descriptors.append(Descriptor(
            ue_id=beat0 & 0xFF,
            first_prb=beat0 >> 8 & 0x1FF,
            num_prb=beat0 >> 17 & 0x1FF,
            modulation=beat0 >> 26 & 0x3,
            two_layers=beat0 >> 28 & 0x1,
            slot=beat0 >> 29 & 0x1F,
            dmrs_symbol=beat0 >> 34 & 0xF,
            num_symbols=beat0 >> 38 & 0xF,
            c_init=beat1 & 0x7FFFFFFF,
            noise_var=beat1 >> 32 & 0xFFFF,
            has_gain=has_gain,
            llr_gain=llr_gain,
        ))
        position += 3 if has_gain else 2
    return descriptors


def descriptor_fault(desc, carrier=BLOCK):
    # An odd count is allowed only up to the end of a carrier with an odd
    # PRB count, so a 162-PRB carrier rejects every odd count.
    end = desc.first_prb + desc.num_prb
    if desc.first_prb % 2:
        return "odd first PRB"
    if desc.num_prb == 0:
        return "no PRB"
    if end > carrier.prbs:
        return "past PRB %d" % (carrier.prbs - 1)
    if desc.num_prb % 2 and end != carrier.prbs:
        return "odd PRB count"
    if desc.slot >= SLOTS:
        return "slot out of range"
    if desc.num_symbols == 0 or desc.dmrs_symbol + desc.num_symbols > SYMBOLS_PER_SLOT:
        return "symbols out of range"
    return None


def overlaps(first, second):
    if first.slot != second.slot:
        return False
    prbs = (first.first_prb < second.first_prb + second.num_prb
            and second.first_prb < first.first_prb + first.num_prb)
    symbols = (first.dmrs_symbol <= second.last_symbol
               and second.dmrs_symbol <= first.last_symbol)
    return prbs and symbols


# ----------------------------------------------------------------------------
# Allocation table
# ----------------------------------------------------------------------------
class Entry:
    def __init__(self, desc):
        self.desc = desc
        self.active = False
        self.dmrs_complete = False


class AllocationTable:
    def __init__(self, carrier=BLOCK):
        self.carrier = carrier
        self.entries = []
        self.current = None
        self.reject_count = 0
        self.late_count = 0

    def offer(self, desc):
        if len(self.entries) >= TABLE_ENTRIES:
            return "full"
        if descriptor_fault(desc, self.carrier) or any(overlaps(desc, entry.desc) for entry in self.entries):
            self.reject_count += 1
            return "rejected"
        if (self.current is not None and desc.slot == self.current[0]
                and desc.dmrs_symbol <= self.current[1]):
            self.late_count += 1
            return "late"
        self.entries.append(Entry(desc))
        return "accepted"

    def start_symbol(self, slot, symbol):
        kept = []
        for entry in self.entries:
            if entry.desc.slot == slot and symbol > entry.desc.last_symbol:
                continue
            if entry.desc.slot != slot and entry.active:
                continue
            kept.append(entry)
        self.entries = kept
        for entry in self.entries:
            if entry.desc.slot == slot:
                entry.active = True
        self.current = (slot, symbol)

    def live(self, slot, symbol):
        entries = [entry for entry in self.entries if entry.desc.covers(slot, symbol)]
        return sorted(entries, key=lambda entry: entry.desc.first_prb)

    def end_symbol(self, slot, symbol):
        for entry in self.live(slot, symbol):
            if entry.desc.dmrs_symbol == symbol:
                entry.dmrs_complete = True


def symbol_commands(entries, symbol):
    # Commands of one symbol as (sched_mode, sched_bundle, sched_pilot)
    commands = [(MODE_HEADER, 0, 0)]
    group = 0
    for entry in sorted(entries, key=lambda entry: entry.desc.first_prb):
        desc = entry.desc
        while group < desc.first_group:
            commands.append((MODE_SKIP, group // 12, 0))
            group += 1
        if symbol == desc.dmrs_symbol:
            c0, c1 = pilot_bits(desc.c_init, desc.group_count)
            for index in range(desc.group_count):
                pilot = int(c1[index]) << 1 | int(c0[index])
                commands.append((MODE_DMRS, (group + index) // 12, pilot))
        else:
            for index in range(desc.group_count):
                commands.append((MODE_DATA, (group + index) // 12, 0))
        group += desc.group_count
    commands.append((MODE_SKIP, DISCARD_BUNDLE, 0))
    return commands


# ----------------------------------------------------------------------------
# Packet framing
# ----------------------------------------------------------------------------
Beat = namedtuple("Beat", "tuser tlast tkeep tdata")


def packet_plan(desc, pkt_prb):
    size = (pkt_prb & 0x1FF) or 1
    plan = []
    first = desc.first_prb
    end = desc.first_prb + desc.num_prb
    number = 0
    while first < end:
        count = min(size, end - first)
        plan.append((number & 0xFF, first, count))
        first += count
        number += 1
    return plan


def llr_beat_count(prb_count, modulation, two_layers):
    bits = 48 * prb_count * BITS_PER_RE[modulation] * (2 if two_layers else 1)
    return -(-bits // 64)


def symbol_beat_count(descriptors, slot, symbol, pkt_prb):
    # Beats of one symbol, from the descriptors that the table accepted
    beats = 0
    for desc in descriptors:
        if desc.covers(slot, symbol) and symbol != desc.dmrs_symbol:
            for _, _, count in packet_plan(desc, pkt_prb):
                beats += 1 + llr_beat_count(count, desc.modulation, desc.two_layers)
    return beats


def header_beat(desc, symbol, number, first, count, flagged):
    tdata = (
        desc.ue_id
        | desc.slot << 8
        | symbol << 13
        | first << 17
        | count << 26
        | desc.modulation << 35
        | desc.two_layers << 37
        | int(flagged) << 38
        | number << 40
        | HEADER_TAG << 56
    )
    return Beat(0, 0, 0xFF, tdata)


def llr_beats(llrs, flagged):
    nibbles = (np.asarray(llrs, dtype=np.int64) & 0xF).astype(np.uint64)
    byte_count = len(nibbles) // 2
    padded = np.zeros(-(-len(nibbles) // 16) * 16, dtype=np.uint64)
    padded[:len(nibbles)] = nibbles
    lanes = padded.reshape(-1, 16) << (np.arange(16, dtype=np.uint64) * np.uint64(4))
    words = np.bitwise_or.reduce(lanes, axis=1)
    beats = [Beat(0, 0, 0xFF, int(word)) for word in words]
    tail = byte_count - 8 * (len(beats) - 1)
    beats[-1] = Beat(int(flagged), 1, (1 << tail) - 1, beats[-1].tdata)
    return beats


def parse_packets(beats):
    # Split egress beats into (header fields, LLR list) per packet
    packets = []
    position = 0
    while position < len(beats):
        header = beats[position].tdata
        fields = {
            "ue_id": header & 0xFF,
            "slot": header >> 8 & 0x1F,
            "symbol": header >> 13 & 0xF,
            "first_prb": header >> 17 & 0x1FF,
            "prb_count": header >> 26 & 0x1FF,
            "modulation": header >> 35 & 0x3,
            "two_layers": header >> 37 & 0x1,
            "flagged": header >> 38 & 0x1,
            "number": header >> 40 & 0xFF,
            "tag": header >> 56 & 0xFF,
        }
        llrs = []
        position += 1
        while True:
            beat = beats[position]
            for lane in range(bin(beat.tkeep).count("1") * 2):
                llrs.append(signed(beat.tdata >> (4 * lane), 4))
            position += 1
            if beat.tlast:
                fields["tuser"] = beat.tuser
                break
        packets.append((fields, llrs))
    return packets


# ----------------------------------------------------------------------------
# Ingress streams
# ----------------------------------------------------------------------------
def word_fields(data):
    data = np.asarray(data, dtype=np.uint64)
    fields = []
    for shift in (0, 16, 32, 48):
        field = (data >> np.uint64(shift)) & np.uint64(0xFFFF)
        fields.append(field.astype(np.uint16).view(np.int16).astype(np.int64))
    return fields


def split_streams(streams, carrier=BLOCK):
    # Each stream is a (first, data) pair of arrays, and samples are
    # [group, re, antenna]
    size = carrier.symbol_words
    starts = []
    for first, data in streams:
        heads = np.flatnonzero(np.asarray(first))
        expected = np.arange(len(heads)) * size
        if len(heads) * size != len(data) or np.any(heads != expected):
            raise ValueError("stream is not whole symbols of %d words" % size)
        starts.append(heads)
    if len({len(heads) for heads in starts}) != 1:
        raise ValueError("streams hold different symbol counts")

    for index in range(len(starts[0])):
        labels = set()
        words = []
        for first, data in streams:
            header = int(data[index * size])
            labels.add((header & 0x1F, header >> 8 & 0xF))
            body = data[index * size + 1:(index + 1) * size]
            words.append(np.asarray(body).reshape(carrier.groups, PART_ANTENNAS))
        if len(labels) != 1:
            raise ValueError("streams disagree on symbol %d" % index)
        slot, symbol = labels.pop()
        i0, q0, i1, q1 = word_fields(np.concatenate(words, axis=1))
        yield slot, symbol, np.stack([i0, i1], axis=1), np.stack([q0, q1], axis=1)


# ----------------------------------------------------------------------------
# Datapath per allocation
# ----------------------------------------------------------------------------
def estimate_allocation(desc, y_i, y_q, estimates, weights, carrier=BLOCK):
    c0, c1 = pilot_bits(desc.c_init, desc.group_count)
    for bundle in desc.bundles():
        groups = np.arange(12 * bundle, min(12 * bundle + 12, carrier.groups))
        index = groups - desc.first_group
        h_i = np.zeros((ANTENNAS, 2), dtype=np.int64)
        h_q = np.zeros((ANTENNAS, 2), dtype=np.int64)
        terms = []
        for part in range(PARTITIONS):
            antennas = slice(PART_ANTENNAS * part, PART_ANTENNAS * (part + 1))
            part_i, part_q = estimate_bundle(
                y_i[groups, 0, antennas], y_q[groups, 0, antennas],
                groups, c0[index], c1[index])
            h_i[antennas] = part_i
            h_q[antennas] = part_q
            terms.append(gram_terms(part_i, part_q))
        estimates[bundle] = (h_i, h_q)
        weights[bundle] = bundle_weights(
            sum_gram(terms), desc.noise_var, desc.two_layers, desc.modulation, desc.llr_gain)


def allocation_equalized(desc, y_i, y_q, estimates, weights):
    # Equalizer outputs and LLR scales of one data symbol, [re, layer]
    groups = np.arange(desc.first_group, desc.first_group + desc.group_count)
    bundles = np.repeat(groups // 12, 2)
    used = list(desc.bundles())
    missing = [bundle for bundle in used if bundle not in estimates]
    if missing:
        raise ValueError("no estimate written for bundles %s" % missing)

    re_i = y_i[groups].reshape(-1, ANTENNAS)
    re_q = y_q[groups].reshape(-1, ANTENNAS)
    h_i = np.stack([estimates[bundle][0] for bundle in used])
    h_q = np.stack([estimates[bundle][1] for bundle in used])
    rows = bundles - used[0]

    partials = []
    for part in range(PARTITIONS):
        antennas = slice(PART_ANTENNAS * part, PART_ANTENNAS * (part + 1))
        partials.append(matched_filter(
            h_i[rows, antennas], h_q[rows, antennas], re_i[:, antennas], re_q[:, antennas]))
    z_r, z_i = sum_partials(partials)

    table = [weights[bundle] for bundle in bundles.tolist()]
    w = np.array([entry.w for entry in table], dtype=np.int64)
    w_r = w[:, :, 0::2]
    w_i = w[:, :, 1::2]
    shift = np.array([entry.shift for entry in table], dtype=np.int64)
    cm = np.array([entry.cm for entry in table], dtype=np.int64)
    ce = np.array([entry.ce for entry in table], dtype=np.int64)
    u_r, u_i = equalize(w_r, w_i, shift, z_r, z_i)
    layers = desc.layers
    return u_r[:, :layers], u_i[:, :layers], cm[:, :layers], ce[:, :layers]


def allocation_packets(entry, symbol, llrs, pkt_prb):
    desc = entry.desc
    per_prb = 12 * desc.layers * BITS_PER_RE[desc.modulation]
    flat = llrs.reshape(-1)
    flagged = not entry.dmrs_complete
    beats = []
    for number, first, count in packet_plan(desc, pkt_prb):
        start = (first - desc.first_prb) * per_prb
        beats.append(header_beat(desc, symbol, number, first, count, flagged))
        beats.extend(llr_beats(flat[start:start + count * per_prb], flagged))
    return beats


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
class Egress:
    def __init__(self):
        self.beats = []
        self.symbols = []
        self.equalized = {}
        self.llrs = {}
        self.reject_count = 0
        self.late_count = 0


def run(streams, descriptor_beats, pkt_prb=64, carrier=BLOCK):
    table = AllocationTable(carrier)
    waiting = deque(parse_descriptors(descriptor_beats))
    estimates = {}
    weights = {}
    egress = Egress()

    def offer_waiting():
        while waiting and table.offer(waiting[0]) != "full":
            waiting.popleft()

    offer_waiting()
    for slot, symbol, y_i, y_q in split_streams(streams, carrier):
        table.start_symbol(slot, symbol)
        offer_waiting()
        before = len(egress.beats)
        for entry in table.live(slot, symbol):
            desc = entry.desc
            if symbol == desc.dmrs_symbol:
                estimate_allocation(desc, y_i, y_q, estimates, weights, carrier)
                continue
            u_r, u_i, cm, ce = allocation_equalized(desc, y_i, y_q, estimates, weights)
            llrs = re_llrs(u_r, u_i, desc.modulation, cm, ce)
            egress.equalized[(slot, symbol, desc.first_prb)] = (u_r, u_i)
            egress.llrs[(slot, symbol, desc.first_prb)] = llrs
            egress.beats.extend(allocation_packets(entry, symbol, llrs, pkt_prb))
        table.end_symbol(slot, symbol)
        egress.symbols.append((slot, symbol, len(egress.beats) - before))

    egress.reject_count = table.reject_count
    egress.late_count = table.late_count
    return egress
