Integration notes
=================

Lucca-PKU is delivered as one hard macro, ``pku_top``, which contains eight
copies of the hardened partition ``pku_slice``. This page gives what you need
to place it in the compute tile and to connect it.

Outline and pins
----------------

The die is 418.176 x 330.480 um, with its origin at the south-west corner and
the core 1.08 um inside every edge. The eight slices stand in two rows of four
on either side of a horizontal spine, and the tile's thermal and process
monitor takes the south-west corner (see "Layers and keep-out").

The pin edges follow the section "Ports and budgets" of the Lucca-PKU
specification, and the section "Floorplan" there places each group along its
edge. The north group over the channel between the second and third slice
columns leads straight down to the spine. The ``ck_cfg`` scan chain has its
pins (``scan_in[36]`` and ``scan_out[36]``) beside the other ``ck_cfg`` pins,
over the west strip. Within a group the pins alternate between the two
layers given. The table was read from the DEF of the final top layout of
release 2.0 (closing run closing-4). A span runs from the first pin centre to
the last, measured from the south edge along the east and west edges, and
from the west edge along the north edge.

=============================================  =======  =====  ======  =================
Ports                                          Pins     Edge   Layers  Span (um)
=============================================  =======  =====  ======  =================
``me_srcb_``                                   515      east   M4, M6  2.2 to 83.7
``me_pack_``                                   1,026    east   M4, M6  83.9 to 246.6
``me_srca_``                                   515      east   M4, M6  246.7 to 328.3
``noc_in_``                                    272      west   M4, M6  98.9 to 163.9
``noc_out_``                                   258      west   M4, M6  164.2 to 225.8
``ptr_in_``                                    18       west   M4, M6  226.0 to 230.1
``ptr_out_``                                   6        west   M4, M6  230.4 to 231.6
``cfg_``, ``ck_cfg``, ``rst_cfg_n``            77       north  M5, M7  2.3 to 30.1
``scan_in[36]``, ``scan_out[36]``              2        north  M5, M7  30.4 to 30.8
``ck_core``, ``rst_core_n``, ``scan_en``,      4        north  M5, M7  210.1 to 210.4
``test_mode``
``scan_in[0]`` to ``scan_in[35]``              36       north  M5, M7  210.6 to 215.1
``scan_out[0]`` to ``scan_out[35]``            36       north  M5, M7  215.2 to 219.7
``VDD``, ``VSS``                               38 each  top    M9      full die height
=============================================  =======  =====  ======  =================

Port budgets
~~~~~~~~~~~~

The budget of each port, which the section "Ports and budgets" of the
specification gives with the input driver and the output load, is the share of
the cycle that your logic in the tile may use before an input pin or after an
output pin. It counts from the mean clock arrival at the port registers, so
the tile's clock tree must balance the block's ``ck_core`` pin against its own
registers.

Clocks and resets
-----------------

``ck_core`` and ``ck_cfg`` are asynchronous.

Each clock has its own active-low reset, ``rst_core_n`` for ``ck_core`` and
``rst_cfg_n`` for ``ck_cfg``. A reset is asserted asynchronously at its pin
and released through a synchronizer inside the block, so you can drive both
pins from the tile's reset controller without timing their release to either
clock. The minimum length of each reset, the time within which the handshake
outputs fall after a pin falls, and the cycles until the ports open again are
given in the Lucca-PKU interface page, section "Resets". The constraints
bound the path from each reset pin to the handshake outputs to that time.

To reset the block:

1. Hold ``test_mode`` and ``scan_en`` at 0. With ``test_mode`` at 1 the pins
   bypass the synchronizers and reset the logic directly, which is meant for
   scan test only.
2. Keep both clocks running at their functional frequency for the whole
   reset, because every flop other than the synchronizers is reset
   synchronously.
3. Pull ``rst_core_n`` and ``rst_cfg_n`` low, in either order, and hold each
   low for at least its minimum length.
4. Release them in either order. A source may hold valid high from the first
   cycle after the release, and it is taken once ready rises.
5. Set up the circular buffers (``CBn_BASE`` and ``CBn_CONF``) before the
   first tile operation, because a ``ck_core`` reset clears every register.

You can also reset either domain alone, in the middle of traffic. A
``ck_core`` reset keeps the buffer contents, and a ``ck_cfg`` reset keeps all
``ck_core`` state. The interface page gives what each one clears and what
happens to a register access in flight.

Scan chains
-----------

