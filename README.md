# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells. The source holds revision 1 of the block, which adds a per-core service
disable (CORE_DISABLE at 0x12, ID 0x49465314; interface description, Revisions).

## Releases

**Release 1.5 (tag `v1.5`, commit 1bab6e5) is the current signed-off release.** It made
revision 1 as a functional ECO of 163 cells on release 1.4's final routed database and signed
it off beside the frozen block. Its `make signoff` ended `SIGNOFF PASS ifs: 29 passed` and
`SIGNOFF PASS ifs_eco1: 30 passed` and passed all 34 of its steps, `signoff run --release`
passed on both configurations, and the pending list was empty (runs/release_1.5.rst,
runs/eco1.rst). Its final layout is runs/layout_eco1.png.

To rebuild release 1.5, check out tag `v1.5` in a clean clone and run that tag's own
`make signoff`, which builds the frozen block and the ECO and signs off both.

| Release | Tag | Commit | What it was | Verdict | Record |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `v1.0` | d2440ba | Layout of the second closure run | Not signed off: SIGNOFF FAIL at release (slack, electrical), clock slew check failed | runs/release_1.0.rst |
| 1.1 | `v1.1` | dc5fa57 | Layout of the third closure run | SIGNOFF PASS, not signed off: 6 clock pins over 60 ps at typical | runs/release_1.1.rst |
| 1.2 | `v1.2` | 33037d2 | Layout of the fourth closure run | SIGNOFF PASS, not signed off: 1 clock pin over 60 ps at typical | runs/release_1.2.rst |
| 1.3 | `v1.3` | 870a707 | Clock tree built by rules, every stage built from an empty folder | Signed off: SIGNOFF PASS, every own check passes | runs/release_1.3.rst |
| 1.4 | `v1.4` | 65ce8f2 | Release 1.3's layout with late and early timing models (revision 0) | Signed off: SIGNOFF PASS, every own check passes | runs/release_1.4.rst |
| 1.5 | `v1.5` | 1bab6e5 | Revision 1 as ECO 1 on release 1.4's routed database | Signed off: SIGNOFF PASS on both configurations, every own check passes | runs/release_1.5.rst |

Releases 1.0 to 1.3 are superseded. Release 1.4 stays the block of revision 0.

## Main: revision 1 mended; the revision 2 layout

Main holds revision 1 with six defects mended, each with a bench test that fails on the RTL
before the mend (runs/mends.rst). A reset of `rst_n` in TEST after a signature mismatch now
fences the core, two events of one cycle set both their STATUS bits, a BIST_START beside an
accepted held SERVICE is refused, an ECC_INJECT write beside an armed flip wins and applies to
the next beat, and the BIST select rises a cycle before the first enable, so that the case
analysis on the select registers holds in every cycle in which a macro is enabled. Since
b4c8e82, TEST entry, the cycle in which PHASE turns to TEST, clears FAIL_PATTERN, takes
PATTERN_BASE, FABRIC_TIMEOUT and TEST_TIMEOUT, and starts the TEST watchdog, so that a CANCEL
before the first scan shift no longer leaves an earlier run's FAIL_PATTERN. The ID stays
0x49465314. Releases 1.0 to 1.5 keep the six defects (interface description, Revisions).

**The RTL on main has not been laid out.** The last finished layout and sign-off on main are of
658dd84, which has the first five mends and lacks the sixth (b4c8e82); laying out the RTL of
b4c8e82 and signing it off is open. That layout is the revision 2 layout. It keeps release
1.5's outline, pins, macro row and power grid, and adds:
- 22 islands of 16 spare cells, fixed before global placement, whose 44 scan flops are chained
  like any other (design specification, Spare cells);
- gated clock branches built from an SLVT gate and BUFx12f buffers, so that they arrive with
  the ungated tree, and a heavy gate trunk split by a second copy of its gate (design
  specification, Gated branches);
- a global route that lays the clock nets first and routes the signal nets around them;
- a formal proof that the surviving mutant of revision 1 changes no output (`make prove-mutant`).

The first full build of main's flow with the first five mends ran from an empty build folder at
the flow inputs of ef46b2b. Commit 658dd84 then gave the routed-buffer stage stronger drivers for
slew loads past the limit behind a driver without setup room, and mended the stage keys; the
build went on from that stage in the same folder (runs/mends.rst). Its detailed route with the
clock nets routed first converged as release 1.3's did, to 0 markers after the routed-buffer
stage's route. `make signoff` on that final database, at 658dd84, passed all 23 of its steps,
and the sign-off command ended `SIGNOFF PASS ifs: 28 passed` and wrote the block's rows of
runs/signoff.csv. The pending list is empty. Figures of that build and run:

