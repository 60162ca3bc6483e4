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

The routed top of release 2.0 (418.2 x 330.5 um, drawn from run closing-4,
whose layout closing-5 built again unchanged): two rows of four slices with their spine edges facing the
horizontal spine, the NoC and register port on the west, the math engine
port on the east, and the monitor keep-out in the southwest corner. The
routed slice is in `doc/images/pku_slice.png`.

## Status

This is **release 2.0**. Its RTL gives the bank cycles out by a fixed frame
plan, so that both operands unpack any mix of formats, plain or transposed,
at 16 cycles a tile while the packer writes MXFP8 (the specification's
section "Bank schedule"). Release 1.2 read 19.069 cycles a tile in the worst
of 16 steady windows of their own mixes (run bench-windows-1). The plan has
fixed owners for the four cycles of every frame (a rotation step, pack
writes, and one cycle of both banks for each operand), pack rows are taken in
their frame cycle, the MXFP8 tile takes 10 words, each operand rotates its
transposed tiles in its own half of a 32-cycle superframe, and each operand
has four operations in flight. It was reviewed from the requirements and the
specification alone (design review B1 to B10) and closes review items T2 and
T7. The ECO of release 1.2 is part of `rtl/` now; commit f58aeaa still
rebuilds release 1.2.

Release 2.0 is commit 5069538. Every figure below comes from the closing run
closing-5, made from a clean checkout of that commit with an empty build
folder (`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`, then the
release runs, as `runs/closing-5.rst` describes), unless the table names
another run. Its RTL, constraints and flow are those of commit 42cd7e5, and
closing-5 built the same layouts and netlists, byte for byte, as the closing
run closing-4 of that commit. The two runs differ only in the slice's control
mutants, which a later phase of the stalls run catches. The commits after
5069538 add run records, mutant proof scopes and documents.

