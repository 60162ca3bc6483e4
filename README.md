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

The routed top of release 1.2 (418.2 x 330.5 um, run closing-3 at commit
f58aeaa): two rows of four slices with their spine edges facing the
horizontal spine, the NoC and register port on the west, the math engine
port on the east, and the monitor keep-out in the southwest corner. The
routed slice is in `doc/images/pku_slice.png`.

## Status

This is **release 1.2**, commit f58aeaa. It is release 1.1 (commit 7b9597b)
with one functional ECO at the top. A seed regression of the testbench
(seeds 1 to 500 of every run, run seeds-1) found the workload run's end check
of `CB2_STATE` failing at 38 seeds. The cause was in the RTL: a push update
that still waited for its NoC beats was applied after a `CBn_CONF` write of
its buffer, so the buffer kept a credit for a tile that does not exist
(review item T8). The fix keeps pointer updates in order with `CBn_CONF`
writes. It is the patch `eco/pku_cmd_unit.patch`, which make applies to a
copy of `rtl/`, so release 1.1 still rebuilds unchanged from `rtl/`. A
scripted ECO stage then copies the new cones (16 new and 24 changed
registers, 321 cells) into the routed top of release 1.1, removes 139 cells
that drive nothing any more and leaves every other cell, the clock tree and
the M8 and M9 grid where they were (run eco-1). The slice is unchanged.

Every figure below comes from the closing run closing-3, made from a clean
checkout of that commit with an empty build folder (`make signoff
SIGNOFF_FLAGS=--record`, then the release runs, as `runs/closing-3.rst`
describes), unless the table names another run. That one command rebuilt
release 1.1 and then release 1.2. Later commits change only documents and
run records.

Both levels are **signed off**. The slice's whole `signoff run` gave SIGNOFF
PASS (28 passed), and so did release 1.2's top with its own configuration
`signoff/pku_top_eco.toml` (30 passed), which includes the same locked
limits, a `[frozen]` table against release 1.1's routed top and an extra
bench of the failing seeds. Its equivalence checks prove the ECO'd netlist
equal to the patched RTL and to the resynthesized top. The slice's release
run gave SIGNOFF PASS (29 passed), and the top's gave SIGNOFF PASS (31
passed, the record check 26 of 26 against closing-3's record), so release
1.2 meets the release bars. The rows of
`signoff/pending` are the project's own: the wire-delay correlation, which
misses on every layer, is the one open item of the specification. Since
then the workload run measures the steady state in 16 windows of their own
mixes, and its worst window misses the rate goal (run bench-windows-1).

