#!/usr/bin/env python3
# ============================================================================
# check_revision.py  Metal revision tie wiring of a layout
# ============================================================================

import argparse
import re
import sys

BITS = 8
TIE = re.compile(r"^u_ring\.u_metal_revision\.g_bit\[(\d+)\]\.g_tie\.u_(high|low)$")
MASTER = {"high": re.compile(r"^TIEHIx1_ASAP7_75t_(L|R|SL)$"), "low": re.compile(r"^TIELOx1_ASAP7_75t_(L|R|SL)$")}
OUTPUT = {"high": "H", "low": "L"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
METAL = re.compile(r"METAL_REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(lines, first):
    """Statements of a DEF section, each from its '-' to its ';'."""
    text = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise CheckError(f"line {number}: statement not ended before {stripped}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        if not text and not stripped.startswith("-"):
            raise CheckError(f"line {number}: unparsed line in {first}: {stripped[:60]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)
            text = []
    raise CheckError(f"{first} section does not end")


def read_def(path):
    """Components by name and, per net, its connections."""
    try:
        with open(path) as handle:
            raw = handle.readlines()
    except OSError as error:
        raise CheckError(f"{path} is missing or unreadable ({error.strerror})")
    lines = iter(enumerate(raw, 1))
    components = {}
    nets = {}
    ended = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            for at, statement in statements(lines, "COMPONENTS"):
                fields = statement.split()
                if len(fields) < 3:
                    raise CheckError(f"line {at}: unparsed component: {statement[:60]}")
                components[unescape(fields[1])] = fields[2]
        elif words[0] == "NETS":
            for at, statement in statements(lines, "NETS"):
                head = statement.split(" + ")[0].rstrip(" ;")
                fields = head.split()
                if len(fields) < 2:
                    raise CheckError(f"line {at}: unparsed net: {statement[:60]}")
                pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
                nets[unescape(fields[1])] = pins
        elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
            ended = True
    if not ended:
        raise CheckError(f"{path} does not end with END DESIGN")
    if not components:
        raise CheckError(f"{path} has no COMPONENTS section")
    if not nets:
        raise CheckError(f"{path} has no NETS section")
    return components, nets


def rtl_value(path):
    try:
        with open(path) as handle:
            found = METAL.findall(handle.read())
    except OSError as error:
        raise CheckError(f"{path} is missing or unreadable ({error.strerror})")
    if len(found) != 1:
        raise CheckError(f"{path} gives METAL_REVISION {len(found)} times, once expected")
    return int(found[0], 16)


def wiring(components, nets):
    """METAL value of the ties, or the faults found."""
    ties = {}
    for name, master in components.items():
        match = TIE.match(name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = (name, master)

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of.setdefault(pin, []).append(net)

    faults = []
    value = 0
    for bit in range(BITS):
        driving = []
        for side in ("high", "low"):
            if (bit, side) not in ties:
                faults.append(f"bit {bit}: tie-{side} cell is missing")
                continue
            name, master = ties[(bit, side)]
            if not MASTER[side].match(master):
                faults.append(f"bit {bit}: {name} is a {master}, not a tie-{side} cell")
                continue
            attached = net_of.get((name, OUTPUT[side]), [])
            if len(attached) > 1:
                faults.append(f"bit {bit}: {name} output is on {len(attached)} nets")
                continue
            loads = [pin for pin in nets[attached[0]] if pin[0] != name] if attached else []
            if loads:
                driving.append((side, attached[0], loads))
        if len(driving) == 2:
            faults.append(f"bit {bit}: both ties are connected (nets {driving[0][1]} and {driving[1][1]})")
        elif not driving and (bit, "high") in ties and (bit, "low") in ties:
            faults.append(f"bit {bit}: neither tie drives a load")
        elif len(driving) == 1:
            side, net, loads = driving[0]
            others = [pin for pin in loads if pin[0] == "PIN" or TIE.match(pin[0])]
            if others:
                faults.append(f"bit {bit}: net {net} also reaches {others[0][0]} {others[0][1]}")
            value |= (side == "high") << bit

    extra = sorted(name for (bit, _), (name, _) in ties.items() if bit >= BITS)
    if extra:
        faults.append(f"tie outside the {BITS} revision bits: {extra[0]}")
    return value, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", help="package that gives METAL_REVISION")
    source.add_argument("--expect", help="METAL value expected, in hex")
    options = parser.parse_args()

    try:
        expected = None
        if options.rtl:
            expected = rtl_value(options.rtl)
        elif options.expect is not None:
            expected = int(options.expect, 16)
        components, nets = read_def(options.def_file)
        value, faults = wiring(components, nets)
    except (CheckError, ValueError) as error:
        print(f"check_revision: FAIL {error}")
        return 1

    for fault in faults:
        print(f"check_revision: FAIL {fault}")
    if faults:
        return 1
    print(f"check_revision: wiring gives METAL 0x{value:02X}")
    if expected is not None and value != expected:
        print(f"check_revision: FAIL wiring gives METAL 0x{value:02X}, 0x{expected:02X} expected")
        return 1
    print(f"check_revision: PASS 16 ties, METAL 0x{value:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
