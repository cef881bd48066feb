#!/usr/bin/env python3
# ============================================================================
# compare_routing.py  Wiring of two DEFs compared net by net
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys

ROUTE_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
ELEMENT_SPLIT = re.compile(r"\s(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|SHAPE\s+\S+)|NEW)\s")
PROPERTY = re.compile(r"\s\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD|SHAPE)[A-Z]+\b")


def read_via_layers(lef_paths):
    """Layers of each via of the technology LEF files."""
    layers = {}
    for path in lef_paths:
        via = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    layers[via] = set()
                elif via and words[0] == "LAYER" and len(words) >= 2:
                    layers[via].add(words[1])
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
    return layers


def read_def(path, via_layers):
    """Routing elements of every regular net, the text of every special net
    and a hash of each other section."""
    nets = {}
    pins = {}
    special = {}
    sections = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if section is None:
                if words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                                          "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES"):
                    section = words[0]
                    sections[section] = hashlib.sha256()
                continue
            if words[:2] == ["END", section]:
                if statement:
                    sys.exit(f"compare_routing: FAIL {path}: unterminated statement in {section}")
                section = None
                continue
            sections[section].update(line.encode())
            if section == "VIAS" and words[:1] == ["-"]:
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    via_layers[words[1]] = set(match.groups())
                else:
                    via_layers.setdefault(words[1], set()).update(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line))
            if section not in ("NETS", "SPECIALNETS"):
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                if section == "NETS":
                    nets[name] = route_elements(text, path)
                    pins[name] = connection_count(text)
                else:
                    special[name] = route_elements(text, path)
    if section is not None:
        sys.exit(f"compare_routing: FAIL {path}: section {section} has no end")
    for required in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if required not in sections:
            sys.exit(f"compare_routing: FAIL {path} has no {required} section")
    return nets, pins, special, {name: digest.hexdigest() for name, digest in sections.items()}


def connection_count(text):
    """Pins of a net, counted ahead of its routing."""
    start = ROUTE_START.search(text)
    head = text[:start.start()] if start else text
    head = head.split(" + ")[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))


def route_elements(text, path):
    """Multiset of the wires, vias and patches of one net, each with its
    points written out in full."""
    start = ROUTE_START.search(text)
    if not start:
        return collections.Counter()
    routing = " " + text[start.start():].rstrip(" ;")
    end = PROPERTY.search(routing)
    if end:
        routing = routing[:end.start()]
    elements = collections.Counter()
    for piece in ELEMENT_SPLIT.split(routing):
        words = piece.split()
        if not words:
            continue
        elements[" ".join(expand_points(words, path))] += 1
    return elements


def expand_points(words, path):
    """Replaces each * of a point by the coordinate of the point before."""
    result = []
    previous = None
    index = 0
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            point = words[index + 1:close]
            if previous is not None and len(point) >= 2:
                point = [previous[axis] if value == "*" else value for axis, value in enumerate(point[:2])] + point[2:]
            if "*" in point[:2]:
                sys.exit(f"compare_routing: FAIL {path}: unparsed point '{' '.join(words)}'")
            if len(point) >= 2 and (index == 0 or words[index - 1] != "RECT"):
                previous = point[:2]
            result.extend(["(", *point, ")"])
            index = close + 1
        else:
            result.append(words[index])
            index += 1
    return result


def element_layers(element, via_layers, path):
    words = element.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in via_layers:
            layers |= via_layers[word]
    return layers


