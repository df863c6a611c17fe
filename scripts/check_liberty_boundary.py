#!/usr/bin/env python3
"""Boundary slack of a parent that holds the ifs timing models against the routed block.

For each mode and corner, one sta session times the block (the hand-off netlist, the corner's
hand-off SPEF and the mode's hand-off SDC with its derates) and another times a parent that
holds the block's timing model, read with the commands of the integration notes (Timing
models). Both sessions time every port against the ideal edge of its clock with a zero port
delay, at two input slews and two output loads away from the constraints' own, so that a
difference in a port's slack is the difference of the model's arc from the block:

  setup and hold     inputs, rising and falling data (setup and hold slack)
  late and early     outputs, rising and falling (setup and hold slack, so the late and early
                     clock-to-output)
  insertion          clock ports, the earliest and latest register clock arrival of each edge

Every one must be within 2 ps of the block. The parent has the constraints' global derates,
which the notes' commands keep off the model's arcs.
"""

import argparse
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from boundary import (CLOCK_PORTS, MODEL_CELL, ROOT, Constraints, liberty_reads, netlist_ports, parse,
                      port_bits, run_session)
from check_results import fail, failures, finish, succeed

MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "typical", "fast"]
TOLERANCE_PS = 2.0
# Input slews (every input, clocks too) and output loads of the comparison, in ps and fF
SLEWS = [10, 80]
LOADS = [2, 20]
NOTES = ROOT / "doc" / "integration.rst"
NOTES_BLOCKS = {"read": "# ifs timing models: read", "derates": "# ifs timing models: derates"}
KINDS = ["setup", "hold", "late", "early", "insertion"]
PRINTED_FAILURES = 5


def conditions():
    return [(f"s{slew}_l{load:g}", slew, slew, load) for slew in SLEWS for load in LOADS]


def notes_blocks(path):
    """{name: Tcl} of the integration notes' code blocks that open with the marked comments."""
    text = path.read_text()
    found = {}
    for match in re.finditer(r"^\.\. code-block:: tcl\n\n((?:    .*\n|\n)+)", text, re.M):
        block = "\n".join(line[4:] for line in match.group(1).rstrip().splitlines())
        for name, first in NOTES_BLOCKS.items():
            if block.splitlines()[0].strip() == first:
                found[name] = block + "\n"
    missing = [name for name in NOTES_BLOCKS if name not in found]
    if missing:
        raise SystemExit(f"FAIL notes: {path} has no code block that opens with "
                         + " or ".join(NOTES_BLOCKS[name] for name in missing))
    return found


def parent_netlist(ports, path):
    """Write a parent that holds the block and passes every port straight through."""
    lines = [f"// Parent of the boundary check: one {MODEL_CELL} instance, every port passed through",
             f"module {MODEL_CELL}_parent ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, span in ports:
        lines.append(f"  {direction} {'' if span is None else f'[{span[0]}:{span[1]}] '}{name};")
    lines.append(f"  {MODEL_CELL} u_{MODEL_CELL} (" + ",".join(f"\n    .{name}({name})" for name, _, _ in ports)
                 + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth, index = 1, start
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def shift_arcs(text, case):
    """The model with each arc of the case description moved by its shift in ps."""
    for line in case.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "shift" or len(words) != 4:
            raise SystemExit(f"FAIL case: unparsed line {line}")
        pin, kind, shift = words[1], words[2], float(words[3])
        body_match = re.search(rf'\bpin \("{re.escape(pin)}"\) \{{', text)
        if not body_match:
            raise SystemExit(f"FAIL case: the model has no pin {pin}")
        body_end = group_end(text, body_match.end())
        kind_match = re.compile(rf"timing_type : {kind};").search(text, body_match.end(), body_end)
        if not kind_match:
            raise SystemExit(f"FAIL case: pin {pin} has no {kind} arc")
        group_start = text.rindex("timing ()", body_match.end(), kind_match.start())
        group_stop = group_end(text, text.index("{", group_start) + 1)

        # Move the delay or constraint tables, and leave the transitions
        def moved(table):
            values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + shift:.4f}", table.group(2))
            return f"{table.group(1)}{values});"
        group = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint) \(\w+\) \{[^}]*?values\()(.*?)\);",
                       moved, text[group_start:group_stop], flags=re.S)
        text = text[:group_start] + group + text[group_stop:]
        print(f"liberty-boundary: moved {kind} of {pin} by {shift:+.1f} ps", flush=True)
    return text