The block has 37 scan chains, and no chain crosses a clock domain. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 31 run through
the slices (slice ``s`` owns chains ``4s`` to ``4s+3``), chains 32 to 35
through the top's ``ck_core`` flops, and chain 36 through the ``ck_cfg``
flops. The reset synchronizer flops are on no chain. Every chain is
non-inverting, so a bit shifted in leaves ``scan_out`` unchanged after as many
shift edges as its chain has flops.

To shift, set ``scan_en`` and ``test_mode`` to 1, run both clocks at their
``shift`` periods (section "Clocks, modes and resets" of the specification)
and hold both resets high. Chain 36 shifts on ``ck_cfg`` and every other chain
on ``ck_core``. The longest chain sets the length of a load, 3,185 shift
cycles or about 32 us.

============  ==================  ===========  ==================  =======
Chains        Bits of ``scan_``   Clock        Flops per chain     Flops
============  ==================  ===========  ==================  =======
slice ``s``   ``4s`` to ``4s+3``  ``ck_core``  815 (x2), 816 (x2)  26,096
top           32 and 34           ``ck_core``  3,184               6,368
top           33 and 35           ``ck_core``  3,185               6,370
top           36                  ``ck_cfg``   65                  65
all           0 to 36                                              38,899
============  ==================  ===========  ==================  =======

The placement stage of each level stitches its chains. The chain trace of
the scan-shift check (``scripts/scan_chains.py``) read these lengths from
the final netlists of both levels of release 2.1 (closing run closing-7),
and matched them with the chains that the placement stage of each level
stitched. The scan-shift check then shifted a pattern through every chain
of those netlists in mode ``shift`` (37 of 37 chains pass), in a simulation
without cell delays.

Layers and keep-out
-------------------

The slice routes its signals on M2 to M6 and the top on M2 to M7. M1 carries
only the cell rails at both levels, and M8 and M9 carry only the top's power
mesh. The top crosses a slice on M7 alone. Every clock net, the leaf nets
that reach the registers included, is routed on M4 to M6 in the slice and M4
to M7 at the top. Only the pin accesses leave those layers: 78 um of the
slice's 6,137 um of clock wire and 273 um of the top's 21,604 um lie on M2
and M3 (1.3% each, closing run closing-7). The layer setting of the routing
tools alone keeps only the clock trunks there, so the route and ECO stages
hold every clock net to its layers (run clock-layers-1). The table gives
what each layer holds in the final layouts of release 2.1, with the signal
wire length that sign-off read from them (closing-7).

=====  ==============================================  ================================================
Layer  ``pku_slice``                                   ``pku_top``
=====  ==============================================  ================================================
M1     cell rails                                      cell rails
M2     signals (18,331 um), cell rails                 signals (260,704 um), cell rails
M3     signals (49,111 um), pins                       signals (221,054 um)
M4     signals (27,484 um)                             signals (355,584 um), east and west pins
M5     signals (47,274 um), pins, power straps         signals (190,757 um), north pins, power straps
M6     signals (17,942 um), power straps, supply pins  signals (274,487 um), east and west pins, power straps
M7     free for the top                                signals (119,425 um), north pins, power straps
M8     free for the top                                power straps
M9     free for the top                                power straps, supply pins
=====  ==============================================  ================================================

Every signal pin of the slice lies on its spine edge, on M3 and M5. M8 and M9
carry the top's power mesh, whose straps the section "Grid" gives. Between
the straps M8 leaves gaps of 1.0 and 1.2 um, and M9 gaps of 1.0 and 5.8 um.

The monitor keep-out lies at the south-west corner of the die, where the
section "Floorplan" of the specification gives its square. The floorplan puts
a placement blockage and routing obstructions on M1 to M4 over it, and it
starts the rows east of it, so it holds no cells and no wiring below M5. The
top's power straps on M5 to M9 pass over it. The floorplan check
(``scripts/check_floorplan.tcl``) was run on the final top DEF of closing-4,
with that run's technology setup and slice abstract, and its keep-out and
layer rules find what the table gives. In release 2.1 (closing-7) the
hand-off check found no obstruction below M5 in the keep-out either, since
the floorplan is unchanged:

=============================  ============================
Item                           In the keep-out
=============================  ============================
Cells                          none
Shapes on M1 to M4             none (wires, vias and pins)
Placement blockage             present
Routing obstructions           on M1, M2, M3 and M4
=============================  ============================

The same run finds no signal shape above M7 and no supply shape above M9
anywhere in the top, and all 17 of its rules pass, the pin, macro orientation
and scan chain rules among them.

