Fifth closure run: the clock tree built to its limit
====================================================

Release 1.2 kept one clock pin over 60 ps at TT, the tag SRAM's at 62.7 ps, after four
attempts that patched the generated tree after the detailed route by net and cell name. This
record covers the rebuilt clock structure, which meets the limit as built, and its first run.
The run is a trial: it went through the detailed route in one session and was not taken to
sign-off. Release 1.3 is to be made from a clean ``make signoff`` of the structure.

Cause
-----

Three things set the worst clock pins of releases 1.1 and 1.2:

- The upper SRAM of each stacked pair has its clock pin at y = 120.8 to 121.1 um, and its
  driver stood on the cell band's top row at y = 76.7 um, so a 25-fF pin hung on 44 um of wire
  up the channel. The worst pins of both releases are of this kind (``u_store.u_tag0.u_macro``
  at 62.7 ps, ``u_store.g_bank[0].u_bank.u_check.u_macro`` at 59.8 ps).
- The clock nets routed on M4 to M7 at default width, and the global router detoured the root
  net by 171 um for pins 70 um apart.
- Inner tree nets were split by their count of tree buffers, not by their load, so nets with
  clock gates hung on them reached 10 loads behind one BUFx12.

The fix
-------

The structure is now a set of rules on queried objects, and flow/settings.tcl names no object
that synthesis, the tree builder or a repair made up:

- The floorplan stage makes a row of 100 sites in the channel beside every macro clock pin
  more than 5 um above the cell band, in the gap between two of the band's M8 straps
  (design specification, Macro row). The band's placement blockage covers the row except under
  the cells on it.
- The clock tree stage fixes a BUFx12 on that row next to the pin, and puts a second BUFx12 on
  the band's top row for the 44-um climb, hung one level higher than a leaf buffer. Every other
  macro gets its BUFx12 under the pin. The port's repeaters are BUFx12, at most 35 um apart.
  A tree net is split when it drives more than 10 tree buffers, or when its load, counting the
  gates and macro drivers hung on it and its wire at 0.52 fF/um, exceeds 44 fF, once before the
  gates are balanced and once after.
- Every clock net routes on M6 and M7, and the builder's wire model uses the same layers. The
  nets above the leaves whose pins span more than 40 um get a non-default rule of 0.160 um
  width and 0.072 um spacing.
- Hold is repaired on the global routes with 20 ps of margin (extraction read hold up to
  12.9 ps worse than the routes, runs/correlation.rst), and the routed-buffer stage buffers
  only endpoints under 5 ps and leaves the clock tree alone. It reports its largest
  legalization move.
- Before the routed-buffer stage's detailed route, the wires of nets that end on one of their
  pins exactly at a gcell line are taken off (see below).
- The flow's thread count is pinned (``FLOW_THREADS``, 8) and is part of every stage's key.

The design specification (Clock tree slew) derives the slew of each level at SS from these
rules.

The routed-buffer route in one session
--------------------------------------

In every run up to release 1.2 the routed-buffer stage's detailed route stopped in its first
session on ``u_datapath.tag_ce$_SDFF_PP0_/SE`` (DRT-1231, no access point), and a second
session that took the pin's net off routed clean. The net (``net25340``, 46 pins) kept its wire
of the first route, which the router had written in two pieces split at x = 231.420 um: a piece
of 3 database units from the pin's access point at x = 231.417 um to that line, and the rest to
its via. That line is a gcell line on which a worker box of the first round begins. The worker
beyond it saw a wire end on the SE pin while every access point of the pin lay outside its box,
and stopped. Nothing had moved near the instance, no new cell stood within 2 um, and the pin's
access points were the same as in the first route. On a window of release 1.2's buffered
database around the pin (1,342 instances), the router stopped in the same way in 12 s, and
routed clean once that net's wire was taken off.

