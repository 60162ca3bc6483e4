Design review
=============

The plan was reviewed twice before design work, by reviewers who saw only the
requirements and the plan and worked concrete cases through it. Each fault
below is shown by its failing case. The fix is in the specification, and the
last column names the test or run that covers it. Later changes to the
architecture get the same review and are added here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. With a flop on both sides of every slice port, the exponent trip
       costs three stages and the pack path grows to 8, leaving no bank cycle
       for the NoC at 4 lanes and missing the bound at 2.
     - high
     - The exponent reduction is one cycle, combinational across the slice
       boundary. A row takes 5 cycles at 4 lanes and 6 at 2 lanes.
     - RTL assertion on the 8-cycle bound; bench run ``pack_bound``; flat
       timing of the loop
   * - R2. MXFP8 scales stored in every slice must be rewritten every two rows
       and overload one bank, so unpack falls to 80% of the rate.
     - high
     - Scales are stored once, slice ``s`` holding rows ``4s`` to ``4s+3``,
       in a cycle reserved in all slices.
     - bench run ``workload`` packs MXFP8 while both operands unpack
   * - R3. When ``me_srca_ready`` falls, two rows already launched from the
       slices have no register to land in. Likewise ``noc_out_`` and
       ``ptr_out_``.
     - high
     - A skid FIFO at the top for each outbound stream, as deep as the loop.
     - bench run ``stalls``
   * - R4. A chain that steps from a ``ck_core`` flop to a ``ck_cfg`` flop
       has an untimed hop in shift mode.
     - medium
     - The ``ck_cfg`` flops form a chain of their own (bit 36).
     - scan shift simulation of all 37 chains; shift-mode timing run
   * - R5. A ready flop still drives 1 at the edge where its logic enters
       reset, so a transfer is counted and then dropped.
     - medium
     - Every ready, acknowledge and outbound valid is gated after its flop by
       the asynchronously asserted reset, on a bounded path.
     - bench runs ``reset_core``, ``reset_cfg``, ``reset_both``; the
       reset-to-output bound in the constraints
   * - R6. With one operation per stream, back-to-back tiles reach 80% of the
       pack rate and 60% of the transposed unpack rate.
     - medium
     - Two operations in flight per stream, each row carrying its format and
       word address.
     - bench run ``workload`` (figures ``unpack_cycles_per_tile`` and
       ``pack_cycles_per_tile``)
   * - R7. Hold was planned at FF only.
     - low
     - Setup and hold are signed off at SS and FF.
     - sign-off timing at both corners in both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. Operations and updates share one port. Unpack operations issued
       ahead of their data fill the queues, and the update that would release
       them waits behind a blocked operation, so the block hangs.
     - high
     - Pointer updates have their own channel, which is drained whatever the
       state of the operation queues.
     - bench run ``credits``
   * - S2. A push can overtake the NoC writes it announces. A transposed
       unpack under full bank load reads slice 7's last words first and gets
       the old tile.
     - high
     - A push is applied only after every earlier NoC write beat has reached
       its bank.
     - bench run ``ordering``
   * - S3. At 4 lanes a gap between pack rows leaves a word incomplete past
       the 8-cycle bound, while the final buffer contents are still right.
     - high
     - A word is written when its oldest row reaches the bound, and again
       whole later, at both lane counts and for MXFP8 scale words.
     - bench run ``pack_bound``; RTL assertion on the bound
   * - S4. The top's IR-drop analysis would see only the top's own cells,
       while the slices draw about 176 mW in their macros alone.
     - medium
     - The sign-off power analysis of the top adds each slice's power from
       the slice's own sign-off run, drawn at its supply pins.
     - top sign-off run, ``ir`` check (not yet run)
   * - S5. ``cfg_ack`` was gated only by the ``ck_cfg`` reset, although the
       register file is in ``ck_core``. Slice-backed ports could open before
       the slices leave reset.
     - medium
     - ``cfg_ack`` is gated by both resets, a request interrupted by a
       ``ck_core`` reset is performed after it, and the ports open only when
       the slices' last reset stage releases.
     - bench runs ``reset_core`` and ``reset_both``
   * - S6. Transposed FP8 and MXFP4 reads need different banks in different
       slices in one cycle, which a lockstep schedule cannot give when pack
       holds one bank.
     - medium
     - Both banks are reserved in every transposed FP8 or MXFP4 read cycle.
     - bench runs ``ordering`` and ``workload``

