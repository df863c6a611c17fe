#!/usr/bin/env python3
"""Pin edges and order of the ifs abstract against the integration notes."""

import argparse
import re
import sys
from pathlib import Path

from check_results import fail, failures, finish, succeed

ROOT = Path(__file__).resolve().parent.parent
NOTES = ROOT / "doc" / "integration.rst"
EDGES = ("south", "west", "north", "east")
# Along each edge, the documented direction that counts as ascending
ASCENDING = {("west", "east"): 1, ("east", "west"): -1, ("south", "north"): 1, ("north", "south"): -1}

ITEM = re.compile(
    r"for i from (?P<first>\d+) to (?P<last>\d+), ``(?P<left>[^`]+)\[i\]`` then ``(?P<right>[^`]+)\[i\]``"
    r"|``(?P<bus>[^`]+)\[(?P<low>\d+)\]`` to ``\[(?P<high>\d+)\]``"
    r"|``(?P<name>[^`]+)``")


class TableError(Exception):
    pass


def expand(text):
    """The pins that a sentence of the notes names, in order."""
    pins = []
    for match in ITEM.finditer(" ".join(text.split())):
        if match.group("first"):
            for index in range(int(match.group("first")), int(match.group("last")) + 1):
                pins += [f"{match.group('left')}[{index}]", f"{match.group('right')}[{index}]"]
        elif match.group("bus"):
            pins += [f"{match.group('bus')}[{index}]"
                     for index in range(int(match.group("low")), int(match.group("high")) + 1)]
        else:
            pins.append(match.group("name"))
    return pins


def section(lines, title):
    """The lines under a heading, up to the next heading of the same or a higher level."""
    for index, line in enumerate(lines[:-1]):
        underline = lines[index + 1]
        if line.strip() == title and underline and set(underline.strip()) <= set("=-~^") \
                and len(underline.strip()) >= len(title):
            mark = underline.strip()[0]
            end = index + 2
            while end < len(lines) - 1:
                below = lines[end + 1].strip()
                if lines[end].strip() and below and set(below) == {mark} and len(below) >= len(lines[end].strip()):
                    break
                end += 1
            return lines[index + 2:end]
    raise TableError(f"no section '{title}'")


def list_table(lines):
    """Rows of the first list-table in the lines, each a list of cell texts."""
    start = next((i for i, line in enumerate(lines) if line.strip().startswith(".. list-table::")), None)
    if start is None:
        raise TableError("no list-table")
    rows = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped:
            continue
        if not line.startswith("   "):
            break
        if stripped.startswith(":"):
            continue
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            raise TableError(f"unparsed table line: {stripped}")
    if len(rows) < 2:
        raise TableError("the pin table has no rows")
    return rows[1:]


def edge_order(lines, edge):
    """Direction sentence, stated count and text of an edge's order paragraph."""
    text = " ".join(" ".join(lines).split())
    match = re.search(rf"The ([\d,]+) {edge}-edge pins run from (\w+) to (\w+)", text)
    if not match:
        raise TableError(f"no sentence giving the {edge} edge's direction")
    count, start, end = int(match.group(1).replace(",", "")), match.group(2), match.group(3)
    if (start, end) not in ASCENDING:
        raise TableError(f"direction from {start} to {end} does not run along the {edge} edge")
    return count, ASCENDING[(start, end)], text[match.end():]


def documented():
    """{edge: (direction, [pins])} from the pin order section of the integration notes."""
    lines = section(NOTES.read_text().splitlines(), "Pin order")
    order = {}

    # South edge: groups, the core group's list and each group's count
    south = section(lines, "South edge")
    count, direction, _ = edge_order(south, "south")
    text = "\n".join(south)
    core_match = re.search(r"Inside core group K the pins are, in this order:\n(.*?)\n\n(?=\S)(?!#\.)", text + "\n\n.",
                           re.S)
    if not core_match:
        raise TableError("no list of the pins inside a core group")
    core_items = [item for item in re.split(r"\n#\. ", "\n" + core_match.group(1).strip()) if item.strip()]
    core_pins = [pin for item in core_items for pin in expand(item)]
    if not core_pins or not all(pin.startswith("cK_") for pin in core_pins):
        raise TableError("the core group's list names a pin outside cK_")
    groups = {}
    pins = []
    for row in list_table(south):
        if len(row) != 3:
            raise TableError(f"row with {len(row)} cells: {row}")
        group = expand(row[0])
        if len(group) != 1 or not row[1].replace(",", "").isdigit():
            raise TableError(f"unparsed group row: {row}")
        group, stated = group[0], int(row[1].replace(",", ""))
        same = re.fullmatch(r"As ``(\w+)``", row[2].strip())
        core = re.fullmatch(r"c(\d)_", group)
        if same:
            if same.group(1) not in groups:
                raise TableError(f"{group} follows {same.group(1)}, which comes later")
            members = [group + pin[len(same.group(1)):] for pin in groups[same.group(1)]]
        elif core and "(below)" in row[2]:
            members = [f"c{core.group(1)}_" + pin[3:] for pin in core_pins]
        else:
            members = expand(row[2])
        if len(members) != stated:
            raise TableError(f"group {group} lists {len(members)} pins against the {stated} stated")
        groups[group] = members
        pins += members
    if len(pins) != count:
        raise TableError(f"south groups add up to {len(pins)} pins against the {count} stated")
    order["south"] = (direction, pins)

    # West edge: one sentence
    count, direction, rest = edge_order(section(lines, "West edge"), "west")
    pins = expand(rest.split(". ")[0] if ". " in rest else rest)
    if len(pins) != count:
        raise TableError(f"west sentence names {len(pins)} pins against the {count} stated")
    order["west"] = (direction, pins)
    return order


