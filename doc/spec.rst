Lucca-PKU specification
=======================

Lucca-PKU moves tiles between a compute tile's circular buffers and its math
engine. The unpacker reads 32x32 tiles of BF16, FP8 or MXFP4 out of the
buffers, transposes them on request, converts them to BF16 and streams two
source operands (A and B) to the math engine, one 512-bit row per cycle each.
The packer takes 1,024-bit FP32 result rows back, finds each row's shared
exponent, rounds the row to BF16, FP8 or MXFP8 and writes it into the buffers.
The NoC fills and drains the buffers over a 256-bit port in each direction,
and the tile's control cores issue tile operations and pointer updates that
gate issue by credit. Configuration comes through a register port on a clock
of its own.

The block is taken to GDS in ASAP7 and ships 120 times per chip. What you see
at the ports and registers is given in the Lucca-PKU interface page, which is
part of this specification. The buses inside the block are described in the
Lucca-PKU microarchitecture page.

Levels and units
----------------

The design has two levels. ``pku_slice`` is a hardened partition, placed
eight times as ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``. ``pku_top``
holds the shared logic, the eight slices and the ports. Parameters that size the design live in
``pku_pkg``, and no instance overrides them, because the slice is hardened.

=====  ====================  ====================================================
Level  Unit                  Job
=====  ====================  ====================================================
slice  bank port (x2)        wrapper of ``fakeram_256x128``, one access per cycle
slice  bank scheduler        executes the sequencer's bank commands
slice  NoC lane              combines beat pieces into words, splits read words
slice  unpack lane (A, B)    word reads, conversion to BF16, output register
slice  transpose lane        rotator send and receive, 4x4 block transpose, staging
slice  staging port (x2)     wrapper of ``fakeregfile_64x64``, 1R1W, bit write mask
slice  pack lanes            exponent extraction, rounding, word combining
top    NoC unit              port registers, beat scatter to slices, gather from them
top    command unit          operation queues, update queue, credits, completion events
top    sequencer             drives the slices in lockstep, allocates bank cycles
top    rotator               rotates eight 128-bit lanes, registered in and out
top    exponent reduction    maximum of the eight slice exponents of a row
top    register port         ``ck_cfg`` front end and ``ck_core`` register file
top    math engine port      registers every ``me_`` port, skid FIFO per operand
=====  ====================  ====================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``pku_bank_ram``, ``pku_stage_ram``, ``pku_clock_gate``, ``pku_sync`` and
``pku_reset_sync``.

Clocks, modes and resets
------------------------

===========  ===========  ========================================  ============================================
Clock        Port         Period                                    Domain
===========  ===========  ========================================  ============================================
``ck_core``  ``ck_core``  1.0 ns in ``func``, 10 ns in ``shift``    everything but the register port front end
``ck_cfg``   ``ck_cfg``   10 ns in both modes                       register port front end
===========  ===========  ========================================  ============================================

The clocks are asynchronous. In mode ``func`` ``scan_en`` and ``test_mode``
are 0, and in mode ``shift`` both are 1. Timing is signed off at SS (0.63 V,
100 C) and FF (0.77 V, 0 C), setup and hold at both, with 5% OCV, 30 ps setup
and 10 ps hold uncertainty on every clock.

Each clock has its own active-low reset. Each is asserted asynchronously at the
pin and released through a reset synchronizer of its own domain. The
synchronizer flops are the only flops with an asynchronous reset, so they stay
out of the scan chains, and ``test_mode`` selects the pin reset in their place.
Every other flop is reset synchronously. The top pipelines the synchronized
``rst_core_n`` along the spine to the slices and keeps a copy of that pipeline,
so a ``ck_core`` port opens only after the last reset stage inside the slices
has released. Every ready, acknowledge and outbound valid is gated after its
port flop by the synchronizer output, which falls with the pin, and
``cfg_ack`` is gated by both domains, because the register file behind it is
in ``ck_core``. The minimum length of each reset and the time within which the
gated outputs fall are given in the section "Resets" of the interface page.

The register port crosses between the clocks with a level handshake. The
front end holds the request fields in ``ck_cfg`` flops, raises a request level,
and the register file samples the fields once the synchronized level is seen.
Its acknowledge level and read data return the same way. A ``ck_core`` reset
drops the acknowledge level and the register file's edge detector, so a
request still held by the front end is performed again after the reset.

Ports and budgets
-----------------

Each interface has its pins on the die edge that faces its partner in the
compute tile. A port budget is the external delay that the constraints give
the port, the same in and out, counted from the mean clock arrival at the port
registers. The minimum external delay is 0. Every input is driven by
``BUFx2_ASAP7_75t_R``, and every output drives 5 fF.

==============================================  =====  ===============  =====================
Ports                                           Edge   Clock            Budget (in and out)
==============================================  =====  ===============  =====================
``me_srca_``, ``me_srcb_``, ``me_pack_``        east   ``ck_core``      350 ps
``noc_in_``, ``noc_out_``, ``ptr_in_``,         west   ``ck_core``      500 ps
``ptr_out_``
``cfg_``                                        north  ``ck_cfg``       4 ns
``scan_in[35:0]``, ``scan_out[35:0]``           north  ``ck_core``      4 ns in ``shift``
``scan_in[36]``, ``scan_out[36]``               north  ``ck_cfg``       4 ns in ``shift``
``scan_en``, ``test_mode``                      north  static           none
``rst_core_n``, ``rst_cfg_n``                   north  asynchronous     none
``ck_core``, ``ck_cfg``                         north  clock pins       none
==============================================  =====  ===============  =====================

