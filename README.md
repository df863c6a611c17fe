# Neenah-IFS

Neenah-IFS is the in-field test unit of one four-core server cluster. On a request from its
register port it clamps one core, waits until the core's fabric transactions have drained,
saves the core's L1 and register state into 22 SRAMs, tests the core from stored scan
patterns, restores and reads back the state, and returns the core to service while the other
three cores keep running. The block `ifs` is one flat ASAP7 level at 1.0 GHz with about 55,000
standard cells.

![Final layout of release 1.5: macro row labelled by type, routing-only channels, cell band, south pin groups of cores 0 to 3 and the fabric, west pins, routed wires stippled, and the 163 cells that ECO 1 added ringed in red](runs/layout_eco1.png)

**Release 1.5 is commit 1bab6e5 (tag `v1.5`), and it is the current signed-off release.** It
is revision 1 of the block, its first functional ECO: a per-core service disable
(CORE_DISABLE at 0x12, STATUS bit 18 REFUSED_DISABLED, ID 0x49465314; doc/interface.rst,
Revisions), made on release 1.4's final routed database by `make eco1` and signed off by
`signoff/ifs_eco1.toml` (design specification, Functional ECO 1; runs/eco1.rst). The ECO added
163 cells (5 scan flops, 68 logic cells, 32 input taps and 58 repeaters), moved and removed
none, swapped the threshold flavour of 6 and routed 277 nets again. The frozen block `ifs`
keeps every stage key and view checksum of release 1.4 and is signed off beside it by
`signoff/ifs.toml`.

A `make signoff` in a clean clone of 1bab6e5 built nothing, since every stage of both blocks
kept its key; it ended `SIGNOFF PASS ifs: 29 passed` and `SIGNOFF PASS ifs_eco1: 30 passed`
with the lock compared, each held to its rows of runs/signoff.csv, and passed all 34 of its
steps, every own check of both blocks included. `signoff run --release` of both
configurations in a second clean clone ended SIGNOFF PASS on both, and signoff/pending is
empty (runs/release_1.5.rst, with the ECO's views and their checksums). The picture is the
ECO's final layout, drawn by `make eco1-picture`.

Release 1.4 (65ce8f2, tag `v1.4`, runs/release_1.4.rst) is revision 0, the frozen block: the
layout of release 1.3 with timing models that have a late and an early file for each mode and
corner, with the block's on-chip variation. Release 1.3 (870a707, tag `v1.3`,
runs/release_1.3.rst) built that layout from an empty build folder. Its clock tree is built by
rules on queried objects (design specification, Clock tree slew and Macro row): against
release 1.2 the worst clock-network pin at typical fell from 62.7 to 40.4 ps and the skew of
`clk` at SS from 96.6 to 61.5 ps. Release 1.2 (33037d2, tag `v1.2`, runs/release_1.2.rst)
passed the sign-off command with one own check open, release 1.1 (dc5fa57, tag `v1.1`,
runs/release_1.1.rst) with 6 clock pins over 60 ps, and release 1.0 (d2440ba, tag `v1.0`,
runs/release_1.0.rst) ended SIGNOFF FAIL at release. Releases 1.0 to 1.3 are superseded;
release 1.4 stays the block of revision 0.

## Targets and results

The RTL of revision 0 is frozen at commit 170e898, and the outline with it (core 401.274 x
160.38 um, die 405.594 x 164.70 um); revision 1 is that RTL with eco/eco1.patch applied.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold,
with 5% OCV and 10% on the SRAMs, whose views are typical only, so every figure that touches an
SRAM is an estimate. The design is one flat level, so flat timing across a hierarchy does not
apply.

The Result column is the ECO block of release 1.5, from its `make signoff` ("release 1.5") or
the sign-off command's release run, which gave the same figures. Where the frozen block of
release 1.4 differs, its figure follows in brackets; runs/eco1.rst (Before and after) has the
two side by side.

