import math

import numpy as np
import pytest

import iqc_model as model
from tables import POINTS, bin_of, quarter_wave, twiddle

LEVEL = model.LEVEL_RESET


def decibels(residual):
    return 10 * math.log10(max(residual, 1) / 2**28)


def point_residuals(tone_bank, mirror_bank):
    return [model.point_residual(*model.ratio(t, m)) for t, m in zip(tone_bank, mirror_bank)]


def tone_samples(tones, rng=None, noise=0.0):
    # tones as (bin, amplitude, phase in radians)
    n = np.arange(model.SLOT_CYCLES)
    signal = np.zeros(model.SLOT_CYCLES, dtype=complex)
    for k, amplitude, phase in tones:
        signal += amplitude * np.exp(1j * (2 * np.pi * k * n / model.WINDOW + phase))
    if noise:
        signal += noise * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    samples = np.stack([np.floor(signal.real + 0.5), np.floor(signal.imag + 0.5)], axis=1)
    return np.clip(samples, -32768, 32767).astype(np.int64)


def front_end(imbalance, seed=5, delay=10, amplitude=6000):
    rng = np.random.default_rng(seed)
    phases = [int(p) for p in rng.integers(0, model.WINDOW, model.CHAINS * model.GAINS * POINTS)]
    return model.FrontEnd(model.tone_cosine(amplitude), phases, imbalance, delay)


def frequency_dependent(scale):
    cross = [model.q15(0.004 * scale), model.q15(-0.02 * scale), model.q15(0.006 * scale)]
    direct = [model.q15(-0.005 * scale), model.q15(1 + 0.015 * scale), model.q15(0.003 * scale)]
    return cross, direct


def same_for_all(taps):
    return [[taps] * model.GAINS for _ in range(model.CHAINS)]


# tables

def test_twiddle_within_range_and_symmetric():
    table = quarter_wave()
    assert len(table) == 129 and table[0] == 2047 and table[128] == 0
    for p in range(model.WINDOW):
        cosine, sine = twiddle(p)
        assert abs(cosine) <= 2047 and abs(sine) <= 2047
        assert cosine == round(2047 * math.cos(2 * math.pi * p / 512))
        assert sine == round(2047 * math.sin(2 * math.pi * p / 512))


def test_bins_never_collide_with_mirrors():
    bins = {bin_of(f) % 512 for f in range(POINTS)}
    mirrors = {-bin_of(f) % 512 for f in range(POINTS)}
    assert len(bins) == POINTS and not bins & mirrors


# delay line and lane

def test_delay_line_reads_sample_of_511_cycles_ago():
    line = model.DelayLine()
    reads = [line.step((n, -n)) for n in range(1500)]
    for n in range(511, 1500):
        assert reads[n] == (n - 511, 511 - n)


def test_window_difference_matches_lane():
    rng = np.random.default_rng(1)
    samples = rng.integers(-32768, 32768, size=(1024, 2))
    difference = model.window_difference([tuple(int(v) for v in s) for s in samples])
    k = bin_of(9)
    sums = [0, 0, 0, 0]
    for j, (d_i, d_q) in enumerate(difference):
        cosine, sine = twiddle(k * j)
        sums[0] += d_i * cosine
        sums[1] += d_q * sine
        sums[2] += d_i * sine
        sums[3] += d_q * cosine
    assert tuple(sums) == model.lane_sums(samples, 9)


def test_lane_is_dft_of_last_window():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32768, 32768, size=(1024, 2))
    for frequency in (0, 17, 31, 32, 63):
        k = bin_of(frequency)
        tone, mirror = model.lane_bins(model.lane_sums(samples, frequency))
        expected_tone = [0, 0]
        expected_mirror = [0, 0]
        for j in range(512, 1024):
            cosine, sine = twiddle(k * j)
            x_i, x_q = (int(v) for v in samples[j])
            expected_tone[0] += x_i * cosine + x_q * sine
            expected_tone[1] += x_q * cosine - x_i * sine
            expected_mirror[0] += x_i * cosine - x_q * sine
            expected_mirror[1] += x_q * cosine + x_i * sine
        assert list(tone) == expected_tone and list(mirror) == expected_mirror

    changed = samples.copy()
    changed[:512] = rng.integers(-32768, 32768, size=(512, 2))
    assert model.lane_sums(changed, 5) == model.lane_sums(samples, 5)


