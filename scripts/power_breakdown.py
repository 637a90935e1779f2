"""Workload power of one level by group and by unit, from sign-off's own power run.

Run as: openroad -python -exit scripts/power_breakdown.py (settings in the environment)
  BREAKDOWN_ODB        the database that sign-off read (its layout/final.odb)
  BREAKDOWN_POWER      sign-off's power folder (instances.tsv and clocks.log)
  BREAKDOWN_ACTIVITY   sign-off's activity of the workload run (activity/activity.tcl)
  BREAKDOWN_LEVEL      fde_chan or fde_top
  BREAKDOWN_OUT        the tables to write (reStructuredText)

Sign-off's power check writes each instance's internal, switching and leakage power on
the workload run's activity, and clocks.log lists the registers and the cells whose
outputs carry a clock. Registers and clock gates are placed in a unit by name, clock
buffers by the unit of the sinks that they drive, and every other cell by the unit that
most of its loads belong to, working back from the registers.
"""

import collections
import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

# Units by instance name, first match wins
UNITS = {
    "fde_chan": [
        (r"^u_eq\.u_gate_entry\b|^u_eq\.entry_", "equalizer entry"),
        (r"^u_eq\.u_gate_operand\b|^u_eq\.(word_|g_word_)", "equalizer read"),
        (r"^u_eq\.u_gate_tag\b|^u_eq\.tag_", "equalizer tags"),
        (r"^u_eq\.u_gate_gram|^u_eq\.(gram_|g11|g12|g22|t_sum|z[12]_)", "equalizer Gram"),
        (r"^u_eq\.u_gate_adjugate|^u_eq\.(adjugate_|det_|u_sum|u_value)", "equalizer adjugate"),
        (r"^u_eq\.u_gate_reciprocal|^u_eq\.(d_value|lead_|mantissa|r[012]\b|r[012]\[|newton|e[12]\b|e[12]\[)",
         "equalizer reciprocal"),
        (r"^u_eq\.u_gate_scale|^u_eq\.(v_value|scale_|x[12]_|store_w)", "equalizer scale"),
        (r"^u_eq\.", "equalizer slot counters"),
        (r"^u_link\.", "link"),
        (r"^u_store_blk\.", "store"),
        (r"^u_resp\.", "response banks"),
        (r"^u_out\.", "output"),
        (r"^u_rst_sync\.", "reset synchronizer"),
    ],
    "fde_top": [
        (r"^u_est\.", "estimator"),
        (r"^u_pilot_table\.", "pilot table"),
        (r"^u_cfg_dec\.", "decoder"),
        (r"^u_fe_rpt\.|^u_(write|read)_pointer_sync|^u_(write|read)_reset|^u_fe_reset", "report crossing"),
        (r"^u_fwd_arb\.", "forward arbiter"),
        (r"^u_chan\d", "partitions"),
        (r"^u_rst|^u_reset", "reset synchronizers"),
    ],
}

GROUPS = ("clock tree", "clock gates", "registers", "combinational", "macros")


def env(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"power_breakdown: {name} is not set")
    return value


level = env("BREAKDOWN_LEVEL")
power_dir = env("BREAKDOWN_POWER")
rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[level]]


def unit_by_name(name):
    plain = name.replace("\\", "")
    for pattern, unit in rules:
        if pattern.search(plain):
            return unit
    return None


