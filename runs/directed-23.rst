Directed runs of the command and NoC units' ordering rules (directed-23)
=========================================================================

The RTL of release 2.2 breaks four rules of the interface page, and no run of
the testbench failed on any of them except the 4-write case of ``conf_count``.
This run adds directed cases for each of them, written from the interface
page and the specification. Each new case fails on release 2.2's RTL and
passes on the mended RTL of main commit 1660b3f. The bench is built at
``PACK_LANES`` 4 only, so no case ran at 2 lanes.

Cases
-----

``conf_count`` (``make conf-count``) gains two cases. A push of ``cb1`` is
held behind five NoC reads that a low ``noc_out_ready`` stalls, and 8 writes
of ``CB1_CONF`` land while it waits. In the second case a pop of ``cb2``
(pushed to 2 tiles first) is queued behind the held push while 4 writes of
``CB2_CONF`` land. Both updates were taken before ``cfg_req`` of the first
write rose, so the section "Circular buffers" of the interface page requires
the clear to remove them, and each buffer must read back empty.

``conf_clear_issue`` holds a pack operation on ``cb0`` at depth 0 with its 32
rows offered, and 300 + k cycles later writes ``CB0_CONF`` with depth 2. The
pack then issues after the clear, so it must take slot 0 and leave the write
slot at 1, and a second pack must take slot 1. Each point checks
``CB0_STATE`` after the first pack and reads beat 0 of both slots after the
second. The register write is tied to ``ck_cfg``, whose edges step by two
frame cycles, so each of the 16 points also releases ``rst_core_n`` k mod 4
cycles late. The run logs the frame cycle of the ``ck_cfg`` edge that samples
``cfg_req``, and it fails unless all four frame cycles are reached.

``noc_config`` writes tile 0 of ``cb0`` (BF16, depth 2, stride 16) at a high
base and again with other data at a low base. Behind five stalled reads of
``cb1`` it queues one request of ``cb0`` and writes a register of ``cb0`` 200
cycles after that request was taken. The request was taken before
``cfg_req`` rose, so the section "Registers" of the interface page requires
the old setting. The cases are a read of beat 17 across a ``CB0_BASE`` write
to the high base, a write beat 17 across the same write (a push then makes
the block write the partial word, and word 4 is read at both bases), and
reads of tile 1 beat 17 across ``CB0_CONF`` writes that change the format to
FP8, the layout to faces and the stride to 24.

``op_streams`` has three cases. Case a offers six unpacks to A on an empty
``cb0`` (BF16, depth 8), the fourth transposed, and then six packs into
``cb0``. Case b pushes eight tiles into ``cb0`` and ``cb1``, holds
``me_srca_ready`` low and offers eight unpacks to A, then six to B. Both fail
on a time-out that names the operation held at the port. Case c unpacks
``cb0`` (depth 8) on both operands and packs MXFP8 into ``cb2`` (depth 8,
stride 10). It keeps eight unpacks on each operand and three packs
outstanding, and it answers each event with an operation of its stream and a
push or pop. Over a 640-cycle window it fails when pack takes more than 32
cycles a tile, the figure of the specification's section "Sustained rate".

Results
-------

The case files expect a pass. On release 2.2's RTL (``make conf-count`` and
``make directed``, testbench of commit 7860574)::

    ERROR [2518] conf count, 4 writes CB1_STATE: register 0x28 expected 00000000, seen 00000001
    ERROR [4848] conf count, 8 writes CB1_STATE: register 0x28 expected 00000000, seen 00000001
    ERROR [6218] conf count, pop behind the held push, 4 writes CB2_STATE: register 0x38 expected 00000000, seen 0000003f

    [870] conf clear 0: reset released 0 cycles late, write sampled in frame cycle 3, write slot 0 after the first pack
    ERROR [870] conf clear 0: CB0_STATE after the first pack expected 00010001, seen 00000001
    ERROR [928] noc_out cb0 tile 0 beat 0 byte 0: expected a3, seen f2
    [14100] conf clear: write sampled in frame cycle 0 at 4 points, 4 failed
    [14100] conf clear: write sampled in frame cycle 3 at 5 points, 3 failed

    ERROR [1262] noc_out cb0 tile 0 beat 17 byte 0: expected be, seen f7
    ERROR [2252] noc_out cb0 tile 1 beat 17 byte 0: expected c5, seen 52

    ERROR [3348] op_streams a, six unpacks of cb0 ahead of six packs into it: timed out after 3000 cycles,
      ptr_in_op_ready low for the last 2997 with an unpack to A offered (taken A 4 of 6, B 0 of 0, pack 0 of 6; ...)
    ERROR [6509] op_streams b, six unpacks to B behind eight to A with me_srca_ready low: timed out after 2000 cycles,
      ptr_in_op_ready low for the last 1986 with an unpack to B offered (taken A 8 of 8, B 0 of 6, pack 0 of 0; ...)
    ERROR [8841] op_streams c, pack rate with eight unpacks on each operand and three packs: pack takes 49.709 cycles a tile, above 32 at 4 lanes

