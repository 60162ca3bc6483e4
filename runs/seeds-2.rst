Seed regression of release 2.1 (seeds-2)
========================================

``make seed-regression`` ran every run of the testbench at seeds 1 to 500 on
the RTL of release 2.1, six at a time. 5,457 of the 5,500 runs pass. Every
other run passes at every seed, and the 43 failures are all in the
``stalls`` run, at seeds 22, 48, 54, 56, 67, 98, 99, 105, 121, 131, 132, 174,
176, 180, 186, 195, 196, 203, 219, 223, 233, 236, 247, 280, 283, 291, 296,
300, 304, 315, 327, 340, 354, 357, 361, 369, 373, 384, 406, 416, 423, 433
and 442::

    seed regression: stalls: 457 passed, 43 failed
    seed regression: 5500 runs, 5457 passed, 43 failed
    ERROR [3522] me_srca tile 12 (cb2 slot 1 MXFP4) row 0 col 0: expected c080, seen 8000

The RTL of release 2.0 fails the same 43 seeds of the ``stalls`` run. The
last figure for release 2.0, 5,500 of 5,500 (run bank-plan-1), was made at
commit 23ba8ad, before the testbench gained the last phase of the
``stalls`` run (plain MXFP4 tiles with long ready drops), and the seed
regression had not been run again since.

Cause
-----

The failures are in that last phase. It turns ``cb2`` into a source of plain
MXFP4 tiles again without writing ``CBn_CONF``, and the testbench's fill
engine restarts at slot 0. The first phase had pushed nine tiles into
``cb2``, whose depth is 4, so its pointers stand at slot 1. A trace of seed
22 shows the testbench writing slot 0 (words 96 to 101) and pushing one tile
at 3,483 ns. The block applies the push after those beats land, counts the
tile at its write pointer, slot 1, and reads slot 1 (words 102 and 107 at
3,494 ns) before the testbench has written it (word 107 lands at 3,508 ns).
The interface page gives this behaviour: a push of ``n`` tiles raises the
occupancy by ``n`` from the write pointer. The testbench expects slot 1's
new tile, so rows 0 to 7 read old scales. Seeds at which the first phase
leaves ``cb2`` at slot 0 pass.

The testbench is locked for release 2.1 and must equal release 2.0's, so
the phase is not changed, and the 43 runs stay as a listed miss in
``signoff/pending``. Configuring ``cb2`` at the start of the phase, or
starting the fill engine at the buffer's write pointer, would remove them.

Not run
-------

Gate-level simulation of these seeds was not run. The sign-off bench and
gate simulation use seed 1, at which the ``stalls`` run passes.
