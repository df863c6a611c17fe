#!/usr/bin/env python3
"""Scan flush simulation through every chain of an ifs database's netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from check_results import fail, failures, finish, succeed

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_flush" / "ifs_scan_flush_tb.sv"
NETLIST_SCRIPT = ROOT / "scripts" / "scan_netlist.tcl"
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
CELL_GROUPS = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120", "SEQ": "220123"}
VT_NAMES = ["LVT", "RVT", "SLVT"]
CHAINS = 32
THREADS = 4
PREAMBLE = 64

ICG_MODEL = """module ICGx1_ASAP7_75t_{flavour} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
ICG_FLAVOURS = ["L", "R", "SL"]  # the routed repair moves clock gates between flavours



def run(command, log, timeout):
    """Run a tool, keep its output in a log, and fail on a non-zero exit or a time-out."""
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
        finish()
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{Path(command[0]).name} exited with {result.returncode} (log {log})")
        finish()
    print(f"flush: {Path(command[0]).name} took {time.monotonic() - start:.0f} s", flush=True)
    return result.stdout


def write_models(build, platform):
    """Write the macro, clock gate and standard cell models."""
    models = []
    for macro in MACROS:
        source = platform / "verilog" / f"{macro}.v"
        if not source.is_file():
            fail(f"macro model {source} is missing")
            finish()
        target = build / f"{macro}.v"
        corrected = subprocess.run(
            ["sed", "-E", r"s/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/", str(source)],
            stdout=subprocess.PIPE, text=True, check=True).stdout
        target.write_text(corrected)
        models.append(target)
    icg = build / "icg_model.v"
    icg.write_text("".join(ICG_MODEL.format(flavour=flavour) for flavour in ICG_FLAVOURS))
    models.append(icg)

    # Build the cell models from the Liberty functions
    reads = []
    for vt in VT_NAMES:
        for group, stamp in CELL_GROUPS.items():
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib*"))
            if not found:
                fail(f"Liberty of {group} {vt} is missing")
                finish()
            reads.append(f"read_liberty -ignore_miss_func {found[0]}")
    cells = build / "cells.v"
    script = build / "cells.ys"
    script.write_text("\n".join(reads + [f"write_verilog -noattr {cells}"]) + "\n")
    run(["yosys", "-q", "-l", str(build / "cells.log"), str(script)], build / "cells.out", 300)
    models.insert(0, cells)
    return models


def read_report(path):
    """Read the stitcher's chain report: chain, length, first flop, last flop."""
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {path}: {line}")
            continue
        chains[int(fields[0])] = (int(fields[1]), fields[2], fields[3])
    return chains


def read_trace(path):
    """Read the traced chains: chain, flops, wiring inversions, end, first flop, last flop."""
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit():
            fail(f"unparsed line in {path}: {line}")
            continue
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[3], fields[4], fields[5])
    return chains