If the monitor needs M5 or above inside the corner, the top's power grid must
first leave the corner free on those layers, which it does not today.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``, with a mesh on
M7 to M9 above the slices' own M6 straps. The section "Floorplan" of the
specification shares the static IR-drop limit between the levels. The top's
drop is computed with
the supply fed at bump points on the M9 straps, which the top's sign-off
configuration lists. If your bump plan differs, the figure must be computed
again.

The bump plan assumed is an array of micro-bumps on every other site of a
21.6 um grid centred on the die, so that neighbouring bumps are 30.5 um apart.
The rails take alternate columns, and each bump lands on the M9 strap of its
own rail that runs under its pad. It is fed at the points of that strap under
the pad. ``scripts/bump_sources.py`` writes these points from the routed DEF,
and must be run again whenever the M9 straps move.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Site grid                   21.6 um in x and y
Bumps                       143 on alternate sites, 30.5 um apart
Bumps of one rail           43.2 um apart in x and y (80 ``VDD``, 63 ``VSS``)
Pad                         20 x 20 um
Feed points                 11 per bump, 2 um apart along one strap
==========================  ==============================================

Grid
~~~~

Each slice draws 41.73 mW in its own run, which is 60 mA a rail, and the
eight slices draw 477 of the 506 mA of the block (closing run closing-7).
The drop analysis takes a slice's current in at the middle of each of its
27 M6 supply straps, so all of it enters on the slice's vertical centre
line, about 2.2 mA a strap. The top
therefore places a pair of M7 straps by each slice's own origin, with ``VSS``
0.336 um left of the centre line and ``VDD`` 0.336 um right of it, and the
current goes straight up there. With the die-wide M7 straps alone, the
nearest ``VDD`` strap of slice 1 stood 2.4 um away, and that piece of M6
strap (0.288 um wide) cost about 5 mV by itself.

M7 is already at the widest width it takes (0.544 um, about 0.74 ohm/um), so
the run along it is kept short instead. The centre strap collects about
0.51 mA per um, and M8 straps every 5.4 um per rail bound that run to 2.7 um,
which costs about 1.4 mV. M8 stays below its maximum width of 2.0 um. M9
carries the bump current at 2.0 um every 10.8 um per rail, so that every pad
covers a strap of its own rail. M8 and M9 carry no signal wiring in the
block, so the mesh costs the router nothing there. M7 keeps about the same
share of tracks over the slices as before.

=====  ========  ==============  ==========================================
Layer  Width     Pitch per rail  Placed
=====  ========  ==============  ==========================================
M7     0.544 um  8.64 um         over the channels, die-wide
M7     0.544 um  8.64 um         over each slice, one pair on its centre line
M8     1.6 um    5.4 um          die-wide, horizontal
M9     2.0 um    10.8 um         die-wide, vertical, under the bumps
=====  ========  ==============  ==========================================

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a
cut pitch of 0.114 um, to meet the via spacing rules.

Drop
~~~~

Sign-off counts each slice with the 41.73 mW of its own run, 354.1 mW in
all. With the bump plan above, the top's drop is 1.06% on ``VDD`` and 1.11%
on ``VSS``, worst at the supply pins of slice 1 (``VDD``) and slice 7
(``VSS``). Added to the slice's own drop, each rail stays well below the
specification's limit of 3% (closing run closing-7).

=====  ===============  ===============  =====  =====
Rail   Slice            Top              Total  Limit
=====  ===============  ===============  =====  =====
VDD    0.66% (4.63 mV)  1.06% (7.42 mV)  1.72%  3%
VSS    0.65% (4.53 mV)  1.11% (7.80 mV)  1.76%  3%
=====  ===============  ===============  =====  =====

The same grid was measured with two other plans on the same 21.6 um site
grid (runs top-pdn-3 and top-pdn-4). Doubling the bumps lowers the drop by
only 0.06 to 0.12 points, so most of what is left lies in the grid next to
the slices' pins, not in the spread from the bumps.

====================================================  =======  =======
Bump plan                                             VDD      VSS
====================================================  =======  =======
Every site, 285 bumps, rails in alternate columns     1.01%    1.00%
Every other site, 143 bumps (the plan above)          1.07%    1.12%
Every fourth site, 80 bumps, 43.2 um apart            1.61%    1.82%
====================================================  =======  =======

The sign-off check reads the slices' power from the slice's own sign-off run
only while that run judged the slice GDS in the build. Where it did not, the
check counts no power for the slices and reads about 0.39%, which is the
top's own cells alone (run top-pdn-1). Give the slice's power in ``[power]`` as
``macro_mw.pku_slice`` in that case, or sign the slice off again.

Technology setup and margins
----------------------------

