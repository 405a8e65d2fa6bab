# Gyrfalcon-CHP

Gyrfalcon-CHP is the angle-delay-Doppler channel predictor of a 64-antenna massive-MIMO baseband. It takes one
user's SRS channel estimates (64 antennas, 32 subbands, 8 occasions) on a 128-bit stream, transforms them into
the angle-delay-Doppler domain, extracts up to 16 paths with off-grid refinement, and rebuilds the 64 x 32
channel at a target slot for the precoder. It runs on ASAP7 at 1,474.56 MHz (678.168 ps) in eight hardened bank
partitions with 64 SRAMs around a central crossbar, 385,735 synthesized and 458,091 finished cells in all (fill,
taps and decap aside).

![Top level layout: eight banks in two rows around the spine, supply straps left out](doc/images/gyrfalcon.png)
![Bank partition: two SRAM columns, lanes and control between them](doc/images/bank.png)

The pictures are drawn by `make picture` from the finished layouts of run M24, whose bank is that of M20; the
top's is drawn without its supply nets, whose M8 and M9 straps would cover the floorplan. `make picture-buses`
draws the top's spine with the worst crossbar and fill bus victims of the crosstalk analysis (green) and their
aggressors (magenta), from the analysis of M24:

![The top's spine with the worst crosstalk victims on the buses](doc/images/gyrfalcon_buses.png)

## Release 1.3

Release 1.3 is commit ec170a6. Flat timing across both levels is now judged at SS and at FF in both modes, with
the top's ports counted from the top's own clock reference, as in the top's sign-off and its Liberty models. The
top's clock stage clones its widest clock gates by region and gives the registers behind its ports branches of
their own, so no single branch sets the top's clock and no buffer delays the banks. The clock trunk is spaced
against coupling, the top's Liberty models carry the reset bounds correctly, and a new guard report compares the
bank's models with flat timing. The RTL, the interface, the die areas, the floorplan and the bank's layout are
those of release 1.2. Run M20 passed the whole sign-off of both levels with `--record`. Release run R4 ran `make signoff THREADS=8
SIGNOFF_FLAGS="--release -j 14"` in a clean clone of ec170a6, rebuilt M20's layouts byte for byte and gave
SIGNOFF PASS at both levels with every recorded figure (`runs/release_1_3.rst`, `doc/release.rst`). The crosstalk-aware setup aim is still missed at the top, see below.

Release 1.2 is commit 2cfc77e, release 1.1 commit cb12e94 and release 1.0 commit de7a858; `doc/release.rst`
gives each one's note.

## Since release 1.3

Main changes the RTL of the register port alone (commits 3687e73 to 81d186d, 20bfd01 and 1724fa8). A write raised
just before a short core reset could be carried out after it, because the port's core reset flag cleared before
the `reg_clk` side had seen it. The flag now clears only after a round trip to the `reg_clk` side, which goes on
through the port's own reset, and an access that the port had not yet taken, also one raised while the port was
in its own reset, ends like an open one when the flag comes. A second port reset restarts the port's recovery.
The interface document gives the `reg_clk` range (a period of 4 ns or more), the port's hold of a core reset and
the outcome of every access at a reset, and a unit bench of the crossing joins CI. Run M23 laid the top out again
on commit 1724fa8, with the bank of M20, and run M24 took its routed top through the ECO stage again with a
threshold swap on its late paths (commit cccf27c). Both levels passed their whole sign-off with `--record`
(`runs/reg_port_reset.rst`). Main is not a release; the text above is that of release 1.3.

## Targets and results

Every figure comes from run M24 on commit cccf27c (the RTL of commit 1724fa8), recorded at commit d517844: the whole
sign-off of each level with `--record`, whose figures `runs/signoff.csv` holds, the bench runs inside it, and
`make measure` (its crosstalk step after `make measure-coupling`) and `make measure-noise` on the same layouts.
The bank of M24 is that of M20 (release 1.3), with the same figures but for its power, which follows the bench.
Figures that rest on the SRAM's typical-only timing view or on its assumed 3 mW are estimates.

| Target | Limit | Bank | Top | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 678.168 ps, 5% OCV, 20 ps uncertainty | slack 0 or more | +28.2 ps (estimate) | +21.3 ps (estimate) | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +5.0 ps | +8.8 ps | sign-off `slack` |
| Flat timing across both levels, extracted parasitics, both modes | slack 0 or more | | setup +15.1 ps at SS and +152.5 ps at FF, hold +16.3 ps at SS and +4.0 ps at FF | `make measure-flat` |
| Static IR drop (3 mW per SRAM, an estimate) | bank 1%, top 2% | 0.43% (VDD), 0.42% (VSS) | 1.23% (VDD), 1.37% (VSS) | sign-off `ir` |
| Die area | bank 17,460 um2, top 175,900 um2 | 16,813 um2 | 170,164 um2 | sign-off `goals` |
| Partition outline: starting utilization, aspect | 63%, 2:1 | 63.5%, 1.98 | | `make bank-check` |
| Transform of one grid (`TRANSFORM_CYCLES`) | 8,192 cycles | | 7,468 (workload), 7,700 (worst, `one_bank`) | bench |
| Bank read latency, farthest bank, no contention | 9 cycles | | 7, on the RTL, carried to the netlists by equivalence | `make measure-latency` |
| Idle power, standard cells, TT, activity recorded in the netlists (estimate) | 15% of full load | | 7.2% drained and 7.2% in a stalled fill (13.8 of 192.1 mW), every clock gate closed | `make measure-idle-gate` |
| Idle power, as above, activity propagated from the registers (estimate) | 15% of full load | | 3.6% drained and 3.6% in a stalled fill (13.8 of 384.5 mW) | `make measure-idle` |
| SLVT share of cells | 28% | 3.0% | 0.0% (21 cells) | `make measure-vt` |
| Cells, synthesized with scan flops (the plan estimated about 35,000) | 70,000, the specification's ceiling (the sign-off fails above 105,000) | 42,405 | 46,495 | synthesis, sign-off `size` |
| Scan chains | 2,000 flops a chain | 5, up to 1,836 | 49 with the banks', 0 mismatches | `make measure-scan` |
| Power at full load, TT | | 72.6 mW | 593.0 mW (each bank at its own run) | sign-off `power` |
| Setup at SS and hold at FF with coupling, switching windows (our own estimate, not a sign-off check) | slack 0 or more, an aim | +11.4 ps, -2.0 ps | on the bank's views -48.5 ps, -3.7 ps; flat -103.0 ps, -3.7 ps | `make measure-crosstalk` |
| Noise screen: clock, reset, scan enable and synchronizer input nets with over a third of their capacitance in coupling (our own check) | none | 0 of 732 | 7 of 2,670 | `make measure-noise` |
| Router DRC, LVS, DRC deck | none | 0, pass, pass | 0, pass, pass | sign-off |
| Mutants caught (all, control), the design's own bench alone | 85%, 70% | 90%, 90% | 100%, 95% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.5% | 99.2%, 96.8% | sign-off `coverage` |

Other measured figures, from the bench's workload run: grid interval 9,588 cycles at K = 16 (the lanes run the
transform, the path words and the rebuild of each grid), extraction of 16 paths 6,608 cycles, prediction latency
18,462 cycles from the first SRS beat of a grid. The top's mean clock arrival, which the chip balances its `clk`
pin to, is 509.0 ps at SS, 377.0 ps at TT and 301.3 ps at FF, and that of `reg_clk` at the register port 143.3 ps
at SS (doc/integration.rst). The crosstalk rows are our own estimate: the bound that counts every coupling twice
for setup and not at all for hold reads +9.6 and -3.1 ps in the bank and -104.4 and -9.1 ps flat.

