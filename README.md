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

![Placed slice](doc/images/pku_slice.png)

The placed slice (83.4 x 118.8 um, run place-5): the two banks on the outer edge with their
pins facing the logic column, the staging macros in the column, and every
signal pin on the spine edge at the top. The top's floorplan is in
`doc/images/pku_top.png`.

## Status

The design is **not signed off**. The RTL, the testbench and both levels'
floorplans and placements exist. The slice has been taken through clock tree,
routing, ECO and GDS; the top has not. No whole sign-off run has passed
at either level. What is open is listed in `signoff/pending` and below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock ck_core at SS with OCV | 1.0 GHz | placed, ideal clocks: slice +17.3 ps, top +33.2 ps; routed slice trial -30.6 ps on an older netlist | place-5, commit 8cb891b; route-1 |
| Hold at SS and FF | 0 ps or better | routed slice trial +12.0 ps; top not routed | route-1, commit 76b2fba |
| Unpack throughput | at most 16 cycles per tile | 17.3 cycles per tile (**open**) | testbench workload, commit 9edbd68 |
| Pack throughput times lanes | at most 128 | 32 x 4 = 128 | testbench workload, commit 9edbd68 |
| Pack row to bank write | at most 8 cycles | RTL assertion holds; seen through the NoC in run pack_bound | testbench, commit 9edbd68 |
| Instances | about 177,000 | 8 x 11,168 + 48,135 = 137,479 after synthesis | place-5, commit 8cb891b |
| PACK_LANES | 2 to 4 | 4 (nearest the planned total) | synth-1 |
| Slice utilization | 54% | 54.1% at the floorplan, 57.3% placed | place-5 |
| Die | about 1.3:1 | 418.18 x 330.48 um (1.27:1); slice 83.38 x 118.80 um | place-5 |
| Channels between slices | at most 12 um | 10.8 um | place-5 |
| Monitor keep-out | 30 x 30 um, no cells, no routing below M5 | floorplan check passes (17 of 17 at the top, 13 of 13 in the slice) | place-5 |
| SLVT share | at most 35% per level | slice 5.1%, top 3.5% of placed instances | place-5 |
| Static IR drop | 1% slice, 2% top | slice 0.66% VDD, 0.65% VSS in a targeted run; top not run (**open**) | route-2 |
| Delay estimate against extraction | 5% median, 15% 95th percentile | not measured (**open**) | |
| Post-route WNS against post-tree prediction | within 30 ps | not measured (**open**) | |
| Sign-off | SIGNOFF PASS at both levels | not reached (**open**) | |

## Open items

Every open item has a row in `signoff/pending`. In short:

- Unpack reaches 17.3 cycles per tile against 16. A transposed tile that
  follows a plain one on the same operand starts late.
- RTL assertions fire during reset from a random start state, which fails
  the gate-level simulation of sign-off.
- The mutant check passes (26 of 30 over all modules, 16 of 20 in control
  logic, mutants-4 in `runs/README.rst`). Eight mutants survive and are
  listed there; each still needs a better test or a proof that it changes no
  output.
- The top is placed but not routed. The slice reaches GDS; its one whole
  sign-off run failed, and after the fixes in `runs/README.rst` (route-2)
  targeted runs pass slack by only +1.7 ps, power (41.87 mW) and IR drop
  (0.66% against 1%), while DRC, LVS and routing wait for a second whole run.
- The project's own checks of `make signoff` (scan shift, four-state reset,
  flat timing, SLVT share, channel width, clock slew) are not all written yet.
- Equivalence is proved on the synthesized slice netlist. The placed netlist,
  which carries scan, is not yet proved.
- The locked planned sizes (40,000 cells per slice and 34,000 at the top) are
  twice the requirements' estimates, so the size check is looser than the
  requirements.
- The figures of the table come from the runs named in it, listed in
  `runs/runs.csv`.

## Using the repository

The tools this project needs are the sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS signs the design off), the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence,
with their versions and the step each one runs), Verilator, OpenROAD, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit testbenches, the function checks of both levels, the slice flow through placement with its equivalence proof, early sign-off of both levels and the floorplan check |
| `make units-all` | the unit testbenches |
| `make bench` | the top-level testbench as sign-off runs it |
| `make synth-slice synth-top` | synthesis of both levels |
| `make place-slice place-top` | floorplan, power grid, scan and placement |
| `make views-slice` | the slice's LEF abstract and Liberty views |
| `make check-floorplan` | the floorplan and scan targets on the placed layouts |
| `make pictures` | layout pictures |

Build outputs go to `build/`, which can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, formats, credits and resets
- `doc/microarchitecture.rst`: the buses between the slices and the top
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/`: the table of runs and a record of each run that decided something
