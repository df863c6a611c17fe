Timing models of release 1.4
============================

Release 1.4 keeps the layout of release 1.3 and replaces its timing models. Release 1.3 had
one model a corner, of the func mode, written by ``write_timing_model`` without the
constraints' derates and with late clock-to-output arcs only. Release 1.4 has a late and an
early model of each mode at each corner, with the block's derates, written by
``flow/timing_model.py`` from sta timing of the routed block. Every figure below comes from the
``make signoff`` of the release commit 65ce8f2 (runs/release_1.4.rst) unless the text names
another run.

The models
----------

``make views`` runs ``flow/timing_model.py``. For each mode and corner it times the block in
sta from the hand-off netlist, the routed parasitics and the mode's hand-off SDC with its
derates. Every port has a zero delay against the ideal edge of its clock, and the clocks have
no uncertainty. The grid is 8 clock slews by 8 points, each point one data slew and one load:

- clock and data slews of 4, 8, 16, 32, 64, 96, 160 and 240 ps;
- loads of 0.5, 1.5, 3, 6, 12, 24, 48 and 96 fF.

Each load is timed in a session of its own, with every clock slew in that session, which gives
72 sessions of one thread. At each point:

- an input's setup is the clock period less its setup slack, and its hold is the negated hold
  slack, each for rising and falling data;
- an output's late clock-to-output is the period less its setup slack, and its early one its
  hold slack, each with the slew at the port;
- a clock port's insertion is the earliest and latest register clock arrival that
  ``report_clock_latency`` gives, for the rising and the falling edge.

The constraints' path-delay bounds (reset pins to their synchronizers, and between ``clk`` and
``reg_clk``) become false paths for setup, since they bound paths inside the block that its
sign-off meets. Ports that the mode's case analysis holds (``scan_en``, ``scan_mode``) get no
arc.

.. list-table::
   :header-rows: 1

   * - Mode
     - Arcs in each file
     - What they are
   * - func, mbist
     - 4,163
     - setup of 1,425 inputs and hold of 1,428 (the three reset pins have hold arcs only),
       clock-to-output of 1,306 outputs, and the two clock ports' insertion, early and late
   * - shift
     - 1,060
     - setup of 389 inputs, hold of 392 and clock-to-output of 275 outputs: the ports that
       the block times in shift, where scan enable selects the scan path of every register;
       the other ports have no timed path in shift, and no arc

The model stage took 12 min 32 s at 8 sessions at once (``timing-model: 9 of 9 models in
752 s``), beside a run of the check on the release 1.3 models at 4 sessions; its sessions
took 557 to 695 s of one thread for each mode and corner. Its 18 files are 2.6 to 10.1 MB
each; the manifest (runs/release_1.4.rst) lists them. The full check of the models took 232 s
at 8 sessions.

``report_checks -from [all_inputs] -to [all_outputs] -unconstrained`` found no path in func at
SS, so the block has no combinational arc to model; the release 1.3 models had none either.

The check
---------

``make check-liberty-boundary`` (``scripts/check_liberty_boundary.py``) builds a parent that
holds one ``ifs`` and passes every port straight through. The parent reads the models with the
two code blocks of the integration notes (Timing models) as they stand in doc/integration.rst:
``read_liberty -max`` the late file and ``-min`` the early one, and after its constraints the
``set_timing_derate`` commands that keep its own derates off the model. Its constraints are the
mode's hand-off SDC less what names the block's inside, with the global derates of 0.95 and
1.05. The block is timed from the hand-off netlist, the corner's hand-off SPEF and the mode's
hand-off SDC with every derate. Both sides have every port at a zero delay against the ideal
edge of its clock and the constraints' clock uncertainty, so a port's slack differs between
them exactly by the model's error on that arc.

Each mode and corner is compared at input slews (clocks included) of 10 and 80 ps and output
loads of 2 and 20 fF, four conditions of one session each, on every one of the 2,738 ports.
None of these is a point of the tables or the constraints' own (a BUFx2 driver and 4 fF). A
figure passes within 2 ps.

Differences
-----------

The tables give the largest difference of each arc kind, as the parent's slack less the
block's, in ps: a positive figure is a model that reads better than the block. Late and early
are the outputs' clock-to-output through the setup and hold slack; insertion is the earliest
and latest register clock arrival of each edge. "Over" counts the figures more than 2 ps off
or timed on one side only.

