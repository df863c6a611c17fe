Release 1.2
===========

Release 1.2 is commit 33037d2 (tag ``v1.2``). The sign-off command passes on it, in
``make signoff`` and in ``signoff run --release``. It is **not signed off against the
specification**: one own check, the clock slew at typical (check-clock-tree), fails with 1 pin
over 60 ps and stands in signoff/pending. The layout is that of the fourth closure run
(runs/closure_fourth.rst), whose ``make signoff`` is this release's.

Runs
----

Both runs ran on 25 December 2026 in clean checkouts of 33037d2 on one build folder that held
the stages through the filled, routed database of the second closure run under their content
keys, and the sign-off command compared the lock.

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: every stage from the routed buffers on ran
   (1 h 17 min, runs/closure_fourth.rst), then the sign-off command (``-j 8``, 35 min 48 s),
   which wrote runs/signoff.csv, and the own checks.
2. ``signoff run signoff/ifs.toml --release -j 7``, in a checkout of its own with an output
   folder of its own, started once the hand-off views were written: 36 min 45 s. It held the
   run to runs/signoff.csv as committed at 33037d2, that of the third closure run.

Verdicts
--------

.. code-block:: text

    make signoff:
    SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 16 passed, 1 open, 0 failed

    signoff run --release:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run, ``record`` passes with 18 of 18 figures within the bar of the third closure
run's record (2%, and 2% of the period for a slack); ``make signoff`` recorded the new figures.
At a release the mutants count the design's own bench alone: 90.0% of all and 95.0% of the
control mutants, against 85% and 70%.

The open item is the pending row ``check-clock-tree``: 1 of 17,604 clock-network pins is over
60 ps at TT, 62.7 ps at the macro pin ``u_store.u_tag0.u_macro/clk``; the port-register window
passes at every corner (-23.5 to +24.0 ps at SS, -20.1 to +21.1 ps at TT, -20.6 to +22.5 ps at
FF).

The release run's figures line::

    bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
    die_area_um2=66801 core_area_um2=64356 cell_area_um2=12191 wire_length_um=1.4849e+06
    power_mw=190.63 period_ns=1 setup_slack_ns=0.033261 hold_slack_ns=0.004851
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
     - 5 s, 7 s
   * - check-reset-x, its failing case
     - pass, fails as it must
     - 5 s, 5 s
   * - check-scan-flush, its failing case
     - pass (all 32 chains), fails as it must
     - 110 s, 108 s
   * - check-clock-tree
     - fails on the clock slew at TT, 1 pin (open, pending row); clocks and window pass
     - 205 s
   * - check-clock-tree-fails
     - the three failing cases fail as they must
     - 212 s
   * - bist-results, readback-results
     - pass on the new final netlist (SHA-256 prefix 16f44e5ba192); their rows in
       runs/bist_results.csv and runs/readback_results.csv name 33037d2
     - 175 s, 6 s
   * - check-lef-pins, its failing case
     - pass, fails as it must
     - 4 s, 4 s
   * - check-liberty-boundary, its failing case
     - pass (57 of 57), fails as it must
     - 151 s, 150 s
   * - check-vt-mix, its failing case
     - pass (SLVT 9.8% of 83,944 cells), fails as it must
     - 6 s, 15 s

``make signoff`` took 2 h 12 min in all.

Stage times
-----------

The stages up to the filled, routed database were built by the runs named below and reused;
each took, from its key to its database, at 8 threads:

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
   * - Routed buffers, straight and split clock nets
     - 4 min 49 s
     - runs/closure_fourth.rst (this release's make)
   * - Their detailed route, two sessions
     - 8 min 20 s, 34 min 32 s
     - runs/closure_fourth.rst
   * - Extraction, threshold swaps
     - 1 min 12 s, 15 min 38 s
     - runs/closure_fourth.rst
   * - Final stage, views and hand-off
     - 4 min 10 s, 8 min 25 s
     - runs/closure_fourth.rst

Hand-off views
--------------

``make handoff`` lists the views in build/flow/handoff/manifest.txt; none is committed. As
delivered with release 1.2 (bytes and SHA-256):

.. code-block:: text

    ifs.gds                 192643996  7d07f0e887f7d919266a4f6890ae166002bfc59b61ddb988d22f24130a255fb1
    ifs.lef                    453620  9c4f6943568068beb934fbf7bc2794fe87aaca2f25ccdb69b44879b15262a2ec
    ifs.v                    10021466  16f44e5ba1929292d2d92943d94eb45a9b85a9388a3a5cc4ff2174d6415e3d93
    ifs_physical.v           52637710  f89da6dde266dbb6d5461e6f0e646040dcdde9425b76f3f5d2d2fe93893c8605
    ifs_slow.lib              2250408  e354c7a45d5fa2594a8822ab9f2e4e55830dc108e7432879457133d3ea43ff75
    ifs_typical.lib           2247521  408ab955d185b107f33a93ce778d66da656dc73245bf1caf2dc9d1be5ce82acb
    ifs_fast.lib              2245662  a74676580f4b53907fd024053a462d0effdf2109e9d36db1f55868376e43bf19
    ifs_slow.spef           218346344  4c4579e0eeb023e83c1f2a1d9f8a78c45e71cfbe5a6ef78826f290705318a1c9
    ifs_typical.spef        218346344  4c4579e0eeb023e83c1f2a1d9f8a78c45e71cfbe5a6ef78826f290705318a1c9
    ifs_fast.spef           218346344  4c4579e0eeb023e83c1f2a1d9f8a78c45e71cfbe5a6ef78826f290705318a1c9
    ifs_func.sdc              1214568  78063de4379d8442f1a7eec3e4a4762be287b0dae12afbe3c26b6be16c1f6a46
    ifs_mbist.sdc             1214568  3da1dc4f9c6726151a7217b5f321df1b19ef8dfd1c40b9e4963510efa6058fe6
    ifs_shift.sdc             1177942  cc3e57a154cad37bda2e0bca6a6213b0611752604956534424616fade3cf2e1e

The three SPEF files are the same file: the kit has one set of extraction rules
(doc/integration.rst, known limits). The timing models were written one corner to a session,
from constraints without port drivers. Every figure that touches an SRAM rests on the SRAMs'
typical-only timing views and is an estimate.
