One margin table and a repair on the global routes (margins-1)
==============================================================

Lucca-PKU kept its repair margins in each level's settings, and it repaired
no timing on the global routes. This run builds both levels with one margin
table, ``flow/margins.txt``, which both levels read from the technology
setup, and with a setup repair on the global routes against the table's
global route margin. The wire values stay the platform's, as in release
1.0.

==============  ===================  ================
Stage           Release 1.0          margins-1
==============  ===================  ================
placement       0 ps                 0 ps
clock tree      10 ps                5 ps
global route    no repair            5 ps
ECO             10 ps                10 ps
==============  ===================  ================

The hold margins did not change (10 ps after the clock tree and in the ECO,
the top's ECO 5 ps). The section "Technology setup and margins" of the
integration notes derives each setup margin from the stage shifts of both
levels in this run and in closing-1.

The repair on the global routes did most of its work on the top. There it
took setup from -25.7 to +19.2 ps on the global-route estimate, with 7,774
cells resized (5,204 of them to another flavour) and 172 hold buffers. The
SLVT share of the top rose from 3.5% to 6.4%. Afterwards 254 ports were
buffered again, about as many as the clock tree stage and the ECO buffer
again after their repairs. On the slice the worst path is the output path to
``exp_slice``, which no stage can repair, and the repair's last step traded
WNS for TNS::

    global_route: setup wns -22.0 ps tns -142.4 ps
    global_route_repair: setup wns -23.6 ps tns -120.6 ps
    global_route: setup wns -25.7 ps tns -601.0 ps                 (top)
    global_route_repair: setup wns 19.2 ps tns 0.0 ps              (top)

Both levels were built with ``make gds-slice views-slice gds-top`` at commit
6314758 in 8.6 minutes, and then judged with ``make correlation``, ``make
flat-timing``, ``make checks-bad-inputs``, the layout checks, and
``signoff run signoff/LEVEL.toml --only timing,electrical -j 4`` on each
level (folders ``so_slice_m`` and ``so_top_m``).

Results
-------

Stage WNS comes from each stage's own report (SS and FF in one session,
slice in mode ``flow`` except at placement, top in mode ``func``). Global
routing overflowed in no gcell, and the detailed router left no violation,
at either level.

==================================  ===================  ===================  ===================  ===================
Figure                              slice, closing-1     slice, margins-1     top, closing-1       top, margins-1
==================================  ===================  ===================  ===================  ===================
placement, setup                    +13.4 (``func``)     +13.4 (``func``)     +21.6                +66.4
clock tree, setup                   -18.7                -17.0                +9.4                 +4.0
global routes, setup                -24.5                -22.0                -13.0                -25.7
global routes repaired, setup       no repair            -23.6                no repair            +19.2
routed and extracted, setup         -24.9                -24.9                +10.6                +26.5
routed and extracted, hold          -18.5                -17.6                +4.4                 +3.9
after the ECO, setup                -25.4                -25.1                +5.1                 +11.4
after the ECO, hold                 +11.8                +11.8                +9.4                 +10.0
slack figure (limit 30)             +10.4                +4.1                 +20.0                +26.7
sign-off setup, func SS             +3.7                 +4.5                 +8.7                 +15.0
sign-off setup, func TT / FF        +77.1 / +117.1       +78.7 / +119.4       not recorded         +146.3 / +216.7
sign-off setup, shift SS            +5752.9              +5757.9              +134.6               +202.4
sign-off hold, SS / TT / FF         +23.5 / +18.4        +21.9 / +18.6        +27.7 / not          +25.7 / +16.3
                                    / +11.3              / +11.4              recorded / +9.3      / +7.7
flat setup, func SS                 +5.7                 +10.5
flat hold, SS / FF                  +24.3 / +9.4         +22.9 / +10.0
flat exponent loop, func SS         +63.1                +59.8
utilization after the ECO           60.1%                60.0%                65.8%                66.0%
SLVT share                          5.7%                 5.4%                 3.5%                 6.4%
==================================  ===================  ===================  ===================  ===================

All figures are in ps. The closing-1 columns come from a rebuild of release
1.0 from a clean checkout (stage reports, ``make correlation``, ``make
flat-timing`` and the slice's sign-off), which gave the same slack, flat
timing and slice sign-off figures as closing-1, and the top's sign-off
figures from closing-1. The slack figure is the routed and extracted WNS
less the prediction, which is the clock tree stage's WNS less its margin,
both timed at SS alone::

    correlation_slack: pku_slice verdict pass routed wns -25.2 ps within 30 ps of the prediction -29.3 ps
    correlation_slack: pku_top verdict pass routed wns 26.5 ps within 30 ps of the prediction -0.2 ps
    correlation_slack: PASS
    flat_timing: PASS
    bad inputs: 13 passed, 0 failed
    SIGNOFF PARTIAL pku_slice (not signed off): 8 passed; not run: lock, design, ...
    SIGNOFF PARTIAL pku_top (not signed off): 8 passed; not run: lock, design, ...

Both levels passed every sign-off check of the selection (parasitics,
slack, electrical, corners, exceptions, clocks, constrained and sdc). The
top's worst setup at SS is the input ``ptr_in_op_kind[1]`` into the command
unit, and its worst hold at FF (+7.7 ps, against +9.3 ps in closing-1) the
input ``me_pack_data[633]``. The top's run took 84 minutes at ``-j 4``
beside other work on the machine.

The wire-delay figure still misses on every layer (slice medians 16.3 to
20.3%, top 20.8 to 38.6%), so ``make correlation`` as a whole fails, as it
did for release 1.0. The SLVT, utilization, channel and clock slew checks
pass, and the new bad-input case runs the slack correlation without a margin
table and fails with "no clock_tree margin".

The top's slack figure rose from +20.0 to +26.7 ps and is the one closest
to its bound. Once the top's clock tree stage reaches its margin, the figure
follows the top's extracted routed WNS, which the repair on the global
routes now lifts, so a smaller clock tree margin cannot bring it down. The
top's placement WNS moved from +21.6 to +66.4 ps between the two builds
with the same placement settings. The top reads the slice's timing model,
which the slice's new margins changed; the shift was not traced further.

Not run or unchecked
--------------------

No whole sign-off of either level was run, so the layouts are not signed
off. The hand-off views of the top, the scan shift and four-state reset
simulations, the equivalence of the new slice netlist, the slice model's
comparison with flat timing and the clock report were not run on these
layouts. Each margin rests on two builds of each level.