def prepare_models(arguments, build, modes, corners):
    """The folder of models that the parent reads: the given one, or bad copies for a case."""
    if not arguments.case and not arguments.early_from_late and not arguments.corner_models:
        return arguments.models
    folder = build / "models"
    folder.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        for corner in corners:
            name = f"ifs_{mode}_{corner}"
            for side in ("late", "early"):
                if arguments.corner_models:
                    # One model a corner, of the func mode, with late arcs only: read for every mode and side
                    text = (arguments.models / f"ifs_{corner}.lib").read_text()
                    text, count = re.subn(rf"^library \(ifs_{corner}\)", f"library ({name}_{side})", text, 1, re.M)
                    if not count:
                        raise SystemExit(f"FAIL models: ifs_{corner}.lib has no library (ifs_{corner}) group")
                    (folder / f"{name}_{side}.lib").write_text(text)
                    continue
                source = arguments.models / f"{name}_{'late' if arguments.early_from_late else side}.lib"
                text = source.read_text()
                if arguments.early_from_late and side == "early":
                    text = text.replace(f"library ({name}_late)", f"library ({name}_early)", 1)
                    print(f"liberty-boundary: {name}_early.lib is the late model, renamed", flush=True)
                if arguments.case:
                    text = shift_arcs(text, ROOT / arguments.case)
                (folder / f"{name}_{side}.lib").write_text(text)
    return folder


def compare(mode, corner, block, parent, constraints, bits, summary):
    """Compare every arc of one mode and corner; fills summary[(mode, corner, kind)]."""
    shown = {}
    for kind in KINDS:
        summary[(mode, corner, kind)] = {"largest": 0.0, "where": "-", "count": 0, "failed": 0, "untimed": 0}

    def record(kind, label, block_value, parent_value):
        entry = summary[(mode, corner, kind)]
        if block_value is None and parent_value is None:
            entry["untimed"] += 1
            return
        if block_value is None or parent_value is None:
            entry["failed"] += 1
            message = f"{kind} {label} {mode} {corner}: the {'block' if block_value is None else 'model'} " \
                      "has no timed path there"
        else:
            difference = parent_value - block_value
            entry["count"] += 1
            if abs(difference) > abs(entry["largest"]) or entry["where"] == "-":
                entry["largest"], entry["where"] = difference, label
            if abs(difference) <= TOLERANCE_PS:
                return
            entry["failed"] += 1
            message = f"{kind} {label} {mode} {corner}: parent {parent_value:.1f} ps against block " \
                      f"{block_value:.1f} ps ({difference:+.1f})"
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= PRINTED_FAILURES:
            fail(message)

    for tag, *_ in conditions():
        for port, direction in bits.items():
            if port in CLOCK_PORTS:
                continue
            if port in constraints.case_ports:
                continue
            kinds = ("setup", "setup", "hold", "hold") if direction == "input" else ("late", "late", "early", "early")
            block_values = block[tag][direction].get(port)
            parent_values = parent[tag][direction].get(port)
            if block_values is None or parent_values is None:
                summary[(mode, corner, kinds[0])]["failed"] += 1
                fail(f"{port} {mode} {corner}: no figures in the {'block' if block_values is None else 'parent'}")
                continue
            for position, kind in enumerate(kinds):
                edge = ("rise", "fall")[position % 2]
                # An output's slack is the period less its late clock-to-output, or its early one
                record(kind, f"{port} {edge} {tag}", block_values[position], parent_values[position])
        for clock in CLOCK_PORTS:
            for position, label in enumerate(("earliest rise", "latest rise", "earliest fall", "latest fall")):
                record("insertion", f"{clock} {label} {tag}", block[tag]["clock"][clock][position],
                       parent[tag]["clock"][clock][position])
    for kind in KINDS:
        entry = summary[(mode, corner, kind)]
        if entry["failed"] > PRINTED_FAILURES:
            fail(f"{kind} {mode} {corner}: {entry['failed'] - PRINTED_FAILURES} more arcs differ by over "
                 f"{TOLERANCE_PS:g} ps or are missing")
        if not entry["failed"]:
            if not entry["count"]:
                fail(f"{kind} {mode} {corner}: no arc compared")
                continue
            succeed(f"{kind} {mode} {corner}: {entry['count']} figures at {len(conditions())} conditions, "
                    f"largest difference {entry['largest']:+.2f} ps ({entry['where']}), "
                    f"{entry['untimed']} untimed in both")


