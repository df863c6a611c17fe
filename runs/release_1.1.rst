Release 1.1
===========

Release 1.1 is commit dc5fa57 (tag ``v1.1``). The sign-off command passes on it, in
``make signoff`` and in ``signoff run --release``. It is **not signed off against the
specification**: one own check, the clock slew at typical (check-clock-tree), fails and stands
in signoff/pending. The layout is that of the third closure run (runs/closure_third.rst), whose
stages were built at commit be3e723. From 05b0774 to dc5fa57 only the README, the integration
notes and the run records changed, among them runs/signoff.csv, which the third closure run
wrote with ``--record`` and which both runs here are held to; no input of a flow stage changed.

Runs
----

Both runs ran on 25 December 2026 in a clean checkout of dc5fa57 whose build folder held every
stage under its content key, and the sign-off command compared the lock.

1. ``make signoff THREADS=7``: 56 min 5 s. Every flow stage, the views and the hand-off were
   reused by their keys. Then the sign-off command (``-j 7``, 38 min 18 s, without
   ``--record``, since runs/signoff.csv is that of the third closure run) and the own checks.
2. ``signoff run signoff/ifs.toml --release -j 7`` with an output folder of its own, at the
   same time: 38 min 52 s.

Verdicts
--------

.. code-block:: text

    make signoff:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 16 passed, 1 open, 0 failed

    signoff run --release:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both, ``record`` passes with 18 of 18 figures equal to runs/signoff.csv, and the lock
passes. At a release the mutants count the design's own bench alone: 90.0% of all and 95.0%
of the control mutants, against 85% and 70%.

The open item is the pending row ``check-clock-tree``: 6 of 17,600 clock-network pins are over
60 ps at TT, the worst 76.1 ps at ``clkbuf_1_1_0_clk/A`` on the root net; the port-register
window passes at every corner (-23.7 to +23.6 ps at SS, -17.1 to +20.7 ps at TT, -16.1 to
+20.8 ps at FF).

The release run's figures line::

    bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
    die_area_um2=66801 core_area_um2=64356 cell_area_um2=12182 wire_length_um=1.4834e+06
    power_mw=190.6 period_ns=1 setup_slack_ns=0.027972 hold_slack_ns=0.004233
    timed_endpoints=99671 exceptions=8 excepted_endpoints=3047 max_delays_ns=11

Own checks in ``make signoff``
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - check-floorplan, its failing case
     - pass, fails as it must
     - 8 s, 8 s
   * - check-reset-x, its failing case
     - pass, fails as it must
     - 6 s, 7 s
   * - check-scan-flush, its failing case
     - pass (all 32 chains), fails as it must
     - 136 s, 130 s
   * - check-clock-tree
     - fails on the clock slew at TT (open, pending row); clocks and window pass
     - 227 s
   * - check-clock-tree-fails
     - the three failing cases fail as they must
     - 193 s
   * - bist-results, readback-results
     - pass on the final netlist (up to date, so only the tables were written again)
     - 14 s, 7 s
   * - check-lef-pins, its failing case
     - pass, fails as it must
     - 4 s, 5 s
   * - check-liberty-boundary, its failing case
     - pass (57 of 57), fails as it must
     - 146 s, 146 s
   * - check-vt-mix, its failing case
     - pass (SLVT 9.8%), fails as it must
     - 6 s, 16 s

Stage times
-----------

The flow stages of release 1.1 were built by the runs named below and reused here; each took,
from its key to its database, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Built in
   * - Synthesis, scan
     - 1 min 13 s, 13 s
     - before the first closure run, which reused them (runs/closure_first.rst)
   * - Floorplan, grid
     - 18 s, 22 s
     - runs/closure_first.rst
   * - Global placement
     - 15 min 46 s
     - runs/closure_first.rst
   * - Detailed placement and repair
     - 3 min 49 s
     - runs/closure_first.rst
   * - Clock tree, post-tree
     - 4 min 51 s, 5 min 42 s
     - runs/closure_second.rst
   * - Global route
     - 37 min 12 s
     - runs/closure_second.rst
   * - Repair on the global routes
     - 8 min 55 s
     - runs/closure_second.rst
   * - Detailed route and fill
     - 1 h 41 min 30 s
     - runs/closure_second.rst
   * - Routed buffers and clock-net layers
     - 4 min 57 s
     - runs/closure_third.rst
   * - Their detailed route, two sessions
     - 8 min 24 s, 31 min 59 s
     - runs/closure_third.rst
   * - Extraction, threshold swaps
     - 54 s, 14 min 49 s
     - runs/closure_third.rst
   * - Final stage, views and hand-off
     - 4 min 4 s, 8 min 2 s
     - runs/closure_third.rst

Hand-off views
--------------

``make handoff`` lists the views in build/flow/handoff/manifest.txt; none is committed. As
delivered with release 1.1 (bytes and SHA-256):

.. code-block:: text

    ifs.gds                 192299208  2dc78cfdf58dc57a489fda41c5846611e6af1472f663cb65f0c7ea197e488610
    ifs.lef                    453620  9c4f6943568068beb934fbf7bc2794fe87aaca2f25ccdb69b44879b15262a2ec
    ifs.v                    10008177  93a43a5ad9575a7e49d8ad6d8210f6269cc407fb2cec9e3699dacadf1ffbe435
    ifs_physical.v           52641260  e0c4a623a4e98a2cbd63896ccfae0e5ac083f9ee2396d8c0678c98d364da459b
    ifs_slow.lib              2250427  c4a1b58c236c35d358a052ce3f872775c4dc249d77898dc73a4952ffc663a89a
    ifs_typical.lib           2247526  751f0e00de1db8a822fee7377346912b8c903ec47965e9b1c2d5c98ceab9187a
    ifs_fast.lib              2245672  092006d1ccdaa458ebdba1398cefa2d5f6af21aef1cd2ea47b657987c4a0156b
    ifs_slow.spef           217733549  5ea0e619700d3d111e42cf9bdc0b393d56f38ed667bf95b2100663837eb60119
    ifs_typical.spef        217733549  5ea0e619700d3d111e42cf9bdc0b393d56f38ed667bf95b2100663837eb60119
    ifs_fast.spef           217733549  5ea0e619700d3d111e42cf9bdc0b393d56f38ed667bf95b2100663837eb60119
    ifs_func.sdc              1188018  ba143da71503f5120cf2c27efa478c58801780ec61d2394b8242605976192ff6
    ifs_mbist.sdc             1188018  e7e4336d7b0445443e4f9f34a0da04949ac8e9349669066fc72ac0eabdbf07ce
    ifs_shift.sdc             1231062  31611e143e6c5e254a61b59d717841bea3a4dd426f58a1770ff2f4eabf061f3f

The three SPEF files are the same file: the kit has one set of extraction rules
(doc/integration.rst, known limits). The timing models were written one corner to a session,
from constraints without port drivers. Every figure that touches an SRAM rests on the SRAMs'
typical-only timing views and is an estimate.
