Directed runs of an unpack done once read (directed-24)
=======================================================

Release 2.3's command unit completes each operand's unpacks in the operand's
order, and an issued unpack keeps its place in a ring of eight until it is
done. An unpack that has been read then gives no event while an earlier
unpack of its operand on another buffer still waits. If that earlier unpack
waits, through another buffer's slot order, for a pack that needs the room
that only the later unpack frees, the block hangs. The section "Circular
buffers" of the interface page requires an unpack to be done once its last
word is read and every unpack accepted before it on its buffer is done,
whatever the other operations of its operand. Main commit b0eb1c3 mends the
command unit, and this run adds two cases of ``op_streams`` that fail on
release 2.3's RTL and pass on the mend, at 4 and at 2 pack lanes.

Cases
-----

Case d now runs the design review's case in the order that hangs. ``cb0``
holds nine FP8 tiles (depth 16, stride 8), ``cb1`` is empty (BF16, depth 2)
and ``cb2`` is full (BF16, depth 1, one tile). The operations are offered as
Bw (B, ``cb1``), b0 (B, ``cb0``), P (pack, ``cb2``), P' (pack, ``cb1``), a1
to a8 (A, ``cb0``, a3 and a6 transposed) and A9 (A, ``cb2``). Case e offers
B1 (B, ``cb1``), B2 (B, ``cb0``), A1 (A, ``cb0``), A2 (A, ``cb2``), P1 (pack,
``cb2``) and P2 (pack, ``cb1``) with ``cb0`` holding two BF16 tiles, ``cb1``
empty and ``cb2`` full. In both cases the last unpack to A is the only
unpack on ``cb2``, so its event must free ``cb2`` for the first pack. Then
the second pack fills ``cb1``, B reads it and then ``cb0`` slot 0, and A's
events on ``cb0`` follow.

Each case reads ``CB0_STATE`` and ``CB2_STATE`` before it offers the
operations, checks that every operation is done within 3,000 cycles and
that the completion events come in the required order, reads back the
packed tile left in ``cb2`` and compares every buffer state after. The
scoreboard checks the data of every row. On a time-out the case names each
operation that is not finished, with its rows and event, and the last cycle
on which any port moved.

Case d first offered its operations straight after the push of ``cb2``.
That push waits for the NoC beats of ten tiles, so P was taken while
``cb2`` still had room and packed over the pushed tile. Release 2.3 then
completed every operation, with the events in the wrong order (``pack
cb2`` first, ``A cb2`` last), and A9 read P's tile. The state reads before
the operations now make sure that both pushes have been applied.

``make directed-2lanes`` copies ``rtl/`` into the build folder, sets
``PACK_LANES`` to 2 in the copy and runs the directed case file there.
``make directed-cases`` also runs ``op_streams`` on a copy of ``rtl/`` with
``tests/cases/done_in_operand_order.patch``, which restores release 2.3's
completion in operand order, and expects a time-out of case d or e.

Results
-------

On release 2.3's RTL (``rtl/`` of commit b397db1, testbench of commit
2d15d15), ``make directed`` fails ``op_streams`` at 4 lanes::

    ERROR [9348] op_streams d, a ninth unpack to A behind eight that wait for their events: timed out after 3000 cycles,
      ptr_in_op_ready low for the last 0 with no operation offered (taken A 9 of 9, B 2 of 2, pack 2 of 2; done A 0, B 0, pack 0)
    [9348] op_streams d, ...: first operation taken at cycle 6349, no port has moved since cycle 6632
    [9348] op_streams d, ...: Bw (B, cb1) not finished, 0 rows, no event
    [9348] op_streams d, ...: b0 (B, cb0) not finished, 0 rows, no event
    [9348] op_streams d, ...: P (pack, cb2) not finished, 0 rows, no event
    [9348] op_streams d, ...: P' (pack, cb1) not finished, 0 rows, no event
    [9348] op_streams d, ...: a1 (A, cb0) not finished, 32 rows, no event
      (a2 to a8 alike, a3 and a6 transposed)
    [9348] op_streams d, ...: A9 (A, cb2) not finished, 0 rows, no event
    ERROR [13368] op_streams e, two operations of each stream on three buffers: timed out after 3000 cycles,
      ptr_in_op_ready low for the last 0 with no operation offered (taken A 2 of 2, B 2 of 2, pack 2 of 2; done A 0, B 0, pack 0)
    [13368] op_streams e, ...: first operation taken at cycle 10369, no port has moved since cycle 10460
    [13368] op_streams e, ...: B1 (B, cb1) not finished, 0 rows, no event
    [13368] op_streams e, ...: B2 (B, cb0) not finished, 0 rows, no event
    [13368] op_streams e, ...: A1 (A, cb0) not finished, 32 rows, no event
    [13368] op_streams e, ...: A2 (A, cb2) not finished, 32 rows, no event
    [13368] op_streams e, ...: P1 (pack, cb2) not finished, 0 rows, no event
    [13368] op_streams e, ...: P2 (pack, cb1) not finished, 0 rows, no event

