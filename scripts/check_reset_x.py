#!/usr/bin/env python3
"""Four-state reset simulation of the ifs RTL in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x" / "ifs_reset_x_tb.sv"
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
PHASES = ["power-on", "rst_n alone", "reg_rst_n alone"]
ACTIVITY_CHECKS = 4
CORE_CONTROLS = ["clamp", "lost", "reset", "spill_start", "spill_ready", "fill_start", "fill_valid",
                 "test_shift", "test_capture"]
CONTROLS = [f"c{core}_{name}" for core in range(4) for name in CORE_CONTROLS]
CONTROLS += ["fab_req_valid", "reg_ack", "scan_out"]

# Data outputs are reported, never failed
# Each one is qualified by a control output that the check does fail on, and may carry unknown bits
# from an unwritten macro word or an unloaded data register while that control is low.
DATA = {
    **{f"c{core}_fill_data": "qualified by fill_valid" for core in range(4)},
    **{f"c{core}_test_in": "qualified by test_shift" for core in range(4)},
    "fab_req_addr": "qualified by fab_req_valid",
    "reg_rdata": "qualified by reg_ack",
}

ICG_MODEL = """module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

passed = 0
failed = 0


def fail(message):
    global failed
    failed += 1
    print(f"FAIL {message}", flush=True)


def finish():
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


def run(command, log, timeout, cwd=ROOT):
    """Run a tool, keep its output in a log, and fail on a non-zero exit or a time-out."""
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
        finish()
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
        finish()
    return result.stdout


def write_macro_models(build):
    """Copy the kit models with the write corrected and the specify block left out."""
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog"
    models = []
    for macro in MACROS:
        source = kit / f"{macro}.v"
        if not source.is_file():
            fail(f"macro model {source} is missing")
            finish()
        target = build / f"{macro}.v"
        corrected = subprocess.run(
            ["sed", "-E", r"s/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/", str(source)],
            stdout=subprocess.PIPE, text=True, check=True).stdout
        changed = sum(1 for old, new in zip(source.read_text().splitlines(), corrected.splitlines())
                      if old != new)
        if changed != 1:
            fail(f"{macro}: the write correction changed {changed} lines, not 1")
            finish()

        # Icarus does not parse the edge-sensitive path delays, which are zero anyway
        corrected = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", corrected, flags=re.S)
        target.write_text(corrected)
        models.append(target)
    icg = build / "icg_model.v"
    icg.write_text(ICG_MODEL)
    models.append(icg)
    return models


def output_ports(netlist):
    """List the output ports of module ifs in the elaborated Verilog."""
    text = netlist.read_text()
    match = re.search(r"^module ifs\(.*?^endmodule", text, flags=re.S | re.M)
    if not match:
        fail("module ifs not found in the elaborated RTL")
        finish()
    return re.findall(r"^\s*output\s+(?:\[[^]]+\]\s+)?(\w+);", match.group(0), flags=re.M)


def main():
    global passed
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/checks/reset_x")
    parser.add_argument("--design", default="design.json", help="design description naming the RTL files")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL (test case)")
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Check the tools
    for tool in ("yosys", "iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
            finish()

    # Collect the RTL, patched in a copy for a test case
    # The file names are relative to the project's root, and the patch to the design's own folder.
    design = ROOT / arguments.design
    if not design.is_file():
        fail(f"design description {design} is missing")
        finish()
    sources = [ROOT / name for name in json.loads(design.read_text())["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        fail(f"{len(missing)} RTL files of {arguments.design} are missing, first {missing[0]}")
        finish()
    print(f"reset-x: RTL of {arguments.design}", flush=True)
    if arguments.patch:
        tree = design.resolve().parent
        sources = [source.resolve() for source in sources]
        outside = [str(source) for source in sources if not source.is_relative_to(tree)]
        if outside:
            fail(f"RTL file {outside[0]} lies outside the folder of {arguments.design}")
            finish()
        copy = build / "rtl_copy"
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            (copy / source.relative_to(tree)).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, copy / source.relative_to(tree))
        print(f"reset-x: applying {arguments.patch}", flush=True)
        run(["patch", "-p1", "-i", str((ROOT / arguments.patch).resolve())], build / "patch.log", 60, cwd=copy)
        sources = [copy / source.relative_to(tree) for source in sources]

    # Elaborate the RTL into plain Verilog
    # Icarus 13 does not accept several SystemVerilog forms that the RTL uses (packed-array
    # parameters, enum casts in ternaries), so the RTL passes Yosys's SystemVerilog front end first.
    # Processes become registers and multiplexers, which propagate X at least as far as the RTL does.
    models = write_macro_models(build)
    netlist = build / "ifs_elab.v"
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        "read_verilog -lib " + " ".join(str(model) for model in models),
        "read_slang --top ifs --keep-hierarchy --ignore-assertions " + " ".join(str(s) for s in sources),
        "hierarchy -check -top ifs",
        "proc",
        "bwmuxmap",
        f"write_verilog -noattr {netlist}",
    ]) + "\n")
    print(f"reset-x: elaborating {len(sources)} RTL files", flush=True)
    run(["yosys", "-q", "-l", str(build / "elaborate.log"), str(script)], build / "elaborate.out", 300)

    # Hold every output port to one of the two lists
    ports = output_ports(netlist)
    unlisted = [port for port in ports if port not in CONTROLS and port not in DATA]
    missing = [port for port in CONTROLS + list(DATA) if port not in ports]
    if unlisted or missing:
        fail(f"output lists differ from the ports: unlisted {unlisted}, missing {missing}")
    else:
        passed += 1
        print(f"PASS {len(ports)} output ports: {len(CONTROLS)} control, {len(DATA)} data", flush=True)

    # Compile and run the bench
    simulation = build / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "ifs_reset_x_tb", str(netlist),
         *[str(model) for model in models], str(BENCH)], build / "compile.log", 300)
    print("reset-x: simulating", flush=True)
    output = run(["vvp", "-n", str(simulation)], build / "simulation.log", 900)

    # Read the bench's results
    seen = set()
    done = False
    for line in output.splitlines():
        if line.startswith("PASS "):
            passed += 1
            seen.add(line[5:])
            if line.startswith("PASS activity: "):
                print(line, flush=True)
        elif line.startswith("FAIL "):
            fail(line[5:])
            seen.add(line[5:])
        elif line.startswith("DATA "):
            name = line.split()[1]
            if name not in DATA:
                fail(f"bench reports {name} as data")
            elif not line.endswith(" 0 cycles"):
                print(f"{line} (not failed: {DATA[name]})", flush=True)
        elif line.startswith("reset-x: "):
            print(line, flush=True)
        elif line.startswith("RESET-X DONE"):
            done = True
        elif re.match(r"^\S+: \$finish called at \d+", line):
            pass
        else:
            fail(f"unparsed simulation line: {line}")
    if not done:
        fail("the bench did not finish")

    # Require one result for every control output and phase
    for phase in PHASES:
        for port in CONTROLS:
            if not any(result.startswith(f"control {port} after {phase}") for result in seen):
                fail(f"no result for control {port} after {phase}")
    activity = sum(1 for result in seen if result.startswith("activity: "))
    if activity != ACTIVITY_CHECKS:
        fail(f"{activity} activity results, expected {ACTIVITY_CHECKS}")
    finish()


if __name__ == "__main__":
    main()
