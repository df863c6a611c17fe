Release 1.4
===========

Release 1.4 is commit 65ce8f2 (tag ``v1.4``). It keeps the layout of release 1.3 and replaces
the timing models: each mode has a late and an early model at each corner, with the block's
on-chip variation (runs/views_1.4.rst, doc/integration.rst, Timing models). The sign-off
command passes on it in ``make signoff`` and in ``signoff run --release``, every own check
passes, the boundary check of the timing models included, and signoff/pending is empty.

Runs
----

Both runs ran on 26 December 2026 in clean clones of main, and the sign-off command compared
the lock.

1. ``make signoff THREADS=8`` in a clean clone of 65ce8f2, from 22:27 UTC. Its build folder
   was a copy of release 1.3's (runs/release_1.3.rst: the ``make signoff`` of 357583a in a
   clean clone, on an empty build folder), with that run's timing models, their hand-off
   copies, its own-check outputs and its sign-off output removed. The run held the sign-off
   command to runs/signoff.csv, the record that release 1.3's run wrote.
2. ``signoff run signoff/ifs.toml --release -j 7`` in a clean clone of 65ce8f2 of its own,
   whose build folder was a link to the first run's, with an output folder of its own. It
   started at 23:20 UTC, once the first run's sign-off command had ended, beside the own
   checks.

Stages
------

Every stage of the layout, from synthesis to the final stage with its GDS, SPEF and
constraints, kept the key of release 1.3's run, which built it, so make reused it: no input of
those stages differs between 357583a and 65ce8f2. The hand-off abstract, netlists and SDCs
kept their keys too. This release's run built:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Timing models (``flow/timing_model.py``, 72 sta sessions, 8 at once)
     - 12 min 32 s
     - 18 files: func, mbist and shift at SS, TT and FF, late and early; 4,163 arcs a file in
       func and mbist, 1,060 in shift
   * - Hand-off copies and manifest
     - under 1 min
     - the 18 models copied; the GDS and the three SPEF copies written again without dates,
       since their copy rules follow the files' dates, with the checksums of release 1.3
   * - Sign-off command (``-j 8``)
     - 36 min 49 s
     - SIGNOFF PASS, 29 passed
   * - Own checks
     - 22 min 51 s
     - see Own checks

Verdicts
--------

.. code-block:: text

    make signoff:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 18 passed, 0 open, 0 failed

    signoff run --release:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both runs ``record`` passes with 18 of 18 figures within the bar of release 1.3's record,
and the figures line is release 1.3's::

    bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
    die_area_um2=66801 core_area_um2=64356 cell_area_um2=12317 wire_length_um=1.4081e+06
    power_mw=189.88 period_ns=1 setup_slack_ns=0.024545 hold_slack_ns=0.006879
    timed_endpoints=99671 exceptions=8 excepted_endpoints=3047 max_delays_ns=11

The release run took 37 min (23:21 to 23:58 UTC), beside the own checks and a local CI run. At
a release the mutants count the design's own bench alone; its four survivors (all: 1, 10 and
17; control: 93) are release 1.3's. The layout figures are those of release 1.3 (runs/release_1.3.rst).

Hand-off views
--------------

``make handoff`` lists the views in build/flow/handoff/manifest.txt; none is committed. As
delivered with release 1.4 (bytes and SHA-256). The GDS, LEF, netlists, SPEF and SDC files
carry the checksums of release 1.3's views; the timing models are new:

