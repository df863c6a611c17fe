Release 1.5
===========

Release 1.5 is commit 1bab6e5 (tag ``v1.5``). It is revision 1 of the block, its first
functional ECO: the per-core service disable (interface description, Revisions; design
specification, Functional ECO 1), made on release 1.4's final routed database by ``make eco1``
and signed off by ``signoff/ifs_eco1.toml`` (runs/eco1.rst). The frozen block ``ifs`` keeps
release 1.4's layout and views and is signed off beside it by ``signoff/ifs.toml``. The
sign-off command passes on both configurations in ``make signoff`` and in
``signoff run --release``, every own check passes on both blocks, and signoff/pending is
empty.

Runs
----

Both runs ran on 27 December 2026 in clean clones of main, and the sign-off command compared
the lock in each of its four runs.

1. ``make signoff THREADS=8`` in a clean clone of 1bab6e5, from 07:15 UTC. Its build folder
   was a copy of the one of the ECO's first ``make signoff`` (runs/eco1.rst, a clean clone of
   5ee7d55), with that run's own-check outputs, result runs and sign-off output left out. The
   run held ``ifs`` to release 1.3's rows of runs/signoff.csv and ``ifs_eco1`` to the rows that
   the ECO's first run recorded.
2. ``signoff run signoff/ifs.toml --release -j 4`` and ``signoff run signoff/ifs_eco1.toml
   --release -j 4`` in a second clean clone of 1bab6e5, whose build folder was a link to the
   first run's, each with an output folder of its own. They started at 08:23 UTC, once the
   first run's two sign-off runs had ended, beside its own checks.

Stages
------

No stage was built. Every stage of the frozen block, from synthesis to the final stage with its
GDS, SPEF and constraints, kept the key of release 1.3's ``make signoff``, which built it
(runs/release_1.3.rst); its timing models kept the key of release 1.4's run
(runs/release_1.4.rst). Every stage of the ECO, from the patched sources and their synthesis
to its final stage, timing models and hand-off views, kept the key of the ECO's first
``make signoff``, which built it (runs/eco1.rst, The ECO build). Make wrote again only the
hand-off copies of the GDS and the SPEF, whose copy rules follow the files' dates, and the two
manifests; the checksums are those of the runs that built the views.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it gave
   * - Hand-off copies and manifests, both blocks
     - under 1 min
     - the frozen block's 29 views with release 1.4's checksums, and the ECO's
   * - Sign-off command, both configurations side by side (``-j 4`` each)
     - 66 min 29 s (``ifs``), 66 min 25 s (``ifs_eco1``)
     - SIGNOFF PASS on both
   * - Own checks, both blocks
     - 51 min 23 s
     - see Own checks

Verdicts
--------

.. code-block:: text

    make signoff:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 34 passed, 0 open, 0 failed

    signoff run --release:
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

In all four runs ``record`` passes with 18 of 18 figures within the bar of the recorded rows.
The figures lines:

.. code-block:: text

    ifs:      bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
              die_area_um2=66801 core_area_um2=64356 cell_area_um2=12317 wire_length_um=1.4081e+06
              power_mw=189.88 period_ns=1 setup_slack_ns=0.024545 hold_slack_ns=0.006879
              timed_endpoints=99671 exceptions=8 excepted_endpoints=3047 max_delays_ns=11
    ifs_eco1: bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55477
              die_area_um2=66801 core_area_um2=64356 cell_area_um2=12337 wire_length_um=1.4136e+06
              power_mw=189.9 period_ns=1 setup_slack_ns=0.010693 hold_slack_ns=0.006879
              timed_endpoints=99703 exceptions=8 excepted_endpoints=3064 max_delays_ns=11

``frozen`` of ``ifs_eco1`` passes in both runs, with the five new clock sinks excepted, and
the goals hold:

.. code-block:: text

    cells_added 163 (at most 163), cells_removed 0, cells_resized 6, cells_moved 0 (at most 0),
    nets_rerouted 277 (at most 280)

At the release the mutants count the design's own bench alone. ``ifs`` keeps release 1.4's
survivors (all: 90%, survivors 1, 10 and 17; control: 95%, survivor 93). ``ifs_eco1`` reads
86.7% (all: 26 of 30) and 95% (control: 19 of 20): the same three survivors of the frozen RTL
(the BIST_FAIL read decode, a syndrome bit and a bank address bit) and, as its first survivor,
the ``do_cancel && wait_now`` case in the logic of ``u_sequencer.commit_sig_we``, which
runs/eco1.rst shows to reach no output. In ``make signoff``, with the fault-plant runs, the
ECO's mutants read 29 of 30 and 20 of 20. Coverage of the patched RTL is 97.8% of lines and
96.8% of branches. Gate-level simulation runs every bench run, ``test=disable`` included, on
the synthesized and the final netlist of the ECO.