The stage now takes off the wires of every net that ends on one of its own pins at a gcell line
before it routes, so that those nets are routed anew from their guides. On release 1.2's
buffered database that is 48 nets, ``net25340`` among them. The cause lies in the first route,
so it does not depend on how many nets the stage changes. The session loop of release 1.2 stays
as a fallback and is counted in the record below.

What ran
--------

The run built every stage from synthesis in an empty build folder at 8 threads, on the scripts
of commit 066411b through the clock tree and of 31a5dd3 from the global route on, up to the
filled, routed database, whose detailed route ran at 12 threads to finish within the session.
Three attempts stopped on the way, and their fixes are in those commits:

- With the wide rule on all 361 clock nets above the leaves, the global router took it off 18
  nets one at a time (GRT-0273) and started its rip-up rounds again after each, and its first
  route had not ended after 40 minutes. The rule now goes only on nets whose pins span more
  than 40 um (54 nets). The router then took it off 2 of them, and its first route took
  11 min 11 s.
- A hold margin of 20 ps on the placement estimates of the global-route stage found 13,178
  endpoints and stopped on the buffer limit after 7,863 buffers (RSZ-0060). The stage keeps
  15 ps there, and the 18-ps margin that the correlation asks for is applied on the routes'
  own parasitics in the next stage.
- A first route of the clock nets alone (``set_nets_to_route``), tried on release 1.2's
  post-tree database before this run, ended its session without a message, so the clock nets
  are routed together with the signals.

