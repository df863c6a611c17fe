Routed buffers and clock-net layers
===================================

The second closure run (runs/closure_second.rst) left three items open, and the threshold swaps
of the routed repair cannot reach any of them, since they change no wire:

- hold -0.3 ps at SS on ``c3_spill_data[103]`` into ``g_core[3].u_core.spill_data_q[103]``,
  whose only data cell (``wire2281``, BUFx12f) is of the slowest flavour already;
- 3 pins over the slew limit at SS, behind drivers of the fastest flavour already
  (``place10854``, BUFx3 SLVT, 44 fF of wire to ``g_core[3].u_core.spill_data_q[36]/D``;
  ``place9508``, BUFx5 SLVT, 53 fF on a 22-load net);
- 9 clock-network pins over 60 ps at TT (``make check-clock-tree``), each behind a long wire:
  the clock pins of the upper macros of two stacks (``u_tag0`` 87.3 ps, ``g_bank[2]``'s check
  memory 84.4 ps), whose wires from the macro buffers in the cell band ran 40 um up the channel
  on M3 (36 ohm/um in the flow's wire model); the root net ``clknet_0_clk`` (163 um on M4 to
  M6, 80.2 ps at ``clkbuf_1_1_0_clk/A``); and tree nets to four clock gates and one split
  buffer (up to 72.0 ps).

``flow/eco_route.tcl`` mends each at its cause on the routed and filled database of that run,
with its extracted wires:

- each endpoint under 1 ps of hold in any mode gets a BUFx2 of the slowest flavour right before
  it, if its setup slack is at least 60 ps;
- each load pin over 304 ps of slew at SS (95% of the 320 ps limit) gets a BUFx4f halfway between
  its driver and the centroid of the net's loads over that bound, which then hang on the buffer,
  if the driver's setup slack is at least 60 ps;
- each clock net with an input pin over 50 ps at SS keeps the boxes of its global route but on
  M6 (across) and M7 (upright) only, which have a third of M3's and three fifths of M4's and
  M5's resistance per um, with every layer down to the pins in the pins' boxes.

The new buffers are legalized alone, the changed nets are routed globally in one incremental
route on the database's guides, and the detailed route follows. The threshold swaps
(``flow/eco.tcl``) then run on the extraction of the result.

