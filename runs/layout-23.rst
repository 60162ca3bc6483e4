Top layout of release 2.3 (layout-23)
=====================================

The mends of release 2.3 add 172 registers to the top: nine-deep operation
queues for the three streams, per-buffer counts of queued and stale pointer
updates, and each NoC request's buffer setting (18 bits) in the two entries
of the request FIFO. The top's 28 spare groups hold 56 flops, so the change
cannot be made in metal, and the top was laid out again with the floorplan,
flow and spare-cell plan of release 2.2. The slice's synthesized netlist is
byte for byte that of release 2.2 (``cmp`` of a fresh synthesis of commit
f66ca37 against the build of 1660b3f), so the slice kept its layout and its
frozen base layers.

=====================================  ==========  ==========  ==========
Synthesized top                        2.2         1660b3f     c838574
=====================================  ==========  ==========  ==========
Cells                                  49,848      51,369      51,369
Flops                                  12,807      12,979      12,979
Command unit flops                     808         948         948
NoC unit flops                         2,754       2,786       2,786
Cell area (um2)                        7,209.2     7,381.9     7,381.9
=====================================  ==========  ==========  ==========

The command unit grows by 140 flops: five more entries of 8 bits in each of
the three queues, the queued and stale counts of the four buffers in place
of their write counts, and two more bits in each buffer's map of unpacks
issued ahead. Commit f66ca37 also gave each unpack ring nine places,
which made 13,131 flops (7,413.0 um2). Commit c838574 returned the rings to
eight and kept an assertion guard that synthesis removes, so its netlist and
layout are those of 1660b3f.

Three layouts were made, each with ``make gds-top`` on the slice views of the
same build. The figures are the flow's own timer in mode ``func`` at SS with
the stage margins.

=====================================  ============  ============  ============
Top (flow timer)                       2.2 (ring)    f66ca37       c838574
=====================================  ============  ============  ============
Placement, setup WNS (ps)              +42.4         +52.1         +35.5
Clock tree, setup WNS (ps)             +3.1          +7.1          +2.6
Global route, setup WNS (ps)           -32.0         -25.8         -56.9
Repair on global routes (ps)           -5.9                        -8.6
Route, setup / hold WNS (ps)                         +14.7 / 0.0   -10.3 / -0.1
Final, setup WNS (ps)                  +5.3          +12.7         +11.1
Final, hold WNS (ps)                   +9.3          +9.4          +9.7
Cells, final                           77,361        79,018        81,340
Utilization, final                     66.1%         66.4%         66.5%
Global-route overflow                  0             0             0
=====================================  ============  ============  ============

The worst endpoints stay those of release 2.2. On the global routes of
c838574 it is the NoC output FIFO (``u_noc_unit.u_output.ring[2][54]``,
-56.9 ps), after their repair an operand skid FIFO of the math engine port
(``u_me_port.g_operand[1].u_fifo.head_data[100]``, -8.6 ps), and no path
of the command unit or the NoC request FIFO is among them. The ECO stage
repaired hold on 1,967 nets and ended at +11.1 ps of setup and +9.7 ps of
hold. The sign-off figures of the released layout are in run closing-9.

Closing run closing-9 then found one pin of this layout over its slew limit
(``rebuffer30779/A``, 344.8 ps at SS against 320 ps), which the ECO stage had
reported but not repaired. From commit 1859b9d the stage buffers such wires,
and the released layout carries one more buffer (``buf41270``), with setup
at +10.8 ps and hold at +9.7 ps on the flow's timer.

The first sign-off run of the layout of 1660b3f (``signoff run``, own output
folder) failed its gate simulation at start state seed2 on the synthesized
top: the slice's scale-half assertion fired in cycle 3, before any reset,
because the slice's ``rst_n`` comes from flops that start at any value and
fell for a cycle on its own while the top's state was still random. Every
module's assertion guard now waits for eight low cycles of ``rst_n`` in a
row (commit f66ca37). The run was stopped there, and the sign-off of the
released layout is run closing-9.