def read_lef(text):
    """Macro size and {pin: (use, [(layer, box)])} of the first macro."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.M)
    if not size:
        raise TableError("the abstract has no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise TableError("the abstract's ORIGIN is not 0 0")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(box, width, height):
    """The die edge that a pin shape touches, or None."""
    touching = [edge for edge, hit in zip(EDGES, (box[1] <= 1e-6, box[0] <= 1e-6,
                                                  box[3] >= height - 1e-6, box[2] >= width - 1e-6)) if hit]
    return touching[0] if len(touching) == 1 else None


def swap_pins(text, case):
    """The abstract with the shapes of each pair of pins in the case description exchanged."""
    pairs = []
    for line in case.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "swap" or len(words) != 3:
            raise TableError(f"unparsed case line: {line}")
        pairs.append(words[1:])
    if not pairs:
        raise TableError(f"{case.name} names no pins to swap")
    for first, second in pairs:
        ports = {}
        for name in (first, second):
            match = re.search(rf"^  PIN {re.escape(name)}\n.*?(^    PORT\n.*?^    END\n)", text, re.M | re.S)
            if not match:
                raise TableError(f"the abstract has no pin {name} to swap")
            ports[name] = match
        ahead, behind = sorted(ports.values(), key=lambda match: match.start(1))
        text = (text[:ahead.start(1)] + behind.group(1) + text[ahead.end(1):behind.start(1)]
                + ahead.group(1) + text[behind.end(1):])
        print(f"check_lef_pins: swapped the shapes of {first} and {second}", flush=True)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--case", help="case description naming pins whose shapes are swapped in a copy")
    parser.add_argument("--build", default="build/checks/lef_pins", help="folder for the swapped copy")
    arguments = parser.parse_args()
    lef = Path(arguments.lef)
    if not lef.is_file():
        fail(f"input: {lef} does not exist")
        finish()

    # Read the documented order
    print(f"check_lef_pins: reading the pin order of the integration notes", flush=True)
    try:
        order = documented()
    except TableError as error:
        fail(f"table: {error}")
        finish()
    total = sum(len(pins) for _, pins in order.values())
    succeed(f"table: {', '.join(f'{len(pins)} pins on the {edge} edge' for edge, (_, pins) in order.items())}")

    # Read the abstract, or a copy with pins swapped
    text = lef.read_text()
    if arguments.case:
        build = Path(arguments.build)
        build.mkdir(parents=True, exist_ok=True)
        try:
            text = swap_pins(text, Path(arguments.case))
        except TableError as error:
            fail(f"case: {error}")
            finish()
        lef = build / f"{Path(arguments.case).stem}.lef"
        lef.write_text(text)
    print(f"check_lef_pins: reading {lef}", flush=True)
    try:
        width, height, pins = read_lef(text)
    except TableError as error:
        fail(f"abstract: {error}")
        finish()
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    print(f"check_lef_pins: {len(signals)} signal pins on a {width} x {height} um abstract", flush=True)

    # Every documented pin present, and no other
    named = [pin for _, pins_on_edge in order.values() for pin in pins_on_edge]
    missing = [pin for pin in named if pin not in signals]
    extra = sorted(set(signals) - set(named))
    repeated = len(named) - len(set(named))
    if missing or extra or repeated:
        fail(f"pins: {len(missing)} documented pins missing" + (f", first {missing[0]}" if missing else "")
             + f", {len(extra)} abstract pins not documented" + (f", first {extra[0]}" if extra else "")
             + f", {repeated} named twice in the notes")
    else:
        succeed(f"pins: all {total} documented pins present, none other")

    # Edge and order along each edge
    for edge, (direction, expected) in order.items():
        placed = []
        wrong = []
        for pin in expected:
            if pin not in signals:
                continue
            boxes = [box for _, box in signals[pin]]
            edges = {edge_of(box, width, height) for box in boxes}
            if not boxes or edges != {edge}:
                wrong.append((pin, "/".join(sorted(str(found) for found in edges)) or "no shape"))
                continue
            along = [(box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2 for box in boxes]
            placed.append((direction * min(along), pin))
        if wrong:
            fail(f"edge {edge}: {len(wrong)} pins not on the {edge} edge, first {wrong[0][0]} on {wrong[0][1]}")
        else:
            succeed(f"edge {edge}: {len(placed)} pins on the {edge} edge")
        present = [pin for pin in expected if pin in {name for _, name in placed}]
        actual = [pin for _, pin in sorted(placed)]
        first = next((i for i, (a, b) in enumerate(zip(present, actual)) if a != b), None)
        coordinates = sorted(position for position, _ in placed)
        shared = sum(1 for a, b in zip(coordinates, coordinates[1:]) if abs(a - b) < 1e-6)
        if first is not None:
            fail(f"order {edge}: position {first} holds {actual[first]}, expected {present[first]}")
        elif shared:
            fail(f"order {edge}: {shared} pins share a position with their neighbour")
        else:
            succeed(f"order {edge}: {len(actual)} pins in the documented order")
    finish()


if __name__ == "__main__":
    sys.exit(main())
