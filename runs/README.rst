Runs
====

This folder keeps one table of the runs of the flow, ``runs.csv``, and a
short record of each run that decided something, failed runs included. Each
record is a file of its own, named after the first run that it covers, and
the runs it names are lines of the table.

Table of runs
-------------

``runs.csv`` holds one line for each run and level, or one line for a run
whose figures cover both levels together. Figures of the trial runs come from the flow's
own timing reports, not from sign-off, and a figure from another source says
so in its cell.

=======================  ==============================================================
Column                   Meaning
=======================  ==============================================================
run                      name of the run, as the records and the README cite it
date                     day of the run
commit                   commit of the scripts and RTL that the run used
level                    ``pku_slice``, ``pku_top`` or both
stage reached            last stage that finished, or the sign-off run made
setup WNS (ps)           worst setup slack, at SS in mode ``func`` unless the cell says otherwise
setup TNS (ps)           sum of the negative setup slacks, in the setup WNS's corner and mode
hold WNS (ps)            worst hold slack, with its corner where the cell names one
overflow                 global-route overflow in gcells
DRC markers              markers that the detailed router left, or the DRC verdict
cell area (um2)          cell area of the level, with the corner or the part counted
note                     what the run changed or showed
=======================  ==============================================================

``signoff.csv`` holds the figures that the last whole sign-off run of each
level recorded, one line per level and figure (``name``, ``figure``,
``value``). Sign-off writes it, so it is not edited by hand.

Records
-------

- ``place-1.rst``: placement timed in mode ``func`` (place-1 to place-3)
- ``mutants-1.rst``: mutants read through synthesis, and the survivor that
  led to the ordering run (mutants-1 to mutants-3)
- ``route-1.rst``: the slice's trial route, and the mutant run on it
  (route-1, mutants-4)
- ``signoff-1.rst``: the slice's first whole sign-off and its failures
- ``route-2.rst``: the slice's layout fixes after signoff-1
- ``signoff-2.rst``: the slice's layout and timing sign-off
- ``flat-1.rst``: the exponent loop across the levels and its hold fix
  (flat-1, route-3)
- ``cross-1.rst``: the reset bypass built from kit cells after the first
  crossing run
- ``corr-1.rst``: the wire-delay correlation and why it misses
  (corr-1, corr-2)
- ``signoff-3.rst``: the slice's passing whole sign-off
- ``top-route-1.rst``: the top's stages from clock tree to GDS
  (top-route-1, top-route-2)
- ``top-signoff-1.rst``: the top's whole sign-off, its structure and levels
  misses, and the IR drop (top-signoff-1, top-signoff-2)
- ``bench-tput-1.rst``: the steady-state unpack rate and the bank
  conflict that still costs one row (review item T7)
- ``mutants-2.rst``: the first proof attempt on the nine surviving mutants
- ``flat-3.rst``: flat timing with every loaded net annotated, and the
  hold room at the boundaries
- ``handoff-1.rst``: the first build and check of the hand-off views
- ``corr-3.rst``: wire values from the extraction rules and a margin at
  global route, tried on a copy of the flow and not taken in (corr-3, corr-4)
- ``signoff-5.rst``: the slice signed off again on the present GDS and bench
- ``top-pdn-1.rst``: the top's M7 to M9 mesh derived from the slices' current,
  which closes the static IR drop (top-pdn-1 to top-pdn-4)
- ``top-pins-1.rst``: the ``ck_cfg`` scan pins on the top's west strip, and the
  global-route overflow that keeps the fix out
- ``liberty-1.rst``: the slice's timing model against flat timing, the top's
  clock insertion delay and skew, and the port reference of flat sessions
- ``corr-5.rst``: wire values from the extraction rules in a copy of the flow,
  the port buffers kept through the repairs and the margin table derived
  from both levels (corr-5, corr-5b)
- ``corr-6.rst``: layer ranges that make the slice's global routes keep the
  detailed router's layers, and what limits the wire-delay figure
  (corr-6a to corr-6c)
- ``bench-tput-2.rst``: the held scale write and the earlier operand reads
  that close the steady-state unpack goal (review items T7 and T2)
- ``mutants-3.rst``: proofs of the surviving mutants in stated scopes, and
  the four that stay open
- ``top-signoff-3.rst``: the whole sign-off of the top on its denser grid, and the ECO hold margin that closes its hold miss
- ``closing-1.rst``: the closing run of release 1.0 from a clean checkout, both levels signed off
- ``release-1.rst``: the release runs of both levels on a rebuild of release 1.0, both passing
- ``margins-1.rst``: one margin table for both levels and a setup repair on
  the global routes, with the platform's wire values
- ``mutants-5.rst``: split proofs of the four open mutants, which prove top
  93 and leave top 90, top 100 and slice 0 open
