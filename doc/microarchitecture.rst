Lucca-PKU microarchitecture
===========================

The eight slices of Lucca-PKU hold no control state of their own beyond a
few word registers and one bit in each unpack lane that tells which scale
register the next MXFP4 data word uses. The sequencer at the top decides every bank access,
every buffer load, every conversion and every staging access, and sends the
decision to all eight slices at once over the ``cmd_`` bus. Each slice
executes it on its own four columns, so the 512-bit operand rows and the
1,024-bit pack rows line up across slices without realignment. Only NoC
write pieces and MXFP8 scale writes differ between slices, and the commands
for them carry a per-slice enable. What you see at the block's ports is given
in the Lucca-PKU interface page.

Slice ports
-----------

Every slice signal port is driven by a flop and captured by a flop, except
the exponent loop (``exp_slice`` and ``exp_row``), which is combinational
across the boundary. The pack input register keeps 18 bits of each value
of ``me_pack_data`` and forms the OR of mantissa bits 14 to 0 before its
flop. A ``cmd_`` field is valid in the slice cycle in which
the slice uses it, so the slice registers the whole bus once and needs no
delay lines of its own. The column "Used" gives that slice cycle relative
to the sequencer's decision in cycle *d* (bank and buffer commands), in
cycle *e* (emission) or in the beat cycle *F* (rotation). Two-bit and wider
per-operand fields hold operand A in the low half and operand B in the high
half.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

======================  ===  =====  ==================================================
Port                    Dir  Width  Meaning
======================  ===  =====  ==================================================
``ck_core``             in   1      Core clock
``rst_core_n``          in   1      Core reset, already synchronized and pipelined by the top
``scan_en``             in   1      Scan shift enable, ORed with ``test_mode`` into every clock gate
``test_mode``           in   1      Test mode
``scan_in``             in   4      Scan chain inputs, stitched in the layout
``scan_out``            out  4      Scan chain outputs, tied to 0 in the RTL
``cmd_slice_id``        in   3      Slice index, tied per instance
======================  ===  =====  ==================================================

Bank commands
~~~~~~~~~~~~~

=========================  ===  =====  =====  =============================================
Port                       Dir  Width  Used   Meaning
=========================  ===  =====  =====  =============================================
``cmd_bank_op``            in   6      d+2    Command of bank 0 in bits 2:0, bank 1 in bits 5:3
``cmd_bank_row``           in   16     d+2    Row (word address bits 8:1) of each bank
``cmd_scale_mask``         in   16     d+2    Slices that take a scale write, eight bits per bank
``cmd_transpose_start``    in   9      d+2    First word of the tile being rotated
``cmd_transpose_step``     in   3      d+2    Rotation step *k*
``cmd_transpose_mode``     in   2      d+2    Word of the block: BF16, FP8 or MXFP4
=========================  ===  =====  =====  =============================================

Buffer loads and conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===  =====  =====  ==========================================
Port                              Dir  Width  Used   Meaning
================================  ===  =====  =====  ==========================================
``cmd_load_valid``                in   2      d+3    Load an unpack lane
``cmd_load_stage``                in   2      d+3    Load a row pair from staging instead of a bank word
``cmd_load_bank``                 in   2      d+3    Bank of the first word
``cmd_load_data``                 in   2      d+3    The first word is a data word, 0 for an MXFP4 scale word alone
``cmd_load_buffer``               in   4      d+3    Word buffer (0 to 2) of the first word, each lane
``cmd_load_second``               in   2      d+3    The other bank's word loads a second buffer
``cmd_load_second_buffer``        in   4      d+3    Word buffer of the second word, each lane
``cmd_load_scale``                in   2      d+3    The other bank's word is an MXFP4 scale word
``cmd_load_scale_half``           in   2      d+3    Which eight scales of its scale word the first word uses
``cmd_load_bypass``               in   2      d+3    The scale word is word 5 and loads with data word 0 (else word 4, alone)
``cmd_transpose_load_valid``      in   1      d+3    Load the block register or the tile scale register
``cmd_transpose_load_scale``      in   1      d+3    The word is a scale word of a transposed MXFP4 tile
``cmd_transpose_load_bank``       in   1      d+3    Bank of scale word 5, which holds rows 0 to 15
``cmd_emit_valid``                in   2      e+2    Convert one row into the operand output register
``cmd_emit_buffer``               in   4      e+2    Word buffer the row comes from
``cmd_emit_index``                in   6      e+2    Row within the word
``cmd_emit_format``               in   6      e+2    Format of the row
``cmd_beat_valid``                in   1      F      Form a rotator beat from the block register
``cmd_beat_pair``                 in   1      F      Block rows 0 and 1, or 2 and 3
``cmd_beat_format``               in   3      F      Format of the block
================================  ===  =====  =====  ==========================================

