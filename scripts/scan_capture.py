#!/usr/bin/env python3
# ============================================================================
# scan_capture.py  Scan capture of a netlist against the RTL next state
# ============================================================================

import argparse
import glob
import json
import os
import random
import re
import shlex
import sys

# The shift check's netlist reader is imported, and no byte code is left
# beside it in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (CHAINS, CLOCK_GATE, LOCKUP_LATCH, REPEATER, SCAN_FLOP, CheckError, canonical,  # noqa: E402
                        defined_modules, kit_models, loads_by_net, read_chains, read_netlist, run)

MACRO = re.compile(r"^fake(ram|regfile)")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
DATA_PORTS = (("smp_valid", 1), ("smp_first", 1), ("smp_i", 12), ("smp_q", 12), ("ring_in", 48), ("sync_in", 1))
HELD_PORTS = (("core_rst_n", 1), ("ring_rst_n", 1), ("scan_in", 8))
FLIP_FLOP_CELLS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr")


def say(message):
    print(f"scan_capture: {message}", flush=True)


# ----------------------------------------------------------------------------
# Chains with the inversions between their elements
# ----------------------------------------------------------------------------

def next_hop(net, instances, loads, aliases, scan_out):
    """Elements reached from a net through repeaters, and the inversions to scan_out if it is reached."""
    found = []
    to_out = None
    pending = [(canonical(net, aliases), 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == canonical(scan_out, aliases):
            to_out = inversions
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if (SCAN_FLOP.match(master) and pin == "SI") or (LOCKUP_LATCH.match(master) and pin == "D"):
                found.append((name, inversions))
            elif REPEATER.match(master) and pin == "A" and "Y" in pins:
                step = 1 if master.startswith("INV") else 0
                pending.append((canonical(pins["Y"], aliases), inversions + step))
    return found, to_out


def trace(chain, instances, loads, aliases):
    """Elements of one chain from scan_in to scan_out, each with the inversions on the wire before it."""
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    hops = []
    seen = set()
    while True:
        found, to_out = next_hop(net, instances, loads, aliases, scan_out)
        if to_out is not None and not found:
            return hops, to_out
        if len(found) != 1:
            where = hops[-1][0] if hops else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain}: after {where} the path reaches {len(found)} elements")
        name, inversions = found[0]
        if name in seen:
            raise CheckError(f"chain {chain}: loop at {name}")
        seen.add(name)
        master, pins = instances[name]
        hops.append((name, inversions, bool(SCAN_FLOP.match(master))))
        net = pins.get("QN" if SCAN_FLOP.match(master) else "Q", "")
        if not net:
            raise CheckError(f"chain {chain}: {name} drives no net")


def ungated(name, instances, loads, aliases):
    """Whether an element's clock comes from a port through repeaters alone."""
    net = canonical(instances[name][1].get("CLK", ""), aliases)
    for _ in range(64):
        if net in ("core_clk", "ring_clk"):
            return True
        drivers = [driver for driver, pin in loads.get(net, []) if pin == "Y" and REPEATER.match(instances[driver][0])]
        if len(drivers) != 1:
            return False
        net = canonical(instances[drivers[0]][1].get("A", ""), aliases)
    return False


def polarities(hops, to_out):
    """Load and unload polarity of every position, and the flops before and after it.

    A scan flop has an inverting output alone, so a bit inverts at every flop
    it passes as well as at every inverter on the wire.
    """
    total_flops = sum(1 for _, _, is_flop in hops if is_flop)
    result = []
    inversions = 0
    flops_before = 0
    for index, (_, wire, is_flop) in enumerate(hops):
        inversions += wire
        flops_after = total_flops - flops_before - (1 if is_flop else 0)
        wire_after = sum(hop[1] for hop in hops[index + 1:]) + to_out
        load = (inversions + flops_before) % 2
        unload = (1 + wire_after + flops_after) % 2
        result.append({"load": load, "unload": unload, "before": flops_before, "after": flops_after})
        if is_flop:
            flops_before += 1
    return result


# ----------------------------------------------------------------------------
# RTL registers
# ----------------------------------------------------------------------------

def rtl_registers(files, out_dir, macros, timeout):
    """Register variables of the elaborated RTL with their bit counts, by Yosys.

    Memory arrays, read registers and clock gate latches inside the macro
    and cell models are left out, because they are not registers of the
    design.
    """
    rtl_json = os.path.join(out_dir, "rtl.json")
    script = f"read_slang --top rsse {' '.join(files)}; proc; flatten; write_json {rtl_json}"
    code = run(["timeout", str(timeout), "yosys", "-q", "-p", script], os.path.join(out_dir, "rtl_registers.log"),
               timeout + 10)
    if code != 0 or not os.path.isfile(rtl_json):
        raise CheckError(f"Yosys could not elaborate the RTL (exit {code}), log {out_dir}/rtl_registers.log")
    with open(rtl_json) as handle:
        module = json.load(handle)["modules"]["rsse"]

    names_by_bit = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names_by_bit.setdefault(bit, []).append(name)
    counts = {}
    for cell in module["cells"].values():
        if cell["type"] not in FLIP_FLOP_CELLS:
            continue
        for bit in cell["connections"]["Q"]:
            names = names_by_bit.get(bit, [])
            if len(names) != 1:
                raise CheckError(f"a register bit of the RTL has {len(names)} names: {', '.join(names) or 'none'}")
            counts[names[0]] = counts.get(names[0], 0) + 1
    for name, memory in module.get("memories", {}).items():
        if not name.startswith("$"):
            counts[name.lstrip("\\")] = memory["width"] * memory["size"]
    inside_models = tuple(f"{macro}." for macro in macros)
    return {name: count for name, count in counts.items() if not name.startswith(inside_models)}


def read_spare_flops(path):
    """Tied value of each spare flop in the scan step's creation list."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 8 or words[6] not in ("core_clk", "ring_clk", "-") or words[7] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if words[6] != "-":
                spares[words[1].replace("\\", "")] = int(words[7])
    return spares


def read_register_lines(path):
    """RTL register of each spare flop that an ECO uses, from the ECO's connection list."""
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "register":
                continue
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            registers[words[1].replace("\\", "")] = words[2]
    if not registers:
        raise CheckError(f"{path} has no register line")
    return registers


def read_consumed_flops(path):
    """Spare flops that the ECO's list of consumed spares names."""
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "consumed":
                continue
            if len(words) < 6:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if words[4] in ("core_clk", "ring_clk"):
                flops.append(words[2])
    return flops


def model_ports(models_dir, master):
    """Names of the array and of the read register in a memory model."""
    path = os.path.join(models_dir, f"{master}.sv")
    with open(path) as handle:
        text = handle.read()
    output = re.findall(r"output\s+logic\s*\[(\d+):0\]\s*(\w+)", text)
    array = re.findall(r"^\s*logic\s*\[(\d+):0\]\s*(\w+)\s*\[(\d+)\]\s*;", text, re.M)
    if len(output) != 1 or len(array) != 1:
        raise CheckError(f"{path}: expected one output and one array, found {len(output)} and {len(array)}")
    return {"array": array[0][1], "words": int(array[0][2]), "width": int(array[0][0]) + 1,
            "output": output[0][1], "output_width": int(output[0][0]) + 1}


def clock_arrivals(path):
    """Mean insertion delay of the registers of each clock, from a clock tree report."""
    delays = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 8 and words[2] == "register" and words[0] in ("core_clk", "ring_clk"):
                delays[words[0]] = float(words[6])
    missing = [clock for clock in ("core_clk", "ring_clk") if clock not in delays]
    if missing:
        raise CheckError(f"{path} gives no register insertion delay of {' or '.join(missing)}")
    return delays


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------

def prepare(options):
    for path in (options.netlist, options.chains, options.spares, options.design, options.testbench, options.harness,
                 options.clock_gate, options.sdf or options.clock_report):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    os.makedirs(options.out, exist_ok=True)

    if options.sdf:
        delays = {"core_clk": 0.0, "ring_clk": 0.0}
        say(f"cell and wire delays from {options.sdf}, {options.sdf_corner.lower()} values")
    else:
        delays = clock_arrivals(options.clock_report)
        say(f"shift clock arrivals from {options.clock_report}: core_clk {delays['core_clk']:.1f} ps, "
            f"ring_clk {delays['ring_clk']:.1f} ps")
    chains = read_chains(options.chains)
    say(f"read chain file {options.chains}")

    # Spare flops against the chain file, ahead of the netlist, so that a
    # spare left out of the stitch is named as such and not as a length
    # difference of its chain
    spares = read_spare_flops(options.spares)
    chained = {name for elements in chains.values() for name, _ in elements}
    off_chain = sorted(set(spares) - chained)
    if off_chain:
        raise CheckError(f"{len(off_chain)} spare flops of {options.spares} are in no chain, first {off_chain[0]}")
    say(f"{len(spares)} spare flops of {options.spares} in the chains")

    # Spare flops that an ECO made into RTL registers capture their RTL next
    # state, and the others their tied value.
    mapped = read_register_lines(options.registers) if options.registers else {}
    strangers = sorted(set(mapped) - set(spares))
    if strangers:
        raise CheckError(f"{strangers[0]} of {options.registers} is not a spare flop of {options.spares}")
    if options.consumed:
        consumed = read_consumed_flops(options.consumed)
        unnamed = sorted(set(consumed) - set(mapped))
        if unnamed:
            raise CheckError(f"spare flop {unnamed[0]} is consumed in {options.consumed} and has no register line"
                             + (f" in {options.registers}" if options.registers else ""))
        unused = sorted(set(mapped) - set(consumed))
        if unused:
            raise CheckError(f"spare flop {unused[0]} has a register line in {options.registers} and is not "
                             f"consumed in {options.consumed}")
    for name, register in sorted(mapped.items()):
        del spares[name]
        say(f"spare flop {name} holds the RTL register {register}")

    instances, aliases = read_netlist(options.netlist)
    say(f"read netlist {options.netlist}, {len(instances)} instances")
    loads = loads_by_net(instances, aliases)

    # Chain order from the chain file, inversions from the netlist
    layout = {}
    for chain in range(CHAINS):
        hops, to_out = trace(chain, instances, loads, aliases)
        listed = chains[chain]
        if len(hops) != len(listed):
            raise CheckError(f"chain {chain}: {len(hops)} elements in the netlist, {len(listed)} in the chain file")
        for index, ((name, _), hop) in enumerate(zip(listed, hops)):
            if name not in instances:
                raise CheckError(f"chain {chain}: {name} is not in the netlist")
            if bool(SCAN_FLOP.match(instances[name][0])) != hop[2]:
                raise CheckError(f"chain {chain}: element {index} is a flop in one of the netlist and the chain "
                                 f"file and a latch in the other")
        layout[chain] = [dict(name=name, clock=clock, flop=hop[2], **polarity)
                         for (name, clock), hop, polarity in zip(listed, hops, polarities(hops, to_out))]
    longest = max(sum(1 for element in elements if element["flop"]) for elements in layout.values())
    say(f"traced {CHAINS} chains, longest {longest} flops")

    # Macros of the netlist and their models
    macros = {}
    for name, (master, _) in sorted(instances.items()):
        if MACRO.match(master):
            macros[name] = dict(master=master, **model_ports(options.models, master))
    with open(options.design) as handle:
        design = json.load(handle)
    model_files = sorted(glob.glob(os.path.join(options.models, "*.sv")))
    registers = rtl_registers(design["files"] + model_files, options.out, list(macros), options.timeout)
    say(f"RTL has {len(registers)} register variables, {sum(registers.values())} bits")

    # RTL model and its bit names
    binary = build_rtl(design["files"] + model_files, options)
    variables_path = os.path.join(options.out, "rtl_variables.txt")
    with open(variables_path, "w") as handle:
        handle.write("\n".join(sorted(registers)) + "\n")
    bits_path = os.path.join(options.out, "rtl_bits.txt")
    code = run(["timeout", str(options.timeout), binary, "list", variables_path, bits_path],
               os.path.join(options.out, "rtl_list.log"), options.timeout + 10)
    if code != 0:
        raise CheckError(f"the RTL model could not list its registers (exit {code}), log {options.out}/rtl_list.log")
    rtl_bits = {}
    unresolved = []
    with open(bits_path) as handle:
        for line in handle:
            words = line.split(maxsplit=2)
            if words[0] == "bit":
                rtl_bits[words[2].strip()] = words[1]
            else:
                unresolved.append(f"{words[1]}: {words[2].strip()}")
    if unresolved:
        raise CheckError(f"{len(unresolved)} RTL register variables not found in the RTL model, first {unresolved[0]}")
    listed = {}
    for name in rtl_bits.values():
        listed[name] = listed.get(name, 0) + 1
    differing = [name for name in registers if listed.get(name) != registers[name]]
    if differing:
        raise CheckError(f"{len(differing)} register variables differ in size between the elaboration and the RTL "
                         f"model, first {differing[0]} ({registers[differing[0]]} and {listed.get(differing[0])} bits)")

    # Netlist elements against RTL register bits
    placed = {}
    unplaced = []
    for chain, elements in layout.items():
        for position, element in enumerate(elements):
            name = element["name"]
            if not element["flop"]:
                unplaced.append((name, chain, "lockup latch of the scan path, no register of the RTL"))
                continue
            if name in spares:
                continue
            register = mapped.get(name) or FLOP_SUFFIX.sub("", name)
            if register not in rtl_bits:
                unplaced.append((name, chain, f"no RTL register bit named {register}"))
                continue
            if register in placed:
                unplaced.append((name, chain, f"{register} is already placed on another flop"))
                continue
            placed[register] = (chain, position)
    removed = sorted(set(rtl_bits) - set(placed))
    say(f"{len(placed)} flops placed on RTL registers, {len(spares)} spare flops, {len(unplaced)} chain elements "
        f"not placed, {len(removed)} RTL register bits without a flop")

    # Patterns
    patterns = options.patterns
    every_register = sorted(set(rtl_bits))
    state = []
    for pattern in range(patterns + 1):
        draw = random.Random(f"{options.seed}:{pattern}:state")
        state.append({name: draw.getrandbits(1) for name in every_register})
    spare_state = []
    for pattern in range(patterns + 1):
        draw = random.Random(f"{options.seed}:{pattern}:spares")
        spare_state.append({name: draw.getrandbits(1) for name in sorted(spares)})
    ports = []
    for pattern in range(patterns):
        draw = random.Random(f"{options.seed}:{pattern}:ports")
        values = {name: draw.getrandbits(width) for name, width in DATA_PORTS}
        values.update(core_rst_n=1, ring_rst_n=1, scan_in=0)
        ports.append(values)

    # Scan-in streams: one block of the longest chain's length a pattern, and
    # a last block that shifts through without a capture.
    streams = []
    for pattern in range(patterns + 1):
        stream = [[0] * CHAINS for _ in range(longest)]
        for chain, elements in layout.items():
            for element in elements:
                if not element["flop"]:
                    continue
                register = mapped.get(element["name"]) or FLOP_SUFFIX.sub("", element["name"])
                if element["name"] in spares:
                    value = spare_state[pattern][element["name"]]
                else:
                    value = state[pattern].get(register, 0)
                stream[longest - 1 - element["before"]][chain] = value ^ element["load"]
        streams.append(stream)
    with open(os.path.join(options.out, "load.txt"), "w") as handle:
        for stream in streams:
            for bits in stream:
                handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

    # Memory contents and read registers, the same for both sides
    for pattern in range(patterns):
        draw = random.Random(f"{options.seed}:{pattern}:memories")
        with open(os.path.join(options.out, f"outputs_{pattern}.hex"), "w") as outputs:
            for index, (name, macro) in enumerate(macros.items()):
                digits = (macro["width"] + 3) // 4
                with open(os.path.join(options.out, f"memory_{index}_{pattern}.hex"), "w") as handle:
                    for _ in range(macro["words"]):
                        handle.write(f"{draw.getrandbits(macro['width']):0{digits}x}\n")
                width = macro["output_width"]
                outputs.write(f"{draw.getrandbits(width):0{(width + 3) // 4}x}\n")
        with open(os.path.join(options.out, f"ports_{pattern}.txt"), "w") as handle:
            for name, value in ports[pattern].items():
                handle.write(f"{name} {value:x}\n")

    probes = {}
    for chain, elements in sorted(layout.items()):
        for element in elements:
            if (element["flop"] and element["clock"] not in probes
                    and ungated(element["name"], instances, loads, aliases)):
                probes[element["clock"]] = element["name"]
    if len(probes) != 2:
        raise CheckError("no register without a clock gate in one of the clock domains, for the arrival probe")
    write_testbench_include(options, macros, ports, probes)
    run_rtl(options, binary, macros, every_register, placed, state, patterns)

    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(options.out)}\n")
        for path in [options.testbench, options.netlist] + cell_models(options, instances):
            handle.write(os.path.abspath(path) + "\n")
    arguments = [f"+patterns={patterns}", f"+longest={longest}",
                 f"+load={os.path.abspath(os.path.join(options.out, 'load.txt'))}",
                 f"+unload={os.path.abspath(os.path.join(options.out, 'unload.txt'))}",
                 f"+core_delay_ps={delays['core_clk']:.1f}", f"+ring_delay_ps={delays['ring_clk']:.1f}"]
    if options.sdf:
        arguments += [f"+sdf={os.path.abspath(options.sdf)}", f"+sdf_corner={options.sdf_corner}"]
    with open(os.path.join(options.out, "plusargs"), "w") as handle:
        handle.write(" ".join(arguments) + "\n")

    structure = {"layout": layout, "patterns": patterns, "longest": longest, "unplaced": unplaced,
                 "removed": [(name, rtl_bits[name]) for name in removed], "placed": len(placed),
                 "state": [{name: state[patterns][name] for name in placed}],
                 "spares": spares, "spare_state": spare_state, "mapped": mapped,
                 "delays": [delays["core_clk"], delays["ring_clk"]], "clock_report": options.clock_report,
                 "sdf": options.sdf}
    with open(os.path.join(options.out, "structure.json"), "w") as handle:
        json.dump(structure, handle)


