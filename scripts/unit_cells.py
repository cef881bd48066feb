#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cell count of a layout by unit
# ============================================================================

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

PHYSICAL = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL")))
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|input)\d+(_\d+)?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# Rows in the order printed, each with the group it is summed in
ROWS = (
    ("forward", "Forward transform", "transforms"),
    ("inverse", "Inverse transform", "transforms"),
    ("prefilter", "Prefilter", "transforms"),
    ("trellis", "Trellis", "trellis"),
    ("traceback", "Traceback", "traceback"),
    ("ingress", "Ingress", "control"),
    ("blockbuf", "Block buffers", "control"),
    ("ctrl", "Control", "control"),
    ("ring", "Ring", "control"),
    ("cdc", "Crossings", "control"),
    ("egress", "Egress", "control"),
    ("reset", "Reset synchronizers", "control"),
    ("top", "Top level of synthesis", "top"),
    ("lockup", "Scan lockup latches", "scan"),
    ("scan_enable", "Scan enable tree", "scan"),
    ("port", "Port buffers", "ports"),
    ("feedthrough", "Feedthrough repeaters", "ports"),
    ("clock", "Clock trees", "clock"),
    ("hold_memory", "SRAM hold buffers", "hold_memory"),
    ("hold_register", "Other hold buffers", "hold_register"),
    ("repair", "Setup and slew buffers", "repair"),
    ("restructured", "Gates rebuilt by setup repair", "repair"),
    ("spare", "Spare cells", "spare"),
)

GROUPS = (
    ("transforms", "Transforms and prefilter"),
    ("trellis", "Trellis"),
    ("traceback", "Traceback"),
    ("control", "Control group"),
    ("top", "Top level of synthesis"),
    ("scan", "Scan lockups and enable tree"),
    ("ports", "Port buffers and feedthroughs"),
    ("clock", "Clock trees"),
    ("hold_memory", "SRAM hold buffers"),
    ("hold_register", "Other hold buffers"),
    ("repair", "Setup and slew repair"),
    ("spare", "Spare cells"),
)

UNITS = {
    "u_fft": "forward",
    "u_ifft": "inverse",
    "u_prefilter": "prefilter",
    "u_trellis": "trellis",
    "u_traceback": "traceback",
    "u_ingress": "ingress",
    "u_blockbuf": "blockbuf",
    "u_ctrl": "ctrl",
    "u_ring": "ring",
    "u_cdc": "cdc",
    "u_egress": "egress",
}

NAMED = (
    (re.compile(r"^u_(core|ring)_rst_(core|ring)\."), "reset"),
    (re.compile(r"^_\d+_$"), "top"),
    (re.compile(r"^scan_lockup_\d+_\d+$"), "lockup"),
    (re.compile(r"^\w+_chain_\d+$"), "feedthrough"),
    (re.compile(r"^(clkbuf_|macro_clock_(buffer_\d+|pad_\d+_\d+)$|(clone_\d+_)?(core|ring)_clk_root\d*$)"), "clock"),
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^hold(_port_)?\d+$"), "hold"),
    (re.compile(r"^(rebuffer|load_slew)\d+(_\d+)?$"), "repair"),
    (re.compile(r"^remap\d+$"), "restructured"),
    (re.compile(r"^spare_\d+_[a-z0-9_]+$"), "spare"),
)


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.cells = {}
        self.pins = {}
        self.nets = {}


def read_def(path, with_nets=True):
    layout = Layout()
    section = None
    net = None
    pin = None
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    layout.die = [(int(x), int(y)) for x, y in points]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    name, master = words[1], words[2]
                    layout.cells[name] = [master, None]
                    current = name
                match = PLACEMENT.search(line)
                if match:
                    layout.cells[current][1] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                match = PLACEMENT.search(line)
                if match and pin is not None:
                    layout.pins[pin] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS" and with_nets:
                if words[0] == "-":
                    net = words[1]
                    layout.nets[net] = []
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                elif words[0] in ("+", "NEW"):
                    line = ""
                if net is not None:
                    head = line.split("+", 1)[0]
                    layout.nets[net].extend(CONNECTION.findall(head))
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
    if "COMPONENTS" not in declared:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if len(layout.cells) != declared["COMPONENTS"]:
        raise LayoutError(f"{path}: {len(layout.cells)} components read, {declared['COMPONENTS']} declared")
    if with_nets:
        if "NETS" not in declared:
            raise LayoutError(f"{path}: no NETS section")
        if len(layout.nets) != declared["NETS"]:
            raise LayoutError(f"{path}: {len(layout.nets)} nets read, {declared['NETS']} declared")
    return layout


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def physical_kind(master):
    for kind, pattern in PHYSICAL:
        if pattern.match(master):
            return kind
    if MACRO.match(master):
        return "macro"
    return None


