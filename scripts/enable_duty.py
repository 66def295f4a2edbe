#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d*'[01xXzZ]|\d[\d_]*(\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*(::[A-Za-z_]\w*)?)
  | (?P<string>"([^"\\]|\\.)*")
  | (?P<operator><<<=|>>>=|<<=|>>=|===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\*\*|'\{|[-+*/%&|^~!<>=?:;,.()\[\]{}@#'])
""", re.VERBOSE)


def fail(message):
    print(f"enable_duty: {message}", file=sys.stderr)
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"([^"\\]|\\.)*"', lambda m: m.group(0) if m.group(0).startswith('"') else blank(m), text, flags=re.S)


def tokenize(path):
    text = strip_comments(open(readable(path)).read())
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append((match.group(0), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Parser:
    """statement subset of always_ff bodies: begin/end, if/else, case, for, assignments"""

    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            fail(f"{self.path}: file ends inside an always_ff block")
        return self.tokens[self.index + offset][0]

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def take(self, expected=None):
        text, line = self.tokens[self.index]
        if expected is not None and text != expected:
            fail(f"{self.path}:{line}: expected {expected!r}, found {text!r}")
        self.index += 1
        return text

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        parts = []
        while True:
            text = self.take()
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if not depth:
                    return " ".join(parts)
            parts.append(text)

    def until(self, stops):
        depth = 0
        parts = []
        while True:
            text = self.peek()
            if depth == 0 and text in stops:
                return parts
            if text in ("(", "[", "{", "'{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            parts.append(self.take())

    def statement(self):
        line = self.line()
        text = self.peek()
        if text == "begin":
            self.take()
            if self.peek() == ":":
                self.take()
                self.take()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.take()
            if self.index < len(self.tokens) and self.peek() == ":":
                self.take()
                self.take()
            return ("block", line, body)
        if text in ("unique", "priority", "unique0"):
            self.take()
            return self.statement()
        if text == "if":
            self.take()
            condition = tidy(self.balanced("(", ")"))
            then = self.statement()
            otherwise = None
            else_line = None
            if self.index < len(self.tokens) and self.peek() == "else":
                else_line = self.line()
                self.take()
                otherwise = self.statement()
            return ("if", line, condition, then, else_line, otherwise)
        if text in ("case", "casez", "casex"):
            self.take()
            selector = tidy(self.balanced("(", ")"))
            items = []
            while self.peek() != "endcase":
                item_line = self.line()
                if self.peek() == "default":
                    self.take()
                    if self.peek() == ":":
                        self.take()
                    label = "default"
                else:
                    label = tidy(" ".join(self.until({":"})))
                    self.take(":")
                items.append((item_line, label, self.statement()))
            self.take()
            return ("case", line, selector, items)
        if text == "for":
            self.take()
            self.balanced("(", ")")
            return ("block", line, [self.statement()])
        if text == ";":
            self.take()
            return ("block", line, [])
        target = self.until({"<=", "=", ";"})
        operator = self.take()
        if operator == ";":
            fail(f"{self.path}:{line}: statement {' '.join(target)!r} is not an assignment")
        self.until({";"})
        self.take(";")
        return ("assign", line, registers(target), operator)


def tidy(text):
    text = re.sub(r"\s+", " ", text)
    text = re.sub(r"\( ", "(", text)
    text = re.sub(r" \)", ")", text)
    text = re.sub(r"([!~]) ", r"\1", text)
    text = re.sub(r" ([\[\]]) ?", r"\1", text)
    text = re.sub(r" ?([.,]) ?", lambda m: m.group(1) + (" " if m.group(1) == "," else ""), text)
    return text.strip()


def registers(target):
    names = []
    depth = 0
    previous = None
    for text in target:
        if text in ("[", "("):
            depth += 1
        elif text in ("]", ")"):
            depth -= 1
        elif depth == 0 and re.match(r"[A-Za-z_]", text) and previous not in (".",):
            names.append(text)
        previous = text
    return names


def always_blocks(path):
    tokens = tokenize(path)
    parser = Parser(path, tokens)
    blocks = []
    while parser.index < len(tokens):
        if tokens[parser.index][0] != "always_ff":
            parser.index += 1
            continue
        line = tokens[parser.index][1]
        parser.take()
        parser.take("@")
        events = parser.balanced("(", ")").replace(",", " or ").split(" or ")
        edges = [re.sub(r"^(posedge|negedge)\s+", "", tidy(event)) for event in events]
        clock = edges[0]
        resets = [re.sub(r"\[.*", "", edge) for edge in edges[1:]]
        body = parser.statement()
        end = tokens[parser.index - 1][1]
        blocks.append({"line": line, "end": end, "clock": clock, "resets": resets, "body": body})
    return blocks


def arms(node, path, reset_names, top=True):
    """yield (line, path of (condition, anchor), assignments, reset flag)"""
    kind = node[0]
    if kind == "block":
        direct = []
        for child in node[2]:
            if child[0] == "assign":
                direct.append(child)
            else:
                yield from arms(child, path, reset_names, top and len(node[2]) == 1)
        if direct:
            yield (direct[0][1], path, direct, False)
    elif kind == "assign":
        yield (node[1], path, [node], False)
    elif kind == "if":
        _, line, condition, then, else_line, otherwise = node
        is_reset = top and any(re.search(rf"\b{re.escape(name)}\b", condition) for name in reset_names)
        if is_reset:
            for arm in arms(then, path + [(condition, (line, "then"))], reset_names, False):
                yield (arm[0], arm[1], arm[2], True)
            if otherwise is not None:
                yield from arms(otherwise, path, reset_names, False)
            return
        yield from arms(then, path + [(condition, (line, "then"))], reset_names, False)
        if otherwise is not None:
            # an else-if is counted at its own if
            anchor = None if otherwise[0] == "if" else (line, "else")
            yield from arms(otherwise, path + [(f"!({condition})", anchor)], reset_names, False)
    elif kind == "case":
        _, line, selector, items = node
        for item_line, label, statement in items:
            condition = f"{selector} == {label}" if label != "default" else f"{selector}: default"
            yield from arms(statement, path + [(condition, (item_line, "case"))], reset_names, False)


def anchor_count(points, anchor, path):
    line, kind = anchor
    labels = {"then": {"if", "elsif"}, "else": {"else"}, "case": {"case"}}[kind]
    counts = {point["count"] for point in points if point["line"] == line and point["kind"] in labels}
    if len(counts) != 1:
        fail(f"{path}:{line}: expected one {kind} coverage point, found counts {sorted(counts)}")
    return counts.pop()


def read_coverage(path, files):
    points = defaultdict(list)
    with open(readable(path), errors="replace") as data:
        first = data.readline().strip()
        if first != "# SystemC::Coverage-3":
            fail(f"{path}:1: not a Verilator coverage file")
        for number, line in enumerate(data, 2):
            match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            if fields.get("f") not in files:
                continue
            lines = set()
            for span in fields.get("S", fields["l"]).split(","):
                low, _, high = span.partition("-")
                if not low.isdigit() or not (high or low).isdigit():
                    fail(f"{path}:{number}: unparsed line range {span!r}")
                lines.update(range(int(low), int(high or low) + 1))
            points[(fields["f"], fields["h"])].append({
                "line": int(fields["l"]), "kind": fields["o"], "lines": lines, "count": int(match.group(2)),
            })
    if not points:
        fail(f"{path}: no coverage points in the design's files")
    return points


def build_and_run(arguments, design, root, folder):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(kit, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(kit, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    models += [os.path.join(kit, f"{macro}.v") for macro in design.get("macros", [])]
    rtl = [os.path.join(root, name) for name in design["files"]]
    bench = [os.path.join(root, name) for name in design["bench"]["files"]]
    for path in models + rtl + bench:
        readable(path)
    includes = sorted({os.path.dirname(path) for path in rtl + bench})
    command = ["verilator", "--coverage-line", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--cc", "--main", "--exe", "--build",
               "-j", "4", "--output-split", "20000", "-CFLAGS", "-O1", "--Mdir", os.path.join(folder, "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench"]
    command += [f"-I{path}" for path in includes]
    command += [os.path.join(HERE, "enable_duty.sv")] + models + rtl + bench
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"verilator build failed, see {folder}/build.log")

    cases = os.path.join(root, design["bench"]["data"][0]) + "/"
    coverage = os.path.join(folder, "coverage.dat")
    if os.path.exists(coverage):
        os.remove(coverage)
    run = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1", f"+test={arguments.test}",
           f"+cases={cases}", f"+verilator+coverage+file+{coverage}"]
    period = [clock["period_ns"] for clock in design.get("clocks", []) if clock["port"] == "clk"]
    if period:
        run.append(f"+period_ns={period[0]}")
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(" ".join(run) + "\n")
        log.flush()
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=3600)
    text = open(os.path.join(folder, "run.log")).read()
    if result.returncode or "BENCH PASS" not in text:
        fail(f"the {arguments.test} run did not pass, see {folder}/run.log")
    return coverage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description (design.json)")
    parser.add_argument("--root", help="folder that the design's file names are relative to")
    parser.add_argument("--folder", required=True, help="build and run folder")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--coverage", help="analyse this coverage file, no build or run")
    arguments = parser.parse_args()

    design = json.load(open(readable(arguments.design)))
    root = arguments.root or os.path.dirname(os.path.dirname(os.path.abspath(arguments.design)))
    os.makedirs(arguments.folder, exist_ok=True)
    coverage = arguments.coverage or build_and_run(arguments, design, root, os.path.abspath(arguments.folder))
    rtl = [os.path.join(root, name) for name in design["files"]]
    points = read_coverage(coverage, set(rtl))

    rows = []
    for path in rtl:
        hierarchies = sorted(h for f, h in points if f == path)
        for block in always_blocks(path):
            for hierarchy in hierarchies:
                block_points = points[(path, hierarchy)]
                activations = [p["count"] for p in block_points if p["kind"] == "block" and p["line"] == block["line"]]
                if len(activations) != 1:
                    fail(f"{path}:{block['line']}: no single block coverage point for {hierarchy}")
                found = list(arms(block["body"], [], block["resets"]))
                edges = activations[0]
                for line, conditions, assignments, is_reset in found:
                    if is_reset:
                        edges = activations[0] - anchor_count(block_points, conditions[0][1], path)
                        break
                for line, conditions, assignments, is_reset in found:
                    if is_reset:
                        continue
                    anchors = [anchor for _, anchor in conditions if anchor is not None]
                    count = anchor_count(block_points, anchors[-1], path) if anchors else edges
                    names = []
                    for assignment in assignments:
                        names += [name for name in assignment[2] if name not in names]
                    rows.append({
                        "file": os.path.basename(path), "block": block["line"], "line": line, "hierarchy": hierarchy.split(".", 2)[-1],
                        "clock": block["clock"], "registers": ", ".join(names),
                        "condition": " && ".join(text for text, _ in conditions) or "loads every cycle",
                        "count": count, "edges": edges, "duty": count / edges if edges else 0.0,
                    })
    if not rows:
        fail("no register assignments found in the design's always_ff blocks")

    order = {os.path.basename(path): index for index, path in enumerate(rtl)}
    rows.sort(key=lambda row: (order[row["file"]], row["line"], row["hierarchy"]))

    headers = ["file", "line", "instance", "clock", "registers", "condition", "edges", "loads", "duty"]
    table = [[row["file"], str(row["line"]), row["hierarchy"], row["clock"], row["registers"], row["condition"],
              str(row["edges"]), str(row["count"]), f"{row['duty']:.4f}"] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in table)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print("Register load enables")
    print("=====================\n")
    print(f"Load-enable duty of every register assignment in the {arguments.test} run on the RTL, from "
          f"Verilator line coverage ({os.path.abspath(coverage)}). Edges are the clocked activations of the "
          "always_ff block, summed over the instances listed, and duty is loads over edges, so a block on a "
          "gated clock is measured per gated edge. Conditions are the path from the clocked branch, and a "
          "register assigned in several branches has a row for each.\n")
    print(rule)
    print("  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip())
    print(rule)
    for row in table:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    print(rule)

    # per register, over every branch that assigns it
    combined = defaultdict(lambda: [0.0, 0, set()])
    for row in rows:
        for name in row["registers"].split(", "):
            entry = combined[(row["file"], row["block"], row["hierarchy"], name)]
            entry[0] += row["duty"]
            entry[1] += 1
            entry[2].add(row["clock"])
    headers = ["file", "block", "instance", "register", "clock", "branches", "load duty"]
    table = []
    for (file, line, hierarchy, name), (duty, branches, clocks) in combined.items():
        shown = f"{min(duty, 1.0):.4f}" + (" (capped)" if duty > 1.0 + 1e-9 else "")
        table.append([file, str(line), hierarchy, name, ", ".join(sorted(clocks)), str(branches), shown])
    widths = [max(len(headers[i]), *(len(row[i]) for row in table)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print("\nRegister load duty")
    print("------------------\n")
    print("Duty of each register summed over the branches of one always_ff block that assign it. Branches of one if-else chain or "
          "case exclude each other, so the sum is exact there. Branches of separate statements can overlap, "
          "and a sum above 1 is shown as 1 and marked.\n")
    print(rule)
    print("  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip())
    print(rule)
    for row in table:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
