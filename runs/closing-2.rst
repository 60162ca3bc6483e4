Closing run of release 1.1 (closing-2)
======================================

Release 1.1 takes in the margin table and the setup repair on the global
routes of run margins-1. Because that changes both layouts, both levels were
rebuilt and signed off again. The run was made from a clean checkout of
commit 7b9597b, with an empty build folder, as::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

which built both levels, signed each off with ``--record`` and ran the
project's own checks and the hand-off views on the same build. When the
slice's record run had ended, ``signoff run signoff/pku_slice.toml --release
-j 3`` judged the slice's release bars. The top's release run
(``signoff run signoff/pku_top.toml --release -j 6``) was started about
15 minutes after the top's record run, so that the record was written before
the release run reached its record check, which runs last. The record that
these runs wrote into ``runs/signoff.csv`` of the checkout was then
committed as it stood. The build reproduced margins-1 exactly: every stage
figure, own-check figure and sign-off slack of that run came out the same.

Results
-------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults        (--release)

================  =======  ============================================================
Step              Time     Result
================  =======  ============================================================
build-slice       82 s     pass
build-top         344 s    pass, no global-route overflow, no router violation
signoff-slice     547 s    SIGNOFF PASS
signoff-top       7397 s   SIGNOFF PASS
own checks                 every one passes except ``correlation``, whose wire-delay
                           figure misses on every layer; its slack figure passes
handoff           41 s     pass, 19 of 19 views
================  =======  ============================================================

=================================  ===================  ===================
Figure (sign-off)                  pku_slice            pku_top
=================================  ===================  ===================
setup func SS, registers           +46.1 ps             +15.0 ps
setup func SS, outputs             +4.5 ps              +77.3 ps
setup func TT / FF                 +78.7 / +119.4 ps    +146.3 / +216.7 ps
setup shift SS / TT / FF           +5757.9 / +5832.0 /  +202.4 / +422.8 /
                                   +5867.9 ps           +547.7 ps
hold SS / TT / FF (both modes)     +21.9 / +18.6 /      +25.7 / +16.3 /
                                   +11.4 ps             +7.7 ps
TNS                                0                    0
IR drop, VDD and VSS               0.66% and 0.65%      1.06% and 1.11%
power (estimate)                   41.56 mW             352.5 mW with slices
cells after synthesis              11,164               48,302
placed cells                       15,605               73,902
cell area                          2,359 um2            10,530 um2
signal wire                        149,767 um           1,410,454 um
DRC                                pass                 pass
=================================  ===================  ===================

The top's worst setup end is ``ptr_in_op_kind[1]`` into the command unit at
SS, and its worst hold end at FF the input ``me_pack_data[633]``. The slice's
worst setup end is its ``exp_slice`` output.

Own checks::

    flat_timing: PASS        setup +10.5 ps (func SS), hold +22.9 ps SS, +10.0 ps FF, loop +59.8 ps
    liberty_vs_flat: PASS    largest difference 13.3 ps of hold (exp_row at SS, model pessimistic)
    clock_report: PASS       ck_core skew over all registers 41.1 ps SS, 27.6 ps TT, 27.0 ps FF
    check_slvt: PASS         slice 5.4%, top 6.4%
    check_utilization: PASS  53.56% sized, 59.96% final
    check_channels: PASS     10.8 um
    correlation_slack: PASS  slice +4.1 ps, top +26.7 ps from the prediction (limit 30)
    correlation: FAIL        wire delay misses on every layer
    bad inputs: 13 passed, 0 failed
    check_handoff: PASS      19 of 19 views

Wire-delay medians and 95th percentiles::

    layer        pku_slice          pku_top
    M2       19.96% / 93.51%    21.91% / 75.09%
    M3       16.79% / 55.73%    22.04% / 67.95%
    M4       17.46% / 63.24%    22.01% / 107.21%
    M5       20.29% / 71.71%    20.81% / 71.17%
    M6       16.31% / 66.39%    38.61% / 174.00%
    M7             -            28.33% / 114.83%

Against release 1.0 (closing-1), the top gains 6.3 ps of setup and loses
1.6 ps of hold at FF, and its SLVT share rises from 3.5% to 6.4%, because
the repair on the global routes resized 7,774 of its cells. The top's slack
figure rose from +20.0 to +26.7 ps, 3.3 ps inside its bound.

Not run or unchecked
--------------------

``make mutant-proofs`` and the miter list are not part of ``make signoff``
and were not run on this build (run mutants-5 covers them). The top's
release run and its record run ran side by side on the same build.