## What is closed and what is open

Closed: both levels pass their whole sign-off with `--record` on run M24 (commit cccf27c), the bank's run on the
same RTL in run M23. `signoff/pending` is empty, and the bench run `reset_core`, with its short core resets, its
writes raised during a register port reset and those raised in a port reset that spans a core reset's release,
passes on the RTL and on the netlists. `make measure` passes on the same layouts, flat timing at both
corners, `measure-idle-gate` and the crosstalk analysis (after `make measure-coupling`) included, and so do the flow and floorplan checks and the
register port's unit bench. The bank meets the crosstalk-aware setup aim (+11.4 ps with windows) and passes the
noise screen. The router leaves no marker at either level. The ECO stage's two scripts,
`eco/gyrfalcon/port_buffers.tcl` and `eco/gyrfalcon/threshold_swap.tcl` (new at commit cccf27c), are part of the
flow and ran in M24; no ECO or metal patch is kept outside it.
Release 1.3 (commit ec170a6) passed the whole sign-off of both levels with the release bars in release run R4. `make handoff` builds every view of both levels
of M24 with a manifest (49 files), the SPEF with couplings included. `.ci/run` passed on a fresh clone of
cccf27c with an empty home folder, 26 of 26 steps in 24 minutes at 6 layout threads, and its finished bank and
top DEFs are byte for byte those of M24.

