#!/usr/bin/env python3
"""Timing models of the routed ifs block, one mode and corner at a time.

Times the block (the hand-off netlist, its parasitics and the mode's hand-off constraints with
their on-chip variation) in one sta session at each point of a grid of clock slews, data slews
and output loads, and writes two Liberty files from the slacks:

  ifs_MODE_CORNER_late.lib   late arcs, for setup analysis (read_liberty -max)
  ifs_MODE_CORNER_early.lib  early arcs, for hold analysis (read_liberty -min)

Both hold the same arcs: each input's setup and hold against its clock, each output's
clock-to-output (late in the one, early in the other) and each clock port's earliest and latest
insertion. The arcs carry the constraints' derates: the late derate on the data of a setup arc
and on a late clock-to-output, the early one on the capture clock of a setup arc and on an
early clock-to-output, and the reverse for hold. They carry no clock uncertainty, which the
parent applies to its own clocks.
"""

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from boundary import (CLOCK_PORTS, MODEL_CELL, PROCESS, ROOT, Constraints, liberty_reads,  # noqa: E402
                      netlist_ports, parse, port_bits, run_session)

# Grid of the tables, in ps and fF
# The points lie closer where the delays bend most: at small loads, and at the slews of a clock
# port. Each grid point sets the clock slew, and one data slew and one load together, so the two
# last lists have the same length.
CLOCK_SLEWS = [4, 8, 16, 32, 64, 96, 160, 240]
DATA_SLEWS = [4, 8, 16, 32, 64, 96, 160, 240]
LOADS = [0.5, 1.5, 3, 6, 12, 24, 48, 96]
CONDITIONS = {"slow": (100.0, 0.63), "typical": (25.0, 0.70), "fast": (0.0, 0.77)}


def grid():
    """[(tag, clock slew, data slew, load)] of every table point."""
    return [point for j in range(len(LOADS)) for point in session_grid(j)]


def session_grid(j):
    """The points of one session: one load and one data slew, every clock slew.

    OpenSTA keeps the reduced parasitics of a net once it has timed it, so a load set later in
    the same session is not seen in full: in one session, 1.5 fF after 0.5 fF gave the output
    slew of 0.5 fF, and 3 fF gave 24.3 ps of slew where a session of its own gave 33.7 ps. So
    each load gets a session of its own. Slews do not enter the reduced parasitics.
    """
    return [(f"g{i}_{j}", clock, DATA_SLEWS[j], LOADS[j]) for i, clock in enumerate(CLOCK_SLEWS)]


def port_capacitance(spef, ports):
    """{port: total capacitance of its net in fF} from the SPEF."""
    scale = None
    names = {}
    found = {}
    wanted = set(ports)
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                name = names.get(net, net).replace("\\", "")
                if name in wanted:
                    found[name] = float(total) * scale
            elif re.match(r"\*\d+ ", line):
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") in wanted:
                    names[index] = name.strip()
    missing = wanted - set(found)
    if scale is None or missing:
        raise SystemExit(f"FAIL spef: {len(missing)} port nets have no total capacitance in {spef}")
    return found


def table(index_1, index_2, values):
    """Liberty index and values lines of a one- or two-dimensional table."""
    lines = [f'index_1("{", ".join(f"{value:g}" for value in index_1)}");']
    if index_2 is not None:
        lines.append(f'index_2("{", ".join(f"{value:g}" for value in index_2)}");')
        rows = [", ".join(f"{value:.4f}" for value in row) for row in values]
        lines.append("values(" + ", \\\n".join(f'"{row}"' for row in rows) + ");")
    else:
        lines.append(f'values("{", ".join(f"{value:.4f}" for value in values)}");')
    return lines


def grid_values(found, kind, port, position, convert):
    """The 2-D table of one figure of a port over the grid, or None where no path is timed."""
    rows = []
    present = set()
    for i in range(len(CLOCK_SLEWS)):
        row = []
        for j in range(len(DATA_SLEWS)):
            value = found[f"g{i}_{j}"][kind][port][position]
            present.add(value is not None)
            row.append(None if value is None else convert(value))
        rows.append(row)
    if present == {False}:
        return None
    if False in present:
        raise SystemExit(f"FAIL model: {port} is timed at some grid points and not at others")
    return rows


