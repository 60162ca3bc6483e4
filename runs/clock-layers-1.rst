Clock nets on the planned layers (clock-layers-1)
=================================================

The flow gives the clock nets M4 to M6 in the slice and M4 to M7 at the top
(``set_routing_layers -clock``), yet the clock wire of release 2.0 lies
largely on M2 and M3. This run found why, changed the route and ECO stages so
that every clock net keeps to those layers, and rebuilt the slice with the
change from synthesis through the ECO stage. The top was taken through its
clock tree and global routing only.

Cause
-----

The router applies the clock range of ``set_routing_layers`` only to clock
nets that reach no register or macro clock pin, as its own help for the
command says. OpenROAD's global router does the same. Every leaf net of the
tree, which drives the registers, was therefore routed on the signal layers
M2 to M6, and the leaf nets carry three quarters of the clock wire. The
release slice shows the split plainly: its 80 trunk nets have 36 um of their
1,540 um on M2 and M3, and its 192 leaf nets 2,880 um of their 4,836 um.

The other suspects were ruled out. The global router knew every clock net
(``GRT-0019 Found 272 clock nets``, the same count as the nets marked
``USE CLOCK`` in the DEF), every stage sets the layer ranges again when it
opens its database, and the ECO stage left the clock wire as the route stage
drew it (the release's ``route.def`` and ``final.def`` give the same figures
to the tenth of a micron). The global routes already put 59% of the clock
wire on M2 and M3, so the detailed router only followed its guides.

The experiment was a global route of the release's own ``cts.odb`` as the
route stage runs it, once as released and once with every clock net held to
M4 to M6 (``scripts/clock_global_route.tcl``)::

    clock_global_route: M2 1873.6 um 20.5% (trunk 0.0, leaf 1873.6)
    clock_global_route: M3 3494.1 um 38.2% (trunk 1.1, leaf 3493.0)
    ...
    clock layers: 272 clock nets held to M4-M6
    clock_global_route: M3 4.6 um 0.0% (trunk 1.1, leaf 3.4)
    clock_global_route: M4 3864.6 um 42.1% (trunk 573.4, leaf 3291.2)

Fix
---

The route and ECO stages of both levels call ``hold_clock_layers``
(``flow/common/setup.tcl``) right after they open their database. It gives
every net marked as a clock net, trunk and leaf, the level's
``clock_layers`` through a hook of the router (``tools/pnr_hooks.tcl``, see
``tools/README.rst``), because ``set_routing_layers`` cannot reach the leaf
nets. Where the hooks define none, the stage prints that only the trunks keep
to the range and goes on as before. A first try of the hook, which passed the
nets one by one, held only the first of them without a message, and the
global route did not change. The hook now passes them as one list.

The slice's route stage now also appends the worst slack of each corner to
``reports/route.timing.rpt`` and ``reports/route.hold.rpt``, as the top's
route stage does.

Slice
-----

The rebuilt slice started from the same synthesized netlist as release 2.0
(SHA-256 ``09edc071...``), and its clock tree stage wrote the same DEF as the
release's, so the two layouts part only at the route stage. The release
figures of the route stage come from clock-layers-1 base, which ran the
route and ECO stages of the committed flow on the release's ``cts.odb`` with
the hooks left out. Its final DEF equals the release's line for line.

=====================================  ==========================  ==========================
Figure                                 release 2.0                 clock-layers-1
=====================================  ==========================  ==========================
``ck_core`` wire on M2                 1,020.0 um (16.0%)          51.7 um (0.8%)
``ck_core`` wire on M3                 1,895.6 um (29.7%)          27.9 um (0.4%)
``ck_core`` wire on M4                 1,587.6 um (24.9%)          2,613.8 um (40.5%)
``ck_core`` wire on M5                 1,211.7 um (19.0%)          2,966.4 um (45.9%)
``ck_core`` wire on M6                 661.4 um (10.4%)            801.7 um (12.4%)
``ck_core`` wire, total                6,376.3 um                  6,461.6 um
off M4 to M6, away from the pins       1,319.1 um                  0.1 um
V3 and V4 vias on clock nets           1,996 and 640               4,010 and 4,588
insertion delay at SS, min to max      223.9 to 302.1 ps           226.0 to 305.2 ps
insertion delay at SS, mean            255.6 ps                    258.2 ps
skew at SS                             34.6 ps                     36.1 ps
clock power at SS                      0.770 mW                    0.774 mW
global-route overflow                  0 gcells                    0 gcells
global-route wire, all nets            203,078 um                  203,286 um
DRC markers after routing              0                           0
route stage setup WNS, SS and FF       -9.6 and +114.6 ps          -11.3 and +112.3 ps
route stage hold WNS, SS and FF        +14.7 and +4.1 ps           +10.6 and +6.7 ps
ECO start (extracted), setup and hold  -19.9 and +6.7 ps           +3.9 and +3.2 ps
final, setup and hold                  -19.6 and +10.1 ps          +3.9 and +3.2 ps
sign-off slack, setup SS and hold FF   +8.8 and +9.8 ps            +9.5 and +2.3 ps
=====================================  ==========================  ==========================

