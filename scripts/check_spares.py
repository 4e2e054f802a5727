# ============================================================================
# check_spares.py  Spare-cell share, tie-offs and reach
# ============================================================================

import argparse
import math
import os
import re
import shutil
import sys

from openroad import Design, Tech

MINIMUM_SHARE_PCT = 1.0
REACH_UM = 200.0
MAP_TOLERANCE_UM = 0.01

# Spare cells are spare_<group>_<cell>, their tie cells spare_<group>_tie_<n>.
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
TIE_MASTERS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

# Cells that never reach the netlist: fill, decap and taps
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_\w+")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

failures = []


def result(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'} spares:{name}  {detail}")
    if not good:
        failures.append(name)


def stop(message):
    print(f"FAIL spares:input  {message}")
    print("SPARE CHECK FAIL")
    sys.exit(1)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def is_instance(inst):
    master = inst.getMaster()
    return master.isCore() and master.getType() not in PHYSICAL_TYPES and not PHYSICAL_ONLY.fullmatch(master.getName())


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            yield iterm


# A net that only tie cells drive
def tied(net):
    if net is None or net.getBTerms():
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return bool(drivers) and all(TIE_MASTERS.get(d.getInst().getMaster().getName()) == d.getMTerm().getName()
                                 for d in drivers)


def loaded(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    return bool(net.getBTerms()) or any(other.getInst() != iterm.getInst() for other in net.getITerms())


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def read_groups(block, listed):
    groups = {}
    in_use = []
    loose = []
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if not match or not is_instance(inst):
            continue
        group = groups.setdefault(int(match.group(1)), {"cells": [], "used": [], "ties": []})
        if inst.getMaster().getName() in TIE_MASTERS:
            group["ties"].append(inst)
        elif inst.getName() in listed:
            group["used"].append(inst)
        elif any(loaded(iterm) for iterm in signal_iterms(inst, output=True)):
            in_use.append(inst.getName())
        else:
            group["cells"].append(inst)
            untied = [iterm.getMTerm().getName() for iterm in signal_iterms(inst, output=False)
                      if not tied(iterm.getNet())]
            if untied:
                loose.append(f"{inst.getName()}/{','.join(untied)}")
    return groups, in_use, loose


def read_used(block, path):
    if not os.path.isfile(path):
        stop(f"list of used spares {path} not found")
    listed = {}
    for number, line in enumerate(open(path), 1):
        fields = line.partition("#")[0].split()
        if not fields:
            continue
        if len(fields) != 1:
            stop(f"{path}:{number}: line not understood: {line.strip()}")
        listed[fields[0]] = number
    wrong = []
    for name, number in listed.items():
        inst = block.findInst(name)
        if inst is None:
            wrong.append(f"{name} (line {number}) not in the database")
        elif (not SPARE_NAME.fullmatch(name) or not is_instance(inst)
              or inst.getMaster().getName() in TIE_MASTERS):
            wrong.append(f"{name} (line {number}) is {inst.getMaster().getName()}, not a spare cell")
    return listed, wrong


def centres_of(block, groups, kinds):
    centres = []
    for group in groups.values():
        points = [centre(block, inst) for kind in kinds for inst in group[kind]]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    return centres


def check_map(block, path, groups):
    if not os.path.isfile(path):
        stop(f"spare map {path} not found")
    listed = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "group":
            continue
        if len(fields) != 5 or not re.fullmatch(r"spare_\d+", fields[0]):
            stop(f"{path}:{number}: line not understood: {line.strip()}")
        try:
            listed[fields[1]] = (fields[0], fields[2], float(fields[3]), float(fields[4]))
        except ValueError:
            stop(f"{path}:{number}: location not understood: {line.strip()}")
    wrong = []
    in_database = set()
    for number, group in groups.items():
        for inst in group["cells"] + group["used"] + group["ties"]:
            name = inst.getName()
            in_database.add(name)
            if name not in listed:
                wrong.append(f"{name} missing")
                continue
            group_name, master, x, y = listed[name]
            location = [microns(block, value) for value in inst.getLocation()]
            if (group_name != f"spare_{number}" or master != inst.getMaster().getName()
                    or abs(location[0] - x) > MAP_TOLERANCE_UM or abs(location[1] - y) > MAP_TOLERANCE_UM):
                wrong.append(f"{name} is {inst.getMaster().getName()} at ({location[0]:.2f}, {location[1]:.2f})")
    wrong += [f"{name} listed but not a spare of the database" for name in sorted(set(listed) - in_database)]
    result("map", not wrong, f"{len(listed)} entries agree with the database" if not wrong
           else f"{len(wrong)} differ: " + "; ".join(wrong[:5]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("database", help="an .odb, or a .def read with --lef")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--map", help="the flow's spare-cell map, checked against the database")
parser.add_argument("--used", help="spare cells that an ECO has put to use, one a line")
parser.add_argument("--work", default="build/own_checks/spares")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    stop(f"database {arguments.database} not found")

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

instances = [inst for inst in block.getInsts() if is_instance(inst)]
listed, unknown = read_used(block, arguments.used) if arguments.used else ({}, [])
groups, in_use, loose = read_groups(block, listed)
groups = {number: group for number, group in groups.items() if group["cells"] or group["used"]}
remaining_count = sum(len(group["cells"]) for group in groups.values())
used_count = sum(len(group["used"]) for group in groups.values())
spare_count = remaining_count + used_count
share = 100.0 * spare_count / len(instances) if instances else 0.0
remaining_share = 100.0 * remaining_count / len(instances) if instances else 0.0

# Used and remaining spares by master
masters = {}
for group in groups.values():
    for kind in ("used", "cells"):
        for inst in group[kind]:
            counts = masters.setdefault(inst.getMaster().getName(), {"used": 0, "cells": 0})
            counts[kind] += 1
print(f"spares: {'master':<18} {'total':>6} {'used':>6} {'remaining':>10}")
for master, counts in sorted(masters.items()):
    print(f"spares: {master:<18} {counts['used'] + counts['cells']:>6} {counts['used']:>6} {counts['cells']:>10}")
print(f"spares: {'total':<18} {spare_count:>6} {used_count:>6} {remaining_count:>10}")

# Used spares, when an ECO list is given
if arguments.used:
    wrong = unknown + [f"{name} drives logic but is not listed" for name in sorted(in_use)]
    result("used", not wrong, f"{len(listed)} listed spare cells found, no other spare drives logic" if not wrong
           else f"{len(wrong)} wrong: " + "; ".join(wrong[:6]))

# Share, judged on every spare of the map, used ones included
result("share", share >= MINIMUM_SHARE_PCT,
       f"{spare_count} spare cells in {len(groups)} groups, {share:.2f}% of {len(instances)} instances "
       f"(at least {MINIMUM_SHARE_PCT:.0f}%, judged on the whole map), remaining {remaining_count} or "
       f"{remaining_share:.2f}%" + (f", {len(in_use)} unlisted in use" if in_use else ""))

# Tie-offs of the remaining spares, placement of all
result("tied", not loose, f"every input of {remaining_count} remaining spare cells on a tie cell" if not loose
       else f"{len(loose)} spare cells with inputs not on a tie cell: " + "; ".join(loose[:6]))
unplaced = [inst.getName() for group in groups.values() for inst in group["cells"] + group["used"] + group["ties"]
            if not inst.isPlaced()]
result("placed", not unplaced, "every spare and tie cell placed" if not unplaced
       else f"{len(unplaced)} not placed: " + "; ".join(unplaced[:6]))


# Reach from every other standard cell to the nearest group's centre
def farthest(centres):
    worst = (0.0, "none")
    for inst in instances:
        if SPARE_NAME.fullmatch(inst.getName()):
            continue
        x, y = centre(block, inst)
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > worst[0]:
            worst = (nearest, inst.getName())
    return worst


centres = centres_of(block, groups, ("cells", "used"))
worst = farthest(centres) if centres else (0.0, "none")
if centres:
    remaining_centres = centres_of(block, groups, ("cells",))
    remaining_worst = farthest(remaining_centres) if remaining_centres else (math.inf, "every cell")
    result("reach", worst[0] <= REACH_UM,
           f"farthest cell {worst[1]} is {worst[0]:.1f} um from a group centre (at most {REACH_UM:.0f} um, "
           f"judged on the whole map), {remaining_worst[0]:.1f} um from a group with spares remaining "
           f"({len(remaining_centres)} groups)")
else:
    result("reach", False, "no spare group to reach")

if arguments.map:
    check_map(block, arguments.map, groups)

print(f"spares: {spare_count} cells ({used_count} used, {remaining_count} remaining), {share:.2f}% of "
      f"{len(instances)} instances, worst distance {worst[0]:.1f} um")
if failures:
    print(f"SPARE CHECK FAIL: {len(failures)} checks")
    sys.exit(1)
print("SPARE CHECK PASS")