def test_tone_and_mirror_of_known_signal():
    k = bin_of(40)
    samples = tone_samples([(k, 12000, 0.7), (-k, 120, -0.2)])
    tone_word, mirror_word = model.measure(samples, 40, model.MEAS_SHIFT_RESET)
    scale = 512 * 2047 / 2**20
    tone = complex(*model.split_word(tone_word))
    mirror = complex(*model.split_word(mirror_word))
    assert abs(abs(tone) - 12000 * scale) < 3
    assert abs(abs(mirror) - 120 * scale) < 3
    assert abs(tone * mirror / abs(tone) ** 2 - 0.01 * np.exp(0.5j)) < 1e-3


def test_clipped_full_scale_tone_keeps_its_sign():
    frequency = 61
    k = bin_of(frequency)
    samples = []
    for j in range(1024):
        cosine, sine = twiddle(k * j)
        samples.append((32767 if cosine >= 0 else -32768, 32767 if sine >= 0 else -32768))
    sums = model.lane_sums(samples, frequency)
    assert all(model.fits(s, 36) for s in sums)
    tone, mirror = model.lane_bins(sums)
    assert tone[0] > 2**35 and model.to_signed(tone[0], 36) < 0
    assert model.split_word(model.measure(samples, frequency, 21)[0])[0] == model.round_bin(tone[0], 21) > 20000
    assert model.split_word(model.measure(samples, frequency, 20)[0])[0] == 32767


def test_bin_rounding_and_saturation():
    assert model.round_bin(3 << 19, 20) == 2
    assert model.round_bin((1 << 19) - 1, 20) == 0
    assert model.round_bin(1 << 19, 20) == 1
    assert model.round_bin(-(1 << 19), 20) == 0
    assert model.round_bin(-(1 << 19) - 1, 20) == -1
    assert model.round_bin(40000 << 20, 20) == 32767
    assert model.round_bin(-40000 << 20, 20) == -32768
    assert model.round_bin(-5, 0) == -5 and model.round_bin(1 << 20, 0) == 32767
    assert model.bank_word(-1, 2) == 0xFFFF0002 and model.split_word(0x8000_7FFF) == (-32768, 32767)


# sweep schedule

@pytest.mark.parametrize("lanes, slots", [(3, 88), (4, 64), (5, 52)])
def test_sweep_writes_every_word_once(lanes, slots):
    schedule = model.sweep_schedule(lanes)
    assert len(schedule) == slots
    written = model.check_schedule(schedule, lanes)
    assert len(written) == 256
    for gain, first, count in schedule:
        word = model.tone_word(2, gain, first, count)
        assert word & 0x7FFFF == 0
        assert model.parse_tone_word(word) == (2, gain, first, count)


