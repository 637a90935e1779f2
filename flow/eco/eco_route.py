"""Routing of a partition ECO's touched nets, with every other wire held as it is.

The detailed router can't be told to leave a routed net alone: on the released
partition it stops reading back its own wires that end in an explicit extension
(DRT-1010), and once those nets are routed again too it moves them. So the touched
nets are routed in a scratch session of their own:

1. The scratch database is read from the placed ECO database's DEF (LEF and DEF, as
   the router can't take this database from the .odb). Every net that wasn't touched
   becomes special, with each shape of its wire as a special wire: the router sees it
   as fixed metal and routes only the touched nets.
2. Global and detailed routing of the touched nets on the partition's signal layers.
   The router picks each pin's access before it routes, without regard to the held
   wires, and can then end next to one that it may not move. A held net that a
   violation names is routed again in the next round beside the touched ones (a
   neighbour, listed in eco_route_neighbours.txt); early rounds stop after a few
   iterations, and the last must leave no violation.
3. The touched nets' wires are copied, opcode by opcode, into the placed ECO database,
   which is written as the routed one. Nothing else in it changes.

Run in OpenROAD's Python (openroad -python -exit flow/eco/eco_route.py), with:

  ECO_ROUTE_LEFS     technology LEF, then cell and macro LEFs
  ECO_ROUTE_DEF      DEF of the placed ECO database, the touched nets without wires
  ECO_ROUTE_ODB      the placed ECO database itself
  ECO_ROUTE_NETS     file with the touched nets' names, one a line
  ECO_ROUTE_LAYERS   signal layers, such as Metal2-Metal4
  ECO_ROUTE_TCL      global-route settings to source first (layer adjustments)
  ECO_ROUTE_THREADS  thread count of the router
  ECO_ROUTE_OUT      routed ECO database to write
  ECO_ROUTE_REPORTS  folder for the router's DRC report and the copy's log

With ECO_ROUTE_SELFTEST set to a routed database, the script instead copies every
signal wire of it into a second copy and compares the two opcode by opcode; with
ECO_ROUTE_SELFTEST_BREAK=1 it drops one point on the way, and the comparison must
fail.
"""

import os
import subprocess
import sys

import odb
import openroad

D = odb.dbWireDecoder
POINT_OPS = (D.POINT, D.POINT_EXT)
VIA_OPS = (D.VIA, D.TECH_VIA)


def fail(message):
    print(f"ECO route: error: {message}", flush=True)
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def iterm_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def rect_deltas(wire, junction):
    """The four deltas of a RECT opcode: the decoder's getRect has no Python binding,
    so they are read from the wire's data, where the opcode holds the first and three
    operands follow it."""
    return [wire.getData(junction + k) for k in range(4)]


