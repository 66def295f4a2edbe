#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "corsica_bpm"
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD", "VSS"}


def verdict(name, passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")


def problem(path):
    if not os.path.exists(path):
        return f"{os.path.basename(path)} is missing"
    if os.path.getsize(path) == 0:
        return f"{os.path.basename(path)} is empty"
    return None


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        raise ValueError(f"no cell {DESIGN}, top cells {[cell.name for cell in layout.top_cells()]}")
    if top.bbox().empty():
        raise ValueError(f"cell {DESIGN} is empty")
    return layout, top


def directions():
    found = {}
    layer = None
    with open(TECH_LEF) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["DIRECTION"] and layer:
                found[layer] = words[1]
    return found


def netlist_ports(path):
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(low), int(high)))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            elif ports and re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
                break
    return ports


CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
# Liberty views by the name between design and corner, and the constraints
# each was written from
KINDS = {"": "func", "ocv_": "func", "shift_ocv_": "shift"}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
# The derated views scale wire delay through wire resistance, which moves the
# driver's effective load a little, so a ratio may stray from its derate by
# this much.
RATIO_TOLERANCE = 0.01


def timing_arcs(path):
    """(pin, related pin, timing type, table) -> the table's first value"""
    arcs = {}
    pin = related = kind = table = None
    with open(path) as lib:
        for line in lib:
            if match := re.match(r'\s*pin\("([^"]+)"\)\s*\{', line):
                pin = match.group(1)
            elif re.match(r"\s*timing\(\)\s*\{", line):
                related = kind = table = None
            elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line):
                related = match.group(1)
            elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
                kind = match.group(1)
            elif match := re.match(r"\s*(\w+)\([^)]*\)\s*\{", line):
                table = match.group(1)
            elif table in TABLES and "values" in line:
                match = re.match(r'\s*values\("\s*([-0-9.eE+]+)\s*[,"]', line)
                if not match or kind is None:
                    raise ValueError(f"{os.path.basename(path)}: unparsed line {line.strip()!r}")
                arcs[(pin, related, kind, table)] = float(match.group(1))
                table = None
    return arcs


def clock_to_output(arcs):
    """(pin, clock) -> the clock-to-output delays at the smallest load, rise and fall"""
    found = {}
    for (pin, clock, kind, table), value in arcs.items():
        if kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            found.setdefault((pin, clock), {})[table] = value
    return found


def load_view(views, prefix, corner):
    path = os.path.join(views, f"{DESIGN}_{prefix}{corner}.lib")
    if problem(path):
        raise ValueError(problem(path))
    return timing_arcs(path)


def check_corner_order(views, prefix):
    """Each clock-to-output arc must be slowest at the slow corner and fastest at the fast one.

    With several corners in one session, write_timing_model gives every view
    the slow corner's clock-to-output, which hides hold misses at the top."""
    name = f"liberty_{prefix}corners"
    found = {}
    for corner in CORNERS:
        try:
            found[corner] = clock_to_output(load_view(views, prefix, corner))
        except (OSError, ValueError) as error:
            return verdict(name, False, str(error))
    slow, typical, fast = (found[corner] for corner in CORNERS)
    if not slow or set(slow) != set(typical) or set(slow) != set(fast):
        return verdict(name, False, f"clock-to-output arcs differ between corners or are missing "
                       f"({len(slow)}, {len(typical)}, {len(fast)})")
    wrong = []
    for key in sorted(slow):
        for table in ("cell_rise", "cell_fall"):
            figures = [found[corner][key].get(table) for corner in CORNERS]
            if None in figures or not figures[0] > figures[1] > figures[2]:
                wrong.append(f"{key[0]} from {key[1]} {table} {figures}")
    if wrong:
        return verdict(name, False, f"{len(wrong)} clock-to-output delays not in the order slow > "
                       f"typical > fast, first {wrong[0]}")
    least = {corner: min(min(tables.values()) for tables in found[corner].values()) for corner in CORNERS}
    verdict(name, True, f"{len(slow)} clock-to-output arcs, each slow > typical > fast; least "
            + ", ".join(f"{least[corner]:.3f} ns {corner.split('_')[0]}" for corner in CORNERS))


def derates(views, mode):
    """{(delay type, side): factor} from the view's copy of the constraints"""
    path = os.path.join(views, f"{DESIGN}_{mode}.sdc")
    if problem(path):
        raise ValueError(problem(path))
    found = {}
    with open(path) as sdc:
        for line in sdc:
            words = line.split(";")[0].split()
            if words[:1] != ["set_timing_derate"]:
                continue
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            types = [word[1:] for word in words if word in ("-cell_delay", "-net_delay")]
            numbers = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if len(words) != 4 or len(sides) != 1 or len(types) != 1 or len(numbers) != 1:
                raise ValueError(f"{os.path.basename(path)}: unparsed derate {line.strip()!r}")
            found[(types[0], sides[0])] = float(numbers[0])
    wanted = {(kind, side) for kind in ("cell_delay", "net_delay") for side in ("early", "late")}
    if set(found) != wanted:
        raise ValueError(f"{os.path.basename(path)}: derates {sorted(found)}, not every one of {sorted(wanted)}")
    return found


