# ============================================================================
# check_pads.py  Pad ring against the specification's pad tables
# ============================================================================

import argparse
import os
import re
import shutil
import sys

from openroad import Design, Tech

SIGNAL_PADS = 86
SUPPLY_PADS = {"VDD": 4, "VSS": 4, "IOVDD": 3, "IOVSS": 3}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIDES = ["north", "south", "west", "east"]
PAD_TYPES = {"PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"}

failures = []


def result(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'} pads:{name}  {detail}")
    if not good:
        failures.append(name)


def stop(message):
    print(f"FAIL pads:input  {message}")
    print("PAD CHECK FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Specification tables
# ----------------------------------------------------------------------------
# A simple rst table: its border gives the column spans, a row whose first
# column is blank continues the row above.
def rst_table(lines, title):
    captions = [index for index, line in enumerate(lines) if re.fullmatch(r"Table [\d.]+ " + title, line.strip())]
    if len(captions) != 1:
        stop(f"{len(captions)} tables captioned '{title}' in the specification, expected one")
    start = captions[0]
    borders = [index for index in range(start, min(start + 200, len(lines)))
               if re.fullmatch(r"=+( +=+)*", lines[index].strip())]
    if len(borders) < 3 or lines[borders[0]] != lines[borders[1]] or lines[borders[0]] != lines[borders[2]]:
        stop(f"'{title}' is not a simple table with a header")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def split(line):
        if line[:starts[0]].strip():
            stop(f"'{title}': text left of the table in '{line.strip()}'")
        return [line[a:b].strip() for a, b in zip(starts, starts[1:] + [None])]

    header = split(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = split(line)
        if cells[0] == "" and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)
    return header, rows


# Table entry to pad instance: ``lb_ad[16]`` is u_pad_lb_ad_16, VSS on the
# north side is u_pad_vss_north.
def instance_name(entry, side):
    port = re.fullmatch(r"``(\w+)(?:\[(\d+)\])?``", entry)
    if port:
        return "u_pad_" + port.group(1) + (f"_{port.group(2)}" if port.group(2) else ""), port.group(1)
    if entry in SUPPLY_PADS:
        return f"u_pad_{entry.lower()}_{side}", None
    stop(f"pad order entry '{entry}' on the {side} side is neither a port nor a supply")


def read_pad_order(lines):
    header, rows = rst_table(lines, "Pad order")
    if [name.lower() for name in header[1:]] != SIDES:
        stop(f"pad order columns are {header}, expected Position and {', '.join(SIDES)}")
    order = {side: [] for side in SIDES}
    for row in rows:
        if not row[0].isdigit():
            stop(f"pad order row '{' '.join(row)}' has no position")
        for side, entry in zip(SIDES, row[1:]):
            if entry:
                if len(order[side]) != int(row[0]) - 1:
                    stop(f"pad order: {side} side has a gap before position {row[0]}")
                order[side].append(instance_name(entry, side))
    return order


# Pins column: ``lb_ad[31:0]``, other outputs, inputs, core supply, I/O supply
def read_pad_cells(lines):
    header, rows = rst_table(lines, "Pad cells")
    cells = {}
    for pins, cell, _ in rows:
        names = [name.strip() for name in cell.split(",")]
        if not all(re.fullmatch(r"sg13g2_IOPad\w+", name) for name in names):
            stop(f"pad cell row '{pins}' names '{cell}'")
        bus = re.fullmatch(r"``(\w+)\[\d+:\d+\]``", pins)
        if bus:
            cells[bus.group(1)] = names[0]
        elif pins in ("other outputs", "inputs"):
            cells[pins] = names[0]
        elif pins in ("core supply", "I/O supply"):
            for name in names:
                if name not in SUPPLY_CELLS:
                    stop(f"supply pad cell {name} is not a supply cell")
                cells[SUPPLY_CELLS[name]] = name
        else:
            stop(f"pad cell row '{pins}' not understood")
    for key in ("other outputs", "inputs", *SUPPLY_PADS):
        if key not in cells:
            stop(f"pad cell table gives no cell for {key}")
    return cells


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pad_sides(block):
    die = block.getDieArea()
    by_side = {side: [] for side in SIDES}
    for inst in block.getInsts():
        if inst.getMaster().getType() not in PAD_TYPES:
            continue
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            result(f"placed/{inst.getName()}", False, "pad is not placed")
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distance, key=distance.get)
        along = x if side in ("north", "south") else y
        by_side[side].append((along, inst))
    return {side: [inst for _, inst in sorted(members, key=lambda item: item[0])]
            for side, members in by_side.items()}


def port_direction(inst):
    iterm = inst.findITerm("pad")
    if iterm is None or iterm.getNet() is None:
        return None
    directions = {bterm.getIoType() for bterm in iterm.getNet().getBTerms()}
    return directions.pop() if len(directions) == 1 else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def supply_kind(name):
    return re.fullmatch(r"u_pad_(vdd|vss|iovdd|iovss)_\w+", name).group(1).upper()


def check_order(order, placed):
    for side in SIDES:
        expected = [name for name, _ in order[side]]
        found = [inst.getName() for inst in placed[side]]
        wrong = [f"{n + 1}: {f} for {e}" for n, (e, f) in enumerate(zip(expected, found)) if e != f]
        if len(expected) != len(found):
            wrong.insert(0, f"{len(found)} pads for {len(expected)}")
        result(f"order/{side}", not wrong,
               f"{len(found)} pads in the table's order" if not wrong else "; ".join(wrong[:6]))


def check_counts(order, placed):
    supplies = {kind: 0 for kind in SUPPLY_PADS}
    signals = 0
    for side in SIDES:
        for inst in placed[side]:
            kind = SUPPLY_CELLS.get(inst.getMaster().getName())
            if kind:
                supplies[kind] += 1
            else:
                signals += 1
    listed = {kind: 0 for kind in SUPPLY_PADS}
    for side in SIDES:
        for name, port in order[side]:
            if port is None:
                listed[supply_kind(name)] += 1
    result("signal_count", signals == SIGNAL_PADS, f"{signals} signal pads, {SIGNAL_PADS} required")
    for kind, count in SUPPLY_PADS.items():
        good = supplies[kind] == count and listed[kind] == count
        result(f"supply_count/{kind}", good,
               f"{supplies[kind]} placed and {listed[kind]} in the pad order, {count} required")
    for side in SIDES:
        for kind in ("VDD", "VSS"):
            count = sum(1 for inst in placed[side] if SUPPLY_CELLS.get(inst.getMaster().getName()) == kind)
            result(f"core_supply/{kind}_{side}", count == 1, f"{count} {kind} on the {side} side, one required")


def check_cells(order, placed, cells):
    port_of = {name: port for side in SIDES for name, port in order[side]}
    wrong = []
    checked = 0
    for side in SIDES:
        for inst in placed[side]:
            name = inst.getName()
            master = inst.getMaster().getName()
            port = port_of.get(name)
            if port is None:
                expected = cells[supply_kind(name)]
            elif port in cells:
                expected = cells[port]
            else:
                direction = port_direction(inst)
                if direction == "OUTPUT":
                    expected = cells["other outputs"]
                elif direction == "INPUT":
                    expected = cells["inputs"]
                else:
                    wrong.append(f"{name} reaches no single port")
                    continue
            checked += 1
            if master != expected:
                wrong.append(f"{name} is {master}, the specification names {expected}")
    result("cells", not wrong, f"{checked} pads of the named cells" if not wrong else "; ".join(wrong[:6]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("database", help="an .odb, or a .def read with --lef")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--spec", default="doc/specification.rst")
parser.add_argument("--work", default="build/own_checks/pads")
arguments = parser.parse_args()

if not os.path.isfile(arguments.spec):
    stop(f"specification {arguments.spec} not found")
if not os.path.isfile(arguments.database):
    stop(f"database {arguments.database} not found")
spec_lines = open(arguments.spec).read().splitlines()
order = read_pad_order(spec_lines)
cells = read_pad_cells(spec_lines)

# The flow rewrites its databases, so a copy is read.
os.makedirs(arguments.work, exist_ok=True)
copy = os.path.join(arguments.work, os.path.basename(arguments.database))
if not os.path.exists(copy) or not os.path.samefile(arguments.database, copy):
    shutil.copyfile(arguments.database, copy)
tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
if copy.endswith(".odb"):
    design.readDb(copy)
else:
    design.readDef(copy)
block = design.getBlock()
if block is None:
    stop(f"no design read from {arguments.database}")

placed = pad_sides(block)
check_order(order, placed)
check_counts(order, placed)
check_cells(order, placed, cells)
total = sum(len(placed[side]) for side in SIDES)
print(f"pads: {total} placed, " + ", ".join(f"{side} {len(placed[side])}" for side in SIDES))
if failures:
    print(f"PAD CHECK FAIL: {len(failures)} checks")
    sys.exit(1)
print("PAD CHECK PASS")
