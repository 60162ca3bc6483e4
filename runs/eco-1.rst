Functional ECO of the top for release 1.2 (eco-1)
================================================

Release 1.2 takes the fix of run seeds-1 (a push update applied after a
``CBn_CONF`` write of its buffer) into the routed top of release 1.1 as a
functional ECO. The RTL and scripts of release 1.1 stay as they are. make
copies ``rtl/`` to ``build/eco/rtl``, applies ``eco/pku_cmd_unit.patch``,
synthesizes the top again from the copy with the release's synthesis script,
and runs the ECO stage ``flow/pku_top/eco_function.tcl`` on
``build/pku_top/final.odb``. Only the top changes. The slice is the one of
release 1.1.

The stage
---------

``scripts/eco_cones.py`` compares the register names of the two synthesized
netlists and finds the 16 new registers (``conf_count`` and bits 26 and 27 of
the update queue's head and ring entries). ``eco/pku_top.registers`` names
the 24 registers whose next state the patch changes (``occupancy``). For
these 40 registers the script writes the fan-in cones of the new netlist down
to registers, ports, the slices and the cells that the RTL instantiates by
name (the reset select of ``u_reset_core``). That is 305 cells, mostly
inverters, AND gates and full adders of the occupancy update.

The stage then works on the routed database of release 1.1:

1. It creates the new registers as scan flops and the cone cells, and
   connects the cones to their leaves in the database.
2. It removes the logic that drives nothing once the changed registers take
   their new cones (139 cells, listed in ``reports/eco_removed.txt``).
3. It places each new cell at the mean place of the cells it meets and
   legalizes them with every released cell locked.
4. It joins the 16 new registers to top chain 32 behind
   ``u_cmd_unit.occupancy[3][0]``. An even count keeps the chain's
   inversions, so its tail cell stays. It hangs them on the eight nearest
   clock leaves, two on each at most.
5. It repairs setup and hold with every released cell and net held, so that
   only the new paths change. It then routes incrementally, times the
   extracted layout, repairs once more where a new path misses, routes that,
   and fills.

The final top of build 7 has 74,086 cells against 73,902 of release 1.1 and
90,158 um2 of cells against 90,137. The stage created 321 cells and removed
139, and hold repair added 2 buffers. It takes about 30 s at 4 threads.

Trials
------

Seven builds of the stage were judged on the flow's own timer, on the extracted
layout, in the functional mode for setup and in the flow mode for hold. Each
fix went into the next build.

=====  ==============================================  ==========  =========  ============
Build  Change                                          Setup (ps)  Hold (ps)  Nets routed
=====  ==============================================  ==========  =========  ============
1      first build, hold repair at the table's 10 ps   +10.5       +12.4      3,940
2      hold repair only below 5 ps, as the release's   +11.6       +6.0       596
       own ECO stage does
3      new registers spread over the clock leaves      +10.2       +2.8       597
4      every released cell and net held in repair,     -4.9        +9.4       575
       hold at the table's 10 ps
5      RTL-named cells as leaves of the cones          -13.7       +9.2       487
6      a second repair on the extracted wires          +10.0       +9.2       487 + 19
7      port leaves taken behind the port buffers       +8.8        +9.3       474
=====  ==============================================  ==========  =========  ============

Build 1 padded some 1,700 released ends with 1,693 hold buffers, which
rerouted 3,940 nets for an ECO of about 320 cells. Build 2 hung all 16 new
registers on the sibling's clock leaf, which took it from 20 to 36 sinks.
After build 3 the worst hold end was a new path from the input port
``ptr_in_upd_valid`` into the update queue's new bits, at +2.8 ps. Sign-off
reads port hold paths of the top up to 3 ps tighter than the flow's timer
(run top-signoff-3), so it was repaired to the 10 ps margin in build 4, with
the released layout held so that no released end was padded. Build 4 then
missed setup at the reset-gated outputs ``ptr_out_valid`` and
``ptr_in_upd_ready`` (-4.9 ps), because the cones had copied the reset select
cells of ``u_reset_core`` and loaded the synchronizer's own output. Build 5
took those cells as leaves. Its worst path, from the queue's head into
``occupancy[3][5]`` through the new count check, missed by 13.7 ps on the
extracted wires after meeting on the estimated ones, so build 6 repairs once
more on the extracted layout.

A first sign-off run of build 6 stopped in its power and IR-drop checks::

    ERROR power  0 of 1 items passed, 864 s
      error run: the parasitics do not fit the layout (net u_cmd_unit.conf_count\[2\]\[1\]$_SDFFE_PP0P_ not found)

The new registers had been created with plain brackets in their names, which
the DEF reads as bus bits, while the database escapes them in the released
registers' names. The stage now escapes them too, and the [frozen]
exceptions match either form. The layout is otherwise the same.

The second sign-off run of build 6 failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 1512 s
      fail port_buffers: 3 ports meet logic with no buffer or pad between: ptr_in_upd_cb[0], ptr_in_upd_cb[1], ptr_in_upd_valid

Release 1.1's hold repair had put delay buffers between these ports and their
port buffers, so the stage found no port buffer on the port's own net and
hung the new logic there. Build 7 walks past buffers to the port buffer's
output, and stops with an error where it finds none. The run was stopped
there. Its other checks up to that point passed (equiv, rtl, frozen,
gatesim, crossings, lvs, mutants, grid, macros, power, parasitics, slack,
corners and drc), but they judged build 6, so the closing run (closing-3)
judged build 7 again from a clean checkout.

Frozen layout
-------------

The sign-off configuration ``signoff/pku_top_eco.toml`` starts its [frozen]
check from release 1.1's routed top. It keeps placement, clock tree, ports,
pins, pin order, outline and the supply layers M8 and M9, except the 16 new
registers (on the clock tree) and the 139 removed cells (placement). A trial
of the check with M7 held as well failed with 19 changes, new vias between M6
and M7 on rerouted nets, so M1 to M7 are not held. In the whole sign-off run of build 6 with the
escaped names the check passed::

    PASS  frozen       9 of 9 items passed, 212 s
            note: placement: frozen.except allows 139 changes
            note: clock_tree: frozen.except allows 16 changes

Not checked
-----------

The cones come from a new synthesis of the whole top, and only the target
registers' cones are taken from it. Sign-off's equivalence checks of the ECO
netlist against that synthesis and against the patched RTL cover the choice
of registers. The placement of the cone cells is the mean of their
neighbours' places, and no placement tool ran on them before legalization.