Staging
~~~~~~~

============================  ===  =====  =====  ==========================================
Port                          Dir  Width  Used   Meaning
============================  ===  =====  =====  ==========================================
``cmd_receive_capture``       in   1      F+4    Keep the first beat of a block
``cmd_stage_write_valid``     in   1      F+4    Write two transposed rows to staging
``cmd_stage_write_phase``     in   1      F+4    Output rows 4s and 4s+1 (0) or 4s+2 and 4s+3 (1)
``cmd_stage_write_operand``   in   1      F+4    Operand of the tile
``cmd_stage_write_slot``      in   1      F+4    Staging slot of the tile
``cmd_stage_write_step``      in   3      F+4    Rotation step, which gives the source slice
``cmd_stage_read_valid``      in   1      d+2    Read a row pair from both staging macros
``cmd_stage_read_address``    in   6      d+2    Entry {operand, slot, row pair}
============================  ===  =====  =====  ==========================================

Pack
~~~~

======================  ===  =====  =====  ==============================================
Port                    Dir  Width  Used   Meaning
======================  ===  =====  =====  ==============================================
``me_pack_valid``       in   1      2      The row is in the east port register
``me_pack_data``        in   128    2      The slice's four FP32 columns
``exp_slice``           out  8      2      Largest exponent field of the slice's columns
``exp_row``             in   8      2      Largest exponent field of the row, from the top
``cmd_pack_valid``      in   1      3      Round the row held in the row exponent register
``cmd_pack_register``   in   1      3      Word register 0 or 1
``cmd_pack_position``   in   2      3      Row within the word
``cmd_pack_first``      in   1      3      First row of its word, which clears the rest
``cmd_pack_format``     in   3      3      Destination format
``cmd_pack_row``        in   5      3      Row within the tile, for the MXFP8 scale
======================  ===  =====  =====  ==============================================

Pack cycles count from the row's transfer at the east pins (cycle 0).

NoC, rotator and operands
~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ===  =====  ===================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ===================================================
``noc_write_valid``      in   1      A write piece for this slice
``noc_write_start``      in   1      A new word starts, for every slice, so the word register clears
``noc_write_half``       in   1      64-bit half of the word
``noc_write_mask``       in   2      32-bit parts of the half that the piece carries
``noc_write_data``       in   64     Piece data
``noc_read_valid``       in   1      Register a read piece, in cycle d+3
``noc_read_bank``        in   1      Bank of the read word
``noc_read_half``        in   1      Half of the read word
``noc_read_data``        out  64     Read piece
``rot_send_data``        out  128    Rotator beat of this slice
``rot_receive_valid``    in   1      A beat arrives on ``rot_receive_data``
``rot_receive_data``     in   128    Rotator output lane of this slice
``me_srca_data``         out  64     Operand A piece of the row, four BF16 columns
``me_srcb_data``         out  64     Operand B piece of the row
=======================  ===  =====  ===================================================

Bank commands
-------------

Each bank gets one of these commands per cycle. The pack control gives the
write commands, and the allocation below fills the rest.

====  ========================  ===============================================================
Code  Command                   Action in the slice
====  ========================  ===============================================================
0     idle                      none
1     read                      read the row given in ``cmd_bank_row``
2     transposed read           read this slice's block word, if its address selects this bank
3     write pack register 0     write word register 0
4     write pack register 1     write word register 1
5     write scale               write the slice's MXFP8 scale word, if its mask bit is set
6     write NoC word            write the NoC word register, if this slice holds data for it
====  ========================  ===============================================================

In a transposed read the sequencer sets both banks to a transposed read.
Slice *s* reads block *d = (s+k) mod 8*: words ``start + 2d`` and
``start + 2d + 1`` for BF16, which lie in different banks, so both banks
read, and word ``start + d`` for FP8 or ``start + d/2`` for MXFP4 in the
bank that its address selects.

Unpack pipeline
---------------