The technology setup is written at build time from the installed kit by
``flow/tech_setup.tcl``, and nothing in it names this design. ``make tech``
runs it into ``build/tech`` with the design's macros, which
``DESIGN_MACROS`` in ``flow/flow.mk`` names. A next block runs it the same
way with its own macros, or by hand::

    tclsh flow/tech_setup.tcl OUT_DIR fakeram_256x128 fakeregfile_64x64

It needs ``FLOW_HOME`` and ``PDK_ROOT`` in the environment, and it stops on
any missing kit file, so that no partial setup is used. Every file it writes
starts with a line that names its generator and the kit folder.

=======================  ===================================================
File                     Contents
=======================  ===================================================
``libs_ss.txt``,         the cell Liberty files of each corner, with the
``libs_tt.txt``,         corner's voltage and temperature in the first line
``libs_ff.txt``
``lefs.txt``             the technology LEF and the cell LEFs
``macro_libs.txt``,      the macros' Liberty (typical only) and LEF files
``macro_lefs.txt``
``dont_use.txt``         cells that no stage may place: the kit's own list,
                         the Q-output flops that have no scan twin, and the
                         flops and latches of every flavour but LVT, so that
                         the scan swap finds one flop type
``dont_use_clock.txt``   every SLVT cell, barred from the clock tree to
                         keep its leakage and its spread off the tree
``dont_use_ports.txt``   the weakest drives (``x1p`` and ``xp`` sizes),
                         barred as port drivers of a partition, because a
                         port's load is not known inside the partition
``clock_cells.txt``      buffers and inverters that the clock tree may use,
                         neither SLVT nor barred
``hold_cells.txt``       the cells that hold repair may insert, in the
                         slowest flavour
``layer_rc.tcl``         per-layer wire resistance and capacitance for the
                         estimates, from the platform, and from the
                         extraction rules where the platform has none
=======================  ===================================================

The lists only remove cells or tighten the use of others, as the
specification requires. The wire values are still the platform's on M2 to
M7. Values derived from the kit's extraction rules were tried on a copy of
the flow (runs corr-3 to corr-6) and are not taken in, because the top's
flat hold then missed at its input ports.

The flow repairs setup at placement, after the clock tree, on the global
routes and in the ECO stage, and hold after the clock tree and in the ECO
stage. Each stage repairs until its own timing shows the margin that the
margin table ``flow/margins.txt`` gives it. The table names nothing of this
design, and both levels read the same one. ``make tech`` copies it into
``build/tech`` beside the lists, where the stages from placement on read it
and the hand-off carries it, so a next block can take the table unchanged.
If you run the technology setup by hand, copy the table into the same
folder. When the table is missing or lacks a stage, the repair stages stop
and the slack correlation fails.

==============  ============  ============  ==========================================
Stage           Setup margin  Hold margin   Timing
==============  ============  ============  ==========================================
placement       0 ps          none          SS, ideal clocks, placement estimate
clock tree      5 ps          10 ps         SS and FF in one session, placement estimate
global route    5 ps          none          SS and FF in one session, global routes
ECO             10 ps         10 ps         SS and FF in one session, extracted wires
==============  ============  ============  ==========================================

After the repair on the global routes, the changed nets are routed again
incrementally. The repairs of the global route and ECO stages can leave a
port without its buffer, so both buffer every port that meets logic again
before the cells are legalized. The top's ECO repairs hold only below 5 ps.
Sign-off read a port hold path 3 ps tighter than the flow's timer
(top-signoff-3), and the full 10 ps would pad some 2,000 ends that routing
left a few picoseconds short, after which the router could not clear the
rerouted nets. The top's ECO stage also puts a buffer halfway along every
wire whose load is over its slew limit on the routed layout, because design
repair on extracted wires would buffer some 4,000 nets over the slices. It
keeps the routed layout unchanged only when no such pin exists.

Derivation of the margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The setup margins were derived from the shifts of setup WNS between the
stages of both levels, with the flow of release 1.0 (closing-1) and with
the table above (margins-1). The closing-1 figures were read from a rebuild
of that flow from a clean checkout, which gave the same slack correlation
and flat timing as closing-1. The stage figures are each stage's own
report, with SS and FF in one session. The slice is timed in mode ``flow``, except at placement,
which is timed in mode ``func``, and the top in mode ``func``.

==================  =========  ==========  ==========  ===========  =============  =========
Stage WNS (ps)      Placement  Tree built  Clock tree  Global       Global routes  Extracted
                                                       routes       repaired
