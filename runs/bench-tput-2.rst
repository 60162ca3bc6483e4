Bank allocation for the steady-state rate (bench-tput-2)
========================================================

The steady-state window of the workload run still reads 16.013 cycles a tile
at seed 1 against the goal of 16, and 16.025 to 16.215 at seeds 2 to 8. The
lost rows were traced at all eight seeds, and five changes of the bank
allocation were simulated. None of them brought seed 1 to 16 without losing
rows at other seeds, so the RTL is unchanged and the goal stays pending.

Cause
-----

A temporary trace of the sequencer's allocation, bound into the testbench
from outside the repository and not kept, sorted each lost row by the state
of its operand stream. A row lost while the stream waits for a staging slot
means that the rotator was late (review item T2). A row lost while the
stream reads a plain tile means that its bank read came late (review item
T7).

====  ==========  ====================  ===================
Seed  Steady      Rows lost, rotator    Rows lost, plain
                  late                  read late
====  ==========  ====================  ===================
1     16.013      0                     1
2     16.177      12                    2
3     16.101      8                     0
4     16.025      0                     2
5     16.215      14                    3
6     16.215      14                    3
7     16.075      2                     4
8     16.088      6                     1
====  ==========  ====================  ===================

Most of the loss is the rotator's. While both operands read transposed tiles
back to back, the rotator must carry two tiles in 32 cycles, so a block read
that does not get its bank is never made up. A BF16 block's second read needs
a set bank, and a pack write takes that bank in about one cycle of four. An
FP8 block read needs both banks, is followed by a cycle without a block read,
and the data and scale writes of each MXFP8 row group fill the next two
cycles, so it gets both banks once in four cycles and an FP8 tile takes about
32 cycles instead of 16. The trace at seed 6 shows the FP8 case (``pw`` pack
writes by bank, bank 1 first, ``take`` the rotation's banks, ``ra`` rows
ahead of A and B)::

    6832  pw00  take11  ra8/4
    6833  pw00  take00  ra7/3
    6834  pw10  take00  ra10/4
    6835  pw10  take00  ra9/5
    6836  pw00  take11  ra8/4

The one row lost at seed 1 is the case of bench-tput-1. The rotation takes
operand B's bank for its free first read, because the NoC waits on the other
bank, although operand A's early read takes that bank before the NoC does.

Changes tried
-------------

Each change was simulated on a copy of the RTL in the worktree and the
workload run was made by hand at seeds 1 to 8. Every run passed its checks,
the pack row bound included, apart from the end-of-run register check noted
below.

- **NoC hint** (T7). The rotation follows the NoC's waiting bank only when no
  early operand read wants the other bank.
- **Held scale write** (T2). A scale write that is one cycle ahead of its due
  cycle is held for one cycle when a critical operand read or a block read
  needs its bank. It is held only while no other write on that bank falls
  due in the next cycle and no other scale write is at age 3, because the
  held write then pushes that one into a cycle with a data write. A first
  version without the second condition broke the pack row bound at seeds 1
  and 3 in the even-stride window, and the sequencer's assertion stopped the
  run.
- **Held, not before urgent reads**. As above, but a block read does not
  hold a scale write whose bank an urgent operand read wants.
- **Held with pack look-ahead**. The held scale write together with a BF16
  block's free first read placed on the bank that a pack write will take in
  the next cycle, so that the second read avoids it.
- **Held with the NoC hint**. The first two changes together.

Steady-state figures by seed (cycles a tile, pack 32.000 in every run):

=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Variant                        1       2       3       4       5       6       7       8       mean
=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
RTL as on main                 16.013  16.177  16.101  16.025  16.215  16.215  16.075  16.088  16.114
NoC hint                       16.000  16.371  16.241  16.306  16.215  16.126  16.898  16.088  16.281
Held scale write               16.075  16.151  16.126  16.126  16.215  16.038  16.164  16.063  16.120
Held, not before urgent reads  16.038  16.075  16.164  16.151  16.543  16.038  16.267  16.164  16.180
Held with pack look-ahead      16.319  16.063  16.101  16.088  16.038  16.075  16.013  16.088  16.098
Held with the NoC hint         16.038  16.164  16.267  16.215  16.000  16.050  16.164  16.075  16.122
=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======

Figures at seed 1, the bench's seed:

=============================  ==========  ===========  ===========
Variant                        steady      mixed        even stride
=============================  ==========  ===========  ===========
RTL as on main                 16.013      16.358       16.126
NoC hint                       16.000      16.358       16.543
Held scale write               16.075      16.371       16.038
Held, not before urgent reads  16.038      16.384       16.254
Held with pack look-ahead      16.319      16.463       16.215
Held with the NoC hint         16.038      16.529       16.025
=============================  ==========  ===========  ===========

The NoC hint alone removes the row at seed 1 and meets the goal there, but it
moves the rotation's first reads, and at seeds 2, 3, 4 and 7 the rotator then
runs late (158 rows lost to it over the eight seeds, against 56). It was not
taken, because it passes the bench's seed while the rate at the other seeds
falls. The held scale write cuts the rows lost to the rotator from 56 to 20,
but the held write takes its bank in the next cycle from plain reads, whose
losses rise from 16 to 53 rows, so the rate does not improve. It also brought
the even-stride window to between 16.000 and 16.556 at every seed, against
16.000 to 17.283 on main. A held write costs the plain reads a cycle that
they need because an urgent read cannot wait, and excluding those cases
brought the rotator's losses back (69 rows).

Every variant moves the loss between the rotator and the plain reads rather
than removing it, because in the cycles where the rotator, the plain reads
and the MXFP8 writes meet, none of them has a cycle to spare. A fix needs
slack that the allocation can use, for example a fourth lane buffer for each
operand, so that a plain read can give way for a cycle, or an FP8 block read
that does not need both banks in one cycle. Both change the datapath, and
neither was tried.

Verification
------------

``signoff run signoff/pku_top.toml --only lock,design,bench -j 3 --out
build/so_top_bench`` on this branch, with the RTL unchanged::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 30 s
    figures: ... bench_unpack_cycles_per_tile=16.013 ...
             bench_unpack_cycles_per_tile_even_stride=16.126 ...

Because no RTL change is taken in, coverage, mutants, the unit tests, the
flow and timing sign-off were not run for this record.

Not met and not checked
-----------------------

The goal ``bench_unpack_cycles_per_tile`` at most 16 is still missed and
stays pending. The figures at seeds 2 to 8 and of the variants come from
runs by hand of the workload run, outside the bench, with the simulator that
sign-off uses, and were not checked by sign-off. The end-of-run check of the
workload run at seed 6 on main (``CB2_STATE`` reads 1 after the run) still
fails, and the held write with the NoC hint failed the same check at seed 5.
That was not diagnosed. The variants were not synthesized, so their timing is
unknown.
