Top 106 after a cut block read (mutants-8b)
============================================

Top 106 switches off the reset of ``read_valid[1]`` in the rotation control
(``rtl/pku_rotation_control.sv:200``). A core reset that comes while a block
read is in the middle of the read pipeline then leaves the flag set, and
after the release the held flag sends one block of step 0 through the beat
pipeline, the rotator and each slice's receive registers into staging. This
record calls it the cut block. Mutants-8 left the mutant open, with the
lemmas of ``rotation_staging`` proved and the sweep of its miter out of time
after 1,200 s. This run looked for a port difference first and then took the
proof apart. The mutant stays open.

Search for a port difference
----------------------------

The mutant was written into a copy of the RTL outside the repository with
``scripts/mutant_sources.py``, and the top bench was built from that copy
with ``RTL_DIR`` and ``EXTRA_SOURCES`` of ``scripts/seed_regression.sh``. A
probe bound to the rotation control printed every reset that cut a block
read, every cut block released after a reset, and every staging write in
the first 20 cycles after a release. The runs were ``reset_core``,
``reset_both`` and ``random`` at seeds 1 to 40, four at a time.

::

  seed regression: random: 40 passed, 0 failed
  seed regression: reset_both: 40 passed, 0 failed
  seed regression: reset_core: 40 passed, 0 failed
  seed regression: 120 runs, 120 passed, 0 failed

=======================================  ===========================================
Event in the 120 runs                    Count
=======================================  ===========================================
Runs in which a reset cut a block read   14 (``random`` 34 and 35, ``reset_core``
                                         11, ``reset_both`` 2, 4, 5, 12 to 15, 24,
                                         31, 36 and 39)
Cut blocks released                      14
Staging writes of cut blocks             28, at 5 and 6 cycles after the release,
                                         all step 0 of operand A (slot 0 in 7
                                         runs, slot 1 in 7)
Runs that failed                         0
=======================================  ===========================================

Every cut block wrote this slice's step 0 entries of one slot, and every
run passed against the bench's reference. Read from the RTL, a job needs the
command unit, the operand stream and the rotation's read pipeline before its
first write, so it always writes after the cut block, and every job writes
all eight steps, step 0 among them, before its slot can be read. No scenario
of the specification was found in which the cut block reaches a port, so no
test was added and the bench is unchanged.

The sweep of ``rotation_staging``
---------------------------------

``rotation_staging`` compares the slice's send register (``send_data``)
along with its other outputs. The cut block loads that register twice in
the mutant, so the line's expected ``equal`` is false. The scope was
simulated with Icarus Verilog on both designs, with a BF16 job on operand B,
an E4M3 job on operand A, a reset of 10 cycles that cut step 2's block read,
and operand B granted during the reset:

::

  cycle  design send_data                    mutant send_data
  32     3b003d7040a03b80417041603fe0bee0    b59fdd6b6aa62ad501174a0257563eae
  33     3b003d7040a03b80417041603fe0bee0    8effe91d67c572cf918449238509650a

Read from the RTL, the shortest such trace in the miter is about 24 cycles
long (release, a job, two steps, a reset of seven cycles and the cut block's
two beats). The miter takes two steps for each clock cycle, so the 32 frames
that pdr reached in mutants-8 stop short of it. The line now expects ``differs``. No engine has found the trace yet,
and a bounded check that started at step 36 was stopped before it gave a
result, so the line still fails.

In the top, ``rot_send_data`` drives only the slice's input lane of the
rotator, and the rotator's outputs drive only the slices' receive registers.
The send register is therefore not a result of the slice, and the new scope
below does not compare it.

Scope ``staging_entries``
-------------------------

``tests/cases/mutant_proofs/staging_entries.sv`` wraps ``rotation_staging``
and compares its outputs without the send register. Its files are given to
``scripts/mutant_miter.py`` as ``staging_entries.sv+rotation_staging.sv``.
It adds these parts:

- A copy of the valid pipeline from the grant to the slice's staging write,
  cleared in every reset stage, that follows only blocks granted since the
  reset. Its fields come from the read pipeline's registers, which both
  designs share, so it is built alike in both.
- A flag for each register of the data path (send register, rotator stage
  and output, receive, first beat, second half) that is set once a granted
  block has loaded it. Output ``given_path`` holds each register where its
  flag is set.
- A ``settled`` flag for each staging entry. An entry of another source
  slice is always settled, because the cut block has step 0 and writes only
  this slice's own entries. An own entry settles with its first granted
  write after the reset. Output ``settled_entries`` holds the settled entries
  of both macros, 8,192 bits.
