Closing run of release 1.2 (closing-3)
======================================

Release 1.2 is release 1.1 with the functional ECO of the command unit (runs
seeds-1 and eco-1). The run was made from a clean checkout of commit f58aeaa,
with an empty build folder, as::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

That one command rebuilt release 1.1 from ``rtl/`` (slice, slice views and
top, to GDS), made release 1.2's top by the ECO stage on the routed top of
release 1.1, signed off the slice with ``signoff/pku_slice.toml`` and the
ECO'd top with ``signoff/pku_top_eco.toml``, both with ``--record``, and ran
the seed cases and the project's own checks on the slice and the ECO'd top.
When the slice's record run had ended, ``signoff run signoff/pku_slice.toml
--release -j 3`` judged the slice's release bars. The top's release run
(``signoff run signoff/pku_top_eco.toml --release -j 6``) was started 15
minutes after the top's record run, so that the record was written before it
reached its record check, which runs last. The record that these runs wrote
into ``runs/signoff.csv`` was then committed as it stood.

The rebuild of release 1.1 gave the same figures as closing-2 at every stage
(top ECO stage: setup +11.4 ps, hold +10.0 ps by the flow's timer), and the
ECO stage gave the same layout as its build 7 in run eco-1 (the same DEF).

Results
-------

::

    SIGNOFF PASS pku_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pku_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pku_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS pku_top_eco: 31 passed; not applicable: antenna, rebuilt, faults            (--release, record 26 of 26)

================  =======  ============================================================
Step              Time     Result
================  =======  ============================================================
build-slice       62 s     pass
build-top         228 s    pass, release 1.1's top
build-top-eco     142 s    pass, synthesis of the patched RTL, ECO stage, GDS
signoff-slice     311 s    SIGNOFF PASS
signoff-top       about    SIGNOFF PASS (pku_top_eco); its release run, started
                  63 min   15 minutes later, took 63 min too
seed-cases        11 s     49 of 49 runs pass, the 38 failing seeds of seeds-1 included
own checks                 every one passes except ``correlation``, whose wire-delay
                           figure misses on every layer; its slack figure passes
handoff           21 s     pass, 19 of 19 views, the top's from the ECO'd layout
whole command     75.7 min make signoff: FAIL, only on ``correlation``
================  =======  ============================================================

The ECO'd top against release 1.1's (closing-2), sign-off figures:

=================================  ===================  ===================
Figure                             pku_top, 1.1         pku_top, 1.2
=================================  ===================  ===================
setup func SS, registers           +15.0 ps             +15.8 ps
setup func SS, outputs             +77.3 ps             +73.4 ps
setup func TT / FF                 +146.3 / +216.7 ps   +146.1 / +216.2 ps
setup shift SS / TT / FF           +202.4 / +422.8 /    +200.1 / +421.1 /
                                   +547.7 ps            +546.3 ps
hold SS / TT / FF (both modes)     +25.7 / +16.3 /      +22.7 / +14.7 /
                                   +7.7 ps              +7.3 ps
TNS                                0                    0
IR drop, VDD and VSS               1.06% and 1.11%      1.06% and 1.11%
power (estimate)                   352.5 mW             352.5 mW
cells after synthesis              48,302               47,907
placed cells                       73,902               74,086
cell area                          10,530 um2           10,551 um2
signal wire                        1,410,454 um         1,412,854 um
DRC                                pass                 pass
=================================  ===================  ===================

The worst setup end at SS is still ``ptr_in_op_kind[1]`` into the command
unit's order queue, and the worst hold end at FF the input
``me_pack_data[633]``. The worst hold end at SS is now the scan path from
``u_cmd_unit.read_slot[2][0]`` into ``u_regfile.cb_conf_written[2]``, at
+22.7 ps. The slowest output is the reset-gated ``ptr_out_valid`` (+73.4 ps).
The slice is release 1.1's and gives closing-2's figures.

Sign-off's figures of the ECO itself::

    PASS  frozen       9 of 9 items passed, 176 s
            note: placement: frozen.except allows 139 changes
            note: clock_tree: frozen.except allows 16 changes
    figures: cells_added=323 cells_removed=139 cells_resized=0 cells_moved=0 nets_rerouted=663

    PASS  rtl          6 of 6 items passed
            registers: 12430 of 12430 registers' next states proved equal to the RTL
            outputs: 1327 of 1327 outputs proved equal to the RTL
    PASS  equiv        6 of 6 items passed (against the resynthesized top)
    PASS  mutants      27 of 30 caught, 17 of 20 in control logic

The configuration's extra bench, the workload run at seeds 11, 26, 33, 39
and 43, ran in the coverage and mutant checks, and every one of its runs
ends ``BENCH PASS`` there (``coverage/line1`` and ``mutants/bench1`` of the
run's folder). The bench check itself lists only the design's twelve runs.

Own checks::

    seed cases: 49 runs, 49 passed (38 failing seeds of seeds-1 and 11 others)
    scan-shift: PASS       37 of 37 chains, 39,234 flops (chain 32: 3,102)
    reset-four-state: PASS the ECO'd netlists and the patched RTL
    netlist-cases: PASS    6 of 6 bad netlists fail their check
    flat_timing: PASS      setup +8.8 ps (func SS), hold +22.9 ps SS, +9.3 ps FF, loop +59.8 ps
    liberty_vs_flat: PASS  largest difference 13.3 ps of hold (exp_row at SS, model pessimistic)
    clock_report: PASS     ck_core skew over all registers 41.1 ps SS, 25.1 ps TT, 23.3 ps FF (slices);
                           top registers 437.3 ps mean at SS, skew 25.2 ps
    check_slvt: PASS       slice 5.4%, top 6.4%
    check_utilization: PASS, check_channels: PASS (10.8 um), check_clock_slew: PASS
    correlation_slack: PASS slice +4.1 ps, top +26.7 ps (release 1.1's top)
    correlation: FAIL      wire delay misses on every layer
    bad inputs: 13 passed, 0 failed
    check_handoff: PASS    19 of 19 views

Not checked
-----------

The correlation figures judge release 1.1's top, because the ECO runs none
of the flow's stages that they compare. Flat timing, the clock report and
the slice model comparison judge the ECO'd top. The gate-level simulation of
sign-off runs the twelve runs of the design's bench on the ECO'd netlists,
not the failing seeds of the extra bench. Those pass on the patched RTL, and
sign-off's rtl check proves the ECO netlist equal to that RTL.
