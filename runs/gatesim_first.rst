First gate-level simulation
===========================

The sign-off gate-level check was run once on the synthesized netlist and on the placed,
scan-stitched netlist of commit d1973e2 (``signoff run signoff/ifs.toml --only
gatesim,size,structure``, 2 cores, 15 minutes). Each of the ten bench runs starts from three
random states and from all ones.

.. code-block:: text

    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 30 s
    FAIL  gatesim      19 of 20 items passed, 908 s
            fail final/test=resets: fails from seed2: BENCH FAIL, after: [62990000]
            ERROR no fabric read outstanding at the reset in TEST

All 40 runs on the synthesized netlist passed, and 39 of 40 on the placed one. The failure is
the bench's own precondition, not the design. The resets run meant to assert ``rst_n`` in
TEST with fabric reads still owed, but it used the default fabric latency of 1 to 8 cycles,
and from this start state every read had been answered 60 cycles into TEST. The bench now
sets the fabric latency to 200 to 400 cycles for that case, so reads are owed at the reset
and their responses arrive during it, where they must be dropped. The resets run then passed
from seeds 2 to 7 in RTL simulation. The gate-level check was not run again after the change.

===================  ==========  ==========
netlist              before      after
===================  ==========  ==========
synthesized          40 of 40    not rerun
placed               39 of 40    not rerun
===================  ==========  ==========
