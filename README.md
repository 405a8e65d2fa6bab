# Gyrfalcon-CHP

Gyrfalcon-CHP is the angle-delay-Doppler channel predictor of a 64-antenna massive-MIMO baseband. It takes one
user's SRS channel estimates (64 antennas, 32 subbands, 8 occasions) on a 128-bit stream, transforms them into
the angle-delay-Doppler domain, extracts up to 16 paths with off-grid refinement, and rebuilds the 64 x 32
channel at a target slot for the precoder. It runs on ASAP7 at 1,474.56 MHz (678.168 ps) in eight hardened bank
partitions with 64 SRAMs around a central crossbar, 385,089 synthesized and 456,777 finished cells in all (fill,
taps and decap aside).

![Top level layout: eight banks in two rows around the spine](doc/images/gyrfalcon.png)
![Bank partition: two SRAM columns, lanes and control between them](doc/images/bank.png)

The pictures are drawn by `make picture` from the finished layouts of run M19, which release 1.2 shares.
`make picture-buses` draws the top's spine with the worst crossbar and fill bus victims of the crosstalk
analysis (green) and their aggressors (magenta), from release run R3's analysis of the same layouts:

![The top's spine with the worst crosstalk victims on the buses](doc/images/gyrfalcon_buses.png)

## Release 1.2

Release 1.2 is commit 2cfc77e. It adds a crosstalk analysis with switching windows and a noise screen to the
project's measurements, and hardens the layouts at the causes they found: the bank gets spacing rules on its
clocks, long nets and quiet nets and a crosstalk-aware repair, the top keeps its reset, scan enable and
synchronizer nets spaced, and the top's clock stage delays the banks where its latest branch runs late. The RTL,
the interface, the die areas and the floorplan are those of release 1.1. Run M19 built commit 9dd592c in a
clean clone and passed the whole sign-off of both levels with `--record`. Release run R3 built commit 2cfc77e in
a clean clone from an empty build folder, ran `make signoff-bank signoff-gyrfalcon measure THREADS=8
SIGNOFF_FLAGS="--release -j 14"`, which gave SIGNOFF PASS at both levels with every recorded figure of M19 and
passed `make measure`, and then `make handoff` (`runs/release_1_2.rst`, `doc/release.rst`). The
crosstalk-aware aim is not met at the top, see below.

## Release 1.1

Release 1.1 is commit cb12e94. It adds clock gates to the top level, which brings idle power within the
specification on activity recorded from the netlists. Run R2 built both levels in a clean clone from an empty
build folder and ran `make signoff-bank signoff-gyrfalcon measure THREADS=8 SIGNOFF_FLAGS="--release -j 14"`
(`make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"` does the same from an empty build folder): SIGNOFF
PASS with `--release` at both levels, nothing open, and every own measurement passed, `measure-idle-gate`
included. `make handoff` then gathered the views, reports and pin tables of both
levels with a manifest (`runs/release_1_1.rst`, `doc/release.rst`). Release 1.0 is commit de7a858.

## Targets and results

Every figure comes from run M19 (commit 9dd592c for the layouts, 2cfc77e for the record): the whole sign-off of
each level with `--record`, whose figures `runs/signoff.csv` holds and release run R3 matched with the release
bars, the bench runs inside it, and `make measure` and `make measure-noise` on the same layouts, which R3
repeated with the same figures. Figures that rest on the SRAM's typical-only timing view or on its
assumed 3 mW are estimates.

| Target | Limit | Bank | Top | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 678.168 ps, 5% OCV, 20 ps uncertainty | slack 0 or more | +28.2 ps (estimate) | +23.1 ps (estimate) | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +5.0 ps | +8.6 ps | sign-off `slack` |
| Flat timing across both levels, extracted parasitics | slack 0 or more | | setup +12.1 ps, hold +1.5 ps | `make measure-flat` |
| Static IR drop (3 mW per SRAM, an estimate) | bank 1%, top 2% | 0.43% (VDD), 0.42% (VSS) | 1.23% (VDD), 1.37% (VSS) | sign-off `ir` |
| Die area | bank 17,460 um2, top 175,900 um2 | 16,813 um2 | 170,164 um2 | sign-off `goals` |
| Partition outline: starting utilization, aspect | 63%, 2:1 | 63.5%, 1.98 | | `make bank-check` |
| Transform of one grid (`TRANSFORM_CYCLES`) | 8,192 cycles | | 7,468 (workload), 7,700 (worst, `one_bank`) | bench |
| Bank read latency, farthest bank, no contention | 9 cycles | | 7, on the RTL, carried to the netlists by equivalence | `make measure-latency` |
| Idle power, standard cells, TT, activity recorded in the netlists (estimate) | 15% of full load | | 6.6% drained and 6.7% in a stalled fill (12.7 of 190.7 mW), every clock gate closed | `make measure-idle-gate` |
| Idle power, as above, activity propagated from the registers (estimate) | 15% of full load | | 3.3% drained and 3.3% in a stalled fill (12.7 of 383.1 mW) | `make measure-idle` |
| SLVT share of cells | 28% | 3.0% | 0.0% | `make measure-vt` |
| Cells, synthesized with scan flops (the plan estimated about 35,000) | 70,000, the specification's ceiling (the sign-off fails above 105,000) | 42,405 | 45,849 | synthesis, sign-off `size` |
| Scan chains | 2,000 flops a chain | 5, up to 1,836 | 49 with the banks', 0 mismatches | `make measure-scan` |
| Power at full load, TT | | 72.7 mW | 592.0 mW (each bank at its own run) | sign-off `power` |
| Setup at SS and hold at FF with coupling, switching windows (our own estimate, not a sign-off check) | slack 0 or more, an aim | +11.4 ps, -2.0 ps | on the bank's views -40.2 ps, -7.7 ps; flat -114.8 ps, -14.3 ps | `make measure-crosstalk` |
| Noise screen: clock, reset, scan enable and synchronizer input nets with over a third of their capacitance in coupling (our own check) | none | 0 | 6 | `make picture`, `make picture-buses` | the layout pictures of `doc/images/`; the second after `make measure-crosstalk` |
| `make measure-noise` |
| Router DRC, LVS, DRC deck | none | 0, pass, pass | 0, pass, pass | sign-off |
| Mutants caught (all, control), the design's own bench alone | 85%, 70% | 90%, 90% | 100%, 95% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.5% | 99.2%, 96.9% | sign-off `coverage` |

Other measured figures, from the bench's workload run: grid interval 9,588 cycles at K = 16 (the lanes run the
transform, the path words and the rebuild of each grid), extraction of 16 paths 6,614 cycles, prediction latency
18,462 cycles from the first SRS beat of a grid. None of these, nor the bank read latency, changed with the
crosstalk hardening. The crosstalk rows are our own estimate: the bound that counts every coupling twice for
setup and not at all for hold reads +9.6 and -3.1 ps in the bank and -115.3 and -15.5 ps flat, so the windows
relax little. Release 1.1 read -48.8 and -21.3 ps with windows in the bank, -35.4 and -4.2 ps at the top and
-120.8 and -13.4 ps flat, and failed the noise screen on 3 bank and 34 top nets (run M18, `runs/crosstalk.rst`).

