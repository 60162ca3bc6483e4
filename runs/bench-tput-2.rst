Bank allocation for the steady-state rate (bench-tput-2)
========================================================

The steady-state window of the workload run read 16.013 cycles a tile at
seed 1 against the goal of 16 (run bench-tput-1), and up to 18.772 at other
seeds. The lost rows were traced, and the bank allocation was changed in two
ways. A scale write that is one cycle ahead of its due cycle now gives way to
a critical operand read or a block read of the rotation, and operand reads
go ahead of the rotation from four rows ahead instead of three. The steady
state reads 16.000 at seed 1.

Cause
-----

A temporary trace of the sequencer's allocation, bound into the testbench
from outside the repository and not kept, sorted each lost row by the state
of its operand stream. A row lost while the stream waits for a staging slot
means that the rotator was late (review item T2). A row lost while the
stream reads a plain tile means that its bank read came late (review item
T7).

====  ======================  ==========================  =======================
Seed  Steady, before          Rows lost, rotator late     Rows lost, plain read
====  ======================  ==========================  =======================
1     16.013                  0                           1
2     16.177                  12                          2
3     16.101                  8                           0
4     16.025                  0                           2
5     16.215                  14                          3
6     16.215                  14                          3
7     16.075                  2                           4
8     16.088                  6                           1
====  ======================  ==========================  =======================

Most of the loss is the rotator's. While both operands read transposed tiles
back to back, the rotator must carry two tiles in 32 cycles, so a block read
that does not get its bank is never made up. A BF16 block's second read needs
a set bank, and a pack write takes that bank in about one cycle of four. An
FP8 block read needs both banks and is followed by a cycle without a block
read, while the data and scale writes of each MXFP8 row group fill two
consecutive cycles. It therefore gets both banks once in four cycles, and an
FP8 tile takes about 32 cycles instead of 16. The trace at seed 6 shows the
FP8 case (``pw`` pack writes by bank, bank 1 first, ``take`` the rotation's
banks, ``ra`` rows ahead of A and B)::

    6832  pw00  take11  ra8/4
    6833  pw00  take00  ra7/3
    6834  pw10  take00  ra10/4
    6835  pw10  take00  ra9/5
    6836  pw00  take11  ra8/4

The one row lost at seed 1 is the case of bench-tput-1, where the rotation
and the two writes of one row group take operand B's bank in three
consecutive cycles.

Fix
---

The scale write of an MXFP8 row group goes one cycle before it is due, so
that a data write on its bank can push it back. When no other write on that
bank falls due in the next cycle, and no other scale write is three or more
cycles old, the pack control now offers that write as spare. The sequencer holds a
spare write for one cycle when a critical operand read or a block read needs
its bank, and it is then written in its due cycle. The second condition was
added after a first version broke the pack row bound at seeds 1 and 3 in the
even-stride window, where the held write pushed the next tile's scale write
into the cycle of a due data write. The sequencer's assertion stopped those
runs.

A held write takes its bank in the next cycle, which no read can take from
it, so a plain read that had one cycle of slack lost its row instead. Operand
reads therefore go ahead of the rotation from four rows ahead. The held
write alone brought the average over seeds 1 to 30 from 16.288 to 16.151 but
read 16.075 at seed 1, and the earlier reads alone made the average worse
(16.456). Together they read 16.000 at seed 1 and 16.120 on average.

Figures
-------

The figures at seed 1 come from the bench (``build/so_top_fn``). Those at
other seeds come from the workload run by hand, with the simulator that
sign-off uses and the same build options.

======================================  ==========  ==========
Figure at seed 1                        before      after
======================================  ==========  ==========
``unpack_cycles_per_tile``              16.013      16.000
``unpack_cycles_per_tile_mixed``        16.358      16.228
``unpack_cycles_per_tile_even_stride``  16.126      16.000
``pack_cycles_per_tile``                32.000      32.000
``transposed_gap_cycles``               34          35
======================================  ==========  ==========

=====  ================  ================  ================
Seed   Steady            Mixed             Even stride
       before, after     before, after     before, after
=====  ================  ================  ================
2      16.177, 16.038    16.996, 16.773    16.241, 16.101
3      16.101, 16.088    16.732, 16.371    16.319, 16.025
4      16.025, 16.280    16.397, 16.228    16.940, 16.570
5      16.215, 16.280    16.384, 16.126    17.283, 16.000
6      16.215, 16.013    16.954, 16.529    16.000, 16.000
7      16.075, 16.000    16.384, 16.610    16.664, 16.190
8      16.088, 16.126    16.306, 16.319    16.215, 16.345
=====  ================  ================  ================

Over seeds 1 to 60 the steady state averages 16.138 against 16.364, its worst
seed reads 16.516 against 18.772, and 15 seeds read 16.000 against 2. The
even-stride window averages 16.214 against 16.483, and the mixed window
16.445 against 16.573. Pack reads 32.000 at every seed.

Other changes simulated
-----------------------

These were run at seeds 1 to 30 and not taken (steady-state averages; 16.288
before any change):

