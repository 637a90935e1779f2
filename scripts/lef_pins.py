#!/usr/bin/env python3
"""Pin table of a LEF macro, by interface, for the integration notes."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LEF = ROOT / "build/fde_chan/views/fde_chan.lef"
DEFAULT_OUT = ROOT / "doc/integration_pins.rst"

EDGE_ORDER = ["south", "east", "north", "west", "inside"]

# Blocks at the library level that end with END and their own keyword or name
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"}


class LefError(Exception):
    pass


# Quoted strings stay whole, and a # outside them starts a comment
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')


def tokens_of(text):
    words = []
    for line in text.splitlines():
        words.extend(word for word in TOKEN.findall(line) if not word.startswith("#"))
    return words


class Reader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError("the file ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.words)

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            word = self.next()
            if word.upper() == "END" and self.position < len(self.words) and self.words[self.position] == name:
                self.position += 1
                return


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{where}: '{word}' is not a number")


def read_shapes(reader, where):
    """LAYER and RECT statements of a PORT or OBS, up to its END."""
    shapes = []
    layer = None
    while True:
        word = reader.next().upper()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            if not words:
                raise LefError(f"{where}: LAYER without a name")
            layer = words[0]
        elif word == "RECT":
            if words[:1] and words[0].upper() == "MASK":
                words = words[2:]
            if len(words) != 4:
                raise LefError(f"{where}: RECT with {len(words)} coordinates")
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER")
            x0, y0, x1, y1 = (number(value, where) for value in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "POLYGON":
            values = [number(value, where) for value in words if value.upper() != "MASK"]
            if len(values) < 6 or len(values) % 2 or layer is None:
                raise LefError(f"{where}: unreadable POLYGON")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))


def read_pin(reader, name):
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    where = f"pin {name}"
    while True:
        word = reader.next().upper()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"{where}: ends with END {end}")
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_shapes(reader, where))
            continue
        words = reader.statement()
        if word == "USE" and words:
            pin["use"] = words[0].upper()


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": []}
    where = f"macro {name}"
    while True:
        word = reader.next().upper()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"{where}: ends with END {end}")
            if macro["size"] is None:
                raise LefError(f"{where} has no SIZE")
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
            continue
        if word == "OBS":
            read_shapes(reader, f"{where}, OBS")
            continue
        words = reader.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1].upper() != "BY":
                raise LefError(f"{where}: unreadable SIZE")
            macro["size"] = (number(words[0], where), number(words[2], where))
        # Shapes shifted by the origin give the placement box (0, 0) to SIZE
        elif word == "ORIGIN":
            if len(words) != 2:
                raise LefError(f"{where}: unreadable ORIGIN")
            macro["origin"] = (number(words[0], where), number(words[1], where))


def read_lef(path):
    reader = Reader(tokens_of(path.read_text()))
    macros = []
    while not reader.done():
        text = reader.next()
        word = text.upper()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "END":
            if reader.next().upper() == "LIBRARY":
                break
        elif word in KEYWORD_BLOCKS:
            reader.skip_to_end(text)
        elif word in NAMED_BLOCKS:
            reader.skip_to_end(reader.next())
        else:
            reader.statement()
    return macros


# Edge of a pin in the master's frame, and its position along that edge

def place_of(pin, size, origin):
    width, height = size
    tolerance = 0.005
    boxes = [(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]) for _, x0, y0, x1, y1 in pin["shapes"]]
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    if y0 <= tolerance:
        return "south", x
    if y1 >= height - tolerance:
        return "north", x
    if x0 <= tolerance:
        return "west", y
    if x1 >= width - tolerance:
        return "east", y
    return "inside", (x, y)


def port_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found[1], int(found[2])) if found else (name, None)


def interface_of(port):
    return port.split("_", 1)[0]


def port_text(port, indices):
    if not indices:
        return f"``{port}``"
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"``{port}[{indices[-1]}:{indices[0]}]``"
    return f"``{port}[...]`` ({len(indices)} bits)"


def um(value):
    return f"{value:,.2f}"


def span_text(edge, positions):
    if edge == "inside":
        xs = [position[0] for position in positions]
        ys = [position[1] for position in positions]
        return f"x {um(min(xs))} to {um(max(xs))}, y {um(min(ys))} to {um(max(ys))}"
    axis = "x" if edge in ("south", "north") else "y"
    low, high = min(positions), max(positions)
    return f"{axis} = {um(low)}" if low == high else f"{axis} = {um(low)} to {um(high)}"


def pitch_text(edge, positions):
    if edge == "inside" or len(positions) < 2:
        return ""
    ordered = sorted(positions)
    steps = Counter(round(high - low, 3) for low, high in zip(ordered, ordered[1:]))
    return um(steps.most_common(1)[0][0])


def table(macro, source):
    width, height = macro["size"]
    signals = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise LefError(f"macro {macro['name']} has no signal pins")

    # Rows by interface, edge and layer
    rows = {}
    for pin in signals:
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        edge, position = place_of(pin, macro["size"], macro["origin"])
        layers = sorted({shape[0] for shape in pin["shapes"]})
        port, index = port_of(pin["name"])
        key = (interface_of(port), edge, ", ".join(layers))
        row = rows.setdefault(key, {"ports": {}, "positions": []})
        indices = row["ports"].setdefault(port, [])
        if index is not None:
            indices.append(index)
        row["positions"].append(position)

    def order(item):
        (name, edge, layer), row = item
        first = min(row["positions"]) if edge != "inside" else min(row["positions"])[0]
        return EDGE_ORDER.index(edge), first, name

    lines = [
        f".. Generated by scripts/lef_pins.py from {source}; do not edit",
        "",
        f".. list-table:: Signal pins of ``{macro['name']}``, {um(width)} x {um(height)} um, in the master's frame (R0)",
        "   :header-rows: 1",
        "   :widths: 12 40 7 9 9 16 7",
        "",
        "   * - Interface",
        "     - Ports",
        "     - Pins",
        "     - Edge",
        "     - Layer",
        "     - Centres (um)",
        "     - Pitch (um)",
    ]
    for (name, edge, layer), row in sorted(rows.items(), key=order):
        ports = row["ports"]
        label = f"``{name}_*``" if len(ports) > 1 else f"``{next(iter(ports))}``"
        lines += [
            f"   * - {label}",
            f"     - {', '.join(port_text(port, ports[port]) for port in sorted(ports))}",
            f"     - {len(row['positions'])}",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {span_text(edge, row['positions'])}",
            f"     - {pitch_text(edge, row['positions'])}",
        ]
    return "\n".join(line.rstrip() for line in lines) + "\n", len(signals), len(rows)


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="?", default=str(DEFAULT_LEF), help="LEF file with the macro")
    parser.add_argument("--macro", help="macro name, where the file holds several")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="RST file to write")
    args = parser.parse_args()

    path = Path(args.lef)
    try:
        if not path.is_file():
            raise LefError("no such file")
        macros = read_lef(path)
        if args.macro:
            macros = [macro for macro in macros if macro["name"] == args.macro]
        if len(macros) != 1:
            names = ", ".join(macro["name"] for macro in macros[:4]) or "none"
            more = f" and {len(macros) - 4} more" if len(macros) > 4 else ""
            raise LefError(f"expected one macro{' ' + args.macro if args.macro else ''}, found {names}{more}")
        text, pins, rows = table(macros[0], shown(path))
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"lef_pins: {path}: {error}", file=sys.stderr)
        return 1

    Path(args.out).write_text(text)
    print(f"{shown(args.out)}: {pins} signal pins of {macros[0]['name']} in {rows} rows, from {shown(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
