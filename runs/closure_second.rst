Second closure run
==================

This run took the closure layout (runs/closure_first.rst) from the clock tree on through a
repair stage on the global routes, the detailed route, the routed repair and the final stage,
then a whole sign-off run. It ran in a clean checkout whose build folder held the earlier
stages: synthesis, scan, floorplan, grid and placement were reused by their content keys, and
every stage from the clock tree on was rebuilt. The tree ran at commit 53a795b, the global
route at 3e1045c, its repair stage and the detailed route at 951834f, the routed repair, final
stage and views at 5d5e221, and ``make signoff`` at e7e8074, whose stage scripts are the same
as those of the earlier commits for every stage it did not rebuild. Every tool ran at 8
threads, and the sign-off command at ``-j 10``.

What changed since the first closure run
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Record
   * - DRC, LVS, routing rules
     - Extraction for the routed repair in a session of its own, so the repaired database
       keeps the router's patches
     - runs/drc_patches.rst
   * - Clock slew
     - The clock port's wire to the root buffer repeated every 45 um
     - ``flow/cts.tcl``
   * - Hold, slew and load
     - After the port-window balance, hold and then slew repaired again on placement
       estimates; then slew, load, setup and hold repaired on the global routes in a stage
       of its own, inside one incremental route
     - ``flow/global_route.tcl``, ``flow/global_repair.tcl``
   * - Port-register window
     - Balanced on the extracted wires by the flavour of the clock cells
     - runs/eco_flavour.rst
   * - Timing models
     - Constraints read without the port drivers and output loads
     - runs/views_trial.rst

Attempts at the global-route stage
----------------------------------

Three orders of the global-route repairs were tried on the same tree.

A. Hold repaired after the balance on placement estimates, the grid routed again, then slew
   repaired on the routes (commit 53a795b). After the reroute the estimate read hold at
   -37.0 ps at SS and -35.0 ps at FF (TNS -886 ps), against -16.4 and -13.2 ps with the old
   order. The slew repair then spent over 20 minutes on its first nets, because each buffer
   started a route of the whole grid (``GlobalRouter::updateDirtyRoutes`` from
   ``EstimateParasitics::ensureWireParasitic`` under ``RepairDesign::makeRepeater`` in a stack
   sample). The run was stopped.

B. The old order (hold before the final route), then after the balance a second hold pass and
   a slew repair on placement estimates with wires 20% more resistive and the fitted
   capacitance, inside one incremental route (commit 3e1045c). The stage ended with no
   overflow and hold at -0.8 ps at SS and -5.5 ps at FF, but setup read -77.2 ps and 560 pins
   were over the slew limit on the routes. The worst, a fill bus bit of core port 2, had 79 fF
   of wire in a box of 122 x 10 um beside the south pin edge, a detour that no placement
   estimate sees. The setup path (``u_bridge.acc_addr[4]`` to ``u_regs.acc_rdata[9]``) ran
   through two such wires (170 and 174 ps).

C. B followed by a stage that repairs on the routes' own parasitics inside one incremental
   route (commit 951834f): slew and load, setup in func and mbist, hold in all
   three modes, slew and load again, then legalization and one route of the changed nets.
   Inside the incremental route the repairs do not route the grid per buffer, and the stage
   took 9 minutes.

.. list-table::
   :header-rows: 1

   * - Global routes, func
     - Setup WNS at SS
     - Hold WNS at SS / FF
     - Pins over slew or load
   * - First closure run
     - -47.0 ps
     - -16.6 / -12.0 ps
     - 661
   * - B
     - -77.2 ps
     - -0.8 / -5.5 ps
     - 560
   * - C
     - +28.3 ps
     - +16.8 / +4.0 ps
     - 0

C added 561 buffers in 322 nets for slew, 9 for setup and 1,142 hold buffers, and put the
port registers at -21.9 to +33.7 ps of the mean at SS on its estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree
     - 4 min 52 s
     - 9 repeaters on the clock ports' wires; port registers -23.6 to +21.1 ps of the mean at SS
       on placement estimates; func setup +3.1 ps, hold +6.7 ps at FF
   * - Post-tree
     - 5 min 56 s
     - test controls buffered
   * - Global route (attempt B)
     - 37 min 13 s
     - no overflow after the final route; see above
   * - Repair on the global routes
     - 8 min 57 s
     - see above
   * - Detailed route
     - 1 h 38 min 46 s (10.0 CPU-hours)
     - 0 markers after 20 rounds (42,749 after the first), peak 28.9 GB
   * - Routed repair
     - about 15 min
     - 62 clock cells for the window, 18 cells slower for hold, 14 drivers faster for slew

