Run area-5: two scale registers per unpack lane
===============================================

After run area-4 the slice cells were 12.8 um2 above the target. The largest
copy that run area-1 found was left: each word buffer of an unpack lane kept
the eight scales of its MXFP4 word (64 flops a buffer, 384 in the slice), so
that the lane's one scale register could take scale word 4 while data word 1
still converted. The lanes now keep both scale words of a tile in two scale
registers, word 5 with data word 0 and word 4 alone, and each buffer keeps
two bits that name the register and the half of its scales. One bit in each
lane, set by word 4 and cleared by word 5, gives the register of the next
data word.

The second register must not change while a data word of the tile before
still converts from it. The sequencer therefore reads word 4 only once the
buffer that it fills next is free, as for a data word, and that buffer holds
the last data word of the tile before. In the steady state the buffer is free
before word 4 is due (operand A: free from superframe cycle 28, due by cycle
6), so the wait costs no cycle. This changes the bank schedule's rule for
word 4, and the change was reviewed from the requirements and the changed
specification (review table, C1 to C4).

The bench covers the hazard. The same RTL without the wait fails every
``stalls`` run and 6 of 60 ``random`` runs at seeds 1 to 60, with wrong MXFP4
rows 26 to 28 (``expected 6080, seen 0880``), while ``formats`` and
``workload`` pass.

=================================  ==============  ==============
Figure                             area-4          area-5
=================================  ==============  ==============
Slice cells, synthesis (um2)       1,851.1         1,811.8
Flops                              3,362           3,248
Sizing figure                      54.13%          53.72%
Grid window of the check           53.50 to 54.79  53.09 to 54.37
Placement setup WNS at SS          +16.4 ps        +17.8 ps
Bench (12 runs)                    pass            pass
=================================  ==============  ==============

``make check-utilization`` passes on the placed slice: sized at 53.72%
(5,088.9 um2 of cells and macros in the core of 9,473.0 um2), target 54%.
The mutant check on this RTL catches 30 of 30 and 17 of 20 control mutants
in the slice and 27 of 30 and 17 of 20 at the top, above the bars of 85% and
70%. Run closing-6 takes both levels to GDS and sign-off.
