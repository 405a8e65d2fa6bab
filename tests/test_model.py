import math
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import channel  # noqa: E402
import generate  # noqa: E402
import gyrfalcon_model as model  # noqa: E402
import tables  # noqa: E402

AXES = ((0, model.DELAYS, -1), (1, model.ANGLES, +1), (2, model.DOPPLERS, +1))


def single_path(tau, theta, nu, alpha, paths=1, target_slot=0):
    re, im = channel.srs_grid([(tau, theta, nu, alpha)])
    return model.predict_grid(re, im, paths, target_slot)


def wrapped_error(estimate, truth, size):
    return (estimate - truth + size / 2) % size - size / 2


def entry_position(entry):
    return (entry.tau / 64, entry.theta / 64, entry.nu / 64)


# Tables

def test_no_table_entry_near_a_rounding_tie():
    distance = min(abs(value - math.floor(value) - 0.5) for value in tables.raw_values())
    assert distance > 1e-4


def test_table_symmetry_and_fixed_entries():
    for size in (8, 32, 64):
        kernel = tables.KERNEL[size]
        reciprocal = tables.RECIPROCAL[size]
        for m in (-1, 0, 1):
            for q in range(-32, 33):
                assert kernel[-m + 1][-q + 32] == model.conj(kernel[m + 1][q + 32])
        for q in range(-32, 33):
            assert reciprocal[-q + 32] == model.conj(reciprocal[q + 32])
        assert kernel[1][32] == (16384, 0)
        assert reciprocal[32] == (16384, 0)
        assert kernel[0][32] == (0, 0)
        assert kernel[2][32] == (0, 0)
    assert tables.ESTIMATOR[8] == (15137, 6270, 16060)
    assert tables.ESTIMATOR[32] == (16305, 1606, 16364)
    assert tables.ESTIMATOR[64] == (16364, 804, 16379)


# Transform

def test_transform_matches_numpy_within_rounding():
    generator = np.random.default_rng(11)
    re = generator.integers(-16000, 16000, (8, 32, 64))
    im = generator.integers(-16000, 16000, (8, 32, 64))
    bins_re, bins_im, saturations = model.transform(re, im)
    grid = re + 1j * im
    reference = np.fft.ifft(grid, axis=1)
    reference = np.fft.fft(reference, axis=0) / 8
    reference = np.fft.fft(reference, axis=2) / 64
    error = np.abs(bins_re + 1j * bins_im - reference.transpose(1, 2, 0))
    assert saturations == 0
    assert error.max() < 8
    assert np.sqrt(np.mean(error ** 2)) < 2


def test_transform_puts_a_path_in_its_bin():
    result = single_path(7.0, 50.0, -3.0, 10000 * np.exp(0.3j), paths=0)
    power = result.bins_re.astype(float) ** 2 + result.bins_im.astype(float) ** 2
    assert np.unravel_index(np.argmax(power), power.shape) == (7, 50, 5)


def rail_grid(pairs):
    re = np.zeros((8, 32, 64), dtype=np.int64)
    im = np.zeros((8, 32, 64), dtype=np.int64)
    for o, s, a, value_re, value_im in pairs:
        re[o, s, a] = value_re
        im[o, s, a] = value_im
    return re, im


def test_both_rails_saturate_once_each():
    butterfly = [(0, 0, 0, 32767, 0), (0, 16, 0, -32768, 0)]
    positive = [(1, 4, 5, 32767, 32767), (1, 20, 5, -32768, -32768)]
    negative = [(2, 4, 9, -32768, -32768), (2, 20, 9, 32767, 32767)]
    for pairs, count in ((butterfly, 1), (positive, 1), (negative, 1), (butterfly + positive + negative, 3)):
        assert model.transform(*rail_grid(pairs))[2] == count


def test_rails_clip_to_the_right_values():
    re, im = rail_grid([(1, 4, 5, 32767, 32767), (1, 20, 5, -32768, -32768),
                        (2, 4, 9, -32768, -32768), (2, 20, 9, 32767, 32767)])
    first_re, first_im, count = model.transform_axis(re, im, 1, +1)
    assert count == 2
    assert np.abs(first_re[1, :, 5] + 1j * first_im[1, :, 5]).max() == pytest.approx(32767 / 16, abs=1)
    assert np.abs(first_re[2, :, 9] + 1j * first_im[2, :, 9]).max() == pytest.approx(32768 / 16, abs=1)


def test_butterfly_below_the_rail_does_not_count():
    assert model.transform(*rail_grid([(0, 0, 0, 32767, 0), (0, 16, 0, -32767, 0)]))[2] == 0


# Offset estimate

def kernel_samples(size, sign, offset, scale):
    samples = []
    for m in (-1, 0, 1):
        value = scale * tables.dirichlet(size, offset - m)
        if sign < 0:
            value = scale * tables.dirichlet(size, offset - m).conjugate()
        samples.append((math.floor(value.real + 0.5), math.floor(value.imag + 0.5)))
    return samples


