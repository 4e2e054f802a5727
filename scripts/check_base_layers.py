# ============================================================================
# check_base_layers.py  Layers below Metal1 of two GDS files
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

START = time.time()
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Kit layers above the metal stack that its connectivity leaves out
ABOVE_STACK = {"MIM", "Vmim", "Passiv", "Polimide", "dfpad"}

failures = []


def result(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'} base:{name}  {detail}")
    if not good:
        failures.append(name)


def stop(message):
    print(f"FAIL base:input  {message}")
    print("BASE LAYER CHECK FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------------
def kit_layers(tech):
    path = os.path.join(tech, "sg13g2.lyp")
    if not os.path.isfile(path):
        stop(f"kit layer map {path} not found")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        stop(f"no layer read from {path}")
    return names


# Metal1 and every via and metal that the connectivity stacks on it
def metal_stack(tech):
    path = os.path.join(tech, "sg13g2.lyt")
    if not os.path.isfile(path):
        stop(f"kit technology {path} not found")
    connections = [text.split(",") for text in
                   (element.text or "" for element in ElementTree.parse(path).getroot().iter("connection"))]
    stack = ["Metal1"]
    while True:
        above = [fields for fields in connections if len(fields) == 3 and fields[0].strip() == stack[-1]]
        if not above:
            break
        stack += [above[0][1].strip(), above[0][2].strip()]
    if "TopMetal2" not in stack:
        stop(f"the connectivity in {path} gives no metal stack up to TopMetal2: {' '.join(stack)}")
    return set(stack)


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
class Side:
    def __init__(self, path, top_name, label):
        if not os.path.isfile(path):
            stop(f"{label} layout {path} not found")
        started = time.time()
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            stop(f"{path} not read: {error}")
        self.seconds = time.time() - started
        self.path = path
        self.label = label
        if not self.layout.has_cell(top_name):
            stop(f"{path} has no cell {top_name}")
        self.top = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty():
                self.layers[(info.layer, info.datatype)] = index
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in self.top.called_cells()}
        self.cells[self.top.name] = self.top
        self.occurrence_cache = {}

    def holds(self, cell, key):
        index = self.layers.get(key)
        return cell is not None and index is not None and not cell.bbox(index).empty()

    # Texts make no mask and are left out.
    def own_region(self, cell, key):
        index = self.layers.get(key)
        if cell is None or index is None or cell.shapes(index).is_empty():
            return db.Region()
        return db.Region(cell.shapes(index))

    def index_placements(self, base_keys):
        """Placements of every cell that holds a compared layer, by parent."""
        called = {cell.cell_index() for cell in self.cells.values()}
        self.placements = collections.defaultdict(collections.Counter)
        self.placement_total = collections.Counter()
        for cell in self.cells.values():
            if not any(self.holds(cell, key) for key in base_keys):
                continue
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() not in called:
                    continue
                parent_name = self.layout.cell(parent.parent_cell_index()).name
                for transform in parent.child_inst().cell_inst.each_cplx_trans():
                    self.placements[parent_name][(cell.name, transform)] += 1
                    self.placement_total[cell.name] += 1

    # Every placement of a cell in the top cell's coordinates
    def occurrences(self, name):
        if name not in self.occurrence_cache:
            cell = self.cells.get(name)
            if cell is None:
                found = []
            elif cell.cell_index() == self.top.cell_index():
                found = [db.ICplxTrans()]
            else:
                found = []
                walk = self.top.begin_instances_rec()
                walk.targets = [cell.cell_index()]
                while not walk.at_end():
                    found.append(walk.trans() * walk.inst_trans())
                    walk.next()
            self.occurrence_cache[name] = found
        return self.occurrence_cache[name]

    def flat(self, key, window):
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
        return db.Region(shapes) & window


def um2(area, dbu):
    return area * dbu * dbu


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("reference", help="GDS of the released layout")
parser.add_argument("revised", help="GDS of the revised layout")
parser.add_argument("--top", default="tringa_chip")
parser.add_argument("--tech", default=KIT_TECH, help="the kit's KLayout technology folder")
arguments = parser.parse_args()

names = kit_layers(arguments.tech)
stack = metal_stack(arguments.tech)
reference = Side(arguments.reference, arguments.top, "reference")
revised = Side(arguments.revised, arguments.top, "revised")
print(f"base: {reference.path} read in {reference.seconds:.1f} s, {revised.path} in {revised.seconds:.1f} s")
if abs(reference.layout.dbu - revised.layout.dbu) > 1e-9:
    stop(f"database units differ: {reference.layout.dbu} and {revised.layout.dbu} um")
dbu = reference.layout.dbu

# Every layer in use must be one of the kit's
unmapped = sorted({key for side in (reference, revised) for key in side.layers if key not in names})
for layer, datatype in unmapped:
    result(f"{layer}/{datatype}", False, "layer is not in the kit's layer map")
if unmapped:
    print(f"BASE LAYER CHECK FAIL: {len(unmapped)} layers not in the kit's layer map")
    sys.exit(1)

base_keys = sorted(key for key in set(reference.layers) | set(revised.layers)
                   if names[key].split(".")[0] not in stack | ABOVE_STACK)
if not base_keys:
    stop("no layer below Metal1 in either layout")

# ----------------------------------------------------------------------------
# Hierarchical comparison
# ----------------------------------------------------------------------------
cell_names = sorted(set(reference.cells) | set(revised.cells))
for side in (reference, revised):
    side.index_placements(base_keys)
placement_differences = []
for name in cell_names:
    counters = [side.placements.get(name, collections.Counter()) for side in (reference, revised)]
    for side, extra in ((reference, counters[0] - counters[1]), (revised, counters[1] - counters[0])):
        for (child, transform), count in extra.items():
            placement_differences.append((side, name, child, transform, count))

for key in base_keys:
    label = f"{names[key]:<20} {key[0]:>3}/{key[1]:<3}"
    shape_count = [0, 0]
    cell_count = [0, 0]
    own_differences = []
    for name in cell_names:
        cells = (reference.cells.get(name), revised.cells.get(name))
        regions = [side.own_region(cell, key) for side, cell in zip((reference, revised), cells)]
        for position in (0, 1):
            shape_count[position] += regions[position].count()
            cell_count[position] += not regions[position].is_empty()
        if regions[0].is_empty() and regions[1].is_empty():
            continue
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            own_differences.append((name, difference))

    placement_count = [sum(count for name, count in side.placement_total.items() if side.holds(side.cells[name], key))
                       for side in (reference, revised)]
    moved = [entry for entry in placement_differences if entry[0].holds(entry[0].cells.get(entry[2]), key)]

    counts = (f"{shape_count[0]} shapes in {cell_count[0]} cells, {placement_count[0]} placements"
              if (shape_count[0], cell_count[0], placement_count[0]) == (shape_count[1], cell_count[1], placement_count[1])
              else f"{shape_count[0]}/{shape_count[1]} shapes in {cell_count[0]}/{cell_count[1]} cells, "
                   f"{placement_count[0]}/{placement_count[1]} placements")
    if not own_differences and not moved:
        result(label, True, f"{counts}, identical")
        continue

    # Flat XOR only over the places where the hierarchy differs
    window = db.Region()
    for name, difference in own_differences:
        for side in (reference, revised):
            for transform in side.occurrences(name):
                window.insert(difference.transformed(transform))
    for side, parent, child, placement, _ in moved:
        box = side.cells[child].bbox(side.layers[key])
        for transform in side.occurrences(parent):
            window.insert((transform * placement) * box)
    window = window.sized(1).merged()
    xor = reference.flat(key, window) ^ revised.flat(key, window)
    where = (f"{len(own_differences)} cells with other shapes, {sum(entry[4] for entry in moved)} placements differ "
             f"(first {(own_differences[0][0] if own_differences else moved[0][2])})")
    if xor.is_empty():
        result(label, True, f"{counts}, {where}, flat XOR over {um2(window.area(), dbu):.1f} um2 clean")
        continue
    polygons = list(xor.merged().each())
    first = polygons[0].bbox().center()
    result(label, False, f"{counts}, {where}, flat XOR {len(polygons)} polygons of "
                         f"{um2(xor.area(), dbu):.3f} um2, first at ({first.x * dbu:.2f}, {first.y * dbu:.2f})")

elapsed = time.time() - START
differing = [name.split()[0] for name in failures]
if failures:
    print(f"BASE LAYER CHECK FAIL: {len(failures)} of {len(base_keys)} layers below Metal1 differ "
          f"({', '.join(differing)}), {elapsed:.1f} s")
    sys.exit(1)
print(f"BASE LAYER CHECK PASS: {len(base_keys)} layers below Metal1 identical, {elapsed:.1f} s")
