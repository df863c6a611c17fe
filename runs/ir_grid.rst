Static drop and the macro band's M8 straps
==========================================

The sign-off ir check on the trial layout read 27.05% on VDD (189 mV) and 17.1% on VSS, at the
check macro of bank 2 (fakeram7_256x32, x 163.0 to 171.4 um). Only one VDD M9 strap crosses
that macro, at x 165.6 to 167.2 um, and none of the bump points lie on it. The macro's own M8
straps ended at its edge and reached no other VDD strap, so the strap was fed only from below,
through the 18-nm M1 and M2 rails. In the current map its current rose from zero at the core's
bottom edge to 13.8 mA at y = 77 um, the two check macros' 6.9 mA each, and the fillers at the
strap's foot (x 166, y 75.3 um) read 0.643 V, 8% down. The macro's 14 VDD stacks of about 26 ohm
carried 0.3 to 0.9 mA each and account for about 14 mV of the 189.

Joining the macro directly from M4 to M9 (25.6%) did not help, since it tied the macro to the
same strap. The fix runs M8 straps of both supplies across the whole macro band, from one die
edge to the other, with M8 to M9 vias at every crossing, and ties the macros' M4 lines to them
with stacks of up to six cuts a level. The band has no rows, so no rail stack meets an M8 strap
of the other supply; a full-core M8 grid gave 2,232 VDD and 2,046 VSS such shorts.

Trials
------

All rows come from the sign-off command's ir check or, where marked, from the same PSM script
with its per-instance powers. The trial layout is the routed database of the earlier outline;
its grid was rebuilt in place for each trial.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - macro M8 straps only (trial layout)
     - 27.05%
     - 17.1%
     - bank 2 check macro
   * - same, with M4 to M9 stacks
     - 25.6%
     - 16.0%
     - bank 2 check macro
   * - band M8 1.6 um at 6.4 um, two cuts
     - 3.43%
     - not run
     - tag memory 0
   * - band M8 1.8 um at 5.6 um, six cuts (flow/grid.tcl)
     - 2.14% (15 mV)
     - 2.14% (15 mV)
     - tag memories 0 and 1
   * - current outline, old grid (PSM script, placed database)
     - 19.51%
     - 24.93%
     -
   * - current outline, flow/grid.tcl (PSM script, placed database)
     - 2.15%
     - 2.09%
     - tag memory 0, signature memory

On the trial layout the worst standard cell rose from 0.643 V to 0.6895 V (1.5%). Sign-off
applies 7.86, 5.85 and 4.83 mW to the three macro types, 151.5 mW for the 22 macros against
the 89 mW of the plan's estimate, so the budget's macro share is exceeded by current alone.

Not checked yet: the DRC deck on the new via arrays and M8 straps, routing with the stacks'
M5 and M7 pads (about 12 M5 and 9 M7 tracks blocked in one column over each macro), and the
ir check on a routed database of the current outline. The grid stage reports 126 PDN-0195
warnings, each a stack where an M4 line only grazes an M8 strap edge, which pdngen drops.
