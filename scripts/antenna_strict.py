#!/usr/bin/env python3
"""Reads the strict antenna deck's report, and writes the selftest's layout."""
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


# Rule names against their ratio property, as the deck's step tables give them
def ratio_keys(deck_path):
    try:
        deck = open(deck_path).read()
    except OSError as error:
        fail(f"deck unreadable ({error})")
    keys = {}
    for kind, layer, key in re.findall(r"(met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", deck):
        for rule in (("Ant.b", "Ant.e") if kind == "met" else ("Ant.d", "Ant.f")):
            keys[f"{rule}_{layer}"] = key
    if len(keys) != 26:
        fail(f"deck's step tables not read ({len(keys)} of 26 ratio rules found in {deck_path})")
    return keys


def unquote(name):
    return (name or "").strip().strip("'")


# Every placement of a cell in the top. A marker in a cell stands for all of its instances,
# and the report names only one of them.
def placements(layout_path, top_name, names):
    import klayout.db as db
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"top cell {top_name} not in {layout_path}")
    known = {top.cell_index(): [db.DCplxTrans()]}

    def upward(index):
        if index not in known:
            known[index] = []
            for parent in layout.cell(index).each_parent_inst():
                instance = parent.child_inst()
                for trans in upward(parent.parent_cell_index()):
                    for index_a in range(max(instance.na, 1)):
                        for index_b in range(max(instance.nb, 1)):
                            shift = db.DCplxTrans(instance.da * index_a + instance.db * index_b)
                            known[index].append(trans * shift * instance.dcplx_trans)
        return known[index]

    def mover(trans):
        def move(x, y):
            point = trans * db.DPoint(x, y)
            return (point.x, point.y)
        return move

    found = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None or not upward(cell.cell_index()):
            fail(f"marker in cell {name}, which the GDS does not place under {top_name}")
        found[name] = [mover(trans) for trans in upward(cell.cell_index())]
    return found


def summary(args):
    keys = ratio_keys(args.deck)
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report cannot be parsed ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail("report has no categories or items section")

    # Rules and their limits
    limits = {}
    for category in root.find("categories").iter("category"):
        name = unquote(category.findtext("name"))
        if not name:
            continue
        match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    missing = sorted(set(keys) - set(limits))
    if missing or "Ant.i" not in limits:
        fail(f"report incomplete, rules missing: {' '.join(missing) or 'Ant.i'}")
    for rule in keys:
        if limits[rule] is None:
            fail(f"no limit in the description of {rule}")

    # Markers
    markers = []
    unread = []
    for number, item in enumerate(root.find("items").iter("item")):
        rule = unquote(item.findtext("category"))
        cell = unquote(item.findtext("cell"))
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if not value.startswith("[#")), "")
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", shape)]
        if rule not in limits or not points:
            unread.append(f"item {number}: rule '{rule}', shape '{shape[:60]}'")
            continue
        properties = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] (\w+): (.*)", value.strip())
            if match:
                properties[match.group(1)] = match.group(3)
        ratio = None
        if rule in keys:
            try:
                ratio = float(properties[keys[rule]])
            except (KeyError, ValueError):
                ratio = None
            if ratio is not None and ratio < limits[rule] - 1e-6:
                unread.append(f"item {number}: {rule} ratio {ratio} below its limit {limits[rule]}")
                continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append((rule, ratio, cell, centre))
    if unread:
        print("\n".join(unread[:20]))
        fail(f"{len(unread)} report items not understood")

    # Markers in cells below the top, placed in the top
    where = {args.top: [lambda x, y: (x, y)]}
    below = {cell for _, _, cell, _ in markers if cell != args.top}
    if below:
        where.update(placements(args.gds, args.top, below))
    placed = []
    for rule, ratio, cell, (x, y) in markers:
        for place in where[cell]:
            placed.append((rule, ratio, cell, place(x, y)))

    # Rule thresholds: the allowance stands only for the rules whose limit is 200
    def allowed(rule):
        if rule not in keys:
            return None
        return args.allow if limits[rule] == 200.0 else limits[rule]

    print(f"Report {args.report}: {len(markers)} items, {len(placed)} markers placed in {args.top}")
    print(f"{'rule':<18}{'limit':>8}{'allowed':>9}{'items':>8}{'placed':>8}")
    by_rule = collections.Counter(rule for rule, _, _, _ in markers)
    placed_by_rule = collections.Counter(rule for rule, _, _, _ in placed)
    for rule in sorted(placed_by_rule, key=list(limits).index):
        limit = limits[rule]
        threshold = allowed(rule)
        print(f"{rule:<18}{limit if limit is not None else '-':>8}{threshold if threshold is not None else '-':>9}"
              f"{by_rule[rule]:>8}{placed_by_rule[rule]:>8}")

    # One line per gate, with its worst rule
    gates = {}
    for rule, ratio, cell, (x, y) in placed:
        key = (round(x, 2), round(y, 2))
        gate = gates.setdefault(key, {"rules": [], "worst": None, "failed": False, "cell": cell})
        gate["rules"].append(rule)
        threshold = allowed(rule)
        if ratio is None or ratio > threshold:
            gate["failed"] = True
        if ratio is not None and (gate["worst"] is None or ratio > gate["worst"][0]):
            gate["worst"] = (ratio, rule)
    failed = [key for key, gate in gates.items() if gate["failed"]]
    standing = [key for key, gate in gates.items() if not gate["failed"]]

    def order(key):
        worst = gates[key]["worst"]
        return (gates[key]["failed"], worst[0] if worst else float("inf"))

    listed = sorted(failed, key=order, reverse=True)[:args.worst] + sorted(standing, key=order, reverse=True)
    if listed:
        print(f"{'x':>10}{'y':>10}{'ratio':>10}  {'verdict':<8}{'first rule':<18}{'rules':>6}  cell")
    for key in listed:
        gate = gates[key]
        worst = gate["worst"]
        ratio = f"{worst[0]:.1f}" if worst else "none"
        first = min(gate["rules"], key=lambda rule: list(limits).index(rule))
        verdict = "FAIL" if gate["failed"] else "stands"
        print(f"{key[0]:>10.2f}{key[1]:>10.2f}{ratio:>10}  {verdict:<8}{first:<18}{len(gate['rules']):>6}  {gate['cell']}")
    if len(failed) > args.worst:
        print(f"... {len(failed) - args.worst} more failing gates")

    bare = [marker for marker in placed if marker[1] is None]
    if bare:
        print(f"{len(bare)} markers carry no ratio, first {bare[0][0]} at ({bare[0][3][0]:.2f}, {bare[0][3][1]:.2f})")
    print(f"{len(gates)} gates flagged: {len(standing)} at or below {args.allow:g}, {len(failed)} above or without a ratio")
    if failed:
        worst = max((gates[key]["worst"] or (float("inf"), "no ratio"), key) for key in failed)
        fail(f"{len(failed)} gates above the allowance or without a ratio, worst {worst[0][0]:.1f} ({worst[0][1]}) at "
             f"({worst[1][0]:.2f}, {worst[1][1]:.2f})")
    print(f"ANTENNA PASS: {len(placed)} markers, every one at or below {args.allow:g}")


