Mutant check on release 2.2's testbench (mutants-9)
===================================================

The testbench of release 2.2 differs from release 2.1's in three places that
the sign-off runs reach. The ``stalls`` run configures ``cb2`` before its
last phase (run seeds-3). The ``formats`` run ends with tiles whose words
are written in part, three directed (BF16 and FP8 row-major, MXFP4, each
word getting only the beats of its first rows) and six random (any beats of
each word, in any order, formats 0 to 3 and both layouts), each read back
through the NoC and unpacked. The reference model zeroes the bytes of every
slice word that a write opens and no beat carries, as the interface page
(section "NoC ports") and the data organization of the specification give.
The directed run ``conf_count`` is in neither run list (run conf-count-1).

Both levels were checked with ``signoff run signoff/LEVEL.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff_mut/LEVEL`` on the
testbench of commit 94a2f35, and both gave SIGNOFF PARTIAL with 5 of 5
checks passing::

    PASS  coverage     4 of 4 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 706 s            (pku_top)
    PASS  coverage     5 of 5 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 148 s            (pku_slice)

==============================  =============================================================  =============================================
Mutant      Change, as the check reports it                                Why no port shows it
==========  =============================================================  =============================================
top 14      bit 2 of the reserved-format clamp constant in slice 7's       never reached, since the command unit maps
            transpose lane                                                 reserved codes to BF16 (mutants-6)
top 21      operand A's skid FIFO clock gate enable stuck at 1             proved equivalent in its scope (mutants-8)
top 27      read enable of slice 2's staging macro 1 stuck at 1            proved equal in ``staging_loads`` (mutants-8)
top 91      ``rotate_valid`` reset value stuck at 1                        proved in ``rotation_path`` (mutants-8)
top 96      ``filling[0] <= '0`` inverted                                  proved in ``rotation_slots`` (mutants-8)
top 106     ``read_valid[stage] <= 1'b0`` stuck at 0                       lemmas hold, miter undecided (mutants-8)
slice 91    ``load_data[0]`` stuck at 1 in word buffer 1's ``take_first``  proved in ``unpack_buffers`` (mutants-8)
slice 100   ``stage_read_valid`` stuck at 1                                proved equal in ``staging_loads`` (mutants-8)
==========  =============================================================  =============================================

Slice 98 (``rtl/pku_noc_lane.sv:33``, ``write_half`` stuck at 1 in part 3's
``part_hit``) is now caught by the ``formats`` run. The same change written
by hand into a copy of the RTL outside the repository fails ``formats`` at
seeds 1 to 3 in the seed regression's build, and the RTL passes them::

    ERROR [4454] noc_out cb0 tile 0 beat 2 byte 4: expected 00, seen 2f
    ERROR [4455] noc_out cb0 tile 0 beat 3 byte 4: expected 00, seen 91

The two branches that the slice misses are the ``PACK_LANES`` of 2 arms of
``rtl/pku_pack_control.sv`` lines 123 and 124, which a slice at 4 lanes
never takes, as in closing-7.

Survivors
---------

==========  ===================================================================  ===========================================
Mutant      Change, as the check reports it                                      Why no port shows it
==========  ===================================================================  ===========================================
top 14      bit 2 of the reserved-format clamp constant in slice 7's             never reached, since the command unit maps
            transpose lane                                                       reserved codes to BF16 (mutants-6)
top 21      operand A's skid FIFO clock gate enable stuck at 1                   proved equivalent in its scope (mutants-8)
top 27      read enable of slice 2's staging macro 1 stuck at 1                 proved equal in ``staging_loads`` (mutants-8)
top 91      ``rotate_valid`` reset value stuck at 1                              proved in ``rotation_path`` (mutants-8)
top 96      ``filling[0] <= '0`` inverted                                        proved in ``rotation_slots`` (mutants-8)
top 106     ``read_valid[stage] <= 1'b0`` stuck at 0                             lemmas hold, miter undecided (mutants-8)
slice 91    ``load_data[0]`` stuck at 1 in word buffer 1's ``take_first``        proved in ``unpack_buffers`` (mutants-8)
slice 100   ``stage_read_valid`` stuck at 1                                      proved equal in ``staging_loads`` (mutants-8)
==========  ===================================================================  ===========================================

Each survivor but top 106 has a proof or a reason from an earlier record that
no input reaches a port difference, so no test was written for them. Top 106
stays open as in mutants-8.

Not run
-------

The gate simulation of the changed runs (``gatesim``) was not part of this
check. The run ``conf_count`` is not drawn against mutants, since it fails on
the RTL.
