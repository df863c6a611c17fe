# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells.

![Floorplan of the closure run: macro row labelled by type, routing-only channels, cell band, south pin groups of cores 0 to 3 and the fabric, west pins, routed wires stippled](runs/layout_closure.png)

The picture is the routed layout of the first closure run (runs/closure_first.rst), drawn from
its DEF and GDS by `scripts/layout_picture.py --floorplan`. That run built the floorplan to the
detailed route at commit 809bd79 and the routed repair and final stage at commit 0f3f5bb.

## Targets and results

The RTL is frozen at commit 170e898, and the outline with it (core 401.274 x 160.38 um, die
405.594 x 164.70 um). Figures come from the runs that the Source column names. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5% OCV and
10% on the SRAMs, whose views are typical only, so every figure that touches an SRAM is an
estimate. The design is one flat level, so flat timing across a hierarchy does not apply.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | met at every corner in sign-off (flow: +4.1 ps at SS after the routed repair, -31.7 ps before it) | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Scan shift | 100 MHz | met, +716.2 ps at SS | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Hold | met at every corner | -8.8 ps at FF (14 endpoints), -7.4 ps at TT, -4.7 ps at SS on core port 3 input registers | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Port registers | within 30 ps of the mean (sign-off's bar: 50 ps) | -33.6 to +39.6 ps at SS | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb), `make check-clock-tree` |
| Clock-pin slew | at most 60 ps at typical | sign-off's clocks check passes; own check: 3 of 17,614 tree pins over 60 ps, worst 145.5 ps at the root buffer behind the `clk` port's repeaters | `make check-clock-tree` on the closure run |
| Slew and load | Liberty and SDC limits | 780 pins over the slew limit at SS and 2 over their load | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Global route | no overflow | 0 overflows after the final route | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Detailed route | no marker | router: 0 markers, 1 h 06 min at 8 threads, 28.0 GB peak; sign-off's rule check: Min_Area and Corner_Spacing markers (20,105 Min_Area on M2) | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb), runs/router_memory.rst |
| DRC, LVS | clean | DRC: 35,529 markers in four classes that stock blocks do not have (32,464 V1.M2.EN.2); 15 M2 wires missing from the GDS, which also fails LVS | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Static IR drop | at most 3% per rail | 2.19% on VDD, 2.00% on VSS (passes) | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST, all 22 macros | under 4,000 cycles, pass/fail per macro | 22 macros pass in 2,570 cycles; each planted macro fault reads FAIL for that macro alone, on the RTL and the final netlist | bench run test=bist, runs/bist_results.rst |
| Readback compare | clean service admitted, faults fence the core | met on every core, on the RTL and the final netlist | runs/readback_results.rst |
| Outline | about 2.5:1, 52% utilization | core 401.27 x 160.38 um (2.502), die 66,801.3 um2 | `make check-floorplan` |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order, in the floorplan and in the LEF abstract | `make check-floorplan`, `make check-lef-pins` |
| Vt mix | SLVT at most 35% of cells | passes | `make check-vt-mix` on the closure run |
| Scan | 32 chains of at most 600 flops | 32 chains flushed through the final netlist | `make check-scan-flush` on the closure run |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | `make check-floorplan` |
| Mutants | 85% of 30, and 70% of 20 in control | 30 of 30 and 20 of 20 with the fault-plant bench; 90% and 95% with the design's own bench | `signoff run --only mutants` |
| Coverage | 90% of lines and of branches | passes | runs/closure_first.rst (flow at 809bd79 and 0f3f5bb) |

## What is closed and what is open

The design is not signed off. signoff/pending lists every miss of the sign-off command with its
figure and cause, and the own checks that fail under keys without a colon.

Closed: the specification with the floorplan as built, the review table, the protocol and
reference models, the full-size RTL (frozen), the self-checking testbench with the BIST and
readback-compare results and a fault plant for each macro, the constraints for func, mbist and
shift, scan with 32 chains, the floorplan of the frozen outline, the power mesh with bump
sources for the IR check, the whole flow to GDS with the routed repair in the chain, the
hand-off views with their manifest, `make signoff`, and the own checks (reset simulation, scan
flush, floorplan, port-register window and clock slew, Vt mix, LEF pin order), each shown
failing on a bad input. The closure run routed with no global-route overflow and no
detailed-route marker, and its detailed route peaked at 28.0 GB against 39.1 GB before.

The closure run's whole sign-off run (commit 0f3f5bb, runs/closure_first.rst, runs/signoff.csv
written with `--record`) ends SIGNOFF FAIL: 20 checks pass, among them the IR drop, the clock
checks, every constraint check, equivalence, gate-level simulation and the mutants; drc and
lvs fail; routing, slack and electrical are open.

Open:
- DRC: 32,464 V1.M2.EN.2, 2,781 M3.S.6, 276 M2.S.6 and 8 V1.S.3 markers that stock blocks do
  not have. V1.M2.EN.2 follows the rails' cuts, whose pitch changed to 0.54 um in commit
  076925d. 15 M2 wires of the database are missing from the GDS, which also fails LVS.
- Sign-off's routing rule check finds Min_Area and Corner_Spacing markers that the detailed
  router reported as none (20,105 Min_Area on M2).
- Hold: up to 8.8 ps at FF on core port input registers. The routed repair swaps only
  threshold flavours, which does not reach paths through hold buffers that are already RVT.
- 780 pins over the slew limit at SS and 2 over their load, because the hold buffers and the
  final global route come after the slew repair.
- The port-register window (-33.6 to +39.6 ps at SS) and 3 clock pins over 60 ps at typical,
  the worst at the root buffer behind the `clk` port's repeaters.
- The detailed route peaks at 28.0 GB, above half of the machine, so two routes do not fit side
  by side.
- `LANES` is fixed at 4. Elaboration rejects any other value, so the 2-lane trial synthesis
  was not run. Only 4 lanes meet the 1,350-cycle spill.
- The three SRAM wrappers repeat about 90 lines each, and the clock-tree script repeats the
  balance script's driver lookup.
- CI takes about 30 minutes against the 20-minute aim; global placement is two thirds of the
  place step (runs/ci_time.rst).
- Release 1.0 has not been made.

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
| `make eco-repair` | Timing repair on the extracted routed database by threshold-flavour swaps, which move no cell and change no wire; part of `make route` |
| `make views` | Timing models of the final layout at the slow, typical and fast corners, one session each |
| `make handoff` | Hand-off views from the final database (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF, SDC per mode) and their manifest with sizes and checksums |
| `make bist-results`, `make readback-results` | BIST with each macro's fault plant, and each core's service with planted readback and store faults; `NETLIST=` runs them on a gate-level netlist |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/ifs.toml` and every own check with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-vt-mix`, `check-lef-pins` | The own checks one at a time; each has a `-fails` target |
| `make power-sources` | Writes the bump source points of the IR check from the grid database |

Every stage of the flow is keyed on a hash of the content of its inputs, so a stage is rebuilt
when that content changes, wherever the build folder lies. `THREADS` (default 8) sets the
thread count of every tool, and runs repeat exactly only at the same count.
