===============
Design review
===============

The plan was reviewed against the requirements by readers who had no part in it, each
working concrete cases through it to break it. R1 to R14 are the faults of that review. S1 to
S6 come from a second review of the plan, which worked the restore, reset and abort paths
through cycle by cycle. Every fault was fixed in the plan before the RTL. L1 to L6 come from
the first full layout of the frozen RTL (runs/make_signoff_first.rst), L7 to L10 from the
first closure run (runs/closure_first.rst), L11 from release 1.0 (runs/release_1.0.rst), and
L12 from release 1.1 (runs/release_1.1.rst).
They changed the constraints and the flow, not the RTL or the architecture. C1 to C8 come
from a review of the rebuilt clock structure (design specification, Clock tree slew and Macro
row), worked by a reader who had no part in it and got only the requirements and the plan, and
C9 and C10 from the first run of that structure (runs/closure_fifth.rst), and C11 from its
first full build (runs/closure_sixth.rst); release 1.3 (runs/release_1.3.rst) is the
routed result of C1 to C11. E1 to E5 come from a review of the plan of the first functional ECO
(design specification, Functional ECO 1), which worked cases through it against the frozen
block, and E6 to E8 from the ECO's own trial runs (runs/eco1.rst). N1 to N6 come from a review of the plan of
the block's second layout (revision 1 in the source, spare cells, gate trunks, clock route),
worked against the block as built in releases 1.3 and 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core 2 issues ID 17 and is serviced forty cycles later. A scoreboard that starts at
       selection never saw ID 17, so the image is not taken at a drained boundary.
     - high
     - One scoreboard per core from reset. DRAIN trusts it 8 cycles after issue stop. Issue
       and done on one ID in one cycle leave it set.
     - test=drain, ``ifs_cycles.m``, ``ifs_messages.m``
   * - R2
     - A clamped core never receives the done of its outstanding load, so every service of
       a busy core times out.
     - high
     - Staged clamp with one meaning per bit, issue stop first and the holds only once
       drained.
     - ``ifs_messages.m``, test=drain
   * - R3
     - ``rst_n`` alone in TEST drops the clamps of a core whose L1 holds scan data, and clears
       the CRC needed to restore it.
     - high
     - Service record kept through ``rst_n``. Release before TEST, resume at the core reset
       sequence after it, FENCED stays.
     - test=resets, ``ifs_messages.m``
   * - R4
     - A fenced core keeps snoop hold, so another core waits forever on its line. A fabric
       error fences a good core.
     - high
     - A failed test still fills and reads back, and FENCED keeps issue stop only. Fabric
       errors, cancel and the watchdog end TEST and admit the core with TEST_ABORTED.
     - test=patterns, test=fabric, ``ifs_messages.m``
   * - R5
     - After BIST the signature memory holds zeros and a good core is fenced.
     - high
     - Every TEST loads the pattern set and refills both memories by halves. BIST clears
       IMAGE_VALID.
     - test=bist, test=patterns (more than 256 patterns)
   * - R6
     - 89 mW of macros over the north band, 2.8 W/mm2, gives about 4.7% static drop with
       one source point a bump.
     - high
     - Mesh on M8 and M9 sized from 2.8 W/mm2, sources spread under 16-um bump pads at a
       40-um pitch, drop budget of 21 mV per rail.
     - Sign-off IR check on the routed design, floorplan-stage power-grid run (runs/)
   * - R7
     - The MISR of pattern 0 holds the core's live state, which no signature can match, and
       the last response is never unloaded.
     - medium
     - Signature s checks the unload of pattern s, the first unload is masked, an
       unload-only pass follows, and the round trip is fixed at two cycles.
     - test=patterns with random chain start states and one flipped response bit,
       ``make model-test``
   * - R8
     - With 2 lanes the spill takes 2,560 cycles and back-to-back fill requests miss their
       slot.
     - medium
     - ``LANES`` = 4 is the design point. Fewer lanes cost 4/``LANES`` cycles a beat.
     - test=workload (spill_cycles, fill_latency), trial synthesis (runs/)
   * - R9
     - ``rst_n`` with stimulus reads outstanding shifts every later word, and a write
       acknowledged before the reset is performed twice.
     - medium
     - Responses dropped in reset and ``rst_n`` at least 1,030 cycles. Both handshake halves
       reset, and a caught access is performed at most once with CAUGHT.
     - test=resets, test=transfer, test=fabric
   * - R10
     - A service requested during BIST spills into macros that BIST owns.
     - medium
     - BIST phase in the sequencer, and refusal of either request during the other.
     - test=bist
   * - R11
     - Macro clock pins at the north end give 65 to 105 ps of clock slew, and the M4 pins lie
       off grid.
     - medium
     - Macros placed MX or R180 with the pins at the south end.
     - Floorplan check (orientation), clock-slew script on the final layout
   * - R12
     - The pin counts of the plan did not add up.
     - medium
     - Counts taken from the port list, 605 a core and 2,592 on the south edge.
     - Pin-order check
   * - R13
     - A stimulus read snoops the core under test, which is in snoop hold, and TEST stalls.
     - medium
     - The pattern set lies in an uncached region, and TEST and every fabric read have
       watchdogs.
     - test=fabric (a fabric that never answers one read), test=patterns
   * - R14
     - The fill read path from bank 0 to the center and the fill bus misses 1 ns at the
       slow corner.
     - medium
     - Read-ahead FIFO of decoded beats, four-cycle fill latency, LVT base.
     - Placed timing at the slow corner (runs/), test=workload (fill_latency)
   * - S1
     - A core whose restore failed is fenced with issue stop only and answers snoops from a
       corrupt L1.
     - high
     - ``cK_lost`` output. The holds stay and the interconnect ends every snoop with an error
       response.
     - ``ifs_messages.m``, test=ecc, test=resets
   * - S2
     - A snoop delivered just before snoop hold invalidates a line after the spill has saved
       it, so the restore brings back a stale copy.
     - high
     - ``cK_hold_ack`` input. The spill waits for it and checks the scoreboard again.
     - ``ifs_messages.m``, ``ifs_cycles.m``, test=drain
   * - S3
     - After the scan test the core's pipeline and L1 tags hold scan data and nothing resets
       them before the restore.
     - high
     - ``cK_reset`` output, asserted for 16 cycles after every exit from TEST under output
       hold.
     - test=resets and every run that restores a core
   * - S4
     - ``rst_n`` asserted asynchronously reaches part of the service record one cycle before
       the rest, which then holds a phase and clamps that do not match.
     - medium
     - Both edges of each reset pass the synchronizer, so every flop sees it at the same edge.
     - test=resets, test=transfer (random start state, every cycle of a transfer)
   * - S5
     - A spill or fill cut short by a cancel or reset leaves the core mid-transfer, and its
       next beats land in the following transfer.
     - medium
     - Starts are levels. The core abandons within 4 cycles and the unit keeps a start low
       for 8 cycles.
     - ``ifs_cycles.m``, test=resets, test=cancel
   * - S6
     - ``rst_n`` and ``reg_rst_n`` overlapping clear the service record while the only copy
       of a core's state is in the store.
     - high
     - ``por_n`` input, the only reset that clears the record.
     - test=resets, test=transfer (both resets together)
   * - L1
     - The detailed router held 35 GB after its first round, so no second job and no routed
       repair fitted beside it in 48 GB.
     - high
     - The rails' M1 to M2 cuts are spaced 0.54 um apart in place of 3.3 million cuts at the
       minimum pitch. The routed repair swaps only threshold flavours, so it needs no route.
     - runs/router_memory.rst, runs/closure_first.rst
   * - L2
     - The lower macro of each stacked pair had its top pin wire 0.036 um from the upper
       macro, and four M4 spacing markers stayed after 25 routing rounds.
     - medium
     - Four M4 tracks (0.192 um) are left between stacked macros.
     - runs/closure_first.rst (detailed-route markers)
   * - L3
     - The global-route estimate read a reset path 137 ps faster than extraction, so the
       repairs before routing stopped early.
     - high
     - Layer capacitance fitted to the extracted nets, and 30 ps of setup margin at global
       route.
     - runs/correlation.rst, runs/closure_first.rst
   * - L4
     - In shift the reset pins reach every register through the bypass, and the one-cycle
       bound written for the synchronizers failed by 40.9 ps.
     - medium
     - In shift the pins get the scan ports' budget and a shift period, and hold from the
       pins is timed in every mode.
     - runs/closure_first.rst (shift mode)
   * - L5
     - Core port 3's clock gate drove 512 registers over 343 x 75 um, and its H-tree reached
       187.6 ps of slew at typical.
     - high
     - Each gate is cloned per group of register clusters, with buffers at the centroids, and
       hung two levels above the nearest leaf.
     - runs/clock_tree.rst, ``make check-clock-tree``
   * - L6
     - Hold misses of 25.2 ps at FF on scan inputs were left after routing, and shift hold
       had no repair before routing.
     - medium
     - Hold is repaired in shift at global route with a 15 ps margin, and the routed repair
       slows the failing paths' cells by one threshold flavour.
     - runs/closure_first.rst
   * - L7
     - The routed repair extracted its database and then wrote it, and extraction had taken
       out the router's 157,661 patches: 35,529 DRC markers, 42,141 routing rule violations
       and 15 shapes missing from the GDS.
     - high
     - Extraction for the routed repair runs in a session of its own that writes only the
       SPEF.
     - runs/drc_patches.rst (sign-off drc, lvs and routing)
   * - L8
     - Hold buffers, legalization and the final route came after the last slew repair, and
       nets beside the south pin edge detoured on their routes: 780 pins over the slew limit
       and hold -8.8 ps at FF on core port 3's inputs in sign-off.
     - high
     - A stage after the global route repairs slew, load, setup and hold on the routes' own
       parasitics inside one incremental route.
     - runs/closure_second.rst (sign-off slack and electrical)
   * - L9
     - The port registers lay at -33.6 to +39.6 ps of the mean at SS on the extracted wires,
       and the clock port's last 91 um of wire reached the root buffer at 150 ps of slew.
     - medium
     - The routed repair balances the window by the flavour of the clock cells, and the
       port's wire to the root is repeated every 45 um.
     - runs/eco_flavour.rst, runs/closure_second.rst, ``make check-clock-tree``
   * - L10
     - Every clock-to-output arc of the timing models was up to 11.3 ps late at SS, because
       the output load of the constraints stayed in the reduced parasitics.
     - medium
     - The models are written from the constraints without the port drivers and loads, and
       since release 1.4 from sta sessions that each time one load, since sta keeps a net's
       reduced parasitics once it has timed it.
     - runs/views_trial.rst, runs/views_1.4.rst, ``make check-liberty-boundary``
   * - L11
     - Release 1.0 kept a hold miss of 0.3 ps at SS behind a buffer of the slowest flavour,
       3 pins over the slew limit behind drivers of the fastest, and 9 clock pins over 60 ps
       at TT behind long wires (40 um of M3 to each of two upper macros, 163 um on the root
       net), none of which a threshold swap reaches.
     - medium
     - A stage on the routed database buffers the hold misses under 1 ps and the pins near
       the slew limit, moves the slow clock nets to M6 and M7 by their guides, and routes the
       changed nets in detail in sessions of their own, before the extraction and the swaps.
       Hold and slew closed; the clock slew at TT did not: release 1.1 keeps 6 pins over
       60 ps, the worst 76.1 ps on the root net, and check-clock-tree stays pending.
     - runs/routed_buffers.rst, runs/release_1.1.rst, ``make check-clock-tree``
   * - L12
     - Release 1.1 kept 6 clock pins over 60 ps at TT on two nets: the root net's global route
       detoured 171 um for pins 70 um apart on one row (76.1 ps), and one level-5 net drove 10
       clock gates and buffers over 35 x 25 um behind one BUFx12 (up to 67.7 ps).
     - medium
     - The routed-buffer stage routes the root net straight along its pins' row on M6 and M7,
       splits the level-5 nets between their driver and a twin, gives the east level-1 buffer
       and the split drivers the R flavour, buffers hold endpoints under 10 ps, since the east
       half arrives up to 11 ps earlier at FF afterwards, and puts changed nets over 80 um on
       the upper layers. Release 1.2 keeps 1 pin over 60 ps, a macro clock pin at 62.7 ps, and
       check-clock-tree stays pending.
     - runs/closure_fourth.rst, runs/release_1.2.rst, ``make check-clock-tree``
   * - C1
     - The plan bounded only the spread of the port registers' arrivals. At SS the tree's
       insertion is about 740 ps, which against an ideal port clock would leave output setup
       near -280 ps and input hold near -390 ps.
     - high
     - None needed in the design: the constraints count every port delay from the mean
       arrival at the port registers, so the insertion is not charged to the budgets. The plan
       now says so, and the integration notes give the latency that the cluster must match.
     - sign-off setup and hold in every mode, ``make check-clock-tree`` (window)
   * - C2
     - A gate trunk net of 79.5 um with 4 leaf buffers reaches 59.1 ps at SS on the wide rule's
       capacitance bound, and 60.8 ps with a fifth.
     - medium
     - Open: the gate trunks are built by the clock tree stage's clusters (at most 4 clusters
       within 80 um) and are not split by load. With the spaced rule that replaced the wide
       one (C10) the plan gives the net 45.4 ps. In release 1.3 no clock-tree pin is over
       47.5 ps at SS, and the worst is the input of ``clkbuf_leaf_298_clk`` on the ungated tree, not a gate trunk's load; the cores'
       data-gate branches read 12 to 26 ps late on the global routes.
     - runs/closure_fifth.rst, runs/release_1.3.rst, ``make check-clock-tree``
   * - C3
     - The split limit counted tree buffers only: a level-5 net with 4 gates, or with the
       climb buffer of a north macro and 5 um to reach it, reaches 61 to 67 ps at SS.
     - medium
     - A tree net is also split when its load, with the gates and macro drivers hung on it and
       its wire at 0.52 fF/um (a bound set for the wide rule, about 2.4 times the default
       wire), exceeds 44 fF, and the net above is checked again after each split. The split runs again after the gate balance, which in
       the fifth closure run hung 4 gates on a level-3 net that then read 66.9 ps at SS.
     - runs/closure_fifth.rst, ``make check-clock-tree``
   * - C4
     - The north macros' two buffers from one level higher put them about 12 ps ahead of their
       registers at FF, and the plan states no bound for a macro's arrival against its
       registers.
     - medium
     - None in the structure. The SRAM inputs' 50 ps of hold and the read path are timed by
       sign-off in every mode, and hold is repaired before the detailed route with the
       macros' arrival as built.
     - sign-off hold at FF
   * - C5
     - Shift hold at FF across the two halves of the tree: a direct Q to SI link can miss by
       6 ps at zero skew, and by 19 ps if gated branches stay deeper.
     - medium
     - None needed: hold is repaired in func, mbist and shift on the global routes, and the
       routed stage buffers what extraction still shows in every mode.
     - sign-off hold in shift at FF
   * - C6
     - The port window allows 60 ps between two port registers, which a direct path between
       them at FF cannot absorb (-49 ps).
     - low
     - None needed: such a path is timed and repaired like any other; the window bounds the
       port budgets only.
     - sign-off hold at FF
   * - C7
     - The placement blockage as written covered the reserved rows, so a legalization would
       take the drivers 43 um down to the band.
     - low
     - The blockage is cut at the clock rows, the drivers are placed fixed, and logic that the
       global placer puts on a clock row is moved down to the band before the drivers go in.
     - ``flow/floorplan.tcl``, ``flow/cts.tcl`` logs in runs/closure_fifth.rst
   * - C8
     - The plan named no threshold for the port's driving cell, and an RVT BUFx2 gives 66.7 ps on
       the port net.
     - low
     - None needed: the constraints name BUFx2_ASAP7_75t_L (LVT), and the plan's table uses it.
     - sign-off slew, ``make check-clock-tree``
   * - C9
     - With the wide rule on all 361 clock nets above the leaves, the global router took it off
       18 of them one at a time (GRT-0273), starting its rip-up rounds again each time, and
       its first route had not ended after 40 minutes.
     - medium
     - The rule goes only on the nets whose pins span more than 40 um (54 nets in the fifth
       closure run). Open: the clock nets are not routed ahead of the signals, because a
       first route of the clock nets alone (``set_nets_to_route``) ended its session without
       a message. In release 1.3 the router took the rule off 3 of 69 nets, and sign-off's routing
       check passed.
     - runs/closure_fifth.rst, runs/release_1.3.rst
   * - C10
     - The routed-buffer route keeps the 0.160-um wires of the main route but lays the changed
       nets 0.032 um beside them. The sign-off routing check of that database found 51 M6
       spacing violations, 2 M6 minimum-area violations and an open on a wide-rule net, while
       the router reported 7 markers.
     - high
     - The rule keeps the default width and spaces the wires 0.072 um apart, so that a later
       route cannot break the spacing table. The kit's extraction gave the wide wire the
       default width's resistance anyway.
     - sign-off routing in runs/closure_sixth.rst, runs/closure_fifth.rst
   * - C11
     - The repeater tool's 35-um bound, meant for the chain from the clock port, also put
       repeaters inside the balanced tree. A branch with two of them clocked its port registers
       56.7 ps after the mean at SS, 45.5 ps at TT and 39.3 ps at FF, and the routed stage's
       threshold swaps could not bring it back.
     - high
     - The clock tree stage keeps the repeaters on the port chains only (8 of 37), and the load
       split bounds the tree's long nets. On the same placement the clock tree stage's window
       went from -21.8 to +72.1 ps to -16.9 to +22.1 ps at SS. In release 1.3 the routed window
       reads -23.6 to +23.8 ps at SS after the threshold swaps of 27 clock cells (+32.5 ps
       before them), and sign-off's port skew 28.8 ps.
     - runs/closure_sixth.rst, runs/release_1.3.rst, ``make check-clock-tree``
   * - E1
     - ``ifs_regs`` sits beside the bridge's ``reg_clk`` flops and core 0's data flops, whose
       leaf is gated by ``sel_q``. A CORE_DISABLE flop hung on that data leaf drops a write
       made in IDLE, so the next SERVICE clamps the retired core. Hung on a bridge leaf, it
       takes ``reg_clk``.
     - high
     - The ECO traces each leaf to its port through buffers as the scan stitcher does, and
       hangs a new flop only on a leaf of ungated ``clk`` that carries no port register.
     - In release 1.5 (tag ``v1.5``): ``equiv`` (clock source) and ``crossings`` of
       ``signoff/ifs_eco1.toml``, test=disable (a write in IDLE refuses the next SERVICE) on
       the ECO's netlists, the clock lines of runs/eco1.rst, runs/release_1.5.rst
   * - E2
     - Every routed-buffer route up to release 1.2 stopped on an untouched pin whose wires end
       at a gcell line (DRT-1231), and the frozen flow routes 53 to 67 such nets again. A
       bound on the rerouted nets from the touched nets alone fails, and so does a route of
       the touched nets alone.
     - medium
     - The ECO's detailed route is the routed-buffer stage's own script, which takes the wires
       off those nets first. The bound on ``nets_rerouted`` comes from a trial route.
     - In release 1.5 (tag ``v1.5``): the route lines of runs/eco1.rst, goal
       ``nets_rerouted`` of ``signoff/ifs_eco1.toml``, runs/release_1.5.rst
   * - E3
     - runs/signoff.csv held rows of ``ifs`` only, so the record check of ``ifs_eco1`` could
       not run and failed.
     - medium
     - The first ``make signoff`` of the ECO records its rows, they are committed, and the
       release runs are held to them.
     - In release 1.5 (tag ``v1.5``): ``record`` of ``signoff/ifs_eco1.toml``, runs/eco1.rst,
       runs/release_1.5.rst
   * - E4
     - The floorplan and scan-flush checks read the placed database, so on the frozen placement
       they pass without seeing the new flops. On the final database utilization counted
       with the fillers reads 83%, the clock-row buffers break the keep-out rule, and the
       flush with the stitcher's report finds other chain lengths.
     - medium
     - The flush runs on the ECO's final netlist with the chain report that the ECO writes,
       and fails with the frozen report on the chain that the ECO lengthened (chain 24, five
       flops longer). The floorplan check
       has a final-database mode (design specification, Floorplan check).
     - In release 1.5 (tag ``v1.5``): ``make check-scan-flush-report-fails``,
       ``make check-floorplan-final-fails`` on the ECO's final database, runs/release_1.5.rst,
       runs/eco1.rst
   * - E5
     - The final database is filled, so a legalizer with every start cell locked places
       nothing.
     - high
     - The ECO removes the fillers first and fills the free sites again after its route.
     - In release 1.5 (tag ``v1.5``): ``frozen`` (``cells_moved`` 0) of
       ``signoff/ifs_eco1.toml``, runs/eco1.rst, runs/release_1.5.rst
   * - E6
     - The refusal masks the outputs of ``cmd_q[2]`` and ``wait_service_q`` for every reader.
       A load left on the raw output, or a copy of it, would leave a reader unmasked or close
       a loop through the refusal logic.
     - high
     - The ECO moves every load of both outputs to the masked nets, scan inputs and its own
       cells aside, and the RTL patch reads the masked values everywhere.
     - In release 1.5 (tag ``v1.5``): ``equiv`` and ``rtl`` of ``signoff/ifs_eco1.toml``,
       test=disable, runs/eco1.rst, runs/release_1.5.rst
   * - E7
     - This ABC build, given the four LVT libraries alone, stopped on a segmentation fault with
       its newer mapper and returned wrong logic with its gate mapper.
     - high
     - The logic is mapped with every flavour as synthesis maps it, placed in its LVT twins,
       and proved against its source in the same stage.
     - In release 1.5 (tag ``v1.5``): ``make eco1-logic-fails``, ``equiv`` of
       ``signoff/ifs_eco1.toml``, runs/eco1.rst, runs/release_1.5.rst
   * - E8
     - The access strobe reaches the register file late through the reset logic (1,193 ps at
       SS), and the address bits through the write decode. The first trials loaded them
       directly, the strobe with 44 fF, and read -455.9 ps and then -318.4 ps of setup at SS,
       the existing register writes included.
     - high
     - Every input of the change is tapped by one buffer beside its driver, the flops sit at
       the register file, the strobe meets the logic only in the last gate, and long
       connections of the change get a buffer at their driver.
     - In release 1.5 (tag ``v1.5``): ``slack`` of ``signoff/ifs_eco1.toml``, runs/eco1.rst,
       runs/release_1.5.rst
   * - N1
     - A spare flop with a tied clock ends the stitcher's trace on the tie cell, so global
       placement stops, and the clock-tree report counts a register clock pin with no arrival.
       With an ungated clock but an open QN and a tied scan enable, the stitcher reads a
       missing net as the next flop's scan input, or the flush captures D in shift.
     - high
     - A spare flop is a working scan flop: its clock on the net of ``clk``, its scan enable on
       ``scan_en``, chained by the stitcher like any other flop, only D tied. The stitcher
       gives an open QN a net when it chains the flop (design specification, Spare cells).
     - CI's placement (``make place``) with the islands in; the floorplan check's spare rules;
       the scan flush through every chain of the final netlist; ``make check-clock-tree``
       counting the spare flops' clock pins; runs/revision2.rst
   * - N2
     - Splitting a gate trunk by a copy of its buffer adds a load on the clock gate's output.
       An ICGx1 into 6 to 8 fF gives 80 to 96 ps of slew at SS against the tree's 60 ps, and
       the branch ends about 20 ps later.
     - high
     - A heavy trunk is split by a second copy of the gate with the same enable and test
       enable and its own trunk buffer, so that no gate output takes a second load
       (design specification, Gated branches).
     - ``make check-clock-tree-before-swaps`` (window at SS, TT and FF) and the gate output
       pins of ``make check-clock-tree``; runs/revision2.rst
   * - N3
     - A route of the clock nets alone (``set_nets_to_route``) ended its session without a
       message in release 1.3, and the global router drops the spaced rule by itself
       (GRT-0273), restarting its rounds each time.
     - medium
     - The clock-first route is a trial on the global route with a time bound, and release
       1.3's joint route stands until a method has run once. Sign-off's routing check holds
       the rule's spacing either way.
     - The trials' record with the router's lines (runs/revision2.rst, Clock-first route) and
       the routing check of the release run
   * - N4
     - With revision 1's ``rtl/``, ``tb/`` and ``design.json`` locked, a rebuild of release 1.5
       or any earlier tag from its tag finds seven files changed and ends SIGNOFF FAIL, and
       main fails CI's lock check until a landing folds the patch in.
     - high
     - Only the limits are locked. The fold into the source is exactly the patch's result.
     - ``signoff run --only lock`` on main and on tag ``v1.5``; runs/revision2.rst
   * - N5
     - From an empty build folder the extraction before the swaps comes about 2 h 50 min after
       the last change and make signoff at 4 h 13 min, so a missed window needs a second build
       that does not fit in a six-hour landing.
     - medium
     - A first landing carries the changes with one trial through the extraction before the
       swaps, its misses in the pending list, and a second carries the clean make signoff and
       the release.
     - The run table of runs/revision2.rst and the records of both landings
   * - N6
     - Ten equal columns over the band's 401.274 um leave the sites at its ends 20.06 um from
       the nearest island's center.
     - low
     - The grid is 11 columns by 2 rows, 22 islands, 352 cells and 44 spare flops, derived
       from the band found by query.
     - The floorplan stage stops on another grid; the floorplan check's spare reach and its
       moved and missing island cases (``make check-floorplan-fails``)
