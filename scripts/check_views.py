#!/usr/bin/env python3
# ============================================================================
# check_views.py  Ports, corners and arcs of the block's views
# ============================================================================

import argparse
import gzip
import itertools
import re
import sys


class ViewError(Exception):
    pass


def read_text(path, limit=-1):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read(limit)
    except OSError as error:
        raise ViewError(f"{path}: cannot be read ({error.strerror or error})")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-]+)
  | (?P<mark>[(){}:;,])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text, path):
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ViewError(f"{path}:{line}: unparsed text {value!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, value[1:-1] if kind == "string" else value, line))
        line += value.count("\n")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 1
        raise ViewError(f"{path}:{line}: {message}")

    def take(*kinds):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        kind, value, _ = tokens[position]
        if kind == "mark" and value not in kinds or kind != "mark" and kind not in kinds:
            fail(f"unparsed line at {value!r}")
        position += 1
        return value

    def peek():
        return tokens[position][1] if position < len(tokens) and tokens[position][0] == "mark" else None

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            values.append(take("word", "string"))
            if peek() == ",":
                take(",")
            elif peek() != ")":
                fail("unparsed argument list")
        take(")")
        return values

    def statements(group):
        while peek() != "}":
            line = tokens[position][2] if position < len(tokens) else 0
            name = take("word")
            if peek() == ":":
                take(":")
                if name in group.attributes:
                    fail(f"{name} is given twice in one {group.kind} group")
                group.attributes[name] = take("word", "string")
                take(";")
            elif peek() == "(":
                args = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, args, line)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                fail(f"unparsed line at {name!r}")

    line = tokens[0][2] if tokens else 1
    if not tokens or tokens[0][1] != "library":
        raise ViewError(f"{path}:{line}: no library group")
    position = 1
    library = Group("library", arguments(), line)
    take("{")
    statements(library)
    take("}")
    if position != len(tokens):
        fail("text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{where}: unparsed number list {text!r}")


