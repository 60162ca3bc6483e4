Sustained rate over many windows (bench-windows-1)
==================================================

The workload run measured the steady state in one 640-cycle window at one
seed, and that window read 16.000 cycles a tile at the bench's seed. It now
measures 16 steady windows, 4 even-stride windows and 4 mixed windows. Each
window draws its own mix from its own fixed seed, and each family reports
its worst window as its figure. On the RTL of commit 50237b3 the worst steady
window reads 19.069 cycles a tile against the goal of 16, so the goal is
missed. The loss grows with the share of transposed tiles.

Windows
-------

A steady window configures four buffers, fills every source slot through
the NoC, starts the three streams and measures 640 cycles once each stream
has moved 64 rows. Operand A has its own source (cb0), operand B has its own
(cb1), and cb2 is shared by both operands or lent to one at a time. Each
source takes BF16, FP8 E4M3, FP8 E5M2, MXFP4 or MXFP8 (read as E4M3), in
either layout, and the pack destination (cb3) is MXFP8 of depth 32 in either
layout with a stride of 9, or 10 in the even-stride windows. Freed source
slots are pushed again without new NoC writes, so every tile holds its
credit before its operation is due. Each operation is transposed at random
with the window's share, which runs evenly from 0% in the first window of a
family to 100% in the last.

The run fails when a stream of a steady window waits for credit, when a
buffer register is written inside the window or when an operand ready is low
in it. A figure above 16 does not fail the run, because sign-off judges it
against the goal. The mixed windows keep the traffic of the former mixed
window (NoC-fed tiles on cb2, which turns from a source of A to one of B and
then to a pack destination), with formats, layouts and the transposed share
drawn in the same way.

At seed 1, which sign-off runs, the window seeds are 1 to 16 (steady), 101
to 104 (even stride) and 201 to 204 (mixed). Every other run seed moves them
by 1000, so that a seed sweep sees new mixes. Sign-off takes the activity
window of power (``steady_start_ns``, ``steady_end_ns``) from the worst steady
window.

Figures at seed 1
-----------------

Every window packed at 32.000 cycles a tile. In the tables, the sources are
given as A, B and the shared cb2, and "either" means that cb2 is lent to one
operand at a time.

======  ====  ======  ==========  ===============  ===============  ======================  =========
Window  Seed  Unpack  Transposed  A (cb0)          B (cb1)          cb2                     Pack
======  ====  ======  ==========  ===============  ===============  ======================  =========
0       1     16.000  0%          E5M2 faces       E5M2 row-major   BF16 row-major, either  row-major
1       2     16.000  7%          E5M2 row-major   MXFP4 faces      MXFP8 faces, both       row-major
2       3     16.000  13%         E5M2 row-major   E4M3 faces       MXFP4 faces, either     row-major
3       4     16.000  20%         MXFP8 faces      MXFP8 row-major  BF16 row-major, either  row-major
4       5     16.000  27%         MXFP4 row-major  MXFP4 faces      MXFP8 faces, either     faces
5       6     16.013  33%         E5M2 row-major   MXFP4 faces      BF16 faces, both        faces
6       7     16.280  40%         MXFP4 row-major  BF16 faces       MXFP8 faces, either     row-major
7       8     16.610  47%         BF16 row-major   BF16 row-major   E4M3 row-major, either  row-major
8       9     16.215  53%         MXFP4 faces      E5M2 faces       E5M2 faces, either      faces
9       10    17.415  60%         BF16 faces       MXFP8 faces      BF16 row-major, both    row-major
10      11    17.297  67%         E5M2 faces       MXFP8 faces      BF16 faces, both        faces
11      12    18.012  73%         E4M3 row-major   MXFP4 faces      BF16 row-major, either  faces
12      13    16.898  80%         E4M3 faces       BF16 faces       BF16 row-major, both    row-major
13      14    16.842  87%         E4M3 row-major   E4M3 row-major   MXFP8 faces, either     faces
14      15    19.069  93%         MXFP4 faces      MXFP4 row-major  E4M3 row-major, either  row-major
15      16    18.351  100%        BF16 faces       E4M3 row-major   E5M2 row-major, both    faces
======  ====  ======  ==========  ===============  ===============  ======================  =========

Even-stride windows (pack stride 10):

