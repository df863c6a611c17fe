==================
ECO 1 (revision 1)
==================

Revision 1 adds the per-core service disable to the frozen block (interface description,
Revisions, and design specification, Functional ECO 1). The change is made on the final routed
database of release 1.4 by ``make eco1``, and signed off by ``signoff/ifs_eco1.toml``. The
frozen block keeps every stage key and view of release 1.4.

The change
==========

``eco/eco1.patch`` changes three RTL files and the bench:

- ``ifs_regs``: CORE_DISABLE at 0x12 (cleared by the record reset, that is ``por_n``), STATUS
  bit 18 REFUSED_DISABLED, ID 0x49465314;
- ``ifs_sequencer``: ``refuse_new`` and ``refuse_held`` drop a SERVICE of a disabled core where
  it would be accepted, through the masks ``cmd_now`` and ``wait_now``;
- ``ifs``: the two new connections;
- the bench: the revision-1 ID and reserved-address checks, and the new run ``test=disable``.

The gates of the change are in ``eco/eco1_logic.v``. Its stage maps them and proves the mapped
cells against that source:

.. code-block:: text

   SAT proof finished - no model found: SUCCESS!

Steps
=====

Each step is a make stage in ``build/eco1``, keyed on the content of its inputs:

#. ``src/``: the patch applied to a copy of ``rtl/``, ``tb/`` and ``design.json``.
#. ``1_synth.v``: the patched RTL through the frozen synthesis script, the reference of
   ``equiv``.
#. ``eco1_logic.json``: the change's logic, mapped and proved.
#. ``5_4_buffered.odb`` (flow/eco1_cells.tcl): fillers removed, inputs tapped, cells created
   and connected, loads moved, flops hung on clock leaves and scan chains, cells placed and
   legalized alone with every start cell locked, touched nets routed globally.
#. ``5_4_rerouted.odb``, ``5_4_cleared.odb``, ``5_4_cleared.spef``: the routed-buffer stage's
   detailed route, marker stage and extraction, unchanged.
#. ``5_5_repaired.odb`` (flow/eco1_repair.tcl): threshold swaps on the change's paths.
#. ``6_final.*`` and the hand-off: the frozen final stage and hand-off rules.

Patched RTL and bench
=====================

``signoff run signoff/ifs_eco1.toml --only lock,design,bench`` and ``--only coverage,mutants``
on the patched copy (``make eco1-source``) passed: every run of the bench, ``test=disable``
included (0.8 s, 143,000 cycles), 97.8% of lines and 96.8% of branches, and the mutants at
86.7% (all) and 95.0% (control) by the design's own bench. The run ``test=disable`` has a
directed check for each outcome of the interface description's "Service of a disabled core"
and for each reset on CORE_DISABLE; tb/README.rst of the patched copy lists them. It failed on
each of 11 mutated copies of the revision-1 RTL, among them a refusal left out, CORE_DISABLE
cleared by ``rst_n`` and a write in IDLE that does not land. Not checked by the bench: the
three-cycle bound of REFUSED_DISABLED (the ports only show that a read after the acknowledge
sees it), a CORE_DISABLE write caught by a reset, and bit 18 across ``rst_n``.

One mutant survives with the plant runs as well: ``if (do_cancel && wait_now)`` stuck at 0 in
the logic of ``u_sequencer.commit_sig_we``, in a line that the patch changed. It writes
``commit_sig`` into ``rec_sig_q`` when a CANCEL is taken in the cycle in which the resume
window ends with a SERVICE held. ``rec_sig_q`` is read only at the end of READBACK, and every
service writes it at its acceptance and at the end of TEST before that, so the extra write
reaches no output and no test can catch it. It is listed here rather than answered by a test.

Trials
======

Four trial builds in a scratch folder, each through the repair stage, set the placement. The
setup figures are the flow's own at SS, in func, before any swap:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Trial
     - Placement
     - Worst setup
   * - 1
     - Logic between its pins; the access strobe (D of ``u_regs.acc_done``) loaded directly
     - -455.9 ps, the strobe at 44 fF and 367 ps of slew
   * - 2
     - Inputs at their buffered copies, long nets buffered, the strobe's pins weighted
     - -318.4 ps; the existing register writes -99 ps
   * - 3
     - One tap on the strobe beside its driver, flops at the register file
     - -347.1 ps: the mapped logic met the strobe early and spread it west
   * - 4
     - Every input tapped, the strobe cut to the last gate in the source
     - -22.1 ps, 2 endpoints (``acc_rdata`` 1 and 2)