class Table:
    """One lookup table, with its axes by variable name."""

    def __init__(self, group, templates, where):
        self.where = f"{where} {group.kind}"
        template = group.name()
        axes = []
        if template != "scalar":
            if template not in templates:
                raise ViewError(f"{self.where}: template {template} is not defined")
            variables, indices = templates[template]
            for number, variable in enumerate(variables, 1):
                own = group.complex.get(f"index_{number}")
                axes.append((variable, numbers(own[0][0], self.where) if own else indices[number - 1]))
        rows = group.complex.get("values")
        if not rows:
            raise ViewError(f"{self.where}: no values")
        self.values = [numbers(row, self.where) for row in rows[0]]
        self.axes = axes
        shape = [len(axis) for _, axis in axes]
        if not axes:
            ok = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(axes) == 1:
            ok = len(self.values) == 1 and len(self.values[0]) == shape[0]
        else:
            ok = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        if not ok or len(axes) > 2:
            raise ViewError(f"{self.where}: values do not fit the template")

    def variables(self):
        return [variable for variable, _ in self.axes]

    def at(self, point):
        def locate(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(axis) - 1 and axis[upper] < value:
                upper += 1
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            lower, upper, weight = locate(self.axes[0][1], point[self.axes[0][0]])
            row = self.values[0]
            return row[lower] + weight * (row[upper] - row[lower])
        low1, up1, weight1 = locate(self.axes[0][1], point[self.axes[0][0]])
        low2, up2, weight2 = locate(self.axes[1][1], point[self.axes[1][0]])
        rows = self.values
        first = rows[low1][low2] + weight2 * (rows[low1][up2] - rows[low1][low2])
        second = rows[up1][low2] + weight2 * (rows[up1][up2] - rows[up1][low2])
        return first + weight1 * (second - first)


def common_points(first, second):
    """Breakpoints of both tables inside the range that both cover."""
    if first.variables() != second.variables():
        if sorted(first.variables()) != sorted(second.variables()):
            return None
    grids = {}
    for variable, axis in first.axes:
        other = dict(second.axes)[variable]
        low, high = max(axis[0], other[0]), min(axis[-1], other[-1])
        grids[variable] = sorted({value for value in axis + other if low <= value <= high}) or [low]
    points = [{}]
    for variable, grid in grids.items():
        points = [dict(point, **{variable: value}) for point in points for value in grid]
    return points


DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = ("combinational", "rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")


class LibertyView:
    def __init__(self, path, cell_name):
        self.path = path
        library = parse_liberty(path)
        self.library = library
        self.name = library.name()
        for key in ("nom_process", "nom_temperature", "nom_voltage", "time_unit"):
            if key not in library.attributes:
                raise ViewError(f"{path}: library has no {key}")
        self.conditions = {key: float(library.attributes[key])
                           for key in ("nom_process", "nom_temperature", "nom_voltage")}
        self.time_unit = library.attributes["time_unit"]
        self.load_unit = ",".join(library.complex.get("capacitive_load_unit", [["none"]])[0]).lower()
        supplies = {args[0]: float(args[1]) for args in library.complex.get("voltage_map", []) if len(args) == 2}
        if "VDD" not in supplies:
            raise ViewError(f"{path}: library has no voltage_map for VDD")
        self.conditions["VDD"] = supplies["VDD"]
        self.operating = [(group.name(), {key: float(group.attributes[key]) for key in ("process", "temperature", "voltage")
                                          if key in group.attributes})
                          for group in library.children("operating_conditions")]

        templates = {}
        for group in library.children("lu_table_template"):
            variables = []
            indices = []
            for number in (1, 2, 3):
                if f"variable_{number}" in group.attributes:
                    variables.append(group.attributes[f"variable_{number}"])
                    index = group.complex.get(f"index_{number}")
                    if not index:
                        raise ViewError(f"{path}:{group.line}: template {group.name()} has no index_{number}")
                    indices.append(numbers(index[0][0], f"{path}:{group.line}"))
            templates[group.name()] = (variables, indices)

        types = {}
        for group in library.children("type"):
            try:
                types[group.name()] = (int(group.attributes["bit_width"]), int(group.attributes["bit_from"]),
                                       int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"{path}:{group.line}: type {group.name()} lacks bit_width, bit_from or bit_to")

        cells = [group for group in library.children("cell") if group.name() == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cell groups named {cell_name}")
        cell = cells[0]

        self.supplies = {}
        for group in cell.children("pg_pin"):
            self.supplies[group.name()] = group.attributes.get("pg_type", "")

        self.ports = {}
        self.pins = {}
        for group in cell.children("pin"):
            self.add_pin(group, group.attributes.get("direction"), templates)
            self.ports[group.name()] = (group.attributes.get("direction"), None)
        for bus in cell.children("bus"):
            name = bus.name()
            kind = bus.attributes.get("bus_type")
            if kind not in types:
                raise ViewError(f"{path}:{bus.line}: bus {name} has no type group")
            width, msb, lsb = types[kind]
            if width != abs(msb - lsb) + 1:
                raise ViewError(f"{path}:{bus.line}: type {kind} is {width} bits wide from {msb} to {lsb}")
            direction = bus.attributes.get("direction")
            bits = set()
            for group in bus.children("pin"):
                match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", group.name())
                if not match:
                    raise ViewError(f"{path}:{group.line}: pin {group.name()} inside bus {name}")
                bits.add(int(match.group(1)))
                self.add_pin(group, group.attributes.get("direction", direction), templates)
            if bits != set(range(min(msb, lsb), max(msb, lsb) + 1)):
                raise ViewError(f"{path}:{bus.line}: bus {name} has pins for {len(bits)} of its {width} bits")
            self.ports[name] = (direction, (msb, lsb))
        if not self.ports:
            raise ViewError(f"{path}: cell {cell_name} has no pins")

    def add_pin(self, group, direction, templates):
        where = f"{self.path}:{group.line} pin {group.name()}"
        if group.name() in self.pins:
            raise ViewError(f"{where}: a second pin of that name")
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{where}: direction {direction}")
        arcs = {}
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path") and not related:
                raise ViewError(f"{self.path}:{timing.line}: {kind} arc of {group.name()} has no related_pin")
            # The writer puts the early times in groups with an sdf_cond and
            # the late ones in groups without.
            timing_key = (related, kind, timing.attributes.get("timing_sense", ""),
                          "early" if "sdf_cond" in timing.attributes else "late")
            tables = {}
            for table in timing.groups:
                tables[table.kind] = Table(table, templates, f"{self.path}:{table.line} {group.name()}")
            if kind in DELAY_TYPES and not all(name in tables for name in DELAY_TABLES):
                raise ViewError(f"{self.path}:{timing.line}: {kind} arc of {group.name()} lacks cell_rise or cell_fall")
            if timing_key in arcs:
                raise ViewError(f"{self.path}:{timing.line}: a second {kind} arc of {group.name()} from {related}")
            arcs[timing_key] = tables
        self.pins[group.name()] = (direction, arcs)


def kit_conditions(path):
    """PVT and units of a kit library, from its header."""
    text = read_text(path, 1 << 20)
    if "cell (" not in text:
        raise ViewError(f"{path}: no cell group in its first megabyte")
    header = text[:text.find("cell (")]
    found = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.eE+]+)\s*;", header)
        if not match:
            raise ViewError(f"{path}: no {key}")
        found[key] = float(match.group(1))
    match = re.search(r"\bvoltage_map\s*\(\s*VDD\s*,\s*([-0-9.eE+]+)\s*\)", header)
    if not match:
        raise ViewError(f"{path}: no voltage_map for VDD")
    found["VDD"] = float(match.group(1))
    unit = re.search(r'\btime_unit\s*:\s*"?([^";]+)"?\s*;', header)
    load = re.search(r"\bcapacitive_load_unit\s*\(([^)]*)\)", header)
    if not unit or not load:
        raise ViewError(f"{path}: no time_unit or capacitive_load_unit")
    return found, unit.group(1).strip(), ",".join(part.strip() for part in load.group(1).split(",")).lower()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