Review of three operations in flight
------------------------------------

The sustained workload missed its unpack goal (17.3 cycles per tile against
16), because a transposed tile behind a plain one on the same operand could
start its rotation only when the plain tile began to be read. Each operand
stream was then allowed three operations in flight, at most two of them
transposed. That change was reviewed in the same way, from the requirements
and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1. Unpacks of both operands on one buffer finish out of slot order.
       Operand B finishes slot 1 while A still waits to read slot 0, the
       occupancy falls, and a pack into the buffer overwrites slot 0 before
       A reads it. An event also reports a tile free too early. A ready drop
       reached this before the change too.
     - high
     - Unpack completions on a buffer are counted in slot order. Events on
       one buffer come in slot order, whatever their operand.
     - bench run ``credits`` (the case plain, with a ready drop and
       transposed) and an event-order check in every run
   * - T2. A transposed tile issued two tiles ahead takes the rotator before
       the other operand's next transposed tile, and that operand waits
       about 20 cycles.
     - medium
     - Partly fixed. When the rotator is busy it takes next the waiting tile
       with the fewest tiles ahead on its own operand. A tile that arrives
       while the rotator is idle still starts at once, so the case itself
       keeps a gap of 34 cycles. Holding such a tile back cut the gap to 15
       but slowed the workload from 16.3 to 17.3 cycles per tile, so it was
       not taken. In the steady state the rotator also fell behind while
       both operands read transposed tiles back to back, because pack writes
       took the bank of a BF16 block's second read, and an FP8 block read
       got both banks only once in four cycles. A scale write that is not
       yet due now gives way to a block read, which brought the worst of
       seeds 1 to 60 from 18.772 to 16.516 cycles a tile. A tile still waits
       about 20 cycles where its operand's staging slots are both full
       while the other operand's tile takes the rotator (seeds 4 and 5,
       16.280). Closed in release 2.0 by the frame plan of the section
       "Bank schedule": each operand rotates its own tiles in its own half
       of a 32-cycle superframe, its tiles start in a fixed cycle, and four
       operations in flight give a tile behind plain ones three tiles of
       lead. The worst of 960 steady windows (seeds 1 to 60) reads 16.000,
       against 19.069 before (runs bench-windows-1 and bank-plan-1).
     - bench run ``ordering`` prints ``transposed_gap_cycles``; the
       workload run's 16 steady windows at every seed; the plan's
       assertion in the operand streams (run bank-plan-1)
   * - T3. The figure of 32 cycles for a transposed tile under full load
       holds only when successive MXFP8 pack tiles start on alternating
       banks. With an even pack stride the rotation can need 64.
     - low
     - The interface page requires an odd stride for an MXFP8 pack buffer.
       With the bank allocation of bench-tput-2 the steady state runs at
       16.000 cycles a tile at both a stride of 9 and a stride of 10.
     - bench run ``workload`` prints ``unpack_cycles_per_tile_even_stride``
   * - T4. ``CBn_CONF.depth`` has 6 bits, while the slot fields have 5, so a
       depth above 32 reaches slots that no NoC request can address.
     - low
     - A depth of 33 to 63 acts as 32 and reads back as written.
     - a directed simulation only; no bench run writes a depth above 32
   * - T5. A master that stops taking events until its next operation is
       accepted can deadlock the block once eight events wait.
     - low
     - The interface page requires events to be taken whatever the state of
       ``ptr_in_op_ready``.
     - none; a rule for the master
   * - T6. An unpack event can come more than 8 rows before the tile's last
       row, up to 29 rows for MXFP4.
     - low
     - The interface page gives the bound for each format.
     - measured in a directed simulation