The section "Floorplan" gives where each group lies along its edge.

Data organization
-----------------

Every tile is stored column-owned. Slice ``s`` holds columns ``4s`` to
``4s+3`` of every row of every tile in every format, so the packer's lanes, the
unpacker's converters and the operand bits that a slice drives stay inside the
slice. Only the transpose and the shared exponent cross slices. A slice holds
512 words of 128 bits in two banks, interleaved by word address bit 0.

=============  ==========  ==============================================================  ====================
Format         Word        Contents of word ``w`` in slice ``s``                           Words per tile
=============  ==========  ==============================================================  ====================
BF16           0 to 15     row ``2w`` in bits 63:0, row ``2w+1`` in 127:64                 16
FP8            0 to 7      row ``4w+i`` in bits ``[32i+31:32i]``                           8
MXFP4 data     0 to 3      row ``8w+i`` in bits ``[16i+15:16i]``                           6 (4 data, 2 scales)
MXFP4 scales   5, 4        scale of row ``r`` in byte ``r mod 16`` of word ``5 - r/16``
MXFP8 data     0 to 7      as FP8                                                          10 (8 data, 2 scale)
MXFP8 scales   8 or 9      scales of rows ``4s`` to ``4s+3`` in bits 31:0, in word 8 if
                           ``s`` is odd and in word 9 if ``s`` is even
=============  ==========  ==============================================================  ====================

Within a row piece, column ``4s+j`` is element ``j`` from the least
significant end. An MXFP4 tile's 32 scales are stored in every slice, because
every slice needs the scale of each row it converts. The scale word of rows 0
to 15 (word 5) lies in the bank that data word 0 does not use, and that of
rows 16 to 31 (word 4) in the bank of data word 0, so that data word 0 loads
together with its scales.
An MXFP8 tile is packed and drained, and read as E4M3 without its scales, so
its scales are stored once, and the NoC unit gathers 32 bits from each slice
for the scale beat. Slice ``s`` writes its scale word in the same
cycle as data word ``s``, so the scale word lies in the other bank, and the
tile takes 10 words.

The NoC addresses a tile in its stored order (row-major or four 16x16 faces).
The NoC unit maps each beat to the slices that own its columns, and each slice
combines the pieces into 128-bit words before it writes them, because the bank
has no write mask.

Number formats
--------------

The conversions are given in the interface page. Two choices are part of
this specification rather than of a standard. Pack treats every FP32 input with
an exponent field of 0 as zero, and both FP8 formats saturate on overflow, so
a packed tile never holds an infinity. For MXFP8 the scale of a row follows
from its largest exponent field ``E`` as ``E - 8`` (8 is the exponent of the
largest E4M3 binade), so the row's largest element lands in E4M3's top binade.
The shared exponent is computed for every pack row whatever its format, so that
back-to-back tiles of different formats keep one fixed latency. It is applied
only for MXFP8.

Pipelines
---------

All eight slices do the same thing in the same cycle. The sequencer gives
every slice the same bank cycles for unpack and pack, so the 512-bit operand
rows line up across slices without realignment. A stream starts its next tile
operation while the last rows of the previous one are still in the pipeline,
and every row carries its operation's format and word address, so
back-to-back tiles of different formats keep the rate. The section "Unpack
operations" of the interface page gives how many operations each stream can
have in flight. The fourth operation of an operand stream lets a transposed
tile that follows plain ones start its rotation three tiles ahead, because
while its operand reads plain tiles the rotation gets four block steps in
every 32 cycles.

Sustained rate
~~~~~~~~~~~~~~

At 4 pack lanes the block unpacks two tiles and packs one every 32 cycles
when credits allow. That is 16 cycles for each unpacked tile, one row per
cycle on each operand, and 32 cycles for each packed tile. At 2 lanes a
packed tile takes 64 cycles.

The rate holds in the steady state, which has four conditions:

- every tile that is unpacked holds its credit by the time its stream can
  take its operation, three tiles ahead of its output, so no operand waits
  for a push update or for NoC writes to its tile,
- every pack destination has room for the tile being packed,
- no buffer is configured, and
- on a buffer that both operands read, the operations alternate between the
  two operands in their order of acceptance.

In the steady state both operands can unpack any mix of formats, plain or
transposed, while the packer writes MXFP8. The rate is measured over a
window of 640 cycles with both operand ready inputs and ``ptr_out_ready`` held
high. The unpack figure is
the window length divided by the rows taken at both operand ports over 32,
and the pack figure is the window length divided by the pack rows accepted
over 32.

Outside the steady state no rate is specified. An operand whose next tile is
still arriving through the NoC waits for it, because the NoC gets only the
bank cycles that the streams leave, and configuring a buffer needs every
operation on it to finish first.

Pack path
~~~~~~~~~

A pack row must reach its bank within the bound that the section "Pack
operations" of the interface page gives, because the math engine reuses its
destination register on a fixed count. Cycles count from the row's transfer at
the east pins (cycle 0).

=====  ===========================================================  ==========  ===========
Stage  Register                                                     4 lanes     2 lanes
=====  ===========================================================  ==========  ===========
1      east port register (top)                                     cycle 1     cycle 1
2      slice input register, exponent out to the top                cycle 2     cycle 2
3      row exponent register, with the top's maximum of eight       cycle 3     cycle 3
4      word register, with the rounded row merged in                cycle 4     cycles 4, 5
5      bank write                                                   cycle 5     cycle 6
=====  ===========================================================  ==========  ===========

