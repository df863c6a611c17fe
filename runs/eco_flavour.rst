Routed repair by threshold flavour
==================================

The first routed repair (runs/eco_trial.rst) sized cells and added 852 hold buffers, and the
detailed route of its result grew past 41 GB at a fifth of its first round. A further trial
routed that repaired database alone at 4 threads and reached 25.5 GB when a tenth of the first
round's workers were done (runs/router_memory.rst), so a route of the changed nets cannot run in
the chain beside anything else.

The routed repair now swaps cells only for their twins of another threshold flavour (SLVT, LVT,
RVT). The twins share the footprint and the pin shapes, so no cell moves and no wire changes,
and the repaired database goes to the final stage without a detailed route. ``flow/eco.tcl``
records every cell's place and every net's pins before the repair and stops when either has
changed afterwards.

Method
------

For each failing path, the cells between the launching register and the endpoint are tried
one at a time. For setup a cell moves one flavour faster while its own hold slack stays above
15 ps (``eco_setup_reserve_ps``). For hold it moves one flavour slower while its setup slack
does. A swap that does not improve the endpoint is undone, and a whole round is undone if the
other check has got worse anywhere, read by a path search.

The resizer's own threshold swap (``repair_timing -sequence vt_swap``) stopped with a
segmentation fault on the routed database, which held no global routes, so the swaps are
scripted. Three traps came up while the script was written:

- The path objects of the timer become invalid after a swap. The script reads the failing
  paths out as names first, since using the objects after a swap crashed.
- A path lists its pins from the endpoint back to the clock source, so the launch clock's
  buffers come after the startpoint. The first version took them for data cells, slowed clock
  buffers and moved the clock arrival.
- The timer's cached worst slack read -999.7 ps after the setup swaps in func, while a path
  search and a fresh read of the constraints gave -26.3 ps. The constraints are now read again
  before each report.

The RVT XOR, XNOR and half-adder cells are never swapped in, because their slow and fast
views have different arcs (the STA-1111 warnings of every session).

Trial on the clean-clone layout
-------------------------------

The trial ran ``flow/eco.tcl`` at 4 threads on the routed and filled database of commit
b1bb77b (runs/make_signoff_first.rst), with the flow's own extraction. It took 12 minutes.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Before
     - After
   * - func setup, SS
     - -103.8 ps (489 endpoints)
     - -26.3 ps, TNS -94.4 ps
   * - mbist setup, SS
     - -103.8 ps
     - -87.4 ps
   * - shift setup, SS
     - +307.3 ps
     - +361.9 ps
   * - func hold, FF
     - -25.2 ps, TNS -2,469.2 ps
     - -25.2 ps, TNS -1,987.5 ps
   * - shift hold, FF
     - -7.8 ps, TNS -79.8 ps
     - -7.8 ps, TNS -49.6 ps

535 cells moved to a faster flavour in func and one in mbist, and 322 moved to a slower
flavour for hold. The worst hold paths run through chains of hold buffers that are already
RVT, so no swap reaches them, and the BIST select paths in mbist have no cell left to speed up.
Those misses need buffers or sizing, which change wires. They must be met before routing,
which is why the global-route stage now repairs with the correlated estimate, a 30 ps setup
margin and a 15 ps hold margin (runs/correlation.rst).

Not checked here
----------------

The trial's figures come from the flow's own timing in one session. The sign-off command did
not run on the repaired trial database. The closure run (runs/closure_first.rst) gives the
stage on a layout of the current flow.
