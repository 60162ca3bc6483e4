Whole sign-off of the top on its denser grid (top-signoff-3)
============================================================

The top's layout with the M7 to M9 mesh over the slices (layout of
commit 1934b12, built again at 7bc62c5 and identical in DEF and GDS) was
signed off as a whole with ``signoff run signoff/pku_top.toml -j 5``. The
slice's run signoff-5 judged the same slice GDS, so the levels check passes
and the power check counts the slices from that run. The run took 116
minutes.

::

    FAIL  slack        40 of 42 items passed, 3439 s
            fail hold/func/FF: -0.001314 ns (at least 0), me_pack_data[513] to
                 u_me_port.pack_row_data[513]$_DFF_P_/D; 2 of 28559 endpoints miss
    OPEN  goals        2 of 3 items passed
    FAIL  record       16 of 22 items passed
    SIGNOFF FAIL pku_top (not signed off): 27 passed; failed: slack, record;
            open: goals; not applicable: frozen, antenna, rebuilt, faults

The static IR drop with the slices' power from signoff-5 reads 1.06% on
``VDD`` and 1.11% on ``VSS`` (351.9 mW in all), so the grid closes on the
committed configuration. The record check fails because the figures moved
from the last recorded run (top-signoff-1), and the goals check holds the
unpack goal of 16.013 cycles a tile that bench-tput-2 has since closed.

Cause and fix
-------------

The flow's ECO read the worst hold end at +1.7 ps and left the layout as it
was. Sign-off reads the same port path 3.0 ps tighter, because it picks the
port reference register at each corner from its own timing. The top's ECO
now counts hold as met only above a margin of 5 ps and repairs every end
below it (commit 60e51c7). The rebuilt ECO inserted hold cells on 2,258
nets, of which 374 had wires to route again, and the targeted run
``--only timing`` on that layout passes every slack item:

=====================  =====================  =====================
Figure                 top-signoff-3          ECO with 5 ps margin
=====================  =====================  =====================
flow timer, hold       +1.7 ps                +7.2 ps
flow timer, setup      +22.2 ps               +8.9 ps
sign-off hold, FF      -1.3 ps (2 ends)       +4.1 ps
sign-off hold, SS      +11.0 ps               +11.3 ps
sign-off setup, SS     +23.5 ps               +10.2 ps
sign-off shift setup   +174.4 ps              +174.4 ps
=====================  =====================  =====================

Not checked
-----------

The targeted run covered the timing checks only. The slice's TT model that
both runs read was an older one, because ``make views-slice`` named its
files before they were defined and built nothing (fixed in commit 80f5fcf),
so the TT figures of these two runs are not counted. The SS and FF models
were current. The layout with the new ECO was not signed off as a whole
here. The closing run builds and judges it from a clean checkout.
