===================
Integration notes
===================

``ifs`` sits between the four cores of a cluster and the cluster interconnect. It is one flat
block of 405.594 x 164.70 um with its wide ports on the south edge, facing the interconnect,
and its register, clock and scan ports on the west edge. You place it as a hard macro from the
views below, and the interconnect, the cores and the chip's reset logic must meet the duties
on this page for a service to be safe.

Views
=====

``make handoff`` builds every view from the final database into ``handoff/`` of the flow's
build folder. ``make check-lef-pins`` holds the abstract to the pin order below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``ifs.gds``
     - Layout, as the final stage streamed it and sign-off read it. The fakeram macros are
       empty cells, since the kit has no layout for them.
   * - ``ifs.lef``
     - Abstract with every signal pin and the M9 supply straps. M1 to M9 are obstructed over
       the whole block, so nothing of yours may route across it.
   * - ``ifs_MODE_CORNER_late.lib``, ``ifs_MODE_CORNER_early.lib``
     - Timing models of each mode (func, mbist, shift) at each corner (slow, typical, fast):
       late arcs for setup and early arcs for hold, with the block's on-chip variation
       (Timing models, below)
   * - ``ifs.v``, ``ifs_physical.v``
     - Scan- and BIST-inserted netlist, without taps and fillers, and with them and the supply
       pins
   * - ``ifs_slow.spef``, ``ifs_typical.spef``, ``ifs_fast.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the three files
       hold the same RC.
   * - ``ifs_func.sdc``, ``ifs_mbist.sdc``, ``ifs_shift.sdc``
     - The block's constraints of each mode, with the port delays against the register
       nearest the mean clock arrival

Revisions
---------

Two revisions of the block exist, with the same ports, pins, outline and views. Software tells
them apart by the REVISION field, bits [7:4] of ID (0x00).

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Release
     - REVISION
     - Views from
     - What changed at the registers
   * - 1.4
     - 0
     - tag ``v1.4``
     - The frozen block. ID reads 0x49465304.
   * - 1.5
     - 1
     - tag ``v1.5``
     - ID reads 0x49465314. CORE_DISABLE (0x12, RW, reset by ``por_n`` alone) refuses
       every SERVICE of a core whose bit is set, and STATUS bit 18 (REFUSED_DISABLED) records
       the refusal. Address 0x12 was reserved and bit 18 read 0 in revision 0.

Release 1.5 made revision 1 as a functional ECO on revision 0's routed database (design
specification, Functional ECO 1). Its views are rebuilt from tag ``v1.5`` by that tag's own
``make signoff``, with the same file names. Release 2.0 is a new layout of revision 1, and
``make handoff`` on main builds its views. Platform firmware writes CORE_DISABLE once after
power-on with the cores it has retired. A SERVICE of such a core then ends at once with
REFUSED_DISABLED, instead of clamping a core that may be powered down and waiting for the drain
watchdog.

Pin order
=========

South edge
----------

The 2,592 south-edge pins run from west to east in five groups. Inside a group the pins
follow the rule of its row, with bit indices ascending.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Group
     - Pins
     - Order inside the group
   * - ``c0_``
     - 605
     - Controls, then spill and fill data bit-interleaved, then the test channels
       bit-interleaved (below)
   * - ``c1_``
     - 605
     - As ``c0_``
   * - ``c2_``
     - 605
     - As ``c0_``
   * - ``c3_``
     - 605
     - As ``c0_``
   * - ``fab_``
     - 172
     - ``fab_req_valid``, ``fab_req_ready``, ``fab_req_addr[0]`` to ``[39]``,
       ``fab_rsp_valid``, ``fab_rsp_err``, ``fab_rsp_data[0]`` to ``[127]``

Inside core group K the pins are, in this order:

#. ``cK_clamp[0]``, ``cK_clamp[1]``, ``cK_clamp[2]``, ``cK_clamp[3]``, ``cK_lost``,
   ``cK_reset``, ``cK_hold_ack``
#. ``cK_txn_issue``, ``cK_txn_issue_id[0]`` to ``[5]``, ``cK_txn_done``,
   ``cK_txn_done_id[0]`` to ``[5]``