@pytest.mark.parametrize("axis, size, sign", AXES)
def test_estimator_recovers_a_noiseless_tone_within_a_64th(axis, size, sign):
    worst = 0.0
    for offset in np.linspace(-0.5, 0.5, 1001):
        scale = 15000 * np.exp(1j * (0.37 + 5 * offset))
        q = model.estimate_offset(*kernel_samples(size, sign, offset, scale), size, sign)
        worst = max(worst, abs(q / 64 - offset))
    assert worst <= 1 / 64


@pytest.mark.parametrize("axis, size, sign", AXES)
def test_pipeline_recovers_a_single_path_within_a_64th(axis, size, sign):
    generator = np.random.default_rng(axis)
    worst = 0.0
    for offset in np.linspace(-0.5, 0.5, 65):
        position = [7.0, 20.0, 2.0]
        position[axis] += offset
        alpha = generator.uniform(3000, 12000) * np.exp(2j * np.pi * generator.random())
        entry = single_path(*position, alpha).entries[0]
        worst = max(worst, abs(wrapped_error(entry_position(entry)[axis], position[axis], size)))
    assert worst <= 1 / 64


def test_estimator_gives_zero_when_the_denominator_is_not_positive():
    assert model.estimate_offset((0, 0), (0, 0), (0, 0), 8, +1) == 0
    assert model.estimate_offset((1000, 0), (100, 0), (1000, 0), 8, +1) == 0
    assert model.estimate_offset((3000, 0), (2000, 0), (0, 0), 8, +1) == 32


def test_estimator_clamps_to_half_a_bin():
    assert model.estimate_offset((0, 0), (10000, 0), (9900, 0), 64, +1) == -32
    assert model.estimate_offset((9900, 0), (10000, 0), (0, 0), 64, +1) == 32


# Quarter-bin and negative-Doppler paths

def test_quarter_bin_doppler_path_matches_the_true_channel():
    alpha = 10000 * np.exp(0.4j)
    result = single_path(9.0, 40.0, 2.25, alpha, paths=1, target_slot=2048)
    entry = result.entries[0]
    assert entry.offsets == (0, 0, 16)
    assert abs(complex(*entry.alpha) - alpha) < 0.002 * abs(alpha)

    truth = channel.channel([(9.0, 40.0, 2.25, alpha)], [8.0])[0]
    prediction = result.channel_re + 1j * result.channel_im
    assert channel.error_db(prediction, truth) < -60
    phase = np.angle(np.sum(prediction * truth.conj()), deg=True)
    assert abs(phase) < 1


def test_quarter_bin_path_leaves_little_in_its_neighbours():
    alpha = 10000 * np.exp(0.4j)
    re, im = channel.srs_grid([(9.0, 40.0, 2.25, alpha)])
    bins_re, bins_im, _ = model.transform(re, im)
    model.extract(bins_re, bins_im, 1)
    residue = np.abs(bins_re[8:11, 39:42, 1:4] + 1j * bins_im[8:11, 39:42, 1:4])
    assert residue.max() < 0.002 * abs(alpha)


def test_negative_doppler_path_at_a_fractional_slot():
    alpha = 10000 * np.exp(1.0j)
    target_slot = generate.slot(8.4)
    result = single_path(12.0, 24.0, -1.0, alpha, paths=1, target_slot=target_slot)
    assert result.entries[0].nu == -64
    truth = channel.channel([(12.0, 24.0, -1.0, alpha)], [target_slot / 256])[0]
    assert channel.error_db(result.channel_re + 1j * result.channel_im, truth) < -60


@pytest.mark.parametrize("seed", range(4))
def test_random_single_paths_predict_within_20_db(seed):
    generator = np.random.default_rng(100 + seed)
    for _ in range(8):
        position = (generator.uniform(0, 32), generator.uniform(0, 64), generator.uniform(-3.5, 3.5))
        alpha = generator.uniform(2000, 12000) * np.exp(2j * np.pi * generator.random())
        target_slot = int(generator.integers(2048, 2560))
        result = single_path(*position, alpha, paths=1, target_slot=target_slot)
        estimate = entry_position(result.entries[0])
        for axis, size, _ in AXES:
            assert abs(wrapped_error(estimate[axis], position[axis], size)) <= 1 / 64
        truth = channel.channel([(*position, alpha)], [target_slot / 256])[0]
        assert channel.error_db(result.channel_re + 1j * result.channel_im, truth) < -20


# Extraction details

def test_on_grid_path_cancels_its_peak_exactly():
    re, im = channel.srs_grid([(3.0, 9.0, 6.0, 9000 * np.exp(2.0j))])
    bins_re, bins_im, _ = model.transform(re, im)
    peak = (int(bins_re[3, 9, 6]), int(bins_im[3, 9, 6]))
    model.extract(bins_re, bins_im, 1)
    assert peak != (0, 0)
    assert (bins_re[3, 9, 6], bins_im[3, 9, 6]) == (0, 0)


def test_peak_ties_go_to_the_smallest_index():
    bins_re = np.zeros((32, 64, 8), dtype=np.int64)
    bins_im = np.zeros((32, 64, 8), dtype=np.int64)
    bins_re[5, 3, 2] = 3000
    bins_im[2, 60, 7] = -3000
    bins_re[2, 60, 6] = 1800
    bins_im[2, 60, 6] = 2400
    assert model.find_peak(bins_re, bins_im) == (2, 60, 6)