==================  =========  ==========  ==========  ===========  =============  =========
slice, closing-1    +13.4      -32.9       -18.7       -24.5        no repair      -24.9
slice, margins-1    +13.4      -32.9       -17.0       -22.0        -23.6          -24.9
top, closing-1      +21.6      -6.6        +9.4        -13.0        no repair      +10.6
top, margins-1      +66.4      -35.7       +4.0        -25.7        +19.2          +26.5
==================  =========  ==========  ==========  ===========  =============  =========

Placement keeps no margin. The loss from ideal clocks to the built tree
(top 28.2 and 102.1 ps, slice 46.3 ps with the change of mode) comes from
clock arrival, which the placement estimate cannot see. The top's
placement WNS also differs between the two builds, whose slice timing models
differ with the slice's own margins (the shift was not traced further). The clock tree stage repaired it on the top to
within 1 ps of its own margin in both builds. On the slice, no stage can
repair the worst path, an output path to ``exp_slice`` whose output budget
leaves it little of the cycle.

The clock tree margin is the largest loss of setup WNS from the clock tree
stage to the extracted routed layout, over both levels and both builds, as
the slack correlation times the two (SS alone). That loss is 0.9 ps (slice,
margins-1), and the top gained 10.0 ps (closing-1) and 21.7 ps
(margins-1), so the margin is 5 ps, rounded up. A larger margin only moves
the top's prediction further below its routed WNS. Judged against 10 ps,
the same top layout would have stood 31.7 ps above its prediction.

The global route margin is the largest loss from the global routes, after
their repair, to extraction, in the stages' own reports over both levels.
That loss is 1.3 ps (slice, margins-1, and 0.4 ps without the repair in
closing-1), and the top gained 7.3 and 23.6 ps, so the margin is 5 ps,
rounded up. The top's worst paths on the global routes are input port paths
(from ``ptr_in_op_kind``, ``ptr_out_ready`` and ``noc_out_ready``) that the
estimate reads slower than extraction does, so the top gains at extraction.
Once extracted, its worst path in margins-1 runs between registers of the
NoC unit.

The ECO keeps 10 ps, as in release 1.0. No repair stage follows it, and
sign-off read the final setup WNS above the flow's own timing at SS in
margins-1, by 29.9 ps on the slice and 4.5 ps on the top, so no later loss
asks for more.

In margins-1 the routed WNS landed +4.1 ps (slice) and +26.7 ps (top) from
the prediction, within the 30 ps of the specification. Because the top's
clock tree stage reaches its margin, its figure is close to its extracted
routed WNS, which the repair on the global routes sets (+19.2 ps on the
global routes, from a margin of 5 ps). The top is therefore the level that
can leave the window, and only 3.3 ps remained in margins-1. In release 2.0
(closing-4) the slice landed +2.8 ps and the top +26.6 ps from the
prediction. In closing-6 the repair on the global routes resized every cell
of the top at once and ended at +33.8 ps, and the top landed +36.9 ps away.
The top's repair on the global routes now changes only the cells of failing
paths (run route-3), and in release 2.1 (closing-7) the slice lands +8.5 ps
and the top +18.6 ps from the prediction, which leaves the top 11.4 ps of
room.

Clocks
------

The top's ``ck_core`` tree drives the top's registers and, each through a
buffer of its own, the eight slices' ``ck_core`` pins. Each slice's own tree
then reaches its registers and memories. ``ck_cfg`` clocks only the 67 ``ck_cfg``
flops of the register port at the top.

The table gives the arrival of each clock's rising edge at its sinks,
counted from the edge at the block's clock pin. It was measured on the final
layouts of release 2.1 (closing run closing-7) with the extracted
parasitics of both levels and the constraints' 5% derates. The minimum is the earliest
early arrival and the maximum the latest late arrival. The skew is the
spread of the sinks' mean arrival, the mean being halfway between early and
late, so the derates are not counted in it. Mode ``shift`` gives the same
figures as ``func``, because the test controls change no clock path.

==================================  ===========  ======  =========  =========  ==========  ==========
Sinks                               Clock        Corner  Min (ps)   Max (ps)   Mean (ps)   Skew (ps)
==================================  ===========  ======  =========  =========  ==========  ==========
Top registers (12,740)              ``ck_core``  SS      395.9      476.2      435.7       16.5
                                                 TT      296.4      359.3      327.6       17.3
                                                 FF      237.0      295.3      266.9       23.1
Slice clock pins (8)                ``ck_core``  SS      176.2      211.7      193.8       9.7
                                                 TT      136.0      158.5      147.3       3.0
                                                 FF      111.2      131.3      121.0       4.3
Registers in the slices (26,128)    ``ck_core``  SS      389.3      483.5      435.3       33.7
                                                 TT      291.3      356.1      323.3       20.6
                                                 FF      233.4      286.4      259.7       18.0