#. ``cK_spill_start``, ``cK_spill_valid``, ``cK_spill_ready``, ``cK_fill_start``,
   ``cK_fill_req``, ``cK_fill_valid``
#. for i from 0 to 255, ``cK_spill_data[i]`` then ``cK_fill_data[i]``
#. ``cK_test_shift``, ``cK_test_capture``
#. for i from 0 to 31, ``cK_test_in[i]`` then ``cK_test_out[i]``

That is 7 + 14 + 6 + 512 + 2 + 64 = 605 pins a core, and 4 x 605 + 172 = 2,592 in all.
Every south pin is an M5 rectangle of 0.024 x 0.384 um at a 0.144-um pitch inside its group.
The groups are 7.1 um apart and span the pin centers below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - First pin (x, um)
     - Last pin (x, um)
   * - ``c0_``
     - 2.172
     - 89.148
   * - ``c1_``
     - 96.252
     - 183.228
   * - ``c2_``
     - 190.332
     - 277.308
   * - ``c3_``
     - 284.412
     - 371.388
   * - ``fab_``
     - 378.492
     - 403.116

West edge
---------

The 146 west-edge pins run from south to north: ``clk``, ``rst_n``, ``por_n``,
``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[7]``,
``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``scan_en``,
``scan_mode``, ``scan_in[0]`` to ``[31]``, ``scan_out[0]`` to ``[31]``.

Every west pin is an M4 rectangle of 0.384 x 0.024 um at a 0.384-um pitch, with centers
from y = 4.476 um (``clk``) to 60.156 um (``scan_out[31]``).

Port budgets
============

Each budget is an input or output delay against the clock edge at the mean arrival of the
block's registers, which the SDC names as the register nearest that mean. Your registers on
these paths must therefore be clocked at the block's mean arrival (below). Each input is
driven by a BUFx2 of the base Vt and each output carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Clock
     - Input and output delay
     - Modes
   * - ``c0_`` to ``c3_``
     - ``clk``
     - 0 to 400 ps
     - every mode
   * - ``fab_``
     - ``clk``
     - 0 to 450 ps
     - every mode
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 0 to 5.5 ns
     - every mode
   * - ``scan_in[0]`` to ``[30]``, ``scan_out[0]`` to ``[30]``
     - ``clk``
     - 0 to 2.0 ns
     - shift (0 to 400 ps in func and mbist)
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``reg_clk``
     - 0 to 2.0 ns
     - shift (0 to 400 ps in func and mbist)
   * - ``rst_n``, ``por_n``, ``reg_rst_n``
     - none
     - at most 1 ns from the pin to the first synchronizer stage
     - func and mbist
   * - ``rst_n``, ``por_n`` and ``reg_rst_n``
     - ``clk``, ``reg_clk``
     - 0 to 2.0 ns, held through each load
     - shift, where ``scan_mode`` takes the pins straight to the registers

Clock insertion and port registers
==================================

The figures below were measured on the routed database of release 1.3 (runs/release_1.3.rst),
with its extracted parasitics and the func constraints, one corner at a time, by
``make check-clock-tree`` and the final stage's clock report (``reg_clk`` at TT: the sign-off
command's mean clock arrival of that run). The mean is the reference of the port budgets. The
span is that of the register and SRAM clock pins of ``clk``. The window is the spread of the
registers on south-edge ports around the mean.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 30 14

   * - Corner
     - ``clk`` mean (ps)
     - ``clk`` span (ps)
     - Port registers from the mean (ps)
     - ``reg_clk`` mean (ps)
   * - SS
     - 516.2
     - 61.5
     - -23.6 to +23.8
     - 123.3
   * - TT
     - 388.6
     - 45.3
     - -17.9 to +19.0
     - 91.4
   * - FF
     - 314.8
     - 37.3
     - -14.6 to +16.8
     - 73.8

The insertion delays count from an ideal edge at the clock pin to the register clock pins,
with the early and late derates of the constraints. The BUFx2 that the constraints put on the
pin adds to them (42, 25 and 17 ps at SS, TT and FF in the first trial). The specification
holds the port registers to 30 ps of the mean, which this database meets at every corner.

Timing models
=============