Open: nothing against the specification's targets. Our aim of slack 0 or more with coupling counted is missed
at the top, our noise screen fails at the top, and the known weaknesses are listed in doc/design_review.rst,
doc/verification.rst and the run records:

- Timing with coupling (our own estimate, not a sign-off check): the top misses setup by 103.0 ps flat and
  48.5 ps on the bank's views, on the crossbar's links to and from the banks (worst bank 3's from the switch) and
  then the fill bus, and hold by 3.7 ps (a fill bus net); the bank misses hold by 2.0 ps with windows on its fill
  inputs. No change on main aims at it: a routed repair that reads our own windowed analysis has not been
  written. The plans tried are in `runs/crosstalk.rst` and `runs/top_clock_1_3.rst`, and trial T43, not on main,
  put wire stations on the links of banks 0 and 4 (`runs/stations_1_4.rst`).
- The noise screen finds 7 top nets above a third: four scan enable branches (worst 0.529), one buffered net
  each of `rst_n` and `reg_rst_n` to the reset synchronizers (0.433 and 0.441) and one gated clock leaf (0.364).
  Trial T42, not on main, spaced such nets (`runs/top_noise_nets.rst`).
- The bank's timing models are optimistic by up to 24.9 ps at its crossbar and fill inputs, since the top's
  derates do not reach their check arcs (`make measure-bank-views`); flat timing covers these paths.
- The clock clones and the port registers' own branches cost 730 balance buffers, and the top has 5,038 hold
  buffers; trial T41, not on main, tried hold repair without padding (`runs/hold_buffers_1_3.rst`).
- A core reset that falls while the register port still holds an earlier one (up to the 14th `reg_clk` edge
  after `rst_n` rises) may count as part of it: an access that waits for the first is then carried out after the
  second. Two register port resets that leave the port no `reg_clk` edge out of reset in between count as one
  too, and an access raised between them can then be carried out and acknowledged, or taken with changed pins if
  the host withdraws it; a random bench of the port found this (`runs/reg_port_reset.rst`). Neither is mended
  (doc/interface.rst, section "Resets"). The register port's unit bench leaves some port reset cases out
  (doc/verification.rst), and the hold figure of 14 edges is derived from the unit bench's checked 12 after the
  core's internal reset release, not measured.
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
- The bank is 42,405 cells against the plan's 35,000, and the chip 385,735 against 315,000. The specification
  gives the measured counts and where they go.
- Liberty has no bounds, so the top's models carry the macro's share of the bounds on `rst_n` and `reg_rst_n`
  as recovery arcs, and the chip's SDC must carry the two bounds itself (doc/integration.rst gives the lines).

The RTL was frozen at commit b3331e2. Since then four changes have gone in: the sequencer's transform hold of
commit 98ea73e, for review C6 and the failing bench run `one_bank`, the checks of commit 89696de, which
synthesis drops, the top's clock gates of release 1.1, for the idle-power miss of release 1.0 (review C17 to
C21), and, after release 1.3, the register port's handling of resets (review C4, `runs/reg_port_reset.rst`).
Release 1.3 itself changes no RTL; its clock gate clones are copies of the RTL's gates made in the clock stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (`gyrfalcon`, `bank` and their units) |
| `tb/`, `tests/` | self-checking testbench, unit benches of the crossbar, of a bank's job queue, of the top's clock gates and of the register port crossing, reference model tests, case files and their generators |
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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the bank's port budgets, the measurements' reports, the pin tables and a manifest in `build/handoff/`; after `make signoff`, and it runs the noise screen where its reports are missing |
| `make signoff` | both levels from a clean build, the whole sign-off of each, then `make measure`; `SIGNOFF_FLAGS="--release"` applies the release bars |
| `make measure` | bank read latency, control outputs after reset, Vt mix, scan shift, flat timing at SS and FF in both modes, idle power with propagated and with recorded activity and every clock gate closed in idle (the last about 50 minutes), the crosstalk analysis with switching windows and the bank views check, which report without a limit |
| `make measure-coupling` | the extraction with couplings that the crosstalk analysis and the noise screen read; after a new layout run it first, since the analysis refuses an extraction older than the layout |
| `make picture`, `make picture-buses` | the layout pictures of `doc/images/`; the second after `make measure-crosstalk` |
| `make measure-noise` | the noise screen of clock, reset, scan enable and synchronizer input nets, after `make measure`, on the extraction with couplings that it leaves; it fails at the top |
| `make model` | the protocol models, about 11 minutes |

Stages rerun only when the hash of their inputs changes. `build/` may be a link to a folder elsewhere.