def stimulus(cycles):
    """Give each chain its own sequence: alternating bits, a walking one, then random bits."""
    sequences = []
    for chain in range(CHAINS):
        generator = random.Random(chain + 1)
        bits = [(cycle + chain) & 1 for cycle in range(PREAMBLE)]
        bits += [1 if cycle == chain else 0 for cycle in range(CHAINS)]
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        sequences.append(bits)
    return sequences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/checks/scan_flush")
    parser.add_argument("--database", default=os.environ.get("FLOW_BUILD", "build/flow") + "/3_place.odb")
    parser.add_argument("--report", default=os.environ.get("FLOW_BUILD", "build/flow") + "/reports/scan_chains.txt")
    parser.add_argument("--case", help="Tcl script applied to the database before the netlist is written")
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    database = (ROOT / arguments.database).resolve()
    report = (ROOT / arguments.report).resolve()
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"

    # Check the tools and inputs
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (database, report):
        if not path.is_file():
            fail(f"{path} is missing")
    if failures():
        finish()

    # Write the netlist and trace the chains
    environment = {"SCAN_DB": str(database), "SCAN_OUT": str(build),
                   "SCAN_CASE": str((ROOT / arguments.case).resolve()) if arguments.case else ""}
    os.environ.update(environment)
    print(f"flush: writing the netlist of {database.name}", flush=True)
    for stale in ("ifs_scan.v", "chains_traced.txt"):
        (build / stale).unlink(missing_ok=True)
    output = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(NETLIST_SCRIPT)],
                 build / "netlist.log", 600)
    for line in output.splitlines():
        if line.startswith(("case:", "scan netlist:")):
            print(line, flush=True)

    # Compare the traced chains with the stitcher's report
    expected = read_report(report)
    traced = read_trace(build / "chains_traced.txt")
    if sorted(expected) != list(range(CHAINS)) or sorted(traced) != list(range(CHAINS)):
        fail(f"chains in report {sorted(expected)}, traced {sorted(traced)}")
        finish()
    for chain in range(CHAINS):
        length, first, last = expected[chain]
        flops, wiring, end, traced_first, traced_last = traced[chain]
        found = (flops, end, traced_first, traced_last)
        if found == (length, f"scan_out[{chain}]", first, last):
            succeed(f"structure chain {chain}: {flops} flops, {wiring} wiring inverters, ends at {end}")
        else:
            fail(f"structure chain {chain}: report has {length} flops from {first} to {last}, "
                 f"netlist has {flops} from {traced_first} to {traced_last} ending at {end}")

    # Hold the scan flop count to the chains
    netlist = build / "ifs_scan.v"
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", netlist.read_text(), flags=re.M))
    on_chains = sum(length for length, _, _ in expected.values())
    if scan_flops == on_chains:
        succeed(f"netlist has {scan_flops} scan flops, all on the report's chains")
    else:
        fail(f"netlist has {scan_flops} scan flops, the report's chains hold {on_chains}")

    # Build the simulation
    models = write_models(build, platform)
    print(f"flush: building the simulation with {THREADS} threads", flush=True)
    shutil.rmtree(build / "obj", ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "ifs_scan_flush_tb",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-Mdir", str(build / "obj"), "-o", "../flush_sim",
         *[str(model) for model in models], str(netlist), str(BENCH)], build / "verilator.log", 1200)

    # Shift every chain at once
    longest = max(length for length, _, _ in expected.values())
    cycles = 2 * longest + PREAMBLE + CHAINS
    sequences = stimulus(cycles)
    vectors = build / "vectors.hex"
    vectors.write_text("".join(
        f"{sum(sequences[chain][cycle] << chain for chain in range(CHAINS)):08x}\n" for cycle in range(cycles)))
    captured = build / "scan_out.hex"
    captured.unlink(missing_ok=True)
    output = run([str(build / "flush_sim"), f"+vectors={vectors}", f"+out={captured}", f"+cycles={cycles}"],
                 build / "simulation.log", 600)
    for line in output.splitlines():
        if line.startswith("flush:"):
            print(line, flush=True)
    if f"FLUSH DONE {cycles}" not in output:
        fail("the bench did not finish")
        finish()
    words = captured.read_text().split()
    if len(words) != cycles or not all(re.fullmatch(r"[0-9a-f]{8}", word) for word in words):
        fail(f"{captured} holds {len(words)} unreadable or missing words for {cycles} cycles")
        finish()
    observed = [[(int(word, 16) >> chain) & 1 for word in words] for chain in range(CHAINS)]

    # Check that each scan_in bit comes out after exactly the chain's length
    # A bit applied before edge t leaves a chain of L flops after edge t + L - 1, inverted once a flop.
    for chain in range(CHAINS):
        length = expected[chain][0]
        inverted = (length + traced[chain][1]) % 2
        window = range(length - 1, cycles)
        errors = sum(1 for cycle in window
                     if observed[chain][cycle] != sequences[chain][cycle - length + 1] ^ inverted)
        walking = PREAMBLE + chain
        if errors == 0:
            succeed(f"flush chain {chain}: {len(window)} bits out after {length} cycles, "
                    f"{'inverted' if inverted else 'not inverted'}, walking one at cycle {walking + length - 1}")
            continue

        # Find which scan input and delay the output follows instead
        match = "no scan input at any delay"
        for source in range(CHAINS):
            for delay in range(1, cycles - PREAMBLE):
                for flip in (0, 1):
                    if all(observed[chain][cycle] == sequences[source][cycle - delay + 1] ^ flip
                           for cycle in range(delay - 1, cycles)):
                        match = (f"scan_in[{source}] after {delay} cycles"
                                 f"{', inverted' if flip else ''}")
                        break
                else:
                    continue
                break
            else:
                continue
            break
        fail(f"flush chain {chain}: {errors} of {len(window)} bits wrong after {length} cycles; "
             f"scan_out[{chain}] carries {match}")
    finish()


if __name__ == "__main__":
    main()
