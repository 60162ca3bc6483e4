Proofs of the four open mutants (mutants-5)
===========================================

After mutants-3, four survivors of the mutant check were neither killed nor
proved: top 90, 93 and 100 in the sequencer and its rotation control, and
slice 0 in a pack lane. This run looked for a test at the ports first and
then took each mutant to a proof in a smaller scope. The run name mutants-4
is already taken by the mutant run of the route-1 record, so this record is
mutants-5.

=========  ==============================================================
Mutant     Change, as the check reports it
=========  ==============================================================
top 90     ``rtl/pku_sequencer.sv:437``: the reset value of
           ``u_sequencer.rotate_valid`` stuck at 1
top 93     ``rtl/pku_rotation_control.sv:438``: ``filling[0] <= '0``
           inverted, so operand A's filling flags are cleared in every cycle
           outside the reset and kept in it
top 100    ``rtl/pku_rotation_control.sv:279``: the reset of
           ``read_valid[1]`` stuck at 0, so the flag holds its value while
           the reset is low
slice 0    ``rtl/pku_pack_lane.sv:182``: word 1's clock gate enable follows
           ``active`` alone
=========  ==============================================================

No test
-------

Read from the RTL, none of the four can change a port in a run that keeps
the interface, so no test was added and the bench is unchanged. These
readings are not proofs, and only top 93's is proved below. No new run was
written or simulated with a mutant applied.

- Top 90 loads one beat into the rotator in the first cycle after a reset,
  and it lands in every slice's receive register two cycles later. A slice
  reads that register only in the cycle after a rotator beat of its own
  block, so the stray beat is overwritten before any read. A transposed
  unpack held from the first cycle after the reset passes the command
  unit's queue and the rotation's read pipeline before its first beat, so
  it comes later than the stray one.
- Top 100 holds ``read_valid[1]`` through a reset that comes in the middle
  of a rotation. After the reset it sends one block, with the format of the
  job that the reset cut, through the rotator into each slice's staging, at
  the step 0 entries of that job's operand and slot. Those entries are
  written again by step 0 of the next job on the slot, and the slot is read
  only after that job's last write. The reset of 40 cycles that the
  interface asks for has by then cleared the block's last flag, so the stray
  block marks no slot complete.
- Top 93 frees operand A's staging slot for a new job one cycle after the
  slot's job starts. The command unit keeps at most two transposed
  operations of an operand in flight, and the operand stream gives them
  alternate slots, so a queued job never names a slot that is still
  filling. Two transposed operations per operand released together, which
  the ordering run already issues, reach no such job.
- Slice 0 lets a landing in word 0 change word 1. Rows land in order, so
  the word held in word 1 is complete before the next row lands in word 0, and with
  four lanes its write is never delayed. Word 1 then takes no bank write
  until its next first row has landed and cleared it.

Method
------

Each mutant was taken to ``scripts/mutant_miter.py``, whose miter holds
both designs flat from a start of zeros, holds the reset low for four cycles
and leaves it free after that. Two changes made these proofs possible:

- A wrapper output named ``lemma_*`` is a property of the scope. It is
  proved on the design alone (``--lemma``, expected result ``holds`` in
  ``tests/cases/mutant_proofs/miters.txt``), and the miter then assumes it
  for the design's copy. Each lemma is a fact about the design, so the
  assumption removes no trace of the design.
- With ``--sweep`` (method ``sweep`` in the list), ABC's ``scorr`` first
  merges by induction every signal pair that stays equal under the
  assumptions, and ``pdr`` gets what remains. A miter whose output the sweep
  leaves at the constant 0 is proved. The sweep is slow on a scope that
  holds a staging macro, so the other lines keep ``pdr`` alone.

Each proved scope was also run as the mutated module alone with free inputs,
and that run found the mutant, so each proof rests on its rule.

Results
-------

Figures are from this run on the sources of commit b552aa4 (top 93) and
73705a0 (the others), one thread for each proof. The lemma of top 93 was
proved by pdr alone, before the sweep was added to the script.

=========  ===============================  ===========================================  ================  ===============================
Mutant     Scope (wrapper)                  Rule of the wrapper                          Method, time      Result
=========  ===============================  ===========================================  ================  ===============================
top 93     rotation control                 a job is pushed only onto a staging slot     lemma, pdr        proved, and the rotation
           (``rotation_slots``)             that its operand has released, a slot is     504 s, then       control alone differs in
                                            released only while it is complete, and a    miter, sweep      frame 27 (6 s)
                                            block read is granted only on the            under 1 s
                                            rotation's want
