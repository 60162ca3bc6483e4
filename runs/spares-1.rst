Spare cells in both levels (spares-1)
=====================================

Release 2.2 adds the spare cells that the section "Spare cells" of the
specification plans: 11 groups of 13 cells in each slice and 28 groups of 30
at the top. The place stage creates them after global placement, ahead of
the scan stitching, and every later stage checks them against the plan::

    spares: pack anchors 1 groups at (28.6, 100.0) um, 19 control flops
    spares: 11 groups, 143 cells
    chain 0 on ck_core: 818 flops
    spares: final keeps 143 spare cells as planned

The RTL, constraints and every other setting are those of release 2.1, so
each row below starts from the same synthesized netlists. The figures are
the flow's own timer in the functional mode at SS, with the stage margins,
except the sign-off row.

Slice
-----

The slice sizes at 53.94% of its frozen core with the spare cells (13.3 um2),
against 53.80% without. The place stage moved cells to legalize the groups
at the centres of the lane control, and the clock tree was built again with
the eleven spare flops. Setup at SS moved by 0.9 ps on the same path, the
``exp_slice`` output from the pack lane's input register.

=====================================  ===============  ===============
Slice                                  Release 2.1      With spares
=====================================  ===============  ===============
Placement, setup WNS (ps)              +13.6            +16.5
Clock tree, setup WNS (ps)             -17.6            -22.7
Global route, setup WNS (ps)           -17.4            -28.9
Final, setup WNS (ps)                  -16.5            -23.2
Final, hold WNS (ps)                   +11.9            +11.8
Sign-off, setup func SS (ps)           +7.4             +6.5
Sign-off, hold func FF (ps)            +11.3            +11.2
Cells, final                           15,483           15,724
=====================================  ===============  ===============

The flow's timer reads the ``exp_slice`` outputs 24 to 30 ps below sign-off
in both builds; the cause of that difference was not traced here. Sign-off
read this slice with ``signoff run --only timing``.

Top
---

The first build stacked the four groups of each anchor four rows apart on
one point. The sequencer's and the rotation control's centres lie 4 um
apart in the spine's west half, so eight groups (240 cells, with eight tie
nets of 62 pins) stood in one column in front of slice 4's pins. The global
routes of the westward NoC read data from slice 7 then detoured, and the
repair on them could not recover::

    global_route: setup wns -68.5 ps (g_slice[7].u_slice to u_noc_unit.u_output.head_data[206])
    global_route_repair: setup wns -54.4 ps
    eco: setup wns -18.0 ps, 103,268 cells, SLVT 9.3%

A top without spare cells, from the same slice views, read -15.6 ps on the
global routes and -0.9 ps after their repair, so the spare groups were the
cause. The anchored groups now stand on a ring of 10 um radius round their
centre:

=====================================  ============  ==========  ============
Top                                    Stacked       No spares   Ring
=====================================  ============  ==========  ============
Placement, setup WNS (ps)              +24.5         +23.3       +42.4
Clock tree, setup WNS (ps)             +4.2          +4.9        +3.1
Global route, setup WNS (ps)           -68.5         -15.6       -32.0
Repair on global routes (ps)           -54.4         -0.9        -5.9
Final, setup WNS (ps)                  -18.0                     +5.3
Final, hold WNS (ps)                   +9.9                      +9.3
Cells, final                           103,268                   77,361
=====================================  ============  ==========  ============

With the ring, the worst path after the repair on the global routes is the
``noc_out_ready`` input into the NoC output FIFO's count (-5.9 ps), the
top's worst path of release 2.1 too, and the ECO stage repairs it. Release
2.1 read -16.9 ps on the global routes, +9.8 ps after their repair and
+8.0 ps at the end.

Not run
-------

The stacked top and the top without spare cells were not routed in detail
or signed off. The whole sign-off of this layout is the release's closing
run.