Both levels are **signed off**: the slice's whole `signoff run` gave SIGNOFF
PASS (28 passed) and the top's SIGNOFF PASS (29 passed), and the release runs
against that record passed at both levels (29 and 30 passed). Of the
project's own checks, two miss and stand in `signoff/pending`: the wire-delay
correlation, as in every release, and the slice utilization, because the
larger RTL is built into the frozen outline (55.86% against 54%). Every
other own check passes: the seed cases, scan shift (37 of 37 chains),
four-state reset, equivalence of the final slice netlist, the bad-netlist
cases, flat timing, the slice model against flat timing, the clock report,
SLVT share, channels, clock slew, the bad-input cases of every check and the
hand-off views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core at SS with 5% OCV, setup | 1.0 GHz, 30 ps uncertainty | slice +8.8 ps (func, the `exp_slice` output), +5744.1 ps (shift); top +22.4 ps (func), +332.3 ps (shift) | closing-5 |
| Hold at SS and FF | 10 ps uncertainty | slice +9.8 ps at FF, +18.3 ps at SS; top +4.3 ps at FF, +10.6 ps at SS; both modes | closing-5 |
| Flat timing across the levels | no negative slack | setup +26.2 ps (func SS), hold +2.8 ps at SS and +6.2 ps at FF; exponent loop +64.3 ps | closing-5 |
| Slice timing model against flat timing | | at most 8.6 ps of setup and 15.4 ps of hold pessimistic, and 2.2 ps of setup and 7.0 ps of hold optimistic, where flat timing leaves at least 65 ps | closing-5 |
| Unpack throughput, steady state | at most 16 cycles per tile | 16.000 in every one of 16 steady windows of their own mixes (worst, mean and best), on the RTL and on the final netlists of both levels from four start states; even MXFP8 pack stride 16.000; over seeds 1 to 500, 8,000 steady windows all 16.000; mixed windows with reconfiguration and NoC-fed tiles, worst 17.167 | closing-5 bench and gate simulation; bank-plan-1 |
| Pack throughput times lanes | at most 128 | 32 x 4 = 128 | closing-5 bench |
| Pack row to bank write | at most 8 cycles from the transfer | RTL assertion holds in every run | closing-5 bench |
| Instances | about 177,000 | 8 x 17,952 + 76,708 = 220,324 placed; 8 x 13,019 + 49,744 after synthesis | closing-5 |
| PACK_LANES | 2 to 4 | 4 | synth-1 |
| Slice utilization | 54% | 55.86% of the frozen core (**missed**), 62.8% final | closing-5 |
| Outline | about 1.3:1 | top die 418.176 x 330.480 um (1.27:1, 138,199 um2); slice die 83.376 x 118.800 um (9,905 um2) | closing-5 |
| Channels between slices | at most 12 um | 10.8 um | closing-5 |
| Monitor keep-out | 30 x 30 um, no cells, no routing below M5 | hand-off and floorplan checks pass | closing-5 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as specified (sign-off routing checks) | closing-5 |
| SLVT share | at most 35% per level | slice 3.7%, top 4.3% | closing-5 |
| Static IR drop | 1% slice, 2% top (3% per rail in all) | slice 0.66%; top 1.12% with the slices' power (estimate) | closing-5 |
| Power | | slice 41.95 mW; top 356.2 mW with the eight slices (estimates, most of it in the memories' typical-only views) | closing-5 |
| Clock skew | | ck_core skew over every register of both levels 48.7 ps at SS | closing-5 |
| Delay estimate against extraction, nets over 20 um | 5% median, 15% 95th percentile per layer | slice medians 15.0 to 20.5%, top 20.6 to 39.1% (**open**) | closing-5 |
| Post-route WNS against post-tree prediction | within 30 ps, margins per stage | slice 2.8 ps, top 26.6 ps (margin table: placement 0, clock tree 5, global route 5, ECO 10 ps) | closing-5 |
| Scan | 37 chains, 100 MHz shift | 37 of 37 flush (871 to 872 flops a slice chain, 3,184 to 3,185 in the top's, 65 on ck_cfg; `scan_in[36]` and `scan_out[36]` on the north-west strip) | closing-5 |
| Reset, four-state | no control output unknown after reset | passes on the final netlists and the RTL | closing-5 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | closing-5 |
| Mutants | 26 of 30 and 14 of 20 | slice 29 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | closing-5 |
| Seed regression | every run passes at every seed | 5,500 of 5,500 runs at seeds 1 to 500 | bank-plan-1 |

Figures that rest on the memories' typical-only views (power, IR drop, paths
through a memory) are estimates.

## Open items

The rows of `signoff/pending` and what else is known to miss:

- The wire-delay correlation misses on every layer (closing-5: slice medians
  15.0 to 20.5%, top 20.6 to 39.1%, against 5%). Three attempts on a copy of
  the flow (runs corr-3 to corr-6) took the wire values from the kit's
  extraction rules, tabulated coupling by occupancy, repaired setup on the
  global routes against a margin table, and made the global routes keep the
  detailed router's layers. The best medians by layer were 11.1 to 20%, and
  those layouts missed flat hold at the top's input ports, so the flow keeps
  the platform's wire values. Each net's coupling and routed tree differ from
  what per-layer values can follow.
- The slice utilization misses its target: the RTL of release 2.0 has 2,007.6
  um2 of slice cells against 1,796.4, which fill 55.86% of the frozen core
  instead of 54%. The outline is kept, because the die-area goals and the
  integration hold it (the specification's section "Outlines").
- The post-route slack figure of the top (+26.6 ps) keeps 3.4 ps of room
  inside its 30 ps bound, as in release 1.2. The repair on the global routes
  sets the top's routed WNS, and a smaller clock tree margin cannot lower the
  figure (run margins-1).
- The top's hold at FF (+4.3 ps) and its flat hold at SS (+2.8 ps) are
  thinner than in release 1.2 (+7.3 and +22.9 ps); both pass.
- Surviving mutants: top 14, 20 and 27 (a constant bit of the format clamp,
  a clock gate enable and a staging read enable stuck at 1), three reset
  and load terms of the sequencer and rotation control (top 91, 96 and 103),
  and slice 0 (a pack word gate enable) and 100 (the staging read enable, as
  top 27). None changes an output port in any cycle of any bench run, and
  the interface defines no port behaviour that a new check could test (run
  mutants-6). Top 14, 20, 27, 91 and 96 and slice 100 are proved equivalent
  in stated scopes, each under a rule that the design obeys (runs mutants-6
  and mutants-7). Top 103 and slice 0 have no proof on this RTL, and their
  proofs on release 1.2 were undecided (mutants-5).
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
| `make units-all` | the unit testbenches |
| `make bench` | the top-level testbench as sign-off runs it |
| `make synth-slice synth-top` | synthesis of both levels |
| `make gds-slice gds-top` | every stage from floorplan to GDS, level by level |
| `make seed-cases` | the testbench at the seeds of `tests/cases/seed_cases.txt` |
| `make seed-regression` | the testbench at seeds 1 to 500 of every run; fails while a run fails |
| `make views-slice` | the slice's LEF abstract and one Liberty view per corner |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, netlists, SPEF per corner, SDC per mode, the slice's Liberty at SS, TT and FF), checked by `make check-handoff`, which fails on a missing or empty view |
| `make scan-shift reset-four-state` | the scan shift and four-state reset simulations of the netlists |
| `make flat-timing` | flat timing of the top with the eight slices, every corner and mode; fails on a loaded net without parasitics (`make flat-timing-cases` shows it failing) |
| `make liberty-vs-flat` | the slice's Liberty models against flat timing at every slice pin, every corner and mode |
| `make clock-report` | clock insertion delay and skew of both levels at every corner and mode (`make model-clock-cases` shows both checks failing on bad inputs) |
| `make mutant-proofs` | the equivalence-check proofs of surviving mutants top 14 and 20 in their scopes, with a free-input line each that must find the mutant (run mutants-6); fails while a proof is undecided |
| `python3 scripts/mutant_miter.py all` | the miter proofs and lemmas of `tests/cases/mutant_proofs/miters.txt`; the lines of top 27, 91 and 96 and slice 100 are keyed to release 2.0 (run mutants-7), while those of top 100, slice 0 and slice 108 still name release 1.2's draw and do not build on its RTL, so `all` fails |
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
