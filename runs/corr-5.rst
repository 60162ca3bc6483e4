Wire values from the extraction rules in the flow (corr-5, corr-5b)
===================================================================

These runs take the wire values of corr-3 and corr-4 into a copy of the flow.
Each layer's resistance comes from the kit's extraction rules and its
capacitance from the rules' table at the level's neighbour occupancy, now
read back from the extraction of corr-4 (slice M3 0.33 to 0.64, the largest
change). Setup is repaired on the global routes as well, against a margin
table of its own (``flow/margins.txt``) that make copies into the
technology setup. Three faults of corr-4 were mended first.

The repair on the global routes took out the buffer of
``rot_receive_valid``, and nothing put it back. Both route stages, and the
slice's ECO as the top's already did, now buffer every port that meets
logic again before the cells are legalized. The slice's route stage put one
buffer back in corr-5b and the top's 16, and every ECO that ran put back
none.

The top's routed WNS landed 32.4 ps above its prediction in corr-4. A first
try (corr-5) raised the clock tree margin to 20 ps and set the global route
margin to 10 ps, on the reading that the clock tree margin must cover the
loss from the clock tree stage to the global routes as well. That moved the
prediction the wrong way. The slack correlation times the clock tree stage
and the routed layout the same way, and on that timing the slice loses
4.8 ps between them while the top gains 21.2 ps, so any clock tree margin
above 8.8 ps puts the top outside the window::

  corr-5   pku_top: routed wns 27.6 ps is +41.2 ps from the prediction -13.6 ps
  corr-5b  pku_top: verdict pass routed wns 22.4 ps within 30 ps of the prediction 3.9 ps

