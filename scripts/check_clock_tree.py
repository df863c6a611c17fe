#!/usr/bin/env python3
"""Port-register window and clock slew of the routed ifs block, in every mode and corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_results import fail, failures, finish, succeed

ROOT = Path(__file__).resolve().parent.parent
REPORT_SCRIPT = ROOT / "scripts" / "clock_tree_report.tcl"
MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "typical", "fast"]
WINDOW_PS = 30.0
TYPICAL_SLEW_PS = 60.0
SESSION_SECONDS = 1200

RESULT_FORMATS = {
    "unannotated": r"(\d+|estimate) (\S+)",
    "registers": r"(\d+) (\d+) (\S+)",
    "mean": r"(-?[\d.]+) (\d+)",
    "ports": r"(\d+) (\d+)",
    "skew": r"([+-][\d.]+) (\S+) (\S+) ([+-][\d.]+) (\S+) (\S+)",
    "limit": r"(\S+) ([\d.]+)",
    "slew": r"(\d+) ([\d.]+) (\S+) (\S+) (\d+)",
    "over": r"(\S+) (\d+) ([\d.]+) (\S+)",
    "insertion": r"(\S+) (\d+) (-?[\d.]+) (\S+) (-?[\d.]+) (\S+) ([\d.]+)",
    "pins": r"(tree|register|macro|gate|other) (\d+) ([\d.]+|-) (\S+)",
    "done": r"",
}
REPEATED = {"limit", "over", "insertion", "pins"}
REQUIRED = ["unannotated", "registers", "mean", "ports", "skew", "slew", "insertion", "pins", "done"]
SPARE_COUNT = r"""
read_db $::env(CLOCK_DATABASE)
set flops 0
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match spare_* [$inst getName]] || $clock eq "NULL"} continue
  incr flops
  if {[$clock getNet] eq "NULL"} {
    incr open
  }
}
puts "SPARES $flops $open"
"""
PIN_KINDS = {"tree": "clock-tree cell inputs", "register": "register clock pins", "macro": "macro clock pins",
             "gate": "clock-gate output pins",
             "other": "other cell inputs on the clock network"}



def measure(mode, corner, arguments, build):
    """Run one openroad session; returns (seconds, exit code or a reason, output)."""
    environment = dict(os.environ,
                       CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_SLEW_LIMIT=str(TYPICAL_SLEW_PS),
                       CLOCK_DATABASE=str(arguments.database), CLOCK_SPEF=str(arguments.spef or ""),
                       CLOCK_CASE=str(arguments.case or ""), CLOCK_OUT=str(build), FLOW_BUILD=str(build))
    log = build / f"{mode}_{corner}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                                 "-log", str(log), str(REPORT_SCRIPT)],
                                cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        return time.monotonic() - start, f"timed out after {SESSION_SECONDS} s", output
    return time.monotonic() - start, result.returncode, result.stdout


def parse(mode, corner, output):
    """Read the RESULT lines of a session; None where one is missing or unreadable."""
    results = {}
    good = True
    for line in output.splitlines():
        if not line.startswith("RESULT "):
            continue
        kind, _, rest = line[7:].partition(" ")
        pattern = RESULT_FORMATS.get(kind)
        match = re.fullmatch(pattern, rest) if pattern is not None else None
        if match is None:
            fail(f"unparsed line of {mode} {corner}: {line}")
            good = False
            continue
        if kind in REPEATED:
            results.setdefault(kind, []).append(match.groups())
        elif kind in results:
            fail(f"repeated line of {mode} {corner}: {line}")
            good = False
        else:
            results[kind] = match.groups()
    for kind in REQUIRED:
        if kind not in results:
            fail(f"{mode} {corner}: no {kind} line in the report")
            good = False
    return results if good else None


def count_spares(database):
    """Count the spare flops' clock pins, and those left open; None where the session fails."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(SPARE_COUNT)
        script.flush()
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script.name],
                                env=dict(os.environ, CLOCK_DATABASE=str(database)), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
    match = re.search(r"^SPARES (\d+) (\d+)$", result.stdout, flags=re.M)
    return (int(match.group(1)), int(match.group(2))) if result.returncode == 0 and match else None