def write_table(path, summary, modes, corners, seconds, title):
    """The largest difference of each arc kind, by mode and corner, as a list-table."""
    lines = [f".. {title}", "", ".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Corner"]
    lines += [f"     - {kind}" for kind in KINDS]
    for mode in modes:
        for corner in corners:
            lines += [f"   * - {mode}", f"     - {corner}"]
            for kind in KINDS:
                entry = summary.get((mode, corner, kind))
                if entry is None or not entry["count"]:
                    lines.append("     - --")
                else:
                    lines.append(f"     - {entry['largest']:+.2f}" + (f" ({entry['failed']} over)" if entry["failed"]
                                                                      else ""))
    lines += ["", f"Sessions took {seconds:.0f} s in all."]
    path.write_text("\n".join(lines) + "\n")
    print(f"liberty-boundary: wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    flow_build = "build/flow"
    parser.add_argument("--build", default="build/checks/liberty_boundary")
    parser.add_argument("--handoff", default=f"{flow_build}/handoff",
                        help="folder of ifs.v, ifs_CORNER.spef and ifs_MODE.sdc")
    parser.add_argument("--models", default=f"{flow_build}/handoff", help="folder of ifs_MODE_CORNER_SIDE.lib")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--case", help="case description of arcs moved in a copy of each model")
    parser.add_argument("--early-from-late", action="store_true",
                        help="read a copy of each late model for early analysis, as a model without early arcs")
    parser.add_argument("--corner-models", action="store_true",
                        help="the models folder holds ifs_CORNER.lib, one func model a corner with late arcs only, "
                             "as release 1.3 delivered them; read it for every mode, for setup and for hold")
    parser.add_argument("--table", help="write the largest differences as a reStructuredText table")
    parser.add_argument("--title", default="Boundary check", help="comment line of the table")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each")
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    arguments.handoff = (ROOT / arguments.handoff).resolve()
    arguments.models = (ROOT / arguments.models).resolve()
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")

    # Check the tool and inputs
    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    unknown = [name for name in modes if name not in MODES] + [name for name in corners if name not in CORNERS]
    if unknown:
        fail(f"unknown modes or corners {unknown}")
    paths = [arguments.handoff / "ifs.v"] + [arguments.handoff / f"ifs_{mode}.sdc" for mode in modes] \
        + [arguments.handoff / f"ifs_{corner}.spef" for corner in corners] \
        + ([arguments.models / f"ifs_{corner}.lib" for corner in corners] if arguments.corner_models else
           [arguments.models / f"ifs_{mode}_{corner}_{side}.lib" for mode in modes for corner in corners
            for side in ("late", "early")])
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
    if failures():
        finish()
    blocks = notes_blocks(NOTES)
    ports = netlist_ports(arguments.handoff / "ifs.v")
    bits = port_bits(ports)
    outputs = {bit for bit, direction in bits.items() if direction == "output"}
    parent = build / "parent.v"
    parent_netlist(ports, parent)
    models = prepare_models(arguments, build, modes, corners)

    # One session for the block and one for the parent, at each mode, corner and condition
    # OpenSTA keeps the reduced parasitics of a net once it has timed it, and does not see a load
    # set later in the same session in full, so each condition gets a session of its own.
    sessions = {}
    constraints = {}
    for mode in modes:
        constraints[mode] = Constraints(arguments.handoff / f"ifs_{mode}.sdc")
        for corner in corners:
            spef = arguments.handoff / f"ifs_{corner}.spef"
            block_setup = liberty_reads(corner) + f"read_verilog {arguments.handoff / 'ifs.v'}\n" \
                f"link_design {MODEL_CELL}\nread_spef {spef}\n"
            parent_setup = f"set ifs_views {models}\nset mode {mode}\nset corner {corner}\n" + blocks["read"] \
                + f"read_verilog {parent}\nlink_design {MODEL_CELL}_parent\n"
            for condition in conditions():
                sessions[(mode, corner, "block", condition[0])] = (
                    block_setup, constraints[mode].boundary(outputs), "", [condition])
                sessions[(mode, corner, "parent", condition[0])] = (
                    parent_setup, constraints[mode].boundary(outputs, parent=True), blocks["derates"], [condition])
    print(f"liberty-boundary: {len(sessions)} sessions, {arguments.jobs} at once; {len(bits)} ports; conditions "
          + ", ".join(f"{slew} ps and {load:g} fF" for _, slew, _, load in conditions()), flush=True)
    start = time.monotonic()
    results = {}
    spent = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run_session, build, "_".join(key), setup, sdc, points, after)
                   for key, (setup, sdc, after, points) in sessions.items()}
        for key, future in futures.items():
            seconds, reason, lines = future.result()
            label = " ".join(key)
            if reason:
                fail(f"session {label}: {reason}")
                continue
            try:
                results.setdefault(key[:3], {}).update(parse(lines))
            except ValueError as error:
                fail(f"session {label}: {error}")
                continue
            spent[key[:3]] = spent.get(key[:3], 0.0) + seconds
    seconds = time.monotonic() - start
    for key, total in spent.items():
        print(f"liberty-boundary: sessions of {' '.join(key)} took {total:.0f} s", flush=True)
    if failures():
        finish()

    summary = {}
    for mode in modes:
        for corner in corners:
            compare(mode, corner, results[(mode, corner, "block")], results[(mode, corner, "parent")],
                    constraints[mode], bits, summary)
    if arguments.table:
        write_table(Path(arguments.table), summary, modes, corners, seconds, arguments.title)
    finish()


if __name__ == "__main__":
    sys.exit(main())
