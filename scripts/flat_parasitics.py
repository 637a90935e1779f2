# Extraction of one level with the other level's wiring beside it, for flat timing
# (run by scripts/flat_timing.sh in openroad -python)
#
# A partition copy is extracted with the top's wires over it, and the top with the
# partitions' upper wires under its own. The other level's shapes join as one grounded
# special net, which the extractor takes as neighbours and lumps to ground.

import os
import sys

import odb
from openroad import Design, Tech

target_path = os.environ["FLAT_DB"]
source_path = os.environ["FLAT_CONTEXT_DB"]
mode = os.environ["FLAT_CONTEXT_MODE"]
layers = os.environ["FLAT_CONTEXT_LAYERS"].split()
out = os.environ["FLAT_SPEF_STEM"]
rules = os.environ["FLAT_RCX_RULES"]
scales = dict(zip(os.environ["FLAT_CORNERS"].split(), map(float, os.environ["FLAT_SCALES"].split())))

tech = Tech()
design = Design(tech)
design.readDb(target_path)
block = design.getBlock()
source_db = odb.dbDatabase.create()
odb.read_db(source_db, source_path)
source = source_db.getChip().getBlock()


def fail(message):
    print(f"FLAT CONTEXT ERROR: {message}")
    sys.exit(1)


# Routed shapes of a block on the named layers, supply straps too unless signals only
def block_shapes(block, names, supply=True):
    shapes = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia() or shape.getTechLayer().getName() not in names:
                        continue
                    box = shape.getBox()
                    shapes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not supply:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in names:
                    continue
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


# Master to placed frame of a partition copy (and back)
def placement(inst):
    bbox = inst.getBBox()
    master = inst.getMaster()
    return inst.getOrient(), bbox.xMin(), bbox.yMin(), master.getWidth(), master.getHeight()


def to_placed(frame, x, y):
    orient, left, bottom, width, height = frame
    if orient == "R0":
        return left + x, bottom + y
    if orient == "MX":
        return left + x, bottom + height - y
    if orient == "MY":
        return left + width - x, bottom + y
    if orient == "R180":
        return left + width - x, bottom + height - y
    fail(f"orientation {orient} of a partition copy")


def to_master(frame, x, y):
    orient, left, bottom, width, height = frame
    # Each of the four orientations is its own inverse about the copy's box
    u, v = x - left, y - bottom
    mirrored = {"R0": (u, v), "MX": (u, height - v), "MY": (width - u, v), "R180": (width - u, height - v)}
    if orient not in mirrored:
        fail(f"orientation {orient} of a partition copy")
    return mirrored[orient]


def mapped(shape, convert, frame):
    layer, x0, y0, x1, y1 = shape
    a = convert(frame, x0, y0)
    b = convert(frame, x1, y1)
    return layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


def clipped(shape, box):
    layer, x0, y0, x1, y1 = shape
    x0, y0 = max(x0, box[0]), max(y0, box[1])
    x1, y1 = min(x1, box[2]), min(y1, box[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return layer, x0, y0, x1, y1


dbu = block.getDbUnitsPerMicron()
inset = dbu // 2
context = []
if mode == "copy":
    # The top's wires over one copy, in the partition's frame
    name = os.environ["FLAT_CONTEXT_INST"]
    inst = source.findInst(name)
    if inst is None:
        fail(f"no instance {name} in {source_path}")
    frame = placement(inst)
    _, left, bottom, width, height = frame
    box = (left, bottom, left + width, bottom + height)
    for shape in block_shapes(source, layers):
        part = clipped(shape, box)
        if part:
            context.append(mapped(part, to_master, frame))
elif mode == "top":
    # Each copy's upper wires under the top's own, in the top's frame, a little inside
    # the copy's edge so that no shape meets a pin that the top's wires reach
    top_names = os.environ["FLAT_CONTEXT_NEAR"].split()
    reach = int(float(os.environ["FLAT_CONTEXT_REACH_UM"]) * dbu)
    partition_shapes = block_shapes(source, layers)
    top_shapes = block_shapes(block, top_names, supply=False)
    grid = 50 * dbu
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == source.getName()]
    if len(copies) != 4:
        fail(f"{len(copies)} copies of {source.getName()} in the top, not 4")
    for inst in copies:
        frame = placement(inst)
        _, left, bottom, width, height = frame
        box = (left + inset, bottom + inset, left + width - inset, bottom + height - inset)
        cells = set()
        for shape in top_shapes:
            near = clipped((shape[0], shape[1] - reach, shape[2] - reach, shape[3] + reach, shape[4] + reach), box)
            if not near:
                continue
            for gx in range(near[1] // grid, near[3] // grid + 1):
                for gy in range(near[2] // grid, near[4] // grid + 1):
                    cells.add((gx, gy))
        kept = 0
        for shape in partition_shapes:
            part = clipped(mapped(shape, to_placed, frame), box)
            if not part:
                continue
            if any((gx, gy) in cells for gx in range(part[1] // grid, part[3] // grid + 1)
                   for gy in range(part[2] // grid, part[4] // grid + 1)):
                context.append(part)
                kept += 1
        print(f"{inst.getName()}: {kept} of the partition's shapes lie near the top's wires")
else:
    fail(f"unknown mode {mode}")

# Context net
tech_db = block.getDb().getTech()
net = odb.dbNet_create(block, "flat_context")
net.setSpecial()
net.setSigType("GROUND")
swire = odb.dbSWire_create(net, "ROUTED")
counts = {}
for layer, x0, y0, x1, y1 in context:
    odb.dbSBox_create(swire, tech_db.findLayer(layer), x0, y0, x1, y1, "STRIPE")
    counts[layer] = counts.get(layer, 0) + 1
print("Context shapes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
if not context:
    fail("no shape of the other level lies here")

# Extraction, and each corner's capacitance scaled as sign-off scales it
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
for corner, scale in scales.items():
    design.evalTclString(f"adjust_rc -res_factor 1.0 -cc_factor {scale} -gndc_factor {scale}")
    design.evalTclString(f"write_spef {out}.{corner}.spef.part")
    os.replace(f"{out}.{corner}.spef.part", f"{out}.{corner}.spef")
print("FLAT CONTEXT DONE")
