First global routes of the full design
=====================================

Global routing takes the database after the clock tree, the test control buffers and the mbist
hold repair (81,402 instances, 11,525 um2 of cells). Signals use M2 to M7 and clocks M4 to M7,
with the platform's 25% adjustment on every layer. M8 and M9 carry only the power mesh.

Unbuffered scan enable
----------------------

The first run read the tree stage's database, in which ``scan_en`` still had 14,763 terminals:

.. code-block:: text

    [WARNING GRT-0281] Net scan_en has a large fanout of 14763 terminals.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 6/50

It spent over six minutes in the sixth extra iteration and was stopped, since that netlist was
being replaced by the one with the enable's buffer tree (see the clock tree run record).

Overflow
--------

With the enable buffered, the first pass still overflowed, and nine extra iterations removed it:

.. code-block:: text

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1121311        485284           43.28%             0 /  0 /  0
    M3             1452731        673564           46.37%             0 /  0 /  0
    M4             1118700        576617           51.54%             0 /  0 /  0
    M5             1364757        445321           32.63%             0 /  0 /  0
    M6             1202681        341692           28.41%             0 /  0 /  0
    M7             1170724         77765            6.64%             0 /  0 /  0
    Total          7430904       2600243           34.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1684585 um
    [INFO GRT-0303] Global routing runtime = 00:05:35

Pin access for 81,402 instances took about eight minutes before that.

Timing on routed parasitics
---------------------------

Against global-route parasitics both setup and hold fell well below the placement figures,
although the clock tree and every cell were the same:

.. code-block:: text

    timing cts      func   slow  setup WNS      1.6 TNS        0.0  hold WNS     12.3 TNS        0.0 ps
    timing cts      func   fast  setup WNS    239.8 TNS        0.0  hold WNS      7.3 TNS        0.0 ps
    timing routed   func   slow  setup WNS    -76.5 TNS    -3549.5  hold WNS    -56.8 TNS    -1329.1 ps
    timing routed   func   fast  setup WNS    180.3 TNS        0.0  hold WNS    -52.0 TNS    -9279.6 ps

The worst hold endpoint is a core port 3 input register (``g_core[3].u_core.spill_data_q[13]/D``),
whose branch received two delay buffers in the tree stage against placement estimates.

Setup repair in the incremental router took under a minute (35 cells resized, WNS +0.8 ps). Hold
repair did not finish: each hold buffer made the incremental router rebuild its whole grid.

.. code-block:: text

    [INFO RSZ-0046] Found 3118 endpoints with hold violations.
    #1  grt::Graph2D::rebuildUsedGrids()
    #4  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  rsz::RepairHold::makeHoldDelay(...)

That run was stopped after 15 minutes in hold repair. The stage now repairs only setup on routed
parasitics.

Clock arrivals on routed parasitics
-----------------------------------

The port register window, which the tree stage had met against placement estimates, opened up
again on routed parasitics, and the signature memory's clock pin got worse:

.. code-block:: text

    clock cts clk slow: mean arrival 427.8 ps over 14666 registers, span 76.8 ps; 2763 port registers from -30.0 to +25.6 ps
    clock routed clk slow: mean arrival 458.5 ps over 14666 registers, span 115.7 ps; 2763 port registers from -40.9 to +74.8 ps
    clock routed clk fast: mean arrival 286.6 ps over 14666 registers, span 99.2 ps; 2763 port registers from -37.4 to +61.8 ps
    clock routed clock-pin slew: worst 115.4 ps at u_pattern.u_sig.u_macro/clk

The gate branches were balanced with delay buffers sized from the M5 estimate, so the balance
does not survive routing. The branches need to be measured and balanced on routed parasitics,
and the north macros' clock nets need a lower-resistance route (a wide rule or M6 and M7) to
meet the 60 ps slew limit.

==============================  ==================  ==================
func                            before repair       after setup repair
==============================  ==================  ==================
setup WNS, slow                 -76.5 ps            +0.5 ps
setup TNS, slow                 -3,549.5 ps         0
hold WNS, slow                  -56.8 ps            -56.8 ps
hold WNS, fast                  -52.0 ps            -52.0 ps
hold TNS, fast                  -9,279.6 ps         -9,279.6 ps
overflow                        0                   0
cell area (um2)                 11,525              11,525
==============================  ==================  ==================

Mbist and shift were not timed on routed parasitics. Detailed routing started from this database
with the hold misses above still in it.

Detailed route
--------------

Detailed routing of that database had not finished when this record was written. Its own pin
access took seven minutes, and the first iteration ran at about 10% in four and a half minutes
on four threads, with 25 GB of memory:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 11454 violations.
        elapsed time = 00:13:20, memory = 24424.13 (MB).

No DRC count, antenna check, fill, extracted timing or GDS of the routed design exists yet.
The detailed route was stopped with the session, before its first iteration ended.
