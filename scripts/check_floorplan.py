#!/usr/bin/env python3
"""Floorplan and scan check of a placed or final ifs database."""

import argparse
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"

# Targets of the floorplan and scan plan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 2.5
ASPECT_TOLERANCE = 0.05
CHANNEL_UM = (8.5, 9.5)
CHAINS = 32
CHAIN_LIMIT = 600
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}  # straps and rails; via stacks and their pads may lie between
M4_TRACK = (0.012, 0.048)
CLOCK_ROW_REACH = 3.0  # um from a macro clock pin to its clock row
SPARE_REACH_UM = 20.0  # from an island's center to every site of the cell band, in x and in y
SPARE_GRID = (11, 2)
SPARE_CELLS = 16  # per island, flops and ties included
SPARE_FLOPS = 2
SPARE_KINDS = {"inv", "nand2", "nor2", "ao21", "oa21", "xor2", "buf"}
SPARE_OFFSET_UM = 1.5  # from an island's center to its point of the grid

DUMP = r"""
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(DUMP_FILE) w]
proc box {b} {
  return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
puts $out "dbu $dbu"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
set tech [[ord::get_db] getTech]
set range {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [$tech findRoutingLayer $level]
  lappend range [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
puts $out "layers $range"
foreach row [$block getRows] {
  puts $out "row [box [$row getBBox]]"
}

# Mark the drivers of the macro clock nets
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict set macro_clock_nets [[$clock getNet] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro_driver 0
  if {![$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [dict exists $macro_clock_nets [[$iterm getNet] getName]]} {
        set macro_driver 1
      }
    }
  }
  puts $out "inst [$inst getName]\t[$master getName]\t[$master isBlock]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]\t$macro_driver"
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        puts $out "macropin [$inst getName]\t[[$iterm getMTerm] getName]\t[box [$iterm getBBox]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "port [$bterm getName]\t[[$shape getTechLayer] getName]\t[box $shape]"
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
        puts $out "supply [$net getName]\t[[$shape getTechLayer] getName]"
      }
    }
  }
}

# Follow a net through buffers and inverters to its loads
proc loads {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && $depth < 16} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Follow a pin back to a port, through buffers and inverters and, unless buffered_only, clock gates
proc trace_port {iterm {buffered_only 0}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {$buffered_only} {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
      set iterm [$inst findITerm A]
      continue
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Trace each chain from scan_in to scan_out
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set flops {}
  set end "open"
  while {$net ne "NULL"} {
    set next {}
    set ports {}
    foreach load [loads $net] {
      lassign $load inst pin
      if {$inst eq "port"} {
        lappend ports $pin
      } elseif {$pin eq "SI"} {
        lappend next $inst
      }
    }
    if {[llength $next] == 1 && [llength $flops] <= 100000} {
      set flop [lindex $next 0]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[llength $next] > 1} {
      set end "forked"
    } elseif {"scan_out\[$chain\]" in $ports} {
      set end "scan_out\[$chain\]"
    }
    break
  }
  set last ""
  set fanout 0
  set data_loads 0
  if {[llength $flops] > 0} {
    set last [lindex $flops end]
    foreach load [loads [[$last findITerm QN] getNet]] {
      lassign $load inst pin
      if {$inst eq "port"} continue
      incr fanout
      if {$pin eq "D"} { incr data_loads }
    }
  }
  set clocks {}
  foreach flop $flops {
    lappend clocks [trace_port [$flop findITerm CLK]]
  }
  puts $out "chain $chain\t[llength $flops]\t$end\t[lsort -unique $clocks]\t[expr {$fanout == 1 && $data_loads == 1}]\t[expr {$last eq {} ? {} : [$last getName]}]"
  foreach flop $flops {
    puts $out "link [$flop getName]"
  }
}

# Spare cells with the drivers of their inputs and the loads of their outputs
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set inputs {}
  set outputs {}
  set supplies 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {$net ne "NULL" && [$net getName] in {VDD VSS}} { incr supplies }
    } elseif {[$iterm isInputSignal]} {
      set driver "-"
      if {$net ne "NULL"} {
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [[$candidate getInst] getName] }
        }
        foreach bterm [$net getBTerms] { set driver "port:[$bterm getName]" }
      }
      lappend inputs "$pin=$driver"
    } elseif {[$iterm isOutputSignal]} {
      set loads 0
      if {$net ne "NULL"} {
        foreach candidate [$net getITerms] {
          if {[$candidate isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
      }
      lappend outputs "$pin=$loads"
    }
  }
  set clock [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [trace_port [$inst findITerm CLK] 1]}]
  set enable [expr {[$inst findITerm SE] eq "NULL" ? "-" : [trace_port [$inst findITerm SE] 1]}]
  puts $out "spare [$inst getName]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]\t[$inst isDoNotTouch]\t[join $inputs]\t[join $outputs]\t$clock\t$enable\t$supplies"
}
close $out
"""


