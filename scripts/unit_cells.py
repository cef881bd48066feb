#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cell count of a layout by unit
# ============================================================================

import argparse
import collections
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
    (re.compile(r"^(clkbuf_|macro_clock_buffer_\d+$|(core|ring)_clk_root\d*$)"), "clock"),
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(rebuffer|load_slew)\d+(_\d+)?$"), "repair"),
    (re.compile(r"^remap\d+$"), "restructured"),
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

def report(path, layout, rows, physical):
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
    unplaced = sum(1 for name in rows if layout.cells[name][1] is None)
    if unplaced:
        print(f"unplaced cells {unplaced:,d}")
    return total


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a DEF by unit and layout step.")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--expect", type=int, help="total that the count must equal")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
        rows, physical = classify(layout)
    except (OSError, LayoutError) as error:
        print(f"unit_cells: FAIL {error}")
        return 1
    total = report(args.def_file, layout, rows, physical)
    if args.expect is not None and total != args.expect:
        print(f"unit_cells: FAIL total {total:,d}, expected {args.expect:,d}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
