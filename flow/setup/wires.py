#!/usr/bin/env python3
"""Layer limits, per-layer RC for estimation and the stage margins of the set-up."""

import argparse
import hashlib
import re
from pathlib import Path

# Signal and supply layers of each level
# The partition routes its signals on Metal2 to Metal4 and keeps Metal5 for its SRAM
# straps and the vias under its TopMetal1 straps. The top's wires that cross a
# partition on TopMetal1 then change column on Metal5 over its logic; with Metal5 the
# partition's, the top's global route did not converge (run 013).
LEVELS = {
    "chan": {"signal": ("Metal2", "Metal4"), "supply": "TopMetal1"},
    "top": {"signal": ("Metal2", "TopMetal1"), "supply": "TopMetal2"},
}

# Sign-off's RC corners scale the nominal extraction's capacitance, so the flow's
# repairs at those corners do the same (run 016 lost 0.3 to 0.5 ns against sign-off on
# long select nets without it)
CORNER_CAPACITANCE = {"slow": 1.12, "fast": 0.88}

# Setup slack each stage must keep so that sign-off still passes. The earlier
# stages add what global routing is expected to lose against them.
MARGINS_NS = {
    "synth": 2.00,
    "floorplan": 1.00,
    "place": 0.85,
    "cts": 0.75,
}

# Wire length at global route over the routed length, for each level
# Global route takes every net through the centres of its GCells, so a short net is
# longer there than once routed (run 029's partition: 2.74 m of global route for
# 1.98 m of wire). The estimate at global route scales resistance and capacitance per
# um by this factor, which is the same as scaling every length. Timed on release 1.0's
# partition, 0.82 left the fewest of the 500 worst endpoints over 150 ps from sign-off
# (42, mean +8 ps, against 264 and -228 ps at 1.0). But every partition repaired on it
# missed setup once routed (run 031 by 0.040 ns, run 038 by 0.123, run 042 by 0.70 ns
# before its ECO, on a slot copy's select into the adjugate products, which global
# route read at -0.128 ns), so both levels keep 1.0, on which release 1.0 signed off.
# At the top, from 0.82 to 1.0 the differences spread with a standard deviation of 365
# to 410 ps, and its register groups err on opposite sides at every factor.
GRT_LENGTH_FIT = {"chan": 1.0, "top": 1.0}

# Setup margin of the repair at global route, for each level, on the level's fit
# The margin covers the optimistic tail of global-route less signed-off slack, so that
# an endpoint repaired to it still passes sign-off. On release 1.0 the largest such
# difference among endpoints under 1 ns at global route was +238 ps at the partition's
# fit of 0.82 (u_eq.gram_product[2][14]) and +54 ps at the top's. Run 031 repaired
# the partition to 0.15 ns on that fit and missed sign-off by 40 ps on a Gram product.
# No level goes below the 0.15 ns that release 1.0 signed off with, and the partition,
# whose select paths into the multiplier pools lost 0.57 ns from global route to
# extraction in run 042, keeps 0.25 ns.
GRT_MARGIN_NS = {"chan": 0.25, "top": 0.15}

# Capacitance fitted to extraction, for each level
# The tables' context puts full planes on both neighbouring layers and every second
# track used. Each factor is the extracted capacitance per um of every wire on the
# layer, over the table's value (check_targets.py rc): the partition from run 019, the
# top from runs 028 and 029 pooled by length. Metal5 over the partitions runs beside
# their SRAM straps, so its capacitance moves with the route (0.162 fF/um in run 028,
# 0.174 in run 029), and the fit sits between the two.
CAPACITANCE_FIT = {
    "chan": {
        "Metal2": 0.870,
        "Metal3": 1.016,
        "Metal4": 0.810,
    },
    "top": {
        "Metal2": 1.042,
        "Metal3": 1.099,
        "Metal4": 1.122,
        "Metal5": 1.102,
        "TopMetal1": 0.538,
    },
}

def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def read_tech_lef(path):
    """Routing layers in order with direction, pitch and width, and the cut resistances."""
    layers = []
    cuts = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1]}
        elif current is None:
            continue
        elif words[0] == "TYPE":
            current["type"] = words[1]
            if words[1] == "ROUTING":
                layers.append(current)
        elif words[0] in ("DIRECTION", "PITCH", "WIDTH") and len(words) == 3:
            current[words[0].lower()] = words[1]
        elif words[0] == "RESISTANCE" and current.get("type") == "CUT" and len(words) == 3:
            cuts[current["name"]] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            current = None
    return layers, cuts


def read_rules(path):
    """OpenRCX tables: {(metal, kind, context): [(dist, coupling, fringe, res)]}."""
    tables = {}
    key = None
    for line in path.read_text().splitlines():
        head = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(.*)$", line)
        if head:
            key = (int(head.group(1)), head.group(2), head.group(3).strip())
            continue
        if line.startswith("DIST count"):
            tables[key] = []
        elif line.startswith("END DIST"):
            key = None
        elif key is not None and key in tables:
            tables[key].append(tuple(float(word) for word in line.split()))
    return tables


def at_distance(rows, distance):
    """Coupling plus fringe per side, interpolated at a spacing."""
    rows = sorted(rows)
    if distance <= rows[0][0]:
        return rows[0][1] + rows[0][2]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            below = low[1] + low[2]
            above = high[1] + high[2]
            return below + share * (above - below)
    return rows[-1][1] + rows[-1][2]