| Item | Result |
| --- | --- |
| Setup at SS, func and mbist | +1.846 ps (sign-off `slack`, 54 of 54) |
| Hold at FF | +6.556 ps (sign-off) |
| Slew and load | none over (sign-off `electrical`, 19 of 19) |
| Port registers before the threshold swaps, extracted route | -26.0 to +24.2 ps at SS, -19.2 to +17.9 at TT, -15.6 to +14.3 at FF (`make check-clock-tree-before-swaps`) |
| Port registers, final | -23.8 to +23.4 ps at SS, -17.6 to +17.0 at TT, -14.6 to +13.7 at FF, after 7 clock cells swapped (`make check-clock-tree`) |
| Clock-pin slew at typical | worst 43.0 ps of 17,772 pins |
| Detailed route | 1 marker after 25 rounds, 0 after the routed-buffer route; 2 h 15 min, 15.6 GB |
| DRC, LVS, routing | pass (sign-off) |
| Power | 190.7 mW (sign-off) |
| Vt mix | SLVT 10.2% of 85,561 cells (`make check-vt-mix`) |
| Scan | 32 chains of 86 to 475 flops, flushed through the final netlist (`make check-scan-flush`) |
| Timing models | largest boundary difference +0.68 ps (`make check-liberty-boundary`) |
| BIST, readback | 22 macros pass and each plant flags its macro; every core's service passes, on the final netlist (runs/bist_results.csv, runs/readback_results.csv, rows of 658dd84) |