def test_path_fields_and_word():
    result = single_path(31.75, 63.75, -0.25, 7000, paths=1)
    entry = result.entries[0]
    assert entry.peak == (0, 0, 0)
    assert (entry.tau, entry.theta, entry.nu) == (2032, 4080, -16)
    word = entry.word()
    assert word >> 21 & 0x7FF == 2032
    assert word >> 9 & 0xFFF == 4080
    assert model.unpack_field(word, 9) == -16
    assert model.unpack_field(word >> 32, 18) == entry.alpha[0]
    assert model.unpack_field(word >> 50, 18) == entry.alpha[1]


def test_doppler_bin_four_reads_both_signs():
    assert single_path(6.0, 50.0, 3.75, 5000).entries[0].nu == 240
    assert single_path(22.0, 10.0, -3.75, 5000).entries[0].nu == -240


# Rebuild

def test_rebuild_matches_the_path_formula():
    generator = np.random.default_rng(5)
    entries = [model.PathEntry(tau=int(generator.integers(0, 2048)), theta=int(generator.integers(0, 4096)),
                               nu=int(generator.integers(-256, 256)),
                               alpha=(int(generator.integers(-1500, 1500)), int(generator.integers(-1500, 1500))),
                               peak=None, offsets=None)
               for _ in range(16)]
    target_slot = 2150
    channel_re, channel_im, saturations = model.rebuild(entries, target_slot)
    paths = [(e.tau / 64, e.theta / 64, e.nu / 64, complex(*e.alpha)) for e in entries]
    truth = channel.channel(paths, [target_slot / 256])[0]
    assert saturations == 0
    assert channel.error_db(channel_re + 1j * channel_im, truth) < -45


def test_rebuild_saturates_the_sum_only():
    entries = [model.PathEntry(tau=0, theta=0, nu=0, alpha=(20000, 0), peak=None, offsets=None),
               model.PathEntry(tau=0, theta=0, nu=0, alpha=(20000, 0), peak=None, offsets=None),
               model.PathEntry(tau=0, theta=0, nu=0, alpha=(-20000, 0), peak=None, offsets=None)]
    channel_re, _, saturations = model.rebuild(entries, 0)
    assert saturations == 0
    assert np.all(channel_re == 20000)
    channel_re, _, saturations = model.rebuild(entries[:2], 0)
    assert saturations == 2048
    assert np.all(channel_re == 32767)


def test_zero_paths_give_zero_beats():
    re, im = channel.srs_grid([(4.0, 4.0, 1.0, 5000)])
    result = model.predict_grid(re, im, 0, 2048)
    beats = result.prediction()
    assert len(beats) == 512
    assert not any(beats)


# Streams

def test_beats_round_trip():
    generator = np.random.default_rng(3)
    re = generator.integers(-32768, 32768, (8, 32, 64))
    im = generator.integers(-32768, 32768, (8, 32, 64))
    beats = model.beats_from_grid(re, im)
    assert len(beats) == 4096
    assert beats[1] & 0xFFFF == re[0, 0, 4] & 0xFFFF
    assert beats[16] >> 112 == im[0, 1, 3] & 0xFFFF
    back_re, back_im = model.grid_from_beats(beats)
    assert np.array_equal(back_re, re)
    assert np.array_equal(back_im, im)


def test_misplaced_last_discards_the_grid():
    grid = list(range(4096))
    early = list(range(100))
    late = list(range(4096 + 10))
    beats = early + grid + late + grid
    lasts = ([False] * 99 + [True]) + ([False] * 4095 + [True]) + ([False] * 4105 + [True]) + \
        ([False] * 4095 + [True])
    grids, error = model.split_stream(beats, lasts)
    assert error
    assert grids == [grid, grid]
    grids, error = model.split_stream(grid + grid, ([False] * 4095 + [True]) * 2)
    assert not error
    assert len(grids) == 2


def test_k_above_sixteen_stores_sixteen():
    re, im = channel.srs_grid([(4.0, 4.0, 1.0, 5000)])
    result = model.predict_grid(re, im, 31, 0)
    assert result.paths_written == 31
    assert result.paths_stored == 16
    assert len(result.entries) == 16


# Cases

def test_three_grid_workload_runs_in_seconds():
    case = generate.CASES["workload"]
    beats, lasts = generate.stream(case)
    start = time.monotonic()
    results, error = model.predict_stream(beats, lasts, case.settings)
    assert time.monotonic() - start < 10
    assert len(results) == 3
    assert not error
    positions = [{entry.peak for entry in result.entries} for result in results]
    assert positions[0] != positions[1] != positions[2]


def test_rails_case_counts_both_rails():
    case = generate.CASES["rails"]
    beats, lasts = generate.stream(case)
    results, _ = model.predict_stream(beats, lasts, case.settings)
    assert results[0].saturations["transform"] == 3
    assert results[0].saturations["rebuild"] > 0


def test_case_files_are_up_to_date():
    completed = subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / "generate.py"), "--check"],
                               capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout
