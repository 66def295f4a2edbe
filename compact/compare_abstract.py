#!/usr/bin/env python3
"""Compare a later abstract LEF with an earlier one: pin names, edges, order, layers and shapes at a new outline."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from compare_lef import SCALE, LefError, Tokens, microns, read_lef  # noqa: E402

KEPT_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")
SUPPLY_NAMES = {"VDD", "VSS"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ("west", "east", "north", "south")
HEADINGS = {
    "macro": "macro names or statements differ",
    "size": "later size not the expected outline",
    "pins": "pin names, directions or uses differ",
    "edge": "pins not on exactly one edge or not on their earlier edge",
    "order": "pins out of their earlier order along an edge",
    "shapes": "pins whose shapes differ in layer, size or offset",
    "outline": "later pins outside the later outline",
    "supply": "supply pins differ in use or layer",
    "count": "nothing to compare",
}


def macro_statements(path):
    """CLASS, FOREIGN, ORIGIN, SYMMETRY and SITE of each macro, which read_lef reads past."""
    # only run on a file that read_lef has accepted, so the groups are known to close
    words = [word for word, _ in Tokens(path).items]
    found = {}
    macro = None
    at = 0
    while at < len(words):
        word = words[at]
        if macro is None:
            if word == "MACRO":
                macro = words[at + 1]
                found[macro] = []
                at += 1
            at += 1
        elif word == "END" and words[at + 1] == macro:
            macro = None
            at += 2
        elif word == "PIN":
            name = words[at + 1]
            at += 2
            while words[at:at + 2] != ["END", name]:
                at += 1
            at += 2
        elif word == "OBS":
            at = words.index("END", at) + 1
        else:
            end = words.index(";", at)
            if word in KEPT_STATEMENTS:
                found[macro].append(" ".join(words[at:end]))
            at = end + 1
    return found


def outline(macro, statements):
    """Die box in the file's coordinates."""
    x, y = 0, 0
    for statement in statements:
        words = statement.split()
        if words[0] == "ORIGIN":
            if len(words) != 3:
                raise ValueError(f"unparsed {statement}")
            x, y = (round(float(value) * SCALE) for value in words[1:])
    width, height = macro["size"]
    return (-x, -y, width - x, height - y)


def coordinates(shape):
    layer, kind, values = shape
    if kind != "VIA":
        return layer, kind, values
    words = values[2:] if values[:1] == ("MASK",) else values
    if len(words) != 3:
        raise ValueError(f"unparsed VIA {' '.join(values)}")
    return words[2], kind, (round(float(words[0]) * SCALE), round(float(words[1]) * SCALE))


def place(pin, box):
    """Edges touched, bounding box and shapes relative to its lower-left corner."""
    shapes = [coordinates(shape) for shape in pin["shapes"]]
    if not shapes:
        return [], None, []
    xs = [value for _, _, values in shapes for value in values[0::2]]
    ys = [value for _, _, values in shapes for value in values[1::2]]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    touches = (left <= box[0], right >= box[2], top >= box[3], bottom <= box[1])
    edges = [edge for edge, touch in zip(EDGES, touches) if touch]
    relative = sorted((layer, kind, tuple(value - (bottom if index % 2 else left)
                                          for index, value in enumerate(values)))
                      for layer, kind, values in shapes)
    return edges, (left, bottom, right, top), relative


def along(edge, bounds):
    return bounds[1] if edge in ("west", "east") else bounds[0]


def um(value):
    return f"{value / SCALE:g}"


def describe(shapes):
    return ", ".join(f"{layer} {kind} {microns(values)}" for layer, kind, values in shapes[:3]) + \
        (" ..." if len(shapes) > 3 else "")


def is_supply(name, *pins):
    return name in SUPPLY_NAMES or any(pin["use"] in SUPPLY_USES for pin in pins)


def layers(shapes):
    return sorted({shape[0] for shape in shapes})


def compare(old, new, old_statements, new_statements, expected):
    failures = {label: [] for label in HEADINGS}
    notes = {"supply": [], "obstructions": []}
    counts = {"pins": 0, "signal": 0, "supply": 0, "shapes": 0, "moves": {}}
    if set(old) != set(new):
        failures["macro"].append(f"names {' '.join(sorted(old))} against {' '.join(sorted(new))}")
    for name in sorted(set(old) & set(new)):
        before, after = old[name], new[name]
        for keyword in KEPT_STATEMENTS:
            first = sorted(statement for statement in old_statements.get(name, [])
                           if statement.split()[0] == keyword)
            second = sorted(statement for statement in new_statements.get(name, [])
                            if statement.split()[0] == keyword)
            if first != second:
                failures["macro"].append(f"{name} {' / '.join(first) or f'no {keyword}'} against "
                                         f"{' / '.join(second) or f'no {keyword}'}")
        if after["size"] != expected:
            failures["size"].append(f"{name} {' x '.join(map(um, after['size']))} against expected "
                                    f"{' x '.join(map(um, expected))}")
        old_box = outline(before, old_statements.get(name, []))
        new_box = outline(after, new_statements.get(name, []))

        gone = sorted(set(before["pins"]) - set(after["pins"]))
        added = sorted(set(after["pins"]) - set(before["pins"]))
        failures["pins"].extend(f"{name} {pin} only in the earlier" for pin in gone)
        failures["pins"].extend(f"{name} {pin} only in the later" for pin in added)
        common = sorted(set(before["pins"]) & set(after["pins"]))
        counts["pins"] += len(common)

        positions = {}
        for pin in common:
            first, second = before["pins"][pin], after["pins"][pin]
            for key in ("direction", "use"):
                if first[key] != second[key]:
                    failures["pins"].append(f"{name} {pin} {key} {first[key]} against {second[key]}")
            if is_supply(pin, first, second):
                counts["supply"] += 1
                if first["use"] != second["use"] or layers(first["shapes"]) != layers(second["shapes"]):
                    failures["supply"].append(f"{name} {pin} {first['use']} on {' '.join(layers(first['shapes']))} "
                                              f"against {second['use']} on {' '.join(layers(second['shapes']))}")
                notes["supply"].append(f"{pin} {second['use']} on {' '.join(layers(second['shapes']))}, "
                             f"{len(first['shapes'])} shapes against {len(second['shapes'])}")
                continue
            counts["signal"] += 1
            old_edges, old_bounds, old_shapes = place(first, old_box)
            new_edges, new_bounds, new_shapes = place(second, new_box)
            if len(old_edges) != 1 or len(new_edges) != 1:
                failures["edge"].append(f"{name} {pin} on {' and '.join(old_edges) or 'no edge'} against "
                                        f"{' and '.join(new_edges) or 'no edge'}")
            elif old_edges != new_edges:
                failures["edge"].append(f"{name} {pin} {old_edges[0]} against {new_edges[0]}")
            else:
                positions[pin] = (old_edges[0], along(old_edges[0], old_bounds), along(old_edges[0], new_bounds))
            counts["shapes"] += len(new_shapes)
            if old_shapes != new_shapes:
                failures["shapes"].append(f"{name} {pin} {describe(old_shapes)} against {describe(new_shapes)}")
            if new_bounds and (new_bounds[0] < new_box[0] or new_bounds[1] < new_box[1]
                               or new_bounds[2] > new_box[2] or new_bounds[3] > new_box[3]):
                failures["outline"].append(f"{name} {pin} at {microns(new_bounds)}")

        for edge in EDGES:
            pins = [pin for pin, position in positions.items() if position[0] == edge]
            if not pins:
                continue
            for side, index in (("earlier", 1), ("later", 2)):
                seen = {}
                for pin in pins:
                    if positions[pin][index] in seen:
                        failures["order"].append(f"{name} {edge} {seen[positions[pin][index]]} and {pin} "
                                                 f"at the same {side} position")
                    seen[positions[pin][index]] = pin
            first = sorted(pins, key=lambda pin: (positions[pin][1], pin))
            second = sorted(pins, key=lambda pin: (positions[pin][2], pin))
            for rank, (was, now) in enumerate(zip(first, second), 1):
                if was != now:
                    failures["order"].append(f"{name} {edge} place {rank} {now} against {was}")
            moves = [abs(positions[pin][2] - positions[pin][1]) for pin in pins]
            moved = counts["moves"].setdefault(edge, [0, 0, 0])
            moved[0] += len(pins)
            moved[1] += sum(1 for move in moves if move)
            moved[2] = max(moved[2], max(moves))

        obstructions = []
        for side, macro in (("earlier", before), ("later", after)):
            obstructions.append(f"{side} {len(macro['obstructions'])} shapes on "
                                f"{' '.join(layers(macro['obstructions'])) or 'no layer'}")
        notes["obstructions"].append(f"{name} obstructions, {', '.join(obstructions)}")
    if not counts["signal"]:
        failures["count"].append("no signal pin in both files")
    return failures, notes, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="abstract LEF of the earlier release")
    parser.add_argument("second", help="abstract LEF of the later release")
    parser.add_argument("--size", nargs=2, type=float, default=(2789.64, 1394.82), metavar=("WIDTH", "HEIGHT"),
                        help="expected outline of the later release in um (default 2789.64 1394.82)")
    parser.add_argument("--show", type=int, default=20, help="examples to print per requirement (default 20)")
    args = parser.parse_args()
    expected = tuple(round(value * SCALE) for value in args.size)
    try:
        old, new = read_lef(args.first), read_lef(args.second)
        old_statements, new_statements = macro_statements(args.first), macro_statements(args.second)
        failures, notes, counts = compare(old, new, old_statements, new_statements, expected)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"FAIL abstract: cannot read: {error}")
        return 2

    failed = [label for label, examples in failures.items() if examples]
    for label in failed:
        examples = failures[label]
        more = f"; ... {len(examples) - args.show} more" if len(examples) > args.show else ""
        print(f"{label}: {HEADINGS[label]} ({len(examples)}): {'; '.join(examples[:args.show])}{more}")
    print(f"supply pins, compared by name, use and layer only as the grid moves with the outline: "
          f"{'; '.join(notes['supply']) or 'none'}")
    for note in notes["obstructions"]:
        print(f"{note}; reported only, not compared")

    moves = ", ".join(f"{edge} {moved} of {pins} (largest {um(largest)} um)"
                      for edge, (pins, moved, largest) in counts["moves"].items())
    sizes = ", ".join(f"{name} {' x '.join(map(um, macro['size']))} um" for name, macro in new.items())
    summary = (f"{sizes}; {counts['pins']} pins ({counts['signal']} signal, {counts['supply']} supply), "
               f"{counts['shapes']} signal shapes compared; moved along their edge: {moves or 'none'}")
    if failed:
        print(f"FAIL abstract: {len(failed)} requirement{'s' if len(failed) > 1 else ''} failed "
              f"({', '.join(failed)}); {summary}")
        return 1
    print(f"PASS abstract: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
