#!/usr/bin/env python3
"""Parasitic correlation between the global-route estimate and extraction"""

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = ("func_setup", "func_hold", "shift_setup")
CHECK_SETTINGS = {"func_setup": ("max", "slow"), "func_hold": ("min", "fast"), "shift_setup": ("max", "slow")}
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def run_session(source, out_dir, run_build, count, rc=None):
    env = dict(os.environ)
    env.update(FLOW_BUILD=os.path.join(run_build, "flow"), FLOW_THREADS="1", CORRELATION_SOURCE=source,
               CORRELATION_DIR=out_dir, CORRELATION_COUNT=str(count),
               CORRELATION_SPEF_DIR=os.path.join(run_build, "signoff", "ifs", "parasitics"),
               CORRELATION_RC=rc or "")
    os.makedirs(out_dir, exist_ok=True)
    log = os.path.join(out_dir, "session.log")
    print(f"correlate: {source} session in {out_dir}", flush=True)
    with open(log, "w") as handle:
        # The session reads the run's own flow scripts and constraints from its checkout.
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts", "correlate_parasitics.tcl")],
                                cwd=os.path.dirname(os.path.abspath(run_build)), env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"correlate: {source} session failed, see {log}")
    for line in open(log):
        if line.startswith("correlation:"):
            print("  " + line.rstrip())


# Timing reports

PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((.+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(?:(-?[\d.]+)\s+)?([a-z].+?)\s*$")


def parse_report(path):
    paths = []
    current = None
    section = "launch"
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "end": None, "points": [], "launch": None,
                       "capture": None, "crpr": 0.0, "library": 0.0, "slack": None, "arrival": None,
                       "capture_edge": None, "external": 0.0}
            section = "launch"
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            point = {"pin": match.group(3), "edge": "rise" if match.group(2) == "^" else "fall",
                     "cell": match.group(4), "incr": numbers[-2], "time": numbers[-1], "section": section,
                     "slew": numbers[-3] if len(numbers) >= 3 else None,
                     "cap": numbers[-4] if len(numbers) >= 5 else None,
                     "fanout": int(numbers[0]) if len(numbers) >= 5 else None,
                     "driver": len(numbers) >= 5, "net": None}
            if point["driver"] and index + 1 < len(lines) and lines[index + 1].strip().endswith("(net)"):
                point["net"] = lines[index + 1].strip()[:-len("(net)")].strip()
            current["points"].append(point)
            continue
        match = VALUE_LINE.match(line)
        if not match:
            continue
        if match.group(2) is None:
            incr = time = float(match.group(1))
        else:
            incr, time = float(match.group(1)), float(match.group(2))
        label = match.group(3)
        if label == "data arrival time" and section == "launch":
            current["arrival"] = time
            section = "capture"
        elif label.startswith("clock ") and label.endswith("edge)") and section == "capture":
            current["capture_edge"] = time
        elif label == "input external delay":
            current["external"] = incr
        elif label == "clock reconvergence pessimism":
            current["crpr"] = incr
        elif label.startswith("library "):
            current["library"] = incr
        elif label.startswith("slack"):
            current["slack"] = incr
    for item in paths:
        finish(item)
    return paths


def finish(item):
    start_clock = [point for point in item["points"] if point["section"] == "launch"
                   and point["pin"].startswith(item["start"] + "/") and not point["driver"]]
    item["launch"] = start_clock[0]["time"] if start_clock else 0.0
    launch_points = [point for point in item["points"] if point["section"] == "launch"]
    if start_clock:
        at = launch_points.index(start_clock[0])
        item["data"] = launch_points[at:]
    else:
        item["data"] = launch_points
    end_clock = [point for point in item["points"] if point["section"] == "capture"
                 and point["pin"].startswith(item["end"] + "/")]
    edge = item["capture_edge"] or 0.0
    item["capture"] = end_clock[-1]["time"] - edge if end_clock else 0.0
    item["data_delay"] = (item["arrival"] or 0.0) - item["launch"]
    item["wire"] = sum(point["incr"] for point in item["data"][1:] if not point["driver"])
    item["cells"] = sum(point["incr"] for point in item["data"][1:] if point["driver"])
    item["stages"] = sum(1 for point in item["data"][1:] if point["driver"])


def worst(paths, count):
    ranked = sorted((item for item in paths if item["slack"] is not None), key=lambda item: item["slack"])
    return ranked[:count]


def pin_query(name):
    # Instance names hold brackets that get_pins would take as a pattern; bus pins and ports are found as written.
    if "/" not in name:
        return f"[get_ports {{{name}}}]"
    instance, _, pin = name.rpartition("/")
    escaped = instance.replace("[", "\\[").replace("]", "\\]")
    return f"[get_pins {{{escaped}/{pin}}}]"


def write_retime(paths, check, path):
    side, scene = CHECK_SETTINGS[check]
    with open(path, "w") as out:
        for item in paths:
            data = item["data"]
            words = [f"report_checks -path_delay {side} -scenes {scene} -format full_clock_expanded",
                     "-fields $fields -digits 2", f"-from {pin_query(data[0]['pin'])}"]
            for point in data[1:-1]:
                words.append(f"-{point['edge']}_through {pin_query(point['pin'])}")
            words.append(f"-{data[-1]['edge']}_to {pin_query(data[-1]['pin'])}")
            out.write(" ".join(words) + " >> $report\n")


# Parasitics and wire lengths

def parse_spef(path, wanted=None):
    """Total capacitance in fF, summed resistance in ohm and resistor count of each net."""
    names = {}
    cap_scale = res_scale = 1.0
    nets = {}
    net = None
    in_res = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                if wanted is not None and name not in wanted:
                    net = None
                    continue
                net = nets[name] = [float(total) * cap_scale, 0.0, 0]
                in_res = False
            elif net is None:
                if line[0] == "*" and line[1:2].isdigit() and not nets:
                    key, _, value = line.rstrip("\n").partition(" ")
                    names[key] = value
                continue
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                net = None
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) >= 4:
                    net[1] += float(fields[3]) * res_scale
                    net[2] += 1
    return nets


