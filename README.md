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

The routed top of release 2.2 (418.2 x 330.5 um, drawn from closing run
closing-8): two rows of four slices with their spine edges facing the
horizontal spine, the NoC and register port on the west, the math engine
port on the east, and the monitor keep-out in the southwest corner. The
routed slice is in `doc/images/pku_slice.png`.

## Status

This is **release 2.2**. Its RTL is that of release 2.1. Both levels now
carry planned spare cells (section "Spare cells" of the specification), and
their base layers are frozen from this release on: a later fix is a change
in metal that connects spare cells, made by the scripted stage `make
metal-eco-slice` or `make metal-eco-top` (integration notes, section
"Metal-only changes"). A trial of that stage on a copy of the slice (a
spare inverter pair inserted into a net with slack, run metal-eco-1)
rerouted only the 4 changed nets, kept every layer below M1 equal to the
base's (`make check-base-layers`), proved equal to the RTL and gave SIGNOFF
PASS; it is not released. The stage has not been run on the top, which
has no sign-off configuration for such a change yet. The testbench is no
longer locked. Its stalls run
configures its buffer before its last phase, its formats run writes NoC
words in part, the seed regression binds a check of the MXFP4 scale
registers (design review C1), and a new directed run drives the 2-bit count
of `CBn_CONF` writes to its limit. That run found a functional fault of the
RTL, which stays open for a change in metal in the next release (see
below).

Release 2.2 is commit acc4e9a. Every figure below comes from the closing
run closing-8, made from a clean checkout of commit 45df1f5 with an empty
build folder (`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`,
96.9 minutes, then the release runs, as `runs/closing-8.rst`
describes), unless the table names another run.

Both levels are **signed off** by the sign-off command: the slice's whole
`signoff run` gave SIGNOFF PASS (28 passed) and the top's SIGNOFF PASS (29
passed), and the release runs against that record passed at both levels (slice 29 passed with the record 30 of 30, top 30 passed with the record 32 of 32). The
design as a whole is **not fully signed off**, because two of the project's
own steps of `make signoff` fail, and both stand in `signoff/pending`:
the directed run `conf_count` finds a functional fault of the RTL (below),
and the wire-delay correlation misses, as in every release. Every other own
check passes: the seed cases, the seed regression (5,500 of 5,500), the
scale register check's bad-input case, scan shift (37 of 37 chains),
four-state reset, equivalence of the final slice netlist, the bad-netlist
cases, flat timing, the slice model against flat timing, the clock report,
SLVT share, utilization, channels, clock slew, the slack correlation figure,
the bad-input cases of every check and the hand-off views.

