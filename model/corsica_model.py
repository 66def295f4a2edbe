"""Bit-exact reference model of the Corsica-BPM datapath.

The model works on whole pulses and has no notion of clock cycles. Every
datapath value is a Python int in the format of the Corsica-BPM
specification. Floats are used only to build the CORDIC constants.
"""

import dataclasses
import math
from dataclasses import dataclass, field

CHANNELS = 13
REFERENCE = 12
TURN = 1 << 16
LATENCY_BASE = 40
ROTATION_STAGES = 8

# vector order of the CORDIC and the VECTOR registers, None is a BPM sum
VECTOR_SOURCES = (12, 0, 1, 2, 3, None, 4, 5, 6, 7, None, 8, 9, 10, 11, None)
SUM_VECTORS = (5, 10, 15)

INDEX_LIMIT = 255 << 16
CONSISTENCY_ORDER = (0, -1, 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def latency(iterations):
    assert 12 <= iterations <= 16
    return LATENCY_BASE + ROTATION_STAGES


# cordic constants

def cordic_angles(count=16):
    return [round((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(count)]


def cordic_gain(iterations):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def amplitude_constant(iterations):
    return round((1 << 26) / cordic_gain(iterations))


def amplitude_factor(window, iterations):
    return amplitude_constant(iterations) // window


# configuration and results

@dataclass
class Config:
    """Register values of one pulse, as stored (before sign extension)."""
    window: int = 256
    interval: int = 256
    mode: int = 0
    tau_model: int = 0
    spacing12: int = 0x0500
    spacing23: int = 0x0500
    weight12: int = 0
    weight23: int = 0
    weight13: int = 0
    tau0: int = 0
    scale: int = 0


class ConfigSets:
    """Staging and active configuration sets, both at the reset values at first. Writes go
    to the staging set, a commit copies it whole into the active set, and a pulse takes
    the active set at sample 0."""

    def __init__(self):
        self.staging = Config()
        self.active = Config()

    def write(self, name, value):
        setattr(self.staging, name, value)

    def commit(self):
        self.active = dataclasses.replace(self.staging)

    def pulse_config(self):
        return dataclasses.replace(self.active)


@dataclass
class Pulse:
    start: int
    samples: list
    config: Config


@dataclass
class Result:
    index: int
    pulse: int
    interval: int
    energy: int
    phases: tuple
    amplitudes: tuple
    tau: int
    d12: int
    d23: int
    p12: int
    p23: int
    u12: int
    u23: int
    index_word: int
    vectors: list = field(repr=False)

    @property
    def phase_word(self):
        return self.phases[0] | self.phases[1] << 16 | self.phases[2] << 32

    @property
    def amplitude_word(self):
        return self.amplitudes[0] | self.amplitudes[1] << 16 | self.amplitudes[2] << 32

    def vector_words(self):
        return [amplitude << 16 | phase for amplitude, phase in self.vectors]


# averager

def outgoing_word(samples, n, window):
    if n < window:
        return (0,) * CHANNELS
    return samples[n - window]


def window_snapshots(samples, window, interval):
    sum_i = [0] * CHANNELS
    sum_q = [0] * CHANNELS
    for n, word in enumerate(samples):
        old = outgoing_word(samples, n, window)
        phase = n & 3
        for c in range(CHANNELS):
            difference = word[c] - old[c]
            if phase == 0:
                sum_i[c] += difference
            elif phase == 1:
                sum_q[c] -= difference
            elif phase == 2:
                sum_i[c] -= difference
            else:
                sum_q[c] += difference
        if n >= window - 1 and (n - window + 1) % interval == 0:
            yield n, list(zip(sum_i, sum_q))


# calibration

def calibrate(sums, gain_word):
    sum_i, sum_q = sums
    gain_real = to_signed(gain_word >> 16, 16)
    gain_imag = to_signed(gain_word, 16)
    real = round_shift(sum_i * gain_real - sum_q * gain_imag, 14)
    imag = round_shift(sum_i * gain_imag + sum_q * gain_real, 14)
    return real, imag


def calibrated_vectors(snapshot, gains, mode):
    vectors = []
    for source in VECTOR_SOURCES:
        if source is None:
            electrodes = vectors[-4:]
            vectors.append((sum(v[0] for v in electrodes), sum(v[1] for v in electrodes)))
        else:
            vectors.append(calibrate(snapshot[source], gains[mode << 4 | source]))
    return vectors


# cordic

def cordic(x, y, iterations):
    angles = cordic_angles()
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    else:
        z = 0
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
        if not (-(1 << 27) <= x < (1 << 27) and -(1 << 27) <= y < (1 << 27)):
            raise OverflowError("cordic register overflow")
    phase = round_shift(z % (1 << 20), 4) % TURN
    return x, phase


def amplitude(magnitude, factor):
    return min(round_shift(magnitude * factor, 26), 0xFFFF)


# time of flight

def pair_differences(phi1, phi2, phi3):
    return (phi1 - phi2) % TURN, (phi2 - phi3) % TURN


def unwrap(difference, prediction):
    residual = to_signed(difference - prediction, 16)
    return to_signed(prediction + residual, 24)


def consistent(u12, u23, spacing12, spacing23):
    def error(a, b):
        return abs(spacing12 * b - spacing23 * a)

    best = None
    for turns in CONSISTENCY_ORDER:
        if spacing23 >= spacing12:
            candidate = (u12, to_signed(u23 + turns * TURN, 24))
        else:
            candidate = (to_signed(u12 + turns * TURN, 24), u23)
        if best is None or error(*candidate) < error(*best):
            best = candidate
    return best


def combine(u12, u23, weight12, weight23, weight13):
    u13 = u12 + u23
    return saturate(round_shift(weight12 * u12 + weight23 * u23 + weight13 * u13, 18), 24)


def predict(spacing, tau):
    return saturate(round_shift(spacing * tau, 10), 24)


# energy

def next_entry(k):
    return min(k + 1, 255)


def index_word(tau, tau0, scale):
    return round_shift((tau - tau0) * scale, 14)


def energy(tau, tau0, scale, table):
    word = max(0, min(INDEX_LIMIT, index_word(tau, tau0, scale)))
    k = word >> 16
    fraction = word & 0xFFFF
    low = table[k] & 0xFFFFFF
    high = table[next_entry(k)] & 0xFFFFFF
    return round_shift((low << 16) + fraction * (high - low), 16)


# whole run

def run(pulses, gains, table, iterations=14, consistency=True):
    """Results of every interval of every pulse, in order of their strobes."""
    results = []
    for number, pulse in enumerate(pulses):
        config = pulse.config
        factor = amplitude_factor(config.window, iterations)
        tau_model = to_signed(config.tau_model, 24)
        tau0 = to_signed(config.tau0, 24)
        scale = to_signed(config.scale, 24)
        tau = tau_model
        snapshots = window_snapshots(pulse.samples, config.window, config.interval)
        for interval, (n, snapshot) in enumerate(snapshots):
            vectors = []
            for x, y in calibrated_vectors(snapshot, gains, config.mode):
                magnitude, phase = cordic(x, y, iterations)
                vectors.append((amplitude(magnitude, factor), phase))

            reference = vectors[0][1]
            phi = tuple((vectors[v][1] - reference) % TURN for v in SUM_VECTORS)
            d12, d23 = pair_differences(*phi)

            p12 = predict(config.spacing12, tau)
            p23 = predict(config.spacing23, tau)
            u12 = unwrap(d12, p12)
            u23 = unwrap(d23, p23)
            if consistency:
                u12, u23 = consistent(u12, u23, config.spacing12, config.spacing23)
            tau = combine(u12, u23, config.weight12, config.weight23, config.weight13)

            results.append(Result(
                index=pulse.start + n, pulse=number, interval=interval,
                energy=energy(tau, tau0, scale, table),
                phases=phi,
                amplitudes=tuple(vectors[v][0] for v in SUM_VECTORS),
                tau=tau, d12=d12, d23=d23, p12=p12, p23=p23, u12=u12, u23=u23,
                index_word=index_word(tau, tau0, scale), vectors=vectors))
    return results