LEF_NUMBER = r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?"


def read_lef(path, cell_name):
    ports = {}
    supplies = {}
    context = ["top"]
    macro = None
    pin = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        state = context[-1]
        if words[0] == "END":
            if len(words) > 2:
                raise ViewError(f"{where}: unparsed line {raw.strip()!r}")
            label = words[1] if len(words) == 2 else None
            if state == "top" and label == "LIBRARY":
                context.append("done")
            elif state == "units" and label == "UNITS":
                context.pop()
            elif state == "macro" and label == macro:
                context.pop()
            elif state == "pin" and label == pin[0]:
                name, direction, use = pin
                if direction is None:
                    raise ViewError(f"{where}: pin {name} has no DIRECTION")
                if use in ("POWER", "GROUND"):
                    supplies[name] = use
                else:
                    ports[name] = direction.lower()
                context.pop()
            elif state in ("port", "obs") and label is None:
                context.pop()
            else:
                raise ViewError(f"{where}: unparsed line {raw.strip()!r}")
            continue
        if not line.endswith(";") and words[0] not in ("MACRO", "PIN", "PORT", "OBS", "UNITS"):
            raise ViewError(f"{where}: unparsed line {raw.strip()!r}")
        words = line.rstrip(";").split()
        keyword = words[0]
        if state == "top" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if state == "top" and keyword == "UNITS" and len(words) == 1:
            context.append("units")
        elif state == "units" and keyword in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT",
                                              "VOLTAGE", "FREQUENCY"):
            continue
        elif state == "top" and keyword == "MACRO" and len(words) == 2:
            macro = words[1]
            if macro != cell_name:
                raise ViewError(f"{where}: macro {macro}, not {cell_name}")
            context.append("macro")
        elif state == "macro" and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            continue
        elif state == "macro" and keyword == "SIZE" and re.fullmatch(rf"SIZE {LEF_NUMBER} BY {LEF_NUMBER}", " ".join(words)):
            continue
        elif state == "macro" and keyword == "PIN" and len(words) == 2:
            if words[1] in ports or words[1] in supplies:
                raise ViewError(f"{where}: pin {words[1]} is given twice")
            pin = [words[1], None, None]
            context.append("pin")
        elif state == "macro" and keyword == "OBS" and len(words) == 1:
            context.append("obs")
        elif state == "pin" and keyword == "DIRECTION" and len(words) >= 2:
            pin[1] = words[1]
        elif state == "pin" and keyword == "USE" and len(words) == 2:
            pin[2] = words[1]
        elif state == "pin" and (keyword in ("SHAPE", "TAPERRULE", "PROPERTY") or keyword.startswith("ANTENNA")):
            continue
        elif state == "pin" and keyword == "PORT" and len(words) == 1:
            context.append("port")
        elif state in ("port", "obs") and keyword == "LAYER" and len(words) >= 2:
            continue
        elif state in ("port", "obs") and keyword == "RECT" and re.fullmatch(rf"RECT(?: MASK \d+)?(?: {LEF_NUMBER}){{4}}", " ".join(words)):
            continue
        elif state in ("port", "obs") and keyword in ("POLYGON", "VIA", "CLASS", "WIDTH"):
            continue
        else:
            raise ViewError(f"{where}: unparsed line {raw.strip()!r}")
    if context != ["top", "done"]:
        raise ViewError(f"{path}: ends without END LIBRARY" if context == ["top"]
                        else f"{path}: ends inside a {context[-1]} section")
    if macro is None:
        raise ViewError(f"{path}: no MACRO {cell_name}")
    return group_bits(ports, path), supplies