Memories in the slices (48 pins)    ``ck_core``  SS      389.6      476.5      434.0       26.7
                                                 TT      291.6      350.3      322.7       15.0
                                                 FF      234.4      282.4      259.6       13.8
Register port flops (67)            ``ck_cfg``   SS      84.6       102.5      93.4        2.7
                                                 TT      59.9       73.1       66.4        2.8
                                                 FF      46.0       57.1       51.5        3.3
==================================  ===========  ======  =========  =========  ==========  ==========

Inside a slice the tree adds up to 253 ps at SS to the mean arrival at its
pin (145 ps at FF), with 23.6 ps of skew at SS and 13.8 ps at FF. The top's
tree is balanced against the insertion delay of the slice's timing model,
and on average it clocks the top's registers 0.4 ps after the slices'
registers at SS and 7.2 ps after them at FF. Across every ``ck_core``
register of both levels the skew is 33.7 ps at SS, 22.9 ps at TT and 25.9
ps at FF, against 48.7, 55.8 and 60.6 ps in release 2.0, whose leaf clock
nets ran on M2 and M3.

The port budgets count from the register nearest the mean arrival at the
top's registers, so your tile's tree must bring its own registers to about
436 ps after the block's ``ck_core`` pin at SS (267 ps at FF), and
``ck_cfg``'s to about 93 ps (52 ps).

``make clock-report`` measures these figures again, one session a mode and
corner, and writes ``build/checks/clock_report.rpt``. It fails when it
cannot read its inputs, when a group has no clocked sink and when a
register has no clock arrival. It judges no figure against a limit, since
sign-off judges port skew and ``make check-clock-slew`` the slew of the
trees.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases and collects them in ``build/handoff``, one folder a level. It
fails when a view is missing or empty, and when the top's abstract does not
show the pins, the monitor corner and the supply straps as this page gives
them. Parasitics and the slice's Liberty are written in a session of their
own for each corner, so that the delays of one corner never leak into
another, and the Liberty from constraints without a driving cell.

==========================  ============================  ==========================
View                        ``pku_slice``                 ``pku_top``
==========================  ============================  ==========================
Layout                      ``pku_slice.gds``             ``pku_top.gds``
Abstract                    ``pku_slice.lef``             ``pku_top.lef``
Netlist                     ``pku_slice.v``               ``pku_top.v``
Parasitics                  ``pku_slice_ss.spef``,        ``pku_top_ss.spef``,
                            ``_ff``, ``_tt``              ``_ff``, ``_tt``
Constraints                 ``pku_slice_func.sdc``,       ``pku_top_func.sdc``,
                            ``pku_slice_shift.sdc``       ``pku_top_shift.sdc``
Timing model                ``pku_slice_SS.lib``,         none
                            ``_FF``, ``_TT``
==========================  ============================  ==========================

