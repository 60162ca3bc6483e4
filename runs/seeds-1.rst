Seed regression and the push applied after a buffer write (seeds-1)
===================================================================

The eleven runs of the top-level bench (workload, formats, pack_bound,
credits, ordering, stalls, reset_core, reset_cfg, reset_both, regs and random)
were run at seeds 1 to 500 each, on the RTL of release 1.1 (commit 7b9597b)
and on a copy of that RTL with the command unit patch of the functional ECO.
``scripts/seed_regression.sh`` built the bench once for each RTL with
Verilator 5.046 and started every run as ``+test=T +seed=S +period_ns=1
+verilator+seed+1``, 12 at a time on the release RTL and 10 at a time on the
patched RTL. Seeds 1 to 100 went to ``build/seeds_rtl`` and
``build/seeds_eco``, seeds 101 to 500 to ``build/seeds_rtl_500`` and
``build/seeds_eco_500``, each with its table ``results.tsv``.

On release 1.1 every run passes at every seed except the workload run, which
fails at 38 of 500 seeds on its end-of-run register check of ``CB2_STATE``.
This is the check that run bench-tput-2 saw failing at 5 of seeds 1 to 60 and
left undiagnosed. On the patched RTL all 5,500 runs pass.

Results
-------

The script's counts, with the RTL and seeds of each line::

    seed regression: workload: 95 passed, 5 failed (seeds 11 26 33 39 43)   (release 1.1, 1 to 100)
    seed regression: 1100 runs, 1095 passed, 5 failed                      (release 1.1, 1 to 100)
    seed regression: 4400 runs, 4367 passed, 33 failed                     (release 1.1, 101 to 500)
    seed regression: 1100 runs, 1100 passed, 0 failed                      (patched, 1 to 100)
    seed regression: 4400 runs, 4400 passed, 0 failed                      (patched, 101 to 500)

Lines of the log of a failing run on the release RTL (seed 11)::

    [2866] workload: cb2 becomes a BF16 pack destination
    ERROR [5416] workload end CB2_STATE: register 0x38 expected 00000000, seen 00000001
    BENCH FAIL (1 errors in workload)

At 34 of the failing seeds the occupancy field (bits 5:0) reads 1 against 0.
At the other four it reads 3 against 0, and at three of those the expected
value also has a write slot::

    ERROR [5898] workload end CB2_STATE: register 0x38 expected 00000000, seen 00000003
    ERROR [5743] workload end CB2_STATE: register 0x38 expected 00030000, seen 00030003
    ERROR [6159] workload end CB2_STATE: register 0x38 expected 00010000, seen 00010003

Runs that pass and fail, seeds 1 to 500:

============  =================  =================
Run           Release 1.1 RTL    Patched RTL
              pass, fail         pass, fail
============  =================  =================
workload      462, 38            500, 0
formats       500, 0             500, 0
pack_bound    500, 0             500, 0
credits       500, 0             500, 0
ordering      500, 0             500, 0
stalls        500, 0             500, 0
reset_core    500, 0             500, 0
reset_cfg     500, 0             500, 0
reset_both    500, 0             500, 0
regs          500, 0             500, 0
random        500, 0             500, 0
all runs      5,462, 38          5,500, 0
============  =================  =================

The workload run fails on the release RTL at seeds 11, 26, 33, 39, 43, 103,
112, 137, 151, 164, 166, 175, 177, 186, 193, 209, 215, 225, 267, 324, 331,
332, 340, 350, 351, 352, 356, 365, 370, 375, 390, 407, 428, 431, 443, 476, 486
and 496.

Cause
-----

The workload run reconfigures circular buffer 2 twice, from FP8 faces on
operand A to MXFP4 on operand B and then to a BF16 pack destination. Before
each write of ``CB2_CONF`` the bench waits until nothing uses the buffer. No
operation on it may be issued and not done, no NoC request or pointer update
of it may be queued, and its refill (a NoC tile write followed by a push
update) must have finished, which means that the push was accepted at
``ptr_in_upd_``. The reference model applies the push at that transfer,
before the write.

In the RTL a push update waits in the update queue until every NoC write beat
accepted before it has reached its bank. The write of ``CBn_CONF`` clears the
occupancy, read slot and write slot when it reaches ``ck_core``. A push that
is still waiting then is applied after the clear, and the buffer keeps a
credit for a tile that does not exist. A master that pushes a tile and then
reconfigures the buffer would overrun the buffer with that credit. The
specification did not say in which order an update accepted before the write
and applied after it takes effect, and the RTL let the NoC's progress decide.

A temporary trace module of the command unit, bound into the bench from
outside the repository and not kept, shows this at seed 11 (times in ns,
which are ``ck_core`` cycles at this period)::

    2866  bench begins to retire cb2 for the pack phase
    2876  push of 1 tile on cb2 taken at ptr_in_upd
    2878  push waits for one NoC beat (written_ahead -1), until 2899
    2900  CB2_CONF write clears occupancy to 0
    2902  waiting push applied, occupancy 1

Later pack events and pop updates keep the extra tile to the end of the run,
where ``CB2_STATE`` reads occupancy 1 against 0. Seeds 26, 33, 39 and 43 show
the same order of push taken, write and push applied (at seed 26 the push is
taken at 2862, the write lands at 2879 and the push is applied at 2903).

The same trace was then run at all 38 failing seeds and at the 55 passing
seeds of 1 to 60, and a short script looked in each for a pointer update on
cb2 that was taken before a ``CB2_CONF`` write and applied after it. All 38
failing runs have one, and in each it is a push. None of the 55 passing runs
has one.

Fix
---

A pointer update accepted before the write of ``CBn_CONF`` of its buffer now
takes effect before the write, so that the write's clear removes it. The
command unit counts the writes of each buffer, every update carries its
buffer's count from its transfer, and an update whose count is no longer the
buffer's is dropped at the head of the update queue. The rule is given in the
section "Circular buffers" of the interface page, and the mechanism in the
section "Credits and ordering" of the specification. The patch is applied to
a copy of the RTL, and release 1.2 takes it in as a functional ECO at the top
(review item T8).

The regression is repeated by ``make seed-regression`` (seeds 1 to 500 of
every run on both RTLs), and ``make seed-cases`` runs the 38 failing seeds and
one fixed seed of every other run on the patched RTL, in CI too.

Not checked
-----------

The regression runs on the RTL only. Gate-level runs of the failing seeds
come with the sign-off run of the ECO.

The traces were read line by line at seeds 11, 26, 33, 39 and 43. At the
other 33 failing seeds only the script's search for the pattern was run.

The wrap of the 2-bit count after four writes of one buffer is argued in the
specification, and no run tests it.

The workload run's figures differ between the two RTLs at 33 of the 500
seeds, all of them failing seeds except seed 232, which passes on both. They
are the same at seed 1, the seed of the bench's own figures. The differences
were not looked into.
