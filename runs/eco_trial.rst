Timing repair on the routed database
====================================

The first clean-clone layout (runs/make_signoff_first.rst, commit b1bb77b) misses setup by
103.8 ps, shift by 40.9 ps and hold by 25.2 ps on extracted wires. ``flow/eco.tcl``
(``make eco-repair``) repairs it on that routed database: it routes globally again, opens an
incremental global route, annotates both corners from the extracted SPEF, repairs setup by sizing
and Vt swaps and then hold, in func, mbist and shift, legalizes only the new and resized cells,
takes the wires off the 1,704 nets whose pins changed or moved, and routes those globally.

The resizer needed three workarounds, each found by a run that stopped:

- without an incremental global route, it crashed in ``GlobalRouter::addDirtyNet`` at its first
  edit;
- with the database's own guides, it stopped on a net whose guide reached 1 of its 16 pins
  (RSZ-0074), so the design is routed globally again first;
- with placement estimates under the SPEF, it refused to start (EST-0104, "inconsistent
  parasitics state"), so no estimate is made and the parasitics source is set to detailed
  routing;
- buffering, unbuffering, cloning and pin swaps hit RSZ-0074 again on the nets they rebuilt, so
  setup is repaired by sizing alone. Hold buffering worked.

Repair
------

The repair ran at eight threads on the final database of the clean-clone run. Its own timing
before the repair equals the final stage's and sign-off's. WNS and TNS in ps; the repaired
figures are on extracted wires for unchanged nets and global-route estimates for changed ones.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Hold before
     - Setup repaired
     - Hold repaired
   * - func
     - SS
     - -103.8 / -9,696.3
     - -12.7 / -21.3
     - +0.1
     - +6.8
   * - func
     - FF
     - +186.7
     - -25.2 / -2,464.0
     - +201.3
     - +5.0
   * - mbist
     - SS
     - -103.8 / -9,894.4
     - -12.7 / -21.3
     - +0.1
     - +6.8
   * - mbist
     - FF
     - +186.7
     - -25.2 / -2,436.0
     - +201.3
     - +5.0
   * - shift
     - SS
     - -40.9 / -395.8
     - +11.7
     - +14.1
     - +21.3
   * - shift
     - FF
     - +317.9
     - -7.8 / -77.4
     - +316.3
     - +5.0

.. code-block:: text

    [INFO RSZ-0051] Resized 167 instances: 42 up, 0 up match, 0 down, 125 VT
    [INFO RSZ-0032] Inserted 851 hold buffers.
    [INFO RSZ-0051] Resized 14 instances: 11 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1704 nets to route again

Detailed route
--------------

The detailed route of the repaired database did not fit in the machine's 48 GB, so the stage
stops at the global route and the GDS chain still reads the unrepaired database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Threads
     - Memory at 20% of round 0
     - Outcome
   * - in the repair session
     - 12
     - 46.1 GB
     - killed by the kernel
   * - own session
     - 8
     - over 46 GB
     - killed by the kernel
   * - own session
     - 4
     - 41.5 GB after 8 min
     - stopped to leave room for other runs

The full detailed route of the same layout peaked at 39.1 GB at eight threads. Not tried yet:
routing the changed nets alone with every other net's wires held as special wires (``signoff
help closing``, section ECOs), which keeps the router's data to the changed nets. Not checked:
sign-off on a repaired layout, and slew and load after the repair.