Each mode has a timing model at each corner, in two files: ``ifs_MODE_CORNER_late.lib`` with
the late arcs, for setup, and ``ifs_MODE_CORNER_early.lib`` with the early arcs, for hold. The
library names are the file names without ``.lib``; the cell is ``ifs`` in each. Both files hold
the same arcs:

- each input's setup and hold against its clock, for rising and falling data, in tables of the
  clock pin's and the input's transition;
- each output's clock-to-output, late in the one file and early in the other, with its
  transition, in tables of the clock pin's transition and the output's load;
- each clock port's earliest and latest insertion (``min_clock_tree_path`` and
  ``max_clock_tree_path``), in tables of the clock pin's transition.

The arcs carry the on-chip variation of the block's constraints: the late derate on the data of
a setup arc and on a late clock-to-output, the early one on the capture clock of a setup arc and
on an early clock-to-output, and the reverse for hold. They carry no clock uncertainty: your own
uncertainty on the clocks that you bring to ``clk`` and ``reg_clk`` covers the block's checks.
Ports held by the mode's case analysis (``scan_en``, ``scan_mode``) have no arcs. The
constraints' path-delay bounds from the reset pins to their synchronizers, and between ``clk``
and ``reg_clk``, are paths inside the block that its sign-off meets; the models carry no arc for
them.

Read the pair of the mode and corner in OpenSTA, one corner to a session, before you link:

.. code-block:: tcl

    # ifs timing models: read
    # ifs_views is the folder of the views; mode is func, mbist or shift; corner slow, typical or fast.
    read_liberty -max $ifs_views/ifs_${mode}_${corner}_late.lib
    read_liberty -min $ifs_views/ifs_${mode}_${corner}_early.lib

After your constraints, keep your own derates off the model's arcs, which already carry the
block's:

.. code-block:: tcl

    # ifs timing models: derates
    # The model's arcs carry the block's on-chip variation: do not derate them again.
    foreach side {-early -late} {
      set_timing_derate $side -cell_delay 1.0 [get_lib_cells {ifs_*/ifs}]
      set_timing_derate $side -cell_check 1.0 [get_lib_cells {ifs_*/ifs}]
    }

Setup then reads the late arcs and hold the early ones. ``report_clock_latency
-include_internal_latency`` adds the model's insertion to the latency at the clock pins, and
your tree balances to it.

The tables run over clock and data transitions of 4, 8, 16, 32, 64, 96, 160 and 240 ps and
output loads of 0.5, 1.5, 3, 6, 12, 24, 48 and 96 fF; outside that range the tool extrapolates.
An input pin's capacitance is the total capacitance of its routed net in the block; an output
pin has none, and its tables count from your load.

``flow/timing_model.py`` writes the models (``make views``). It times the block in sta, from
the hand-off netlist, the routed parasitics and the mode's hand-off SDC with its derates, with
every port at a zero delay against the ideal edge of its clock and without clock uncertainty.
At each grid point an input's setup is the clock period less its setup slack and its hold the
negated hold slack, and an output's late clock-to-output is the period less its setup slack and
its early one its hold slack. The insertion is the earliest and latest register clock arrival
that ``report_clock_latency`` gives. Each load is timed in a session of its own, because sta
keeps a net's reduced parasitics once it has timed the net and does not see a later load in
full.

``make check-liberty-boundary`` reads the models as above into a parent that passes every port
of the block straight through, with the constraints' global derates of 0.95 and 1.05, and
compares the parent's slack at each port with the block's at every port, mode and corner, at
input transitions of 10 and 80 ps and output loads of 2 and 20 fF, none of them a point of the
tables. In release 1.4 the largest difference is 0.68 ps (late clock-to-output at SS) against
the check's 2 ps; runs/views_1.4.rst gives it by mode, corner and arc.

Clamp bits
==========

.. list-table::
   :header-rows: 1
   :widths: 8 15 22 55

   * - Bit
     - Name
     - Asserted
     - Meaning for the core and the interconnect
   * - 0
     - issue stop
     - CLAMP to ADMIT, and FENCED
     - The core issues no new fabric transaction. Responses and snoops still reach it.
   * - 1
     - snoop hold
     - DRAIN (after the drain) to ADMIT, and FENCED with ``cK_lost``
     - The interconnect retries snoops addressed to the core.
   * - 2
     - inbound hold
     - As snoop hold
     - The interconnect delivers no request or interrupt to the core.
   * - 3
     - output hold
     - TEST and the first part of the core reset sequence
     - The core's boundary outputs are held idle while its chains shift.

