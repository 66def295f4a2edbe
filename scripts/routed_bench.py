#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SDF_ESCAPE = re.compile(r"\\(.)")


# pins of one cell on one net
# Icarus names a module path after the first port of a shared net, so an arc
# from B_CLK of a macro whose A_CLK is on the same net is found as A_CLK.
def shared_pins(netlist):
    shared = {}
    for match in INSTANCE.finditer(open(netlist).read()):
        instance = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net and not net.startswith(("{", "1'", "0'")):
                pins.setdefault(net, []).append(pin)
        for group in pins.values():
            if len(group) > 1:
                for pin in group:
                    shared.setdefault(instance, {})[pin] = group
    return shared


SDF_HEADER = re.compile(r"\((DELAYFILE|SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE|"
                        r"TIMESCALE)\b.*")
SDF_VALUE = r"\((?:-?[\d.]*:-?[\d.]*:-?[\d.]*)?\)"
SDF_ARC = re.compile(rf"\(IOPATH (\S+) (\S+) ({SDF_VALUE}) ({SDF_VALUE})\)(\)?)")
SDF_WIRE = re.compile(rf"\(INTERCONNECT (\S+) (\S+) ({SDF_VALUE})(?: ({SDF_VALUE}))?\)")
SDF_CHECK = re.compile(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) .*\)")
BIT = re.compile(r"\[\d+\]$")


def sdf_value(text):
    fields = text[1:-1].split(":")
    if fields == [""]:
        return None
    values = [float(field) for field in fields if field]
    return (min(values), max(values))