def parse_networks(path, wanted):
    """RC network of each wanted net: node capacitance in fF (coupling grounded), resistors in ohm, driver node."""
    names = {}
    cap_scale = res_scale = 1.0
    networks = {}
    network = None
    part = None

    def node(text):
        head, colon, tail = text.partition(":")
        return names.get(head, head).replace("\\", "") + colon + tail

    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                name = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                network = None
                if name in wanted:
                    network = networks[name] = {"caps": {}, "res": [], "driver": None, "pins": set()}
                part = None
            elif line[0] == "*" and line[1:2].isdigit() and network is None and not networks and part is None:
                key, _, value = line.rstrip("\n").partition(" ")
                names[key] = value
            elif network is None:
                continue
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                part = line.split()[0]
            elif line.startswith("*END"):
                network = None
            elif part == "*CONN" and line.startswith("*I"):
                fields = line.split()
                network["pins"].add(node(fields[1]))
                if fields[2] == "O":
                    network["driver"] = node(fields[1])
            elif part == "*CONN" and line.startswith("*P"):
                fields = line.split()
                network["pins"].add(node(fields[1]))
                if fields[2] == "I":
                    network["driver"] = node(fields[1])
            elif part == "*CAP":
                fields = line.split()
                if len(fields) == 3:
                    network["caps"][node(fields[1])] = network["caps"].get(node(fields[1]), 0.0) + float(fields[2]) * cap_scale
                elif len(fields) == 4:
                    own = node(fields[1])
                    if not own.startswith(name + ":") and own not in network["pins"]:
                        own = node(fields[2])
                    network["caps"][own] = network["caps"].get(own, 0.0) + float(fields[3]) * cap_scale
            elif part == "*RES":
                fields = line.split()
                if len(fields) >= 4:
                    network["res"].append((node(fields[1]), node(fields[2]), float(fields[3]) * res_scale))
    return networks