The existing register writes failed in trial 2 because the ECO's gates, placed up to 80 um
from the address flops, loaded their outputs with 18.3 fF where the frozen netlist had 2.1 fF.
The repair of trial 4 swapped 8 cells (4 of the change, 4 on paths through touched nets), and
setup read +10.3 ps in the final stage.

The trial route (17 min 47 s at 8 threads, 15.99 GB peak):

.. code-block:: text

   reroute: the wires of 17 nets that end on a pin at a gcell line taken off
   [INFO DRT-0199]   Number of violations = 1767.
   [INFO DRT-0199]   Number of violations = 119.
   [INFO DRT-0199]   Number of violations = 78.
   [INFO DRT-0199]   Number of violations = 0.
   clear: 0 markers after the routed-buffer route

No session stopped on a pin without an access point (DRT-1231). Sign-off's ``frozen`` on trial 4
read ``cells_added`` 119, ``cells_removed`` 0, ``cells_resized`` 4, ``cells_moved`` 0 and
``nets_rerouted`` 211, and failed only on the five new clock sinks, which
``signoff/ifs_eco1.toml`` now excepts.

The ECO build
=============

``make signoff THREADS=8`` in a clean clone of 5ee7d55 (its ECO stages built at 939fdc5, which
differs only in scripts that no ECO stage reads), on a copy of the frozen build folder of
release 1.4, reused every stage of the frozen block by its key and built the ECO. The cells
stage, the detailed route and the marker stage printed:

.. code-block:: text

   eco1: 5 flops and 68 logic cells created
   eco1: 2763 port registers
   eco1: largest legalization move 2.31 um of 163 cells
   eco1: 204 nets touched, 163 cells added
   reroute: the wires of 17 nets that end on a pin at a gcell line taken off
   [INFO DRT-0199]   Number of violations = 1830.
   [INFO DRT-0199]   Number of violations = 184.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:59:26, elapsed time = 00:16:02, memory = 13799.62 (MB), peak = 14904.77 (MB)
   clear: 0 markers after the routed-buffer route

The route ran in one session (no DRT-1231 stop). The five flops hang on the leaf of
``u_regs.acc_done`` (ungated ``clk``, no port register) and join scan chain 24 behind
``u_regs.acc_done``, which so holds 479 flops. The repair swapped 10 cells, 4 of the change and
6 on paths through touched nets, all on the read data and write paths of the register file:

.. code-block:: text

   timing eco1_before func   slow  setup WNS    -25.8 TNS      -38.0  hold WNS     16.8 TNS        0.0 ps
   eco1: 10 swaps
   timing eco1_after func   slow  setup WNS     10.7 TNS        0.0  hold WNS     16.8 TNS        0.0 ps

The final stage's own figures against the frozen block's (flow timing, extracted):

.. code-block:: text

   timing final    func   slow  setup WNS     10.7 TNS        0.0  hold WNS     16.8 TNS        0.0 ps
   timing final    func   fast  setup WNS    179.1 TNS        0.0  hold WNS      6.9 TNS        0.0 ps
   clock final clk slow: mean arrival 516.8 ps over 14671 registers, span 61.7 ps; 2763 port registers from -23.8 to +23.8 ps
   clock final clk fast: mean arrival 315.1 ps over 14671 registers, span 37.4 ps; 2763 port registers from -14.7 to +16.8 ps
   frozen: ... 14666 registers, span 61.5 ps; 2763 port registers from -23.6 to +23.8 ps (SS)

Sign-off
========

``scripts/signoff.sh`` ran the two configurations side by side, 4 threads each, from 05:03 UTC:

.. code-block:: text

   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both compared the lock. ``ifs`` was held to release 1.3's rows of runs/signoff.csv (18 of 18).
``ifs_eco1`` had no rows, so this first run wrote its 16 with ``--record`` (they are
committed), and the release runs will be held to them. ``frozen`` passed with the five new
clock sinks excepted:

