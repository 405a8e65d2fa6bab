"""Bit-exact reference model of the Gyrfalcon-CHP channel predictor."""

from dataclasses import dataclass, field

import numpy as np

from tables import ESTIMATOR, KERNEL, OFFSET_LIMIT, RECIPROCAL, SINE, TWIDDLE

OCCASIONS = 8
SUBBANDS = 32
ANTENNAS = 64
DELAYS = SUBBANDS
ANGLES = ANTENNAS
DOPPLERS = OCCASIONS
GRID_BEATS = OCCASIONS * SUBBANDS * ANTENNAS // 4
PREDICTION_BEATS = SUBBANDS * ANTENNAS // 4
MAX_PATHS = 16

SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
AMPLITUDE_MIN = -(1 << 17)
AMPLITUDE_MAX = (1 << 17) - 1


def rnd14(x):
    return (x + (1 << 13)) >> 14


def rnd15(x):
    return (x + (1 << 14)) >> 15


def clamp(x, low, high):
    return max(low, min(high, x))


def multiply(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def multiply_rnd14(x, y):
    re, im = multiply(x, y)
    return (rnd14(re), rnd14(im))


def conj(x):
    return (x[0], -x[1])


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Transform

def _saturate16(values):
    count = int(np.count_nonzero(values > SAMPLE_MAX) + np.count_nonzero(values < SAMPLE_MIN))
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX), count


