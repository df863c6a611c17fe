Hand-off views from the trial database
======================================

The hand-off views were built by ``make handoff`` from the routed database of the trial run of
commit b1bb77b (runs/make_signoff_first.rst). Its ``6_final.odb``, ``6_final.spef`` and
``6_final.gds`` were copied into a build folder of their own, and make was run there with
``-o`` on the database, so that the stages before it, whose scripts have changed since that
commit, were not rebuilt:

.. code-block:: text

    make handoff FLOW_BUILD=<folder>/flow BUILD=<folder> THREADS=2 -o <folder>/flow/6_final.odb

The first run took 10.5 minutes at a peak of 3.5 GB: one session for the abstract and both
netlists, one for each corner's timing model and one for each mode's SDC. The GDS is the final
stage's own stream, and the SPEF of every corner is the final stage's extraction, because the
kit has one set of extraction rules (``rcx_patterns.rules``, a single density model). Make had
deleted the keys of the timing models and SDCs as intermediate files, so every later run
rebuilt them. ``mk/handoff.mk`` now marks those keys precious, the keys of the ``views``
target included.

Timing models
-------------

``scripts/check_liberty_boundary.py`` times the block at each corner on the routed database
and its SPEF, with the func constraints of the hand-off SDC less their drivers and port
delays, and a zero delay against the ideal clock edge on each measured port, as
``write_timing_model`` times the ports. Each port's setup and hold are the data delay from the
port less the capture clock's latency plus the register's check, and its clock-to-output is the
arrival at the port with 4 fF. The model's clock-to-output is read at 4 fF plus the output
pin's own capacitance, because a parent adds that capacitance to the net before it looks up
the table. The block is timed twice, with the constraints' on-chip variation and with
``unset_timing_derate``. The check compares the model with the nominal figures, at 2 ps.

Port drivers
~~~~~~~~~~~~

On the trial database, the first comparison showed the arcs of the trial's own models
(written by the final stage of that run) 2 to 50 ps off the block's nominal timing.
``flow/views.tcl`` ran ``set_drive 0`` on the clock ports to take their BUFx2 driver off, but
``set_drive`` does not remove a driving cell, so the driver's delay stood in the clock
insertion, every clock-to-output arc and, with the data ports' own drivers, in every setup and
hold arc. The script now skips the command that ``set_driving_cell`` calls
while it reads the constraints. Figures in ps at SS:

.. list-table::
   :header-rows: 1

   * - Arc
     - Trial model
     - Model now
     - Block, nominal
   * - ``clk`` insertion, earliest / latest
     - 434.5 / 557.9
     - 393.3 / 515.6
     - 393.3 / 515.6
   * - ``reg_clk`` insertion, earliest / latest
     - 150.8 / 167.9
     - 101.6 / 117.9
     - 101.6 / 117.9
   * - ``c0_spill_data[0]`` setup
     - -329.2
     - -327.2
     - -327.2
   * - ``c0_spill_data[0]`` hold
     - 394.2
     - 382.3
     - 382.3
   * - ``fab_rsp_valid`` hold
     - 349.0
     - 311.4
     - 311.4
   * - ``c3_fill_data[255]`` clock-to-output
     - 718.9
     - 676.6
     - 666.4
   * - ``reg_rdata[0]`` clock-to-output
     - 364.8
     - 314.7
     - 304.6

Clock-to-output arcs
~~~~~~~~~~~~~~~~~~~~

The models were then checked on the closure run's routed database at commit 0f3f5bb. Its
``6_final.odb`` and ``6_final.spef`` and the func SDC of its hand-off were copied into a build
folder of their own, each corner's model was written there by ``flow/views.tcl`` in a session
of its own, and the check was run on them:

.. code-block:: text

    CORNER=slow FLOW_BUILD=<folder>/flow openroad -threads 2 -exit flow/views.tcl
    FLOW_BUILD=<folder>/flow python3 scripts/check_liberty_boundary.py \
      --build <folder>/checks/liberty_boundary --table <folder>/checks/liberty_boundary.rst

A model session took 1.5 minutes at 2.4 GB and the check 2.1 minutes. The closure run's own
models failed on every clock-to-output arc:

