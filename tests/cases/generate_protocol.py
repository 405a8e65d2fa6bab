#!/usr/bin/env python3
"""Writes the protocol cases of tests/cases/ from the reference model."""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))
sys.path.insert(0, str(HERE))

import generate  # noqa: E402
import gyrfalcon_model as model  # noqa: E402
from generate import Case, Grid, path, slot  # noqa: E402

GENERATOR = "tests/cases/generate_protocol.py"

# The paths of a pair grid lie in the delays of banks p and p + 4, the two partners of slot 4 in the corner
# turn, and alternate between them.  Most lie on a whole delay bin, so no energy leaks into other delays, and
# each peak sits one bin inside its bank, so a path's 27 reads and 27 writes go to one bank.

# Banks 2 and 6.  The paths at a half bin on two or three axes put bins of equal size into several blocks of the
# peak search, so the rescan after their cancellation must replace large maxima of blocks other than the
# peak's own.
PAIR_BANKS_2_6 = Grid([path(9.0, 20.25, 1.0, 9000, 30),
                       path(25.0, 12.0, -2.0, 8500, 200),
                       path(10.0, 45.5, -0.75, 7000, 100),
                       path(26.5, 13.5, 1.5, 6000, 300),
                       path(9.0, 60.0, 3.0, 5000, 45),
                       path(26.0, 5.75, -3.25, 4200, 160),
                       path(10.0, 28.0, 0.5, 3500, 250),
                       path(25.0, 50.5, -2.5, 3000, 10)])

# Banks 1 and 5, with rail values at antennas 40 and 45, which bank 5 transforms in passes 1 to 4: an I of
# 32,768 at the first butterfly and a Q of +46,340 and -46,340 after the 45 degree twiddle.
PAIR_BANKS_1_5 = Grid([path(21.0, 40.5, -1.5, 9500, 80),
                       path(6.0, 10.25, 0.25, 8000, 140),
                       path(22.0, 55.0, 2.75, 6500, 220),
                       path(5.0, 25.5, -2.5, 5500, 20),
                       path(21.0, 2.75, 3.5, 4500, 310),
                       path(6.0, 48.0, -3.0, 4000, 190),
                       path(22.0, 17.25, 1.25, 3000, 70),
                       path(5.0, 36.0, 0.0, 2500, 260)],
                      overrides=[(0, 0, 40, 32767, 0),
                                 (0, 16, 40, -32768, 0),
                                 (1, 4, 45, 32767, 32767),
                                 (1, 20, 45, -32768, -32768)])

# Bank 6 alone, two paths at a half bin on every axis.  Most of the 16 iterations clean up around the two
# paths, so bank 6 takes nearly all reads and writes, and a block maximum that a cancellation has made stale
# would soon be the largest left.
ONE_BANK_6 = Grid([path(26.5, 13.5, 1.5, 9000, 0),
                   path(26.5, 50.5, 5.5, 8500, 41)])

# Rails of the second butterfly stage (s3, lane 1 of pass 1) in every bank.  In each of four antenna columns of
# a bank the subbands x and x + 16 hold one value and x + 8 and x + 24 its bitwise inverse, so the first stage's
# sums meet the second stage as a difference of 65,535: an I and a Q of 32,768 at twiddle 1 (x = 0), and a Q and
# an I of -46,340 at 45 degrees (x = 2).  Each bank counts its own four saturations, so SATURATIONS misses any
# bank whose lane 1 drops them.
def opposite_columns(columns):
    overrides = []
    for occasion, antenna, first, value_re, value_im in columns:
        for subband in (first, first + 16):
            overrides.append((occasion, subband, antenna, value_re, value_im))
        for subband in (first + 8, first + 24):
            overrides.append((occasion, subband, antenna, -1 - value_re, -1 - value_im))
    return overrides


SECOND_STAGE = Grid([path(6.0, 3.0, 1.0, 9000, 30),
                     path(10.0, 40.0, -1.0, 6000, 100)],
                    overrides=opposite_columns([(occasion, 8 * bank + antenna, first, value_re, value_im)
                                                for bank in range(8)
                                                for occasion, antenna, first, value_re, value_im in
                                                [(1, 4, 0, 32767, 0),
                                                 (3, 2, 0, 0, 32767),
                                                 (5, 6, 2, -32768, -32768),
                                                 (7, 1, 2, -32768, 32767)]]))

CASES = {
    "pairs": Case([("grid", PAIR_BANKS_2_6), ("grid", PAIR_BANKS_1_5), ("grid", ONE_BANK_6)],
                  [(16, slot(8.5)), (16, slot(9.0)), (16, slot(8.75))],
                  "paths in banks 2 and 6, in banks 1 and 5, and in bank 6 alone, K = 16"),
    "second_stage": Case([("grid", SECOND_STAGE)], [(4, slot(8.5))],
                         "rails of the second butterfly stage in every bank, K = 4"),
}


def render(name, case):
    beats, lasts = generate.stream(case)
    results, error = model.predict_stream(beats, lasts, case.settings)
    if len(results) != len(case.settings):
        raise ValueError(f"{name}: {len(results)} grids accepted, {len(case.settings)} settings given")

    job = [len(beats), len(results), int(error)]
    paths = []
    prediction = []
    for result in results:
        job += [result.paths_written, result.target_slot, result.paths_stored,
                result.saturations["transform"], result.saturations["cancel"], result.saturations["rebuild"]]
        words = [entry.word() for entry in result.entries]
        paths += words + [0] * (model.MAX_PATHS - len(words))
        prediction += result.prediction()

    header = f"// Generated by {GENERATOR} (case {name}: {case.note}); do not edit."
    srs_words = [int(last) << 128 | word for word, last in zip(beats, lasts)]
    return {
        f"{name}.srs.hex": [header] + generate.hex_lines(srs_words, 33),
        f"{name}.job.hex": [header] + generate.hex_lines(job, 8),
        f"{name}.paths.hex": [header] + generate.hex_lines(paths, 17),
        f"{name}.pred.hex": [header] + generate.hex_lines(prediction, 32),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--out", type=Path, default=HERE)
    arguments = parser.parse_args()

    stale = []
    for name, case in CASES.items():
        for file_name, lines in render(name, case).items():
            text = "\n".join(lines) + "\n"
            target = arguments.out / file_name
            if arguments.check:
                if not target.exists() or target.read_text() != text:
                    stale.append(file_name)
            else:
                target.write_text(text)
    if stale:
        print("stale case files: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
