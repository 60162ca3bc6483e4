Repair on the global routes of the top, kept to failing paths (route-3)
=======================================================================

Closing run closing-6 missed the slack correlation figure at the top. The
routed and extracted WNS before the ECO was +42.5 ps against a prediction of
+5.6 ps (the clock tree stage's +10.6 ps less its 5 ps margin), 36.9 ps apart
where 30 ps are allowed::

    miss: pku_top: routed wns 42.5 ps is +36.9 ps from the prediction 5.6 ps
    correlation_slack: FAIL

The clock tree stage's worst paths were the west input ports into the
command and NoC units (``ptr_in_upd_cb[0]`` to the update queue at +10.6 ps
in ``func``). The repair on the global routes found four failing endpoints
at -6.2 ps, and its first step resized 5,306 cells of the whole design at
once (2,215 up, 3,091 to another threshold voltage), which took the top to
+33.8 ps on the global-route estimate against a margin of 5 ps. The router's
log names the step::

    [INFO RSZ-9969] Before detailed routing all cells are sized together, for
    slack and area, whichever ends fail: most of these are on paths that met.
    -few_cells changes cells of failing paths alone.

The routed WNS then follows the repair, not the clock tree stage, and the
figure grew by the overshoot. Holding the clock nets to their layers was not
the cause: the same top routed from the same clock tree stage with the leaf
nets free read +39.9 ps (figure +34.3 ps).

Fix
---

The top's repair on the global routes now takes the router's option that
keeps it to the cells of failing paths, through a hook of the tools folder.
The slice's repair is left as it was, since its figure was +5.1 ps and its
worst path, the ``exp_slice`` output, is one that no repair reaches.

Both rows below start from the clock tree stage of closing-6 (same
``cts.odb``) and ran the route and ECO stages, then ``make
correlation-slack-report`` for the top.

=====================================  ===================  ===================
Figure, top, ``func`` at SS            closing-6            route-3
=====================================  ===================  ===================
clock tree stage WNS                   +10.6 ps             +10.6 ps
global routes, before repair           -6.2 ps              -6.2 ps
global routes, after repair            +33.8 ps             +16.9 ps
routed and extracted (judged)          +42.5 ps             +22.4 ps
slack figure (limit 30)                +36.9 ps             +16.8 ps
after the ECO, setup / hold            +37.0 / +7.7 ps      +3.0 / +9.7 ps
=====================================  ===================  ===================

The ECO figures are the flow's own timer. The top keeps less setup slack
after its ECO, because the repair on the global routes no longer lifts paths
that met. The new flow was then run whole in closing run closing-7.