def decode(wire):
    """The wire as a list of opcodes with their operands, names in place of objects."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        junction = decoder.getJunctionId()
        if op == D.PATH:
            ops.append(("PATH", junction, decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.JUNCTION:
            ops.append(("JUNCTION", junction, decoder.getJunctionValue(), decoder.getLayer().getName(),
                        decoder.getWireType()))
        elif op == D.SHORT:
            ops.append(("SHORT", junction, decoder.getJunctionValue(), decoder.getLayer().getName(),
                        decoder.getWireType()))
        elif op == D.VWIRE:
            ops.append(("VWIRE", junction, decoder.getJunctionValue(), decoder.getLayer().getName(),
                        decoder.getWireType()))
        elif op == D.POINT:
            ops.append(("POINT", junction, *decoder.getPoint()))
        elif op == D.POINT_EXT:
            ops.append(("POINT_EXT", junction, *decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            ops.append(("TECH_VIA", junction, decoder.getTechVia().getName()))
        elif op == D.VIA:
            ops.append(("VIA", junction, decoder.getVia().getName()))
        elif op == D.RECT:
            ops.append(("RECT", junction, *rect_deltas(wire, junction)))
        elif op == D.ITERM:
            ops.append(("ITERM", junction, iterm_name(decoder.getITerm())))
        elif op == D.BTERM:
            ops.append(("BTERM", junction, decoder.getBTerm().getName()))
        elif op == D.RULE:
            ops.append(("RULE", junction, decoder.getLayer().getName()))
        else:
            fail(f"net {wire.getNet().getName()}: opcode {op} not handled")


def encode(ops, net):
    """Writes the decoded opcodes as the net's wire, which they replace."""
    block = net.getBlock()
    tech = block.getTech()
    old = net.getWire()
    if old:
        odb.dbWire.destroy(old)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer(name):
        found = tech.findLayer(name)
        if not found:
            fail(f"net {net.getName()}: no layer {name}")
        return found

    for op in ops:
        kind, junction = op[0], op[1]
        if kind == "PATH":
            encoder.newPath(layer(op[2]), op[3])
        elif kind == "JUNCTION":
            encoder.newPath(junctions[op[2]], op[4])
        elif kind == "SHORT":
            encoder.newPathShort(junctions[op[2]], layer(op[3]), op[4])
        elif kind == "VWIRE":
            encoder.newPathVirtualWire(junctions[op[2]], layer(op[3]), op[4])
        elif kind == "POINT":
            junctions[junction] = encoder.addPoint(op[2], op[3])
        elif kind == "POINT_EXT":
            junctions[junction] = encoder.addPoint(op[2], op[3], op[4])
        elif kind == "TECH_VIA":
            via = tech.findVia(op[2])
            if not via:
                fail(f"net {net.getName()}: no technology via {op[2]}")
            junctions[junction] = encoder.addTechVia(via)
        elif kind == "VIA":
            via = block.findVia(op[2])
            if not via:
                fail(f"net {net.getName()}: no generated via {op[2]} in the database")
            junctions[junction] = encoder.addVia(via)
        elif kind == "RECT":
            encoder.addRect(*op[2:6])
        elif kind == "ITERM":
            inst_name, pin = op[2].rsplit("/", 1)
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(pin) if inst else None
            if not iterm or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                fail(f"net {net.getName()}: pin {op[2]} isn't on it")
            encoder.addITerm(iterm)
        elif kind == "BTERM":
            bterm = block.findBTerm(op[2])
            if not bterm or bterm.getNet().getName() != net.getName():
                fail(f"net {net.getName()}: port {op[2]} isn't on it")
            encoder.addBTerm(bterm)
        elif kind == "RULE":
            fail(f"net {net.getName()}: non-default rule {op[2]} on a routed ECO net")
    encoder.end()
    return wire


def compare(ops_a, ops_b):
    """Opcode lists equal up to junction numbering; returns the first difference."""
    if len(ops_a) != len(ops_b):
        return f"{len(ops_a)} opcodes against {len(ops_b)}"
    # Junction operands are numbered by each wire itself: compare them through the map
    numbers = {}
    for a, b in zip(ops_a, ops_b):
        numbers[a[1]] = b[1]
        a_rest, b_rest = list(a[2:]), list(b[2:])
        if a[0] in ("JUNCTION", "SHORT", "VWIRE"):
            a_rest[0] = numbers.get(a_rest[0])
        if a[0] != b[0] or a_rest != b_rest:
            return f"{a} against {b}"
    return None