.. code-block:: text

    FAIL max c3_fill_data[255] slow: model 648.7 ps against block 638.1 ps nominal (+10.6, related clk, far end g_core[3].u_core.pin_fill_data[255]$_DFF_P_)
    FAIL max reg_rdata[0] slow: model 322.3 ps against block 312.5 ps nominal (+9.8, related reg_clk, far end u_bridge.reg_rdata[0]$_DFFE_PP_)
    42 passed, 15 failed

The constraints time the block while they are read, since the port budgets refer to the mean
clock arrival. At that time every output carries the constraints' 4 fF, and OpenSTA keeps the
reduced parasitics of each output net, 4 fF included, for the rest of the session.
``write_timing_model`` takes the port loads off before it times the block, and writes each
output's table as the arrival at the port, plus the driver's delay at the table's load, less
the driver's delay at the net's own capacitance (0.37 fF on ``c3_fill_data[255]``). The arrival
still held the 4 fF through the kept parasitics, so the parent's load was counted twice. In a
session that read the database and constraints as ``flow/views.tcl`` does, ``set_load 0`` on
``c3_fill_data[255]`` left its arrival at 638.08 ps and the output buffer's pi model at
C1 = 4.284 fF. The derates are not the cause, because a slow model written after
``unset_timing_derate`` was the same byte for byte as one written with them.

``flow/views.tcl`` now skips the command that ``set_load`` calls while it reads the
constraints, as it already did for ``set_driving_cell``, so that no output net is reduced with
a load on it. Only the ``cell_rise`` and ``cell_fall`` tables of the 1,306 output arcs changed.
The check itself read the model at 4.0 fF. OpenSTA, reading the slow and fast models in a
parent with 4 fF on the outputs, adds each pin's own capacitance (0.37 fF on
``c3_fill_data[255]``) and gives the same five clock-to-output figures as the check now does.
That correction moves the figures by 0.4 to 1.0 ps, and the new models pass with either
lookup. Model less block nominal, in ps:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Corner
     - Closure run's models
     - Models now, read at 4.0 fF
     - Models now, read as a parent
   * - Setup and hold, 12 arcs
     - each corner
     - 0.0
     - 0.0
     - 0.0
   * - Clock insertion, 2 clocks
     - each corner
     - 0.0
     - 0.0
     - 0.0
   * - Clock-to-output, 5 arcs
     - slow
     - +9.8 to +11.3
     - -1.4 to -0.9
     - -0.4 to -0.2
   * - Clock-to-output, 5 arcs
     - typical
     - +6.6 to +7.3
     - -1.1 to -0.7
     - -0.4 to -0.2
   * - Clock-to-output, 5 arcs
     - fast
     - +4.8 to +5.1
     - -0.8 to -0.6
     - -0.4 to -0.2

The check now ends with 57 passed and 0 failed.

Early output arcs
~~~~~~~~~~~~~~~~~

``write_timing_model`` writes one clock-to-output arc per output from the late arrivals only,
and it has no option for the early ones (it takes ``-library_name``, ``-cell_name`` and
``-scene``). This is a limit of the tool. Each of the 1,306 outputs of the models holds one
``rising_edge`` group, and a parent that reads the models times hold on the late table. With
4 fF on the outputs, OpenSTA reading the slow model in a parent gives 637.7 ps late and
633.9 ps early on ``c3_fill_data[255]``, the fall and the rise of that table, while the block's
earliest arrival is 615.9 ps nominal and 585.1 ps with variation. A hold check against the
models is therefore optimistic by up to the figures below, in ps over the five measured
outputs. The check prints these rows and does not fail on them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Model less block's earliest, nominal
     - Model less block's earliest, with variation
   * - slow
     - 11.4 to 23.5
     - 26.4 to 55.6
   * - typical
     - 8.3 to 14.8
     - 19.1 to 40.0
   * - fast
     - 6.3 to 11.6
     - 14.5 to 31.6

On-chip variation
~~~~~~~~~~~~~~~~~