.. code-block:: text

   cells_added 163, cells_removed 0, cells_resized 6, cells_moved 0, nets_rerouted 277

The goals hold ``cells_added`` at 163 and ``nets_rerouted`` at 280. ``equiv`` proved the ECO
netlist against the synthesis of the patched RTL, ``rtl`` against the patched RTL, and
``crossings`` passed with the block's crossing list. The mutants' one survivor is the one
above.

Before and after
================

Frozen block from this run's ``ifs`` sign-off, ECO from ``ifs_eco1``; the window and clock slew
from ``make check-clock-tree`` (the frozen block's are release 1.3's, whose layout it keeps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (frozen)
     - ECO 1
   * - Setup slack, func and mbist at SS
     - +24.5 ps
     - +10.7 ps
   * - Setup slack, shift at SS
     - +683.5 ps
     - +683.8 ps
   * - Hold slack, worst (FF)
     - +6.9 ps
     - +6.9 ps
   * - Port-register window at SS / TT / FF
     - -23.6 to +23.8 / -17.9 to +19.0 / -14.6 to +16.8 ps
     - -23.8 to +23.8 / -18.0 to +19.0 / -14.7 to +16.8 ps
   * - Sign-off port skew
     - 28.8 ps
     - 28.8 ps
   * - Worst clock-network pin slew at TT
     - 40.4 ps
     - 40.4 ps
   * - Skew of ``clk`` at SS
     - 61.5 ps
     - 61.7 ps
   * - Power (workload)
     - 189.88 mW
     - 189.90 mW
   * - Static IR drop, VDD
     - 2.19%
     - 2.19%
   * - Placed cells
     - 86,560
     - 86,723
   * - Registers
     - 14,752
     - 14,757
   * - Cell area
     - 12,317.4 um2
     - 12,336.6 um2
   * - Wire
     - 1.408e6 um
     - 1.414e6 um
   * - SLVT share
     - 9.4% of 86,560
     - 9.4% of 86,723 (8,127)
   * - Worst slew at SS (limit 320 ps)
     - 304.0 ps
     - 316.9 ps

The worst slew is at the D pin of ``g_core[1].u_core.test_out[20]`` in both. That net's
routing is the same in the two DEFs and its driver and the driver's input slews are the same,
but its extracted capacitance rose from 30.4 to 31.8 fF. The net runs from x = 181 to 269 um,
into the area of the ECO's cells, and 21 of the nets that the ECO added or routed again have a
segment on the same layer within 0.3 um of it (a comparison of the two DEFs' routes). The
repair stage swaps for setup and hold only and does not watch slew, so this margin of 3 ps is
left as it is.

The ECO's own checks, run on its final database in the same clone beside the sign-off command,
one ``make`` target at a time with the variables that ``scripts/signoff.sh`` passes, passed 10
of 10: the floorplan check of a final database and its failing case, the four-state reset
simulation of the patched RTL, the scan flush with the ECO's chain report and its failure on
the lengthened chain 24 with the frozen report, the clock tree, the Vt mix, the LEF pin
order, the timing models' boundary check, and the proof's failing case.

The ``make signoff`` of release 1.5 at 1bab6e5 (runs/release_1.5.rst) ran every step of ``make signoff`` on the
same stages and passed all 34. It added what this record's run had not reached: the BIST and
readback results on the ECO netlist (runs/eco1_bist_results.csv and
runs/eco1_readback_results.csv, equal to the frozen netlist's rows but for the commit and
netlist), the clock-net lengths, and ``signoff run --release`` of both configurations, each
SIGNOFF PASS.

Layout
======

``runs/layout_eco1.png`` is the final layout of the ECO with its 163 added cells ringed,
drawn by ``make eco1-picture`` (``scripts/layout_picture.py --floorplan --mark``) from the
ECO's DEF and GDS of the release run. The added cells are the components of the ECO's DEF that
the frozen DEF lacks, fillers aside. The five flops and 25 of the change's 68 gates sit
between x = 250 and 300 um, beside ``u_regs.acc_done``. West of them lie the taps that stand
beside their drivers (17 of the 32 west of x = 100 um), the rest of the gates, and the
repeater chains that join them.
