#!/usr/bin/env python3
"""Layout and timing targets of the specification that sign-off does not measure."""

import argparse
import copy
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
RULES = FLOW_HOME / "platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
SLOW_CELLS = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


# Work folder and variant of a level, as the Makefile's CHAN_WORK, CHAN_VARIANT, TOP_WORK
# and TOP_VARIANT give them
def work(level):
    return ROOT / os.environ.get(f"{level.upper()}_WORK", f"build/fde_{level}")


def variant(level):
    return os.environ.get(f"{level.upper()}_VARIANT", "base")


def results(level):
    return work(level) / f"results/ihp-sg13g2/fde_{level}/{variant(level)}"


def logs(level):
    return work(level) / f"logs/ihp-sg13g2/fde_{level}/{variant(level)}"


def slow_libs(level, chan_views=None):
    srams = ["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    if level == "chan":
        srams.append("RM_IHPSG13_1P_512x64_c2_bm_bist")
    libs = [SLOW_CELLS] + [PDK / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in srams]
    if level == "top":
        libs.append(Path(chan_views or work("chan") / "views") / "fde_chan_slow.lib")
    return libs


# Targets from the specification's Floorplan, Power and Flow set-up sections
UTILIZATION_PCT = 53.0
CHANNEL_UM = 30.0
IR_SHARE_PCT = {"chan": 2.0, "top": 1.0}
IR_TOTAL_PCT = 3.0
RC_ERROR_PCT = 5.0
GRT_DIFFERENCE_NS = 0.150
GRT_ENDPOINTS = 500
STAGES = ["synth", "floorplan", "place", "cts", "grt"]

# ORFS metrics that hold each stage's worst setup slack
STAGE_METRICS = {
    "floorplan": ("2_1_floorplan.json", "floorplan__timing__setup__ws"),
    "place": ("3_5_place_dp.json", "detailedplace__timing__setup__ws"),
    "cts": ("4_1_cts.json", "cts__timing__setup__ws"),
    "grt": ("5_1_grt.json", "globalroute__timing__setup__ws"),
}


class Miss(Exception):
    """The check could not run."""


# What the last check measured, for the self-tests to compare
measured = {}


def verdict(name, misses):
    print(f"{name.upper()} {'FAIL' if misses else 'PASS'}: {misses} misses")
    return 1 if misses else 0


def openroad_python(argv):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise Miss("openroad is not on the path")
    command = [openroad, "-no_init", "-no_splash", "-threads", "4", "-exit", "-python", str(Path(__file__).resolve())]
    return subprocess.run(command + argv, cwd=ROOT).returncode


def have_odb():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


def read_block(path):
    import odb

    if not Path(path).exists():
        raise Miss(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        raise Miss(f"{path} holds no design")
    return database, database.getChip().getBlock()


# Utilization

def utilization(args):
    from check_floorplan import Checker

    _, block = read_block(args.odb)
    value = Checker(block, "chan").utilization()
    measured["utilization"] = value
    misses = int(value > args.limit)
    print(f"utilization {value:.2f}% of the core, macros included, limit {args.limit:g}%")
    return verdict("utilization", misses)


def selftest_utilization(args):
    import odb

    utilization(args)
    original = measured["utilization"]
    database, block = read_block(args.odb)
    master = next(inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock())
    for index in range(8):
        odb.dbInst.create(block, master, f"selftest_extra_{index}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "utilization_damaged.odb"
    odb.write_db(database, str(damaged))
    print(f"Damage: eight more {master.getName()} macros in {damaged}")
    result = utilization(argparse.Namespace(**{**vars(args), "odb": damaged}))
    return selftest_verdict(result != 0 and measured["utilization"] > original)


def selftest_verdict(caught):
    print("SELFTEST PASS: the damaged copy fails" if caught else "SELFTEST FAIL: the damaged copy was not caught")
    return 0 if caught else 1


# Channels between partitions

def channels(args):
    from check_floorplan import Checker

    _, block = read_block(args.odb)
    checker = Checker(block, "top")
    macros = checker.macros()
    partitions = [inst for inst in macros if inst.getMaster().getName() == "fde_chan"]
    if len(partitions) < 2:
        raise Miss(f"{args.odb} has {len(partitions)} partition copies, so there is no channel to measure")

    widths = measured["channels"] = {}
    misses = 0
    for index, first in enumerate(partitions):
        for second in partitions[index + 1:]:
            distance, facing = checker.gap(first.getBBox(), second.getBBox())
            if not facing:
                continue
            x0, y0, x1, y1 = checker.between(first.getBBox(), second.getBBox())
            blocked = [other.getName() for other in macros if other not in (first, second)
                       and other.getBBox().xMin() < x1 and other.getBBox().xMax() > x0
                       and other.getBBox().yMin() < y1 and other.getBBox().yMax() > y0]
            if blocked:
                continue
            widths[(first.getName(), second.getName())] = distance
            over = distance > args.limit + 1e-6
            misses += over
            print(f"{'FAIL' if over else 'ok  '} channel {first.getName()} to {second.getName()}: "
                  f"{distance:.2f} um, limit {args.limit:g} um")

    # Gaps to the die edge and the SRAMs, which the floorplan gives to strips and the corner region
    for partition in partitions:
        for text in edge_gaps(block, checker, partition, macros):
            print(f"     {text}")

    if not widths:
        print("FAIL no two partitions face each other, so no channel was measured")
        misses += 1
    return verdict("channels", misses)


def edge_gaps(block, checker, partition, macros):
    box = partition.getBBox()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    reach = round(200 * checker.dbu)
    texts = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        distance = None
        if x0 == x1 and min(y0, y1) < box.yMax() and max(y0, y1) > box.yMin():
            distance = box.xMin() - x0 if x0 <= box.xMin() else x0 - box.xMax()
            where = f"x = {checker.um(x0):.2f}"
        elif y0 == y1 and min(x0, x1) < box.xMax() and max(x0, x1) > box.xMin():
            distance = box.yMin() - y0 if y0 <= box.yMin() else y0 - box.yMax()
            where = f"y = {checker.um(y0):.2f}"
        if distance is not None and 0 < distance < reach:
            texts.append(f"{partition.getName()} to the die edge at {where}: {checker.um(distance):.2f} um, "
                         f"a strip in the floorplan, not judged")
    for other in macros:
        if other.getMaster().getName() == "fde_chan":
            continue
        distance, facing = checker.gap(box, other.getBBox())
        if facing and distance < 200:
            texts.append(f"{partition.getName()} to {other.getName()}: {distance:.2f} um, "
                         f"across the corner region, not judged")
    return texts


def selftest_channels(args):
    import odb

    channels(args)
    original = dict(measured["channels"])
    database, block = read_block(args.odb)
    partition = block.findInst("u_chan1")
    if partition is None:
        raise Miss("no u_chan1 to move")
    status = partition.getPlacementStatus()
    partition.setPlacementStatus("PLACED")
    x, y = partition.getLocation()
    partition.setLocation(x + round(25 * block.getDbUnitsPerMicron()), y)
    partition.setPlacementStatus(status)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "channels_damaged.odb"
    odb.write_db(database, str(damaged))
    print(f"Damage: u_chan1 moved 25 um east in {damaged}")
    result = channels(argparse.Namespace(**{**vars(args), "odb": damaged}))
    pair = ("u_chan0", "u_chan1")
    widened = pair in original and measured["channels"].get(pair, 0) > original[pair] + 24
    return selftest_verdict(result != 0 and widened)


# Static IR drop split between the levels

def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        raise Miss(f"no sign-off report at {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Miss(f"{path} cannot be read: {error}")


def ir_drop(report, level):
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "sign-off left its ir check out" if "ir" in report.get("not_run", []) else "it has no ir check"
        raise Miss(f"the {level} report gives no static drop, since {reason}")
    for item in check.get("items", []):
        print(f"     {level} {item['name']}: {item['status']}, {item['text']}")
    figure = check.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if value is None:
        value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Miss(f"the {level} report gives no ir_drop_pct (ir check status {check.get('status')})")
    return float(value)


def ir(args):
    drops = {}
    misses = 0
    for level, folder in (("chan", args.chan), ("top", args.top)):
        try:
            drops[level] = ir_drop(read_report(folder), level)
        except Miss as error:
            print(f"FAIL {level}: {error}")
            misses += 1
            continue
        over = drops[level] > IR_SHARE_PCT[level]
        misses += over
        print(f"{'FAIL' if over else 'ok  '} {level} static drop {drops[level]:.3f}% of the supply, "
              f"share {IR_SHARE_PCT[level]:g}%")
    if len(drops) == 2:
        total = sum(drops.values())
        over = total > IR_TOTAL_PCT
        misses += over
        print(f"{'FAIL' if over else 'ok  '} partition and top together {total:.3f}%, limit {IR_TOTAL_PCT:g}%")
    return verdict("ir", misses)


def selftest_ir(args):
    work = Path(args.work)
    cases = {}
    for level in ("chan", "top"):
        source = Path(getattr(args, level)) / "report.json"
        report = json.loads(source.read_text()) if source.exists() else {"checks": {}}
        damaged = copy.deepcopy(report)
        check = damaged.setdefault("checks", {}).setdefault("ir", {"status": "fail", "items": [], "figures": {}})
        check["figures"]["ir_drop_pct"] = {"value": IR_SHARE_PCT[level] + 0.5}
        damaged.setdefault("figures", {})["ir_drop_pct"] = IR_SHARE_PCT[level] + 0.5
        cases[f"{level}_over"] = (level, damaged)
        missing = copy.deepcopy(report)
        missing.get("checks", {}).pop("ir", None)
        cases[f"{level}_missing"] = (level, missing)
    failed = 0
    for name, (level, report) in cases.items():
        folders = {"chan": work / f"ir_{name}" / "chan", "top": work / f"ir_{name}" / "top"}
        for other in ("chan", "top"):
            folders[other].mkdir(parents=True, exist_ok=True)
            good = {"checks": {"ir": {"status": "pass", "items": [], "figures": {"ir_drop_pct": {"value": 0.1}}}}}
            (folders[other] / "report.json").write_text(json.dumps(report if other == level else good))
        print(f"Damage: {name}")
        result = ir(argparse.Namespace(chan=folders["chan"], top=folders["top"]))
        failed += result == 0
    if failed:
        print(f"{failed} damaged reports passed")
    return selftest_verdict(not failed)


# Per-layer RC against extraction

def read_layer_rc(path):
    """Layer and via values of a set_layer_rc file, in ohm/um, fF/um and ohm per cut."""
    layers, vias = {}, {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            layers[found[1]] = (float(found[2]) * 1e3, float(found[3]) * 1e3)
            continue
        found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if found:
            vias[found[1]] = float(found[2]) * 1e3
            continue
        if re.match(r"\s*set_layer_rc\s+-corner\s", line):
            continue
        if line.strip().startswith("set_layer_rc"):
            raise Miss(f"cannot read this line of {path}: {line.strip()}")
    if not layers:
        raise Miss(f"{path} sets no layer RC")
    return layers, vias


def rc(args):
    """Per-layer RC of every wire on each judged layer, by length, against the set-up's values."""
    import odb
    from openroad import Design, Tech

    layers, vias = read_layer_rc(args.rc)
    judged = args.layers.split(",")
    for name in judged:
        if name not in layers:
            raise Miss(f"{args.rc} has no values for {name}")
    if not Path(args.odb).exists():
        raise Miss(f"no database at {args.odb}")
    if not Path(args.rules).exists():
        raise Miss(f"no extraction rules at {args.rules}")
    # The Tech object must outlive the design
    tech = Tech()
    design = Design(tech)
    design.readDb(str(args.odb))
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    # One resistor segment for each wire shape and each via, so that every segment's
    # resistance and capacitance belong to one layer
    design.evalTclString(f"extract_parasitics -ext_model_file {args.rules} -max_res 0 -no_merge_via_res")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Length, resistance and capacitance (coupling counted at a Miller factor of 1) of
    # every signal segment, summed by layer
    sums = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wire = net.getWire()
        for segment in net.getRSegs():
            if segment.getShapeId() == 0 and segment.getResistance(0) == 0:
                continue
            shape = odb.dbShape()
            wire.getShape(segment.getShapeId(), shape)
            if shape.isVia():
                continue
            name = shape.getTechLayer().getName()
            entry = sums.setdefault(name, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
            entry[2] += segment.getResistance(0)
            entry[3] += segment.getCapacitance(0, 1.0)

    misses = 0
    errors = measured["rc"] = {}
    print(f"every signal wire segment on each layer, by length, extracted against {Path(args.rc).name}")
    for name in sorted(set(sums) - set(judged)):
        if sums[name][1] > 0:
            print(f"FAIL {name}: {sums[name][1]:.0f} um of wire on a layer that the level does not judge")
            misses += 1
    for name in judged:
        count, length, resistance, capacitance = sums.get(name, [0, 0.0, 0.0, 0.0])
        if length == 0:
            print(f"FAIL {name}: no wire to judge")
            misses += 1
            continue
        for quantity, extracted, estimated, unit in (("R", resistance / length, layers[name][0], "ohm/um"),
                                                     ("C", capacitance / length, layers[name][1], "fF/um")):
            error = 100.0 * (estimated - extracted) / extracted
            over = abs(error) > args.limit
            errors[(name, quantity)] = (error, over)
            misses += over
            print(f"{'FAIL' if over else 'ok  '} {name} {quantity}: estimated {estimated:.5f} {unit}, "
                  f"extracted {extracted:.5f} {unit}, error {error:+.2f}%, limit {args.limit:g}%, "
                  f"{length:.0f} um in {count} segments")
    return verdict("rc", misses)


def selftest_rc(args):
    rc(args)
    original = dict(measured["rc"])
    passing = [name for name in args.layers.split(",") if (name, "R") in original and not original[(name, "R")][1]]
    if not passing:
        print("SELFTEST FAIL: no layer's R holds on the original, so the damage would show nothing")
        return 1
    target = passing[0]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "layer_rc_damaged.tcl"
    lines = []
    for line in Path(args.rc).read_text().splitlines():
        found = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+)(\S+)(.*)", line)
        if found and found[2] == target:
            line = f"{found[1]}{float(found[3]) * 1.1:.5e}{found[4]}"
        lines.append(line)
    damaged.write_text("\n".join(lines) + "\n")
    print(f"Damage: {target} resistance 10% higher in {damaged}")
    result = rc(argparse.Namespace(**{**vars(args), "rc": damaged}))
    error, over = measured["rc"].get((target, "R"), (0.0, False))
    return selftest_verdict(result != 0 and over and error > original[(target, "R")][0] + 5)


# Global-route slack against sign-off slack

# The slow corner is defined by name, so that the set-up's RC file scales its
# capacitance as the flow's repair at global route did. The RC file is the level's
# global-route one, with the same length fit as that repair.
GRT_TCL = """
define_corners slow
foreach lib {{{libs}}} {{
  read_liberty -corner slow $lib
}}
read_db {odb}
set clock_tree_built 1
foreach sdc {{{sdc}}} {{
  read_sdc $sdc
}}
set_propagated_clock [all_clocks]
source {rc}
if {{![grt::have_routes]}} {{
  error "{odb} holds no global route"
}}
estimate_parasitics -global_routing
set out [open {table} w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {{
  puts $out [join [list [$end check_role] [format %.6f [expr {{[$end slack] * 1e9}}]] [sta::get_full_name [$end pin]]] \\t]
}}
close $out
"""


# Rows of the table written above and of sign-off's timing facts: role, slack in ns, pin
GRT_ROW = r"^(\S[^\t]*)\t(-?[\d.]+|INF|-INF)\t(\S+)$"
SIGNOFF_ROW = r"^slack\tmax\t([^\t]+)\t[01]\t(-?[\d.]+|INF|-INF)\t([^\t]+)(\t.*)?$"


def grt_slacks(args):
    """Setup slack of every endpoint after global route, from the flow's own estimate."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / f"grt_{args.level}.tsv"
    if args.grt_table:
        table = Path(args.grt_table)
    else:
        odb = Path(args.grt)
        if not odb.exists():
            raise Miss(f"no global-route database at {odb}")
        libs = [Path(lib) for lib in (args.lib or slow_libs(args.level, args.chan_views))]
        for lib in libs:
            if not lib.exists():
                raise Miss(f"no Liberty file at {lib}")
        sdc = args.sdc or [str(ROOT / f"constraints/fde_{args.level}.func.sdc")]
        rc_file = args.rc or str(ROOT / f"build/setup/layer_rc_{args.level}_grt.tcl")
        if not Path(rc_file).exists():
            raise Miss(f"no global-route RC file at {rc_file}")
        script = work / f"grt_{args.level}.tcl"
        script.write_text(GRT_TCL.format(libs=" ".join(map(str, libs)), odb=odb, sdc=" ".join(sdc),
                                         rc=rc_file, table=table))
        log = work / f"grt_{args.level}.log"
        table.unlink(missing_ok=True)

        # The SDC holds the test controls only where it sees SIGNOFF_MODE, so we set it to
        # time the same functional mode as sign-off
        environment = {**os.environ, "SIGNOFF_MODE": "func", "SIGNOFF_CORNER": "slow_1p08V_125C",
                       "SIGNOFF_ROLE": "slow"}
        with open(log, "w") as stream:
            ran = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                 cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment)
        if ran.returncode != 0 or not table.exists():
            raise Miss(f"openroad could not time the global route; see {log}")
    return read_slack_table(table, GRT_ROW)


def read_slack_table(path, pattern, lines=None):
    """Worst setup slack per endpoint pin, from rows of role, slack in ns and pin."""
    if lines is None:
        if not Path(path).exists():
            raise Miss(f"no slack table at {path}")
        lines = Path(path).read_text().splitlines()
    slacks = {}
    for number, line in enumerate(lines, 1):
        found = re.match(pattern, line)
        if not found:
            raise Miss(f"line {number} of {path} cannot be read: {line[:80]}")
        role, value, pin = found[1], found[2], found[3]
        if "setup" not in role or value in ("INF", "-INF"):
            continue
        slacks[pin] = min(float(value), slacks.get(pin, math.inf))
    if not slacks:
        raise Miss(f"{path} holds no setup slack")
    return slacks


def signoff_slacks(folder):
    """Setup slack per endpoint from sign-off's timing facts, mode func, slow corner."""
    corners = sorted((Path(folder) / "timing/func").glob("slow*"))
    if len(corners) != 1:
        raise Miss(f"{folder} has {len(corners)} slow corners of mode func, not one")
    facts = corners[0] / "sta.tsv"
    if not facts.exists():
        raise Miss(f"no timing facts at {facts}")
    lines = [line for line in facts.read_text().splitlines() if line.startswith("slack\tmax\t")]
    if not lines:
        raise Miss(f"{facts} has no setup slack lines")
    return read_slack_table(facts, SIGNOFF_ROW, lines), facts


def grt(args):
    signed, facts = signoff_slacks(args.signoff)
    estimated = grt_slacks(args)
    worst = sorted(signed, key=signed.get)[:args.endpoints]
    missing = [pin for pin in worst if pin not in estimated]
    misses = 0
    if missing:
        print(f"FAIL {len(missing)} of the {len(worst)} worst sign-off endpoints are not timed after global route, "
              f"such as {missing[0]}")
        misses += 1
    differences = sorted(((estimated[pin] - signed[pin], pin) for pin in worst if pin in estimated),
                         key=lambda item: -abs(item[0]))
    over = [item for item in differences if abs(item[0]) > args.limit]
    measured["grt"] = {"differences": {pin: difference for difference, pin in differences},
                       "over": {pin for _, pin in over}, "estimated": estimated}
    misses += len(over)
    print(f"{len(differences)} worst setup endpoints of {facts}")
    for difference, pin in differences[:10]:
        print(f"     {pin}: global route {estimated[pin]:+.3f} ns, sign-off {signed[pin]:+.3f} ns, "
              f"difference {1e3 * difference:+.0f} ps")
    if differences:
        print(f"worst difference {1e3 * abs(differences[0][0]):.0f} ps, limit {1e3 * args.limit:.0f} ps, "
              f"{len(over)} endpoints over the limit, mean {1e3 * sum(d for d, _ in differences) / len(differences):+.0f} ps")
    return verdict("grt", misses)


def damaged_signoff(args, name, change):
    """A copy of sign-off's timing facts with some setup slacks changed."""
    corners = sorted((Path(args.signoff) / "timing/func").glob("slow*"))
    if len(corners) != 1:
        raise Miss(f"{args.signoff} has no single slow corner of mode func")
    folder = Path(args.work) / name
    target = folder / "timing/func" / corners[0].name
    target.mkdir(parents=True, exist_ok=True)
    rows = [line.split("\t") for line in (corners[0] / "sta.tsv").read_text().splitlines()]
    setup = sorted((row for row in rows if row[:2] == ["slack", "max"] and "setup" in row[2]
                    and row[4] not in ("INF", "-INF")), key=lambda row: float(row[4]))
    change(setup)
    (target / "sta.tsv").write_text("\n".join("\t".join(row) for row in rows) + "\n")
    return folder


def selftest_grt(args):
    grt(args)
    original = measured["grt"]
    within = [pin for pin, difference in original["differences"].items() if abs(difference) <= args.limit][:5]
    if not within:
        print("SELFTEST FAIL: no endpoint is within the limit, so the damage would show nothing")
        return 1

    # Each chosen endpoint's sign-off slack lies 100 ps beyond the limit below its global-route slack
    def lower(rows):
        for row in rows:
            if row[5] in within:
                row[4] = f"{original['estimated'][row[5]] - args.limit - 0.1:.6f}"

    folder = damaged_signoff(args, "grt_damaged", lower)
    print(f"Damage: {len(within)} sign-off slacks moved {1e3 * args.limit + 100:.0f} ps below their "
          f"global-route slack in {folder}")
    table = Path(args.work) / f"grt_{args.level}.tsv"
    result = grt(argparse.Namespace(**{**vars(args), "signoff": folder, "grt_table": str(args.grt_table or table)}))
    return selftest_verdict(result != 0 and measured["grt"]["over"] == original["over"] | set(within))


# Stage margins

def read_margins(path, level):
    """Each stage's margin; global route's is the level's own, on its length fit."""
    if not Path(path).exists():
        raise Miss(f"no margins file at {path}")
    margins = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"SETUP_MARGIN_(\w+)\s*:?=\s*(-?[\d.]+)\s*$", line)
        if found:
            margins[found[1].lower()] = float(found[2])
    # A shared global-route margin predates the length fit and is not taken
    margins.pop("grt", None)
    if f"grt_{level}" in margins:
        margins["grt"] = margins[f"grt_{level}"]
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise Miss(f"{path} gives no margin for {', '.join(missing)}")
    return margins


def margins(args):
    margin = read_margins(args.margins, args.level)
    signed, facts = signoff_slacks(args.signoff)
    estimated = grt_slacks(args)
    misses = 0

    # Endpoints that met the global-route margin and miss sign-off
    kept = [pin for pin, slack in estimated.items() if slack >= margin["grt"]]
    untimed = [pin for pin in kept if pin not in signed]
    broken = sorted((signed[pin], pin) for pin in kept if pin in signed and signed[pin] < 0)
    measured["margins"] = {"broken": {pin for _, pin in broken}, "kept": set(kept), "signed": signed}
    print(f"{len(kept)} endpoints met the global-route margin of {margin['grt']:.2f} ns; "
          f"{len(broken)} of them miss sign-off, limit 0")
    for slack, pin in broken[:10]:
        print(f"FAIL {pin}: global route {estimated[pin]:+.3f} ns, sign-off {slack:+.3f} ns")
    misses += len(broken)
    if untimed:
        print(f"FAIL {len(untimed)} of them are not timed by sign-off, such as {untimed[0]}")
        misses += 1

    # Each stage's worst slack against its margin, where the flow recorded it
    for stage in STAGES:
        value = stage_slack(args.logs, stage)
        if value is None:
            print(f"     {stage}: no worst slack recorded, margin {margin[stage]:.2f} ns")
        else:
            state = "holds" if value >= margin[stage] else "below its margin"
            print(f"     {stage}: worst setup slack {value:+.3f} ns, margin {margin[stage]:.2f} ns, {state}")
    worst = min(signed.values())
    print(f"     sign-off: worst setup slack {worst:+.3f} ns at the slow corner, from {facts}")
    return verdict("margins", misses)


def stage_slack(folder, stage):
    if stage not in STAGE_METRICS:
        return None
    name, key = STAGE_METRICS[stage]
    path = Path(folder) / name
    if not path.exists():
        return None
    value = json.loads(path.read_text()).get(key)
    return float(value) if isinstance(value, (int, float)) else None


def selftest_margins(args):
    margins(args)
    original = measured["margins"]
    healthy = sorted(pin for pin in original["kept"] if original["signed"].get(pin, -1) >= 0)
    if not healthy:
        print("SELFTEST FAIL: no endpoint met both margins, so the damage would show nothing")
        return 1
    victim = healthy[0]

    def break_one(rows):
        for row in rows:
            if row[5] == victim:
                row[4] = "-0.010000"

    folder = damaged_signoff(args, "margins_damaged", break_one)
    print(f"Damage: {victim}, which met the global-route margin, set to -10 ps at sign-off in {folder}")
    table = Path(args.work) / f"grt_{args.level}.tsv"
    result = margins(argparse.Namespace(**{**vars(args), "signoff": folder, "grt_table": str(args.grt_table or table)}))
    return selftest_verdict(result != 0 and measured["margins"]["broken"] == original["broken"] | {victim})


# Command line

def parser():
    top = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = top.add_subparsers(dest="command", required=True)
    work = str(ROOT / "build/targets")

    command = commands.add_parser("utilization", help="partition utilization, macros included")
    command.add_argument("--odb", default=str(results("chan") / "6_final.odb"))

    command = commands.add_parser("channels", help="plain channels between partition copies")
    command.add_argument("--odb", default=str(results("top") / "6_final.odb"))

    command = commands.add_parser("ir", help="static IR drop of each level against its share")
    command.add_argument("--chan", default=str(ROOT / "build/signoff/fde_chan"), help="sign-off output of fde_chan")
    command.add_argument("--top", default=str(ROOT / "build/signoff/fde_top"), help="sign-off output of fde_top")

    command = commands.add_parser("rc", help="per-layer RC against OpenRCX extraction")
    command.add_argument("--level", choices=["chan", "top"], default="chan")
    command.add_argument("--odb")
    command.add_argument("--rc")
    command.add_argument("--rules", default=str(RULES))
    command.add_argument("--layers")

    for name, text in (("grt", "global-route slack against sign-off slack"),
                       ("margins", "endpoints that met the global-route margin against sign-off")):
        command = commands.add_parser(name, help=text)
        command.add_argument("--level", choices=["chan", "top"], default="chan")
        command.add_argument("--grt", help="global-route database")
        command.add_argument("--signoff", help="sign-off output folder")
        command.add_argument("--lib", action="append", help="slow-corner Liberty file, in place of the level's own")
        command.add_argument("--chan-views", help="folder of the partition's views that the top reads, "
                             "in place of the partition work folder's")
        command.add_argument("--sdc", action="append", help="functional SDC, in place of the level's own")
        command.add_argument("--rc", help="set_layer_rc file, in place of the level's own")
        command.add_argument("--grt-table", help="endpoint slacks already written by an earlier run")
        if name == "grt":
            command.add_argument("--endpoints", type=int, default=GRT_ENDPOINTS)
        else:
            command.add_argument("--margins", default=str(ROOT / "build/setup/margins.mk"))
            command.add_argument("--logs", help="the level's ORFS log folder")

    for command in commands.choices.values():
        command.add_argument("--work", default=work, help="folder for damaged copies and tables")
        command.add_argument("--selftest", action="store_true", help="show that a damaged copy fails")
    return top


# Limits are the specification's and have no option
LIMITS = {"utilization": UTILIZATION_PCT, "channels": CHANNEL_UM, "rc": RC_ERROR_PCT, "grt": GRT_DIFFERENCE_NS}


def defaults(args):
    args.limit = LIMITS.get(args.command)
    if args.command == "rc":
        args.odb = args.odb or str(results(args.level) / "6_final.odb")
        args.rc = args.rc or str(ROOT / f"build/setup/layer_rc_{args.level}.tcl")
        args.layers = args.layers or ("Metal2,Metal3,Metal4" if args.level == "chan"
                                      else "Metal2,Metal3,Metal4,Metal5,TopMetal1")
    if args.command in ("grt", "margins"):
        args.grt = args.grt or str(results(args.level) / "5_1_grt.odb")
        args.signoff = args.signoff or str(ROOT / f"build/signoff/fde_{args.level}")
    if args.command == "margins":
        args.logs = args.logs or str(logs(args.level))
    return args


COMMANDS = {
    "utilization": (utilization, selftest_utilization, True),
    "channels": (channels, selftest_channels, True),
    "ir": (ir, selftest_ir, False),
    "rc": (rc, selftest_rc, True),
    "grt": (grt, selftest_grt, False),
    "margins": (margins, selftest_margins, False),
}


def main():
    args = defaults(parser().parse_args())
    check, selftest, needs_odb = COMMANDS[args.command]
    try:
        if needs_odb and not have_odb():
            return openroad_python(sys.argv[1:])
        return (selftest if args.selftest else check)(args)
    except Miss as error:
        print(f"FAIL the check could not run: {error}")
        print(f"{args.command.upper()} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
