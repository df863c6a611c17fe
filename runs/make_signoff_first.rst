First make signoff from a clean clone
=====================================

``make signoff THREADS=8`` was started in a fresh clone at commit 47efa2a (08:22 UTC). After
each fix below, the clone was updated and make started again. The content-keyed stages
rebuilt only what the fix touched, so every finished stage equals the one that a single run
of the later commit would give. The last flow change was 6476912 (placement at 62% density
with one-site padding). The global route of that commit was finished when a session ended
during detailed routing. The clone was then updated to b1bb77b, which changes only documents,
and ``make signoff`` resumed at 14:59 UTC from the stored global route. It ended at 18:04 UTC
with a GDS, the whole sign-off report in func, mbist and shift at every corner, and the own
checks. This is the run that wrote runs/signoff.csv and the layout picture
runs/layout_routed.png.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and scan swap
     - 2 min
     - 55,412 cells
   * - floorplan and grid
     - 1.5 min
     - frozen outline, core 401.274 x 160.38 um
   * - global placement (density 0.62)
     - 12 min
     -
   * - placement and repair
     - 6 min
     - 52.6% utilization
   * - clock tree
     - 5 min
     - port registers -25.2 to +53.0 ps of the mean (placement estimates)
   * - post-tree
     - 6 min
     - BIST select outputs and the scan controls buffered
   * - global route
     - not recorded (two routes of 4.9 and 3.5 min, repair and four balance rounds)
     - 11 overflows (M6 7, M2 2, M4 2), func setup -5.6 ps SS, hold -24.3 ps FF
   * - detailed route
     - 1 h 43 min, peak 39.1 GB
     - 4 markers after 25 rounds
   * - final stage (GDS, SPEF, reports)
     - 6 min
     - 35,551 um2 of cells and macros, 55% of the core
   * - timing views, three corners
     - 7 min
     -
   * - sign-off command, -j 8
     - 54 min
     - 20 passed, 4 failed, 4 open
   * - own checks
     - 14 min
     - 9 passed, check-clock-tree open

From the resumption to the end, make took 3 h 05 min at a peak of 40.0 GB (the detailed
router).

Detailed route
--------------

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 50179.    (round 0)
    [INFO DRT-0199]   Number of violations = 11983.    (round 1)
    [INFO DRT-0199]   Number of violations = 8702.     (round 2)
    [INFO DRT-0199]   Number of violations = 478.      (round 3)
    [INFO DRT-0199]   Number of violations = 68.       (round 4)
    [INFO DRT-0199]   Number of violations = 4.        (rounds 7 to 25)
    [INFO DRT-0267] cpu time = 12:20:46, elapsed time = 01:43:17, memory = 34078.55 (MB), peak = 39084.30 (MB)

The four markers left are M4 spacing where the pin edge of a check macro meets the
``rdata[0]`` wire of the macro stacked below it, at y = 120.48 um in four of the stacked pairs.
The global route before it still had 11 overflows, against the specification's none.

Timing
------

WNS and TNS in ps, from the flow's own reports on global-route estimates and on the extracted
SPEF of the final stage. The extracted figures equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (global route)
     - Setup WNS / TNS (extracted)
     - Hold WNS / TNS (extracted)
   * - func
     - SS
     - -5.6
     - -103.8 / -9,696.3
     - -12.7 / -21.3
   * - func
     - FF
     - +206.4
     - +186.7 / 0
     - -25.2 / -2,464.0
   * - mbist
     - SS
     - -5.6
     - -103.8 / -9,894.4
     - -12.7 / -21.3
   * - mbist
     - FF
     - +206.4
     - +186.7 / 0
     - -25.2 / -2,436.0
   * - shift
     - SS
     - +28.4
     - -40.9 / -395.8
     - +11.7 / 0
   * - shift
     - FF
     - +379.1
     - +317.9 / 0
     - -7.8 / -77.4

The setup miss runs from the reset synchronizer's last stage to 489 sync-reset and BIST select
registers across the die. The shift miss is the reset bypass from ``por_n`` under its 1 ns
bound. This run had no repair on extracted wires. Sign-off also reads hold -14.3 ps on 41 endpoints at
TT, and -14.1 ps at SS on three core port 3 inputs.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL ifs (not signed off): 20 passed; failed: drc, lvs, clocks, record; open: routing,
    ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail slew/func/TT: 124.73 ps (at most 60), g_core[3].u_core.spill_data_q[250]$_DFF_P_/CLK; 6 of 14752 pins over
    fail port_skew/func/SS/clk: 0.06441 ns (at most 0.05), g_core[3].u_core.spill_data_q[49]$_DFF_P_/CLK at 0.5496, mean 0.4852; 29 of 2809 port registers over
    fail slew/func/SS: 2903 pins over; worst place9174/A 0.7028 ns (at most 0.32)
    fail capacitance/func/SS: 8 pins over; worst _85472_/Y 32.17 fF (at most 23.04)
    fail drop/VDD: 11.542 % (at most 3), 80.8 mV at u_store.g_bank[3].u_bank.u_data0.u_macro (207.566, 120.6)
    fail drop/VSS: 25.311 % (at most 3), 177 mV at u_store.g_bank[2].u_bank.u_check.u_macro (169.258, 141.72)
    figures: die_area_um2=66801 core_area_um2=64356 cell_area_um2=11945 wire_length_um=1.6936e+06 power_mw=190.67
             setup_slack_ns=-0.10379 hold_slack_ns=-0.025154 timed_endpoints=99467

The drc, lvs and record checks failed only because their rows in signoff/pending had nothing
left under them. DRC (on 140 of 697 windows) and LVS are clean, and runs/signoff.csv now
exists. Those rows are removed. The clock slew miss had no row and has one now.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - size, structure, design, bench, placement, equiv, coverage, grid, crossings, gatesim,
       power, macros, parasitics, corners, rtl, mutants, exceptions, constrained, sdc, goals
   * - fail, stale pending row
     - drc, lvs, record
   * - fail
     - clocks (clock-pin slew at TT; port skew is open)
   * - open
     - routing, ir, slack, electrical

The ir figures use the grid and bump points of this commit. The points were generated for the
earlier outline, and the cause of the drop was found afterwards (runs/ir_grid.rst).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, with its failing case
     - pass
   * - four-state reset simulation, with its failing case
     - pass
   * - scan flush through all 32 chains of the final netlist, with its failing case
     - pass
   * - clock tree, with its failing cases
     - fails as listed: port registers -31.9 to +64.4 ps at SS, 174 tree pins over 60 ps at
       typical (worst 187.6 ps)
   * - Vt mix, with its failing case
     - pass: SLVT 9.6% of 84,461 cells (LVT 25,239, RVT 51,101, SLVT 8,121)