def write_library(path, name, mode, corner, found, constraints, ports, capacitance, side, note):
    """Write one Liberty file; side is late or early."""
    temperature, voltage = CONDITIONS[corner]
    lines = [f"/* Generated by flow/timing_model.py: timing model of the ifs block, mode {mode}, corner {corner}, "
             f"{side} arcs. {note} Do not edit. */",
             f"library ({name}) {{",
             "  delay_model : table_lookup;",
             "  time_unit : \"1ps\";",
             "  voltage_unit : \"1V\";",
             "  current_unit : \"1mA\";",
             "  pulling_resistance_unit : \"1kohm\";",
             "  leakage_power_unit : \"1pW\";",
             "  capacitive_load_unit (1, ff);",
             "  input_threshold_pct_rise : 50;",
             "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;",
             "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;",
             "  slew_upper_threshold_pct_fall : 90;",
             "  slew_derate_from_library : 1.0;",
             "  nom_process : 1.0;",
             f"  nom_temperature : {temperature:.1f};",
             f"  nom_voltage : {voltage:.2f};",
             "  lu_table_template (constraint) {",
             "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;",
             f'    index_1("{", ".join(f"{value:g}" for value in CLOCK_SLEWS)}");',
             f'    index_2("{", ".join(f"{value:g}" for value in DATA_SLEWS)}");',
             "  }",
             "  lu_table_template (delay) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             f'    index_1("{", ".join(f"{value:g}" for value in CLOCK_SLEWS)}");',
             f'    index_2("{", ".join(f"{value:g}" for value in LOADS)}");',
             "  }",
             "  lu_table_template (insertion) {",
             "    variable_1 : input_net_transition;",
             f'    index_1("{", ".join(f"{value:g}" for value in CLOCK_SLEWS)}");',
             "  }"]
    for port, direction, span in ports:
        if span is not None:
            msb, lsb = span
            lines += [f"  type ({port}) {{", "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {abs(msb - lsb) + 1};", f"    bit_from : {msb};", f"    bit_to : {lsb};",
                      "    downto : true;" if msb >= lsb else "    downto : false;", "  }"]
    lines += [f"  cell ({MODEL_CELL}) {{", "    interface_timing : true;", "    dont_use : true;",
              "    dont_touch : true;"]
    arcs = 0
    for port, direction, span in ports:
        if span is None:
            bits = [port]
            indent = "    "
        else:
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
            indent = "      "
            lines += [f"    bus ({port}) {{", f"      bus_type : {port};", f"      direction : {direction};"]
        for bit in bits:
            body, count = pin_body(bit, direction, found, constraints, capacitance, side)
            arcs += count
            lines.append(f'{indent}pin ("{bit}") {{')
            lines += [indent + "  " + line for line in body]
            lines.append(f"{indent}}}")
        if span is not None:
            lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")
    return arcs


def pin_body(bit, direction, found, constraints, capacitance, side):
    """The lines of one pin group and its number of timing arcs."""
    body = [f"direction : {direction};"]
    if direction == "input":
        body.append(f"capacitance : {capacitance[bit]:.4f};")
    else:
        body.append("capacitance : 0;")
    arcs = 0
    if bit in CLOCK_PORTS:
        body.append("clock : true;")
        for kind, position in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
            rise = [found[f"g{i}_0"]["clock"][bit][position] for i in range(len(CLOCK_SLEWS))]
            fall = [found[f"g{i}_0"]["clock"][bit][2 + position] for i in range(len(CLOCK_SLEWS))]
            body += ["timing () {", f"  timing_type : {kind};", "  timing_sense : positive_unate;"]
            for label, values in (("cell_rise", rise), ("cell_fall", fall)):
                body += [f"  {label} (insertion) {{"] + ["    " + line for line in table(CLOCK_SLEWS, None, values)] \
                    + ["  }"]
            body.append("}")
            arcs += 1
        return body, arcs
    if bit in constraints.case_ports or bit not in constraints.port_clock:
        return body, arcs
    clock = constraints.port_clock[bit]
    period = constraints.periods[clock]
    if direction == "input":
        for kind, positions, convert in (("setup_rising", (0, 1), lambda slack: period - slack),
                                         ("hold_rising", (2, 3), lambda slack: -slack)):
            tables = [(label, grid_values(found, "input", bit, position, convert))
                      for label, position in zip(("rise_constraint", "fall_constraint"), positions)]
            tables = [(label, values) for label, values in tables if values is not None]
            if not tables:
                continue
            body += ["timing () {", f'  related_pin : "{clock}";', f"  timing_type : {kind};"]
            for label, values in tables:
                body += [f"  {label} (constraint) {{"] + ["    " + line for line in
                                                         table(CLOCK_SLEWS, DATA_SLEWS, values)] + ["  }"]
            body.append("}")
            arcs += 1
        return body, arcs
    # Outputs: the late arc from the setup slack, the early one from the hold slack
    if side == "late":
        delays = (0, period), (1, period)
        slews = (4, 5)
    else:
        delays = (2, 0.0), (3, 0.0)
        slews = (6, 7)
    convert = {"late": lambda slack, base=period: base - slack, "early": lambda slack: slack}[side]
    cell = [grid_values(found, "output", bit, position, convert) for position, _ in delays]
    transition = [grid_values(found, "output", bit, position, lambda slew: slew) for position in slews]
    if all(values is None for values in cell):
        return body, arcs
    body += ["timing () {", f'  related_pin : "{clock}";', "  timing_type : rising_edge;",
             "  timing_sense : non_unate;"]
    for label, values in (("cell_rise", cell[0]), ("rise_transition", transition[0]),
                          ("cell_fall", cell[1]), ("fall_transition", transition[1])):
        if values is not None:
            body += [f"  {label} (delay) {{"] + ["    " + line for line in table(CLOCK_SLEWS, LOADS, values)] \
                + ["  }"]
    body.append("}")
    return body, arcs + 1


