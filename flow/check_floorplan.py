import argparse
import re
import sys

import odb

RESULTS = "build/flow/results/ihp-sg13g2/corsica_bpm/base"
SRAM_2P = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_1P = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# placement repair may size a scan flop up
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")

# The floorplan sizes the core for 53% from the synthesized area, and
# placement buffers add about three points.
UTILIZATION = 0.53
UTILIZATION_BAND = 0.04
OUTLINE = (2933.28, 1466.64)
MARGIN = (30.0, 31.0)
CHANNEL = 40.0
HALO = 5.0
PIN_HALO = 12.0
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = {index: "clk" for index in range(7)} | {7: "hclk"}

results = []


def check(name, passed, detail=""):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def listed_misses(path, key):
    """Rows KEY/CHECK of the pending list, by check name."""
    rows = {}
    for line in open(path):
        fields = re.split(r"\s{2,}", line.strip(), maxsplit=1)
        if fields and fields[0].startswith(key + "/"):
            rows[fields[0][len(key) + 1:]] = fields[1] if len(fields) > 1 else ""
    return rows


def microns(value):
    return value / dbu


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def module_instances(netlist, top):
    """Instance path to RTL module type, from the hierarchical netlist."""
    children = {}
    module = None
    for line in open(netlist):
        match = re.match(r"module\s+\\?(\S+)\s*\(", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s+\\?(\S+)\s+\\?(\S+)\s+\($", line)
        if match:
            children.setdefault(module, []).append(match.groups())
    found = {}
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for kind, name in children.get(module, []):
            if kind in children:
                found[prefix + name] = kind.split("$")[0]
                pending.append((kind, prefix + name + "/"))
    return found


def plain(name):
    return name.replace("\\", "")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate|dlyb)", inst.getMaster().getName()) is not None


def loads_through_buffers(net):
    """Input terms that the net reaches directly or through buffers."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if is_buffer(inst):
                output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
                if output.getNet():
                    pending.append(output.getNet())
            else:
                found.append(term)
    return found


def source_port(term):
    """The port that a clock or scan enable pin traces back to."""
    while True:
        net = term.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        clock_inputs = [t for t in inputs if t.getMTerm().getName() == "CLK"]
        term = clock_inputs[0] if clock_inputs else inputs[0]


parser = argparse.ArgumentParser(
    description="Hold the placed design and the flow settings to the floorplan and scan plan. "
    "Run from the repository root with openroad -python -exit.")
parser.add_argument("--odb", default=f"{RESULTS}/3_place.odb")
parser.add_argument("--netlist", default=f"{RESULTS}/1_2_yosys.v")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--top", default="corsica_bpm")
# a failed check with a row KEY/CHECK in the pending list is a listed miss
parser.add_argument("--pending", help="pending list")
parser.add_argument("--key", help="key of this design's rows in the pending list")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
modules = module_instances(arguments.netlist, arguments.top)
config = settings(arguments.config)

# size and utilization
width, height = microns(die.dx()), microns(die.dy())
check("die is a 2:1 rectangle", abs(width - 2 * height) < 0.01, f"{width:.2f} x {height:.2f} um")
margins = [microns(core.xMin() - die.xMin()), microns(core.yMin() - die.yMin()),
           microns(die.xMax() - core.xMax()), microns(die.yMax() - core.yMax())]
check("core margin on every side", all(MARGIN[0] <= m <= MARGIN[1] for m in margins),
      " ".join(f"{m:.2f}" for m in margins) + " um")
cell_area = macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif not master.isFiller():
        cell_area += area
core_area = microns(core.dx()) * microns(core.dy())
utilization = (cell_area + macro_area) / core_area
check("die at the outline of the RTL freeze", abs(width - OUTLINE[0]) < 0.005 and abs(height - OUTLINE[1]) < 0.005,
      f"{width:.2f} x {height:.2f} um, fixed at {OUTLINE[0]:.2f} x {OUTLINE[1]:.2f} um")
check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
      f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

# macros
srams = {}
tables = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    owners = [kind for path, kind in modules.items() if name.startswith(path + "/")]
    if inst.getMaster().getName() == SRAM_2P and "delay_line" in owners:
        index = re.search(r"\[(\d+)\]", name)
        srams[int(index.group(1)) if index else -1] = inst
    elif inst.getMaster().getName() == SRAM_1P:
        for kind in ("calibrate", "energy"):
            if kind in owners:
                tables[kind] = inst
check("six delay line SRAMs by word index", sorted(srams) == list(range(6)), f"indices {sorted(srams)}")
check("gain and energy tables", sorted(tables) == ["calibrate", "energy"], f"found {sorted(tables)}")


def box(inst):
    bbox = inst.getBBox()
    return [microns(bbox.xMin()), microns(bbox.yMin()), microns(bbox.xMax()), microns(bbox.yMax())]


def pins_face(inst):
    """south or north, from where the macro's signal pins lie."""
    bbox = inst.getBBox()
    middle = (bbox.yMin() + bbox.yMax()) / 2
    heights = [term.getBBox().yCenter() for term in inst.getITerms()
               if term.getSigType() not in ("POWER", "GROUND")]
    return "south" if sum(heights) / len(heights) < middle else "north"


if sorted(srams) == list(range(6)):
    core_box = [microns(core.xMin()), microns(core.yMin()), microns(core.xMax()), microns(core.yMax())]
    for row, indices, orient, edge, facing in (("south", (0, 1, 2), "MX", 1, "north"),
                                                ("north", (5, 4, 3), "R0", 3, "south")):
        boxes = [box(srams[i]) for i in indices]
        orients = [srams[i].getOrient() for i in indices]
        faces = [pins_face(srams[i]) for i in indices]
        gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
        flush = all(abs(b[edge] - core_box[edge]) < 0.01 for b in boxes) and abs(boxes[0][0] - core_box[0]) < 1.0
        check(f"{row} row holds SRAMs {indices} from the west on the core edge",
              flush and all(g > 0 for g in gaps), f"x {[round(b[0], 2) for b in boxes]}")
        check(f"{row} row channels of {CHANNEL:.0f} um", all(abs(g - CHANNEL) < 1.0 for g in gaps),
              f"{[round(g, 2) for g in gaps]}")
        check(f"{row} row is {orient} with pins facing {facing}",
              all(o == orient for o in orients) and all(f == facing for f in faces), f"{orients} {faces}")

    # keep-outs
    macros = list(srams.values()) + list(tables.values())
    intruders = []
    for inst in macros:
        left, bottom, right, top = box(inst)
        pin_edge = pins_face(inst)
        keepout = [left - HALO, bottom - (PIN_HALO if pin_edge == "south" else HALO),
                   right + HALO, top + (PIN_HALO if pin_edge == "north" else HALO)]
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or cell.getMaster().isFiller():
                continue
            c = box(cell)
            if c[0] < keepout[2] and c[2] > keepout[0] and c[1] < keepout[3] and c[3] > keepout[1]:
                intruders.append(cell.getName())
    check("no cell within an SRAM's halo", not intruders,
          f"{HALO} um, {PIN_HALO} um on the pin edge" + (f"; {len(intruders)} inside, e.g. {intruders[:3]}" if intruders else ""))
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    channels_covered = 0
    for indices in ((0, 1, 2), (5, 4, 3)):
        for west, east in zip(indices, indices[1:]):
            middle_x = (srams[west].getBBox().xMax() + srams[east].getBBox().xMin()) // 2
            middle_y = (srams[west].getBBox().yMin() + srams[west].getBBox().yMax()) // 2
            channels_covered += any(b.xMin() <= middle_x <= b.xMax() and b.yMin() <= middle_y <= b.yMax() for b in soft)
    check("soft blockage in every channel", channels_covered == 4, f"{channels_covered} of 4")

    # pin sides
    south_top = max(box(srams[i])[3] for i in (0, 1, 2))
    north_bottom = min(box(srams[i])[1] for i in (3, 4, 5))
    north_end = max(box(srams[i])[2] for i in (3, 4, 5))
    misplaced = []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        bbox = term.getBBox()
        x, y = microns(bbox.xCenter()), microns(bbox.yCenter())
        if name in ("clk", "rst_n", "mp_gate") or name.startswith("adc_"):
            good = bbox.xMin() == die.xMin() and south_top < y < north_bottom
        elif name.startswith("res_"):
            good = bbox.xMax() == die.xMax()
        elif name.startswith("h") or name.startswith("scan_") or name == "test_mode":
            good = bbox.yMax() == die.yMax() and x > north_end
        else:
            good = False
        if not good:
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f})")
    check("pins on their edges", not misplaced,
          "west within the band, east, north east of the north row" + (f"; {misplaced[:4]}" if misplaced else ""))

