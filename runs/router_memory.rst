Detailed router memory
======================

The detailed route of the first clean-clone ``make signoff`` (commit b1bb77b) took 1 h 43 min
at 8 threads and peaked at 39.1 GB, and the route of the routed repair passed 41.5 GB at 4
threads a fifth of the way into its first round. The machine has 48 GB, so neither route can
share it with another job. This record reads the router's memory at each of its steps and
tries each candidate cause on the global-route database of that run (``5_1_grt.odb``).

Memory by step
--------------

The router's own lines from the clean-clone route (8 threads)::

  [INFO DRT-0267] cpu time = 00:12:27, elapsed time = 00:01:34, memory = 1203.61 (MB), peak = 1303.88 (MB)
  [INFO DRT-0267] cpu time = 00:01:59, elapsed time = 00:00:33, memory = 2723.52 (MB), peak = 2746.25 (MB)
  [INFO DRT-0267] cpu time = 00:00:03, elapsed time = 00:00:03, memory = 3137.36 (MB), peak = 3136.59 (MB)
      Completing 10% with 0 violations.
      elapsed time = 00:03:10, memory = 13489.53 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:05:06, memory = 22370.65 (MB).
  ...
      Completing 100% with 38589 violations.
      elapsed time = 00:28:58, memory = 34882.15 (MB).

.. list-table::
   :header-rows: 1

   * - Step
     - Memory (GB)
   * - Design read and pin access
     - 1.2 (peak 1.3)
   * - Guides
     - 1.6
   * - Track assignment
     - 2.7
   * - Routing data preparation
     - 3.1
   * - First round, 10% of the workers
     - 13.5
   * - First round, 20%
     - 22.4
   * - First round, 100%
     - 34.9
   * - Rounds 2 to 5
     - 34.1 to 35.8 (peak 39.1)

So the memory is taken during the first round, at the rate at which the workers cover the die,
and kept through the later rounds, which cover the die again without adding to it. The routes
themselves are small: the routed database (``5_3_fill.odb``) read into the router came to
3.55 GB after routing data preparation, 1.2 GB more than the unrouted one.

Candidates
----------

Each trial ran the first round alone at 4 threads (``detailed_route -droute_end_iter 1``) on a
copy of the database, with the resident size sampled every 10 s and the trial stopped at 18 or
20 GB. The figure compared is the router's memory when 10% of the first round's workers were
done.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Memory at 10% (GB)
     - Time to 10%
   * - a
     - none
     - 12.4
     - 4:47
   * - b
     - ``MALLOC_ARENA_MAX=2``
     - not reached, pin access three times slower, stopped
     -
   * - c
     - supply via stacks from M2 to M9 and the macros' M4 to M8 stacks removed
     - 11.9
     - 3:27
   * - f
     - jemalloc in place of the C library's allocator
     - 11.8
     - 5:28
   * - g
     - worker size of 3 global-route cells in place of 7 (``drt::step_dr``)
     - 12.8 at 400 s, not reached
     -
   * - h
     - the repaired database, first round in incremental rip-up mode
     - 14.2 at 400 s, stopped at 20
     -
   * - i
     - as c, and the rails' M1 to M2 cuts removed as well
     - 8.1
     - 4:06

A different allocator or fewer arenas changed nothing, so the memory is held, not lost to
fragmentation. The worker size changed nothing either. The via stacks to M9 cost little
memory, though the first round ran 28% faster without them. The one object that moved the
figure is the rails' own M1 to M2 cuts. ``add_pdn_connect -layers {M1 M2}`` fills every pair of
overlapping rails with cuts at the minimum pitch, 3.3 million cuts in all (V1 region query size
3,332,406, against 35,154 on V2), and without them the router needed a third less memory.

Fix
---

The rails are now joined by cuts 0.54 um apart (``rail_cut_pitch`` in the power grid settings),
744 cuts on each 401-um rail. A cell's rail current then crosses at most 0.27 um of M1 before it
reaches M2. The rest of the growth follows the M1 shapes of the cells themselves (1.86 million
in the region query), which the design needs.

Result
------

The closure run (runs/closure_first.rst) routed the current layout with the new rail cuts at
8 threads. Its own lines from the first round::

      Completing 10% with 0 violations.
      elapsed time = 00:01:54, memory = 9191.06 (MB).
  [INFO DRT-0199]   Number of violations = 29624.
  [INFO DRT-0267] cpu time = 02:29:35, elapsed time = 00:19:42, memory = 24808.13 (MB), peak = 26736.80 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - b1bb77b
     - Closure run
   * - Memory at 10% of the first round
     - 13.5 GB
     - 9.2 GB
   * - Memory after the first round (peak)
     - 34.9 GB (36.8 GB)
     - 24.8 GB (26.7 GB)
   * - Markers after the first round
     - 50,179
     - 29,624
   * - Time of the first round
     - 29 min 05 s
     - 19 min 42 s

The closure run also changed the global route's layer reserve, so the fewer markers and part
of the time come from there. The memory stays above half of the machine, so the aim of two
routes side by side is not met. The routed repair no longer needs a detailed route
(runs/eco_flavour.rst), so it does not add a second route.
