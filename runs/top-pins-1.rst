The ck_cfg scan pins of the top (top-pins-1)
=============================================

The top's settings put ``scan_in[36]`` and ``scan_out[36]``, the ends of the
``ck_cfg`` chain, in the north-west pin group with the register port, but the
floorplan placed them in the middle channel with the ``ck_core`` scan pins.
The group writes them as ``scan_in\[36\]``. Tcl removes those backslashes when
the pin script splits the group into patterns, so ``string match`` received
``scan_in[36]``, in which ``[36]`` is a set of the characters 3 and 6. The
pattern therefore matched neither port, and the middle group's ``scan_in*``
and ``scan_out*`` took both.

The fix lets the pin script take a pattern that equals a port name as that
port before it tries the pattern as a glob. No group of the slice holds a
bracketed name, and the ``PINS`` section of the slice's floorplan DEF is byte
for byte the same with and without the fix.

Both layouts of the top were built from the same synthesis and the same slice
views, the "before" with the present pin script. The floorplan log shows the
two ports moving from the middle group to the west one::

    before  placed 77 pins on the top edge from 2.08 to 30.97 um, 0.375 um apart
            placed 78 pins on the top edge from 210.02 to 219.82 um, 0.126 um apart
    after   placed 79 pins on the top edge from 2.08 to 30.97 um, 0.366 um apart
            placed 76 pins on the top edge from 210.02 to 219.82 um, 0.129 um apart

The floorplan check (``make check-floorplan``) passes on the placed layouts
of both levels with the fix. The layout with the fix then stops at global
route, which the routing stage allows no overflow in. The stage log and the
congestion report give::

    global_route: 1 gcells overflow

    violation type: Vertical congestion
        comment: capacity:21 usage:21 congestion:1
        bbox = (399.5700, 209.7600) - (400.1400, 210.3300) on Layer -

The gcell lies in the east strip beside the south-east corner of
``g_slice[7]``, far from the moved pins. Any change of the pin places gives the
placer another start, and this placement leaves that one edge full.

==========================================  ====================  ====================
Figure                                      Before                After
==========================================  ====================  ====================
``scan_in[36]`` (x, layer)                  215.100 um, M5        30.416 um, M7
``scan_out[36]`` (x, layer)                 219.728 um, M7        30.780 um, M5
pins over the west strip                    77                    79
pins over the middle channel                78                    76
placement setup WNS (flow timer, ``func``)  +36.3 ps              +57.4 ps
placed cells                                73,914                73,440
SLVT share after placement                  3.0%                  2.6%
clock tree setup WNS                        +19.5 ps              +4.8 ps
clock tree hold WNS                         +2.7 ps               +8.1 ps
global-route overflow                       0 gcells              1 gcell
global-route setup WNS                      -15.4 ps              not reached
floorplan check, top and slice              not run               17 and 13 pass
==========================================  ====================  ====================

The "before" layout reproduces that of top-pdn-1 (global route -15.4 ps with
no overflow). Because the layout with the fix does not route, the fix
is not taken into the release. The pin script's fix and the document lines
that describe its pin places are kept in commits of their own after this
record.

The floorplan check's pin rule judges only the edge of each pin, so it passes
with the ports in either place, and no check holds a pin to the stretch of
its group. With the fix, the top's detailed route, ECO, GDS, hand-off views,
scan-shift simulation and sign-off were not run. The slice was built to its
views, and its ECO figures (setup -25.4 ps and hold +11.8 ps by the flow
timer, 5,693 um2) are those of route-3. Its floorplan log gives the areas
from which the specification derives the slice outline::

    cells 1796.4 um2, macros 3277.1 um2, core 81.216 x 116.640 um, die 83.376 x 118.800 um

The runs used the stage scripts' own thread counts on two CPUs.
