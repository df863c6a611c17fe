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
arrival at the port with 4 fF. The block is timed twice, with the constraints' on-chip
variation and with ``unset_timing_derate``. The check compares the model with the nominal
figures, at 2 ps.

The first comparison showed the arcs of the trial's own models (written by the final stage of
that run) 2 to 50 ps off the block's nominal timing. ``flow/views.tcl`` ran ``set_drive 0`` on the clock ports to take
their BUFx2 driver off, but ``set_drive`` does not remove a driving cell, so the driver's delay
stood in the clock insertion, every clock-to-output arc and, with the data ports' own drivers,
in every setup and hold arc. The script now skips the command that ``set_driving_cell`` calls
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

Three differences remain, and none of them was removed in the model:

- ``write_timing_model`` leaves out the constraints' on-chip variation. Every setup, hold and
  insertion figure of the models equals the block's nominal timing to 0.1 ps. With the
  variation, setup and hold of the measured ports are 26 to 33 ps larger at SS on ``clk``
  and 10 to 12 ps on ``reg_clk``.
- Each output has one clock-to-output arc, the late one. The block's earliest clock-to-output
  with variation lies up to 72 ps before it at SS and 37 ps at FF, which a top reading the model
  for hold does not see.
- The models' clock-to-output arcs are 8 to 10 ps later than the block's nominal arrival at SS
  and 4 to 5 ps at FF. At SS the offset was the same at 0, 4 and 20 fF on
  ``c3_fill_data[255]`` (9.0, 10.2 and 10.0 ps) and ``reg_rdata[0]`` (10.3, 10.1 and
  9.4 ps), so no load is counted twice, and taking the constraints' 4 fF off before the model
  was written gave the same models byte for byte. The cause was not found, and the check fails
  on these arcs.