- ``closing-2.rst``: the closing run of release 1.1 from a clean checkout, with the margin table, both levels signed off
- ``seeds-1.rst``: the bench's runs at seeds 1 to 500, the push applied after a
  ``CBn_CONF`` write that fails the workload run at 38 seeds, and the
  functional ECO of release 1.2 that fixes it (review item T8)
- ``eco-1.rst``: the functional ECO stage of release 1.2 on release 1.1's
  routed top, its seven builds and the two sign-off trials that it failed
- ``closing-3.rst``: the closing run of release 1.2 from a clean checkout,
  which rebuilds release 1.1 and makes the ECO'd top, both levels signed off
- ``bench-windows-1.rst``: the workload run over many windows of their own
  mixes, whose worst steady window misses the rate goal at high transposed
  shares
- ``bank-plan-1.rst``: the bank schedule of release 2.0 by a fixed frame plan,
  the issue losses traced behind it, and the worst steady window at 16.000
  over seeds 1 to 60
- ``closing-4.rst``: the closing run of release 2.0 from a clean checkout,
  both levels rebuilt from the RTL of the frame plan and signed off
- ``mutants-6.rst``: the eight survivors of release 2.0's mutant check, none
  of which changes a port in any run, and the clamp and FIFO gate proofs
  keyed to the new draw
- ``mutants-7.rst``: the staging read enable, operand A's filling flags and
  the rotator's valid proved again on release 2.0's draw, and the lines of
  the miter list that were not run on it
- ``closing-5.rst``: the closing run of release 2.0 at its release commit,
  which builds the layouts of closing-4 again and signs both levels off
- ``area-1.rst``: the slice area by unit and cell class for releases 1.2,
  2.0 and 2.1, the registers against the bank schedule and the plan of
  measures
- ``area-2.rst`` to ``area-5.rst``: the four attempts that bring the slice
  cells back into the frozen core, from 55.86% to 53.72% of it
- ``clock-layers-1.rst``: why the leaf clock nets took the signal layers, and
  the hook that holds every clock net to the clock layers
- ``closing-6.rst``: the first build of release 2.1, which failed the slice
  model check and the top's slack figure
- ``route-3.rst``: the top's repair on the global routes kept to failing
  paths, which brings the slack figure back inside its bound
- ``seeds-2.rst``: the seed regression of release 2.1 and the 43 runs of the
  stalls run that the locked testbench fails at release 2.0 too
- ``mutants-8.rst``: the miter and equivalence proofs keyed to release 2.1's
  draw, and the new survivors slice 91 and 98
- ``closing-7.rst``: the closing run of release 2.1 from a clean checkout,
  both levels signed off, and its release runs
- ``seeds-3.rst``: the seed regression of release 2.2's testbench, all 5,500
  runs passing once the stalls run configures ``cb2`` for its last phase
- ``mutants-9.rst``: the mutant check of both levels on release 2.2's
  testbench, which now catches slice 98 with words written in part
- ``conf-count-1.rst``: a push held behind NoC reads through 0, 3, 4 and 5
  writes of its buffer's ``CBn_CONF``, which the 2-bit write count gets wrong
  after 4 writes
- ``metal-eco-1.rst``: the trial of the metal-only stage on a copy of the
  slice with spare cells, a spare inverter pair with only its 4 nets rerouted
- ``mutants-8b.rst``: top 106 after a reset that cuts a block read, searched
  for at the ports and taken apart for proof, still undecided
- ``spares-1.rst``: the spare cells in both levels, and why the top's anchored
  groups stand on a ring
- ``closing-8.rst``: the closing run of release 2.2 from a clean checkout,
  both levels signed off by the command, with the conf-count fault open
- ``directed-23.rst``: directed runs of stale pointer updates, a pack issued
  in the cycle of a ``CBn_CONF`` clear, NoC requests across a register write
  and the operation streams, failing on release 2.2 and passing on the mend
- ``layout-23.rst``: the top laid out again for release 2.3's registers, the
  slice kept as in release 2.2, and the assertion guard that a random start
  state broke
- ``closing-9.rst``: the first closing run of release 2.3, and the slew miss
  and the bad-input case that it found
- ``closing-10.rst``: the closing run of release 2.3 from a clean checkout,
  both levels signed off and every own check passing but the wire-delay
  correlation
- ``directed-24.rst``: ``op_streams`` cases d and e, in which the last unpack
  to A must free a full buffer for the packs that B waits for, hanging on
  release 2.3 and passing on the mend at 4 and 2 pack lanes
- ``layout-24.rst``: the top laid out again for release 2.4's command unit,
  the slice kept as in release 2.3
- ``closing-11.rst``: the closing run of release 2.4 from a clean checkout,
  both levels signed off and every own check passing but the wire-delay
  correlation
