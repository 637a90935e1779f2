#!/usr/bin/env python3
"""Floorplan and scan check of a placed fde_chan or fde_top."""

import argparse
import math
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets from the specification's Floorplan and Clocking sections, coordinates in um
LEVELS = {
    "chan": {
        "config": "flow/fde_chan/config.mk",
        "layers": ("Metal2", "Metal5"),
        "utilization_pct": 53.0,
        "halo_um": 20.0,
        "macro_spacing_um": 30.0,
        # Instance name part and the sides that its pins must face
        "macros": {"u_bank0": ("south",), "u_store": ("south",), "u_bank1": ("north",)},
        # Link pins on the east edge, their centres in this band of heights
        "link_ports": ["spec_*", "eq_*"],
        "link_band_um": (1270.0, 1410.0),
    },
    "top": {
        "config": "flow/fde_top/config.mk",
        "layers": ("Metal2", "TopMetal1"),
        "halo_um": 20.0,
        "macro_spacing_um": 30.0,
        "channel_um": 30.0,
        "corner": (0.0, 0.0, 1280.0, 500.0),
        # The partitions' link pins face the notch strip (R0) or the channel west of them (MY)
        "macros": {
            "u_chan0": ("south", "west"),
            "u_chan1": ("south", "west"),
            "u_chan2": ("south", "east"),
            "u_chan3": ("south", "east"),
            "u_pilot_table": ("south",),
        },
        "corner_ports": ["clk", "rst_n", "fe_*", "scan_*", "test_mode"],
        # Links 0 and 1 land on the horizontal notch edge, 2 and 3 on the vertical one
        "links": {0: "horizontal", 1: "horizontal", 2: "vertical", 3: "vertical"},
    },
}

SIDES = {"south": (0, -1), "north": (0, 1), "east": (1, 0), "west": (-1, 0)}
ORIENTS = {
    "R0": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)),
    "MX": ((1, 0), (0, -1)),
    "MXR90": ((0, 1), (1, 0)),
    "MYR90": ((0, -1), (-1, 0)),
}