The exponent reduction is one cycle long. It runs from the slice input
register, through exponent extraction and the maximum of the slice's four
columns, out to the top's maximum of eight and back into a flop in every
slice. It is the one path that crosses a level boundary with logic on both
sides, and flat timing covers it. Exponent extraction is four columns wide at
either lane count.

A word is written when its last row is rounded. A word that still waits for
a later row when its oldest row reaches the bound is written with the rows it
has, and again whole when they arrive. This covers rows with gaps
between them at either lane count. The MXFP8 scale word of row group ``g``
(rows ``4g`` to ``4g+3``) is written by slice ``g`` alone, in a bank cycle
that the sequencer reserves in every slice, and it follows the same rule.

Bank schedule
~~~~~~~~~~~~~

Each slice has two banks, so it has 64 bank cycles in every 32 cycles. The
sequencer gives them out by a fixed plan, the same in every slice, so that the
rate of the section "Sustained rate" holds for every mix by construction.

Demand
^^^^^^

The table gives the bank cycles that each user needs in one slice for one
tile. At the sustained rate each operand takes one tile and pack writes one
tile in 32 cycles, so the figures are also per 32 cycles.

=========================================  =====================  ==============================================
User                                       Bank cycles a tile     When
=========================================  =====================  ==============================================
Plain unpack, BF16                         16                     within the tile's own 32 cycles of output
Plain unpack, FP8 (and MXFP8 as E4M3)      8                      within the tile's own 32 cycles of output
Plain unpack, MXFP4                        6 (4 data, 2 scale)    within the tile's own 32 cycles of output
Transposed unpack, BF16 or FP8             16 (8 block steps)     before the tile's first row, once its staging slot is free
Transposed unpack, MXFP4                   18 (8 steps, 2 scale)  before the tile's first row, once its staging slot is free
Pack, BF16                                 16                     each write within the pack bound
Pack, FP8                                  8                      each write within the pack bound
Pack, MXFP8                                16 (8 data, 8 scale)   each write within the pack bound
NoC                                        the rest               any time
=========================================  =====================  ==============================================

A block step takes both banks of one cycle in every slice. A BF16 block is
two words that lie in different banks, and an FP8 or MXFP4 block is one word
whose bank depends on the slice. In the worst mix both operands read BF16 or
FP8 and pack writes BF16 or MXFP8, which takes 48 of the 64 bank cycles. The
16 that are left must carry the block steps of a transposed tile, which come
ahead of its output.

Release 1.2 gave the bank cycles out by priorities, and these could not hold
the rate in every mix (runs bench-tput-2 and bench-tput-3):

- A pack write falls in a cycle that the arrival of its rows sets, and every
  MXFP8 scale write of a tile uses the bank of word 8. At full rate the scale
  and data writes of a row group take two cycles in a row, so an FP8 block
  step, which needs both banks and then a free cycle, gets one cycle in four.
- A transposed tile can be rotated only once its staging slot is free, that
  is once the tile before the one being read has been read out, and it must
  be complete about 11 cycles before its first row. Each operand therefore
  has about 22 cycles in 32 for 16 cycles of rotator work. When both operands
  read transposed tiles whose first rows fall in the same cycle, 32 cycles of
  rotator work fall into one window of 22, and rows are lost in any order.
- A transposed tile that follows plain tiles gets only the bank cycles that
  the plain reads leave. With three operations in flight its operation issues
  one tile ahead of its output, and when both operands read BF16 under MXFP8
  pack, two such tiles need 36 bank cycles where 32 are left.
- An MXFP4 tile needs its scale word before its first data word. After a BF16
  tile, which takes every read cycle of its operand, that read has no cycle.

Frames and halves
^^^^^^^^^^^^^^^^^

Time is counted in frames of 4 cycles and superframes of 32 cycles. The
section "Resets" of the interface page gives where superframe cycle 0 falls
after ``rst_core_n`` rises. Cycles 0 to 15 of a superframe are operand A's
half and cycles 16 to 31 operand B's half. The sequencer decides every bank
access in one cycle, and the slices make it two cycles later, so the plan
below is given in decision cycles. In every frame the bank cycles are given
out as follows.

===========  ================================================================
Frame cycle  Both banks go to
===========  ================================================================
0            a block step of the operand whose half it is
1            pack writes
2            the operand whose half it is: plain reads, or a block step of its
             own rotation
3            the other operand: plain reads, or the scale words of its next
             transposed MXFP4 tile
===========  ================================================================

A bank that its owner leaves unused in any cycle goes to the NoC, which
therefore never delays a tile stream. Each operand has both banks of one cycle
in every frame (cycle 2 in its own half and cycle 3 in the other), and the
rotation of its tiles runs only in its own half.

Pack
^^^^

