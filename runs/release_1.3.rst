Release 1.3
===========

Release 1.3 is commit 870a707 (tag ``v1.3``). It is the first release of the clock tree built
by rules (design specification, Clock tree slew and Macro row; runs/closure_fifth.rst and
runs/closure_sixth.rst), and every stage of its layout was built by this release's
``make signoff``, which started on an empty build folder. The sign-off command passes on it in
``make signoff`` and in ``signoff run --release``, every own check passes, check-clock-tree
included, and signoff/pending is empty.

Runs
----

Both runs ran on 26 December 2026 in clean clones of main, and the sign-off command compared
the lock.

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 357583a, on an empty
   build folder, from 16:20 UTC, at the start of a session. It ran once, without a restart,
   and built every stage at 8 flow threads (``FLOW_THREADS``, part of every stage's key),
   then ran the sign-off command (``-j 8``), which wrote runs/signoff.csv, and the own checks.
2. ``signoff run signoff/ifs.toml --release -j 7`` in a clean clone of 870a707 of its own,
   whose build folder was a link to the first run's, with an output folder of its own. It
   held the run to runs/signoff.csv as the first run wrote it. It started once the first run's
   sign-off command had ended, beside the own checks.

870a707 differs from 357583a only in runs/signoff.csv, as the first run wrote it, and in
signoff/pending, whose one row (check-clock-tree, awaiting this run) the first run closed. No
stage's input differs, so the second run judged the first run's layout.

Verdicts
--------

.. code-block:: text

    make signoff:
    SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 18 passed, 0 open, 0 failed

    signoff run --release:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run, ``record`` passes with 18 of 18 figures within the bar of the first run's
record, and the figures line is the same as the first run's; the run took 32 min 46 s. At a
release the mutants count the design's own bench alone: 90.0% of all and 95.0% of the control
mutants, against 85% and 70%. The four survivors are the ones that the plant runs of
``make results-survivors`` kill (tb/README.rst, Faults that only the plants reach).

The figures line of the first run::

    bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
    die_area_um2=66801 core_area_um2=64356 cell_area_um2=12317 wire_length_um=1.4081e+06
    power_mw=189.88 period_ns=1 setup_slack_ns=0.024545 hold_slack_ns=0.006879
    timed_endpoints=99671 exceptions=8 excepted_endpoints=3047 max_delays_ns=11

Against release 1.2 the wire is 5.2% shorter, the cell area 1.0% larger, the setup slack
8.7 ps smaller and the hold slack 2.0 ps larger.

Sign-off's own figures of the first run, from its report:

- setup +24.5 ps at SS in func and mbist (``fab_req_ready`` to
  ``u_pattern.stim_addr_q[32]$_DFFE_PP_/D``), +683.5 ps in shift;
- hold +6.9 ps at FF in func and shift, +9.9 ps in mbist, +16.1 ps at SS;
- port registers of ``clk`` at most 28.8 ps from the mean at SS (bar 50 ps), 21.4 at TT and
  17.1 at FF, 0 of 2,806 over;
- register clock pins at most 39.3 ps at TT (bar 60 ps), 0 of 14,752 over;
- slew: 0 pins over, worst 304 ps of 320 at SS (``g_core[1].u_core.test_out[20]$_SDFF_PP0_/D``);
  load: 0 pins over, worst 20.04 of 23.04 fF;
- IR drop 2.19% on VDD (15.3 mV at ``u_store.u_tag0.u_macro``) and 2.00% on VSS, at 189.9 mW
  on the workload at TT;
- routing: 0 rule violations, 0 opens of 90,136 signal nets, 0 shorts; LVS: 0 shorts, 0 opens
  of 90,138 nets.

Stage times
-----------

Every stage was built by the first run, each from its key to its output, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Synthesis, scan
     - 1 min 13 s, 14 s
     - 55,412 cells
   * - Floorplan, grid
     - 13 s, 24 s
     -
   * - Global placement
     - 11 min 12 s
     -
   * - Detailed placement and repair
     - 2 min 45 s
     -
   * - Clock tree, post-tree
     - 5 min 7 s, 5 min 48 s
     - 8 repeaters on the port chains; port registers -16.9 to +22.1 ps at SS on placement
       estimates
   * - Global route
     - 43 min 13 s
     - 0 overflows (M6 26.7%, M7 9.1%); 69 of 345 clock nets above the leaves on the spaced
       rule, 3 taken off by the router (GRT-0273); port registers -21.7 to +31.7 ps at SS after
       the stage's balance, worst clock-pin slew 50.6 ps at SS
   * - Repair on the global routes
     - 16 min 53 s
     - 30 hold buffers; func WNS +1.2 ps at SS, hold +9.7 ps at FF
   * - Detailed route and fill, extraction
     - 56 min 58 s, 56 s
     - 0 markers; func WNS +25.1 ps at SS, hold +1.1 ps at FF (mbist)
   * - Routed buffers, their detailed route
     - 5 min 15 s, 18 min 31 s
     - 1 hold endpoint and 31 slew nets, 32 buffers, largest legalization move 44.87 um
       (``eco_hold_1``); 0 markers
   * - Marker stage, extraction
     - 5 s, 58 s
     - no marker to clear, so no route
   * - Threshold swaps
     - 14 min 44 s
     - window at SS from -27.6 to +32.5 ps down to -23.6 to +23.8 ps in three rounds, 27 clock
       cells; func
       WNS +25.2 ps at SS, hold +6.9 ps at FF; 0 pins over the slew limit
   * - Final stage with its GDS, SPEF and constraints
     - 4 min 20 s
     -
   * - Timing models, one corner a session
     - 1 min 24 s, 1 min 30 s, 1 min 31 s
     - slow, typical, fast
   * - Hand-off views
     - 5 min 18 s
     - see Hand-off views
   * - Sign-off command (``-j 8``)
     - 35 min 18 s
     - SIGNOFF PASS, 28 passed
   * - Own checks
     - 18 min 20 s
     - see Own checks

The flow took 3 h 14 min from the first stage's key to the last timing model, and
``make signoff`` took 4 h 13 min (16:20 to 20:34 UTC) in all.

Detailed routes
---------------

Each detailed route ran in one session at 8 threads. Time is that of the router's rounds, and
memory is the peak that the router reports; the resident size, sampled every 15 s, peaked at
16.6 GB and 14.7 GB.

.. list-table::
   :header-rows: 1

   * - Route
     - Markers at the end
     - Time
     - Peak memory
   * - Main route (``flow/route.tcl``)
     - 0, after 18 rounds
     - 54 min 40 s
     - 17.0 GB
   * - Routed buffers' route (``flow/eco_detail.tcl``)
     - 0, after 7 rounds
     - 15 min 22 s
     - 15.8 GB

The marker stage (``flow/eco_clear.tcl``) found no marker in the routed buffers' report and
wrote its database without a route. In the sixth closure run both routes had ended with 3 M2
markers at the west edge of bank 4's data0 SRAM; this run's main route has none there. Release
1.2 needed 1 h 39 min and 28.9 GB for its main route, and two sessions for its routed buffers'
route.

Clock tree
----------

``make check-clock-tree`` and ``make clock-net-lengths`` read release 1.2's final database
(before) and this run's (after), each with its own extraction. The three modes give equal
figures, so one row stands for func, mbist and shift. Slew is the worst at each class of pin,
insertion and skew are over the 14,688 register and SRAM clock pins of ``clk``, and the window
is that of the 2,763 port registers against the mean of 14,666 registers (ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree pins
     - Register pins
     - SRAM pins
     - Insertion
     - Skew
     - Port window
   * - SS, before
     - 56.8
     - 41.7
     - 66.7
     - 462.7 to 559.4
     - 96.6
     - -23.5 to +24.0
   * - SS, after
     - 47.5
     - 45.0
     - 29.2
     - 489.5 to 551.0
     - 61.5
     - -23.6 to +23.8
   * - TT, before
     - 51.8
     - 33.7
     - 62.7
     - 347.3 to 420.2
     - 72.9
     - -20.1 to +21.1
   * - TT, after
     - 40.4
     - 39.3
     - 21.1
     - 368.2 to 413.5
     - 45.3
     - -17.9 to +19.0
   * - FF, before
     - 51.2
     - 30.3
     - 60.6
     - 281.8 to 346.8
     - 65.0
     - -20.6 to +22.5
   * - FF, after
     - 38.4
     - 37.3
     - 16.9
     - 297.9 to 335.1
     - 37.3
     - -14.6 to +16.8

``make check-clock-tree`` passes all 21 of its checks on this run's database: every register
clocked, the window within 30 ps and the slew within 60 ps at TT in every mode. The worst
clock-network pin at TT is the input of ``clkbuf_leaf_298_clk`` at 40.4 ps, so 19.6 ps are left
under the limit; at SS it reads 47.5 ps, within the 60 ps that the tree is built to. The SRAM
clock pins fell from 66.7 to 29.2 ps at SS, and the skew over the register and SRAM clock pins
from 96.6 to 61.5 ps. ``reg_clk`` reaches its 86 registers from 115.9 to 130.5 ps at SS (skew
14.6 ps).

.. list-table::
   :header-rows: 1

   * - Nets
     - Before: count, wire / box (um)
     - After: count, wire / box (um)
   * - Port net (``clk``)
     - 1, 34.6 / 34.9
     - 1, 20.0 / 19.8
   * - Port repeater nets
     - 6, worst 68.6 / 42.4
     - 7, 4 within 1.01, and 47.4 / 32.7, 51.4 / 32.5 and 60.2 / 33.2
   * - Root net (``clknet_0_clk``)
     - 1, 89.8 / 70.2
     - 1, 72.2 / 70.5
   * - Nets of ``clk`` from the root down with a box over 40 um
     - no rule
     - 68, mean wire / box 1.16, 35 over 1.10, worst 123.2 / 71.0 (``clknet_3_1_1_clk``,
       5 loads)
   * - Nets of ``clk`` from the root down with one load
     - not counted
     - 89, none over 1.10
   * - Leaf nets of ``clk``
     - 1,059, worst ratio 2.29
     - 1,048, worst ratio 2.21
   * - SRAM clock nets
     - 22, 3.0 / 2.2 at most
     - 22, 2.3 / 2.0 at most
   * - ``reg_clk``: port, root, leaves
     - 36.9 / 36.0; 43.5 / 31.1; worst leaf ratio 1.94
     - 34.0 / 33.7; 78.2 / 53.7; worst leaf ratio 1.70

Wire is the length of the net's routed segments, and box the half-perimeter of its pins'
centres. The root net and every net with one load run within 10% of their box. Three of the
seven port repeater nets detour, by factors of 1.45 to 1.81, and the nets with many loads run
1.16 times their box on average, about what a Steiner tree of their pins needs; the worst, of
five loads, runs 1.73 times.

Hand-off views
--------------

``make handoff`` lists the views in build/flow/handoff/manifest.txt; none is committed. As
delivered with release 1.3 (bytes and SHA-256). The GDS is written with zero library and
structure dates, and the SPEF header reads ``*DATE "not recorded"``, so a rebuild of the same
stages gives the same checksums:

.. code-block:: text

    ifs.gds                 189933742  8b096734f3cd03a89b0e241070f6861f3443793cf662a8955218a16289709ad6
    ifs.lef                    453620  9c4f6943568068beb934fbf7bc2794fe87aaca2f25ccdb69b44879b15262a2ec
    ifs.v                    10223304  49031f75680713ca09b9d878ce6155a4951911b5224ee209be0f34d64bc424be
    ifs_physical.v           52677842  6fa0068995d71f53b9551851520675125534a3d996dd916230048efc59e38c7f
    ifs_slow.lib              2250330  4c32f94f85ba0ed38b5000307c28dd2e922f485a4667285e0b5f4525f2111b66
    ifs_typical.lib           2247075  c8c82d1286f38675fa69c2b23f3a9c8d831c1e97878b1239f81ea4c17d491b61
    ifs_fast.lib              2245413  301f7c92d2cd9e3bf7ee217861fd18b672c517b92ce3b3b0909dd66708d8c5c3
    ifs_slow.spef           211924014  23ab548136d569050d24280ab63a7971bbb0e38d57137b2376b8e35b9ed289db
    ifs_typical.spef        211924014  23ab548136d569050d24280ab63a7971bbb0e38d57137b2376b8e35b9ed289db
    ifs_fast.spef           211924014  23ab548136d569050d24280ab63a7971bbb0e38d57137b2376b8e35b9ed289db
    ifs_func.sdc              1215808  2322dcb9449c7879c15c4498fd0ab073d69b23efe4acf8b3ebaa649f0a0f1d93
    ifs_mbist.sdc             1215808  eb5727011d36755bf2326999cc342615da2aca24f38fb98157087c85a2d7c16e
    ifs_shift.sdc             1306678  ddb9294c92e6e5b86c65f1732b3ae582dedf49c51b30983d8261a6a45b5b1dab

The three SPEF files are the same file: the kit has one set of extraction rules
(doc/integration.rst, known limits). The timing models were written one corner to a session,
from constraints without port drivers. Every figure that touches an SRAM rests on the SRAMs'
typical-only timing views and is an estimate.

Own checks in ``make signoff``
------------------------------

``make signoff`` ran every own check after the sign-off command; ``signoff: 18 passed, 0 open,
0 failed`` counts the sign-off command as one of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - check-floorplan, its failing case
     - pass, fails as it must
     - 6 s, 12 s
   * - check-reset-x, its failing case
     - pass, fails as it must
     - 5 s, 4 s
   * - check-scan-flush, its failing case
     - pass (all 32 chains), fails as it must
     - 112 s, 103 s
   * - check-clock-tree, clock-net-lengths
     - pass (21 of 21: every register clocked, window and slew in every mode); lengths written
     - 201 s, 14 s
   * - check-clock-tree-fails
     - the three failing cases fail as they must
     - 195 s
   * - bist-results, readback-results
     - pass on the final netlist (SHA-256 prefix 49031f756807); their rows in
       runs/bist_results.csv and runs/readback_results.csv name 357583a
     - 163 s, 5 s
   * - check-lef-pins, its failing case
     - pass, fails as it must
     - 5 s, 4 s
   * - check-liberty-boundary, its failing case
     - pass (57 of 57), fails as it must
     - 125 s, 127 s
   * - check-vt-mix, its failing case
     - pass (SLVT 9.4% of 86,560 cells: LVT 25,281, RVT 53,159, SLVT 8,120), fails as it
       must
     - 7 s, 14 s

The picture in the README (runs/layout_closure.png) is this run's final layout, drawn from its
DEF and GDS by ``scripts/layout_picture.py --floorplan 6_final.def runs/layout_closure.png
1200 --wires 6_final.gds``.

Open after this release
-----------------------

- The clock nets are still routed together with the signal nets, not ahead of them; the
  global router took the spaced rule off 3 of its 69 nets (review row C9).
- The gate trunk nets are not split by load (review row C2). On the global routes the
  stage's balance read the data-gate branches of the cores 12 to 26 ps late and had no delay
  buffer to take out there; the window was +32.5 ps at SS on the extracted routes, and only
  the threshold swaps after the detailed route brought it within 30 ps.
- The routed buffers' stage moved one hold buffer 44.87 um in legalization.
- The timing models carry late clock-to-output arcs only.
