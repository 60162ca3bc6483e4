Design review
=============

The plan was reviewed twice before design work, by reviewers who saw only the
requirements and the plan and worked concrete cases through it. Each fault
below is shown by its failing case. The fix is in the specification, and the
last column names the test or run that covers it. Later changes to the
architecture get the same review and are added here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. With a flop on both sides of every slice port, the exponent trip
       costs three stages and the pack path grows to 8, leaving no bank cycle
       for the NoC at 4 lanes and missing the bound at 2.
     - high
     - The exponent reduction is one cycle, combinational across the slice
       boundary. A row takes 5 cycles at 4 lanes and 6 at 2 lanes.
     - RTL assertion on the 8-cycle bound; bench run ``pack_bound``; flat
       timing of the loop
   * - R2. MXFP8 scales stored in every slice must be rewritten every two rows
       and overload one bank, so unpack falls to 80% of the rate.
     - high
     - Scales are stored once, slice ``s`` holding rows ``4s`` to ``4s+3``,
       in a cycle reserved in all slices.
     - bench run ``workload`` packs MXFP8 while both operands unpack
   * - R3. When ``me_srca_ready`` falls, two rows already launched from the
       slices have no register to land in. Likewise ``noc_out_`` and
       ``ptr_out_``.
     - high
     - A skid FIFO at the top for each outbound stream, as deep as the loop.
     - bench run ``stalls``
   * - R4. A chain that steps from a ``ck_core`` flop to a ``ck_cfg`` flop
       has an untimed hop in shift mode.
     - medium
     - The ``ck_cfg`` flops form a chain of their own (bit 36).
     - scan shift simulation of all 37 chains; shift-mode timing run
   * - R5. A ready flop still drives 1 at the edge where its logic enters
       reset, so a transfer is counted and then dropped.
     - medium
     - Every ready, acknowledge and outbound valid is gated after its flop by
       the asynchronously asserted reset, on a bounded path.
     - bench runs ``reset_core``, ``reset_cfg``, ``reset_both``; the
       reset-to-output bound in the constraints
   * - R6. With one operation per stream, back-to-back tiles reach 80% of the
       pack rate and 60% of the transposed unpack rate.
     - medium
     - Two operations in flight per stream, each row carrying its format and
       word address.
     - bench run ``workload`` (figures ``unpack_cycles_per_tile`` and
       ``pack_cycles_per_tile``)
   * - R7. Hold was planned at FF only.
     - low
     - Setup and hold are signed off at SS and FF.
     - sign-off timing at both corners in both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. Operations and updates share one port. Unpack operations issued
       ahead of their data fill the queues, and the update that would release
       them waits behind a blocked operation, so the block hangs.
     - high
     - Pointer updates have their own channel, which is drained whatever the
       state of the operation queues.
     - bench run ``credits``
   * - S2. A push can overtake the NoC writes it announces. A transposed
       unpack under full bank load reads slice 7's last words first and gets
       the old tile.
     - high
     - A push is applied only after every earlier NoC write beat has reached
       its bank.
     - bench run ``ordering``
   * - S3. At 4 lanes a gap between pack rows leaves a word incomplete past
       the 8-cycle bound, while the final buffer contents are still right.
     - high
     - A word is written when its oldest row reaches the bound, and again
       whole later, at both lane counts and for MXFP8 scale words.
     - bench run ``pack_bound``; RTL assertion on the bound
   * - S4. The top's IR-drop analysis would see only the top's own cells,
       while the slices draw about 176 mW in their macros alone.
     - medium
     - The sign-off power analysis of the top adds each slice's power from
       the slice's own sign-off run, drawn at its supply pins.
     - top sign-off run, ``ir`` check (not yet run)
   * - S5. ``cfg_ack`` was gated only by the ``ck_cfg`` reset, although the
       register file is in ``ck_core``. Slice-backed ports could open before
       the slices leave reset.
     - medium
     - ``cfg_ack`` is gated by both resets, a request interrupted by a
       ``ck_core`` reset is performed after it, and the ports open only when
       the slices' last reset stage releases.
     - bench runs ``reset_core`` and ``reset_both``
   * - S6. Transposed FP8 and MXFP4 reads need different banks in different
       slices in one cycle, which a lockstep schedule cannot give when pack
       holds one bank.
     - medium
     - Both banks are reserved in every transposed FP8 or MXFP4 read cycle.
     - bench runs ``ordering`` and ``workload``