def session(arguments, mode, corner, j, netlist, outputs):
    """Time the block at the grid points of one load; returns (seconds, reason, lines)."""
    constraints = Constraints(arguments.handoff / f"ifs_{mode}.sdc")
    setup = liberty_reads(corner) + "\n".join([
        f"read_verilog {netlist}", f"link_design {MODEL_CELL}", f"read_spef {arguments.spef}", ""])
    text = constraints.boundary(outputs, uncertainty=False, derate=not arguments.no_derate)
    return run_session(arguments.build, f"ifs_{mode}_{corner}_load{j}", setup, text, session_grid(j))


def write_models(arguments, mode, corner, results, ports, bits, capacitance):
    """Write the two files of one mode and corner from its sessions; returns a report line."""
    name = f"ifs_{mode}_{corner}"
    constraints = Constraints(arguments.handoff / f"ifs_{mode}.sdc")
    unknown = set(constraints.port_clock) - set(bits)
    if unknown:
        return f"FAIL timing model {name}: the SDC names ports that the netlist lacks: {sorted(unknown)[:5]}"
    found = {}
    seconds = 0.0
    for j in range(len(LOADS)):
        spent, reason, lines = results[(mode, corner, j)]
        seconds += spent
        if reason:
            return f"FAIL timing model {name}: {reason}"
        try:
            found.update(parse(lines))
        except ValueError as error:
            return f"FAIL timing model {name}: {error}"
    missing = [tag for tag, *_ in grid() if tag not in found]
    if missing:
        return f"FAIL timing model {name}: no figures at {missing[:3]}"
    note = ("Timed without the constraints' derates, as a bad input of the boundary check." if arguments.no_derate
            else "From the hand-off netlist, the routed parasitics and the mode's hand-off SDC with its derates.")
    report = []
    for side in ("late", "early"):
        path = arguments.out / f"{name}_{side}.lib"
        arcs = write_library(path, f"{name}_{side}", mode, corner, found, constraints, ports, capacitance, side,
                             note)
        report.append(f"timing-model: wrote {path.name}, {arcs} arcs, from {len(grid())} grid points in "
                      f"{len(LOADS)} sessions of {seconds:.0f} s in all")
    return "\n".join(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--modes", default="func,mbist,shift")
    parser.add_argument("--corners", default=",".join(PROCESS))
    parser.add_argument("--handoff", default="build/flow/handoff", help="folder of ifs.v and ifs_MODE.sdc")
    parser.add_argument("--spef", default="build/flow/6_final.spef")
    parser.add_argument("--out", required=True, help="folder of the Liberty files")
    parser.add_argument("--build", required=True, help="folder of the sessions' files")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each")
    parser.add_argument("--no-derate", action="store_true",
                        help="time the block without the constraints' derates (a bad model, for the check's case)")
    arguments = parser.parse_args()
    start = time.monotonic()
    arguments.handoff = (ROOT / arguments.handoff).resolve()
    arguments.spef = (ROOT / arguments.spef).resolve()
    arguments.out = (ROOT / arguments.out).resolve()
    arguments.build = (ROOT / arguments.build).resolve()
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    netlist = arguments.handoff / "ifs.v"
    for path in [netlist, arguments.spef] + [arguments.handoff / f"ifs_{mode}.sdc" for mode in modes]:
        if not path.is_file():
            raise SystemExit(f"FAIL timing model: {path} is missing")
    for corner in corners:
        if corner not in PROCESS:
            raise SystemExit(f"FAIL timing model: unknown corner {corner}")
    ports = netlist_ports(netlist)
    bits = port_bits(ports)
    capacitance = port_capacitance(arguments.spef, [bit for bit, direction in bits.items() if direction == "input"])
    arguments.out.mkdir(parents=True, exist_ok=True)
    outputs = {bit for bit, direction in bits.items() if direction == "output"}
    keys = [(mode, corner, j) for mode in modes for corner in corners for j in range(len(LOADS))]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(session, arguments, *key, netlist, outputs) for key in keys}
        results = {key: future.result() for key, future in futures.items()}
    reports = [write_models(arguments, mode, corner, results, ports, bits, capacitance)
               for mode in modes for corner in corners]
    print("\n".join(reports), flush=True)
    failed = [report for report in reports if report.startswith("FAIL")]
    print(f"timing-model: {len(reports) - len(failed)} of {len(reports)} models in {time.monotonic() - start:.0f} s",
          flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
