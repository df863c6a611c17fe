First clock trees of the full design
====================================

The clock tree stage starts from the placed database (func and mbist +8.3 ps at the slow
corner). It detaches the 22 macro clock pins, builds the trees of ``clk`` and ``reg_clk`` from
BUFx12 of the base Vt with clock wires estimated on M5, hangs the macros on the register tree,
reads the constraints again with the tree built, and repairs setup and then hold with both
corners loaded and a 10 ps hold margin. Figures are from placement parasitics.

Dummy loads
-----------

The first run stopped inside the tree builder:

.. code-block:: text

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

The cell is in the LVT LEF, so the builder's lookup fails for another reason. The stage now
builds the tree with ``-dont_use_dummy_load``.

Macro clock slew
----------------

A macro clock pin loads 25 fF, and the north macro of each stacked pair has its pin about
42 um into the band. Hung directly on the nearest leaf net, the signature memory's pin read
132 ps of slew. Each macro now has a BUFx12 of its own, driven from the net above the nearest
leaf and placed under the macro's pin. That brought the worst pin to 99 ps at the slow corner,
which is still over the 60 ps that the specification allows at typical (see below).

Clock gate branches and hold
----------------------------

With the tree as built, hold repair stopped at the buffer limit:

.. code-block:: text

    [INFO RSZ-0046] Found 7581 endpoints with hold violations.
        final |       0 |   13116 |            0 |    +2.8% | -21.345 | -1118.147 | u_datapath.beat_q[18]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 13116 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Nearly all of the endpoints were SI pins. A chain link is a plain QN to SI wire, which holds
only while the two flops are clocked within about 15 ps of each other at the fast corner.
The worst link ran from core port 3's spill register to a datapath register, with the capture
clock 73 ps late. Grouping the register arrivals by clock gate showed why (slow corner, offset
from the mean arrival of all 14,666 ``clk`` registers):

======================================  ==========  ==============  =============
branch                                  registers   offset range    mean offset
======================================  ==========  ==============  =============
ungated registers                       10,540      -12.8 / +16.7   near 0
core port 0 data gate                   512         -64.9 / -17.9   -33.0
core port 3 data gate                   512         -52.5 / -10.2   -26.5
core ports 1 and 2 data gates           1,024       -7.8 / +5.0     -1.3
bank read gates and tag read gate       1,568       -33.7 / +53.6   +7.1
======================================  ==========  ==============  =============

The tree builder balances each gate's branch against the ungated tree only roughly. The two
early core port branches also put 2,048 port registers outside the 30 ps window. The stage now
measures each gated branch after the tree is built and puts delay buffers (BUFx2, about 18 ps
each) in front of the gate's clock pin, in two rounds, and hold repair may use up to 40% more
buffers.

=====================================  ======================  ======================
func, after hold repair                first tree              branches balanced
=====================================  ======================  ======================
port registers, slow corner            -64.9 to +31.2 ps       -30.0 to +25.6 ps
port registers, fast corner            -47.0 to +18.4 ps       -27.5 to +21.6 ps
span of all clk registers, slow        118.5 ps                76.8 ps
hold endpoints before repair           7,581                   7,664
hold buffers                           13,116 (stopped)        14,778
setup WNS, slow                        not reached             +3.0 ps
hold WNS, fast                         -21.3 ps                -4.4 ps
=====================================  ======================  ======================

The late branches (bank 3 read gate +42 ps, tag read gate +48 ps) cannot be moved by delay
buffers. They take part in no port register window but cost hold buffers on the chain links
into them.

Test controls and the BIST mode
-------------------------------

After the tree, ``scan_en`` still went from its pin straight to 14,762 SE pins, and
``scan_mode`` to 12 pins. Both are held by case analysis in every mode, so ``buffer_ports`` and
``repair_design`` at placement passed them over. Mbist was also not covered by the func hold
repair:

.. code-block:: text

    timing cts      mbist  fast  setup WNS    239.9 TNS        0.0  hold WNS    -40.8 TNS    -2001.9 ps

A stage after the tree (``post_cts.tcl``) lifts the case analysis, buffers the two ports and
lets ``repair_design`` build the enable's fanout tree, then reads the mbist constraints and
repairs hold there. A first try with a design fanout limit of 32 also split 250 datapath nets,
and mbist setup fell to -285 ps:

.. code-block:: text

    [INFO RSZ-0035] Found 250 fanout violations.
    [INFO RSZ-0038] Inserted 942 buffers in 252 nets.
    timing post_cts_before mbist  slow  setup WNS   -285.4 TNS   -38054.6  hold WNS     -6.1 TNS      -10.2 ps

The limit is now 150, above the largest data net (141 loads).

With the enable tree (368 buffers in 3 nets, 112 cells resized) and 646 mbist hold buffers,
every mode met setup and hold on placement parasitics, each timed in a session of its own:

=======  ======  =============  =============
mode     corner  setup WNS (ps)  hold WNS (ps)
=======  ======  =============  =============
func     slow    +1.6           +12.3
func     fast    +239.8         +7.3
mbist    slow    +1.6           +12.3
mbist    fast    +239.8         +8.8
shift    slow    +57.2          +10.9
shift    fast    +422.5         +7.3
=======  ======  =============  =============

The clock-pin slew was measured over both corners only (typical views are not loaded), and the
window and slew figures above rest on the M5 estimate of the clock wires. Global routing showed
that neither holds on routed parasitics (see the global route run record).