def group_bits(bits, where):
    """Gather bit pins name[i] into buses with their range."""
    ports = {}
    buses = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            ports[name] = (direction, None)
    for name, members in buses.items():
        if name in ports:
            raise ViewError(f"{where}: {name} is both a pin and a bus")
        directions = set(members.values())
        if len(directions) != 1:
            raise ViewError(f"{where}: bits of {name} differ in direction")
        indices = sorted(members)
        if indices != list(range(indices[0], indices[-1] + 1)):
            raise ViewError(f"{where}: bus {name} has gaps in its bits")
        ports[name] = (directions.pop(), (indices[-1], indices[0]))
    return ports


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def read_netlist(path, cell_name):
    text = read_text(path)
    statement = []
    statements = []
    line = 1
    start = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ViewError(f"{path}:{line}: unparsed text {value!r}")
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if not statement:
            start = line
        statement.append(value)
        if value == ";" or value == "endmodule":
            statements.append((start, statement))
            statement = []
    if statement:
        raise ViewError(f"{path}:{start}: statement without an end")

    header = None
    declared = {}
    ended = False
    for start, words in statements:
        where = f"{path}:{start}"
        head = words[0]
        if ended:
            raise ViewError(f"{where}: text after endmodule")
        if head == "module":
            if header is not None or len(words) < 4 or words[1] != cell_name or words[2] != "(":
                raise ViewError(f"{where}: unparsed module header, or a module other than {cell_name}")
            header = [word for word in words[3:-2] if word != ","]
            if words[-2:] != [")", ";"]:
                raise ViewError(f"{where}: unparsed module header")
        elif header is None:
            raise ViewError(f"{where}: statement before the module header")
        elif head in ("input", "output", "inout", "wire"):
            rest = words[1:-1]
            width = None
            if rest[:1] == ["["]:
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]" or not (rest[1] + rest[3]).isdigit():
                    raise ViewError(f"{where}: unparsed range")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            names = rest[0::2]
            if not names or any(separator != "," for separator in rest[1::2]):
                raise ViewError(f"{where}: unparsed declaration")
            if head != "wire":
                for name in names:
                    if name in declared:
                        raise ViewError(f"{where}: port {name} is declared twice")
                    declared[name] = (head, width)
        elif head == "assign":
            if "=" not in words:
                raise ViewError(f"{where}: unparsed assign")
        elif head == "endmodule":
            ended = True
        elif len(words) >= 5 and (words[2] == "(" or words[1] == "#"):
            if words[-2] != ")":
                raise ViewError(f"{where}: unparsed instance of {head}")
        else:
            raise ViewError(f"{where}: unparsed statement {' '.join(words[:6])!r}")
    if header is None or not ended:
        raise ViewError(f"{path}: no complete module {cell_name}")
    if set(header) != set(declared):
        missing = sorted(set(header) ^ set(declared))
        raise ViewError(f"{path}: header and declarations differ on {', '.join(missing[:5])}")
    return declared


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def describe(port):
    direction, width = port
    return f"{direction} [{width[0]}:{width[1]}]" if width else direction