# scan chains
scan_flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
synchronizers = [path for path, kind in modules.items() if kind == "sync_2ff"]
synchronizers += [path for path, kind in modules.items()
                  if kind == "reset_sync" and not any(p.startswith(path + "/") for p in modules)]
first_stages = set()
for path in synchronizers:
    members = {name for name in scan_flops if plain(name).startswith(path + "/")}
    for name in members:
        for term in loads_through_buffers(scan_flops[name].findITerm("Q").getNet()):
            if term.getInst().getName() in members and term.getMTerm().getName() == "D":
                first_stages.add(name)
chained = set()
lengths = {}
for index, clock in CHAINS.items():
    port = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    net = port.getNet() if port else None
    chain = []
    while net is not None:
        following = [t for t in loads_through_buffers(net) if t.getMTerm().getName() == "SCD"]
        if len(following) != 1:
            break
        flop = following[0].getInst()
        if flop.getName() in chained or flop.getName() in chain:
            break
        chain.append(flop.getName())
        net = flop.findITerm("Q").getNet()
    closed = False
    if chain and end is not None and end.getNet() is not None:
        source = driver(end.getNet())
        while source is not None and is_buffer(source.getInst()):
            source = driver([t for t in source.getInst().getITerms() if t.isInputSignal()][0].getNet())
        closed = source is not None and source.getInst().getName() == chain[-1]
    clocks = {source_port(scan_flops[name].findITerm("CLK")) for name in chain}
    chained.update(chain)
    lengths[index] = len(chain)
    check(f"chain {index} on {clock}", closed and clocks == {clock},
          f"{len(chain)} flops, clocks {sorted(c for c in clocks if c)}, {'ends at' if closed else 'does not reach'} scan_out[{index}]")
    check(f"chain {index} does not end on a synchronizer's first stage",
          bool(chain) and chain[-1] not in first_stages, plain(chain[-1]) if chain else "empty")