``write_timing_model`` also leaves out the constraints' on-chip variation. Every setup, hold and
insertion figure of the models equals the block's nominal timing to 0.1 ps. With the variation,
setup and hold of the measured ports are 24.6 to 31.9 ps larger at SS on ``clk`` and 8.5 to
9.6 ps on ``reg_clk``, and 16.6 to 20.1 ps and 4.8 to 5.8 ps at FF.

Comparison
~~~~~~~~~~

Comparison on the closure run's routed database at commit 0f3f5bb, with the models now, in ps,
as model / block nominal / block with variation. No measured port path passes a macro. The
latest clock pin of ``clk`` is a macro's, whose views are typical only, so those figures are
marked as estimates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Arc
     - slow
     - typical
     - fast
   * - core channels
     - ``c0_spill_data[0]``
     - setup
     - -364.5 / -364.5 / -339.9
     - -288.4 / -288.4 / -268.8
     - -243.4 / -243.4 / -226.8
   * - core channels
     - ``c0_spill_data[0]``
     - hold
     - 405.8 / 405.8 / 431.2
     - 313.6 / 313.6 / 333.7
     - 266.0 / 266.0 / 283.0
   * - core channels
     - ``c3_fill_data[255]``
     - max
     - 637.7 / 638.1 / 670.0
     - 484.4 / 484.8 / 509.0
     - 396.4 / 396.8 / 416.6
   * - core channels
     - ``c3_fill_data[255]``
     - min
     - 637.7 / 615.9 / 585.1
     - 484.4 / 471.4 / 447.8
     - 396.4 / 386.2 / 366.9
   * - clamp and drain
     - ``c3_hold_ack``
     - setup
     - -280.8 / -280.8 / -252.6
     - -245.4 / -245.4 / -224.0
     - -219.4 / -219.4 / -201.6
   * - clamp and drain
     - ``c3_hold_ack``
     - hold
     - 320.1 / 320.1 / 348.7
     - 272.7 / 272.7 / 294.6
     - 245.7 / 245.7 / 263.7
   * - clamp and drain
     - ``c0_clamp[0]``
     - max
     - 665.5 / 665.7 / 699.0
     - 504.6 / 504.9 / 530.2
     - 412.6 / 412.9 / 433.5
   * - clamp and drain
     - ``c0_clamp[0]``
     - min
     - 665.5 / 642.0 / 609.9
     - 504.6 / 490.4 / 465.9
     - 412.6 / 401.0 / 381.0
   * - fabric read port
     - ``fab_rsp_valid``
     - setup
     - -280.2 / -280.2 / -253.4
     - -240.4 / -240.4 / -219.7
     - -214.1 / -214.1 / -197.0
   * - fabric read port
     - ``fab_rsp_valid``
     - hold
     - 332.5 / 332.5 / 359.5
     - 270.9 / 270.9 / 291.9
     - 240.1 / 240.1 / 257.5
   * - fabric read port
     - ``fab_req_addr[39]``
     - max
     - 686.7 / 687.0 / 721.3
     - 517.5 / 517.7 / 543.6
     - 418.1 / 418.3 / 439.2
   * - fabric read port
     - ``fab_req_addr[39]``
     - min
     - 686.7 / 667.8 / 634.4
     - 517.5 / 502.7 / 477.5
     - 418.1 / 406.8 / 386.5
   * - register port
     - ``reg_wdata[31]``
     - setup
     - 59.8 / 59.8 / 69.4
     - 36.5 / 36.5 / 43.7
     - 25.7 / 25.7 / 31.5
   * - register port
     - ``reg_wdata[31]``
     - hold
     - -20.3 / -20.3 / -11.8
     - -8.7 / -8.7 / -2.3
     - -2.0 / -2.0 / 3.1
   * - register port
     - ``reg_rdata[0]``
     - max
     - 312.2 / 312.5 / 328.1
     - 222.8 / 223.1 / 234.3
     - 170.3 / 170.6 / 179.1
   * - register port
     - ``reg_rdata[0]``
     - min
     - 312.2 / 300.8 / 285.8
     - 222.8 / 214.5 / 203.7
     - 170.3 / 164.0 / 155.8
   * - scan
     - ``scan_in[0]``
     - setup
     - -277.1 / -277.1 / -245.2
     - -243.0 / -243.0 / -218.8
     - -221.4 / -221.4 / -201.6
   * - scan
     - ``scan_in[0]``
     - hold
     - 323.3 / 323.3 / 355.1
     - 277.0 / 277.0 / 301.6
     - 248.9 / 248.9 / 269.0
   * - scan
     - ``scan_in[31]``
     - setup
     - 48.4 / 48.4 / 57.2
     - 25.5 / 25.5 / 31.7
     - 13.2 / 13.2 / 18.0
   * - scan
     - ``scan_in[31]``
     - hold
     - -18.1 / -18.1 / -9.3
     - -1.2 / -1.2 / 5.1
     - 5.9 / 5.9 / 10.7
   * - scan
     - ``scan_out[0]``
     - max
     - 649.6 / 649.9 / 682.4
     - 495.4 / 495.6 / 520.4
     - 407.4 / 407.6 / 428.0
   * - scan
     - ``scan_out[0]``
     - min
     - 649.6 / 627.5 / 596.1
     - 495.4 / 482.3 / 458.2
     - 407.4 / 396.3 / 376.5

