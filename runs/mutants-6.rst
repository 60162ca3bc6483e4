Survivors of the mutant check on release 2.0 (mutants-6)
========================================================

The mutant check of release 2.0's RTL left eight survivors, six at the top
and two in the slice. The RTL has changed since mutants-3 and mutants-5, so
the numbers differ, but the changes are those of the earlier records. Top 14
is the old top 15, top 27 and slice 100 are the staging read enable of the
old top 27 and slice 97, and top 91, 96 and 103 are the old top 90, 93 and
100. Top 20 and slice 0 keep their numbers.

=========  ==================================================================
Mutant     Change, as the check reports it
=========  ==================================================================
top 14     ``rtl/pku_pkg.sv:59``: bit 2 of ``FORMAT_BF16`` inverted in the
           reserved-format clamp of slice 7's transpose lane, so a beat
           format of 5 to 7 converts as 4
top 20     ``rtl/pku_me_port.sv:79``: operand A's skid FIFO clock gate
           enable stuck at 1
top 27     ``rtl/pku_stage_ram.sv:14``: read enable of staging macro 1 of
           slice 2 stuck at 1
slice 100  ``rtl/pku_slice.sv:150``: ``stage_read_valid`` stuck at 1
top 91     ``rtl/pku_sequencer.sv:377``: ``rotate_valid`` loads 1 in every
           cycle, in the reset and out of it
top 96     ``rtl/pku_rotation_control.sv:333``: operand A's ``filling``
           flags are cleared in every cycle outside the reset and kept in it
top 103    ``rtl/pku_rotation_control.sv:200``: ``read_valid[1]`` keeps its
           value while the reset is low
slice 0    ``rtl/pku_pack_lane.sv:182``: word 1's clock gate enable follows
           ``active`` alone, so word 1 also takes the rows that land in
           word 0
=========  ==================================================================

Search for a port difference
----------------------------