# Sign-off's own power and groups
power = {}
masters = {}
with open(os.path.join(power_dir, "instances.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        name = row["instance"].replace("\\", "")
        power[name] = (float(row["internal_w"]) + float(row["switching_w"]), float(row["leakage_w"]))
        masters[name] = row["cell"]
if not power:
    sys.exit("power_breakdown: instances.tsv holds no instance")

sequential = set()
clocked = set()
with open(os.path.join(power_dir, "clocks.log")) as log:
    for line in log:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            (sequential if fields[1] == "sequential" else clocked).add(fields[2].replace("\\", ""))
if not sequential or not clocked:
    sys.exit("power_breakdown: clocks.log lists no registers or no clock cells")

# Netlist from the database that sign-off read
tech = Tech()
design = Design(tech)
design.readDb(env("BREAKDOWN_ODB"))
block = design.getBlock()

loads = collections.defaultdict(set)
drivers = collections.defaultdict(set)
is_macro = set()
def plain(name):
    return name.replace("\\", "")


for inst in block.getInsts():
    name = plain(inst.getName())
    if inst.getMaster().isBlock():
        is_macro.add(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or not iterm.isOutputSignal():
            continue
        for load in net.getITerms():
            if load.isInputSignal():
                loads[name].add(plain(load.getInst().getName()))
                drivers[plain(load.getInst().getName())].add(name)


def group_of(name):
    if name in is_macro:
        return "macros"
    if name in sequential:
        return "registers"
    if name in clocked:
        return "clock gates" if "gcp" in masters.get(name, "") else "clock tree"
    return "combinational"


# Units: registers, gates and macros by name, then the clock tree from its sinks, then
# every other cell from its loads, in reverse topological order
unit = {}
for name in power:
    if group_of(name) in ("registers", "clock gates", "macros"):
        unit[name] = unit_by_name(name) or "other"


def majority(names):
    votes = collections.Counter(unit[n] for n in sorted(names) if n in unit)
    if not votes:
        return None
    return max(sorted(votes), key=lambda chosen: votes[chosen])


pending = [n for n in power if n not in unit]
for _ in range(200):
    settled = []
    for name in pending:
        chosen = majority(loads.get(name, ()))
        if chosen is None and not any(l not in unit for l in loads.get(name, ())):
            chosen = unit_by_name(name) or "other"
        if chosen is not None:
            if group_of(name) == "clock tree":
                units_below = {unit[n] for n in loads.get(name, ()) if n in unit}
                if len(units_below) > 1:
                    chosen = "clock root"
            unit[name] = chosen
            settled.append(name)
    pending = [n for n in pending if n not in unit]
    if not settled or not pending:
        break
# Cells in loops of combinational logic without a register (none are expected) and
# cells that drive only ports
for name in pending:
    unit[name] = majority(drivers.get(name, ())) or "other"

total = sum(dynamic + leakage for dynamic, leakage in power.values())
by_group = collections.Counter()
group_cells = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
cells = collections.Counter()
leakage_total = 0.0
for name, (dynamic, leakage) in power.items():
    if masters[name].startswith(("sg13g2_fill", "sg13g2_decap")) and dynamic + leakage == 0:
        continue
    group = group_of(name)
    by_group[group] += dynamic
    group_cells[group] += 1
    by_unit[unit[name]][group] += dynamic
    by_unit[unit[name]]["leakage"] += leakage
    cells[unit[name]] += 1
    leakage_total += leakage


def mw(watts):
    return f"{watts * 1e3:.2f}"


group_rows = [f"   {group}, {group_cells[group]}, {mw(by_group[group])}, {100 * by_group[group] / total:.1f}%"
              for group in GROUPS]
group_rows += [f"   leakage, , {mw(leakage_total)}, {100 * leakage_total / total:.2f}%",
               f"   total, {sum(group_cells.values())}, {mw(total)}, 100%"]

unit_rows = []
for name in sorted(by_unit, key=lambda n: -sum(by_unit[n].values())):
    values = by_unit[name]
    figures = ", ".join(mw(values[g]) for g in GROUPS)
    unit_rows.append(f"   {name}, {cells[name]}, {figures}, {mw(sum(values.values()))}")

# Share of the workload's clk cycles in which each clock gate is open
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(env("BREAKDOWN_ACTIVITY")) as source:
    for line in source:
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
if "clk" not in activity:
    sys.exit("power_breakdown: the activity has no toggle rate for clk")
gate_rows = []
for name in sorted(power):
    if group_of(name) == "clock gates":
        opened = activity.get(f"{name}.GCLK")
        if opened is None:
            sys.exit(f"power_breakdown: the activity has no toggle rate for {name}.GCLK")
        gate_rows.append(f"   {name.removesuffix('.u_cell')}, {unit[name]}, {100 * opened / activity['clk']:.1f}%")

with open(env("BREAKDOWN_OUT"), "w") as out:
    out.write(f".. csv-table:: {level} by group, mW\n   :header: Group, Cells, Power, Share\n\n")
    out.write("\n".join(group_rows) + "\n\n")
    out.write(f".. csv-table:: {level} by unit, mW (the total includes leakage)\n")
    out.write("   :header: Unit, Cells, " + ", ".join(g.capitalize() for g in GROUPS) + ", Total\n\n")
    out.write("\n".join(unit_rows) + "\n\n")
    out.write(f".. csv-table:: {level}'s clock gates, share of clk cycles open\n   :header: Gate, Unit, Open\n\n")
    out.write("\n".join(gate_rows) + "\n")
print(f"power_breakdown: {len(power)} instances, {mw(total)} mW, {len(pending)} placed by their drivers")
print(open(env("BREAKDOWN_OUT")).read())