| Target | Specification | Result (ECO block; frozen block in brackets where it differs) | Source |
| --- | --- | --- | --- |
| Core clock, func and mbist | 1.0 GHz, WNS >= 0 | met at every corner in sign-off, +10.7 ps at SS (+24.5 ps) | release 1.5 |
| Scan shift | 100 MHz | met in sign-off, +683.8 ps at SS (+683.5 ps) | release 1.5 |
| Hold | met at every corner | met at every corner in sign-off, worst +6.9 ps (FF) | release 1.5 |
| Port registers | within 30 ps of the mean (sign-off's bar: 50 ps) | -23.8 to +23.8 ps at SS, -18.0 to +19.0 ps at TT, -14.7 to +16.8 ps at FF (-23.6 to +23.8, -17.9 to +19.0, -14.6 to +16.8) | release 1.5, `make check-clock-tree` |
| Clock-pin slew | at most 60 ps at typical | every one of 17,625 clock-network pins within 60 ps at typical: tree pins at most 40.4 ps, register clock pins 39.2 ps, SRAM clock pins 21.1 ps (47.5, 45.0 and 29.2 ps at SS) | release 1.5, `make check-clock-tree` |
| Slew and load | Liberty and SDC limits | no pin over its slew or load limit at any corner; worst slew 317 ps of 320 at SS (304 ps) | release 1.5 |
| ECO: cells moved, added, nets rerouted | 0 moved; added and rerouted within the ECO plan's bounds (163 and 280) | 0 moved, 0 removed, 163 added, 6 resized, 277 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept (5 new clock sinks excepted) | release 1.5, sign-off's `frozen` and `goals` |
| Detailed route | no marker | ECO route: 0 markers after 5 rounds (16 min 2 s at 8 threads, 14.9 GB peak) in one session; sign-off's rule check: 0 violations, 0 opens, 0 shorts | runs/eco1.rst, release 1.5 |
| DRC, LVS | clean | DRC: 0 markers in the rules that stock blocks keep clean, on 140 sampled windows; LVS: no short, no open, every shape of the database in the GDS | release 1.5 |
| Static IR drop | at most 3% per rail | 2.19% on VDD, 2.00% on VSS at the workload's 189.9 mW | release 1.5 |
| Spill of a drained core | at most 1,350 cycles | 1,282 cycles | bench run test=workload |
| Fill latency | at most 7 cycles | 4 cycles | bench run test=workload |
| Memory BIST, all 22 macros | under 4,000 cycles, pass/fail per macro | 22 macros pass in 2,570 cycles; each planted macro fault reads FAIL for that macro alone, on the RTL and on both final netlists | bench run test=bist, runs/bist_results.rst, runs/eco1_bist_results.csv |
| Readback compare | clean service admitted, faults fence the core | met on every core, on the RTL and on both final netlists | runs/readback_results.rst, runs/eco1_readback_results.csv |
| Service disable (revision 1) | every outcome of the interface description's "Service of a disabled core" | 18 directed checks of bench run test=disable pass on the patched RTL and, in gate simulation, on the ECO's synthesized and final netlists | release 1.5, runs/eco1.rst |
| Outline | about 2.5:1, 52% utilization | core 401.27 x 160.38 um (2.502), die 66,801.3 um2 | `make check-floorplan` |
| Pin edges and order | wide interfaces south in core 0 to 3 then fabric order, the rest west | 2,592 south and 146 west pins in order, in the floorplan and in the LEF abstract (equal to release 1.4's) | `make check-floorplan`, `make check-lef-pins` |
| Vt mix | SLVT at most 35% of cells | SLVT 9.4% of 86,723 cells (9.4% of 86,560) | release 1.5, `make check-vt-mix` |
| Scan | 32 chains of at most 600 flops | 32 chains of 86 to 479 flops flushed through the final netlist; the five new flops in chain 24 | release 1.5, `make check-scan-flush` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | `make check-floorplan` |
| Mutants | 85% of 30, and 70% of 20 in control | 29 of 30 and 20 of 20 with the fault-plant bench; 86.7% and 95% with the design's own bench (release 1.4: 30 of 30, 20 of 20; 90%, 95%) | release 1.5 |
| Coverage | 90% of lines and of branches | 97.8% of lines and 96.8% of branches by the design's own bench (97.8%, 96.7%) | release 1.5 |
| Timing models | every port's boundary slack within 2 ps of the block, late and early, in every mode at every corner | 2,738 ports in func, mbist and shift at SS, TT and FF, at 10 and 80 ps and 2 and 20 fF: largest difference 0.68 ps | release 1.5, `make check-liberty-boundary` |

## What is closed and what is open

Release 1.5 (1bab6e5) is signed off, both blocks with it. The sign-off command passes on
`signoff/ifs.toml` and `signoff/ifs_eco1.toml` in `make signoff` and in `signoff run --release`
(runs/release_1.5.rst): their checks pass, among them slack and electrical, DRC, LVS, routing,
IR drop, the clock checks, every constraint check, equivalence, gate-level simulation, the
mutants, and for the ECO `frozen` and its goals. runs/signoff.csv holds the record of release
1.3's `make signoff` for `ifs` and of the ECO's first `make signoff` for `ifs_eco1`, and every
run of release 1.5 was held to them. Every own check passes on both blocks, and
signoff/pending is empty.

ECO 1 (revision 1). Closed: the specification of revision 1 (doc/interface.rst), the patch of
the RTL and bench with the run `test=disable`, the ECO's stages on the frozen database
(`make eco1`), `signoff/ifs_eco1.toml` with its frozen-layout settings and goals, its record
rows, the own checks adapted to a final database and to the patched sources, each seen failing
on a bad input, the BIST and readback results on its netlist, its hand-off views with their
manifest, the review rows E1 to E8, and release 1.5. Open (ECO):
- One mutant of the patched RTL survives the plant runs too (runs/eco1.rst): it changes no output,
  so no test can catch it.
- The ECO holds 10.7 ps of setup at SS against release 1.4's 24.5 ps. Its worst path runs from
  the `por_n` synchronizer to a CORE_DISABLE flop's synchronous reset; the new read data and
  write paths of the register file meet the late access strobe, and 10 threshold swaps keep
  them met.
- The worst slew at SS rose from 304 to 317 ps of the 320-ps limit, at the D pin of
  `g_core[1].u_core.test_out[20]`: that net's routing is the same in both DEFs, and its
  extracted capacitance rose from 30.4 to 31.8 fF, with 21 of the ECO's added or rerouted nets
  beside it on the same layer (runs/eco1.rst). The ECO's repair swaps for setup and hold and
  does not watch slew.
- The ten lines that lock every start cell around the legalizer stand both in flow/eco1_cells.tcl
  and in the routed-buffer stage's flow/eco_route.tcl; a shared procedure would change the key
  of a frozen stage, so the repeat stays.

Open (both blocks):
- The clock nets are routed together with the signal nets, not ahead of them: a first route of
  the clock nets alone ended its session without a message. The global router took the spaced
  rule off 3 of its 69 nets in release 1.3 (review row C9); sign-off's routing check held
  those nets to the LEF's spacing and passed.
- The gate trunk nets (a clock gate's copy to its cluster buffers) are not split by load
  (review row C2). On the global routes of release 1.3 the cores' data-gate branches read 12 to
  26 ps late, and the extracted window was +32.5 ps at SS before the threshold swaps brought it
  to +23.8 ps: the 30-ps window rests on those swaps.
- Three of the seven repeater nets between the clock port and the root detour by 1.45 to 1.81
  times their box, and 35 of the 68 tree nets with a box over 40 um run more than 10% over it
  (runs/release_1.3.rst, Clock tree).
- The routed buffers' stage moved one hold buffer 44.87 um in legalization in release 1.3.
- The marker stage found nothing to clear in release 1.3. In the sixth closure run it cleared 3
  M2 markers at the west edge of bank 4's data0 SRAM, and the cause in the router is not known.
- The timing models' tables span 4 to 240 ps and 0.5 to 96 fF, and a parent's tool
  extrapolates outside them. The models carry no arc for the constraints' path-delay bounds
  inside the block (reset pins, clock crossings), which its sign-off meets
  (doc/integration.rst, Timing models).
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
sources for the IR check, the clock tree built by rules, the whole flow to GDS with a repair
stage on the global routes and three stages on the routed database in the chain, the hand-off
views with their manifest, the timing models of every mode and corner with early and late
arcs, `make signoff`, releases 1.0 to 1.5 with their records
(runs/release_1.0.rst to runs/release_1.5.rst), and the own checks (reset simulation, scan
flush, floorplan, port-register window and clock slew, Vt mix, LEF pin order, Liberty
boundary), each shown failing on a bad input.

## Using the repository

The tools must be installed on the machine: `signoff` (the sign-off command, required for
every check), Yosys with read_slang, OpenROAD, Verilator 5, Python 3, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs `rumur` (Debian package).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Reference model self-test, `signoff --only lock,design,bench,coverage,mutants`, the ECO's patched copy with `signoff run signoff/ifs_eco1.toml --only lock,design,bench`, the flow through placement, `signoff --early` on the placed database, the floorplan check, the four-state reset simulation and the scan flush, each own check also on its failing case |
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make model` | Runs the Murphi protocol models |
| `make model-test` | Runs the reference model's self-test |
| `make synth`, `make floorplan`, `make place` | Flow stages through placement, each saved under build/flow |
| `make cts`, `make route`, `make gds` | Clock tree, global route with its repair stage, detailed route, routed repair, final database with GDS, abstract, SPEF and SDC by mode |
| `make eco-repair` | The repair stages on the routed database, part of `make route`: buffers for hold misses under 5 ps and for the pins near the slew limit, with a detailed route of the changed nets in a session of its own; a route of the nets of markers at a macro edge, with strips kept free along that edge; then, on that database's extraction, threshold-flavour swaps (port-register window, setup, hold, slew), which move no cell and change no wire |
| `make views` | Timing models of the final layout (`flow/timing_model.py`): each mode at the slow, typical and fast corners, a late file for setup and an early file for hold, from sta sessions of one load each, `THREADS` at once |
| `make handoff` | Hand-off views from the final database (GDS, LEF, Liberty per mode and corner, late and early, netlists with and without physical cells, SPEF, SDC per mode) and their manifest with sizes and checksums |
| `make bist-results`, `make readback-results` | BIST with each macro's fault plant, and each core's service with planted readback and store faults; `NETLIST=` runs them on a gate-level netlist |
| `make eco1-source`, `make eco1` | ECO 1: the patch `eco/eco1.patch` applied to a copy of the frozen sources (build/eco1/src), then the frozen block's final database changed by the ECO's stages into build/eco1, with the same views and hand-off as the frozen flow writes; `make eco1-logic-fails` shows the proof of the ECO's mapped logic failing on a wrong decode; `make eco1-picture` draws runs/layout_eco1.png with the added cells ringed |
| `make signoff` | Everything above from a clean checkout, the frozen block and then the ECO, then `signoff run` on `signoff/ifs.toml` and `signoff/ifs_eco1.toml` side by side and every own check of both blocks with its failing case (`scripts/signoff.sh`) |
| `make check-floorplan`, `check-reset-x`, `check-scan-flush`, `check-clock-tree`, `check-vt-mix`, `check-lef-pins`, `check-liberty-boundary` | The own checks one at a time; each has a `-fails` target |
| `make power-sources` | Writes the bump source points of the IR check from the grid database |

Every stage of the flow is keyed on a hash of the content of its inputs and of its thread
count, so a stage is rebuilt when either changes, wherever the build folder lies. The flow's
stages run at `FLOW_THREADS` (8, set in the Makefile), since a stage repeats exactly only at
one count. `THREADS` (default 8) sets the thread count of the sign-off command and the
simulations, and the number of one-thread sta sessions of the timing models and their check.
`make clock-net-lengths` lists the routed length of every clock net above the
leaves against its pins' half-perimeter.
