"""Self-test of the reference model: python3 model/test_model.py"""

import cmath
import random
import sys

import acq_model as model

# first ten chips in octal, PRN 1 to 32, IS-GPS-200 Table 3-Ia
FIRST_CHIPS_OCTAL = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)


def first_chips(prn):
    value = 0
    for chip in model.ca_code(prn)[:10]:
        value = (value << 1) | chip
    return value


def test_gold_codes():
    assert model.ca_code(1)[:10] == [1, 1, 0, 0, 1, 0, 0, 0, 0, 0]
    for prn in range(1, 33):
        code = model.ca_code(prn)
        assert len(code) == 1023
        assert first_chips(prn) == FIRST_CHIPS_OCTAL[prn - 1], prn
        assert sum(code) == 512, prn


def dft_error(x):
    spectrum = model.fft(x)
    worst = 0.0
    for k in range(64):
        exact = sum(complex(*x[u]) * cmath.exp(-2j * cmath.pi * u * k / 64) for u in range(64))
        worst = max(worst, abs(exact - complex(*spectrum[k])))
    return worst


def test_fft_against_dft():
    generator = random.Random(3)
    for _ in range(20):
        x = [(generator.randint(-96, 96), generator.randint(-96, 96)) for _ in range(64)]
        assert dft_error(x) < 8.0
    full = [(96, -96)] * 64
    assert dft_error(full) < 8.0
    assert model.fft(full)[0] == (6144, -6144)


def test_fft_tone_bins():
    for k in (0, 1, 5, 31, 32, 63):
        x = [(round(90 * cmath.exp(2j * cmath.pi * k * u / 64).real),
              round(90 * cmath.exp(2j * cmath.pi * k * u / 64).imag)) for u in range(64)]
        spectrum = model.fft(x)
        power = [re * re + im * im for re, im in spectrum]
        assert power.index(max(power)) == k


def test_bitreverse():
    assert model.bitreverse6(1) == 32
    assert model.bitreverse6(0b000110) == 0b011000
    assert all(model.bitreverse6(model.bitreverse6(e)) == e for e in range(64))


def test_front_end():
    assert model.front_end([0] * 8, 0, 8) == [0b0111]
    assert model.front_end([0] * 8, 0, 9) == [0b0110]
    assert model.front_end([3] * 8, 0, 8) == [0b1101]
    # carrier step of 1/8 cycle: u = 0..7, so sum(COS) = sum(SIN) = 0
    assert model.front_end([1] * 8, 1 << 29, 1) == [0b0000]
    assert model.front_end([1] * 16, 1 << 29, 1)[1] == 0
    # u = phi >> 29 truncates, so a step just short of 1/8 cycle repeats u = 0
    assert model.front_end([0] * 8, 0x1FFFFFFF, 2) == [0b0011]
    assert model.front_end([0] * 8, 0x20000000, 2) == [0b0000]


def test_snapshot_packing():
    samples = list(range(16)) * 128
    words = model.pack_snapshot(samples)
    assert words[0] == 0xFEDCBA9876543210
    assert model.unpack_snapshot(words, 1) == samples


