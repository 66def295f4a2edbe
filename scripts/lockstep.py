#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys

PREFIX = "reference_"

# state of the kit's functional SRAM models, by macro family
SRAM_STATE = {
    "RM_IHPSG13_1P_": ("i_SRAM_1P_behavioral_bm_bist", ["memory"], ["dr_r"]),
    "RM_IHPSG13_2P_": ("i_SRAM_2P_behavioral_bm_bist", ["mem_arr"], ["dr_a_r", "dr_b_r"]),
}

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}


def fail(message):
    print(f"FAIL lockstep: {message}")
    sys.exit(1)


def load_design(root, path):
    try:
        with open(os.path.join(root, path)) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("top", "files", "macros", "bench"):
        if key not in design:
            fail(f"{path} has no \"{key}\"")
    return design


def resolve(root, paths, what):
    resolved = [os.path.join(root, path) for path in paths]
    for path in resolved:
        if not os.path.exists(path):
            fail(f"{what} {path} does not exist")
    return resolved


def write_list(path, items):
    with open(path, "w") as handle:
        handle.writelines(f"{item}\n" for item in items)


def rename_modules(text, modules):
    names = "|".join(sorted(modules, key=len, reverse=True))
    text = re.sub(rf"\b(module\s+)({names})\b", rf"\g<1>{PREFIX}\g<2>", text)
    text = re.sub(rf"\b(endmodule\s*:\s*)({names})\b", rf"\g<1>{PREFIX}\g<2>", text)
    instance = rf"(?m)^(\s*)({names})(?=\s*(?:#|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\())"
    return re.sub(instance, rf"\g<1>{PREFIX}\g<2>", text)


