#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

UNITS = [
    ("input_capture", "input capture"),
    ("averager", "averager (boxcar, all channel slices)"),
    ("samples", "samples, delay-line logic and wrappers"),
    ("samples:sram", "samples, delay-line SRAM macros"),
    ("bridge", "bridge"),
    ("slave", "slave"),
    ("control", "control (registers)"),
    ("calibration", "calibration"),
    ("calibration:sram", "calibration, gain table SRAM macro"),
    ("rotation", "rotation (CORDIC)"),
    ("time_of_flight", "time of flight"),
    ("lookup", "lookup (energy)"),
    ("lookup:sram", "lookup, energy table SRAM macro"),
    ("core_reset", "core reset"),
    ("top", "top level (port and repair buffers, fill)"),
    ("shared", "clock tree, shared"),
]
KINDS = ["buffer", "delay_buffer", "dummy_load", "gate"]
KIND_TITLES = {
    "buffer": "clock buffers",
    "delay_buffer": "delay buffers",
    "dummy_load": "dummy loads",
    "gate": "clock gates",
}
SUFFIX = re.compile(r"(\$_[A-Z0-9_]+|_reg)$")
INDEX = re.compile(r"(\[\d+\])+$")
ESTIMATE = " (e)"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def to_float(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: cannot read number {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: number {text!r} is not finite")
    return value


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(readable(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if number == 1:
                if fields != header:
                    fail(f"{where}: unexpected header {line.strip()!r}")
                continue
            if len(fields) != 6:
                fail(f"{where}: unparsed line {line.strip()!r}")
            values = [to_float(text, where) for text in fields[2:]]
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-3, abs_tol=1e-15):
                fail(f"{where}: internal, switching and leakage do not add up to the total")
            if fields[0] in instances:
                fail(f"{where}: instance {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_clock_network(path):
    header = ["record", "clock", "instance", "master", "kind", "level", "fanout", "pin", "driver", "gate"]
    cells = {}
    sinks = []
    roots = set()
    with open(readable(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if number == 1:
                if fields != header:
                    fail(f"{where}: unexpected header {line.strip()!r}")
                continue
            if len(fields) != 10:
                fail(f"{where}: unparsed line {line.strip()!r}")
            row = dict(zip(header, fields))
            if row["record"] == "cell" and row["kind"] == "root":
                roots.add(row["clock"])
            elif row["record"] == "cell" and row["kind"] in KINDS:
                row["level"] = int(row["level"])
                cells[row["instance"]] = row
            elif row["record"] == "sink" and row["kind"] in ("flop", "macro", "other"):
                row["level"] = int(row["level"])
                sinks.append(row)
            else:
                fail(f"{where}: unparsed line {line.strip()!r}")
    if not cells or not sinks or not roots:
        fail(f"{path}: no clock roots, cells or sinks")
    return roots, cells, sinks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(readable(path)) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            # the lines after the table apply it to the pins and ports
            if line.startswith("foreach {objects setter}"):
                break
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{number}"
            activity[name] = (to_float(match.group(2), where), to_float(match.group(3), where))
        else:
            fail(f"{path}: no foreach block after the activity table, file cut short")
    return activity


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def unit_of(instance, master):
    if "/" not in instance:
        return "top"
    first = instance.split("/", 1)[0]
    known = [name for name, _ in UNITS if ":" not in name]
    if first not in known:
        fail(f"instance {instance} is in no known unit")
    if master.startswith("RM_IHPSG13_") and first in ("samples", "calibration", "lookup"):
        return first + ":sram"
    return first


def register_of(instance):
    name = SUFFIX.sub("", instance)
    name = INDEX.sub("", name)
    parts = name.split("/")
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [parts[-1]]
    # generate scopes flatten into the leaf name (vector_bank[3].stored)
    leaf = re.sub(r"\[\d+\]\.", "[*].", parts[-1])
    return "/".join(parts[:-1] + [leaf])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) if rows else len(headers[i]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def check_sum(label, parts, total):
    if not math.isclose(parts, total, rel_tol=1e-3):
        fail(f"{label} adds up to {parts * 1e3:.4f} mW, instances total is {total * 1e3:.4f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("clock_network")
    parser.add_argument("activity")
    parser.add_argument("--total-mw", type=float, help="total that the power report states")
    parser.add_argument("--banks", type=int, default=60)
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    roots, cells, sinks = read_clock_network(arguments.clock_network)
    activity = read_activity(arguments.activity)
    sources = {
        "instances": os.path.abspath(arguments.instances),
        "clock": os.path.abspath(arguments.clock_network),
        "activity": os.path.abspath(arguments.activity),
    }

    total = sum(row[4] for row in instances.values())
    if arguments.total_mw is not None and not math.isclose(total * 1e3, arguments.total_mw, rel_tol=1e-3):
        fail(f"{arguments.instances} adds up to {total * 1e3:.4f} mW, not {arguments.total_mw} mW")
    for name in list(cells) + [sink["instance"] for sink in sinks]:
        if name not in instances:
            fail(f"{name} of {arguments.clock_network} is missing from {arguments.instances}")
    root_rate = {}
    for clock in roots:
        if clock not in activity:
            fail(f"no activity for clock port {clock} in {arguments.activity}")
        root_rate[clock] = activity[clock][0]
    macros = {name for name, row in instances.items() if row[0].startswith("RM_IHPSG13_")}
    flops = {name for name, row in instances.items() if re.match(r"sg13g2_s?df", row[0])}
    clock_cells = set(cells)

    # group table
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    leakage = 0.0
    for name, (master, internal, switching, leak, _) in instances.items():
        if name in clock_cells:
            group = KIND_TITLES[cells[name]["kind"]]
        elif name in macros:
            group = "macro (SRAMs)"
        elif name in flops:
            group = "sequential (flip-flops)"
        else:
            group = "combinational"
        groups[group][0] += 1
        groups[group][1] += internal
        groups[group][2] += switching
        leakage += leak

    out = []
    out.append(heading("Release power breakdown", "="))
    out.append(f"Total power is {mw(total)}{ESTIMATE} mW over {len(instances)} instances "
               f"(sum of total_w in {sources['instances']}). "
               "Figures marked (e) include the SRAM macros, whose power rests on the PDK's SRAM "
               "Liberty views (macro0.lib, macro1.lib) and is an estimate.\n")

    out.append(heading("Power by group", "-"))
    order = [KIND_TITLES[kind] for kind in KINDS] + ["sequential (flip-flops)", "combinational", "macro (SRAMs)"]
    rows = []
    group_sum = leakage
    clock_dynamic = 0.0
    for group in order:
        count, internal, switching = groups.get(group, [0, 0.0, 0.0])
        mark = ESTIMATE if group == "macro (SRAMs)" else ""
        rows.append([group, count, mw(internal) + mark, mw(switching) + mark, mw(internal + switching) + mark,
                     f"{100 * (internal + switching) / total:.1f}"])
        group_sum += internal + switching
        if group in KIND_TITLES.values():
            clock_dynamic += internal + switching
    rows.append(["clock network, all", sum(groups[KIND_TITLES[kind]][0] for kind in KINDS), "", "",
                 mw(clock_dynamic), f"{100 * clock_dynamic / total:.1f}"])
    rows.append(["leakage, all instances", len(instances), "", "", mw(leakage) + ESTIMATE, f"{100 * leakage / total:.1f}"])
    rows.append(["total", len(instances), "", "", mw(group_sum) + ESTIMATE, "100.0"])
    check_sum("group table", group_sum, total)
    out.append(table(["group", "cells", "internal mW", "switching mW", "power mW", "% of total"], rows))
    out.append(f"\nSource: power columns from {sources['instances']}, clock-network cells from "
               f"{sources['clock']}. Group rows are internal plus switching power, leakage of every "
               "group is in its own row.\n")

    # clock cell attribution, from the units of the pins each cell reaches
    children = defaultdict(list)
    for name, row in cells.items():
        children[row["driver"]].append(name)
    reach = defaultdict(lambda: defaultdict(int))
    for sink in sinks:
        if sink["kind"] == "other":
            continue
        unit = unit_of(sink["instance"], "").split(":")[0]
        driver = sink["driver"]
        while driver in cells:
            reach[driver][unit] += 1
            driver = cells[driver]["driver"]
    for name, row in cells.items():
        if not reach[name] and row["driver"] in cells:
            reach[name] = reach[row["driver"]]
        if not reach[name]:
            fail(f"clock cell {name} reaches no flip-flop or SRAM clock pin")
    clock_unit = {}
    for name in cells:
        units = reach[name]
        clock_unit[name] = next(iter(units)) if len(units) == 1 else "shared"

    # unit table
    unit_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    spread = defaultdict(float)
    for name, (master, internal, switching, leak, row_total) in instances.items():
        if name in clock_cells:
            unit = clock_unit[name]
            unit_power[unit][2] += row_total
            pins = sum(reach[name].values())
            for share_unit, count in reach[name].items():
                spread[share_unit] += row_total * count / pins
        else:
            unit = unit_of(name, master)
            unit_power[unit][1] += row_total
        unit_power[unit][0] += 1
        unit_power[unit][3] += row_total
    out.append(heading("Power by unit", "-"))
    rows = []
    unit_sum = 0.0
    spread_sum = 0.0
    for unit, title in UNITS:
        count, logic, clock, row_total = unit_power.get(unit, [0, 0.0, 0.0, 0.0])
        mark = ESTIMATE if unit.endswith(":sram") else ""
        spread_total = 0.0 if unit == "shared" else logic + spread[unit]
        spread_sum += spread_total
        rows.append([title, unit.split(":")[0], count, mw(logic) + mark, mw(clock), mw(row_total) + mark,
                     f"{100 * row_total / total:.1f}", mw(spread_total) + mark])
        unit_sum += row_total
    rows.append(["total", "", len(instances), "", "", mw(unit_sum) + ESTIMATE, "100.0", mw(spread_sum) + ESTIMATE])
    check_sum("unit table", unit_sum, total)
    check_sum("unit table with the shared clock tree spread", spread_sum, total)
    out.append(table(["unit", "instance", "cells", "cells mW", "clock tree mW", "total mW", "% of total",
                      "total, tree spread mW"], rows))
    out.append(f"\nSource: power (internal, switching and leakage) from {sources['instances']}. "
               f"Clock-tree cells from {sources['clock']} are counted in a unit when every flip-flop and "
               "SRAM clock pin they reach is in that unit, otherwise in the shared row. Dummy loads "
               "follow the buffer that drives them. The last column spreads every clock-tree cell over "
               "the units in proportion to the clock pins it reaches.\n")

    # clock tree by level
    out.append(heading("Clock tree by level", "-"))
    levels = defaultdict(lambda: [0, defaultdict(int), 0.0])
    for name, row in cells.items():
        key = (row["clock"], row["kind"], row["level"])
        levels[key][0] += 1
        levels[key][1][row["master"]] += 1
        levels[key][2] += instances[name][4]
    rows = []
    tree_sum = 0.0
    for clock in sorted(roots):
        for kind in KINDS:
            kind_sum = 0.0
            kind_count = 0
            for level in sorted(key[2] for key in levels if key[:2] == (clock, kind)):
                count, masters, power = levels[(clock, kind, level)]
                text = ", ".join(f"{master.replace('sg13g2_', '')} x{number}" for master, number in sorted(masters.items()))
                rows.append([clock, KIND_TITLES[kind], level, count, text, mw(power)])
                kind_sum += power
                kind_count += count
            if kind_count:
                rows.append([clock, KIND_TITLES[kind] + ", all", "", kind_count, "", mw(kind_sum)])
                tree_sum += kind_sum
    clock_total = sum(instances[name][4] for name in cells)
    check_sum("clock tree table", tree_sum, clock_total)
    rows.append(["", "total", "", len(cells), "", mw(tree_sum)])
    out.append(table(["clock", "kind", "level", "cells", "masters", "power mW"], rows))
    out.append(f"\nSource: cells and levels from {sources['clock']} (level 0 is driven by the port), "
               f"power (internal, switching and leakage) from {sources['instances']}. The switching power "
               "of a buffer includes the clock pins of the flip-flops it drives.\n")

    # register banks
    domain = {}
    gate_of = {}
    for sink in sinks:
        domain[sink["instance"]] = sink["clock"]
        gate_of[sink["instance"]] = sink["gate"]
    banks = defaultdict(lambda: {"flops": 0, "clock": defaultdict(float), "q": 0.0, "power": 0.0,
                                 "domains": set(), "gates": set()})
    for name in flops:
        if name not in domain:
            fail(f"flip-flop {name} is on no clock network in {arguments.clock_network}")
        bank = banks[register_of(name)]
        for pin in ("CLK", "Q"):
            if pin_key(name, pin) not in activity:
                fail(f"no activity for {name}/{pin} in {arguments.activity}")
        rate = root_rate[domain[name]]
        bank["flops"] += 1
        bank["clock"][domain[name]] += activity[pin_key(name, "CLK")][0] / rate
        bank["q"] += activity[pin_key(name, "Q")][0] / rate * 2
        bank["power"] += instances[name][4]
        bank["domains"].add(domain[name])
        bank["gates"].add(re.sub(r"/icg$", "", gate_of[name]))
    out.append(heading("Register banks", "-"))
    ranked = sorted(banks.items(), key=lambda item: -item[1]["power"])
    rows = []
    for register, bank in ranked[:arguments.banks]:
        clock = "/".join(sorted(bank["domains"]))
        duty = sum(bank["clock"].values()) / bank["flops"]
        gates = bank["gates"]
        gate = next(iter(gates)) if len(gates) == 1 else f"{len(gates)} gates"
        gate = re.sub(r"\[\d+\]", "[*]", gate) if gate.startswith("control/") else gate
        rows.append([register, bank["flops"], clock, gate, f"{duty:.3f}", f"{bank['q'] / bank['flops']:.4f}",
                     mw(bank["power"])])
    bank_sum = sum(bank["power"] for bank in banks.values())
    flop_sum = sum(instances[name][4] for name in flops)
    check_sum("register bank table", bank_sum, flop_sum)
    rows.append([f"total, {len(banks)} banks", len(flops), "", "", "", "", mw(bank_sum)])
    out.append(table(["register", "flops", "clock", "gate", "clock duty", "Q toggles/cycle", "power mW"], rows))
    out.append(f"\nSource: flip-flops and gates from {sources['clock']}, clock duty (CLK pin transitions "
               "over the clock port's transitions) and Q toggles per clock cycle from "
               f"{sources['activity']}, power (internal, switching and leakage of the flip-flops, "
               f"without the clock tree) from {sources['instances']}. Banks that repeat in generate "
               f"scopes are merged ([*]). The top {arguments.banks} of {len(banks)} banks are listed.\n")

    print("\n".join(out))


if __name__ == "__main__":
    main()