![Final layout of main's build with the 22 spare-cell islands ringed in red](runs/layout_2.0.png)

This layout has not had the release run (`signoff run --release`), and has not been built from an
empty folder at 658dd84 or later: the two global-route stages' keys were written anew after the
key rule was mended, with their inputs unchanged from ef46b2b, and their databases kept.

ECO 1's patch, stages and configuration lie in eco/, outside the build and CI. They run at tag
`v1.5` (commit 1bab6e5), which rebuilds release 1.5 with its own `make signoff`.

## Targets and results of release 1.5

Every figure in this table comes from release 1.5, commit 1bab6e5, and none from main's
layout. They are the ECO block's figures from its `make signoff` and its release run, which
agree (runs/release_1.5.rst, runs/eco1.rst). Setup is timed at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner, with 5% OCV and 10% on the SRAMs. The SRAM views are
typical only, so every figure that touches an SRAM is an estimate. The design is one flat
level, so flat timing across a hierarchy does not apply.

| Target | Specification | Release 1.5 | Measured by |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | met at every corner, +10.7 ps at SS | sign-off |
| Scan shift | 100 MHz | met, +683.8 ps at SS | sign-off |
| Hold | met at every corner | met, worst +6.9 ps (FF) | sign-off |
| Port registers | within 30 ps of the mean | -23.8 to +23.8 ps at SS, -18.0 to +19.0 ps at TT, -14.7 to +16.8 ps at FF | `make check-clock-tree` |
| Clock-pin slew | at most 60 ps at typical | worst 40.4 ps of 17,625 clock-network pins | `make check-clock-tree` |
| Slew and load | Liberty and SDC limits | none over, worst slew 317 ps of 320 at SS | sign-off |
| ECO 1 changes | 0 cells moved, at most 163 added and 280 nets rerouted | 0 moved, 163 added, 6 resized, 277 nets rerouted | sign-off `frozen` and goals |
| Detailed route | no marker | 0 violations, 0 opens, 0 shorts | sign-off |
| DRC, LVS | clean | DRC: 0 markers in the rules that stock blocks keep clean, 140 sampled windows; LVS: no short, no open | sign-off |
| Static IR drop | at most 3% per rail | 2.19% on VDD, 2.00% on VSS at 189.9 mW | sign-off |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST | under 4,000 cycles, pass/fail per macro | 22 macros pass in 2,570 cycles, each planted fault flags its macro alone, on the RTL and the final netlist | bench run test=bist, runs/eco1_bist_results.csv |
| Readback compare | clean service admitted, faults fence the core | met on every core, on the RTL and the final netlist | runs/eco1_readback_results.csv |
| Service disable | interface description, Service of a disabled core | 18 directed checks pass on the RTL and the synthesized and final netlists | bench run test=disable |
| Outline | about 2.5:1, 52% utilization | core 401.27 x 160.38 um (2.502), die 66,801.3 um2 | `make check-floorplan` |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order, in the floorplan and the LEF | `make check-floorplan`, `make check-lef-pins` |
| Vt mix | SLVT at most 35% of cells | 9.4% of 86,723 cells | `make check-vt-mix` |
| Scan | 32 chains of at most 600 flops | 32 chains of 86 to 479 flops, flushed through the final netlist | `make check-scan-flush` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | `make check-floorplan` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 with the fault plants, 86.7% and 95% with the design's own bench | sign-off |
| Coverage | 90% of lines and of branches | 97.8% of lines, 96.8% of branches | sign-off |
| Timing models | boundary slack within 2 ps of the block | largest difference 0.68 ps over 2,738 ports, every mode and corner | `make check-liberty-boundary` |

## What is closed and what is open

Closed: the specification with its floorplan, the review table, the protocol and reference
models, the RTL of revision 1 with its self-checking testbench, the constraints of func, mbist
and shift, the flow to GDS with the hand-off views and timing models, `make signoff`, the own
checks with a failing case each, and releases 1.0 to 1.5 with their records. Release 1.5 is
signed off. On main, the six revision 1 defects are mended in the RTL with a bench test each. The
layout of 658dd84, which has the first five mends, passed `make signoff` (SIGNOFF PASS), and its
port-register window holds 30 ps on the extracted route before any swap.

Open in release 1.5 (runs/release_1.5.rst, Open after this release):
- Setup at SS is 10.7 ps, against release 1.4's 24.5 ps. The worst path runs from the `por_n`
  synchronizer to a CORE_DISABLE flop's synchronous reset.
- The worst slew at SS is 317 ps of the 320-ps limit, at the D pin of
  `g_core[1].u_core.test_out[20]`, beside nets that the ECO added or rerouted.
- The 30-ps port-register window holds only after threshold swaps of 27 clock cells on the
  routed database (+32.5 ps before them), since the cores' gated branches arrive late.
- The layout has no spare cell, so every later fix needs new base cells.
- The clock nets are routed together with the signal nets, and the global router took the
  spaced rule off 3 of its 69 nets. Three port repeater nets and 35 of 68 tree nets detour by
  more than 10% (runs/release_1.3.rst).
- One mutant of revision 1 survives every bench run. `make prove-mutant` now proves that it
  changes no output of the sequencer.

Open on main (runs/mends.rst, runs/revision2.rst):
- The layout and sign-off of main's RTL, with the sixth mend (b4c8e82); the last layout and
  sign-off are of 658dd84. A build of b4c8e82's RTL from an empty folder was stopped in its
  detailed route, which converged more slowly than 658dd84's beside denser strips along the
  south edge (runs/mends.rst, Layout of the six mends).
- The release run of release 2.0 with its tag, and a build of the layout from an empty folder at
  658dd84 or later.
- Setup at SS is +1.8 ps, against release 1.5's +10.7 ps.
- The BIST select check runs in `make bench`, the plant bench and the RTL results runs, but not
  in sign-off's own bench, which may not reach inside the design, nor on gate-level netlists.

Also open for both releases:
- The timing models' tables span 4 to 240 ps and 0.5 to 96 fF, and they carry no arc for the
  path-delay bounds inside the block (integration notes, Timing models).
- `LANES` is fixed at 4, since only 4 lanes meet the 1,350-cycle spill, so the 2-lane trial
  synthesis was not run.
- CI takes about 30 minutes against the 20-minute aim (runs/ci_time.rst). A local run of
  `.ci/run` on a clean clone of b4762d5 at 8 threads took 34 min 14 s, of which `make place` took
  1,306 s and `make bench-faults` 60 s. Since e336622, `make bench-faults` builds five patched
  benches; it took 482 s in a local run of e336622 that shared the machine with a layout build.

## Using the repository

The tools must be installed on the machine: `signoff` (the sign-off command, required for
every check), Yosys with read_slang, OpenROAD, Verilator 5, SymbiYosys with Yices, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs
`rumur` (Debian package). Build outputs go under `BUILD` (default `build`), and
`make bist-results` and `make readback-results` also write their tables into runs/.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Reference model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the mutant proof, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the four-state reset simulation and the scan flush, each own check and the proof also on its failing case, and `make bench-faults` |
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make model`, `make model-test` | Murphi protocol models, and the reference model's self-test |
| `make synth`, `make floorplan`, `make place` | Flow stages through placement, with the spare islands, each saved under `BUILD/flow` |
| `make cts`, `make route`, `make gds` | Clock tree, global route with its repair, detailed route, the repair stages on the routed database (`make eco-repair`), and the final database with GDS, abstract, SPEF and SDC by mode |
| `make views`, `make handoff` | Timing models of each mode and corner, late and early, then every hand-off view with a manifest of sizes and checksums |
| `make bist-results`, `make readback-results` | BIST with each macro's fault plant, and each core's service with planted readback and store faults; `NETLIST=` runs them on a gate-level netlist |
| `make bench-faults` | The bench runs on RTL faults that they once let pass (`tests/cases/fault_*.patch`), each of which must fail with its stated error |
| `make prove-mutant` | k-induction proof that the surviving mutant changes no output of the sequencer |
| `make signoff` | Everything above from a clean checkout, then `signoff run` on `signoff/ifs.toml` and every own check with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-floorplan-final`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-clock-tree-before-swaps`, `check-vt-mix`, `check-lef-pins`, `check-liberty-boundary` | The own checks one at a time; each but `check-clock-tree-before-swaps` has a `-fails` target, as does `prove-mutant` |
| `make clock-net-lengths`, `make power-sources` | Routed length of every clock net above the leaves against its pins' box, and the bump source points of the IR check |

Every flow stage is keyed on a hash of the content of its inputs and of its thread count, so
a stage is rebuilt when either changes, wherever the build folder lies. The stages run at
`FLOW_THREADS` (8, set in the Makefile), since a stage repeats exactly only at one count.
`THREADS` (default 8) sets the thread count of the sign-off command and the simulations, and
the number of sta sessions that the timing models and their check run at once.