Each mutant was written by hand into a copy of the RTL outside the
repository, confined to the instance that the check names (slice 7, slice
2's macro 1, slice 0 or operand A). The twelve runs of the top bench were
run on each copy in the simulator, built as ``scripts/quick_bench.sh``
builds it. A recorder bound to the bench wrote every output port except
``scan_out`` at each rising edge of ``ck_core``, in cycles with valid low as
well as high, and its record was compared with that of the unmutated RTL.
Top 14, 20, 91, 96 and 103 were also run from a start of all ones, the
start that the check gives its mutant runs.

Every run passed on every mutant, and no output differed in any cycle of
any run. A probe on the unmutated RTL then counted how often each change is
reached in the twelve runs (165,810 cycles out of reset), to tell a change
that the runs never reach from one that the design masks.

=========  ================================================  =====================================================
Mutant     Reached in the twelve runs                        What masks it
=========  ================================================  =====================================================
top 14     never, since 0 of slice 7's 18,245 beats carries  The command unit maps the reserved codes to BF16 when
           a format above 4                                  it issues an unpack, so a beat carries 0 to 4.
top 20     120,647 cycles with no row arriving and none      A clock edge on an empty FIFO with no push writes
           held, in which the mutant clocks the FIFO         every register back with its own value.
top 27,    147,637 cycles without a staging read in slice    An unpack lane loads staging data only in the cycle
slice 100  2, which the mutant turns into reads              after a read. All 18,173 of slice 2's staging loads
                                                             came there.
top 91     147,566 cycles in which the rotator loads a       A slice uses the rotator's output only at fixed
           beat that the RTL would not load                  delays after a block read, and the rotator then holds
                                                             that block's beat in either design.
top 96     20,773 cycles with a flag that the mutant has     The flag never held a job back (0 cycles). A job of
           already cleared                                   operand A waits for its slot to be read out, and the
                                                             slot is complete, not filling, by then.
top 103    1 of 18 core resets caught a block read in        The stray block after the reset writes the step 0
           flight (run ``random`` at seed 2)                 entries of its slot, which the next job on the slot
                                                             writes again before the slot is read, and it marks
                                                             no slot complete.
slice 0    17,066 rows landed in slice 0's word 0, and       Rows land in order, so word 1 is written before the
           each also landed in word 1. The workload run      next word 0 row lands. 0 of the 4,617 word 1 bank
           left word 1 unlike the RTL's in 12,880 cycles     writes carried a word that differed from the RTL's.
=========  ================================================  =====================================================

The Lucca-PKU interface page defines two holds that bear on these mutants,
and the bench checks both already. Its section "Handshakes" has a valid
operand, ``noc_out_`` or ``ptr_out_`` item hold its data until the
transfer, and the bench compares the held item in every cycle. Its section
"Circular buffers" has formats 5 to 7 act as BF16, and the ``formats`` run
unpacks buffers of formats 5, 6 and 7, plain and transposed. The
specification says nothing of an operand's data while its valid is low, nor
of what the staging, the rotator or the skid FIFOs hold between operations.
No rule was made up for those, and none would have helped, since no port
differed in those cycles either. No check was added and the bench is
unchanged.

Proofs
------

The proofs of ``tests/cases/mutant_proofs/proofs.txt`` for the format clamp
and the operand FIFO gate were keyed to the new numbers (top 15 became top
14 in the list and in ``scripts/mutant_sources.py``). The operand port
scope ``me_port_credit`` fits the port unit of release 2.0 as it is. The
transpose lane scope ``transpose_lane_formats`` was given the lane's present
ports (``read_enable`` and ``read_row`` in place of ``read_half`` and
``read_address``, and no ``load_high`` or ``stage_write_swap``), and its rule
is unchanged: a beat carries a format of 0 to 4. ``make mutant-proofs`` then
ran the four lines of the list, on 3 threads each, from commit 652b750.

===========  ===========================================  ==================================
Line         Scope and rule                               Result
===========  ===========================================  ==================================
top14_lane   transpose lane, beat format 0 to 4           EQUIVALENT, 3 s
top20_port   operand port, a row arrives only while its   EQUIVALENT, 333 s
             FIFO has room or pops
top14_free   transpose lane alone, free inputs            NOT-EQUIVALENT as expected, 3 s
top20_free   operand port alone, free inputs              NOT-EQUIVALENT as expected, 11 s
===========  ===========================================  ==================================

The run ended with ``mutant-proofs: 0 failed``. Each proof rests on its
rule, since the free-input line finds the mutant.

Counts of the check
-------------------

``signoff run signoff/pku_top.toml --only design,bench -j 4`` and the same
for ``pku_slice`` passed design and bench. The top's twelve runs took 2.8 s
together and the slice's six 2.2 s, against 40 s.

``signoff run signoff/pku_top.toml --only mutants -j 4`` and the same for
``pku_slice`` then ran the check on the unchanged bench. Its survivors are
the eight above. Slice 91 of the same draw, an unpack lane's buffer load,
is caught by the ``stalls`` run.

=======  =======  ==================  ================  ====================  ======
Level    Draw     Caught              Proved by         Survivors             Time
                                      the check
=======  =======  ==================  ================  ====================  ======
top      all      27 of 30 (90%)      1                 14, 20, 27            416 s
top      control  17 of 20 (85%)      2                 91, 96, 103
slice    all      29 of 30 (96.7%)    none              0                     55 s
slice    control  19 of 20 (95%)      none              100
=======  =======  ==================  ================  ====================  ======

Both levels pass the bars of 85% and 70%. The top's counts and survivors
are those of the check's first run on this draw. The slice's control count
rose from 18 to 19 of 20 when the ``stalls`` run took its MXFP4 phase
(commit 9ad4bf7), before this record.

What was not done
-----------------

- Top 91, 96 and 103, slice 0 and the staging read enable were not taken to
  a proof on this RTL. Their lines in
  ``tests/cases/mutant_proofs/miters.txt`` keep the numbers of the earlier
  draw (top90, top93, top100, top27, slice97, slice0) and were not run
  again. Top 96 is the mutant that mutants-5 proved as top 93, on the RTL
  before the frame plan.
- The recorder and the probe ran on copies outside the repository and are
  not part of the project. The readings in the table above are from the
  RTL and these runs, and are not proofs.