def difference(before, after, via_layers, path):
    removed = before - after
    added = after - before
    layers = set()
    for element in list(removed) + list(added):
        layers |= element_layers(element, via_layers, path)
    return sum(removed.values()), sum(added.values()), layers


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d*)", name)
    return (int(match.group(2) or 0), match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--touched", required=True, help="file with the names of the nets that the ECO routes again")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF that defines the vias")
    parser.add_argument("--hold", action="store_true", help="fail when an untouched net moved")
    parser.add_argument("--layers", help="comma-separated layers and cuts that the ECO may change; others fail")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    allowed = set(args.layers.split(",")) if args.layers else None

    via_layers = read_via_layers(args.lef)
    start_nets, _, start_special, start_sections = read_def(args.start, via_layers)
    result_nets, result_pins, result_special, result_sections = read_def(args.result, via_layers)
    with open(args.touched) as file:
        touched = {line.strip() for line in file if line.strip()}

    lines = [f"compare_routing: start {args.start}", f"compare_routing: result {args.result}"]
    failures = []
    changed_layers = set()

    missing = sorted(name for name in touched if name not in result_nets and name not in start_nets)
    for name in missing:
        failures.append(f"touched net {name} is in neither layout")

    lines.append("")
    lines.append(f"Touched nets: {len(touched)}")
    for name in sorted(touched):
        before = start_nets.get(name, collections.Counter())
        after = result_nets.get(name, collections.Counter())
        removed, added, layers = difference(before, after, via_layers, args.start)
        changed_layers |= layers
        state = "removed" if name not in result_nets else "new" if name not in start_nets else "rerouted"
        if name in result_nets and not after and result_pins[name] > 1:
            failures.append(f"touched net {name} joins {result_pins[name]} pins and has no wire in the result")
        lines.append(f"  {name:<60} {state:<9} -{removed:<5} +{added:<5} {' '.join(sorted(layers, key=layer_order))}")

    moved = []
    for name in sorted(set(start_nets) | set(result_nets)):
        if name in touched:
            continue
        before = start_nets.get(name)
        after = result_nets.get(name)
        if before is None or after is None:
            failures.append(f"untouched net {name} is only in the {'result' if before is None else 'start'}")
            continue
        if before != after:
            removed, added, layers = difference(before, after, via_layers, args.start)
            changed_layers |= layers
            moved.append((name, removed, added, layers))
    lines.append("")
    lines.append(f"Untouched nets whose wires moved: {len(moved)} of {len(start_nets) - len(touched & set(start_nets))}")
    for name, removed, added, layers in moved:
        lines.append(f"  {name:<60} -{removed:<5} +{added:<5} {' '.join(sorted(layers, key=layer_order))}")
    if moved and args.hold:
        failures.append(f"{len(moved)} untouched nets moved")

    special_moved = []
    for name in sorted(set(start_special) | set(result_special)):
        if start_special.get(name) != result_special.get(name):
            removed, added, layers = difference(start_special.get(name, collections.Counter()),
                                                result_special.get(name, collections.Counter()), via_layers, args.start)
            changed_layers |= layers
            special_moved.append(name)
            failures.append(f"special net {name} changed: -{removed} +{added} on {' '.join(sorted(layers, key=layer_order))}")
    lines.append("")
    lines.append(f"Special nets changed: {len(special_moved)} of {len(start_special)}"
                 + (f" ({' '.join(special_moved)})" if special_moved else ""))

    lines.append("")
    lines.append("Other sections:")
    for section in sorted(set(start_sections) | set(result_sections)):
        if section in ("NETS", "SPECIALNETS"):
            continue
        same = start_sections.get(section) == result_sections.get(section)
        lines.append(f"  {section:<16} {'unchanged' if same else 'changed'}")
        if not same and section in ("COMPONENTS", "PINS", "BLOCKAGES", "FILLS"):
            failures.append(f"section {section} changed")

    lines.append("")
    lines.append(f"Layers whose shapes changed: {' '.join(sorted(changed_layers, key=layer_order)) or 'none'}")
    if allowed is not None:
        outside = sorted(changed_layers - allowed, key=layer_order)
        lines.append(f"Layers that the ECO may change: {' '.join(sorted(allowed, key=layer_order))}")
        if outside:
            failures.append(f"shapes changed on {' '.join(outside)}, outside the ECO's layers")

    lines.append("")
    if failures:
        lines.extend(f"compare_routing: FAIL {failure}" for failure in failures)
    else:
        lines.append(f"compare_routing: PASS {len(touched)} touched nets, {len(moved)} untouched nets moved, "
                     f"layers {' '.join(sorted(changed_layers, key=layer_order)) or 'none'}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[-len(failures) - 1:] if failures else lines[-1:]))
    print(f"compare_routing: report {args.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
