#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases/ from the reference model."""

import argparse
import cmath
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import channel  # noqa: E402
import gyrfalcon_model as model  # noqa: E402

GENERATOR = "tests/cases/generate.py"


def slot(occasions):
    return round(occasions * 256)


def path(tau, theta, nu, magnitude, degrees):
    return (tau, theta, nu, magnitude * cmath.exp(1j * math.radians(degrees)))


@dataclass
class Grid:
    paths: list
    overrides: list = field(default_factory=list)

    def samples(self):
        re, im = channel.srs_grid(self.paths)
        for o, s, a, value_re, value_im in self.overrides:
            re[o, s, a] = value_re
            im[o, s, a] = value_im
        return re, im

    def beats(self):
        re, im = self.samples()
        return model.beats_from_grid(re, im)


@dataclass
class Case:
    segments: list
    settings: list
    note: str


# Workload grids

WORKLOAD = [
    Grid([path(5.25, 12.0, 1.0, 9000, 30),
          path(11.0, 40.75, -1.0, 7000, 200),
          path(20.5, 3.25, 2.25, 5000, 100),
          path(2.0, 55.0, 0.0, 3500, 300),
          path(27.75, 30.5, -2.5, 2500, 45),
          path(15.3, 20.6, 3.1, 2000, 160),
          path(8.6, 61.2, -3.4, 1500, 250),
          path(30.1, 47.9, 0.4, 1200, 10)]),
    Grid([path(0.5, 33.0, 0.25, 10000, 80),
          path(9.0, 9.25, -0.75, 6000, 170),
          path(18.25, 50.5, 1.5, 4500, 290),
          path(24.0, 17.0, -3.0, 3000, 20),
          path(13.6, 2.4, 2.7, 2000, 220),
          path(6.8, 26.1, -1.9, 1500, 130)]),
    Grid([path(3.75, 7.5, -0.5, 8000, 0),
          path(16.0, 44.25, 1.75, 6500, 120),
          path(22.4, 58.6, -1.3, 5000, 240),
          path(28.0, 21.0, 2.0, 3500, 60),
          path(10.2, 36.7, -2.2, 2500, 300),
          path(1.1, 14.9, 3.6, 2000, 180),
          path(19.9, 0.3, -3.8, 1500, 90),
          path(12.5, 52.2, 0.9, 1200, 270),
          path(25.6, 28.4, -0.1, 1000, 30),
          path(7.3, 63.5, 1.2, 800, 150)]),
]

SINGLE = Grid([path(14.25, 25.5, 1.25, 12000, 45),
               path(3.0, 60.0, -2.0, 5000, 135),
               path(26.5, 8.25, 3.0, 3000, 270)])

EDGES = Grid([path(31.75, 63.75, -0.25, 7000, 10),
              path(10.0, 63.0, 3.0, 5000, 70),
              path(3.5, 20.0, 1.0, 4500, 130),
              path(27.5, 45.25, -1.0, 4000, 190),
              path(16.0, 32.0, 2.0, 3500, 250),
              path(17.0, 32.0, 2.0, 3000, 340),
              path(6.0, 50.0, 3.75, 2500, 40),
              path(22.0, 10.0, -3.75, 2000, 220)])

# Subbands 0 and 16 of one column give an I of 32,768 at the first butterfly. Subbands 4 and 20 at opposite
# corners give a Q of +46,340 and -46,340 after the 45 degree twiddle. The two strong paths clip the input and
# drive the rebuild past full scale.
RAILS = Grid([path(6.5, 33.5, 1.5, 20000, 0),
              path(7.5, 34.5, 2.5, 20000, 0)],
             overrides=[(0, 0, 0, 32767, 0),
                        (0, 16, 0, -32768, 0),
                        (1, 4, 5, 32767, 32767),
                        (1, 20, 5, -32768, -32768),
                        (2, 4, 9, -32768, -32768),
                        (2, 20, 9, 32767, 32767)])

