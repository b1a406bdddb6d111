import cmath
import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import hawkhurst_model as hm  # noqa: E402
import gen_cases  # noqa: E402


# ARITHMETIC HELPERS
@pytest.mark.parametrize("x, s, want", [
    (3, 1, 2), (5, 1, 2), (7, 1, 4), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (9, 2, 2), (-9, 2, -2),
    (0x18000, 16, 2), (0x28000, 16, 2), (-0x18000, 16, -2), (12345, 0, 12345),
])
def test_rne_ties_to_even(x, s, want):
    assert hm.rne(x, s) == want


def test_rne_matches_exact_rounding():
    rng = random.Random(1)
    for _ in range(20000):
        s = rng.randrange(1, 40)
        x = rng.randrange(-1 << 45, 1 << 45)
        quotient, remainder = divmod(x, 1 << s)
        twice = 2 * remainder
        if twice > 1 << s or (twice == 1 << s and quotient & 1):
            quotient += 1
        assert hm.rne(x, s) == quotient


@pytest.mark.parametrize("x, bits, want", [
    (32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768), (-32769, 16, -32768),
    (1 << 40, 20, (1 << 19) - 1), (-(1 << 40), 24, -(1 << 23)), (5, 16, 5),
])
def test_saturation(x, bits, want):
    assert hm.sat(x, bits) == want


def test_division_rounds_half_to_even():
    assert hm.div_rne(3, 2) == 2
    assert hm.div_rne(5, 2) == 2
    assert hm.div_rne(-3, 2) == -2
    assert hm.div_rne(-5, 2) == -2
    assert hm.div_rne(7, 3) == 2
    assert hm.div_rne(-512 * 6, 6) == -512


# SINE TABLE
def test_sine_table_symmetry():
    for k in range(1024):
        assert hm.SIN[k] == -hm.SIN[(1024 - k) % 1024]
        assert hm.COS[k] == hm.COS[(1024 - k) % 1024]
        assert hm.SIN[(k + 256) % 1024] == hm.COS[k]
        assert hm.COS[(k + 256) % 1024] == -hm.SIN[k]
        assert abs(hm.COS[k] - 32767 * math.cos(2 * math.pi * k / 1024)) <= 0.5
        assert abs(hm.SIN[k] - 32767 * math.sin(2 * math.pi * k / 1024)) <= 0.5
    assert (hm.COS[0], hm.SIN[0]) == (32767, 0)
    assert (hm.COS[256], hm.SIN[256]) == (0, 32767)


def test_phase_index_rounds_and_wraps():
    assert hm.phase_index(0) == 0
    assert hm.phase_index((1 << 21) - 1) == 0
    assert hm.phase_index(1 << 21) == 0
    assert hm.phase_index(3 << 21) == 2
    assert hm.phase_index(0xFFFFFFFF) == 0
    assert hm.phase_index(0x40000000) == 256


# FFT
def float_dft(points):
    size = len(points)
    out = []
    for k in range(size):
        total = 0
        for n, (xi, xq) in enumerate(points):
            total += complex(xi, xq) * cmath.exp(-2j * math.pi * k * n / size)
        out.append(total)
    return out


def test_fft_against_float_dft():
    rng = random.Random(2)
    points = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(1024)]
    bins = hm.fft(points)
    reference = float_dft(points)
    errors = [abs(complex(*bins[k]) - reference[k] / 2048) for k in range(1024)]
    # Each stage adds up to 3/4 LSB per component (twiddle product and halving) and
    # never grows the error it receives, so 10 stages and the copy stay within 8 LSB.
    # Random rounding stays under 0.9 LSB rms.
    assert max(errors) < 8
    assert math.sqrt(sum(e * e for e in errors) / len(errors)) < 0.9


def test_fft_tone_lands_in_its_bin():
    points = [(round(16000 * math.cos(2 * math.pi * 5 * n / 1024)),
               round(16000 * math.sin(2 * math.pi * 5 * n / 1024))) for n in range(1024)]
    bins = hm.fft(points)
    assert abs(bins[5][0] - 8000) <= 2 and abs(bins[5][1]) <= 2
    assert max(abs(complex(*bins[k])) for k in range(1024) if k != 5) <= 2


def corner_pattern():
    points = []
    for i in range(1024):
        angle = 2 * math.pi * ((i >> 7) & 7) / 8
        points.append((32767 if math.cos(angle) > -1e-9 else -32767,
                       32767 if math.sin(angle) > -1e-9 else -32767))
    return points


def two_tones():
    points = []
    for i in range(1024):
        value = (0.6 * cmath.exp(1j * (2 * math.pi * 3 * i / 1024 + 0.3))
                 + 0.55 * cmath.exp(1j * (2 * math.pi * -13 * i / 1024 + 1.9))) * 32767
        points.append((hm.sat(round(value.real), 16), hm.sat(round(value.imag), 16)))
    return points


@pytest.mark.parametrize("pattern", [corner_pattern, two_tones])
def test_fft_never_saturates_with_halving(pattern):
    saturated = []
    hm.fft(pattern(), True, saturated)
    assert not saturated
    hm.fft(pattern(), False, saturated)
    assert saturated


# CIC AND MIXER
def test_cic_gain_is_one_at_dc():
    model = hm.Model(2)
    model.apb_write(hm.HARM_BASE, 0)
    model.apb_write(hm.HARM_ENABLE, 1)
    model.apb_write(hm.CTRL, 1)
    for _ in range(32 * 8):
        model.strobe(8, hm.join(12345, -20000))
    points = model.record["points"]
    assert len(points) == 5
    # the mixer scales by 32767/32768 before the CIC
    assert all(p == (12345, -19999) for p in points)