def settings():
    """Read the flow settings that the targets bind."""
    values = {}
    for line in SETTINGS.read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def setting_list(name):
    """Read a list setting that may run over several lines."""
    text = SETTINGS.read_text()
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, flags=re.M)
    if not match:
        raise SystemExit(f"FAIL settings: no list {name} in {SETTINGS.name}")
    return match.group(1).split()


def dump(database, case=None):
    """Write the database's facts to text through an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        facts = Path(folder) / "facts.txt"
        prologue = f"read_db {database}\n"
        if case:
            prologue += f"set block [ord::get_db_block]\nsource {case}\n"
        script.write_text(prologue + DUMP)
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", str(script)],
            env={**__import__("os").environ, "DUMP_FILE": str(facts)},
            capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not facts.exists():
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("FAIL dump: OpenROAD could not read the database")
        for line in result.stdout.splitlines():
            if line.startswith("case: "):
                print(line)
        return facts.read_text().splitlines()


def south_order(ports):
    """The south edge's pin order, from the port list."""
    buses = {}
    for name in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)

    def bits(base):
        if base not in buses:
            raise KeyError(base)
        indices = buses[base]
        if indices == [None]:
            return [base]
        return [f"{base}[{index}]" for index in sorted(indices)]

    order = []
    for core in range(4):
        c = f"c{core}_"
        for name in ["clamp", "lost", "reset", "hold_ack", "txn_issue", "txn_issue_id", "txn_done",
                     "txn_done_id", "spill_start", "spill_valid", "spill_ready", "fill_start",
                     "fill_req", "fill_valid"]:
            order += bits(c + name)
        for spill, fill in zip(bits(c + "spill_data"), bits(c + "fill_data")):
            order += [spill, fill]
        order += bits(c + "test_shift") + bits(c + "test_capture")
        for test_in, test_out in zip(bits(c + "test_in"), bits(c + "test_out")):
            order += [test_in, test_out]
    for name in ["req_valid", "req_ready", "req_addr", "rsp_valid", "rsp_err", "rsp_data"]:
        order += bits("fab_" + name)
    return order


def spare_reach(band, centers):
    """Farthest distance, in x and in y at once, from a band site to its nearest island center."""
    left, right = band[0], band[2]
    worst = 0.0
    for bottom, top in sorted({(r[1], r[3]) for r in band[4]}):
        reach = [(x, max(abs(y - bottom), abs(y - top))) for x, y in centers]
        points = {left, right} | {x for x, _ in reach}
        points |= {(a[0] + b[0]) / 2 for a in reach for b in reach}
        for point in points:
            if left <= point <= right:
                worst = max(worst, min(max(abs(point - x), dy) for x, dy in reach))
    return worst