The project's own checks of `make signoff` pass on the final layouts except
the wire-delay correlation: the seed cases (49 of 49, the 38 failing seeds
included), scan shift, four-state reset, equivalence of the final slice
netlist, the bad-netlist cases, flat timing, the slice model against flat
timing, the clock report, SLVT share, utilization, channels, clock slew, the
bad-input cases of every check, and the hand-off views (19 of 19).

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core at SS with 5% OCV, setup | 1.0 GHz, 30 ps uncertainty | slice +4.5 ps (func, ports; registers +46.1), +5757.9 ps (shift); top +15.8 ps (func; registers +15.8, ports +73.4), +200.1 ps (shift) | closing-3 |
| Hold at SS and FF | 10 ps uncertainty | slice +11.4 ps at FF, +21.9 ps at SS; top +7.3 ps at FF, +22.7 ps at SS; both modes | closing-3 |
| Flat timing across the levels | no negative slack | setup +8.8 ps (func SS), hold +22.9 ps at SS and +9.3 ps at FF; exponent loop +59.8 ps | closing-3 |
| Slice timing model against flat timing | | largest difference 13.3 ps of hold (model pessimistic, `exp_row` at SS); optimistic by 2.7 ps of setup and 2.8 ps of hold at most | closing-3 |
| Unpack throughput, steady state | at most 16 cycles per tile | worst of 16 steady windows 19.069 (**missed**; mean 16.813, best 16.000); mixed windows with reconfiguration, worst 21.179; even MXFP8 pack stride, worst 18.286 | bench-windows-1 (closing-3 read 16.000 in its one window) |
| Pack throughput times lanes | at most 128 | 32 x 4 = 128 | closing-3 bench |
| Pack row to bank write | at most 8 cycles | RTL assertion holds in every run | closing-3 bench |
| Instances | about 177,000 | 8 x 15,605 + 74,086 = 198,926 placed; 8 x 11,164 + 48,302 after synthesis (47,907 for the patched RTL) | closing-3 |
| PACK_LANES | 2 to 4 | 4 | synth-1 |
| Slice utilization | 54% | 53.6% of the core sized from synthesis, 60.0% final | closing-3 |
| Outline | about 1.3:1 | top die 418.176 x 330.480 um (1.27:1, 138,199 um2); slice die 83.376 x 118.800 um (9,905 um2) | closing-3 |
| Channels between slices | at most 12 um | 10.8 um | closing-3 |
| Monitor keep-out | 30 x 30 um, no cells, no routing below M5 | floorplan check passes on the final top | eco-1 (closing-3's layout) |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as specified (sign-off routing checks) | closing-3 |
| SLVT share | at most 35% per level | slice 5.4%, top 6.4% | closing-3 |
| Static IR drop | 1% slice, 2% top (3% per rail in all) | slice 0.66% VDD, 0.65% VSS; top 1.06% VDD, 1.11% VSS with the slices' power (estimate) | closing-3 |
| Power | | slice 41.56 mW; top 352.5 mW with the eight slices (estimates, most of it in the memories' typical-only views) | closing-3 |
| Clock insertion and skew | | ck_core skew over every register of both levels 41.1 ps at SS, 27.0 ps at FF; top registers at 437 ps mean at SS | closing-3 |
| Delay estimate against extraction, nets over 20 um | 5% median, 15% 95th percentile per layer | slice medians 16.3 to 20.3%, 95th 56 to 94%; top medians 20.8 to 38.6%, 95th 68 to 174% (**open**; release 1.1's top) | closing-3 |
| Post-route WNS against post-tree prediction | within 30 ps, margins per stage | slice 4.1 ps, top 26.7 ps (release 1.1's top, whose stages the flow ran; margin table: placement 0, clock tree 5, global route 5, ECO 10 ps) | closing-3 |
| Scan | 37 chains, 100 MHz shift | 37 of 37 flush (837 to 838 flops a slice chain, 3,086 to 3,102 in the top's, 65 on ck_cfg) | closing-3 |
| Reset, four-state | no control output unknown after reset | passes on the final netlists and the patched RTL | closing-3 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | closing-3 |
| Mutants | 26 of 30 and 14 of 20 | slice 29 of 30 and 18 of 20; top 27 of 30 and 17 of 20; six of the nine survivors proved equivalent in a stated scope (mutants-3, mutants-5) | closing-3 |
| Seed regression | every run passes at every seed | release 1.1: workload fails at 38 of seeds 1 to 500 (`CB2_STATE`), every other run passes; release 1.2's RTL: 5,500 of 5,500 pass | seeds-1 |
| ECO of the top | unchanged cells, clock tree and layers held | `[frozen]` passes: 139 cells removed and 16 registers added on the clock tree as listed, 323 cells added, none moved or resized, 663 nets rerouted; M8 and M9 held | closing-3 (eco-1) |

Figures that rest on the memories' typical-only views (power, IR drop, paths
through a memory) are estimates.

## Open items

The rows of `signoff/pending` and what else is known to miss:

- The wire-delay correlation misses on every layer (closing-3, on release
  1.1's top as in closing-2: slice medians 16.3 to 20.3%, top 20.8 to 38.6%, against 5%). Three attempts on
  a copy of the flow (runs corr-3 to corr-6) took the wire values from the
  kit's extraction rules, tabulated coupling by occupancy, repaired setup on
  the global routes against a margin table, and made the global routes keep
  the detailed router's layers. The best medians by layer were 11.1 to 20%,
  and those layouts missed flat hold at the top's input ports, so the flow
  keeps the platform's wire values. Each net's coupling and routed tree
  differ from what per-layer values can follow.
- Three surviving mutants are neither killed nor proved (top 90 and 100,
  reset values of the rotation control, and slice 0, a clock gate enable of
  one pack word). Six are proved equivalent in a stated scope under an input
  rule taken from the neighbouring RTL (runs mutants-3 and mutants-5, which
  proved top 93). For top 90 and slice 0 the lemma or the miter of the split
  proof gave no answer, and for top 100 its lemma gave none. No port check
  can catch any of the nine, and the specification does not say what the
  rotator and staging hold before the first operation. `python3
  scripts/mutant_miter.py all` fails on the undecided proofs.
- The steady-state rate falls as the share of transposed tiles grows: the
  workload run's steady windows read 16.000 at 0% transposed and up to 19.069
  at 93%, against the goal of 16 (run bench-windows-1). A transposed tile can
  still hold the rotator ahead of the other operand's next tile (design review
  T2), and `transposed_gap_cycles` reads 35.
- `scan_in[36]` and `scan_out[36]` sit in the top's middle channel, not on
  the west strip with the other `ck_cfg` pins, because the settings' pattern
  matched neither port. The fix moved them, but the top then overflowed one
  gcell at global route, so it is not taken in (run top-pins-1).
- The post-route slack figure of the top (+26.7 ps) is 3.3 ps inside its
  30 ps bound. The repair on the global routes sets the top's routed WNS,
  and a smaller clock tree margin cannot lower the figure (run margins-1).
  The slice's worst setup end, its `exp_slice` output, has +4.5 ps, and the
  flow's own timer reads that path about 30 ps slower than sign-off.
- Release 1.2's top is an ECO, so the correlation figures still judge
  release 1.1's top, whose stages the flow ran. Of the layers, only M8 and
  M9 are held by the `[frozen]` check: the ECO reroutes 663 nets on M2 to M7,
  and a trial holding M7 failed on 19 new vias (run eco-1).
- The 2-bit count of `CBn_CONF` writes that orders the pointer updates wraps
  after four writes of one buffer. A stale update would then be applied only
  if one push waits for its NoC beats through four writes (at least 320
  `ck_core` cycles). This is argued in the specification and no run tests it.
- The failing seeds run on the patched RTL (seed cases, and the extra bench of
  the sign-off configuration), not on the ECO'd netlist; sign-off's
  equivalence check proves that netlist equal to the patched RTL.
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
| `make ci` | the test command: unit testbenches, the seed cases, the function checks of both levels and of release 1.2's top with coverage and mutants, the slice flow through placement with the equivalence proofs of its synthesized and placed netlists, early sign-off of every configuration and the floorplan checks |
| `make signoff` | rebuilds both levels of release 1.1 to GDS and release 1.2's top by the functional ECO, runs a whole sign-off of the slice and then of release 1.2's top, the seed cases and the project's own checks; fails unless all pass. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`; a release run (`SIGNOFF_FLAGS=--release`) compares with that record and cannot record in the same run |
| `make units-all` | the unit testbenches |
| `make bench` | the top-level testbench as sign-off runs it |
| `make synth-slice synth-top` | synthesis of both levels |
| `make gds-slice gds-top` | every stage from floorplan to GDS, level by level (release 1.1) |
| `make gds-top-eco` | release 1.2's top: the patched copy of the RTL in `build/eco/rtl`, its synthesis, the cones of the ECO (`scripts/eco_cones.py`) and the ECO stage on release 1.1's routed top (`make eco-function-top`), then its GDS |
| `make seed-cases` | the testbench at the seeds of `tests/cases/seed_cases.txt` on release 1.2's RTL |
| `make seed-regression` | the testbench at seeds 1 to 500 of every run on both releases' RTL; fails while a run fails, so it fails on release 1.1's RTL |
| `make views-slice` | the slice's LEF abstract and one Liberty view per corner |
| `make handoff` | the hand-off views of the slice and of release 1.2's top in `build/handoff` (GDS, LEF, netlists, SPEF per corner, SDC per mode, the slice's Liberty at SS, TT and FF), checked by `make check-handoff`, which fails on a missing or empty view |
| `make scan-shift reset-four-state` | the scan shift and four-state reset simulations of the netlists |
| `make flat-timing` | flat timing of the top with the eight slices, every corner and mode; fails on a loaded net without parasitics (`make flat-timing-cases` shows it failing) |
| `make liberty-vs-flat` | the slice's Liberty models against flat timing at every slice pin, every corner and mode |
| `make clock-report` | clock insertion delay and skew of both levels at every corner and mode (`make model-clock-cases` shows both checks failing on bad inputs) |
| `make mutant-proofs` | the equivalence-check proofs of surviving mutants (runs mutants-3 and mutants-5); fails while a proof is undecided. The miter proofs run with `python3 scripts/mutant_miter.py all`, which fails on the three open mutants |
| `python3 scripts/mutant_miter.py all` | the miter proofs and lemmas of surviving mutants (runs mutants-3 and mutants-5); fails while a proof is undecided |
| `make check-slvt check-utilization check-channels check-clock-slew` | the targets that sign-off does not measure |
| `make correlation` | the two correlation figures |
| `make check-floorplan` | the floorplan and scan targets on the placed layouts |
| `make pictures pictures-eco` | layout pictures of the final layouts, release 1.2's top by the second |

Build outputs go to `build/`, which can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and RTL freeze
- `doc/interface.rst`: ports, registers, formats, credits and resets
- `doc/microarchitecture.rst`: the buses between the slices and the top
- `doc/design_review.rst`: the review tables
- `doc/integration.rst`: integration notes, with the bump plan
- `eco/`: the patch of release 1.2's functional ECO and the registers it changes
- `runs/`: the table of runs and a record of each run that decided something
