Closing run of release 2.0 at its release commit (closing-5)
============================================================

Closing run closing-4 signed release 2.0 off at commit 42cd7e5. Later
commits added a phase to the ``stalls`` run and a fix of the register
file's unit bench, so the release commit 5069538 no longer had a run of its
own. This run repeats the closing run there, from a clean checkout with an
empty build folder, with the same command and thread counts:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, 70.7 minutes. The
release runs (``signoff run signoff/LEVEL.toml --release``, with their own
output folders) then compared both levels with the record that it wrote.

Verdicts
--------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: check-utilization correlation
    make signoff: FAIL

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two own checks that fail are the rows of ``signoff/pending``, slice
utilization and the wire-delay correlation, as in closing-4. The other 17
steps passed, among them the seed cases (22 of 22), scan shift (37 of 37
chains), the bad-netlist cases (6 of 6) and the bad-input cases (13 of 13).

Against closing-4
-----------------

The RTL, constraints, flow and sign-off configurations of 5069538 are those
of 42cd7e5, and the two runs built the same results:

- The final DEF and netlist of both levels have the same SHA-256 sums in
  both build folders.
- ``runs/signoff.csv`` as written by this run equals the committed record of
  closing-4, line for line.
- The reports of the project's own checks (channels, clock slew, SLVT,
  utilization, clock report, both correlations, flat timing, and the slice
  model against flat timing) are the same, text for text, once the build
  folder's name is set aside.
- Of the figures of each level's sign-off report, only the RTL simulation
  time and the slice's control mutants differ. The ``stalls`` phase added in
  commit 9ad4bf7 catches slice mutant 91, so the slice catches 19 of 20
  control mutants (95%) where closing-4 caught 18 (90%).

=====================  ===================  ===================
Figure                 closing-4            closing-5
=====================  ===================  ===================
slice mutants          29 of 30, 18 of 20   29 of 30, 19 of 20
top mutants            27 of 30, 17 of 20   27 of 30, 17 of 20
every other figure     as in closing-4      the same
=====================  ===================  ===================

The figures of ``runs/closing-4.rst`` therefore stand for this commit too.

Not checked
-----------

The run checked nothing that closing-4 did not. The miter proofs of
surviving mutants (runs mutants-6 and mutants-7) are not part of ``make
signoff`` and were not run here.
