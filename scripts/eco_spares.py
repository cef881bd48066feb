#!/usr/bin/env python3
# ============================================================================
# eco_spares.py  Spare cells that an ECO layout consumes
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

CLOCKS = ("core_clk", "ring_clk")
REPEATER = re.compile(r"^(BUF|HB|INV)")
GENERATOR = "make eco-spares (scripts/eco_spares.py)"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spares(path):
    """Creation list: group, master, clock and tied value of every spare, in list order."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 8 or not words[0].isdigit() or words[6] not in CLOCKS + ("-",) \
                    or words[7] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            spares[plain(words[1])] = dict(group=int(words[0]), master=words[2], clock=words[6])
    if not spares:
        raise CheckError(f"{path} lists no spare cells")
    return spares


def read_successors(path):
    """Next element of every chain element, from the chain file."""
    successors = {}
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or words[2] not in CLOCKS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chains[int(words[0])].append(plain(words[1]))
    for elements in chains.values():
        for element, following in zip(elements, elements[1:]):
            successors[element] = following
    return successors


def read_directions(platform, masters):
    """Direction of every pin of the given masters, from the kit's LEF."""
    directions = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions.setdefault(macro, {})[pin] = words[1]
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    missing = sorted(set(masters) - set(directions))
    if missing:
        raise CheckError(f"no LEF pins of {', '.join(missing)} under {platform}/lef")
    return directions


REFERENCE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_layout(path):
    """Master of every component, and the pins of every net."""
    masters = {}
    nets = {}
    section = None
    ended = set()
    name = None
    words = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("COMPONENTS", "NETS"):
                    section = tokens[0]
                continue
            if tokens[:2] == ["END", section]:
                if section == "NETS" and name is not None:
                    nets[name] = REFERENCE.findall(" ".join(words))
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if tokens[0] == "-" and len(tokens) > 2:
                    masters[plain(tokens[1])] = tokens[2]
                continue
            if tokens[0] == "-":
                if name is not None:
                    nets[name] = REFERENCE.findall(" ".join(words))
                name = plain(tokens[1])
                tokens = tokens[2:]
                words = []
                collecting = True
            if not collecting:
                continue
            for token in tokens:
                if token in ("+", ";"):
                    collecting = False
                    break
                words.append(token)
    for section in ("COMPONENTS", "NETS"):
        if section not in ended:
            raise CheckError(f"{path}: no complete {section} section")
    nets = {net: [(plain(instance), pin) for instance, pin in pins] for net, pins in nets.items()}
    return masters, nets


# ----------------------------------------------------------------------------
# Use of each spare
# ----------------------------------------------------------------------------

def reaches_alone(flop, net, successor, masters, nets, pin_nets):
    """Whether a QN net reaches the chain successor's scan input and nothing else.

    Hold and slew repeaters stand between many spare flops and their
    successors, so the path is followed through them.
    """
    driver = (flop, "QN")
    for _ in range(64):
        if net is None:
            return False
        loads = [pin for pin in nets.get(net, []) if pin != driver]
        if len(loads) != 1:
            return False
        instance, pin = loads[0]
        if instance == successor:
            return pin in ("SI", "D")
        if not REPEATER.match(masters.get(instance, "")) or pin != "A":
            return False
        driver = (instance, "Y")
        net = pin_nets.get(driver)
    return False


def derive(def_file, spares_file, chains_file, platform):
    """Consumed spares with the pins that make them used, and the spares left by group and kind.

    A flop is used when its D leaves its group's tie net or its QN drives
    more than its chain successor's scan input, because SE, SI, CLK and QN
    of every spare flop are on the chain from its creation. A gate is used
    when an input leaves the tie net or its output gains a load. A tie cell
    is used when its net reaches a pin outside its own group.
    """
    for path in (def_file, spares_file, chains_file):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    spares = read_spares(spares_file)
    successors = read_successors(chains_file)
    directions = read_directions(platform, {entry["master"] for entry in spares.values()})
    masters, nets = read_layout(def_file)
    pin_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net

    # Tie net of every group
    ties = {}
    for name, entry in spares.items():
        outputs = [pin for pin, way in directions[entry["master"]].items() if way == "OUTPUT"]
        if entry["clock"] == "-" and outputs and not [pin for pin, way in directions[entry["master"]].items()
                                                        if way == "INPUT"]:
            net = pin_nets.get((name, outputs[0]))
            if net is None:
                raise CheckError(f"tie cell {name} of group {entry['group']} drives no net")
            ties[entry["group"]] = (name, net)
    groups = sorted({entry["group"] for entry in spares.values()})
    untied = [group for group in groups if group not in ties]
    if untied:
        raise CheckError(f"group {untied[0]} has no tie cell in {spares_file}")

    consumed = {}
    missing = []
    for name, entry in spares.items():
        group = entry["group"]
        tie_cell, tie_net = ties[group]
        pins = directions[entry["master"]]
        if not any((name, pin) in pin_nets for pin in pins):
            missing.append(name)
            continue
        reasons = []
        if name == tie_cell:
            strangers = [(instance, pin) for instance, pin in nets[tie_net]
                         if instance not in spares or spares[instance]["group"] != group]
            if strangers:
                output = next(pin for pin, way in pins.items() if way == "OUTPUT")
                reasons.append(f"{output}={tie_net}")
        elif entry["clock"] != "-":
            if pin_nets.get((name, "D")) != tie_net:
                reasons.append(f"D={pin_nets.get((name, 'D'), 'open')}")
            successor = successors.get(name)
            if successor is None:
                raise CheckError(f"spare flop {name} has no successor in {chains_file}")
            output = pin_nets.get((name, "QN"))
            if not reaches_alone(name, output, successor, masters, nets, pin_nets):
                reasons.append(f"QN={output or 'open'}")
        else:
            for pin, way in sorted(pins.items()):
                net = pin_nets.get((name, pin))
                if way == "INPUT" and net != tie_net:
                    reasons.append(f"{pin}={net or 'open'}")
                elif way == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    reasons.append(f"{pin}={net}")
        if reasons:
            consumed[name] = reasons
    if missing:
        raise CheckError(f"{len(missing)} spare cells of {spares_file} have no pin in the nets of {def_file}, "
                         f"first {missing[0]}")
    return spares, consumed, ties


