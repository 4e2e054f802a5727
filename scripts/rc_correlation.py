# ============================================================================
# rc_correlation.py  Wire resistance and capacitance by layer from extraction
# ============================================================================
#
# Fits the extracted total wire resistance and capacitance of each routed net
# against its routed length on each signal layer (least squares, one term a
# layer and one a via), and prints the nominal values as the layer_rc table of
# flow/parasitics.tcl. The SPEF is one corner's; --scale divides it back to
# the nominal model.
#
#   openroad -python -exit scripts/rc_correlation.py \
#       --db build/tringa/6_route.odb --spef build/tringa/6_route_slow.spef --scale 1.11

import argparse
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH_UM = 20.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--db", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--scale", type=float, default=1.0)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
decoder_type = odb.dbWireDecoder
path_starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)

# Routed length on each layer and via count, a net
routed = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    decoder = decoder_type()
    decoder.begin(net.getWire())
    previous = None
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == decoder_type.END_DECODE:
            break
        if opcode in path_starts:
            previous = None
            layer = decoder.getLayer().getName()
        elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = (point[0], point[1])
        elif opcode in (decoder_type.VIA, decoder_type.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
    routed[net.getName()] = [lengths[name] for name in LAYERS] + [vias]

# Total capacitance and summed resistance a net from the SPEF
names = {}
capacitance = {}
resistance = {}
net = None
section = None
with open(arguments.spef) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].strip().replace("\\", "")
                continue
            if not line.strip():
                continue
            section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            capacitance[net] = float(fields[2])
            resistance[net] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN")):
            section = "other"
        elif line.startswith("*END"):
            section = None
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance[net] += float(fields[3])

rows = []
capacitances = []
resistances = []
for name, row in routed.items():
    if name in capacitance and sum(row[:len(LAYERS)]) > MINIMUM_LENGTH_UM:
        rows.append(row)
        capacitances.append(capacitance[name])
        resistances.append(resistance[name])
if len(rows) < 1000:
    print(f"FAIL rc_correlation: only {len(rows)} nets matched between database and SPEF")
    sys.exit(1)

matrix = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(matrix, numpy.array(capacitances), rcond=None)[0] / arguments.scale
res_fit = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0] / arguments.scale

print(f"# {len(rows)} nets; nominal kohm/um and pF/um")
print("set layer_rc {")
for index, layer in enumerate(LAYERS):
    print(f"  {layer} {res_fit[index] / 1000.0:.4e} {cap_fit[index]:.4e}")
print("}")
print(f"# a via: {res_fit[-1]:.2f} ohm, {cap_fit[-1] * 1000.0:.3f} fF")
