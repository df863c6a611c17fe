Release 1.0
===========

Release 1.0 is commit d2440ba (tag ``v1.0``). It is **not signed off**: the sign-off command
ends SIGNOFF OPEN with slack and electrical open, and one own check, check-clock-tree, fails.
The layout is that of the second closure run (runs/closure_second.rst), the best routed
database so far.

Runs
----

Both runs ran on 25 December 2026 in a clean checkout of d2440ba whose build folder held every
stage under its content key, and the sign-off command compared the lock.

1. ``make signoff THREADS=7``: 67 min 4 s. Every flow stage, the views and the hand-off were
   reused by their keys, except the extraction of the routed database for the routed repair,
   which ran again (about 3 minutes) because the build folder had been used by a later trial
   of the flow and the key of that extraction differed; the routed repair's own key was the
   same, so its database was reused. Then the sign-off command (``-j 7``, 45 min 9 s,
   without ``--record``, since runs/signoff.csv is that of the second closure run) and the
   own checks.
2. ``signoff run signoff/ifs.toml --release -j 7`` with an output folder of its own, at the
   same time: 45 min 5 s.

Verdicts
--------

.. code-block:: text

    make signoff:
    SIGNOFF OPEN ifs (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 16 passed, 1 open, 0 failed

    signoff run --release:
    SIGNOFF FAIL ifs (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

A release run counts an open item as failed. In it, ``record`` passes with 18 of 18 figures
equal to runs/signoff.csv, and the lock passes. The open items are the pending rows
``ifs:slack``, ``ifs:electrical`` and ``check-clock-tree``:

- hold -0.319 ps at SS, ``c3_spill_data[103]`` into
  ``g_core[3].u_core.spill_data_q[103]``, 1 of about 31,900 endpoints in each mode;
- 3 pins over the slew limit at SS in each mode, the worst
  ``g_core[3].u_core.spill_data_q[36]/D`` at 0.3292 ns and ``_53026_/A1`` at 0.3216 ns against
  0.32 ns;
- check-clock-tree: 9 of 17,600 clock-network pins over 60 ps at TT, the worst 87.3 ps at
  ``u_store.u_tag0.u_macro/clk``; the port-register window passes at every corner (-23.8 to
  +24.8 ps at SS, -17.3 to +22.4 ps at TT).

The release run's figures line::

    bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
    die_area_um2=66801 core_area_um2=64356 cell_area_um2=12176 wire_length_um=1.4831e+06
    power_mw=190.61 period_ns=1 setup_slack_ns=0.028314 hold_slack_ns=-0.000319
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
     - 7 s, 10 s
   * - check-reset-x, its failing case
     - pass, fails as it must
     - 6 s, 7 s
   * - check-scan-flush, its failing case
     - pass (all 32 chains), fails as it must
     - 125 s, 139 s
   * - check-clock-tree
     - fails on the clock slew at TT (open, pending row); clocks and window pass
     - 263 s
   * - check-clock-tree-fails
     - the three failing cases fail as they must
     - 241 s
   * - bist-results, readback-results
     - pass on the final netlist (up to date, so only the tables were written again with
       this commit)
     - 16 s, 11 s
   * - check-lef-pins, its failing case
     - pass, fails as it must
     - 75 s, 3 s
   * - check-liberty-boundary, its failing case
     - pass (57 of 57), fails as it must
     - 145 s, 153 s
   * - check-vt-mix, its failing case
     - pass (SLVT 9.8%), fails as it must
     - 7 s, 22 s

Stage times
-----------

The flow stages of release 1.0 were built by the runs named below and reused here; each took,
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
   * - Routed repair
     - 14 min 46 s
     - runs/closure_second.rst
   * - Final stage, views, hand-off
     - about 12 min
     - runs/closure_second.rst

Hand-off views
--------------

``make handoff`` lists the views in build/flow/handoff/manifest.txt; none is committed. As
delivered with release 1.0 (bytes and SHA-256):

.. code-block:: text

    ifs.gds                 192213932  f11a4441a9f3467849c26b1ea087c196c4df870af1a7eb29ebe983bf4229602e
    ifs.lef                    453620  9c4f6943568068beb934fbf7bc2794fe87aaca2f25ccdb69b44879b15262a2ec
    ifs.v                    10002175  25c963446ae03117e8b345798993b21cb3cfe2b32e42368b187f034d678765b6
    ifs_physical.v           52646652  f4d980b5e4061bfa551ca635b09100223796ce6f8fe2f3f64b255848dfbf7adc
    ifs_slow.lib              2250431  054d315bc3c2c80bec0c2be065c04b0a523090e309425afd7f5b58350fa27c69
    ifs_typical.lib           2247526  b2caa2dddcd04809fc7aeb9c2d5324155c815b6ad769a12c6ed991eef4eeea0a
    ifs_fast.lib              2245671  114ec4fefc8d4fb31f73178d8490a42ae4c2020100fbe2ee2566d60d1a87dbb4
    ifs_slow.spef           217535495  47b8822d8874bd733b40ae33ff651618ffc8f8cbf1def62c1b5bfc97690ace46
    ifs_typical.spef        217535495  47b8822d8874bd733b40ae33ff651618ffc8f8cbf1def62c1b5bfc97690ace46
    ifs_fast.spef           217535495  47b8822d8874bd733b40ae33ff651618ffc8f8cbf1def62c1b5bfc97690ace46
    ifs_func.sdc              1177398  bd4499acc0da32dc54e5622d57673e03edd58dcc1ac9f0843c0eead9fa06b1dc
    ifs_mbist.sdc             1177398  186c80362515f3243585334c3d8d0a5fcf36291ee8fd3e11e644c0afcc495c3f
    ifs_shift.sdc             1209814  235538d5aa09022a0c6eafae7e65e843aa5ac1711321646257bf3dfdafaab10b

The three SPEF files are the same file: the kit has one set of extraction rules
(doc/integration.rst, known limits). Every figure that touches an SRAM rests on the SRAMs'
typical-only timing views and is an estimate.
