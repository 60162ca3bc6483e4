Closing run closing-6: first build of release 2.1
=================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit 6494298 (the RTL of run area-5 with the clock nets on
their layers) with an empty build folder. Both levels reached GDS, and the
slice signed off (SIGNOFF PASS, 28 passed, setup +15.1 ps and hold +11.3 ps
in sign-off's figures, 41.65 mW). Two of the project's own checks failed,
so the commit was not released.

- Build and sign-off: slice SIGNOFF PASS (28 passed), top stopped by hand
  (see below).
- Seed cases, scan shift, four-state reset, slice equivalence, netlist cases
  and flat timing: pass.
- ``liberty-vs-flat``: fail, 224 pins timed in one view only.
- ``check-utilization``: pass, sized at 53.72% (grid window 53.09 to 54.37%).
- Clock report, SLVT, channels, clock slew, bad inputs and hand-off: pass.
- ``correlation``: fail, the top's slack figure is +36.9 ps, and the wire
  figure misses as in every release.

The model check failed on the scale mask::

    miss: func_ss: 224 pins timed in one view only (g_slice[0].u_slice/cmd_scale_mask[1] setup (model only), ...)

Run area-4 had the slice register only its own two bits of
``cmd_scale_mask``, selected by ``cmd_slice_id``. The top ties that input,
so flat timing holds the selection constant and times none of the other 14
mask pins of each slice, while the slice's timing model times all 16. The
whole mask is registered again (commit 2d81d8e), which costs 7.6 um2 and
leaves the slice at 53.80%.

The top's slack figure missed by 6.9 ps::

    miss: pku_top: routed wns 42.5 ps is +36.9 ps from the prediction 5.6 ps

Run route-3 traces it to the repair on the global routes, which resized
every cell of the top at once and ended 28 ps past its margin, and keeps
that repair to failing paths.

The top's sign-off was stopped after 23 of its groups had passed (among
them rtl, equiv, gatesim, mutants, lvs, drc, power, electrical, slack and
grid), because closing-7 needed the memory and its layouts replace these.