@pytest.mark.parametrize("lanes", [3, 5])
def test_straddling_schedule_is_rejected(lanes):
    straddling = []
    for slot in range(-(-256 // lanes)):
        point = slot * lanes
        straddling.append(((point // POINTS) % 4, point % POINTS, lanes))
    with pytest.raises(ValueError):
        model.check_schedule(straddling, lanes)


def test_tone_word_layout():
    assert model.tone_word(3, 2, 60, 4) == (3 << 30) | (2 << 28) | (60 << 22) | (4 << 19)
    assert model.slot_writes(1, 63, 1, 3) == [127]


# fit unit

def test_reciprocal_range():
    for energy in (1, 2, 3, 12345, 2**30, 2**31 - 1, 2**31):
        inverse, zeros = model.reciprocal(energy)
        assert 2**15 <= inverse <= 2**16
        assert (energy << zeros) >> 31 == 1


def test_ratio_against_floating_point():
    rng = np.random.default_rng(3)
    for _ in range(500):
        tone = complex(*rng.integers(-32768, 32768, 2))
        mirror = complex(*rng.integers(-300, 300, 2))
        if abs(tone) < 2000:
            continue
        ratio_real, ratio_imag = model.ratio(model.bank_word(int(tone.real), int(tone.imag)),
                                             model.bank_word(int(mirror.real), int(mirror.imag)))
        exact = mirror * tone / abs(tone) ** 2 * 2**16
        assert abs(ratio_real - exact.real) <= 2 + abs(exact.real) * 2**-14
        assert abs(ratio_imag - exact.imag) <= 2 + abs(exact.imag) * 2**-14


def test_ratio_edges():
    assert model.ratio(0, model.bank_word(100, 100)) == (0, 0)
    assert model.ratio(model.bank_word(1, 0), model.bank_word(32767, -32768)) == (131071, -131072)
    full = model.bank_word(-32768, -32768)
    assert model.ratio(full, full) == (0, 65536)
    assert model.point_residual(131071, -131072) < 2**32


def test_truncating_and_rounding_update():
    projection = [5 << 34, -(5 << 34), 3 << 33, -(3 << 33), 1, -1, 0, 12345678901234] + [0] * 8
    codes = [0, 0, 0, 0, 0, 0, 32767, -32760] + [0] * 8
    truncated = model.update(codes, projection, 255)
    rounded = model.update(codes, projection, 255, rounding=True)
    shift = model.PROJECTION_SHIFT + 8
    for t in range(16):
        value = -(255 * projection[t])
        assert truncated[t] == model.saturate(codes[t] + math.floor(value / 2**shift), 16)
        assert rounded[t] == model.saturate(codes[t] + math.floor(value / 2**shift + 0.5), 16)
    assert truncated != rounded


def test_fit_recovers_a_known_image():
    # measurements made from r = e^{-j3w} W(-w) of known taps; a full step reproduces that image
    rng = np.random.default_rng(4)
    taps = np.zeros(16)
    taps[2:5] = [0.003, -0.02, 0.004]
    taps[10:13] = [-0.002, 0.01, 0.003]

    def image(taps, w):
        return sum((0.5j * taps[m] - 0.5 * taps[8 + m]) * np.exp(1j * w * (m - 3)) for m in range(8))

    tone_words = []
    mirror_words = []
    for f in range(POINTS):
        tone = 9000 * np.exp(1j * rng.uniform(0, 2 * np.pi))
        mirror = image(taps, 2 * np.pi * bin_of(f) / 512) * np.conj(tone)
        tone_words.append(model.bank_word(round(tone.real), round(tone.imag)))
        mirror_words.append(model.bank_word(round(mirror.real), round(mirror.imag)))
    fitted = -np.array(model.fit_gain(tone_words, mirror_words, [0] * 16, 255)) / 2**15
    for f in range(POINTS):
        w = 2 * np.pi * bin_of(f) / 512
        assert abs(image(fitted, w) - image(taps, w)) < 1e-3
    assert abs(image(taps, 0.5)) > 0.005


# compensator and front end

def test_compensator_equation():
    rng = np.random.default_rng(6)
    x_i = rng.integers(-30000, 30000, 200)
    x_q = rng.integers(-30000, 30000, 200)
    codes = [int(c) for c in rng.integers(-3000, 3000, 16)]
    y_i, y_q = model.compensate(x_i, x_q, codes)
    for n in range(8, 200):
        assert y_i[n] == x_i[n - 3]
        total = int(x_q[n - 3]) * 2**15
        total += sum(codes[m] * int(x_i[n - m]) + codes[8 + m] * int(x_q[n - m]) for m in range(8))
        assert y_q[n] == model.saturate((total + 2**14) >> 15, 16)


def test_measured_ratio_follows_image_model():
    fe = front_end(same_for_all(model.quadrature_error(0)))
    codes = [40, -300, 120, 900, -200, 60, 0, -20, 30, 150, -400, 250, 80, -60, 10, 5]
    for word in model.coef_words(1, codes * 4):
        fe.apply(word)
    for first in (0, 16, 32, 60):
        samples = fe.slot_samples(1, 2, first, 4)
        for lane, (tone, mirror) in enumerate(model.measure_slot(samples, first, 4, 20)):
            w = 2 * np.pi * bin_of(first + lane) / 512
            c = np.array(codes[:8]) / 2**15
            d = np.array(codes[8:]) / 2**15
            m = np.arange(8)
            image = np.sum((0.5j * c - 0.5 * d) * np.exp(1j * w * m))
            tone_gain = np.exp(-3j * w) + np.sum((0.5j * c + 0.5 * d) * np.exp(-1j * w * m))
            expected = image / np.conj(tone_gain)
            assert abs(expected - np.exp(-3j * w) * image) < 2e-3
            measured = complex(*model.ratio(tone, mirror)) / 2**16
            assert abs(measured - expected) < 2e-4


def test_ratio_independent_of_delay_and_start_phase():
    imbalance = same_for_all(frequency_dependent(1.0))
    reference = None
    for seed, delay in ((1, 0), (2, 10), (3, 37)):
        fe = front_end(imbalance, seed=seed, delay=delay)
        ratios = []
        for first in range(0, 64, 4):
            samples = fe.slot_samples(0, 0, first, 4)
            ratios += [model.ratio(t, m) for t, m in model.measure_slot(samples, first, 4, 20)]
        if reference is None:
            reference = ratios
        assert max(abs(a - b) for x, y in zip(ratios, reference) for a, b in zip(x, y)) <= 16


# closed loop

def test_loop_converges_with_frequency_dependent_imbalance():
    imbalance = [[frequency_dependent(1 + 0.3 * g) for g in range(4)] for _ in range(4)]
    fe = front_end(imbalance)
    result = model.run_loop(fe, 1, [0] * 64, step=192, level=LEVEL, iteration_limit=8)
    assert result["converged"] and result["iterations"] <= 8
    assert result["residuals"][-1] < LEVEL <= result["residuals"][0]

    first = point_residuals(*result["banks"][0])
    last = point_residuals(*result["banks"][-1])
    for points in (range(0, 32), range(32, 64)):
        index = [g * 64 + f for g in range(4) for f in points]
        assert all(bin_of(i % 64) < 0 for i in index) or all(bin_of(i % 64) > 0 for i in index)
        assert decibels(max(last[i] for i in index)) < decibels(max(first[i] for i in index)) - 15
        assert decibels(max(last[i] for i in index)) < -50


def test_conjugate_ratio_does_not_converge(monkeypatch):
    def conjugate_ratio(tone, mirror):
        tone_i, tone_q = model.split_word(tone)
        mirror_i, mirror_q = model.split_word(mirror)
        energy = tone_i * tone_i + tone_q * tone_q
        if energy == 0:
            return 0, 0
        inverse, zeros = model.reciprocal(energy)
        real = (mirror_i * tone_i + mirror_q * tone_q) * inverse >> (31 - zeros)
        imag = (mirror_q * tone_i - mirror_i * tone_q) * inverse >> (31 - zeros)
        return model.saturate(real, 18), model.saturate(imag, 18)

    monkeypatch.setattr(model, "ratio", conjugate_ratio)
    fe = front_end([[frequency_dependent(1.0)] * 4] * 4)
    result = model.run_loop(fe, 0, [0] * 64, step=192, iteration_limit=6)
    assert not result["converged"]
    assert result["residuals"][-1] > result["residuals"][0]


def test_flat_quadrature_error_corrected_on_both_sides():
    fe = front_end(same_for_all(model.quadrature_error(2.0)))
    result = model.run_loop(fe, 3, [0] * 64, step=192, iteration_limit=8)
    assert result["converged"]
    assert decibels(result["residuals"][0]) > -37
    last = point_residuals(*result["banks"][-1])
    negative = [last[g * 64 + f] for g in range(4) for f in range(32)]
    positive = [last[g * 64 + f] for g in range(4) for f in range(32, 64)]
    assert decibels(max(negative)) < -50 and decibels(max(positive)) < -50


def test_loop_stops_at_iteration_limit():
    fe = front_end(same_for_all(frequency_dependent(2.0)))
    result = model.run_loop(fe, 2, [0] * 64, step=64, iteration_limit=3)
    assert not result["converged"] and result["iterations"] == 3
    assert len(result["links"]) == 64 * 3
    fe = front_end(same_for_all(frequency_dependent(2.0)))
    result = model.run_loop(fe, 2, [0] * 64, iteration_limit=0)
    assert result["iterations"] == 1 and len(result["links"]) == 64


def test_coefficient_link_words():
    word = model.coef_word(2, 3, 11, -2)
    assert word == (2 << 30) | (3 << 28) | (11 << 24) | 0xFFFE
    assert word & 0x00FF0000 == 0
    assert model.parse_coef_word(word) == (2, 3, 11, -2)
    words = model.coef_words(1, list(range(64)))
    assert [model.parse_coef_word(w)[1:3] for w in words] == [(g, t) for g in range(4) for t in range(16)]
