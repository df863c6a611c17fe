Sixth closure run: the first full build of the rule-built clock tree
====================================================================

This run was to be release 1.3: a ``make signoff`` of the clock structure of the fifth closure
run (runs/closure_fifth.rst) in a clean checkout, on an empty build folder. It built every
stage, and the clock slew now meets the specification: every clock-network pin is within
60 ps at typical in all three modes, the worst at 47.4 ps. But the registers on the south-edge
ports spread to +56.7 ps of the mean at SS, so ``make check-clock-tree`` fails on the
port-register window at every corner, and the run is not a release. The sign-off command ended SIGNOFF FAIL on two of its checks,
clocks (the same window) and electrical (two pins 3 ps over the slew limit), and passed the
other 26, among them routing, DRC, LVS, IR drop and slack. The
cause of the window is found and fixed in the flow (see Port-register window below). Release 1.2
stays the current release.

What ran
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on 26 December 2026 in a clean clone of
main, on a build folder that was empty when it began at 09:41 UTC, at 8 flow threads. It was
started four times in the same checkout, each time after a stage had shown a flow change to be
needed, and make rebuilt only the stages whose inputs had changed:

#. At b9258c7 it built synthesis to the clock tree. The sign-off routing check of the fifth
   closure run's routed-buffer database then failed on the 0.160-um clock wires (review row
   C10), and the run was stopped in the global-route repair.
#. At 2f107b9 (the trunk rule at default width with 0.072-um spacing) it built the global route
   to the routed buffers' detailed route. Both detailed routes ended with 3 M2 spacing markers
   at the west edge of ``u_store.g_bank[4].u_bank.u_data0.u_macro``.
#. At 4832294 a new stage routed the marked nets again with an M2 strip kept free along that
   edge. It left 4 markers: the SRAM output ran down the last M3 track before the edge and
   dropped to M2 there, shorting the strip.
#. At 347a0c9 the strip covers M3 as well, and the stage ended with no marker. Every stage from
   there on, up to the sign-off command and the own checks, was built at 347a0c9.

The stages built at the earlier commits have the same content keys at 347a0c9, because no input
of theirs changed, so a run of 347a0c9 on an empty folder builds the same stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures
   * - Synthesis, scan, floorplan, grid
     - 1 min 6 s, 12 s, 12 s, 19 s
     -
   * - Global placement, placement
     - 9 min 48 s, 2 min 28 s
     -
   * - Clock tree, post-tree
     - 4 min 25 s, 4 min 37 s
     - 37 repeaters; port registers -21.8 to +72.1 ps at SS on placement estimates
   * - Global route
     - 35 min 17 s
     - 53 of 372 nets above the leaves on the spaced rule, 1 taken off by the router
       (GRT-0273); 0 overflows (M6 26.4%, M7 8.3%)
   * - Repair on the global routes
     - 11 min 42 s
     - func WNS +27.5 ps at SS, hold -3.3 ps at FF (1 endpoint)
   * - Detailed route and fill
     - 51 min 15 s
     - see Detailed routes
   * - Routed buffers, their detailed route
     - 4 min 57 s, 20 min 5 s
     - extraction: func WNS +26.3 ps at SS, hold -3.5 ps; 3 hold endpoints and 32 slew nets,
       35 buffers, largest legalization move 1.58 um
   * - Marker stage
     - 16 min 22 s
     - 2 nets and 21 gcell-line nets routed again, 0 markers
   * - Threshold swaps, final stage with its GDS, SPEF and constraints
     - 14 min 43 s, 4 min 1 s
     - window at SS from -29.1 to +75.2 ps down to -23.2 to +56.7 ps with 88 clock cells;
       func WNS +27.0 ps at SS, hold +5.2 ps at FF
   * - Timing models, hand-off views
     - 3 min 47 s, 5 min 20 s
     - one corner a session
   * - Sign-off command (``-j 8``)
     - 37 min
     - SIGNOFF FAIL: clocks, electrical (see Sign-off)

The picture (runs/layout_sixth.png) is this run's final layout, drawn from its DEF and GDS by
``scripts/layout_picture.py --floorplan 6_final.def runs/layout_sixth.png 1200 --wires
6_final.gds``.

Detailed routes
---------------

Each detailed route ran in one session. Time is that of the router's rounds, and memory is the
peak that the router reports.

