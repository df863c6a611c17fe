First power grid
================

The grid stage builds the supply network of the floorplan in one pdngen run:

========================  ======================================================
layer                     use
========================  ======================================================
M1, M2                    rails on every row (followpins), 0.018 um
M9                        vertical straps over the whole core, 1.6 um, VDD and VSS alternating every 3.2 um (50% of the layer)
M8                        horizontal straps over each macro, 1.6 um, alternating every 3.2 um
M2 to M9                  via stacks at every rail and strap crossing, at most two cuts wide
M4 to M8                  via stacks from each macro's supply lines, at most two cuts wide
========================  ======================================================

Signals keep M1 to M7. The M9 pitch is set so that even the 8.36-um fakeram7_256x32 is crossed by
at least one VDD and one VSS strap, and M8 and M9 carry nothing but supply, so their density
costs no routing. The stacks are capped at two cuts so that each one takes only a few M3 to M7
tracks. Cuts are spaced 0.114 um apart, the V8 pitch that the closing notes give for ASAP7.

Result on the full design (393 x 157 um core):

.. code-block:: text

   VDD vias 64363 M9-STRIPE 61 M8-STRIPE 230 M2-FOLLOWPIN 449 M1-FOLLOWPIN 449
   VSS vias 65859 M9-STRIPE 62 M8-STRIPE 235 M2-FOLLOWPIN 450 M1-FOLLOWPIN 450
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The stacks leave landing pads (DRCFILL) on M5, M6 and M8, which the floorplan check counts as
parts of the stacks, not as straps.

Not checked yet: static IR drop (the bump sources are not placed yet), the DRC deck on the
via arrays, and whether two-cut stacks carry the macro row's 2.8 W/mm2 within the 3% budget.
