===================
Revision 1 mends
===================

Six defects of revision 1 were found at the ports and in the constraints after release 1.5.
Each was mended in the RTL, and each has a bench test that fails on the RTL before its mend and
passes after it: the first five against the RTL of 0cee4e3, the sixth against the RTL of
60e8dad. The RTL with the first five mends went through a full build of main's flow and
``make signoff`` (658dd84). The sixth mend is b4c8e82 (TEST entry, below); its layout build was
stopped in the detailed route (Layout of the six mends, below). The ID stays 0x49465314.

Causes and mends
================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Cause
     - Mend
   * - ``rst_n`` in TEST after a signature mismatch admits the core
     - The sequencer wrote the record's mismatch flag only when TEST ended. Until then the
       mismatch lived in the pattern engine, which the ``clk`` reset clears.
     - The pattern engine gives a pulse at each compare that mismatches, and the record and
       STATUS bit 10 take it at the next edge.
   * - Two events in one cycle set one bit
     - The drain and TEST branches tested CANCEL before the watchdog in one if/else chain.
     - Every cause present sets its bit. The watchdog's expiry in the cycle in which the run
       completes also sets TEST_WATCHDOG and TEST_ABORTED.
   * - BIST_START beside an accepted held SERVICE is lost
     - IDLE's accepting branch neither ran BIST nor set REFUSED_BIST, while the command latch
       dropped the BIST_START.
     - That branch sets REFUSED_BIST when a BIST_START is taken with it.
   * - ECC_INJECT written beside an armed flip is lost
     - ARM cleared on the edge after the flip, over a write made in the flip's cycle, and a
       hold-off flag blocked a write one cycle later.
     - ARM clears at the edge that writes the flips, and the hold-off flag is gone.
   * - BIST select switches on an untimed path
     - ``bist_sel`` and ``bist_ce`` rose together, so the macros were enabled in the cycle in
       which the select registers, held by case analysis, changed.
     - ``bist_sel`` rises with ``bist_start``, a cycle before the first enable. The bench
       checks every wrapper in every cycle.
   * - A CANCEL between TEST entry and the first scan shift leaves FAIL_PATTERN of an earlier
       run
     - The sequencer committed PHASE TEST and the clamp 1111 at the end of SPILL, then waited
       four cycles for output hold to reach the core before it raised ``test_start``. The
       pattern engine cleared FAIL_PATTERN and took PATTERN_BASE and FABRIC_TIMEOUT only on
       ``test_start``, and the TEST watchdog was loaded there too. The CANCEL branch of those
       four cycles never raised ``test_start``.
     - The sequencer raises ``test_entry`` with PHASE TEST and loads the TEST watchdog there,
       and the four cycles end TEST on a CANCEL or on the watchdog's expiry. On ``test_entry``
       the engine takes PATTERN_BASE and FABRIC_TIMEOUT and clears FAIL_PATTERN (b4c8e82).

Bench
=====

Each test sweeps its input across the cycle in which the two events meet, so that it also
checks the alignments on either side. The runs below were made with the bench of ba64fbd, once
on the RTL of 0cee4e3 and once on the mended RTL (``make bench``, Verilator 5, 4 threads).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Test
     - First failing line on 0cee4e3
   * - resets
     - ``rst_n`` at points from 8 shifts before to 150 cycles after the last unload shift of a
       mismatching signature (S = 2, six patterns); every end after the compare must be
       FENCED 0001 with SIGNATURE_MISMATCH and RESET_RESUME
     - ``ERROR rst_n 12 cycles after shift 128 of TEST (144 shifts at the pins), after
       signature 0 mismatched: STATE 000010a0, the core was not fenced``
   * - drain
     - DRAIN_TIMEOUT from 40 to 140 against SERVICE and CANCEL, with a core that never raises
       ``cK_hold_ack``
     - ``ERROR drain watchdog and CANCEL: time-out 51 (both in one cycle): STATUS 00000020,
       expected 00000028``
   * - patterns
     - TEST_TIMEOUT across a CANCEL and across the end of the run
     - ``ERROR TEST watchdog and CANCEL: time-out 317 (both in one cycle): STATUS 00000041,
       expected 00000241``
   * - bist
     - BIST_START from 23 cycles before to 6 cycles after the end of the resume window, with a
       SERVICE of core 0 held; each must run BIST or be refused
     - ``STATUS after BIST_START -13 cycles from the window end, the held SERVICE accepted:
       register 03 reads 00000000, expected 00000002`` (in a build without the select check)
   * - ecc
     - A second ECC_INJECT (COUNT 2, LANE 2, BIT 30) from 15 cycles before to 8 after the first
       flip of a spill; its double error must land on one data beat and lose the state
     - ``ERROR core 3: expected FENCED with state lost, STATE 000000b0 clamp 0000 lost 0``
   * - every run
     - The BIST select check in all 22 wrappers: in a cycle in which ``sel_q`` has just
       changed, ``ce`` and ``bist_ce_q`` must be low
     - ``ERROR u_pattern.u_sig: BIST select went to 1 with the macro enabled (ce 0,
       bist_ce_q 1)``, and the same for the other 21 wrappers, in the bist run

