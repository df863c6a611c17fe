Third closure run
=================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of commit be3e723, whose
build folder held the stages through the filled, routed database of the second closure run
(runs/closure_second.rst) under their content keys. The checkout's build folder was a new one,
with those stages linked in and everything after them left out, so every stage from the routed
buffers on ran in this run: the routed buffers and clock-net layers and their detailed route
(runs/routed_buffers.rst), the extraction, the threshold swaps, the final stage, the views and
the hand-off, then the sign-off command and the own checks. Every tool ran at 8 threads and the
sign-off command at ``-j 8``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Routed buffers (selection, legalization, incremental global route, clock guides)
     - 4 min 57 s
     - 4 hold buffers, 50 slew buffers, 108 nets changed, 11 clock nets on M6 and M7
   * - Detailed route, first session
     - 8 min 24 s
     - stopped on ``u_datapath.tag_ce$_SDFF_PP0_/SE`` without an access point (DRT-1231)
   * - Detailed route, second session
     - 31 min 59 s (the route 29 min 27 s, 3.6 CPU-hours)
     - 0 markers after 7 rounds (2,599, 236, 125, 12, 3, 3, 0), peak 28.6 GB
   * - Extraction
     - 54 s
     -
   * - Threshold swaps
     - 14 min 49 s
     - 58 clock cells for the window, 13 cells slower for hold in func, no slew pin left
   * - Final stage
     - 4 min 4 s
     - func and mbist setup +28.0 ps at SS, hold +6.9 ps at SS and +4.2 ps at FF; shift setup
       +724.1 ps, hold +4.2 ps at FF; port registers -23.7 to +23.6 ps at SS
   * - Views and hand-off
     - 8 min 2 s
     - the three timing models, LEF, netlists, SDC per mode and the manifest

From the buffers to the hand-off the flow took 1 h 13 min. The figures equal those of the
hand-run trial in runs/routed_buffers.rst.

Sign-off
--------

The sign-off command in that make (commit be3e723) ran in 36 min 20 s and ended::

  SIGNOFF FAIL ifs (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of slack and electrical passed; each check failed only on its pending row, which the
command requires to be removed once nothing fails under it::

  fail pending/*: nothing fails under the pending row ifs:slack: remove the row
  fail pending/*: nothing fails under the pending row ifs:electrical: remove the row

Commit 05b0774 removes the two rows and changes nothing else that a stage or a check reads, and
a second ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of it, on the same
build folder, reused every stage by its key and ran the sign-off command again, with an output
folder of its own (36 min at ``-j 8``), and the own checks. Its verdict is the verdict of this
run, and it wrote runs/signoff.csv::

  SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passes; the figures are those of the run at be3e723.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Second closure run (release 1.0)
     - Third closure run
   * - Setup WNS, SS
     - +28.3 ps
     - +28.0 ps
   * - Hold WNS
     - -0.3 ps (SS, 1 endpoint)
     - +4.2 ps
   * - Pins over slew / load, SS
     - 3 / 0
     - 0 / 0
   * - Register clock-pin slew at TT (sign-off's clocks check)
     - within 60 ps
     - 33.7 ps at most
   * - DRC markers judged, routing rule violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS
     - 2.19% / 2.00%
     - 2.19% / 2.00%
   * - Cell area
     - 12,176 um2
     - 12,182 um2
   * - Wire length
     - 1,483,067 um
     - 1,483,397 um
   * - Power at the workload
     - 190.6 mW
     - 190.6 mW

Own checks
----------

The make at 05b0774 ended ``signoff: 16 passed, 1 open, 0 failed`` in 51 min 37 s (the
sign-off command 35 min 54 s). Its own checks, like those of the make at be3e723 on the same
final database: the floorplan, the four-state reset
simulation, the scan flush (all 32 chains), the BIST and readback results on the final netlist,
the LEF pin order, the Liberty boundary and the Vt mix pass, each failing case fails as it must,
and check-clock-tree fails on the clock slew at TT alone:

.. code-block:: text

    PASS skew func typical: 2763 port registers from -17.1 to +20.7 ps of the mean 396.9 ps over 14666 registers, within 30 ps
    FAIL slew func typical: worst 76.1 ps at clkbuf_1_1_0_clk/A driven by clkbuf_0_clk, over 17600 clock network pins; 6 pins over 60 ps

The six pins and what limits them are in runs/routed_buffers.rst; the item stays in
signoff/pending after three attempts.
