import numpy as np

from tables import POINTS, TAPS, HALF_TAPS, REFERENCE_DELAY, bin_of, projection_table, twiddle

CHAINS = 4
GAINS = 4
WINDOW = 512
SLOT_CYCLES = 1024
ACCUMULATOR_BITS = 36
BIN_BITS = 37
RATIO_BITS = 18
SAMPLE_BITS = 16

MEAS_SHIFT_RESET = 20
STEP_RESET = 64
LEVEL_RESET = 2684
ITER_LIMIT_RESET = 8

# the coefficient update truncates in the base and rounds half up in the metal respin
ROUND_ENABLE = False

COSINE = np.array([twiddle(p)[0] for p in range(WINDOW)], dtype=np.int64)
SINE = np.array([twiddle(p)[1] for p in range(WINDOW)], dtype=np.int64)
PROJECTION, PROJECTION_SHIFT = projection_table()


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phase_step(frequency):
    return bin_of(frequency) % WINDOW


# delay line

class DelayLine:
    def __init__(self):
        self.memory = [(0, 0)] * WINDOW
        self.cycle = 0

    def step(self, sample):
        # port B reads one address ahead of port A, so it returns the sample written 511 cycles ago
        old = self.memory[(self.cycle + 1) % WINDOW]
        self.memory[self.cycle % WINDOW] = sample
        self.cycle += 1
        return old


def window_difference(samples):
    # samples j = 0..1023 of one slot as (I, Q); x(j - 512) is forced to zero for j < 512
    line = DelayLine()
    read = (0, 0)
    differences = []
    for j, sample in enumerate(samples):
        old = read if j >= WINDOW else (0, 0)
        differences.append((sample[0] - old[0], sample[1] - old[1]))
        read = line.step(sample)
    return differences


# lane

def lane_sums(samples, frequency):
    samples = np.asarray(samples, dtype=np.int64)
    if samples.shape != (SLOT_CYCLES, 2):
        raise ValueError("a slot has 1024 samples of I and Q")
    previous = np.concatenate([np.zeros((WINDOW, 2), dtype=np.int64), samples[:WINDOW]])
    difference_i = samples[:, 0] - previous[:, 0]
    difference_q = samples[:, 1] - previous[:, 1]
    phase = (bin_of(frequency) * np.arange(SLOT_CYCLES)) % WINDOW
    cosine = COSINE[phase]
    sine = SINE[phase]
    products = (difference_i * cosine, difference_q * sine, difference_i * sine, difference_q * cosine)
    sums = []
    for product in products:
        running = np.cumsum(product)
        if running.max() >= 1 << 35 or running.min() < -(1 << 35):
            raise OverflowError("lane accumulator leaves 36 bits")
        sums.append(int(running[-1]))
    return tuple(sums)


def lane_bins(sums):
    sum_ic, sum_qs, sum_is, sum_qc = sums
    tone = (sum_ic + sum_qs, sum_qc - sum_is)
    mirror = (sum_ic - sum_qs, sum_qc + sum_is)
    for value in tone + mirror:
        assert fits(value, BIN_BITS)
    return tone, mirror


def round_bin(value, shift):
    if shift == 0:
        return saturate(value, SAMPLE_BITS)
    return saturate((value + (1 << (shift - 1))) >> shift, SAMPLE_BITS)


def bank_word(i, q):
    return (to_unsigned(i, 16) << 16) | to_unsigned(q, 16)


def split_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def measure(samples, frequency, shift):
    tone, mirror = lane_bins(lane_sums(samples, frequency))
    tone_word = bank_word(round_bin(tone[0], shift), round_bin(tone[1], shift))
    mirror_word = bank_word(round_bin(mirror[0], shift), round_bin(mirror[1], shift))
    return tone_word, mirror_word


def measure_slot(samples, first, count, shift):
    return [measure(samples, first + lane, shift) for lane in range(count)]


# sweep schedule and tone link