def compare_ports(views, findings):
    names = set()
    for ports in views.values():
        names.update(ports)
    for name in sorted(names):
        seen = {view: ports.get(name) for view, ports in views.items()}
        shown = {view: describe(port) if port else "missing" for view, port in seen.items()}
        if len(set(shown.values())) != 1:
            findings.append(f"port {name}: " + ", ".join(f"{view} {text}" for view, text in shown.items()))
    return len(names)


def compare_tables(lower, higher, names, label, unit, findings):
    """Every delay of the lower view lies below the higher view's."""
    for table in DELAY_TABLES:
        first, second = lower[table], higher[table]
        points = common_points(first, second)
        if points is None:
            findings.append(f"{label} {table}: the tables of {names[0]} and {names[1]} have different variables")
            continue
        worst = max(first.at(point) - second.at(point) for point in points)
        if worst >= 0:
            findings.append(f"{label} {table}: {names[0]} is not below {names[1]}, by {worst:.2f} {unit} at worst")


def main():
    parser = argparse.ArgumentParser(description="Hold the block's LEF, Liberty views and netlist to each other.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--kit-lib", action="append", required=True, metavar="CORNER=FILE",
                        help="the kit's cell libraries of each corner, whose conditions the view must carry")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--typical")
    args = parser.parse_args()

    def pairs(entries, option):
        result = {}
        for entry in entries:
            corner, separator, path = entry.partition("=")
            if not separator or not path:
                parser.error(f"{option} {entry}: expected CORNER=FILE")
            result.setdefault(corner, []).append(path)
        return result

    libraries = pairs(args.lib, "--lib")
    kit_files = pairs(args.kit_lib, "--kit-lib")
    order = [args.fast] + ([args.typical] if args.typical else []) + [args.slow]
    for corner in order:
        if corner not in libraries:
            parser.error(f"no --lib for corner {corner}")
    findings = []
    try:
        lef_ports, lef_supplies = read_lef(args.lef, args.cell)
        netlist_ports = read_netlist(args.netlist, args.cell)
        views = {corner: LibertyView(paths[0], args.cell) for corner, paths in libraries.items()}
        kits = {corner: [kit_conditions(path) for path in paths] for corner, paths in kit_files.items()}
    except ViewError as error:
        print(f"check_views: FAIL {error}")
        return 1

    # Ports of every view
    port_views = {"LEF": lef_ports, "netlist": netlist_ports}
    for corner, view in views.items():
        port_views[corner] = view.ports
    count = compare_ports(port_views, findings)
    for corner, view in views.items():
        supplies = {name: {"primary_power": "POWER", "primary_ground": "GROUND"}.get(kind, kind)
                    for name, kind in view.supplies.items()}
        if supplies != lef_supplies:
            findings.append(f"{corner}: supply pins {sorted(supplies.items())} against the LEF's "
                            f"{sorted(lef_supplies.items())}")

    # Conditions of each corner
    for corner, view in views.items():
        if corner not in kits:
            findings.append(f"{corner}: no kit library was given for this corner")
            continue
        kit = kits[corner]
        if any(entry != kit[0] for entry in kit[1:]):
            findings.append(f"{corner}: the kit libraries given disagree on their conditions")
        conditions, time_unit, load_unit = kit[0]
        for key, value in conditions.items():
            if abs(view.conditions[key] - value) > 1e-6:
                findings.append(f"{corner}: {key} is {view.conditions[key]:g}, the kit's {corner} libraries "
                                f"have {value:g}")
        for name, values in view.operating:
            expected = {"process": conditions["nom_process"], "temperature": conditions["nom_temperature"],
                        "voltage": conditions["nom_voltage"]}
            if values != expected:
                findings.append(f"{corner}: operating conditions {name} are {values}, the kit's {expected}")
        if view.time_unit != time_unit or view.load_unit != load_unit:
            findings.append(f"{corner}: units {view.time_unit} and {view.load_unit}, the kit's {time_unit} "
                            f"and {load_unit}")
        if not view.name.endswith(f"_{corner}"):
            findings.append(f"{corner}: library {view.name} is not named for its corner")

    # Clocks, latency and feedthroughs
    feedthroughs = [(name, f"{name}_out") for name, (direction, width) in netlist_ports.items()
                    if direction == "input" and width is None
                    and netlist_ports.get(f"{name}_out", (None, None)) == ("output", None)]
    for corner, view in views.items():
        clocks = sorted(name for name, (direction, arcs) in view.pins.items()
                        if any(key[1] in ("min_clock_tree_path", "max_clock_tree_path") for key in arcs))
        for clock in args.clock:
            if clock not in view.pins:
                findings.append(f"{corner}: no pin {clock}")
                continue
            arcs = view.pins[clock][1]
            kinds = {key[1]: tables for key, tables in arcs.items()}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    findings.append(f"{corner}: latency arc {kind} of {clock} is missing")
            if "min_clock_tree_path" in kinds and "max_clock_tree_path" in kinds:
                for table in DELAY_TABLES:
                    low, high = kinds["min_clock_tree_path"][table], kinds["max_clock_tree_path"][table]
                    points = common_points(low, high)
                    if points is None or any(low.at(point) > high.at(point) for point in points):
                        findings.append(f"{corner}: {clock} min latency exceeds its max latency ({table})")
        if clocks != sorted(args.clock):
            findings.append(f"{corner}: latency arcs on {', '.join(clocks) or 'no pin'}, "
                            f"expected on {', '.join(sorted(args.clock))}")
        for source, target in feedthroughs:
            arcs = view.pins.get(target, (None, {}))[1]
            if not any(key[0] == source and key[1] == "combinational" for key in arcs):
                findings.append(f"{corner}: feedthrough arc {source} -> {target} is missing")

    # Outputs and arcs across corners
    slow = views[args.slow]
    outputs = [name for name, (direction, arcs) in slow.pins.items() if direction == "output"]
    compared = 0
    unit = slow.time_unit.lstrip("1") or slow.time_unit
    for name in outputs:
        if not any(key[1] in DELAY_TYPES for key in slow.pins[name][1]):
            findings.append(f"{args.slow}: output {name} has no delay arc")
    for lower, higher in itertools.combinations(order, 2):
        for name, (direction, arcs) in views[higher].pins.items():
            other = views[lower].pins.get(name)
            if other is None:
                continue
            if set(other[1]) != set(arcs):
                differing = sorted(set(other[1]) ^ set(arcs))
                findings.append(f"{lower} and {higher}: pin {name} has other arcs "
                                f"({', '.join(f'{key[1]} from {key[0] or name}' for key in differing[:3])})")
            for key, tables in arcs.items():
                if key[1] in DELAY_TYPES and key in other[1]:
                    label = f"{name} {key[1]}" + (f" from {key[0]} ({key[3]})" if key[0] else "")
                    compare_tables(other[1][key], tables, (lower, higher), label, unit, findings)
                    compared += 1

    for finding in findings:
        print(f"check_views: FAIL {finding}")
    if findings:
        print(f"check_views: FAIL {len(findings)} findings")
        return 1
    pins = sum(abs(width[0] - width[1]) + 1 if width else 1 for _, width in netlist_ports.values())
    print(f"check_views: PASS {count} ports ({pins} pins) alike in the LEF, the netlist and {len(views)} Liberty "
          f"views; {', '.join(order)} at the kit's conditions; latency on {', '.join(args.clock)}; "
          f"{len(feedthroughs)} feedthroughs; {compared} comparisons of delay arcs in corner order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