def test_replica_default_step():
    for block in (0, 1, 31):
        stream = model.replica(7, block, model.DEFAULT_CODE_STEP, 4200)
        code = model.code_of(7)
        start = (64 * block - 64) % 2048
        for i in range(4200):
            sample = (start + i) % 2048
            assert stream[i] == code[(sample * 1023) // 2048]


def test_replica_code_step():
    step = model.DEFAULT_CODE_STEP + 1000
    stream = model.replica(3, 5, step, 3000)
    code = model.code_of(3)
    start = 64 * 4
    for i in (0, 1, 100, 2047, 2999):
        total = start * (1023 << 21) + i * step
        assert stream[i] == code[(total >> 32) % 1023]


def test_search_finds_satellite():
    samples = model.make_samples(1, [dict(prn=4, phase=64 * 6 - 37, doppler=-3000, amplitude=0.6)], 11)
    words = model.pack_snapshot(samples) + [0] * 896
    registers = dict(model.RESET_REGISTERS, SNAP=0x100, PRN_RANGE=0x0403, BLOCK_RANGE=0x0605,
                     READOUT_SHIFT=4, THRESHOLD=0x1000)
    result = model.search(words, registers)
    assert result["peaks"][4][0] < model.READOUT_MAX
    assert len(result["list"]) == 2
    best = model.decode_entry(result["list"][0])
    assert (best["prn"], best["phase"], best["bin"]) == (3, 64 * 6 - 37, 61)
    assert result["link"] == result["list"][:1]
    assert result["cycles"] == 4 * 1088 + 1088


def test_candidate_list_order():
    candidates = model.CandidateList()
    for prn, ratio in ((0, 5), (1, 9), (2, 5), (3, 9)):
        candidates.insert(model.encode_entry(prn, 0, 0, ratio))
    assert [e >> 43 for e in candidates.entries] == [1, 3, 0, 2]
    for prn in range(4, 16):
        candidates.insert(model.encode_entry(prn, 0, 0, 1))
    assert len(candidates.entries) == 16
    candidates.insert(model.encode_entry(16, 0, 0, 1))
    assert candidates.entries[-1] >> 43 == 15
    candidates.insert(model.encode_entry(17, 0, 0, 2))
    assert candidates.entries[-1] >> 43 == 14
    assert candidates.entries[4] >> 43 == 17
    candidates.insert(model.encode_entry(18, 0, 0, 9))
    assert [e >> 43 for e in candidates.entries[:3]] == [1, 3, 18]


def test_prn_entry():
    zeros = {3: [[0] * 1024 for _ in range(4)]}
    entry, peak, total = model.prn_entry(5, 3, 3, zeros)
    assert entry == model.encode_entry(4, 192, 0, 0) and total == 0
    single = {3: [[0] * 1024 for _ in range(4)], 4: [[0] * 1024 for _ in range(4)]}
    single[4][2][64 * 5 + 1] = 7
    single[4][3][64 * 5 + 1] = 7
    entry, peak, total = model.prn_entry(5, 3, 4, single)
    assert model.decode_entry(entry) == {"prn": 4, "phase": 256 - 37, "bin": 32,
                                         "ratio": 8192 * 256 // 2}
    single[3][0][0] = 1
    entry, peak, total = model.prn_entry(5, 3, 4, single)
    assert model.decode_entry(entry)["ratio"] == 7 * 8192 * 256 // 15


def test_readout_shift_and_saturation():
    sums = [[(1 << 31) if k == 0 else 1000 + k for k in range(64)] for _ in range(64)]
    tiles = model.readout(sums, 3)
    assert tiles[0][0] == model.READOUT_MAX
    assert tiles[1][1] == (1000 + 32) >> 3


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def planted_errors_caught():
    """Each check must fail on a model with one planted error."""
    caught = 0
    original_taps = model.G2_TAPS
    model.G2_TAPS = ((2, 7),) + original_taps[1:]
    try:
        test_gold_codes()
    except AssertionError:
        caught += 1
    model.G2_TAPS = original_taps

    original_twiddle = model.twiddle
    model._TWIDDLES.clear()
    model.twiddle = lambda m, n: (original_twiddle(m, n)[0], -original_twiddle(m, n)[1])
    try:
        test_fft_against_dft()
    except AssertionError:
        caught += 1
    model.twiddle = original_twiddle
    model._TWIDDLES.clear()

    original_cos = model.COS
    model.COS = (2, 1, -1, -2, -2, -1, 1, 1)
    try:
        test_front_end()
    except AssertionError:
        caught += 1
    model.COS = original_cos
    return caught


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    caught = planted_errors_caught()
    if caught == 3:
        passed += 1
    else:
        failed += 1
        print(f"FAIL planted errors: {caught} of 3 caught")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