Duties of the interconnect and the cores
========================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Duty
   * - ``cK_clamp[0]``
     - The core asserts no ``cK_txn_issue`` later than the 4th cycle in which issue stop is
       high at its pins, and it keeps issuing nothing while issue stop stays high.
   * - ``cK_clamp[1]``, ``[2]``
     - The interconnect retries every snoop to the core and delivers no request or interrupt.
       Snoops already on their way may still be delivered.
   * - ``cK_hold_ack``
     - Rises only while both holds are high at the pins and after every snoop and request
       delivered to the core has completed, including the core's answer. Falls within 4 cycles
       after either hold falls.
   * - ``cK_lost``
     - While it is high, the interconnect ends every snoop to the core with an error
       response to the requester instead of retrying it. The core's lines count as lost.
   * - ``cK_spill_start``
     - At the rise the core halts at an instruction boundary and sends its image at one beat
       a cycle. When the start falls the core abandons the transfer within 4 cycles and
       restarts from beat 0 at the next rise. The core may leave gaps in ``cK_spill_valid``,
       and the 1,350- and 1,300-cycle bounds hold at one beat a cycle.
   * - ``cK_fill_start``
     - The core requests at most one beat a cycle, at most 1,280, accepts each beat exactly 4
       cycles after its request without back-pressure, and abandons the fill within 4 cycles
       of the fall.
   * - ``cK_reset``
     - While high, the core resets its pipeline and invalidates its L1. The restore follows.
   * - All clamp bits low
     - A restored core resumes execution only when every clamp bit is low. A fenced core
       stays halted and, unless ``cK_lost`` is high, answers snoops from its restored L1.
   * - ``cK_txn_done``
     - Every transaction of a core completes within 4,096 cycles, so the resume window after
       a reset outlasts every transaction that the reset left untracked.
   * - ``cK_test_shift``, ``cK_test_capture``
     - The core shifts its chains only in cycles with ``cK_test_shift`` at 1 and captures only
       with ``cK_test_capture`` at 1. TEST can end after any cycle (a cancel, a fabric error or
       time-out, or the watchdog), and ``cK_reset`` follows, so the core must not depend on a
       complete unload.
   * - Write-backs
     - A write-back that loses its race with a forward of the same line is acknowledged
       without writing memory.

Before you write RELEASE for a core whose state was lost, reset that core with its own reset
and have the interconnect drop the core's lines. The unit's protocol model does not cover a
release of a lost core without these steps.

Fabric and pattern memory
=========================

Fabric reads are answered in request order within 1,024 cycles and are never back-pressured.
The unit's reset length and the fabric watchdog default (2,048 cycles) rest on this figure.

The pattern set must lie in a memory region that no core of the cluster caches. A stimulus
read then never snoops a core, so TEST never waits on the core under test, which is in snoop
hold.

Snoop-hold bound
================

While snoop hold is high, snoops to the serviced core are retried, so other cores can wait on
that core's lines. The hold is bounded by the watchdogs and by the transfer lengths, given
cores that meet the duties above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Bound
   * - Hold raised to spill start
     - 4,096
     - Drain watchdog (DRAIN_TIMEOUT from DRAIN entry)
   * - Spill
     - 1,350
     - Specification's spill time
   * - TEST
     - 1,048,576
     - TEST watchdog (TEST_TIMEOUT)
   * - Core reset sequence
     - 32
     - 16 + 8 + 8
   * - Fill
     - 1,300
     - 16 to fill the FIFO, 1,280 requests, 4 of latency
   * - Readback
     - 1,300
     - As the fill, at full rate
   * - Total
     - 1,056,654
     - DRAIN_TIMEOUT + TEST_TIMEOUT + 3,982