Hand-off views
--------------

``make eco1`` lists the ECO's views in build/eco1/handoff/manifest.txt; none is committed. As
delivered with release 1.5 (bytes and SHA-256):

.. code-block:: text

    ifs.gds                         190539038  a342fa777837b3fe0625c2a700e24f84eaf7b05731ce58c22fd8dd14ff732162
    ifs.lef                            453620  9c4f6943568068beb934fbf7bc2794fe87aaca2f25ccdb69b44879b15262a2ec
    ifs.v                            10241859  d2004f6c448187736e3250536012a6e82386446a429d5bf32620a6929e6d2d5f
    ifs_physical.v                   52660811  ebe9d6071b76231a6f250c3f2596372f8bcf5128fe86733b77792f1bf4ca103c
    ifs_func_slow_late.lib           10074924  6a95067a9bcccff43bb67ac12ae9839e98b5173967a7e152a67094272e4bca64
    ifs_func_slow_early.lib          10072797  53061b815ab80dc9d554a7ea2812b750e3c6bda2045cbe672896ed1e57977289
    ifs_func_typical_late.lib        10043947  1ae3664100a6a5c1f25568f6ff01919dfc94f41a7f4300894c1cbc2a068fc44b
    ifs_func_typical_early.lib       10043669  b90e5bec5ab06b90089e9ef66bd0eb9cd1215f3dbebd504916ec35eb8afea8bd
    ifs_func_fast_late.lib           10012476  1fe4a0b06dbf942c12c1f899c0f455eca11203f6d49b175537581244a94ed9d2
    ifs_func_fast_early.lib          10012350  c801f27765073850ad51323e1da264956012691afd0cf80fbc7933d83b490389
    ifs_mbist_slow_late.lib          10074926  7659c305e34758a81bff270fc01c6df5619707d4dba1097922045e164a855f5d
    ifs_mbist_slow_early.lib         10072799  95e187f869405622431ede5014269fcb240e34114d504a03dc19c322084271d9
    ifs_mbist_typical_late.lib       10043949  63b27dda4b2626e2064918e0a592eb436e0ed5f7d3aacf1d66f448ac1f54bb6c
    ifs_mbist_typical_early.lib      10043671  a9d6887f92c97ac491d60e74aa7b47e9eca121564535b1a4f15050cc462c46c4
    ifs_mbist_fast_late.lib          10012478  92c15430a46de7191284a938c1b35c7e51558da199b9f66a2aa45983a88e8f70
    ifs_mbist_fast_early.lib         10012352  bf4e9d302ebdb2e98f4f88c518c251c28c3f80f98170c3c8a6cb3a855c501b50
    ifs_shift_slow_late.lib           2661590  b484f32bc6cf2e946dd94453732683cd5ca0918fd4da8fcab47ed44312e82c89
    ifs_shift_slow_early.lib          2660791  1d88a32ed5a640f34161694ee8a40a80103b9e68010856bf9b3fbc609980689a
    ifs_shift_typical_late.lib        2652053  b5bf128dcb323d5b8e710abd473491f0f816501a7740ec4d3454c098b6398709
    ifs_shift_typical_early.lib       2651967  dba93318d18d40ed7f28d7bcad5abaa3fdfe7a607095caef923946745b60d12c
    ifs_shift_fast_late.lib           2644619  469a9068a97a7639bd0cbe9dfd9cc2e3e291951ac02b67cc54598b5fbca78b50
    ifs_shift_fast_early.lib          2644621  0f5ae9abe83dcba0a127721324f1b7d942ca01dae3cbc767d97ccb0ea024db6e
    ifs_slow.spef                   213006049  8185c11068819be499ea67a318d8899017a05cf87ef6bf595192ad1935099dbc
    ifs_typical.spef                213006049  8185c11068819be499ea67a318d8899017a05cf87ef6bf595192ad1935099dbc
    ifs_fast.spef                   213006049  8185c11068819be499ea67a318d8899017a05cf87ef6bf595192ad1935099dbc
    ifs_func.sdc                      1178638  28b1df73cb6a6298e4c92a1caa8f9f034887e7259695fe7e945b18d8cf25c62d
    ifs_mbist.sdc                     1178638  264e361c3dee98a4590e991fef15663260d7be5189a4cabab8346cbfbe28acf4
    ifs_shift.sdc                     1306678  ddb9294c92e6e5b86c65f1732b3ae582dedf49c51b30983d8261a6a45b5b1dab

