#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in the final ifs database."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from check_results import fail, failures, finish, succeed

ROOT = Path(__file__).resolve().parent.parent
COUNT_SCRIPT = ROOT / "scripts" / "vt_cells.tcl"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_LIMIT_PCT = 35.0



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/checks/vt_mix")
    parser.add_argument("--database", default=os.environ.get("FLOW_BUILD", "build/flow") + "/6_final.odb")
    parser.add_argument("--case", help="Tcl script applied to the database before counting")
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    database = (ROOT / arguments.database).resolve()
    case = (ROOT / arguments.case).resolve() if arguments.case else None

    # Check the tool and inputs
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    for path in (database, case):
        if path is not None and not path.is_file():
            fail(f"{path} is missing")
    if failures():
        finish()

    # List the masters
    print(f"vt-mix: counting the cells of {database.name}", flush=True)
    if case:
        print(f"vt-mix: applying {case.name}", flush=True)
    environment = dict(os.environ, VT_DATABASE=str(database), VT_CASE=str(case or ""))
    log = build / "vt_cells.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                                 "-log", str(log), str(COUNT_SCRIPT)],
                                cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("openroad timed out after 600 s")
        finish()
    print(f"vt-mix: openroad took {time.monotonic() - start:.0f} s", flush=True)
    for line in result.stdout.splitlines():
        if line.startswith("case:"):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]), flush=True)
        fail(f"openroad exited with {result.returncode} (log {log})")
        finish()

    # Sort the masters by flavour
    logic = {name: 0 for name in FLAVOURS.values()}
    left_out = {"physical": {}, "macro": {}}
    done = False
    for line in result.stdout.splitlines():
        if line == "MASTERS done":
            done = True
            continue
        if not line.startswith("MASTER"):
            continue
        match = re.fullmatch(r"MASTER (\S+) (\d+) (logic|physical|macro)", line)
        if match is None:
            fail(f"unparsed line: {line}")
            continue
        name, count, kind = match.group(1), int(match.group(2)), match.group(3)
        if kind != "logic":
            left_out[kind][name] = count
            continue
        flavour = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", name)
        if flavour is None:
            fail(f"{name} ({count} cells) has no threshold flavour in its name")
            continue
        logic[FLAVOURS[flavour.group(1)]] += count
    if not done:
        fail("the cell list did not finish")
    total = sum(logic.values())
    if total == 0:
        fail("no standard cells counted")
        finish()

    # Report the split
    physical = sum(left_out["physical"].values())
    macros = sum(left_out["macro"].values())
    print(f"vt-mix: {total} standard cells counted, tie cells included; left out {physical} physical-only cells "
          f"({', '.join(sorted(left_out['physical'])) or 'none'}) and {macros} macros", flush=True)
    print(f"{'flavour':8} {'cells':>7} {'share':>7}", flush=True)
    for flavour, count in logic.items():
        print(f"{flavour:8} {count:>7} {100.0 * count / total:>6.1f}%", flush=True)

    # Hold SLVT to its share
    share = 100.0 * logic["SLVT"] / total
    split = ", ".join(f"{flavour} {count}" for flavour, count in logic.items())
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT {share:.1f}% of {total} cells, over {SLVT_LIMIT_PCT:.0f}% ({split})")
    else:
        succeed(f"SLVT {share:.1f}% of {total} cells, within {SLVT_LIMIT_PCT:.0f}% ({split})")
    finish()


if __name__ == "__main__":
    main()