def by_name(name):
    top = re.split(r"[.\\]", name, 1)[0]
    if top in UNITS and name.startswith(top + "."):
        return UNITS[top]
    for pattern, row in NAMED:
        if pattern.match(name):
            return row
    return None


class Netlist:
    def __init__(self, layout):
        self.cells = layout.cells
        self.nets = layout.nets
        self.pins_of = collections.defaultdict(list)
        for net, connections in layout.nets.items():
            for cell, pin in connections:
                if cell != "PIN":
                    self.pins_of[cell].append((pin, net))
        self.memory_cone = {}

    def is_output(self, cell, pin):
        if MACRO.match(self.cells[cell][0]):
            return pin.endswith("_out") or "_out[" in pin
        return pin in OUTPUT_PINS

    def outputs(self, cell):
        return [net for pin, net in self.pins_of[cell] if self.is_output(cell, pin)]

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.nets[net]
                if cell != "PIN" and cell in self.cells and not self.is_output(cell, pin)]

    def reaches_memory(self, net):
        """Whether a net reaches a memory input through gates, stopping at registers."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memory_cone and not expanded:
                continue
            gates = []
            found = False
            for cell, pin in self.loads(current):
                master = self.cells[cell][0]
                if MACRO.match(master):
                    found = True
                elif not SEQUENTIAL.match(master):
                    gates.extend(self.outputs(cell))
            if found:
                self.memory_cone[current] = True
                continue
            pending = [gate for gate in gates if gate not in self.memory_cone]
            if pending and not expanded:
                stack.append((current, True))
                stack.extend((gate, False) for gate in pending)
                continue
            self.memory_cone[current] = any(self.memory_cone.get(gate, False) for gate in gates)
        return self.memory_cone[net]

    def scan_enable_tree(self, port="scan_en"):
        if port not in self.nets:
            raise LayoutError(f"no net {port}")
        tree = set()
        queue = [port]
        while queue:
            net = queue.pop()
            for cell, pin in self.loads(net):
                if cell not in tree and pin == "A" and REPAIR_BUFFER.match(cell):
                    tree.add(cell)
                    queue.extend(self.outputs(cell))
        return tree


def classify(layout):
    """Row of every logic cell, and the count of each physical kind."""
    physical = collections.Counter()
    rows = {}
    unknown = []
    for name, (master, _) in layout.cells.items():
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            continue
        row = by_name(name)
        if row is None:
            unknown.append(name)
        rows[name] = row
    if unknown:
        raise LayoutError(f"{len(unknown)} cells of no known unit or layout step, such as {unknown[:5]}")

    # Two rows follow the nets: the repair buffers that scan_en feeds, and
    # the hold buffers that end at a memory input.
    netlist = Netlist(layout)
    for name in netlist.scan_enable_tree():
        rows[name] = "scan_enable"
    for name, row in rows.items():
        if row == "hold":
            outputs = netlist.outputs(name)
            if len(outputs) != 1:
                raise LayoutError(f"hold buffer {name} has {len(outputs)} outputs")
            rows[name] = "hold_memory" if netlist.reaches_memory(outputs[0]) else "hold_register"
    return rows, physical


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(path, layout, rows, physical, areas):
    counts = collections.Counter(rows.values())
    sequential = collections.Counter(row for name, row in rows.items() if SEQUENTIAL.match(layout.cells[name][0]))
    ties = sum(1 for name in rows if TIE.match(layout.cells[name][0]))
    total = sum(counts.values())
    group_of = {row: group for row, _, group in ROWS}

    print(f"Cells by unit, {path}")
    print()
    print(f"{'Row':34s} {'Cells':>8s} {'Sequential':>10s}")
    for row, title, _ in ROWS:
        print(f"{title:34s} {counts[row]:8,d} {sequential[row]:10,d}")
    print(f"{'Total':34s} {total:8,d} {sum(sequential.values()):10,d}")
    print()
    print(f"{'Group':34s} {'Cells':>8s} {'Share':>10s}")
    for group, title in GROUPS:
        cells = sum(counts[row] for row in counts if group_of[row] == group)
        print(f"{title:34s} {cells:8,d} {100.0 * cells / total:9.1f}%")
    print()
    components = len(layout.cells)
    print(f"components {components:,d}, fill {physical['fill']:,d}, decap {physical['decap']:,d}, "
          f"tap {physical['tap']:,d}, memories {physical['macro']:,d}")
    print(f"placed cells without fill, decap, tap and memories {total:,d}, of them tie cells {ties:,d}")
    spares = [name for name, row in rows.items() if row == "spare"]
    unsized = sorted({layout.cells[name][0] for name in spares} - set(areas))
    if unsized:
        raise LayoutError(f"no LEF size of the spare cells {', '.join(unsized)}")
    groups = {name.split("_")[1] for name in spares}
    print(f"spare cells {len(spares):,d} in {len(groups):,d} groups, of them flops {sequential['spare']:,d}, "
          f"area {sum(areas[layout.cells[name][0]] for name in spares):,.1f} um2")
    unplaced = sum(1 for name in rows if layout.cells[name][1] is None)
    if unplaced:
        print(f"unplaced cells {unplaced:,d}")
    return total


# ----------------------------------------------------------------------------
# Area and power
# ----------------------------------------------------------------------------

UNIT_ROWS = ("forward", "inverse", "prefilter", "trellis", "traceback", "ingress", "blockbuf", "ctrl", "ring",
             "cdc", "egress", "reset")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")

# Rows of the power table after the units, with the kind each row holds
KIND_ROWS = (
    ("top", "Top level of synthesis"),
    ("hold_memory", "Hold buffers at memory inputs"),
    ("hold_register", "Hold buffers elsewhere"),
    ("repair", "Setup and slew buffers"),
    ("restructured", "Gates rebuilt by setup repair"),
    ("clock_buffer", "Clock tree buffers"),
    ("clock_gate", "Clock gates"),
    ("lockup", "Scan lockup latches"),
    ("scan_enable", "Scan enable tree"),
    ("port", "Port buffers"),
    ("feedthrough", "Feedthrough repeaters"),
    ("spare", "Spare cells"),
)

# Rows whose cells are credited to the unit that they drive
ATTRIBUTED = ("top", "hold_memory", "hold_register", "repair", "restructured")

# Endpoint classes of hold buffers, the first that a chain reaches wins
HOLD_CLASSES = (
    ("memory_input", "Memory inputs"),
    ("ring_input", "From ring and sync inputs"),
    ("delay_line", "D of flop delay lines"),
    ("scan_input", "Scan inputs (SI)"),
    ("register", "Other register inputs"),
    ("output_port", "Output ports"),
)


def plain(name):
    return name.replace("\\", "")


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[master] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        raise LayoutError(f"no cell sizes in {paths}")
    return areas


def read_power(path):
    """Internal, switching, leakage and total power in W of each instance."""
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = ("internal_w", "switching_w", "leakage_w", "total_w")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns + ("instance",)):
            raise LayoutError(f"{path}: no columns instance, {', '.join(columns)}")
        for line in reader:
            power[plain(line["instance"])] = tuple(float(line[column] or 0.0) for column in columns)
    return power


def kind_rows(layout, rows):
    """Row of every logic cell in the power table: a unit's registers or
    logic, or one of KIND_ROWS."""
    table = {}
    for name, row in rows.items():
        master = layout.cells[name][0]
        if row in UNIT_ROWS:
            if CLOCK_GATE.match(master):
                table[name] = "clock_gate"
            elif SEQUENTIAL.match(master):
                table[name] = f"{row}.registers"
            else:
                table[name] = f"{row}.logic"
        elif row == "clock":
            table[name] = "clock_buffer"
        else:
            table[name] = row
    return table


class Attribution:
    """Unit that a top-level cell drives, found forward through other top-level
    cells to the first cells of a unit or a memory. Where the loads lie in
    several units, the unit with the most loads is taken. A cell that drives
    only ports is credited to the unit of its driver."""

    def __init__(self, netlist, rows):
        self.netlist = netlist
        self.rows = rows
        self.memo = {}
        self.drivers = {}
        for net, connections in netlist.nets.items():
            for cell, pin in connections:
                if cell != "PIN" and cell in netlist.cells and netlist.is_output(cell, pin):
                    self.drivers[net] = cell

    def unit_of_cell(self, cell):
        row = self.rows.get(cell)
        if row in UNIT_ROWS:
            return row
        if row is None and MACRO.match(self.netlist.cells[cell][0]):
            return by_name(cell)
        return None

    def forward(self, name):
        if name in self.memo:
            return self.memo[name]
        self.memo[name] = collections.Counter()
        found = collections.Counter()
        seen = {name}
        queue = list(self.netlist.outputs(name))
        while queue:
            net = queue.pop()
            for cell, _ in self.netlist.loads(net):
                if cell in seen:
                    continue
                seen.add(cell)
                unit = self.unit_of_cell(cell)
                if unit:
                    found[unit] += 1
                elif self.rows.get(cell) in ATTRIBUTED and not SEQUENTIAL.match(self.netlist.cells[cell][0]):
                    queue.extend(self.netlist.outputs(cell))
        self.memo[name] = found
        return found

    def backward(self, name):
        seen = {name}
        queue = [name]
        while queue:
            cell = queue.pop()
            for pin, net in self.netlist.pins_of[cell]:
                if self.netlist.is_output(cell, pin):
                    continue
                driver = self.drivers.get(net)
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                unit = self.unit_of_cell(driver)
                if unit:
                    return unit
                if self.rows.get(driver) in ATTRIBUTED:
                    queue.append(driver)
        return None

    def unit(self, name):
        found = self.forward(name)
        if found:
            return sorted(found.items(), key=lambda item: (-item[1], UNIT_ROWS.index(item[0])))[0][0]
        return self.backward(name) or "ports"


def hold_endpoints(netlist, rows):
    """Endpoint class and unit of every hold buffer: its chain of buffers is
    followed forward to the cells that are not buffers, and through gates to
    the registers, memories and ports behind them. A buffer whose input cone
    reaches ring_in or sync_in through gates is a ring input's."""
    drivers = {}
    for net, connections in netlist.nets.items():
        for cell, pin in connections:
            if cell != "PIN" and cell in netlist.cells and netlist.is_output(cell, pin):
                drivers[net] = cell

    # Ports in the fan-in of a net through gates, stopping at registers
    port_cone = {}

    def ports_behind(net):
        if net in port_cone:
            return port_cone[net]
        port_cone[net] = set()
        found = {pin for cell, pin in netlist.nets[net] if cell == "PIN"}
        cell = drivers.get(net)
        if cell is not None and not SEQUENTIAL.match(netlist.cells[cell][0]) and not MACRO.match(netlist.cells[cell][0]):
            for pin, input_net in netlist.pins_of[cell]:
                if not netlist.is_output(cell, pin):
                    found |= ports_behind(input_net)
        port_cone[net] = found
        return found

    def from_ring(name):
        for pin, net in netlist.pins_of[name]:
            if pin == "A":
                return any(re.match(r"^(ring_in|sync_in)", port) for port in ports_behind(net))
        return False

    result = {}
    for name, row in rows.items():
        if row not in ("hold_memory", "hold_register"):
            continue
        ring = from_ring(name)
        classes = collections.Counter()
        units = collections.Counter()
        through_logic = False
        seen = {name}
        queue = [(net, False) for net in netlist.outputs(name)]
        while queue:
            net, after_gate = queue.pop()
            if any(cell == "PIN" for cell, _ in netlist.nets[net]):
                classes["output_port"] += 1
            for cell, pin in netlist.loads(net):
                if cell in seen:
                    continue
                seen.add(cell)
                master = netlist.cells[cell][0]
                unit = by_name(cell) if by_name(cell) in UNIT_ROWS else rows.get(cell, "top")
                if MACRO.match(master):
                    classes["memory_input"] += 1
                    units[by_name(cell)] += 1
                elif SEQUENTIAL.match(master) and not CLOCK_GATE.match(master):
                    if pin == "SI":
                        classes["scan_input"] += 1
                    elif "u_delay.line" in cell and pin == "D":
                        classes["delay_line"] += 1
                    else:
                        classes["register"] += 1
                    units[unit] += 1
                else:
                    if not BUFFER.match(master):
                        after_gate = True
                    queue.extend((output, after_gate) for output in netlist.outputs(cell))
                    through_logic = through_logic or after_gate
        if ring:
            endpoint = "ring_input"
        else:
            endpoint = next((key for key, _ in HOLD_CLASSES if classes[key]), "none")
        unit = units.most_common(1)[0][0] if units else "ports"
        result[name] = (endpoint, unit, through_logic)
    return result


