Run area-2: lane datapaths without schedule change
==================================================

Run area-1 found most of release 2.0's growth in multiplexers in front of
registers. This attempt changes only how the lanes load their registers, so
the bank schedule, the ports and every register's content stay as they are.

- Each unpack word buffer selects the low bank, the high bank or staging with
  a one-hot select of its own, in place of shared first and second words and a
  two-way select per buffer.
- A scale word that loads with data word 0 always gives that word its lower
  half, so the lane takes it without a half select. The slice asserts that
  the sequencer never asks for the upper half with a bypassed word.
- Each byte of the pack word registers has its own clock gate. The landing
  data is zero outside the landed bytes, so a byte loads it whenever its gate
  opens, and the hold multiplexers go.
- Each quarter of the NoC write word has its own clock gate.
- The block register and the tile scale register keep their words in bank
  order with one bank bit, in place of two 256-bit swaps at their inputs.

Results
-------

=================================  ==============  ==============
Figure                             Release 2.0     area-2
=================================  ==============  ==============
Slice cells, synthesis (um2)       2,014.3         1,919.6
Sizing figure                      55.86%          54.86%
Placement setup WNS at SS          not measured    +14.0 ps
Bench (12 runs)                    pass            pass
=================================  ==============  ==============

The saving is 94.7 um2. By unit, the transpose lane fell by 42.7 um2, the
pack lanes by 26.6 um2 and the unpack lanes by 10.3 um2, so the one-hot
buffer select gained less than planned. The target is still missed by 81.3
um2. The seed cases and the seed regression were not run on this RTL.