.. list-table::
   :header-rows: 1

   * - Route
     - Markers at the end
     - Time
     - Peak memory
   * - Main route
     - 3 (M2 spacing at the west edge of bank 4's data0 SRAM), after 25 rounds
     - 49 min 0 s
     - 14.7 GB
   * - Routed buffers' route, 53 nets off that ended on a pin at a gcell line
     - the same 3, after 25 rounds
     - 17 min 6 s
     - 15.2 GB
   * - Marker stage, 2 marked and 21 gcell-line nets off, M2 and M3 strips on that edge
     - 0, after 4 rounds
     - 13 min 27 s
     - 15.5 GB

Release 1.2's main route took 1 h 39 min at 28.9 GB, and its routed buffers' route needed two
sessions. The marker stage's first version (M2 strip only) ended with 4 markers after 25
rounds. On the main route's database, where the same 3 markers stood, a trial of the M2-only
stage at 6 threads ended with none.

Clock tree
----------

``make check-clock-tree`` and ``make clock-net-lengths`` read release 1.2's final database
(before) and this run's (after), each with its own extraction. The three modes give equal
figures, so one row stands for func, mbist and shift. Slew is the worst at each class of pin,
insertion and skew are over the register and SRAM clock pins of ``clk``, and the window is that
of the 2,763 port registers against the mean of 14,666 registers (ps).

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
     - 45.6
     - 53.3
     - 30.9
     - 558.4 to 655.7
     - 97.3
     - -23.2 to +56.7
   * - TT, before
     - 51.8
     - 33.7
     - 62.7
     - 347.3 to 420.2
     - 72.9
     - -20.1 to +21.1
   * - TT, after
     - 40.3
     - 47.4
     - 23.0
     - 421.0 to 495.8
     - 74.8
     - -17.7 to +45.5
   * - FF, before
     - 51.2
     - 30.3
     - 60.6
     - 281.8 to 346.8
     - 65.0
     - -20.6 to +22.5
   * - FF, after
     - 39.1
     - 44.9
     - 19.1
     - 341.4 to 403.9
     - 62.5
     - -15.2 to +39.3

Every clock-network pin is within 60 ps at TT, so the slew part of the check passes in all
three modes, and the worst pin at SS (53.3 ps) is within the 60 ps that the tree is built to.
The SRAM pins fell from 66.7 to 30.9 ps at SS. The worst pin is now a register clock pin
(``u_datapath.contribution_q[19]$_DFF_P_/CLK`` behind ``clkbuf_leaf_664_clk``), since the tree
pins above it are no longer the limit. ``reg_clk`` reaches its 86 registers from 126.9 to
146.3 ps at SS.

.. list-table::
   :header-rows: 1

   * - Nets
     - Before: count, wire / box (um)
     - After: count, wire / box (um)
   * - Port net (``clk``)
     - 1, 34.6 / 34.9
     - 1, 19.9 / 19.8
   * - Port repeater nets
     - 6, worst 68.6 / 42.4
     - 7, 5 within 1.12, and 66.4 / 33.2 and 58.1 / 32.2
   * - Root net (``clknet_0_clk``)
     - 1, 89.8 / 70.2
     - 1, 24.6 / 18.7
   * - Nets of ``clk`` above the leaves with a box over 40 um
     - no rule
     - 54, mean wire / box 1.17, 33 over 1.10, worst 73.7 / 44.1
   * - Nets above the leaves with one load
     - not counted
     - 112, 7 over 1.10, worst 66.4 / 33.2
   * - Leaf nets
     - 1,059, worst ratio 2.29
     - 1,048, worst ratio 2.29
   * - SRAM clock nets
     - 22, 3.0 / 2.2 at most
     - 22, 3.3 / 1.9 at most

The root net and most two-pin nets run within about 10% of their box. Two of the port
repeater nets detoured, by a factor of 1.8 and 2.0, and the nets with many loads run 1.17
times their box on average, about what a Steiner tree of their pins needs.

Port-register window
--------------------

The latest port registers (``g_core[0].u_core.test_out[16]`` and its neighbours) hang on a
branch with two extra BUFx12 levels: after ``clkbuf_6_6__f_clk`` come ``max_length13734`` and
``max_length13733`` before the leaf buffer, 56 ps at SS. ``repair_clock_nets`` put them there
at its 35-um bound after the builder had balanced the tree, and the clock tree stage's own
report already read +72.4 ps at SS. The routed stage's threshold swaps brought it to +56.7 ps,
and could go no further, since every cell on that branch was already SLVT and the cells above
it also clock early port registers.

The 35-um bound was derived for the chain from the clock port to the root (design
specification, Clock tree slew), where the BUFx2 port driver needs it. Inside the tree the load
split bounds each net instead. The clock tree stage now keeps the repeaters on the chains from
the two clock ports to their roots and takes the others out (commit 4fa4c6b). On this run's
placement it kept 8 and took out 29, and its report reads:

.. code-block:: text

    before: clock cts clk slow: mean arrival 557.9 ps over 14666 registers, span 114.9 ps;
            2763 port registers from -21.8 to +72.1 ps
    after:  clock cts clk slow: mean arrival 494.4 ps over 14666 registers, span 46.5 ps;
            2763 port registers from -16.9 to +22.1 ps
    after:  clock cts clock-pin slew: worst 42.8 ps at g_core[1].u_core.u_data_gate.u_icg_6/CLK

These are placement estimates. A trial of commit 4fa4c6b in a build folder of its own, which
took this run's stages through placement under their keys, went on through the global route
(50 min 32 s at 8 threads, beside the sign-off command). Its stage report reads the window on
the global routes, after the stage's own balance rounds, and before the repair on the global
routes:

.. code-block:: text

    this run: grt clk slow: mean arrival 624.3 ps over 14666 registers, span 116.9 ps;
              2763 port registers from -19.1 to +76.0 ps
    trial:    grt clk slow: mean arrival 550.8 ps over 14666 registers, span 61.6 ps;
              2763 port registers from -21.7 to +31.7 ps
    trial:    grt clock-pin slew: worst 50.6 ps at u_bridge.hold_wdata_q[26]$_DFFE_PP_/CLK

The latest branches of the trial are clock gates of ``g_core[0]``'s data gate, +30 to +36 ps on
the routes against their balance on placement estimates, which the routed stage's threshold
swaps are left to close. Its routed figures are not known yet.

Sign-off
--------

.. code-block:: text

    FAIL  clocks       22 of 24 items passed, 2013 s
      fail port_skew/func/SS/clk: 0.056664 ns (at most 0.05),
        g_core[0].u_core.test_out[16]$_SDFF_PP0_/CLK at 0.6509, mean 0.5943; 22 of 2806 port registers over
      fail port_skew/mbist/SS/clk: the same
    FAIL  electrical   13 of 19 items passed, 808 s
      fail slew/func/SS: 2 pins over; worst place10804/A 0.323 ns (at most 0.32), place10803/A 0.3229 ns
      (the same two pins in every mode at SS and FF)
    PASS  routing      6 of 6 items passed, 2237 s
    SIGNOFF FAIL ifs (not signed off): 26 passed; failed: clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks failure is the port-register window above. The two slew pins are the loads of one
net. The routed-buffer stage saw them at 328.9 ps, over its 304-ps bound, but left them alone
because their driver had 57.8 ps of setup slack, under the 60 ps that the stage kept for every
buffer, and the threshold swaps made the driver faster but not enough. A slew buffer takes load
off its driver, so it now needs 30 ps there, and hold buffers still need 60 (commit b93e7d2).

The figures line of the run (``--record`` wrote them to the checkout's runs/signoff.csv, which
is not committed, since the run is not a release)::

    bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
    die_area_um2=66801 core_area_um2=64356 cell_area_um2=12396 wire_length_um=1.4072e+06
    power_mw=190.13 period_ns=1 setup_slack_ns=0.026993 hold_slack_ns=0.005159
    timed_endpoints=99671 exceptions=8 excepted_endpoints=3047 max_delays_ns=11

Against release 1.2 the wire is 5.2% shorter, the cell area 1.7% larger and the setup slack
6.3 ps smaller.

Own checks
----------

``make signoff`` ran every own check after the sign-off command (``signoff: 16 passed, 1 open,
1 failed``, where the failed step is the sign-off command and the open one check-clock-tree,
listed in signoff/pending).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - check-floorplan, its failing case
     - pass, fails as it must
     - 6 s, 13 s
   * - check-reset-x, its failing case
     - pass, fails as it must
     - 5 s, 5 s
   * - check-scan-flush, its failing case
     - pass (all 32 chains), fails as it must
     - 122 s, 137 s
   * - check-clock-tree
     - fails on the port-register window at every corner in every mode (open, pending row);
       clocks and slew pass
     - 242 s
   * - clock-net-lengths
     - written (table above)
     - 19 s
   * - check-clock-tree-fails
     - the three failing cases fail as they must
     - 225 s
   * - bist-results, readback-results
     - pass on this run's final netlist; their rows are not committed, since the run is not a
       release
     - 239 s, 13 s
   * - check-lef-pins, its failing case
     - pass, fails as it must
     - 6 s, 5 s
   * - check-liberty-boundary, its failing case
     - pass (57 of 57), fails as it must
     - 163 s, 161 s
   * - check-vt-mix, its failing case
     - pass (SLVT 9.4% of 87,595 cells), fails as it must
     - 7 s, 15 s

``make signoff`` took 5 h 42 min from its first start to its end, of which the four starts ran
for about 1 h 20 min that later stages did not use (the first global route and its repair, the
first threshold swaps and final stage, and the first marker stage).

Not run or not checked
----------------------

- The tree of commit 4fa4c6b has run only through the global route (the trial above).
- ``signoff run --release`` was not run, since this layout is not a release.
- The flow's extraction gives the spaced nets' wires the default width's values, which they
  now have, so the wide-wire question of the fifth closure run no longer arises.
- The own checks of ``make signoff`` ran after the sign-off command; their results are in the
  section Own checks below.