def build_rtl(files, options):
    """The RTL with every variable public, and the C++ harness that loads and clocks it."""
    build_dir = os.path.join(options.out, "rtl")
    command = ["timeout", str(options.timeout), "verilator", "--cc", "--exe", "--build", "-j", str(options.threads),
               "--public-flat-rw", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "rsse",
               "-Mdir", build_dir, "-o", "capture_rtl"]
    command += [os.path.abspath(path) for path in files] + [os.path.abspath(options.harness)]
    say(f"building the RTL model, log {options.out}/rtl_build.log")
    code = run(command, os.path.join(options.out, "rtl_build.log"), options.timeout + 10)
    binary = os.path.join(build_dir, "capture_rtl")
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"the RTL model did not build (exit {code}), log {options.out}/rtl_build.log")
    return binary


def run_rtl(options, binary, macros, every_register, placed, state, patterns):
    """Next state of the RTL from each pattern's loaded state."""
    plan_path = os.path.join(options.out, "rtl_plan.txt")
    with open(plan_path, "w") as handle:
        handle.write(f"patterns {patterns}\n")
        for name in every_register:
            handle.write(f"register {name} {1 if name in placed else 0}\n")
        for index, (name, macro) in enumerate(macros.items()):
            prefix = os.path.abspath(os.path.join(options.out, f"memory_{index}"))
            handle.write(f"memory {name} {macro['array']} {macro['output']} {prefix}\n")
        handle.write(f"values {os.path.abspath(os.path.join(options.out, 'values'))}\n")
        handle.write(f"ports {os.path.abspath(os.path.join(options.out, 'ports'))}\n")
        handle.write(f"outputs {os.path.abspath(os.path.join(options.out, 'outputs'))}\n")
    for pattern in range(patterns):
        with open(os.path.join(options.out, f"values_{pattern}.txt"), "w") as handle:
            handle.write("".join(str(state[pattern][name]) for name in every_register) + "\n")
    code = run(["timeout", str(options.timeout), binary, "capture", plan_path,
                os.path.join(options.out, "rtl_next")], os.path.join(options.out, "rtl_capture.log"),
               options.timeout + 10)
    if code != 0:
        raise CheckError(f"the RTL capture run failed (exit {code}), log {options.out}/rtl_capture.log")
    compared = [name for name in every_register if name in placed]
    expected = []
    for pattern in range(patterns):
        with open(os.path.join(options.out, f"rtl_next_{pattern}.txt")) as handle:
            bits = handle.read().strip()
        if len(bits) != len(compared):
            raise CheckError(f"the RTL capture run gave {len(bits)} register values for pattern {pattern}, "
                             f"not {len(compared)}")
        expected.append(dict(zip(compared, (int(bit) for bit in bits))))
    loaded = [{name: state[pattern][name] for name in compared} for pattern in range(patterns)]
    with open(os.path.join(options.out, "expected.json"), "w") as handle:
        json.dump({"next": expected, "loaded": loaded}, handle)
    say(f"RTL next state of {patterns} patterns, log {options.out}/rtl_capture.log")


