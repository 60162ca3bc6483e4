Closing run of release 2.1 (closing-7)
======================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit 1eb7da8 with an empty build folder in 76.2 minutes. It
rebuilt both levels from the RTL of the area recovery (runs area-2 to
area-5, with the whole scale mask registered), with every clock net held to
its layers and the top's repair on the global routes kept to failing paths.
The release runs (``signoff run signoff/LEVEL.toml --release``, with their
own output folders) then compared both levels with the record that it wrote
(``runs/signoff.csv``).

Verdicts
--------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: correlation

Of the project's own checks only the wire-delay half of ``make
correlation`` fails, as in every release (``signoff/pending``). The slack
figure passes, and so do the seed cases, scan shift (37 of 37 chains),
four-state reset, the slice's final equivalence, the bad-netlist cases (6 of
6), flat timing, the slice model against flat timing, the clock report, the
SLVT share, utilization, channels, clock slew, the bad-input cases (13 of 13)
and the hand-off views.

Figures
-------

======================================  ==========================  ==========================
Figure                                  ``pku_slice``               ``pku_top``
======================================  ==========================  ==========================
setup, func SS / TT / FF                +7.4 / +79.4 / +119.7 ps    +7.2 / +148.8 / +220.4 ps
setup, shift SS                         +5752.3 ps                  +269.0 ps
hold, SS / TT / FF                      +27.5 / +18.9 / +11.3 ps    +24.0 / +17.3 / +9.4 ps
static IR drop, VDD / VSS               0.66% / 0.65%               1.06% / 1.11% (estimate)
power (estimate)                        41.73 mW                    354.05 mW
cells synthesized / placed              11,286 / 15,483             49,848 / 76,433
utilization                             53.80% sized, 60.06% final  66.1% final
mutants, all / control                  30 of 30, 17 of 20          27 of 30, 17 of 20
SLVT share                              5.2%                        3.0%
slack figure (limit 30)                 +8.5 ps                     +18.6 ps
======================================  ==========================  ==========================

The slice's worst setup is the ``exp_slice`` output, and the top's the input
``noc_out_ready`` into the NoC unit's output count. The top's worst hold at
FF is a scan path in the NoC unit (+9.4 ps, against +4.3 ps in release 2.0).
Flat timing gives +9.3 ps of setup at SS, +23.0 ps of hold at SS and +8.6 ps
at FF (release 2.0: +2.8 and +6.2 ps), and +66.4 ps on the exponent loop.
The slice model differs from flat timing by at most 4.6 ps of setup and 16.0
ps of hold, both pessimistic. The wire figure reads slice medians 10.4 to
18.8% and top medians 20.5 to 36.7% against 5%.

The testbench on the final netlists of both levels, from four start states
each, reads 16.000 cycles a tile in every steady window, with even stride
16.000.

Clock nets
----------

``scripts/clock_wires.py`` on the final DEFs and ``scripts/clock_figures.tcl``
on the final netlists and parasitics at SS give, against release 2.0 (run
clock-layers-1, on the layouts of closing-5):

=====================================  =====================  =====================  =====================  =====================
Figure                                 slice, release 2.0     slice, closing-7       top, release 2.0       top, closing-7
=====================================  =====================  =====================  =====================  =====================
clock wire on M2 / M3                  16.0% / 29.7%          0.8% / 0.5%            18.0% / 30.8%          0.8% / 0.4%
clock wire on M4 / M5 / M6 / M7        24.9 / 19.0 / 10.4%    39.5 / 48.4 / 10.8%    not measured           35.9 / 33.2 / 16.3 / 13.3%
clock wire, total                      6,376 um               6,137 um               22,323 um              21,604 um
``ck_core`` insertion, min to max      223.9 to 302.1 ps      219.3 to 279.1 ps      401.7 to 515.1 ps      389.3 to 483.5 ps
``ck_core`` skew                       34.6 ps                23.6 ps                48.7 ps                33.7 ps
``ck_cfg`` insertion and skew          -                      -                      79.6 to 96.2, 2.3 ps   84.6 to 102.5, 2.7 ps
clock power at SS                      0.770 mW               0.808 mW               11.64 mW               12.75 mW
=====================================  =====================  =====================  =====================  =====================

The top's figures are flat with the eight slices. The clock power is the
timer's own at its default activity. It rose with the 11 clock gates that the
slice gained and with the top's longer tree.

Release runs
------------

Both release runs were made in the checkout of closing-7 after it ended,
the slice's at ``-j 4`` and the top's at ``-j 8``::

    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       32 of 32 items passed, 0 s

The release commit 71bba9d differs from 1eb7da8 in ``signoff/pending``,
``scripts/mutant_sources.py`` (the mutant proofs' edits), the record and
the documents. No closing run was made at the release commit itself.
