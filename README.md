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

The routed top of release 2.4 (418.2 x 330.5 um, drawn from the layout of
closing run closing-11): two rows of four slices with their spine edges
facing the horizontal spine, the NoC and register port on the west, the math
engine port on the east, and the monitor keep-out in the southwest corner.
The routed slice is in `doc/images/pku_slice.png`.

## Status

This is **release 2.4**. It mends one functional fault of the top's command
unit. An unpack is now done once its last word has been read and every
unpack accepted before it on its buffer is done, whatever the other
operations of its operand, and it leaves its stream's ring with its last
read, so a stream can issue all nine operations that it holds while those
already read wait for their events. Release 2.3 completed an operand's
unpacks only in the operand's order, and two unpacks of each operand with
two packs on three buffers could hang the block. The event FIFO now holds
20, one place for each operation that can be issued and not done.

Cases d and e of `op_streams` hang on release 2.3's RTL and pass on this one
at 4 and at 2 pack lanes (`make directed`, `make directed-2lanes`, `make
directed-cases`, run directed-24). The mend needs 144 new registers against
the top's 56 spare flops, so the top was laid out again with the same
floorplan, flow and spare-cell plan (run layout-24). The slice's synthesized
netlist and layout are byte for byte those of release 2.3, so its frozen
base layers are unchanged. The design review of the change (review table,
"Review of the completion order") found four faults of the documents, which
are mended, and one of the sustained rate, which stays open.

Release 2.4 is commit 1e58dd6, which records run closing-11. Every figure
below comes from the closing run closing-11, made from a clean
checkout of commit af29c42 with an empty build folder (`make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`, 138.4 minutes, as
`runs/closing-11.rst` describes), unless the table names another run.

Both levels are **signed off** by the sign-off command: the slice's whole
`signoff run` gave SIGNOFF PASS (28 passed) and the top's SIGNOFF PASS
(29 passed), and each level's release run against the record passes (slice
30 of 30 figures, top 32 of 32). Every own step of `make signoff` passes but the
wire-delay correlation, which misses as in every release and stands in
`signoff/pending`: the seed cases, the seed regression (5,500 of 5,500), the
scale register check's bad-input case, `conf-count`, the directed runs at 4
and 2 pack lanes and their bad-RTL cases, scan shift (37 of 37 chains), four-state reset,
equivalence of the final slice netlist, the bad-netlist cases, flat timing,
the slice model against flat timing, the clock report, SLVT share,
utilization, channels, clock slew, the slack correlation figure, the
bad-input cases of every check (14 of 14) and the hand-off views. The
design as a whole is therefore **not fully signed off**, because of that
correlation alone.