## What is closed and what is open

Closed: both levels pass their whole sign-off with `--record` on run M19, and again with the release bars on
commit 2cfc77e (release run R3, release 1.2). `signoff/pending` is empty. `make measure` passes on the same
layouts, `measure-idle-gate` and the crosstalk analysis included, and so do the flow and floorplan checks. The
bank meets the crosstalk-aware setup aim (+11.4 ps with windows) and passes the noise screen. The router leaves
no marker at either level. `make handoff` builds every view of both levels with a manifest, the SPEF with
couplings included. `.ci/run` passed on fresh clones with an empty home folder, 23 of 23 steps, on 2cfc77e and again on 120a013,
after which only run records and this README changed.

Open: nothing against the specification's targets. Our aim of slack 0 or more with coupling counted is missed
at the top, and the known weaknesses are listed in doc/design_review.rst, doc/verification.rst and the run
records:

- Timing with coupling (our own estimate, not a sign-off check): the bank misses hold by 2.0 ps with windows on
  its fill inputs, the top on the bank's views misses by 40.2 ps of setup and 7.7 ps of hold, and the top flat
  by 114.8 ps and 14.3 ps, on the crossbar's wires into the outer banks and the fill bus for setup and the top's
  clock root and trunk for hold. Spacing rules at the top and the layout tool's crosstalk-aware repair in every
  stage or in the routed repair alone did not meet it (trials T18 to T32, `runs/crosstalk.rst`; T31 tried the
  spacing rules again on M19's clock fix and lost 10 ps of setup with windows and the flat plain timing). A routed repair
  that reads our own windowed parasitics has not been written.
- The noise screen leaves 6 top nets above a third, four scan enable branches and two synchronizer inputs. They
  carry the quiet rule, but their coupling lies on M1 and M2, where the rule adds no spacing, and at their pins.
  The rule from M2 (trial T32) left 3 such nets, but the flat top then missed hold by 1.0 ps without coupling.
- The fill bus gate's branch, with 564 registers over 340 um, sets the top's clock balance. A buffer ahead of
  the H keeps the banks in line with it, at the cost of clock latency (doc/integration.rst gives the arrivals).
- Flat hold at SS without coupling reads -7.6 ps (M19); flat timing checks hold at FF only, where it is +1.5 ps.
- The transform of a grid that becomes due beside a long extraction is held until at most 13 paths are to go
  (review C6). The bench run `one_bank` reads 7,700 cycles, 8,332 without the hold. The first prediction after
  a reset comes about 950 cycles later in the workload run.
- The three-point offset estimator replaces the plan's Newton step, which found 0.02 of a quarter-bin offset
  (review C1). A single path is now recovered within 1/64 bin, but cancelling only the 3 x 3 x 3 neighbourhood
  leaves the kernel's side lobes, and dense grids with K = 16 predict at only -9 to -13 dB against the true
  channel in the model.
- Both idle-power figures are estimates: the recorded activity has no glitches and the propagated activity
  overcounts them, so full load lies between the two, and the SRAM has no power model.
- Mutants that survive the sign-off's draw, each with its reason in doc/verification.rst: five in the bank
  (six at a release, where the job-queue bench does not count) and one in the top (bank 1's `job_buffer` on a
  last job at `bank_ctrl.sv` line 164), none of them visible at the ports. The top gate bench cannot run in the
  sign-off's mutant runs, which read the RTL flattened, so it catches no mutant there and runs in CI alone.
- The top has 6,026 hold buffers against 2,155 in release 1.0, most on shift links between registers of
  different clock branches, and 579 delay buffers that balance those branches.
- The bank is 42,405 cells against the plan's 35,000, and the chip 385,089 against 315,000. The specification
  gives the measured counts and where they go.
- Liberty has no bounds, so the top's models carry the macro's share of the bounds on `rst_n` and `reg_rst_n`
  as recovery arcs, and the chip's SDC must carry the two bounds itself (doc/integration.rst gives the lines).

The RTL was frozen at commit b3331e2. Since then three changes have gone in: the sequencer's transform hold of
commit 98ea73e, for review C6 and the failing bench run `one_bank`, the checks of commit 89696de, which
synthesis drops, and the top's clock gates of release 1.1, for the idle-power miss of release 1.0 (review C17
to C21).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (`gyrfalcon`, `bank` and their units) |
| `tb/`, `tests/` | self-checking testbench, unit benches of the crossbar, of a bank's job queue and of the top's clock gates, reference model tests, case files and their generators |
| `model/` | bit-exact reference model in Python |
| `murphi/` | protocol models of the links, port 8 and the corner turn (`make model`, outside CI) |
| `constraints/` | SDC of each level in the functional and shift modes |
| `flow/` | our own layout stages from floorplan to GDS, with settings by stage and level |
| `tools/` | everything that names the tools: synthesis script, make includes, hooks, versions |
| `scripts/` | floorplan and flow checks, own measurements, table generators |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `doc/` | specification, interface, arithmetic, design notes, review table, budgets, integration notes |
| `runs/` | table of layout runs, records of the runs that decided something, and the release run |

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts where this machine keeps them, the tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff` (version 1.6d), which judges every level. Nothing else
is fetched: `.ci/run` installs the few Debian and Python packages it uses.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, bench and mutants at both levels, the unit benches, latency and four-state checks, both levels through detailed routing, early sign-off, floorplan and flow checks, equivalence |
| `make bank`, `make gyrfalcon` | one level to GDS (the top takes the bank's views) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the bank's port budgets, the measurements' reports, the pin tables and a manifest in `build/handoff/`; after `make signoff`, and it runs the noise screen where its reports are missing (on commits after release 1.2; at 2cfc77e run `make measure-noise` first) |
| `make signoff` | both levels from a clean build, the whole sign-off of each, then `make measure`; `SIGNOFF_FLAGS="--release"` applies the release bars |
| `make measure` | bank read latency, control outputs after reset, Vt mix, scan shift, flat timing, idle power with propagated and with recorded activity and every clock gate closed in idle (the last about 50 minutes), and the crosstalk analysis with switching windows, which reports without a limit |
| `make picture`, `make picture-buses` | the layout pictures of `doc/images/`; the second after `make measure-crosstalk` |
| `make measure-noise` | the noise screen of clock, reset, scan enable and synchronizer input nets, after `make measure-coupling`; it fails at the top of release 1.2 |
| `make model` | the protocol models, about 11 minutes |

Stages rerun only when the hash of their inputs changes. `build/` may be a link to a folder elsewhere.
