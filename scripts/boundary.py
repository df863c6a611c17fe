"""Boundary timing of the ifs block and of a parent that holds its timing model.

The timing-model stage (flow/timing_model.py) and the boundary check
(scripts/check_liberty_boundary.py) share this module. Both time every port against the ideal
edge of its clock, with a zero port delay, so that an input's slack is the clock period less its
setup (or its hold, negated) and an output's slack is the period less its clock-to-output (or
its early clock-to-output). The constraints are the hand-off SDC of a mode with its port delays,
drivers and loads taken out; the session sets each condition's input slews and output loads.
"""

import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "flow" / "boundary_session.tcl"
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCK_PORTS = ("clk", "reg_clk")
MODEL_CELL = "ifs"
PORT_DELAY = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$")
CASE_PORT = re.compile(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) ")


def sdc_commands(path):
    """The commands of a written SDC, each on one line."""
    text = Path(path).read_text().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


class Constraints:
    """What the boundary timing needs from a mode's hand-off SDC."""

    def __init__(self, path):
        self.path = Path(path)
        self.commands = sdc_commands(path)
        self.port_clock = {}
        self.case_ports = {}
        self.periods = {}
        for command in self.commands:
            verb = command.split(" ", 1)[0]
            if verb in ("set_input_delay", "set_output_delay"):
                match = PORT_DELAY.search(command)
                if not match:
                    raise SystemExit(f"FAIL sdc: unparsed port delay in {path}: {command[:120]}")
                self.port_clock[match.group(2)] = match.group(1)
            elif verb == "set_case_analysis":
                match = CASE_PORT.match(command)
                if match:
                    self.case_ports[match.group(2)] = match.group(1)
            elif verb == "create_clock":
                match = CLOCK.match(command)
                if not match:
                    raise SystemExit(f"FAIL sdc: unparsed clock in {path}: {command}")
                self.periods[match.group(1)] = float(match.group(2))
        if set(self.periods) != set(CLOCK_PORTS):
            raise SystemExit(f"FAIL sdc: clocks {sorted(self.periods)} in {path}, expected {list(CLOCK_PORTS)}")

    def boundary(self, outputs, *, uncertainty=True, derate=True, parent=False):
        """The SDC text of the boundary timing.

        Port delays, drivers and loads go; every port with a delay gets a zero delay against its
        clock. The path-delay bounds become false paths for setup: they bound paths inside the
        block (reset pins to their synchronizers, and between clk and reg_clk), which the
        block's own sign-off meets and which a timing model cannot carry. Without uncertainty,
        the figures are the arcs themselves. A parent keeps only what names its ports and
        clocks, and the global on-chip variation that a parent applies.
        """
        kept = []
        for command in self.commands:
            verb = command.split(" ", 1)[0]
            if verb in ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
                        "set_input_transition"):
                continue
            if verb == "set_max_delay":
                kept.append(re.sub(r"^set_max_delay (-ignore_clock_latency )?(.*) [\d.]+$",
                                   r"set_false_path -setup \2", command))
                continue
            if verb == "set_clock_uncertainty" and not uncertainty:
                continue
            if verb == "set_timing_derate" and (not derate or (parent and "get_lib_cells" in command)):
                continue
            if parent and verb == "set_case_analysis" and "get_pins" in command:
                continue
            if parent and verb == "current_design":
                continue
            kept.append(command)
        kept.append("# Every port against the ideal edge of its clock")
        for port, clock in sorted(self.port_clock.items()):
            verb = "set_output_delay" if port in outputs else "set_input_delay"
            kept.append(f"{verb} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
        return "\n".join(kept) + "\n"


def netlist_ports(netlist):
    """[(name, direction, width or None, msb, lsb)] of the ifs module's port declarations."""
    text = Path(netlist).read_text()
    if len(re.findall(r"^module ", text, re.M)) != 1 or not re.search(r"^module ifs \(", text, re.M):
        raise SystemExit(f"FAIL netlist: {netlist} does not hold module ifs alone")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        direction, msb, lsb, name = match.groups()
        ports.append((name, direction, None if msb is None else (int(msb), int(lsb))))
    if not ports:
        raise SystemExit(f"FAIL netlist: no port declarations in module ifs of {netlist}")
    return ports


def port_bits(ports):
    """{bit name: direction} of the declared ports."""
    bits = {}
    for name, direction, span in ports:
        if span is None:
            bits[name] = direction
        else:
            msb, lsb = span
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def liberty_reads(corner):
    """Tcl that reads the corner's cells and the macros' typical views."""
    lines = ["source flow/settings.tcl",
             f"set process {PROCESS[corner]}",
             "foreach tag $vt_tags {",
             "  foreach {group stamp} $cell_groups {",
             "    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${stamp}.lib*]",
             "  }",
             "}",
             "foreach macro $macro_masters {",
             "  read_liberty $lib_dir/$macro.lib",
             "}"]
    return "\n".join(lines) + "\n"


def run_session(build, name, setup, sdc, conditions, after="", timeout=3600):
    """Run one sta session; returns (seconds, None or a reason, output lines)."""
    build.mkdir(parents=True, exist_ok=True)
    (build / f"{name}_setup.tcl").write_text(setup)
    (build / f"{name}.sdc").write_text(sdc)
    (build / f"{name}_after.tcl").write_text(after)
    output = build / f"{name}.out"
    environment = dict(os.environ,
                       BOUNDARY_SETUP=str(build / f"{name}_setup.tcl"),
                       BOUNDARY_SDC=str(build / f"{name}.sdc"),
                       BOUNDARY_AFTER=str(build / f"{name}_after.tcl"),
                       BOUNDARY_CONDITIONS=" ".join(":".join(str(value) for value in condition)
                                                    for condition in conditions),
                       BOUNDARY_OUTPUT=str(output))
    start = time.monotonic()
    log = build / f"{name}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION_SCRIPT)], cwd=ROOT,
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return time.monotonic() - start, f"timed out after {timeout} s (log {log})", []
    seconds = time.monotonic() - start
    if result.returncode != 0:
        return seconds, f"sta exited with {result.returncode} (log {log})", []
    if not output.is_file():
        return seconds, f"no output file (log {log})", []
    lines = output.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return seconds, f"the output has no closing line (log {log})", []
    return seconds, None, lines


def figure(word):
    """A slack or slew in ps, or None where no path is timed."""
    if word.lower().lstrip("+-") in ("inf", "infinity"):
        return None
    return float(word)


def parse(lines):
    """{tag: {"input": {port: 4 slacks}, "output": {port: 4 slacks + 4 slews}, "clock": {clock: 4}}}.

    Raises ValueError on a line that it cannot read.
    """
    found = {}
    for line in lines:
        words = line.split()
        if words == ["done"]:
            continue
        if len(words) < 3 or words[0] not in ("input", "output", "clock"):
            raise ValueError(f"unparsed line: {line}")
        count = {"input": 4, "output": 8, "clock": 4}[words[0]]
        if len(words) != 3 + count:
            raise ValueError(f"unparsed line: {line}")
        values = tuple(figure(word) for word in words[3:])
        found.setdefault(words[1], {"input": {}, "output": {}, "clock": {}})[words[0]][words[2]] = values
    return found