The wire rows come from ``scripts/clock_wires.py`` on each ``final.def``, and
the insertion delay, skew and clock power from ``scripts/clock_figures.tcl``
on each ``final.v`` with its ``final.spef``, in mode ``func``. Insertion delay
runs from the clock port to the 3,490 register and memory clock pins, and
skew is the spread of their mean arrival, as in ``scripts/clock_report.tcl``.
The route stage rows are the ``Corner`` sections of the route stage's
reports, timed on global-route estimates. The release's own route log gives
the worst of both corners, -9.5 ps of setup and +4.1 ps of hold, as does
clock-layers-1 base. The release's sign-off figures are
those of its sign-off report in ``/var/cache/pku-rc15/signoff/pku_slice``,
and this run's come from ``signoff run signoff/pku_slice.toml --only
slack,electrical``. Slack and electrical passed in both.

The plan holds: 98.8% of the clock wire now lies on M4 to M6. What is left on
M2 and M3 (79.6 um, 0.02 um for each of the 3,515 clock pins) is pin access
within 0.3 um of a pin, and every sink pin now has a via stack from M1 to M4.
Congestion and DRC are unchanged. The electrical gain is nil in the slice,
however. Its leaf nets are short (25 um on average) and their load is mostly
pins, so the lower resistance of M4 and M5 is spent on their higher
capacitance and the extra vias. The tree is 2.6 ps later on average, its skew
is 1.5 ps larger and its power 0.4% higher.

The setup gain after extraction is not a faster clock. The output ports'
budgets count from the mean clock arrival, and the reference register that
the constraints pick for it moved into the launch register's branch, which
gives 38.1 ps of reconvergence pessimism back where the release got 16.5 ps.
Because setup then meets, the ECO stage, which repairs only when a check
fails, added none of the 625 hold buffers that it added in the release, and
hold at FF fell from +9.8 ps to +2.3 ps at sign-off. Run clock-layers-1
eco-margin tried the ECO stage on this route with its skip test set to the
hold margin of the margin table (10 ps) in place of 0. It then added 625 hold
buffers, reached +10.1 ps of hold and kept setup at +3.9 ps, and the clock
wire was unchanged. That change is not committed.

Top
---

The top was synthesized (the same netlist as release 2.0) and taken through
its clock tree on the rebuilt slice's views, then routed globally as its
route stage does, with the leaf nets held and without. The release's own
``cts.odb`` was routed the same two ways. All four routes ended with no
overflow. The wire is that of the global routes, which count one gcell more
for each wire.

=====================  =================  =================  =================  =================
Clock wire by layer    release tree,      release tree,      rebuilt tree,      rebuilt tree,
                       as released        held               as released        held (the flow)
=====================  =================  =================  =================  =================
M2                     8,391.0 (26.6%)    26.2 (0.1%)        8,108.3 (26.0%)    4.6 (0.0%)
M3                     13,511.9 (42.8%)   95.8 (0.3%)        12,697.3 (40.7%)   30.8 (0.1%)
M4                     4,493.3 (14.2%)    12,142.1 (38.6%)   4,724.2 (15.1%)    12,513.8 (40.2%)
M5                     2,737.0 (8.7%)     15,148.8 (48.1%)   3,468.3 (11.1%)    15,204.6 (48.8%)
M6                     1,378.3 (4.4%)     2,423.1 (7.7%)     1,411.3 (4.5%)     2,000.7 (6.4%)
M7                     1,043.1 (3.3%)     1,654.7 (5.3%)     807.1 (2.6%)       1,390.2 (4.5%)
total (um)             31,554.5           31,490.7           31,216.5           31,144.7
setup WNS              -20.8 ps           -14.9 ps           -10.5 ps           -6.7 ps
hold WNS               -24.6 ps           -22.6 ps           -47.0 ps           -10.5 ps
=====================  =================  =================  =================  =================

