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

Port-register window by the flavour of clock cells
--------------------------------------------------

The closure run's sign-off database put the port registers at -33.6 to +39.6 ps of the mean at
SS (``make check-clock-tree``), against the specification's 30 ps, although the balance at
global route had read them within 22 ps on its estimate. The routed repair now balances the
window on the extracted wires before it repairs setup and hold. It measures every register's
clock arrival at SS against the mean of all registers, then for each port register outside
24 ps (``eco_window_target_ps``) takes the nearest clock cell above it that drives no port
register on the other side of the mean and at most 400 registers (``eco_window_max_sinks``), and
swaps it one flavour faster for a late register or one slower for an early one. Rounds repeat
while the window narrows and setup holds its floor; a round that widens the window or costs
setup is undone.

On the closure run's routed database (copied, stages run at commit 2f646e8):

.. list-table::
   :header-rows: 1

   * - Round
     - Port registers at SS
     - Clock cells swapped
   * - 1
     - -33.6 to +39.6 ps
     - 47
   * - 2
     - -25.4 to +33.8 ps
     - 2
   * - 3
     - -23.9 to +28.5 ps
     - 1
   * - 4
     - -23.8 to +23.9 ps
     - none needed

``make check-clock-tree`` on the final database of that trial then passed the window in every
mode at every corner (-16.5 to +19.6 ps at FF, -18.6 to +20.0 ps at TT). Setup and hold after
the data swaps were unchanged at their worst (+4.1 ps at SS, -8.7 ps at FF), and hold TNS at FF
went from -43.6 to -39.4 ps. The worst hold paths, from ``c3_spill_data`` into core port 3's
spill registers, stayed: their capture registers sit 32 to 38 ps after the input's reference
register at FF, inside the window at SS, so the balance did not move them.

Slew by the flavour of drivers
------------------------------

After setup and hold, the routed repair gives the driver of each pin over the slew limit the
next faster flavour, when the driver's hold slack is at least 30 ps (twice the reserve). On
the first closure run's database this took the pins over the limit at SS from 780 to 543 with
243 drivers, worst hold unchanged. On the second closure run it took them from 39 to 3 with
14 drivers (runs/closure_second.rst). The 3 left are port inputs of core port 3 whose hold
is too tight for a faster driver.