The RTL of main commit 1660b3f was copied into the build folder and run with
``RTL_DIR`` pointing at the copy. Every run passes there, and case c reads::

    [4438] op_streams c, pack rate with eight unpacks on each operand and three packs: unpack 18.028, pack 32.000 cycles a tile

================================  ===========================================  ===================
Run, seed, case                   Release 2.2                                  Commit 1660b3f
================================  ===========================================  ===================
conf_count 1, 0, 3 and 5 writes   pass                                         pass
conf_count 1, 4 and 8 writes      occupancy 1 where 0 is required              pass
conf_count 1, pop behind push     ``CB2_STATE`` occupancy 63 where 0           pass
conf_clear_issue 1                7 of 16 points fail (frame cycles 0 and 3)   pass, 16 of 16
conf_clear_issue 2                7 of 16 points fail (frame cycles 0, 2, 3)   pass, 16 of 16
noc_config 1 and 2                all five cases use the new setting           pass
op_streams 1, case a              hangs, 4 of 6 unpacks and no pack taken      pass
op_streams 1, case b              hangs, B's first unpack held at the port     pass
op_streams 1, case c              pack 49.709, unpack 18.286 cycles a tile     pack 32.000
seed cases (22 runs)              22 passed                                    22 passed
================================  ===========================================  ===================

In the seed cases both RTLs read 16.000 and 32.000 cycles a tile in all 12
``workload`` windows.

Case c first also failed when unpack took more than 16 cycles a tile. The
mended RTL read 18.028 there, and the limit was dropped as a fault of the
test. The two operands share ``cb0``'s eight tiles with four operations in
flight each, so the tile of a stream's fifth operation gets its credit only
from the push that answers its last reader's event. That breaks the first
condition of the steady state. With ``cb0`` at depth 16 the mended RTL reads
16.000 and 32.000 in a trial that was not kept, and so does release 2.2, so
only depth 8 shows the pack fault. Case c's figure depends on the order in which the master offers its
operations. A master that offers A, B and pack in turn kept release 2.2 at
32.000, so the run keeps the order that answers each event at once.

Cases of the design review of release 2.3
-----------------------------------------

Two more cases check the rules that the design review of release 2.3 (cases
D1 and D4 of the review table) turned on. ``make directed-cases`` runs the
clear case's run on a copy of the RTL with its patch from ``tests/cases`` and
expects a failure there, and runs it again on ``rtl/`` and expects a pass.

Case d of ``op_streams`` sets ``cb0`` to BF16 with depth 16 and nine tiles
pushed, ``cb1`` to FP8 E4M3 with depth 4 and stride 10, empty, and ``cb2`` to
MXFP8 with depth 1 and stride 10, holding one tile. With the rows of both
packs, it first offered Bw (B, ``cb1``), b0 (B, ``cb0``), a1 to a8 (A,
``cb0``), P (pack, ``cb2``), P' (pack, ``cb1``) and A9 (A, ``cb2``), in that
order. A9's event frees ``cb2`` for P, P' then fills ``cb1`` for Bw, and b0
releases the events of a1 to a8. On the RTL of commit f66ca37, whose rings
held nine, and on its copy with rings of eight (the RTL of c838574), the
case hangs (testbench of commit e1f7b0f)::

    ERROR [9390] op_streams d, a ninth unpack to A behind eight that wait for their events: timed out after 3000 cycles,
      ptr_in_op_ready low for the last 0 with no operation offered (taken A 9 of 9, B 2 of 2, pack 2 of 2; done A 0, B 0, pack 0)
    [9390] op_streams d, ...: A9 (A, cb2) not finished, 32 rows, no event

