# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan plan
# ============================================================================

import argparse
import re
import sys

import odb
from openroad import Design, Tech

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
MACRO_HALO = 40.0
PIN_CHANNEL_CELLS = 60.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42

# Port sides of the chip's pinout
PORT_SIDES = [
    (r"lb_ad\[(1[6-9]|2\d|3[01])\]", "north"),
    (r"lb_ad\[(\d|1[0-5])\]", "south"),
    (r"lb_be_n\[[23]\]", "north"),
    (r"lb_be_n\[[01]\]", "south"),
    (r"lb_(blast_n|ready_n|int_n)", "north"),
    (r"lb_(ads_n|wr)", "south"),
    (r"rin_.*", "west"),
    (r"rout_.*", "east"),
    (r"(clk|rst_n|lclk|test_mode|scan_en)", "west"),
    (r"(tck|tms|tdi|tdo)", "east"),
]
SUPPLY_PADS = {
    "north": ["vdd", "vss", "iovdd", "iovss"],
    "south": ["vdd", "vss", "iovdd", "iovss"],
    "east": ["vdd", "vss", "iovdd", "iovss"],
    "west": ["vdd", "vss"],
}

failures = []
passes = []


def result(group, name, good, detail):
    line = f"{'PASS' if good else 'FAIL'} {group}:{name}  {detail}"
    (passes if good else failures).append(line)
    print(line)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}").split()
        settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def nearest_side(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distance = {
        "west": centre_x - die[0],
        "east": die[2] - centre_x,
        "south": centre_y - die[1],
        "north": die[3] - centre_y,
    }
    return min(distance, key=distance.get)


# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------
def check_settings(settings):
    checks = [
        ("core_utilization", float(settings.get("core_utilization", 0)) == TARGET_UTILIZATION),
        ("macro_halo", float(settings.get("macro_halo", 0)) == MACRO_HALO),
        ("pin_channel", float(settings.get("pin_channel", 0)) >= 2 * MACRO_HALO + PIN_CHANNEL_CELLS),
        ("signal_layers", settings.get("signal_layers") == SIGNAL_LAYERS),
        ("max_route_layer", settings.get("max_route_layer") == "Metal5"),
        ("min_route_layer", settings.get("min_route_layer") in SIGNAL_LAYERS),
        ("track_pitch", float(settings.get("track_pitch_x", 0)) == TRACK_PITCH_X
            and float(settings.get("track_pitch_y", 0)) == TRACK_PITCH_Y),
    ]
    for name, good in checks:
        value = settings.get(name, f"{settings.get('track_pitch_x')} x {settings.get('track_pitch_y')}")
        result("settings", name, good, f"{name} = {value}")


# ----------------------------------------------------------------------------
# Floorplan of the placed design
# ----------------------------------------------------------------------------
def check_floorplan(block, tech, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    insts = list(block.getInsts())
    macros = [i for i in insts if i.getMaster().getType() == "BLOCK"]
    pads = [i for i in insts if i.getMaster().isPad()]
    cells = [i for i in insts if i.getMaster().isCore()]

    # Core sized from the synthesized netlist at the starting utilization, or
    # filling the pad ring less the I/O channel where the ring is larger
    cell_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in cells)
    macro_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in macros)
    basis = odb.dbDoubleProperty_find(block, "synth_cell_area_um2")
    ring = [p for p in pads if p.getMaster().getType().startswith("PAD_") and p.getMaster().getType() != "PAD_SPACER"]
    by_side = {"west": [], "south": [], "east": [], "north": []}
    for pad in ring:
        by_side[nearest_side(box_um(block, pad.getBBox()), die)].append(pad)
    sides_with_pads = [side for side, members in by_side.items() if members]
    result("floorplan", "pad_ring", len(sides_with_pads) == 4, f"pads on {', '.join(sides_with_pads) or 'no side'}")

    # Shortest side that its pads allow: pad widths, a filler beside each
    # supply pad, corners and the bond pad and seal ring depth
    gap = float(settings.get("supply_pad_gap", 5.0))
    depth = sum(float(settings.get(key, 0.0)) for key in ("sealring_offset", "bondpad_size", "io_length"))
    corner = float(settings.get("io_length", 180.0))

    def side_need(side):
        along = 0 if side in ("north", "south") else 1
        members = sorted(by_side[side], key=lambda pad: box_um(block, pad.getBBox())[along])
        length = sum(box_um(block, pad.getBBox())[along + 2] - box_um(block, pad.getBBox())[along] for pad in members)
        for first, second in zip(members, members[1:]):
            if "PAD_POWER" in (first.getMaster().getType(), second.getMaster().getType()):
                length += gap
        return length + 2 * corner + 2 * (depth - corner)

    pad_limited = (len(sides_with_pads) == 4
                   and die[2] - die[0] <= max(side_need("north"), side_need("south")) + 1.0
                   and die[3] - die[1] <= max(side_need("west"), side_need("east")) + 1.0)
    placed = f"placed cells and macros fill {100 * (cell_area + macro_area) / core_area:.1f}%"
    if basis is None:
        result("floorplan", "utilization", False, f"no sizing basis in the database, {placed}")
    else:
        starting = (basis.getValue() + macro_area) / core_area
        if pad_limited:
            good = starting <= TARGET_UTILIZATION + UTILIZATION_TOLERANCE
            detail = f"{100 * starting:.1f}% at synthesis in a core set by the pad ring, {placed}"
        else:
            good = abs(starting - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
            detail = f"{100 * starting:.1f}% at synthesis against {100 * TARGET_UTILIZATION:.0f}%, {placed}"
        result("floorplan", "utilization", good, detail)

    # Macros: placed, inside the core, apart, pins on a horizontal edge
    boxes = {m.getName(): box_um(block, m.getBBox()) for m in macros}
    for macro in macros:
        name = macro.getName()
        box = boxes[name]
        orientation = macro.getOrient()
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        result("floorplan", f"macro_place/{name}",
               macro.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER") and inside,
               f"{macro.getPlacementStatus()} at {box[0]:.2f} {box[1]:.2f}")
        if orientation not in ("R0", "MX"):
            result("floorplan", f"macro_orientation/{name}", False,
                   f"{orientation}: the pin edge is not horizontal")
            continue
        facing = "south" if orientation == "R0" else "north"
        free = (box[1] - core[1]) if facing == "south" else (core[3] - box[3])
        for other, other_box in boxes.items():
            if other == name or other_box[0] >= box[2] or other_box[2] <= box[0]:
                continue
            if facing == "south" and other_box[3] <= box[1]:
                free = min(free, box[1] - other_box[3])
            if facing == "north" and other_box[1] >= box[3]:
                free = min(free, other_box[1] - box[3])
        needed = 2 * MACRO_HALO + PIN_CHANNEL_CELLS
        result("floorplan", f"macro_orientation/{name}", free >= needed - 1e-3,
               f"{orientation}, pins face {facing} onto {free:.1f} um (needs {needed:.0f})")

    # Halos: no standard cell within the halo of a macro
    intruders = []
    for cell in cells:
        box = box_um(block, cell.getBBox())
        for name, macro_box in boxes.items():
            if (box[0] < macro_box[2] + MACRO_HALO - 1e-3 and box[2] > macro_box[0] - MACRO_HALO + 1e-3
                    and box[1] < macro_box[3] + MACRO_HALO - 1e-3 and box[3] > macro_box[1] - MACRO_HALO + 1e-3):
                intruders.append(f"{cell.getName()} by {name}")
                break
    result("floorplan", "halos", not intruders,
           f"{len(intruders)} cells inside a {MACRO_HALO:.0f} um halo" + (f", first {intruders[0]}" if intruders else ""))

    # Ports on their sides, each on its own pad
    for bterm in block.getBTerms():
        port = bterm.getName()
        net = bterm.getNet()
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, port)), None)
        pad_sides = {nearest_side(box_um(block, it.getInst().getBBox()), die)
                     for it in net.getITerms() if it.getInst().getMaster().getType().startswith("PAD_")}
        pins = [box_um(block, bterm.getBBox())] if bterm.getFirstPinPlacementStatus() != "NONE" else []
        pin_sides = {nearest_side(box, die) for box in pins}
        good = expected is not None and pad_sides == {expected} and pin_sides == {expected}
        result("floorplan", f"pin_side/{port}", good,
               f"pad {','.join(sorted(pad_sides)) or 'none'}, pin {','.join(sorted(pin_sides)) or 'unplaced'}, planned {expected}")
    for side, kinds in SUPPLY_PADS.items():
        for kind in kinds:
            inst = block.findInst(f"u_pad_{kind}_{side}")
            seen = nearest_side(box_um(block, inst.getBBox()), die) if inst else None
            result("floorplan", f"supply_pad/{kind}_{side}", seen == side, f"on the {seen} side" if seen else "missing")

    # Routing layers and tracks
    for layer_name in SIGNAL_LAYERS:
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer) if layer else None
        good = False
        detail = "no track grid"
        if grid:
            pitch_x = [b - a for a, b in zip(grid.getGridX()[:2], grid.getGridX()[1:3])]
            pitch_y = [b - a for a, b in zip(grid.getGridY()[:2], grid.getGridY()[1:3])]
            pitch_x = microns(block, pitch_x[0]) if pitch_x else 0
            pitch_y = microns(block, pitch_y[0]) if pitch_y else 0
            good = abs(pitch_x - TRACK_PITCH_X) < 1e-6 and abs(pitch_y - TRACK_PITCH_Y) < 1e-6
            detail = f"pitch {pitch_x:.2f} x {pitch_y:.2f} um"
        result("floorplan", f"tracks/{layer_name}", good, detail)
    top_level = tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    high = []
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.append(net.getName())
                break
            operation = decoder.next()
    result("floorplan", "routing_layers", not high,
           f"{len(high)} signal nets above {SIGNAL_LAYERS[-1]}" + (f", first {high[0]}" if high else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def check_scan(block):
    scan_flops = [i for i in block.getInsts() if i.findITerm("SCE") is not None and i.findITerm("SCD") is not None]
    if not scan_flops:
        result("scan", "chains", False, f"no scan flops, 0 of {SCAN_CHAINS} chains")
        return
    names = {i.getName() for i in scan_flops}
    heads = 0
    for flop in scan_flops:
        net = flop.findITerm("SCD").getNet()
        source = None
        for _ in range(16):
            if net is None:
                break
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                break
            driver = drivers[0].getInst()
            if driver.getName() in names:
                source = driver
                break
            # Buffers, inverters and lockup latches pass the chain on
            inputs = [it for it in driver.getITerms() if it.isInputSignal()]
            if len(inputs) > 1:
                inputs = [it for it in inputs if it.getMTerm().getName() == "D"]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
        if source is None:
            heads += 1
    result("scan", "chains", heads == SCAN_CHAINS,
           f"{heads} chains over {len(scan_flops)} scan flops, planned {SCAN_CHAINS}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--db")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--settings", default="flow/config.tcl")
parser.add_argument("--only", choices=["settings", "floorplan", "scan"], action="append")
arguments = parser.parse_args()
groups = arguments.only or ["settings", "floorplan", "scan"]

tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
if arguments.db:
    design.readDb(arguments.db)
elif arguments.def_file:
    design.readDef(arguments.def_file)
else:
    sys.exit("check_floorplan: give --db or --def")
block = design.getBlock()
if block is None:
    sys.exit("check_floorplan: no design read")

settings = read_settings(arguments.settings)
if "settings" in groups:
    check_settings(settings)
if "floorplan" in groups:
    check_floorplan(block, block.getDataBase().getTech(), settings)
if "scan" in groups:
    check_scan(block)

print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed"
      + ("" if len(groups) == 3 else f", only {' '.join(groups)}"))
for line in failures:
    print(line)
sys.exit(1 if failures else 0)
