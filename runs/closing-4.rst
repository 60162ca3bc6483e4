Closing run of release 2.0 (closing-4)
======================================

The closing run rebuilt both levels of release 2.0 from a clean checkout of
commit 42cd7e5 with an empty build folder and signed them off:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, 75.5 minutes. The RTL
is that of the frame plan (run bank-plan-1), the slice is built into its
frozen outline, and the top places ``scan_in[36]`` and ``scan_out[36]`` on
the north-west strip with the other ``ck_cfg`` pins. The release runs
(``signoff run ... --release``) were then made in the same checkout against
the record that this run wrote.

Verdicts
--------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: check-utilization correlation
    make signoff: FAIL

The release runs, ``signoff run signoff/LEVEL.toml --release`` in the same
checkout with their own output folders, compared every recorded figure and
passed at both levels::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two own checks that fail are rows of ``signoff/pending``: the slice
utilization (55.86% of the frozen core, target 54%) and the wire-delay
correlation. Every other step passed: the seed cases (22 of 22), scan shift
(37 of 37 chains), four-state reset, equivalence of the final slice netlist,
the bad-netlist cases (6 of 6), flat timing, the slice model against flat
timing, the clock report, SLVT share, channels, clock slew, the bad-input
cases (13 of 13) and the hand-off views.

Figures
-------

=========================  ==========================  ==========================
Figure                     pku_slice                   pku_top
=========================  ==========================  ==========================
setup, func SS / TT / FF   +8.8 / +81.0 / +120.5 ps    +22.4 / +156.5 / +218.6 ps
setup, shift SS            +5744.1 ps                  +332.3 ps
hold, func SS / TT / FF    +18.3 / +15.5 / +9.8 ps     +10.6 / +5.8 / +4.3 ps
static IR drop             0.66%                       1.12% (with the slices)
power (estimate)           41.95 mW                    356.2 mW
cells after synthesis      13,019                      49,744
cells placed               17,952                      76,708
standard-cell area         2,628.6 um2                 10,943.3 um2
utilization, final         62.8%                       66.3%
die area                   9,905.1 um2                 138,198.8 um2
SLVT share                 3.7%                        4.3%
mutants, all / control     96.7% / 90%                 90% / 85%
bench unpack, steady       16.000                      16.000
transposed gap             0 cycles                    0 cycles
=========================  ==========================  ==========================

Flat timing of the top with the eight slices: setup +26.2 ps (func SS), hold
+2.8 ps at SS and +6.2 ps at FF (the top's own registers), exponent loop
setup +64.3 ps. The slice's Liberty models are at most 8.6 ps of setup and
15.4 ps of hold more pessimistic than flat timing, and at most 2.2 ps of
setup and 7.0 ps of hold more optimistic, in pin groups where flat timing
leaves at least 65 ps. The post-route
slack figure reads 2.8 ps for the slice and 26.6 ps for the top, against 30
ps. The wire-delay medians are 15.0 to 20.5% in the slice and 20.6 to 39.1%
in the top. Scan chains hold 871 to 872 flops in the slices, 3,184 to 3,185
in the top's four ``ck_core`` chains and 65 on ``ck_cfg`` (40,691 in all).
Clock skew over every ``ck_core`` register of both levels is 48.7 ps at SS.

The slice's worst setup end is still its ``exp_slice`` output (+8.8 ps at
SS, +4.5 ps in release 1.2), after the exponent pins moved beside the math
engine pins (run bank-plan-1). The top's hold at FF (+4.3 ps) and its flat
hold at SS (+2.8 ps) are thinner than in release 1.2 (+7.3 and +22.9 ps).

Not met and not checked
-----------------------

The utilization target and the wire-delay correlation miss, as listed. The
top's slack figure keeps 3.4 ps of room against its 30 ps bound, as in
release 1.2. The mutant proofs of runs mutants-3 and mutants-5 were keyed to
release 1.2's mutant numbers and were not run in this run. Run mutants-6
took the survivors of this draw afterwards and proved top 14 and 20 in
their scopes. The bench phase that kills the slice's survivor 91 was added
after this run, so its mutant figures are those above.