def check_derated(views, prefix, corner):
    """The derated view against the plain functional view of its corner.

    Clock-to-output and the longest clock tree path must grow by the late
    derate and the shortest clock tree path shrink by the early one. A
    setup or hold arc adds the derates' share of data and clock paths, so
    each one must grow. The shift view is compared on clock-to-output and
    clock tree only, since its checks follow other constraints."""
    name = f"derate_{prefix}{corner}"
    try:
        factors = derates(views, KINDS[prefix])
        plain = load_view(views, "", corner)
        derated = load_view(views, prefix, corner)
    except (OSError, ValueError) as error:
        return verdict(name, False, str(error))
    windows = {}
    for side, kinds in (("late", ("rising_edge", "max_clock_tree_path")), ("early", ("min_clock_tree_path",))):
        low = min(factors[("cell_delay", side)], factors[("net_delay", side)]) - RATIO_TOLERANCE
        high = max(factors[("cell_delay", side)], factors[("net_delay", side)]) + RATIO_TOLERANCE
        windows.update({kind: (low, high) for kind in kinds})
    checks = ("setup_rising", "hold_rising") if KINDS[prefix] == "func" else ()
    if KINDS[prefix] == "func" and set(plain) != set(derated):
        return verdict(name, False, f"arcs differ from the plain view: {sorted(set(plain) ^ set(derated), key=str)[:3]}")
    wrong = []
    ratios = {}
    growth = {}
    compared = 0
    for key in sorted(set(plain) & set(derated), key=str):
        kind = key[2]
        before, after = plain[key], derated[key]
        if kind in windows:
            ratio = after / before if before else float("inf")
            ratios.setdefault(kind, []).append(ratio)
            low, high = windows[kind]
            if not low <= ratio <= high:
                wrong.append(f"{key[0]} {kind} {key[3]} {before} to {after}, x{ratio:.4f}")
        elif kind in checks:
            growth.setdefault(kind, []).append(after - before)
            if not after > before:
                wrong.append(f"{key[0]} {kind} {key[3]} {before} to {after}")
        else:
            continue
        compared += 1
    missing = [kind for kind in list(windows) + list(checks) if kind not in ratios and kind not in growth]
    if missing:
        return verdict(name, False, f"no {', '.join(missing)} arcs to compare with the plain view")
    if wrong:
        return verdict(name, False, f"{len(wrong)} of {compared} tables not derated, first {wrong[0]}")
    summary = [f"{kind} x{min(values):.4f} to x{max(values):.4f}" for kind, values in ratios.items()]
    summary += [f"{kind} +{min(values):.3f} to +{max(values):.3f} ns" for kind, values in growth.items()]
    verdict(name, True, f"{compared} tables against the plain view: " + ", ".join(summary))


def check_gds(views):
    path = os.path.join(views, f"{DESIGN}.gds")
    found = problem(path)
    if found:
        return verdict("gds", False, found)
    try:
        layout, top = load(path)
    except Exception as error:
        return verdict("gds", False, f"KLayout cannot load it: {error}")
    box = top.dbbox()
    verdict("gds", True, f"{DESIGN} of {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")


def check_lef(views):
    path = os.path.join(views, f"{DESIGN}.lef")
    found = problem(path)
    if found:
        return verdict("lef", False, found)
    try:
        layout, top = load(path)
    except Exception as error:
        return verdict("lef", False, f"KLayout cannot load it: {error}")
    box = top.bbox()
    width, height = box.width(), box.height()
    routing = directions()
    errors = []
    obstructed = set()
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer, _, purpose = info.name.partition(".")
        shapes = top.shapes(index)
        if purpose == "OBS" and not shapes.is_empty():
            obstructed.add(layer)
        if purpose == "LABEL":
            for shape in shapes.each():
                if shape.is_text():
                    names.setdefault(layer, set()).add(shape.text_string)
        if purpose != "PIN" or layer == SUPPLY_LAYER:
            continue
        for shape in shapes.each():
            pin = shape.bbox()
            if pin.top == height or pin.bottom == 0:
                wanted = "VERTICAL"
            elif pin.left == 0 or pin.right == width:
                wanted = "HORIZONTAL"
            else:
                errors.append(f"{layer} pin at {pin} off the edges")
                continue
            if routing.get(layer) != wanted:
                errors.append(f"{layer} pin at {pin} on an edge that wants a {wanted.lower()} layer")
    if obstructed != OBSTRUCTED:
        errors.append(f"obstructions on {sorted(obstructed)}, not on {sorted(OBSTRUCTED)}")
    supplies = names.get(SUPPLY_LAYER, set())
    if supplies != SUPPLIES:
        errors.append(f"{SUPPLY_LAYER} pins {sorted(supplies)}, not {sorted(SUPPLIES)}")
    signals = set().union(*[labels for layer, labels in names.items() if layer != SUPPLY_LAYER])
    netlist = os.path.join(views, f"{DESIGN}.v")
    if problem(netlist):
        errors.append("no netlist to compare the pins with")
    else:
        ports = netlist_ports(netlist)
        if signals != ports:
            errors.append(f"pins and netlist ports differ: {sorted(signals ^ ports)[:5]}")
    if errors:
        return verdict("lef", False, "; ".join(errors[:3]))
    verdict("lef", True, f"{len(signals)} signal pins on the edges, {'/'.join(sorted(supplies))} on {SUPPLY_LAYER}, "
            f"obstructions on {', '.join(sorted(obstructed))}")


views = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/views")
for prefix in KINDS:
    check_corner_order(views, prefix)
for prefix in ("ocv_", "shift_ocv_"):
    for corner in CORNERS:
        check_derated(views, prefix, corner)

try:
    import klayout.db as db
except ImportError:
    verdict("gds", False, "no klayout module in this Python; run it with $PYTHON_EXE")
    verdict("lef", False, "no klayout module in this Python; run it with $PYTHON_EXE")
    sys.exit(1)

check_gds(views)
check_lef(views)