# Three gates without a diode of their own: a long Metal2 wire (ratio 463), a shorter one
# (ratio 209, which stands), and a long one whose diode is joined only on Metal3 (463, which
# only the strict deck sees). The cell is placed twice, once mirrored, as the partitions are.
def case(args):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_gates")
    layers = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
              "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0)}
    layers = {name: layout.layer(*pair) for name, pair in layers.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    def stack(x, y):
        box("cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        box("metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        box("via1", x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    for x, length, diode in ((0, 300, False), (10, 135, False), (20, 300, True)):
        box("activ", x, 0, x + 1, 1)
        box("poly", x + 0.435, -0.2, x + 0.565, 2)
        box("poly", x + 0.3, 1.5, x + 0.7, 1.9)
        stack(x + 0.5, 1.7)
        box("metal2", x + 0.4, 1.5, x + 0.6, 1.9 + length)
        if diode:
            end = 1.9 + length
            box("via2", x + 0.405, end - 0.25, x + 0.595, end - 0.06)
            box("metal3", x + 0.35, end - 0.3, x + 3, end)
            box("via2", x + 2.405, end - 0.25, x + 2.595, end - 0.06)
            box("metal2", x + 2.3, end - 0.3, x + 2.7, end + 2.7)
            box("activ", x + 2, end + 2, x + 3, end + 3)
            stack(x + 2.5, end + 2.5)
    chip = layout.create_cell(args.top)
    chip.insert(db.DCellInstArray(top.cell_index(), db.DCplxTrans(0, 0)))
    chip.insert(db.DCellInstArray(top.cell_index(), db.DCplxTrans(1, 180, True, 100, 0)))
    layout.write(args.gds)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
read = commands.add_parser("summary")
read.add_argument("--report", required=True)
read.add_argument("--deck", required=True)
read.add_argument("--gds", required=True)
read.add_argument("--top", required=True)
read.add_argument("--allow", type=float, default=220.0)
read.add_argument("--worst", type=int, default=30)
read.set_defaults(run=summary)
make = commands.add_parser("case")
make.add_argument("--gds", required=True)
make.add_argument("--top", default="antenna_case")
make.set_defaults(run=case)
arguments = parser.parse_args()
arguments.run(arguments)
