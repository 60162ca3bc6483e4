Runs
====

``runs.csv`` holds one line for each run of the flow: the stage it reached,
setup and hold slack at SS, overflow, router DRC markers and cell area. The
records below cover the runs that decided something. Figures of the trial
runs come from the flow's own timing reports, not from sign-off.

Placement timing mode (place-1 to place-3)
------------------------------------------

The first top placement stood at -824 ps. The constraints' flow mode leaves
``scan_en`` and ``test_mode`` free with a 1 ns budget from the clock edge,
and through the reset bypass and the clock gates they reach almost every
register, so the placer worked on paths that no signed-off mode has. The
placement stages now time the design in mode ``func``, and the views keep the
flow mode so that the abstract has the scan arcs. That gave -306 ps at the
top. Setup repair after design repair then closed both levels.

======  ===========  ===========  ===========
Level   place-1      place-2      place-3
======  ===========  ===========  ===========
slice   -60 ps       +2 ps        +11.4 ps
top     -824 ps      -306 ps      +39.2 ps
======  ===========  ===========  ===========

The worst placed path of the slice is the exponent loop's slice half
(``u_pack_lane.input_data`` to ``exp_slice``, 258.6 ps against 270 ps). The
top's worst is the reset-gated ``ptr_in_upd_ready``. Both placements predate
the last RTL commits, so they are rebuilt by ``make place-slice place-top``.

Mutants read through synthesis (mutants-1 to mutants-3)
-------------------------------------------------------

The first mutant run failed before any mutant was drawn, because the RTL as
Yosys reads it failed the workload with no mutant on (``noc_out cb3 tile 0
beat 0 byte 1: expected d9, seen 00``). The pack lane wrote its rounded
elements with variable-offset part-selects, which came out as selects from a
negative offset, and the simulator read those as zero (107 SELRANGE warnings,
all in the pack lane, then 11 in the scale word and the NoC scale lanes).
Every destination is now chosen by constant indices. The unmutated check then
passed, and the draw gave 25 of 30 mutants caught over all modules (83.3%,
against 85%) and 16 of 20 in control logic.

One survivor (``u_cmd_unit.g_order[1].u_order.write_index`` bit 1 stuck at
0) showed that no run had both operands waiting on one buffer. The interface
now states that unpack operations on one buffer take its tiles in acceptance
order, and the ordering run queues six mixed operations on each buffer.

Slice trial route (route-1)
---------------------------

The slice was taken through clock tree, routing and the ECO stage on the
placed netlist of place-3. Routing ended with no DRC marker. Setup missed by
30.6 ps at SS after the ECO (7 endpoints, TNS -177.4 ps), hold held with
+12.0 ps. This run is outside the placement milestone and is not signed off.

With that run (mutants-4, commit ab44950 and the RTL of 9edbd68) the check
passes: 26 of 30 caught over all modules (86.7%) and 16 of 20 in control
logic (80%). These survive and are open:

- ``u_sequencer.u_pack.write_scale_mask`` bit 2 stuck at 1 (slice 2 writes
  its scale word in other groups' slots, which later writes cover)
- the reserved-format clamp in slice 7's transpose converter (the sequencer
  clamps the format before it, so this may change no output)
- ``u_me_port`` FIFO clock gate enable stuck at 1 (a power-saving enable)
- slice 2 staging read enable stuck at 1 (the design reads staging only in
  the cycle after a read)
- ``u_sequencer.rotate_valid`` reset value, ``u_rotation.filling`` reset
  value, ``u_rotation.read_valid`` stuck at 0 in reset, and the rotation
  queue's wrap condition stuck at 1

First whole sign-off of the slice (signoff-1)
---------------------------------------------

The routed trial slice of route-1 went through one whole ``signoff run``.
Lock, design, coverage, size, placement, macros, grid, routing, DRC, LVS,
corners, clocks, sdc, constrained and exceptions passed. These failed:

- ``slack``: output setup of the exponent loop, -4.3 ps at SS
  (``u_pack_lane.input_data[92]`` to ``exp_slice[3]``)
- ``parasitics``: 149 of 15,539 loaded nets with no or partial parasitics,
  the ``scan_en`` tree among them
- ``electrical``, and every check that reads the final netlist (gatesim,
  equiv, rtl, structure, crossings, power, ir), because the netlist written
  from the routed database is not readable by the sign-off's reader
- ``mutants``, for the reason of the mutant record above, fixed since
- ``record``, since runs/signoff.csv is not recorded yet

The run was on an older netlist, and it is the starting point of the
routing work.

Slice fixes after the first whole sign-off (route-2)
----------------------------------------------------

Two layout faults lay behind most of signoff-1. The ``scan_en`` tree gave
each buffer and its output net one name, which made the routed netlist
unreadable to the sign-off's reader and left 149 nets without parasitics.
The staging macros stood 32 nm apart, below the 72 nm wide-metal spacing of
M4. Ports that meet logic now get a buffer, and clock gate enables count as
logic for that rule. On the current netlist the targeted sign-off runs S4 and
S5 pass slack (+1.7 ps setup, +11.2 ps hold), electrical, clocks,
parasitics, rtl, structure, equiv, crossings, power (41.87 mW) and IR drop
(0.66% on VDD, 0.65% on VSS, against 1%). Placement, macros, grid, routing,
DRC and LVS were not rerun on that layout, and no second whole run was made.

The exponent loop's slice half keeps only +1.7 ps. The flow's own timer reads
those paths 25 to 30 ps slower than sign-off, so setup repair in the flow
cannot close them, and the fix belongs in the loop's budget or its logic.
