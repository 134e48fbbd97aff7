"""Bit-exact reference model of mendipite-acq, and a generator of test snapshots."""

import math
import random

LANES = 16
TILES = 4
PHASES = TILES * LANES
BLOCKS = 2048 // PHASES
SLOTS = 64
SLOT_SAMPLES = 32
MS_SAMPLES = 2048
LIST_SIZE = 16
READOUT_MAX = (1 << 20) - 1
RATIO_MAX = (1 << 26) - 1
DEFAULT_CODE_STEP = 1023 << 21

# register reset values
RESET_REGISTERS = {
    "CARRIER_STEP": 0x40000000,
    "CODE_STEP": DEFAULT_CODE_STEP,
    "FE_THRESHOLD": 8,
    "PRN_RANGE": 0x1F00,
    "BLOCK_RANGE": 0x1F00,
    "READOUT_SHIFT": 4,
    "THRESHOLD": 0x600,
}


def two_bit_value(code):
    """Value of a two-bit code (bit 1 sign, bit 0 magnitude)."""
    value = 3 if code & 1 else 1
    return -value if code & 2 else value


def bitreverse6(value):
    return int(format(value, "06b")[::-1], 2)


# front end

COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)


def requantize(total, threshold):
    sign = 1 if total < 0 else 0
    magnitude = 1 if abs(total) >= threshold else 0
    return (sign << 1) | magnitude


def front_end(inputs, carrier_step, threshold):
    """Snapshot samples (4-bit codes) from two-bit input codes, first input at x[0]."""
    samples = []
    for output in range(len(inputs) // 8):
        sum_i = 0
        sum_q = 0
        for k in range(8):
            i = 8 * output + k
            x = two_bit_value(inputs[i])
            u = ((i * carrier_step) & 0xFFFFFFFF) >> 29
            sum_i += x * COS[u]
            sum_q += -x * SIN[u]
        samples.append((requantize(sum_i, threshold) << 2) | requantize(sum_q, threshold))
    return samples


# snapshot packing

def pack_snapshot(samples):
    words = []
    for w in range(len(samples) // 16):
        word = 0
        for k in range(16):
            word |= samples[16 * w + k] << (4 * k)
        words.append(word)
    return words


def unpack_snapshot(words, length_ms):
    samples = []
    for w in range(128 * length_ms):
        for k in range(16):
            samples.append((words[w] >> (4 * k)) & 0xF)
    return samples


# Gold codes, IS-GPS-200 Table 3-Ia (G2 phase-selector taps)

G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


def ca_code(prn):
    """The 1,023 chips (0 or 1) of PRN 1 to 32."""
    g1 = [1] * 10
    g2 = [1] * 10
    tap_a, tap_b = G2_TAPS[prn - 1]
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1])
        g1_in = g1[2] ^ g1[9]
        g2_in = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_in] + g1[:9]
        g2 = [g2_in] + g2[:9]
    return chips


_CODES = {}


def code_of(prn):
    if prn not in _CODES:
        _CODES[prn] = ca_code(prn)
    return _CODES[prn]


# replica

def replica(prn, block, code_step, count):
    """The generator's chip stream g[0..count-1] for one pass."""
    code = code_of(prn)
    start = (PHASES * block - PHASES) % 2048
    chip = (start * 1023) // 2048
    fraction = (start * 1023 << 21) & 0xFFFFFFFF
    stream = []
    for _ in range(count):
        stream.append(code[chip % 1023])
        fraction += code_step
        chip += fraction >> 32
        fraction &= 0xFFFFFFFF
    return stream


def phase_of(block, lane):
    return (PHASES * block - lane) % 2048


# partial correlations

def partials(samples_i, samples_q, stream, lane, length_ms):
    """PI + j PQ for one lane, as [ms][slot] of (re, im)."""
    offset = PHASES - lane
    signs = [1 - 2 * stream[n + offset] for n in range(MS_SAMPLES * length_ms)]
    result = []
    for ms in range(length_ms):
        row = []
        for slot in range(SLOTS):
            first = MS_SAMPLES * ms + SLOT_SAMPLES * slot
            last = first + SLOT_SAMPLES
            r = signs[first:last]
            re = sum(map(int.__mul__, samples_i[first:last], r))
            im = sum(map(int.__mul__, samples_q[first:last], r))
            row.append((re, im))
        result.append(row)
    return result


