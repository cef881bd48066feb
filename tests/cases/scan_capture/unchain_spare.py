#!/usr/bin/env python3
# ============================================================================
# unchain_spare.py  Layout netlist with one spare flop left unstitched
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Take one spare flop out of its chain in a copy of a netlist "
                                                 "and of its chain file.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--case", required=True, help="file naming the spare flop")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-chains", required=True)
    options = parser.parse_args()

    with open(options.case) as handle:
        names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if len(names) != 1:
        print(f"unchain_spare: {options.case} must name one spare flop")
        return 1
    spare = names[0]
    with open(options.netlist) as handle:
        statements = handle.read().split(";")

    # Pins of the spare
    own = [index for index, statement in enumerate(statements)
           if re.match(rf"\s*SDFH\w+\s+{re.escape(spare)}\s*\(", statement)]
    if len(own) != 1:
        print(f"unchain_spare: {spare} is not a scan flop of {options.netlist}")
        return 1
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", statements[own[0]]))
    if not {"D", "SI", "QN"} <= set(pins):
        print(f"unchain_spare: {spare} has no D, SI or QN net")
        return 1

    # The loads of its QN move to the net before it, and its SI goes to the
    # tie net of its D, so the chain closes round it.
    output = re.compile(rf"\.(\w+)\(\s*{re.escape(pins['QN'].strip())}\s*\)")
    moved = 0
    for index, statement in enumerate(statements):
        if index == own[0] or statement.lstrip().startswith(("wire", "input", "output", "module")):
            continue
        statement, count = output.subn(lambda match: f".{match.group(1)}({pins['SI']})", statement)
        statements[index] = statement
        moved += count
    if moved == 0:
        print(f"unchain_spare: the QN net of {spare} has no load")
        return 1
    statements[own[0]] = re.sub(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)", f".SI({pins['D']})", statements[own[0]])
    with open(options.out_netlist, "w") as handle:
        handle.write(";".join(statements))

    with open(options.chains) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.split()[1:2] != [spare]]
    if len(kept) != len(lines) - 1:
        print(f"unchain_spare: {spare} is not once in {options.chains}")
        return 1
    with open(options.out_chains, "w") as handle:
        handle.writelines(kept)
    print(f"unchain_spare: {spare} taken out of its chain, {moved} pins of {pins['QN'].strip()} moved to "
          f"{pins['SI'].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
