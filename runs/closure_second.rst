Second closure run
==================

This run took the closure layout (runs/closure_first.rst) from the clock tree on through a
repair stage on the global routes, the detailed route, the routed repair and the final stage,
then a whole sign-off run. It ran in a clean checkout whose build folder held the earlier
stages: synthesis, scan, floorplan, grid and placement were reused by their content keys, and
every stage from the clock tree on was rebuilt. Every tool ran at 8 threads.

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