# FFT, radix 2^2 decimation in frequency with rounded twiddles

_TWIDDLES = {}


def twiddle(m, n):
    key = (m, n)
    if key not in _TWIDDLES:
        c = math.floor(4096 * math.cos(2 * math.pi * m / n) + 0.5)
        s = math.floor(-4096 * math.sin(2 * math.pi * m / n) + 0.5)
        _TWIDDLES[key] = (c, s)
    return _TWIDDLES[key]


def rotate(h, m, n):
    if m == 0:
        return h
    c, s = twiddle(m, n)
    re, im = h
    return ((re * c - im * s + 2048) >> 12, (re * s + im * c + 2048) >> 12)


def times_minus_j(value, power):
    re, im = value
    power %= 4
    if power == 0:
        return (re, im)
    if power == 1:
        return (im, -re)
    if power == 2:
        return (-re, -im)
    return (-im, re)


def _check16(value):
    re, im = value
    assert -32768 <= re <= 32767 and -32768 <= im <= 32767, "FFT value beyond 16 bits"
    return value


def fft(x):
    n = len(x)
    if n == 1:
        return list(x)
    quarter = n // 4
    y = [[None] * quarter for _ in range(4)]
    for n3 in range(quarter):
        for k1 in (0, 1):
            sign = -1 if k1 else 1
            x0 = x[n3]
            x1 = x[n3 + quarter]
            x2 = x[n3 + 2 * quarter]
            x3 = x[n3 + 3 * quarter]
            a = _check16((x0[0] + sign * x2[0], x0[1] + sign * x2[1]))
            b = _check16((x1[0] + sign * x3[0], x1[1] + sign * x3[1]))
            for k2 in (0, 1):
                r = k1 + 2 * k2
                rb = times_minus_j(b, r)
                h = _check16((a[0] + rb[0], a[1] + rb[1]))
                y[r][n3] = _check16(rotate(h, n3 * r, n))
    result = [None] * n
    for r in range(4):
        sub = fft(y[r])
        for k3 in range(quarter):
            result[r + 4 * k3] = sub[k3]
    return result


# one pass: power, accumulation and readout

def pass_sums(samples, prn, block, length_ms, code_step):
    """A[d][k], the accumulated bin power of every lane d of one pass."""
    samples_i = [two_bit_value(s >> 2) for s in samples]
    samples_q = [two_bit_value(s & 3) for s in samples]
    stream = replica(prn, block, code_step, MS_SAMPLES * length_ms + PHASES)
    sums = []
    for lane in range(PHASES):
        total = [0] * SLOTS
        for row in partials(samples_i, samples_q, stream, lane, length_ms):
            spectrum = fft(row)
            for k in range(SLOTS):
                re, im = spectrum[k]
                total[k] += re * re + im * im
        assert max(total) < (1 << 32)
        sums.append(total)
    return sums


def readout(sums, shift):
    """Per tile, the 1,024 readout values in readout order q = 64j + e."""
    tiles = []
    for t in range(TILES):
        values = []
        for j in range(LANES):
            lane = LANES * t + j
            for e in range(SLOTS):
                values.append(min(sums[lane][bitreverse6(e)] >> shift, READOUT_MAX))
        tiles.append(values)
    return tiles


# candidate selection and the link

def encode_entry(prn, phase, bin_index, ratio):
    return (prn << 43) | (phase << 32) | (bin_index << 26) | ratio


def decode_entry(value):
    return {
        "prn": value >> 43,
        "phase": (value >> 32) & 0x7FF,
        "bin": (value >> 26) & 0x3F,
        "ratio": value & RATIO_MAX,
    }


class CandidateList:
    def __init__(self):
        self.entries = []

    def insert(self, entry):
        ratio = entry & RATIO_MAX
        if len(self.entries) == LIST_SIZE:
            if ratio <= self.entries[-1] & RATIO_MAX:
                return
            self.entries.pop()
        position = len(self.entries)
        while position > 0 and self.entries[position - 1] & RATIO_MAX < ratio:
            position -= 1
        self.entries.insert(position, entry)


