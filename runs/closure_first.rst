First closure run
=================

This run took the frozen RTL through every stage again after the changes that the first
clean-clone ``make signoff`` (runs/make_signoff_first.rst, commit b1bb77b) called for. It ran
in the working build folder, so synthesis and scan insertion were reused by their content keys,
and every stage from the floorplan on was rebuilt. The floorplan to detailed route ran at
commit 809bd79 and the stages after it at commit 0f3f5bb, whose stage scripts for the earlier
stages are the same. Every tool ran at 8 threads.

What changed since b1bb77b
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Record
   * - Router memory
     - Rail cuts 0.54 um apart in place of 3.3 million at the minimum pitch
     - runs/router_memory.rst
   * - Routing markers
     - Four M4 tracks between stacked macros
     - doc/plan.rst (Macro row)
   * - Estimate
     - Layer capacitance fitted to extraction, 30 ps setup margin at global route
     - runs/correlation.rst
   * - Shift
     - Reset pins timed as the tester drives them, hold from them timed in every mode
     - ``constraints/ifs_common.sdc``
   * - Hold
     - Hold repaired in all three modes at global route with a 15 ps margin
     - ``flow/global_route.tcl``
   * - Global route
     - More reserve on M2 and M3, 30 rip-up rounds for the final route
     - ``flow/settings.tcl`` (Global route)
   * - Clock tree
     - Clock gates cloned per group of register clusters, heavy tree nets split
     - runs/clock_tree.rst
   * - Routed repair
     - Threshold-flavour swaps only, in the chain before the final stage
     - runs/eco_flavour.rst

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global placement
     - 15 min 46 s
     - two timing-driven rounds
   * - Repair and detailed placement
     - 4 min 11 s
     - func setup +1.6 ps on placement estimates
   * - Clock tree
     - 5 min 12 s
     - 10 gates cloned to 78 copies over 258 clusters, 41 tree nets split, 10,645 hold
       buffers; port registers -18.5 to +37.6 ps of the mean at SS
   * - Post-tree
     - 5 min 54 s
     - test controls buffered, 491 hold buffers in mbist
   * - Global route
     - 36 min 45 s
     - see below
   * - Detailed route
     - 1 h 06 min
     - 0 markers after 5 rounds and the guide rounds, peak 28.0 GB, no antenna violation
   * - Routed repair
     - 12 min 31 s
     - 16 cells to a faster flavour in func, 160 and 1 to a slower one in func and shift
   * - Final stage
     - about 4.5 min with extraction and reports
     - design area 35,315 um2 with the macros, 55% of the core

Global route
------------

The first route, which only feeds the repairs, ended with 80 overflows after its 8 rounds (M2
23, M4 28, M6 28), more than the 10 of b1bb77b, because M2 now keeps half its tracks in reserve.
The final route removed all of them within its 30 rounds::

  M2              767802        337736           43.99%             0 /  0 /  0
  M4             1158343        574255           49.58%             0 /  0 /  0
  M6             1394790        388909           27.88%             0 /  0 /  0
  Total          7509205       2540561           33.83%             0 /  0 /  0

A first attempt at this stage repaired hold on the global routes. Each hold buffer then started
an incremental route of the whole grid (``GlobalRouter::updateDirtyRoutes`` under
``RepairHold::makeHoldDelay`` in a stack sample), and after 30 minutes the repair of 6,870
endpoints had not finished its first round. It was stopped, and hold is now repaired on
placement estimates in all three modes (5,237, 114 and 45 buffers).

Timing through the stages
-------------------------

Setup at SS and hold at FF, func mode unless named, in ps. The global-route figures use the
fitted layer capacitance; the routed figures use the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS
     - Hold WNS (FF)
     - Port registers at SS
   * - After the tree and its repair
     - +2.7
     - +6.7
     - -18.5 to +37.6
   * - Global route, after repair and balance
     - -47.0
     - -12.0
     - -21.8 to +35.3
   * - Extracted, before the routed repair
     - -31.7 (shift +716.2)
     - -9.1 (shift -6.3)
     -
   * - Extracted, final
     - +4.1 (mbist +4.1, shift +716.2)
     - -8.7 (mbist -8.7, shift -2.2); -4.6 at SS
     - -33.6 to +39.6

Against b1bb77b the final setup went from -103.8 to +4.1 ps and the final hold at FF from -25.2
to -8.7 ps. The worst global-route path is now a datapath path (``u_datapath.u_fifo.read_ptr``
to ``u_datapath.difference``), no longer the reset synchronizer's fan-out, which the fitted
estimate repaired before routing.

What is still open after the flow
---------------------------------

- Hold misses of up to 8.7 ps at FF on core port input registers. The routed repair's slower
  flavours do not reach them, since the paths run through hold buffers that are already RVT.
- The global-route stage ends with 661 pins over the slew limit on its estimate, because the
  hold buffers and the final route come after its slew repair.
- The port-register window at SS (-33.6 to +39.6 ps) is inside sign-off's 50 ps but outside the
  specification's 30 ps.
- The worst clock-pin slew in the flow's report is 86.9 ps at a check macro's clock pin.

Sign-off
--------

The whole sign-off run on the final database took 57 minutes at ``-j 10`` and wrote
runs/signoff.csv with ``--record``. Its last line::

  SIGNOFF FAIL ifs (not signed off): 20 passed; failed: ir, drc, lvs, clocks; open: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ir and clocks failed only on pending rows that nothing fails under any more, so the drop
(2.19% on VDD, 2.00% on VSS) and the clock checks now pass, and those rows are removed. The
lock was not compared in this run's checkout. Setup is met in every mode at every corner
(+4.1 ps at SS), hold misses by 8.8 ps at FF on 14 core port 3 input registers, 780 pins are
over the slew limit at SS and 2 over their load. DRC finds 32,464 V1.M2.EN.2, 2,781 M3.S.6,
276 M2.S.6 and 8 V1.S.3 markers that stock blocks do not have, and 15 M2 wires of the
database are missing from the GDS, which fails LVS as well. The routing rule check finds
Min_Area and Corner_Spacing markers that the router reported as none. None of these was
diagnosed in this run.

The own checks on the same database: floorplan, reset simulation, scan flush, Vt mix, LEF pin
order, the BIST results (22 macros, each plant read alone) and the readback results on the
final netlist pass, each check with its failing case. check-clock-tree fails on the
port-register window at SS (-33.6 to +39.6 ps against 30) and on 3 tree pins over 60 ps at
typical.
