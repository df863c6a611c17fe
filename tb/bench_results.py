#!/usr/bin/env python3
"""BIST and readback-compare result tables from bench runs."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT = 600
BIST_FIELDS = ["commit", "design", "run", "plant", "instance", "type", "result", "other_macros", "bist_fail",
               "cycles", "accesses", "verdict"]
READBACK_FIELDS = ["commit", "design", "run", "core", "case", "plant", "outcome", "state", "status", "clamp",
                   "lost", "ecc_corrected", "beats_unlike_image", "verdict"]


def commit():
    """Name the checked-out commit, marked where the bench or RTL differ from it."""
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("results: git rev-parse failed")
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + ("+changes" if changed else "")


def design_name(label):
    if label == "rtl":
        return "rtl"
    digest = hashlib.sha256(Path(label).read_bytes()).hexdigest()[:12]
    return f"{Path(label).name} sha256:{digest}"


def fields(line):
    return dict(re.findall(r"(\w+)=(\S+)", line))


def run_bench(sim, logs, plusargs):
    """Run one bench run and return its name, verdict, result lines and last error."""
    name = plusargs.replace("+", "").replace(" ", ",")
    log = logs / f"{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run([str(sim), *plusargs.split(), "+period_ns=1.0"], cwd=ROOT, capture_output=True,
                              text=True, timeout=TIMEOUT)
        output = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        output = f"timed out after {TIMEOUT} s\n"
    log.write_text(output)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", output, re.M)
    verdict = "PASS" if verdicts and verdicts[-1] == "PASS" and "FAIL" not in verdicts else "FAIL"
    errors = re.findall(r"ERROR (.*)", output)
    results = [fields(line) for line in re.findall(r"^RESULT (.*)$", output, re.M)]
    print(f"results: {name:40s} {verdict}  {time.monotonic() - start:5.1f} s  {len(results)} result lines", flush=True)
    if errors:
        print(f"results:   {errors[0]}", flush=True)
    return name, verdict, results, errors[0] if errors else ""


def bist_rows(name, verdict, results, head, design):
    """One row per macro of a clean run, the planted macro's row for a plant run."""
    rows = []
    runs = {}
    for entry in results:
        runs.setdefault(entry["plant"], []).append(entry)
    for plant, entries in runs.items():
        if plant == "removed":
            continue
        fails = sum(1 << int(entry["macro"]) for entry in entries if entry["result"] == "FAIL")
        for entry in entries:
            planted = plant.split(":")[0]
            if plant != "none" and entry["macro"] != planted:
                continue
            others = [other for other in entries if other["macro"] != entry["macro"]]
            passing = sum(other["result"] == "PASS" for other in others)
            rows.append({"commit": head, "design": design, "run": name, "plant": plant,
                         "instance": entry["site"], "type": entry["type"], "result": entry["result"],
                         "other_macros": f"{passing} of {len(others)} PASS", "bist_fail": f"{fails:08x}",
                         "cycles": entry["cycles"], "accesses": entry["accesses"], "verdict": verdict})
    return rows


def readback_rows(name, verdict, results, head, design):
    return [{"commit": head, "design": design, "run": name, "core": entry["core"], "case": entry["case"],
             "plant": entry["plant"], "outcome": entry["outcome"], "state": entry["state"],
             "status": entry["status"], "clamp": entry["clamp"], "lost": entry["lost"],
             "ecc_corrected": entry["corrected"], "beats_unlike_image": entry["differing"], "verdict": verdict}
            for entry in results]


def write_table(path, names, rows, design, runs):
    """Replace the rows of these runs on this design and keep every other row."""
    kept = []
    if path.is_file():
        with path.open() as table:
            kept = [row for row in csv.DictReader(table)
                    if not (row["design"].split()[0] == design.split()[0] and row["run"] in runs)]
    with path.open("w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=names, lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept + rows)
    print(f"results: {len(rows)} rows written to {path.relative_to(ROOT)}, {len(kept)} kept", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--design", required=True, help="rtl, or the netlist's path")
    parser.add_argument("--csv", help="table to update")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--expect-fail", help="text of the error that each run must stop with")
    arguments = parser.parse_args()
    sim = Path(arguments.sim)
    if not sim.is_file():
        sys.exit(f"results: {sim} is missing")
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    head = commit()
    design = design_name(arguments.design)
    print(f"results: {len(arguments.run)} runs on {design} at {head}", flush=True)

    outcomes = [run_bench(sim, logs, plusargs) for plusargs in arguments.run]

    # Show the bench failing on a bad input
    if arguments.expect_fail:
        missed = [name for name, verdict, _, error in outcomes
                  if verdict != "FAIL" or arguments.expect_fail not in error]
        if missed:
            sys.exit(f"results: FAIL, {', '.join(missed)} did not stop with '{arguments.expect_fail}'")
        print(f"results: PASS, every run stopped with '{arguments.expect_fail}'", flush=True)
        return

    rows = []
    for name, verdict, results, _ in outcomes:
        kind = "bist" if name.startswith("test=bist") else "readback"
        rows += (bist_rows if kind == "bist" else readback_rows)(name, verdict, results, head, design)
        if not results:
            rows.append({"commit": head, "design": design, "run": name, "verdict": verdict})
    if arguments.csv:
        names = BIST_FIELDS if "bist" in Path(arguments.csv).name else READBACK_FIELDS
        write_table(ROOT / arguments.csv, names, rows, design, {name for name, _, _, _ in outcomes})
    failed = [name for name, verdict, _, _ in outcomes if verdict != "PASS"]
    if failed:
        sys.exit(f"results: FAIL, {len(failed)} of {len(outcomes)} runs failed: {', '.join(failed)}")
    print(f"results: PASS, {len(outcomes)} runs", flush=True)


if __name__ == "__main__":
    main()
