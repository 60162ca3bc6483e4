Trial of the metal-only stage on the slice (metal-eco-1)
========================================================

This run tried the metal-only stage, the base-layer check and the sign-off
configuration of a metal-only change on the slice with spare cells. The
base was the routed slice that commit ac0e513 (spare cells in both levels)
built, copied into ``build/pku_slice`` (``final.def`` sha256 ``bc17b58b``).
The trial is not part of the release, and ``make signoff`` does not run it.

Change
------

``eco/slice_inverter_pair.tcl`` puts the two inverters of spare group 00
(``spare_g00_inv0`` and ``spare_g00_inv1``, INVx2 LVT) in series on net
``_09763_``, between its driver ``_17755_`` (AO332x1) and its one load, the D
pin of ``g_unpack[1].u_unpack_lane.g_buffer[2].word_value[0]``. The net was
picked for its slack at the driver in the flow's timer (336.2 ps of setup at
SS, 67.4 ps of hold at FF, mode ``func``) and because its driver lies 0.3 um
from ``spare_g00_inv0``. The function is kept.

The command was ``make metal-eco-slice METAL_CHANGE=eco/slice_inverter_pair.tcl``.
The stage rerouted 4 nets and held the other 16,509 with 395,488 shapes::

    metal_eco: every instance keeps its master, place and orientation
    metal_eco: 4 nets to reroute: _09763_ eco_pair_mid eco_pair_out spare_g00_low
    metal_eco: every net but the 4 rerouted ones has the base's wiring
    metal_eco: 0 routing rule violations (build/metal_eco/pku_slice/reports/metal_eco_drc.rpt)
    metal_eco PASS: 4 nets rerouted, no instance and no other net changed
    metal-eco-slice: done in 16 s

The stage took 16 s, with the GDS merge. Two runs of the same change gave
the same DEF, netlist and GDS, byte for byte. A comparison of the changed
DEF with the base's, outside the stage, found every line outside the NETS
section equal and only the four rerouted nets different.

Checks
------

==================================  ====================================================================
Check                               Result
==================================  ====================================================================
``make equiv-slice-final``          ``equiv-slice-final PASS: final.v equals the RTL in 2 s``
``make check-base-layers``          ``check_base_layers: PASS: 16 base layers equal in 11.0 s``
``signoff/pku_slice_metal.toml``    ``SIGNOFF PASS pku_slice_metal: 29 passed; not applicable: antenna,
                                    rebuilt, levels, faults, record`` (744 s, with ``--record``)
``make metal-eco-cases``            ``metal-eco cases: 9 passed, 0 failed``
``make check-base-layers-cases``    ``base-layer cases: 5 passed, 0 failed``
==================================  ====================================================================

Sign-off's frozen check passed all eight kept items (``0 changes`` each), and
its figures were ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 4.

Slack
-----

The base's sign-off figures are from ``signoff run signoff/pku_slice.toml
--only slack`` on the same base. The net's figures are the flow's timer at
its driver, which the stage prints.

=====================================  ===================  ===================
Figure                                 Base                 metal-eco-1
=====================================  ===================  ===================
sign-off setup, ``func`` at SS         +6.5 ps              +6.9 ps
sign-off hold, ``func`` at FF          +11.2 ps             +11.2 ps
flow setup WNS / TNS, ``func``         -25.5 / -142.0 ps    -25.5 / -142.1 ps
flow hold WNS, ``func``                +11.8 ps             +11.8 ps
``_09763_`` setup at its driver        +336.2 ps            +302.3 ps
``_09763_`` hold at its driver         +67.4 ps             +80.7 ps
=====================================  ===================  ===================

The flow's setup WNS is the ``exp_slice`` output path, which the flow's
timer reads about 30 ps slower than sign-off (see the tools notes). The
inverter pair costs the changed path 33.9 ps of setup and adds 13.3 ps of
hold.

What failed or was not checked
------------------------------

- The first sign-off run ended in errors on 12 checks, because the
  machine's disk filled up during it (Verilator builds and a report stopped short). The
  outputs were cleared and the run was started again.
- The second run passed 29 checks and failed ``record``, since
  ``runs/signoff.csv`` had no row for ``pku_slice_metal``. The third run,
  with ``--record``, wrote 28 figures there and passed. Its figures are the
  ones above.
- ``make metal-eco-top`` was not run, so the stage is untried at the top,
  and the top has no sign-off configuration of a metal-only change.
- Antennas are not checked by the stage, and sign-off finds no antenna rules
  in the kit. The router cures antennas with metal alone in this stage.
- The stage compares instances, ports, obstructions, blockages and wiring
  with the base. It does not compare the DEF's rows, tracks, regions or
  rules, and it takes as rerouted only the nets whose pins changed.
- The held nets are special nets while the router works, so it sees their
  wires without their non-default rules. The rule check after the routing,
  with every net ordinary again, found no violation.
- The mechanics were first tried on a scratch copy of release 2.1's slice
  with three cells put into a filler gap by hand. Nothing that is committed
  depends on that copy.