| Spare cells | `pku_slice` | `pku_top` |
|---|---|---|
| Groups (at the control logic, spread) | 11 (5, 6) | 28 (16, 12) |
| Cells (flops) | 143 (11) | 840 (56) |
| Area | 13.3 um2 | 80.8 um2 |
| Share of the level's standard-cell area | 0.56% (of 2,389.4 um2) | 0.75% (of 10,739.2 um2) |

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core at SS with 5% OCV, setup | 1.0 GHz, 30 ps uncertainty | slice +6.5 ps (func, the `exp_slice` output), +5774.1 ps (shift); top +8.2 ps (func, `noc_out_ready` input), +280.9 ps (shift) | closing-8 |
| Hold at SS and FF | 10 ps uncertainty | slice +11.2 ps at FF, +25.9 ps at SS; top +8.6 ps at FF, +19.5 ps at SS; both modes | closing-8 |
| Flat timing across the levels | no negative slack | setup +8.6 ps (func SS), hold +18.4 ps at SS and +9.3 ps at FF; exponent loop +51.6 ps | closing-8 |
| Slice timing model against flat timing | | at most 6.1 ps of setup and 8.8 ps of hold pessimistic, at most 1.1 ps of setup and 2.0 ps of hold optimistic | closing-8 |
| Unpack throughput, steady state | at most 16 cycles per tile | 16.000 in every steady window (worst, mean and best), with even stride and in the mixed windows, in the sign-off bench on the RTL; gate simulation passes every run on the final netlists of both levels from four start states | closing-8 |
| Pack throughput times lanes | at most 128 | 32 x 4 = 128 | closing-8 bench |
| Pack row to bank write | at most 8 cycles from the transfer | RTL assertion holds in every run | closing-8 bench |
| Instances | about 177,000 | 8 x 15,724 + 77,361 = 203,153 placed (with 8 x 143 + 840 spare cells); 8 x 11,286 + 49,848 after synthesis | closing-8 |
| PACK_LANES | 2 to 4 | 4 | synth-1 |
| Slice utilization | 54% | 53.94% of the frozen core with the spare cells (1,819.4 um2 of logic, 13.3 um2 of spare cells and 3,277.1 um2 of macros in 9,473.0 um2), 60.3% final | closing-8, spares-1 |
| Outline | about 1.3:1 | top die 418.176 x 330.480 um (1.27:1, 138,199 um2); slice die 83.376 x 118.800 um (9,905 um2) | closing-8 |
| Channels between slices | at most 12 um | 10.8 um | closing-8 |
| Monitor keep-out | 30 x 30 um, no cells, no routing below M5 | hand-off and floorplan checks pass | closing-8 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as specified (sign-off routing checks); clock nets on M4 and above, 1.2% of the clock wire on M2 and M3 at the pins at both levels | closing-8 |
| SLVT share | at most 35% per level | slice 4.4%, top 4.0% | closing-8 |
| Static IR drop | 1% slice, 2% top (3% per rail in all) | slice 0.66%; top 1.11% with the slices' power (estimate) | closing-8 |
| Power | | slice 41.74 mW; top 354.41 mW with the eight slices (estimates, most of it in the memories' typical-only views) | closing-8 |
| Clock skew | | ck_core skew over every register of both levels 41.1 ps at SS, of which the spare flops take both ends; 39.2 ps over the functional registers (33.7 ps in release 2.1) | closing-8 |
| Delay estimate against extraction, nets over 20 um | 5% median, 15% 95th percentile per layer | slice medians 15.3 to 21.5%, top 21.0 to 35.6% (**open**) | closing-8 |
| Post-route WNS against post-tree prediction | within 30 ps, margins per stage | slice 2.1 ps, top 9.7 ps (margin table: placement 0, clock tree 5, global route 5, ECO 10 ps) | closing-8 |
| Scan | 37 chains, 100 MHz shift | 37 of 37 flush (818 to 819 flops a slice chain with the spare flops, 3,198 to 3,199 in the top's, 65 on ck_cfg) | closing-8 |
| Reset, four-state | no control output unknown after reset | passes on the final netlists and the RTL | closing-8 |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 100% | closing-8 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 18 of 20; top 27 of 30 and 17 of 20 | closing-8 |
| Seed regression | every run passes at every seed | 5,500 of 5,500 runs at seeds 1 to 500 on the RTL; the 43 stalls seeds of seeds-2 on the final netlists: 43 of 43 pass | closing-8, seeds-3 |
| Buffer writes against a waiting push | the push is dropped by a `CBn_CONF` write | 0, 3 and 5 writes pass; 4 writes fail (**open**, functional fault) | closing-8, conf-count-1 |

Figures that rest on the memories' typical-only views (power, IR drop, paths
through a memory) are estimates.

## Open items

The rows of `signoff/pending` and what else is known to miss:

- A functional fault (`conf-count`, run conf-count-1). A push that waits
  for its NoC beats through exactly four writes of its buffer's `CBn_CONF`
  is applied to the cleared buffer, because the 2-bit count of writes wraps
  (occupancy 1 where the interface requires 0). Three and five writes are
  handled. The wait has no upper bound, since NoC reads ahead of the push can
  hold it while `noc_out_ready` is low. `make conf-count` fails on it and so
  does `make signoff`. The specification (section "Credits and ordering")
  sketches the fix in metal: a drop flag in each update-queue entry, about
  four spare flops and twenty spare gates near the top's command unit. The
  run is not in the sign-off run lists, because the top's list holds the
  twelve runs that the bench rules allow and a failing run would stop the
  mutant check.
- The wire-delay correlation misses on every layer (closing-8: slice medians 15.3 to 21.5%, top 21.0 to 35.6%, against 5%). Three attempts
  on a copy of the flow (runs corr-3 to corr-6) took the wire values from the
  kit's extraction rules, tabulated coupling by occupancy, repaired setup on
  the global routes against a margin table, and made the global routes keep
  the detailed router's layers. The best medians by layer were 11.1 to 20%,
  and those layouts missed flat hold at the top's input ports, so the flow
  keeps the platform's wire values.
- The setup slack at SS is thin at both levels (slice +6.5 ps at the `exp_slice` output, top +8.2 ps at the `noc_out_ready` input; release 2.1 had +7.4 and +7.2 ps).
- Surviving mutants: top 14, 21 and 27 (a constant bit of the format clamp,
  a clock gate enable and a staging read enable stuck at 1), three reset and
  load terms of the sequencer and rotation control (top 91, 96 and 106),
  and slice 91 (a buffer load enable) and 100 (the staging read enable, as
  top 27). All but top 106 are proved equivalent in stated scopes, each
  under a rule that the design obeys (runs mutants-6 to mutants-8). Slice
  98 is now caught by the formats run's words written in part (run
  mutants-9). Top 106 leaves a block of step 0 in staging after a reset
  that cuts a block read, which the next job on that slot always writes
  again; 120 bench runs on the mutated RTL showed no port difference, and
  its miter proofs, split into parts, stay undecided (run mutants-8b), so
  `python3 scripts/mutant_miter.py all` fails on top 106's lines (it was not
  run in full on this release).
