=====================
Revision 2 layout
=====================

Release 2.0 is a new layout of the block with revision 1 in its source. This record holds the
runs that decided its structure, failed ones too, and the first trial build from an empty build
folder. Every run here was made at 8 threads unless it says otherwise.

Source
------

``rtl/``, ``tb/`` and ``design.json`` are exactly ``eco/eco1.patch`` applied to release 1.5
(commit e1d96aa), and ECO 1's patch, stages, make rules, configuration, record rows and CI step
left main (346cf1c). With revision 1 in the source the bench passes 11 of 11 runs, and
``signoff run --only lock,design,bench,coverage,mutants`` on main ends::

    PASS  lock         2 of 2 items passed
    note: survivor 1 (all): rtl/ifs_sequencer.sv:325: the case match for 'if (do_cancel && wait_now) begin' stuck at 0, in the logic of u_sequencer.commit_sig_we
    note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL ifs (not signed off): 5 passed; not run: gatesim, size, ...

Only the limits are locked, so ``signoff run --only lock`` passes both on main and in a clone of
tag ``v1.5`` (``PASS lock 2 of 2 items passed`` for ``ifs`` and ``1 of 1`` for ``ifs_eco1``),
which covers review finding N4.

Surviving mutant
----------------

``make prove-mutant`` proves by k-induction that the surviving mutant changes none of the 23
outputs of ``ifs_sequencer`` in any cycle. The miter holds the original and the mutant on shared
inputs from a common power-on reset, with every input and both resets free afterwards::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The induction needs length 2 with four proved invariants (equal flops apart from
``commit_sig_we`` and ``rec_sig_q``, the record phase in IDLE, where the extra write can happen,
and where the two copies of ``rec_sig_q`` may differ). With the output assertions alone, depths
10 and 30 stayed undecided. Two covers show that the mutant's write is reached and that a new
service is accepted while the copies of ``rec_sig_q`` differ (step 7), so the proof is not
vacuous. ``make prove-mutant-fails`` runs the same miter on the condition stuck at 0 in the logic
of ``service_start`` and fails at step 6 (``failed assertion
sequencer_mutant.output_service_start``). Both runs take under 5 s. The sequencer's three
``assert property`` rules are left out of the miter, since they sample the free power-up values
before the reset edge, and are not proved here.

Spare cells
-----------

The floorplan stage places 22 islands of 16 LVT cells, 352 cells and 50.0 um2, fixed, right
after the tap cells (design specification, Spare cells)::

    spares: band 401.274 x 75.060 um, 11 x 2 islands, farthest site 18.24 um in x and 18.77 um in y
    spares: 352 cells of 50.0 um2 in 22 islands, flop SDFHx1_ASAP7_75t_L; utilization with taps 51.14% before, 51.22% after
    scan: 44 spare flops chained
    scan: 14715 clk flops in 31 chains of up to 475, 86 reg_clk flops in chain 31

The first placement of the islands left the VDD and VSS pins of the 308 dont_touch spares open,
because ``global_connect`` skips a dont_touch cell (ODB-0383). The floorplan check found it
(``FAIL spare supplies``) and the spare script now connects them itself.

Gated branches
--------------

A gate copy's path (gate, trunk buffer and leaf buffer) has one stage more than the two tree
buffers below its tap. On release 1.3's placement the tree stage read the stages at SS as 21 ps
for the LVT gate and 28 to 35 ps for each BUFx12, and the copies' registers 13 ps behind the
ungated ones on average. The levels of the tree lie about 40 ps apart, so the tap balance could
not correct it.

Three ways were tried on release 1.3's placement, each a run of the tree stage:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Gate copies from the mean at SS
     - Port registers at SS
   * - Release 1.3 as built
     - +0.2 to +22.4 ps, mean +12.5
     - -17.5 to +22.9 ps
   * - Copies hung higher, with BUFx2 delay buffers in front (three rounds, moves put back
       where they made a copy worse)
     - -16.4 to +29.0 ps, mean +10.0
     - -17.2 to +31.0 ps
   * - SLVT gate, BUFx12f trunk and leaf buffers (kept)
     - -6.6 to +14.2 ps, mean +4.3
     - -16.4 to +14.8 ps

The delay buffers failed because a BUFx2 gave 29 to 38 ps, not the 12 to 16 ps that the first
two rounds assumed, and each move onto a higher net changed the arrivals of the other copies
below it. The faster cells act on the cause: a BUFx12f is about 7 ps faster than a BUFx12 at
these loads, and the SLVT gate keeps its delay into the BUFx12f's larger input pin.

Clock-first route
-----------------

Three attempts looked for a way to route the clock nets ahead of the signal nets, each on a copy
of release 1.3's post-tree database at 4 threads under a time bound.

