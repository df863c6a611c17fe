#!/usr/bin/env python3
"""Boundary timing of the ifs timing models against the routed block."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_results import fail, failures, finish, succeed

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "liberty_boundary.tcl"
CORNERS = ["slow", "typical", "fast"]
TOLERANCE_PS = 2.0
LOAD_FF = 4.0
SESSION_SECONDS = 1800
PORTS = [
    ("core channels", ["c0_spill_data[0]", "c3_fill_data[255]"]),
    ("clamp and drain", ["c3_hold_ack", "c0_clamp[0]"]),
    ("fabric read port", ["fab_rsp_valid", "fab_req_addr[39]"]),
    ("register port", ["reg_wdata[31]", "reg_rdata[0]"]),
    ("scan", ["scan_in[0]", "scan_in[31]", "scan_out[0]"]),
]
CONDITIONS = ["nominal", "ocv"]
RESULT = re.compile(r"RESULT (nominal|ocv) (?:(input|output) (\S+) (setup|hold|max|min) (none|-?[\d.]+) ([01]) (\S+)"
                    r"|clock (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ([01])([01]))|RESULT done")


def boundary_sdc(source, target, ports, outputs):
    """Write the hand-off SDC less drivers and port delays, with zero delays on the measured ports."""
    text = source.read_text().replace("\\\n", " ")
    clocks = {}
    kept = []
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]", line)
            if match:
                clocks[match.group(2)] = match.group(1)
            continue
        if command != "set_driving_cell":
            kept.append(line)
    missing = [port for port in ports if port not in clocks]
    if missing:
        raise SystemExit(f"FAIL sdc: no port delay for {', '.join(missing)} in {source}")
    kept.append("# Measured ports against the ideal clock edge")
    for port in ports:
        kind = "set_output_delay" if port in outputs else "set_input_delay"
        kept.append(f"{kind} 0 -clock [get_clocks {{{clocks[port]}}}] [get_ports {{{port}}}]")
    target.write_text("\n".join(kept) + "\n")


def run_session(corner, arguments, sdc, build):
    """Time the block at one corner; returns (seconds, exit code or a reason, output)."""
    log = build / f"{corner}.log"
    output_file = build / f"{corner}.out"
    environment = dict(os.environ, BOUNDARY_CORNER=corner, BOUNDARY_DATABASE=str(arguments.database),
                       BOUNDARY_SPEF=str(arguments.spef), BOUNDARY_SDC=str(sdc), FLOW_BUILD=str(build),
                       BOUNDARY_PORTS=" ".join(port for _, ports in PORTS for port in ports))
    start = time.monotonic()
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                                 "-log", str(log), str(SESSION_SCRIPT)],
                                cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return time.monotonic() - start, f"timed out after {SESSION_SECONDS} s", ""
    output_file.write_text(result.stdout)
    return time.monotonic() - start, result.returncode, result.stdout


def parse_session(corner, output):
    """{condition: ({(port, arc): (figure, macro, far end)}, {clock: (low, mean, high)})}, or None."""
    found = {condition: ({}, {}) for condition in CONDITIONS}
    done = False
    for line in output.splitlines():
        if not line.startswith("RESULT"):
            continue
        match = RESULT.fullmatch(line.strip())
        if not match:
            fail(f"session {corner}: unparsed line {line}")
            return None
        if match.group(1) is None:
            done = True
            continue
        arcs, clocks = found[match.group(1)]
        if match.group(2):
            figure = None if match.group(5) == "none" else float(match.group(5))
            arcs[(match.group(3), match.group(4))] = (figure, match.group(6) == "1", match.group(7))
        else:
            clocks[match.group(8)] = tuple(float(match.group(index)) for index in (9, 10, 11)) + \
                (match.group(12) == "1", match.group(13) == "1")
    if not done:
        fail(f"session {corner}: the report has no closing line")
        return None
    return found


def liberty_pins(text):
    """{pin: body} of every pin group of a Liberty file."""
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        pins[match.group(1)] = text[match.end():index - 1]
    return pins


def timing_groups(body):
    """[(timing_type, related_pin, {table: (index, values)})] of a pin body."""
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth, index = 1, match.end()
        while depth and index < len(body):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        group = body[match.end():index - 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        tables = {}
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
            index_1 = re.search(r'index_1\("([^"]+)"\)', table.group(3))
            values = re.search(r'values\("([^"]+)"\)', table.group(3))
            if values:
                tables[table.group(1)] = ([float(v) for v in index_1.group(1).split(",")] if index_1 else None,
                                          [float(v) for v in values.group(1).split(",")])
        groups.append((kind.group(1) if kind else "", related.group(1) if related else "", tables))
    return groups


def at_load(index, values, load):
    """Linear interpolation of a one-dimensional table, extrapolated at the ends."""
    if index is None:
        return values[0]
    position = next((i for i in range(1, len(index) - 1) if load < index[i]), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_figures(text):
    """{(port, arc): (figure, related)} and {clock: (low, high)} from a timing model."""
    arcs, clocks = {}, {}
    for pin, body in liberty_pins(text).items():
        # Read outputs at the load plus the pin's own capacitance, which a parent adds to the net
        own = re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", body, re.M)
        load = LOAD_FF + (float(own.group(1)) if own else 0.0)
        for kind, related, tables in timing_groups(body):
            if kind in ("setup_rising", "hold_rising"):
                figure = max(values[0] for _, values in (tables[name] for name in ("rise_constraint", "fall_constraint")
                                                         if name in tables))
                arcs[(pin, kind.split("_")[0])] = (figure, related)
            elif kind == "rising_edge":
                figure = max(at_load(*tables[name], load) for name in ("cell_rise", "cell_fall") if name in tables)
                arcs[(pin, "max")] = (figure, related)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                clocks.setdefault(pin, {})[kind.split("_")[0]] = tables["cell_rise"][1][0]
    return arcs, clocks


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
        body_match = re.search(rf'\bpin\("{re.escape(pin)}"\)\s*\{{', text)
        if not body_match:
            raise SystemExit(f"FAIL case: the model has no pin {pin}")
        body_end = group_end(text, body_match.end())
        kind_match = re.compile(rf"timing_type\s*:\s*{kind};").search(text, body_match.end(), body_end)
        if not kind_match:
            raise SystemExit(f"FAIL case: pin {pin} has no {kind} arc")
        group_start = text.rindex("timing()", body_match.end(), kind_match.start())
        group_stop = group_end(text, text.index("{", group_start) + 1)

        # Move the delay or constraint tables, and leave the transitions
        def moved(table):
            values = ",".join(f"{float(value) + shift:.5f}" for value in table.group(2).split(","))
            return f'{table.group(1)}{values}"'
        group = re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{[^}]*?values\(")([^"]+)"',
                       moved, text[group_start:group_stop])
        text = text[:group_start] + group + text[group_stop:]
        print(f"liberty-boundary: moved {kind} of {pin} by {shift:+.1f} ps", flush=True)
    return text


def main():
    parser = argparse.ArgumentParser()
    flow_build = os.environ.get("FLOW_BUILD", "build/flow")
    parser.add_argument("--build", default="build/checks/liberty_boundary")
    parser.add_argument("--database", default=f"{flow_build}/6_final.odb")
    parser.add_argument("--spef", default=f"{flow_build}/6_final.spef")
    parser.add_argument("--sdc", default=f"{flow_build}/handoff/ifs_func.sdc")
    parser.add_argument("--models", default=f"{flow_build}/handoff", help="folder of ifs_CORNER.lib")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--case", help="case description of arcs moved in a copy of each model")
    parser.add_argument("--table", help="write the comparison as a reStructuredText table")
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at once, one thread each")
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for name in ("database", "spef", "sdc", "models"):
        setattr(arguments, name, (ROOT / getattr(arguments, name)).resolve())
    corners = arguments.corners.split(",")

    # Check the tool and inputs
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    for path in [arguments.database, arguments.spef, arguments.sdc] + \
            [arguments.models / f"ifs_{corner}.lib" for corner in corners]:
        if not path.is_file():
            fail(f"{path} is missing")
    for corner in corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    if failures():
        finish()

    # Read the models, or copies with arcs moved
    models = {}
    for corner in corners:
        text = (arguments.models / f"ifs_{corner}.lib").read_text()
        if arguments.case:
            text = shift_arcs(text, ROOT / arguments.case)
            (build / f"ifs_{corner}.lib").write_text(text)
        models[corner] = model_figures(text)
        print(f"liberty-boundary: {corner} model has {len(models[corner][0])} port arcs", flush=True)

    # Time the block at each corner
    ports = [port for _, names in PORTS for port in names]
    outputs = {port for port in ports if (port, "max") in models[corners[0]][0]}
    sdc = build / "boundary_func.sdc"
    boundary_sdc(arguments.sdc, sdc, ports, outputs)
    blocks = {}
    print(f"liberty-boundary: {arguments.database.name} with {arguments.spef.name}, {len(ports)} ports, "
          f"{len(corners)} sessions, {arguments.jobs} at once", flush=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {corner: pool.submit(run_session, corner, arguments, sdc, build) for corner in corners}
        for corner in corners:
            seconds, code, output = futures[corner].result()
            print(f"liberty-boundary: {corner} session took {seconds:.0f} s", flush=True)
            if code != 0:
                print("\n".join(output.splitlines()[-15:]), flush=True)
                fail(f"session {corner}: openroad {code if isinstance(code, str) else f'exited with {code}'} "
                     f"(log {build / f'{corner}.log'})")
                continue
            blocks[corner] = parse_session(corner, output)
    if failures():
        finish()

    # Compare each arc with the block's nominal timing, and show its on-chip variation
    rows = []
    for interface, names in PORTS:
        for port in names:
            arcs = ("max", "min") if port in outputs else ("setup", "hold")
            for arc in arcs:
                row = [interface, port, arc]
                for corner in corners:
                    figure, macro, far = blocks[corner]["nominal"][0].get((port, arc), (None, False, "-"))
                    varied = blocks[corner]["ocv"][0].get((port, arc), (None, False, "-"))[0]
                    model, related = models[corner][0].get((port, "max" if arc == "min" else arc), (None, "-"))
                    label = f"{arc} {port} {corner}"
                    if figure is None and model is None:
                        print(f"liberty-boundary: {label}: no arc in the block or the model", flush=True)
                    elif figure is None or model is None:
                        fail(f"{label}: {'model' if figure is None else 'block'} has no such arc")
                    elif arc == "min":
                        print(f"liberty-boundary: {label}: block {figure:.1f} ps nominal, {varied:.1f} ps with "
                              f"variation, from {far}; the model's only clock-to-output is {model:.1f} ps",
                              flush=True)
                    elif abs(model - figure) > TOLERANCE_PS:
                        fail(f"{label}: model {model:.1f} ps against block {figure:.1f} ps nominal "
                             f"({model - figure:+.1f}, related {related}, far end {far})")
                    else:
                        succeed(f"{label}: model {model:.1f} ps, block {figure:.1f} ps nominal and "
                                f"{varied:.1f} ps with variation, related {related}"
                                + (", through a macro (typical view)" if macro else ""))
                    row.append((model, figure, varied, macro))
                rows.append(row)

    # Compare the clock insertion delay
    insertion = []
    for corner in corners:
        model_clocks = models[corner][1]
        for clock in ("clk", "reg_clk"):
            block_clocks = blocks[corner]["nominal"][1]
            if clock not in block_clocks or clock not in model_clocks:
                fail(f"insertion {clock} {corner}: missing in the {'block' if clock not in block_clocks else 'model'}")
                continue
            low, mean, high, early_macro, late_macro = block_clocks[clock]
            model = model_clocks[clock]
            label = f"insertion {clock} {corner}"
            if abs(model.get("min", 0) - low) > TOLERANCE_PS or abs(model.get("max", 0) - high) > TOLERANCE_PS:
                fail(f"{label}: model {model.get('min', 0):.1f} to {model.get('max', 0):.1f} ps against block "
                     f"{low:.1f} to {high:.1f} ps nominal")
            else:
                succeed(f"{label}: model {model['min']:.1f} to {model['max']:.1f} ps, block {low:.1f} to "
                        f"{high:.1f} ps nominal, mean {mean:.1f} ps"
                        + (", earliest at a macro" if early_macro else "") + (", latest at a macro" if late_macro else ""))
            insertion.append((clock, corner, model.get("min"), model.get("max"), block_clocks[clock],
                              blocks[corner]["ocv"][1].get(clock, (0.0, 0.0, 0.0, False, False))))

    if arguments.table:
        write_table(Path(arguments.table), corners, rows, insertion)
    finish()


def write_table(path, corners, rows, insertion):
    """Write the comparison as list-tables, estimates marked."""
    def cell(model, block, varied, macro):
        figures = " / ".join("--" if value is None else f"{value:.1f}" for value in (model, block, varied))
        return figures + (" (estimate)" if macro else "")

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Interface", "     - Port", "     - Arc"]
    lines += [f"     - {corner}" for corner in corners]
    for interface, port, arc, *figures in rows:
        lines += [f"   * - {interface}", f"     - ``{port}``", f"     - {arc}"]
        lines += [f"     - {cell(*figure)}" for figure in figures]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Clock", "     - Corner",
              "     - Model earliest / latest", "     - Block nominal earliest / mean / latest",
              "     - Block with variation earliest / mean / latest"]
    def span(figures):
        low, mean, high, early_macro, late_macro = figures
        return (f"{low:.1f}" + (" (estimate)" if early_macro else "") + f" / {mean:.1f} / {high:.1f}"
                + (" (estimate)" if late_macro else ""))

    for clock, corner, model_low, model_high, nominal, varied in insertion:
        lines += [f"   * - ``{clock}``", f"     - {corner}", f"     - {model_low:.1f} / {model_high:.1f}",
                  f"     - {span(nominal)}", f"     - {span(varied)}"]
    path.write_text("\n".join(lines) + "\n")
    print(f"liberty-boundary: wrote {path}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