On the mended RTL all 11 runs pass. The ECC sweep found one more case that 0cee4e3 got wrong: a
second write made 5 to 15 cycles before the first flip left ARM at 1 and applied neither
injection, and the core was admitted. The mend covers it. STATUS.SIGNATURE_MISMATCH reads 1
from the fourth cycle after the last unload shift of the compared response at the pins, for
every signature and for the unload-only pass.

Sign-off's function checks on ba64fbd (``signoff run --only lock,design,bench,coverage,mutants
-j 4``): bench 15 of 15, coverage 98.4% of lines and 97.4% of branches, mutants 30 of 30 and
20 of 20 (2 proved equivalent, 1 set aside by rule), 90.0% and 95.0% by the design's own bench
alone. The four mutants that only the fault plants catch are of the classes in
``tests/cases/survivor_*.patch``: the BIST_FAIL read, a decoder syndrome bit, a bank address bit
and a check macro's select.

Weaknesses of the tests
-----------------------

- The drain and TEST sweeps find the meeting from the pins (the fall of the clamps and the
  rise of ``cK_reset``) and assume that both causes leave the phase by the same path, which
  holds on the mended RTL.
- The sweep of TEST_TIMEOUT across the end of the run cannot find the meeting at the ports,
  since a completed run leaves TEST sooner than a watchdog abort. It checks a weaker rule
  (every point sets both watchdog bits or neither, and TEST never ends later than either cause
  alone) and passes on 0cee4e3 too.
- In the BIST_START sweep every BIST_START is refused on both RTLs, so the branch in which
  BIST runs is not reached there.
- The select check is bound into the wrappers, so sign-off's own bench, which may not reach
  inside the design, and the gate-level runs do not carry it.

TEST entry (b4c8e82)
====================

The cancel run's sweep across the end of SPILL (16 steps, each moving the last spill beat one
cycle earlier against a register write) now also covers FAIL_PATTERN and the three settings
that TEST takes:

- Each step first runs a service of core 2 whose response mismatches at pattern 1 to 7 (by
  step). It must end FENCED with SIGNATURE_MISMATCH and FAIL_PATTERN 0x80000000 plus that
  pattern, and the fence is released.
- Then the CANCEL: after a cancel that acted in SPILL, FAIL_PATTERN must keep that value; after
  one that acted in TEST, it must read 0.
- Then, one service each, a write of TEST_TIMEOUT 0, of FABRIC_TIMEOUT 0 and of PATTERN_BASE_LO
  with the base of a second copy of the pattern set, with the same timing as the cancel. A
  write that applies to the running TEST shows as TEST_WATCHDOG with TEST_ABORTED, as
  FABRIC_TIMEOUT with TEST_ABORTED, or as the first fabric read from the copy. One that does not
  must leave a full TEST and STATUS DONE, and the next service, run before the register is
  written back, must show it. Once a write has missed the running TEST, every later step's must
  miss it too.
- The first step at which a write misses the running TEST must come one step after the first
  cancel in TEST for TEST_TIMEOUT, and one or two steps after it for PATTERN_BASE and
  FABRIC_TIMEOUT. A COMMAND acts a cycle after a setting written by the same access, since the
  sequencer decodes it from a register; the sequencer takes TEST_TIMEOUT in the cycle that
  decides a CANCEL at TEST entry, and the engine takes its settings one cycle later, with
  PHASE TEST.

The bench with this sweep (``make build/sim/ifs_tb``, Verilator 5, 4 threads), cancel run
(``+test=cancel +period_ns=1.0``):

- On the RTL of 60e8dad it stops at step 1, the first cancel in TEST: ``FAIL_PATTERN after a
  cancel in TEST at step 1 of the sweep: register 0f reads 80000005, expected 00000000 under
  mask 8000ffff``.