Release 1.3's clock-alone route ended its session without a message because
``set_nets_to_route`` stays in force for the whole session: every later ``global_route`` routes
the clock nets alone again, and the first ``repair_design`` then asks the router for the pins of
a signal net that it never built and dies on signal 11 (``grt::GlobalRouter::getPinGridPositions``
under ``rsz::Resizer::makeBufferedNetGroute``). OpenROAD prints the stack trace on stderr only,
and its log file is written in 4-kB blocks, so the log ends well before the crash. A one-net
reproduction crashed the same way in 48 s at 1.75 GB. The same command looks nets up by name and
skipped the 76 clock nets with brackets in their names (STA-0361), so it routed 1,349 of 1,425.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Clock nets alone, then the signals by an incremental route in the same session
     - Crashed on signal 11 in ``grt::GlobalRouter::addDirtyNet``, for the same reason
   * - Incremental route of the clock nets, then of the signals
     - ``GRT-0009 rerouting 0 nets``: the incremental router takes only nets whose pins changed
   * - Clock nets routed globally in a session of their own and in detail, then a plain global
       route, which leaves wired nets alone and counts their wires against its capacity
     - Works on the first route: 69 of 69 rule nets keep the rule, 0 overflow on the clock
       route, 82 on the signal route after 8 rounds (66 joint), 21 min at 7.7 GB

On the first route of release 1.3's database (joint against clock-first):

.. list-table::
   :header-rows: 1

   * - First route
     - Joint
     - Clock first
   * - Spaced rule dropped by the router (GRT-0273)
     - 3 nets
     - 0
   * - Port repeater nets over 1.10 times their box
     - 3 of 7, worst 1.73
     - 0, worst 1.01
   * - Tree nets over 40 um, over 1.10 times their Steiner tree
     - 14 of 68, worst 2.01
     - 0, worst 1.08
   * - Port registers at SS
     - -25.1 to +46.5 ps
     - -20.0 to +26.6 ps
   * - Worst clock-pin slew at SS
     - 70.3 ps
     - 50.4 ps
   * - Setup and hold at SS
     - -78.6 and -18.1 ps
     - -75.2 and -3.2 ps

The same comparison traced release 1.3's detours to their cause. Routed alone, every port
repeater net lies within 1.01 of its box and no tree net is over 1.08 of its Steiner tree. In
the joint route the south band's middle rows are full on M2 to M4 (M4 at 8 to 9 a gcell edge),
and the rip-up rounds move the clock nets too, though a net held to M6 and M7 frees nothing
there. Of the 35 tree nets more than 10% over their box, 27 need that length for their 3 to 10
pins, and the detours proper are the three repeater nets and 7 or 8 tree nets.

These attempts ran the first route only. The whole global-route stage with the clock nets
routed first (the final route and the balance rounds included) is the open step.

Trial build
-----------

The first build of the layout from an empty build folder ran at commit 48839b9 (the source fold,
the spare cells and the gated branches), with release 1.3's joint global route, from 11:09 UTC.
Helpers' runs shared the machine with it, so its stage times are longer than release 1.3's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Synthesis, scan, floorplan, grid
     - 1 min 36 s, 17 s, 27 s, 26 s
     - 14,757 scan flops; 352 spare cells
   * - Global placement, detailed placement and repair
     - 12 min 32 s, 3 min 41 s
     - 44 spare flops chained; func WNS +9.6 ps at SS; utilization 52.08%
   * - Clock tree, post-tree
     - 6 min 24 s, 6 min 51 s
     - 81 gate copies (2 trunks split by load) from -11.0 to +12.9 ps of the mean (mean +2.9);
       port registers -14.4 to +15.6 ps at SS on placement estimates
   * - Global route
     - 61 min 21 s
     - see below
   * - Repair on the global routes
     - 21 min 24 s
     - func WNS +31.3 ps at SS, hold +4.1 ps at FF
   * - Detailed route and fill
     - not ended at landing
     - 2,033 markers after 10 of at most 25 rounds, see below

On the global routes the cores' data-gate branches now arrive with the tree: after the final
route the stage's balance read the 37 branches that carry port registers from -8.8 to +27.4 ps
of the mean at SS (mean +6.8 ps), against -2.5 to +29.9 ps (mean +14.9 ps) in release 1.3. The
joint route still bent the clock nets. It took the spaced rule off two of 76 nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_7_0_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk
    clock routed clk slow: mean arrival 568.6 ps over 14715 registers, span 89.1 ps; 2763 port registers from -31.0 to +42.4 ps
    clock routed clock-pin slew: worst 93.8 ps at g_core[1].u_core.u_data_gate.u_icg_5/CLK
    clock grt clk slow: mean arrival 544.3 ps over 14715 registers, span 57.8 ps; 2763 port registers from -21.1 to +30.3 ps
    clock grt clock-pin slew: worst 74.9 ps at g_core[2].u_core.outstanding[48]$_SDFF_PP0_/CLK

Seven of core 1's eight copies stay +18.5 to +24.4 ps late after the final route. Three of them
hang on ``clknet_5_7_0_clk``, whose rule the first route dropped, and the other four on
``clknet_5_4_0_clk`` and ``clknet_split_3``; why those four are late was not traced. At the
stage's end the window is
-21.1 to +30.3 ps at SS (release 1.3: -21.7 to +31.7 ps), and the worst clock-pin slew at SS is
74.9 ps on an ungated leaf of 11 registers within 34 by 7 um (release 1.3: 50.6 ps).

