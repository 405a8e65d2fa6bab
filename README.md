# Gyrfalcon-CHP

Gyrfalcon-CHP is the angle-delay-Doppler channel predictor of a 64-antenna massive-MIMO baseband. It takes one
user's SRS channel estimates (64 antennas, 32 subbands, 8 occasions) on a 128-bit stream, transforms them into
the angle-delay-Doppler domain, extracts up to 16 paths with off-grid refinement, and rebuilds the 64 x 32
channel at a target slot for the precoder. It runs on ASAP7 at 1,474.56 MHz (678.168 ps) in eight hardened bank
partitions with 64 SRAMs around a central crossbar, about 385,000 synthesized and 453,000 placed cells in all (fill, taps and decap aside).

![Top level layout: eight banks in two rows around the spine](doc/images/gyrfalcon.png)

The picture is drawn by `make picture` from the finished top layout.

## Targets and results

Figures come from the whole sign-off of each level (bank: run M8, RTL and scripts of commit 0fd0f67; top: run
M11, commit 5ab2258), from the bench's workload run, and from the project's own measurements on those layouts
(`make measure`). Figures that rest on the SRAM's typical-only timing view or on its assumed 3 mW are estimates.

| Target | Limit | Bank | Top | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 678.168 ps, 5% OCV, 20 ps uncertainty | slack 0 or more | +23.8 ps (estimate) | +27.0 ps (estimate) | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +4.5 ps | +8.2 ps | sign-off `slack` |
| Flat timing across both levels, extracted parasitics | slack 0 or more | | setup +5.2 ps, hold +0.7 ps | `make measure-flat` |
| Static IR drop (3 mW per SRAM, an estimate) | bank 1%, top 2% | 0.43% | 1.35% (VSS), 1.29% (VDD) | sign-off `ir` |
| Transform of one grid (`TRANSFORM_CYCLES`) | 8,192 cycles | | 7,468 | bench `workload` |
| Bank read latency, farthest bank, no contention | 9 cycles | | 7 | `make measure-latency` |
| Idle power, standard cells, input stalled, TT (estimate) | 15% of full load | | 9.6% (39.1 of 408.1 mW) | `make measure-idle` |
| SLVT share of cells | 28% | 0.3% | 1.6% | `make measure-vt` |
| Cells (specification's planned size 70,000 a level) | 105,000 synthesized | 42,405 | 48,775 | sign-off `size` |
| Scan chains | 2,000 flops a chain | 5, up to 1,836 | 9, up to 1,471 | `make measure-scan` |
| Power at full load, TT | | 73.3 mW | 620 mW | sign-off `power` |
| Router DRC, LVS, DRC deck | none | 0, pass, pass | 0, pass, see below | sign-off |
| Mutants caught (all, control) | 85%, 70% | 90%, 85% | 93%, 95% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.5% | 99.2%, 98.4% | sign-off `coverage` |

Other measured figures: grid interval 9,588 cycles at K = 16 (the lanes run the transform, the path words and
the rebuild of each grid), extraction of 16 paths 6,614 cycles, prediction latency 17,514 cycles from the first
SRS beat of a grid.

## What is closed and what is open

The bank is signed off: its whole sign-off run on commit 98ea73e (layout M13, the same as M8) ended in SIGNOFF
PASS (27 checks, setup +23.8 ps, hold +4.5 ps, figures in `runs/signoff.csv`). The top is not signed off yet.
Its whole run on M13 (commit 463a0b6, a clean rebuild with the ECO buffer on `pred_ready`) passed every check
of the design, DRC, LVS, IR, timing (setup +12.9 ps, hold +8.2 ps), gatesim, electrical, crossings, mutants and
coverage among them, and failed only on stale rows of `signoff/pending` and on the record of the earlier run's
setup slack. The top was then rebuilt as M14 with the sequencer's transform hold (review C6, stage report
setup +1.2 ps, hold +3.5 ps), which has had no whole run. That is the next work, listed in `signoff/pending`.

The project's own measurements pass on the M13 bank and the M14 top: bank read latency 7 cycles, no unknown
control output after reset, SLVT 0.3% and 1.5%, flat timing setup +16.4 ps and hold +3.9 ps, idle power 10.0%
of full load (an estimate), and every scan chain shifts without a mismatch.

Known weaknesses, listed in doc/design_review.rst and doc/verification.rst:

- The transform of a grid that becomes due beside a long extraction is now held until at most 13 paths are to
  go (review C6). The bench run `one_bank` reads 7,700 cycles, 8,332 without the hold. The first prediction
  after a reset comes about 950 cycles later in the workload run.
- The three-point offset estimator replaces the plan's Newton step, which found 0.02 of a quarter-bin offset
  (review C1). A single path is now recovered within 1/64 bin, but cancelling only the 3 x 3 x 3 neighbourhood
  leaves the kernel's side lobes, and dense grids with K = 16 predict at only -9 to -13 dB against the true
  channel in the model.
- Three of the top level's drawn mutants and six of the bank's survive; doc/verification.rst explains each.
- The bank is 42,405 cells against the plan's 35,000, and the whole chip about 385,000 against 315,000.

The RTL was frozen at commit b3331e2. Since then two changes have gone in: the sequencer's transform hold of
commit 98ea73e, for review C6 and the failing bench run `one_bank`, and the bank's job-queue assertion, which
synthesis drops.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (`gyrfalcon`, `bank` and their units) |
| `tb/`, `tests/` | self-checking testbench, unit benches of the crossbar and of a bank's job queue, reference model tests, case files and their generators |
| `model/` | bit-exact reference model in Python |
| `murphi/` | protocol models of the links, port 8 and the corner turn (`make model`, outside CI) |
| `constraints/` | SDC of each level in the functional and shift modes |
| `flow/` | our own layout stages from floorplan to GDS, with settings by stage and level |
| `tools/` | everything that names the tools: synthesis script, make includes, hooks, versions |
| `scripts/` | floorplan and flow checks, own measurements, table generators |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `doc/` | specification, interface, arithmetic, design notes, review table, budgets, integration notes |
| `runs/` | table of layout runs and records of the runs that decided something |

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts where this machine keeps them, the tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which judges every level. Nothing else
is fetched: `.ci/run` installs the few Debian and Python packages it uses.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, bench and mutants at both levels, the unit benches, latency and four-state checks, both levels through detailed routing, early sign-off, floorplan and flow checks, equivalence |
| `make bank`, `make gyrfalcon` | one level to GDS (the top takes the bank's views) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the bank's port budgets, the measurements' reports, the pin tables and a manifest in `build/handoff/` |
| `make signoff` | both levels from a clean build, the whole sign-off of each, then `make measure` |
| `make measure` | bank read latency, control outputs after reset, Vt mix, scan shift, flat timing, idle power |
| `make model` | the protocol models, about 11 minutes |

Stages rerun only when the hash of their inputs changes. `build/` may be a link to a folder elsewhere.