- On the RTL of b4c8e82 it passes in about 9 s of wall time and 715,000 ``clk`` cycles (the
  run's cycle limit went from 600,000 to 800,000 for it): 4 cancels in SPILL and 12 in TEST,
  all 12 before the first shift; TEST_TIMEOUT misses the running TEST from step 2 (one step
  after the first cancel in TEST), and FABRIC_TIMEOUT and PATTERN_BASE from step 3 (two steps).

Four patches in ``tests/cases`` put back one part of the defect each, and ``make bench-faults``
requires the cancel run to stop with its error. On the tree of this record:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Error of the cancel run
   * - fault_fail_pattern_at_run_start
     - ``FAIL_PATTERN after a cancel in TEST at step 1 of the sweep: register 0f reads
       80000005, expected 00000000 under mask 8000ffff``
   * - fault_base_at_run_start
     - ``PATTERN_BASE is taken 5 cycles after TEST entry``
   * - fault_fabric_timeout_at_run_start
     - ``FABRIC_TIMEOUT is taken 5 cycles after TEST entry``
   * - fault_watchdog_at_run_start
     - ``TEST_TIMEOUT is taken 4 cycles after TEST entry``

The patch of the earlier fault, ``fault_cancel_test_entry``, was written anew against b4c8e82's
sequencer, since the CANCEL branch it edits now also tests the watchdog. It still stops the
cancel run with ``left output hold without a core reset pulse``.

The check that a PATTERN_BASE_LO write which missed the running TEST applies to the next
service has its own bad input, ``tests/cases/bad_base_taken_once.patch`` (the engine takes
PATTERN_BASE at the first TEST entry after reset only). The bench built on it
(``make build/results/patched/bad_base_taken_once/ifs_tb``) stops the cancel run with
``first pattern read at 3a5c001200 in the service after a PATTERN_BASE_LO write in TEST``.
The TEST_TIMEOUT and FABRIC_TIMEOUT writes are checked in the next service by its
STATUS, through the service task's STATUS check.

Weakness of this test:

- The sweep runs at the rated clocks only, with the register port's latency fixed by the
  bench's ``reg_clk``; the step count between the write and TEST entry comes from that latency.

Layout of the first five mends
==============================

The RTL with the first five mends was built by main's flow as it stands (``make gds
FLOW_THREADS=8``) from an empty build folder, starting at 03:05 UTC on 28 December 2026 from
commit ef46b2b. Every later commit before 658dd84 leaves the flow's inputs as they were, so the stage keys hold for it. It is the
first full build with the clock nets routed first in both global routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure at the stage's end
   * - Synthesis
     - 1 min 26 s
     - 55,524 cells, 8,240.3 um2
   * - Scan, floorplan with the spare islands, grid
     - 1 min 7 s
     -
   * - Global placement and stitching
     - 12 min 18 s
     -
   * - Repair and legalization
     - 3 min 45 s
     - func WNS -0.1 ps at SS
   * - Clock tree (tree, balance, repair)
     - 4 min 21 s
     - func setup +3.3 ps at SS, hold +7.9 ps at FF, 9,670 hold buffers
   * - Scan enable tree, mbist hold
     - 6 min 40 s
     - mbist setup -17.4 ps at SS (a reset path through the wrappers' check registers)
   * - Global route, clock nets first
     - 55 min 34 s
     - 0 spaced rules dropped, 0 overflow, func setup -84.9 ps at SS, 5,290 hold buffers
   * - Repair on the global routes
     - 12 min 22 s
     - func and mbist setup +9.4 ps at SS, hold +14.4 ps at FF
   * - Detailed route and fill
     - 2 h 15 min 25 s
     - 1 marker after 25 rounds (peak 15.6 GB)

The detailed route converged as release 1.3's did, unlike the trial build of the revision 2
layout with the joint global route (runs/revision2.rst). Markers after each round::

    this build:    57455 15892 11890 1516 535 169 135 97 66 65 47 40 36 36 5 5 2 2 2 1 1 1 1 1 1
    release 1.3:   41934  9692  7046  842 348 225 145 98 58 27
    trial build:   19063 16159  7882 6467 5696 4832 4408 4222 3846 2033

After round 10 the 47 markers lay in two clusters, at x = 195 um, y = 9 to 14 um (M2 to M6) and
at x = 35 to 42 um, y = 51 to 58 um (M3), and none in the strip under core 1's pins that held
most of the trial's. The one marker left after round 25 is a short of a signal net to VSS on M3
at (35.17, 53.44) um, which the routed-buffer stage's route takes up again.

Cell density of the strips along the south edge under core 1's pins, x = 120 to 160 um from the
core's edge, by ``scripts/strip_density.tcl`` (40 x 10 um strips, cells other than macros, taps
and fillers, by percent of the strip)::

    stage               y 0-10   y 10-20
    placement            34.2     42.1
    clock tree           49.7     45.0
    global route         54.5     50.5
    global-route repair  55.5     51.8

