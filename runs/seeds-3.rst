Seed regression of release 2.2's testbench (seeds-3)
====================================================

Run seeds-2 left 43 failing ``stalls`` runs at seeds 1 to 500. Their cause
was in the testbench. The last phase of the run turns ``cb2`` into a source
of plain MXFP4 tiles again without writing ``CBn_CONF``, and the fill engine
starts at slot 0, while the first phase leaves ``cb2``'s pointers at slot 1
at these seeds. The block counts the pushed tile at its write pointer, as
the interface page defines, and reads slot 1 before the testbench has
written it.

The phase now writes ``CB2_CONF`` (MXFP4, depth 4, stride 6, base 96, as
the first phase set it) before the fill engine takes the buffer over, so the
block's pointers and the engine both start at slot 0 (commit 5d7d83a). The
43 seeds of seeds-2 pass with that change alone.

The regression below ran on the testbench of commit 157e1b3, which also has
the directed run ``conf_count`` (not in the seed list), the partly written
NoC words of the ``formats`` run and the MXFP4 scale register check that the
seed regression binds into every unpack lane. ``make seed-regression
SEED_JOBS=8`` built the bench once with Verilator 5.046 and ran every run of
the seed list at seeds 1 to 500.

Result
------

All 5,500 runs pass::

    seed regression: stalls: 500 passed, 0 failed
    seed regression: workload: 500 passed, 0 failed
    seed regression: 5500 runs, 5500 passed, 0 failed

The failing seed of seeds-2 that its record quotes, now::

    [3570] stalls: long ready drops on plain MXFP4 tiles
    [7127] stalls, MXFP4: A 22 tiles, B 22 tiles, pack 10 tiles
    [7634] stalls finished at cycle 7634
    BENCH PASS

=====================  ======================  ==================
Run, seeds 1 to 500    seeds-2                 seeds-3
=====================  ======================  ==================
stalls                 457 passed, 43 failed   500 passed
the other ten runs     5,000 passed            5,000 passed
all runs               5,457 of 5,500          5,500 of 5,500
=====================  ======================  ==================

A first pass of this regression lost the logs of 437 runs to a full disk,
so their results were not read, and it was discarded. The figures above are
from a second, complete pass.

The seed regression is now a step of ``make signoff``, with the bad-input
case of the scale register check and the directed run ``conf_count``, so a
release runs it on the RTL of the release.

Netlists
--------

``make seed-gates`` runs the seeds of ``tests/cases/seed_gate_cases.txt``,
the 43 ``stalls`` seeds of seeds-2, on the final netlists of both levels of
a build folder (``GATE_BUILD_DIR``, default the project's own). The seed
regression script then builds the bench with the kit's cell models written
by ``scripts/cell_models.py`` and copies of the netlists without their fill,
tap and decap cells, in place of the RTL. It was run on release 2.1's
netlists (``GATE_BUILD_DIR`` set to that build, read only), 8 runs at a time,
with the testbench of commit 157e1b3. Verilator took about 13 minutes and
8 GB to read the netlists, the compile took 4 minutes, and each run 13 to 26
minutes, so the 43 runs take about 90 minutes. A full disk stopped the first
compile, which was resumed by hand in the same build folder.

By the time of this record 16 of the 43 runs had finished, and all 16 pass
(seeds 22, 48, 54, 56, 67, 98, 99, 105, 121, 131, 132, 174, 176, 180, 186 and
195)::

    [7778] stalls finished at cycle 7778
    BENCH PASS
    - Verilator: $finish at 8us; walltime 870.868 s; speed 10.021 ns/s

The other 27 runs had not finished and are not counted. The seed runs of
the netlists are not a step of ``make signoff``, whose time they would
double.

Not run
-------

The run ``conf_count`` is not in the seed list, because it fails on release
2.1 whatever the seed (run conf-count-1).
