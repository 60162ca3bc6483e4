Layer ranges for the slice's long nets (corr-6)
===============================================

The global router puts most long vertical wires of the slice on M3, and the
detailed router builds them on M5. In corr-5b the nets over 20 um had
35,557 um of M3 guides and 21,528 um of M3 wire, and 26,884 um of M5 guides
against 41,410 um of M5 wire. The estimate follows the guides, so these nets
were estimated with M3's resistance (31.3 ohm/um) and built with M5's
(19.0 ohm/um). This attempt makes the global route's layers the ones that
detailed routing keeps, and it was judged on the slice's routed layout
alone, from the clock tree databases of corr-5 (corr-6a, corr-6b) and
corr-5b (corr-6c), with the route and ECO stages of the branch.

Congestion is not the cause. Keeping 0.3 of M3 for the detailed router and
none of M5 (run corr-6a, route adjustments M3 0.3, M5 0) still left
34,758 um of M3 guides, against 35,693 um in corr-5, and 0.4 overflowed in
one gcell (corr-6b). The
global router prefers M3 for these nets on its own. In corr-6c every net
whose pin box exceeds 20 um in half-perimeter (2,133 nets) got the layer
range M4 to M6 in the router before global routing, through a command of the
router's own, which the flow could only take through a hook.

The layers then agree, but the error does not fall.

===================  ================  ================
Long nets, um        corr-5b           corr-6c
===================  ================  ================
M3 guides / wire     35,557 / 21,528   8,085 / 4,903
M4 guides / wire     13,151 / 17,400   17,785 / 17,518
M5 guides / wire     26,884 / 41,410   53,509 / 57,403
M6 guides / wire     14,488 / 11,910   17,162 / 22,399
===================  ================  ================

=====  ==============  ==============  =====================================
Layer  corr-5b         corr-6c         corr-6c, occupancy read back from it
=====  ==============  ==============  =====================================
M2     21.2 / 71.4     23.0 / 71.9     24.0 / 71.8
M3     15.0 / 47.3     19.9 / 55.8     19.4 / 56.4
M4     15.5 / 41.7     19.4 / 60.1     18.4 / 59.9
M5     16.0 / 52.6     15.6 / 48.8     14.9 / 47.2
M6     12.8 / 48.5     13.9 / 41.0     11.1 / 39.8
=====  ==============  ==============  =====================================

The figures are the median and the 95th percentile of the absolute error in
percent. The last column estimates the same layout again with the occupancy
that extraction showed on it (M3 0.70, M4 0.67, M5 0.70, M6 0.62). The
resistance error on M5 fell from 13.3 to 9.1% (median of the absolute
error), but the errors of the nets that remain on M3 and M4 rose, and
timing lost 0.8 ps (-23.4 ps in mode ``flow`` after the ECO, against
-22.6 ps). The attempt does not gain, so it was not run on the top and not
taken into the flow.

What limits the figure
----------------------

The delay error of a net follows the product of its resistance and
capacitance errors. The part that the totals do not explain is the
topology of the net, since the estimate's tree of gcell routes places the
loads differently from the routed tree. On corr-5b, by layer (median of the
absolute error, %):

=====  ==========  ===========  ============  ==================  ==========
Layer  Delay       Resistance   Capacitance   Product of the two  Remainder
=====  ==========  ===========  ============  ==================  ==========
M2     21.2        5.4          12.6          11.4                19.3
M3     15.0        9.0          11.0          13.4                10.4
M4     15.5        10.1         7.1           13.3                5.9
M5     16.0        13.3         10.1          15.4                7.7
M6     12.8        8.8          8.0           10.8                5.3
=====  ==========  ===========  ============  ==================  ==========

The capacitance of one net differs from the layer's table by its own
neighbours, about 10% at the median, and no value per layer can follow
that. Nets whose total resistance and capacitance both lie within 10% of
extraction still show 6 to 12% median delay error on M3 to M6. A 5% median
therefore needs an estimate of each net's own coupling and of its routed
tree, which an estimate from per-layer values on the global routes does not
give. As a comparison, the router's own estimate from the extraction rules,
read on the slice layout of corr-5, gave medians of 13 to 18% on M3 to M6.

Not run
-------

The layer ranges were not run on the top, whose moves (M2 and M3 to M6) are
of the same kind, and sign-off timing was not run on the trial layouts. The
trials ran from copies of the slice's databases outside the build's stages
and are not reproduced by make.