The detailed route took half an hour longer than in the first closure run and its first round
left 42,749 markers against 29,624, after the 2,800 or so buffers of the repairs. The last
markers were M3 shorts between signal wires and the supply via stacks, and the route reached
0 in its 20th round.

Routed repair
-------------

Flow extraction, func unless named, in ps:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS
     - Hold WNS at SS / FF
     - Port registers at SS
     - Pins over slew at SS
   * - Before the repair
     - +28.3 (shift +724.1)
     - -6.9 / -2.0 (shift +21.1 / +2.2)
     - -34.4 to +42.0
     - 39
   * - After the window balance
     - +28.3
     - -6.1 / -1.6
     - -23.8 to +24.8
     -
   * - After the repair
     - +28.3 (shift +724.1)
     - -0.6 / +2.7 (shift +18.5 / +4.4)
     - -23.8 to +24.8
     - 3

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in the clean checkout of e7e8074 ran the
sign-off command in 34 minutes and wrote runs/signoff.csv. Its last line::

  SIGNOFF OPEN ifs (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passes. DRC (0 judged markers on 140 sampled windows, 117,963 in
the 17 rules that stock blocks break too, not judged), LVS, the routing rule check (0
violations), IR drop (2.19% on VDD, 2.00% on VSS) and the clock checks pass. The two open
items, both under pending rows:

- hold -0.3 ps at SS, ``c3_spill_data[103]`` into ``g_core[3].u_core.spill_data_q[103]``, one
  endpoint in each mode; met at TT and FF;
- 3 pins over the slew limit at SS, the worst ``g_core[3].u_core.spill_data_q[36]/D`` at
  0.329 ns against 0.32 ns.

Sign-off read the same hold as the flow's extraction within 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First closure run
     - Second closure run
   * - Setup WNS, SS
     - +4.1 ps
     - +28.3 ps
   * - Hold WNS
     - -8.8 ps (FF, 14 endpoints)
     - -0.3 ps (SS, 1 endpoint)
   * - Pins over slew / load, SS
     - 780 / 2
     - 3 / 0
   * - DRC markers judged
     - 35,529
     - 0
   * - Routing rule violations
     - 42,141
     - 0
   * - Port registers at SS
     - -33.6 to +39.6 ps
     - -23.8 to +24.8 ps
   * - Cell area
     - 11,708 um2
     - 12,176 um2
   * - Power at the workload
     - 189.8 mW
     - 190.6 mW

Own checks
----------

The own checks in the same ``make signoff`` ended 12 passed and 5 failed. The floorplan, the
four-state reset simulation, the LEF pin order, the Liberty boundary (57 of 57 comparisons)
and the Vt mix (SLVT 9.8% of 83,764 cells) pass, each with its failing case.

- check-clock-tree fails on the clock slew at typical: 9 of 17,600 clock-network pins are over
  60 ps, the worst 87.3 ps at the clock pin of the tag memory ``u_store.u_tag0``, whose macro
  buffer sits in the cell band about 60 um of wire away. The port-register window passes at
  every corner (-23.8 to +24.8 ps at SS, -17.3 to +22.4 ps at TT, -16.3 to +22.7 ps at FF).
  Its failing cases pass.
- check-scan-flush, its failing case, bist-results and readback-results stopped in Verilator on
  a missing ``ICGx1_ASAP7_75t_SL``: the window balance had moved clock gates to other
  flavours, and the checks' behavioural clock gate existed only in LVT. The models now cover
  every flavour (commit 2e0103f), and the four were run again on the same final database
  and netlist: the scan flush passes (65 of 65, all 32 chains) and its failing case fails as
  it must; the BIST results on the final netlist pass (23 runs, every macro's plant read
  FAIL for that macro alone) and so do the readback results (5 runs, every core), and
  runs/bist_results.csv and runs/readback_results.csv now hold the rows of that netlist.
