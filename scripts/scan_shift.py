#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
CLOCKS = ("core_clk", "ring_clk")
LIBRARY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
THRESHOLDS = ("LVT", "RVT", "SLVT")
SCAN_FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
LOCKUP_LATCH = re.compile(r"^DLLx")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICGx")
LEAST_OVERLAP = 64

# A net of the scan enable network with more loads than this has no tree
# below it.
ENABLE_FANOUT_LIMIT = 200


class CheckError(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    return result.returncode


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or words[2] not in CLOCKS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain = int(words[0])
            if chain not in chains:
                raise CheckError(f"{path}:{number}: chain {chain} is not one of 0 to {CHAINS - 1}")
            chains[chain].append((plain(words[1]), words[2]))
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
BUS_BIT = re.compile(r"\\\S+|[^{},\s]+")
PIN_START = re.compile(r"(?:^|[,\s])\.\w+\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATION = ("module", "input", "output", "inout", "wire", "endmodule")


def read_netlist(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    if text.count("endmodule") != 1:
        raise CheckError(f"{path}: expected one flat module, found {text.count('endmodule')}")
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body.startswith(DECLARATION):
            if body.startswith("endmodule") and body != "endmodule":
                raise CheckError(f"{path}: text after endmodule")
            continue
        match = ASSIGN.match(body)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(body)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {body[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                for bit, part in enumerate(reversed(BUS_BIT.findall(net[1:-1]))):
                    pins[f"{pin}[{bit}]"] = plain(part)
            elif net:
                pins[pin] = plain(net)
        if len(PIN_START.findall(connections)) != len(PIN.findall(connections)):
            raise CheckError(f"{path}: unparsed pin list of {plain(name)}")
        instances[plain(name)] = (master, pins)
    return instances, aliases


def canonical(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def loads_by_net(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(canonical(net, aliases), []).append((name, pin))
    return loads


def next_elements(net, instances, loads, aliases, scan_out):
    """Scan elements and the scan_out port reached from a net through repeaters."""
    found = []
    reached_out = False
    pending = [(canonical(net, aliases), 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == canonical(scan_out, aliases):
            reached_out = True
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append((name, inversions))
            elif REPEATER.match(master) and pin == "A" and "Y" in pins:
                step = 1 if master.startswith("INV") else 0
                pending.append((canonical(pins["Y"], aliases), inversions + step))
    return found, reached_out


def trace_chain(chain, instances, loads, aliases):
    """Follow one chain from scan_in to scan_out. Returns elements and inverters."""
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    elements = []
    inverters = 0
    seen = set()
    while True:
        found, reached_out = next_elements(net, instances, loads, aliases, scan_out)
        if reached_out and not found:
            return elements, inverters
        if len(found) != 1:
            names = ", ".join(name for name, _ in found[:4]) or "nothing"
            where = elements[-1] if elements else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain}: after {where} the chain reaches {len(found)} elements ({names})"
                             + (" and scan_out" if reached_out else ""))
        name, inversions = found[0]
        if name in seen:
            raise CheckError(f"chain {chain}: loop at {name}")
        seen.add(name)
        elements.append(name)
        inverters += inversions
        master, pins = instances[name]
        output = "QN" if SCAN_FLOP.match(master) else "Q"
        if output not in pins:
            raise CheckError(f"chain {chain}: {name} has no net on {output}")
        net = pins[output]


def clock_root(name, instances, loads, aliases):
    """Clock port behind an element's clock pin, back through repeaters and clock gates."""
    current = canonical(instances[name][1].get("CLK", ""), aliases)
    for _ in range(64):
        if current in CLOCKS:
            return current
        drivers = [(driver, pin) for driver, pin in loads.get(current, [])
                   if (pin == "Y" and REPEATER.match(instances[driver][0]))
                   or (pin == "GCLK" and CLOCK_GATE.match(instances[driver][0]))]
        if not drivers:
            return None
        driver, pin = drivers[0]
        current = canonical(instances[driver][1].get("A" if pin == "Y" else "CLK", ""), aliases)
    return None


# ----------------------------------------------------------------------------
# Scan enable network
# ----------------------------------------------------------------------------

def enable_source(net, instances, loads, aliases):
    """Net behind a scan enable pin, back through repeaters, and the inverters on the way."""
    current = canonical(net, aliases)
    inversions = 0
    for _ in range(64):
        drivers = [name for name, pin in loads.get(current, [])
                   if pin == "Y" and REPEATER.match(instances[name][0])]
        if not drivers:
            return current, inversions
        master, pins = instances[drivers[0]]
        if master.startswith("INV"):
            inversions += 1
        current = canonical(pins.get("A", ""), aliases)
    return None, inversions


def enable_tree(instances, loads, aliases):
    """Repeaters of the scan enable network and the largest load count of its nets."""
    pending = [canonical("scan_en", aliases)]
    visited = set()
    repeaters = 0
    fanout = 0
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        net_loads = [(name, pin) for name, pin in loads.get(net, []) if pin != "Y"]
        fanout = max(fanout, len(net_loads))
        for name, pin in net_loads:
            master, pins = instances[name]
            if REPEATER.match(master) and pin == "A" and "Y" in pins:
                repeaters += 1
                pending.append(canonical(pins["Y"], aliases))
    return repeaters, fanout


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def defined_modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def kit_models(platform, out_dir, log_dir, timeout):
    """Verilog models of the kit's cells from its typical Liberty, by Yosys."""
    lib_dir = os.path.join(out_dir, "lib")
    os.makedirs(lib_dir, exist_ok=True)
    commands = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")
            paths = sorted(glob.glob(pattern))
            if len(paths) != 1:
                raise CheckError(f"expected one Liberty file for {pattern}, found {len(paths)}")
            source = paths[0]
            target = os.path.join(lib_dir, os.path.basename(source).removesuffix(".gz"))
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as reader, open(target, "w") as writer:
                writer.write(reader.read())
            commands.append(f"read_liberty -ignore_miss_func {target}")
    models = os.path.join(out_dir, "kit_cells.v")
    print(f"scan: cell models from {len(commands)} Liberty files, log {log_dir}/kit_cells.log")
    commands.append(f"write_verilog -noattr {models}")
    code = run(["timeout", str(timeout), "yosys", "-q", "-p", "; ".join(commands)],
               os.path.join(log_dir, "kit_cells.log"), timeout + 10)
    if code != 0 or not os.path.exists(models):
        raise CheckError(f"Yosys could not write the cell models (exit {code}), log {log_dir}/kit_cells.log")
    return models


# ----------------------------------------------------------------------------
# Length from the shifted sequences
# ----------------------------------------------------------------------------

def measure(stimulus, observed):
    """Smallest delay and polarity at which observed repeats stimulus.

    An unknown observed bit matches neither polarity.
    """
    cycles = len(stimulus)
    source = sum(bit << index for index, bit in enumerate(stimulus))
    sink = sum((bit or 0) << index for index, bit in enumerate(observed))
    known = sum((bit is not None) << index for index, bit in enumerate(observed))
    for delay in range(cycles - LEAST_OVERLAP):
        width = cycles - delay
        mask = (1 << width) - 1
        if (known >> delay) & mask != mask:
            continue
        difference = ((sink >> delay) ^ source) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


def read_dump(path):
    """Applied and observed bits of every chain by cycle, None for an unknown bit."""
    stimulus = {chain: [] for chain in range(CHAINS)}
    observed = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if (len(words) != 2 or not re.fullmatch(f"[01]{{{CHAINS}}}", words[0])
                    or not re.fullmatch(f"[01xzXZ]{{{CHAINS}}}", words[1])):
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            for chain in range(CHAINS):
                position = CHAINS - 1 - chain
                stimulus[chain].append(int(words[0][position]))
                seen = words[1][position]
                observed[chain].append(int(seen) if seen in "01" else None)
    if not stimulus[0]:
        raise CheckError(f"{path} is empty")
    return stimulus, observed


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def prepare(options):
    """Structural checks, cell models, and the simulator's file list and plusargs."""
    failures = []
    for path in (options.netlist, options.chains, options.testbench, options.clock_gate):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    os.makedirs(options.out, exist_ok=True)

    chains = read_chains(options.chains)
    print(f"scan: read chain file {options.chains}")
    instances, aliases = read_netlist(options.netlist)
    print(f"scan: read netlist {options.netlist}, {len(instances)} instances")
    loads = loads_by_net(instances, aliases)

    # Chain file against the netlist
    listed = {}
    for chain, elements in chains.items():
        for name, _ in elements:
            if name in listed:
                failures.append(f"{name} stands in chains {listed[name]} and {chain}")
            listed[name] = chain
            if name not in instances:
                failures.append(f"chain {chain}: {name} is not in the netlist")
    for name, (master, _) in instances.items():
        if SCAN_FLOP.match(master) and name not in listed:
            failures.append(f"scan flop {name} is in no chain")
    unscanned = sorted((name, master) for name, (master, _) in instances.items()
                       if REGISTER.match(master) and not SCAN_FLOP.match(master) and name not in listed)
    if unscanned:
        name, master = unscanned[0]
        more = f" and {len(unscanned) - 1} more registers are" if len(unscanned) > 1 else " is a register"
        failures.append(f"{name} ({master}){more} outside the chains")
    if len(failures) > 10:
        failures[10:] = [f"and {len(failures) - 10} more chain file errors"]

    flops = {}
    latches = {}
    for chain, elements in chains.items():
        masters = [instances[name][0] for name, _ in elements if name in instances]
        flops[chain] = sum(1 for master in masters if SCAN_FLOP.match(master))
        latches[chain] = sum(1 for master in masters if LOCKUP_LATCH.match(master))
        if not elements:
            failures.append(f"chain {chain} is empty in the chain file")
        elif elements[-1][0] in instances and not LOCKUP_LATCH.match(instances[elements[-1][0]][0]):
            failures.append(f"chain {chain} ends on {elements[-1][0]}, not on a lockup latch")
    if max(flops.values()) - min(flops.values()) > 1:
        failures.append(f"chains are unbalanced: {min(flops.values())} to {max(flops.values())} flops")

    # Chains in the netlist, from scan_in to scan_out
    traced = {}
    for chain in range(CHAINS):
        try:
            elements, inverters = trace_chain(chain, instances, loads, aliases)
        except CheckError as error:
            failures.append(str(error))
            continue
        traced[chain] = (len(elements), inverters)
        expected = [name for name, _ in chains[chain]]
        if elements != expected:
            index = next((i for i, pair in enumerate(zip(elements, expected)) if pair[0] != pair[1]),
                         min(len(elements), len(expected)))
            got = elements[index] if index < len(elements) else "the chain end"
            want = expected[index] if index < len(expected) else "the chain end"
            failures.append(f"chain {chain}: element {index} is {got} in the netlist and {want} in the chain file")
        if inverters % 2:
            failures.append(f"chain {chain}: {inverters} inverters between its elements, an odd number")

        # The chain may change clock only behind a lockup latch.
        roots = [clock_root(name, instances, loads, aliases) for name in elements]
        listed_clocks = dict(chains[chain])
        for index, name in enumerate(elements):
            if roots[index] is None:
                failures.append(f"chain {chain}: {name} is clocked from neither {' nor '.join(CLOCKS)}")
            elif name in listed_clocks and listed_clocks[name] != roots[index]:
                failures.append(f"chain {chain}: {name} is on {roots[index]}, not on {listed_clocks[name]} "
                                f"as the chain file says")
            if index > 0 and roots[index] != roots[index - 1] and not LOCKUP_LATCH.match(
                    instances[elements[index - 1]][0]):
                failures.append(f"chain {chain}: changes from {roots[index - 1]} to {roots[index]} after "
                                f"{elements[index - 1]}, not after a lockup latch")

    # Scan enable pins and tree
    enable = canonical("scan_en", aliases)
    stray = []
    for name, (master, pins) in sorted(instances.items()):
        if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
            continue
        source, inversions = enable_source(pins.get("SE", ""), instances, loads, aliases)
        if source != enable or inversions % 2:
            stray.append(name)
    if stray:
        failures.append(f"{len(stray)} scan flops and clock gates have SE off scan_en, first {', '.join(stray[:4])}")
    enable_repeaters, enable_fanout = enable_tree(instances, loads, aliases)
    print(f"scan: scan_en tree of {enable_repeaters} repeaters, largest fanout {enable_fanout}")
    if enable_fanout > ENABLE_FANOUT_LIMIT:
        failures.append(f"scan_en has no buffer tree, a net of it drives {enable_fanout} pins")

    # Cell models
    provided = {}
    kit = kit_models(options.platform, options.out, options.out, options.timeout)
    for module in defined_modules(kit):
        provided.setdefault(module, kit)
    masters = {master for master, _ in instances.values()}
    gates = sorted(master for master in masters if CLOCK_GATE.match(master) and master not in provided)
    wrappers = os.path.join(options.out, "clock_gates.v")
    with open(wrappers, "w") as handle:
        handle.write("// Written by scan_shift.py, one scan_clock_gate wrapper for each clock gate master\n")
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
    print(f"scan: cell models from {', '.join(files)}")

    # Simulator inputs
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        for path in [options.testbench, options.netlist] + files:
            handle.write(os.path.abspath(path) + "\n")
    longest = max(len(elements) for elements in chains.values())
    dump = os.path.join(options.out, "shift.txt")
    if os.path.exists(dump):
        os.remove(dump)
    arguments = [f"+length{chain}={flops[chain]}" for chain in range(CHAINS)]
    arguments += [f"+invert{chain}={flops[chain] % 2}" for chain in range(CHAINS)]
    arguments += [f"+pattern_cycles={options.pattern_cycles}", f"+random_cycles={longest + options.random_cycles}",
                  f"+seed={options.seed}", f"+dump={os.path.abspath(dump)}"]
    with open(os.path.join(options.out, "plusargs"), "w") as handle:
        handle.write(" ".join(arguments) + "\n")

    state = {"failures": failures, "flops": flops, "latches": latches, "traced": traced}
    with open(os.path.join(options.out, "structure.json"), "w") as handle:
        json.dump(state, handle)


def judge(options):
    """Structural results, the simulator's verdict and the lengths measured from its dump."""
    state_path = os.path.join(options.out, "structure.json")
    if not os.path.isfile(state_path):
        raise CheckError(f"{state_path} is missing, the preparation did not finish")
    with open(state_path) as handle:
        state = json.load(handle)
    failures = state["failures"]
    flops = {int(chain): count for chain, count in state["flops"].items()}
    latches = {int(chain): count for chain, count in state["latches"].items()}
    traced = {int(chain): pair for chain, pair in state["traced"].items()}

    # Simulator verdict
    simulation_log = os.path.join(options.out, "shift.log")
    code_path = os.path.join(options.out, "shift.rc")
    if not os.path.isfile(simulation_log) or not os.path.isfile(code_path):
        raise CheckError(f"the shift simulation left no {simulation_log} or {code_path}")
    with open(code_path) as handle:
        code = handle.read().strip()
    with open(simulation_log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith("scan:"):
            print("  " + line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if code != "0" or verdict != ["SCAN PASS"]:
        failures.append(f"shift simulation: exit {code}, {verdict[-1] if verdict else 'no verdict'}, "
                        f"log {simulation_log}")

    # Lengths measured from the shifted sequences
    measured = {}
    dump = os.path.join(options.out, "shift.txt")
    if os.path.exists(dump):
        stimulus, observed = read_dump(dump)
        for chain in range(CHAINS):
            measured[chain] = measure(stimulus[chain], observed[chain])
            delay, polarity = measured[chain]
            if delay is None:
                failures.append(f"chain {chain}: scan_out never repeats scan_in (cut or stuck)")
            elif delay != flops[chain] or polarity != flops[chain] % 2:
                failures.append(f"chain {chain}: shifts through {delay} flops, polarity {polarity}, "
                                f"against {flops[chain]} flops and polarity {flops[chain] % 2} in the chain file")
    else:
        failures.append(f"shift simulation wrote no {dump}")

    # Table
    print()
    print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'traced':>6}  {'inverters':>9}  {'measured':>8}  {'invert':>6}")
    for chain in range(CHAINS):
        traced_length, inverters = traced.get(chain, ("-", "-"))
        delay, polarity = measured.get(chain, (None, None))
        print(f"{chain:>5}  {flops[chain]:>6}  {latches[chain]:>7}  {traced_length:>6}  {inverters:>9}  "
              f"{'-' if delay is None else delay:>8}  {'-' if polarity is None else polarity:>6}")
    print()
    return failures


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and judge a shift through them.")
    parser.add_argument("step", choices=("prepare", "judge"),
                        help="prepare the simulation, or judge it once the simulator has run")
    parser.add_argument("--netlist", help="flat Verilog netlist of a stitched layout")
    parser.add_argument("--chains", help="chain file of the scan step")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--testbench", default="tests/scan/rsse_scan_tb.sv")
    parser.add_argument("--models", default="tb/models", help="folder of the macro models")
    parser.add_argument("--clock-gate", default="tests/scan/scan_clock_gate.sv", help="clock gate model")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern-cycles", type=int, default=256)
    parser.add_argument("--random-cycles", type=int, default=512, help="random cycles beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the cell model run")
    options = parser.parse_args()
    print("scan: " + " ".join(shlex.quote(word) for word in sys.argv))

    try:
        if options.step == "prepare":
            if not options.netlist or not options.chains:
                raise CheckError("prepare needs --netlist and --chains")
            prepare(options)
            return 0
        failures = judge(options)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan: FAIL {error}")
        return 1
    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        return 1
    print("scan: PASS every chain shifts its own length with the expected inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
