#!/usr/bin/env python3
# ============================================================================
# eco_register_names.py  ECO's register names in its synthesized netlist
# ============================================================================

import argparse
import re
import sys


def read_registers(path):
    """Pairs of spare flop and RTL register from the ECO's register lines."""
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if words[:1] == ["register"]:
                if len(words) != 3:
                    sys.exit(f"eco_register_names: FAIL {path}:{number}: not 'register INSTANCE NAME'")
                pairs.append((words[1], words[2]))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Give each RTL register that an ECO puts in a spare flop "
                                                 "the spare's instance name in the ECO's synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pairs = read_registers(args.connections)

    # A synthesized register is named after the RTL register with the
    # mapper's suffix, such as \u_ring.sync_seen$_DFFE_PP_ .
    for spare, register in pairs:
        pattern = re.compile(r"^(\s*\w+\s+)\\" + re.escape(register) + r"(\$\S*)?(\s+\()", re.M)
        matches = pattern.findall(text)
        if len(matches) != 1:
            sys.exit(f"eco_register_names: FAIL {register} names {len(matches)} instances in {args.netlist}, 1 expected")
        if re.search(r"[\s\\]" + re.escape(spare) + r"\s+\(", text):
            sys.exit(f"eco_register_names: FAIL {spare} is already an instance of {args.netlist}")
        text = pattern.sub(lambda match: f"{match.group(1)}{spare}{match.group(3)}", text)
        print(f"eco_register_names: {register} is instance {spare}")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_register_names: {len(pairs)} registers renamed in {args.out}")


if __name__ == "__main__":
    main()