For an output, the min row sets the model's only clock-to-output arc beside the block's
earliest. Clock insertion in ps, earliest / mean / latest over the register clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Model earliest / latest
     - Block nominal earliest / mean / latest
     - Block with variation earliest / mean / latest
   * - ``clk``
     - slow
     - 407.3 / 514.1
     - 407.3 / 458.2 / 514.1 (estimate)
     - 386.9 / 458.5 / 539.8 (estimate)
   * - ``reg_clk``
     - slow
     - 67.4 / 80.5
     - 67.4 / 72.9 / 80.5
     - 64.1 / 73.0 / 84.5
   * - ``clk``
     - typical
     - 325.0 / 413.0
     - 325.0 / 362.4 / 413.0 (estimate)
     - 308.8 / 362.7 / 433.7 (estimate)
   * - ``reg_clk``
     - typical
     - 52.3 / 63.1
     - 52.3 / 56.9 / 63.1
     - 49.7 / 56.9 / 66.3
   * - ``clk``
     - fast
     - 277.4 / 355.1
     - 277.4 / 307.2 / 355.1 (estimate)
     - 263.5 / 307.4 / 372.8 (estimate)
   * - ``reg_clk``
     - fast
     - 43.3 / 53.0
     - 43.3 / 47.5 / 53.0
     - 41.1 / 47.5 / 55.7

The failing case (``make check-liberty-boundary-fails``) moves the setup arc of
``fab_rsp_valid`` 20 ps early in a copy of the slow model. A second case,
``tests/cases/liberty_late_output.txt``, moves the clock-to-output arc of
``c3_fill_data[255]`` 8 ps late. Both fail on the closure database:

.. code-block:: text

    liberty-boundary: moved setup_rising of fab_rsp_valid by -20.0 ps
    FAIL setup fab_rsp_valid slow: model -300.2 ps against block -280.2 ps nominal (-20.0, related clk, far end u_pattern.rsp_valid_q$_SDFF_PP0_/D)
    18 passed, 1 failed

    liberty-boundary: moved rising_edge of c3_fill_data[255] by +8.0 ps
    FAIL max c3_fill_data[255] slow: model 645.7 ps against block 638.1 ps nominal (+7.6, related clk, far end g_core[3].u_core.pin_fill_data[255]$_DFF_P_)
    18 passed, 1 failed

Abstract pin order
------------------

``scripts/check_lef_pins.py`` reads the pin order from the integration notes (the group table,
the list inside a core group and the west-edge sentence) and fails when they cannot be read,
when their pin counts differ from the counts that the notes state, when a pin is missing or
extra, on another edge, out of order, or shares a position. On the hand-off abstract:

.. code-block:: text

    PASS table: 2592 pins on the south edge, 146 pins on the west edge
    PASS pins: all 2738 documented pins present, none other
    PASS order south: 2592 pins in the documented order
    PASS order west: 146 pins in the documented order
    6 passed, 0 failed

Its failing case exchanges the shapes of ``c2_spill_data[100]`` and ``c2_fill_data[100]`` in a
copy made at run time from ``tests/cases/lef_swapped_pins.txt``:

