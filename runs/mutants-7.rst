Three survivor groups proved again on release 2.0 (mutants-7)
===============================================================

After mutants-6, six survivors of release 2.0's mutant check had no proof on
the present RTL: top 27, 91, 96 and 103, and slice 0 and 100. Three of the
miter groups of ``tests/cases/mutant_proofs/miters.txt`` had proved on
release 1.2 and were brought to release 2.0's draw in this run: the staging
read enable (top 27 and slice 100), operand A's filling flags (top 96) and
the rotator's valid (top 91). Top 103 and slice 0 were not run.

Changes to the lines
--------------------

Each group's key was changed to its number in release 2.0's draw, in the
list and in ``scripts/mutant_sources.py``. The edits of top 27, slice 100
and top 96 were checked against the change text of the check's
``mutants.csv`` and still match the present RTL once each.

=========  =============  ===========================================================
Mutant     Old key        Edit of ``scripts/mutant_sources.py``
=========  =============  ===========================================================
top 27     top27          read enable of slice 2's staging macro 1 stuck at 1, made in
                          the transpose lane's instance of macro 1, whose
                          ``read_enable`` drives the macro's ``ren_in`` pin
slice 100  slice97_lane   ``stage_read_valid`` stuck at 1, made at the read enable of
                          both staging macros, the register's only load
top 96     top93          ``filling[0] <= '0`` inverted, so operand A's filling flags
                          are cleared in every cycle outside the reset and kept in it
top 91     top90          ``rotate_valid`` loads 1 in every cycle, in the reset and
                          out of it
=========  =============  ===========================================================

Top 91's change text in release 2.0's draw is "the value after 'if (!rst_n)
begin' stuck at 1, in the logic of u_sequencer.rotate_valid". It names the
``if`` of the sequencer's command registers, not the reset value that top 90
of release 1.2 changed, and mutants-6 reads it as above. The edit was
changed to match, by an assignment of 1 after the ``if``.

The scope wrappers were fitted to the present ports, and no rule was
changed beyond what the new ports ask for:

- ``staging_loads`` takes the transpose lane's ``read_enable`` and
  ``read_row`` in place of ``read_half`` and ``read_address``, drops
  ``load_high`` and ``stage_write_swap``, and gives the unpack lanes'
  ``load_data``, ``load_second``, ``load_second_buffer`` and ``load_bypass``
  as free inputs. Its rule is unchanged: an unpack lane loads from staging
  only in the cycle after a staging read.
- ``rotation_slots`` drives the rotation control's step and scale grants,
  which replaced the single block read want and grant. A step is granted
  only on the granted operand's ``want_step`` and never in the cycle after a
  step, and a scale read only on its ``want_scale`` and never with a step.
  These are the rules that the rotation control asserts of its grants, and
  the frame plan keeps them, since it grants steps in frame cycles 0 and 2
  only. The slot rules are unchanged. The lemmas read the job queue by its
  new names, and a job is now 13 bits with the slot in bit 12.
- ``rotation_path`` follows the present ports of the sequencer and the
  transpose lane, with the sequencer's new load commands as compared
  outputs. Its lemmas are unchanged.

A free-input line was added for top 27, the transpose lane alone with the
top's edit, so that each of the two staging proofs shows that it rests on
its rule.

Results
-------

The ten lines were run from commit 896fdf8 with ``python3
scripts/mutant_miter.py MUTANT TOP SCOPE`` and the options of each line,
one thread each and three at a time. Each line had a limit of 40 minutes
(``--seconds 2400``, or 1200 for a sweep, whose whole run may take twice
that), and top 91's lines a limit of 30 minutes (1800 and 900).

=============  ==================  ===================================  ======  ==========================  ======
Mutant         Scope               Rule of the wrapper                  Method  Result                      Time
=============  ==================  ===================================  ======  ==========================  ======
top 27         staging_loads       staging load only after a read       pdr     proved equal                47 s
slice 100      staging_loads       the same                             pdr     proved equal                86 s
top 27         transpose lane      free inputs                          pdr     differs in frame 7          14 s
slice 100      transpose lane      free inputs                          pdr     differs in frame 7          60 s
top 96         rotation_slots      slot, release and grant rules        pdr     lemmas proved               149 s
top 96         rotation_slots      the same, lemmas assumed             sweep   proved equal by the sweep   1 s
top 96         rotation control    free inputs                          pdr     differs in frame 29         11 s
top 91         rotation_path       copied registers only                pdr     lemmas proved               1 s
top 91         rotation_path       the same, lemmas assumed             sweep   proved equal                225 s
top 91         sequencer           free inputs                          pdr     differs in frame 7          1 s
=============  ==================  ===================================  ======  ==========================  ======

Every line gave its expected result. The sweep left top 96's miter output
at the constant 0, and pdr had no logic left to check. For top 91 the sweep
kept 11,203 of the miter's latches, and pdr then proved the output in 36 s
(frame 24). A first run of each line, on the same sources before they were
committed, gave the same results in similar times.

Checks of the harness
---------------------

Three runs on copies outside the repository showed that the proofs above
are not empty:

- With the slot rule taken out of ``rotation_slots`` (a job pushed on any
  slot), pdr found the lemmas false in frame 11.
- ``rotate_valid`` stuck at 0, a change that stops every rotation, differs
  through ``rotation_path`` in frame 29 (83 s, with the sweep).
- Operand A's slots never marked complete differ through
  ``rotation_slots`` in frame 57 (383 s, with the sweep).

These edits are not mutants of the check and are not in the list.

Counts of the check
-------------------

The mutant check was not run again. It knows nothing of proofs made outside
it, so its counts are those of mutants-6: the top catches 27 of 30 and 17 of
20, and the slice 29 of 30 and 19 of 20. With top 14 and 20 from mutants-6,
top 27, 91 and 96 and slice 100 now have proofs in stated scopes on release
2.0's RTL.

What was not run
----------------

- Top 103 and slice 0 were not taken up. Their lines (``top100`` with
  ``rotation_staging``, and ``slice0`` with ``pack_writes``) and the two
  ``slice108`` lines keep release 1.2's keys and were not run on release
  2.0. Slice 108 is not a survivor of release 2.0's draw. Their wrappers were
  not fitted to the present ports, and ``rotation_staging`` still uses the
  rotation control's ports of release 1.2.
- ``python3 scripts/mutant_miter.py all`` was not run, since it takes every
  line of the list, those above included. Nor was ``make mutant-proofs``.
- The reading of top 91's change text is that of mutants-6. It was not
  checked in the check's own netlist.
