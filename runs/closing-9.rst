First closing run of release 2.3 (closing-9)
============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit 206dfce with an empty build folder. It rebuilt both
levels, with the slice byte for byte as in release 2.2 and the top from the
mended RTL (run layout-23), and ran both sign-offs and every own check. A
first start of the same run in a checkout under ``/var/cache`` was stopped
after the slice's sign-off, because there it found no locked limits to
compare (``lock`` not applicable), and the run was made again beside them.

Two steps failed beside the wire-delay correlation, which stays pending:

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   9 of 13 items passed, 2248 s
            fail slew/func/SS: 1 pins over; worst rebuffer30779/A 0.3448 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst rebuffer30779/A 0.3267 ns (at most 0.32)
    case correlation_slack_tight_limit: expected fail with 'from the prediction', got pass
    bad inputs: 13 passed, 1 failed

Slew at the top
---------------

A buffer that the repair on the global routes put near the east edge
(``rebuffer30292``, BUFx5 at 416.2, 125.6 um) drives one load, the buffer
``rebuffer30779`` at 416.3, 41.6 um, over 84 um of wire. Its input slew is
344.8 ps at SS against the 320 ps limit. The flow's own electrical report of
the ECO stage showed it (368.9 ps on the flow's timer), but no stage acted on
it, because the ECO stage runs no design repair: on extracted wires that
repair buffers some 4,000 nets over the slices and the router cannot clear
them. Release 2.2's top had no such pin.

The ECO stage now lists the pins over their slew limit on the routed layout
and puts a BUFx4 halfway between each one's driver and the pin, before it
legalizes and reroutes what changed. The stage no longer takes the routed
layout unchanged, or falls back to it, while such a pin exists, and it
counts them again on the repaired layout. On this build it placed
``buf41270`` at 416.3, 83.6 um and left no pin over its limit, with setup at
+10.8 ps and hold at +9.7 ps on the flow's timer (+11.1 and +9.7 before).

Bad input of the slack figure
-----------------------------

The case ``correlation_slack_tight_limit`` sets the slack figure's limit to
5 ps and must then fail. This run read the figure at 2.1 ps for the slice
and 4.6 ps for the top, both within 5 ps, so the case passed on a good
layout. Its limit is now 1 ps, and all 14 cases give their expected result
on this layout.

Everything else
---------------

The seed regression passed 5,500 of 5,500 runs on the mended RTL, and the
seed cases, the scale check's bad input, ``conf-count``, the directed runs
and their bad-RTL cases, scan shift, four-state reset, the slice's final
equivalence, the bad-netlist cases, flat timing, the slice model against
flat timing, the clock report, SLVT share, utilization, channels, clock
slew and the hand-off views passed. The top's sign-off passed every other
check up to its power check, and it was stopped there once the slew miss was
known, so its IR drop, levels, goals, faults and record items did not run.
No record of this run was kept.

The fixes are in the ECO stage and in the bad-input case, and the closing
run of the release is closing-10.