Most of the rise is hold buffers. In this strip they cover 13.7%
after the clock tree and 17.0% after the global-route repair, of the 15.5 and 21.3 points that
the strip gains from placement. In the whole bottom 10 um lie 4,597 of the 10,014 hold buffers
after the clock tree and 5,755 of 15,464 after the global route. The trial's strip was not
measured by this script, so the two builds' densities are not compared here.

Routed stages and final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figure
   * - Extraction of the detailed route
     - 07:00
     - func setup -19.8 ps at SS, hold +1.8 ps at FF
   * - Routed buffers and their route, marker stage, extraction
     - 07:39
     - 35 slew buffers; reroute markers 2249 250 141 14 2 2 0
   * - Threshold swaps
     - 07:55
     - 7 clock cells for the window, 6 cells for func setup, 2 slew drivers
   * - Final database, GDS, SPEF
     - 07:59
     - func and mbist setup +1.8 ps at SS, hold +6.6 ps at FF

``scripts/check_clock_tree.py`` on the extracted database before the swaps (5_4_cleared, the
rule of ``make check-clock-tree-before-swaps``) passed 22 of 22::

    PASS skew func slow: 2763 port registers from -26.0 to +24.2 ps of the mean 504.5 ps over 14712 registers, within 30 ps
    PASS skew func typical: 2763 port registers from -19.2 to +17.9 ps of the mean 379.4 ps over 14712 registers, within 30 ps
    PASS skew func fast: 2763 port registers from -15.6 to +14.3 ps of the mean 306.8 ps over 14712 registers, within 30 ps
    PASS slew func typical: worst 43.0 ps at clkbuf_macro_66311/A driven by clkbuf_6_27__f_clk, over 17772 clock network pins, within 60 ps

The window so holds without any swap. The swap stage still changed 7 clock cells, to reach its
own 24-ps target (``eco: window round 2, -23.7 to +23.4 ps at SS``).

The sign-off command (``signoff run signoff/ifs.toml -j 8``, 08:01 to 08:47 UTC, without
``--record``) ended ``SIGNOFF FAIL ifs (not signed off): 27 passed; failed: electrical,
record``. The record check fails because runs/signoff.csv holds no ``ifs`` row yet, which the
first ``make signoff`` writes. Its figures: setup slack 1.845 ps, hold slack 6.556 ps, 190.75 mW,
wire 1,584,200 um, cell area 12,441 um2, 99,854 timed endpoints. Among its lines::

    FAIL  electrical   16 of 19 items passed, 930 s
            fail slew/func/SS: 2 pins over; worst place6390/A 0.3294 ns (at most 0.32), u_store.g_bank[1].u_bank.u_data1.sel_q$_DFF_P_/D 0.3269 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 934 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  routing      6 of 6 items passed, 2415 s

Both pins are on the net that carries the BIST select to the wrappers' select registers
(``net6391``, behind ``place6391``). The routed-buffer stage saw them at 345.6 and 343.2 ps and
left them alone, since the setup slack at their driver was 13.9 ps, under the 30-ps reserve that
a slew buffer asks (``reroute: slew place6390/A 345.56 ps left alone, setup slack 13.9 ps at its
driver``), and the swap stage's two faster drivers brought them only to 329.4 and 326.9 ps.

Stronger driver on the select broadcast (658dd84)
=================================================

On the final database's extraction, with the wires as routed, ``place6391`` (BUFx3, SLVT) drove
42.5 fF over 106 um, and its own output slew was 167 ps of the 329 ps at the far load. Each cell
tried in its place in one sta session (func, SS) gave, at ``place6390/A``:

.. list-table::
   :header-rows: 1

   * - Driver
     - Slew at ``place6390/A``
     - Setup slack at the driver
   * - BUFx3 (as built)
     - 329.4 ps
     - 29.9 ps
   * - BUFx4f
     - 307.9 ps
     - 39.6 ps
   * - BUFx6f
     - 286.7 ps
     - 50.0 ps
   * - BUFx8
     - 277.2 ps
     - 41.1 ps