def sink_figures(network, sink):
    """Resistance from the driver to the sink (ohm) and the Elmore delay of the wire alone (ps)."""
    sink = sink.replace("/", ":") if "/" in sink else sink
    neighbours = {}
    for first, second, _ in network["res"]:
        neighbours.setdefault(first, []).append(second)
        neighbours.setdefault(second, []).append(first)
    if network["driver"] not in neighbours or sink not in neighbours:
        return None, None
    nodes = {network["driver"]}
    waiting = [network["driver"]]
    while waiting:
        for other in neighbours[waiting.pop()]:
            if other not in nodes:
                nodes.add(other)
                waiting.append(other)
    order = {name: index for index, name in enumerate(sorted(nodes))}
    size = len(order)
    conductance = numpy.zeros((size, size))
    for first, second, ohms in network["res"]:
        if first not in order:
            continue
        a, b = order[first], order[second]
        value = 1.0 / max(ohms, 1e-3)
        conductance[a, a] += value
        conductance[b, b] += value
        conductance[a, b] -= value
        conductance[b, a] -= value
    caps = numpy.zeros(size)
    for name, value in network["caps"].items():
        if name in order:
            caps[order[name]] += value
    root = order[network["driver"]]
    keep = [index for index in range(size) if index != root]
    reduced = conductance[numpy.ix_(keep, keep)]
    try:
        moments = numpy.linalg.solve(reduced, caps[keep])
        unit = numpy.zeros(len(keep))
        unit[keep.index(order[sink])] = 1.0
        resistance = numpy.linalg.solve(reduced, unit)[keep.index(order[sink])]
    except numpy.linalg.LinAlgError:
        return None, None
    return resistance, moments[keep.index(order[sink])] / 1000.0


def parse_lengths(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for line in handle:
            fields = line.split()
            if len(fields) < len(header):
                continue
            layers = [float(fields[columns[f"{layer}_wl"]]) for layer in LAYERS]
            lengths[fields[1]] = {"total": float(fields[2]), "pins": int(fields[3]), "vias": int(fields[4]),
                                  "layers": layers}
    return lengths


def fit_layers(lengths, spef, keep):
    """Least-squares capacitance (fF/um) and resistance (ohm/um) of each layer against the lengths given."""
    rows, caps, resistances, vias = [], [], [], []
    for name, entry in lengths.items():
        if name not in spef or name not in keep or entry["total"] < 5.0:
            continue
        rows.append(entry["layers"])
        caps.append(spef[name][0])
        resistances.append(spef[name][1])
        vias.append(entry["vias"])
    matrix = numpy.array(rows)
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 100.0]
    weights = 1.0 / numpy.maximum(numpy.array(caps), 1.0)
    solution_c = numpy.linalg.lstsq(matrix[:, used] * weights[:, None], numpy.array(caps) * weights, rcond=None)[0]
    res_matrix = numpy.column_stack([matrix[:, used], numpy.array(vias)])
    res_weights = 1.0 / numpy.maximum(numpy.array(resistances), 10.0)
    solution_r = numpy.linalg.lstsq(res_matrix * res_weights[:, None],
                                    numpy.array(resistances) * res_weights, rcond=None)[0]
    fitted = {}
    for slot, index in enumerate(used):
        fitted[LAYERS[index]] = (solution_c[slot], solution_r[slot])
    return fitted, solution_r[-1], len(rows)


# Comparison

def path_key(item):
    return (item["start"], item["end"])


def stage_map(item):
    return {(point["pin"], point["edge"]): point for point in item["points"]}