def widen(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return (min(first[0], second[0]), max(first[1], second[1]))


def shift(value, delay):
    return None if value is None else (value[0] + delay[0], value[1] + delay[1])


def unescape(name):
    return SDF_ESCAPE.sub(r"\1", name)


def split_pin(path):
    # the instance path ends at the last unescaped dot
    parts = re.split(r"(?<!\\)\.", path)
    if len(parts) == 1:
        return None, path
    return unescape(".".join(parts[:-1])), parts[-1]


# delay table for Icarus
# Icarus has no COND, no timing checks and no bit selects in IOPATH, and it
# finds INTERCONNECT ends by a linear search of the flat top scope, which did
# not finish within 10 minutes here. Each wire delay is added to the arcs from the pin it drives (to
# the arcs into the port for an output port), conditional arcs are left to
# their unconditional twin, and bus bits of a macro take their widest delay.
def convert_sdf(source, netlist, target, select):
    cells = []
    wires = []
    unparsed = []
    counts = {"conditional": 0, "checks": 0}
    cell = None
    condition = False
    in_checks = False
    with open(source) as lines:
        for line in lines:
            stripped = line.strip()
            if in_checks:
                if SDF_CHECK.fullmatch(stripped):
                    counts["checks"] += 1
                elif stripped == ")":
                    in_checks = False
                else:
                    unparsed.append(stripped)
            elif match := SDF_ARC.fullmatch(stripped):
                source_pin, sink_pin, rise, fall, close = match.groups()
                if condition != bool(close):
                    unparsed.append(stripped)
                key = (BIT.sub("", source_pin), BIT.sub("", sink_pin))
                arcs = cell["conditional" if condition else "arcs"]
                old = arcs.get(key, (None, None))
                arcs[key] = (widen(old[0], sdf_value(rise)), widen(old[1], sdf_value(fall)))
                counts["conditional"] += condition
                condition = False
            elif match := SDF_WIRE.fullmatch(stripped):
                delay = widen(sdf_value(match.group(3)), sdf_value(match.group(4) or match.group(3)))
                wires.append((split_pin(match.group(1)), split_pin(match.group(2)), delay))
            elif stripped.startswith("(COND "):
                condition = True
            elif stripped == "(CELL":
                cell = {"type": None, "instance": None, "arcs": {}, "conditional": {}}
                cells.append(cell)
            elif match := re.fullmatch(r'\(CELLTYPE "(\S+)"\)', stripped):
                cell["type"] = match.group(1)
            elif match := re.fullmatch(r"\(INSTANCE ?(\S*)\)", stripped):
                cell["instance"] = unescape(match.group(1))
            elif stripped == "(TIMINGCHECK":
                in_checks = True
            elif stripped in ("(DELAY", "(ABSOLUTE") or re.fullmatch(r"\)+", stripped) \
                    or SDF_HEADER.fullmatch(stripped):
                pass
            else:
                unparsed.append(stripped)
    if unparsed:
        print(f"FAIL {len(unparsed)} SDF lines not understood, first '{unparsed[0]}'")
        return 1

    by_instance = {cell["instance"]: cell for cell in cells}
    twins = 0
    for cell in cells:
        for key, value in cell["conditional"].items():
            if key not in cell["arcs"]:
                cell["arcs"][key] = value
                twins += 1

    sinks = {}
    for driver, sink, delay in wires:
        sinks[driver] = sinks.get(driver, 0) + 1
    folded = {"sink": 0, "driver": 0}
    lost = []
    for driver, sink, delay in wires:
        instance, pin = sink
        side = "sink"
        if instance is None:
            instance, pin = driver
            side = "driver"
        cell = by_instance.get(instance)
        end = 0 if side == "sink" else 1
        keys = [] if cell is None else [key for key in cell["arcs"] if key[end] == BIT.sub("", pin)]
        if not keys or (side == "driver" and sinks[driver] != 1):
            lost.append(delay[1])
            continue
        for key in keys:
            rise, fall = cell["arcs"][key]
            cell["arcs"][key] = (shift(rise, delay), shift(fall, delay))
        folded[side] += 1

    shared = shared_pins(netlist)
    pick = 0 if select == "min" else 1
    written = 0
    with open(target, "w") as output:
        for cell in cells:
            if not cell["instance"]:
                continue
            pins = shared.get(cell["instance"], {})
            arcs = {}
            for (source_pin, sink_pin), (rise, fall) in cell["arcs"].items():
                key = ("|".join(pins.get(source_pin, [source_pin])), sink_pin)
                old = arcs.get(key, (None, None))
                arcs[key] = (widen(old[0], rise), widen(old[1], fall))
            for (sources, sink_pin), (rise, fall) in arcs.items():
                values = " ".join("-" if value is None else f"{value[pick]:.4f}" for value in (rise, fall))
                output.write(f"{cell['instance']} {sources} {sink_pin} {values}\n")
                written += 1
    print(f"cells {sum(1 for cell in cells if cell['instance'] and cell['arcs'])}, arcs {written}, "
          f"conditional arcs {counts['conditional']} left to their unconditional twin ({twins} without one, "
          f"widened into one), wires {len(wires)}: {folded['sink']} added at the sink, {folded['driver']} at the "
          f"driver, {len(lost)} not simulated (largest {max(lost, default=0.0):.4f} ns), "
          f"timing checks {counts['checks']} not simulated")
    return 0


# log check

KNOWN = [
    re.compile(r"run \S+: \d+ clk cycles, .*"),
    re.compile(r"case \S+: .*"),
    re.compile(r"commit_step \d+: sample 0 at .*"),
    re.compile(r"commit_hreset, hresetn falling .*"),
    re.compile(r"checked .*"),
    re.compile(r"note: .*"),
    re.compile(r"bus: .*"),
    re.compile(r"FIGURE result_interval_cycles \d+"),
    re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)"),
    # the bench clears its case information array (8 words up to release
    # 1.3, 16 from release 1.4) before it reads a shorter file
    re.compile(r"WARNING: \S+:\d+: \$readmemh\(\S+\.info\.hex\): Not enough words in the file for the requested "
               r"range \[0:(7|15)\]\."),
    # the summary lines of release 1.4's VECTOR sequence case
    re.compile(r"order \S+ at all \d+ offsets by result set \d+ of \d+, orders \S+ to \S+ at \d+ of them after that"),
    re.compile(r"first RESULTS read of a sequence: the old count up to offset -?\d+, the new count from offset -?\d+"),
    re.compile(r"- S i m u l a t i o n   R e p o r t: .*"),
    re.compile(r"- Verilator: .*"),
    re.compile(r"- \S+:\d+: Verilog \$finish"),
    re.compile(r""),
]
RUN = re.compile(r"run \S+, clk period ([\d.]+) ns, hclk period ([\d.]+) ns")
LATENCY = re.compile(r"FIGURE latency_cycles (\d+)")
PROBE = re.compile(r"ROUTED results (\d+) latency (-?\d+) (-?\d+) unmatched (\d+)")
ANNOTATED = re.compile(r"ROUTED annotated (\d+) of (\d+) arcs on (\d+) of (\d+) cells, (\d+) arcs without a module "
                       r"path, (\d+) without a cell")