def kind(entry):
    if entry["clock"] != "-":
        return entry["clock"]
    return entry["master"].split("_")[0]


NOTE = (f"Generated by {GENERATOR} from the",
        "ECO's final DEF and the creation list and chain file of the released",
        "layout. Edits are lost when it is generated again.")


def render(title, spares, consumed, ties, note=NOTE, file_name="spares_consumed.txt"):
    """Text of the consumed list, the same for the build and the committed copy."""
    tie_cells = {cell for cell, _ in ties.values()}
    kinds = []
    for name, entry in spares.items():
        if name not in tie_cells and kind(entry) not in kinds:
            kinds.append(kind(entry))
    left = {entry["group"]: collections.Counter() for entry in spares.values()}
    for name, entry in spares.items():
        if name not in tie_cells and name not in consumed:
            left[entry["group"]][kind(entry)] += 1
    rule = "# " + "=" * 76
    lines = [rule, f"# {file_name}  {title}", rule, ""] + [f"# {line}" for line in note] + ["",
             "# Consumed spares, with the pins that left the tie net or gained a load",
             f"# {'':8s} {'group':>5s}  {'instance':24s} {'master':22s} {'clock':9s} pins"]
    for name, entry in sorted(spares.items(), key=lambda item: (item[1]["group"], item[0])):
        if name in consumed:
            lines.append(f"{'consumed':10s} {entry['group']:>5d}  {name:24s} {entry['master']:22s} "
                         f"{entry['clock']:9s} {' '.join(consumed[name])}")
    lines += ["", "# Spares left by group, tie cells apart",
              f"# {'':8s} {'group':>5s}  " + " ".join(f"{name:>8s}" for name in kinds)]
    total = collections.Counter()
    for group in sorted(left):
        total.update(left[group])
        lines.append(f"{'left':10s} {group:>5d}  " + " ".join(f"{left[group][name]:>8d}" for name in kinds))
    lines.append(f"{'total':10s} {'-':>5s}  " + " ".join(f"{total[name]:>8d}" for name in kinds))
    return "\n".join(lines) + "\n"


def parse(path):
    """Consumed entries and left rows of a written list."""
    consumed = {}
    left = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "consumed" and len(words) >= 6:
                consumed[words[2]] = " ".join(words[1:])
            elif words[0] in ("left", "total") and len(words) >= 3:
                left[(words[0], words[1])] = " ".join(words[2:])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return consumed, left


def compare(path, text):
    """Differences between a committed list and the one the layout gives, each naming its spare or group."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    listed, listed_left = parse(path)
    shown, shown_left = {}, {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "consumed":
            shown[words[2]] = " ".join(words[1:])
        elif words and words[0] in ("left", "total"):
            shown_left[(words[0], words[1])] = " ".join(words[2:])
    differences = []
    for name in sorted(set(shown) - set(listed)):
        differences.append(f"spare {name} is used in the layout ({shown[name].split(None, 4)[-1]}) "
                           f"and missing from {path}")
    for name in sorted(set(listed) - set(shown)):
        differences.append(f"spare {name} is listed as consumed in {path} and free in the layout")
    for name in sorted(set(listed) & set(shown)):
        if listed[name] != shown[name]:
            differences.append(f"spare {name} is '{listed[name]}' in {path} and '{shown[name]}' in the layout")
    for key in sorted(set(listed_left) | set(shown_left)):
        if listed_left.get(key) != shown_left.get(key):
            differences.append(f"{'group ' + key[1] if key[0] == 'left' else 'the total'} leaves "
                               f"'{shown_left.get(key, 'no row')}' in the layout and "
                               f"'{listed_left.get(key, 'no row')}' in {path}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="List the spare cells that an ECO layout consumes and those "
                                                 "left in each group.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--spares", required=True, help="creation list of the released layout")
    parser.add_argument("--chains", required=True, help="chain file of the released layout")
    parser.add_argument("--title", default="Spare cells consumed by the ECO")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    options = parser.parse_args()
    try:
        spares, consumed, ties = derive(options.def_file, options.spares, options.chains, options.platform)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"eco_spares: FAIL {error}")
        return 1
    text = render(options.title, spares, consumed, ties)
    with open(options.out, "w") as handle:
        handle.write(text)
    groups = sorted({spares[name]["group"] for name in consumed})
    flops = sum(1 for name in consumed if spares[name]["clock"] != "-")
    print(f"eco_spares: {len(consumed)} spares consumed ({flops} flops) in {len(groups)} groups "
          f"({', '.join(map(str, groups)) or 'none'}), written to {options.out}")
    for line in text.splitlines():
        if line.startswith(("consumed", "total")):
            print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