def check_spares(check, flow, spares, rows, macros, cell_area, macro_area, core_area):
    """Hold the spare-cell islands to the grid, their contents, ties and clocks."""
    pattern = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+\d*)_(\d+)$")
    islands = {}
    unnamed = []
    for spare in spares:
        match = pattern.match(spare["name"])
        if not match:
            unnamed.append(spare["name"])
            continue
        spare["kind"] = match.group(3)
        islands.setdefault((int(match.group(1)), int(match.group(2))), []).append(spare)
    area = sum((s["box"][2] - s["box"][0]) * (s["box"][3] - s["box"][1]) for s in spares)
    sizes = sorted({len(cells) for cells in islands.values()})
    check("spare islands", len(islands) == SPARE_GRID[0] * SPARE_GRID[1] and sizes == [SPARE_CELLS] and not unnamed,
          f"{len(islands)} islands of {', '.join(map(str, sizes)) or 'no'} cells, {len(spares)} in all, "
          f"{area:.1f} um2, utilization {100 * (cell_area + macro_area) / core_area:.2f}% with and "
          f"{100 * (cell_area - area + macro_area) / core_area:.2f}% without them"
          + (f", {len(unnamed)} named outside the pattern" if unnamed else ""))

    # Contents of each island
    expected = {}
    cells = setting_list("spare_cells")
    for master, count in zip(cells[0::2], cells[1::2]):
        kind = re.match(r"^([A-Z]+\d*)x", master).group(1).lower()
        expected[kind] = (master, int(count))
    expected["sdfh"] = ("SDFH", int(flow.get("spare_flops", 0)))
    expected["tielo"] = (flow.get("tie_low", "").split()[0], 1)
    expected["tiehi"] = (flow.get("tie_high", "").split()[0], 1)
    wrong = []
    for key, members in sorted(islands.items()):
        found = {}
        for spare in members:
            master, _ = expected.get(spare["kind"], ("?", 0))
            matches = (spare["master"].startswith("SDFH") and spare["master"].endswith("_L")
                       if spare["kind"] == "sdfh" else spare["master"] == master)
            found[spare["kind"]] = found.get(spare["kind"], 0) + (1 if matches else 100)
        if found != {kind: count for kind, (_, count) in expected.items()}:
            wrong.append(f"spare_{key[0]}_{key[1]}")
    check("spare kinds", not wrong and SPARE_KINDS <= expected.keys() and expected["sdfh"][1] == SPARE_FLOPS,
          f"{len(islands) - len(wrong)} of {len(islands)} islands hold "
          + ", ".join(f"{count} {kind}" for kind, (_, count) in expected.items())
          + (f", first wrong {wrong[0]}" if wrong else ""))

    # Grid of island centers over the cell band
    macro_bottom = min(m[5][1] for m in macros)
    band_rows = [r for r in rows if r[3] <= macro_bottom + 1e-6]
    if not band_rows:
        check("spare grid", False, "no cell rows below the macro row")
        return
    band = [min(r[0] for r in band_rows), min(r[1] for r in band_rows), max(r[2] for r in band_rows),
            max(r[3] for r in band_rows), band_rows]
    width, height = band[2] - band[0], band[3] - band[1]
    grid = (math.ceil(width / (2 * SPARE_REACH_UM) - 1e-9), math.ceil(height / (2 * SPARE_REACH_UM) - 1e-9))
    centers, off_grid = {}, []
    for (column, row), members in islands.items():
        x = (min(s["box"][0] for s in members) + max(s["box"][2] for s in members)) / 2
        y = (min(s["box"][1] for s in members) + max(s["box"][3] for s in members)) / 2
        centers[(column, row)] = (x, y)
        plan_x = band[0] + (column + 0.5) * width / grid[0]
        plan_y = band[1] + (row + 0.5) * height / grid[1]
        if max(abs(x - plan_x), abs(y - plan_y)) > SPARE_OFFSET_UM:
            off_grid.append(f"spare_{column}_{row} at {x:.2f} {y:.2f} for {plan_x:.2f} {plan_y:.2f}")
    positions = {(c, r) for c in range(grid[0]) for r in range(grid[1])}
    check("spare grid", grid == SPARE_GRID and tuple(int(v) for v in flow.get("spare_grid", "").split()) == grid
          and set(islands) == positions and not off_grid,
          f"band {width:.3f} x {height:.3f} um needs {grid[0]} x {grid[1]} islands, plan {SPARE_GRID[0]} x "
          f"{SPARE_GRID[1]}, {len(positions & set(islands))} of {len(positions)} grid points held, "
          f"{len(off_grid)} islands more than {SPARE_OFFSET_UM} um off their point"
          + (f", first {off_grid[0]}" if off_grid else ""))

    # Reach from every band site
    worst = spare_reach(band, list(centers.values())) if centers else math.inf
    check("spare reach", worst <= SPARE_REACH_UM and float(flow.get("spare_reach_um", "0").split(";")[0]) == SPARE_REACH_UM,
          f"farthest band site {worst:.2f} um from an island center in x and y, limit {SPARE_REACH_UM:.0f} um")

    # Placement status and dont_touch
    loose = [s["name"] for s in spares if s["status"] not in ("FIRM", "LOCKED")]
    touch = [s["name"] for s in spares if s["dont_touch"] == (s["kind"] == "sdfh")]
    check("spare fixed", not loose and not touch,
          f"{len(spares) - len(loose)} of {len(spares)} fixed, {len(touch)} with dont_touch wrong "
          f"(set on every spare but the flops)" + (f", first {(loose + touch)[0]}" if loose or touch else ""))

    # Supply pins, which global_connect leaves open on a dont_touch cell
    unpowered = [s["name"] for s in spares if s["supplies"] != 2]
    check("spare supplies", not unpowered,
          f"{len(spares) - len(unpowered)} of {len(spares)} spares with VDD and VSS connected"
          + (f", first open {unpowered[0]}" if unpowered else ""))

    # Ties of the combinational inputs and the flops' data, open outputs
    untied, driven = [], []
    for (column, row), members in islands.items():
        ties = {s["name"] for s in members if s["kind"] in ("tielo", "tiehi")}
        low = {s["name"] for s in members if s["kind"] == "tielo"}
        for spare in members:
            if spare["kind"] in ("tielo", "tiehi"):
                continue
            pins = {"D": spare["inputs"].get("D")} if spare["kind"] == "sdfh" else spare["inputs"]
            for pin, driver in pins.items():
                if driver not in (low if spare["kind"] == "sdfh" else ties):
                    untied.append(f"{spare['name']}/{pin}")
            if spare["kind"] != "sdfh":
                driven += [f"{spare['name']}/{pin}" for pin, loads in spare["outputs"].items() if loads]
    check("spare ties", not untied and not driven,
          f"{len(untied)} spare inputs not on a tie cell of their island, {len(driven)} combinational outputs "
          f"with a load" + (f", first {(untied + driven)[0]}" if untied or driven else ""))

    # Flops on the ungated clock and the scan enable
    flops = [s for s in spares if s["kind"] == "sdfh"]
    astray = [s["name"] for s in flops if s["clock"] != "clk" or s["enable"] != "scan_en"
              or s["inputs"].get("SI", "-") == "-"]
    check("spare flops", flops and not astray,
          f"{len(flops) - len(astray)} of {len(flops)} spare flops clocked by clk through buffers alone, "
          f"enabled by scan_en and fed on SI" + (f", first {astray[0]}" if astray else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--final", action="store_true", help="routed and filled database")
    parser.add_argument("--case", help="Tcl script applied to the database before the check (test case)")
    arguments = parser.parse_args()
    database = Path(arguments.database)
    if not database.exists():
        raise SystemExit(f"FAIL input: {database} does not exist")
    case = None
    if arguments.case:
        case = Path(arguments.case).resolve()
        if not case.is_file():
            raise SystemExit(f"FAIL input: {case} does not exist")
    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    print(f"check_floorplan: reading {database}" + (" as a final database" if arguments.final else ""))
    if case:
        print(f"check_floorplan: applying {case.name}")
    lines = dump(database, case)
    flow = settings()
    fillers = set(setting_list("filler_cells")) if arguments.final else set()
    dbu = 1000
    rows, insts, macro_pins, ports, supplies, chains = [], [], [], {}, {}, []
    links, spares = [], []
    for line in lines:
        kind, _, rest = line.partition(" ")
        fields = rest.split("\t")
        if kind == "dbu":
            dbu = int(rest)
        elif kind in ("die", "core"):
            box = [int(v) / dbu for v in rest.split()]
            if kind == "die":
                die = box
            else:
                core = box
        elif kind == "layers":
            layers = rest.split()
        elif kind == "row":
            rows.append([int(v) / dbu for v in rest.split()])
        elif kind == "inst":
            name, master, block, orient, status, box, macro_driver = fields
            insts.append((name, master, block == "1", orient, status, [int(v) / dbu for v in box.split()],
                          macro_driver == "1"))
        elif kind == "macropin":
            name, pin, box = fields
            macro_pins.append((name, pin, [int(v) / dbu for v in box.split()]))
        elif kind == "port":
            name, layer, box = fields
            ports[name] = (layer, [int(v) / dbu for v in box.split()])
        elif kind == "supply":
            supplies.setdefault(fields[0], set()).add(fields[1])
        elif kind == "chain":
            chains.append(fields)
        elif kind == "link":
            links.append(rest)
        elif kind == "spare":
            name, master, status, box, dont_touch, inputs, outputs, clock, enable, powered = fields
            spares.append({"name": name, "master": master, "status": status,
                           "box": [int(v) / dbu for v in box.split()], "dont_touch": dont_touch == "1",
                           "inputs": dict(pin.split("=", 1) for pin in inputs.split()),
                           "outputs": {pin: int(loads) for pin, loads in
                                       (entry.split("=", 1) for entry in outputs.split())},
                           "clock": clock, "enable": enable, "supplies": int(powered)})
        else:
            raise SystemExit(f"FAIL dump: unparsed line {line[:80]}")

    # Flow settings against the targets
    check("settings", float(flow.get("utilization", 0)) == UTILIZATION
          and float(flow.get("aspect_ratio", 0)) == ASPECT_RATIO
          and flow.get("max_signal_layer") == TOP_SIGNAL_LAYER
          and int(flow.get("scan_chain_count", 0)) == CHAINS
          and int(flow.get("scan_chain_limit", 0)) == CHAIN_LIMIT,
          f"utilization {flow.get('utilization')}, aspect {flow.get('aspect_ratio')}, "
          f"top signal layer {flow.get('max_signal_layer')}, {flow.get('scan_chain_count')} chains "
          f"of at most {flow.get('scan_chain_limit')}")

    # Outline and utilization
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    macros = [i for i in insts if i[2]]
    cells = [i for i in insts if not i[2] and i[1] not in fillers]
    filled = [i for i in insts if not i[2] and i[1] in fillers]
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    macro_area = sum(area(i[5]) for i in macros)
    cell_area = sum(area(i[5]) for i in cells)
    utilization = (cell_area + macro_area) / core_area
    check("outline", abs(core_width / core_height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          f"core {core_width:.2f} x {core_height:.2f} um, ratio {core_width / core_height:.3f}")
    figures = (f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2 with taps, macros {macro_area:.0f} um2, "
               f"core {core_area:.0f} um2)")
    if not arguments.final:
        check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"{figures}, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
    else:
        # The outline was sized from the placed cells and taps, and the clock tree and the timing
        # repair add cells after placement, so the target binds only the placed database.
        filler_area = sum(area(i[5]) for i in filled)
        print(f"SKIP utilization: {figures} without {len(filled)} fillers of {filler_area:.0f} um2; "
              f"the {100 * UTILIZATION:.0f}% target binds the placed cells and taps, and the clock tree "
              f"and timing repair add cells after placement")
    unplaced = [i[0] for i in insts if i[4] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    check("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))

    # Macro row: orientation, north band, channels and abutment
    bad_orient = [m[0] for m in macros if m[3] not in ("MX", "R180")]
    check("macro orientation", not bad_orient and len(macros) == 22,
          f"{len(macros)} macros, {len(bad_orient)} not MX or R180")
    top = max(m[5][3] for m in macros)
    bottom = min(m[5][1] for m in macros)
    check("macro row", core[3] - top < 0.1 and all(m[5][3] <= core[3] + 1e-6 for m in macros),
          f"macros from y {bottom:.3f} to {top:.3f}, core top {core[3]:.3f}")
    columns = {}
    for m in macros:
        columns.setdefault(round(m[5][0] if m[3] == "MX" else m[5][2], 3), []).append(m)
    edges = sorted((min(m[5][0] for m in ms), max(m[5][2] for m in ms), ms[0][3]) for ms in columns.values())
    channels, abutted, faced = [], [], True
    for (left0, right0, orient0), (left1, right1, orient1) in zip(edges, edges[1:]):
        gap = left1 - right0
        if orient0 == "R180" and orient1 == "MX":
            channels.append(gap)
        elif orient0 == "MX" and orient1 == "R180":
            abutted.append(gap)
        else:
            faced = False
    check("channels", faced and len(channels) == 9 and all(CHANNEL_UM[0] <= g <= CHANNEL_UM[1] for g in channels),
          f"{len(columns)} columns, channels {', '.join(f'{g:.2f}' for g in channels)} um")
    check("back to back", all(0 <= g < 0.06 for g in abutted),
          f"gaps {', '.join(f'{g:.3f}' for g in abutted)} um")
    off_grid = [m[0] for m in macros if any(abs(v * 1000 - round(v * 1000)) > 1e-6 for v in m[5])]
    off_track = [f"{name}/{pin}" for name, pin, box in macro_pins
                 if abs(((box[1] + box[3]) / 2 - M4_TRACK[0]) / M4_TRACK[1]
                        - round(((box[1] + box[3]) / 2 - M4_TRACK[0]) / M4_TRACK[1])) > 1e-3]
    check("macro grid", not off_grid and not off_track,
          f"{len(off_grid)} macros off the manufacturing grid, {len(off_track)} of {len(macro_pins)} pins off the M4 tracks")
    south_pins = {}
    for name, pin, box in macro_pins:
        south_pins.setdefault(name, {})[pin] = (box[1] + box[3]) / 2
    upside = [n for n, p in south_pins.items() if "clk" in p and p["clk"] > p.get("rd_out[0]", 0)]
    check("macro clock pins", not upside, f"{len(upside)} macros with clk at the north end")

    # Keep-out: no cell in the macro band except the taps of the clock rows beside raised clock pins
    band = [min(m[5][0] for m in macros), bottom, max(m[5][2] for m in macros), core[3]]
    overlap = lambda a, b: a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]
    gap = lambda a, b: max(b[0] - a[2], a[0] - b[2], 0) + max(b[1] - a[3], a[1] - b[3], 0)
    clock_pins = [box for name, pin, box in macro_pins if pin == "clk"]
    band_rows = [r for r in rows if overlap(r, band)]
    clock_rows = [r for r in band_rows if not any(overlap(r, m[5]) for m in macros)
                  and any(gap(r, pin) <= CLOCK_ROW_REACH for pin in clock_pins)]
    inside = [c for c in cells if overlap(c[5], band)]
    if not arguments.final:
        stray = [c[0] for c in inside if c[1] != flow.get("tap_cell") or not any(overlap(c[5], r) for r in clock_rows)]
        check("keep-out", not stray and len(clock_rows) == len(band_rows),
              f"{len(stray)} cells and {len(band_rows) - len(clock_rows)} rows in the macro row's band besides "
              f"{len(clock_rows)} clock rows with {len(inside) - len(stray)} taps")
    else:
        # The clock tree stage fixes each north macro's clock driver on the clock row beside its pin
        on_row = lambda c: any(overlap(c[5], r) for r in clock_rows)
        taps = [c for c in inside if c[1] == flow.get("tap_cell") and on_row(c)]
        drivers = [c for c in inside if c[6] and on_row(c)]
        stray = [c[0] for c in inside if c not in taps and c not in drivers]
        fill = [c for c in filled if overlap(c[5], band)]
        fill_on_rows = [c for c in fill if on_row(c)]
        stray += [c[0] for c in fill if c not in fill_on_rows]
        check("keep-out", not stray and len(clock_rows) == len(band_rows),
              f"{len(stray)} cells and {len(band_rows) - len(clock_rows)} rows in the macro row's band besides "
              f"{len(clock_rows)} clock rows with {len(taps)} taps, {len(drivers)} macro clock drivers and "
              f"{len(fill_on_rows)} fillers" + (f", first {stray[0]}" if stray else ""))

    # Pin edges and the south order
    names = list(ports)
    west_names = [n for n in names if not re.match(r"^(c\d|fab)_", n)]
    try:
        order = south_order(names)
    except KeyError as missing:
        order = []
        check("pin order", False, f"port {missing} is missing")
    on_south = [n for n in order if ports[n][1][1] <= die[1] + 1e-6]
    on_west = [n for n in west_names if ports[n][1][0] <= die[0] + 1e-6]
    check("pin sides", len(on_south) == len(order) and len(on_west) == len(west_names)
          and len(order) + len(west_names) == len(names),
          f"{len(on_south)} of {len(order)} wide-interface pins south, {len(on_west)} of {len(west_names)} west")
    placed_order = sorted(order, key=lambda n: (ports[n][1][0] + ports[n][1][2]) / 2)
    first = next((i for i, (a, b) in enumerate(zip(order, placed_order)) if a != b), None)
    check("pin order", order and first is None,
          f"{len(order)} south pins in the order core 0 to 3, then fabric" if first is None else
          f"position {first} holds {placed_order[first]}, expected {order[first]}")
    pin_layers = {ports[n][0] for n in names}
    check("pin layers", pin_layers <= {"M4", "M5", "M6", "M7"}, f"pins on {', '.join(sorted(pin_layers))}")

    # Routing and supply layers
    check("routing layers", layers == ["M2", TOP_SIGNAL_LAYER], f"signals from {layers[0]} to {layers[1]}")
    used = set().union(*supplies.values()) if supplies else set()
    check("supply layers", supplies.keys() >= {"VDD", "VSS"} and used <= SUPPLY_LAYERS,
          f"supply wires on {', '.join(sorted(used)) or 'nothing'}")

    # Scan chains
    flops = [i[0] for i in cells if i[1].startswith("SDFH")]
    plain = [i[0] for i in cells if re.match(r"^(DFF|DHL|DLL|SDFL)", i[1])]
    check("scan flops", not plain and flops, f"{len(flops)} SDFH flops, {len(plain)} without scan")
    lengths = [int(c[1]) for c in chains]
    ends_ok = all(c[2] == f"scan_out[{c[0]}]" for c in chains)
    domains_ok = all(len(c[3].split()) == 1 for c in chains)
    sync_ends = [c[5] for c in chains if c[4] == "1"]
    covered = len(set(links)) == len(links) == len(flops)
    check("scan chains", len(chains) == CHAINS and ends_ok and domains_ok and covered
          and max(lengths, default=CHAIN_LIMIT + 1) <= CHAIN_LIMIT and not sync_ends,
          f"{len(chains)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
          f"{len(set(links))} of {len(flops)} flops linked, ends {'right' if ends_ok else 'wrong'}, "
          f"{'one clock each' if domains_ok else 'mixed clocks'}, {len(sync_ends)} ending on a synchronizer stage")

    # Spare-cell islands
    check_spares(check, flow, spares, rows, macros, cell_area, macro_area, core_area)

    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