def layer_rc(layers, tables, tracks, fits):
    """Resistance (kOhm/um) and capacitance (pF/um) of a minimum-width wire with every second track used."""
    count = len(layers)
    values = {}
    for index, layer in enumerate(layers, start=1):
        width = float(layer["width"])
        pitch = tracks.get(layer["name"], float(layer["pitch"]))
        spacing = 2 * pitch - width
        below, above = index - 1, index + 1
        contexts = []
        if below > 0 and above <= count:
            contexts.append(("OVER", f"{below} UNDER {above}"))
        if below == 0:
            contexts.append(("UNDER", f"{above}"))
        contexts.append(("OVER", f"{below}"))
        for kind, context in contexts:
            rows = tables.get((index, kind, context))
            if rows:
                break
        else:
            raise SystemExit(f"no capacitance table for {layer['name']}")
        resistance = tables[(index, "RESOVER", "0")][0][3]
        fit = fits.get(layer["name"], 1.0)
        context = f"{kind} {context}" + (f", fitted x{fit:.3f}" if fit != 1.0 else "")
        values[layer["name"]] = (resistance, fit * 2 * at_distance(rows, spacing), context, spacing)
    return values


def rc_lines(banner, names, cuts, rc, signal, length=1.0):
    """set_layer_rc and set_wire_rc commands of one level, wires scaled by a length fit."""
    low, high = signal
    used = names[names.index(low):names.index(high) + 1]
    lines = [banner,
             "# Minimum-width wire with every second track used, between the layers next to it.",
             "# Resistance in kOhm/um, capacitance in pF/um, via resistance in kOhm per cut."]
    if length != 1.0:
        lines.append(f"# Global-route estimate: wire values scaled by the length fit x{length:.3f}")
    wire = {name: (length * rc[name][0], length * rc[name][1]) for name in names}
    for name in names:
        resistance, capacitance = wire[name]
        context, spacing = rc[name][2], rc[name][3]
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5e} "
                     f"-capacitance {capacitance:.5e}    ;# {context}, spacing {spacing:.2f}")
    for via, ohms in cuts.items():
        if via != "Cont":
            lines.append(f"set_layer_rc -via {via} -resistance {ohms / 1000:.5e}")
    mean_r = sum(wire[name][0] for name in used) / len(used)
    mean_c = sum(wire[name][1] for name in used) / len(used)
    lines.append(f"# Mean of {low} to {high}, for nets not yet assigned to a layer")
    lines.append(f"set_wire_rc -signal -resistance {mean_r:.5e} -capacitance {mean_c:.5e}")
    lines.append(f"set_wire_rc -clock -resistance {mean_r:.5e} -capacitance {mean_c:.5e}")
    lines.append("# Capacitance of sign-off's RC corners, where a session has those corners")
    for corner, scale in CORNER_CAPACITANCE.items():
        lines.append(f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{")
        for name in names:
            resistance, capacitance = wire[name]
            lines.append(f"  set_layer_rc -corner {corner} -layer {name} -resistance {resistance:.5e} "
                         f"-capacitance {scale * capacitance:.5e}")
        lines.append(f"  set_wire_rc -corner {corner} -signal -resistance {mean_r:.5e} -capacitance {scale * mean_c:.5e}")
        lines.append(f"  set_wire_rc -corner {corner} -clock -resistance {mean_r:.5e} -capacitance {scale * mean_c:.5e}")
        lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--rules", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    layers, cuts = read_tech_lef(args.tech_lef)
    tables = read_rules(args.rules)
    if len(tables) == 0 or len(layers) == 0:
        raise SystemExit("empty technology LEF or extraction rules")

    # Track pitches of the flow's own tracks on Metal1 to Metal5 (0.48 across rows, 0.42 along them)
    tracks = {}
    for layer in layers:
        if layer["name"].startswith("Metal"):
            tracks[layer["name"]] = 0.48 if layer["direction"] == "VERTICAL" else 0.42

    names = [layer["name"] for layer in layers]
    source = (f"{args.rules.name} (sha256 {digest(args.rules)}) and "
              f"{args.tech_lef.name} (sha256 {digest(args.tech_lef)})")
    banner = f"# Generated by flow/setup/wires.py from {source}; do not edit"
    args.out.mkdir(parents=True, exist_ok=True)

    # Layer limits
    lines = [banner]
    for level, limits in LEVELS.items():
        low, high = limits["signal"]
        for name in (low, high, limits["supply"]):
            if name not in names:
                raise SystemExit(f"{name} is not a routing layer of the kit")
        if names.index(high) >= names.index(limits["supply"]):
            raise SystemExit(f"{level}: signals must stay below the supply layer")
        key = level.upper()
        lines += [f"SETUP_{key}_MIN_LAYER := {low}",
                  f"SETUP_{key}_MAX_LAYER := {high}",
                  f"SETUP_{key}_SUPPLY_LAYER := {limits['supply']}"]
    (args.out / "layers.mk").write_text("\n".join(lines) + "\n")

    # Per-layer RC, one file for each level, and one for its global route
    for level, limits in LEVELS.items():
        rc = layer_rc(layers, tables, tracks, CAPACITANCE_FIT[level])
        (args.out / f"layer_rc_{level}.tcl").write_text(rc_lines(banner, names, cuts, rc, limits["signal"]))
        (args.out / f"layer_rc_{level}_grt.tcl").write_text(
            rc_lines(banner, names, cuts, rc, limits["signal"], GRT_LENGTH_FIT[level]))

    # Stage margins
    lines = ["# Generated by flow/setup/wires.py; do not edit",
             "# Setup slack in ns that each stage must keep for sign-off to pass"]
    lines += [f"SETUP_MARGIN_{stage.upper()} := {value:.2f}" for stage, value in MARGINS_NS.items()]
    lines.append("# Global route, on each level's own length fit")
    lines += [f"SETUP_MARGIN_GRT_{level.upper()} := {GRT_MARGIN_NS[level]:.2f}" for level in LEVELS]
    (args.out / "margins.mk").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
