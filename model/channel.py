"""Channels built from path lists, for cases and checks."""

import numpy as np

from gyrfalcon_model import ANTENNAS, OCCASIONS, SAMPLE_MAX, SAMPLE_MIN, SUBBANDS


def channel(paths, occasions):
    """Complex channel [o][s][a] at the given occasions; a path is (tau, theta, nu, alpha) in bins."""
    o = np.asarray(occasions, dtype=float)[:, None, None]
    s = np.arange(SUBBANDS)[None, :, None]
    a = np.arange(ANTENNAS)[None, None, :]
    total = np.zeros((len(o), SUBBANDS, ANTENNAS), dtype=complex)
    for tau, theta, nu, alpha in paths:
        total += alpha * np.exp(2j * np.pi * (a * theta / ANTENNAS - s * tau / SUBBANDS + o * nu / OCCASIONS))
    return total


def quantize(values):
    re = np.clip(np.floor(values.real + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    im = np.clip(np.floor(values.imag + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return re, im


def srs_grid(paths):
    return quantize(channel(paths, range(OCCASIONS)))


def error_db(estimate, reference):
    return 10 * np.log10(np.sum(np.abs(estimate - reference) ** 2) / np.sum(np.abs(reference) ** 2))