core_lengths = [lengths[i] for i in range(7)]
check("clk chains balanced", max(core_lengths) - min(core_lengths) <= 2, f"{core_lengths}")
plain_flops = [inst.getName() for inst in block.getInsts()
               if re.match(r"sg13g2_\w*df", inst.getMaster().getName()) and inst.getName() not in scan_flops]
check("every flop is a mux-D scan flop", not plain_flops, f"{len(plain_flops)} others" + (f", e.g. {plain_flops[:3]}" if plain_flops else ""))
check("every scan flop in a chain", chained == set(scan_flops), f"{len(chained)} of {len(scan_flops)}")
enables = {source_port(inst.findITerm("SCE")) for inst in scan_flops.values()}
check("scan_en on every scan flop", enables == {"scan_en"}, f"{sorted(str(e) for e in enables)}")
check("synchronizer first stages found", len(first_stages) >= len(synchronizers),
      f"{len(first_stages)} in {len(synchronizers)} synchronizers")

# routing layers
check("flow routes signals on Metal2 to Metal5",
      config.get("MIN_ROUTING_LAYER") == "Metal2" and config.get("MAX_ROUTING_LAYER") == "Metal5",
      f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
pin_layers = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            pin_layers.add(shape.getTechLayer().getName())
check("signal pins on Metal2 to Metal5", pin_layers <= set(SIGNAL_LAYERS), f"{sorted(pin_layers)}")
top_shapes = 0
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                top_shapes += 1
for term in block.getBTerms():
    for pin in term.getBPins():
        top_shapes += sum(shape.getTechLayer().getName() == "TopMetal2" for shape in pin.getBoxes())
top_settings = [path for path in ("flow/pdn.tcl", "flow/fastroute.tcl")
                if any("TopMetal2" in line.split("#")[0] for line in open(path))]
check("nothing on TopMetal2", top_shapes == 0 and not top_settings,
      f"{top_shapes} shapes" + (f", named in {top_settings}" if top_settings else ""))

listed = listed_misses(arguments.pending, arguments.key) if arguments.pending and arguments.key else {}
failed = [name for name, passed in results if not passed]
unlisted = [name for name in failed if name not in listed]
for name in failed:
    if name in listed:
        print(f"listed miss {name}: {listed[name]}")
for name in sorted(set(listed) - set(failed)):
    print(f"FAIL pending row {arguments.key}/{name} matches no failed check")
    unlisted.append(name)
print(f"{len(results) - len(failed)} passed, {len(failed)} failed, {sum(name in listed for name in failed)} of them listed")
sys.exit(1 if unlisted else 0)