At 4 lanes row ``r`` of a pack operation is taken only in frame cycle ``r mod
4``, and at 2 lanes only in frame cycle ``2r mod 4``. Count a row's age in
cycles from its transfer at the east pins (age 0). Every pack write is
decided in frame cycle 1, and a write decided at age ``a`` writes the bank at
the clock edge that ends cycle ``a+2``. A write decided at age 2 (3 at 2
lanes) or later finds the row in its word register, which the section "Pack
path" gives as cycle 4 (5 at 2 lanes), and a write decided at age 5 or
earlier reaches the bank within the bound of 8 cycles. In frame cycle 1 the
sequencer writes every word register that holds rows not yet written, and for
MXFP8 the scale word of their row group. Each window of four ages holds
exactly one frame cycle 1, so every row is written in its window. Rows taken
in frame cycles 0 to 3 are written at ages 5, 4, 3 and 2 (5 and 3 at 2 lanes),
so one write covers one row group of four rows, even after a gap. A frame
therefore writes two BF16 words, which lie in different banks, or one FP8
word, or one MXFP8 data word and its scale word, which lie in different banks.

The bound counts from the transfer, when the math engine sees the row taken,
as before. A row that comes after a gap in ``me_pack_valid`` waits for its
frame cycle with ``me_pack_ready`` low, so the gap costs up to three more
cycles, and a row offered back to back with the one before is always taken at
once.

Plain reads
^^^^^^^^^^^

In its cycle an operand reads up to two words, one from each bank. A BF16
tile reads two consecutive words (four rows) in every frame, FP8 one word
(four rows), and MXFP4 reads data word 0 with scale word 5 (rows 0 to 15),
then data word 1, scale word 4 (rows 16 to 31) alone, and data words 2 and 3.
A plain BF16 or FP8 tile therefore takes its operand's cycle in every frame
of its 32 cycles, and an MXFP4 tile five of them. The unpack lane keeps
both scale words of an MXFP4 tile in two scale registers of its own, word 5
with data word 0 and word 4 alone, and each word buffer keeps only which
register and which half hold the scales of its word. Data words 0 and 1 take
their scales from word 5, and data words 2 and 3 from word 4. Word 4 loads
in a cycle of its own, because its read waits until the buffer that data
word 2 will take is free, so that no data word of the tile before still
takes its scales from the register of word 4 when that register changes. In the steady state the buffer is free before
word 4 is due, and the wait costs no cycle. Data word 0 of the next tile
takes the buffer of data word 1 of the tile before, so the register of word
5 is free when it changes.

Tiles of operand A begin in superframe cycle 29 and tiles of operand B in
cycle 13. Row ``r`` of a tile leaves the sequencer in its start cycle plus
``r``. With ready held high the next tile begins right after the last row of
the one before, so back-to-back tiles keep their start cycle. After a ready
input has been low, the operand's next tile waits for its start cycle, which
costs up to 31 cycles. A read of rows ``4j`` to ``4j+3`` must be decided at
least two cycles before row ``4j`` leaves, and with these start cycles every
such read falls on the operand's cycle one cycle or less ahead of that time,
which three word buffers per lane can take. After a ready input has been low
in the middle of a BF16 tile, three buffers can leave a gap of up to three
cycles before a row whose read had no free buffers in its cycle. No rate is
specified outside the steady state, so the lanes keep three buffers.

Rotation
^^^^^^^^

In its own half, an operand's next transposed tile takes frame cycle 0 of
every frame, and frame cycle 2 of every frame in which the operand is not
reading a plain tile. That is 8 block steps in a half while the operand reads
a transposed tile or nothing, and 4 while it reads a plain one. The rotator
carries one block step every two cycles, so the two steps of a frame never
meet in it.

The two scale words of a transposed MXFP4 tile lie in different banks and
are read in one cycle into the slices' tile scale register. The register
serves both operands, so an MXFP4 tile reads its scale words again in every
half of its operand in which it still has steps. The read takes the last
frame cycle 3 before the half when the operand's plain reads leave it free,
because the other operand's last block step has then loaded its scales, and
otherwise the first frame cycle 0 or 2 of the half.

Each operand can have four operations in flight, at most two of them
transposed. The cases that bound the rotation are these, with ``T`` for a
transposed tile and ``P`` for a plain one, and operand A's half starting 3
cycles after its tile's first row.

=========================  ===================================================  =========================================
Sequence on one operand    Block steps available before the new tile is due     Steps needed
=========================  ===================================================  =========================================
T after T                  8, in the own half during the previous tile          8, and MXFP4's scale read just before the half
T after P                  4 in each of the own halves of the three tiles       8, and for MXFP4 one scale read in each
                           before it, since it issues three tiles ahead         half used, so 11 cycles in 12
T after T and P            8 in the half of the earlier T, 4 in that of the P   8, and for MXFP4 up to 2 scale reads
=========================  ===================================================  =========================================

The last step of a tile's rotation may come no later than 11 cycles before
the tile's first row, since its last staging write is decided 8 cycles after
the step and the first row pair can be read one cycle later and leave two
cycles after that. Its first step may come no earlier than the cycle after
the previous tile in its staging slot has had its last row pair read. Row
pairs are read in superframe cycles of A's parity (even) for A and B's (odd)
for B, so A reads its last pair 3 cycles before its tile's last row and B 4.
With A's tiles starting in cycle 29 and A's half from cycle 0, the steps of a
rotation during one tile fall 3 to 17 cycles after that tile's first row,
which leaves 3 cycles at the late end and 7 at the early end. For B the
margins are 4 and 6.

