Buffer writes against a waiting push (conf-count-1)
===================================================

The specification argues that the 2-bit count of ``CBn_CONF`` writes in the
command unit is wide enough, because four writes take at least 320
``ck_core`` cycles and a push would have to wait for its NoC beats that long.
No test had driven the count to its limit. The new run ``conf_count`` of the
testbench makes a push wait as long as it likes and lets 0, 3, 4 and 5 writes
of its buffer's ``CBn_CONF`` land while it waits.

Each case configures ``cb1`` (FP8, depth 4), holds ``noc_out_ready`` low and
queues five NoC reads of a tile of ``cb0``, one write beat into ``cb1`` and a
push of one tile. The reads fill the output FIFO and hold the request queue,
so the write beat and the push behind it wait. Reading ``CB1_STATE`` 40
cycles after the push was taken shows occupancy 0, which proves that the push
waits. The case then writes ``CB1_CONF`` with the setting it already holds the
given number of times, raises ``noc_out_ready`` and checks ``CB1_STATE``
against the reference model. The push was taken before ``cfg_req`` of every
write rose, so the interface page (section "Circular buffers") requires the
first write to remove it. With no write the push is applied once the beat
lands.

Result
------

``make conf-count`` on the RTL of release 2.1, with the testbench of the commit that adds this record::

    [728] conf count, 0 writes: push held for 148 cycles
    [1508] conf count, 3 writes: push held for 478 cycles
    [2398] conf count, 4 writes: push held for 588 cycles
    ERROR [2518] conf count, 4 writes CB1_STATE: register 0x28 expected 00000000, seen 00000001
    [3398] conf count, 5 writes: push held for 698 cycles
    BENCH FAIL (1 errors in conf_count)

======  =======================  ==============  ======
Writes  Occupancy required       Occupancy read  Case
======  =======================  ==============  ======
0       1 (the push is applied)  1               pass
3       0                        0               pass
4       0                        1               fail
5       0                        0               pass
======  =======================  ==============  ======

After four writes the push carries the count that its buffer holds again, so
the block applies it to the cleared buffer. The run stays in and fails, and
``signoff/pending`` lists it under ``conf-count``. The RTL is frozen for
release 2.1, so the specification (section "Credits and ordering") now
states that the wait is unbounded and sketches the fix in metal. The text
that called the 2-bit count sufficient was a fault of the document.

Not run
-------

The run is not in the sign-off run lists. The top's list already holds the
twelve runs that the bench rules allow, and a failing run in either list
would stop the mutant check, which needs every run to pass without a mutant.
The case was not run on the final netlists.