The table now gives 5 ps at the clock tree (the slice's 4.8 ps, rounded up)
and 15 ps on the global routes (the top's loss of 13.8 ps from the repaired
global routes to extraction in its own reports of corr-5). The top gains
because its worst paths at the global routes are input port paths
(``ptr_in_``, ``me_pack_valid``) that the estimate there reads slower than
extraction, and the repair on the global routes speeds them up.

The slice's output setup at sign-off, -1.6 ps in corr-4 on
``exp_slice[4]``, reads +2.1 ps in corr-5 and +6.1 ps in corr-5b on the same
output. The flow's repair reached -22.6 ps in mode ``flow`` in corr-5b,
against -30.0 ps in corr-4. The occupancy, which raises the estimate's
capacitance on M3, and the margins changed together, so the gain is not
assigned to either of them.

Results
-------

Both levels were built from the slice's synthesis to GDS with the flow of
the branch, then ``make correlation`` and ``signoff run --only
timing,electrical -j 4`` ran on each level (folders ``so_slice_t``,
``so_slice_t5b`` and ``so_top_t5b``). The top's sign-off ran on corr-5b only,
and every check of that selection passed at both levels (electrical,
parasitics, slack, corners, clocks, exceptions, constrained and sdc).

==========================  ================  ================  ================
Figure                      corr-4            corr-5            corr-5b
==========================  ================  ================  ================
margins (clock tree, GR)    10 ps, 15 ps      20 ps, 10 ps      5 ps, 15 ps
slice slack figure          +6.5 ps           +15.2 ps          +0.1 ps
top slack figure            +32.4 ps (FAIL)   +41.2 ps (FAIL)   +18.5 ps
slice sign-off setup        -1.6 ps (FAIL)    +2.1 ps           +6.1 ps
slice sign-off hold         +11.4 ps          +11.0 ps          +11.0 ps
slice electrical            FAIL (port)       PASS              PASS
top sign-off setup          +33.2 ps          not run           +54.0 ps
top sign-off hold           +5.1 ps           not run           +0.2 ps
top electrical              PASS              not run           PASS
==========================  ================  ================  ================

The sign-off figures are the worst setup at SS and the worst hold at FF, in
mode ``func``. The slice's setup is at ``exp_slice[4]``. The top's setup is
the exponent loop through the top, from ``g_slice[0].u_slice/exp_row[5]``
to ``g_slice[4].u_slice/exp_slice[1]``, and its hold is the input
``noc_in_cb[1]`` at ``u_noc_unit.u_input.ring[0][268]`` (at SS the worst is
``noc_out_ready`` at ``u_noc_unit.transfer_q``, +1.6 ps)::

  func SS [max setup]: 0.054018 g_slice[0].u_slice/exp_row[5] g_slice[4].u_slice/exp_slice[1]
  func FF [min hold]:  0.000206 u_noc_unit.u_input.ring[0][268]$_DFFE_PP_/D noc_in_cb[1]
  SIGNOFF PARTIAL pku_slice (not signed off): 8 passed; not run: lock, design, ...
  SIGNOFF PARTIAL pku_top (not signed off): 8 passed; not run: lock, design, ...

Global routing overflowed in no gcell, and the detailed router left no
violation at either level. The top of corr-5b stands on the denser M7 to M9 grid of top-pdn-1, which corr-4
did not have.

The wire-delay figure (median / 95th percentile of the absolute error, %)
still misses on every layer. Against the committed flow of corr-2 the
95th percentiles fall on every layer, and the medians on all but the top's
M2.

=====  =============  =============  =============  =============  =============  =============
Layer  slice corr-2   slice corr-4   slice corr-5b  top corr-2     top corr-4     top corr-5b
=====  =============  =============  =============  =============  =============  =============
M2     22.5 / 93.8    13.3 / 48.4    21.2 / 71.4    19.5 / 66.2    22.6 / 49.1    23.8 / 48.8
M3     16.7 / 54.4    16.9 / 46.6    15.0 / 47.3    21.3 / 66.7    15.3 / 50.4    16.3 / 51.9
M4     16.6 / 57.0    19.2 / 41.8    15.5 / 41.7    20.3 / 100.7   16.8 / 67.5    16.4 / 56.3
M5     20.3 / 74.5    12.6 / 41.7    16.0 / 52.6    21.0 / 75.6    17.0 / 44.0    16.9 / 44.5
M6     17.4 / 96.1    14.2 / 39.0    12.8 / 48.5    41.4 / 172.9   22.3 / 97.0    20.0 / 83.9
M7                                                  32.1 / 133.1   19.8 / 76.2    19.9 / 66.4
=====  =============  =============  =============  =============  =============  =============

Flat timing
-----------

The flat timing across the levels fails on corr-5b, at the top's input
ports. Run first with the flat sessions that counted the input budgets from
the clock of a slice register (``g_slice[2].u_slice/u_noc_lane.read_data[13]``,
361.8 ps at SS, against 442.9 ps at the top's capturing register), it missed
by 24.5 ps. The check that counts them from the top's own registers (run
liberty-1) still misses on these layouts::

  miss: func_ss: slack under 0 ps: hold -12.5, top_registers_hold -12.5
  miss: func_ff: slack under 0 ps: hold -4.8, top_registers_hold -4.8

The worst path at SS runs from ``noc_out_ready`` to
``u_noc_unit.transfer_q``, which the top's own sign-off timing passes by
1.6 ps. The committed flow's layout with the denser grid reads +5.7 ps at FF
in the same check (liberty-1), so this miss comes with these layouts. The
top's ECO pads hold by 2 ps only, and these input ports keep less room here
than on the committed layout. It is open, and the flow of corr-5b is
therefore not taken into the closing run.

Not run or unchecked
--------------------

Only the timing, electrical and parasitics checks of sign-off ran, and the
whole sign-off of either level was not run on these layouts. The project's
clock slew, SLVT share (slice 4.9%, top 4.7%), utilization and channel
checks pass on corr-5b. The hand-off views of the top and equivalence of the
new netlists were not run. The correlation judge was seen to fail on a setup
folder without ``margins.txt`` ("no clock_tree margin"), and the flow's
reader on a table that lacks a stage. The three bad-input cases of the
correlation checks ran by hand on these layouts and behaved (a missing
SPEF and a 5 ps slack bound fail, loose wire limits pass), and the other
cases of ``make checks-bad-inputs`` were not run. The margins rest on two
runs of each level, and the top's slack figure (+18.5 ps) lies closer to its
bound than the slice's.