BUS_NOTES = re.compile(r"ICARUS bus path notes (\d+)")
FAILURE = re.compile(r"FAIL .*|\d+ failures|ROUTED ERROR .*")
STATUS = re.compile(r"STATUS (\d+) (\d+)")


def check_log(log, expected, clocks, arcs):
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return {"verdict": "FAIL", "reason": f"no log {log}"}
    figures = []
    periods = []
    probe = None
    status = None
    annotations = []
    verdicts = []
    failures = []
    unparsed = []
    for line in lines:
        if match := STATUS.fullmatch(line):
            status = [int(value) for value in match.groups()]
        elif match := RUN.fullmatch(line):
            periods.append((float(match.group(1)), float(match.group(2))))
        elif match := LATENCY.fullmatch(line):
            figures.append(int(match.group(1)))
        elif match := PROBE.fullmatch(line):
            probe = [int(value) for value in match.groups()]
        elif match := ANNOTATED.fullmatch(line):
            annotations.append([int(value) for value in match.groups()])
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        elif FAILURE.fullmatch(line):
            failures.append(line)
        elif not BUS_NOTES.fullmatch(line) and not any(pattern.fullmatch(line) for pattern in KNOWN):
            unparsed.append(line)

    problems = []
    if status is None:
        problems.append("no exit status")
    elif status[0] != 0:
        problems.append("time-out" if status[0] == 124 else f"exit status {status[0]}")
    if verdicts != ["BENCH PASS"]:
        problems.append(verdicts[-1] if verdicts else "no BENCH PASS")
    if failures:
        problems.append(failures[0])
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, first '{unparsed[0][:160]}'")
    if periods != [clocks]:
        problems.append(f"clock periods {periods}, design.json gives {clocks}")
    if not figures:
        problems.append("no FIGURE latency_cycles")
    elif any(value != expected for value in figures):
        problems.append(f"FIGURE latency_cycles {figures}, the model gives {expected}")
    results, latency = "0", "-"
    if probe is None:
        problems.append("no result count")
    else:
        count, low, high, unmatched = probe
        results = str(count)
        if count == 0:
            problems.append("no results")
        else:
            latency = str(low) if low == high else f"{low}-{high}"
            if low != expected or high != expected:
                problems.append(f"result latency {latency} cycles, the model gives {expected}")
        if unmatched:
            problems.append(f"{unmatched} results without an expected entry")
    if arcs is None and annotations:
        problems.append("delays annotated in a zero-delay run")
    if arcs is not None:
        if len(annotations) != 1:
            problems.append(f"{len(annotations)} annotation reports")
        elif annotations[0][:2] != [arcs, arcs] or any(annotations[0][4:]):
            problems.append("annotation {} of {} arcs, {} without a module path, {} without a cell, the table has {}"
                            .format(*annotations[0][:2], *annotations[0][4:], arcs))
    return {"verdict": "FAIL" if problems else "PASS", "results": results, "latency": latency,
            "seconds": str(status[1]) if status else "-", "reason": "; ".join(problems)}


