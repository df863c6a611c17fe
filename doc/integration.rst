===================
Integration notes
===================

``ifs`` sits between the four cores of a cluster and the cluster interconnect, with its wide
ports on the south edge facing the interconnect and its register, clock and scan ports on the
west edge. This page gives the pin order of the abstract view and what the interconnect, the
cores and the chip's reset logic must do for a service to be safe.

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

West edge
---------

The 146 west-edge pins run from south to north: ``clk``, ``rst_n``, ``por_n``,
``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[7]``,
``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``scan_en``,
``scan_mode``, ``scan_in[0]`` to ``[31]``, ``scan_out[0]`` to ``[31]``.

Port budgets
------------

Core ports have 400 ps and the fabric port 450 ps of input and output delay, the register port
5.5 ns, all against the mean clock arrival in func and mbist. Each input is driven by a BUFx2
of the base Vt and each output carries 4 fF.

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
       restarts from beat 0 at the next rise.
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
     - Every transaction of a core completes within DRAIN_TIMEOUT cycles (4,096 by default),
       so the resume window after a reset outlasts every transaction that the reset left
       untracked.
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