=====================================================  ========  =======
Change                                                 seed 1    average
=====================================================  ========  =======
The rotation ignores the NoC's waiting bank when an    16.000    16.386
early operand read wants the other bank (T7 alone)
Held scale write alone                                 16.075    16.151
Operand reads ahead of the rotation at four rows       16.013    16.456
alone
Held scale write, reads ahead at five rows             16.126    16.266
Held scale write for a block read only when no         16.038    16.154
urgent read wants its bank
Held scale write and a BF16 block's first read on the  16.319    16.139
bank of the next pack write
Held scale write, with eager reads ordered by rows     16.075    16.148
ahead
Held scale write for a block read only when its tile   16.013    16.141
is read next or is being read
Held scale write with the NoC change of T7             16.038    16.195
=====================================================  ========  =======

Remaining losses
----------------

After the change, the rows lost at seeds 1 to 8 are almost all the
rotator's (60 rows waiting for staging, 2 plain). At seeds 4 and 5 one
operand reads transposed tiles back to back while both of its staging slots
are full, so its next job cannot start. The other operand's transposed tile
takes the rotator in that time, and the first operand then waits about 20
cycles. This is the case of review item T2, which stays open.

Verification
------------

Both levels were run through the function checks of sign-off, with
``signoff run SIGNOFF_FILE --only lock,design,bench,coverage,mutants -j 3``
(``build/so_top_fn`` and ``build/so_slice_fn``). Lock is not applicable in
this checkout, because it has no locked limits beside it.

=================  ======================  ======================
Check              pku_top                 pku_slice
=================  ======================  ======================
bench              16 of 16 pass           9 of 9 pass
coverage           lines 100%, branches    lines 100%, branches
                   100%                    100%
mutants, all       27 of 30 (90%)          29 of 30 (96.7%)
mutants, control   17 of 20 (85%)          18 of 20 (90%)
=================  ======================  ======================

The survivors are the nine of the mutants-2 record (15, 20, 27, 90, 93 and
100 at the top, 0, 97 and 108 in the slice), and none lies in the changed
logic. At the top they are a constant bit of the format clamp in
``pku_pkg``, the operand FIFO gate enable of ``pku_me_port`` stuck at 1, a
slice's staging read enable stuck at 1, and three reset values in the
sequencer and rotation control (``rotate_valid``, ``filling``,
``read_valid``). In the slice they are a pack lane word gate enable, the
staging read enable and a pack lane reset stage. ``make units-all`` passed
all nine unit testbenches.

Both levels were then built to GDS (``make gds-top views-slice
BUILD_DIR=build``, 13.5 minutes), and timed with ``signoff run SIGNOFF_FILE
--only timing -j 3`` (``build/so_slice_timing`` and ``build/so_top_timing``).
The slice's RTL did not change, and its figures are those of signoff-5.

Worst slack by mode and corner, in ps. The slice's figures are from
``report.json``. The top's are read from the setup and hold reports of its
run, whose slack check passed (42 of 42 items), as did parasitics,
electrical and corners. Its clocks, sdc, constrained and exceptions checks
had not finished when this record was written, so the run has no
``report.json`` yet and those four are unchecked.

=========  ======  ============================  ======================
Level      Mode    Setup SS / TT / FF            Hold SS / TT / FF
=========  ======  ============================  ======================
pku_slice  func    +3.7 / +77.1 / +117.1         +23.5 / +18.4 / +11.3
pku_slice  shift   +5752.9 / +5829.1 / +5866.4   +23.5 / +18.4 / +11.3
pku_top    func    +11.3 / +150.4 / +217.7       +12.7 / +12.0 / +6.0
pku_top    shift   +134.6 / +383.2 / +524.6      +12.7 / +12.0 / +6.0
=========  ======  ============================  ======================

The slice's worst setup path is still its output margin (``exp_slice[4]``,
+3.7 ps at SS, registers +11.9 ps). The top's worst setup path runs from the
input port ``ptr_in_upd_valid`` into the command unit, and no path of the
sequencer is among the worst reported, so the longer allocation chain did
not reach the top's limit. The top read +22.2 ps setup and +1.7 ps hold by
the flow's timer in run top-pdn-1, and +10.6 ps and +4.4 ps here, where the
timing ECO had nothing to repair.

Not met and not checked
-----------------------

The goal is met at seed 1 with no margin, since 16.000 means that no row
was lost in the window. Seeds 4, 5 and 8 read worse than before (16.280,
16.280 and 16.126 against 16.025, 16.215 and 16.088), and the ordering run's
``transposed_gap_cycles`` reads 35 against 34. The figures at seeds 2 to 60
come from runs by hand outside the bench and were not checked by sign-off.

The end-of-run register check of the workload run (``CB2_STATE`` reads 1
after the mixed window) fails at 5 of seeds 1 to 60 after the change and at
6 before it. It fails at none of the bench's seeds, and it was not
diagnosed.

``make views-slice`` builds nothing, because its rule in the flow's makefile
comes before the list of view files that it names. The first timing run of
the top therefore failed on the missing TT view of the slice. The views were
then built by naming their files, and the timing run was repeated.

The top's timing run had not finished its clocks, sdc, constrained and
exceptions checks when this record was written. No whole sign-off was run,
so equivalence, the netlist simulations, the layout checks, power and IR
drop of the new top were not checked.
