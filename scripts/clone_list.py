#!/usr/bin/env python3
import argparse
import os
import re
import sys

COLUMNS = ["kind", "register", "copy", "fanout", "buffers", "tree_ns", "path_ns", "slack_ns", "input_slack_ns",
           "x_um", "y_um", "note"]
CLOSEST = 10
# the flow's list states the timing it was read with, which the text below describes
CONDITIONS = "# slow corner, placement parasitics at the sign-off corner wire models"
RESULTS = {"cloned": "cloned", "loads together": "loads too close", "slack": "slack over limit",
           "share": "tree under a fifth"}


def fail(message):
    print(f"clone_list: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_list(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    registers = []
    copies = []
    summary = None
    header = False
    min_fanout = None
    conditions = False
    with open(path) as file:
        for count, line in enumerate(file, 1):
            line = line.rstrip("\n")
            where = f"{path}:{count}"
            conditions = conditions or line == CONDITIONS
            match = re.match(r"# fanout (\d+) or more", line)
            if match:
                min_fanout = int(match.group(1))
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header:
                if fields != COLUMNS:
                    fail(f"{where}: expected the header {' '.join(COLUMNS)}")
                header = True
                continue
            kind = fields[0]
            if kind == "summary":
                if len(fields) != 6 or summary is not None:
                    fail(f"{where}: a summary needs five fields and comes once")
                summary = dict(zip(["candidates", "cloned", "copies", "removed", "seconds"],
                                   [int(number(field, where)) for field in fields[1:]]))
                continue
            if kind not in ("register", "copy") or len(fields) != len(COLUMNS):
                fail(f"{where}: unreadable line")
            row = dict(zip(COLUMNS, fields))
            if kind == "register" and row["note"] not in RESULTS:
                fail(f"{where}: unknown result '{row['note']}'")
            for key in ("fanout", "buffers", "tree_ns", "path_ns", "slack_ns"):
                row[key] = number(row[key], where)
            if kind == "copy":
                for key in ("input_slack_ns", "x_um", "y_um"):
                    row[key] = number(row[key], where)
            (registers if kind == "register" else copies).append(row)
    if not header or summary is None or min_fanout is None:
        fail(f"{path} lacks its header, its summary or the fanout of its candidates")
    if not conditions:
        fail(f"{path} lacks the line '{CONDITIONS}'")
    summary["min_fanout"] = min_fanout
    if len(registers) != summary["candidates"] or len(copies) < summary["copies"]:
        fail(f"{path}: the summary does not match its rows")
    return registers, copies, summary


# Sign-off keeps one worst path per endpoint, so this is the worst slack of the
# endpoints whose worst path starts at each register, not that register's own
# worst path. Starts whose endpoints are all scan inputs are listed apart.
def read_routed(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    worst = {}
    functional = set()
    rows = 0
    with open(path) as file:
        for count, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) != 7:
                fail(f"{path}:{count}: unreadable slack line")
            slack = number(fields[4], f"{path}:{count}")
            start = fields[6].rsplit("/", 1)[0]
            worst[start] = min(slack, worst.get(start, slack))
            if not fields[5].endswith("/SCD"):
                functional.add(start)
            rows += 1
    if not rows:
        fail(f"{path} holds no setup slack")
    return worst, functional


def literal(name):
    return f"``{name}``"


def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="reStructuredText tables from the flow's clone list")
    parser.add_argument("list", help="3_4_clones.tsv from the flow's reports folder")
    parser.add_argument("--routed", help="sign-off timing facts (sta.tsv) of the main mode at the slow corner")
    parser.add_argument("-o", "--output", help="file to write, else stdout")
    arguments = parser.parse_args()

    registers, copies, summary = read_list(arguments.list)
    routed, functional = read_routed(arguments.routed) if arguments.routed else (None, None)
    lines = [f".. generated by scripts/clone_list.py from {os.path.basename(arguments.list)}", ""]

    chosen = [row for row in registers if row["note"] in ("cloned", "loads together")]
    if summary["cloned"]:
        lines.append(f"{summary['cloned']} of {summary['candidates']} registers with a fanout of "
                     f"{summary['min_fanout']} or more were cloned into {summary['copies']} new copies, and "
                     f"{summary['removed']} buffers were removed with their trees.")
    else:
        lines.append(f"None of the {summary['candidates']} registers with a fanout of {summary['min_fanout']} "
                     f"or more has a worst load slack that its buffer tree sets, so none was cloned. The "
                     f"closest candidates follow.")
        chosen = registers[:CLOSEST]
    lines += ["", "The cloning stage runs on the globally placed design, ahead of the resizer step's repair_design. "
                  + ("Every figure but the routed slack" if routed is not None and copies else "Every figure")
                  + " is read in that stage at the slow corner, with ideal clocks and placement parasitics at the "
                  "sign-off corner wire models. The register figures are read before any register is split. Slack "
                  "is the worst setup slack of the paths that start at the register, and Tree is the delay from its "
                  "output through its buffers to the first other cell on that path."]
    lines.append("")
    lines.append(table(
        ["Register", "Fanout", "Buffers", "Tree (ns)", "Slack (ns)", "Copies", "Result"],
        [[literal(row["register"]), int(row["fanout"]), int(row["buffers"]), f"{row['tree_ns']:.3f}",
          f"{row['slack_ns']:.3f}", sum(copy["register"] == row["register"] for copy in copies) or 1,
          RESULTS[row["note"]]]
         for row in chosen]))

    if copies:
        heads = ["Copy", "Fanout", "Tree (ns)", "Slack (ns)", "Input slack (ns)", "x, y (um)"]
        if routed is not None:
            heads.append("Routed endpoint slack (ns)")
        rows = []
        for row in copies:
            cells = [literal(row["copy"]), int(row["fanout"]), f"{row['tree_ns']:.3f}", f"{row['slack_ns']:.3f}",
                     f"{row['input_slack_ns']:.3f}", f"{row['x_um']:.0f}, {row['y_um']:.0f}"]
            if routed is not None:
                slack = routed.get(row["copy"])
                cells.append("--" if slack is None else f"{slack:.3f}")
            rows.append(cells)
        lines += ["", "The copy figures, the original's among them, are read at the end of the stage. By then "
                      "every register's tree has been removed and each copy's net rebuilt by repair_design, which "
                      "buffers for fanout, slew and capacitance alone. The figures come before legalization and "
                      "before the setup repair at placement. Slack and Tree are taken as for the registers, and "
                      "Input slack is the worst slack of the paths that end at the copy."]
        before = {row["register"]: row["slack_ns"] for row in registers if row["note"] == "cloned"}
        worse = []
        for row in copies:
            if row["register"] not in before:
                fail(f"copy {row['copy']} belongs to {row['register']}, which is not listed as cloned")
            if row["slack_ns"] < before[row["register"]]:
                worse.append(f"{literal(row['copy'])} ({row['slack_ns']:.3f} ns against "
                             f"{before[row['register']]:.3f} ns)")
        if worse:
            lines += ["", f"{len(worse)} of the {len(copies)} copies read worse than their register did before "
                          f"the split:", ""] + [f"- {entry}" for entry in worse]
        else:
            lines += ["", "No copy reads worse than its register did before the split."]
        lines += ["", table(heads, rows)]
        if routed is not None:
            lines += ["", "Routed endpoint slack comes from sign-off's timing of the main mode at the slow corner, "
                          "on the routed design with extracted parasitics and propagated clocks. Sign-off keeps one "
                          "worst path for each endpoint, so the figure is the worst slack of the endpoints whose "
                          "worst path starts at the copy, and ``--`` marks a copy that starts none of them. It is "
                          "not the copy's own worst path and can lie well above it."]
            scan = [literal(row["copy"]) for row in copies if row["copy"] in routed and row["copy"] not in functional]
            if scan:
                lines += ["", f"For {len(scan)} copies every such endpoint is a scan input (SCD), so their figure "
                              f"is that of a scan path:", ""] + [f"- {name}" for name in scan]

    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