The run's placement came from commit 066411b, in which the band's blockage left the whole clock
rows open. The global placer put 10 cells of the signature logic on the signature SRAM's clock
row, and the clock tree stage of that commit moved them down to the band. Commit 2865a33 keeps
the blockage over the clock rows except under the tap cells and drivers (``flow/band.tcl``),
and its placement, run separately at 6 threads, left the rows empty (``make check-floorplan``
passes, and the new failing case with a cell on a clock row fails as it must). The same
separate build showed that ``repair_clock_nets`` at the 35-um bound put 30 repeaters of BUFx2
to BUFx6f on long nets inside the tree besides the 7 on the port's net, and this run's tree has
them too; a later commit gives all 37 the tree's BUFx12. Neither change is in this run's
layout. Two script errors in the new clock tree code (a placement status name and a Liberty pin
lookup) stopped the clock tree stage twice before its tree was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Global placement, placement
     - 9 min 40 s, 2 min 41 s
     - func WNS +5.2 ps at SS after repair
   * - Clock tree, post-tree
     - 3 min 50 s, 4 min 14 s
     - 54 tree nets split by load or count; func WNS -0.7 ps at SS, hold +7.4 ps at FF
   * - Global route
     - 47 min 26 s
     - first route 11 min 11 s, 2 nets lost the wide rule, 0 overflows after the final route
       (M6 31.7% used, M7 9.4%); 5,530 hold buffers at 15 ps on placement estimates
   * - Repair on the global routes
     - 14 min 49 s
     - 3,608 hold buffers at 18 ps; func WNS +29.3 ps at SS, hold +11.2 ps at FF
   * - Detailed route and fill (12 threads)
     - 35 min
     - detailed route 33 min 44 s in one session, 0 markers after 8 rounds, peak 16.9 GB
       (release 1.2's: 1 h 39 min at 8 threads, 20 rounds, 28.9 GB)

Clock tree
----------

``make check-clock-tree`` and ``make clock-net-lengths`` read release 1.2's final database with
its SPEF (before) and this run's filled, routed database with the flow's extraction of it
(after). The after figures therefore come before the routed repair stages, whose threshold swaps
on clock cells balance the port-register window. The three modes gave equal figures in both, so
one row stands for func, mbist and shift. Slew is the worst at each class of pin, insertion and skew are over the register and
SRAM clock pins of ``clk``, and the window is that of the port registers (ps).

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
     - 66.9
     - 37.1
     - 29.1
     - 558.5 to 657.4
     - 98.9
     - -32.5 to +31.6
   * - TT, before
     - 51.8
     - 33.7
     - 62.7
     - 347.3 to 420.2
     - 72.9
     - -20.1 to +21.1
   * - TT, after
     - 57.4
     - 31.2
     - 21.2
     - 417.4 to 493.0
     - 75.6
     - -25.0 to +24.9
   * - FF, before
     - 51.2
     - 30.3
     - 60.6
     - 281.8 to 346.8
     - 65.0
     - -20.6 to +22.5
   * - FF, after
     - 54.3
     - 28.9
     - 17.2
     - 336.3 to 398.8
     - 62.5
     - -20.4 to +21.5

The SRAM clock pins fell from 66.7 to 29.1 ps at SS, and every clock-network pin of this run is
within 60 ps at TT, the check's bar: the check passes the slew at TT in all three modes. At SS,
however, one tree pin is over the 60 ps that the structure is built to:
``clkbuf_5_13_0_clk/A`` at 66.9 ps, on a level-3 net (``clknet_3_3_1_clk``) with 5 tree
buffers and 4 clock gates over 78 um of pin box and 124 um of wire. The gates came onto that net
in the clock tree stage's gate balance, which runs after the split by load and hangs gates on any
tree net within reach. The split now runs again after the balance (next commit), which this run
does not include. The port window at SS (-32.5 to +31.6 ps) is over 30 ps before the routed
repair's clock swaps, as in earlier runs. The insertion is about 95 ps longer than in
release 1.2 at SS, because the 35-um repeater bound added repeaters on the port's net and on 30
nets inside the tree.

.. list-table::
   :header-rows: 1

   * - Nets
     - Before: count, wire / box
     - After: count, wire / box
   * - Port net (``clk``)
     - 1, 34.6 / 34.9
     - 1, 19.7 / 19.6
   * - Port repeater nets
     - 6, worst 68.6 / 42.4
     - 7, 6 within 1.15, one of 91.6 / 32.0
   * - Root net (``clknet_0_clk``)
     - 1, 89.8 / 70.2
     - 1, 21.6 / 18.7
   * - Nets above the leaves with a box over 40 um (the wide rule's)
     - no rule
     - 54, mean wire / box 1.20, 37 over 1.10
   * - Nets above the leaves with one load
     - not counted
     - 116, 8 over 1.10, worst 91.6 / 32.0 and 48.7 / 25.0
   * - Leaf nets
     - 1,059, worst ratio 2.29
     - 1,057, worst ratio 2.31
   * - SRAM clock nets
     - 22, 3.0 / 2.2 at most
     - 22, 3.0 / 2.3 at most

The root net now runs within 16% of its box, and the two-pin nets mostly within 10%, but two
nets detoured: the last port repeater's net (91.6 um for 32.0) and a level-1 net (48.7 um for
25.0). The nets with many loads run 1.2 times their box on average, which is about what a
Steiner tree of 4 to 10 pins needs over a half-perimeter, so the bound of about 10% is met only
by the two-pin nets. The clock nets were routed together with the signal nets, which use M6 at
31.7% (``runs/runs.csv`` row closure_fifth_grt).

Routed repair
-------------

On the extraction of the routed database, func read +6.1 ps of setup at SS and -4.9 ps of hold
at FF, and shift -0.9 ps of hold at FF. The routed-buffer stage found 17 hold endpoints under
5 ps (release 1.2: 128 under 10 ps) and 34 nets with a load near the slew limit, and put in 51
buffers. Its largest legalization move was 47.3 um (``eco_hold_14``).

Before its detailed route the stage took the wires off 67 nets that end on a pin at a gcell
line. The route then ran in one session, with no stop on a pin without an access point: 19 min
26 s at 8 threads, peak 16.6 GB (release 1.2: 8 min to the stop, then 34 min 32 s in a second
session, 28.7 GB). It ended at its cap of 25 rounds with 7 markers, which release 1.2's second
session did not leave:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 7.
    6 x Rect Only, net clknet_5_30_0_clk, M6, at (212.5, 65.6) and (215.5, 65.6) um
    1 x Metal Spacing, macro u_store.g_bank[4].u_bank.u_data0.u_macro and net eco_hold_net_13, M2

``clknet_5_30_0_clk`` carries the wide rule and kept its wire from the first route, which had no
marker; the route of the changed nets around it left notched corners on its 0.160-um M6 wire,
which the kit's M6 allows only as rectangles. The spacing marker is a hold buffer's net at an
SRAM's pin edge. Neither is mended yet, so the routed-buffer stage of this structure is not
clean.

Sign-off rule check of the two routed databases
-----------------------------------------------

The sign-off command's routing check (``signoff run --only routing``, with ``6_final.odb``
linked to each database in a scratch build folder) was run on both routed databases of the run:

