"""Pin access of a partition ECO's new cells against the wires that stay.

The new cells take the place of fillers, under the released partition's wiring. A pin
that has no free spot for a via up to Metal2, because a wire that is held
(eco_route.py), such as a clock net's, runs over it, can't be routed: a new cell's
input under a clock net failed every round of the route until the cell was moved. Each
new cell whose signal pin has no such spot moves to the nearest place in its row or
the rows around it, over fillers only, where every pin has one. The fillers there are
taken out; the finish stage fills the gaps again.

A spot is free where a via's Metal2 pad, centred on a Metal2 track over the pin's
Metal1, keeps the layer's spacing from every Metal2 shape of another net: signal wires
(with their patches), vias and special wires. It is a screen, looser than the router's
own rules; the router's check after the route judges.

Run in OpenROAD's Python, with:

  ECO_ACCESS_IN       the placed ECO database (new cells placed, touched nets without wires)
  ECO_ACCESS_ADDED    file with the new cells' names, one a line
  ECO_ACCESS_FILLERS  filler masters
  ECO_ACCESS_OUT      database to write, and ECO_ACCESS_DEF its DEF

With ECO_ACCESS_SELFTEST=1 it places a cell's pin under a wire of another net and
fails unless the screen finds it blocked.
"""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route import shapes  # noqa: E402

MARGIN = 30000  # database units around the new cells in which shapes are collected
ROWS_AROUND = 3
SITES_AROUND = 60


def fail(message):
    print(f"ECO access: error: {message}", flush=True)
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def via_boxes(via, x, y, layer_name):
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer and layer.getName() == layer_name:
            found.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return found