So the routed-buffer stage now gives a load past the library's 320-ps limit whose driver has no
room for a buffer a driver of at least twice the drive, of the same function and flavour,
legalized with the new buffers; both of the driver's nets are routed again, on M6 and M7 where
they span more than 80 um. In the same commit the stage keys were mended: a comment line inside a
section of the flow settings had been taken for a new section's title, so the settings after it,
most of the global route's and of the routed buffers', were in no stage's hash. A title is now a
comment line after an empty one. This changes the keys of the two global-route stages and of the
routed-buffer stage only, and no input of the global-route stages changed from ef46b2b to
658dd84 (``git diff ef46b2b 658dd84`` touches only the routed-buffer stage, the settings of its
section and the key rule). So in this build folder the two global-route keys were written anew
by make and their databases kept, and the build went on from the routed-buffer stage
(``make gds FLOW_THREADS=8``, 10:02 to 10:57 UTC). A build from an empty folder runs every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figure
   * - Routed buffers
     - 10:07
     - 1 hold buffer, 34 slew buffers, 2 stronger drivers: ``place6391`` BUFx3 to BUFx6f (for
       the select broadcast) and ``place9630`` BUFx10 to BUFx24 (``_52981_/A1`` at 320.01 ps,
       1.3 ps of setup slack at the driver); largest legalization move 0.82 um; 74 nets changed
   * - Route of the changed nets, marker stage, extraction
     - 10:36
     - reroute markers 2395 251 148 9 3 3 0; 0 markers after the routed-buffer route
   * - Threshold swaps
     - 10:51
     - 7 clock cells for the window, 6 cells for func setup; 0 slew pins over the limit
   * - Final database, GDS, SPEF
     - 10:57
     - func and mbist setup +1.8 ps at SS, hold +6.6 ps at FF

The stage's log names the last load of each driver's net in its reason line, not the worst one:
for ``place6391`` it names ``u_store.g_bank[2].u_bank.u_data0.sel_q$_DFF_P_/D`` (325.2 ps), while
``place6390/A`` read 345.6 ps. The choice of driver does not depend on it.

make signoff on the final database (658dd84)
============================================

``make signoff THREADS=8`` ran from 11:03 UTC on this build folder and passed all 23 of its
steps (``signoff: 23 passed, 0 open, 0 failed``). The sign-off command's run took 2,875 s and
ended ``SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Since runs/signoff.csv held no ``ifs`` row, it ran with ``--record`` and wrote the 16
figures that later runs are held to: setup slack 1.846 ps, hold slack 6.556 ps, 190.746 mW,
wire 1,584,180 um, cell area 12,441.1 um2, 55,502 synthesized cells, 99,854 timed endpoints.
``electrical`` passed 19 of 19, ``slack`` 54 of 54, ``routing`` 6 of 6, ``drc`` 3 of 3 and
``lvs`` 7 of 7. signoff/pending is empty.

Own checks in that run:

- ``check-clock-tree-before-swaps`` (5_4_cleared): port registers -26.0 to +24.2 ps at SS, -19.2
  to +17.9 at TT, -15.6 to +14.3 at FF; clock-pin slew 43.0 ps at typical.
- ``check-clock-tree`` (final): -23.8 to +23.4 ps at SS, -17.6 to +17.0 at TT, -14.6 to +13.7 at
  FF; clock-pin slew 43.0 ps at typical over 17,772 pins.
- ``check-vt-mix``: SLVT 10.2% of 85,561 cells (LVT 26,156, RVT 50,718, SLVT 8,687).
- ``check-scan-flush`` on the final netlist: 32 chains of 86 to 475 flops flushed.
- ``check-liberty-boundary``: largest difference +0.68 ps, every mode and corner.
- ``bist-results`` and ``readback-results`` on the final netlist (rows of 658dd84 in
  runs/bist_results.csv and runs/readback_results.csv): 22 macros pass, each planted fault
  flags its macro, and every core's clean service is admitted and its faults lose the state.
- ``check-floorplan``, ``check-floorplan-final``, ``check-reset-x``, ``check-lef-pins``,
  ``clock-net-lengths`` and ``prove-mutant`` pass, and each ``-fails`` target fails on its case
  as it must.

Not run on this layout
----------------------

The release run (``signoff run --release``) and a build of this layout from an empty build
folder at 658dd84 or later.

