Run area-3: sticky bit in the pack row register
================================================

The pack row register held every FP32 value whole for the cycle in which the
row maximum comes back. Rounding aligns the significand so that the integer
part ends at bit 40 and the guard bit is bit 39, with a format shift of 0, 4
or 5 and a subnormal shift of at most 15. Mantissa bit ``i`` then lands at
``24 + i - shift``, which reaches the guard bit only for ``i`` of 15 or more,
so bits 14 to 0 only ever set the sticky bit. The row register now keeps the
sign, the exponent, mantissa bits 22 to 15 and their OR, 18 bits a column.

``make pack-round-proof`` proves the rounding unit's result equal with the
folded value for every value, format and scale (SAT, no model found), and
shows the same proof failing when bit 15 is folded as well. CI runs it with
the unit tests.

=================================  ==============  ==============
Figure                             area-2          area-3
=================================  ==============  ==============
Slice cells, synthesis (um2)       1,919.6         1,891.4
Flops                              3,488           3,432
Sizing figure                      54.86%          54.56%
Placement setup WNS at SS          +14.0 ps        +14.6 ps
Bench (12 runs)                    pass            pass
=================================  ==============  ==============

The saving is 28.2 um2, and the target is missed by 53.1 um2. The seed
regression was not run on this RTL.