.. code-block:: text

    check_lef_pins: swapped the shapes of c2_spill_data[100] and c2_fill_data[100]
    FAIL order south: position 1437 holds c2_fill_data[100], expected c2_spill_data[100]
    5 passed, 1 failed

Clock tree
----------

``scripts/check_clock_tree.py`` in func at the three corners gave the same figures as the
trial run's own checks: port registers from -31.9 to +64.4 ps of the mean at SS, -28.8 to
+57.6 ps at TT and -29.0 to +53.0 ps at FF, against 30 ps. Its mean (485.2, 370.4 and
305.9 ps) includes the BUFx2 on ``clk``. Without it the mean is 443.4, 345.0 and 289.3 ps.

Shift constraints
-----------------

The shift SDC was written from constraints that differ from those of commit b1bb77b in the
reset pins: in shift they now get the scan inputs' 2 ns budget and a whole shift period as
their bound, in place of the 1 ns bound of func. It therefore differs from the trial's shift
SDC in those lines. The final stage writes all three SDCs in one session, one mode after the
other, and ``read_sdc`` adds to the constraints already read. With the earlier constraints
every mode set the same commands, so the trial's files came out right. Now that the reset
lines differ by mode, a later mode can keep an earlier one's, so the hand-off writes each mode
in a session of its own.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``ifs.gds``
     - 211,920,808
     - ``8dce7afb21278b2dded816854a31e4114fc97875c49c70922735743c96df836e``
   * - ``ifs.lef``
     - 450,993
     - ``20e997b45ff886dd01cbbb455f10cb7696560ed90a638504c7462817d275e1ec``
   * - ``ifs.v``
     - 10,289,634
     - ``56a060318d2509ee08924d8805fee92fbd75eae709b6934224392c8777dde9bd``
   * - ``ifs_physical.v``
     - 53,510,567
     - ``858036c4b8862129a66f7f146e8bee78e6f3ce97b32879ae9abd495992ef9d8e``
   * - ``ifs_slow.lib``
     - 2,249,761
     - ``e7f3e29b8d2e029781001944b34fd361828f472dbf9c0b6a0cfa40047182c5fc``
   * - ``ifs_typical.lib``
     - 2,247,386
     - ``5a4db2cfabb64487dc362418fbaba12ab591bd55982911afa3a318e2e87b43fb``
   * - ``ifs_fast.lib``
     - 2,245,237
     - ``0195ba530e12ce0c6cea39826864c826b40c5751fe270fe17de10c5cc75dddae``
   * - ``ifs_slow.spef``
     - 247,859,606
     - ``ab150565ce75e9750f40229b5368d5b036ac2ced604d1e1a6b9a93421a9a474a``
   * - ``ifs_typical.spef``
     - 247,859,606
     - ``ab150565ce75e9750f40229b5368d5b036ac2ced604d1e1a6b9a93421a9a474a``
   * - ``ifs_fast.spef``
     - 247,859,606
     - ``ab150565ce75e9750f40229b5368d5b036ac2ced604d1e1a6b9a93421a9a474a``
   * - ``ifs_func.sdc``
     - 1,189,028
     - ``ef92d9cf6665193ab34601d38e4b2f6fbe2cb474dc34fc8b8254436b3b2c6fbc``
   * - ``ifs_mbist.sdc``
     - 1,189,028
     - ``577f5c41052ec83d010bc82580a573700fe2110c713c010442ce72a44c094993``
   * - ``ifs_shift.sdc``
     - 1,205,572
     - ``868a92981251830899927828bf1c5e9071e0c3ef7b6bfc847fa7187299279c82``

The abstract and the logical netlist equal those that the final stage of the trial run wrote,
and the func and mbist SDCs hold the same lines in another order. The GDS and the SPEF are
its files. ``write_sdc`` orders the derate lines differently from one session to the next, so
the SDCs' checksums changed between the first and second runs with the same lines.

Not run: sign-off on the views, timing of a top from the models beyond the five outputs above,
the timing models of the mbist and shift modes, and a new extraction or stream. On the closure
database only the timing models were written again. Its abstract, netlists and SDCs were not.
