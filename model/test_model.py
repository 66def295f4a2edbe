import copy
import dataclasses
import math
import random
from fractions import Fraction

import pytest

import corsica_model as model
import gen_cases

UNITY_GAINS = [0x4000 << 16] * 256
LINEAR_TABLE = [200_000 - 777 * k for k in range(256)]


def beam_samples(arrivals, count, shifts=None, reference=0.37, amplitude=3000.0):
    """Delayed cosines: arrivals[b] in RF turns for BPM b, shifts(n) adds to BPM 2 and 3."""
    samples = []
    for n in range(count):
        extra = shifts(n) if shifts else (0.0, 0.0)
        delays = (arrivals[0], arrivals[1] + extra[0], arrivals[2] + extra[1])
        word = []
        for channel in range(model.CHANNELS):
            delay = reference if channel == model.REFERENCE else delays[channel // 4]
            word.append(round(amplitude * math.cos(2 * math.pi * (n / 4 - delay))))
        samples.append(tuple(word))
    return samples


def weights(spacing12, spacing23):
    lengths = (Fraction(spacing12), Fraction(spacing23), Fraction(spacing12 + spacing23))
    total = sum(length * length for length in lengths)
    return [round(length / total * (1 << 20)) for length in lengths]


def flight_config(spacing12, spacing23, tau_model, window=64, interval=80):
    weight12, weight23, weight13 = weights(spacing12, spacing23)
    return model.Config(
        window=window, interval=interval, mode=0,
        tau_model=round(tau_model * (1 << 18)) & 0xFFFFFF,
        spacing12=round(spacing12 * 256), spacing23=round(spacing23 * 256),
        weight12=weight12, weight23=weight23, weight13=weight13,
        tau0=0, scale=1 << 12)


def run_beam(arrivals, config, count=1100, shifts=None, **options):
    pulse = model.Pulse(0, beam_samples(arrivals, count, shifts), config)
    return model.run([pulse], UNITY_GAINS, LINEAR_TABLE, **options)


def turns(value):
    return value / model.TURN


def swapped_differences(phi1, phi2, phi3):
    return (phi2 - phi1) % model.TURN, (phi3 - phi2) % model.TURN


# known flight times

def check_known_flight():
    results = run_beam((0.1, 3.3, 6.5), flight_config(2.0, 2.0, 1.6))
    assert len(results) == 13
    for result in results:
        assert abs(result.u12 - 3.2 * model.TURN) <= 4
        assert abs(result.u23 - 3.2 * model.TURN) <= 4
        assert abs(result.tau - 1.6 * (1 << 18)) <= 8


def test_known_flight():
    check_known_flight()


def test_known_flight_fails_on_swapped_differences(monkeypatch):
    monkeypatch.setattr(model, "pair_differences", swapped_differences)
    with pytest.raises(AssertionError):
        check_known_flight()


# slower beam

def check_slower_beam():
    config = flight_config(2.0, 2.0, 1.6)
    fast = run_beam((0.1, 3.3, 6.5), config)
    slow = run_beam((0.1, 3.7, 7.3), config)
    for before, after in zip(fast, slow):
        assert after.u12 > before.u12
        assert abs((after.u12 - before.u12) - 0.4 * model.TURN) <= 8
        assert abs(after.u12 - 3.6 * model.TURN) <= 4


def test_slower_beam():
    check_slower_beam()


def test_slower_beam_fails_on_swapped_differences(monkeypatch):
    monkeypatch.setattr(model, "pair_differences", swapped_differences)
    with pytest.raises(AssertionError):
        check_slower_beam()


# disturbed interval with unequal spacings

def check_disturbed_interval(consistency):
    config = flight_config(1.0, 2.0, 2.1, window=64, interval=80)
    disturbed = 4

    def shifts(n):
        inside = disturbed * config.interval <= n < disturbed * config.interval + config.window
        return (0.45, 0.9) if inside else (0.0, 0.0)

    results = run_beam((0.05, 2.15, 6.35), config, shifts=shifts, consistency=consistency)
    assert abs(turns(results[disturbed].u12) - 2.55) < 0.01
    assert abs(turns(results[disturbed].u23) - 4.65) < 0.01
    for result in results[disturbed + 1:]:
        assert abs(result.u12 - 2.1 * model.TURN) <= 4
        assert abs(result.u23 - 4.2 * model.TURN) <= 4


def test_disturbed_interval_recovers():
    check_disturbed_interval(consistency=True)


def test_disturbed_interval_locks_without_consistency():
    with pytest.raises(AssertionError):
        check_disturbed_interval(consistency=False)


# energy table top

def check_table_top():
    table = [200_000 - round(197_000 * k / 255) for k in range(256)]
    scale = 1 << 18
    tau = 0xFF8000 >> 4
    assert model.index_word(tau, 0, scale) == 0xFF8000
    assert model.energy(tau, 0, scale, table) == table[255] == 3000
    assert model.energy(tau + 50_000, 0, scale, table) == 3000
    assert model.energy(-5, 0, scale, table) == 200_000
    middle = (100 << 16 | 0x8000) >> 4
    assert model.energy(middle, 0, scale, table) == (table[100] + table[101]) // 2


def test_table_top():
    check_table_top()


def test_table_top_fails_with_wrapping_index(monkeypatch):
    monkeypatch.setattr(model, "INDEX_LIMIT", (256 << 16) - 1)
    monkeypatch.setattr(model, "next_entry", lambda k: (k + 1) % 256)
    with pytest.raises(AssertionError):
        check_table_top()


# window of 512

def check_long_window():
    generator = random.Random(512)
    samples = [tuple(generator.randint(-8192, 8191) for _ in range(model.CHANNELS))
               for _ in range(1400)]
    signs_i = (1, 0, -1, 0)
    signs_q = (0, -1, 0, 1)
    strobes = list(model.window_snapshots(samples, 512, 100))
    assert [n for n, _ in strobes] == [511 + 100 * m for m in range(9)]
    for n, snapshot in strobes:
        for channel in range(model.CHANNELS):
            window = range(n - 511, n + 1)
            expected_i = sum(signs_i[j % 4] * samples[j][channel] for j in window)
            expected_q = sum(signs_q[j % 4] * samples[j][channel] for j in window)
            assert snapshot[channel] == (expected_i, expected_q)


def test_long_window():
    check_long_window()


def test_long_window_fails_reading_one_sample_late(monkeypatch):
    def late(samples, n, window):
        return samples[n - window + 1] if n >= window - 1 else (0,) * model.CHANNELS

    monkeypatch.setattr(model, "outgoing_word", late)
    with pytest.raises(AssertionError):
        check_long_window()


# cordic accuracy

def check_cordic(iterations):
    """Phase within the last rotation angle plus 1.5 LSB, amplitude within 2 LSB, for |v| >= 2^15."""
    generator = random.Random(iterations)
    phase_tolerance = model.TURN * math.atan(2.0 ** (1 - iterations)) / (2 * math.pi) + 1.5
    for _ in range(2000):
        window = generator.choice((32, 36, 64, 256, 512))
        radius = generator.uniform(1 << 15, min(65000 * window, (1 << 25) - 1))
        angle = generator.uniform(-math.pi, math.pi)
        x = round(radius * math.cos(angle))
        y = round(radius * math.sin(angle))
        magnitude, phase = model.cordic(x, y, iterations)

        exact_phase = math.atan2(y, x) / (2 * math.pi) * model.TURN
        phase_error = (phase - exact_phase + model.TURN / 2) % model.TURN - model.TURN / 2
        assert abs(phase_error) <= phase_tolerance

        level = model.amplitude(magnitude, model.amplitude_factor(window, iterations))
        assert abs(level - math.hypot(x, y) / window) <= 2


@pytest.mark.parametrize("iterations", range(12, 17))
def test_cordic(iterations):
    check_cordic(iterations)


def test_cordic_fails_with_shifted_angles(monkeypatch):
    angles = model.cordic_angles()
    monkeypatch.setattr(model, "cordic_angles", lambda: angles[1:] + [0])
    with pytest.raises(AssertionError):
        check_cordic(14)


def test_cordic_fails_without_gain(monkeypatch):
    monkeypatch.setattr(model, "cordic_gain", lambda iterations: 1.0)
    with pytest.raises(AssertionError):
        check_cordic(14)


def test_amplitude_constant():
    assert model.amplitude_constant(14) == 40_752_055


def test_amplitude_constant_fails_without_gain(monkeypatch):
    monkeypatch.setattr(model, "cordic_gain", lambda iterations: 1.0)
    with pytest.raises(AssertionError):
        test_amplitude_constant()


# ties

def check_ties():
    prediction = 5 * model.TURN + 1234
    half = model.TURN // 2
    assert model.unwrap((prediction + half) % model.TURN, prediction) == prediction - half
    u12 = 3 * model.TURN
    assert model.consistent(u12, u12 + half, 256, 256) == (u12, u12 + half)
    assert model.consistent(u12, u12 - half, 256, 256) == (u12, u12 - half)


def test_ties():
    check_ties()


def test_ties_fail_with_lower_candidate_first(monkeypatch):
    monkeypatch.setattr(model, "CONSISTENCY_ORDER", (-1, 0, 1))
    with pytest.raises(AssertionError):
        check_ties()


def test_ties_fail_with_upper_unwrap(monkeypatch):
    monkeypatch.setattr(model, "unwrap", lambda d, p: p + (d - p + 32767) % model.TURN - 32767)
    with pytest.raises(AssertionError):
        check_ties()


# consecutive pulses with new settings

@pytest.fixture(scope="module")
def spacing_case():
    return gen_cases.spacing()


def result_fields(results):
    return [(r.index, r.energy, r.phase_word, r.amplitude_word, r.tau) for r in results]


def check_spacing(case):
    """Every pulse gives the results of its own settings, and its neighbours' differ."""
    results = model.run(case.pulses, case.gains, case.table, gen_cases.ITERATIONS)
    firsts = [pulse.start + pulse.config.window - 1 for pulse in case.pulses]
    spacings = []
    for number, pulse in enumerate(case.pulses):
        own = result_fields(r for r in results if r.pulse == number)
        assert own and own == result_fields(gen_cases.pulse_results(case, pulse))
        if number > 0 and firsts[number] - firsts[number - 1] < 100:
            spacings.append(firsts[number] - firsts[number - 1])
            gen_cases.check_stage_parts(case, case.pulses[number - 1], pulse)
    assert len(spacings) == 16 and min(spacings) == 33


def test_spacing(spacing_case):
    check_spacing(spacing_case)


def test_spacing_fails_with_energy_settings_carried_over(monkeypatch, spacing_case):
    run = model.run

    def carried(pulses, gains, table, iterations=14, consistency=True):
        late = [pulses[0]] + [dataclasses.replace(pulse, config=dataclasses.replace(
            pulse.config, tau0=before.config.tau0, scale=before.config.scale))
            for before, pulse in zip(pulses, pulses[1:])]
        return run(late, gains, table, iterations, consistency)

    monkeypatch.setattr(model, "run", carried)
    with pytest.raises(AssertionError):
        check_spacing(spacing_case)


def test_spacing_fails_without_new_settings(spacing_case):
    unchanged = copy.copy(spacing_case)
    unchanged.pulses = list(spacing_case.pulses)
    unchanged.pulses[1] = dataclasses.replace(unchanged.pulses[1], config=unchanged.pulses[0].config)
    with pytest.raises(AssertionError):
        check_spacing(unchanged)


# a pulse that starts between two groups of configuration writes

def check_commit_between_writes():
    """The pulse that starts between the writes runs with the old committed set, and the
    pulse after the commit with the whole new set."""
    old = flight_config(2.0, 2.0, 1.6)
    new = dataclasses.replace(flight_config(2.5, 2.0, 1.7, interval=64), scale=3 << 11)
    first = ("interval", "tau_model", "spacing12")
    second = ("weight12", "weight23", "weight13", "scale")
    sets = model.ConfigSets()
    for name, value in dataclasses.asdict(old).items():
        sets.write(name, value)
    sets.commit()

    for name in first:
        sets.write(name, getattr(new, name))
    started = model.Pulse(0, beam_samples((0.1, 3.3, 6.5), 700), sets.pulse_config())
    for name in second:
        sets.write(name, getattr(new, name))
    assert sets.staging == new
    sets.commit()
    following = model.Pulse(703, beam_samples((0.1, 4.35, 7.75), 700), sets.pulse_config())
    results = model.run([started, following], UNITY_GAINS, LINEAR_TABLE)

    def alone(pulse, config):
        return result_fields(model.run([dataclasses.replace(pulse, config=config)], UNITY_GAINS, LINEAR_TABLE))

    own = result_fields(r for r in results if r.pulse == 0)
    mixed = dataclasses.replace(old, **{name: getattr(new, name) for name in first})
    assert own == alone(started, old)
    assert own != alone(started, mixed) and own != alone(started, new)
    assert result_fields(r for r in results if r.pulse == 1) == alone(following, new) != alone(following, old)


def test_commit_between_writes():
    check_commit_between_writes()


def write_both_sets(sets, name, value):
    setattr(sets.staging, name, value)
    setattr(sets.active, name, value)


def test_commit_between_writes_fails_with_writes_to_the_active_set(monkeypatch):
    monkeypatch.setattr(model.ConfigSets, "write", write_both_sets)
    with pytest.raises(AssertionError):
        check_commit_between_writes()


def test_commit_between_writes_fails_with_the_staging_set_at_sample_0(monkeypatch):
    monkeypatch.setattr(model.ConfigSets, "pulse_config", lambda self: dataclasses.replace(self.staging))
    with pytest.raises(AssertionError):
        check_commit_between_writes()


def test_commit_case():
    case = gen_cases.commit()
    assert len(case.pulses) == 2 and case.pulses[0].config != case.pulses[1].config


def test_commit_case_fails_with_writes_to_the_active_set(monkeypatch):
    monkeypatch.setattr(model.ConfigSets, "write", write_both_sets)
    with pytest.raises(AssertionError):
        gen_cases.commit()


# two whole sets for the commit runs

def test_commit_step_case():
    case = gen_cases.commit_step()
    assert case.extra_info == [3] and len(case.results) == 5


def test_commit_step_case_fails_with_tau0_shared():
    tau = gen_cases.tau_of_energy(55_000)
    shared = gen_cases.settings(36, 20, 10, tau + 1.0 / 3.0, 3.25, 3.1, gen_cases.TABLE_TAU0, 16.3)
    with pytest.raises(AssertionError):
        gen_cases.commit_step(shared)
