#!/usr/bin/env python3
"""Floorplan and scan check of a placed or final ifs database."""

import argparse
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

proc clock_port {iterm} {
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
    lappend clocks [clock_port [$flop findITerm CLK]]
  }
  puts $out "chain $chain\t[llength $flops]\t$end\t[lsort -unique $clocks]\t[expr {$fanout == 1 && $data_loads == 1}]\t[expr {$last eq {} ? {} : [$last getName]}]"
  foreach flop $flops {
    puts $out "link [$flop getName]"
  }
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
    links = []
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

    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
