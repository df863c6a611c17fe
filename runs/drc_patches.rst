DRC, LVS and routing rules: the router's patches
================================================

The closure run (runs/closure_first.rst) failed drc and lvs in sign-off and left the routing
check open, although its detailed route had ended with no marker. All of it had one cause: the
routed repair stage extracted the routed database and then wrote it, and extraction takes the
router's patches out of the database in memory.

What sign-off read
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Closure run (routed repair at 0f3f5bb)
   * - drc, rule markers that stock blocks lack
     - V1.M2.EN.2 32,464, M3.S.6 2,781, M2.S.6 276, V1.S.3 8
   * - drc and lvs, gds/wires
     - 15 M2 shapes of the database missing from the GDS
   * - routing, rules
     - Min_Area 20,105 on M2 and 7,571 on M3 to M6, Corner_Spacing 14,427 on M2 to M7, and a
       few end-of-line and spacing markers on M3 and M4

Diagnosis
---------

The first V1.M2.EN.2 marker (192.888, 71.226 um) sits on a signal via, not on a rail. The GDS
there holds a VIA12 stacked on a VIA23 with nothing on M2 but the via's own 28 x 18 nm landing,
which gives the cut exactly 5 nm of M2 on two sides and none in the wire's direction. The
router had met the M2 minimum area at such stacks with a patch. Writing each stage's database
as DEF and counting the patch rectangles in the NETS section gave::

  5_2_route.odb    157,661
  5_3_fill.odb     157,661
  6_final.def            0

The routed repair stage (``flow/eco.tcl``) called ``extract_parasitics`` on the database it
then wrote as ``5_4_repaired.odb``. The final stage had met the same hazard before and writes
its database ahead of the extraction. The missing patches explain the minimum-area markers of
the routing check, the enclosure and corner markers of the deck, and the 15 shapes of
gds/wires.

Fix
---

Extraction for the routed repair now runs in a session of its own (``flow/extract.tcl``),
which writes only the SPEF. The repair stage reads that SPEF and writes a database whose wires
it never extracted. Commit ef358a7.

Result
------

The fixed stages ran on the closure run's own routed and filled database (copied, not
rebuilt): extraction, routed repair and final stage at ef358a7, then
``signoff run signoff/ifs.toml --only drc,lvs,routing``. Each check failed only on its stale
pending row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Patch rectangles in the final DEF
     - 0
     - 157,661
   * - drc markers judged (140 of 697 windows)
     - 35,529
     - 0
   * - gds/wires
     - 15
     - 0
   * - Routing rule violations
     - 42,141 in 17 classes (rule and layer)
     - 0
   * - LVS opens and shorts
     - 0 and 0
     - 0 and 0

The deck's markers in the 17 rules that stock blocks break too (114,246) are not judged by
sign-off and were not examined here. The deck sampled 140 windows, so the other 557 were not
checked in this run.