Clock first through the whole stage
-----------------------------------

The same post-tree database went through the whole global-route stage in a side run at 6
threads, with the stage's ``route_all`` changed to route the clock nets first in both the first
and the final route, each step else unchanged. Each route sets every other net aside as special
(with its old guides taken off, since the detailed router routes every net that has guides),
routes the clock nets globally, lays their wires in two detailed rounds, routes the other nets
around the wires, then takes the wires off and reads back one segment file of the clock-alone
routes and the other nets' routes, so that the estimate and the later steps see every net's
route. Two runs failed first and were fixed:

- With the old guides left on the nets set aside, the final route's clock wiring became a
  detailed route of the whole design (``Completing 50% with 23101 violations`` after 11 min,
  12 GB); it was stopped at 45 min.
- With ``pin_access`` run once before the first route, the final route's clock pins kept the
  access points of the unrepaired placement, and reading the segments back stopped the stage
  (``[ERROR GRT-0263] Pin(s) u_store.bank_rdata\[576\]$_DFF_P_/CLK not covered in net
  clknet_gated_239.``). Each route now finds the access points first.

The third run ended in 42 min 34 s at 8.46 GB, with no GRT-0273 line in either route::

    global_route: first route of the clock nets took the spaced rule off 0 nets
    global_route: final route, 1429 of 1429 clock nets with wires
    Total          7445701       2391485           32.12%             0 /  0 /  0
    clock grt clk slow: mean arrival 527.6 ps over 14715 registers, span 41.2 ps; 2763 port registers from -15.3 to +18.1 ps
    clock grt clk fast: mean arrival 316.2 ps over 14715 registers, span 26.8 ps; 2763 port registers from -9.7 to +11.5 ps
    clock grt clock-pin slew: worst 44.2 ps at g_core[2].u_core.u_data_gate.u_icg_1/CLK

New sessions that read the stage's databases read the same clock lines to 0.1 ps, so the later
stages see the routes that the stage timed.

.. list-table::
   :header-rows: 1

   * - Global-route stage, same post-tree database
     - Joint (trial build)
     - Clock first (side run)
   * - Spaced rule dropped (GRT-0273)
     - 2 nets
     - 0
   * - Final route overflow
     - 0
     - 0
   * - Port registers at SS, after the first route
     - -31.0 to +42.4 ps
     - -15.4 to +18.0 ps
   * - Port registers at SS and FF, at the stage's end
     - -21.1 to +30.3 ps, -14.4 to +23.0 ps
     - -15.3 to +18.1 ps, -9.7 to +11.5 ps
   * - Worst clock-pin slew at SS, at the stage's end
     - 74.9 ps
     - 44.2 ps
   * - func setup at SS and hold at FF, at the stage's end
     - -39.4 ps, -7.0 ps
     - -11.4 ps, +0.9 ps
   * - Port repeater nets over 1.10 times their box
     - 2 of 7, worst 1.71
     - 0 of 7, worst 1.03
   * - Tree nets over 40 um, over 1.10 times their Steiner tree
     - 13 of 75, worst 1.78
     - 0 of 75, worst 1.07
   * - Stage time and peak memory
     - about 61 min at 8 threads, not measured
     - 42 min 34 s at 6 threads, 8.46 GB

The clock-first stage is now flow/global_route.tcl, since it has run once through the whole
stage. The joint route is kept nowhere else. The side run's repair on the global routes ended
with func setup +13.3 ps at SS and hold +11.3 ps at FF (trial build: +31.3 and +4.1 ps). Its
detailed route had not ended when this record was written, so the detailed route of clock nets
laid first is still to be seen in a full build.

Detailed route of the trial
---------------------------

The detailed route of the trial build converged more slowly than release 1.3's. Its markers
after each round::

    trial build:  19063 16159 7882 6467 5696 4832 4408 4222 3846 2033
    release 1.3:  41934  9692 7046  842  348  225  145   98   58   27

The report after the tenth round (``route_drc.rpt-10.rpt``) puts 1,985 of the 2,033 markers
below y = 10 um, at the south pin edge, and 1,629 of them between x = 120 and 160 um, under
core 1's pins. They are end-of-line keep-outs on M2 to M5 (837), shorts on M2 to M4 (596) and
spacing. None lies within 4 um of a spare cell, and the markers spread over many nets. After the
repairs on the global routes the cells in that strip (x = 120 to 160 um, y = 0 to 10 um, taps
and fillers aside) cover 69.5% of it, against 62.3% in release 1.3's database of the same stage,
and the neighbouring strips are 2 to 6 points denser too. Why placement and repair put more
there was not traced before this landing,
so the extraction before the threshold swaps, the routed-buffer stage and the window check
``make check-clock-tree-before-swaps`` were not reached, and the window stands in signoff/pending
with the global-route stage's figures.

Not run in this landing
-----------------------

``make signoff`` and ``signoff run`` on the new layout, the threshold-swap stage, the final
database, views and timing models, the scan flush, four-state reset check and Vt mix on a
final netlist, the BIST and readback results, ``make clock-net-lengths`` on the new routes, and
the detailed route with the clock nets laid first.
