First synthesis of the full RTL
===============================

The complete RTL (LANES = 4) was synthesized with ``make synth``: Yosys reads the
SystemVerilog with read_slang, keeps the eight units as modules until mapping, maps the
registers to the LVT DFFHQN flops and the logic with ABC's speed script over the LVT, RVT
and SLVT libraries at a 1,000 ps target, and then flattens. The scan stage replaces every
DFFHQN by the SDFH of the same drive.

Cells and area by unit
----------------------

Cells and area are Yosys's figures before the scan swap. Flops are counted by name in the
flattened netlist.

==================  ======  ==========  ======
unit                cells   area (um2)  flops
==================  ======  ==========  ======
core port (each)     1,866         292     672
datapath            24,052       3,310   4,345
pattern engine       9,520       1,180   1,492
save store           8,928       1,480   3,491
registers            1,992         236     273
sequencer            1,446         179     222
register bridge        659          92     166
memory BIST            255          34      55
reset synchronizers      6           1       6
total               54,399       7,690  12,738
==================  ======  ==========  ======

The Vt mix is 25.1% LVT, 60.1% RVT and 14.7% SLVT of the 54,397 mapped cells, against the
specification's ceiling of 35% SLVT. The scan swap adds 929 um2 (12,738 flops from DFFHQNx1 at
0.292 um2 to SDFHx1 at 0.365 um2), for 8,623 um2 of standard cells.

Registers kept apart
--------------------

A trial run with Yosys's stock ``synth`` merged registers with equal inputs. Of the 22 SRAM
wrappers' select registers only two survived (one per unit), and the same happened to the BIST
command stations, so that one flop would have driven the macro port muxes across the whole
macro row. The constraints name each wrapper's ``sel_q`` for case analysis, and these names
vanished. The generic steps now run with ``opt -keepdc``, which keeps registers without an
initial value apart. All 22 ``sel_q`` registers are present in the netlist.

Outline
-------

At 52% utilization the 8,623 um2 of cells and 23,525 um2 of macros need 61,820 um2 of core,
which at 2.5:1 is 393.12 x 157.14 um (the plan's estimate of 383 x 153 um assumed 7,000 um2 of
cells). The macro row is 365.2 um wide with nine 9-um channels, so 13.9 um is left at each end,
where rows beside the macro row take the register bridge and the pattern engine's logic.

Current RTL
-----------

With the tap-matrix CRC and the other RTL changes since, synthesis gives 55,434 cells and
8,210 um2 (datapath 24,884 cells), 14,752 flops and 16.9% SLVT (12.9% after placement). The scan
netlist has 9,290 um2 of cells, so the outline is 397.17 x 158.76 um.

Lane count
----------

The count was taken at ``LANES`` = 4, the only value the RTL elaborates. With 55,434 cells it
is 11% over the planned 50,000 and well inside the ceiling of 100,000, so the count gives no
reason to go below four lanes, and only four lanes meet the 1,350-cycle spill (the workload
run measures 1,282). A 2-lane build was not synthesized, because the datapath has no 2-lane
mode. Its saving would be at most two encoders, two decoders and half of the center read
registers, about a tenth of the datapath.