Review of the steady-state rate
-------------------------------

The goal's figure was moved to a steady state, in which every source tile
holds its credit before its operation is due and the pack destination has
room. The steady-state window of the workload run was traced cycle by cycle
and its lost rows were worked back to the bank allocation.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - T7. Operand B reads a plain BF16 tile from bank 1 while operand A
       waits for transposed tiles. In B's early cycle the rotation takes
       bank 1, and in B's urgent and critical cycles two pack writes (the
       data and scale words of one MXFP8 row group) take bank 1 too. B
       loses one row, and the steady state reads 16.013 cycles a tile
       against 16.
     - low
     - Fixed. A scale write that is not yet due gives way to a critical
       operand read, and is written in the next cycle, when it is due.
       Operand reads go ahead of the rotation from four rows ahead, because
       the held write takes its bank in that next cycle. The steady state
       reads 16.000 at seed 1. Changes of the rotation's bank choice alone
       met 16.000 at seed 1 but slowed the other seeds, so they were not
       taken. Closed in release 2.0: no user takes another's bank cycle,
       because each frame cycle has a fixed owner and pack writes only in
       frame cycle 1. The steady and even-stride windows read 16.000 at
       seeds 1 to 60 (run bank-plan-1).
     - bench run ``workload`` prints ``unpack_cycles_per_tile``; the pack
       row bound is checked by an assertion in every run
   * - T8. A push update accepted before a write of ``CBn_CONF`` to its
       buffer still waits for its NoC beats when the write clears the
       buffer, and it is applied after the clear. The buffer then holds a
       credit for a tile that does not exist, which lets a pack or a refill
       overrun a tile. The workload run's end-of-run check of ``CB2_STATE``
       reads an occupancy one tile too high (three at a few seeds) at 38 of
       seeds 1 to 500.
     - high
     - Fixed in release 1.2 by a functional ECO at the top. The command
       unit counts the ``CBn_CONF`` writes of each buffer, every pointer
       update carries its buffer's count from its transfer, and an update
       whose count is no longer the buffer's is dropped at the head of the
       update queue. The interface page gives the order of pointer updates
       and ``CBn_CONF`` writes.
     - the workload run at the failing seeds listed in
       ``tests/cases/seed_cases.txt``, run by ``make seed-cases`` in CI;
       the seed regression ``make seed-regression`` at seeds 1 to 500 of
       every run (run seeds-1)

Review of the bank schedule
---------------------------