Layout of the six mends (b4c8e82): stopped in the detailed route
================================================================

Main's flow as it stands (``make gds views handoff FLOW_THREADS=8``) was started on the RTL of
b4c8e82 from an empty build folder at 00:27 UTC on 30 December 2026. No input of the flow
differs between b4c8e82 and the commit of this record. Until 02:20 UTC the machine also ran the
bench, the function checks and a local run of ``.ci/run``, so the stage times up to the global
route are longer than they would be alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figure at the stage's end
   * - Synthesis, scan, floorplan with the spare islands, grid
     - 00:31
     - 55,372 cells, 8,220 um2
   * - Global placement and stitching
     - 00:53
     -
   * - Repair and legalization
     - 01:00
     -
   * - Clock tree (tree, balance, repair)
     - 01:08
     - func setup +3.0 ps at SS, hold +7.4 ps at FF, 10,571 hold buffers
   * - Scan enable tree, mbist hold
     - 01:17
     - mbist setup +1.3 ps at SS, 420 hold buffers
   * - Global route, clock nets first
     - 02:38
     - 0 spaced rules dropped, 0 overflow, func setup -31.0 ps at SS
   * - Repair on the global routes
     - 03:04
     - func and mbist setup +33.4 ps at SS, hold +13.1 ps at FF, 3,416 hold buffers
   * - Detailed route and fill
     - not finished
     - markers after rounds 0 to 7: 51776 14379 10480 3187 2366 1859 1488 1186

The detailed route converged more slowly than the build of the first five mends, whose rounds 0
to 7 ended at 57455 15892 11890 1516 535 169 135 97. Its rounds took about 12 minutes each at 8
threads and 13.5 to 14.3 GB, and round 7 ended at about 05:40 UTC. The route would not have
ended, with the routed stages and ``make signoff`` after it, within the time left to this work,
so the build was stopped in the detailed route.
No routed database of the RTL of b4c8e82 exists, and ``make signoff`` was not run on it.

The strips along the south edge are denser than in the earlier build.
``scripts/strip_density.tcl`` on the database after the global-route repair (cells other than
macros, taps and fillers, by percent of each 40 x 10 um strip from the core's lower left
corner)::

    x from (um)          0    40    80   120   160   200   240   280   320   360   400
    y 0-10 density     56.6  47.0  60.4  73.9  69.0  74.1  62.8  42.9  30.8  29.6   2.3
    y 0-10 hold bufs   12.4   8.5  16.2  20.3  15.0  19.6  16.3   8.2   7.4  10.8   0.6
    y 10-20 density    47.0  43.9  48.5  55.3  57.0  57.7  38.7  21.1  20.3  34.8   1.7

The strip under core 1's pins (x = 120 to 160 um, y = 0 to 10 um) holds 73.9%, against 55.5% in
the earlier build at the same stage, and hold buffers cover 20.3% of it (17.0% before). The
whole bottom 10 um holds 7,431 hold buffers, against 5,755 before. The same script on this
build's earlier databases shows that the strip is denser from global placement on, before any
hold buffer (percent of the strip, this build against the build of the first five mends)::

    stage               this build   first five mends
    placement              48.1           34.2
    clock tree             65.8           49.7
    global route           72.3           54.5
    global-route repair    73.9           55.5 Where the route's markers lie
was not read, since the route writes its marker report only at its end; that the dense strips
slow the route is a reading of these figures, not a measured cause.

Not run on the RTL of b4c8e82: the detailed route to its end, the routed stages, the timing
models and hand-off of this RTL, ``make signoff``, and the release run. The layout and
sign-off on main stay those of 658dd84, above, which lacks the sixth mend.

Function sign-off of the bench of this record (``signoff run signoff/ifs.toml -j 6 --only
lock,design,bench,coverage,mutants``, on the tree of e336622): SIGNOFF PARTIAL with all 5 run
checks passing; bench 15 of 15, coverage 98.7% of lines and 97.6% of branches, mutants 90.0%
and 95.0% by the design's own bench alone. ``make prove-mutant`` and ``make prove-mutant-fails``
pass, all 11 runs of ``make bench`` pass, and ``make bench-faults`` passes with its five
patches. A local run of ``.ci/run`` on a clean clone of e336622 (8 threads, empty HOME) passed
13 of 13 steps in 63 min 54 s while the layout build shared the machine; ``make place`` took
2,092 s of it and ``make bench-faults`` 482 s.