def slots_per_gain(lanes):
    return -(-POINTS // lanes)


def sweep_schedule(lanes):
    slots = []
    for gain in range(GAINS):
        for slot in range(slots_per_gain(lanes)):
            first = slot * lanes
            slots.append((gain, first, min(lanes, POINTS - first)))
    return slots


def tone_word(chain, gain, first, count):
    assert 0 <= chain < CHAINS and 0 <= gain < GAINS and 0 <= first < POINTS and 1 <= count <= 5
    return (chain << 30) | (gain << 28) | (first << 22) | (count << 19)


def parse_tone_word(word):
    return (word >> 30) & 3, (word >> 28) & 3, (word >> 22) & 63, (word >> 19) & 7


def slot_writes(gain, first, count, lanes):
    # a lane without a tone writes nothing
    return [gain * POINTS + first + lane for lane in range(lanes) if lane < count]


def check_schedule(slots, lanes):
    written = []
    for gain, first, count in slots:
        if not 1 <= count <= lanes or first + count > POINTS:
            raise ValueError(f"slot gain {gain} first {first} count {count} leaves its gain state")
        written.extend(slot_writes(gain, first, count, lanes))
    if len(written) != len(set(written)):
        raise ValueError("two slots write the same bank word")
    if sorted(written) != list(range(GAINS * POINTS)):
        raise ValueError("a bank word is not written")
    return written


# fit unit

def reciprocal(energy):
    zeros = 32 - energy.bit_length()
    normalized = energy << zeros
    return (1 << 47) // normalized, zeros


def ratio(tone, mirror):
    tone_i, tone_q = split_word(tone)
    mirror_i, mirror_q = split_word(mirror)
    product_real = mirror_i * tone_i - mirror_q * tone_q
    product_imag = mirror_i * tone_q + mirror_q * tone_i
    energy = tone_i * tone_i + tone_q * tone_q
    if energy == 0:
        return 0, 0
    inverse, zeros = reciprocal(energy)
    ratio_real = saturate((product_real * inverse) >> (31 - zeros), RATIO_BITS)
    ratio_imag = saturate((product_imag * inverse) >> (31 - zeros), RATIO_BITS)
    return ratio_real, ratio_imag


def point_residual(ratio_real, ratio_imag):
    return (ratio_real * ratio_real + ratio_imag * ratio_imag) >> 4


def sweep_residual(tone_bank, mirror_bank):
    return max(point_residual(*ratio(t, m)) for t, m in zip(tone_bank, mirror_bank))


def correlate(ratios):
    vector = [0] * TAPS
    for m in range(HALF_TAPS):
        real = 0
        imag = 0
        for frequency, (ratio_real, ratio_imag) in enumerate(ratios):
            phase = (bin_of(frequency) * (m - REFERENCE_DELAY)) % WINDOW
            real += ratio_real * COSINE[phase] + ratio_imag * SINE[phase]
            imag += ratio_imag * COSINE[phase] - ratio_real * SINE[phase]
        real = int(real)
        imag = int(imag)
        assert fits(real, ACCUMULATOR_BITS) and fits(imag, ACCUMULATOR_BITS)
        vector[m] = imag
        vector[HALF_TAPS + m] = -real
    return vector


def project(vector):
    return [sum(PROJECTION[t][s] * vector[s] for s in range(TAPS)) for t in range(TAPS)]


def update(codes, projection, step, rounding=False):
    shift = PROJECTION_SHIFT + 8
    new = []
    for code, value in zip(codes, projection):
        negated = -(step * value)
        carry = (negated >> (shift - 1)) & 1 if rounding else 0
        new.append(saturate(code + (negated >> shift) + carry, SAMPLE_BITS))
    return new


def fit_gain(tone_words, mirror_words, codes, step, rounding=False):
    ratios = [ratio(t, m) for t, m in zip(tone_words, mirror_words)]
    return update(codes, project(correlate(ratios)), step, rounding)


def fit_chain(tone_bank, mirror_bank, store, step, rounding=False):
    new = []
    for gain in range(GAINS):
        points = slice(gain * POINTS, (gain + 1) * POINTS)
        taps = slice(gain * TAPS, (gain + 1) * TAPS)
        new.extend(fit_gain(tone_bank[points], mirror_bank[points], store[taps], step, rounding))
    return new


# coefficient link

def coef_word(chain, gain, tap, code):
    return (chain << 30) | (gain << 28) | (tap << 24) | to_unsigned(code, 16)


def parse_coef_word(word):
    return (word >> 30) & 3, (word >> 28) & 3, (word >> 24) & 15, to_signed(word, 16)


def coef_words(chain, store):
    return [coef_word(chain, index // TAPS, index % TAPS, code) for index, code in enumerate(store)]


# front end seen by the closed loop

def q15(value):
    return int(np.floor(value * 32768 + 0.5))


def tone_cosine(amplitude):
    return [int(np.floor(amplitude * np.cos(2 * np.pi * p / WINDOW) + 0.5)) for p in range(WINDOW)]


def quadrature_error(degrees, gain_error=0.0):
    angle = np.radians(degrees)
    return [0, q15(np.sin(angle)), 0], [0, q15((1 + gain_error) * np.cos(angle)), 0]


def shift_round(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def clip16(values):
    return np.clip(values, -32768, 32767)


def fir(values, taps):
    return np.convolve(values, np.asarray(taps, dtype=np.int64))[: len(values)]


def delayed(values, delay):
    return np.concatenate([np.zeros(delay, dtype=np.int64), values[: len(values) - delay]])


def compensate(sample_i, sample_q, codes):
    # y_I[n] = x_I[n-3], y_Q[n] = x_Q[n-3] + sum c_m x_I[n-m] + d_m x_Q[n-m], codes in units of 2^-15
    accumulated = (delayed(sample_q, REFERENCE_DELAY) << 15) + fir(sample_i, codes[:HALF_TAPS]) + fir(sample_q, codes[HALF_TAPS:])
    return delayed(sample_i, REFERENCE_DELAY), clip16(shift_round(accumulated, 15))


class FrontEnd:
    IMBALANCE_TAPS = 3

    def __init__(self, cosine, phases, imbalance, delay):
        self.cosine = np.asarray(cosine, dtype=np.int64)
        self.phases = phases
        self.imbalance = imbalance
        self.delay = delay
        self.codes = [[[0] * TAPS for _ in range(GAINS)] for _ in range(CHAINS)]

    def apply(self, word):
        chain, gain, tap, code = parse_coef_word(word)
        self.codes[chain][gain][tap] = code

    def tones(self, chain, gain, first, count):
        # sample j carries phase PHASE + k*j, with j counted from the edge after the tone transfer
        index = np.arange(SLOT_CYCLES)
        tone_i = np.zeros(SLOT_CYCLES, dtype=np.int64)
        tone_q = np.zeros(SLOT_CYCLES, dtype=np.int64)
        for lane in range(count):
            frequency = first + lane
            start = self.phases[(chain * GAINS + gain) * POINTS + frequency]
            phase = (start + bin_of(frequency) * index) % WINDOW
            tone_i += self.cosine[phase]
            tone_q += self.cosine[(phase - WINDOW // 4) % WINDOW]
        return tone_i, tone_q

    def receive(self, chain, gain, tone_i, tone_q):
        loop_i = delayed(tone_i, self.delay)
        loop_q = delayed(tone_q, self.delay)
        cross, direct = self.imbalance[chain][gain]
        received_i = delayed(loop_i, 1)
        received_q = clip16(shift_round(fir(loop_i, cross) + fir(loop_q, direct), 15))
        return compensate(received_i, received_q, self.codes[chain][gain])

    def slot_samples(self, chain, gain, first, count):
        output_i, output_q = self.receive(chain, gain, *self.tones(chain, gain, first, count))
        return np.stack([output_i, output_q], axis=1)


# loop sequencer

def sweep(front_end, chain, lanes, shift):
    tone_bank = [0] * (GAINS * POINTS)
    mirror_bank = [0] * (GAINS * POINTS)
    for gain, first, count in sweep_schedule(lanes):
        samples = front_end.slot_samples(chain, gain, first, count)
        for lane, (tone, mirror) in enumerate(measure_slot(samples, first, count, shift)):
            tone_bank[gain * POINTS + first + lane] = tone
            mirror_bank[gain * POINTS + first + lane] = mirror
    return tone_bank, mirror_bank


def run_loop(front_end, chain, store, step=STEP_RESET, level=LEVEL_RESET, iteration_limit=ITER_LIMIT_RESET,
             shift=MEAS_SHIFT_RESET, lanes=4, rounding=False):
    links = coef_words(chain, store)
    for word in links:
        front_end.apply(word)
    residuals = []
    banks = []
    limit = max(iteration_limit, 1)
    iteration = 0
    while True:
        iteration += 1
        tone_bank, mirror_bank = sweep(front_end, chain, lanes, shift)
        banks.append((tone_bank, mirror_bank))
        residuals.append(sweep_residual(tone_bank, mirror_bank))
        if residuals[-1] < level:
            converged = True
            break
        if iteration == limit:
            converged = False
            break
        store = fit_chain(tone_bank, mirror_bank, store, step, rounding)
        words = coef_words(chain, store)
        for word in words:
            front_end.apply(word)
        links.extend(words)
    return {
        "converged": converged,
        "iterations": iteration,
        "residuals": residuals,
        "store": store,
        "links": links,
        "banks": banks,
    }
