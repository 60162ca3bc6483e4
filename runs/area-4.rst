Run area-4: narrow port registers and byte groups
=================================================

This attempt takes the width findings of run area-1 to the slice's own port
registers and trims two pieces of unused logic.

- The pack input register takes the 18 kept bits of each value from the
  port, with the sticky bit formed before the flop. The exponent extraction
  reads the same exponent fields from it.
- The pack word registers load groups of four bytes (two at 2 lanes) under
  one clock gate each, because a row lands whole groups. An assertion holds
  the rule.
- The transpose lane's converters leave out the BF16 pass-through, since
  BF16 beats go round them.
- The slice registers only its own two bits of ``cmd_scale_mask``, selected
  by ``cmd_slice_id`` before the flop. The top ties ``cmd_slice_id`` to the
  slice's place, so the selection matches the one made with the registered
  slice number.

A converter that shares one exponent adder between its FP8 and E2M1 paths
was also written and proved equal to the old one (SAT, no model found, and a
deliberately wrong offset found by the same proof). It synthesized 2.8 um2
larger, because of the operand multiplexers, and was dropped.

=================================  ==============  ==============
Figure                             area-3          area-4
=================================  ==============  ==============
Slice cells, synthesis (um2)       1,891.4         1,851.1
Flops                              3,432           3,362
Sizing figure                      54.56%          54.13%
Placement setup WNS at SS          +14.6 ps        +16.4 ps
Bench (12 runs)                    pass            pass
=================================  ==============  ==============

The saving is 40.3 um2, and the target is missed by 12.8 um2. The seed
regression was not run on this RTL.
