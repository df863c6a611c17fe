Wire parasitics: global-route estimate against extraction
=========================================================

On the first clean-clone layout (runs/make_signoff_first.rst, commit b1bb77b) the flow read func
setup at -5.6 ps on its global-route estimate and sign-off read -103.8 ps on the extracted SPEF.
This record compares the two on the same paths, net by net, and gives estimate values fitted to
the extraction.

``scripts/correlate_parasitics.py`` ran on that run's databases at one thread per session. The
estimate session reads ``5_1_grt.odb`` as ``flow/global_route.tcl`` of that commit leaves it (the
platform's layer values, M8 and M9, ``set_wire_rc -clock -layer M5``, then
``estimate_parasitics -global_routing``). The extraction session reads ``6_final.odb`` with
sign-off's SS and FF SPEF on the slow and fast corners. Both read the constraints of the run's own
checkout. Each session reports its worst 50 func setup paths at SS, func hold paths at FF and
shift setup paths at SS, and times the other session's worst paths again through exactly the same
pins and edges. The script writes ``runs/correlation.csv`` (one row a path or net):

.. code-block:: text

    python3 scripts/correlate_parasitics.py --run <checkout of b1bb77b>/build --work <scratch folder> \
        --rc <proposed layer values>

Both sessions reproduce the run's figures (WNS in ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Estimate
     - Extracted
   * - func setup, SS
     - -5.6
     - -103.8
   * - func hold, FF
     - -24.3
     - -25.2
   * - shift setup, SS
     - +28.4
     - -40.9

Both databases hold the same netlist (84,483 cells besides fillers and taps), so no buffer was
added or removed between them. The flow's own extraction (``6_final.spef``) equals sign-off's byte
for byte apart from its date line, so every comparison with sign-off below holds for the flow's
SPEF too.

Note that the two WNS figures belong to different paths. The estimate's worst path runs from
``u_pattern.kind_read_q[2]`` to the stimulus write data and reads -5.6 ps. The reset path that
sign-off reads at -103.8 ps read +33.4 ps on the estimate, so the estimate was 137.2 ps optimistic
there.

Worst paths
-----------

Sign-off's worst paths, timed on both parasitics (slack in ps, sign-off minus estimate):

.. list-table::
   :header-rows: 1

   * - Check
     - Paths
     - Mean
     - Range
     - Launch clock
     - Capture clock
     - Data path (wire / cells)
   * - func setup, SS
     - 50
     - -86.1
     - -146.6 to -42.5
     - +10.0 later
     - +2.5 later
     - +77.4 (+41.0 / +36.4)
   * - shift setup, SS
     - 50
     - -67.3
     - -78.0 to -62.2
     - 0
     - 0
     - +66.8 (+30.1 / +37.9)
   * - func hold, FF
     - 49
     - -3.6
     - -12.9 to +3.1
     - -1.9
     - +1.2
     - -0.7 (0 / -0.6)

Of the 50 func setup paths, 28 start at ``u_reset_clk.stage2_n`` and 10 at
``u_pattern.kind_read_q[2]``. All 50 shift paths are the ``por_n`` reset bypass under its 1 ns
bound. The estimate is optimistic on every setup path, and the error grows with wire length. Hold
correlates within a few ps, because the hold paths are short.

Reset path
----------

``u_reset_clk.stage2_n`` to ``u_store.g_bank[4].u_bank.u_data1.sel_q``, func setup at SS (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Extracted
     - Difference
   * - launch clock at ``stage2_n/CLK``
     - 513.6
     - 529.0
     - +15.4
   * - ``stage2_n`` CLK to QN, then net ``_00003_``
     - 105.2 + 19.0
     - 112.5 + 25.8
     - +14.1
   * - ``_46437_``, ``_46438_``, ``place8274``, ``place8273`` and their short nets
     - 131.3
     - 140.8
     - +9.5
   * - net ``net8273`` to ``place8259/A``
     - 29.7
     - 46.9
     - +17.2
   * - ``place8259``, net ``net8259``
     - 74.9 + 19.3
     - 84.9 + 20.1
     - +10.8
   * - ``_86700_`` (INVx3, 15 loads), net ``_45841_`` to ``_87020_/A``
     - 51.5 + 90.3
     - 56.2 + 117.1
     - +31.5
   * - ``_87020_`` (AND2x2) and its net
     - 138.4 + 1.4
     - 154.3 + 1.8
     - +16.3
   * - ``place6371`` (BUFx3, 10 loads), net ``net6371`` to ``sel_q/D``
     - 57.8 + 95.4
     - 62.8 + 109.1
     - +18.7
   * - capture clock, CRPR and setup time
     - 416.1, 24.2, 49.1
     - 414.1, 24.6, 51.2
     - +3.7
   * - slack
     - +33.4
     - -103.8
     - -137.2

The data path grows by 118 ps: 67 ps in the wires and 51 ps in the cells, whose delays follow the
larger loads and slower input slews. The launch clock adds 15 ps. The long nets on the path:

.. list-table::
   :header-rows: 1

   * - Net
     - Length, global route / routed (um)
     - Vias
     - C estimate / extracted (fF)
     - R to the path's sink (ohm)
     - Wire Elmore to that sink (ps)
   * - ``_00003_``
     - 76.4 / 68.2
     - 18 / 66
     - 11.9 / 14.3
     - 2,523 / 2,801
     - 15.9 / 22.7
   * - ``net8273``
     - 134.0 / 131.9
     - 20 / 73
     - 23.6 / 29.5
     - 2,558 / 3,152
     - 28.4 / 47.4
   * - ``_45841_``
     - 291.3 / 263.0
     - 77 / 243
     - 47.4 / 52.9
     - 2,491 / 2,994
     - 89.3 / 119.5
   * - ``net6371``
     - 171.6 / 165.4
     - 40 / 166
     - 29.6 / 32.5
     - 5,825 / 6,314
     - 89.1 / 104.9

Diagnosis
---------

No net on the path is detoured: every routed net is as long as its global route or up to 10%
shorter. Over the whole design the routed signal wire is 1,153,485 um against 1,302,072 um of
global route, and nets of 100 um or more are routed 7% shorter. The difference lies in the
capacitance per um and in the vias:

- The extracted capacitance per um is above the platform's estimate values on the layers that the
  long nets use. A fit over the 7,854 signal nets of 50 um or more gives 0.208 fF/um on M2 (0.185
  in the estimate), 0.160 on M3 (0.154), 0.223 on M4 (0.189) and 0.214 on M6 (0.176). On nets of
  100 um or more the extracted capacitance is 15% above the estimate although the routed wire is
  7% shorter.
- The detailed router uses twice the vias of the global route (1,067,875 against 541,725 on
  signal nets), most of them in pin access. They add capacitance and put resistance in series
  with each sink. The extracted per-um resistance is below the platform's values (M2 30.7 against
  46.2 ohm/um, M4 17.8 against 20.3), yet the resistance from each driver to the sink on the path is
  8 to 23% higher on the reset nets, because the routed tree reaches that sink over a longer branch
  and more vias than the global route's tree.