NEGATIVE_DOPPLER = Grid([path(12.0, 24.0, -1.0, 10000, 60)])

QUARTER = Grid([path(9.0, 40.0, 2.25, 10000, 0)])

MISPLACED = [Grid([path(4.25, 18.5, -1.5, 9000, 200),
                   path(21.0, 50.0, 0.5, 6000, 20),
                   path(12.75, 5.25, 2.75, 4000, 300)]),
             Grid([path(8.0, 8.0, 1.0, 12000, 0)]),
             Grid([path(30.0, 60.0, -2.0, 8000, 90)])]

# Sixteen paths whose 3 x 3 x 3 neighbourhoods each lie in one bank (delay 4p + 1 or 4p + 2), so that every path
# takes the longest report time, and a second grid right behind the first
ONE_BANK = [Grid([path(4 * (n // 2) + 1 + n % 2, 4.0 * n + 2.0, (n % 7) - 3.0, 12000 - 600 * n, 23 * n)
                  for n in range(16)]),
            Grid([path(13.0, 21.0, 1.0, 9000, 100),
                  path(26.5, 47.25, -2.0, 5000, 200)])]

CASES = {
    "workload": Case([("grid", grid) for grid in WORKLOAD],
                     [(16, slot(8.4)), (16, slot(9.5)), (16, slot(8.25))],
                     "three grids back to back, K = 16, quarter-bin and negative-Doppler paths"),
    "single": Case([("grid", SINGLE)], [(1, slot(9.0))],
                   "K = 1 on a grid of three paths"),
    "edges": Case([("grid", EDGES)], [(20, slot(8.4))],
                  "wrap on every axis, delays 3/4 and 27/28, neighbouring bins, Doppler bin 4, K written as 20"),
    "rails": Case([("grid", RAILS)], [(4, slot(4.0))],
                  "both saturation rails of the first stage and a saturated rebuild"),
    "negative_doppler": Case([("grid", NEGATIVE_DOPPLER)], [(1, slot(8.4))],
                             "one path at -1 Doppler bin, target slot 8.4"),
    "quarter": Case([("grid", QUARTER)], [(1, slot(8.0))],
                    "one path 0.25 bin above Doppler bin 2, target slot 8"),
    "misplaced": Case([("early", MISPLACED[1], 64),
                       ("grid", MISPLACED[0]),
                       ("late", MISPLACED[1], 16),
                       ("grid", MISPLACED[2])],
                      [(31, slot(8.4)), (0, slot(8.0))],
                      "srs_last early and late around two good grids, K written as 31 and 0"),
    "one_bank": Case([("grid", grid) for grid in ONE_BANK],
                     [(16, slot(8.4)), (16, slot(8.0))],
                     "sixteen paths each in one bank, then a grid whose transform starts beside that extraction"),
}


def stream(case):
    beats = []
    lasts = []
    for segment in case.segments:
        kind, grid = segment[0], segment[1]
        grid_beats = grid.beats()
        if kind == "grid":
            words = grid_beats
        elif kind == "early":
            words = grid_beats[:segment[2]]
        elif kind == "late":
            words = grid_beats + grid_beats[:segment[2]]
        else:
            raise ValueError(kind)
        beats += words
        lasts += [False] * (len(words) - 1) + [True]
    return beats, lasts


def hex_lines(words, digits):
    return [f"{word:0{digits}x}" for word in words]


def render(name, case):
    beats, lasts = stream(case)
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
        f"{name}.srs.hex": [header] + hex_lines(srs_words, 33),
        f"{name}.job.hex": [header] + hex_lines(job, 8),
        f"{name}.paths.hex": [header] + hex_lines(paths, 17),
        f"{name}.pred.hex": [header] + hex_lines(prediction, 32),
    }


def render_all():
    files = {}
    for name, case in CASES.items():
        files.update(render(name, case))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--out", type=Path, default=HERE)
    arguments = parser.parse_args()

    stale = []
    for file_name, lines in render_all().items():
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