def compare(check, reference, other):
    """Pairs each path of the reference list with the same path timed on the other parasitics."""
    by_key = {}
    for item in other:
        by_key.setdefault(path_key(item), item)
    pairs = []
    for item in reference:
        match = by_key.get(path_key(item))
        if match is not None:
            pairs.append((item, match))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="build folder of the run (with flow/ and signoff/), inside its checkout")
    parser.add_argument("--work", required=True, help="folder for the sessions' output")
    parser.add_argument("--csv", default=os.path.join(ROOT, "runs", "correlation.csv"))
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--rc", help="Tcl file of layer values to time the estimate with as well")
    parser.add_argument("--fit", help="write the fitted layer values to this Tcl file")
    parser.add_argument("--reuse", action="store_true", help="keep sessions that have already run")
    arguments = parser.parse_args()

    estimate_dir = os.path.join(arguments.work, "estimate")
    extracted_dir = os.path.join(arguments.work, "extracted")
    proposed_dir = os.path.join(arguments.work, "proposed")
    signoff_spef = os.path.join(arguments.run, "signoff", "ifs", "parasitics", "SS.spef")
    flow_spef = os.path.join(arguments.run, "flow", "6_final.spef")

    # Time both sources, then each on the other's worst paths
    def done(folder):
        return arguments.reuse and all(os.path.exists(os.path.join(folder, f"retimed_{check}.rpt")) for check in CHECKS)

    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(run_session, source, folder, arguments.run, arguments.count)
                for source, folder in (("estimate", estimate_dir), ("extracted", extracted_dir))
                if not done(folder) and not (arguments.reuse and os.path.exists(os.path.join(folder, "worst_shift_setup.rpt")))]
        for job in jobs:
            job.result()
    for check in CHECKS:
        write_retime(worst(parse_report(os.path.join(extracted_dir, f"worst_{check}.rpt")), arguments.count),
                     check, os.path.join(estimate_dir, f"retime_{check}.tcl"))
        write_retime(worst(parse_report(os.path.join(estimate_dir, f"worst_{check}.rpt")), arguments.count),
                     check, os.path.join(extracted_dir, f"retime_{check}.tcl"))
        if arguments.rc:
            os.makedirs(proposed_dir, exist_ok=True)
            write_retime(worst(parse_report(os.path.join(extracted_dir, f"worst_{check}.rpt")), arguments.count),
                         check, os.path.join(proposed_dir, f"retime_{check}.tcl"))
    sessions = [("estimate", estimate_dir, None), ("extracted", extracted_dir, None)]
    if arguments.rc:
        sessions.append(("estimate", proposed_dir, os.path.abspath(arguments.rc)))
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(run_session, source, folder, arguments.run, arguments.count, rc)
                for source, folder, rc in sessions if not done(folder)]
        for job in jobs:
            job.result()

    # Read the paths
    results = {}
    for check in CHECKS:
        extracted_worst = worst(parse_report(os.path.join(extracted_dir, f"worst_{check}.rpt")), arguments.count)
        estimate_worst = worst(parse_report(os.path.join(estimate_dir, f"worst_{check}.rpt")), arguments.count)
        results[check] = {
            "signoff": compare(check, extracted_worst, parse_report(os.path.join(estimate_dir, f"retimed_{check}.rpt"))),
            "estimate": compare(check, estimate_worst, parse_report(os.path.join(extracted_dir, f"retimed_{check}.rpt"))),
        }
        if arguments.rc:
            results[check]["proposed"] = compare(
                check, extracted_worst, parse_report(os.path.join(proposed_dir, f"retimed_{check}.rpt")))
        print(f"correlate: {check}: {len(results[check]['signoff'])} of {len(extracted_worst)} sign-off paths "
              f"and {len(results[check]['estimate'])} of {len(estimate_worst)} estimate paths paired", flush=True)

    # Collect the nets on the compared paths
    path_nets = {}
    for check in CHECKS:
        for extracted, estimated in results[check]["signoff"] + [(b, a) for a, b in results[check]["estimate"]]:
            estimated_points = stage_map(estimated)
            data_pins = {id(point) for point in extracted["data"]}
            for position, point in enumerate(extracted["points"]):
                if not point["driver"] or not point["net"] or position + 1 >= len(extracted["points"]):
                    continue
                sink = extracted["points"][position + 1]
                if sink["driver"] or sink["section"] != point["section"]:
                    continue
                other_driver = estimated_points.get((point["pin"], point["edge"]))
                other_sink = estimated_points.get((sink["pin"], sink["edge"]))
                if other_driver is None or other_sink is None:
                    continue
                entry = path_nets.setdefault(point["net"], {
                    "check": check, "driver": point["pin"], "sink": sink["pin"], "fanout": point["fanout"],
                    "clock": id(point) not in data_pins,
                    "wire_ext": sink["incr"], "wire_est": other_sink["incr"],
                    "cell_ext": point["incr"], "cell_est": other_driver["incr"],
                    "slew_ext": sink["slew"], "slew_est": other_sink["slew"], "paths": 0})
                entry["paths"] += 1
    print(f"correlate: {len(path_nets)} nets on the compared paths", flush=True)

    print("correlate: reading parasitics", flush=True)
    estimate_spef = parse_spef(os.path.join(estimate_dir, "estimate_slow.spef"))
    signoff = parse_spef(signoff_spef)
    flow = parse_spef(flow_spef, set(path_nets))
    grt_lengths = parse_lengths(os.path.join(estimate_dir, "wire_length.csv"))
    routed_lengths = parse_lengths(os.path.join(extracted_dir, "wire_length.csv"))
    proposed_spef = {}
    if arguments.rc:
        proposed_spef = parse_spef(os.path.join(proposed_dir, "estimate_slow.spef"), set(path_nets))

    # Find each net's resistance and wire-only Elmore delay from its driver to the sink on the path
    sources = [("estimate", os.path.join(estimate_dir, "estimate_slow.spef")), ("signoff", signoff_spef)]
    if arguments.rc:
        sources.append(("proposed", os.path.join(proposed_dir, "estimate_slow.spef")))
    for label, path in sources:
        networks = parse_networks(path, set(path_nets))
        for name, entry in path_nets.items():
            figures = sink_figures(networks[name], entry["sink"]) if name in networks else (None, None)
            entry["sink_r_" + label], entry["elmore_" + label] = figures

    # Fit the layer values on the long signal nets, against routed and against global-route lengths
    clock_nets = set(open(os.path.join(extracted_dir, "clock_nets.txt")).read().split())
    signal_nets = {name for name in signoff if name not in clock_nets}
    long_nets = {name for name in signal_nets if name in grt_lengths and grt_lengths[name]["total"] >= 50.0}
    routed_fit, routed_via, routed_count = fit_layers(routed_lengths, signoff, long_nets)
    grt_fit, grt_via, grt_count = fit_layers(grt_lengths, signoff, long_nets)
    print(f"correlate: layer fit on {routed_count} signal nets of 50 um or more (C in fF/um, R in ohm/um)")
    print(f"  {'layer':6} {'setRC C':>8} {'routed C':>8} {'grt C':>8} {'setRC R':>8} {'routed R':>8} {'grt R':>8}")
    platform = read_set_rc(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "setRC.tcl"))
    for layer in LAYERS:
        if layer not in routed_fit:
            continue
        base = platform.get(layer, (0.0, 0.0))
        other = grt_fit.get(layer, (float("nan"), float("nan")))
        print(f"  {layer:6} {base[0]:8.4f} {routed_fit[layer][0]:8.4f} {other[0]:8.4f} "
              f"{base[1] * 1000:8.2f} {routed_fit[layer][1]:8.2f} {other[1]:8.2f}")
    print(f"  ohm per via: routed fit {routed_via:.2f}, global-route fit {grt_via:.2f}")
    totals = {}
    for label, lengths in (("global route", grt_lengths), ("routed", routed_lengths)):
        for kind, keep in (("signal", signal_nets), ("clock", clock_nets)):
            length = sum(entry["total"] for name, entry in lengths.items() if name in keep)
            vias = sum(entry["vias"] for name, entry in lengths.items() if name in keep)
            totals[(label, kind)] = (length, vias)
            print(f"  {label} {kind}: {length:.0f} um, {vias} vias")
    for kind, keep in (("signal", signal_nets), ("clock", clock_nets)):
        cap_est = sum(estimate_spef[name][0] for name in keep if name in estimate_spef)
        cap_ext = sum(signoff[name][0] for name in keep if name in estimate_spef)
        res_est = sum(estimate_spef[name][1] for name in keep if name in estimate_spef)
        res_ext = sum(signoff[name][1] for name in keep if name in estimate_spef)
        print(f"  {kind} wire C estimate {cap_est / 1000:.1f} pF, extracted {cap_ext / 1000:.1f} pF; "
              f"R estimate {res_est / 1e6:.2f} Mohm, extracted {res_ext / 1e6:.2f} Mohm")
    if arguments.fit:
        with open(arguments.fit, "w") as out:
            out.write("# Capacitance fitted to sign-off extraction on routed lengths, platform resistance\n")
            for layer in LAYERS:
                if layer in routed_fit and layer in platform:
                    out.write(f"set_layer_rc -layer {layer} -resistance {platform[layer][1]:.5e} "
                              f"-capacitance {routed_fit[layer][0]:.4f}\n")

    # Write the table
    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# Generated by scripts/correlate_parasitics.py: global-route estimate of 5_1_grt.odb against "
                     "sign-off extraction of 6_final.odb (run at b1bb77b); times in ps, C in fF, R in ohm, lengths in um\n")
        writer = csv.writer(handle)
        writer.writerow(["kind", "check", "rank", "name", "startpoint", "endpoint", "slack_estimate",
                         "slack_signoff", "slack_proposed", "launch_estimate", "launch_signoff",
                         "capture_estimate", "capture_signoff", "data_estimate", "data_signoff",
                         "data_wire_estimate", "data_wire_signoff", "stages", "driver", "sink", "fanout",
                         "length_grt", "length_routed", "detour", "vias_grt", "vias_routed",
                         "c_estimate", "c_signoff", "c_flow", "c_proposed", "r_estimate", "r_signoff",
                         "r_flow", "r_proposed", "wire_delay_estimate", "wire_delay_signoff",
                         "driver_delay_estimate", "driver_delay_signoff", "sink_slew_estimate", "sink_slew_signoff",
                         "clock_net", "sink_r_estimate", "sink_r_signoff", "sink_r_proposed",
                         "elmore_estimate", "elmore_signoff", "elmore_proposed"])
        for check in CHECKS:
            proposed = {path_key(item): match for item, match in results[check].get("proposed", [])}
            for rank, (extracted, estimated) in enumerate(results[check]["signoff"], 1):
                later = proposed.get(path_key(extracted))
                writer.writerow(["path", check, rank, "", extracted["start"], extracted["end"],
                                 f"{estimated['slack']:.2f}", f"{extracted['slack']:.2f}",
                                 f"{later['slack']:.2f}" if later else "",
                                 f"{estimated['launch']:.2f}", f"{extracted['launch']:.2f}",
                                 f"{estimated['capture']:.2f}", f"{extracted['capture']:.2f}",
                                 f"{estimated['data_delay']:.2f}", f"{extracted['data_delay']:.2f}",
                                 f"{estimated['wire']:.2f}", f"{extracted['wire']:.2f}", extracted["stages"]]
                                + [""] * 29)
        for name, entry in sorted(path_nets.items(), key=lambda pair: -(pair[1]["wire_ext"] - pair[1]["wire_est"])):
            grt = grt_lengths.get(name, {})
            routed = routed_lengths.get(name, {})
            detour = routed.get("total", 0.0) / grt["total"] if grt.get("total") else None

            def value(table, index, digits):
                return f"{table[name][index]:.{digits}f}" if name in table else ""
            writer.writerow(["net", entry["check"], "", name, "", "", "", "", "", "", "", "", "", "", "", "", "",
                             "", entry["driver"], entry["sink"], entry["fanout"],
                             f"{grt.get('total', 0.0):.1f}", f"{routed.get('total', 0.0):.1f}",
                             f"{detour:.3f}" if detour else "", grt.get("vias", ""), routed.get("vias", ""),
                             value(estimate_spef, 0, 2), value(signoff, 0, 2), value(flow, 0, 2),
                             value(proposed_spef, 0, 2), value(estimate_spef, 1, 1), value(signoff, 1, 1),
                             value(flow, 1, 1), value(proposed_spef, 1, 1),
                             f"{entry['wire_est']:.2f}", f"{entry['wire_ext']:.2f}",
                             f"{entry['cell_est']:.2f}", f"{entry['cell_ext']:.2f}",
                             f"{entry['slew_est']:.2f}" if entry["slew_est"] is not None else "",
                             f"{entry['slew_ext']:.2f}" if entry["slew_ext"] is not None else "",
                             int(entry["clock"])]
                            + [f"{entry.get(key):.1f}" if entry.get(key) is not None else ""
                               for key in ("sink_r_estimate", "sink_r_signoff", "sink_r_proposed")]
                            + [f"{entry.get(key):.2f}" if entry.get(key) is not None else ""
                               for key in ("elmore_estimate", "elmore_signoff", "elmore_proposed")])
    print(f"correlate: wrote {arguments.csv}")

    # Summarize by check
    for check in CHECKS:
        for label in ("signoff", "estimate", "proposed"):
            pairs = results[check].get(label)
            if not pairs:
                continue
            if label == "estimate":
                pairs = [(other, reference) for reference, other in pairs]
            gaps = [signed["slack"] - estimated["slack"] for signed, estimated in pairs]
            parts = {key: numpy.mean([signed[key] - estimated[key] for signed, estimated in pairs])
                     for key in ("launch", "capture", "data_delay", "wire", "cells")}
            print(f"correlate: {check} {label} paths: sign-off minus estimate slack mean {numpy.mean(gaps):+.1f} ps, "
                  f"worst {min(gaps):+.1f}, best {max(gaps):+.1f}, within 10 ps {sum(abs(gap) <= 10 for gap in gaps)} "
                  f"of {len(gaps)}; launch {parts['launch']:+.1f}, capture {parts['capture']:+.1f}, "
                  f"data {parts['data_delay']:+.1f} (wire {parts['wire']:+.1f}, cells {parts['cells']:+.1f})")
    differences = sum(1 for name in path_nets if name in flow and name in signoff
                      and (abs(flow[name][0] - signoff[name][0]) > 1e-6 or abs(flow[name][1] - signoff[name][1]) > 1e-3))
    print(f"correlate: flow extraction against sign-off extraction: {differences} of {len(path_nets)} nets differ")


def read_set_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line.strip())
        if match:
            values[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    return values


if __name__ == "__main__":
    main()