An operation counts against its stream's four in flight, and a transposed one
against its staging slot, until its own last word or row pair has been read.
Its event and the occupancy still wait for every earlier unpack on the same
buffer. The command unit numbers the unpack operations of a buffer as they
arrive and gives each its tile from that number when it issues, so an
operation does not wait for an earlier one of the other operand, and two
operands that share a buffer keep their lead. An issued operation leaves
its stream's ring of four with its last read and then waits only for the
unpacks accepted before it on its buffer, so one operand's operations on
different buffers can be done in any order. Each stream holds up to nine
operations from acceptance until they are done, waiting for credit or issued,
and ``ptr_in_op_ready`` is low only while a stream holds nine, so a master
that keeps eight outstanding on each stream never waits at the port. Every
one of the nine can issue within the four in flight while the operations
already read wait for their events. The event FIFO holds 20, a place for
each operation that can be issued and not done.

The sequencer asserts the plan's invariant for an operand whose FIFO has had
room for the last 128 cycles: once a tile has launched its first row, every
further row launches in the cycle after the one before, and the next tile
launches its first row in its start cycle when its operation was issued
early enough for its case. That is 8 cycles ahead for a plain tile, 32 cycles
for a transposed tile after a transposed one, and 90 cycles for any other
transposed tile, which four operations in flight give in the steady state.

Transposed unpack
~~~~~~~~~~~~~~~~~

In rotation step ``k`` (0 to 7) slice ``s`` sends slice ``(s+k) mod 8`` the
4x4 block of rows ``4d`` to ``4d+3`` of its own columns, where ``d = (s+k) mod
8``, converted to BF16. A step reads both banks in one cycle. For BF16 the
block's two words (``2d`` and ``2d+1`` of the tile) lie in different banks
and both are read. For FP8 and MXFP4 each slice reads the one word that holds
its block, from whichever bank its address selects. The block register keeps
the step's data for the two beats that follow, so the next step may come two
cycles later. The rotator moves 128 bits per slice per cycle, so a tile passes
in 16 cycles and two tiles fit in 32.

The receiving slice transposes each block and writes it to staging, two
64-bit entries per cycle. Staging macro ``m`` holds the output rows whose bit
0 is ``m``, and holds four tiles, two per operand, so a second tile enters
while the first is read out. A tile is read out only after its last block is
written. The two read ports are shared by reading rows in pairs, operand A in
even cycles and operand B in odd ones.

Ready loop
~~~~~~~~~~

The math engine can drop ``me_srca_ready`` or ``me_srcb_ready`` in any cycle.
Rows already launched from the slices then land in the top's skid FIFO, which
is as deep as the loop from the ready pin back to the slices' read stage. The
sequencer launches a row only when the FIFO has room for every row in flight.
``noc_out_`` and ``ptr_out_`` have FIFOs of the same kind, and a completion
event's place is reserved when its operation issues.

Credits and ordering
--------------------

Tile operations and pointer updates use separate channels. Each stream has an
operation queue of its own, nine deep, and its operations count against its
own nine only. While no stream holds nine, an unpack that waits for credit
therefore holds back neither the other operand nor a pack that would give it
credit. The pointer update
that releases a waiting operation gets in whatever the operation queues
hold, because the update channel is drained on its own.

The two operands can unpack from one buffer. Their operations take its
tiles in the order of acceptance, and they are done, and free their tiles, in
that order too. A pack into the buffer or a NoC refill released by an unpack
event therefore never writes a tile that the other operand is still reading.

A push update is stamped with the number of NoC write beats accepted before
it, and it is applied only when that many beats have reached their banks. An
unpack that the update releases therefore reads the data that the NoC wrote,
even when it is a transposed unpack that reads the tile's last words first
under full bank load.

The command unit also keeps the pointer updates of a buffer in order with
the writes of its ``CBn_CONF``. A push can wait in the update queue for its
beats without bound, because those beats can wait behind read requests that
``noc_out_ready`` holds back, and a master can write ``CBn_CONF`` any number
of times in that wait. The command unit counts, for each buffer, its updates
in the queue and the stale ones among them. When a ``CBn_CONF`` write lands,
every update of that buffer that stays in the queue after that cycle becomes
stale, since the write has cleared the state that it was meant for. An update
taken in the cycle of the clear is not stale. A buffer's updates leave the queue in order, so its
stale ones are the next to reach the head, and each is dropped there. A
stale push still waits for its beats first. The counts hold at most four, the
depth of the queue, whatever the number of writes. The testbench's
``conf_count`` run holds a push behind NoC reads through 0, 3, 4, 5 and 8
writes of its buffer's ``CBn_CONF``, and a pop behind it, and reads the
buffer's state (``make conf-count``).

No operation issues on a buffer in the cycle in which a ``CBn_CONF`` write
clears it. The new depth is already in place in that cycle, and the clear
sets the slots to 0, which would lose the slot step of an operation issued
in it.

Scan
----

Scan chains never cross a clock domain. The ``ck_core`` flops form 36 chains,
four in the top and four in each slice. The ``ck_cfg`` flops form one chain of
their own, shifted by ``ck_cfg``. The reset synchronizer flops are not on a
chain. Clock gates take ``scan_en`` or ``test_mode`` on their test enable.

Sizes
-----

``PACK_LANES`` is 2 or 4, default 4, and sets the pack rate of the section
"Sustained rate". The planned cells are those of synthesis at 4 lanes, and
the cell limit of each level is twice its planned size. The section
"Outlines" derives the outlines that the die area goals hold. The SLVT share
counts standard-cell instances, with taps, fillers and decaps left out.