The LEF abstract and the shift constraints equal release 1.4's byte for byte. The func and
mbist constraints differ from release 1.4's in one name: the register nearest the mean clock
arrival, against which the port delays count, is ``u_store.bank_rdata[1378]`` here and
``u_datapath.u_fifo.entry[1325]`` in release 1.4 (a ``diff`` with that name replaced found
nothing else). The frozen block's manifest, build/flow/handoff/manifest.txt, holds the 29
checksums that runs/release_1.4.rst lists.

Own checks in ``make signoff``
------------------------------

``make signoff`` ran every own check of both blocks after the sign-off command;
``signoff: 34 passed, 0 open, 0 failed`` counts each block's sign-off command as one step. The
whole run took 1 h 59 min (07:15 to 09:14 UTC).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Frozen block (``build/flow``)
     - ECO 1 (``build/eco1``)
   * - Floorplan, placed database, and its failing case
     - pass, fails as it must (12 s, 22 s)
     - not run: the ECO has no placed database of its own
   * - Floorplan of the final database, and its failing case
     - pass, fails as it must (39 s, 83 s)
     - pass, fails as it must (42 s, 86 s): 32 chains of 86 to 479 flops, keep-out clear;
       utilization is reported and not judged (55.9% without fillers), as the design
       specification's floorplan check gives for a final database
   * - Four-state reset simulation
     - pass, and its failing case fails (6 s, 7 s)
     - pass on the patched RTL (8 s)
   * - Scan flush, and its failing case
     - pass on all 32 chains, fails as it must (136 s, 138 s)
     - pass on all 32 chains with the ECO's chain report, chain 24 at 479 flops (145 s); with
       the frozen report it fails on exactly the lengthened chain 24, as it must (130 s)
   * - Clock tree
     - pass, 21 of 21 (244 s); failing cases fail (242 s)
     - pass, 21 of 21 (247 s): all 14,757 registers clocked; port registers -23.8 to +23.8 ps
       at SS, -18.0 to +19.0 at TT, -14.7 to +16.8 at FF; worst clock-network pin 40.4 ps of
       17,625 at TT
   * - Clock-net lengths
     - written (17 s)
     - written (15 s)
   * - BIST and readback results on the final netlist
     - pass (226 s, 12 s); rows in runs/bist_results.csv and runs/readback_results.csv name
       1bab6e5
     - pass (240 s, 11 s); runs/eco1_bist_results.csv and runs/eco1_readback_results.csv,
       equal to the frozen block's rows but for the commit and netlist
   * - LEF pin order
     - pass, fails as it must (6 s, 6 s)
     - pass, 6 of 6 (5 s)
   * - Liberty boundary
     - pass, 45 of 45 (316 s); failing cases fail (295 s)
     - pass, 45 of 45 (307 s): every figure of 2,738 ports at 4 conditions within 0.68 ps
   * - Vt mix
     - pass, SLVT 9.4% of 86,560 (9 s); failing case fails (18 s)
     - pass, SLVT 9.4% of 86,723 (8,127) (9 s)
   * - Proof of the ECO's mapped logic, failing case
     - not applicable
     - fails against the wrong decode, as it must (4 s)

On the ECO, ``make signoff`` runs the failing cases of the final floorplan check, the scan
flush and the logic proof. The failing cases of reset simulation, LEF pin order, the clock
tree, the Liberty boundary and Vt mix read the same scripts as the ECO's checks and ran on the
frozen block only.

The release runs took 63 min (``ifs``, 08:23 to 09:26 UTC) and 66 min (``ifs_eco1``, 08:23 to
09:29 UTC), beside the own checks.

Open after this release
-----------------------

The open items of release 1.4 stand for both blocks, since the ECO keeps the frozen layout and
its clock tree: the clock nets are routed together with the signal nets (review row C9), the
gate trunks are not split by load (review row C2), three port repeater nets and 35 tree nets
detour by more than 10%, and the timing models' limits of runs/views_1.4.rst. The ECO holds
10.7 ps of setup at SS against the frozen block's 24.5 ps; its worst path runs from the
``por_n`` synchronizer to a CORE_DISABLE flop's synchronous reset. The worst slew at SS is
316.9 ps of 320 in the ECO against 304.0 ps in the frozen block, at the D pin of
``g_core[1].u_core.test_out[20]``: the net's routing is the same in both DEFs, and its
extracted capacitance rose from 30.4 to 31.8 fF, with 21 of the ECO's added or rerouted nets
beside it on the same layer (runs/eco1.rst, Before and after). One mutant of the patched RTL survives every run and is shown to reach no output
(runs/eco1.rst).