def layer_shapes(block, layer_name, region, skip_nets):
    """Metal2 shapes of every net inside the region, by net name."""
    found = []
    for net in block.getNets():
        name = net.getName()
        if name in skip_nets:
            continue
        wire = net.getWire()
        if wire:
            for kind, what, where in shapes(wire):
                if kind == "wire":
                    boxes = [where] if what.getName() == layer_name else []
                else:
                    boxes = via_boxes(what, where[0], where[1], layer_name)
                found += [(name, box) for box in boxes if overlaps(box, region)]
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    boxes = via_boxes(via, x, y, layer_name)
                elif sbox.getTechLayer().getName() == layer_name:
                    boxes = [(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
                else:
                    boxes = []
                found += [(name, box) for box in boxes if overlaps(box, region)]
    return found


class Screen:
    def __init__(self, block, layer_name, blocking):
        tech = block.getTech()
        self.layer = tech.findLayer(layer_name)
        self.below = self.layer.getLowerLayer().getLowerLayer()  # the cut's lower metal
        self.spacing = self.layer.getSpacing()
        grid = block.findTrackGrid(self.layer)
        self.tracks = sorted(grid.getGridX())
        # The Metal2 pad of the first via up from the pins' metal
        pads = []
        for via in tech.getVias():
            if via.getBottomLayer().getName() == self.below.getName() and \
                    via.getTopLayer().getName() == layer_name:
                pads += [box for box in via.getBoxes() if box.getTechLayer().getName() == layer_name]
        if not pads:
            fail(f"no via from {self.below.getName()} to {layer_name}")
        self.half_x = min(box.xMax() - box.xMin() for box in pads) // 2
        self.half_y = min(box.yMax() - box.yMin() for box in pads) // 2
        self.blocking = blocking

    def pin_boxes(self, iterm):
        inst = iterm.getInst()
        x, y = inst.getLocation()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"{inst.getName()}: orientation {orient} not handled")
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != self.below.getName():
                    continue
                x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                # Cells of this kit have their origin at the lower left
                if orient in ("MY", "R180"):
                    x1, x2 = width - x2, width - x1
                if orient in ("MX", "R180"):
                    y1, y2 = height - y2, height - y1
                boxes.append((x + x1, y + y1, x + x2, y + y2))
        return boxes

    def free(self, iterm, own_net):
        """True where one track over one of the pin's boxes has room for a via pad."""
        for box in self.pin_boxes(iterm):
            for x in self.tracks:
                if x < box[0] or x > box[2]:
                    continue
                reach = self.half_x + self.spacing
                blocked = []
                for name, shape in self.blocking:
                    if name == own_net:
                        continue
                    if shape[0] < x + reach and shape[2] > x - reach:
                        blocked.append((shape[1] - self.spacing - self.half_y, shape[3] + self.spacing + self.half_y))
                y = box[1]
                for low, high in sorted(blocked):
                    if high <= y:
                        continue
                    if low > y:
                        break
                    y = high
                if y <= box[3]:
                    return True
        return False

    def cell_free(self, inst):
        blocked = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            if not self.free(iterm, net.getName()):
                blocked.append(iterm.getMTerm().getName())
        return blocked


def inst_box(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, env("ECO_ACCESS_IN"))
    block = db.getChip().getBlock()
    with open(env("ECO_ACCESS_ADDED")) as handle:
        added = [line.strip() for line in handle if line.strip()]
    fillers = set(env("ECO_ACCESS_FILLERS").split())
    cells = [block.findInst(name) for name in added]
    if not all(cells):
        fail("a new cell is missing from the database")
    boxes = [inst_box(inst) for inst in cells]
    region = (min(b[0] for b in boxes) - MARGIN, min(b[1] for b in boxes) - MARGIN,
              max(b[2] for b in boxes) + MARGIN, max(b[3] for b in boxes) + MARGIN)
    layer_name = block.getTech().findRoutingLayer(2).getName()
    blocking = layer_shapes(block, layer_name, region, set())
    screen = Screen(block, layer_name, blocking)
    print(f"ECO access: {len(blocking)} {layer_name} shapes around the new cells", flush=True)

    if os.environ.get("ECO_ACCESS_SELFTEST") == "1":
        # A wire of another net laid over the first new cell's first signal pin
        inst = cells[0]
        iterm = next(it for it in inst.getITerms() if it.getNet() and not it.getNet().isSpecial())
        for box in screen.pin_boxes(iterm):
            screen.blocking.append(("selftest", (box[0] - 1000, box[1] - 1000, box[2] + 1000, box[3] + 1000)))
        blocked = screen.cell_free(inst)
        print(f"ECO access self-test: {inst.getName()} pins blocked {blocked}")
        sys.exit(0 if iterm.getMTerm().getName() in blocked else 1)

    instances = [inst for inst in block.getInsts() if overlaps(inst_box(inst), region)]
    rows = [row for row in block.getRows() if overlaps(
        (row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()), region)]
    moved = []
    taken_out = []
    for inst in cells:
        blocked = screen.cell_free(inst)
        if not blocked:
            continue
        x0, y0 = inst.getLocation()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        orient0 = inst.getOrient()
        candidates = []
        for row in rows:
            box = row.getBBox()
            site = row.getSite().getWidth()
            if abs(box.yMin() - y0) > ROWS_AROUND * height:
                continue
            origin_x = row.getOrigin()[0]
            for step in range(-SITES_AROUND, SITES_AROUND + 1):
                x = origin_x + ((x0 - origin_x) // site + step) * site
                if x < box.xMin() or x + width > box.xMax():
                    continue
                candidates.append((abs(x - x0) + abs(box.yMin() - y0), x, box.yMin(), row.getOrient()))
        spot = None
        for _, x, y, orient in sorted(candidates):
            target = (x, y, x + width, y + height)
            inside = [other for other in instances if other.getName() != inst.getName() and
                      overlaps(inst_box(other), target)]
            if any(other.getMaster().getName() not in fillers for other in inside):
                continue
            # The orientation first: odb keeps the origin when it turns a cell, so the
            # place set before it would move
            inst.setOrient(orient)
            inst.setLocation(x, y)
            if not screen.cell_free(inst):
                spot = (x, y, orient, inside)
                break
        if spot is None:
            inst.setOrient(orient0)
            inst.setLocation(x0, y0)
            fail(f"{inst.getName()}: pins {blocked} have no free via spot, and no place nearby has")
        x, y, orient, inside = spot
        for other in inside:
            taken_out.append(other.getName())
            instances.remove(other)
            odb.dbInst.destroy(other)
        moved.append(f"{inst.getName()} ({' '.join(blocked)} blocked) from {x0 / 1000:.2f} {y0 / 1000:.2f} "
                     f"to {x / 1000:.2f} {y / 1000:.2f} um {orient}")
    for inst in cells:
        box = inst_box(inst)
        row = next((row for row in rows if row.getBBox().yMin() == box[1]), None)
        if row is None or row.getOrient() != inst.getOrient():
            fail(f"{inst.getName()} at {box} doesn't sit in a row of its orientation")
    for line in moved:
        print(f"ECO access: moved {line}", flush=True)
    print(f"ECO access: {len(moved)} new cells moved, {len(taken_out)} more fillers taken out: "
          f"{' '.join(sorted(taken_out))}", flush=True)
    odb.write_db(db, env("ECO_ACCESS_OUT"))
    odb.write_def(block, env("ECO_ACCESS_DEF"))


if __name__ == "__main__":
    main()