At the default register values the hold therefore lasts at most about 1.06 ms at 1.0 GHz.
A reset of ``rst_n`` during TEST, FILL or READBACK adds its own length and then the core
reset sequence, the fill and the readback again, about 2,632 cycles. In FENCED with
``cK_lost`` the holds stay, but snoops end with an error response, so nothing waits on them.
A fenced core with its state intact has issue stop only and answers snoops.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Rule
   * - ``por_n``
     - 1,030 ``clk`` cycles and 8 ``reg_clk`` periods
     - Asserted together with the cores' own power-on reset, and only then. It clears the
       service record and both clock domains.
   * - ``rst_n``
     - 1,030 ``clk`` cycles
     - May be asserted at any time. A service in progress is released or resumed from the
       record, and a fenced core stays fenced.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` periods
     - May be asserted at any time. A service in progress continues.

Lengths count from the pin and include the 2 cycles of the reset synchronizer. The
derivations are in the specification. Both clocks must run while a reset is asserted, since
every flop has a synchronous reset. Do not assert ``por_n`` while a core's only copy of its
state is in the save store, since that clears the record which the restore needs.

Supply
======

``VDD`` and ``VSS`` are pins on M9 only, as straps of 1.6 um at a 6.4-um pitch for each rail
across the whole height of the block. Feed them from bump pads of about 16 um at a 40-um
pitch in both directions, VDD and VSS in a checkerboard: 10 columns by 4 rows, 20 sites a
rail. Site (c, r), with c from 0 to 9 west to east and r from 0 to 3 south to north, is
centered at x = 22.797 + 40 c um and y = 22.35 + 40 r um, and is VDD where c + r is even.
Each pad must reach the straps of its own rail that pass under it. The sign-off drop is
computed with sources at three points 6 um apart on each such strap (150 points a rail).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - Block power, func at TT
     - 189.9 mW
     - Estimate, from the sign-off power check of release 1.3 (commit 870a707) on the
       testbench's sustained workload
   * - of which the 22 macros
     - 151.5 mW
     - Estimate, from the macros' views and the specification's SRAM figures
   * - Leakage at TT
     - 3.0 mW
     - Same run
   * - Static drop allowed
     - 3% per rail (21 mV)
     - Specification

The block's drop is computed from ideal sources at the pads. The drop in the bumps and the
package adds to it, so the specification's 3% must be shared between the block and the chip.
The routed database of release 1.3 reads 2.19% (VDD) and 2.00% (VSS) in sign-off,
an estimate that rests on the macros' estimated power, which leaves about 0.8 points (5.6 mV)
for the chip.

Scan
====

In shift mode you drive ``scan_en`` and ``scan_mode`` high and run both clocks at 100 MHz. In
func and mbist you hold both low, since the block is timed only with them low there. With
``scan_mode`` high the reset synchronizers pass their pins directly to the flops.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 29
     - ``clk``
     - 474
     - ``scan_in[c]`` to ``scan_out[c]``
   * - 30
     - ``clk``
     - 446
     - ``scan_in[30]`` to ``scan_out[30]``
   * - 31
     - ``reg_clk``
     - 86
     - ``scan_in[31]`` to ``scan_out[31]``

The chains hold 14,752 flops, as stitched in the trial run of commit b1bb77b. The stitching
follows placement, so the lengths and the flop order change with every layout; take them
from the flow's scan chain report of the delivered database. Every flop is an SDFHx1, which
shifts its scan input and drives the next flop from its inverted output. Every chain has an
even length and no inverter in its wiring, so a bit applied at ``scan_in[c]`` leaves
``scan_out[c]`` uninverted L shift cycles later, where L is the chain's length, and the flops
hold it inverted at every second position.

Memory BIST and status registers
================================

You run the memory BIST over the register port while PHASE is IDLE:

#. Write COMMAND (0x01) with BIST_START (bit 2) set.
#. Read STATE (0x02) until PHASE (bits [3:0]) reads IDLE (0) and BIST_DONE (bit 10) is 1.
   The March C- run takes 2,570 ``clk`` cycles in the testbench.
#. Read BIST_FAIL (0x0C). A set bit names a failing macro, as below. STATE bit 11 is the OR
   of them.

A BIST_START outside IDLE is refused with STATUS bit 1 (REFUSED_BIST). BIST clears
IMAGE_VALID, so run it only when no core's state is in the save store.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - BIST_FAIL bit
     - Macro
     - Instance
   * - 2b, 2b+1
     - Bank b (0 to 4), data lanes 0 and 1, lanes 2 and 3
     - ``u_store.g_bank[b].u_bank.u_data0``, ``u_data1``
   * - 10 + b
     - Bank b check bytes
     - ``u_store.g_bank[b].u_bank.u_check``
   * - 15, 16
     - Tag memories 0 and 1
     - ``u_store.u_tag0``, ``u_store.u_tag1``
   * - 17 to 20
     - Stimulus buffers 0 to 3
     - ``u_pattern.g_stim[i].u_stim``
   * - 21
     - Signature memory
     - ``u_pattern.u_sig``

The registers below are the ones that chip software needs to watch a service. The
specification's interface description (Ports and registers, Registers) gives every field.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Addr
     - Register
     - Use
   * - 0x00
     - ID
     - Reads 0x49465314 (revision 1, four lanes)
   * - 0x02
     - STATE
     - PHASE, CORE, BUSY, IMAGE_VALID, FENCED, LOST, BIST_DONE, BIST_FAIL, RESUME_WINDOW
   * - 0x03
     - STATUS
     - Sticky outcome of the last services (DONE, refusals, time-outs, errors, mismatches,
       reset outcomes), cleared by writing 1
   * - 0x0C
     - BIST_FAIL
     - Fail bit per macro, cleared at BIST_START
   * - 0x3F
     - BRIDGE_STATUS
     - Bit 0 CAUGHT, an access cut short by a reset, cleared by writing 1

Known limits
============

The views of revision 1 (release 1.5, commit 1bab6e5) come from the ECO's final database,
which tag ``v1.5`` rebuilds with its own ``make signoff``, and runs/release_1.5.rst lists every
view with its checksum. The views of revision 0 come from the routed database of release 1.3
(commit 870a707), which releases 1.4 (commit 65ce8f2) and 1.5 keep; release 1.4 replaced the
timing models, and runs/release_1.4.rst lists those views. The sign-off command passes on both
revisions, every own check passes on both, and the sign-off pending list is empty. Main builds
the views of release 2.0, which is not yet signed off, so the figures below are those of
releases 1.4 and 1.5.

Revision 1 keeps revision 0's LEF abstract byte for byte, and the constraints of shift mode.
The func and mbist constraints differ in one name only: their port delays count from the
register nearest the mean clock arrival, which the five new flops moved from
``u_datapath.u_fifo.entry[1325]`` to ``u_store.bank_rdata[1378]``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - What it means for you
   * - Timing of the database
     - Setup is met in every mode at every corner, and hold by +6.9 ps (FF). At SS setup holds
       +24.5 ps in revision 0 and +10.7 ps in revision 1, whose worst path ends at a
       CORE_DISABLE flop's synchronous reset. No pin is over its slew or load limit at any
       corner.
   * - Clock slew at TT
     - Every clock-network pin is within the specification's 60 ps at TT, at most 40.4 ps
       (SRAM clock pins 21.1 ps).
   * - Port-register window
     - The window of -23.6 to +23.8 ps at SS (revision 1: -23.8 to +23.8 ps) rests on
       threshold swaps of 27 clock cells after
       the detailed route; on the extracted routes before them it read +32.5 ps. A change to
       the layout that reroutes the clock nets has to check the window again.
   * - Timing models: boundary arcs only
     - The models carry the arcs of the block's ports against ``clk`` and ``reg_clk``. The
       path-delay bounds of the constraints (reset pins to their synchronizers, and between
       the two clocks) are met inside the block and are not in the models, nor are the ports
       that the mode's case analysis holds. The block has no path from an input to an output,
       and the release 1.3 models written by write_timing_model had no combinational arc.
   * - Macros have typical views only
     - Every figure on a path through a macro is an estimate. The block's constraints derate
       the macros by ±10% at every corner.
   * - Parasitics
     - The kit has one set of extraction rules, so the SPEF of every corner holds the same RC.
   * - Macro layout
     - The fakeram macros have no layout, so the GDS holds empty cells for them.