The top's abstract blocks M1 to M7 over the die, except M1 to M4 in the
30 x 30 um monitor corner, which stays free for the monitor. M8 and M9 carry
only the ``VDD`` and ``VSS`` straps, which the abstract gives as supply pin
shapes, so that you can land the bumps on the M9 straps. The netlists leave
out the fill and tap cells. The constraints of each mode count the port
budgets from the register nearest the mean clock arrival at SS, and name
it. The folder ``tech`` holds the technology setup that the flow generated
from the kit (cell lists, don't-use lists and wire values). Figures that
rest on the SRAM macros' typical-only timing views are estimates.

Slice timing model
------------------

The slice's Liberty models, ``pku_slice_SS.lib``, ``pku_slice_TT.lib`` and
``pku_slice_FF.lib``, are written from the routed slice, one corner in a
session, from constraints without input drivers. Every input has setup and
hold arcs against ``ck_core`` and every output a clock-to-output arc, and
each arc includes the slice's own clock tree. You therefore time the top
with each slice's ``ck_core`` pin as a plain clock pin of the model.

``make liberty-vs-flat`` shows that the model stands for the slice. For
each mode and corner it times the top twice, once with the model in all
eight places and once flat with the slice netlist and its parasitics in
each place, and reads the worst setup and hold slack through every slice
pin in both. The difference is the model's slack less the flat slack, so a
negative difference means that the model is pessimistic. The check fails
when it cannot read its inputs, when a pin is timed in one view only, when a
group of pins or a slice's exponent loop has no timed path, and on any
negative slack.

On the final layouts of release 2.1 (closing run closing-7) every mode and
corner passes. The model is pessimistic by at most 4.6 ps of setup and 16.0
ps of hold over all pins, and optimistic by at most 2.0 ps of hold (top to
slice at TT) and by no setup. The group table below and the rest of this
paragraph give release 2.0 (closing run closing-4), where every mode and
corner passed too. The largest difference at any pin is 15.4 ps of hold, where
the model is pessimistic on the exponent loop of slice 6 at SS
(``exp_slice[5]`` out and ``exp_row[5]`` back in), with 246.1 ps of flat hold
slack. The largest setup difference is 8.6 ps, also pessimistic, on
``cmd_emit_index[5]`` into slice 7 at SS. The model is optimistic by 2.2 ps
of setup at most (slice to top at FF) and 7.0 ps of hold (the same pin of
slice 7 at SS, with 477.6 ps of flat hold slack). Mode ``shift`` gives the
same differences as ``func``. The table gives the largest difference of each
group in mode ``func``, with its sign, and the group's worst flat slack at
FF.

===============================  =====  ==================  ==================  =========  ========
Slice pins (all eight slices)    Pins   Setup SS, TT, FF    Hold SS, TT, FF     FF setup   FF hold
===============================  =====  ==================  ==================  =========  ========
Other outputs (slice to top)     1,536  -2.5, -1.8, +2.2    +1.8, +1.4, -2.2    514.6      35.4
Other inputs (top to slice)      2,696  -8.6, -7.1, -5.5    +7.0, +5.8, +5.0    544.9      65.1
``exp_slice`` (loop out)         64     -7.9, -6.4, -5.2    -15.4, -10.2, -7.5  438.3      106.9
``exp_row`` (loop back in)       64     -1.7, -0.9, -1.4    -15.4, -10.2, -7.6  438.3      106.9
``rot_send_`` (to the rotator)   1,024  -1.7, -1.2, -0.6    +1.3, +1.0, +0.4    707.4      25.0
``rot_receive_`` (from it)       1,032  +0.1, +0.1, +0.1    -0.1, -0.1, -0.1    606.8      90.2
``scan_in``, ``scan_out``        64     -2.3, -0.8, +1.1    +0.9, +1.4, +0.6    289.5      58.6
===============================  =====  ==================  ==================  =========  ========

Release 1.2 (closing-3) and release 1.0 (closing-1) gave at most 13.3 ps of
hold on the exponent loop at SS, and the first comparison (run liberty-1,
layout of commit 7bc62c5) 13.4 ps.

The comparison runs in the flow's timer. The top's sign-off reads the
model in OpenSTA. A spot check in run liberty-1, not repeated on
closing-4, gave two exponent loop setup paths 4.1 and 4.2 ps more slack in
OpenSTA than in the flow's timer and two rotator hold paths the same within
0.2 ps. The exponent loop is timed out of every slice and back into
every slice in both views. Forty pins are untimed in both views: ``cmd_slice_id``, which
the top ties, and ``scan_en`` and ``test_mode``, which the constraints hold
in both modes. No path through a slice pin starts or ends at a memory,
because every slice port is driven and captured by a flop, so none of these
figures rests on the memories' typical-only views. The report of each mode
and corner (``build/checks/liberty_vs_flat/MODE_CORNER.rpt``) lists every
pin with both slacks, and a column in it marks as an estimate any pin whose
paths start or end at a memory.

When you time the top flat, let the constraints choose the port reference
register among the top's registers only. The top's own sign-off times it
with the model in place, where the slices' registers are hidden. A flat
session that counts them takes their mean arrival in, which lies 7.2 ps
before that of the top's registers at FF in closing-7 (19.0 ps in
closing-4), and reads the port
paths against an earlier register. The project's flat checks
do this (``scripts/port_reference.tcl``).

The model treats every input as independent and knows nothing of tied
inputs. Two inputs of each slice, ``cmd_pack_position[0]`` and
``cmd_pack_row[0]``, are driven by one net at the top, and
``cmd_slice_id`` is tied. The comparison finds no difference that these
cause.

Metal-only changes
------------------

Both levels carry planned spare cells, so that a later fix can change metal
only on frozen base layers. The slice's base layers are those of release
2.2. Releases 2.3 and 2.4 laid the top out again, because their fixes
needed more registers than the top's spare flops, so the top's base layers
are those of release 2.4. Each spare group
``NN`` holds cells named ``spare_gNN_ROLEk`` (roles flop, nand, nor,
aoi22\_, oai22\_, mux, inv, buf and tiehi, and at the top also aoi21\_,
oai21\_, invx4\_ and bufx8\_) and one TIELO cell ``spare_gNN_tie``, whose net
``spare_gNN_low`` ties every input of the group. The gates and the tie nets
are dont_touch, and the spare flops are clocked from ``ck_core``.