def power_report(layout, rows, power, areas, report_file, stages=()):
    table = kind_rows(layout, rows)
    missing = [name for name in table if plain(name) not in power]
    if missing:
        raise LayoutError(f"{len(missing)} cells have no power row, such as {missing[:3]}")
    unsized = sorted({layout.cells[name][0] for name in table if layout.cells[name][0] not in areas})
    if unsized:
        raise LayoutError(f"{len(unsized)} masters have no LEF size, such as {unsized[:3]}")

    def add(totals, key, name):
        values = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        values[0] += 1
        values[1] += areas.get(layout.cells[name][0], 0.0)
        for index, value in enumerate(power[plain(name)]):
            values[2 + index] += value * 1e3

    totals = {}
    for name, key in table.items():
        add(totals, key, name)
    memories = {}
    for name, (master, _) in layout.cells.items():
        if physical_kind(master) == "macro":
            add(memories, "memories", name)

    titles = {row: title for row, title, _ in ROWS}
    header = f"{'Row':40s} {'Cells':>8s} {'Area um2':>10s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} {'Total mW':>9s}"

    def line(title, values):
        cells, area, internal, switching, leakage, total = values
        return f"{title:40s} {cells:8,d} {area:10.1f} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}"

    def summed(keys):
        values = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            for index, value in enumerate(totals.get(key, [0] * 6)):
                values[index] += value
        return values

    print()
    print("Cells, area and power at the workload by unit and kind")
    print()
    print(header)
    for unit in UNIT_ROWS:
        for part in ("registers", "logic"):
            print(line(f"{titles[unit]}, {part}", summed([f"{unit}.{part}"])))
    for key, title in KIND_ROWS:
        print(line(title, summed([key])))
    cells_total = summed(set(table.values()))
    print(line("Standard cells", cells_total))
    print(line("Memories (Liberty power)", memories.get("memories", [0] * 6)))
    print()

    print("Power by kind")
    print()
    print(header + f" {'Share':>7s}")
    kinds = (
        ("Registers", [f"{unit}.registers" for unit in UNIT_ROWS]),
        ("Logic of the units and the top level", [f"{unit}.logic" for unit in UNIT_ROWS] + ["top"]),
        ("Hold buffers at memory inputs", ["hold_memory"]),
        ("Hold buffers elsewhere", ["hold_register"]),
        ("Setup and slew buffers, rebuilt gates", ["repair", "restructured"]),
        ("Clock tree buffers", ["clock_buffer"]),
        ("Clock gates", ["clock_gate"]),
        ("Scan lockups and enable tree", ["lockup", "scan_enable"]),
        ("Port buffers and feedthroughs", ["port", "feedthrough"]),
        ("Spare cells", ["spare"]),
    )
    for title, keys in kinds:
        values = summed(keys)
        print(line(title, values) + f" {100.0 * values[5] / cells_total[5]:6.1f}%")
    print(line("Standard cells", cells_total))
    print()

    # Clock network by tree and level. Registers' clock pins are inside
    # their internal power, which the table of instances does not split.
    levels = (
        ("root", "Root buffers", re.compile(r"^(clkbuf_0_|(core|ring)_clk_root)")),
        ("leaf", "Leaf buffers", re.compile(r"^clkbuf_leaf_")),
        ("macro", "Memory clock pin buffers", re.compile(r"^macro_clock_(buffer|pad)_")),
        ("trunk", "Trunk buffers", re.compile(r"^clkbuf_")),
    )
    network = {}
    for name, key in table.items():
        if key == "clock_buffer":
            level = next(level for level, _, pattern in levels if pattern.match(name))
            tree = "ring" if "ring_clk" in name else "core"
            add(network, (tree, level), name)
        elif key == "clock_gate":
            add(network, ("core", "gate"), name)
        elif key == "feedthrough" and re.match(r"^(core|ring)_clk_chain_", name):
            add(network, (name.split("_")[0], "feedthrough"), name)
    print("Clock network by tree and level")
    print()
    print(header)
    titles_of = {level: title for level, title, _ in levels}
    titles_of.update(gate="Clock gates", feedthrough="Clock feedthrough repeaters")
    for tree in ("core", "ring"):
        for level in ("root", "trunk", "leaf", "macro", "gate", "feedthrough"):
            if (tree, level) in network:
                print(line(f"{tree}_clk, {titles_of[level].lower()}", network[(tree, level)]))
    clock_total = [sum(values[index] for values in network.values()) for index in range(6)]
    print(line("Clock network", clock_total))
    print(line("Registers, for reference", summed([f"{unit}.registers" for unit in UNIT_ROWS])))
    print()

    # Cells of the top level, of repair and of hold repair by the unit they drive
    netlist = Netlist(layout)
    attribution = Attribution(netlist, rows)
    credited = collections.defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if row in ATTRIBUTED:
            unit = attribution.unit(name)
            credited[(unit, row)][0] += 1
            credited[(unit, row)][1] += power[plain(name)][3] * 1e3
    print("Top-level cells by the unit that they drive (cells, total mW)")
    print()
    print(f"{'Unit':24s}" + "".join(f" {row:>20s}" for row in ATTRIBUTED))
    for unit in UNIT_ROWS + ("ports",):
        if not any(credited[(unit, row)][0] for row in ATTRIBUTED):
            continue
        cells = "".join(f" {credited[(unit, row)][0]:10,d} {credited[(unit, row)][1]:9.3f}" for row in ATTRIBUTED)
        print(f"{titles.get(unit, 'Ports only'):24s}{cells}")
    print()

    # Hold buffers by the endpoint that their chain serves
    endpoints = hold_endpoints(netlist, rows)
    by_class = collections.Counter()
    by_class_unit = collections.Counter()
    via_logic = collections.Counter()
    for name, (endpoint, unit, through_logic) in endpoints.items():
        key = (rows[name], endpoint)
        by_class[key] += 1
        by_class_unit[(endpoint, unit)] += 1
        if through_logic:
            via_logic[key] += 1
    print("Hold buffers by the endpoint class that their chain reaches first")
    print()
    print(f"{'Class':28s} {'At memories':>12s} {'Elsewhere':>10s} {'Total':>8s} {'Through gates':>14s}")
    for endpoint, title in HOLD_CLASSES + (("none", "No endpoint found"),):
        memory = by_class[("hold_memory", endpoint)]
        other = by_class[("hold_register", endpoint)]
        gates = via_logic[("hold_memory", endpoint)] + via_logic[("hold_register", endpoint)]
        if memory + other:
            print(f"{title:28s} {memory:12,d} {other:10,d} {memory + other:8,d} {gates:14,d}")
    print(f"{'Total':28s} {sum(v for (r, _), v in by_class.items() if r == 'hold_memory'):12,d} "
          f"{sum(v for (r, _), v in by_class.items() if r == 'hold_register'):10,d} {sum(by_class.values()):8,d}")
    print()
    # Stage that added each hold buffer: the first earlier layout that holds it
    if stages:
        added = {}
        names = [name for name in endpoints]
        for stage, path in stages:
            earlier = read_def(path, with_nets=False).cells
            for name in names:
                if name not in added and name in earlier:
                    added[name] = stage
        titles_of = dict(HOLD_CLASSES)
        order = [stage for stage, _ in stages] + ["final"]
        print("Hold buffers by the stage that added them and endpoint class")
        print()
        print(f"{'Class':32s}" + "".join(f" {stage:>12s}" for stage in order))
        for endpoint, title in HOLD_CLASSES:
            counts = collections.Counter(added.get(name, "final") for name, (e, _, _) in endpoints.items() if e == endpoint)
            if counts:
                print(f"{title:32s}" + "".join(f" {counts[stage]:12,d}" for stage in order))
        counts = collections.Counter(added.get(name, "final") for name in endpoints)
        print(f"{'Total':32s}" + "".join(f" {counts[stage]:12,d}" for stage in order))
        print()

    print("Hold buffers by endpoint class and unit of the endpoint")
    print()
    units = [unit for unit in UNIT_ROWS + ("lockup", "top", "ports") if any(by_class_unit[(e, unit)] for e, _ in HOLD_CLASSES)]
    print(f"{'Class':28s}" + "".join(f" {unit:>9s}" for unit in units))
    for endpoint, title in HOLD_CLASSES:
        if any(by_class_unit[(endpoint, unit)] for unit in units):
            print(f"{title:28s}" + "".join(f" {by_class_unit[(endpoint, unit)]:9,d}" for unit in units))
    print()

    # Against the sign-off command's figures
    if report_file:
        with open(report_file) as handle:
            figures = json.load(handle)["figures"]
        logic = figures["power_mw"] - figures["macro_power_mw"]
        memory = memories.get("memories", [0] * 6)[5]
        print(f"placed cells {cells_total[0]:,d} against {figures['placed_cells']:,.0f}, "
              f"cell area {cells_total[1]:,.1f} um2 against {figures['cell_area_um2']:,.1f} um2")
        print(f"standard cell power {cells_total[5]:.3f} mW against power_mw less macro_power_mw {logic:.3f} mW")
        print(f"memory Liberty power {memory:.3f} mW, macro_power_mw {figures['macro_power_mw']:.3f} mW, "
              f"allowance added per memory instance {figures['macro_power_mw'] - memory:.3f} mW")
        print(f"clock network {clock_total[5]:.3f} mW against clock_power_mw {figures['clock_power_mw']:.3f} mW, "
              f"registers {summed([f'{unit}.registers' for unit in UNIT_ROWS] + ['lockup'])[5]:.3f} mW "
              f"against sequential_power_mw {figures['sequential_power_mw']:.3f} mW")
    return cells_total


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a DEF by unit and layout step.")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--expect", type=int, help="total that the count must equal")
    parser.add_argument("--power", help="power of each instance, as the sign-off command's instances.tsv")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs for the area of each master")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"),
                        help="kit whose cell LEFs give the spare cells' area where --lef is not given")
    parser.add_argument("--report", help="the sign-off command's report.json, to compare totals with")
    parser.add_argument("--stages", nargs="+", default=[], metavar="STAGE=DEF",
                        help="earlier layouts of the flow, in order, to find the stage that added each hold buffer")
    args = parser.parse_args()
    if args.power and not args.lef:
        print("unit_cells: FAIL --power needs --lef for the cell areas")
        return 1
    try:
        layout = read_def(args.def_file)
        rows, physical = classify(layout)
        lefs = args.lef or sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        total = report(args.def_file, layout, rows, physical, read_lef_areas(lefs))
    except (OSError, LayoutError) as error:
        print(f"unit_cells: FAIL {error}")
        return 1
    if args.power:
        try:
            stages = [tuple(stage.split("=", 1)) for stage in args.stages]
            if any(len(stage) != 2 for stage in stages):
                raise LayoutError("--stages takes STAGE=DEF")
            power_report(layout, rows, read_power(args.power), read_lef_areas(args.lef), args.report, stages)
        except (OSError, LayoutError, KeyError, ValueError) as error:
            print(f"unit_cells: FAIL {error}")
            return 1
    if args.expect is not None and total != args.expect:
        print(f"unit_cells: FAIL total {total:,d}, expected {args.expect:,d}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
