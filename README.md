# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells.

![Floorplan of the closure layout: macro row labelled by type, routing-only channels, cell band, south pin groups of cores 0 to 3 and the fabric, west pins, routed wires stippled](runs/layout_closure.png)

**Release 1.2 is commit 33037d2 (tag `v1.2`). The sign-off command passes on it, but the
design is not signed off against the specification: one own check, the clock slew at typical,
fails on 1 pin.** A `make signoff` in a clean checkout of 33037d2 (the fourth closure run,
runs/closure_fourth.rst) built every stage from the routed buffers on, ended SIGNOFF PASS and
wrote runs/signoff.csv with `--record`; a `signoff run --release` in a second clean checkout of
33037d2 ended SIGNOFF PASS too, with the lock compared (runs/release_1.2.rst, which lists the
views and their checksums). Its build folder held the stages through the routed, filled
database of the second closure run (runs/closure_second.rst) under their content keys. The own
check of the clock slew at typical (check-clock-tree) fails with 1 of 17,604 clock-network pins
over 60 ps, an SRAM clock pin at 62.7 ps, and stays in signoff/pending. The figures below come
from that run ("fourth closure run" in the Source column) unless the column names another
source. The picture is that run's layout, drawn from its DEF and GDS by
`scripts/layout_picture.py --floorplan`.

The flow at the head of main builds the clock tree anew by rules on queried objects (design
specification, Clock tree slew and Macro row): every clock net on M6 and M7, a rule of 0.072-um
spacing on the long nets above the leaves, a clock row in the channel beside each raised SRAM
clock pin with its driver fixed on it, tree nets split by load, repeaters only between the
clock ports and their roots, hold repaired before the detailed route, a stage that routes again
the nets of markers at a macro edge, and no named net or cell in the settings. Its first full
build, the sixth closure run (runs/closure_sixth.rst, commit 347a0c9), met the clock slew in
every mode (worst clock pin 47.4 ps at typical, SRAM clock pins 23.0 ps) and ran each detailed
route in one session, but its port registers spread to +56.7 ps of the mean at SS, so it is
not a release. The sign-off command failed it on clocks (that window) and on electrical (two
pins 3 ps over the slew limit) and passed its other 26 checks, among them routing, DRC and LVS.
The window's cause, repeaters inside the balanced tree, is fixed at 4fa4c6b, whose trial read
-21.7 to +31.7 ps at SS on the global routes (+76.0 in the sixth closure run), and the slew pins'
at b93e7d2; neither fix has run to sign-off. Until a `make signoff` of the head passes,
the figures below are release 1.2's.

Release 1.1 (dc5fa57, tag `v1.1`, runs/release_1.1.rst) is the third closure run's layout: the
sign-off command passed on it in both runs, with 6 clock pins over 60 ps (worst 76.1 ps).
Release 1.0 (d2440ba, tag `v1.0`, runs/release_1.0.rst) came before the routed buffers: it
ended SIGNOFF OPEN and, at release, SIGNOFF FAIL on slack and electrical. Both are superseded.

## Targets and results

