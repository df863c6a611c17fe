First make signoff from a clean clone
=====================================

``make signoff THREADS=8`` was started in a fresh clone at commit 47efa2a (08:22 UTC). After
each fix below, the clone was updated and make started again. The content-keyed stages
rebuilt only what the fix touched, so every finished stage equals the one that a single run
of the later commit would give. The run did not reach detailed routing in this session, and so
no GDS and no sign-off report came from it. The whole sign-off run on the trial layout
(runs/signoff_trial.rst) stands in until it does.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and scan swap
     - 2 min
     - 55,412 cells
   * - floorplan and grid
     - 1.5 min
     - frozen outline, core 401.274 x 160.38 um
   * - global placement (density 0.50)
     - 12 min
     - WNS -1,059.5 ps before repair
   * - placement and repair
     - 5 min
     - WNS +0.4 ps, 52.6% utilization
   * - clock tree
     - 5 min
     - port registers -25.2 to +53.0 ps of the mean (placement estimates)
   * - post-tree
     - 6 min
     - 26 BIST select outputs and the scan controls buffered
   * - global route
     - over 60 min, stopped
     - see below

Global route
------------

The first attempt was still removing overflow in its eighteenth rip-up round after 25 minutes.
With the rounds capped at eight, the router then spent its rounds taking the tree's
non-default rules off one net at a time:

.. code-block:: text

    [INFO GRT-0102] Start extra iteration 7/8
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [INFO GRT-0102] Start extra iteration 1/8
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_core\[0\].u_core.data_clk

With the rules taken off first, the capped route ended with 3,484 overflows:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1160913        590638           50.88%             5 /  0 / 1294
    M4             1158418        628872           54.29%             8 /  1 / 1025
    M6             1227202        499121           40.67%             5 /  0 /  961
    Total          7622816       3284004           43.08%            21 / 14 / 3484
    timing routed   func   slow  setup WNS   -336.9 TNS   -38006.5  hold WNS    -53.7 ps

The overflow lay in the middle of the cell band (x 160 to 240 um), over the datapath. The first
outline's placement at a density of 0.62 had needed 35% of the resources and routed with no
overflow. Spreading to 0.50 stretched the datapath's wires and raised the demand by a quarter.
The flow now places at 0.62 again and keeps only the legalizer's one-site padding, which
targets the M2 and M3 markers of the detailed-route trial. The clean-clone run was restarted
on that commit (6476912) at 10:53 UTC and had not reached detailed routing when the session
ended.

Not done: detailed routing, the final stage, the views and the sign-off run of this clone.
