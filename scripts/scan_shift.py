#!/usr/bin/env python3
import json
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/corsica_bpm/base")
SRAM_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
EXPECTED_CHAINS = {"clk": 7, "hclk": 1}
TOKEN = re.compile(r"\\\S+|\d*'[bodhBODH][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def net_name(tokens):
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[":
        return f"{name}[{tokens[2]}]"
    return None


# flat netlist as openroad writes it: ports, wires, then one instance per statement
def read_netlist(path):
    with open(path) as file:
        tokens = [t for t in TOKEN.findall(file.read()) if not t.startswith(("//", "/*"))]
    if tokens.count("module") != 1:
        fail(f"{path} holds {tokens.count('module')} modules, a flat netlist is needed")
    ports = {}
    instances = []
    statement = []
    for token in tokens:
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head in ("input", "output") and "(" not in statement:
            direction = head
            width = None
            if statement[1] == "[":
                width = (int(statement[2]), int(statement[4]))
                names = statement[6:-1]
            else:
                names = statement[1:-1]
            for name in names:
                if name == ",":
                    continue
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
        elif head == "assign" and "=" in statement:
            equal = statement.index("=")
            target = net_name(statement[1:equal])
            instances.append(("assign", f"assign {target}", {"A": net_name(statement[equal + 1:-1]), "X": target}))
        elif len(statement) > 3 and statement[2] == "(" and statement[3] == ".":
            connections = {}
            index = 3
            while statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if statement[index] == "(":
                        depth += 1
                    if statement[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                expression = statement[start:index]
                if expression:
                    connections[pin] = net_name(expression)
                index += 1
                if statement[index] == ",":
                    index += 1
            instances.append((head, net_name(statement[1:2]), connections))
        statement = []
    return ports, instances


def main():
    started = time.time()
    netlist = sys.argv[1] if len(sys.argv) > 1 else f"{RESULTS}/6_final.v"
    work = os.path.join(os.environ.get("CHECKS_DIR", os.path.join(ROOT, "build/checks")), "scan_shift")
    if not os.path.isfile(netlist) or not os.access(netlist, os.R_OK):
        fail(f"cannot read netlist {netlist}")
    os.makedirs(work, exist_ok=True)

    # cells: pin directions, buffers, inverters, clock gates and scan flops
    with open(cell_models.DEFAULT_LIBERTY) as file:
        library = cell_models.parse(file.read()).children("library")[0]
    outputs = {}
    passing = {}
    gates = set()
    scan_flops = set()
    flops = set()
    for cell in library.children("cell"):
        name = cell.args[0]
        pins = {pin.args[0]: pin.attributes for pin in cell.children("pin")}
        outputs[name] = {pin for pin, attributes in pins.items() if attributes.get("direction") == "output"}
        inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
        if len(inputs) == 1 and len(outputs[name]) == 1:
            function = pins[next(iter(outputs[name]))].get("function", "").replace(" ", "")
            if function in (inputs[0], f"!({inputs[0]})", f"!{inputs[0]}"):
                passing[name] = (inputs[0], next(iter(outputs[name])), function.startswith("!"))
        if cell.attributes.get("clock_gating_integrated_cell"):
            gates.add(name)
        if cell.children("ff"):
            flops.add(name)
            if "SCD" in pins and "SCE" in pins:
                scan_flops.add(name)

    outputs["assign"] = {"X"}
    passing["assign"] = ("A", "X", False)
    ports, instances = read_netlist(netlist)
    if "scan_in[0]" not in ports or "scan_out[0]" not in ports:
        fail(f"{netlist} has no scan ports")
    if not any(cell in scan_flops for cell, _, _ in instances):
        fail(f"{netlist} has no scan flip-flops")
    loads = {}
    driver = {}
    by_name = {}
    for cell, name, connections in instances:
        by_name[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # next stage of a chain: scan inputs and scan_out ports reached through buffers and inverters
    def reached(net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                cell, connections = by_name[name]
                if cell in scan_flops and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell in passing and pin == passing[cell][0]:
                    pending.append((connections[passing[cell][1]], inverted ^ passing[cell][2]))
        return found

    # clock root of a flop through the tree's buffers, inverters and clock gates
    roots = {}

    def clock_root(net):
        path = []
        while net not in roots:
            path.append(net)
            if net in ports:
                roots[net] = net
                break
            if net not in driver or len(path) > 200:
                roots[net] = None
                break
            name, _ = driver[net]
            cell, connections = by_name[name]
            if cell in passing:
                net = connections[passing[cell][0]]
            elif cell in gates:
                net = connections["CLK"]
            else:
                roots[net] = None
                break
        for step in path:
            roots[step] = roots[net]
        return roots[net]

    # chains from scan_in[i] to scan_out[j]
    chains = []
    stitched = set()
    index = 0
    while f"scan_in[{index}]" in ports:
        members = []
        clocks = set()
        inverted = False
        net = f"scan_in[{index}]"
        while True:
            found = reached(net)
            if len(found) != 1:
                place = f"after flop {len(members)} ({members[-1]})" if members else "at its input"
                fail(f"chain {index} {place} reaches {len(found)} scan inputs or scan_out ports, not one"
                     f"{': ' + ', '.join(item[1] for item in found[:4]) if found else ''}")
            kind, name, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                break
            if name in stitched:
                fail(f"chain {index} runs into {name} twice")
            stitched.add(name)
            members.append(name)
            connections = by_name[name][1]
            clocks.add(clock_root(connections.get("CLK")))
            net = connections.get("Q")
        chains.append({"index": index, "out": name, "length": len(members), "inverted": inverted,
                       "clocks": clocks})
        index += 1

    for chain in chains:
        print(f"chain {chain['index']}: scan_in[{chain['index']}] -> {chain['length']} flops -> {chain['out']}"
              f"{' inverted' if chain['inverted'] else ''}, clock {', '.join(sorted(map(str, chain['clocks'])))}")
    problems = []
    for chain in chains:
        if len(chain["clocks"]) != 1 or None in chain["clocks"]:
            problems.append(f"chain {chain['index']} has clocks {sorted(map(str, chain['clocks']))}")
        if chain["out"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['index']} ends at {chain['out']}")
        if chain["length"] == 0:
            problems.append(f"chain {chain['index']} is empty")
    counts = {}
    for chain in chains:
        clock = next(iter(chain["clocks"]))
        counts[clock] = counts.get(clock, 0) + 1
    if counts != EXPECTED_CHAINS:
        problems.append(f"chains per clock {counts}, expected {EXPECTED_CHAINS}")
    unstitched = [name for cell, name, _ in instances if cell in scan_flops and name not in stitched]
    plain = [name for cell, name, _ in instances if cell in flops and cell not in scan_flops]
    print(f"{len(stitched)} scan flip-flops in chains, {len(unstitched)} outside, {len(plain)} flip-flops without scan")
    if unstitched:
        problems.append(f"{len(unstitched)} scan flip-flops in no chain, such as {unstitched[0]}")
    if problems:
        fail("; ".join(problems))

    # shift pattern per chain: a walking one through the whole chain, then random bits
    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest
    generator = random.Random(20240601)
    patterns = []
    for chain in chains:
        bits = [1] + [0] * (chain["length"] - 1)
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        patterns.append(bits)
    stimulus = os.path.join(work, "stimulus.hex")
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            file.write(f"{sum(patterns[c][cycle] << c for c in range(len(chains))):02x}\n")

    # simulation
    models = os.path.join(work, "cells.v")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), models],
                   check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(ROOT, os.environ.get("DESIGN_JSON", "design.json"))) as file:
        macros = json.load(file)["macros"]
    sram = [f"{SRAM_VERILOG}/{macro}.v" for macro in macros]
    sram += [f"{SRAM_VERILOG}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             f"{SRAM_VERILOG}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    binary = os.path.join(work, "scan_shift.vvp")
    bench = os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv")
    compile_run = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary,
                                  bench, models, netlist] + sram, capture_output=True, text=True)
    if compile_run.returncode:
        print("\n".join((compile_run.stdout + compile_run.stderr).splitlines()[:20]))
        fail("iverilog could not build the netlist")
    run = subprocess.run(["vvp", "-n", binary, f"+stimulus={stimulus}", f"+cycles={cycles}"],
                         capture_output=True, text=True)
    with open(os.path.join(work, "scan_shift.log"), "w") as file:
        file.write(run.stdout + run.stderr)
    observed = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("out ")]
    if run.returncode or len(observed) != cycles or "done" not in run.stdout:
        fail(f"simulation ended after {len(observed)} of {cycles} cycles")

    # scan_out before edge k carries the bit shifted in before edge k - length
    for chain, bits in zip(chains, patterns):
        position = 7 - chain["index"]
        misses = []
        for cycle in range(chain["length"], cycles):
            expected = str(bits[cycle - chain["length"]] ^ chain["inverted"])
            if observed[cycle][position] != expected:
                misses.append(cycle)
        if misses:
            first = misses[0]
            problems.append(f"chain {chain['index']} ({chain['length']} flops): {len(misses)} wrong bits, "
                            f"first at cycle {first}, seen {observed[first][position]}, "
                            f"expected {bits[first - chain['length']] ^ chain['inverted']}")
        else:
            print(f"chain {chain['index']}: walking one and {cycles - 2 * chain['length']} random bits "
                  f"arrive after exactly {chain['length']} shift clocks")
    if problems:
        fail("; ".join(problems))
    print(f"PASS scan_shift: {len(chains)} chains, lengths {', '.join(str(c['length']) for c in chains)}, "
          f"{cycles} shift cycles, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