def flow_settings(config, names):
    """Values of make variables as the flow sees them."""
    recipe = "print-settings: ; @" + " ; ".join(f"echo '{name}=$({name})'" for name in names)
    command = ["make", "-s", "--no-print-directory", "-f", config, "--eval", recipe, "print-settings",
               f"ROOT={ROOT}", f"DESIGN_CONFIG={config}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


class Checker:
    def __init__(self, block, level):
        self.block = block
        self.level = level
        self.target = LEVELS[level]
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def info(self, message):
        print(f"     {message}")

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def find_macro(self, part):
        found = [inst for inst in self.macros() if part in inst.getName().split(".")]
        if len(found) != 1:
            self.fail(f"expected one macro named {part}, found {len(found)}")
            return None
        return found[0]

    # Side of a master that holds its signal pins, in the master's own frame
    def master_sides(self, master):
        width, height = master.getWidth(), master.getHeight()
        sides = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    x = (box.xMin() + box.xMax()) / 2
                    y = (box.yMin() + box.yMax()) / 2
                    distance = {"south": y, "north": height - y, "west": x, "east": width - x}
                    side = min(distance, key=distance.get)
                    sides[side] = sides.get(side, 0) + 1
        return sides

    def placed_side(self, side, orient):
        (a, b), (c, d) = ORIENTS[orient]
        x, y = SIDES[side]
        vector = (a * x + b * y, c * x + d * y)
        return next(name for name, value in SIDES.items() if value == vector)

    def check_macro_sides(self):
        for part, wanted in self.target["macros"].items():
            inst = self.find_macro(part)
            if inst is None:
                continue
            orient = inst.getOrient()
            sides = self.master_sides(inst.getMaster())
            faced = {self.placed_side(side, orient): count for side, count in sides.items()}
            if set(faced) != set(wanted):
                self.fail(f"{inst.getName()} ({orient}) has its pins on {self.describe(faced)}, "
                          f"not on {' and '.join(wanted)}")
            else:
                self.info(f"{inst.getName()} ({orient}) faces {' and '.join(wanted)}: {self.describe(faced)}")

    @staticmethod
    def describe(sides):
        return ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))

    def gap(self, a, b):
        dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
        dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
        facing = dx == 0 or dy == 0
        return self.um(max(dx, dy) if facing else math.hypot(dx, dy)), facing

    # The space between two facing macros, which a third one may fill
    @staticmethod
    def between(a, b):
        x0, x1 = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
        y0, y1 = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
        if x0 >= x1:
            x0, x1 = min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())
        if y0 >= y1:
            y0, y1 = min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())
        return x0, y0, x1, y1

    def check_keepouts(self):
        macros = self.macros()
        halo = round(self.target["halo_um"] * self.dbu)
        srams = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_")]
        cells = [inst for inst in self.block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()]
        for sram in srams:
            box = sram.getBBox()
            inside = [cell.getName() for cell in cells
                      if cell.getBBox().xMax() > box.xMin() - halo and cell.getBBox().xMin() < box.xMax() + halo
                      and cell.getBBox().yMax() > box.yMin() - halo and cell.getBBox().yMin() < box.yMax() + halo]
            if inside:
                self.fail(f"{len(inside)} cells inside the {self.target['halo_um']:g} um halo of {sram.getName()}, "
                          f"such as {inside[0]}")
            else:
                self.info(f"halo of {sram.getName()} is clear")
        spacing = self.target["macro_spacing_um"]
        channel = self.target.get("channel_um")
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                distance, facing = self.gap(first.getBBox(), second.getBBox())
                pair = f"{first.getName()} and {second.getName()}"
                both_partitions = first.getMaster().getName() == "fde_chan" == second.getMaster().getName()
                if both_partitions and facing:
                    x0, y0, x1, y1 = self.between(first.getBBox(), second.getBBox())
                    facing = not any(other.getBBox().xMin() < x1 and other.getBBox().xMax() > x0
                                     and other.getBBox().yMin() < y1 and other.getBBox().yMax() > y0
                                     for other in macros if other not in (first, second))
                if both_partitions:
                    if facing and channel is not None and distance > channel + 1e-6:
                        self.fail(f"channel between {pair} is {distance:.2f} um, more than {channel:g}")
                    elif facing:
                        self.info(f"channel between {pair}: {distance:.2f} um")
                elif distance < spacing - 1e-6:
                    self.fail(f"{pair} stand {distance:.2f} um apart, less than {spacing:g}")

    # Macros and placed cells over the core, as sign-off reports it; in a region, cells over
    # the row area there
    def utilization(self, region=None):
        if region is None:
            core = self.block.getCoreArea()
            core_area = core.dx() * core.dy()
            used = 0
            for inst in self.block.getInsts():
                master = inst.getMaster()
                if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
                    continue
                used += master.getWidth() * master.getHeight()
            return 100.0 * used / core_area if core_area else 0.0
        row_area = 0
        for row in self.block.getRows():
            box = row.getBBox()
            if region:
                x0, y0, x1, y1 = (round(value * self.dbu) for value in region)
                width = min(box.xMax(), x1) - max(box.xMin(), x0)
                height = min(box.yMax(), y1) - max(box.yMin(), y0)
                row_area += max(width, 0) * max(height, 0)
            else:
                row_area += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
        cell_area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            box = inst.getBBox()
            if region:
                x0, y0, x1, y1 = (round(value * self.dbu) for value in region)
                if not (x0 <= (box.xMin() + box.xMax()) / 2 < x1 and y0 <= (box.yMin() + box.yMax()) / 2 < y1):
                    continue
            cell_area += master.getWidth() * master.getHeight()
        return 100.0 * cell_area / row_area if row_area else 0.0

    def check_utilization(self):
        value = self.utilization()
        limit = self.target.get("utilization_pct")
        if limit is not None and value > limit:
            self.fail(f"utilization {value:.1f}% is above the {limit:g}% target")
        else:
            self.info(f"utilization {value:.1f}% of the core, macros included")
        if "corner" in self.target:
            self.info(f"corner region utilization {self.utilization(self.target['corner']):.1f}%")

    def pin_boxes(self, bterm):
        return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]

    def check_chan_pins(self):
        die = self.block.getDieArea()
        bank1 = self.find_macro("u_bank1")
        east_of = bank1.getBBox().xMax() if bank1 else die.xMin()
        low, high = (round(value * self.dbu) for value in self.target["link_band_um"])
        misplaced = {"south": [], "east": []}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = self.pin_boxes(bterm)
            if any(matches(bterm.getName(), pattern) for pattern in self.target["link_ports"]):
                if not boxes or not all(box.xMax() == die.xMax() and low <= (box.yMin() + box.yMax()) / 2 <= high
                                        for box in boxes):
                    misplaced["east"].append(bterm.getName())
            elif not boxes or not all(box.yMin() == die.yMin() and box.xMin() > east_of for box in boxes):
                misplaced["south"].append(bterm.getName())
        if misplaced["south"]:
            self.fail(f"{len(misplaced['south'])} pins not on the south edge east of bank 1, "
                      f"such as {misplaced['south'][0]}")
        else:
            self.info(f"all other signal pins on the south edge east of x = {self.um(east_of):.2f} um")
        if misplaced["east"]:
            self.fail(f"{len(misplaced['east'])} link pins not on the east edge from y = {self.um(low):.2f} "
                      f"to {self.um(high):.2f} um, such as {misplaced['east'][0]}")
        else:
            self.info(f"link pins on the east edge from y = {self.um(low):.2f} to {self.um(high):.2f} um")

    def notch_edges(self):
        points = [(point.getX(), point.getY()) for point in self.block.getDieAreaPolygon().getPoints()]
        die = self.block.getDieArea()
        edges = {}
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            if y0 == y1 and y0 not in (die.yMin(), die.yMax()):
                edges["horizontal"] = (min(x0, x1), y0, max(x0, x1), y0)
            if x0 == x1 and x0 not in (die.xMin(), die.xMax()):
                edges["vertical"] = (x0, min(y0, y1), x0, max(y0, y1))
        return edges

    def check_top_pins(self):
        die = self.block.getDieArea()
        x0, y0, x1, y1 = (round(value * self.dbu) for value in self.target["corner"])
        edges = self.notch_edges()
        if set(edges) != {"horizontal", "vertical"}:
            self.fail("the die outline has no notch")
            return
        bterms = {bterm.getName(): bterm for bterm in self.block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")}
        placed = set()

        def hold(names, test, where):
            misplaced = [name for name in names
                         if not self.pin_boxes(bterms[name]) or not all(test(box) for box in self.pin_boxes(bterms[name]))]
            placed.update(names)
            if misplaced:
                self.fail(f"{len(misplaced)} of {len(names)} pins not {where}, such as {misplaced[0]}")
            else:
                self.info(f"{len(names)} pins {where}")

        corner = [name for name in bterms if any(matches(name, pattern) for pattern in self.target["corner_ports"])]
        hold(corner, lambda box: box.yMin() == die.yMin() and x0 <= box.xMin() and box.xMax() <= x1,
             "on the corner's bottom edge")
        for channel, edge in self.target["links"].items():
            names = [name for name in bterms if name.startswith((f"spec{channel}_", f"eq{channel}_"))]
            partition = self.find_macro(f"u_chan{channel}")
            if partition is None or not names:
                self.fail(f"link {channel} has no pins or no partition")
                continue
            span = partition.getBBox()
            ex0, ey0, ex1, ey1 = edges[edge]
            channel_dbu = round(self.target["channel_um"] * self.dbu)
            if edge == "horizontal":
                # Above the partition, or above the mouth of the channel west of it that its pins face
                low = max(span.xMin() - channel_dbu, ex0)
                test = lambda box, span=span, ex1=ex1, ey0=ey0, low=low: (
                    box.yMax() == ey0 and low <= box.xMin() and box.xMax() <= min(span.xMax(), ex1))
            else:
                # Beside the partition, or beside the channel below it that its pins face
                low = max(span.yMin() - channel_dbu, ey0)
                test = lambda box, span=span, ey1=ey1, ex0=ex0, low=low: (
                    box.xMax() == ex0 and low <= box.yMin() and box.yMax() <= min(span.yMax(), ey1))
            hold(names, test, f"on the {edge} notch edge beside {partition.getName()}")
        others = sorted(set(bterms) - placed)
        if others:
            self.fail(f"{len(others)} pins belong to no edge group, such as {others[0]}")

    def check_pin_layers(self, low, high):
        tech = self.block.getTech()
        order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
        allowed = order[order.index(low):order.index(high) + 1]
        outside = sorted({box.getTechLayer().getName() for bterm in self.block.getBTerms()
                          if bterm.getSigType() not in ("POWER", "GROUND")
                          for box in self.pin_boxes(bterm)} - set(allowed))
        if outside:
            self.fail(f"signal pins on {', '.join(outside)}, outside {low} to {high}")

    def check_scan(self, allowed):
        flops = [inst for inst in self.block.getInsts()
                 if inst.getMaster().getName().startswith(("sg13g2_dfr", "sg13g2_sdf"))]
        # Spare flops stay out of the chains
        scan = [inst for inst in flops if inst.findITerm("SCD") is not None and not inst.getName().startswith("spare_")]
        plain = [inst.getName() for inst in flops
                 if inst.findITerm("SCD") is None and not any(matches(inst.getName(), pattern) for pattern in allowed)]
        self.info(f"{len(scan)} scan flops of {len(flops)} flops")
        if not flops:
            self.fail("no flops found")
        if plain:
            self.fail(f"{len(plain)} plain flops left, such as {plain[0]}")
        self.check_chains(scan)

    def driver_of(self, iterm):
        net = iterm.getNet()
        if net is None:
            return None
        for other in net.getITerms():
            if other.isOutputSignal():
                return other
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def clock_root(self, flop):
        iterm = flop.findITerm("CLK")
        for _ in range(64):
            driver = self.driver_of(iterm)
            if driver is None:
                return None
            if not hasattr(driver, "getInst"):
                return driver.getName()
            inst = driver.getInst()
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            clock = inst.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
            if clock is None:
                return None
            iterm = clock
        return None

    # Cells that only pass a signal on: one signal input, one output
    @staticmethod
    def passes_through(inst):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock()

    # The flop whose Q feeds a scan input, through buffers and inverters
    def scan_source(self, iterm):
        for _ in range(64):
            driver = self.driver_of(iterm)
            if driver is None or not hasattr(driver, "getInst"):
                return driver
            inst = driver.getInst()
            if inst.findITerm("SCD") is not None or not self.passes_through(inst):
                return inst
            iterm = next(other for other in inst.getITerms() if other.isInputSignal())
        return None

    # Scan inputs and scan outputs that a net reaches, through buffers and inverters
    def scan_loads(self, net):
        found, outputs, pending = [], [], [net]
        while pending:
            net = pending.pop()
            outputs += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    found.append(inst)
                elif self.passes_through(inst) and inst.findITerm("SCD") is None:
                    output = next(other for other in inst.getITerms() if other.isOutputSignal())
                    if output.getNet() is not None:
                        pending.append(output.getNet())
        return found, outputs

    def check_chains(self, scan):
        unstitched = [inst for inst in scan if self.scan_source(inst.findITerm("SCD")) == inst]
        if len(unstitched) == len(scan):
            self.info("scan chains not stitched yet: every scan flop shifts its own output")
            return
        if unstitched:
            self.fail(f"{len(unstitched)} scan flops are left out of the chains, such as {unstitched[0].getName()}")
        chained = set()
        for bterm in sorted(self.block.getBTerms(), key=lambda item: item.getName()):
            if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
                continue
            net, members, end = bterm.getNet(), [], None
            while net is not None and len(members) <= len(scan):
                loads, outputs = self.scan_loads(net)
                if outputs:
                    end = outputs[0]
                    break
                if len(loads) != 1:
                    break
                members.append(loads[0])
                net = loads[0].findITerm("Q").getNet()
            name = bterm.getName()
            if end is None:
                if members:
                    self.fail(f"chain from {name} does not reach a scan output")
                continue
            roots = {self.clock_root(inst) for inst in members}
            if len(roots) > 1:
                self.fail(f"chain from {name} mixes clocks {', '.join(sorted(map(str, roots)))}")
            if members and "stage1" in members[-1].getName():
                self.fail(f"chain from {name} ends on a synchronizer's first stage, {members[-1].getName()}")
            chained.update(inst.getName() for inst in members)
            self.info(f"chain {name} to {end}: {len(members)} flops")
        missing = len(scan) - len(unstitched) - len(chained)
        if missing > 0:
            self.fail(f"{missing} scan flops are in no chain from a scan input")

    def check_layers(self, settings):
        # The flow's signal layers must lie within the specification's range
        low, high = self.target["layers"]
        found = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
        order = [layer.getName() for layer in self.block.getTech().getLayers() if layer.getType() == "ROUTING"]
        if any(name not in order for name in (low, high) + found):
            self.fail(f"routing layers {found[0]} to {found[1]} or the limits {low} to {high} are not routing layers")
        elif order.index(found[0]) < order.index(low) or order.index(found[1]) > order.index(high):
            self.fail(f"routing layers are {found[0]} to {found[1]}, outside {low} to {high}")
        else:
            self.info(f"routing layers {found[0]} to {found[1]}, within {low} to {high}")
        self.check_pin_layers(low, high)

    def run(self, settings, allowed):
        print(f"Checking {self.block.getName()} as level {self.level}")
        self.check_layers(settings)
        self.check_macro_sides()
        self.check_keepouts()
        if self.level == "chan":
            self.check_chan_pins()
        else:
            self.check_top_pins()
        self.check_utilization()
        self.check_scan(allowed)
        return self.failures


def check(odb_path, level, config, allowed):
    import odb

    settings = flow_settings(config or LEVELS[level]["config"], ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
    database = odb.dbDatabase.create()
    if odb_path.endswith(".def"):
        raise RuntimeError("read the DEF into a database first; this check needs the LEF views")
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    return Checker(block, level).run(settings, allowed)


# Negative test: a copy of a good placement, damaged, must fail the check
def selftest(odb_path, level, config, work):
    import odb

    os.makedirs(work, exist_ok=True)
    good = check(odb_path, level, config, [])
    if good:
        print(f"SELFTEST FAIL: the good database {odb_path} already fails, so the damage shows nothing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    damage = []
    part = "u_bank0" if level == "chan" else "u_chan2"
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and part in inst.getName().split("."))
    left, bottom = macro.getBBox().xMin(), macro.getBBox().yMin()
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("MX" if macro.getOrient() == "R0" else "R0")
    x, y = macro.getLocation()
    macro.setLocation(x + left - macro.getBBox().xMin(), y + bottom - macro.getBBox().yMin())
    macro.setPlacementStatus(status)
    damage.append(f"{macro.getName()} flipped to {macro.getOrient()}")
    port = "spec_valid" if level == "chan" else "clk"
    die = block.getDieArea()
    for bpin in block.findBTerm(port).getBPins():
        pin_box = bpin.getBoxes()[0]
        layer, x0, x1 = pin_box.getTechLayer(), pin_box.xMin(), pin_box.xMax()
        height = pin_box.yMax() - pin_box.yMin()
        odb.dbBox.destroy(pin_box)
        odb.dbBox.create(bpin, layer, x0, die.yMax() - height, x1, die.yMax())
    damage.append(f"pin {port} moved to the north edge")
    odb.dbInst.create(block, database.findMaster("sg13g2_dfrbpq_1"), "selftest_plain_flop")
    damage.append("a plain flop added")
    bad = os.path.join(work, "damaged.odb")
    odb.write_db(database, bad)
    print("Damage: " + "; ".join(damage))
    failures = check(bad, level, config, [])
    expected = {"flipped": any(macro.getName() in text and "pins on" in text for text in failures),
                "moved": any("pins not" in text and ("bottom edge" in text or "south edge" in text or "east edge" in text)
                             for text in failures),
                "plain": any("plain flops" in text for text in failures)}
    missed = [name for name, seen in expected.items() if not seen]
    if missed:
        print(f"SELFTEST FAIL: the check missed: {', '.join(missed)}")
        return 1
    print(f"SELFTEST PASS: {len(failures)} failures on the damaged copy, none on the original")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", help="the level's config.mk, by default the level's own")
    parser.add_argument("--allow", action="append", default=[], help="instance pattern of a flop that may stay plain")
    parser.add_argument("--selftest", metavar="WORK", help="damage a copy in WORK and show that the check fails")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL openroad is not on the path, so the database can't be read")
            return 1
        command = [openroad, "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    if not os.path.exists(args.odb):
        print(f"FAIL no database at {args.odb}")
        return 1
    try:
        if args.selftest:
            return selftest(args.odb, args.level, args.config, args.selftest)
        failures = check(args.odb, args.level, args.config, args.allow)
    except Exception as error:  # a check that can't run fails
        print(f"FAIL the check could not run: {error}")
        return 1
    print(f"{'CHECK FAIL' if failures else 'CHECK PASS'} {args.level}: {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