A word read and the conversion of its rows are separate decisions. Each
unpack lane has three word buffers, each with two bits that tell where the
scales of an MXFP4 word lie, and two scale registers for the two scale words
of an MXFP4 tile. A read takes one word from each bank at most, in the
operand's cycle of the frame.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
d      The sequencer allocates the bank and registers the command
d+2    The slice drives the bank, which reads at the end of the cycle
d+3    The lane loads the word into a buffer (or the scale register)
e      The sequencer launches a row from a loaded buffer, at the earliest e = d+2
e+2    The lane converts the row into its output register
e+3    The top catches the eight pieces in the operand FIFO
e+4    The row is on ``me_srca_data``, and taken at the end of the cycle if ready
e+5    The sequencer sees the registered transfer and frees the row's credit
=====  ========================================================================

A BF16 word holds 2 rows, an FP8 word 4 and an MXFP4 word 8. A BF16 read
loads words ``2j`` and ``2j+1`` into two buffers, and an FP8 read loads one
word. An MXFP4 tile is read as data word 0 with scale word 5, data word 1,
scale word 4 alone, then data words 2 and 3. Word 5 loads into the first
scale register with data word 0, and word 4 into the second. Each data word
keeps the register and the half (rows 0 to 7 or 8 to 15 of the word) of its
scales as it loads, and the lane reads the scales from the register as it
converts. The sequencer reads word 4 only when the buffer that it fills next
is free, as it does for a data word, so the data words 2 and 3 of the tile
before have converted their last rows when the second register changes. No
word is ever converted in the cycle in which the register behind its scales
changes, since the flops behind different clock gates must not depend on
the order of their edges in a simulation without delays. A read decided in
cycle d may take a buffer whose last row is launched in cycle d or earlier.
That row converts at the end of cycle d+2 and the buffer or scale register
loads at the end of cycle d+3, so a load never meets a conversion from the
same buffer or register. At 2 lanes a word's first row clears the rest of
the word in its first cycle only.

The first row of a tile is launched only in the operand's start cycle of
the superframe (29 for A, 13 for B). With these start cycles the read of
rows ``4j`` to ``4j+3`` falls on the operand's cycle one cycle before it
must be made at the latest, so a BF16 read finds its two buffers free.

The sequencer launches a row only when fewer than five rows are launched
and not yet taken, because the loop above holds five rows from cycle e to
the returned credit. The operand FIFO is therefore five rows deep, and rows
already launched when ready falls land in it. Once the core reset pin falls,
no row is launched at all.

Transposed unpack
~~~~~~~~~~~~~~~~~

A transposed tile is rotated into staging first, then read out of staging
as 16 row pairs. A pair loads into a word buffer like a BF16 word, so its
readout has the same timing and credit loop as a plain unpack.

=======  ======================================================================
Cycle    Step
=======  ======================================================================
d        The sequencer allocates the block read of step k
d+2      The slices read their block words
d+3      The block register loads
F = d+4  The slice forms the first beat, and the second at d+5
F+1      The rotator input register takes all eight beats with amount k
F+2      The rotator output register
F+3      The receiving slice's input register
F+4      First beat: kept. Second beat: output rows 4s and 4s+1 written to staging
F+5      Second beat: output rows 4s+2 and 4s+3 written to staging
=======  ======================================================================

A step reads both banks in one cycle. The block register holds 256 bits,
the two words of a BF16 block or the one word of an FP8 or MXFP4 block, for
the two beats that follow, so the next step can come two cycles later. The
first beat carries block rows 0 and 1 (for BF16 word ``2d``) and the second
rows 2 and 3. A transposed MXFP4 tile reads both scale words into the tile
scale register in one cycle, and each block keeps the scales of its four
rows as it loads. Both operands share the register, so a tile reads its
scale words again whenever the other operand has loaded its own.

Each operand queues its transposed tiles in issue order, two at most, and
rotates them one at a time in its own half of the superframe, in frame
cycle 0 and, while it is not reading a plain tile, frame cycle 2. The two
operands keep separate rotation state, so a tile's rotation can pause for
the other operand's half. A tile starts its
rotation once its staging slot is free, and its slot can be read out from
the cycle after the sequencer decides its last staging write. The slot is
free for the next rotation once its last pair is read. Staging macro ``m``
holds the output rows whose bit 0 is ``m`` at entry {operand, slot, row
bits 4:1}. Operand A has the staging read port first in even cycles and
operand B in odd cycles, and either takes it when the other does not need
it.

Pack pipeline
-------------

The stages of a pack row and their cycles are given in the section "Pack path"
of the Lucca-PKU specification. The sequencer sees the row in cycle 1 and
counts cycles in frames of four from the core reset. It raises
``me_pack_ready`` only in the frame cycle of the next row (``r mod 4`` at 4
lanes, ``2r mod 4`` at 2 lanes). Because the ready output is a port flop,
the pack control compares the row's frame cycle with the frame cycle that
follows the present one.