The release top's final layout, for the record: ``ck_core`` has 22,058.0 um
of wire, 18.0% on M2 and 30.8% on M3, and ``ck_cfg`` 265.0 um, 5.7% on M2
and 14.7% on M3. Timed flat with the slices at SS, ``ck_core`` reaches its
40,660 register and memory pins from 401.7 to 515.1 ps (mean 451.1 ps, skew
48.7 ps) and ``ck_cfg`` its 67 registers from 79.6 to 96.2 ps (skew 2.3 ps).
Clock power is 11.64 mW of 332.8 mW.

Holding the leaf nets made the global routes time better on both trees, by
5.9 and 3.8 ps of setup and 2.0 and 36.5 ps of hold, before the route stage's
repair. The top's tree answered the rebuilt slice's views, whose clock tree arcs are
2 to 3 ps longer at SS, with 559 buffers where the release had 404, and its
hold repair added 3,436 hold buffers where the release added 3,124.

Commands
--------

``PNR`` stands for the stage command of ``tools/pnr.mk`` (4 threads) and
``PNR_SHELL`` for its session command, given ``-threads 4``. ``R`` is
``/var/cache/pku-rc15``, ``M`` the folder of the measurements and ``B`` that of
clock-layers-1 base. The slice's build ran ``make eco-slice`` and ``make
views-slice``, the top's ``make cts-top``. Synthesis of both levels ran by hand
with a copy of ``tools/synth.tcl`` set to 4 threads in place of 8, with the
arguments that ``tools/tools.mk`` gives. ::

    # clock wire of a routed level (top: --lef R/pku_slice/views/pku_slice.lef, M4-M7)
    python3 scripts/clock_wires.py --def R/pku_slice/final.def --lef-list build/tech/lefs.txt \
      --clock-layers M4-M6 --report M/slice_final_wires.rpt

    # insertion delay, skew and clock power at SS (top: CHECK_LEVEL=pku_top, TOP_NETLIST, TOP_SPEF)
    TECH_DIR=R/tech SLICE_NETLIST=R/pku_slice/final.v SLICE_SPEF=R/pku_slice/final.spef \
      CHECK_LEVEL=pku_slice CHECK_REPORT=M/slice_final_clock_ss.rpt PNR_SHELL scripts/clock_figures.tcl

    # global route of a clock tree stage (CLOCK_LEAF_LAYERS=0 leaves the leaf nets free)
    PNR_HOOKS=tools/pnr_hooks.tcl CHECK_LEVEL=pku_top CLOCK_LEAF_LAYERS=1 TECH_DIR=build/tech \
      LEVEL_DIR=build/pku_top SDC=constraints/pku_top.sdc SLICE_VIEWS=build/pku_slice/views \
      NETLIST=build/pku_top/synth.v CHECK_REPORT=M/top_cts_grt_hold1.rpt PNR scripts/clock_global_route.tcl

    # clock-layers-1 base: the release's cts.odb copied into B, hooks left out
    TECH_DIR=build/tech LEVEL_DIR=B NETLIST=build/pku_slice/synth.v SDC=constraints/pku_slice.sdc \
      PNR_HOOKS= PNR flow/pku_slice/route.tcl     # then flow/pku_slice/eco.tcl

The global routes of the release's clock tree stages read its ``cts.odb``
through a link in a folder of this run, with the release's slice views for
the top.

Not run or not checked
----------------------

- The top was not routed in detail, nor timed on extracted wires, so its
  insertion delay, skew and clock power after the change are unknown.
- The slice's hand-off views were written, but the top was not built on them
  past global routing, and neither level had a whole sign-off. The slice had
  the slack and electrical checks only.
- Flat timing of the top with the rebuilt slice was not run. The slice keeps
  only +2.3 ps of hold at FF, and hold inside a block can read a few ps worse
  when the top is timed flat, so ``make checks`` at the top may fail on hold
  until the ECO stage pads hold to its margin.
- Clock power is at SS with the timer's default activity, not at sign-off's
  corner and activity.
- ``doc/integration.rst`` gives 42% of the slice's clock wire on M2 and M3 in
  the same final DEF, where ``scripts/clock_wires.py`` counts 45.7%. How the
  document's figure was measured is not recorded, so the difference was not
  settled.
