Closing run of release 2.4 (closing-11)
=======================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit af29c42, beside the locked limits, with an empty build
folder, in 138.4 minutes. It rebuilt both levels: the slice byte for byte
as in release 2.3 (the same ``final.def``), and the top from the mended
command unit (run layout-24, the same ``final.def`` as that run's build).
The run wrote the record ``runs/signoff.csv``. The continuous integration
of the same commit (12 minutes) and ``make mutant-proofs`` ran beside its
first hour, and the top's sign-off took 118 minutes of the run.

Verdicts
--------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: correlation

The one failing step is the wire-delay half of ``make correlation``, which
stands in ``signoff/pending`` as in every release. Every other step passes:
the seed cases, the seed regression (5,500 of 5,500 runs at seeds 1 to 500),
the scale register check's bad-input case, ``conf-count``, the directed runs
at 4 and at 2 pack lanes and their bad-RTL cases, scan shift (37 of 37
chains), four-state reset, the slice's final equivalence, the bad-netlist
cases, flat timing, the slice model against flat timing, the clock report,
the SLVT share, utilization (53.94% with the spare cells), channels, clock
slew, the slack figure, the bad-input cases (14 of 14) and the hand-off
views.

Figures
-------

======================================  ==========================  ==========================
Figure                                  ``pku_slice``               ``pku_top``
======================================  ==========================  ==========================
setup, func SS / TT / FF                +6.5 / +79.6 / +118.8 ps    +19.8 / +152.4 / +220.1 ps
setup, shift SS                         +5774.1 ps                  +465.0 ps
hold, SS / TT / FF                      +25.9 / +19.6 / +11.2 ps    +26.7 / +16.3 / +9.4 ps
static IR drop                          0.66%                       1.11% (estimate)
power (estimate)                        41.74 mW                    354.69 mW
cells synthesized / placed              11,286 / 15,724             51,857 / 78,461
registers (top)                                                     13,019
utilization                             53.94% sized, 60.29% final  66.28% final
mutants, all / control                  30 of 30, 18 of 20          27 of 30, 17 of 20
coverage, lines / branches              99.76% / 99.39%             99.88% / 99.85%
SLVT share                              4.4%                        3.2%
slack figure (limit 30)                 +2.1 ps                     +15.6 ps
======================================  ==========================  ==========================

The slice's figures are those of release 2.3, since its layout is the same.
Its recorded power reads 41.7402 mW against 41.7422 mW in closing-10, and
the cause of that change in the workload's activity was not looked into.
The top's worst setup path at SS is the ``ptr_out_ready`` input into the
count of the command unit's event FIFO, and its worst hold path at FF a scan
hop inside the NoC unit's input FIFO (``u_input.ring[0][177]`` to
``ring[0][176]``).