The pack control keeps one channel for each word register, with the age of
the oldest row that the register holds and that is not yet in the bank,
counted from the transfer. A row joins its channel at age 2 (3 at 2 lanes),
the first age at which a write decided in that cycle reaches the bank after
the row has reached the word register. A write decided at age *a* reaches
the bank at the end of cycle *a+2*, so every row meets the pack bound of the
interface page if it is written by age 5.

The slice's input register keeps 18 bits of each FP32 value: the sign, the
exponent, mantissa bits 22 to 15 and one sticky bit for mantissa bits 14 to 0.
Rounding to any destination format, with any shift, never places bits 14 to
0 at the guard bit or above, so the sticky bit gives the same result as the
full mantissa (``make pack-round-proof`` proves it). The word registers load
a group of four bytes at a time (two at 2 lanes), because a row lands whole
groups, and a group's clock gate opens for its landing row and for the first
row of a word, which clears the rest.

Every pack write is decided in frame cycle 1, and in that cycle the pack
control writes every active channel. Rows are taken in their own frame
cycles, so one frame cycle 1 falls between a row's landing and age 5 at
either lane count. The rows of one write are those of one row group:

=======  ==================================================================
Format   Writes of one frame cycle 1 at 4 lanes
=======  ==================================================================
BF16     two words, which lie in different banks
FP8      one word
MXFP8    data word *g* and the scale word of group *g*, on the other bank
=======  ==================================================================

At 2 lanes a frame brings two rows, so each FP8 word is written twice, first
with its first two rows. The first row of a word clears the rest of the word
register, so a word written before its later rows arrive holds zero in their
place until it is written again whole. The same rule covers rows that follow
a gap in ``me_pack_valid``.

The scale word of group *g* is word 8 of the tile for odd *g* and word 9 for
even *g*, which is the bank that data word *g* does not use. The write's mask
selects slice *g* alone. The slice collects the scales of its group in a
register as the rows land, and merges the scale of a row that lands in the
cycle of the write combinationally from its row exponent register. At 4 lanes
every row of the write has landed in the slice a cycle before the write
reaches the bank, so the register holds it. At 2 lanes the merge adds the
group's next row, which the following write also covers.

The pack control asserts the bound of each channel, that a joining row
belongs to the word its channel holds, and that the writes of one cycle use
different banks. The sequencer asserts that no pack write is decided outside
frame cycle 1 and checks every accepted row against the write commands on
its own.

NoC path
--------

A beat passes the two-entry input FIFO, is mapped to its word, half and
slices in the following cycle, and is then handled in one processing
stage. Each request takes its buffer's base, stride, format and layout into
the FIFO when it is accepted and is mapped with them, because it can wait
there behind stalled reads while the registers are written. The top keeps the state of the one open word: its address, which
32-bit parts the lower and upper four slices hold, and whether it has data
not yet in the bank. The open word is written:

- when every slice group it touched is complete,
- before a beat of another word is merged,
- before a read of the same word, without clearing it, and
- when a push update waits on it.

A write piece reaches the slice word registers two cycles after it leaves
the top, so the sequencer places the write of a word at least one cycle
after its last piece and never before a new word's first piece. The scale
beat of an MXFP4 tile takes four cycles, one 64-bit piece of word 5 (bytes 0
to 15) or word 4 (bytes 16 to 31) to all slices per cycle, and its read takes
four reads gathered at the top.

The scale beat of an MXFP8 tile takes two word accesses, word 8 of the odd
slices and then word 9 of the even slices. Each piece goes to its four slices
alone. The other slices clear their NoC word register without data, so the
bank write that follows leaves their word as it is. A read of the beat keeps
the odd slices' 32 bits at the top until the even slices' word arrives.

=====  ====================================================================
Cycle  Read step
=====  ====================================================================
g      The sequencer grants the NoC a bank cycle
g+2    The slices read the word
g+3    Each slice registers its 64-bit piece
g+4    The top gathers the beat into the output FIFO
g+5    The beat is on ``noc_out_data``
=====  ====================================================================

A read beyond the tile follows the same pipeline without a bank access and
returns zero. The output FIFO holds four beats, and a read is granted only
when its beat has room, so reads run at up to four beats every six cycles.

Bank allocation
---------------

The sequencer gives out both banks by the frame plan of the section "Bank
schedule" of the Lucca-PKU specification. A 5-bit superframe count starts at
0 in the first cycle after reset. Its two low bits give the frame cycle and
its top bit the operand whose half it is.