With rings of eight A9 shows 0 rows. The command unit completes each
operand's unpacks in their order, which every release has done and which the
interface page left out. A9's event therefore waits for a1, a1 waits for b0,
b0 waits behind Bw, and Bw waits for P', which follows P, which waits for
A9. A trial copy of the command unit that frees any read operation whose
buffer order allows passed this order, with A9's event at cycle 6690 and
a1's at 6867, but its rings retire in order, so an operand's done
operations would still fill them behind an older one. It was not kept. The
interface page now gives the operand order and forbids such a cycle, and the
rings keep eight places.

Case d now offers A9 first: Bw, b0, A9, a1 to a8, P and P'. A holds nine
once a8 is taken, so P and P' get in after A9's event. On the RTL of commit
c838574 (``make directed``, testbench of commit a0fec77)::

    [6696] op_streams d, nine unpacks to A ahead of the packs that B waits for: all thirteen operations done,
      A9's event at cycle 6434 and a1's at 6579

The new case of ``conf_count`` holds a push U of ``cb0`` for its write beat
behind five reads of ``cb1`` with ``noc_out_ready`` low, writes ``CB0_CONF``
with the value it holds, and raises ``noc_out_ready`` 10 to 21 cycles after
the ``ck_cfg`` edge that starts the write. After ``cfg_ack`` and the drain, a
push V of one tile must leave ``CB0_STATE`` at occupancy 1, because the clear
removes U and V comes after the write. No port shows the cycle of the clear,
so a probe bound into the command unit (``tb/pku_update_probe.sv``, built by
``make conf-count``) places each point for the report. It decides no result.
The bad RTL (``stale_counts_leaving.patch``) counts an update that leaves the
queue in the clear cycle as stale. On it (``make directed-cases``, commit
a0fec77)::

    ERROR [9818] conf count, push leaving at the clear, release 16, push V after the write CB0_STATE: register 0x18 expected 00000001, seen 00000000
    [12368] conf count, push leaving at the clear: 12 points, 1 failed
    [12368] conf count, push leaving at the clear: U left before the clear at 6 points, in its cycle at 1, after it at 5 (probe)

On ``rtl/`` all 12 points pass.

The scoreboard took each unpack event as the oldest operation of its
stream. It now takes the oldest operation of the stream on the buffer that
the event names, which also holds with the operand order, and the 22 seed
cases still pass.

=====================================  ==================================  =====================================
Case                                   RTL of commit c838574               Bad RTL
=====================================  ==================================  =====================================
``op_streams`` d, A9 first             pass                                (none)
``op_streams`` d, A9 last (dropped)    hangs, A9 not issued                hangs with rings of nine, A9 read
``conf_count`` clear                   pass, 12 of 12 points               fail at release 16, the clear cycle
=====================================  ==================================  =====================================

The runs are in ``build/directed_cases`` (``stale_counts_leaving/run`` on the
bad copy, ``rtl_conf_count`` on ``rtl/``) and ``build/directed``, where
``conf_clear_issue``, ``noc_config`` and ``op_streams`` pass.

Not checked
-----------

No case ran at 2 lanes, and nothing ran on the netlists. The clear that
lands in the issue cycle of an unpack has no case. The clear itself removes
the credit that an unpack waits for, and a push taken during the write may
take either order, so the interface page gives no sequence in which an
unpack issues in the cycle of the clear. ``conf_clear_issue`` and
``noc_config`` ran at seeds 1 and 2, which move the ``ck_cfg`` phase and the
bases, and ``conf_count`` and ``op_streams`` at seed 1 only. The two cases of
the design review did not run on release 2.2's RTL. The clear case was also run at
seeds 2 to 5, which move the ``ck_cfg`` phase (``build/conf_count_seeds``).
Every point passes there, and release 16 stays the one in the clear cycle.