def write_testbench_include(options, macros, ports, probes):
    """Memory loads, input values and clock probes for the netlist testbench."""
    out = os.path.abspath(options.out)
    lines = ["// Written by scan_capture.py for one netlist", ""]
    lines.append(f"logic [255:0] memory_outputs [{len(macros)}];")
    for clock, name in probes.items():
        lines.append(f"wire {clock.split('_')[0]}_probe = dut.\\{name} .CLK;")
    lines.append(f"string core_probe_name = \"{probes['core_clk']}\";")
    lines.append(f"string ring_probe_name = \"{probes['ring_clk']}\";")
    lines.append("")

    # The read registers stay forced through both capture pulses. A force
    # released before the edge was lost in the timed run, where the macros
    # drive their ports through the annotated delays.
    lines.append("task load_memories(input int pattern);")
    lines.append(f"  $readmemh($sformatf(\"{out}/outputs_%0d.hex\", pattern), memory_outputs);")
    for index, (name, macro) in enumerate(macros.items()):
        instance = f"dut.\\{name} "
        lines.append(f"  $readmemh($sformatf(\"{out}/memory_{index}_%0d.hex\", pattern), {instance}.{macro['array']});")
        lines.append(f"  force {instance}.{macro['output']} = memory_outputs[{index}][{macro['output_width'] - 1}:0];")
    lines.append("endtask")
    lines.append("")
    lines.append("task release_memories;")
    for name, macro in macros.items():
        lines.append(f"  release dut.\\{name} .{macro['output']};")
    lines.append("endtask")
    lines.append("")
    lines.append("task set_inputs(input int pattern);")
    lines.append("  case (pattern)")
    for pattern, values in enumerate(ports):
        lines.append(f"    {pattern}: begin")
        for name, width in DATA_PORTS + HELD_PORTS:
            lines.append(f"      {name} = {width}'h{values[name]:x};")
        lines.append("    end")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask")
    with open(os.path.join(options.out, "capture_inputs.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cell_models(options, instances):
    """Kit cell models, clock gate wrappers and macro models for the netlist."""
    provided = {}
    if options.sdf:
        kit = timed_models(options.platform, options.out)
    else:
        kit = kit_models(options.platform, options.out, options.out, options.timeout)
    for module in defined_modules(kit):
        provided.setdefault(module, kit)
    masters = {master for master, _ in instances.values()}
    gates = sorted(master for master in masters if CLOCK_GATE.match(master) and master not in provided)
    wrappers = os.path.join(options.out, "clock_gates.v")
    with open(wrappers, "w") as handle:
        handle.write("// Written by scan_capture.py, one scan_clock_gate wrapper for each clock gate master\n")
        for gate in gates:
            handle.write(f"\nmodule {gate} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                         f"  scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK);\nendmodule\n")
            provided[gate] = wrappers
    for path in sorted(glob.glob(os.path.join(options.models, "*.sv"))):
        for module in defined_modules(path):
            provided.setdefault(module, path)
    missing = sorted(masters - set(provided))
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    files = sorted({provided[master] for master in masters})
    if gates:
        files.append(options.clock_gate)
    return files


def timed_models(platform, out_dir):
    """The kit's cell models with timing paths, in each threshold flavour.

    The kit ships them for RVT alone, and every file repeats the same
    primitives, so each primitive is kept once and each module is copied
    under the LVT and SLVT names.
    """
    paths = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if not paths:
        raise CheckError(f"no timed cell models under {platform}/verilog/stdcell")
    primitives = {}
    modules = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)
    parts = ["// Written by scan_capture.py from the kit's RVT cell models", "`timescale 1ns/1ps"]
    parts += list(primitives.values())
    for module in modules:
        for flavour in ("R", "L", "SL"):
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module))
    models = os.path.join(out_dir, "timed_cells.v")
    with open(models, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    return models


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def read_unload(path, blocks, longest):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != blocks * longest:
        raise CheckError(f"{path} has {len(lines)} lines, not {blocks * longest}")
    observed = []
    for number, words in enumerate(lines, 1):
        if len(words) != 1 or not re.fullmatch(f"[01xzXZ]{{{CHAINS}}}", words[0]):
            raise CheckError(f"{path}:{number}: unparsed line: {' '.join(words)}")
        observed.append([words[0][CHAINS - 1 - chain] for chain in range(CHAINS)])
    return [observed[block * longest:(block + 1) * longest] for block in range(blocks)]


def judge(options):
    path = os.path.join(options.out, "structure.json")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing, the preparation did not finish")
    with open(path) as handle:
        structure = json.load(handle)
    with open(os.path.join(options.out, "expected.json")) as handle:
        rtl = json.load(handle)
    expected = rtl["next"]
    layout = {int(chain): elements for chain, elements in structure["layout"].items()}
    patterns = structure["patterns"]
    longest = structure["longest"]
    failures = []

    # Simulator verdict
    log_path = os.path.join(options.out, "capture.log")
    code_path = os.path.join(options.out, "capture.rc")
    if not os.path.isfile(log_path) or not os.path.isfile(code_path):
        raise CheckError(f"the netlist simulation left no {log_path} or {code_path}")
    with open(code_path) as handle:
        code = handle.read().strip()
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    done = [line for line in lines if line.startswith("CAPTURE ")]
    if code != "0" or done != ["CAPTURE DONE"]:
        raise CheckError(f"netlist simulation: exit {code}, {done[-1] if done else 'no end line'}, log {log_path}")
    arrivals = {}
    for line in lines:
        match = re.match(r"capture: (core_clk|ring_clk) pulse reaches (\S+) after (-?[\d.]+) ps$", line)
        if match:
            arrivals[match.group(1)] = (match.group(2), float(match.group(3)))
    if len(arrivals) != 2:
        raise CheckError(f"the netlist simulation gave no pulse arrival of each clock, log {log_path}")
    shifted = [re.match(r"capture: shift clocks (-?[\d.]+) ps \(core_clk\) and (-?[\d.]+) ps \(ring_clk\)", line)
               for line in lines]
    shifted = [(float(match.group(1)), float(match.group(2))) for match in shifted if match]
    if len(shifted) != 1 or max(abs(a - b) for a, b in zip(shifted[0], structure["delays"])) > 0.05:
        raise CheckError(f"the netlist simulation did not shift at the clock arrivals of the preparation, "
                         f"log {log_path}")
    if structure["sdf"] and min(delay for _, delay in arrivals.values()) <= 0.0:
        failures.append(f"a capture pulse reaches its probe register after no delay, so {structure['sdf']} "
                        f"was not annotated")

    # Captured state against the RTL, and the last block against its load
    blocks = read_unload(os.path.join(options.out, "unload.txt"), patterns + 1, longest)
    spares = structure["spares"]
    spare_state = structure["spare_state"]
    rows = []
    for block in range(patterns + 1):
        compared = 0
        spares_compared = 0
        changed = {"core_clk": 0, "ring_clk": 0}
        errors = []
        spare_errors = []
        for chain, elements in layout.items():
            for element in elements:
                if not element["flop"]:
                    continue
                register = structure["mapped"].get(element["name"]) or FLOP_SUFFIX.sub("", element["name"])
                if element["name"] in spares:
                    register = element["name"]
                    value = spares[register] if block < patterns else spare_state[patterns][register]
                    if block < patterns and value != spare_state[block][register]:
                        changed[element["clock"]] += 1
                    spares_compared += 1
                elif block < patterns:
                    if register not in expected[block]:
                        continue
                    value = expected[block][register]
                    if value != rtl["loaded"][block][register]:
                        changed[element["clock"]] += 1
                else:
                    if register not in structure["state"][0]:
                        continue
                    value = structure["state"][0][register]
                seen = blocks[block][element["after"]][chain]
                want = str(value ^ element["unload"])
                compared += 1
                if seen != want:
                    (spare_errors if register in spares else errors).append(
                        (register, chain, element["after"], seen, want))
        rows.append((block, compared, spares_compared, changed, len(errors) + len(spare_errors)))
        label = f"pattern {block}" if block < patterns else "shift without capture"
        for register, chain, sample, seen, want in (errors + spare_errors)[:options.show]:
            print(f"  {label}: {register} (chain {chain}, unload bit {sample}) is {seen}, expected {want}")
        if errors:
            failures.append(f"{label}: {len(errors)} of {compared - spares_compared} registers differ from the "
                            + ("RTL next state" if block < patterns else "loaded state"))
        if spare_errors:
            failures.append(f"{label}: {len(spare_errors)} of {spares_compared} spare flops differ from their "
                            + ("tied value" if block < patterns else "loaded value"))

    # Registers that the mapping cannot place, and RTL registers without a flop
    report = os.path.join(options.out, "registers.txt")
    with open(report, "w") as handle:
        handle.write("# Chain elements not placed on an RTL register\n")
        for name, chain, reason in structure["unplaced"]:
            handle.write(f"unplaced {name} chain {chain}: {reason}\n")
        handle.write("# RTL register bits without a flop in the netlist, left free in the RTL\n")
        for name, variable in structure["removed"]:
            handle.write(f"removed {name}\n")
    print()
    print(f"Chain elements not placed on an RTL register: {len(structure['unplaced'])}")
    for name, chain, reason in structure["unplaced"]:
        print(f"  {name} (chain {chain}): {reason}")
    groups = {}
    for name, variable in structure["removed"]:
        groups[variable] = groups.get(variable, 0) + 1
    print(f"RTL register bits without a flop (removed or merged by synthesis): {len(structure['removed'])} "
          f"in {len(groups)} variables, each bit listed in {report}")
    for variable, count in sorted(groups.items()):
        print(f"  {variable:<64} {count:>5}")
    unplaced_flops = [entry for entry in structure["unplaced"] if not entry[2].startswith("lockup latch")]
    if unplaced_flops:
        failures.append(f"{len(unplaced_flops)} scan flops are not placed on an RTL register")

    # Table
    core_delay, ring_delay = structure["delays"]
    print()
    if structure["sdf"]:
        print(f"Cell and wire delays annotated from {structure['sdf']}")
    else:
        print(f"Shift clocks: core_clk {core_delay:.1f} ps and ring_clk {ring_delay:.1f} ps after the tester's edge, "
              f"from {structure['clock_report']}")
    for clock, (register, delay) in sorted(arrivals.items()):
        print(f"Capture pulse of {clock} reaches {register} after {delay:.1f} ps")
    print("Registers compared, those whose RTL next state differs from the loaded state, by clock, and those")
    print("that differ from the expectation")
    print("Spare flops are compared with the value their D is tied to and counted among the registers.")
    print(f"{'block':<12} {'compared':>9} {'of them spares':>15} {'changed core_clk':>17} {'changed ring_clk':>17} "
          f"{'differing':>10}")
    for block, compared, spares_compared, changed, errors in rows:
        label = f"pattern {block}" if block < patterns else "shift only"
        core = changed["core_clk"] if block < patterns else "-"
        ring = changed["ring_clk"] if block < patterns else "-"
        print(f"{label:<12} {compared:>9} {spares_compared:>15} {core:>17} {ring:>17} {errors:>10}")
    print()
    return failures


def main():
    parser = argparse.ArgumentParser(description="Load scan patterns into a netlist, capture once in each clock "
                                                 "domain, unload, and compare with the RTL next state.")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist", help="flat Verilog netlist of a stitched layout")
    parser.add_argument("--chains", help="chain file of the scan step")
    parser.add_argument("--spares", help="creation list of the spare cells, beside the chain file unless given")
    parser.add_argument("--registers", help="ECO connection list, whose register lines name the RTL register "
                                            "of each used spare flop")
    parser.add_argument("--consumed", help="ECO list of consumed spares, whose flops must all have a register line")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--testbench", default="tests/scan/rsse_capture_tb.sv")
    parser.add_argument("--harness", default="tests/scan/rsse_capture_rtl.cpp")
    parser.add_argument("--models", default="tb/models", help="folder of the macro and clock gate models")
    parser.add_argument("--clock-gate", default="tests/scan/scan_clock_gate.sv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-report", help="clock tree report of the layout, for the arrivals in shift")
    parser.add_argument("--sdf", help="delays of the layout, which replace the clock arrivals")
    parser.add_argument("--sdf-corner", default="MAXIMUM", choices=("MINIMUM", "MAXIMUM"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--show", type=int, default=10, help="differing registers printed a block")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    options = parser.parse_args()
    print("scan_capture: " + " ".join(shlex.quote(word) for word in sys.argv))

    try:
        if options.step == "prepare":
            if not options.netlist or not options.chains or not (options.clock_report or options.sdf):
                raise CheckError("prepare needs --netlist, --chains and --clock-report or --sdf")
            options.spares = options.spares or os.path.join(os.path.dirname(options.chains), "spares.txt")
            prepare(options)
            return 0
        failures = judge(options)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_capture: FAIL {error}")
        return 1
    for failure in failures:
        print(f"scan_capture: FAIL {failure}")
    if failures:
        return 1
    print("scan_capture: PASS every placed register captures its RTL next state and every spare flop its tied "
          "value, and the chains shift with both clocks at their layout arrivals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
