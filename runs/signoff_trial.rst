Whole sign-off run on the trial layout
======================================

The first whole ``signoff run signoff/ifs.toml`` ran every check in func, mbist and shift at the
slow, typical and fast corners on a layout put together from the trial stages:

- the global-route database of the first pass (outline 397.17 x 158.76 um, placement density
  0.62, before the port-window balance and the hold repair on global routes);
- two rounds of detailed routing, stopped with 9,326 router markers open (runs/route_trial.rst);
- the fill and final stages of this commit's flow, with the GDS, the SPEF and the views.

The global-route database came from the flow of commit 113e6b8, and the fill, final stage and
sign-off configuration were those of commit 8aa098a. It was run as ``signoff run
signoff/ifs.toml -D flow_build=FOLDER -j 4`` and took 57 minutes.
It is a dirty run by intent: it shows every check working on a full-size GDS and lists what is
left. It is not the clean-checkout run that ``make signoff`` makes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - 14 bench items, coverage 97.8% lines and 96.7% branches, mutants as in CI
   * - size, equiv, rtl, structure
     - pass
     - 55,412 synthesized cells; the final netlist proved equal to the synthesized one and to the RTL
   * - gatesim
     - pass
     - 20 of 20 items on the synthesized and final netlists
   * - placement, macros, grid, power
     - pass
     - 189.2 mW on the workload, of which 89 mW is the specification's macro estimate
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - 99,467 timed endpoints, 9 exceptions
   * - crossings
     - fail, then pass
     - the handshake flops carry the names of the synchronizers' inputs in the netlist, and the
       shift-mode reset entry matched nothing; with both entries corrected, ``--only
       crossings`` passed 10 of 10 items on the same layout
   * - routing
     - fail
     - 31 rule items, from the 9,326 markers left open
   * - drc
     - fail
     - 15 rules that stock blocks do not break (M4.S.2 226 times), at the same places
   * - lvs
     - fail
     - 453 shorts, at the router's short markers
   * - slack
     - fail
     - setup -116.6 ps at SS in func and mbist (reset synchronizer output to 440 registers),
       -29.9 ps in shift (reset bypass from ``por_n``); hold -51.3 ps at FF (1,346 endpoints)
   * - clocks
     - fail
     - port registers up to 75.0 ps from the mean at SS against 50 ps, on core port 3's gated branch
   * - electrical
     - fail
     - 3.08 ns of slew on the loads of the BIST select registers, hidden from repair by their
       case analysis
   * - ir
     - fail
     - 27.1% on VDD and 17.1% on VSS at the bank 2 check macro against 3%
   * - record
     - error
     - runs/signoff.csv did not exist yet

.. code-block:: text

    figures: bench_spill_cycles=1282 bench_fill_latency=4 bench_mbist_cycles=2570 synth_cells=55412
      die_area_um2=65475 core_area_um2=63055 cell_area_um2=11450 wire_length_um=1.5085e+06
      power_mw=189.22 period_ns=1 setup_slack_ns=-0.11656 hold_slack_ns=-0.051283
    SIGNOFF FAIL ifs (not signed off): 20 passed; failed: crossings, routing, ir, drc, lvs, slack,
      clocks, electrical, record

Fixes that followed
-------------------

- The final stage read the extraction without annotating it in a session with two corners
  (``Found 82357 unannotated drivers``, setup +160 ps). It now reads the written SPEF into each
  corner, which gave -116.6 ps, as sign-off found.
- Fill needs fillers of every threshold flavour (``DPL-0050 No fillers found for RVTN``).
- The BIST select registers are buffered after the tree, with their case analysis lifted for
  the repair, as the scan controls already were.
- The placement is spread to 50% with a free site beside each cell, against the router markers.
- The two crossing entries are corrected.

IR drop
-------

The drop is not in the mesh. The cells' rails stay above 0.643 V, while single macros sit far
lower: bank 2's check macro at 0.511 V, bank 3's at 0.562 V, bank 1's first data macro at
0.617 V. Each macro's M4 supply lines reach the M8 straps over it by 14 to 30 via arrays. A trial
that also joined the M9 straps straight to the macros' M4 lines (``add_pdn_connect -layers
{M4 M9}`` in the macro grid) read 25.6% and 16.0%, so those vias are not the cause. Where the
solver attaches each macro's current, and how it joins the macros' separate M4 lines, is not
yet read from its files, so the item stays open.

Own checks on the same layout
-----------------------------

.. code-block:: text

    PASS flush chain 31: 959 bits out after 86 cycles, not inverted, walking one at cycle 180
    65 passed, 0 failed                                   (check-scan-flush, final netlist)
    PASS SLVT 10.2% of 78781 cells, within 35% (LVT 25030, RVT 45727, SLVT 8024)   (check-vt-mix)
    FAIL skew func slow: 2763 port registers from -46.6 to +75.0 ps of the mean 432.6 ps
    FAIL slew func typical: worst 172.1 ps at clkbuf_leaf_46_g_core[3].u_core.data_clk/A ...;
      127 pins over 60 ps                                  (check-clock-tree)

Not run here: the reset four-state simulation (it reads the RTL, and passes in CI), and the
floorplan check, which passed on the placed database of the frozen outline (52.6% utilization,
core 401.27 x 160.38 um).