========================  ===================  ===================
Figure                    ``pku_slice``        ``pku_top``
========================  ===================  ===================
``PACK_LANES``            4
Planned cells             11,200               48,000
Cell limit                22,400               96,000
SLVT share, at most       35%                  35%
Die area goal (um2)       9,906                138,200
========================  ===================  ===================

Most of the top's flops sit in three units. The math engine port unit holds
6,174 (the 1,024-bit pack row register, and a skid FIFO as deep as the ready
loop on each 512-bit operand stream). The NoC unit holds 2,786 (port
registers, the request FIFO with each request's buffer setting, beat scatter
to the slices and gather from them, and the ``noc_out_`` skid FIFO), and the
command unit 988. The rotator holds 2,053 (eight 128-bit lanes
registered in and out). These counts are taken from the synthesized top
netlist by flop name.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in metal alone
on frozen base layers (every layer below M1), by connecting spare cells that
the layout already holds. The slice's base layers are those of release 2.2.
The top was laid out again in release 2.3, because its fixes add 172
registers against 56 spare flops, and again in release 2.4, whose mend needs
144 new registers (section "RTL freeze"). The spare cells stand in groups. A group is a small
block of cells placed together, with a tie cell of its own that drives every
spare input of the group low.

==============  ===============  ==============  ==============
Role            Cell (LVT)       Slice group     Top group
==============  ===============  ==============  ==============
Flop            ``SDFHx1``       1               2
NAND            ``NAND2xp5``     2               4
NOR             ``NOR2xp33``     2               4
AOI             ``AOI22xp5``     1               2
AOI             ``AOI21xp5``     0               2
OAI             ``OAI22xp5``     1               2
OAI             ``OAI21xp5``     0               2
Multiplexer     ``AO22x1``       1               2
Inverter        ``INVx2``        2               4
Inverter        ``INVx4``        0               1
Buffer          ``BUFx4``        1               2
Buffer          ``BUFx8``        0               1
Tie high        ``TIEHIx1``      1               1
Tie low         ``TIELOx1``      1               1
Cells                            13              30
Area (um2)                       1.210           2.887
==============  ===============  ==============  ==============

The kit has no two-input multiplexer cell, so ``AO22x1`` with a spare
inverter on the select serves as one. The flop is the scan flop of the rest
of the design, in the same threshold voltage.

The mix is sized from the fixes that the design has needed. The one fix
after layout so far was the command unit's change of release 1.2 (run eco-1),
which added a 2-bit count of ``CBn_CONF`` writes for each of the eight
buffers, 16 registers, and rebuilt the occupancy update around them. In
metal, such a count needs two flops and about six gates a buffer. The eight
top groups at the command unit and the credit and pointer logic hold 16
flops, 144 logic gates and 64 inverters and buffers, which covers a fix of
that size with simpler logic. The fixes of releases 2.3 and 2.4 were larger
than that, and the top was laid out again for each.
The fixes of the lanes so far changed one condition of a lane, a gate or two
and at most one flop, so each lane's control has a group of its own.

===============================  ==============  ==============
Figure                           ``pku_slice``   ``pku_top``
===============================  ==============  ==============
Groups at the control logic      5               16
Groups spread over the area      6               12
Spare cells                      143             840
Spare area (um2)                 13.3            80.8
Slice utilization with spares    53.94%
===============================  ==============  ==============

In a slice, one group stands at the centre of the control registers (those
of eight bits or fewer) of each unpack lane, the transpose lane, the pack
lanes, and the NoC lane with the bank schedule. At the top, four groups
stand on a ring of 10 um radius round the centre of each of the command
unit, the credit and pointer logic, the sequencer and the rotation control.
Stacked on one point, the eight groups of the sequencer and the rotation
control crowded the spine's wiring to the west, and the top missed setup by
54 ps after repair on the global routes (run spares-1). The other groups
are spread over the free standard-cell area: each next group takes the free
point farthest from every group placed so far. The place stage adds the groups after global
placement and legalizes them with the rest.

Every spare input is tied low by its group's tie cell, except three pins of
each flop. The clock pin is on the root ``ck_core`` net before the clock
tree is built, so the tree drives and balances the spare flops like any
other register. The scan enable is on ``scan_en``, and the chains are
stitched after the spare cells are placed, so each spare flop is on the
chain nearest to it (a slice chain holds 818 or 819 flops). A fix that uses
a spare flop keeps it on its chain, because ``QN`` still drives the next scan
input.

The spare gates and their tie nets are marked don't-touch, so no repair
removes, sizes or buffers them. The spare flops are not, because the clock
tree builder cannot take a don't-touch sink. No repair has removed or sized
one, since their data input is constant, and each stage's check would stop
on it. Their scan connections are repaired for hold like any other. Each
stage from placement to the final layout counts the spare cells by cell,
checks that every tied input is still on its tie net and that every spare
flop has a clock, and stops otherwise. The utilization check counts the
spare cells of the slice in its sizing figure.

Floorplan
---------

The die is a rectangle of about 1.3:1, wider than tall. Its size follows from
the slice outline, which is set from the synthesized area at 54% utilization.

The slices stand in two rows of four. The bottom row is placed R0 and the top
row MX, so the spine edge of every slice faces a horizontal spine through the
middle of the die. The spine runs from the NoC on the west to the math engine
on the east, which is the data flow of the block. It holds the NoC unit at its
west end, the sequencer and command unit next to it, the rotator and exponent
reduction at its centre, and the operand and pack buses to the east. Its
height is set by its east-west wiring rather than its cells, since about 2,700
signals cross its centre.

