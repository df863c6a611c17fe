Fourth closure run: the clock slew at typical
=============================================

After release 1.1 one own check was open: check-clock-tree, with 6 of 17,600 clock-network
pins over 60 ps at TT. This record gives the cause, a what-if on the release's database, two
trials of the fix, and the run that carries it, which is release 1.2 (runs/release_1.2.rst).

Cause
-----

The 6 pins sat on two nets of the release's final database (third closure run):

- The root net ``clknet_0_clk`` joins ``clkbuf_0_clk`` at x 203.8 um to ``clkbuf_1_0_0_clk``
  at 168.1 um and ``clkbuf_1_1_0_clk`` at 238.3 um, all on the row at y 38.7 um, 70 um apart.
  Its global route, which the routed-buffer stage kept and moved to M6 and M7, climbs to
  y 76 um and back: 171 um of wire, 30.3 fF and 3.51 kohm in the SPEF. The far load read
  76.1 ps at TT, the near one 56.9 ps.
- ``clknet_5_13_0_clk`` has 10 loads (4 clock gates of the store's read gates, 2 of the core
  ports' data gates, 2 split buffers, 2 leaf buffers) over 35 x 25 um behind one BUFx12:
  19.1 fF and 2.59 kohm, 61.6 to 67.7 ps at 5 of its loads.

What-if
-------

``scripts/clock_root_whatif.tcl`` times the release's database at each corner with the root
net's extracted wires replaced by a pi model and Elmore delays: one fitted to the extracted net,
which reproduces its loads' slews within 4 ps, and one for a straight route of 75 um scaled from
it. Arrivals at the level-1 outputs (ps):

.. list-table::
   :header-rows: 1

   * - Case
     - SS west, east
     - TT west, east
     - FF west, east
   * - Extracted
     - 280.4, 289.0
     - 212.3, 221.8
     - 174.7, 184.1
   * - Fitted
     - 277.5, 285.3
     - 210.8, 219.4
     - 173.8, 182.2
   * - Straight
     - 255.9, 253.1
     - 192.4, 191.0
     - 157.3, 156.6
   * - Straight, east level-1 buffer of the R flavour
     - 255.9, 261.2
     - 192.4, 196.1
     - 157.3, 159.7

Straight, both loads read 22.2 ps at TT. The east half of the tree then arrives 10.6, 10.0 and
9.1 ps earlier against the west half than before at SS, TT and FF, and the R flavour of the
east level-1 buffer takes back 8.1, 5.1 and 3.1 ps of that. On the extracted wires, a larger
driver for ``clknet_5_13_0_clk`` leaves its worst load at 63.6 ps (BUFx16f, L), 62.0 ps
(BUFx24, L) and 61.1 ps (BUFx24, SL) at TT.

The fix
-------

The routed-buffer stage (``flow/eco_route.tcl``) now also:

- routes each net of ``eco_clock_straight_nets`` (the root net) in a band of gcell rows around
  the row of its pins, on M6 and M7, with every layer from each pin's up in the three by three
  gcells around the pin;
- splits each net of ``eco_clock_split_nets``: a twin of its driver, placed beside it, takes the
  eastern half of the loads, and both halves get the upper-layer guides;
- gives the cells of ``eco_clock_masters`` the R flavour: the east level-1 buffer, and the
  drivers of the split nets, whose halves carry less wire than the whole.

First trial (commit 4004248)
----------------------------

``make build/flow/5_4_buffered.odb`` and then ``make signoff THREADS=8`` in a clean checkout of
4004248 on a new build folder that held the stages through the filled, routed database of the
second closure run. It split ``clknet_5_13_0_clk`` alone and buffered the hold endpoints under
1 ps (4, as before).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Routed buffers
     - about 4 min
     - 4 hold buffers, 50 slew buffers, 111 nets changed; root net straight, 23 guides in a band
       of 70.20 x 6.27 um
   * - Detailed route, first session
     - 8 min 35 s
     - stopped on ``u_datapath.tag_ce$_SDFF_PP0_/SE`` without an access point, as in the third
       closure run
   * - Detailed route, second session
     - 30 min 14 s (the route 27 min 34 s)
     - 0 markers after 8 rounds (2,681, 249, 133, 9, 2, 1, 1, 0), peak 28.7 GB
   * - Threshold swaps
     - about 13 min
     - window -23.6 to +23.3 ps at SS after 100 clock cells; 83 cells slower for hold in func
   * - Final stage
     - 3 min 34 s
     - setup +32.8 ps at SS; hold -4.8 ps at FF in func, mbist and shift

check-clock-tree on that final database (func, TT): 1 pin over 60 ps, 60.6 ps at
``g_core[0].u_core.u_data_gate.u_icg_9/CLK`` on ``clknet_5_15_0_clk``, whose parent net had
taken the twin's input; the window -20.2 to +20.0 ps. The next worst pins were a macro clock
pin at 59.6 ps (as in release 1.1) and 56.5 ps on ``clknet_5_15_0_clk``.

Hold failed at FF on 16 endpoints, the worst -4.8 ps at
``u_datapath.u_fifo.entry[1711]$_DFFE_PP_/SI``, mostly on scan paths launched in the east half
and captured in the west, behind two hold buffers of the slowest flavour, so no swap could mend
them. Before the stage these endpoints had 6.0 to 9.4 ps of hold at FF, all but one: the east
half came up to 11 ps earlier at FF, against the 6 ps that the what-if gave. In a timing session
on that database, slowing the east half further by swaps traded hold against setup: a repeater
under the east level-1 buffer of the R flavour left hold -0.4 ps at FF and setup +21.1 ps at SS,
and the level-1 buffer below it of the R flavour as well gave hold -1.3 ps at SS and setup
+11.4 ps. The misses need buffers. The make was stopped during the sign-off command.

Second trial (commit 473a8d0)
-----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of 473a8d0 on the same build
folder. It buffered every hold endpoint under 10 ps at the selection (128 had under 10 ps, 66
under 8 ps; none lacked the setup reserve) and split ``clknet_5_15_0_clk`` too (4 of its 8 loads
to a twin).

- Routed buffers: 128 hold buffers, 50 slew buffers, 361 nets changed; the largest move in
  legalization 64.9 um.
- Detailed route: the first session stopped on the same scan enable pin; the second routed to
  0 markers after 10 rounds (4,670, 647, 462, 188, 150, 124, 80, 7, 7, 0) in 33 min 43 s,
  peak 29.3 GB.
- Threshold swaps: window -23.6 to +23.8 ps at SS after 103 clock cells; hold +5.1 ps at FF and
  +15.0 ps at SS, setup +33.2 ps at SS in func and mbist; shift hold +5.1 ps at FF.
- Clock pins at TT on the final database: none over 60 ps; the worst 59.8 ps at the macro pin
  ``u_store.g_bank[0].u_bank.u_check.u_macro/clk`` (59.6 ps in release 1.1), then 56.2 and
  55.1 ps at two other macro pins.
- Slew: 2 pins over the limit at SS after the swaps, ``eco_hold_3/A`` at 547.4 ps and
  ``eco_hold_11/A`` at 352.7 ps, the inputs of hold buffers at the far ends of a 147-um and a
  112-um net. The first had run 82 of its 165 um on M6 in release 1.1 and came back from the
  incremental global route with 183 of 236 um on M2 to M5.

The make was stopped in the views, before the sign-off command. Commit 33037d2 gives every
changed signal net without a port whose pins span over 80 um the upper-layer guides of the slow
clock nets.

The run (commit 33037d2)
------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of 33037d2 on the same build
folder: every stage from the routed buffers on ran, then the sign-off command (``-j 8``) and the
own checks. The routed buffers gave 17 changed nets of 82 to 158 um the upper-layer guides.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Routed buffers
     - 4 min 49 s
     - 128 hold buffers, 50 slew buffers, 361 nets changed, the largest move 64.9 um; 2 nets
       split, 3 clock cells of the R flavour, the root net straight; 9 slow clock nets, the 3
       halves of split nets and 17 long nets on M6 and M7
   * - Detailed route, first session
     - 8 min 20 s
     - stopped on ``u_datapath.tag_ce$_SDFF_PP0_/SE`` without an access point
   * - Detailed route, second session
     - 34 min 32 s (the route 32 min 5 s)
     - 0 markers after 10 rounds (4,580, 650, 467, 173, 130, 113, 86, 2, 2, 0), peak 28.7 GB
   * - Extraction
     - 1 min 12 s
     -
   * - Threshold swaps
     - 15 min 38 s
     - window -23.5 to +24.0 ps at SS after 100 clock cells; 1 cell slower for hold; no slew
       pin over the limit
   * - Final stage
     - 4 min 10 s
     - func and mbist setup +33.3 ps at SS, hold +12.0 ps at SS and +4.9 ps at FF; shift
       setup +724.2 ps, hold +4.9 ps at FF
   * - Views and hand-off
     - 8 min 25 s
     - the three timing models, LEF, netlists, SDC per mode and the manifest

From the buffers to the hand-off the flow took 1 h 17 min.

The clock slew at TT: 1 pin over 60 ps, 62.7 ps at the macro pin ``u_store.u_tag0.u_macro/clk``,
then 59.8 ps at ``u_store.g_bank[0].u_bank.u_check.u_macro/clk`` and 55.1 ps at a third macro
pin; every tree pin is at 51.8 ps or less. The root net's two loads read 29.7 and 30.8 ps (76.1
and 56.9 ps in release 1.1), and the former worst loads of the split nets 39.1 ps
(``u_icg_4/CLK`` of bank 3's read gate) and 27.8 ps (``u_icg_9/CLK`` of core port 0's data
gate). The
macro net's route is nearly as long as in release 1.1 (49.7 um against 48.2 um), 39.2 um of it
on M7, but its end at the macro pin now dips to M2 and M3 for about 1.3 um; its resistance rose
from 875 to 986 ohm, and the pin went from 55.8 ps (release 1.1) and 56.2 ps (second trial) to
62.7 ps.
Why the router turned down to M2 and M3 there was not traced.

The sign-off command in that make ran in 35 min 48 s at ``-j 8`` and wrote runs/signoff.csv::

  SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks: 16 passed, check-clock-tree open (1 pin, as above), 0 failed. Against the
third closure run, the record moved by +5.3 ps of setup (+33.3 ps), +0.6 ps of hold (+4.9 ps),
+9.5 um2 of cell area (12,191.3 um2), +0.1% of wire (1.4849e+06 um) and +0.03 mW of power
(190.63 mW). Release 1.2 is this commit and this run, with a ``signoff run --release`` beside it
(runs/release_1.2.rst).
