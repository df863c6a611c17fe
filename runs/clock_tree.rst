Clock gates as cloned leaf subtrees
===================================

The ten clock gates of the block (four core port data gates, five bank read gates and the tag
read gate) are ICGx1 cells behind the clock gate wrapper, one for each enable. This run rebuilds
the clock tree stage so that every gate is cloned per group of register clusters, and each copy
is hung on the register tree in place of its two lowest levels. All figures start from the placed
database of commit b1bb77b.

Cause
-----

On the routed layout of b1bb77b, the clock check and sign-off read:

.. code-block:: text

    RESULT slew 17890 187.6 clkbuf_leaf_56_g_core[3].u_core.data_clk/A clkbuf_3_2_0_g_core[3].u_core.data_clk 174
    RESULT skew -31.9 g_core[3].u_core.pin_fill_data[243]$_DFF_P_/CLK clkbuf_leaf_7_g_core[3].u_core.data_clk +64.4 g_core[3].u_core.spill_data_q[49]$_DFF_P_/CLK clkbuf_leaf_58_g_core[3].u_core.data_clk
    fail slew/func/TT: 124.73 ps (at most 60), g_core[3].u_core.spill_data_q[250]$_DFF_P_/CLK; 6 of 14752 pins over

Flat synthesis gives one gate to each enable, and the registers behind a gate are placed by their
data, not by their gate. On the placed database the sinks of each gate spread as follows:

=========================  =========  ======================  =====================
gate                       registers  sink box (um)           gate to centroid (um)
=========================  =========  ======================  =====================
core port 0 data gate      512        220 x 75                48 x 49
core port 1 data gate      512        135 x 27                55 x 2
core port 2 data gate      512        127 x 22                2 x 4
core port 3 data gate      512        343 x 75                37 x 14
bank 0 to 4 read gates     288 each   85 to 190 x 67 to 75    up to 59
tag read gate              128        52 x 21                 18 x 3
=========================  =========  ======================  =====================

The tree builder put the ten gate clock pins on a tree of their own, as it does for macros
(``Clock net "clk" for macros has 10 sinks``, two buffer levels), and built a separate H-tree
below each gate. For core port 3 that H-tree covered 235 x 54 um with five levels of BUFx12
(``Average sink wire length 160.75 um``). On the routes one of its nets
(``clkbuf_3_2_0_g_core[3].u_core.data_clk``) reached 187.6 ps of slew at typical. The gated
branches came out from 29 ps early to 12 ps late on average, and the stage then put delay buffers
in front of the early gates' clock pins. A delay buffer moves a whole branch. It cannot remove the
74 ps spread inside a 340 um branch, and that spread set both ends of the port-register window.

Fix
---

``flow/cts.tcl`` now builds the tree in these steps:

#. The registers of each gate are split into clusters of at most 24 registers and 40 um of width
   plus height, by halving the longer side of the box at the median. Each cluster gets a BUFx12
   at its centroid.
#. The clusters of one gate are grouped by the same rule (at most 4 clusters within 80 um). Each
   group gets an ICGx1 copy of the gate on the same ENA and SE nets, and a BUFx12 trunk buffer,
   both at the group's centroid. The first group keeps the original instance. The ten gates became
   94 copies over 298 clusters.
#. The copies' clock pins are detached, so that the builder builds one tree over the 11,050
   ungated registers and sees no gate or macro.
#. Inner nets of that tree that drive more than 10 tree buffers are halved, with a copy of the
   driver at the centroid of the moved half. The builder had left level-6 nets with up to 28 leaf
   buffers. The step made 43 splits.
#. Each gate copy is connected two levels above the nearest leaf buffer (a level-5 net of the
   H-tree), so that the gate and its two buffers take the place of the level-6 and leaf buffers.
#. ``repair_design`` buffers the enables, which now reach up to 16 copies each.
#. The registers of each copy are timed at the slow corner. A copy more than 8 ps from the mean is
   moved to the tree net within 40 um (at most 4 copies on a net) whose arrival puts its registers
   nearest the mean. The copy's own delay is taken from its current tap. Two rounds moved 14
   copies, and the copies then lay from -23.2 to +33.3 ps of the mean.
#. Macro clock buffers are BUFx24 placed under the macro pin, and the legalizer takes them to the
   nearest free row.

No delay buffer is put in front of any gate. The settings stand in a new section of
``flow/settings.tcl``:

.. code-block:: tcl

    # Clock tree
    set gate_cluster_size 24
    set gate_cluster_span_um 40.0  ;# width plus height of a cluster's box
    set gate_group_size 4
    set gate_group_span_um 80.0
    set gate_tap_radius_um 40.0
    set gate_tap_fanout 4
    set gate_balance_tolerance_ps 8.0
    set gate_balance_rounds 2
    set tree_split_fanout 10

Results
-------

"Before" is the b1bb77b build. "After" is ``flow/cts.tcl`` of this change, run by openroad at four
threads on the same placed database with the committed constraints. Func mode, one session for
each corner. Tree pins are the inputs of buffers and gates. Clock pins are the clock pins of
registers and macros.