.. code-block:: text

    ifs.gds                         189933742  8b096734f3cd03a89b0e241070f6861f3443793cf662a8955218a16289709ad6
    ifs.lef                            453620  9c4f6943568068beb934fbf7bc2794fe87aaca2f25ccdb69b44879b15262a2ec
    ifs.v                            10223304  49031f75680713ca09b9d878ce6155a4951911b5224ee209be0f34d64bc424be
    ifs_physical.v                   52677842  6fa0068995d71f53b9551851520675125534a3d996dd916230048efc59e38c7f
    ifs_func_slow_late.lib           10074866  a2b8aad11bc93690115f70ed7d2dc679b75b5ef8214f2f76c1e419795ac8574b
    ifs_func_slow_early.lib          10072792  bd0a581904d9002255bf65a8395bf0f7db8a99ed1cb64bfe843c16691f384638
    ifs_func_typical_late.lib        10043950  b4aed0ca1b778c16dee7bc557cf82ae304548050dbbee18cf0f4fd6935409168
    ifs_func_typical_early.lib       10043672  9897dbfde46d615a20b6f9c169c2d5ee748e45b63549c4c98eadff25af5af984
    ifs_func_fast_late.lib           10012478  ae1d00243b4d04be5a32e42ad39a5080653f3ce5ece7fe7431ed8884e997ee17
    ifs_func_fast_early.lib          10012344  787d084766895875f6978be6bd3018d0b34f644d98861db086807605fa2ff6c7
    ifs_mbist_slow_late.lib          10074868  5f915b357cefa0db64d34cc70882afb9c6b5011346a74ca1c3540696db9f5c62
    ifs_mbist_slow_early.lib         10072794  d581be99ea55ade86db3febeab7d5010c3a9249d8ec455230504dacdca43fe99
    ifs_mbist_typical_late.lib       10043952  c278eef150f8a8e43fb021999d8ff92c16cdd99376d3f6ac02d55eb576318b7d
    ifs_mbist_typical_early.lib      10043674  60ce16da902e8825a241485c31ddb2dd6c26f27df29b0d25850b429eb67f225c
    ifs_mbist_fast_late.lib          10012480  f8078fde487da33f984e0eead92450a0dd51c19cd58abe0de9dd80921e798419
    ifs_mbist_fast_early.lib         10012346  bb25052e743a764bb7927ca9dd0fc37fa897d29e5c9407a1f3896192b61868bf
    ifs_shift_slow_late.lib           2661565  24d501ea6ed4338dc71d4103f9ec5f9abcc1206302867de365b5f08f46272c6d
    ifs_shift_slow_early.lib          2660786  383ab04e828e5bd1297aea8661c44267d030da78893edaf54c97d86432f628fc
    ifs_shift_typical_late.lib        2652052  ae1b732902939f76650ff65f524d9ef02e69688fadd8c4bafe432b2f63706160
    ifs_shift_typical_early.lib       2651966  c717eb1d830ba2eab4738c421f0240c2afb7638b8170b82d18f2de12fed96337
    ifs_shift_fast_late.lib           2644619  ef740b61637584e1982f42a90ac217ee4ba6021740228799f81f2f3f48fcab5a
    ifs_shift_fast_early.lib          2644621  50896b23849edf40a003c40babe75ae0d313dd742de358065e2857e524db3aa4
    ifs_slow.spef                   211924014  23ab548136d569050d24280ab63a7971bbb0e38d57137b2376b8e35b9ed289db
    ifs_typical.spef                211924014  23ab548136d569050d24280ab63a7971bbb0e38d57137b2376b8e35b9ed289db
    ifs_fast.spef                   211924014  23ab548136d569050d24280ab63a7971bbb0e38d57137b2376b8e35b9ed289db
    ifs_func.sdc                      1215808  2322dcb9449c7879c15c4498fd0ab073d69b23efe4acf8b3ebaa649f0a0f1d93
    ifs_mbist.sdc                     1215808  eb5727011d36755bf2326999cc342615da2aca24f38fb98157087c85a2d7c16e
    ifs_shift.sdc                     1306678  ddb9294c92e6e5b86c65f1732b3ae582dedf49c51b30983d8261a6a45b5b1dab

An earlier build of the models in a scratch copy of release 1.3's build folder, from the same
scripts before they were committed, gave the same 18 checksums, and its boundary check the same
figures.

Own checks in ``make signoff``
------------------------------

``make signoff`` ran every own check after the sign-off command; ``signoff: 18 passed, 0 open,
0 failed`` counts the sign-off command as one of them. ``make signoff`` took 1 h 12 min in all
(22:27 to 23:40 UTC).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - check-floorplan, its failing case
     - pass, fails as it must
     - 6 s, 14 s
   * - check-reset-x, its failing case
     - pass, fails as it must
     - 5 s, 5 s
   * - check-scan-flush, its failing case
     - pass (all 32 chains), fails as it must
     - 102 s, 104 s
   * - check-clock-tree, clock-net-lengths
     - pass (21 of 21: every register clocked, window and slew in every mode); lengths written
     - 216 s, 17 s
   * - check-clock-tree-fails
     - the three failing cases fail as they must
     - 220 s
   * - bist-results, readback-results
     - pass on the final netlist (SHA-256 prefix 49031f756807); their rows in
       runs/bist_results.csv and runs/readback_results.csv name 65ce8f2
     - 177 s, 7 s
   * - check-lef-pins, its failing case
     - pass, fails as it must
     - 5 s, 4 s
   * - check-liberty-boundary
     - pass: 45 of 45 (5 arc kinds, 3 modes, 3 corners), every figure of 2,738 ports at
       4 conditions within 0.68 ps of the block (runs/views_1.4.rst)
     - 232 s
   * - check-liberty-boundary-fails
     - fails as it must on the moved setup bit, on the late model read for hold and on the
       models written without derates (their model took 81 s)
     - 231 s
   * - check-vt-mix, its failing case
     - pass (SLVT 9.4% of 86,560 cells), fails as it must
     - 7 s, 19 s

Open after this release
-----------------------

The open items of release 1.3 stand, since the layout is the same: the clock nets are routed
together with the signal nets (review row C9), the gate trunks are not split by load (review
row C2, and the window's margin rests on the threshold swaps), three port repeater nets and 35
tree nets detour by more than 10%, and the routed buffers' stage moved one hold buffer
44.87 um. The timing models' limits are in runs/views_1.4.rst.