Comparison on the trial database, in ps, as model / block nominal / block with variation. No
measured path passes a macro, so no figure rests on the typical-only SRAM views.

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
     - -327.2 / -327.2 / -301.5
     - -244.5 / -244.5 / -224.4
     - -200.1 / -200.1 / -183.2
   * - core channels
     - ``c0_spill_data[0]``
     - hold
     - 382.3 / 382.3 / 408.7
     - 282.6 / 282.6 / 303.2
     - 230.7 / 230.7 / 248.0
   * - core channels
     - ``c3_fill_data[255]``
     - max
     - 676.6 / 666.4 / 699.8
     - 501.7 / 494.9 / 519.7
     - 401.7 / 396.7 / 416.5
   * - core channels
     - ``c3_fill_data[255]``
     - min
     - 676.6 / 645.5 / 613.2
     - 501.7 / 479.4 / 455.4
     - 401.7 / 384.6 / 365.4
   * - clamp and drain
     - ``c3_hold_ack``
     - setup
     - -288.4 / -288.4 / -261.7
     - -238.0 / -238.0 / -217.7
     - -207.0 / -207.0 / -190.4
   * - clamp and drain
     - ``c3_hold_ack``
     - hold
     - 326.0 / 326.0 / 353.4
     - 265.5 / 265.5 / 286.1
     - 232.5 / 232.5 / 249.3
   * - clamp and drain
     - ``c0_clamp[0]``
     - max
     - 690.8 / 682.6 / 716.7
     - 518.0 / 512.2 / 537.9
     - 418.1 / 413.8 / 434.5
   * - clamp and drain
     - ``c0_clamp[0]``
     - min
     - 690.8 / 660.5 / 627.5
     - 518.0 / 497.6 / 472.7
     - 418.1 / 403.7 / 383.5
   * - fabric read port
     - ``fab_rsp_valid``
     - setup
     - -257.3 / -257.3 / -229.2
     - -219.1 / -219.1 / -197.9
     - -194.8 / -194.8 / -177.5
   * - fabric read port
     - ``fab_rsp_valid``
     - hold
     - 311.4 / 311.4 / 339.9
     - 251.9 / 251.9 / 273.4
     - 221.9 / 221.9 / 239.5
   * - fabric read port
     - ``fab_req_addr[39]``
     - max
     - 737.2 / 728.2 / 764.6
     - 543.8 / 537.5 / 564.3
     - 433.0 / 428.3 / 449.7
   * - fabric read port
     - ``fab_req_addr[39]``
     - min
     - 737.2 / 699.8 / 664.8
     - 543.8 / 521.2 / 495.1
     - 433.0 / 417.2 / 396.4
   * - register port
     - ``reg_wdata[31]``
     - setup
     - 30.1 / 30.1 / 41.5
     - 14.1 / 14.1 / 22.5
     - 8.1 / 8.1 / 14.8
   * - register port
     - ``reg_wdata[31]``
     - hold
     - 9.4 / 9.4 / 19.6
     - 13.1 / 13.1 / 20.6
     - 15.1 / 15.1 / 21.1
   * - register port
     - ``reg_rdata[0]``
     - max
     - 314.7 / 304.6 / 319.8
     - 223.0 / 216.4 / 227.2
     - 171.5 / 166.9 / 175.3
   * - register port
     - ``reg_rdata[0]``
     - min
     - 314.7 / 288.4 / 273.9
     - 223.0 / 209.2 / 198.7
     - 171.5 / 161.3 / 153.2
   * - scan
     - ``scan_in[0]``
     - setup
     - -234.0 / -234.0 / -200.7
     - -211.1 / -211.1 / -186.3
     - -195.4 / -195.4 / -175.3
   * - scan
     - ``scan_in[0]``
     - hold
     - 280.8 / 280.8 / 313.7
     - 243.9 / 243.9 / 269.1
     - 223.1 / 223.1 / 243.6
   * - scan
     - ``scan_in[31]``
     - setup
     - 16.4 / 16.4 / 28.0
     - 0.2 / 0.2 / 8.3
     - -6.7 / -6.7 / -0.2
   * - scan
     - ``scan_in[31]``
     - hold
     - 12.0 / 12.0 / 23.7
     - 22.2 / 22.2 / 30.6
     - 26.9 / 26.9 / 33.4
   * - scan
     - ``scan_out[0]``
     - max
     - 673.4 / 663.6 / 696.8
     - 507.3 / 500.9 / 525.9
     - 414.7 / 410.3 / 430.8
   * - scan
     - ``scan_out[0]``
     - min
     - 673.4 / 640.1 / 608.1
     - 507.3 / 486.3 / 462.0
     - 414.7 / 397.9 / 378.0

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
     - 393.3 / 515.6
     - 393.3 / 443.0 / 515.6
     - 373.6 / 443.4 / 541.4
   * - ``reg_clk``
     - slow
     - 101.6 / 117.9
     - 101.6 / 109.7 / 117.9
     - 96.5 / 109.8 / 123.8
   * - ``clk``
     - typical
     - 307.4 / 408.4
     - 307.4 / 344.7 / 408.4
     - 292.0 / 345.0 / 428.8
   * - ``reg_clk``
     - typical
     - 76.8 / 91.5
     - 76.8 / 84.2 / 91.5
     - 73.0 / 84.2 / 96.1
   * - ``clk``
     - fast
     - 252.5 / 347.2
     - 252.5 / 289.1 / 347.2
     - 239.9 / 289.3 / 364.6
   * - ``reg_clk``
     - fast
     - 62.4 / 76.8
     - 62.4 / 69.3 / 76.8
     - 59.3 / 69.4 / 80.6

The check ends with 42 passed and 15 failed: the 15 clock-to-output arcs. Its failing case
(``make check-liberty-boundary-fails``) moves the setup arc of ``fab_rsp_valid`` 20 ps early in
a copy of the slow model:

.. code-block:: text

    liberty-boundary: moved setup_rising of fab_rsp_valid by -20.0 ps
    FAIL setup fab_rsp_valid slow: model -277.3 ps against block -257.3 ps nominal (-20.0, related clk, far end u_pattern.rsp_valid_q$_SDFF_PP0_/D)
    13 passed, 6 failed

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

Not run: sign-off on the views, timing of a top from the models, the timing models of the
mbist and shift modes, and a new extraction or stream.