======  ====  ======  ==========  ===============  ===============  =======================  =========
Window  Seed  Unpack  Transposed  A (cb0)          B (cb1)          cb2                      Pack
======  ====  ======  ==========  ===============  ===============  =======================  =========
0       101   16.000  0%          MXFP8 row-major  E5M2 row-major   MXFP4 faces, either      row-major
1       102   16.000  33%         E4M3 row-major   MXFP8 row-major  MXFP8 faces, either      faces
2       103   16.610  67%         E5M2 faces       MXFP8 faces      E4M3 faces, either       row-major
3       104   18.286  100%        MXFP8 faces      E5M2 row-major   MXFP8 row-major, either  row-major
======  ====  ======  ==========  ===============  ===============  =======================  =========

Mixed windows (cb2 serves A, then B, then takes packs):

======  ====  ======  ==========  ===============  ==============  =============================================
Window  Seed  Unpack  Transposed  A (cb0)          B (cb1)         cb2 phases
======  ====  ======  ==========  ===============  ==============  =============================================
0       201   16.000  0%          MXFP4 row-major  MXFP8 faces     BF16 faces, MXFP4 faces, MXFP8 row-major
1       202   16.038  33%         E5M2 faces       BF16 row-major  E4M3 faces, BF16 faces, E5M2 row-major
2       203   16.293  67%         E5M2 row-major   E4M3 row-major  MXFP4 row-major, MXFP4 row-major, MXFP8 faces
3       204   21.179  100%        MXFP4 faces      MXFP4 faces     MXFP4 faces, E4M3 faces, MXFP8 row-major
======  ====  ======  ==========  ===============  ==============  =============================================

=================  =======  ======  ======  ==========
Family             Worst    Mean    Best    Pack worst
=================  =======  ======  ======  ==========
Steady             19.069   16.813  16.000  32.000
Even stride        18.286   16.724  16.000  32.000
Mixed              21.179   17.377  16.000  32.000
=================  =======  ======  ======  ==========

The workload run passed at run seeds 1 to 40. None of their 800 steady and
even-stride windows waited for credit, and in none of them did
``ptr_in_op_ready`` hold an operation back. The steady windows average 16.00
at 0% transposed, 16.59 at 60% and 18.96 at 100%, and the worst steady window
of a run reads 18.221 to 21.201 (mean 19.124). A trial at seed 1 that kept at
most two transposed operations in flight on each operand read about the same
(worst steady window 18.963), so the loss does not come from how the bench
issues operations. The loss grows with the transposed share, as in review
item T2 (open), where a transposed tile holds the rotator ahead of the other
operand's tile. The lost rows of these windows were not traced.

Checks
------

A temporary edit stopped the refills at the start of steady window 5. The run
failed with ``ERROR [35551] steady 5: streams waited for credit in the window
(A 521, B 519, pack 0 cycles)``. Two more temporary edits, a rewrite of
``CB0_BASE`` in window 2 and ready drops in window 3, failed the run with
``1 buffer register writes in the window`` and ``an operand ready was low in
236 cycles of the window``. The edits were removed.

The eleven runs of ``scripts/seed_regression.sh`` at seed 1 pass, and the
ten other than workload print the same log as before the change. The bench
check of sign-off (``signoff run signoff/pku_top.toml --only bench -j 2``)
passed 16 of 16 items in 25 s, and its figures match those above.

On the RTL of release 1.1 (commit 7b9597b) the workload run now fails at 12
of seeds 1 to 500, each time on the check of ``CB2_STATE`` at the end of a
mixed window (review item T8). The single mixed window failed at 38 of them
(run seeds-1). Only 2 of the 39 workload cases of
``tests/cases/seed_cases.txt`` still failed there, so that file now lists the
12 new seeds (14, 25, 42, 80, 97, 171, 231, 287, 296, 324, 362 and 486). On
release 1.1 these 12 cases fail and the 10 cases of the other runs pass, and
on the present RTL all 22 pass.

The workload run now takes 2.96 s in Verilator (the bench of
``scripts/seed_regression.sh``) against 0.41 s, and 1.57 s in sign-off's
build. The time budget of the bench (40 s) is kept.

Not met and not checked
-----------------------

The goal of 16 cycles a tile is missed by the worst steady window (19.069),
and the goals check of sign-off was not run. No RTL change was tried. The
power and IR-drop checks, which read the activity window, were not run with
the new window. A run seed now finds the fault of review item T8 less often
than before (12 against 38 of 500 seeds on release 1.1), probably because
each mixed window draws its own formats where the single window always used
the same ones. This was not examined further.
