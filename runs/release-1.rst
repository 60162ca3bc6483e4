Release runs of release 1.0 (release-1)
=======================================

The top's release run of closing-1 had not finished when release 1.0 landed,
so both release runs were made again on a new machine, from a clean clone of
commit daef414 with an empty build folder. That commit holds the RTL, flow
and scripts of the release commit 777db2d unchanged, and the record of
closing-1 in ``runs/signoff.csv``. The run was started as::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

so that both sign-off runs judged the release bars, and the project's own
checks and the hand-off views ran on the same build.

Results
-------

Both levels pass their release runs, and the record check found every main
figure within 2% of closing-1's record (24 of 24 at the slice, 26 of 26 at
the top). The rebuild gave the same layouts as closing-1: every sign-off
figure, the signal wire length on each layer and every figure of the
project's own checks are equal.

::

    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: failed: correlation

================  =======  ===========================================================
Step              Time     Result
================  =======  ===========================================================
build-slice       73 s     pass
build-top         643 s    pass
signoff-slice     501 s    SIGNOFF PASS, release bars
signoff-top       7102 s   SIGNOFF PASS, release bars (the grid and power checks took
                           most of it, beside the own checks)
own checks                 every one passes except ``correlation``, whose wire-delay
                           figure misses on every layer as in closing-1; its slack
                           figure passes
handoff           48 s     pass, 19 of 19 views
================  =======  ===========================================================

==============================  ================  ================
Figure (sign-off)               pku_slice         pku_top
==============================  ================  ================
setup func SS / TT / FF         +3.7 / +77.1 /    +8.7 / +150.1 /
                                +117.1 ps         +217.7 ps
setup shift SS / TT / FF        +5752.9 / +5829.1 +134.6 / +383.1 /
                                / +5866.4 ps      +524.5 ps
hold SS / TT / FF (both modes)  +23.5 / +18.4 /   +27.7 / +16.9 /
                                +11.3 ps          +9.3 ps
IR drop                         0.66%             1.11%
power                           41.57 mW          352.0 mW
port skew                       26.2 ps           17.2 ps
signal wire                     149,655 um        1,410,920 um
==============================  ================  ================

Not run
-------

``make mutant-proofs`` is not part of ``make signoff`` and was not run here.