In case e, A1 read ``cb0`` slot 1 and A2 read ``cb2`` slot 0, and A2's last
row was the last transfer, 91 cycles after B1 was taken. At 2 lanes
(``make directed-2lanes``) both cases time out the same way, at cycles 9508
and 13528. Cases a to c, ``conf_clear_issue`` and ``noc_config`` pass on
this RTL at both lane counts. The patched copy of ``make directed-cases``
times out at cycles 9348 and 13368, as release 2.3 does.

On the mended RTL (merge db8391e of main commit a26d584 into the testbench
of 2d15d15) every directed run passes at both lane counts::

    [6842] op_streams d, ...: all 13 operations done: Bw (B, cb1) cb1 slot 0, event at 6802; b0 (B, cb0) cb0 slot 0, event at 6834;
      P (pack, cb2) cb2 slot 0, event at 6704; P' (pack, cb1) cb1 slot 0, event at 6736; a1 (A, cb0) cb0 slot 1, event at 6835; ...
      a8 (A, cb0) cb0 slot 8, event at 6842; A9 (A, cb2) cb2 slot 0, event at 6658
    [8666] op_streams e, ...: all 6 operations done: B1 (B, cb1) cb1 slot 0, event at 8628; B2 (B, cb0) cb0 slot 0, event at 8660;
      A1 (A, cb0) cb0 slot 1, event at 8661; A2 (A, cb2) cb2 slot 0, event at 8484; P1 (pack, cb2) cb2 slot 0, event at 8530;
      P2 (pack, cb1) cb1 slot 0, event at 8562

===============================  ===========================  ===========================  ===================
Run                              Release 2.3, 4 lanes         Release 2.3, 2 lanes         Merge db8391e
===============================  ===========================  ===========================  ===================
``op_streams`` a to c            pass (pack 32.000)           pass (pack 64.000)           pass at 4 and 2 lanes
``op_streams`` d                 hangs, A9 not issued         hangs, A9 not issued         pass at 4 and 2 lanes
``op_streams`` e                 hangs after A1 and A2 read   hangs after A1 and A2 read   pass at 4 and 2 lanes
``conf_clear_issue`` 1 and 2     pass                         pass                         pass at 4 and 2 lanes
``noc_config`` 1 and 2           pass                         pass                         pass at 4 and 2 lanes
``conf_count`` 1                 (not run)                    (not run)                    pass at 4 and 2 lanes
``make directed-cases``          (none)                       (none)                       pass, both bad copies fail
seed cases (22 runs)             22 passed                    (not run)                    22 passed
===============================  ===========================  ===========================  ===================

At 2 lanes the mended RTL gives A9's event at cycle 6818 and A2's at 8684,
and case c reads pack 64.000 cycles a tile, the 2-lane figure of the
specification's section "Sustained rate". Nothing failed at 2 lanes that
passes at 4. In the seed cases (``make seed-cases`` at 4 jobs) both RTLs
give the same figures in the 12 ``workload`` runs: unpack 16.000 and pack
32.000 cycles a tile in every steady and even-stride window, and in the
mixed windows the same worst figures of 16.410 to 16.678 in four of the
twelve runs, which the seed cases do not judge.

Not checked
-----------

The runs are on the RTL only, at seed 1. ``conf_count`` ran at 2 lanes on
the mended RTL alone, by hand with ``RTL_DIR`` at the copy. No case fills
the twenty event places with ``ptr_out_ready`` held low, so the larger event
FIFO is not covered. The bad-RTL case passes on a time-out of either case, so
it would not notice a copy that fails only one of them. The scoreboard's
check that a pack started with credit holds only where pops alone make
room, so a pack taken before a waiting push is applied, as in the first
form of case d, is found only by the event order or the data that follows.