def prepare(args):
    reference = load_design(args.root, args.reference)
    gated = load_design(args.root, args.gated)
    reference_files = resolve(args.root, reference["files"], "release 1.1 source")
    gated_files = resolve(args.root, gated["files"], "release 1.2 source")
    bench = gated["bench"]
    bench_files = resolve(args.root, bench["files"], "bench source")
    data = resolve(args.root, bench.get("data", []), "case folder")
    if len(data) != 1:
        fail(f"{args.gated} must name exactly one case folder, not {len(data)}")
    if sorted(reference["macros"]) != sorted(gated["macros"]):
        fail("the two releases use different SRAM macros")

    # release 1.1 under prefixed module names, so both trees fit in one model
    texts = {}
    for path in reference_files:
        with open(path) as handle:
            texts[path] = handle.read()
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"\bmodule\s+([A-Za-z_]\w*)", text))
    if reference["top"] not in modules:
        fail(f"release 1.1's top {reference['top']} is not in its sources")
    folder = os.path.join(args.work, "reference")
    os.makedirs(folder, exist_ok=True)
    renamed = []
    for path, text in texts.items():
        target = os.path.join(folder, os.path.basename(path))
        if target in renamed:
            fail(f"two release 1.1 sources are named {os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(rename_modules(text, modules))
        renamed.append(target)

    write_list(os.path.join(args.work, "reference.f"), renamed)
    write_list(os.path.join(args.work, "gated.f"), gated_files)
    write_list(os.path.join(args.work, "bench.f"), bench_files)
    write_list(os.path.join(args.work, "include.f"),
               resolve(args.root, reference.get("inc", []) + gated.get("inc", []) + bench.get("inc", []),
                       "include folder"))
    write_list(os.path.join(args.work, "macros.f"), reference["macros"])
    write_list(os.path.join(args.work, "runs.f"), bench.get("plusargs", []))
    clocks = [clock["port"] for clock in reference.get("clocks", [])]
    if not clocks:
        fail(f"{args.reference} names no clock")
    settings = {
        "clocks": " ".join(clocks),
        "reference_top": PREFIX + reference["top"],
        "gated_top": gated["top"],
        "bench_top": bench["top"],
        "cases": data[0],
    }
    write_list(os.path.join(args.work, "settings.f"),
               [f"{key}={shlex.quote(value)}" for key, value in settings.items()])


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    return names


def declaration(net, name):
    width = len(net["bits"])
    low = net.get("offset", 0)
    high = low + width - 1
    span = f"[{low}:{high}]" if net.get("upto") else f"[{high}:{low}]"
    return f"logic {span} {name}"


def checker(args):
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    top = netlist["modules"].get(args.reference_top)
    if top is None:
        fail(f"{args.reference_top} is not in {args.netlist}")
    others = [name for name, module in netlist["modules"].items()
              if name != args.reference_top and not module.get("attributes", {}).get("blackbox")]
    if others:
        fail(f"the netlist of release 1.1 is not flat: {', '.join(sorted(others))}")

    # every flip-flop's output, grouped by the variable that holds it
    names = bit_names(top)
    registers = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        for bit in cell["connections"]["Q"]:
            candidates = names.get(bit)
            if not candidates:
                fail(f"flip-flop {cell_name} drives a bit without a name")
            name = sorted(candidates, key=lambda text: (-text.count("."), text))[0]
            registers.setdefault(name, set()).add(bit)
    unknown = sorted({cell["type"] for cell in top["cells"].values()
                      if cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"]
                                                           or cell["type"].startswith("$mem"))}
                     - FLOP_TYPES)
    if unknown:
        fail(f"storage cells of unhandled types: {', '.join(unknown)}")
    if not registers:
        fail("no registers found in release 1.1")

    macros = []
    for cell_name, cell in sorted(top["cells"].items()):
        if cell["type"] in args.macro:
            family = [state for prefix, state in SRAM_STATE.items() if cell["type"].startswith(prefix)]
            if not family:
                fail(f"no model state known for SRAM macro {cell['type']}")
            macros.append((cell_name, family[0]))
    if len(macros) == 0:
        fail("no SRAM macros found in release 1.1")

    ports = top["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    if not outputs or any(port["direction"] not in ("input", "output") for port in ports.values()):
        fail("release 1.1's top must have only inputs and outputs")

    bits = sum(len(top["netnames"][name]["bits"]) for name in registers)
    write_list(args.registers, [f"{name} {len(top['netnames'][name]['bits'])}" for name in sorted(registers)])

    gated = args.gated_top
    lines = [
        f"// generated by scripts/lockstep.py from release 1.1's RTL",
        "`timescale 1ns/1ps",
        "",
        "`define LOCKSTEP_REGISTER(name, width) \\",
        f"  if ({gated}.name != reference.name) begin \\",
        "    logic [width-1:0] reference_value, gated_value; \\",
        "    reference_value = {>>{reference.name}}; \\",
        f"    gated_value = {{>>{{{gated}.name}}}}; \\",
        "    difference(`\"name`\", $sformatf(\"'h%h\", reference_value), $sformatf(\"'h%h\", gated_value)); \\",
        "  end",
        "",
        "`define LOCKSTEP_PORT(name) \\",
        "  if (name !== reference_``name) \\",
        "    difference(`\"port name`\", $sformatf(\"'h%h\", reference_``name), $sformatf(\"'h%h\", name));",
        "",
        "`define LOCKSTEP_MEMORY(name) \\",
        f"  if ({gated}.name != reference.name) \\",
        "    for (int address = 0; address < $size(reference.name); address++) \\",
        f"      if ({gated}.name[address] != reference.name[address]) begin \\",
        "        difference($sformatf(\"%s[%0d]\", `\"name`\", address), \\",
        "                   $sformatf(\"'h%h\", reference.name[address]), \\",
        f"                   $sformatf(\"'h%h\", {gated}.name[address])); \\",
        "        break; \\",
        "      end",
        "",
        "module lockstep_check (",
    ]
    lines.append(",\n".join(f"  input {declaration(ports[name], name)}" for name in ports))
    lines += [");", ""]
    for name in outputs:
        lines.append(f"  {declaration(ports[name], 'reference_' + name)};")
    lines += ["", f"  {args.reference_top} reference ("]
    connections = [f"    .{name}({name})" for name in inputs] + [f"    .{name}(reference_{name})" for name in outputs]
    lines += [",\n".join(connections), "  );", ""]

    # verilator draws every power-up value from a hash of the variable's scope and name, so the
    # unreset flops of the two copies (SRAM pins, bus payload) would differ until their first
    # load. Release 1.1's flops and SRAM model state take release 1.2's values at time 0
    # instead, and every register is compared from the first edge on.
    lines += ["  // equal power-up state", "  initial begin"]
    for name in sorted(registers):
        lines.append(f"    reference.{name} = {gated}.{name};")
    for cell_name, (instance, memories, latches) in macros:
        for state in memories + latches:
            path = f"{cell_name}.{instance}.{state}"
            lines.append(f"    reference.{path} = {gated}.{path};")
    lines += ["  end", ""]

    lines += [
        "  int differences = 0;",
        "  string first_name, first_reference, first_gated, others;",
        "",
        "  task automatic difference(input string name, input string reference_value, input string gated_value);",
        "    if (differences == 0) begin",
        "      first_name = name;",
        "      first_reference = reference_value;",
        "      first_gated = gated_value;",
        "    end else if (differences <= 8) begin",
        "      if (differences > 1)",
        "        others = {others, \", \"};",
        "      others = {others, name};",
        "    end else if (differences == 9) begin",
        "      others = {others, \", ...\"};",
        "    end",
        "    differences++;",
        "  endtask",
        "",
        "  task automatic compare(input string clock, input longint cycle);",
    ]
    for name in sorted(registers):
        lines.append(f"    `LOCKSTEP_REGISTER({name}, {len(top['netnames'][name]['bits'])})")
    for cell_name, (instance, memories, latches) in macros:
        for state in latches:
            lines.append(f"    `LOCKSTEP_REGISTER({cell_name}.{instance}.{state}, "
                         f"$bits(reference.{cell_name}.{instance}.{state}))")
        for state in memories:
            lines.append(f"    `LOCKSTEP_MEMORY({cell_name}.{instance}.{state})")
    for name in outputs:
        lines.append(f"    `LOCKSTEP_PORT({name})")
    lines += [
        "    if (differences > 0) begin",
        "      $display(\"FAIL lockstep: %s differs in %s cycle %0d at %0.3f ns: release 1.1 %s, release 1.2 %s\",",
        "               first_name, clock, cycle, $realtime, first_reference, first_gated);",
        "      if (differences > 1)",
        "        $display(\"FAIL lockstep: %0d more differences in the same cycle: %s\", differences - 1, others);",
        "      $finish;",
        "    end",
        "  endtask",
        "",
        "  // gated banks load a delta cycle after the free clock's edge, and the edges of two",
        "  // clocks can coincide, so the state is sampled 1 ps after each rising edge",
    ]
    for clock in args.clock:
        if clock not in inputs:
            fail(f"clock {clock} is not an input of release 1.1")
        lines += [
            f"  longint {clock}_cycles = 0;",
            f"  always @(posedge {clock}) begin",
            f"    {clock}_cycles++;",
            "    #0.001;",
            f"    compare(\"{clock}\", {clock}_cycles);",
            "  end",
            "",
        ]
    counts = " ".join(f"{clock} %0d" for clock in args.clock)
    lines += [
        "  final",
        "    if (differences == 0)",
        f"      $display(\"LOCKSTEP cycles {counts}\", {', '.join(clock + '_cycles' for clock in args.clock)});",
        "",
        "endmodule",
        "",
        f"bind {gated} lockstep_check lockstep (",
        ",\n".join(f"  .{name}({name})" for name in ports),
        ");",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(registers)} registers ({bits} bits), {len(macros)} SRAM macros, {len(outputs)} output ports")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--root", required=True)
    step.add_argument("--reference", required=True)
    step.add_argument("--gated", required=True)
    step.add_argument("--work", required=True)

    step = commands.add_parser("checker")
    step.add_argument("--netlist", required=True)
    step.add_argument("--reference-top", required=True)
    step.add_argument("--gated-top", required=True)
    step.add_argument("--macro", action="append", default=[])
    step.add_argument("--clock", action="append", required=True)
    step.add_argument("--registers", required=True)
    step.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        checker(args)


if __name__ == "__main__":
    main()
