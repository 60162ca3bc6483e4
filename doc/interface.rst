Lucca-PKU interface
===================

Every port of ``pku_top`` samples and changes on the rising edge of its
clock, and times are given in cycles of the clock named for each port. This
page is part of the Lucca-PKU specification, and together they give what a
testbench sees at the ports and registers. The clock periods and modes, the
pin edges and the port budgets are given in the specification.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ===============================================
Port               Dir   Width  Use
=================  ====  =====  ===============================================
``ck_core``        in    1      Core clock
``rst_core_n``     in    1      Core reset, active low, asynchronous assertion
``ck_cfg``         in    1      Register port clock, asynchronous to ``ck_core``
``rst_cfg_n``      in    1      Register port reset, active low, asynchronous assertion
``scan_en``        in    1      Scan shift enable
``test_mode``      in    1      Test mode, which selects the pin resets in place of the synchronized ones
``scan_in``        in    37     Scan chain inputs
``scan_out``       out   37     Scan chain outputs
=================  ====  =====  ===============================================

In functional operation ``scan_en`` and ``test_mode`` are 0 and
``scan_in`` is ignored. ``scan_out`` carries no functional meaning.

Math engine ports (``ck_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  =====  =============================================
Port                 Dir   Width  Use
===================  ====  =====  =============================================
``me_srca_valid``    out   1      Operand A row valid
``me_srca_ready``    in    1      Operand A row taken
``me_srca_data``     out   512    32 BF16 elements, column ``c`` in bits ``[16c+15:16c]``
``me_srca_last``     out   1      High with the last row (row 31) of a tile
``me_srcb_valid``    out   1      Operand B row valid
``me_srcb_ready``    in    1      Operand B row taken
``me_srcb_data``     out   512    As ``me_srca_data``
``me_srcb_last``     out   1      As ``me_srca_last``
``me_pack_valid``    in    1      Result row valid
``me_pack_ready``    out   1      Result row taken
``me_pack_data``     in    1024   32 FP32 elements, column ``c`` in bits ``[32c+31:32c]``
===================  ====  =====  =============================================

NoC ports (``ck_core``)
~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  =====  =============================================
Port                 Dir   Width  Use
===================  ====  =====  =============================================
``noc_in_valid``     in    1      Request valid
``noc_in_ready``     out   1      Request taken
``noc_in_write``     in    1      1 for a write beat, 0 for a read request
``noc_in_cb``        in    2      Circular buffer
``noc_in_tile``      in    5      Tile slot within the buffer
``noc_in_beat``      in    6      Beat within the tile, in stored order
``noc_in_data``      in    256    Write data, byte ``k`` in bits ``[8k+7:8k]``
``noc_out_valid``    out   1      Read data valid
``noc_out_ready``    in    1      Read data taken
``noc_out_data``     out   256    Read data, one beat for each read request
===================  ====  =====  =============================================

Pointer ports (``ck_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ====  =====  ========================================
Port                      Dir   Width  Use
========================  ====  =====  ========================================
``ptr_in_op_valid``       in    1      Tile operation valid
``ptr_in_op_ready``       out   1      Tile operation taken
``ptr_in_op_kind``        in    2      0 unpack to operand A, 1 unpack to operand B, 2 pack, 3 reserved
``ptr_in_op_cb``          in    2      Circular buffer that the operation reads or writes
``ptr_in_op_transpose``   in    1      Unpack transposed (ignored for pack)
``ptr_in_upd_valid``      in    1      Pointer update valid
``ptr_in_upd_ready``      out   1      Pointer update taken
``ptr_in_upd_cb``         in    2      Circular buffer
``ptr_in_upd_pop``        in    1      0 push (tiles were filled), 1 pop (tiles were drained)
``ptr_in_upd_tiles``      in    6      Number of tiles, 0 to 32
``ptr_out_valid``         out   1      Completion event valid
``ptr_out_ready``         in    1      Completion event taken
``ptr_out_kind``          out   2      0 unpack A done, 1 unpack B done, 2 pack done
``ptr_out_cb``            out   2      Circular buffer of the finished operation
========================  ====  =====  ========================================

Register port (``ck_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ================================================
Port              Dir   Width  Use
================  ====  =====  ================================================
``cfg_req``       in    1      Request, held high until ``cfg_ack`` is seen high
``cfg_ack``       out   1      Acknowledge
``cfg_write``     in    1      1 write, 0 read
``cfg_addr``      in    8      Byte address, bits 1 and 0 ignored
``cfg_wdata``     in    32     Write data
``cfg_rdata``     out   32     Read data, valid while ``cfg_ack`` is high
================  ====  =====  ================================================

Handshakes
----------

Every valid/ready port transfers one item in each cycle in which valid and
ready are both high at the rising edge. A source that raises valid holds it
and its data until the transfer. Ready may rise and fall in any cycle, and the
block never waits for ready before it raises valid. The block's own ready
outputs depend on its state, never on the valid input of the same port.

The register port is a four-phase handshake on ``ck_cfg``. The master raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and
holds them until it sees ``cfg_ack`` high. The block raises ``cfg_ack`` once
the access is done, with ``cfg_rdata`` valid for a read. The master then lowers
``cfg_req`` in the next ``ck_cfg`` cycle, and the block lowers ``cfg_ack``. A
master that holds ``cfg_req`` longer risks a write being performed a second
time if ``rst_core_n`` is asserted in those cycles. A new request starts only after
``cfg_ack`` is seen low. One access takes about 8 ``ck_cfg`` cycles, because
it crosses into ``ck_core`` and back.

Circular buffers
----------------

The block holds 64 KB of buffer space as 512 words of 128 bits in each of its
eight slices. Four circular buffers (``cb`` 0 to 3) are set up by registers.
Buffer ``n`` starts at word ``CBn_BASE.base``, holds ``CBn_CONF.depth`` tiles,
and tile slot ``t`` starts at word ``base + t * stride``, modulo 512. Tile
``t`` uses the words listed below from that start. The stride must be at
least the tile size of the format. With a smaller one, tiles overlap and the
later write to a word wins.

Any stride of at least the tile size keeps the sustained rate, odd or even.

======  ================================  ==============  ==================
Code    Format                            Words per tile  NoC beats per tile
======  ================================  ==============  ==================
0       BF16                              16              64
1       FP8 E4M3                          8               32
2       FP8 E5M2                          8               32
3       MXFP4 (E2M1, E8M0 scale per row)  6               17
4       MXFP8 (E4M3, E8M0 scale per row)  10              33
5 to 7  reserved, act as BF16             16              64
======  ================================  ==============  ==================

MXFP4 is an unpack source and MXFP8 a pack destination. An unpack of an MXFP8
buffer converts its elements as FP8 E4M3 and ignores the scales. A pack into an
MXFP4 buffer is done as into MXFP8, and writes 10 words, so a buffer that is
packed into needs a stride of at least 10 whatever its format.

Each buffer keeps an occupancy (tiles filled and not yet drained), a read slot
(the slot of the oldest unpack operation on the buffer that has not issued)
and a write slot (the next tile that a pack fills). Slots count from 0 and wrap at the depth.

============================================  =================================
Event                                         Effect on the buffer
============================================  =================================
Push update of ``n`` tiles                    occupancy + ``n``
Pop update of ``n`` tiles                     occupancy - ``n``
Unpack operation issued                       takes the read slot plus the number of unpacks on the buffer accepted from the oldest one not yet issued up to it, read slot to the slot of the oldest one still not issued
Unpack operation done                         occupancy - 1, event on ``ptr_out``
Pack operation issued                         takes the write slot, write slot + 1
Pack operation done                           occupancy + 1, event on ``ptr_out``
Write of ``CBn_CONF``                         occupancy, read slot and write slot to 0
============================================  =================================

An unpack operation is done once its last word has been read from its bank
(or, transposed, from staging) and every unpack accepted before it on the
same buffer is done. Unpack events on one buffer therefore come in slot
order, whatever their operand, and each one frees the oldest tile still
being read. The events of one operand on different buffers can come in any
order. A pack operation is done once its last word is in its bank, and pack
events come in the order of the pack operations.

An unpack event can come before the tile's last rows are taken at the operand
port. The table gives the most rows of the tile, the last row included, that
are not yet taken in the cycle in which the event is first valid on
``ptr_out``. A row taken at the edge that ends that cycle counts as not yet
taken. A master that waits for the rows must watch the operand port, not
the event.

==============================  ===========================
Source                          Rows not yet taken, at most
==============================  ===========================
BF16                            11
FP8 E4M3, FP8 E5M2, MXFP8       17
MXFP4                           29
Any format, transposed          11
==============================  ===========================

These bounds are reached when the operand's ready is low near the end of the
tile. With ready held high, the bench's runs at seeds 1 to 6 saw at most 6,
10, 23 and 7 rows (run bank-plan-1).

The block holds at most twenty events that are not yet taken, one for every
operation that can be issued and not done (nine of each operand and two
packs). It issues an operation only while its operations issued and not
done and its events not yet taken number fewer than twenty.
A master must therefore take events on ``ptr_out`` whatever the state of
``ptr_in_op_ready``. A master that stops taking events until an operation is
accepted can wait forever.

Occupancy is a 6-bit count. Updates that take it above the depth or below 0
are a software fault, and the count then wraps modulo 64. Events in one cycle
on one buffer all take effect, so a pointer update and a tile issue on one
buffer in one cycle are both applied. The one exception is a write of
``CBn_CONF``, whose clear overrides a pointer update applied in its cycle.
Such an update was accepted before the write and is removed by it.

Unpack operations on one buffer take its tiles in the order in which they were
accepted at ``ptr_in_op_``, whatever their operand, so the first operation
accepted gets the read slot first. An operation can issue before an earlier one of
the other operand that waits for room in its own stream, and it still takes
the tile that its place in that order gives. Pack operations on one buffer likewise take
its write slots in their order of acceptance.

An unpack operation issues when its buffer's occupancy exceeds the number of
unpack operations on that buffer that were accepted before it and are not yet
done. A pack
operation issues when the depth exceeds the occupancy plus the pack operations
on that buffer that are issued and not yet done.

A pack and an unpack on one buffer meet only through the occupancy. Because
unpacks on a buffer are done in slot order, a pack can take a write slot only
after the unpack that read that slot has read its last word, so a pack never
overwrites a tile that is still being read. An unpack that waits for a packed
tile issues once the pack's event has raised the occupancy, and then reads the
packed data.

A push update is applied only after every NoC write beat that was accepted
before it has reached its bank. An unpack that the update releases therefore
always reads the data that the NoC wrote. A partly filled word is written when
the next write beat belongs to another word, or when a push update waits on it.
A push that writes a partly filled word keeps its bytes, so the word's later
beats complete it.

A write of ``CBn_CONF`` is ordered with the pointer updates of the same buffer,
also with a push update that still waits for its NoC beats when the write
lands. An update accepted at ``ptr_in_upd_`` before ``cfg_req`` of the write
rises takes effect before the write, so the write's clear removes it. An update
accepted after ``cfg_ack`` of the write has risen takes effect after the write,
and one accepted while the write is in progress can take either order. This
holds whatever the number of writes that land while an update waits.

Unpack operations
-----------------

An unpack operation reads one tile and sends its 32 rows, row 0 first, on its
operand port (``me_srca_`` for kind 0, ``me_srcb_`` for kind 1), with
``last`` on row 31. Without transpose, output row ``r`` column ``c`` is tile
element ``(r, c)``. With transpose it is element ``(c, r)``. Every element is
converted to BF16 as follows.

===========  ==================================================================
Source       Conversion to BF16
===========  ==================================================================
BF16         Unchanged.
FP8 E4M3     Exact. Exponent field 15 with mantissa 7 is NaN and gives ``0x7FC0`` with the sign.
FP8 E5M2     Exact. Exponent field 31 gives infinity (mantissa 0) or ``0x7FC0`` with the sign (NaN).
MXFP4        Element value (E2M1: 0, 0.5, 1, 1.5, 2, 3, 4, 6) times ``2^(X-127)``, where ``X`` is the scale of the element's row in the stored tile.
===========  ==================================================================

MXFP4 results are exact when they lie in the BF16 normal range. A result
below ``2^-126`` in magnitude gives zero with the element's sign, and one
above the largest BF16 normal gives infinity with the sign. A scale of 255
gives ``0x7FC0`` for every element of its row. A zero element gives zero with
its sign at any scale but 255.

Each operand port keeps its rows in order across tiles. The two operands and
pack run independently. The block holds an operation from its transfer at
``ptr_in_op_`` until it is done, whether it waits for credit or has issued,
and it holds up to nine of each stream (operand A, operand B and pack).
``ptr_in_op_ready`` is low while any stream holds nine and high otherwise,
once the port is open. It does not depend on ``ptr_in_op_kind`` or any other
input. A master that keeps at most eight operations of each stream between
their transfer and their event on ``ptr_out`` therefore never finds it low,
and no stream waits for another at the port. A master that brings a stream to
nine must not need a later operation for one of the nine to be done, because
no operation is taken until then. Each operand can have four operations in
flight, at most two of them transposed, and pack can have two. An unpack
operation counts against these until its own last word has been read, even
while its event waits for an earlier operation of the other operand on the
same buffer.

The block counts its cycles in superframes of 32 from the release of
``rst_core_n``. The first row of a tile on ``me_srca_`` leaves the block's
sequencer only in superframe cycle 29, and on ``me_srcb_`` only in cycle 13,
and the port shows it 4 cycles later. With ready held high the next tile's
first row follows the last row of the one before in the next cycle, so a
stream of tiles has no gap. After a ready input has been low, the operand's
next tile can wait up to 31 cycles for its start cycle.

Pack operations
---------------

A pack operation takes 32 rows from ``me_pack_``, row 0 first, and writes them
to the write slot of its buffer. Rows that arrive with no pack operation issued
wait, because ``me_pack_ready`` is low until a pack operation has credit.
``me_pack_ready`` does not depend on any other port.
The block counts its cycles in frames of four from the release of
``rst_core_n``. With ``PACK_LANES`` of 4, row ``r`` of an operation is taken
only in frame cycle ``r mod 4``, so rows sent back to back are taken one per
cycle, and a row that follows a gap in ``me_pack_valid`` waits up to three
cycles for its frame cycle. With 2 lanes row ``r`` is taken only in frame
cycle ``2r mod 4``, so a row is taken at most every second cycle.
``me_pack_ready`` is high only in the frame cycle of the next row.

Every FP32 input whose exponent field is 0 (zero or subnormal) counts as
zero with its sign. Each element is rounded to nearest, ties to even.

===========  ==================================================================
Destination  Conversion from FP32
===========  ==================================================================
BF16         NaN gives ``0x7FC0`` with the sign. Overflow gives infinity.
FP8 E4M3     Subnormals are kept. Overflow and infinity give ±448 (``0x7E``). NaN gives ``0x7F`` with the sign.
FP8 E5M2     Subnormals are kept. Overflow and infinity give ±57344 (``0x7B``). NaN gives ``0x7F`` with the sign.
MXFP8        Each row gets a scale ``S`` and its elements are stored as E4M3 of ``v * 2^(127-S)``, with the E4M3 rules above.
===========  ==================================================================

For MXFP8, ``E`` is the largest exponent field of the row's 32 elements. The
scale ``S`` is ``E - 8`` when ``E`` is at least 8, and 0 below. When ``E`` is
255 (an infinity or NaN in the row), ``S`` is 255 and every element of the row
is stored as ``0x7F`` (NaN, sign bit clear).

Every accepted row is in its bank within 8 ``ck_core`` cycles of its transfer
at ``me_pack_``, with or without gaps between rows. A NoC read of the row's
beat that is accepted 8 or more cycles after the row's transfer therefore
returns the row.

The pack operation is done, and its event is sent, once all of its words
(and for MXFP8 its scale word) are in the bank.

A word whose rows arrive with a gap between them is written first with the
rows it has, the later rows of the word zero, and again whole. A NoC read
between the two writes returns that partial word.

NoC ports
---------

A request addresses beat ``noc_in_beat`` of tile slot ``noc_in_tile`` of
buffer ``noc_in_cb``. The bytes of a tile are numbered in its stored order,
and beat ``b`` holds bytes ``32b`` to ``32b+31``. Element ``(r, c)`` has the
index ``i = 32r + c`` in row-major layout (``CBn_CONF.layout`` 0), and
``i = 256f + 16(r mod 16) + (c mod 16)`` with ``f = 2*floor(r/16) +
floor(c/16)`` in the face layout (``CBn_CONF.layout`` 1). A BF16 element takes
bytes ``2i`` and ``2i+1``, little-endian, and an FP8 element byte ``i``. An
MXFP4 element takes bits ``[3:0]`` of byte ``i/2`` for even ``i`` and bits
``[7:4]`` for odd ``i``. The scale beat of an MXFP4 tile (beat 16) and of an
MXFP8 tile (beat 32) holds the scale of row ``r`` in byte ``r``.

A write beat stores its 32 bytes. A read request returns one beat on
``noc_out_``, in request order, with the bank contents of a cycle after the
request was accepted. A request whose beat lies beyond the tile
writes nothing, or returns zero. NoC traffic uses only the bank cycles that
unpack and pack leave, so it never slows a tile stream, and it can be slowed
by them.

Tiles should be written whole, beats in increasing order. Other orders are
allowed and give the same bytes, because a word that a write leaves partly
filled is written with the bytes it has, and the bytes of that word that no
beat carried are written as zero. Beats of one word must therefore arrive
together, with no beat of another word between them.

========================================================  ==============================================================
Requests that meet                                        Outcome
========================================================  ==============================================================
NoC requests on one word                                  In request order
NoC access to a tile that an unpack is reading            Free: each word gives old data, new data, or a partial word
NoC read of a tile that a pack is writing                 Free: each word gives old data, new data, or a partial word
Pack, the operands and the NoC on one bank                Each in its own cycle of the bank schedule, the NoC in what is left
========================================================  ==============================================================

Registers
---------

Registers are 32 bits at word addresses. An unlisted address reads 0 and
ignores writes. Reserved bits read 0.

=============  ========  ==========  ==================================================================
Register       Offset    Access      Fields
=============  ========  ==========  ==================================================================
``ID``         0x00      read        [31:16] 0x504B, [15:8] version 2, [3:0] ``PACK_LANES``
``STATUS``     0x04      read        [0] operand A busy, [1] operand B busy, [2] pack busy
``CBn_BASE``   0x10+16n  read/write  [8:0] first word
``CBn_CONF``   0x14+16n  read/write  [2:0] format, [4] layout, [13:8] depth, [20:16] stride
``CBn_STATE``  0x18+16n  read        [5:0] occupancy, [12:8] read slot, [20:16] write slot
=============  ========  ==========  ==================================================================

All read/write fields reset to 0. A busy bit is 1 while its stream has an
operation issued and not done. A register write takes effect in ``ck_core``
before ``cfg_ack`` rises. An operation captures its buffer's base, stride,
format and layout when it issues, so a write during traffic changes only later
operations and NoC requests accepted after ``cfg_ack`` rises. Requests accepted
while the write is in progress see the old or the new value. Software must not
write ``CBn_CONF`` while an operation on that buffer is issued.

A depth of 0 lets no pack operation issue on the buffer. A buffer holds at
most 32 tiles, so a depth of 33 to 63 acts as 32. The field reads back the
value written.

Resets
------

=====================  ========================================================
Reset                  Effect
=====================  ========================================================
``rst_core_n`` alone   All ``ck_core`` state is cleared: registers, pointers, queued and running operations, NoC requests and FIFOs. Buffer contents are kept. The register port keeps a request that is not yet acknowledged and performs it after the reset.
``rst_cfg_n`` alone    The register port front end is cleared. A request not yet acknowledged has been performed once or not at all. Writes and reads have no other effect, so the master repeats it. ``ck_core`` state is kept.
Both                   As both rows.
=====================  ========================================================

Each reset must be held low for at least 40 ns, which is 40 ``ck_core``
cycles and 4 ``ck_cfg`` cycles. That covers two synchronizer stages, the reset
pipeline into the slices and the four-phase handshake between the clocks,
whose slowest step is two ``ck_cfg`` cycles.

From the moment a reset pin falls, no port behind it takes a transfer. While
``rst_core_n`` is low a source may lower valid without a transfer. Within
1.0 ns of ``rst_core_n`` falling, ``me_pack_ready``, ``noc_in_ready``,
``ptr_in_op_ready``, ``ptr_in_upd_ready``, ``noc_out_valid``,
``ptr_out_valid``, ``me_srca_valid``, ``me_srcb_valid`` and ``cfg_ack`` are
low. Within 1.0 ns of ``rst_cfg_n`` falling, ``cfg_ack`` is low. ``cfg_ack``
stays low while either reset is asserted.

After ``rst_core_n`` rises, the ``ck_core`` ports open within 16 ``ck_core``
cycles, once the last reset stage inside the slices has released. The register
port acknowledges again within 10 ``ck_cfg`` cycles after both resets have risen.
A source may hold valid high from the first cycle after a reset, and it is not
taken until ready rises.

The frames and superframes of the sections "Pack operations" and "Unpack
operations" count from the release of the core reset. Superframe cycle 0
(also frame cycle 0) is the ``ck_core`` cycle that ends with the seventh rising
edge after ``rst_core_n`` rises, when the rise comes at least a setup time
before the first of those edges.

Scan
----

In ``shift`` mode (``scan_en`` and ``test_mode`` high) each ``scan_in`` bit
shifts through its chain to the same bit of ``scan_out``. Bits 0 to 31 are the
slices' chains (slice ``s`` owns bits ``4s`` to ``4s+3``), bits 32 to 35 are
the top's ``ck_core`` chains, and bit 36 is the ``ck_cfg`` chain, shifted by
``ck_cfg``. A chain's length is given by the scan report of the layout.