===========  =============================================================
Frame cycle  Allocation
===========  =============================================================
0            a block step of the half's operand, or else its MXFP4 scale read
1            pack writes
2            a read of the half's operand, or else a block step or scale read of its rotation
3            a read of the other operand, or else, in the last frame before its half, its MXFP4 scale read
===========  =============================================================

A read takes only the banks that it needs, and a block step or a scale read
takes both. Every bank that is left goes to the NoC. Pack writes are decided
only in frame cycle 1, and the other users never ask for a bank in that
cycle, so no user waits for another.

Operations and credits
----------------------

The command unit queues the operations of each stream nine deep and issues one
operation per cycle, the three streams taking turns. A stream counts its
operations from acceptance until they are done, waiting or issued, and
``ptr_in_op_ready`` is the registered result of every stream holding fewer
than nine after the edge. While no stream holds nine, an operation of one
stream that waits for credit therefore never holds back another stream. It holds each stream to
the operations in flight that the section "Unpack operations" of the interface
page allows, with one transposed operation per staging slot. While its
operand reads plain tiles a transposed tile gets four block steps in each of
its operand's halves, so it needs two to three tiles of lead, which the
fourth operation gives. An unpack leaves these counts and its stream's
four-entry ring with its own last read, and a pack stays in the pack ring
until it completes. The
command unit numbers the unpack operations of one buffer in their order of
arrival, whichever operand they belong to, because they share the buffer's
read slot. An operation issues when the occupancy covers its distance from
the oldest tile not yet freed, and its slot is the read slot plus its
distance from the oldest operation not yet issued, so one operand's
operations need not wait for the other's. The numbers span the eighteen
operations that both operands can hold on a buffer. No operation issues on a
buffer in the cycle in which a ``CBn_CONF`` write clears it. At issue it reserves the operation's place in the 20-entry event FIFO, and two cycles
later it hands the operation's first word (base plus slot times stride) to the
sequencer.

An unpack operation is done when its last word has been read, from the bank
for a plain unpack and from staging for a transposed one. Its last rows can
still be on the way to the operand port. A pack operation is done three
cycles after its last data and scale writes are decided, once they are in
the bank. Done operations are counted against the buffer one per cycle.

The two operands finish the tiles of a shared buffer independently, but the
occupancy counts only tiles. The command unit therefore keeps the number of
the next operation to be freed on each buffer, and one bit for each of the
eighteen numbers from there on, set when that unpack's last word
has been read, with a second bit that names its operand. A buffer completes
an unpack when its first bit is set, and the completion shifts both
vectors by one. The occupancy and the events therefore follow slot order,
whatever the order of an operand's operations on other buffers. A read
unpack waits for its completion only on unpacks that arrived before it on
its buffer, which never wait for its completion, so the completion order
adds no cycle to those that the streams' own orders and the credits can
form. Unpack completions go before a pack's,
the lowest buffer first. The choice of the done operation updates the counts
in its own cycle, and reaches the occupancy, the flight counts and the event
FIFO one cycle later, to keep the choice off the occupancy adder. An unpack's
credit check therefore measures its distance from the oldest tile that the
occupancy still counts, and a pack's reads the occupancy and the pack flight
count, which change at the same edge, so neither issues a cycle early. The event
place was reserved at issue, so the delay needs no extra room.

Slot numbers have five bits, which is why ``CBn_CONF.depth`` is limited as
the section "Registers" of the interface page gives.

A pointer update joins a four-entry queue with the count of NoC write beats
accepted up to and including its own cycle. A push is applied once the NoC
unit reports that many beats in their banks, and a pop is applied at once,
behind any earlier push. The unit counts each buffer's updates
in the queue. A ``CBn_CONF`` write of the buffer makes all of them stale,
and a stale update is dropped when it reaches the head, a push once its
beats are in their banks.

Reset pipeline
--------------

``rst_core_n`` and ``rst_cfg_n`` each pass a ``pku_reset_sync``. The core
synchronizer output passes two spine flops to the slices, which add two
stages of their own. The top runs the top logic from a copy of those two
slice stages, so the top and the slices leave reset in the same cycle.

============================  ===========================================================
Signal                        Gating
============================  ===========================================================
core ports (ready and valid)  port flop AND core synchronizer output AND the slice-release copy
``cfg_ack``                   front-end flop AND both synchronizer outputs
============================  ===========================================================

Every internal transfer uses the gated signal, so the block and its
neighbour always agree on whether a transfer took place. After
``rst_core_n`` rises, the core ports open 7 cycles later.
