Run area-1: where the slice area went
=====================================

Release 2.0 misses the slice utilization target. Its cells and macros fill
55.86% of the frozen core of 81.216 x 116.640 um (run closing-5) against 54%.
At 54% the core leaves 1,838.3 um2 for standard cells beside the macros'
3,277.1 um2, and the floorplan of closing-5 holds 2,014.3 um2 of them.

The slice RTL of release 1.2 (commit f58aeaa, whose patch touches only the
command unit at the top) and of release 2.0 (commit 5069538) were synthesized
with the same script, ``tools/synth.tcl`` with every module kept
(``SYNTH_BY_MODULE=1``, which ``make area-slice`` now runs), and
``scripts/area_by_unit.py`` read the cell report by module. Kept modules
cost area against the flat netlist (2,063.9 against 2,014.3 um2 for release
2.0), so the table compares units, and the flat figures judge the target.

Area by unit
------------

==================  =================  =================  =================
Unit                Release 1.2        Release 2.0        Release 2.1
                    um2 (flops)        um2 (flops)        um2 (flops)
==================  =================  =================  =================
Unpack lanes        817.3 (1,536)      957.6 (1,536)      890.3 (1,422)
Transpose lane      394.0 (869)        462.6 (997)        422.7 (999)
Pack lanes          407.2 (553)        415.1 (553)        323.7 (441)
NoC lane            97.8 (193)         97.8 (193)         94.0 (193)
Port registers      69.3 (200)         71.7 (207)         71.7 (207)
Bank schedule       53.0 (0)           53.1 (0)           53.1 (0)
Clock gates         6.3                6.0                8.9
Total               1,845.0 (3,351)    2,063.9 (3,486)    1,864.4 (3,262)
==================  =================  =================  =================

The unpack lanes include their converters (four each), the transpose lane its
eight, and the pack lanes their rounding, row exponent and scale units. The
release 2.1 column is the RTL of release 2.1 (run area-5 with the whole
scale mask registered again, as run closing-6 required), synthesized the same
way.

Area by cell class
------------------

=====================  ===============  ===============  ===============
Class                  Release 1.2      Release 2.0      Release 2.1
=====================  ===============  ===============  ===============
Flops                  977.2            1,016.5          951.2
And-or and muxes       577.9            742.6            614.6
Other logic            176.1            184.9            187.8
Buffers and inverters  107.5            113.8            101.8
Clock gates            6.3              6.0              8.9
=====================  ===============  ===============  ===============

Release 2.0 added 218.9 um2 over release 1.2. Of that, 140.3 um2 lie in the
unpack lanes with no added flop: the two-word loads put a multiplexer in
front of every buffer bit, a second word select and the scale bypass. The
transpose lane added 68.6 um2, 128 flops of them for the second word of the
block register. Flops are about half of the slice cells at every release.

Registers against the bank schedule
-----------------------------------

=========================  ======  =========================================================  ==============================
Register                   Bits    What the schedule needs                                    Finding
=========================  ======  =========================================================  ==============================
Command port registers     143     Every slice input is captured by a flop                    ``cmd_scale_mask`` keeps 16 bits, of which the slice uses its own 2
NoC piece and word         192     The bank has no write mask, so a word is combined first    Needed
NoC read piece             64      Output port flop                                           Needed
Pack input register        128     Input port flop, then the exponent loop                    Mantissa bits 14 to 0 only ever set the sticky bit: 56 bits too wide
Pack row register          136     One stage while the row maximum comes back                 Same 56 bits too wide; a second copy of the row
Pack word registers        256     A frame writes two BF16 words in one cycle                 Needed; each bit has a hold multiplexer
MXFP8 scale word           32      Scale word of the row group                                Needed
Unpack word buffers        768     Three per lane take reads up to a cycle ahead              Needed (two buffers miss the start cycle, see below)
Unpack buffer scales       384     Eight scales of each MXFP4 word                            Copies of the scale register's halves
Unpack scale registers     256     One MXFP4 scale word per lane                              Needed
Unpack output registers    128     Output port flops                                          Needed
Tile scale register        256     All eight blocks' scales of a transposed MXFP4 tile        Needed; loads through a 256-bit bank swap
Block register             256     Both words of a BF16 block, read in one cycle              Needed; loads through a 256-bit bank swap
Block scales and place     37      Scales of the block's four rows                            Needed
Rotator send and receive   256     Port flops                                                 Needed
First beat, second half    192     Beat 0 for both staging writes, beat 1's right half        Needed
=========================  ======  =========================================================  ==============================

Only valid and command flags have a reset (about 20 flops), so no data
register carries a reset that could go. No register is a pipeline stage that
the schedule does not need. The copies are the buffer scales and the row
register's low mantissa bits.

Plan
----

The measures below were written down from these tables before the RTL was
changed, each with its expected saving. Runs area-2 to area-5 give what each
one gained.

==========================================================  ==========  ===========  ======================
Measure                                                     Expected    Kind         Run
==========================================================  ==========  ===========  ======================
One-hot source select per unpack buffer, no shared selects  20-40 um2   Logic        area-2
Byte clock gates on the pack words, no hold multiplexers    20 um2      Logic        area-2
Quarter clock gates on the NoC word                         3-5 um2     Logic        area-2
Bank order in the block and tile scale registers            30-45 um2   Logic        area-2
Lower half of a bypassed scale word without a select        10-15 um2   Logic        area-2
Sticky bit for mantissa bits 14 to 0 in the row register    10-20 um2   Width        area-3
The same at the pack input register                         15 um2      Width        area-4
Byte groups of four under one gate on the pack words        6 um2       Logic        area-4
No BF16 pass-through in the transpose lane's converters     5-7 um2     Logic        area-4
Own two bits of the scale mask                              4 um2       Width        area-4, then undone
Two scale registers per lane in place of buffer scales      40-50 um2   Structure    area-5
Two word buffers per lane in place of three                 110-160     Structure    rejected
Synthesis settings                                          see below   Settings     rejected
==========================================================  ==========  ===========  ======================

The scale mask was registered whole again after run closing-6, because
flat timing leaves the 14 unselected mask pins of each slice untimed while
the slice's timing model times them.

Two word buffers per lane were tried first, since they would have met the
target alone. With ``LANE_BUFFERS`` at 2 the workload run stops on the
sequencer's assertion "operand 0 missed the start cycle of a tile issued 100
cycles before", as the specification's section "Plain reads" predicts, so the
lanes keep three buffers.

Synthesis settings were judged by reading the slice's timing, not by a sweep.
The slice misses the synthesis estimate only on the exponent output (21 ps
on ``exp_slice``), and a synthesis at a 1.6 ns period gave 5,221.1 against
5,224.8 um2, so timing pressure costs 3.7 um2. A free register policy in
place of ``keep`` gave 9.8 um2 but lets registers go that the sign-off RTL
check pairs by name. Neither was taken.

Sharing registers between the two operands' lanes was judged and rejected.
The frame plan gives the lanes different load cycles, but a scale word or a
buffer lives across many frames of both halves, so no register of one lane
is free while the other needs it. The staging macros have no free words (64
entries for two operands, two slots, eight source slices and two phases) and
no free write cycles while both operands rotate.