- Together, the wire Elmore delay to the path's sink is 18 to 67% longer on the reset nets. Over
  the 99 compared signal nets of 50 um or more, the median is 26% longer, while the median
  resistance to the sink is only 1.5% higher, so most of that error is capacitance. The slower
  slews then lengthen every cell behind these nets.

The reset path and the ``por_n`` bypass are long, high-fanout nets spread across the die, so they
collect this error in every stage, while the estimate's own worst path (``u_pattern``) has mostly
short nets. The launch clock of the reset synchronizer is 15 ps later on the extraction as well.

``set_wire_rc -signal`` and ``-clock`` do not act on the global-route estimate. The session with the
proposed values changed both, and every one of the 88,036 nets kept exactly the same estimated
resistance, which depends on the layer and via values alone.

Proposed values
---------------

The capacitance per layer is fitted to the extraction. The resistance per layer and the vias keep
the platform's values, which already match sign-off's via resistances and lie above the extracted
per-um resistance, so they cover the longer routed branches. The values, in the units of
``set_layer_rc`` (kohm/um, fF/um):

.. list-table::
   :header-rows: 1

   * - Layer
     - C, platform
     - C, proposed
     - R (kept)
   * - M2
     - 0.1845
     - 0.2082
     - 4.623e-2
   * - M3
     - 0.1540
     - 0.1603
     - 3.633e-2
   * - M4
     - 0.1894
     - 0.2225
     - 2.031e-2
   * - M5
     - 0.1716
     - 0.1667
     - 1.930e-2
   * - M6
     - 0.1761
     - 0.2137
     - 1.186e-2
   * - M7
     - 0.1470
     - 0.1520
     - 1.253e-2

For placement estimates, sign-off's totals over the global-route lengths give
``set_wire_rc -signal -resistance 4.49e-2 -capacitance 0.248`` and
``set_wire_rc -clock -resistance 4.06e-2 -capacitance 0.137``. These were not re-timed, because
this comparison starts at the global route.

Effect
------

``5_1_grt.odb`` was timed again with these values (``scripts/correlate_parasitics.py --rc``), on
the same sign-off paths. Sign-off minus estimate, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Platform values: mean / worst
     - Within 10 ps
     - Proposed values: mean / worst
     - Within 10 ps
   * - func setup, SS (50 paths)
     - -86.1 / -146.6
     - 0
     - -41.1 / -80.5
     - 3
   * - shift setup, SS (50 paths)
     - -67.3 / -78.0
     - 0
     - -16.6 / -27.5
     - 0
   * - func hold, FF (49 paths)
     - -3.6 / -12.9
     - 45
     - -0.7 / -8.5
     - 49

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate, platform values
     - Estimate, proposed values
     - Sign-off
   * - func setup WNS, SS
     - -5.6
     - -48.5
     - -103.8
   * - reset path slack
     - +33.4
     - -34.3
     - -103.8
   * - shift setup WNS, SS
     - +28.4
     - -24.2
     - -40.9
   * - func hold WNS, FF
     - -24.3
     - -28.4
     - -25.2

The capacitance fit halves the error and brings hold within 10 ps, but it does not bring setup
within 10 ps. On the func setup paths the data path is still 33.0 ps short on average (24.7 ps of
it in the wires), and the clock nets, whose estimate was already slightly above extraction, now
read 15 to 21 ps later than sign-off. The median wire Elmore delay of the long nets is still 15.5%
below extraction. The remaining error is in the routed trees' branches to their sinks and their
pin-access vias, which a per-layer value cannot follow from the global route alone.

Not done
--------

- A second round with raised resistance on M2 to M4 (the layers of the long data nets) was not run,
  so the values above do not yet meet the 10 ps aim. Any such round should keep the clock nets
  from getting later, for example with a separate layer set for the clock layers M4 to M7.
- The placement-estimate values (``set_wire_rc``) were not re-timed.
- On func setup, only 32 of the estimate's own 50 worst paths were found again on the extraction
  through the same pins, and one hold path of each list was not found. These are left out of the
  tables.
- The proposed values were not tried in the flow itself, where they would change the repairs and
  so the netlist.
