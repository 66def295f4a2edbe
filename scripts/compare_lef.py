#!/usr/bin/env python3
"""Compare the abstract LEF of two results: macro size, pins, pin shapes and obstructions.

Exits 0 when the two abstracts match, 1 on any difference and 2 when a file
cannot be read or holds a statement that this script does not know.
"""
import argparse
import re
import sys

# coordinates are compared in units of 0.1 nm, whatever the files' database units
SCALE = 10000
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"}
PIN_STATEMENTS = {"TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN",
                  "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                  "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
                  "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                line = line.split("#", 1)[0]
                for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    self.items.append((word, number))
        self.at = 0

    def next(self):
        if self.at >= len(self.items):
            raise LefError(f"{self.path}: unexpected end of file")
        word, _ = self.items[self.at]
        self.at += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, message):
        line = self.items[min(self.at, len(self.items)) - 1][1]
        raise LefError(f"{self.path}, line {line}: {message}")


def read_shapes(tokens):
    """LAYER, RECT, POLYGON and VIA statements up to END, as a sorted list."""
    shapes = []
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if words[:1] == ["MASK"]:
                words = words[2:]
            if words[:1] == ["ITERATE"]:
                tokens.fail(f"{word} ITERATE is not supported")
            try:
                points = tuple(round(float(value) * SCALE) for value in words)
            except ValueError:
                tokens.fail(f"unparsed {word} {' '.join(words)}")
            if layer is None or len(points) % 2 or len(points) < 4:
                tokens.fail(f"{word} without a layer or with odd coordinates")
            if word == "RECT":
                x1, y1, x2, y2 = points
                points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer, word, points))
        elif word == "VIA":
            shapes.append(("via", word, tuple(words)))
        elif word in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            tokens.fail(f"unknown statement {word}")
    return sorted(shapes)


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while tokens.at < len(tokens.items):
        word = tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.next()
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a group")
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        else:
            tokens.fail(f"unknown statement {word}")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def read_macro(tokens, name):
    macro = {"size": None, "pins": {}, "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"END does not close MACRO {name}")
            break
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"unparsed SIZE {' '.join(words)}")
            macro["size"] = (round(float(words[0]) * SCALE), round(float(words[2]) * SCALE))
        elif word == "PIN":
            pin = tokens.next()
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            macro["obstructions"] = read_shapes(tokens)
        elif word in MACRO_STATEMENTS:
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {word} in MACRO {name}")
    if macro["size"] is None:
        tokens.fail(f"MACRO {name} has no SIZE")
    return macro


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"END does not close PIN {name}")
            break
        if word == "PORT":
            pin["shapes"].extend(read_shapes(tokens))
        elif word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif word == "USE":
            pin["use"] = " ".join(tokens.statement())
        elif word in PIN_STATEMENTS:
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {word} in PIN {name}")
    pin["shapes"].sort()
    return pin


def microns(points):
    return " ".join(f"{value / SCALE:g}" for value in points)


def describe(shapes):
    return ", ".join(f"{layer} {kind} {microns(points) if kind != 'VIA' else ' '.join(points)}"
                     for layer, kind, points in shapes[:3]) + (" ..." if len(shapes) > 3 else "")


def compare(old, new):
    differences = []
    if set(old) != set(new):
        differences.append(f"macros {sorted(old)} against {sorted(new)}")
    for name in sorted(set(old) & set(new)):
        before, after = old[name], new[name]
        if before["size"] != after["size"]:
            differences.append(f"{name} size {microns(before['size']).replace(' ', ' x ')} against "
                               f"{microns(after['size']).replace(' ', ' x ')}")
        gone = sorted(set(before["pins"]) - set(after["pins"]))
        added = sorted(set(after["pins"]) - set(before["pins"]))
        if gone:
            differences.append(f"{name}: {len(gone)} pins only in the first, {', '.join(gone[:5])}")
        if added:
            differences.append(f"{name}: {len(added)} pins only in the second, {', '.join(added[:5])}")
        for pin in sorted(set(before["pins"]) & set(after["pins"])):
            first, second = before["pins"][pin], after["pins"][pin]
            for key in ("direction", "use"):
                if first[key] != second[key]:
                    differences.append(f"{name} pin {pin}: {key} {first[key]} against {second[key]}")
            if first["shapes"] != second["shapes"]:
                differences.append(f"{name} pin {pin}: shapes {describe(first['shapes'])} "
                                   f"against {describe(second['shapes'])}")
        if before["obstructions"] != after["obstructions"]:
            differences.append(f"{name}: obstructions differ, {len(before['obstructions'])} shapes against "
                               f"{len(after['obstructions'])}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="abstract LEF of the earlier result")
    parser.add_argument("second", help="abstract LEF of the later result")
    parser.add_argument("--show", type=int, default=20, help="differences to print (default 20)")
    args = parser.parse_args()
    try:
        old, new = read_lef(args.first), read_lef(args.second)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"compare_lef: FAIL, cannot read: {error}")
        return 2
    differences = compare(old, new)
    for line in differences[:args.show]:
        print(line)
    if len(differences) > args.show:
        print(f"... and {len(differences) - args.show} more")
    pins = sum(len(macro["pins"]) for macro in new.values())
    shapes = sum(len(pin["shapes"]) for macro in new.values() for pin in macro["pins"].values())
    if differences:
        print(f"compare_lef: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    sizes = ", ".join(f"{name} {microns(macro['size']).replace(' ', ' x ')} um" for name, macro in new.items())
    print(f"compare_lef: PASS, {sizes}, {pins} pins with {shapes} shapes and "
          f"{sum(len(macro['obstructions']) for macro in new.values())} obstruction shapes the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
