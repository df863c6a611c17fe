CI run time
===========

The specification asks CI for the sign-off function checks, the flow through global placement
and the early sign-off run, in about 20 minutes. A local run of ``.ci/run`` on a clean clone of
commit 0f3f5bb, at 6 threads and beside a detailed route at 8 threads, took 30 min 16 s and
passed all ten steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off lock, design, bench, coverage and mutants
     - 256 s
   * - ``make place``
     - 1,170 s
   * - ``signoff run --early``
     - 158 s
   * - scan flush and its failing case
     - 203 s
   * - reference model, floorplan and reset checks with their failing cases
     - 28 s

Inside ``make place`` the stage files give the split:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 85 s
   * - scan insertion, floorplan and grid
     - 49 s
   * - global placement with stitching
     - 790 s
   * - repair and detailed placement
     - 192 s
   * - mbist and shift reports
     - 53 s

Global placement is two thirds of the step. Its log shows two timing-driven rounds that keep
the resizer's changes (``keep resizer changes at: 1``), each a repair_design over the whole
netlist, which inserted 2,297 and 737 buffers, over a Nesterov grid of 512 x 256 bins for
55,412 movable cells. The log has no time stamps, so how the 790 s divide between the rounds
and the Nesterov iterations was not measured, and no change to the stage was tried. The mutants
check grew from 197 s to 220 s with the fault-plant bench.