Flat timing reads setup +19.8 ps at SS (``ptr_in_op_cb[0]`` into the command
unit's arrival number ``unpack_accepted[1][3]``), hold +26.1 ps at SS and
+9.9 ps at FF (a hop between two ``op_start`` registers of operand A's
stream), and the exponent loop +76.2 ps. The slice model differs from flat
timing by at most 9.0 ps of setup and 8.3 ps of hold, both pessimistic, and
at most 2.0 ps of setup and 2.2 ps of hold optimistic. The wire figure reads
slice medians 15.3 to 21.5% and top medians 20.8 to 36.7% against 5%.

Figures that moved
------------------

====================================  ============  ============  ==========================================
Figure                                closing-10    closing-11    Path and reason
====================================  ============  ============  ==========================================
top setup, func SS                    +14.0 ps      +19.8 ps      now the ``ptr_out_ready`` input into the
                                                                  event FIFO's count; the operand B skid
                                                                  FIFO path of closing-10 gained in the new
                                                                  placement, and the global routes read
                                                                  +7.3 ps where release 2.3 read -56.9 ps
top setup, shift SS                   +208.1 ps     +465.0 ps     now the register port's read
                                                                  (``u_cfg_front.core_addr[7]`` to
                                                                  ``u_regfile.cfg_rdata[8]``); closing-10
                                                                  does not name its path
top hold, func FF                     +8.1 ps       +9.4 ps       the event FIFO's count path of closing-10
                                                                  gained; now a scan hop in the NoC input
                                                                  FIFO
flat setup, func SS                   +16.0 ps      +19.8 ps      the top's own setup, above
flat hold, FF                         +6.5 ps       +9.9 ps       as the top's hold
exponent loop, func SS                +48.1 ps      +76.2 ps      the loop from slice 7; the top's
                                                                  placement and tree changed
slice model, setup pessimism          6.7 ps        9.0 ps        the loop out of the slice at SS, against
                                                                  the top's new placement around the pins
ck_core skew, every register, SS      59.4 ps       53.2 ps       47.9 ps over the top's registers and
                                                                  31.2 ps over the slices'
slack figure, top                     4.6 ps        15.6 ps       the clock tree stage read +9.1 ps and the
                                                                  routed top +19.7 ps; the repair on the
                                                                  global routes took the flow's timer from
                                                                  +7.3 to +18.5 ps
cells placed, top                     81,341        78,461        the new layout (run layout-24)
top utilization                       66.45%        66.28%        the same
top SLVT share                        2.8%          3.2%          the same
wire medians, top                     20.8 to       20.8 to       M6 reads 36.7%
                                      35.5%         36.7%
====================================  ============  ============  ==========================================

Every such figure stays within its limit. The rates of the section
"Sustained rate" did not move: the sign-off bench reads 16.000 cycles a tile
for unpack and 32.000 for pack in every steady window, as in release 2.3,
and ``op_streams`` case c reads 32.000 cycles a tile for pack at 4 lanes and
64.000 at 2 lanes. The seed cases' mixed windows, which reconfigure buffers
and feed tiles through the NoC inside the window and are outside the steady
state, read up to 16.678 cycles a tile (workload at seed 287), as on release
2.3's RTL.

Testbench
---------

::

    seed regression: 5500 runs, 5500 passed, 0 failed
    seed regression: conf_count: 1 passed, 0 failed
    seed regression: op_streams: 1 passed, 0 failed          (make directed and make directed-2lanes)
    directed cases: op_streams on build/directed_cases/done_in_operand_order/rtl gave fail as expected
    directed cases:   ERROR [9348] op_streams d, a ninth unpack to A behind eight that wait for their events: timed out after 3000 cycles, ...
    directed cases:   ERROR [13368] op_streams e, two operations of each stream on three buffers: timed out after 3000 cycles, ...
    directed cases PASS: each case fails on its bad RTL and passes on rtl/

On the RTL, case d completes with A9's event first, then P, P', Bw and b0,
then a1 to a8, and case e with A2's event first, then P1, P2, B1, B2 and
A1, at both lane counts.

The mutant draw moved with the command unit's lines. Its survivors are the
changes of closing-10, and top 95 and 105 are closing-10's top 96 and 106.
``make mutant-proofs`` passes on this RTL (top 14 and 21, each with its
free-input line). As in closing-10, the sign-off benches do not reach the
drop of a stale update (command unit lines 191 and 192), and the slice's
runs do not reach the fall of ``ptr_in_op_ready`` when a stream holds nine
(lines 473 and 474).

Release runs and gate seeds
---------------------------

After the run, each level's release run (``signoff run signoff/LEVEL.toml
-j 8 --release``, own output folder, in the checkout of closing-11 with its
record) compared a second sign-off with the record::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS pku_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make seed-gates GATE_BUILD_DIR=<closing-11 build> SEED_JOBS=6`` ran the 43
stalls seeds of run seeds-2 on the final netlists of both levels. At six
runs at a time (about 20 minutes a run) it would not have ended in the time
left, so the seeds from the end of the list were run beside it, seven at a
time, from the same bench build and with the same command line and time
limit, into a second log folder. Every one of the 43 seeds passed
(``BENCH PASS``) in one of the two folders. The make target was then stopped,
so its own result table was not written, and the duplicate runs that it had
started of seeds 327 to 369 were cut off. This is the first time that all
43 have run on final netlists (run seeds-3 finished 16 of them on release
2.1's).

Not run
-------

The directed runs ran on the RTL only. ``python3 scripts/mutant_miter.py
all`` was not run.