def prn_entry(prn, block_first, block_last, readouts):
    """The entry of one PRN from its blocks' readouts, readouts[b] = per-tile values."""
    cells = TILES * LANES * SLOTS * (block_last - block_first + 1)
    total = 0
    peak = None
    peak_cell = None
    for block in range(block_first, block_last + 1):
        tiles = readouts[block]
        for q in range(LANES * SLOTS):
            for t in range(TILES):
                value = tiles[t][q]
                total += value
                if peak is None or value > peak:
                    peak = value
                    peak_cell = (block, t, q)
    assert total < (1 << 38)
    block, t, q = peak_cell
    phase = phase_of(block, LANES * t + q // SLOTS)
    bin_index = bitreverse6(q % SLOTS)
    ratio = 0 if total == 0 else (peak * cells * 256) // total
    assert ratio <= cells * 256 <= RATIO_MAX
    return encode_entry(prn - 1, phase, bin_index, ratio), peak, total


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def search(words, registers):
    """Run a search on snapshot words with the copied registers; returns the result."""
    length_ms = field(registers["SNAP"], 0, 3) + 1
    prn_first = field(registers["PRN_RANGE"], 0, 5) + 1
    prn_last = field(registers["PRN_RANGE"], 8, 5) + 1
    block_first = field(registers["BLOCK_RANGE"], 0, 5)
    block_last = field(registers["BLOCK_RANGE"], 8, 5)
    shift = field(registers["READOUT_SHIFT"], 0, 4)
    threshold = field(registers["THRESHOLD"], 0, 26)
    code_step = registers["CODE_STEP"]
    samples = unpack_snapshot(words, length_ms)

    candidates = CandidateList()
    peaks = {}
    for prn in range(prn_first, prn_last + 1):
        readouts = {}
        for block in range(block_first, block_last + 1):
            sums = pass_sums(samples, prn, block, length_ms, code_step)
            readouts[block] = readout(sums, shift)
        entry, peak, total = prn_entry(prn, block_first, block_last, readouts)
        peaks[prn] = (peak, total)
        candidates.insert(entry)
    link = [e for e in candidates.entries if e & RATIO_MAX > threshold]
    passes = (prn_last - prn_first + 1) * (block_last - block_first + 1)
    return {
        "list": list(candidates.entries),
        "link": link,
        "peaks": peaks,
        "passes": passes,
        "cycles": passes * (length_ms * 1024 + 64) + 1024 + 64,
    }


# test snapshots

def make_samples(length_ms, satellites, seed, noise=1.0, level=1.0):
    """Snapshot samples with satellites and Gaussian noise, quantized to two bits.

    Each satellite is a dict with prn, phase (code phase in samples), doppler (Hz)
    and amplitude, and optionally first and last (the samples it is present in).
    Its code at sample n is the code at sample (n + phase) mod 2048.
    """
    generator = random.Random(seed)
    count = MS_SAMPLES * length_ms
    re = [generator.gauss(0.0, noise) for _ in range(count)]
    im = [generator.gauss(0.0, noise) for _ in range(count)]
    for satellite in satellites:
        code = code_of(satellite["prn"])
        step = 2 * math.pi * satellite["doppler"] / 2.048e6
        start_phase = generator.uniform(0, 2 * math.pi)
        first = satellite.get("first", 0)
        last = satellite.get("last", count - 1)
        for n in range(first, last + 1):
            chip = code[(((n + satellite["phase"]) % 2048) * 1023) // 2048]
            value = satellite["amplitude"] * (1 - 2 * chip)
            angle = start_phase + step * n
            re[n] += value * math.cos(angle)
            im[n] += value * math.sin(angle)
    samples = []
    for n in range(count):
        code_i = (2 if re[n] < 0 else 0) | (1 if abs(re[n]) >= level else 0)
        code_q = (2 if im[n] < 0 else 0) | (1 if abs(im[n]) >= level else 0)
        samples.append((code_i << 2) | code_q)
    return samples


def make_inputs(count, seed, carrier_step, amplitude=0.6, noise=1.0, level=1.0):
    """Real two-bit input codes with a tone at the carrier NCO frequency and noise."""
    generator = random.Random(seed)
    inputs = []
    for i in range(count):
        value = generator.gauss(0.0, noise)
        value += amplitude * math.cos(2 * math.pi * ((i * carrier_step) & 0xFFFFFFFF) / 2**32 + 0.3)
        inputs.append((2 if value < 0 else 0) | (1 if abs(value) >= level else 0))
    return inputs