def parasitics(log):
    text = open(log, errors="replace").read()
    names = re.findall(r"^Warning (?:1648|1650): .* (?:instance|net) (\S+) not found", text, re.M)
    antennas = sum(1 for name in names if "antenna" in name.lower())
    others = len(re.findall(r"^Warning ", text, re.M)) - antennas
    drivers = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    return (f"SPEF: {antennas} entries on antenna diodes, which the netlist leaves out, {others} other warnings, "
            f"{drivers.group(1) if drivers else '?'} drivers without parasitics, "
            f"{partial.group(1) if partial else '?'} partly without")


def summarize(arguments):
    runs = [line.rstrip("\n").split("\t") for line in open(arguments.runs) if line.strip()]
    clocks = (arguments.clk, arguments.hclk)
    rows = []
    for name, delays, log, arcs in runs:
        outcome = check_log(log, arguments.latency, clocks, None if arcs == "-" else int(arcs))
        kind = "none" if delays == "none" else f"{delays} SDF"
        simulator = "Verilator" if delays == "none" else "Icarus"
        rows.append([name, kind, simulator, outcome.get("results", "0"), outcome.get("latency", "-"),
                     outcome.get("seconds", "-"), outcome["verdict"], outcome["reason"]])
    failed = sum(row[6] != "PASS" for row in rows)

    text = [f"Routed netlist bench: clk {arguments.clk} ns, hclk {arguments.hclk} ns, "
            f"model latency {arguments.latency} cycles on every result.", ""]
    header = ["test", "delays", "simulator", "results", "latency", "seconds", "verdict", "reason"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(7)]
    for row in [header] + rows:
        text.append("  ".join(value.ljust(width) for value, width in zip(row[:7], widths)) + "  " + row[7])
    text.append("")
    delayed = {case for row in rows if row[1] != "none" for case in re.split(r"[+,]", row[0])}
    zero = {case for row in rows if row[1] == "none" for case in re.split(r"[+,]", row[0])} - delayed
    text.append(f"Cases with SDF delays: {', '.join(sorted(delayed)) if delayed else 'none'}.")
    text.append(f"Cases at zero delay only: {', '.join(sorted(zero)) if zero else 'none'}.")
    for corner in ("slow", "fast"):
        table = os.path.join(arguments.out, f"{corner}.delays.log")
        log = os.path.join(arguments.out, f"{corner}.sdf.log")
        if os.path.exists(table) and os.path.exists(log):
            text.append(f"{corner} SDF: {open(table).read().strip()}; {parasitics(log)}.")
    notes = {}
    for name, delays, log, arcs in runs:
        if os.path.exists(log):
            for match in BUS_NOTES.finditer(open(log, errors="replace").read()):
                notes[f"{name} {delays}"] = match.group(1)
    if notes:
        text.append("Icarus notes that a macro's bus path takes one delay for all bits: "
                    + ", ".join(f"{key} {value}" for key, value in notes.items()) + ".")
    text.append(f"{len(rows) - failed} passed, {failed} failed")
    open(arguments.summary, "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed or not rows else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    delays = commands.add_parser("delays")
    delays.add_argument("sdf")
    delays.add_argument("netlist")
    delays.add_argument("table")
    delays.add_argument("--select", choices=("min", "max"), required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("runs")
    summary.add_argument("summary")
    summary.add_argument("--latency", type=int, required=True)
    summary.add_argument("--clk", type=float, required=True)
    summary.add_argument("--hclk", type=float, required=True)
    summary.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "delays":
        return convert_sdf(arguments.sdf, arguments.netlist, arguments.table, arguments.select)
    return summarize(arguments)


if __name__ == "__main__":
    sys.exit(main())
