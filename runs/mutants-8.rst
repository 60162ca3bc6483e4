Mutant proofs keyed to release 2.1 (mutants-8)
===============================================

Release 2.1 changed the slice RTL for area (the unpack, pack, NoC and
transpose lanes, the slice and its bank schedule, and the unpack converter)
and one term of the operand stream, which now makes scale word 4 wait for a
free fill buffer. The mutant check was run on this RTL, which is that of
main at d2df293, and left these survivors:

=========  ==================================================================  ===============
Mutant     Change, as the check reports it                                     Release 2.0
=========  ==================================================================  ===============
top 14     ``rtl/pku_pkg.sv:59``: bit 2 of the reserved-format clamp           top 14
           constant inverted in slice 7's transpose lane
top 21     ``rtl/pku_me_port.sv:79``: operand A's skid FIFO clock gate         top 20
           enable stuck at 1
top 27     ``rtl/pku_stage_ram.sv:14``: read enable of slice 2's staging       top 27
           macro 1 stuck at 1
top 91     ``rtl/pku_sequencer.sv:377``: the value after ``if (!rst_n)``       top 91
           stuck at 1 in ``rotate_valid``
top 96     ``rtl/pku_rotation_control.sv:333``: ``filling[0] <= '0``           top 96
           inverted
top 106    ``rtl/pku_rotation_control.sv:200``: ``read_valid[stage] <=         top 103
           1'b0`` stuck at 0
slice 91   ``rtl/pku_unpack_lane.sv:87``: ``load_data[0]`` stuck at 1 in       new
           ``load_valid & load_data``, in word buffer 1's ``take_first``
slice 98   ``rtl/pku_noc_lane.sv:33``: ``write_half`` stuck at 1 in part 3's   new
           ``part_hit``
slice 100  ``rtl/pku_slice.sv:150``: ``stage_read_valid`` stuck at 1           slice 100
=========  ==================================================================  ===============

Slice 0 of release 2.0 is no longer a survivor, since slice 0 of this draw
is a caught change of ``piece_valid``.

Keys
----

``python3 scripts/mutant_miter.py all`` failed before this run, because the
``top100``, ``slice0`` and ``slice108`` lines still named release 1.2's
draw. Each change text was read against the check's own mutated netlist
(``mutants/mutated.v``), where every number switches one gate. Top 106
switches off exactly the reset assignment of ``read_valid[1]``, which is
release 1.2's top 100, so its edit is unchanged. Top 21 ORs the enable of
operand A's FIFO gate with 1, and top 91, 96, 27 and slice 100 switch the
terms that their edits already change. Every edit of
``scripts/mutant_sources.py`` was applied to the present RTL and matches
exactly once.

=============  ========  ====================================================
Old key        New key   Reason
=============  ========  ====================================================
top20          top21     same change, new number
top100         top106    same change, new number
slice0         dropped   The pack lane now gates its words by byte group,
                         so word 1's gate enable is gone from the RTL, and
                         the draw holds no mutant that makes a word's enable
                         follow ``active`` alone. Slice 17 and top 98 change
                         a term of a group enable and are caught.
slice108       dropped   Not drawn since release 1.2. Slice 108 of this draw
                         is ``transpose_load_scale`` stuck at 1, which is
                         caught.
=============  ========  ====================================================

The scopes of the dropped lines, ``pack_writes`` and ``pack_lane_rows``,
were removed with them. The ``rotation_staging`` scope still had the
rotation control of release 1.2. It now takes the step and scale grants
with the rules of ``rotation_slots`` and the transpose lane's present
ports. Its slot, release and reset rules are unchanged. The other scopes fit
the present ports as they are.

New proofs
----------

Slice 91 lets word buffer 1 of operand A take the word of a lone scale-word
load. The ``unpack_buffers`` scope gives the lane the operand stream's
buffer rule, which the specification gives in section "Plain reads": a load
without a data word names only a free buffer, and a buffer is emitted only
after a data word has filled it since it was freed. Every data load writes
the whole buffer, so the stray word is never emitted.

Slice 98 lets part 3 of the NoC lane's word take a first-half piece of the
upper quarter. The ``noc_words`` scope compares the word at the bank's pins,
and lets it go to its bank only once every such piece has been followed by
the second-half piece of the same quarter, which then overwrites it. The
Lucca-PKU interface, section "NoC ports", asks for tiles written whole with
beats in increasing order, and that order meets this rule. The same section
also allows other orders, in which a word is written with the bytes it has
and zeros in the rest, and a NoC read of the open word or a waiting push
update also writes a word in part. Read from the RTL, the mutant then writes
the first half's upper bytes where zeros belong. This was not simulated, and
the testbench, which is locked, writes no such word. The proof therefore
covers the whole-tile order only.

Top 106 holds ``read_valid[1]`` through a reset that cuts a block read, so
one stray block of step 0 goes through the rotator after the reset and is
written to this slice's step 0 entries of a slot. The lemma of
``rotation_staging`` states that a slot is read only after those entries
were written again since the reset. With the fitted scope alone, pdr gave
no answer after 600 s, as in mutants-5. Three lemmas were added that make
the argument inductive:

