Proofs of the surviving mutants (mutants-3)
===========================================

Nine mutants survive the mutant check at the two levels: 15, 20, 27, 90, 93
and 100 at the top, and 0, 97 and 108 in the slice. Each one changes logic
whose effect the block around it masks, so no run of the testbench can show
it at a port, and no test was added. Each mutant was instead taken to a
proof against the design in a scope small enough to finish, with a wrapper
that gives the scope's inputs the rule that the rest of the block keeps. The
rule of each wrapper is read from the RTL of the neighbour named below and is
not proved itself. Each proved scope was also run with free inputs (the
module alone), and that run found the mutant, so each proof rests on its
rule.

``scripts/mutant_sources.py`` writes the change of the check's
``mutants.csv`` line into a copy of one RTL file. The wrappers and the two
lists of proofs are in ``tests/cases/mutant_proofs/``.

Two methods were used:

- Equivalence check (``tools/mutant_proof.sh PROOF``, every line by
  ``make mutant-proofs``): the reference of the design and wrapper against
  the synthesized mutant, in mode ``reset``. The reset is held for the
  stated cycles and is free after that, so later resets are covered too.
- Miter (``python3 scripts/mutant_miter.py all``, one line by
  ``python3 scripts/mutant_miter.py MUTANT TOP SCOPE ...``): both designs
  flat in one harness that holds the reset low for the stated cycles and
  then asserts that every output of the scope is equal in every step.
  Clocks, clock gates and latches become logic of one global step, every
  register starts at 0 in both designs, as in the check's own proofs, and
  ABC's ``pdr`` proves the assertion at every depth. It was used where the
  equivalence check gave no answer.

Results
-------

Figures are from the runs of this record on the sources of commit 789484a
(scopes and miter) and 7fc0ee6 (equivalence script), on 3 threads for the
equivalence check and one for ``pdr``.

=========  ==============================  ============================================  ==============  ===============================
Mutant     Scope (wrapper)                 Rule of the wrapper                           Method, time    Result
=========  ==============================  ============================================  ==============  ===============================
top 15     transpose lane                  a beat carries a format of 0 to 4, since the  equivalence,    EQUIVALENT, and NOT
           (``transpose_lane_formats``)    command unit issues an unpack with            6 s             EQUIVALENT with free inputs (4 s)
                                           ``unpack_source`` of the stored format
top 20     operand port                    an operand row arrives only while its FIFO    equivalence,    EQUIVALENT, and NOT
           (``me_port_credit``)            holds fewer than five rows or pops in the     341 s           EQUIVALENT with free inputs (22 s)
                                           same cycle, the rule that the FIFO asserts
top 27     transpose lane and both unpack  an unpack lane loads from staging only in     miter, 155 s    proved
           lanes (``staging_loads``)       the cycle after a staging read, as the
                                           sequencer orders them
slice 97   the same                        the same                                      miter, 201 s    proved, and the transpose lane
                                                                                                         alone differs (91 s)
slice 108  pack lane (``pack_lane_rows``)  no row in the cycle after a reset cycle, and  miter, 82 s     proved, and free inputs differ
                                           a landing two cycles after its row with the                   in frame 7
                                           reset high in the two cycles before it
slice 0    pack control, pack lane and     two pack operations in flight with pack       miter, 2400 s   no answer (frame 31 reached)
           bank schedule of slice 0        formats, rows only while the port is ready,
           (``pack_writes``)               the sequencer's and slice's command
                                           registers
top 93     top, slices as black boxes      none                                          equivalence,    no answer
                                                                                         728 s
top 90     none                                                                                          open
top 100    none                                                                                          open
=========  ==============================  ============================================  ==============  ===============================

The slice's mutant 97 ties the slice's ``stage_read_valid`` to 1, and that
register's only load is the read enable of the two staging macros, so the
scope takes the same change at the transpose lane's port. The check's top
mutant 27 ties only macro 1 of slice 2. Both read the staging macro model
as logic. Mutants 15, 20 and 27 of the top lie in the slice RTL or the
operand port, so the scope is the same module as at its own level.

Counts of the check
-------------------

The check knows nothing of proofs made outside it, so its counts are
unchanged. The runs after this work were
``signoff run signoff/pku_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_top_mut``
and the same for ``pku_slice`` (``build/so_slice_mut``). Both passed
design, bench, coverage and mutants, with the same survivors as before.

========  =======  ========  ==========  ===========  ===========  ==========
Level     Draw     Caught    Proved by   Survivors    Proved here  Still open
                             the check
========  =======  ========  ==========  ===========  ===========  ==========
top       all      27 of 30  none        15, 20, 27   15, 20, 27   none
top       control  17 of 20  96, 99      90, 93, 100  none         90, 93, 100
slice     all      29 of 30  none        0            none         0
slice     control  18 of 20  none        97, 108      97, 108      none
========  =======  ========  ==========  ===========  ===========  ==========

The top bench's twelve runs took 2.9 s together (1.75 s for the slice's
six), against 40 s.

What gave no answer
-------------------

- The equivalence check on the whole slice for mutants 97 and 108, with the
  same rules as above, and on the pack lane alone for 108, ran out of its
  budget (529 s, 842 s and 632 s). Its search pairs registers that hold
  equal values, while these mutants leave a register different until it is
  written again (``no relation between the registers was found``). The
  first slice run for 108 showed a difference at a bank's write data pin,
  because that wrapper still let a landing follow a one-cycle reset. That
  wrapper and the slice wrapper for 97 were dropped for the smaller scopes.
- Slice 0: ``pdr`` reached frame 28 in 900 s and frame 31 (15 clock cycles)
  in 2400 s, with no difference and no proof. A bounded search (``bmc3``)
  reached frame 20 with no difference and was stopped. A pack operation takes 32
  rows and up to 8 cycles more, so these depths cover only the first words
  of a tile. A first version of the wrapper, without the issue and ready
  rules, gave a difference in frame 21. That trace was not read.
- Top 93 on the top with the slices as black boxes: no relation found in
  728 s. The mutant keeps operand A's ``filling`` flag for one cycle after a
  job starts, and the command unit's limit of two transposed operations per
  operand is what keeps a job off a slot that is still filling.

Open
----

- Slice 0, top 93: listed in the proof lists as misses. ``make
  mutant-proofs`` and ``python3 scripts/mutant_miter.py all`` therefore
  fail until they are proved.
- Top 90 (``rotate_valid`` resets to 1) and top 100 (``read_valid[1]`` loses
  its reset) give one rotator beat, and for 100 with a stale FP8 job also
  two staging writes, in the first cycles after a reset. Read from the RTL,
  the beat lands in ``receive_beat`` and ``first_beat`` of every slice, a
  real block writes both again before the staging write that reads them,
  and the stray staging writes come before any operation can be issued. No
  scope holding the sequencer, the rotator and a slice's staging path was
  tried.
- The specification does not say what the rotator or the staging hold
  before the first operation, and the changes of all nine mutants stay
  inside the block, so none of them can be caught by a check at the ports.