def transform_axis(re, im, axis, sign):
    """Radix-2 DIF stages along one axis, in place, with the result in natural order."""
    re = np.moveaxis(re, axis, -1)
    im = np.moveaxis(im, axis, -1)
    shape = re.shape
    size = shape[-1]
    table = TWIDDLE[size]
    saturations = 0

    half = size // 2
    while half >= 1:
        step = size // (2 * half)
        w_re = np.array([table[i * step][0] for i in range(half)], dtype=np.int64)
        w_im = np.array([sign * table[i * step][1] for i in range(half)], dtype=np.int64)
        blocks_re = re.reshape(shape[:-1] + (size // (2 * half), 2, half))
        blocks_im = im.reshape(shape[:-1] + (size // (2 * half), 2, half))
        a_re, b_re = blocks_re[..., 0, :], blocks_re[..., 1, :]
        a_im, b_im = blocks_im[..., 0, :], blocks_im[..., 1, :]

        top_re, count_top_re = _saturate16((a_re + b_re + 1) >> 1)
        top_im, count_top_im = _saturate16((a_im + b_im + 1) >> 1)
        d_re = a_re - b_re
        d_im = a_im - b_im
        bottom_re, count_bottom_re = _saturate16(rnd15(d_re * w_re - d_im * w_im))
        bottom_im, count_bottom_im = _saturate16(rnd15(d_re * w_im + d_im * w_re))
        saturations += count_top_re + count_top_im + count_bottom_re + count_bottom_im

        re = np.stack((top_re, bottom_re), axis=-2).reshape(shape)
        im = np.stack((top_im, bottom_im), axis=-2).reshape(shape)
        half //= 2

    bits = size.bit_length() - 1
    order = [bit_reverse(k, bits) for k in range(size)]
    re = np.moveaxis(re[..., order], -1, axis)
    im = np.moveaxis(im[..., order], -1, axis)
    return re, im, saturations


def transform(grid_re, grid_im):
    """Grid [o][s][a] to bins [d][g][v], with the transform's saturation count."""
    re = np.asarray(grid_re, dtype=np.int64)
    im = np.asarray(grid_im, dtype=np.int64)
    re, im, count_delay = transform_axis(re, im, 1, +1)
    re, im, count_doppler = transform_axis(re, im, 0, -1)
    re, im, count_angle = transform_axis(re, im, 2, -1)
    re = np.ascontiguousarray(re.transpose(1, 2, 0))
    im = np.ascontiguousarray(im.transpose(1, 2, 0))
    return re, im, count_delay + count_doppler + count_angle


# Extraction

@dataclass
class PathEntry:
    tau: int
    theta: int
    nu: int
    alpha: tuple
    peak: tuple
    offsets: tuple

    def word(self):
        """Path entry as a 68-bit word: nu, theta, tau, alpha I, alpha Q from bit 0 up."""
        return ((self.nu & 0x1FF)
                | self.theta << 9
                | self.tau << 21
                | (self.alpha[0] & 0x3FFFF) << 32
                | (self.alpha[1] & 0x3FFFF) << 50)


def estimate_offset(below, peak, above, size, sign):
    """Offset q (1/64 bin) on one axis from the bins below, at and above the peak."""
    cos_q14, sin_q14, gain = ESTIMATOR[size]
    rotated_below = multiply_rnd14(below, (cos_q14, sign * sin_q14))
    rotated_above = multiply_rnd14(above, (cos_q14, -sign * sin_q14))
    projection_below = rotated_below[0] * peak[0] + rotated_below[1] * peak[1]
    projection_above = rotated_above[0] * peak[0] + rotated_above[1] * peak[1]
    power = peak[0] * peak[0] + peak[1] * peak[1]
    numerator = projection_below - projection_above
    denominator = 2 * power - projection_below - projection_above
    if denominator <= 0:
        return 0
    quotient = ((numerator * gain << 7) + (denominator << 14)) // (denominator << 15)
    return clamp(quotient, -OFFSET_LIMIT, OFFSET_LIMIT)


def amplitude(peak, offsets):
    q_delay, q_angle, q_doppler = offsets
    value = multiply_rnd14(peak, conj(RECIPROCAL[DELAYS][q_delay + OFFSET_LIMIT]))
    value = multiply_rnd14(value, RECIPROCAL[ANGLES][q_angle + OFFSET_LIMIT])
    value = multiply_rnd14(value, RECIPROCAL[DOPPLERS][q_doppler + OFFSET_LIMIT])
    return (clamp(value[0], AMPLITUDE_MIN, AMPLITUDE_MAX), clamp(value[1], AMPLITUDE_MIN, AMPLITUDE_MAX))


def neighbourhood(peak):
    d0, g0, v0 = peak
    for md in (-1, 0, 1):
        for mg in (-1, 0, 1):
            for mv in (-1, 0, 1):
                yield (md, mg, mv), ((d0 + md) % DELAYS, (g0 + mg) % ANGLES, (v0 + mv) % DOPPLERS)


def cancel(bins_re, bins_im, peak, offsets, alpha):
    """Subtract one path's kernel from the 27 bins around the peak; returns the saturation count."""
    q_delay, q_angle, q_doppler = offsets
    saturations = 0
    for (md, mg, mv), (d, g, v) in neighbourhood(peak):
        term = multiply_rnd14(alpha, conj(KERNEL[DELAYS][md + 1][q_delay + OFFSET_LIMIT]))
        term = multiply_rnd14(term, KERNEL[ANGLES][mg + 1][q_angle + OFFSET_LIMIT])
        term = multiply_rnd14(term, KERNEL[DOPPLERS][mv + 1][q_doppler + OFFSET_LIMIT])
        new_re = int(bins_re[d, g, v]) - term[0]
        new_im = int(bins_im[d, g, v]) - term[1]
        saturations += (not SAMPLE_MIN <= new_re <= SAMPLE_MAX) + (not SAMPLE_MIN <= new_im <= SAMPLE_MAX)
        bins_re[d, g, v] = clamp(new_re, SAMPLE_MIN, SAMPLE_MAX)
        bins_im[d, g, v] = clamp(new_im, SAMPLE_MIN, SAMPLE_MAX)
    return saturations


def find_peak(bins_re, bins_im):
    power = bins_re * bins_re + bins_im * bins_im
    index = int(np.argmax(power))
    return (index // (ANGLES * DOPPLERS), (index // DOPPLERS) % ANGLES, index % DOPPLERS)


def extract(bins_re, bins_im, paths):
    """Extract up to 16 paths from the bins, which are changed in place."""
    entries = []
    saturations = 0
    for _ in range(min(paths, MAX_PATHS)):
        peak = find_peak(bins_re, bins_im)
        d0, g0, v0 = peak

        def sample(d, g, v):
            index = (d % DELAYS, g % ANGLES, v % DOPPLERS)
            return (int(bins_re[index]), int(bins_im[index]))

        centre = sample(d0, g0, v0)
        q_delay = estimate_offset(sample(d0 - 1, g0, v0), centre, sample(d0 + 1, g0, v0), DELAYS, -1)
        q_angle = estimate_offset(sample(d0, g0 - 1, v0), centre, sample(d0, g0 + 1, v0), ANGLES, +1)
        q_doppler = estimate_offset(sample(d0, g0, v0 - 1), centre, sample(d0, g0, v0 + 1), DOPPLERS, +1)
        offsets = (q_delay, q_angle, q_doppler)
        alpha = amplitude(centre, offsets)
        saturations += cancel(bins_re, bins_im, peak, offsets, alpha)

        nu = (64 * v0 + q_doppler) % 512
        entries.append(PathEntry(tau=(64 * d0 + q_delay) % 2048,
                                 theta=(64 * g0 + q_angle) % 4096,
                                 nu=nu - 512 if nu >= 256 else nu,
                                 alpha=alpha,
                                 peak=peak,
                                 offsets=offsets))
    return entries, saturations


# Rebuild

SINE_COS = np.array([entry[0] for entry in SINE], dtype=np.int64)
SINE_SIN = np.array([entry[1] for entry in SINE], dtype=np.int64)


def rebuild(entries, target_slot):
    """Channel [s][a] at the target slot (8.8 occasions), with the rebuild's saturation count."""
    antenna = np.arange(ANTENNAS, dtype=np.int64)[None, :]
    subband = np.arange(SUBBANDS, dtype=np.int64)[:, None]
    sum_re = np.zeros((SUBBANDS, ANTENNAS), dtype=np.int64)
    sum_im = np.zeros((SUBBANDS, ANTENNAS), dtype=np.int64)
    for entry in entries:
        phase = (64 * antenna * entry.theta - 128 * subband * entry.tau + 2 * target_slot * entry.nu) % (1 << 18)
        index = ((phase + (1 << 7)) >> 8) % 1024
        c = SINE_COS[index]
        s = SINE_SIN[index]
        sum_re += rnd14(entry.alpha[0] * c - entry.alpha[1] * s)
        sum_im += rnd14(entry.alpha[0] * s + entry.alpha[1] * c)
    out_re, count_re = _saturate16(sum_re)
    out_im, count_im = _saturate16(sum_im)
    return out_re, out_im, count_re + count_im


# Streams

def pack_sample(re, im):
    return (int(re) & 0xFFFF) | (int(im) & 0xFFFF) << 16


def unpack_field(word, bits):
    value = word & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def beats_from_grid(grid_re, grid_im):
    beats = []
    for o in range(OCCASIONS):
        for s in range(SUBBANDS):
            for quad in range(ANTENNAS // 4):
                word = 0
                for i in range(4):
                    word |= pack_sample(grid_re[o][s][4 * quad + i], grid_im[o][s][4 * quad + i]) << (32 * i)
                beats.append(word)
    return beats


def grid_from_beats(beats):
    if len(beats) != GRID_BEATS:
        raise ValueError(f"a grid is {GRID_BEATS} beats, got {len(beats)}")
    re = np.zeros((OCCASIONS, SUBBANDS, ANTENNAS), dtype=np.int64)
    im = np.zeros((OCCASIONS, SUBBANDS, ANTENNAS), dtype=np.int64)
    for b, word in enumerate(beats):
        o, s, quad = b // 512, (b // 16) % 32, b % 16
        for i in range(4):
            sample = word >> (32 * i)
            re[o, s, 4 * quad + i] = unpack_field(sample, 16)
            im[o, s, 4 * quad + i] = unpack_field(sample >> 16, 16)
    return re, im


def prediction_beats(channel_re, channel_im):
    beats = []
    for s in range(SUBBANDS):
        for quad in range(ANTENNAS // 4):
            word = 0
            for i in range(4):
                word |= pack_sample(channel_re[s][4 * quad + i], channel_im[s][4 * quad + i]) << (32 * i)
            beats.append(word)
    return beats


def split_stream(beats, lasts):
    """Accepted grids (lists of beats) of an SRS stream, and the sticky stream error bit."""
    grids = []
    error = False
    current = []
    dropping = False
    for word, last in zip(beats, lasts):
        if dropping:
            if last:
                dropping = False
            continue
        current.append(word)
        if last:
            if len(current) == GRID_BEATS:
                grids.append(current)
            else:
                error = True
            current = []
        elif len(current) == GRID_BEATS:
            error = True
            dropping = True
            current = []
    return grids, error


# Predictor

@dataclass
class GridResult:
    bins_re: np.ndarray
    bins_im: np.ndarray
    paths_written: int
    paths_stored: int
    target_slot: int
    entries: list
    channel_re: np.ndarray
    channel_im: np.ndarray
    saturations: dict = field(default_factory=dict)

    def prediction(self):
        return prediction_beats(self.channel_re, self.channel_im)


def predict_grid(grid_re, grid_im, paths, target_slot):
    bins_re, bins_im, transform_saturations = transform(grid_re, grid_im)
    work_re = bins_re.copy()
    work_im = bins_im.copy()
    stored = min(paths, MAX_PATHS)
    entries, cancel_saturations = extract(work_re, work_im, stored)
    channel_re, channel_im, rebuild_saturations = rebuild(entries, target_slot)
    return GridResult(bins_re=bins_re, bins_im=bins_im, paths_written=paths, paths_stored=stored,
                      target_slot=target_slot, entries=entries, channel_re=channel_re, channel_im=channel_im,
                      saturations={"transform": transform_saturations, "cancel": cancel_saturations,
                                   "rebuild": rebuild_saturations})


def predict_stream(beats, lasts, settings):
    """Run an SRS stream; settings gives (K as written, target slot) for each accepted grid in turn."""
    grids, error = split_stream(beats, lasts)
    results = []
    for grid_beats, (paths, target_slot) in zip(grids, settings):
        re, im = grid_from_beats(grid_beats)
        results.append(predict_grid(re, im, paths, target_slot))
    return results, error