.. code-block:: text

    filled, routed database (main route):
    PASS  routing      6 of 6 items passed, 430 s

    routed-buffer database:
    FAIL  routing      4 of 8 items passed, 599 s
      fail opens: 1 of 90752 signal nets open: clknet_5_30_0_clk
      fail rules/Metal_Spacing/M2: 1 ... eco_hold_net_13 and inst:u_store.g_bank[4].u_bank.u_data0.u_macro
      fail rules/Metal_Spacing/M6: 51 ... _09147_ and clknet_5_7_0_clk at 194.422 32.432 um, ...
      fail rules/Min_Area/M6: 2 ... clknet_5_30_0_clk at 218.124 65.808 um, ...

The main route laid its 0.160-um wires with the spacing that the M6 and M7 spacing tables ask
of a wire over 0.032 um (0.072 um). The routed-buffer route keeps those wires, but routed the
changed nets 0.032 um from them, for example ``fill_data[214]`` in the one track between two
0.160-um M6 wires of ``clknet_6_52__leaf_clk``, and its own checks did not count these: it
reported 7 markers. The router therefore does not hold a kept wire of the rule to its width's
spacing. A trial that took the wires off the two nets named by the 7 markers and routed again in
the same session (at 6 threads, from the same routed-buffer database) came down from 114 to 8
markers in four rounds, the same 7 and one more, and held 8 until it was stopped after its 18th
round, so the rounds were taken out again. The flow now gives the rule the default width and only the 0.072-um spacing
(commit 2f107b9), which no later route can break, since any spacing of 0.032 um or more is
legal between default-width wires. The M2 spacing at the SRAM's pin edge is not explained.

Not run or not checked
----------------------

- The run stopped after the routed buffers' detailed route, so the threshold swaps, the final
  stage, the views, the sign-off command and the own checks other than check-clock-tree and
  the floorplan check did not run on it. Its setup, hold, slew, DRC and IR figures are
  therefore not known beyond the lines above.
- The detailed route ran at 12 threads, not the pinned 8, to end within the session; its key
  differs from the flow's.
- The placement of the run is that of commit 066411b (see What ran), and the split after the
  gate balance and the BUFx12 repeaters inside the tree came after it.
- The flow's extraction does not model the wider wire. The kit's extraction rules hold one
  width for each layer (0.032 um on M6 and M7), and a fit of routed length and via count
  against the SPEF over all 1,407 routed clock nets gives the wide M6 and M7 wire 12.7 ohm/um,
  the default width's resistance rather than a fifth of it. Its capacitance came out at
  0.154 fF/um on M6 and 0.131 on M7, against 0.176 and 0.131 for default-width clock nets, so
  the wider spacing is counted but the wider plate is not. From the rules' ground capacitance of
  an isolated wire between full planes, the plate term of a 0.160-um wire is estimated at
  0.05 to 0.14 fF/um more. The level-3 net above read 66.9 ps at SS on these figures. A
  re-extraction of the database gave the same SPEF.
