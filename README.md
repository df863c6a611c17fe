# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells.

![Placed layout: macro row in the north band, datapath (red), save-store stations (blue), core ports (green), pattern engine (orange), sequencer and registers (purple)](runs/layout_placed.png)

The picture is the placed design of commit d1973e2, drawn by `scripts/picture.py` from a
dump made by `scripts/placement_dump.tcl`.

## Targets and results

Figures come from commit d1973e2 unless a row says otherwise. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 30 ps setup uncertainty, placement
parasitics and ideal clocks, so it is an estimate until the clock tree and routing exist.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | +8.3 ps, TNS 0 (placed) | `make place`, runs/place_first.rst |
| Scan shift | 100 MHz | +32.6 ps against a 1,000 ps bound on the reset bypass (placed) | `make place` |
| Hold | met at FF and SS | +7.3 ps after the clock tree (placement parasitics), -52.0 ps at FF and -56.8 ps at SS after global route | runs/cts_first.rst, runs/route_first.rst |
| Clock and port skew | port registers within 30 ps of the mean | -30.0 to +25.6 ps after the tree, -40.9 to +74.8 ps on global-route parasitics | runs/cts_first.rst |
| Global route | no overflow | 0 overflow, M4 at 52% | runs/route_first.rst |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST, all 22 macros | under 4,000 cycles, pass/fail per macro | 2,570 cycles, 22 macros pass | bench run test=bist |
| Cells | about 50,000 planned, 100,000 ceiling | 55,434 after synthesis, 64,186 placed with taps | runs/synth_first.rst |
| Outline | about 2.5:1, 52% utilization | core 397.17 x 158.76 um (2.502), 53.1% placed | `make check-floorplan` |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order | `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 12.9% SLVT placed | runs/synth_first.rst |
| Scan | 32 chains of at most 600 flops | 32 chains, 86 to 474 flops | `make check-floorplan` |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow, not routed yet | |
| Static IR drop | at most 3% per rail | not run yet | |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and of branches | 97.8% of lines, 96.7% of branches | `signoff run --only coverage` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst), the review
table (doc/design_review.rst), the Murphi protocol models and the Python reference model, the
full-size RTL with all 22 macros behind their wrappers, the self-checking testbench (ten
runs, all passing), the constraints for func, mbist and shift, and the flow through detailed
placement with scan flops, 32 stitched chains, the floorplan, pins and the M8/M9 power mesh.
`signoff run signoff/ifs.toml --only lock,design,bench,coverage,mutants` passes, the early check on
the placed database passes, and so do the project's own four-state reset simulation and scan
flush through all 32 chains (runs/own_checks.rst). A CI run from a clean clone takes 28 to
34 minutes.

Open:
- Detailed routing, GDS and the whole sign-off run. The clock tree and global route stages
  exist (`make cts route gds`), but detailed routing has not finished once, so the design is
  not signed off.
- Hold after global route (-57 ps), the port-register window on routed parasitics, and the
  clock-pin slew at the signature memory (115 ps at the slow corner).
- Gate-level simulation passed 40 of 40 runs on the synthesized netlist and 39 of 40 on the
  placed one. The miss was a precondition of the bench, since fixed, and the check was not
  run again (runs/gatesim_first.rst).
- Static IR drop. The bump sources for the drop analysis are not placed yet.
- RTL freeze. The RTL is not frozen, and the outline still follows the synthesized area.
  Coverage already runs in CI.
- The hand-off views (LEF, Liberty, netlist, SPEF, SDC).
- `LANES` is fixed at 4. Elaboration rejects any other value, so the 2-lane trial synthesis
  was not run. Only 4 lanes meet the 1,350-cycle spill, and the 4-lane count (55,434 cells)
  is the nearest to the planned 50,000.
- Four mutants survive. Two cannot be seen at the ports (a bank address bit inverted on every
  access, and a syndrome comparator that no legal injection reaches). Two need a failing
  macro (the BIST_FAIL register read and one wrapper's select register).

## Using the repository

The tools must be installed on the machine: `signoff` (the sign-off command, required for
every check), Yosys with read_slang, OpenROAD, Verilator 5, Python 3, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs `rumur` (Debian package).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Reference model self-test, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` on the placed database, the floorplan check, the four-state reset simulation and the scan flush, each own check also on its failing case |
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make model` | Runs the Murphi protocol models |
| `make model-test` | Runs the reference model's self-test |
| `make synth`, `make floorplan`, `make place` | Flow stages through placement, each saved under build/flow |
| `make cts`, `make route`, `make gds` | Clock tree, global and detailed routing, final database with GDS, abstract, SPEF and SDC by mode |
| `make views` | Timing models of the final layout at the slow, typical and fast corners, one session each |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/ifs.toml` and every own check with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-vt-mix` | The own checks one at a time; each has a `-fails` target |
| `make power-sources` | Writes the bump source points of the IR check from the grid database |

Every stage of the flow is keyed on a hash of the content of its inputs, so a stage is rebuilt
when that content changes, wherever the build folder lies. `THREADS` (default 8) sets the
thread count of every tool, and runs repeat exactly only at the same count.
