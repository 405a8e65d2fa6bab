"""Q14 tables of the transform, extraction and rebuild."""

import math
import sys

OFFSET_STEPS = 64
OFFSET_LIMIT = 32
SINE_ENTRIES = 1024


def q14(value):
    return math.floor(16384 * value + 0.5)


def q14_complex(value):
    return (q14(value.real), q14(value.imag))


def dirichlet(size, x):
    if x == 0:
        return complex(1.0, 0.0)
    total = math.fsum(math.cos(2 * math.pi * n * x / size) for n in range(size))
    total_imag = math.fsum(math.sin(2 * math.pi * n * x / size) for n in range(size))
    return complex(total, total_imag) / size


def twiddle(size):
    return [(q14(math.cos(2 * math.pi * i / size)), q14(math.sin(2 * math.pi * i / size)))
            for i in range(size // 2)]


def kernel(size):
    """K_N(m, q) for m = -1..1 and q = -32..32, as table[m + 1][q + 32]."""
    return [[q14_complex(dirichlet(size, q / OFFSET_STEPS - m))
             for q in range(-OFFSET_LIMIT, OFFSET_LIMIT + 1)]
            for m in (-1, 0, 1)]


def reciprocal(size):
    """R_N(q) for q = -32..32, as table[q + 32]."""
    return [q14_complex(1 / dirichlet(size, q / OFFSET_STEPS))
            for q in range(-OFFSET_LIMIT, OFFSET_LIMIT + 1)]


def sine():
    return [(q14(math.cos(2 * math.pi * i / SINE_ENTRIES)), q14(math.sin(2 * math.pi * i / SINE_ENTRIES)))
            for i in range(SINE_ENTRIES)]


def estimator_constants(size):
    """(Ec, Es, G) of the offset estimator for an axis of the given size."""
    angle = math.pi / size
    half_tangent = math.tan(angle / 2)
    return (q14(math.cos(angle)), q14(math.sin(angle)), q14(1 - half_tangent * half_tangent / 2))


def raw_values():
    """Every table entry before rounding, scaled by 16384, for the tie check."""
    values = []
    for size in (8, 32, 64):
        for i in range(size // 2):
            values += [16384 * math.cos(2 * math.pi * i / size), 16384 * math.sin(2 * math.pi * i / size)]
        for m in (-1, 0, 1):
            for q in range(-OFFSET_LIMIT, OFFSET_LIMIT + 1):
                entry = dirichlet(size, q / OFFSET_STEPS - m)
                values += [16384 * entry.real, 16384 * entry.imag]
        for q in range(-OFFSET_LIMIT, OFFSET_LIMIT + 1):
            entry = 1 / dirichlet(size, q / OFFSET_STEPS)
            values += [16384 * entry.real, 16384 * entry.imag]
        angle = math.pi / size
        values += [16384 * math.cos(angle), 16384 * math.sin(angle), 16384 * (1 - math.tan(angle / 2) ** 2 / 2)]
    for i in range(SINE_ENTRIES):
        values += [16384 * math.cos(2 * math.pi * i / SINE_ENTRIES), 16384 * math.sin(2 * math.pi * i / SINE_ENTRIES)]
    return values


TWIDDLE = {size: twiddle(size) for size in (8, 32, 64)}
KERNEL = {size: kernel(size) for size in (8, 32, 64)}
RECIPROCAL = {size: reciprocal(size) for size in (8, 32, 64)}
SINE = sine()
ESTIMATOR = {size: estimator_constants(size) for size in (8, 32, 64)}


def main():
    out = sys.stdout
    for size in (32, 8, 64):
        out.write(f"twiddle N={size}: i re im\n")
        for i, (re, im) in enumerate(TWIDDLE[size]):
            out.write(f"  {i} {re} {im}\n")
    for size in (32, 64, 8):
        ec, es, gain = ESTIMATOR[size]
        out.write(f"estimator N={size}: Ec {ec} Es {es} G {gain}\n")
    for size in (32, 64, 8):
        out.write(f"kernel N={size}: q, then re im for m = -1, 0, +1\n")
        for q in range(-OFFSET_LIMIT, OFFSET_LIMIT + 1):
            row = " ".join(f"{re} {im}" for re, im in (KERNEL[size][m][q + OFFSET_LIMIT] for m in range(3)))
            out.write(f"  {q} {row}\n")
    for size in (32, 64, 8):
        out.write(f"reciprocal N={size}: q re im\n")
        for q in range(-OFFSET_LIMIT, OFFSET_LIMIT + 1):
            re, im = RECIPROCAL[size][q + OFFSET_LIMIT]
            out.write(f"  {q} {re} {im}\n")
    out.write("sine: i cos sin\n")
    for i, (re, im) in enumerate(SINE):
        out.write(f"  {i} {re} {im}\n")


if __name__ == "__main__":
    main()