- The MXFP4 scale register check (design review C1) is bound into the seed
  regression and the seed cases, not into the sign-off runs, whose bench may
  not reach into the design. A scale register written one cycle late is
  caught by neither the data checks nor this check, because no conversion
  lands in the cycle of the late load.
- The plan's assertion in the operand streams checks a tile's start only when
  its operation issued early enough for its case and the stream has had room
  for 128 cycles; the bench's steady windows check every row.
- The metal-only stage holds every other net as a special net while it
  routes the changed ones, so the router does not see their non-default
  spacing rules; only the rule check after routing covers them. Its
  sign-off configuration for the slice repeats `signoff/pku_slice.toml` and
  must be kept in step with it, and the top has no such configuration yet.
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
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of the slice and then of the top, the seed cases, the seed regression, the scale register check's bad-input case, the directed run `conf_count` and the project's own checks; fails unless all pass, so it fails while `conf-count` and the wire-delay correlation stand in `signoff/pending`. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`; a release run (`SIGNOFF_FLAGS=--release`) compares with that record and cannot record in the same run |
| `make units-all` | the unit testbenches and the proof that the pack lane may hold low mantissa bits as one sticky bit (`make pack-round-proof`) |
| `make bench` | the top-level testbench as sign-off runs it |
| `make synth-slice synth-top` | synthesis of both levels |
| `make area-slice` | the slice's cell area and flops by unit, from a synthesis that keeps every module |
| `make gds-slice gds-top` | every stage from floorplan to GDS, level by level |
| `make seed-cases` | the testbench at the seeds of `tests/cases/seed_cases.txt` |
| `make seed-regression` | the testbench at seeds 1 to 500 of every run, with the MXFP4 scale register check bound in; fails while a run fails |
| `make seed-gates` | the 43 stalls seeds of run seeds-2 on the final netlists of both levels of `GATE_BUILD_DIR` (about 90 minutes at 8 jobs) |
| `make conf-count` | the directed run of a waiting push against 0, 3, 4 and 5 writes of its buffer's `CBn_CONF`; fails on release 2.2's RTL (run conf-count-1) |
| `make scale-check-cases` | the MXFP4 scale register check failing on an RTL copy without scale word 4's wait, and passing on the RTL |
| `make metal-eco-slice METAL_CHANGE=eco/NAME.tcl` | a change in metal only on a copy of the routed slice (`metal-eco-top` for the top), into `build/metal_eco`; `signoff/pku_slice_metal.toml` signs it off; `make metal-eco-cases` shows bad changes failing |
| `make check-base-layers` | compares every GDS layer below M1 of a metal-only change with the base's; `make check-base-layers-cases` shows it failing on a moved cell |
| `make views-slice` | the slice's LEF abstract and one Liberty view per corner |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, netlists, SPEF per corner, SDC per mode, the slice's Liberty at SS, TT and FF), checked by `make check-handoff`, which fails on a missing or empty view |
| `make scan-shift reset-four-state` | the scan shift and four-state reset simulations of the netlists |
| `make flat-timing` | flat timing of the top with the eight slices, every corner and mode; fails on a loaded net without parasitics (`make flat-timing-cases` shows it failing) |
| `make liberty-vs-flat` | the slice's Liberty models against flat timing at every slice pin, every corner and mode |
| `make clock-report` | clock insertion delay and skew of both levels at every corner and mode (`make model-clock-cases` shows both checks failing on bad inputs) |
| `make mutant-proofs` | the equivalence-check proofs of surviving mutants top 14 and 21 in their scopes, with a free-input line each that must find the mutant (runs mutants-6 and mutants-8); fails while a proof is undecided |
| `python3 scripts/mutant_miter.py all` | the miter proofs and lemmas of `tests/cases/mutant_proofs/miters.txt`, keyed to release 2.1's draw (runs mutants-8 and mutants-8b); every line gives its expected result but top 106's, which are undecided, so `all` fails |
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