Before: the release 1.3 models (ifs_slow.lib, ifs_typical.lib, ifs_fast.lib, with the
checksums of runs/release_1.3.rst), read by the same check for every mode and for both setup
and hold (``--corner-models``), since release 1.3 had models of the func mode only. The run was
the check at 65ce8f2 on the release 1.3 hand-off views, beside the release run's model stage:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Late
     - Early
     - Insertion
   * - func, mbist
     - SS
     - +50.05 (11,400 over)
     - +46.39 (11,424 over)
     - +73.62 (10,448 over)
     - +71.87 (10,443 over)
     - -53.48 (30 over)
   * - func, mbist
     - TT
     - +41.68 (11,400 over)
     - +36.22 (11,422 over)
     - +57.66 (10,448 over)
     - +55.32 (10,370 over)
     - -43.04 (26 over)
   * - func, mbist
     - FF
     - +35.19 (11,400 over)
     - +30.29 (11,420 over)
     - +47.04 (10,448 over)
     - +44.90 (10,334 over)
     - -35.22 (26 over)
   * - shift
     - SS
     - +50.05 (11,400 over)
     - +46.39 (11,424 over)
     - +70.19 (10,448 over)
     - +66.85 (10,443 over)
     - -53.26 (30 over)
   * - shift
     - TT
     - +41.68 (11,400 over)
     - +36.22 (11,422 over)
     - +54.31 (10,448 over)
     - +50.88 (10,370 over)
     - -42.85 (26 over)
   * - shift
     - FF
     - +35.19 (11,400 over)
     - +30.29 (11,420 over)
     - +44.11 (10,448 over)
     - +41.89 (10,334 over)
     - -35.10 (26 over)

In shift the counts include the functional ports that the func model times and the block in
shift does not. The largest differences of setup, hold and clock-to-output are all positive, so
the release 1.3 models read better than the block there, by up to 73.6 ps; their insertion
reads up to 53.5 ps off. Those models leave out the derates, have scalar setup, hold and
insertion that do not follow the clock's slew, and give hold the late clock-to-output.

After: the release 1.4 models, in ``make check-liberty-boundary`` of the release run; every
figure passes, and the figures of func and mbist are equal:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Late
     - Early
     - Insertion
   * - func, mbist
     - SS
     - +0.44
     - +0.38
     - +0.68
     - -0.62
     - -0.57
   * - func, mbist
     - TT
     - -0.32
     - +0.31
     - -0.62
     - +0.57
     - -0.41
   * - func, mbist
     - FF
     - -0.29
     - +0.28
     - -0.60
     - +0.55
     - -0.31
   * - shift
     - SS
     - +0.44
     - +0.35
     - +0.65
     - -0.59
     - -0.57
   * - shift
     - TT
     - +0.28
     - +0.27
     - -0.62
     - +0.57
     - -0.41
   * - shift
     - FF
     - -0.24
     - +0.25
     - -0.60
     - +0.55
     - -0.31

The largest difference is 0.68 ps, on the late clock-to-output of ``c0_fill_data[110]`` at SS,
80 ps and 2 fF. The remaining differences are those of linear interpolation between the table
points.

What the check showed on the way
--------------------------------

- **Loads in one session.** The first models timed every load in one session, and missed the
  block by up to 5.5 ps at 2 fF while they met it at 20 fF. sta keeps a net's reduced
  parasitics once it has timed the net, and a load set later is not seen in full. On
  ``c1_fill_start`` at SS in func, a session that set 1.5 fF after 0.5 fF read the slew of
  0.5 fF (19.2 ps), and 3 fF read 24.3 ps where a session of its own read 33.7 ps. Each load
  now has a session of its own, in the model stage and in the check.
- **The parent's derates.** A run of the check at func and SS with the notes' derate block
  emptied, in a scratch copy of the tree, kept setup, hold and insertion within 0.44 ps, since a
  global ``set_timing_derate`` does not touch timing checks, but the parent derated the
  model's clock-to-output again: late read 54.6 ps and early 49.1 ps worse than the block.
  The notes' commands set both ``-cell_delay`` and ``-cell_check`` to 1.0 on the model's cell,
  for a parent that derates its checks too.

Failing cases
-------------

``make check-liberty-boundary-fails`` runs the check at func and SS on three bad models, and
each fails:

- ``tests/cases/liberty_moved_setup_bit.txt`` moves the setup arc of ``c2_spill_data[100]``
  5 ps late in a copy of both files: 8 of its figures fail, ``FAIL setup c2_spill_data[100]
  rise s10_l2 func slow: parent 1228.9 ps against block 1233.9 ps (-5.0)``, and every other
  figure passes;
- the late model read for hold (``--early-from-late``), as a model without early arcs: every
  early figure fails, by up to 128.7 ps (``scan_out[28]`` at 80 ps and 20 fF);
- models written by ``flow/timing_model.py --no-derate``: every kind fails, the insertion of
  ``clk`` by 23.3 to 29.6 ps at 10 ps.

Each run of the check at one mode and corner takes about a minute at 8 sessions; the three cases
and the model without derates took 231 s in the release run.

Limits
------

- The tables are interpolated inside 4 to 240 ps and 0.5 to 96 fF and extrapolated outside.
- Every figure on a path through an SRAM rests on the macros' typical views, derated by 10%.
- The path-delay bounds inside the block are not in the models; the integration notes say so.