def test_cic_drops_three_outputs_and_spans_record():
    model = hm.Model(2)
    model.apb_write(hm.HARM_ENABLE, 1)
    model.apb_write(hm.CTRL, 1)
    for _ in range(hm.RECORD_SAMPLES - 1):
        model.strobe(8, hm.join(1000, 0))
    assert len(model.record["points"]) == hm.RECORD_POINTS - 1
    model.strobe(8, hm.join(1000, 0))
    assert model.record is None
    assert model.pending[0]["due"] == hm.RECORD_SAMPLES - 1 + hm.DUE_DELAY


# PEAK INTERPOLATION
def flat_bins(values):
    bins = [(0, 0)] * 1024
    for j, power in values.items():
        bins[j % 1024] = (math.isqrt(power), 0)
    return bins


def test_interpolation_rounds_exact_quotient():
    # num = 100 - 36 = 64, den = 2 * (2 * 400 - 36 - 100) = 1328, 1024 * 64 / 1328 = 49.35
    found = hm.peak_search(flat_bins({-1: 36, 0: 400, 1: 100}), 8, 10)
    assert found[0]["bin"] == 0 and found[0]["delta"] == 49
    assert found[0]["offset"] == 49 * 128
    # num = 64 - 4 = 60, den = 2 * (2 * 100 - 4 - 64) = 264, 1024 * 60 / 264 = 232.73
    found = hm.peak_search(flat_bins({-1: 4, 0: 100, 1: 64}), 8, 10)
    assert found[0]["delta"] == 233


def test_interpolation_tie_goes_to_even():
    # P(-1) = 0, P0 = 1025, P(+1) = 2 gives exactly half a unit of delta
    bins = [(0, 0)] * 1024
    bins[0] = (32, 1)
    bins[1] = (1, 1)
    found = hm.peak_search(bins, 8, 10)
    assert found[0]["delta"] == 0
    bins[1], bins[1023] = (0, 0), (1, 1)
    found = hm.peak_search(bins, 8, 10)
    assert found[0]["delta"] == 0
    assert hm.div_rne(3 * 1024, 2048) == 2
    assert hm.div_rne(-3 * 1024, 2048) == -2


def test_peak_rules_and_ordering():
    bins = flat_bins({-9: 900, -8: 900, 4: 2500, 5: 2500, 20: 400, 30: 1600, -30: 1600, 31: 100})
    found = hm.peak_search(bins, 30, 50)
    # an equal right neighbour still gives a maximum, an equal left one does not
    assert [c["bin"] for c in found] == [4, -30, 30, -9]


# LOOP FIGURES AT THE RESET SETTINGS
def suppression(offset_bins, samples=20000):
    word = 0x1234_5678
    signal = gen_cases.Signal()
    amplitude = gen_cases.dbfs(-30)
    signal.add(amplitude, word, 0.3)
    model = hm.Model(2)
    model.apb_write(hm.INSTALL_FREQ, gen_cases.word_near(word, offset_bins))
    model.apb_write(hm.INSTALL, 0)
    tail = []
    for n in range(samples):
        _, y = model.strobe(9, signal.sample(n))
        yi, yq = hm.split(y)
        if n >= samples - 1024:
            tail.append(yi * yi + yq * yq)
    return 10 * math.log10(amplitude ** 2 / (sum(tail) / len(tail)))


@pytest.mark.parametrize("offset", [0.0, 0.5, -1.0, 1.0])
def test_reset_loop_suppresses_30_db(offset):
    assert suppression(offset) >= 30


def test_search_finds_spur_from_first_record():
    entry_word = 0x0ABC_0000
    spur = gen_cases.word_near(entry_word, 0.5)
    signal = gen_cases.Signal()
    signal.add(gen_cases.dbfs(-30), spur, 0.2)
    model = hm.Model(2)
    model.apb_write(hm.HARM_BASE + 12, entry_word)
    model.apb_write(hm.HARM_ENABLE, 1 << 3)
    model.apb_write(hm.CTRL, 1)
    for n in range(hm.RECORD_SAMPLES + hm.DUE_DELAY):
        model.strobe(8, signal.sample(n))
    assert model.active[0] and model.slot_entry[0] == 3
    assert abs(hm.signed32(model.slot_freq[0] - spur)) <= 1 << 16


# LOOP GAIN AGAINST SPUR LEVEL
def frequency_error_bins(amplitude, offset_bins, samples=20000):
    word = 0x2345_6789
    signal = gen_cases.Signal()
    signal.add(amplitude, word, 0.1)
    model = hm.Model(2)
    model.apb_write(hm.INSTALL_FREQ, gen_cases.word_near(word, offset_bins))
    model.apb_write(hm.INSTALL, 0)
    for n in range(samples):
        model.strobe(8, signal.sample(n))
    return abs(hm.signed32(model.freq[0] - word)) / gen_cases.BIN


@pytest.mark.parametrize("amplitude", [8192, 82])
def test_frequency_loop_pulls_in_strong_and_weak_spurs(amplitude):
    # Spurs 40 dB apart with the same frequency error must both be pulled in
    # by one gain setting, which needs the discriminator's normalization.
    assert frequency_error_bins(amplitude, 1.0) < 0.1
