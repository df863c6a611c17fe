Run time of timing-driven global placement
==========================================

The first global placement of the full design used ``global_placement -timing_driven`` with
the default reweighting points. Each timing-driven round runs a virtual repair_design over the
whole netlist, and the first round alone took ten minutes on one thread:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -2.0024302e-09
   [INFO GPL-0107] Timing-driven: repair_design delta area: 382.608 um^2 (+3.52%)

A stack sample showed the time in ``rsz::Rebuffer::fullyRebuffer`` under
``Resizer::findResizeSlacks``. The largest net is ``scan_en``, which after the scan swap reaches
12,738 SE pins and the clock gates. The enable is held by case analysis in every mode, so its
buffering does not change any timed path.

The stage now marks ``scan_en`` dont_touch during global placement and frees it for
repair_design, and reweights the nets at two overflow points (64% and 29%) instead of six.

=======================  ==================  ==================
global placement         before              after
=======================  ==================  ==================
timing-driven rounds     6 (one took 10 min) 2
whole stage              stopped at 12 min   5 min
=======================  ==================  ==================

The run that followed stopped after placement at its report: this OpenSTA build names analysis
corners as scenes, and ``report_worst_slack -corner`` is refused (``STA-0562``). The reports now
use ``-scenes slow``, and the stage writes its database before it reports, so that a failing
report costs no placement.
