# Lucca-PKU

Lucca-PKU is the tile packer and unpacker of a training accelerator's compute
tile. It reads 32x32 BF16, FP8 and MXFP4 tiles out of the tile's circular
buffers, transposes them on request and streams two BF16 operands of 512 bits
per cycle to the math engine. It takes 1,024-bit FP32 result rows back, rounds
each row to BF16, FP8 or MXFP8 with a shared exponent, and writes it into the
buffers. The NoC fills and drains the buffers, and the tile's control cores
gate tile issue by credit. The block is built in ASAP7 at 1.0 GHz as one slice
partition (`pku_slice`) placed eight times under a top level (`pku_top`), with
32 SRAM macros.

![Routed top level](doc/images/pku_top.png)

The routed top of release 2.1 (418.2 x 330.5 um, drawn from closing run
closing-7): two rows of four slices with their spine edges facing the
horizontal spine, the NoC and register port on the west, the math engine
port on the east, and the monitor keep-out in the southwest corner. The
routed slice is in `doc/images/pku_slice.png`.

## Status

This is **release 2.1**. It brings the slice cells back into the frozen
slice outline, which release 2.0 overfilled (55.86% of the core against the
specification's 54%). Runs area-1 to area-5 traced the growth to the
multiplexers of the two-word loads and to copies of register contents, and
the RTL now loads each lane register without shared selects, keeps only the
bits of each pack value that rounding can tell apart, and keeps both MXFP4
scale words of a tile in two registers per unpack lane, for which the
sequencer reads scale word 4 only once its fill buffer is free. The slice
synthesizes to 1,819.4 um2 of cells against 2,014.3 and sizes at 53.80% of
its frozen core. The change was reviewed from the requirements and the
changed specification (design review C1 to C4). Every clock net now routes
on the planned layers (M4 and above), and the top's repair on the global
routes changes only the cells of failing paths (runs clock-layers-1 and
route-3). The function at the ports, the testbench and the unpack rate are
those of release 2.0.

Release 2.1 is commit 71bba9d. Every figure below comes from the closing run
closing-7, made from a clean checkout of commit 1eb7da8 with an empty build
folder (`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`, 76.2 minutes,
then the release runs, as `runs/closing-7.rst` describes), unless the table
names another run. The release commit has the RTL, constraints, flow and
sign-off configurations of 1eb7da8, with the record of closing-7, the
mutant proofs keyed to the new draw and the documents.

Both levels are **signed off**: the slice's whole `signoff run` gave SIGNOFF
PASS (28 passed) and the top's SIGNOFF PASS (29 passed), and the release runs
against that record passed at both levels (slice 29 passed with the record
30 of 30, top 30 passed with the record 32 of 32). Of the project's own checks, only the
wire-delay correlation misses, as in every release, and it stands in
`signoff/pending`. Every other own check passes: the seed cases, scan shift
(37 of 37 chains), four-state reset, equivalence of the final slice netlist,
the bad-netlist cases, flat timing, the slice model against flat timing, the
clock report, SLVT share, utilization, channels, clock slew, the slack
correlation figure, the bad-input cases of every check and the hand-off
views. The seed regression at seeds 1 to 500 has 43 failing runs, all in the
last phase of the locked testbench's stalls run, which release 2.0's RTL
fails too (run seeds-2, and `signoff/pending`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core at SS with 5% OCV, setup | 1.0 GHz, 30 ps uncertainty | slice +7.4 ps (func, the `exp_slice` output), +5752.3 ps (shift); top +7.2 ps (func, `noc_out_ready` input), +269.0 ps (shift) | closing-7 |
| Hold at SS and FF | 10 ps uncertainty | slice +11.3 ps at FF, +27.5 ps at SS; top +9.4 ps at FF, +24.0 ps at SS; both modes | closing-7 |
| Flat timing across the levels | no negative slack | setup +9.3 ps (func SS), hold +23.0 ps at SS and +8.6 ps at FF; exponent loop +66.4 ps | closing-7 |
| Slice timing model against flat timing | | at most 4.6 ps of setup and 16.0 ps of hold pessimistic, at most 2.0 ps of hold optimistic | closing-7 |
| Unpack throughput, steady state | at most 16 cycles per tile | 16.000 in every one of 16 steady windows of their own mixes (worst, mean and best), on the RTL and on the final netlists of both levels from four start states; even MXFP8 pack stride 16.000; over seeds 1 to 500 the worst steady window of every seed 16.000; mixed windows with reconfiguration and NoC-fed tiles, worst 17.167 | closing-7 bench and gate simulation; seeds-2 |
| Pack throughput times lanes | at most 128 | 32 x 4 = 128 | closing-7 bench |
| Pack row to bank write | at most 8 cycles from the transfer | RTL assertion holds in every run | closing-7 bench |
| Instances | about 177,000 | 8 x 15,483 + 76,433 = 200,297 placed; 8 x 11,286 + 49,848 after synthesis | closing-7 |
| PACK_LANES | 2 to 4 | 4 | synth-1 |
| Slice utilization | 54% | 53.80% of the frozen core (1,819.4 um2 of cells and 3,277.1 um2 of macros in 9,473.0 um2), 60.1% final | closing-7, area-1 to area-5 |
| Outline | about 1.3:1 | top die 418.176 x 330.480 um (1.27:1, 138,199 um2); slice die 83.376 x 118.800 um (9,905 um2) | closing-7 |
| Channels between slices | at most 12 um | 10.8 um | closing-7 |
| Monitor keep-out | 30 x 30 um, no cells, no routing below M5 | hand-off and floorplan checks pass | closing-7 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as specified (sign-off routing checks); clock nets on M4 and above, 1.3% of the clock wire on M2 and M3 at the pins | closing-7 |
| SLVT share | at most 35% per level | slice 5.2%, top 3.0% | closing-7 |
| Static IR drop | 1% slice, 2% top (3% per rail in all) | slice 0.66%; top 1.11% with the slices' power (estimate) | closing-7 |
| Power | | slice 41.73 mW; top 354.05 mW with the eight slices (estimates, most of it in the memories' typical-only views) | closing-7 |
| Clock skew | | ck_core skew over every register of both levels 33.7 ps at SS (48.7 ps in release 2.0) | closing-7 |
| Delay estimate against extraction, nets over 20 um | 5% median, 15% 95th percentile per layer | slice medians 10.4 to 18.8%, top 20.5 to 36.7% (**open**) | closing-7 |
| Post-route WNS against post-tree prediction | within 30 ps, margins per stage | slice 8.5 ps, top 18.6 ps (margin table: placement 0, clock tree 5, global route 5, ECO 10 ps) | closing-7 |
| Scan | 37 chains, 100 MHz shift | 37 of 37 flush (815 to 816 flops a slice chain, 3,184 to 3,185 in the top's, 65 on ck_cfg) | closing-7 |
| Reset, four-state | no control output unknown after reset | passes on the final netlists and the RTL | closing-7 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | closing-7 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 17 of 20; top 27 of 30 and 17 of 20 | closing-7 |
| Seed regression | every run passes at every seed | 5,457 of 5,500 runs at seeds 1 to 500; 43 runs of the stalls run fail (**open**, testbench) | seeds-2 |

Figures that rest on the memories' typical-only views (power, IR drop, paths
through a memory) are estimates.

## Open items

The rows of `signoff/pending` and what else is known to miss:

- The wire-delay correlation misses on every layer (closing-7: slice medians
  10.4 to 18.8%, top 20.5 to 36.7%, against 5%). Three attempts on a copy of
  the flow (runs corr-3 to corr-6) took the wire values from the kit's
  extraction rules, tabulated coupling by occupancy, repaired setup on the
  global routes against a margin table, and made the global routes keep the
  detailed router's layers. The best medians by layer were 11.1 to 20%, and
  those layouts missed flat hold at the top's input ports, so the flow keeps
  the platform's wire values. Each net's coupling and routed tree differ from
  what per-layer values can follow.
- The seed regression fails 43 of its 5,500 runs (run seeds-2), all in the
  last phase of the stalls run. That phase makes `cb2` a source again without
  configuring it and fills it from slot 0, while the buffer's pointers stand
  at slot 1, so the block reads slot 1 before the testbench writes it, as the
  interface defines. The RTL of release 2.0 fails the same seeds, whose
  5,500 of 5,500 (run bank-plan-1) predates that phase. The testbench is
  locked for this release, so the phase stays as it is.
- The setup slack at SS is thin at both levels (slice +7.4 ps, top +7.2 ps;
  release 2.0 had +8.8 and +22.4 ps). The top gave slack away when its repair
  on the global routes stopped sizing paths that met, which brought its slack
  figure from +36.9 ps (closing-6) back to +18.6 ps.
- Surviving mutants: top 14, 21 and 27 (a constant bit of the format clamp,
  a clock gate enable and a staging read enable stuck at 1), three reset
  and load terms of the sequencer and rotation control (top 91, 96 and 106),
  and slice 91 (a buffer load enable), 98 (a NoC quarter enable) and 100 (the
  staging read enable, as top 27). Top 14, 21, 27, 91 and 96 and slice 91
  and 100 are proved equivalent in stated scopes, each under a rule that the
  design obeys (runs mutants-6 to mutants-8). Slice 98 is proved only for
  words that the NoC writes whole; the interface also allows a word written
  in part, for which the mutant writes bytes that must be zero, and the
  locked testbench writes no such word. Top 106's lemmas hold, but its miter
  proof stays undecided, so `python3 scripts/mutant_miter.py all` fails on
  that one line.
- The MXFP4 scale registers' rule, that no word converts in the cycle in
  which its register changes, rests on the sequencer's buffer rule and is
  covered by the stalls and random runs; no assertion compares those edges
  (design review C1).
- The plan's assertion in the operand streams checks a tile's start only when
  its operation issued early enough for its case and the stream has had room
  for 128 cycles; the bench's steady windows check every row.
- The 2-bit count of `CBn_CONF` writes that orders the pointer updates wraps
  after four writes of one buffer. A stale update would then be applied only
  if one push waits for its NoC beats through four writes (at least 320
  `ck_core` cycles). This is argued in the specification and no run tests it.
- The slice instances are named `g_slice[0].u_slice` to `g_slice[7].u_slice`
  (a generate loop) rather than `u_slice0` to `u_slice7`.

## Using the repository

The tools this project needs are the sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS signs the design off), the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence,
with their versions and the step each one runs), Verilator, OpenROAD, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit testbenches, the seed cases, the function checks of both levels with coverage, the mutants of the top (whose draw covers the slice's modules too), the slice flow through placement with the equivalence proofs of its synthesized and placed netlists, early sign-off of both levels and the floorplan checks |
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of the slice and then of the top, the seed cases and the project's own checks; fails unless all pass. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`; a release run (`SIGNOFF_FLAGS=--release`) compares with that record and cannot record in the same run |
| `make units-all` | the unit testbenches and the proof that the pack lane may hold low mantissa bits as one sticky bit (`make pack-round-proof`) |
| `make bench` | the top-level testbench as sign-off runs it |
| `make synth-slice synth-top` | synthesis of both levels |
| `make area-slice` | the slice's cell area and flops by unit, from a synthesis that keeps every module |
| `make gds-slice gds-top` | every stage from floorplan to GDS, level by level |
| `make seed-cases` | the testbench at the seeds of `tests/cases/seed_cases.txt` |
| `make seed-regression` | the testbench at seeds 1 to 500 of every run; fails while a run fails |
| `make views-slice` | the slice's LEF abstract and one Liberty view per corner |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, netlists, SPEF per corner, SDC per mode, the slice's Liberty at SS, TT and FF), checked by `make check-handoff`, which fails on a missing or empty view |
| `make scan-shift reset-four-state` | the scan shift and four-state reset simulations of the netlists |
| `make flat-timing` | flat timing of the top with the eight slices, every corner and mode; fails on a loaded net without parasitics (`make flat-timing-cases` shows it failing) |
| `make liberty-vs-flat` | the slice's Liberty models against flat timing at every slice pin, every corner and mode |
| `make clock-report` | clock insertion delay and skew of both levels at every corner and mode (`make model-clock-cases` shows both checks failing on bad inputs) |
| `make mutant-proofs` | the equivalence-check proofs of surviving mutants top 14 and 21 in their scopes, with a free-input line each that must find the mutant (runs mutants-6 and mutants-8); fails while a proof is undecided |
| `python3 scripts/mutant_miter.py all` | the miter proofs and lemmas of `tests/cases/mutant_proofs/miters.txt`, keyed to release 2.1's draw (run mutants-8); every line gives its expected result but top 106's sweep, which is undecided, so `all` fails |
| `make check-slvt check-utilization check-channels check-clock-slew` | the targets that sign-off does not measure |
| `make correlation` | the two correlation figures |
| `make check-floorplan` | the floorplan and scan targets on the placed layouts |
| `make pictures` | layout pictures of the final layouts |

Build outputs go to `build/`, which can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and RTL freeze
- `doc/interface.rst`: ports, registers, formats, credits and resets
- `doc/microarchitecture.rst`: the buses between the slices and the top
- `doc/design_review.rst`: the review tables
- `doc/integration.rst`: integration notes, with the bump plan
- `runs/`: the table of runs and a record of each run that decided something
