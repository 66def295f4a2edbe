#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ["north", "east", "south", "west"]


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_lef(path):
    size = None
    pins = {}
    name = None
    use = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": "SIGNAL", "shapes": []}
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                box = [float(word) for word in words[1:5]]
                pins[name]["shapes"].append((layer, box))
            elif name and words[:2] == ["END", name]:
                name = None
    if size is None or not pins:
        fail(f"{path}: no macro size or no pins")
    return size, pins


def edge_of(box, size):
    left, bottom, right, top = box
    width, height = size
    if top == height:
        return "north", (left + right) / 2, right - left
    if right == width:
        return "east", (bottom + top) / 2, top - bottom
    if bottom == 0:
        return "south", (left + right) / 2, right - left
    if left == 0:
        return "west", (bottom + top) / 2, top - bottom
    return None, None, None


def bit_range(bits):
    bits = sorted(bits, reverse=True)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(parts) + "]"


def spread(values):
    low, high = number(min(values)), number(max(values))
    return low if low == high else f"{low} to {high}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    lef = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/views/corsica_bpm.lef")
    size, pins = read_lef(lef)

    # signal pins, grouped by bus, edge and layer
    groups = {}
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{name} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        edge, position, width = edge_of(box, size)
        if edge is None:
            fail(f"{name} at {box} touches no edge of the {size[0]} x {size[1]} um block")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups.setdefault((edge, base, layer), {"bits": [], "positions": [], "widths": []})
        group["bits"].append(bit)
        group["positions"].append(position)
        group["widths"].append(width)

    rows = []
    for edge in EDGES:
        found = sorted((min(group["positions"]), key) for key, group in groups.items() if key[0] == edge)
        if not found:
            rows.append([edge, "none", "", "", ""])
        for _, key in found:
            _, base, layer = key
            group = groups[key]
            label = base if None in group["bits"] else base + bit_range(group["bits"])
            rows.append([edge, f"``{label}``", layer, spread(group["positions"]), spread(group["widths"])])

    # supply straps
    supply_rows = []
    for name, pin in sorted(supplies):
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            widths = [box[2] - box[0] for box in boxes]
            bottoms = [box[1] for box in boxes]
            tops = [box[3] for box in boxes]
            pitches = [right - left for left, right in zip(centres, centres[1:])]
            supply_rows.append([f"``{name}``", pin["use"].lower(), layer, len(boxes), spread(centres),
                                spread(pitches) if pitches else "", spread(widths),
                                f"{number(min(bottoms))} to {number(max(tops))}"])
    if not supply_rows:
        fail("no supply pins")

    print(".. Generated by scripts/pin_table.py VIEWS_DIR/corsica_bpm.lef > doc/pins.rst, from the abstract LEF of make views. Do not edit.")
    print()
    print(f"Block size {number(size[0])} x {number(size[1])} um. Positions are pin centres along the edge,")
    print("from the west end of the north and south edges and from the south end of the east and west edges.")
    print()
    print("\n".join(table(["edge", "pin", "layer", "position (um)", "width (um)"], rows)))
    print()
    print("\n".join(table(["pin", "use", "layer", "straps", "x (um)", "pitch (um)", "width (um)", "y (um)"], supply_rows)))


if __name__ == "__main__":
    main()