After the tree stage, parasitics are placement estimates with clock wires on M5, measured by
``scripts/clock_tree_report.tcl`` with its estimate switched to placement. After global routing,
the "after" column is one plain global route of the tree stage's database (layer adjustment 0.25,
eight rip-up rounds, no repair and no balance) timed by the same script with
``estimate_parasitics -global_routing``. The "before" column there is the b1bb77b global route
stage after its repair and its four balance rounds, so it is further along than the "after" one.
The same stage's first route, before repair and balance, read ``port registers from -32.3 to
+100.9 ps`` at SS with a clock span of 137.2 ps.

.. list-table::
   :header-rows: 1

   * - After the tree stage (placement estimates)
     - before
     - after
   * - tree-pin slew, typical (pins over 60 ps)
     - 88.7 ps (31)
     - 66.1 ps (2)
   * - clock-pin slew, typical (pins over 60 ps)
     - 93.8 ps (5)
     - 77.0 ps (4)
   * - tree-pin slew, slow (pins over 60 ps)
     - 94.8 ps (87)
     - 94.8 ps (2)
   * - clock-pin slew, slow (pins over 60 ps)
     - 99.6 ps (5)
     - 80.2 ps (4)
   * - port-register window, slow
     - -25.8 to +26.1 ps
     - -28.8 to +32.6 ps
   * - port-register window, typical
     - -23.1 to +19.6 ps
     - -21.8 to +23.9 ps
   * - mean insertion delay, slow / typical
     - 431.0 / 326.1 ps
     - 414.7 / 315.0 ps
   * - clock buffers / clock gates
     - 1,467 / 10
     - 1,394 / 94
   * - hold endpoints before repair / hold buffers
     - 7,799 / 14,427
     - 5,210 / 9,445
   * - after repair: setup WNS slow, hold WNS slow / fast
     - not kept
     - +2.4 ps, +12.3 / +7.7 ps

.. list-table::
   :header-rows: 1

   * - After global routing
     - before (after repair and balance)
     - after (plain route)
   * - tree-pin slew, typical (pins over 60 ps)
     - 208.4 ps (155)
     - 84.2 ps (4)
   * - clock-pin slew, typical (pins over 60 ps)
     - 115.5 ps (10)
     - 94.2 ps (3)
   * - tree-pin slew, slow (pins over 60 ps)
     - not measured
     - 97.4 ps (5)
   * - clock-pin slew, slow (pins over 60 ps)
     - not measured
     - 97.2 ps (4)
   * - port-register window, slow
     - -22.2 to +78.1 ps
     - -39.8 to +45.8 ps
   * - port-register window, typical
     - -21.4 to +70.5 ps
     - -31.7 to +36.1 ps
   * - mean insertion delay, slow / typical
     - 479.0 / 366.3 ps
     - 480.4 / 371.2 ps
   * - clock buffers / clock gates
     - 1,548 / 10
     - 1,394 / 94
   * - global route overflow
     - 10 (first route)
     - 1

Every pin of the gated branches and of the builder's inner nets is now within 60 ps at typical on
the routes, and all but one at the slow corner (``u_store.g_bank[1].u_bank.u_read_gate.u_icg_6/CLK``,
60.6 ps, on a level-5 net that carries gate copies). The pins still over are these:

.. code-block:: text

    OVER 94.2 u_store.u_tag0.u_macro/clk driven by clkbuf_macro_66117
    OVER 93.5 u_store.g_bank[2].u_bank.u_check.u_macro/clk driven by clkbuf_macro_66108
    OVER 89.0 u_store.g_bank[0].u_bank.u_check.u_macro/clk driven by clkbuf_macro_66102
    OVER 84.2 wire14459/A driven by wire14460
    OVER 74.5 clkbuf_0_clk/A driven by wire14459
    OVER 68.5 wire14460/A driven by clk

The macro pins lie about 50 um inside the macro band, so the wire from the nearest row sets their
slew, whatever the buffer. The others are the repeaters from the ``clk`` port to the root and the
``reg_clk`` port's own net, which depend on the port's driving cell and were over before as well.

Two trial builds preceded the final one. Without the split of inner nets, the routed tree had 49
tree pins over 60 ps at typical (worst 83.3 ps, all but the macros and ports on the builder's
level-6 nets) and a window of -40.7 to +46.3 ps at SS. Splitting only nets with more than 18 loads
gave -23.4 to +25.5 ps at SS on placement estimates and -37.7 to +52.4 ps on the routes.

What is still open
------------------

- The port-register window is not met on the routes (-39.8 to +45.8 ps at SS against 30). The
  copies are balanced on placement estimates, with only two tap levels in reach, and the routes
  add more delay to the 80 um trunk nets than the estimate does. The latest register
  (``g_core[3].u_core.spill_data_q[148]``) is behind a gate copy. The earliest
  (``g_core[3].u_core.pin_reset``) is behind a leaf of the builder's tree. Balancing the copies
  again on the global routes, by tap and by trunk buffer size, is the next step.
- Three far macro clock pins, the ``clk`` root repeaters and the ``reg_clk`` port net are over
  60 ps. The slow corner is not met on them.
- Not run: ``flow/post_cts.tcl``, the flow's global route stage with its repair and balance
  rounds, detailed routing, extraction and sign-off. ``flow/balance.tcl`` looks for
  ``clkbuf_gate_*`` delay buffers and now finds none. The make key of the tree stage reads only
  the Floorplan and Placement sections of the settings, so a change in the new Clock tree section
  does not yet rebuild the stage.
