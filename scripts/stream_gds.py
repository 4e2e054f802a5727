# ============================================================================
# stream_gds.py  Merge the final DEF with the kit's cell layouts
# ============================================================================

import re
import sys

import pya


def fail(message):
    print(f"[ERROR] stream_gds: {message}")
    sys.exit(1)


ROUTE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}


def def_via_uses(path):
    """Via placements that the DEF's routing asks for, by via name."""
    with open(path) as def_file:
        text = def_file.read()
    uses = {}
    for section in ("SPECIALNETS", "NETS"):
        body = text.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
        for name in re.findall(r"\)\s+([A-Za-z_]\w*)", body):
            if name not in ROUTE_WORDS:
                uses[name] = uses.get(name, 0) + 1
    return uses


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
lef_paths = lef_files.split()
gds_paths = gds_files.split()

macro_layouts = []
for path in gds_paths:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# ----------------------------------------------------------------------------
# DEF with LEF views, cells taken from the kit's GDS
# ----------------------------------------------------------------------------
# Every LEF is given by absolute path and no LEF is picked up beside the DEF,
# so the vias never depend on the folder that the DEF was written to.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = layer_map
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = True
config.produce_fills = True

merged = pya.Layout()
merged.read(def_file, options)
if not merged.has_cell(top):
    fail(f"the DEF has no cell {top}")
top_cell = merged.cell(top)

# ----------------------------------------------------------------------------
# Every placed cell has a layout
# ----------------------------------------------------------------------------
metal_layers = [merged.find_layer(number, 0) for number in (1, 8, 10, 30, 50, 67, 126, 134)]
metal_layers = [index for index in metal_layers if index is not None]
empty = []
for index in top_cell.each_child_cell():
    cell = merged.cell(index)
    if cell.is_ghost_cell() or all(cell.bbox(layer).empty() for layer in metal_layers):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} placed cells have no layout: {', '.join(sorted(empty)[:10])}")

# ----------------------------------------------------------------------------
# Every via of the DEF is placed
# ----------------------------------------------------------------------------
wanted = def_via_uses(def_file)
placed = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] = placed.get(name[4:], 0) + instance.size()
short = {name: (count, placed.get(name, 0)) for name, count in wanted.items() if placed.get(name, 0) < count}
if short:
    listed = ", ".join(f"{name} {have} of {count}" for name, (count, have) in sorted(short.items())[:10])
    fail(f"vias lost in the stream: {listed}")
print(f"[INFO] stream_gds: {sum(wanted.values())} vias of {len(wanted)} kinds placed")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
orphans = [cell.name for cell in merged.top_cells() if cell.cell_index() != top_cell.cell_index()]
for name in orphans:
    merged.delete_cell_rec(merged.cell(name).cell_index())

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
merged.write(output, save)
print(f"[INFO] stream_gds: {output} written, {merged.cells()} cells, {len(orphans)} unused library cells dropped")
