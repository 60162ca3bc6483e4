Closing run of release 2.3 (closing-10)
=======================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit a650f3b, beside the locked limits, with an empty build
folder, in 107.6 minutes. It rebuilt both levels: the slice byte for byte
as in release 2.2 (the same ``final.def``), and the top from the mended RTL
with the ECO stage's slew buffer (run layout-23, and the fixes of run
closing-9). The run wrote the record ``runs/signoff.csv``.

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
and their bad-RTL cases, scan shift (37 of 37 chains), four-state reset, the
slice's final equivalence, the bad-netlist cases, flat timing, the slice
model against flat timing, the clock report, the SLVT share, utilization
(53.94% with the spare cells), channels, clock slew, the slack figure, the
bad-input cases (14 of 14) and the hand-off views.

Figures
-------

======================================  ==========================  ==========================
Figure                                  ``pku_slice``               ``pku_top``
======================================  ==========================  ==========================
setup, func SS / TT / FF                +6.5 / +79.6 / +118.8 ps    +14.0 / +154.5 / +212.4 ps
setup, shift SS                         +5774.1 ps                  +208.1 ps
hold, SS / TT / FF                      +25.9 / +19.6 / +11.2 ps    +22.8 / +13.5 / +8.1 ps
static IR drop                          0.66%                       1.11% (estimate)
power (estimate)                        41.74 mW                    355.05 mW
cells synthesized / placed              11,286 / 15,724             51,369 / 81,341
registers (top)                                                     12,979
utilization                             53.94% sized, 60.29% final  66.45% final
mutants, all / control                  30 of 30, 18 of 20          27 of 30, 17 of 20
coverage, lines / branches              99.76% / 99.39%             99.88% / 99.85%
SLVT share                              4.4%                        2.8%
slack figure (limit 30)                 +2.1 ps                     -4.6 ps
======================================  ==========================  ==========================

The slice's figures are those of release 2.2, since its layout is the same.
The top's worst setup path is the ``me_srcb_ready`` input into the operand B
skid FIFO of the math engine port, and its worst hold path at every corner
the ``ptr_out_ready`` input into the count of the command unit's event FIFO.

Flat timing reads setup +16.0 ps at SS, hold +21.5 ps at SS and +6.5 ps at
FF, and the exponent loop +48.1 ps. The slice model differs from flat
timing by at most 6.7 ps of setup and 8.7 ps of hold, both pessimistic, and
at most 1.0 ps of setup and 2.2 ps of hold optimistic. The wire figure reads
slice medians 15.3 to 21.5% and top medians 20.8 to 35.5% against 5%.

Figures that moved
------------------

====================================  ============  ============  ==========================================
Figure                                closing-8     closing-10    Path and reason
====================================  ============  ============  ==========================================
top hold, func FF                     +8.6 ps       +8.1 ps       the ``ptr_out_ready`` input into the
                                                                  event FIFO's count; the command unit
                                                                  grew by 140 flops and was placed again
flat hold, FF                         +9.3 ps       +6.5 ps       the same path, timed with the slices
exponent loop, func SS                +51.6 ps      +48.1 ps      the loop from slice 4 to slice 3; the
                                                                  top's placement and tree changed
ck_core skew, every register, SS      41.1 ps       59.4 ps       the spare flops of group 23 take the late
                                                                  end (508.6 ps mean); the functional
                                                                  registers span 46.6 ps, from slice 7's
                                                                  earliest (449.3 ps) to the sequencer's
                                                                  ``arrive_valid[0]`` (495.9 ps)
slice model, setup pessimism          6.1 ps        6.7 ps        the top's new placement around the
                                                                  slice pins
line coverage, slice / top            100% / 100%   99.8 / 99.9%  the drop of a stale update and, at the
                                                                  slice, the ready's fall at nine (below)
====================================  ============  ============  ==========================================

Every such figure stays within its limit. The top's setup at SS rose from
+8.2 to +14.0 ps, and its slack figure fell from 9.7 to 4.6 ps. Top
utilization went from 66.1% to 66.45% with the 172 new registers and the
slew buffer.

The rates of the section "Sustained rate" did not move: the sign-off bench
reads 16.000 cycles a tile for unpack and 32.000 for pack in every steady
window, as in release 2.2.

Testbench
---------

::

    seed regression: 5500 runs, 5500 passed, 0 failed
    seed regression: conf_count: 1 passed, 0 failed
    seed regression: conf_clear_issue: 2 passed, 0 failed
    seed regression: noc_config: 2 passed, 0 failed
    seed regression: op_streams: 1 passed, 0 failed
    directed cases PASS: each case fails on its bad RTL and passes on rtl/

The sign-off benches do not reach the drop of a stale update (command unit
lines 193 and 194), and the slice's runs do not reach the fall of
``ptr_in_op_ready`` when a stream holds nine (lines 424 and 425) either.
Only the directed runs reach them, and they are outside the sign-off run
lists, so line coverage reads 99.8% at the slice and 99.9% at the top, where
release 2.2 read 100% at both.

Not run
-------

The slice's release run (``signoff run signoff/pku_slice.toml --release``,
own output folder, in the checkout of closing-10) compared a second sign-off
with this record::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, and the 43 gate seeds of ``make
seed-gates`` were not run on these netlists. The
sign-off's own gate simulation passed every run on the synthesized and the
final netlists of both levels.
