#!/usr/bin/env python3
"""Clock insertion delay and worst port paths from sign-off's timing tables."""
import argparse
import re
import statistics
import sys
from pathlib import Path

GROUPS = [
    ("samples", r"adc_data\["),
    ("mp_gate", r"mp_gate$"),
    ("rst_n", r"rst_n$"),
    ("bus inputs", r"h(addr|wdata|write|sel|size|trans|ready)\b"),
    ("results", r"res_"),
    ("bus outputs", r"h(rdata|readyout|resp)\b"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def summary(path):
    sinks = {}
    reference = {}
    worst = {}
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    ports = {fields[1] for fields in rows if fields[0] == "port"}
    for number, fields in enumerate(rows, 1):
        kind = fields[0]
        if kind == "sink":
            sinks.setdefault(fields[1], []).append(float(fields[3]))
        elif kind == "reference":
            reference[fields[1]] = float(fields[3])
        elif kind == "slack":
            if len(fields) < 7:
                raise ValueError(f"{path}, line {number}: short slack row")
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            port = start if start in ports else end if end in ports else None
            group = group_of(port) if port else None
            if group is None or check not in ("setup", "hold", "output setup", "output hold"):
                continue
            key = (group, "setup" if "setup" in check else "hold")
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
    if not sinks or not ports:
        raise ValueError(f"{path}: no sink or port rows")
    return sinks, reference, worst


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("timing", help="sign-off's timing folder of a run")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

status = 0
for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
    path = Path(arguments.timing) / arguments.mode / corner / "sta.tsv"
    try:
        sinks, reference, worst = summary(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        status = 2
        continue
    print(f"{corner}")
    for clock, arrivals in sorted(sinks.items()):
        print(f"  {clock}: {len(arrivals)} sinks, arrival min {min(arrivals):.3f} median "
              f"{statistics.median(arrivals):.3f} max {max(arrivals):.3f} ns, "
              f"reference register {reference.get(clock, float('nan')):.3f} ns")
    for name, _ in GROUPS:
        for check in ("setup", "hold"):
            if (name, check) in worst:
                slack, start, end = worst[(name, check)]
                print(f"  {name:<11} {check:<5} {slack:+.3f} ns  {start} -> {end}")
sys.exit(status)