def judge(mode, corner, results, summary, spares):
    """Hold one mode and corner to the window and the slew limits."""
    label = f"{mode} {corner}"

    # Parasitics of the clock nets
    unannotated, first = results["unannotated"]
    if unannotated not in ("estimate", "0"):
        fail(f"parasitics {label}: {unannotated} clock nets have no extracted parasitics, first driven by {first}")

    # Registers without a clock
    registers, unclocked, first = results["registers"]
    if int(unclocked):
        fail(f"clocks {label}: {unclocked} of {registers} registers carry no clock, first {first}")
    else:
        succeed(f"clocks {label}: all {registers} registers clocked, {spares} of them spare flops")

    # Port-register window
    mean, count = results["mean"]
    ports, missing = results["ports"]
    low, low_pin, low_driver, high, high_pin, high_driver = results["skew"]
    if int(missing):
        fail(f"skew {label}: {missing} of {ports} port registers have no clk arrival")
    span = f"{ports} port registers from {low} to {high} ps of the mean {mean} ps over {count} registers"
    if float(low) < -WINDOW_PS or float(high) > WINDOW_PS:
        fail(f"skew {label}: {span}, outside the {WINDOW_PS:.0f} ps window; "
             f"latest {high_pin} behind {high_driver}, earliest {low_pin} behind {low_driver}")
    else:
        succeed(f"skew {label}: {span}, within {WINDOW_PS:.0f} ps")

    # Clock slew against the typical limit
    pins, worst, worst_pin, driver, over = results["slew"]
    figure = f"worst {worst} ps at {worst_pin} driven by {driver}, over {pins} clock network pins"
    if corner == "typical":
        if float(worst) > TYPICAL_SLEW_PS:
            fail(f"slew {label}: {figure}; {over} pins over {TYPICAL_SLEW_PS:.0f} ps")
        else:
            succeed(f"slew {label}: {figure}, within {TYPICAL_SLEW_PS:.0f} ps")
    else:
        print(f"clock-tree: slew {label}: {figure}; the {TYPICAL_SLEW_PS:.0f} ps limit holds at the typical "
              f"corner only", flush=True)

    # Clock-path limits of the SDC, at every corner
    limits = dict(results.get("limit", []))
    for clock, count_over, slew, pin in results.get("over", []):
        fail(f"slew {label}: {count_over} pins of {clock} over the SDC's clock-path limit of "
             f"{float(limits[clock]):.1f} ps, worst {slew} ps at {pin}")
    for clock, limit in limits.items():
        if not any(entry[0] == clock for entry in results.get("over", [])):
            succeed(f"slew {label}: every pin of {clock} within the SDC's clock-path limit of {float(limit):.1f} ps")

    # Slew by kind of pin and insertion delay, for the record only
    kinds = {kind: (pins, slew, pin) for kind, pins, slew, pin in results["pins"]}
    for kind, (pins, slew, pin) in kinds.items():
        if kind != "other" or int(pins):
            print(f"clock-tree: pins {label}: {pins} {PIN_KINDS[kind]}, worst {slew} ps at {pin}", flush=True)
    insertions = {entry[0]: entry[1:] for entry in results["insertion"]}
    for clock, (sinks, earliest, early_pin, latest, late_pin, spread) in insertions.items():
        print(f"clock-tree: insertion {label} {clock}: {earliest} to {latest} ps over {sinks} register and macro "
              f"clock pins, skew {spread} ps; earliest {early_pin}, latest {late_pin}", flush=True)
    insertion = insertions.get("clk", ("-",) * 6)
    summary.append((mode, corner, count, ports, low, high, worst, worst_pin,
                    *(kinds.get(kind, ("-", "-", "-"))[1] for kind in ("tree", "register", "macro")),
                    insertion[1], insertion[3], insertion[5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/checks/clock_tree")
    parser.add_argument("--database", default=os.environ.get("FLOW_BUILD", "build/flow") + "/6_final.odb")
    parasitics = parser.add_mutually_exclusive_group()
    parasitics.add_argument("--spef", default=os.environ.get("FLOW_BUILD", "build/flow") + "/6_final.spef")
    parasitics.add_argument("--estimate", action="store_true",
                            help="estimate parasitics on the global routes instead of reading a SPEF")
    parser.add_argument("--case", help="Tcl script applied to the database before timing")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    arguments.database = (ROOT / arguments.database).resolve()
    arguments.spef = None if arguments.estimate else (ROOT / arguments.spef).resolve()
    if arguments.case:
        arguments.case = (ROOT / arguments.case).resolve()
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")

    # Check the tool and inputs
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    for path in (arguments.database, arguments.spef, arguments.case):
        if path is not None and not path.is_file():
            fail(f"{path} is missing")
    for name in modes:
        if name not in MODES:
            fail(f"unknown mode {name}")
    for name in corners:
        if name not in CORNERS:
            fail(f"unknown corner {name}")
    if failures():
        finish()

    # Run one session for each mode and corner
    parasitics = f"SPEF {arguments.spef.name}" if arguments.spef else "parasitics estimated on the global routes"
    print(f"clock-tree: {arguments.database.name}, {parasitics}, {len(modes) * len(corners)} sessions, "
          f"{arguments.jobs} at once", flush=True)
    if arguments.case:
        print(f"clock-tree: applying {arguments.case.name}", flush=True)
    runs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        spare_future = pool.submit(count_spares, arguments.database)
        futures = {run: pool.submit(measure, *run, arguments, build) for run in runs}
        summary = []
        spares = spare_future.result()
        if spares is None:
            fail("spares: openroad could not count the spare flops' clock pins")
        elif spares[0] == 0 or spares[1]:
            fail(f"spares: {spares[0]} spare flop clock pins in the database, {spares[1]} of them open")
        else:
            succeed(f"spares: {spares[0]} spare flop clock pins, each on a net")
        for mode, corner in runs:
            seconds, code, output = futures[(mode, corner)].result()
            print(f"clock-tree: {mode} {corner} took {seconds:.0f} s", flush=True)
            for line in output.splitlines():
                if line.startswith("case:"):
                    print(line, flush=True)
            if code != 0:
                tail = "\n".join(output.splitlines()[-15:])
                print(tail, flush=True)
                fail(f"{mode} {corner}: openroad {code if isinstance(code, str) else f'exited with {code}'} "
                     f"(log {build / f'{mode}_{corner}.log'})")
                continue
            results = parse(mode, corner, output)
            if results is not None:
                judge(mode, corner, results, summary, spares[0] if spares else "none")

    # Summarize by mode and corner
    if summary:
        print(f"{'mode':6} {'corner':8} {'registers':>9} {'port':>5} {'low ps':>7} {'high ps':>7} "
              f"{'slew ps':>7}  worst slew pin", flush=True)
        for mode, corner, count, ports, low, high, worst, pin, *_ in summary:
            print(f"{mode:6} {corner:8} {count:>9} {ports:>5} {low:>7} {high:>7} {worst:>7}  {pin}", flush=True)
        print(f"{'mode':6} {'corner':8} {'tree ps':>7} {'reg ps':>7} {'macro ps':>8} "
              f"{'clk min':>7} {'clk max':>7} {'skew ps':>7}", flush=True)
        for mode, corner, *_, tree, register, macro, earliest, latest, spread in summary:
            print(f"{mode:6} {corner:8} {tree:>7} {register:>7} {macro:>8} {earliest:>7} {latest:>7} {spread:>7}",
                  flush=True)
    finish()


if __name__ == "__main__":
    main()