You write a change as a Tcl file in ``eco/`` with OpenROAD's netlist
commands (``make_net``, ``connect_pin``, ``disconnect_pin``, or odb's
``connect`` and ``disconnect``). A change must call ``unset_dont_touch`` on
the spare cells and the tie net that it reconnects, because the database
refuses to disconnect a pin of a dont_touch instance. Set dont_touch on the
tie net again at the end. ``eco/slice_inverter_pair.tcl`` is an example.
You then run the stage on the level's routed layout:

.. code-block:: sh

   make metal-eco-slice METAL_CHANGE=eco/NAME.tcl
   make equiv-slice-final EQUIV_FINAL_NETLIST=build/metal_eco/pku_slice/final.v EQUIV_DIR=build/metal_eco/equiv
   make check-base-layers
   signoff run signoff/pku_slice_metal.toml -j 4 --out build/signoff/pku_slice_metal

The base is ``build/LEVEL/final.odb`` as it stands. The stage never rebuilds
it, and ``METAL_BASE_DIR`` names another folder that holds ``LEVEL/``. The
outputs go into ``build/metal_eco/LEVEL``:

========================  ==========================================================
File                      Contents
========================  ==========================================================
``final.odb``             the changed database
``final.def``             its DEF, which sign-off and the GDS merge read
``final.v``               its netlist
``final.spef``            its extracted parasitics (``base.spef`` for the base)
``final.gds``             the GDS, merged from the DEF as the level's own
``rerouted_nets.txt``     the nets that were routed again
``metal_eco.log``         the log, with the slack of each rerouted net's driver
``reports/``              timing before (``metal_base``) and after (``metal_eco``),
                          and the routing rule report
========================  ==========================================================

The stage reads the base at SS and FF, extracts it and times it in mode
``func``. It then applies the change and stops if any instance was added,
removed, moved, resized or swapped, fillers included, or if a port, a routing
obstruction or a placement blockage was added or removed. The nets whose pins
changed lose their wires. Every other signal net is held while the router
works: its wires are copied into special wires, its own wire is set aside and
the net is marked special. The router would otherwise move the wires of
neighbours and clock trunks, whatever their wire type or dont_touch. Only
the changed nets are routed, globally and in detail, with antennas cured by
metal alone. The held nets then get their own wires back. The stage stops
unless every net other than the rerouted ones has exactly the base's wires
and special wires, shape by shape, and unless the router's rule check finds
no violation in the whole layout. The extraction of the result stops on any
metal that reaches no pin, so an open also stops the stage.

``signoff/pku_slice_metal.toml`` signs off the changed slice against the
same locked limits. Its ``[frozen]`` table starts from the base's
``final.def`` and keeps the base layers, placement, ports, pins, pin order,
outline, clock tree and logic. ``logic`` allows inverter pairs, so a change
of function must leave it out, and the configuration must then give the
reason. The rest of the file repeats ``signoff/pku_slice.toml``, so keep the
two in step. The top has a stage target (``make metal-eco-top``), which has
not been run yet, and no sign-off configuration of this kind.

Run metal-eco-1 tried the stage on the slice with spare cells: two spare
inverters put in series on one net took 16 s, rerouted four nets, and passed
the equivalence proof, the base-layer check and a whole sign-off run.

``make check-base-layers`` compares every layer below M1 of
``build/metal_eco/pku_slice/final.gds`` with the base's GDS. The layers are
taken by name from the kit's KLayout layer properties (``asap7.lyp``):
every layer but the metals and vias from M1 and V1 up and the die area, so
the front-end layers, the local interconnect (LIG, LISD), V0 and the
threshold and marker layers. Each is XORed hierarchically in KLayout's deep
mode on 4 threads. The check fails on any difference, on a layer that holds
shapes in one file only, on a layer that the kit does not name and on a
file that it cannot read. ``BASE_LAYER_LEVEL`` selects the level.

Two targets show that the checks fail on bad inputs. ``make
metal-eco-cases`` runs the stage on the changes of
``tests/cases/metal_eco_cases.txt``. Seven must stop it (a cell moved,
resized or added, a filler removed, no change, a stripped wire of another
net, an added obstruction), one base blocked over the core's centre must
stop it on its rule violations, and a swap of a NOR2 gate's inputs must
pass. ``make check-base-layers-cases`` makes its inputs from the base and
must see the check fail on a DEF with one cell moved by a site and merged to
GDS, a dropped fin layer, a layer the kit does not name and a truncated
file, and pass on the base merged again.