- ``lemma_steps_apart``: with ``n`` steps of an operand granted, at least
  ``2n - 1`` cycles have passed since its step 0, and ``2n`` unless a step
  was granted in the cycle before.
- ``lemma_zero_in_flight``: ``k`` cycles after step 0's grant its block is
  at the stage of the read, beat, command or slice pipeline that ``k``
  names, and from cycle 11 on both step 0 entries are written.
- ``lemma_last_after_zero``: a last block in flight, a complete slot and a
  staging read in the command register all belong to a slot whose step 0
  entries are written.

Two copies of the scope outside the repository, one asking for both
entries a cycle too early and one asking for ``2n`` cycles right after a
grant, failed in frames 37 and 19, so the lemmas describe reachable states.

Results
-------

Figures are from ``python3 scripts/mutant_miter.py all`` at commit
b5e4580, one line after another on one thread, with the list's default limit
of 600 s for pdr (1200 s for a whole sweep). The time is that of the proof,
without building the miter.

===============================================  ==============  ========  ===========================  =======
Line (scope, method, expected)                   Old key         New key   Result                       Time
===============================================  ==============  ========  ===========================  =======
``staging_loads``, pdr, equal                    slice100_lane   same      proved                       82 s
``staging_loads``, pdr, equal                    top27           same      proved                       59 s
transpose lane alone, pdr, differs               slice100_lane   same      differs in frame 7           58 s
transpose lane alone, pdr, differs               top27           same      differs in frame 7           24 s
``rotation_slots``, pdr, holds                   top96           same      lemmas proved                158 s
``rotation_slots``, sweep, equal                 top96           same      proved by the sweep          0 s
rotation control alone, pdr, differs             top96           same      differs in frame 29          12 s
``rotation_path``, pdr, holds                    top91           same      lemmas proved                0 s
``rotation_path``, sweep, equal                  top91           same      proved                       248 s
sequencer alone, pdr, differs                    top91           same      differs in frame 7           0 s
``rotation_staging``, pdr, holds                 top100          top106    lemmas proved                13 s
``rotation_staging``, sweep, equal               top100          top106    no answer, out of time       1200 s
rotation control alone, pdr, differs             top100          top106    differs in frame 13          2 s
``pack_writes``, pdr, holds                      slice0          dropped   not run
``pack_writes``, pdr, equal                      slice0          dropped   not run
``pack_lane_rows``, pdr, equal                   slice108        dropped   not run
pack lane alone, pdr, differs                    slice108        dropped   not run
``unpack_buffers``, pdr, equal                   none            slice91   proved                       32 s
unpack lane alone, pdr, differs                  none            slice91   differs in frame 3           4 s
``noc_words``, pdr, equal                        none            slice98   proved                       0 s
NoC lane alone, pdr, differs                     none            slice98   differs in frame 7           0 s
===============================================  ==============  ========  ===========================  =======

The run took 2,018 s and ended with ``mutant_miter: 1 failed``, which is
the sweep of top 106. Every other line gave its expected result. Apart from
that sweep, the proofs that mutants-7 made on release 2.0 hold again on
release 2.1 in similar times. In the single runs before it, the sweep of top
106 also ran out of time after 1,200 s, and pdr alone with the lemmas
assumed had no answer after 1,200 s (frame 32).

The equivalence proofs ran as ``make mutant-proofs`` on 3 threads with a
wall budget of 900 s each, with the lines and edits of commit 78a57ae, and the run ended with
``mutant-proofs: 0 failed``.

===========  ===========  ===========  ================================  =======
Line         Old key      New key      Result                            Time
===========  ===========  ===========  ================================  =======
top14_lane   top14        same         EQUIVALENT                        4 s
top21_port   top20        top21        EQUIVALENT                        331 s
top14_free   top14        same         NOT-EQUIVALENT, as expected       3 s
top21_free   top20        top21        NOT-EQUIVALENT, as expected       14 s
===========  ===========  ===========  ================================  =======

What was not run
----------------

- The mutant check was not run again. It knows nothing of these proofs, so
  its counts stay those of the run on this RTL: the top catches 27 of 30 and
  17 of 20, the slice 30 of 30 and 17 of 20.
- Top 106 stays open. Its lemmas hold, but its miter had no answer by any
  of the three engines tried: the sweep and pdr (1,200 s), pdr alone
  (1,200 s, frame 32), and a sweep of latches alone, which merged 28 of
  45,240 latches in 585 s and was stopped in its pdr. A copy outside the
  repository with the slice number held at 0 ran out of time in its sweep
  as well (2,400 s). The scope holds both staging macros of both copies,
  and the entries that the stray block writes differ until the next job
  writes them again, which the sweep cannot merge.
- Slice 98 is proved for whole words only, and the partial-word case above
  stays open for a test once the testbench may change.
- The reading of the partial-word case of slice 98 is from the RTL and was
  not simulated.