top 90     sequencer, the top's rotator,    none beyond the copied registers, with the   lemma, pdr 1 s,   no answer (frame 38), and the
           one slice's command registers    slice number free                            then miter,       sequencer alone differs in
           and transpose lane, compared                                                  sweep 6 min and   frame 7 (4 s)
           at the staging macro pins                                                     pdr 1800 s
           (``rotation_path``)
top 100    rotation control, the            the slot rules of top 93, staging read only  lemma, pdr        no answer (frame 55), so the
           sequencer's and the slice's      of a complete slot and released with its     2400 s            miter was not run. The
           command registers, rotator and   last row pair, and every reset at least                        rotation control alone differs
           one slice's transpose lane with  seven cycles long                                              in frame 13 (2 s)
           staging (``rotation_staging``)
slice 0    pack control, pack lane and      as in mutants-3                              lemma, pdr        no answer (frames 62 and 78),
           bank schedule of slice 0                                                      1200 s, then      so the miter was not run
           (``pack_writes``)                                                             sweep and pdr
                                                                                         2400 s
=========  ===============================  ===========================================  ================  ===============================

The lemmas of each scope are these, each read from the RTL of the scope:

- ``rotation_slots``: a queued job of operand A never names a slot that is
  still filling, two queued jobs name different slots, and only a held slot
  fills.
- ``rotation_path``: a slice reads its receive register only in the cycle
  after a rotator beat, and writes the second half of a block to staging
  only in the cycle after the first.
- ``rotation_staging``: the two of ``rotation_path``, and a slot is read
  from staging only after this slice's step 0 entries of the slot were
  written since the reset.
- ``pack_writes``: word 1 goes to its bank only while no row has landed in
  word 0 since word 1's own first row.

To see the lemma run fail, the slot rule was taken out of a copy of
``rotation_slots`` and the lemmas of that copy were run: pdr found them
false in frame 11. Two miter lines of mutants-3 were run again after the
script's changes: slice 108 was proved in 54 s with the sweep in front of
pdr, and top 27 in 153 s with pdr alone. The sweep of the slice 97 line had
not finished after 14 minutes and was stopped, which is why the sweep is a
choice of each line. The slice 97 line itself was not run again.

What gave no answer
-------------------

- Top 90 and top 93 straight from their rule, with no lemma: top 90 with
  the staging macros inside the scope reached frame 24 in 2400 s, and top 93
  frame 40 in 1200 s. Top 93 with its lemmas assumed but pdr alone reached
  frame 40 in 2400 s. The sweep then proved it at once.
- Top 90 with its lemma assumed. The sweep took about 6 minutes and merged
  little, because after the stray beat the rotator's 1,024-bit stage and
  output registers and the slice's receive registers differ until the next
  beat. pdr has to learn their equality under the valid flags bit by bit,
  and it reached frame 38 in 1800 s.
- The lemma of ``rotation_staging`` (top 100). It holds only through the
  order of a job's steps, from step 0 to the last write that marks the slot
  complete, and pdr reached frame 55 in 2400 s.
- The lemma of ``pack_writes`` (slice 0). It rests on the bank order of the
  pack control's four write channels across two operations in flight, and
  pdr reached frame 62 in 1200 s, and frame 78 in 2400 s behind the
  sweep.

Counts of the check
-------------------

The check knows nothing of these proofs, and the bench did not change, so
its counts are those of mutants-3. The runs were
``signoff run signoff/pku_top.toml --only lock,design,bench,coverage,mutants -j 1 --out build/so_top_mut``
and the same for ``pku_slice`` (``build/so_slice_mut``). Both passed design,
bench, coverage and mutants. The bench figures are those of
``runs/signoff.csv`` (unpack 16.000 cycles a tile, pack 32).

========  =======  ========  ==========  ===========  ===============  ==========
Level     Draw     Caught    Proved by   Survivors    Proved in        Still open
                             the check                mutants-3 or -5
========  =======  ========  ==========  ===========  ===============  ==========
top       all      27 of 30  none        15, 20, 27   15, 20, 27       none
top       control  17 of 20  96, 99      90, 93, 100  93               90, 100
slice     all      29 of 30  none        0            none             0
slice     control  18 of 20  none        97, 108      97, 108          none
========  =======  ========  ==========  ===========  ===============  ==========

The check's mutants step took 1820 s for the top and 327 s for the slice on
one thread.

Open
----

- Top 90, top 100 and slice 0 stay open and are listed in
  ``tests/cases/mutant_proofs/miters.txt`` as misses, so ``python3
  scripts/mutant_miter.py all`` fails until they are proved.
- ``make mutant-proofs`` was run on the merged list, which no longer holds
  the undecided line for top 93. All four lines passed (top 15 and 20
  equivalent in 6 s and 350 s, and their free-input lines found the
  difference in 5 s and 20 s), so it now ends with ``mutant-proofs: 0
  failed``. The whole miter list was not run again.