Selection (SS figures from the flow's extraction of the second closure run)
---------------------------------------------------------------------------

.. code-block:: text

    reroute: 4 hold endpoints, 50 nets with slew loads, 11 clock nets
    reroute: hold g_core[0].u_core.spill_data_q[167]$_DFF_P_/D -6.9 ps in mbist, setup slack 373.7 ps
    reroute: hold g_core[0].u_core.spill_data_q[0]$_DFF_P_/D -2.0 ps in mbist, setup slack 379.9 ps
    reroute: hold g_core[3].u_core.spill_data_q[103]$_DFF_P_/D -1.4 ps in mbist, setup slack 357.2 ps
    reroute: hold g_core[0].u_core.spill_data_q[162]$_DFF_P_/D 0.6 ps in mbist, setup slack 338.7 ps
    reroute: clock clknet_macro_65748 90.5 ps at u_store.u_tag0.u_macro/clk
    reroute: clock clknet_macro_65739 87.7 ps at u_store.g_bank[2].u_bank.u_check.u_macro/clk
    reroute: clock clknet_0_clk 88.4 ps at clkbuf_1_1_0_clk/A
    reroute: clock clknet_5_13_0_clk 79.9 ps at u_store.g_bank[3].u_bank.u_read_gate.u_icg_4/CLK
    reroute: 108 nets changed by 54 buffers

The selection takes about 10 minutes (three modes' hold paths and the slew of every clock pin),
the legalization and the incremental global route under a minute.

Attempt A: detailed route in the same session, tried again there
----------------------------------------------------------------

The router stopped 6 minutes into its first round, at 40%, on a pin of a net that the stage had
not touched, with 982 markers counted so far and 30.8 GB in use:

.. code-block:: text

    [ERROR DRT-1231] Pin u_datapath.tag_ce$_SDFF_PP0_/SE does not have access point

The pin is a scan enable input of a register at (230.2, 55.6) um on a 47-pin net; no new buffer
and no rerouted clock net lies within 10 um of it. The stage then took that net's wires off and
ran the detailed route again in the same session. The second route started with the first
one's 982 markers, ended its first round at 3,581 after 16 minutes, and kept exactly 982 from
its second round to its 25th (549 shorts, 311 end-of-line keep-outs, 55 metal spacings, 30 cut
spacings, 31 end-of-line spacings, 6 cut shorts), almost all on the changed nets, between x 56
and 403 um and y 0 and 91 um. The database was not used.

Attempt B: the detailed route in sessions of its own
----------------------------------------------------

``flow/eco_route.tcl`` now writes the database with the changed nets' guides
(``5_4_buffered.odb``), and ``flow/eco_detail.tcl`` routes it in a new session. A session that
stops on a pin without an access point lists the pin and exits with 3, and make starts the next
session, which takes the wires off every listed pin's net before it routes (at most four).

The first session stopped on the same pin at the same point (9 minutes). The second took the
wires off ``net25340`` and routed to 0 markers in 28 min 26 s at 8 threads, peak 28.9 GB:

.. list-table::
   :header-rows: 1

   * - Round
     - Markers after it
     - Time
   * - 0
     - 2,599
     - 13 min 37 s
   * - 1
     - 236
     - 12 min 29 s
   * - 2 to 5
     - 125, 12, 3, 3
     - 1 min 39 s
   * - 6
     - 0
     - 39 s

Antenna check: 0 violations. Unlike attempt A, whose second route ran in the session of the
first, no marker stayed: those 982 markers were the first route's, which the second inherited.

Keys
----

The stages after this route were first run through make, which hashed the SPEF files into the
keys of the two repair stages. An earlier run in the same build folder had extracted the routed
database again, and a SPEF's header holds the time of its extraction, so the key of the buffer
stage changed although its inputs had not: the stage ran again (5 minutes) and wrote a database
that differed in its bytes from the first, and the detailed route began anew. That run was
stopped, and the extraction, the threshold swaps and the final stage were run by hand on the
routed database of attempt B, with the stage scripts of commit c643443. The keys now hash the
extraction script in place of the SPEF, as the routed repair's key did before.

Trial result (hand-run chain on attempt B's database)
-----------------------------------------------------

Extraction 56 s, threshold swaps 15 min 22 s, final stage 4 min 44 s, at 8 threads. Flow
extraction, in ps; the port registers at SS; "second closure run" is the same point in
runs/closure_second.rst:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS, func / shift
     - Hold WNS at SS / FF, func
     - Hold WNS at FF, shift
     - Port registers at SS
     - Pins over slew at SS
   * - Second closure run, before the swaps
     - +28.3 / +724.1
     - -6.9 / -2.0
     - +2.2
     - -34.4 to +42.0
     - 39
   * - After the buffers and the route, before the swaps
     - +28.0 / +724.1
     - +6.4 / +2.6
     - +2.6
     - -33.8 to +40.3
     - (not counted)
   * - After the swaps (final stage)
     - +28.0 / +724.1
     - +6.9 / +4.2
     - +4.2
     - -23.7 to +23.6
     - 0
   * - Second closure run, final stage
     - +28.3 / +724.1
     - -0.6 / +2.7
     - +4.4
     - -23.8 to +24.8
     - 3

The swaps moved 58 clock cells for the window and 13 cells to a slower flavour for hold in
func; no slew pin was left for them.

``make check-clock-tree`` on the trial's final database: every register clocked and the
port-register window within 30 ps at every corner and mode (-17.1 to +20.7 ps at TT), but the
clock slew at TT still fails with 6 pins over 60 ps against 9 before:

.. list-table::
   :header-rows: 1

   * - Pin at TT
     - Second closure run
     - Trial
   * - ``u_store.u_tag0.u_macro/clk``
     - 87.3 ps
     - 55.8 ps
   * - ``u_store.g_bank[2].u_bank.u_check.u_macro/clk``
     - 84.4 ps
     - 55.1 ps
   * - ``clkbuf_1_1_0_clk/A`` (root net)
     - 80.2 ps
     - 76.1 ps
   * - ``u_store.g_bank[3].u_bank.u_read_gate.u_icg_4/CLK``
     - 72.0 ps
     - 67.7 ps
   * - ``clkbuf_split_19/A``
     - 70.0 ps
     - 64.7 ps
   * - ``u_store.g_bank[4].u_bank.u_read_gate.u_icg_2/CLK``
     - 69.9 ps
     - 64.1 ps
   * - ``g_core[2].u_core.u_data_gate.u_icg/CLK``
     - 66.8 ps
     - 62.1 ps
   * - ``g_core[3].u_core.u_data_gate.u_icg_1/CLK``
     - 66.8 ps
     - 61.6 ps
   * - ``clkbuf_1_0_0_clk/A`` (root net)
     - 61.1 ps
     - 56.9 ps

The two macro pins, whose 40 um of M3 became about 40 um of M7, fell by 30 ps. The tree nets
gained only 4 to 6 ps: they ran on M4 to M6 before, so M6 and M7 took off little resistance,
and the boxes that hold their pins kept the lower layers over their whole length
(``clknet_5_13_0_clk`` still has 36 um of its 93 um on M4 and M5). The root net is 171 um of
wire behind one BUFx12 to its two loads. What limits these pins is the length of wire
behind one driver, so the next step is structural: a repeater on each of the root's two
branches, at the same distance so that the halves stay balanced, and on the level-5 nets that
feed the clock gates, placed by the tree builder rather than after routing.
