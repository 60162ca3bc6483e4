Slice model against flat timing, and the top's clocks (liberty-1)
=================================================================

Both levels were built from a clean stage state at commit 7bc62c5, the top
with the denser M7 to M9 grid, from synthesis to GDS. The top's ECO stage
found nothing to repair (flow timer: setup +22.2 ps, hold +1.7 ps), and
``make handoff`` wrote and checked all 19 views of these layouts. Every
figure below is from these layouts and the scripts of df78bcf.

Flat timing on the new top
--------------------------

The first flat timing of this top failed at FF in both modes::

    miss: func_ff: slack under 0 ps: hold -9.4, top_registers_hold -9.4
    miss: shift_ff: slack under 0 ps: hold -9.4, top_registers_hold -9.4

The failing paths run from the top's input ports into the math engine port
unit (``me_pack_data[513]`` to ``u_me_port.pack_row_data[513]``), 243.5 ps
of hold TNS in all. The constraints count every port budget from the
register nearest the mean clock arrival. In the flat session that choice
took in the slices' 26,840 registers, whose mean arrives 13.8 ps before the
top's own at FF, so the input delay of 0 was counted from an earlier
register (``release_copy[1]``, 233.3 ps) than the top's timing with the
slice's model uses. The same layout timed with the model, as the top's
sign-off times it, reads +5.7 ps of hold at FF.

``scripts/port_reference.tcl`` now lets the constraints pick that register
among the top's registers in every flat session of the flat timing and of
the model comparison. The flat timing then passes at every corner and mode.

Slice model against flat timing
-------------------------------

``make liberty-vs-flat`` times the top with the slice's Liberty model in all
eight places and again flat, in one session a view, mode and corner (SS, TT
and FF), and compares the worst setup and hold slack through each of the
6,424 slice pins. Every mode and corner passes::

    figure            func_ss  func_tt  func_ff  shift_ss  shift_tt  shift_ff
    setup_difference     -4.0     -4.0     -3.3      -4.0      -4.0      -3.3
    hold_difference     -13.4     -9.8     -8.0     -13.4      -9.8      -8.0
    setup_model_above_flat 0.4    1.1      1.8       0.4       1.1       1.8
    hold_model_above_flat  3.4    3.5      2.8       3.4       3.5       2.8
    liberty_vs_flat: PASS

The largest difference is the model's hold on ``exp_row[3]`` of slice 6 at
SS, 245.2 ps against 258.6 ps flat. No slice pin has a path that starts or
ends at a memory, so no figure is an estimate on that account. Forty pins
are untimed in both views (``cmd_slice_id``, ``scan_en`` and
``test_mode``). Before the port reference was fixed, the scan pins of the
slices differed by up to 35.4 ps, from the same cause as the flat hold miss.

Clocks
------

``make clock-report`` passes in both modes at SS, TT and FF. At SS the top's
12,347 ``ck_core`` registers are clocked 384.4 to 465.6 ps after the pin
(20.5 ps of skew), the slices' clock pins 180.9 to 213.0 ps (6.0 ps), the
slices' registers 370.3 to 473.8 ps (41.1 ps) and the 67 ``ck_cfg`` flops
101.0 to 117.9 ps (0.8 ps). The integration notes give every corner.

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
Flat hold at FF (func and shift)                -9.4 ps          +5.7 ps
Flat hold TNS at FF                             -243.5 ps        0
Flat timing verdict                             FAIL             PASS
Scan pins, model less flat, setup at TT         -21.8 ps         -1.3 ps
Scan pins, model less flat, hold at TT          -35.4 ps         +0.4 ps
Largest difference of the other pins, any mode  -13.4 ps         -13.4 ps
==============================================  ===============  ===============

Bad inputs
----------

``make model-clock-cases`` passes, each case failing as expected::

    case model_arc_removed: fails as expected (miss: func_ss: 16 pins timed in one view only
      (g_slice[0].u_slice/exp_row[3] setup (flat only), ...
    case model_other_corner: fails as expected (... pku_slice_SS.lib holds no library pku_slice_ss)
    case clock_pin_open: fails as expected (miss: func_ss: 7 slice clock pins clocked, expected 8;
      1 sinks without a clock arrival (g_slice[2].u_slice/ck_core (ck_core)); 3355 registers on neither clock ...
    case clock_missing_spef: fails as expected (miss: func_ss: could not read its inputs: ...

The hand-off abstract
---------------------

The top's abstract written by ``make handoff`` was read pin by pin. Every
group has the count, edge, layers and span of the table in the integration
notes, section "Outline and pins" (2,765 signal pins). M1 to M4 and the
implant layers are blocked over the die except the 30 x 30 um south-west
corner, and M5 to M7 over the whole die. ``VDD`` and ``VSS`` each have 38
straps of 2.0 um on M9 at a pitch of 10.8 um and 61 straps of 1.6 um on M8
at 5.4 um, as the section "Power" gives them. The section "Layers and
keep-out" and the supply row of the pin table still describe the grid of
e01b036 (19 straps on M9, a pair every 21.6 um on M8 and M9).

Not checked
-----------

The comparison reads slack only, not the transition or the load at each
slice pin, and it ran in the flow's timer. The same script run in OpenSTA
fails, as it must, because OpenSTA keeps no slack on the slices'
hierarchical pins in the flat view, and its pin slack of model outputs
differs from its own path reports by up to 50 ps, so no table of it is
used. Spot checks of paths with the model at SS agree instead: two
exponent loop setup paths read 101.5 and 97.2 ps in OpenSTA against 97.4
and 93.0 ps in the flow's timer, with the same library setup time, and two
rotator hold paths 160.9 and 209.7 ps against 161.1 and 209.5 ps. The
constraints of the hand-off, which name the register nearest the mean
arrival at SS, were not checked at FF. The whole sign-off of the top on
this layout and the closing run were not run.
