Floorplan as built
==================

The floorplan section of the specification gives the floorplan of the frozen outline as the
floorplan and power grid stages build it. Its figures were read from the stage databases
``2_2_floorplan.odb`` and ``2_3_grid.odb``, built from commit ed44022 with the 0.192-um gap
between stacked macros added to the floorplan script and the settings. The content keys of
both stages match that tree. The tables were printed with::

    FLOW_BUILD=build/flow openroad -exit -no_init -no_splash -threads 1 scripts/floorplan_report.tcl

The report also lays out the bump sites as ``scripts/power_sources.tcl`` does and matches the
source points of the IR check to them. All 150 points of each rail lie under a pad of their
own rail, so the source file is current for this grid. With the source file of commit
9fc7b3b, written for the earlier outline, the report finds 120 of 150 points on each rail and
says that they do not match.

.. code-block:: text

    core      2.160     2.160  to   403.434   162.540   401.274 x 160.380, 64356.3 um2, aspect 2.502
    278 rows of 0.270 from y 2.160 to 77.220, x 2.160 to 403.434
    22 macros in the band from y 78.312 to 162.504 (84.192 high), 1.092 above the top row
    stacked pairs: 4, gap between the macros of a pair 0.192 um
    all     2592            2.160   403.128  400.968, 0.000 from the core's west edge and 0.306 from its east edge
    146 pins on M4 from y 4.464 to 60.168 (centers 4.476 to 60.156), pitch 0.384, first clk, last scan_out[31]
    VDD: 150 of 150 source points lie under its own pads
    VSS: 150 of 150 source points lie under its own pads

Pictures
--------

All three pictures are 1,200 pixels wide and were drawn by ``scripts/layout_picture.py`` with
the Python that has the klayout module. Macros are filled by type (256x128 blue, 256x64 green,
256x32 orange) and labelled with it. The colour key is drawn under each picture.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Picture
     - Run
     - What it shows
   * - floorplan_built.png
     - floorplan and grid stages of commit ed44022 with the stacked-macro gap
     - The macro row with its four stacked pairs and the gaps between them, the routing-only
       part of the band (channels, row ends and the space beside check 4), the 278-row cell
       band, the five south pin groups and the west pins. No cells are placed yet.
   * - floorplan_routed.png
     - first clean-clone ``make signoff``, commit b1bb77b (flow of 6476912)
     - The same items from that run's final DEF, with its routed signal wires (M2 to M7)
       stippled in grey over them. This run predates the stacked-macro gap, so its pairs abut.
   * - density_placed.png
     - first clean-clone ``make signoff``, commit b1bb77b
     - Standard-cell area per 4.32 x 4.32 um bin of the cell band in that run's final DEF, in
       six steps from under 30% to 90% and over, with the 12 overflowed global-route cells of
       its final global route ringed in blue. Fillers are left out and taps counted. A cell
       counts in the bin of its center.

The commands, from the repository root::

    openroad -no_init -no_splash -threads 1 <<< 'read_db build/flow/2_3_grid.odb; write_def 2_3_grid.def; exit'
    $PYTHON_EXE scripts/layout_picture.py --floorplan 2_3_grid.def runs/floorplan_built.png 1200
    $PYTHON_EXE scripts/layout_picture.py --floorplan 6_final.def runs/floorplan_routed.png 1200 --wires 6_final.gds
    $PYTHON_EXE scripts/layout_picture.py --density 6_final.def runs/density_placed.png 1200 \
        --congestion reports/congestion_final.rpt

Here ``6_final.def``, ``6_final.gds`` and ``reports/congestion_final.rpt`` are those of the
b1bb77b run's build folder. The DEF files are written outside the repository.

Density and congestion
----------------------

The final DEF of the b1bb77b run holds 87,257 cells in the band (84,461 logic cells and 2,796
taps and end caps), 12,026 um2 or 40% of the band's 30,120 um2. The load is
uneven along the row.

.. list-table::
   :header-rows: 1

   * - Part of the cell band
     - Cell area
   * - West third (x = 2.2 to 135.9 um)
     - 48.6%
   * - Middle third (x = 135.9 to 269.7 um)
     - 43.9%
   * - East third (x = 269.7 to 403.4 um)
     - 27.3%
   * - Bottom bin row (y = 2.16 to 6.48 um), along the south pins
     - 57.2%
   * - Rest of the band
     - 38.9%

Of the 1,674 bins, 188 are at 60% or more, 37 at 75% or more and 4 at 90% or more. The four
densest bins lie in the bottom row at x = 79.9 to 88.6 um, near the east end of the core 0
pins, and at x = 136.1 to 144.8 um, under the core 1 pins. The congestion report lists

.. code-block:: text

    violation type: Horizontal congestion
    comment: capacity:21 usage:22 overflow:1
    bbox = (117.9900, 3.9900) - (118.5600, 4.5600) on Layer -

and 11 more of the same kind, each one track over. All 12 lie in the west half (x = 38.2 to
153.9 um): seven in one gcell row at y = 53.0 um, two at y = 34.8 um, one at y = 16.5 um and
two at y = 4.0 um next to the south pins. The east third, with the pattern engine and the
fabric reader, has none.

Not checked
-----------

The pictures are checked by eye only. The density picture rests on the cells' LEF outlines,
not on the placer's own density map, and it shows the routed database, after every repair,
rather than the global placement. No routed layout with the stacked-macro gap exists yet, so
the routed and density pictures show the earlier abutted pairs.
