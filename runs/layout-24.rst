Top layout of release 2.4 (layout-24)
=====================================

The mend of release 2.4 replaces the command unit's completion at the head
of each operand's ring by two 18-bit vectors a buffer (read unpacks and
their operand), shrinks the unpack rings from eight entries to four, and
gives the event FIFO two more entries. The read vectors alone take 144
registers, against the top's 56 spare flops, so the change cannot be made in
metal on the base layers of release 2.3, and the top was laid out again with
the floorplan, flow and spare-cell plan of release 2.3. The slice's
synthesized netlist is byte for byte that of release 2.3 (``cmp`` of a fresh
synthesis of commit 853572f against the build of b0eb1c3), so the slice kept
its layout and its frozen base layers. A fresh ``make gds-slice`` of commit
853572f gives the same ``final.def`` and ``final.gds`` (sha256 bc17b58b...
and 05c6cde0...) as the slice of run closing-11.

=====================================  ==========  ==========
Synthesized top                        2.3         b0eb1c3
=====================================  ==========  ==========
Cells                                  51,369      51,857
Flops                                  12,979      13,019
Command unit flops                     948         988
Cell area (um2)                        7,381.9     7,410.1
=====================================  ==========  ==========

The layout was made with ``make gds-top`` on the slice views of the same
build. The figures are the flow's own timer in mode ``func`` at SS with the
stage margins, against the released layout of release 2.3 (run layout-23,
commit c838574, before the slew buffer of run closing-9).

=====================================  ============  ============
Top (flow timer)                       2.3           b0eb1c3
=====================================  ============  ============
Placement, setup WNS (ps)              +35.5         +42.5
Clock tree, setup WNS (ps)             +2.6          +8.5
Global route, setup WNS (ps)           -56.9         +7.3
Repair on global routes (ps)           -8.6          +18.5
Route, setup / hold WNS (ps)           -10.3 / -0.1  +18.6 / 0.0
Final, setup WNS (ps)                  +11.1         +16.8
Final, hold WNS (ps)                   +9.7          +9.9
Cells, final                           81,340        78,461
Utilization, final                     66.5%         66.3%
Global-route overflow                  0             0
=====================================  ============  ============

On the global routes the worst endpoint is the operand B port
(``u_me_port.g_operand[1].u_fifo.head_data[512]`` to ``me_srcb_last``,
+7.3 ps), and the command unit's operation ready follows at +8.5 ps
(``ptr_in_op_kind[1]`` to ``u_cmd_unit.op_ready_q``). Release 2.3 lost 56.9
ps there at the NoC output FIFO. The final layout has 2,879 fewer cells than
release 2.3's, and the repair stages of the two were not compared cell by
cell. After the ECO stage the worst setup
endpoints are the command unit's arrival numbers (``ptr_in_op_cb[0]`` to
``u_cmd_unit.unpack_accepted[1][3]``, +16.8 ps) and the event FIFO's count
from ``ptr_out_ready`` (+17.3 ps), and the worst hold endpoint lies in the
operand A stream (+9.9 ps). The completion choice reads only the vectors'
first bits, so no path of the new vectors is among the worst. The ECO stage
touched 1,867 nets and found no pin over its slew limit. The sign-off
figures of the released layout are in run closing-11.