def shapes(wire):
    """Every shape of a wire as (layer, box) or (via, x, y), RECT patches included."""
    ops = decode(wire)
    tech = wire.getBlock().getTech()
    found = []
    point = None
    layer = None
    first = True
    for op in ops:
        kind, junction = op[0], op[1]
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = tech.findLayer(op[2] if kind == "PATH" else op[3])
            first = kind == "PATH"
            if kind != "PATH":
                point = None
            continue
        if kind in ("POINT", "POINT_EXT"):
            if not first:
                shape = odb.dbShape()
                wire.getShape(junction, shape)
                if not shape.isVia():
                    found.append(("wire", shape.getTechLayer(),
                                  (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            first = False
            point = (op[2], op[3])
        elif kind in ("TECH_VIA", "VIA"):
            shape = odb.dbShape()
            wire.getShape(junction, shape)
            via = shape.getTechVia() if kind == "TECH_VIA" else shape.getVia()
            x, y = shape.getViaXY()
            found.append((kind, via, (x, y)))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            first = False
            point = (x, y)
        elif kind == "RECT":
            if point is None:
                fail(f"net {wire.getNet().getName()}: patch without a point")
            x1, y1, x2, y2 = op[2:6]
            found.append(("wire", layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
    return found


def hold(block, touched):
    """Every net outside the touched ones becomes special, its wire special wires."""
    held = 0
    boxes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        wire = net.getWire()
        if wire:
            found = shapes(wire)
            swire = odb.dbSWire.create(net, "ROUTED")
            for _, what, where in found:
                odb.dbSBox.create(swire, what, *where, "NONE")
                boxes += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    return held, boxes


def selftest(path, broken):
    db_a = odb.dbDatabase.create()
    odb.read_db(db_a, path)
    db_b = odb.dbDatabase.create()
    odb.read_db(db_b, path)
    block_a = db_a.getChip().getBlock()
    block_b = db_b.getChip().getBlock()
    nets = 0
    ruled = 0
    differ = []
    for net_a in block_a.getNets():
        if net_a.isSpecial() or not net_a.getWire():
            continue
        ops = decode(net_a.getWire())
        # Wires under a non-default rule (the clock's) are never an ECO's to copy
        if any(op[0] == "RULE" for op in ops):
            ruled += 1
            continue
        if broken and nets == 0:
            points = [i for i, op in enumerate(ops) if op[0] == "POINT"]
            del ops[points[-1]]
        net_b = block_b.findNet(net_a.getName())
        encode(ops, net_b)
        nets += 1
        difference = compare(decode(net_a.getWire()), decode(net_b.getWire()))
        if difference:
            differ.append((net_a.getName(), difference))
    print(f"ECO route self-test: {nets} wires copied, {len(differ)} differ; "
          f"{ruled} under a non-default rule not copied")
    for name, difference in differ[:5]:
        print(f"  {name}: {difference}")
    if nets == 0 or differ:
        sys.exit(1)


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def violations(report):
    """Violations of a router report, each as the set of nets it names."""
    found = []
    if not os.path.exists(report):
        fail(f"no router report {report}")
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type"):
                found.append(set())
            elif line.strip().startswith("srcs:"):
                if not found:
                    fail(f"unparsed line in {report}: {line.strip()}")
                found[-1].update(token[4:] for token in line.split() if token.startswith("net:"))
    return found


def route_round():
    """One scratch session: held nets as special wires, the touched ones routed."""
    folder = env("ECO_ROUTE_ROUND_DIR")
    touched = read_list(os.path.join(folder, "nets.txt"))
    end_iteration = os.environ.get("ECO_ROUTE_END_ITERATION", "")
    tech = openroad.Tech()
    for lef in env("ECO_ROUTE_LEFS").split():
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(env("ECO_ROUTE_DEF"))
    block = design.getBlock()
    missing = [name for name in touched if not block.findNet(name)]
    if missing:
        fail(f"touched nets not in the DEF: {missing}")
    # Neighbours added in an earlier round still carry their released wires here
    for name in touched:
        wire = block.findNet(name).getWire()
        if wire:
            odb.dbWire.destroy(wire)
    held, boxes = hold(block, set(touched))
    print(f"ECO route: {held} nets held as special wires ({boxes} shapes), {len(touched)} to route", flush=True)
    openroad.set_thread_count(int(env("ECO_ROUTE_THREADS")))
    design.evalTclString(f"source {env('ECO_ROUTE_TCL')}")
    design.evalTclString(f"set_routing_layers -signal {env('ECO_ROUTE_LAYERS')}")
    design.evalTclString("global_route -verbose")
    limit = f" -droute_end_iter {end_iteration}" if end_iteration else ""
    design.evalTclString(f"detailed_route -output_drc {folder}/drc.rpt -verbose 1{limit}")
    unrouted = [name for name in touched if not block.findNet(name).getWire()]
    if unrouted:
        fail(f"nets left unrouted: {unrouted}")
    odb.write_db(design.getDb(), os.path.join(folder, "scratch.odb"))


# Rounds of the scratch route. The router chooses each pin's access before it routes,
# without regard to the held wires, so an access can end up too close to a held wire
# that the router may not move. A held net that a violation names is then routed again
# in the next round, from the placed database's DEF, beside the touched ones; each such
# net is listed. The last round, or the first that has no held net to add, runs the
# router to its end and must leave no violation.
ROUNDS = 4
EARLY_END_ITERATION = 3


def main():
    if os.environ.get("ECO_ROUTE_SELFTEST"):
        selftest(os.environ["ECO_ROUTE_SELFTEST"], os.environ.get("ECO_ROUTE_SELFTEST_BREAK") == "1")
        return
    if os.environ.get("ECO_ROUTE_ROUND_DIR"):
        route_round()
        return

    reports = env("ECO_ROUTE_REPORTS")
    os.makedirs(reports, exist_ok=True)
    touched = read_list(env("ECO_ROUTE_NETS"))
    if not touched:
        fail("no touched nets")

    target = odb.dbDatabase.create()
    odb.read_db(target, env("ECO_ROUTE_ODB"))
    target_block = target.getChip().getBlock()
    for name in touched:
        net = target_block.findNet(name)
        if not net:
            fail(f"net {name} isn't in the placed database")
        if net.getWire():
            fail(f"net {name} still carries a wire in the placed database")

    neighbours = []
    round_number = 0
    final = False
    while True:
        round_number += 1
        final = final or round_number == ROUNDS
        folder = os.path.join(reports, f"eco_route_round{round_number}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "nets.txt"), "w") as handle:
            handle.write("\n".join(touched + neighbours) + "\n")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)]
        round_env = dict(os.environ, ECO_ROUTE_ROUND_DIR=folder)
        if not final:
            round_env["ECO_ROUTE_END_ITERATION"] = str(EARLY_END_ITERATION)
        with open(os.path.join(folder, "route.log"), "w") as log:
            status = subprocess.run(command, env=round_env, stdout=log, stderr=subprocess.STDOUT).returncode
        if status:
            fail(f"round {round_number} failed (exit {status}), see {folder}/route.log")
        found = violations(os.path.join(folder, "drc.rpt"))
        print(f"ECO route: round {round_number}{' (to the end)' if final else ''}, {len(touched)} touched and "
              f"{len(neighbours)} neighbour nets: {len(found)} violations", flush=True)
        if not found:
            break
        if final:
            fail(f"{len(found)} routing violations left after round {round_number} ({folder}/drc.rpt)")
        routed = set(touched + neighbours)
        named = sorted({name for names in found for name in names} - routed)
        # The clock tree's wires stay as built: a violation against one is left to the
        # router in the next round
        clocks = [name for name in named if target_block.findNet(name).getSigType() == "CLOCK"]
        more = [name for name in named if name not in clocks]
        if clocks:
            print(f"ECO route: clock nets named, not routed again: {' '.join(clocks)}", flush=True)
        if more:
            print(f"ECO route: held nets routed again as neighbours from round {round_number + 1}: "
                  f"{' '.join(more)}", flush=True)
            neighbours += more
        else:
            final = True

    # The wires into the placed ECO database
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, os.path.join(folder, "scratch.odb"))
    block = scratch.getChip().getBlock()
    tech_db = target.getTech()
    highest = tech_db.findLayer(env("ECO_ROUTE_LAYERS").split("-")[-1]).getRoutingLevel()
    lines = []
    for name in touched + neighbours:
        ops = decode(block.findNet(name).getWire())
        wire = encode(ops, target_block.findNet(name))
        difference = compare(ops, decode(wire))
        if difference:
            fail(f"net {name} copied wrongly: {difference}")
        # Pin access may start on Metal1, below the signal layers; nothing goes above them
        used = sorted({op[2] for op in ops if op[0] == "PATH"})
        for layer_name in used:
            if tech_db.findLayer(layer_name).getRoutingLevel() > highest:
                fail(f"net {name} routed on {layer_name}, above {env('ECO_ROUTE_LAYERS')}")
        role = "touched" if name in touched else "neighbour"
        lines.append(f"{name} {role} {len(ops)} opcodes on {' '.join(used)}")
    with open(os.path.join(reports, "eco_route_nets.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(reports, "eco_route_neighbours.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in neighbours))
    odb.write_db(target, env("ECO_ROUTE_OUT"))
    print(f"ECO route: {len(touched)} touched and {len(neighbours)} neighbour nets routed in {round_number} "
          f"rounds, copied into {env('ECO_ROUTE_OUT')}", flush=True)


if __name__ == "__main__":
    main()
