# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells.

![Routed layout of the first clean-clone make signoff, signal metals M2 to M7: macro row in the north band, standard cells in the south band](runs/layout_routed.png)

The picture is the routed layout of the first clean-clone `make signoff`
(runs/make_signoff_first.rst), drawn from its GDS by `scripts/layout_picture.py`. That run
used commit b1bb77b, whose flow equals that of commit 6476912.

## Targets and results

The RTL is frozen at commit 170e898, and the outline with it (core 401.274 x 160.38 um, die
405.594 x 164.70 um). Figures come from the runs that the Source column names. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5% OCV and
10% on the SRAMs, whose views are typical only, so every figure that touches an SRAM is an
estimate. The design is one flat level, so flat timing across a hierarchy does not apply.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | -103.8 ps at SS on extracted wires (reset synchronizer fan-out), -5.6 ps on global routes | runs/make_signoff_first.rst (b1bb77b) |
| Scan shift | 100 MHz | -40.9 ps at SS on the 1,000 ps bound of the reset bypass from `por_n` | runs/make_signoff_first.rst (b1bb77b) |
| Hold | met at every corner | -25.2 ps at FF (366 endpoints), -14.3 ps at TT, -14.1 ps at SS | runs/make_signoff_first.rst (b1bb77b) |
| Port registers | within 30 ps of the mean (sign-off's bar: 50 ps) | -31.9 to +64.4 ps at SS | runs/make_signoff_first.rst (b1bb77b) |
| Clock-pin slew | at most 60 ps at typical | 124.7 ps at 6 of 14,752 register clock pins; 174 tree pins over 60 ps in the own check, worst 187.6 ps | runs/make_signoff_first.rst (b1bb77b) |
| Slew and load | Liberty and SDC limits | 2,903 pins over 320 ps at SS, worst 0.70 ns; 8 pins over their load | runs/make_signoff_first.rst (b1bb77b) |
| Global route | no overflow | 11 overflows (M6 7, M2 2, M4 2) | runs/make_signoff_first.rst (b1bb77b) |
| Detailed route, DRC, LVS | clean | 4 M4 spacing markers at stacked macro pairs; DRC (140 of 697 windows) and LVS clean | runs/make_signoff_first.rst (b1bb77b) |
| Static IR drop | at most 3% per rail | 11.5% VDD, 25.3% VSS with the grid of b1bb77b; 2.14% on each rail with the grid of ecfbb05 on the trial layout | runs/make_signoff_first.rst (b1bb77b), runs/ir_grid.rst (ecfbb05) |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST, all 22 macros | under 4,000 cycles, pass/fail per macro | 2,570 cycles, 22 macros pass | bench run test=bist |
| Cells | about 50,000 planned, 100,000 ceiling | 55,412 after synthesis, 84,461 placed after repair and the tree | sign-off size check, `make check-vt-mix` (b1bb77b) |
| Outline | about 2.5:1, 52% utilization | core 401.27 x 160.38 um (2.502), 52.6% placed; die 66,801.3 um2 | `make check-floorplan` (b1bb77b) |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order | `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 9.6% SLVT | `make check-vt-mix` (b1bb77b) |
| Scan | 32 chains of at most 600 flops | 32 chains, 86 to 474 flops, flushed through the final netlist | `make check-floorplan`, `make check-scan-flush` (b1bb77b) |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | `make check-floorplan` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and of branches | 97.8% of lines, 96.7% of branches | `signoff run --only coverage`, in CI |

## What is closed and what is open

The design is not signed off. signoff/pending lists every miss of the sign-off command with its
figure and cause, and the own checks that fail under keys without a colon.

Closed: the specification, the review table, the protocol and reference models, the full-size
RTL (frozen), the self-checking testbench, the constraints for func, mbist and shift, scan with
32 chains, the floorplan of the frozen outline, the power mesh with bump sources for the IR
check, the whole flow to GDS, abstract, SPEF, SDC and timing models, `make signoff`, and the own
checks (reset simulation, scan flush, floorplan, port-register window and clock slew, Vt mix),
each shown failing on a bad input. One `make signoff` has run to the end from a clean clone
(runs/make_signoff_first.rst). In its whole sign-off run, 20 checks passed, among them
equivalence, the RTL match, gate-level simulation, crossings, the power grid, every constraint
check and the mutants; DRC and LVS found nothing, and runs/signoff.csv holds its figures.

Open:
- Timing on extracted wires of that run: setup -103.8 ps (reset synchronizer fan-out),
  shift -40.9 ps (reset bypass), hold -25.2 ps at FF. `make eco-repair` brings every mode to
  setup +0.1 ps and hold +5.0 ps on that database with 181 resized cells and 852 hold buffers,
  but the detailed route of its result needs more than the machine's 48 GB (runs/eco_trial.rst).
- 2,903 pins over the slew limit and 8 over their load, because no slew repair ran after
  global routing. The global-route stage now runs one (254 nets buffered in a trial), but no
  run of that stage has reached its end with it.
- The port-register window (-31.9 to +64.4 ps) and the clock slew inside core port 3's gated
  branch (187.6 ps at typical), whose upper nets span over 100 um.
- 11 global-route overflows, and 4 detailed-route markers where stacked macros' pin rows face
  each other.
- IR drop: 11.5% and 25.3% in that run. The cause is found and the grid is changed (commit
  ecfbb05, 2.14% on each rail on the trial layout), but no routed layout of the frozen outline
  has the new grid yet, and its via arrays have not been through DRC.
- `LANES` is fixed at 4. Elaboration rejects any other value, so the 2-lane trial synthesis
  was not run. Only 4 lanes meet the 1,350-cycle spill.
- Four mutants survive. Two cannot be seen at the ports (a bank address bit inverted on every
  access, and a syndrome comparator that no legal injection reaches). Two need a failing
  macro (the BIST_FAIL register read and one wrapper's select register).
- The three SRAM wrappers repeat about 90 lines each.
- CI takes about 30 minutes against the 20-minute aim; placement is most of it.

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
| `make eco-repair` | Timing repair on the routed database, up to the global route of the changed nets; its detailed route does not fit in 48 GB yet (runs/eco_trial.rst) |
| `make views` | Timing models of the final layout at the slow, typical and fast corners, one session each |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/ifs.toml` and every own check with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-vt-mix` | The own checks one at a time; each has a `-fails` target |
| `make power-sources` | Writes the bump source points of the IR check from the grid database |

Every stage of the flow is keyed on a hash of the content of its inputs, so a stage is rebuilt
when that content changes, wherever the build folder lies. `THREADS` (default 8) sets the
thread count of every tool, and runs repeat exactly only at the same count.
