Detailed route trial and the port window on global routes
=========================================================

The trial took the global-route database of the first full pass (outline 397.17 x 158.76 um,
placement density 0.62, hold not yet repaired) through two iterations of the detailed router
at 8 threads, to learn its run time and where it fails. The same database was used to build the
port-register balance on global routes.

Detailed route
--------------

.. code-block:: text

    [INFO DRT-0194] Start detail routing.
        Completing 100% with 33799 violations.
        elapsed time = 00:23:51, memory = 33545.58 (MB).
    [INFO DRT-0199]   Number of violations = 43709.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 9326.

The first pass took 24 minutes and 33.5 GB. After the second pass the 9,326 markers were
Lef58EolKeepOut (3,363), shorts (2,498), metal spacing (1,658) and end-of-line spacing (819),
on M3 (3,811), M2 (3,106) and M4 (1,466). Counted in 40 x 20 um tiles they lie only in the
standard-cell band below the macro row, most densely in the middle, where the datapath sits:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0-40
     - 40-80
     - 80-120
     - 120-160
     - 160-200
     - 200-240
     - 240-280
     - 280-320
     - 320-360
     - 360-400
   * - 60-80
     - 174
     - 133
     - 173
     - 277
     - 473
     - 165
     - 60
     - 12
     - 45
     - 14
   * - 40-60
     - 238
     - 178
     - 264
     - 398
     - 444
     - 234
     - 78
     - 87
     - 234
     - 184
   * - 20-40
     - 270
     - 163
     - 257
     - 380
     - 567
     - 420
     - 117
     - 203
     - 276
     - 399
   * - 0-20
     - 501
     - 229
     - 263
     - 375
     - 452
     - 279
     - 170
     - 76
     - 35
     - 24

The macro band had 5 markers. The cells fill only a third of the band below it, but the placer
packed them to its density target of 62%, and the detailed placer abutted them, so the M2 and
M3 pin access ran out. The flow now places at a density of 50% and legalizes with one free site
on each side of every cell. The trial was stopped after two iterations.

Port window on global routes
----------------------------

On global routes the registers behind core port 3's clock gate lay from +1 to +75 ps of the mean,
against +11 ps on placement estimates, because the two delay buffers that the tree stage put in
front of that gate measure about 30 ps each on routed wires. The balance in
``flow/balance.tcl`` removes such buffers where the branch is late and puts delay buffers in
front of early leaf nets, rerouting only the changed clock nets:

.. code-block:: text

    clock r0 clk slow: ... 2763 port registers from -40.9 to +74.8 ps
    clock r1 clk slow: ... 2763 port registers from -60.6 to +17.9 ps
    clock r2 clk slow: ... 2763 port registers from -40.6 to +17.6 ps
    clock r3 clk slow: ... 2763 port registers from -21.3 to +17.5 ps

Hold repair on those routes, outside incremental routing, took 74 s and brought func hold from
-28.9 to +10.0 ps at the fast corner. A full route afterwards moved the clock wires, and the
window to -17.2 to +29.4 ps, so the stage balances again after its last full route.

Two variants failed:

- Splitting clock wires longer than 40 um after the tree (``repair_clock_nets``, 90 buffers in
  57 nets) cut the estimated slew of the gated branches from 119 to 63 ps, but added 90 ps of
  mean latency and left the window at -45 to +46 ps before routing. It was taken out.
- Hanging late leaf buffers one level higher in the tree overloaded the upper nets when a leaf
  was lifted in several rounds: the span of all registers grew to 332 ps. Only delay is used now.

``repair_timing`` stops with ``EST-0104 inconsistent parasitics state`` when it follows an
incremental route in the same session, so the stage routes everything again before it repairs.

Not checked here: the detailed route was not run to the end, and no figure in this record comes
from extracted parasitics.