A west strip holds the monitor keep-out in its southwest corner and the
register port at its north end. The keep-out is the square from (0, 0) to
(30, 30) um, and it holds no cells and no routing below M5. An east strip holds
the math engine port unit with its skid FIFOs and spreads the ``me_`` pins
along the whole east edge on M4 and M6. The NoC and pointer pins lie at the
middle of the west edge, level with the spine, on M4 and M6. On the north edge
the register port, ``ck_cfg``, ``rst_cfg_n`` and the pins of scan chain 36,
which shifts on ``ck_cfg``, lie over the west strip, and the other clock,
reset, test and scan pins over the channel between the second and third
slice columns. The north pins alternate between M5 and M7. The channels between slices in a row
are plain and at most 12 um wide.

Inside a slice (portrait), the two banks stand at the west and east sides
against the outer edge, with their pin edges facing the logic column between
them. The staging macros sit in that column, pins facing the datapath. The
logic nearest the spine edge holds the port registers, and every signal pin of
the slice lies on the spine edge.

The slice routes on M1 to M6. The top routes signals on M1 to M7 and uses M8
and M9 for power only, so it crosses a slice only on M7. The slice grid ends
in M6 straps, which the top's M7 straps meet. The IR-drop limit of 3% per rail
is shared as 1% in the slice and 2% at the top, with 8 mW per bank and 3 mW
per staging macro at full activity. The top is fed at bump points on M9 that
the integration notes give.

Outlines
~~~~~~~~

The slice core holds the synthesized cells and macros (1,796.4 and
3,277.1 um2 in run top-pins-1) at the utilization of the section "Floorplan",
with an aspect of 1.42, rounded to the site grid (0.432 um) in width and to
the row grid (2.16 um) in height. The die adds a margin of 1.08 um on every side. The top's width is the
west strip, four slices, three channels and the east strip, and its height is
two slices, the spine and the core margins.

=================  ==========================================================  ================
Dimension          Derivation (um)                                             Result (um)
=================  ==========================================================  ================
Slice core area    (1,796.4 + 3,277.1) / 0.54                                  9,395 um2
Slice core width   0.432 x round(sqrt(9,395 / 1.42) / 0.432)                   81.216
Slice core height  2.16 x round(9,395 / 81.216 / 2.16)                         116.640
Slice die          core + 2 x 1.08 on each axis                                83.376 x 118.800
Top width          31.968 + 4 x 83.376 + 3 x 10.8 + 20.0, rounded up to 0.432  418.176
Top height         2 x 118.800 + 90.72 + 2 x 1.08                              330.480
=================  ==========================================================  ================

The west strip (32 um, rounded to 31.968), the channels (10.8 um), the spine
(90.72 um) and the east strip (20 um) are settings of the top's floorplan. The
top's aspect ratio is 1.27.

The outlines were frozen with these figures, and the die-area goals hold them.
The slice floorplan keeps the frozen core of 81.216 x 116.640 um (9,473.0
um2), so at 54% the standard cells may take 1,838.3 um2 beside the macros.
The RTL of release 2.1 synthesizes to 1,819.4 um2 of slice cells, and cells
and macros fill 53.80% of the core (runs area-5 and closing-7). Release 2.0 filled 55.86%
with 2,014.3 um2, and runs area-1 to area-5 give how the cells came back
into the outline.

Correlation figures
-------------------

Two figures judge the flow's estimates against extraction, and ``make
correlation`` measures both on the routed layout of each level.

The wire-delay figure takes every signal net whose routed wires, vias left
out, are longer than 20 um. Its delay is the wire delay alone, from the
driver pin to the load pin, without the driving cell's own delay. The
timer's wire arc is read at SS, the later of rise and fall, at the load that
is slowest in extraction. The estimate is the one of the global route stage,
made from the route guides saved in the layout with the per-layer wire
values of the technology setup. The reference is the
layout's extraction with the kit's extraction rules, at the slow corner's
parasitics. A net counts for the layer that carries most of its routed
length. On every layer the median of the absolute error must be at most 5%
and its 95th percentile at most 15%.

The slack figure compares the setup WNS of the routed layout, before the
ECO and on extracted wires, with the prediction of the clock tree stage,
which is that stage's WNS on the placement estimate less its setup margin.
Both are timed at SS in the mode that the clock tree stage repairs setup in,
and they must lie within 30 ps of each other.

RTL freeze
----------

The RTL is frozen at commit 2e1be28. A later change to
``rtl/`` needs a reason from a sign-off report, a review or a failing test,
given in its commit message and in the run records, and the change is
reviewed like any other change of the architecture.

The bank allocation was changed after the freeze because the steady state of
the workload run missed its goal (16.013 cycles a tile, run bench-tput-1). A
scale write that is not yet due now gives way to a critical operand read or
a block read, and operand reads go ahead of the rotation from four rows
ahead (run bench-tput-2).

Release 1.2 changed the RTL after the freeze by a functional ECO of the
command unit (run eco-1), because the seed regression (run seeds-1) found a
push update applied after a write of ``CBn_CONF`` to its buffer. Release 2.0
takes that change into ``rtl/``, so that both levels are built from it again.