The RTL is frozen at commit 170e898, and the outline with it (core 401.274 x 160.38 um, die
405.594 x 164.70 um). Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the
fast corner for hold, with 5% OCV and 10% on the SRAMs, whose views are typical only, so
every figure that touches an SRAM is an estimate. The design is one flat level, so flat
timing across a hierarchy does not apply.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | met at every corner in sign-off, +33.3 ps at SS | fourth closure run |
| Scan shift | 100 MHz | met in sign-off; +724.2 ps at SS in the flow's final timing | fourth closure run |
| Hold | met at every corner | met at every corner in sign-off, worst +4.9 ps (FF); flow +12.0 ps at SS, +4.9 ps at FF | fourth closure run |
| Port registers | within 30 ps of the mean (sign-off's bar: 50 ps) | -23.5 to +24.0 ps at SS, -20.1 to +21.1 ps at TT, -20.6 to +22.5 ps at FF | fourth closure run, `make check-clock-tree` |
| Clock-pin slew | at most 60 ps at typical | sign-off's clocks check passes (register clock pins at most 33.7 ps); own check fails: 1 of 17,604 clock-network pins over 60 ps, 62.7 ps at the clock pin of `u_store.u_tag0.u_macro`; no tree pin over 51.8 ps | fourth closure run, `make check-clock-tree` |
| Slew and load | Liberty and SDC limits | no pin over its slew or load limit at any corner | fourth closure run |
| Global route | no overflow | 0 overflows after the final route | runs/closure_second.rst |
| Detailed route | no marker | router: 0 markers after 20 rounds of the full route (1 h 39 min at 8 threads, 28.9 GB peak) and after 10 rounds of the routed buffers' route (32 min, 28.7 GB); sign-off's rule check: 0 violations, 0 opens, 0 shorts | runs/closure_second.rst, fourth closure run |
| DRC, LVS | clean | DRC: 0 markers in the rules that stock blocks keep clean, on 140 sampled windows; LVS: no short, no open, every shape of the database in the GDS | fourth closure run |
| Static IR drop | at most 3% per rail | 2.19% on VDD, 2.00% on VSS at the workload's 190.6 mW (passes) | fourth closure run |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST, all 22 macros | under 4,000 cycles, pass/fail per macro | 22 macros pass in 2,570 cycles; each planted macro fault reads FAIL for that macro alone, on the RTL and the final netlist | bench run test=bist, runs/bist_results.rst |
| Readback compare | clean service admitted, faults fence the core | met on every core, on the RTL and the final netlist | runs/readback_results.rst |
| Outline | about 2.5:1, 52% utilization | core 401.27 x 160.38 um (2.502), die 66,801.3 um2 | `make check-floorplan` |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order, in the floorplan and in the LEF abstract | `make check-floorplan`, `make check-lef-pins` |
| Vt mix | SLVT at most 35% of cells | SLVT 9.8% of 83,944 cells | fourth closure run, `make check-vt-mix` |
| Scan | 32 chains of at most 600 flops | 32 chains flushed through the final netlist | `make check-scan-flush` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | `make check-floorplan` |
| Mutants | 85% of 30, and 70% of 20 in control | 30 of 30 and 20 of 20 with the fault-plant bench; 90% and 95% with the design's own bench | fourth closure run |
| Coverage | 90% of lines and of branches | 97.8% of lines and 96.7% of branches by the design's own bench | fourth closure run |
| Timing models | boundary arcs within 2 ps of the block | 57 of 57 comparisons pass at SS, TT and FF; the models carry late output arcs only | `make check-liberty-boundary` |

## What is closed and what is open

The sign-off command passes at commit 33037d2 (runs/closure_fourth.rst, release 1.2): its 28
checks pass, among them slack and electrical, DRC, LVS, routing, IR drop, the clock checks,
every constraint check, equivalence, gate-level simulation and the mutants, and
runs/signoff.csv is that run's record. What closed slack and electrical after release 1.0 is a
stage on the routed database that buffers the last hold misses and the pins near the slew
limit and routes the changed nets again (runs/routed_buffers.rst, review row L11). In release 1.2
the same stage also took the clock pins over 60 ps at typical from 6 to 1 by routing the root
clock net straight and splitting two level-5 clock nets by name (review row L12); the flow at
the head of main leaves the tree alone after the detailed route.

Open:
- check-clock-tree (own check): in release 1.2, 1 of 17,604 clock-network pins is over 60 ps at
  typical, the clock pin of the tag SRAM `u_store.u_tag0.u_macro` at 62.7 ps. The sixth closure
  run meets the slew (47.4 ps at most) but fails the port-register window at every corner
  (+56.7 ps at SS, +45.5 ps at TT, +39.3 ps at FF, against 30 ps). The clock tree stage at the
  head keeps repeaters on the port chains only, and read -16.9 to +22.1 ps at SS on that run's
  placement and -21.7 to +31.7 ps on the global routes of a trial (review row C11). The item stays in signoff/pending until a `make signoff` passes.
- The clock nets are routed together with the signal nets, not ahead of them: a first route of
  the clock nets alone ended its session without a message. The global router took the spaced
  rule off 1 of its 53 nets in the sixth closure run (review row C9).
- The gate trunk nets (a clock gate's copy to its cluster buffers) are not split by load
  (review row C2).
- The 0.160-um clock rule of the fifth closure run is gone: the routed buffers' detailed route
  laid new wires 0.032 um beside its wires, which the sign-off routing check failed (review
  row C10). The rule now keeps the default width.
- Bank 4's data0 SRAM draws M2 spacing markers at its west edge in every detailed route of the
  sixth closure run; the marker stage clears them with M2 and M3 strips along that edge, and
  the cause in the router is not known.
- The timing models carry late clock-to-output arcs only, because write_timing_model writes
  no early arcs (runs/views_trial.rst, doc/integration.rst).
- `LANES` is fixed at 4. Elaboration rejects any other value, so the 2-lane trial synthesis
  was not run. Only 4 lanes meet the 1,350-cycle spill.
- The three SRAM wrappers repeat about 90 lines each, and the RTL is frozen. The two repair
  stages on the routed database read their parasitics and report every mode with the same
  seven lines.
- CI takes about 30 minutes against the 20-minute aim; global placement is two thirds of the
  place step (runs/ci_time.rst).

Closed: the specification with the floorplan as built, the review table, the protocol and
reference models, the full-size RTL (frozen), the self-checking testbench with the BIST and
readback-compare results and a fault plant for each macro, the constraints for func, mbist and
shift, scan with 32 chains, the floorplan of the frozen outline, the power mesh with bump
sources for the IR check, the whole flow to GDS with a repair stage on the global routes and
two repair stages on the routed database in the chain, the hand-off views with their manifest,
`make signoff`, releases 1.0, 1.1 and 1.2 with their records (runs/release_1.0.rst,
runs/release_1.1.rst, runs/release_1.2.rst), and the own checks (reset
simulation, scan flush, floorplan, port-register window and clock slew, Vt mix, LEF pin order,
Liberty boundary), each shown failing on a bad input.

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
| `make cts`, `make route`, `make gds` | Clock tree, global route with its repair stage, detailed route, routed repair, final database with GDS, abstract, SPEF and SDC by mode |
| `make eco-repair` | The repair stages on the routed database, part of `make route`: buffers for hold misses under 5 ps and for the pins near the slew limit, with a detailed route of the changed nets in a session of its own; a route of the nets of markers at a macro edge, with strips kept free along that edge; then, on that database's extraction, threshold-flavour swaps (port-register window, setup, hold, slew), which move no cell and change no wire |
| `make views` | Timing models of the final layout at the slow, typical and fast corners, one session each |
| `make handoff` | Hand-off views from the final database (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF, SDC per mode) and their manifest with sizes and checksums |
| `make bist-results`, `make readback-results` | BIST with each macro's fault plant, and each core's service with planted readback and store faults; `NETLIST=` runs them on a gate-level netlist |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/ifs.toml` and every own check with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-vt-mix`, `check-lef-pins`, `check-liberty-boundary` | The own checks one at a time; each has a `-fails` target |
| `make power-sources` | Writes the bump source points of the IR check from the grid database |

Every stage of the flow is keyed on a hash of the content of its inputs and of its thread
count, so a stage is rebuilt when either changes, wherever the build folder lies. The flow's
stages run at `FLOW_THREADS` (8, set in the Makefile), since a stage repeats exactly only at
one count. `THREADS` (default 8) sets the thread count of the sign-off command and the
simulations. `make clock-net-lengths` lists the routed length of every clock net above the
leaves against its pins' half-perimeter.
