Closing run of release 2.2 (closing-8)
======================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit 45df1f5 with an empty build folder in 96.9 minutes.
It rebuilt both levels from the RTL of release 2.1 with the spare cells of
the specification's section "Spare cells" (run spares-1), and ran the
testbench of release 2.2, whose seed regression is now a step of ``make
signoff``. The release runs (``signoff run signoff/LEVEL.toml --release``,
with their own output folders) then compared both levels with the record
that it wrote (``runs/signoff.csv``). The layouts are byte for byte those
of the spare-cell builds of run spares-1 and of the base of trial
metal-eco-1 (the same ``final.def`` at both levels).

Verdicts
--------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: conf-count correlation

Two of the project's own steps fail, and both stand in ``signoff/pending``.
``make conf-count`` fails on the functional fault of run conf-count-1 (a
push that waits through four writes of its buffer's ``CBn_CONF`` is applied
to the cleared buffer), and the wire-delay half of ``make correlation``
misses as in every release. The slack figure passes, and so do the seed
cases, the seed regression (5,500 of 5,500 runs at seeds 1 to 500), the
scale register check's bad-input case, scan shift (37 of 37 chains),
four-state reset, the slice's final equivalence, the bad-netlist cases,
flat timing, the slice model against flat timing, the clock report, the
SLVT share, utilization (53.94% with the spare cells), channels, clock
slew, the bad-input cases (14 of 14) and the hand-off views.

Figures
-------

======================================  ==========================  ==========================
Figure                                  ``pku_slice``               ``pku_top``
======================================  ==========================  ==========================
setup, func SS / TT / FF                +6.5 / +79.6 / +118.8 ps    +8.2 / +152.0 / +224.7 ps
setup, shift SS                         +5774.1 ps                  +280.9 ps
hold, SS / TT / FF                      +25.9 / +19.6 / +11.2 ps    +19.5 / +16.1 / +8.6 ps
static IR drop                          0.66%                       1.11% (estimate)
power (estimate)                        41.74 mW                    354.41 mW
cells synthesized / placed              11,286 / 15,724             49,848 / 77,361
spare cells (area)                      143 (13.3 um2)              840 (80.8 um2)
utilization                             53.94% sized, 60.29% final  66.1% final
mutants, all / control                  30 of 30, 18 of 20          27 of 30, 17 of 20
coverage, lines / branches              100% / 99.7%                100% / 100%
SLVT share                              4.4%                        4.0%
slack figure (limit 30)                 +2.1 ps                     +9.7 ps
======================================  ==========================  ==========================

The slice's worst setup is the ``exp_slice`` output, and the top's the input
``noc_out_ready`` into the NoC unit's output count, as in release 2.1. That
path gained 1.0 ps in this build (+8.2 ps against +7.2 ps).

Figures below release 2.1's
---------------------------

====================================  ============  ============  ==========================================
Figure                                closing-7     closing-8     Path and reason
====================================  ============  ============  ==========================================
slice setup, func SS                  +7.4 ps       +6.5 ps       the ``exp_slice`` output from the pack
                                                                  lane's input register; the clock tree
                                                                  was built again with the spare flops
                                                                  and the pack lane's spare group beside
                                                                  that logic (run spares-1)
slice hold, func FF                   +11.3 ps      +11.2 ps      a path between two bits of the transpose
                                                                  lane's receive register; the same cause
top hold, func FF                     +9.4 ps       +8.6 ps       the scan path from spare flop
                                                                  ``spare_g15_flop1`` to the next flop of
                                                                  its chain in the sequencer, joined on
                                                                  one clock leaf with no buffer; the
                                                                  flow's hold repair met its margin on
                                                                  its own timer
top hold, func SS                     +24.0 ps      +19.5 ps      a shift of the command unit's update
                                                                  queue (``ring[2]`` to ``ring[1]``); the
                                                                  command unit's eight spare groups stand
                                                                  beside that logic
flat setup, func SS                   +9.3 ps       +8.6 ps       the input ``ptr_in_op_cb[0]`` into the
                                                                  command unit's ``unpack_accepted``; the
                                                                  command unit's eight spare groups stand
                                                                  beside that logic
flat hold, SS                         +23.0 ps      +18.4 ps      a shift of the command unit's update
                                                                  queue (``ring[2]`` to ``ring[1]``); the
                                                                  same cause
exponent loop, func SS                +66.4 ps      +51.6 ps      the loop from slice 7, the farthest from
                                                                  the reduction; the top's placement and
                                                                  tree changed with its spare cells
ck_core skew, every register, SS      33.7 ps       41.1 ps       the spare flops of groups 18 and 24
                                                                  take both ends (446.0 and 487.1 ps);
                                                                  the functional registers span 39.2 ps,
                                                                  because slices 3 and 7 at the east end
                                                                  take their clock 16 ps after slice 6
====================================  ============  ============  ==========================================

Every such figure stays within its limit: setup and hold are positive at
SS and FF with the margin table's margins, and the slack figure is within
30 ps at both levels.

The slice model differs from flat timing by at most 6.1 ps of setup and
8.8 ps of hold, both pessimistic, and at most 1.1 ps of setup and 2.0 ps of
hold optimistic. The wire figure reads slice medians 15.3 to 21.5% and top
medians 21.0 to 35.6% against 5%.

Testbench
---------

The seed regression step ran every run at seeds 1 to 500 on the RTL::

    seed regression: 5500 runs, 5500 passed, 0 failed

The directed run ``conf_count`` fails as run conf-count-1 gives::

    seed regression: conf_count: 0 passed, 1 failed (seeds 1)

After the closing run, ``make seed-gates GATE_BUILD_DIR=`` with closing-8's
build folder ran the 43 ``stalls`` seeds that failed in run seeds-2 on the
final netlists of both levels (Verilator with the kit's cell models, 8 at a
time, about 100 minutes)::

    seed regression: stalls: 43 passed, 0 failed
    seed regression: 43 runs, 43 passed, 0 failed

Release runs
------------

Both release runs were made in the checkout of closing-8, the slice's at
``-j 4`` while the top's closing sign-off was still running, and the top's
at ``-j 8`` after the closing run ended::

    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       32 of 32 items passed, 0 s

The release commit differs from 45df1f5 in the record, the run records and
the documents, and in the tools table, whose three rows named targets that
no longer exist. No closing run was made at the release commit itself.