Release 2.0 replaces the priorities of the bank allocation by a fixed frame
plan, so that the unpack rate holds for every mix (section "Bank schedule" of
the specification). The changed specification was reviewed by a reviewer
who saw only the requirements and the specification, worked the pack
formats at both lane counts, the plain reads of every format and their
transitions, and the rotation cases cycle by cycle, and enumerated the
cases by script.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1. The pack write cycle was given as an age in one place and as a
       pipeline cycle in another, one cycle apart. Read with the pipeline
       table, rows 1 to 4 of a BF16 tile fall due together at 4 lanes,
       three words in two banks, and a row reaches its bank at age 9 at 2
       lanes.
     - high
     - The specification gives the rule in decision cycles and clock edges:
       a write decided at age ``a`` writes at the edge that ends cycle
       ``a+2``, rows taken in frame cycles 0 to 3 are written at ages 5 to
       2, and one write covers one row group.
     - RTL assertions on the 8-cycle bound and on pack writes outside
       frame cycle 1; bench runs ``pack_bound`` and ``workload``
   * - B2. After a ready drop of 2 or 3 cycles in the middle of a BF16
       tile, a read finds only one free buffer in its cycle, and a row
       launches late with ready high again, against the invariant as first
       written.
     - high
     - The invariant holds only for an operand whose FIFO has had room for
       128 cycles, as the steady state requires. Outside it a gap of up to
       three cycles is allowed, and the lanes keep three buffers, since a
       fourth costs area in every slice.
     - RTL assertion of the invariant in every run
   * - B3. Both operands read transposed tiles of one buffer. B's operation
       is done only when A's earlier one is, so B's flight count frees
       late, its next tile issues 3 steps before its rotation must end, and
       B loses 32 cycles (16.4 cycles a tile in that window).
     - medium
     - An operation counts against its stream's four in flight, and its
       staging slot, until its own last read. Events and occupancy keep
       slot order.
     - steady windows of the workload run (a late step would lose a tile
       start there) with a shared source buffer
       (run bank-plan-1, which also numbers operations at arrival so that
       the other operand's waiting operation does not hold the issue)
   * - B4. Where a plain MXFP4 tile keeps its scale words was not given.
       In the word buffers four words are held at once, and in the
       transposed tile's scale register a following transposed tile
       overwrites them.
     - medium
     - The lane's own scale register holds one scale word, each word
       buffer keeps its word's eight scales, and data word 0 takes its
       scales from word 5 as both load.
     - bench runs ``formats``, ``credits`` and ``workload`` with MXFP4
       sources, seeds 1 to 60
   * - B5. A row offered after a gap waits up to three cycles for its frame
       cycle, so it reaches its bank up to 11 cycles after it was first
       offered, where the requirement counts 8 cycles from the east pins.
     - high
     - The bound counts from the transfer, when the math engine sees the
       row taken, as the interface page always stated, and the math engine
       holds its register until then. The wait after a gap is at most three
       cycles and is stated in the interface page. Rows sent back to back
       never wait.
     - bench checks ``me_pack_ready`` against the frame cycle of the next
       row and high through a back-to-back pack; the bound assertion counts
       from the transfer
   * - B6. A stride of 6 is allowed for an MXFP4 buffer, and a pack into it
       writes 10 words over the next tile.
     - medium
     - A buffer that is packed into needs a stride of at least 10 whatever
       its format.
     - interface rule; no bench run packs into a buffer with a shorter
       stride
   * - B7. Where superframe cycle 0 falls after ``rst_core_n`` rises was not
       given, so the start cycles and the frame of ``me_pack_ready`` could
       not be checked at the pins.
     - medium
     - The section "Resets" of the interface page gives the offset: the
       cycle that ends with the seventh rising edge after the rise.
     - measured in a directed simulation of the ``reset_core`` and ``regs``
       runs at seed 1 (15 resets, every one at edge 7); the bench learns the
       frame from ``me_pack_ready``
   * - B8. Tables left from the priority scheme: the rows not yet taken at
       an unpack event, the order of pack, operands and NoC on one bank, and
       the sections "RTL freeze" and "Release".
     - low
     - The tables and sections are updated. The rows not yet taken at an
       unpack event are measured again.
     - bench event checks
   * - B9. The rotation margins were given as 4 and 5 cycles for both
       operands. Row pairs are read in A's even and B's odd cycles, so A has
       3 and 7 and B 4 and 6.
     - low
     - The specification gives each operand's margins.
     - steady windows of the workload run (a late step would lose a tile
       start there)
   * - B10. A partial pack word (2 lanes, or a gap) was said to give old or
       new data to a NoC read.
     - low
     - The interface page states that a NoC read between the two writes
       returns the partial word, its later rows zero.
     - none; a rule for the master

Review of the area recovery
---------------------------

Release 2.1 brings the slice cells back into the frozen core (runs area-1 to
area-5). One reviewer who had no part in the change read only the
requirements and the changed specification and worked the cases through a
cycle model of one operand's lane and an exact check of the rounding. The
steady state of back-to-back MXFP4 tiles keeps its start cycles on both
operands, no data word reads a scale register after the next tile has
overwritten it, the sticky bit rounds like the full mantissa (142,077 cases,
NaN included), the byte-group gates keep every word's rows, and nothing can
move the tied slice number. The faults found were in the documents.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. A buffer was said to be reloadable "in the cycle that converts
       its last row". Read that way, scale word 4 of the next MXFP4 tile
       loads the second register at the edge that converts row 31 of the
       tile before from it (A: decided in superframe cycle 27, row 31
       launched in 28).
     - medium
     - The microarchitecture states the rule that the sequencer applies: a
       read decided in cycle d may take a buffer whose last row is launched
       in cycle d or earlier, so the last conversion (end of d+2) comes a
       cycle before the load (end of d+3).
     - bench runs ``stalls`` and ``random``; the same RTL without the wait
       for the buffer fails every ``stalls`` run at seeds 1 to 60 (run
       area-5). The seed regression binds a check into every unpack lane
       (``tests/bind/pku_scale_edge_check.sv``) that fails when an MXFP4
       word converts in the cycle in which its scale register loads, or
       after that register has loaded again. It fails the ``workload`` run
       of that RTL, which the data checks pass (``make
       scale-check-cases``). The sign-off bench may not reach inside the
       design, so it holds no such check.
   * - C2. The port table of buffer loads held a stale copy of the old
       table, and no command tells data word 1 (first register) from data
       word 3 (second register).
     - medium
     - The stale table is removed. Each lane keeps one bit, set by word 4
       and cleared by word 5, that gives the register of the next data
       word, and the overview names it.
     - bench runs ``formats``, ``workload`` and ``random`` with MXFP4
       sources, seeds 1 to 500 (run area-5)
   * - C3. The specification gave the bank of word 4 as the reason that it
       loads alone, but word 4 and data word 1 lie in different banks.
     - low
     - The reason given is the wait for data word 2's buffer.
     - document only
   * - C4. The slice ports were all said to be captured by a flop, but the
       scale mask and the pack input pass logic first.
     - low
     - The port section names the pack input. The scale mask is registered
       whole again, because flat timing does not time the bits that the
       tied slice number leaves unselected, against the slice's timing
       model (run closing-6).
     - ``make liberty-vs-flat``

Review of the operation streams and update ordering
---------------------------------------------------

Release 2.3 mends four faults of the top's command and NoC units: each
stream holds nine operations, so that one waiting for credit holds back no
other stream while none holds nine, stale pointer updates are counted per buffer instead of by a 2-bit
write count, no operation issues in the cycle of a ``CBn_CONF`` clear, and
every NoC request carries its buffer's setting from its acceptance. One
reviewer who had no part in the change read only the requirements and the
changed documents, and worked the cases through an operation-level model of
the streams and a model of two operands skewed on one buffer. The
sequence number ranges, the rate of the section "Sustained rate" with eight
unpacks on each operand and three packs outstanding, the ordering of
updates against ``CBn_CONF`` writes, and the NoC setting against the
section "Registers" of the interface page were found to carry.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. Eight unpacks of operand A on cb0 wait for an earlier unpack of
       B on cb0, which waits behind an unpack of B on cb1 for a tile that a
       pack writes into cb1. That pack waits behind a pack into cb2 for room
       that only a ninth unpack of A, on cb2, frees. With rings of eight the
       ninth never issues. With rings of nine it is read, but an operand's
       unpacks are done in their order, so it is done only after the eight,
       and nothing moves either way. Two unpacks of each operand and two
       packs on three buffers hang the same way.
     - high
     - An unpack is done once it has been read and every unpack accepted
       before it on its buffer is done, whatever the other operations of
       its operand. It leaves its stream's ring with its last read, so a
       stream can issue every operation that it holds, and the event FIFO
       keeps a place for each of the 20 operations that can be issued and
       not done.
     - ``op_streams`` case d runs the failing case in its order, and case
       e the case of three buffers, at both lane counts. Both hang on
       release 2.3's RTL and complete on release 2.4's (run directed-24).
   * - D2. The specification and the microarchitecture said that a waiting
       operation never holds back another stream, which is false once a
       stream holds nine.
     - medium
     - Both statements hold while no stream holds nine, and the interface
       says that a master that brings a stream to nine must not need a
       later operation for one of them to be done.
     - document only
   * - D3. An unpack was said to be done once every unpack issued before
       it was done, and the slot table gave the read slot to every issued
       unpack, although an unpack can issue ahead of an earlier one of the
       other operand.
     - medium
     - Completion follows the order of acceptance on the buffer, and the
       table gives an issued unpack its slot by its distance in that order
       from the oldest unpack not yet issued.
     - bench runs ``ordering`` and ``random`` (the bench's buffer model)
   * - D4. The stale rule did not say whether an update that leaves the
       queue in the cycle of the clear counts. Counted as stale, it would
       make the next update of the buffer, accepted after ``cfg_ack``, be
       dropped.
     - medium
     - The update leaving in that cycle is not counted, and the interface
       states that the clear overrides an update applied in its cycle.
     - ``conf_count`` case of a push released into the clear's cycle,
       which fails on an RTL that counts it (``make directed-cases``)
   * - D5. The fixes need far more registers than the top's 56 spare flops
       (about 150 by the documents), yet the specification still said that
       the base layers stay frozen.
     - high
     - The top is laid out again in release 2.3, and the sections "Spare
       cells", "RTL freeze" and "Release" say so. The slice keeps its
       layout.
     - runs closing-9 and layout-23

Review of the completion order
------------------------------

Release 2.4 mends D1 in the command unit. An unpack is done once it has been
read and every unpack accepted before it on its buffer is done, it leaves
its stream's ring with its last read, and the event FIFO holds 20. One
reviewer who had no part in the change read only the requirements and the
changed documents and worked the cases by hand. D1 and the case of two
operations of each stream on three buffers, the twenty event places, the
span of eighteen unpack numbers a buffer, the unpack credit against the
occupancy that is updated a cycle late, the pack credit, completion in slot
order, the port's nine and the clear of ``CBn_CONF`` were found to carry.
The delay that a burst of unpack completions can give a pack's completion
(about ten cycles at most) was not worked to the cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. On cb0 (depth 4, four tiles pushed) with cb1 empty, the master
       sends unpacks a_x (A, cb1), a0 (A, cb0), b0 (B, cb0), a1 (A, cb0) and
       b1 (B, cb0). The interface gave b1 slot 2, a1's tile, where the
       order of acceptance gives slot 3. With one tile pushed, it let b0
       issue and read the empty slot 1.
     - medium
     - The interface gives the slot by the unpacks accepted from the
       oldest one not yet issued, and the credit by the unpacks accepted
       before the operation and not yet done, as the microarchitecture
       page does.
     - document only
   * - E2. Operand A leads operand B by seven tiles on a shared buffer,
       with a master that keeps eight operations of each stream. B's read
       unpacks wait for A's events and count against B's nine, so B's next
       transposed tile issues about 55 cycles ahead where 90 are needed,
       and the window loses at least 32 rows.
     - medium
     - The section "Sustained rate" of the specification adds a fourth
       condition to the steady state: on a buffer that both operands read,
       the operations alternate between the two operands in their order of
       acceptance. Events on a shared buffer come in slot order, and a
       master learns that an operation is done only from its event, so no
       block under the interface's rules can hold the rate for every order.
       The RTL is not changed.
     - document only
   * - E3. The interface said that the block issues no operation while
       twenty events wait, which lets a twenty-first operation issue while
       nineteen events wait and one operation is in flight.
     - low
     - The interface counts the operations issued and not done with the
       events not yet taken.
     - document only
   * - E4. The microarchitecture said that an operation waits only for
       operations that arrived before it, but a pack can wait for room
       that a later unpack frees.
     - low
     - The sentence is limited to the completion order.
     - document only
   * - E5. The opening of the review of the operation streams said that no
       waiting stream can hold back the ready, against its own D2.
     - low
     - The opening gives the condition of D2.
     - document only