Release 2.0 changes the RTL after the freeze because the steady state still
missed its goal in most mixes with transposed tiles: the workload run over
16 steady windows of their own mixes read 19.069 cycles a tile in its worst
window on the RTL of release 1.2 (run bench-windows-1), after up to 16.516 at
other seeds in the single window of bench-tput-2. The bank cycles now follow
the fixed plan of the section "Bank schedule", which the design review
checked from this specification alone, and the worst steady window reads
16.000 at every seed from 1 to 60 (run bank-plan-1).

Release 2.1 changes the RTL after the freeze because the slice of release
2.0 filled 55.86% of its frozen core against the utilization target of 54%
(run closing-5). The lanes load their registers without the multiplexers of
the two-word loads, the pack registers keep only the bits that rounding can
tell apart, and the unpack lanes keep both scale words of an MXFP4 tile in
two registers, for which the sequencer reads scale word 4 only once its fill
buffer is free (runs area-2 to area-5). The design review of this change is
in the review table.

Release 2.2 keeps the RTL of release 2.1, and its layouts carry the spare
cells of the section "Spare cells".

Release 2.3 changes the top's RTL to mend four functional faults of the
command and NoC units. Stale pointer updates are counted per buffer (section
"Credits and ordering"), no operation issues in the cycle of a ``CBn_CONF``
clear, NoC requests keep their buffer's setting from their acceptance, and
each operation stream holds nine operations, so that one that waits for
credit holds back no other stream (section "Rotation"). The fixes add 172 registers to
the top (12,979 flops against 12,807, and 7,381.9 um2 of synthesized cells
against 7,209.2 um2), far more than its 56 spare flops, so the top is laid
out again with the same floorplan and flow and a new placement of its spare
cells. The slice's RTL changes only in an assertion guard that synthesis
removes, so its synthesized netlist is byte for byte that of release 2.2, and
so are its layout and its frozen base layers. The design review of this
change is in the review table.

Release 2.4 changes the top's RTL because two unpacks of each operand and two
packs on three buffers hung the block (run directed-24, design review D1).
An unpack is now done once it has been read and every unpack accepted
before it on its buffer is done (section "Rotation"). The read vectors take
144 registers, and the top grows by 40 flops to 13,019 (7,410.1 um2 of
synthesized cells), so the top is laid out again with the same floorplan,
flow and spare-cell plan (run layout-24). The slice's synthesized netlist is
byte for byte that of release 2.3, and so are its layout and its frozen base
layers. The design review of this change is in the review table.

Release
-------

Release 2.4 of Lucca-PKU is commit 1e58dd6, which records run closing-11. It
mends the completion order of the top's command unit (section "RTL
freeze"). The top is laid out again, and the slice keeps the layout and base
layers of release 2.2. Its RTL, constraints, flow,
testbench and sign-off configurations are those of commit af29c42, which
run closing-11 signed off at both levels from a clean checkout with an empty
build folder, and the release commit adds that run's record and the
documents. The README gives each level's verdict and what stays open.

Release 2.3 of Lucca-PKU is commit 853572f, which records run closing-10. It
mends four functional faults of the top's RTL (section "RTL freeze") and the
top's ECO stage, whose fallback to the routed layout kept the parasitics of
the discarded repair and which now buffers wires over their slew limit. The top is laid out
again, and the slice keeps the layout and base layers of release 2.2. Its
RTL, constraints, flow, testbench and sign-off configurations are those of
commit a650f3b, which run closing-10 signed off at both levels from a clean
checkout with an empty build folder, and the release commit adds that run's
record and the documents. The README gives each level's verdict and what
stays open.

Release 2.2 of Lucca-PKU is commit acc4e9a. Its RTL is that of release
2.1, and its layouts carry the spare cells of the section "Spare cells".
Its RTL, constraints, flow, testbench and sign-off configurations are those
of commit 45df1f5, which run closing-8 signed off at both levels from a
clean checkout with an empty build folder, and the release commit adds that
run's record and the documents. The README gives each level's verdict and
what stays open, the fault of run conf-count-1 first.

Release 2.1 of Lucca-PKU is commit 71bba9d. Its RTL brings the slice cells
back into the frozen core (section "Outlines"), every clock net routes on
the clock layers, and the top's repair on the global routes changes only the
cells of failing paths. Its RTL, constraints, flow and sign-off
configurations are those of commit 1eb7da8, which run closing-7 signed off
from a clean checkout with an empty build folder, and the release commit
adds that run's record, the mutant proofs keyed to the new draw and the
documents. The README gives each level's verdict and what stays open.

Release 2.0 of Lucca-PKU is commit 5069538. Both levels are built from
``rtl/`` with the frame plan of the section "Bank schedule" and the command
unit's change of release 1.2, and the top has no functional ECO stage any
more. Its RTL, constraints, flow and sign-off configurations are those of
commit 42cd7e5, which run closing-4 signed off. Run closing-5 signed both
levels off again from a clean checkout of the release commit with an empty
build folder and built the same layouts. The README gives each level's
verdict and what stays open.

Release 1.2 of Lucca-PKU is commit f58aeaa. It is release 1.1 (commit
7b9597b, run closing-2) with the functional ECO of the command unit that the
section "RTL freeze" describes. A clean checkout of that commit rebuilds the
layouts of release 1.1 from ``rtl/`` and then makes the top of release 1.2
from the routed top of release 1.1 (run eco-1). Run closing-3 signed both
levels off from such a checkout.

Release 1.1 differs from release 1.0 (commit 777db2d, run closing-1) only in
the flow's margin table and its setup repair on the global routes, and its
RTL is the same.