- Outputs ``given_state`` (every register that both designs share),
  ``given_fields`` (the beat and command fields of granted blocks),
  ``given_tracks`` (the tracking state) and ``given_stray_writes`` (a write
  of no granted block never hits a settled entry, and a granted write is
  made).
- Lemmas ``lemma_granted_writes`` (every valid of the path belongs to a
  granted block, with its address), ``lemma_loaded_writes`` (a granted write
  finds its beats loaded) and ``lemma_settled_reads`` (the own entries that
  settle are those that the staging lemma counts, so every read finds its
  entry settled).

The miter is split by its ``given_`` outputs, a new option of
``scripts/mutant_miter.py``. Part ``given`` compares only the ``given_``
outputs. Part ``rest`` assumes them equal and compares the others, which
include the staging macros' read data and ``settled_entries``. Part
``given`` assumes nothing of the rest, so the two parts together prove every
compared output. The lemmas are also proved on the mutated design, where
they must fail, because the cut block is a valid that no grant made.

The scope keeps the rules of ``rotation_staging``: a reset lasts at least
seven cycles, a job names a released slot, a slot is read only while it is
complete, and steps and scale reads are granted only on request. The other
slices' rotator lanes (``lanes_in``) are inputs shared by both designs. At a
granted rotation every slice's send register holds the beat of the same
granted block in both designs, so the lanes are equal there. At the cut
block's rotation the step is 0 and a slice takes only its own lane.

Results
-------

Each line ran alone with the list's parameters (``--seconds 600``), two or
three at a time, with the scripts and scope of commit 395dbac.

=====================================  ========================  =======
Line (scope, method, expected)         Result                    Time
=====================================  ========================  =======
``staging_entries``, pdr, holds        lemmas proved (frame 56)  19 s
``staging_entries``, pdr, fails        lemma fails in frame 27   1 s
``staging_entries``, pdr:given, equal  no answer (frame 29)      600 s
``staging_entries``, pdr:rest, equal   no answer (frame 6)       601 s
``rotation_staging``, sweep, differs   not run again
=====================================  ========================  =======

Earlier forms of the scope were tried as well. None of them gave an answer:

===========================================================  ==============================================
Form and engine                                              Result
===========================================================  ==============================================
Staging entries alone, sweep and pdr                         stopped by hand after 7 minutes
Every ``given_`` output compared at once, pdr                no answer after 1,150 s (frame 7)
The same, sweep and pdr                                      no answer after 1,250 s
The same, k-induction                                        no answer after 1,100 s (step 21 took 770 s)
The same, bounded check                                      no output asserted in 23 frames (1,100 s)
Part ``given``, pdr                                          no answer after 1,100 s (frame 30)
Part ``given``, k-induction to 36 frames                     no answer after 541 s
Part ``given``, sweep (12,456 to 12,338 latches), then pdr   no answer after 800 s of pdr (frame 25)
Part ``rest``, pdr                                           no answer after 1,100 s (frame 6)
Part ``rest``, bounded check to 8 frames, then k-induction   nothing asserted in 8 frames, then no answer
                                                             after 234 s
Part ``rest``, sweep, then k-induction and pdr               no answer after 1,260 s, still in the sweep
===========================================================  ==============================================

With ``lemma_settled_reads`` stated directly (every read finds its entry
settled), the lemmas gave no answer after 600 s (frame 53). Stated as the
equality of the own entries' flags with the staging lemma's counter, they
were proved in 19 s. A copy of the scope outside the
repository that marks every entry settled was simulated on both designs, and
its staging entries differed from cycle 37 of the trace above, so the
entries that the flags leave out are the ones that the cut block writes.

What is open
------------

- Top 106 is undecided. Part ``given`` rests on the data path and the valid
  pipeline, which pdr has to learn bit by bit under the granted flags. Read
  from the scope, part ``rest`` should follow in one step from the
  ``given_`` outputs and the lemmas, but no engine found it inductive. A
  likely cause is state that no output names, such as each design's copy of
  the previous clock in the miter and the latches of the clock gates, which
  differ between the designs while the cut block runs.
- ``python3 scripts/mutant_miter.py all`` was not run in full. It fails on
  the ``given`` and ``rest`` lines and on the sweep of ``rotation_staging``,
  which now expects ``differs`` but gets no answer from pdr.
- The send register trace was simulated on the scope, not found by the miter.
  The scope rules and the argument for the shared rotator lanes are read
  from the RTL and were not proved.
- The disk of the machine filled during the run. Three runs of the
  earlier forms ended with it, and two of them were run again. The sweep of
  the second form (path registers without the shared state) was not.
- The mutant check was not run again, and its counts stay those of
  mutants-8.
