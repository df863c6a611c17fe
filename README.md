# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells.

![Routed trial layout, signal metals M2 to M7: macro row in the north band with wires over the macros, standard cells in the south band](runs/layout_routed_trial.png)

The picture is the trial layout of runs/signoff_trial.rst (two rounds of detailed routing, not
finished), drawn from its GDS by `scripts/layout_picture.py`. The trial layout's figures come
from the global route of commit 113e6b8 and the final stage and sign-off configuration of
commit 8aa098a.

## Targets and results

The RTL is frozen at commit 170e898, and the outline with it (core 401.274 x 160.38 um, die
405.594 x 164.70 um). Figures come from the runs that the Source column names. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5% OCV and
10% on the SRAMs, whose views are typical only, so every figure that touches an SRAM is an
estimate. The design is one flat level, so flat timing across a hierarchy does not apply.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | +0.4 ps placed (frozen outline); -116.6 ps on the trial layout, extracted | clean-clone placement at commit 47efa2a, runs/signoff_trial.rst |
| Scan shift | 100 MHz | -29.9 ps on the trial layout, on the 1,000 ps bound of the reset bypass | runs/signoff_trial.rst |
| Hold | met at FF and SS | -51.3 ps at FF on the trial layout; +10.0 ps on global routes after repair in the balance trial | runs/signoff_trial.rst, runs/route_trial.rst |
| Port registers | within 30 ps of the mean (sign-off's bar: 50 ps) | -46.6 to +75.0 ps on the trial layout; -17.2 to +29.4 ps on global routes after the balance | runs/signoff_trial.rst, runs/route_trial.rst |
| Clock-pin slew | at most 60 ps at typical | sign-off's clock check passed it on the trial layout; 127 tree pins over 60 ps in the own check, worst 172 ps | runs/signoff_trial.rst |
| Global route | no overflow | 0 overflow on the first outline at 62% placement density; 3,484 overflows on the frozen outline at 50%, so 62% is back | runs/route_first.rst, runs/make_signoff_first.rst |
| Detailed route, DRC, LVS | clean | not finished: 9,326 markers after two rounds of the trial | runs/route_trial.rst |
| Static IR drop | at most 3% per rail | 27.1% VDD, 17.1% VSS at single macros; the standard cells drop up to 8.1% | runs/signoff_trial.rst |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST, all 22 macros | under 4,000 cycles, pass/fail per macro | 2,570 cycles, 22 macros pass | bench run test=bist |
| Cells | about 50,000 planned, 100,000 ceiling | 55,412 after synthesis | sign-off size check |
| Outline | about 2.5:1, 52% utilization | core 401.27 x 160.38 um (2.502), 52.6% placed | `make check-floorplan` on the clean-clone placement of commit 47efa2a |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order | `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 10.2% SLVT | `make check-vt-mix` on the trial layout |
| Scan | 32 chains of at most 600 flops | 32 chains, 86 to 474 flops, flushed through the final netlist | `make check-floorplan`, `make check-scan-flush` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | `make check-floorplan` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and of branches | 97.8% of lines, 96.7% of branches | `signoff run --only coverage`, in CI |

## What is closed and what is open

The design is not signed off. signoff/pending lists every miss of the sign-off command with its
figure and cause, and the own checks that fail under keys without a colon.

Closed: the specification, the review table, the protocol and reference models, the full-size
RTL (frozen), the self-checking testbench, the constraints for func, mbist and shift, scan with
32 chains, the floorplan of the frozen outline, the power mesh with bump sources for the IR
check, the flow through the clock tree, the global-route stage with hold repair and the
port-window balance, the detailed-route, fill and final stages with GDS, abstract, SPEF, SDC
and timing models, `make signoff`, and the own checks (reset simulation, scan flush, floorplan,
port-register window and clock slew, Vt mix), each shown failing on a bad input. In a whole
sign-off run on the trial layout, 20 checks passed, among them equivalence, the RTL match,
gate-level simulation, the power grid and every constraint check.

Open:
- No `make signoff` has run to the end from a clean checkout (runs/make_signoff_first.rst).
  The clean-clone run placed the frozen outline at a density of 50%, and its global route kept
  3,484 overflows over the datapath, so the placement is back at 62% with the legalizer's
  padding kept. The run restarted on that commit had not reached detailed routing when the
  session ended. Detailed routing has not been finished on any layout, so routing, DRC and LVS
  are open, and runs/signoff.csv is not written yet.
- Timing on extracted wires: the reset synchronizer's fan-out to 440 registers (-116.6 ps), the
  reset bypass in shift (-29.9 ps) and hold at FF on the trial layout. A repair stage on the
  routed database was tried and taken out (the resizer crashed without global routes loaded, and
  stopped on stale guides with them).
- The port-register window (75 ps on the trial layout) and the slew inside core ports 0 and 3's
  gated clock branches, whose registers spread over 300 um.
- IR drop at single macros, cause not yet found (runs/signoff_trial.rst).
- `LANES` is fixed at 4. Elaboration rejects any other value, so the 2-lane trial synthesis
  was not run. Only 4 lanes meet the 1,350-cycle spill.
- Four mutants survive. Two cannot be seen at the ports (a bank address bit inverted on every
  access, and a syndrome comparator that no legal injection reaches). Two need a failing
  macro (the BIST_FAIL register read and one wrapper's select register).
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
| `make views` | Timing models of the final layout at the slow, typical and fast corners, one session each |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/ifs.toml` and every own check with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-vt-mix` | The own checks one at a time; each has a `-fails` target |
| `make power-sources` | Writes the bump source points of the IR check from the grid database |

Every stage of the flow is keyed on a hash of the content of its inputs, so a stage is rebuilt
when that content changes, wherever the build folder lies. `THREADS` (default 8) sets the
thread count of every tool, and runs repeat exactly only at the same count.