| Spare cells | `pku_slice` | `pku_top` |
|---|---|---|
| Groups (at the control logic, spread) | 11 (5, 6) | 28 (16, 12) |
| Cells (flops) | 143 (11) | 840 (56) |
| Area | 13.3 um2 | 80.8 um2 |

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core at SS with 5% OCV, setup | 1.0 GHz, 30 ps uncertainty | slice +6.5 ps (func, the `exp_slice` output), +5774.1 ps (shift); top +19.8 ps (func, the `ptr_out_ready` input into the event FIFO's count), +465.0 ps (shift, the register port's read) | closing-11 |
| Hold at SS and FF | 10 ps uncertainty | slice +11.2 ps at FF, +25.9 ps at SS; top +9.4 ps at FF (a scan hop in the NoC input FIFO), +26.7 ps at SS; both modes | closing-11 |
| Flat timing across the levels | no negative slack | setup +19.8 ps (func SS, the `ptr_in_op_cb` input into the command unit's arrival numbers), hold +26.1 ps at SS and +9.9 ps at FF (a hop between two registers of operand A's stream); exponent loop +76.2 ps | closing-11 |
| Slice timing model against flat timing | | at most 9.0 ps of setup and 8.3 ps of hold pessimistic, at most 2.0 ps of setup and 2.2 ps of hold optimistic | closing-11 |
| Unpack throughput, steady state | at most 16 cycles per tile | 16.000 in every steady window (worst, mean and best), with even stride and in the mixed windows, in the sign-off bench on the RTL; gate simulation passes every run on the final netlists of both levels from four start states. The seed cases' mixed windows, which lie outside the steady state, read up to 16.678 | closing-11 |
| Pack throughput times lanes | at most 128 | 32 x 4 = 128 in the bench, and 32.000 cycles a tile with eight unpacks on each operand and three packs outstanding (`op_streams` case c), 64.000 at 2 lanes | closing-11 |
| Pack row to bank write | at most 8 cycles from the transfer | RTL assertion holds in every run | closing-11 bench |
| Operation streams | the two operands and pack run independently | unpacks waiting for packs, an operand held by its ready beside the other, a ninth unpack of A behind eight read ones ahead of the packs that B waits for, and two operations of each stream on three buffers all complete (`op_streams` a, b, d, e) at 4 and 2 lanes; d and e hang on release 2.3's RTL | directed-24, closing-11 |
| Pointer updates against `CBn_CONF` writes | an update accepted before the write is removed by it | 0, 3, 4, 5 and 8 writes, a pop, and a push leaving in the clear's cycle (12 points) pass | closing-11, directed-23 |
| Instances | about 177,000 | 8 x 15,724 + 78,461 = 204,253 placed (with 8 x 143 + 840 spare cells); 8 x 11,286 + 51,857 after synthesis | closing-11 |
| PACK_LANES | 2 to 4 | 4 | synth-1 |
| Slice utilization | 54% | 53.94% of the frozen core with the spare cells (1,819.4 um2 of logic, 13.3 um2 of spare cells and 3,277.1 um2 of macros in 9,473.0 um2), 60.3% final | closing-11, spares-1 |
| Outline | about 1.3:1 | top die 418.176 x 330.480 um (1.27:1, 138,199 um2); slice die 83.376 x 118.800 um (9,905 um2) | closing-11 |
| Channels between slices | at most 12 um | 10.8 um | closing-11 |
| Monitor keep-out | 30 x 30 um, no cells, no routing below M5 | hand-off and floorplan checks pass | closing-11 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as specified (sign-off routing checks) | closing-11 |
| SLVT share | at most 35% per level | slice 4.4%, top 3.2% | closing-11 |
| Static IR drop | 1% slice, 2% top (3% per rail in all) | slice 0.66%; top 1.11% with the slices' power (estimate) | closing-11 |
| Power | | slice 41.74 mW; top 354.69 mW with the eight slices (estimates, most of it in the memories' typical-only views) | closing-11 |
| Clock skew | | ck_core skew over every register of both levels 53.2 ps at SS (47.9 ps over the top's registers, 31.2 ps over the slices') | closing-11 |
| Delay estimate against extraction, nets over 20 um | 5% median, 15% 95th percentile per layer | slice medians 15.3 to 21.5%, top 20.8 to 36.7% (**open**) | closing-11 |
| Post-route WNS against post-tree prediction | within 30 ps, margins per stage | slice 2.1 ps, top 15.6 ps (margin table: placement 0, clock tree 5, global route 5, ECO 10 ps) | closing-11 |
| Scan | 37 chains, 100 MHz shift | 37 of 37 flush (818 to 819 flops a slice chain with the spare flops, 3,251 to 3,252 in the top's, 65 on ck_cfg) | closing-11 |
| Reset, four-state | no control output unknown after reset | passes on the final netlists and the RTL | closing-11 |
| Coverage | 90% of lines and branches | slice 99.8% and 99.4%, top 99.9% and 99.8%; the drop of a stale update (and at the slice the ready's fall at nine) is reached only by the directed runs | closing-11 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 18 of 20; top 27 of 30 and 17 of 20 | closing-11 |
| Seed regression | every run passes at every seed | 5,500 of 5,500 runs at seeds 1 to 500 on the RTL | closing-11 |

Figures that rest on the memories' typical-only views (power, IR drop, paths
through a memory) are estimates.

## Open items

The rows of `signoff/pending` and what else is known to miss:

- The wire-delay correlation misses on every layer (closing-11: slice
  medians 15.3 to 21.5%, top 20.8 to 36.7%, against 5%). Three attempts on a
  copy of the flow (runs corr-3 to corr-6) took the wire values from the
  kit's extraction rules, tabulated coupling by occupancy, repaired setup on
  the global routes against a margin table, and made the global routes keep
  the detailed router's layers. The best medians by layer were 11.1 to 20%,
  and those layouts missed flat hold at the top's input ports, so the flow
  keeps the platform's wire values.
- The setup slack at SS stays thin: slice +6.5 ps at the `exp_slice`
  output, top +19.8 ps at the `ptr_out_ready` input (release 2.3 had +6.5
  and +14.0 ps).
- Surviving mutants: top 14, 21 and 27 (a constant bit of the format clamp,
  a clock gate enable and a staging read enable stuck at 1), three reset and
  load terms of the sequencer and rotation control (top 91, 95 and 105),
  and slice 91 (a buffer load enable) and 100 (the staging read enable, as
  top 27). The mend moved two of them in the draw, and top 95 and 105 are
  the same changes as top 96 and 106 of the earlier draws, under which names
  `tests/cases/mutant_proofs` keeps their proofs. All but top 105 are proved
  equivalent in stated scopes, each under a rule that the design obeys (runs
  mutants-6 to mutants-8), and `make mutant-proofs` passes again on this
  RTL. Top 105 stays undecided (run mutants-8b), so `python3
  scripts/mutant_miter.py all` fails on its lines (it was not run in full on
  this release).
- The MXFP4 scale register check (design review C1) is bound into the seed
  regression and the seed cases, not into the sign-off runs, whose bench may
  not reach into the design. A scale register written one cycle late is
  caught by neither the data checks nor this check.
- The directed runs run on the RTL only, at 4 and 2 pack lanes. The 43
  gate seeds of `make seed-gates` all pass on release 2.4's final netlists,
  but from two log folders, because the seeds at the end of the list ran
  beside the target from its bench build to end in time, and the target
  itself was stopped before it wrote its table (run closing-11).
- The bad-RTL case of `op_streams` passes when either case d or case e times
  out, so an RTL copy that hangs only one of them would pass it. No directed
  case fills the twenty event places with `ptr_out_ready` held low. The
  bench's credit check judges a pack's room only where pops alone made it.
  A first version of case d took its first pack while the push that filled
  `cb2` still waited for its NoC beats, so the pack found room, and only the
  case's check of the event order failed (run directed-24).
- The plan's assertion in the operand streams checks a tile's start only when
  its operation issued early enough for its case and the stream has had room
  for 128 cycles; the bench's steady windows check every row.
- The metal-only stage holds every other net as a special net while it
  routes the changed ones, so the router does not see their non-default
  spacing rules; only the rule check after routing covers them. Its
  sign-off configuration for the slice repeats `signoff/pku_slice.toml` and
  must be kept in step with it, and the top has no such configuration. The
  trial change `eco/slice_inverter_pair.tcl` (run metal-eco-1) runs on the
  slice of any commit from acc4e9a on, since the slice's layout has not
  changed since; it stays outside the build and CI.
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
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of the slice and then of the top, the seed cases, the seed regression, the scale register check's bad-input case, the directed runs at 4 and 2 pack lanes and their bad-RTL cases, and the project's own checks; fails unless all pass, so it fails while the wire-delay correlation stands in `signoff/pending`. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`; a release run (`SIGNOFF_FLAGS=--release`) compares with that record and cannot record in the same run |
| `make units-all` | the unit testbenches and the proof that the pack lane may hold low mantissa bits as one sticky bit (`make pack-round-proof`) |
| `make bench` | the top-level testbench as sign-off runs it |
| `make synth-slice synth-top` | synthesis of both levels |
| `make area-slice` | the slice's cell area and flops by unit, from a synthesis that keeps every module |
| `make gds-slice gds-top` | every stage from floorplan to GDS, level by level |
| `make seed-cases` | the testbench at the seeds of `tests/cases/seed_cases.txt` |
| `make seed-regression` | the testbench at seeds 1 to 500 of every run, with the MXFP4 scale register check bound in; fails while a run fails |
| `make seed-gates` | the 43 stalls seeds of run seeds-2 on the final netlists of both levels of `GATE_BUILD_DIR` (about 90 minutes at 8 jobs) |
| `make conf-count` | the directed run of a push held for its NoC beats through 0, 3, 4, 5 and 8 writes of its buffer's `CBn_CONF`, a pop behind it, and a push leaving in the clear's cycle (runs conf-count-1, directed-23) |
| `make directed` | the directed runs `conf_clear_issue` (a pack released by a `CBn_CONF` write), `noc_config` (NoC requests across a register write) and `op_streams` (unpacks waiting for packs, a stalled operand beside the other, the pack rate with eight unpacks on each operand outstanding); each failed on release 2.2's RTL (run directed-23) |
| `make directed-2lanes` | the runs of `make directed` on a copy of the RTL with `PACK_LANES` set to 2, into `build/directed_2lanes` |
| `make directed-cases` | the clear case of `conf_count` failing on an RTL copy that counts an update leaving in the clear's cycle as stale, and cases d and e of `op_streams` on a copy that completes an operand's unpacks in the operand's order, each passing on the RTL |
| `make scale-check-cases` | the MXFP4 scale register check failing on an RTL copy without scale word 4's wait, and passing on the RTL |
| `make metal-eco-slice METAL_CHANGE=eco/NAME.tcl` | a change in metal only on a copy of the routed slice (`metal-eco-top` for the top), into `build/metal_eco`; `signoff/pku_slice_metal.toml` signs it off; `make metal-eco-cases` shows bad changes failing |
| `make check-base-layers` | compares every GDS layer below M1 of a metal-only change with the base's; `make check-base-layers-cases` shows it failing on a moved cell |
| `make views-slice` | the slice's LEF abstract and one Liberty view per corner |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, netlists, SPEF per corner, SDC per mode, the slice's Liberty at SS, TT and FF), checked by `make check-handoff`, which fails on a missing or empty view |
| `make scan-shift reset-four-state` | the scan shift and four-state reset simulations of the netlists |
| `make flat-timing` | flat timing of the top with the eight slices, every corner and mode; fails on a loaded net without parasitics and on parasitics of a net that the netlist lacks (`make flat-timing-cases` shows both failing) |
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
