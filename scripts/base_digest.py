#!/usr/bin/env python3
# ============================================================================
# base_digest.py  Digest of a layout's base layers, and its comparison
# ============================================================================

import argparse
import hashlib
import sys

BANNER = "# " + "=" * 76
SHOWN_DIFFERENCES = 10


def read_components(path):
    """Instances of a DEF as (name, master, x, y, orientation), and its rows' y."""
    header = {}
    rows = set()
    instances = []
    with open(path) as lines:
        in_components = False
        statement = []
        for line in lines:
            words = line.split()
            if not in_components:
                if not words:
                    continue
                if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header[words[0]] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "ROW":
                    rows.add(int(words[4]))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                instances.append(parse_component(statement, path))
                statement = []
        else:
            sys.exit(f"base_digest: FAIL {path} has no complete COMPONENTS section")
    if statement:
        sys.exit(f"base_digest: FAIL {path}: unterminated component '{' '.join(statement[:3])}'")
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            sys.exit(f"base_digest: FAIL {path} has no {key} line")
    return header, rows, instances


def parse_component(words, path):
    if words[0] != "-" or len(words) < 4:
        sys.exit(f"base_digest: FAIL {path}: unparsed component '{' '.join(words)}'")
    name, master = words[1], words[2]
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                sys.exit(f"base_digest: FAIL {path}: unparsed place of {name}: '{' '.join(point)}'")
            place = (int(point[1]), int(point[2]), point[4])
            index += 7
        elif words[index] == "+" and words[index + 1] == "UNPLACED":
            sys.exit(f"base_digest: FAIL {path}: {name} is unplaced")
        else:
            index += 1
    if place is None:
        sys.exit(f"base_digest: FAIL {path}: no place for {name}")
    return (name, master, *place)


def digest(path, versions):
    """Lines of the digest: versions, die, counts by master, instances off
    the rows in full, and one hash for the instances of each row."""
    header, rows, instances = read_components(path)
    masters = {}
    off_rows = []
    by_row = {}
    for name, master, x, y, orientation in instances:
        masters[master] = masters.get(master, 0) + 1
        if y in rows:
            by_row.setdefault(y, []).append(f"{name} {master} {x} {y} {orientation}")
        else:
            off_rows.append((name, master, x, y, orientation))

    lines = [f"version    {label:<10} {text}" for label, text in versions]
    lines.append(f"design     {header['DESIGN']}")
    lines.append(f"units      {header['UNITS']}")
    lines.append(f"die        {header['DIEAREA']}")
    lines.append(f"instances  {len(instances)}")
    lines.append("")
    width = max(len(master) for master in masters)
    for master in sorted(masters):
        lines.append(f"master     {master:<{width}} {masters[master]:>7}")
    lines.append("")
    if off_rows:
        name_width = max(len(entry[0]) for entry in off_rows)
        master_width = max(len(entry[1]) for entry in off_rows)
    for name, master, x, y, orientation in sorted(off_rows):
        lines.append(f"instance   {name:<{name_width}} {master:<{master_width}} {x:>7} {y:>7} {orientation}")
    lines.append("")
    for y in sorted(by_row):
        members = sorted(by_row[y])
        text = "\n".join(members).encode()
        lines.append(f"row        {y:>7} {len(members):>5} {hashlib.sha256(text).hexdigest()[:24]}")
    return lines


def compare(committed_path, def_path, lines):
    committed = []
    try:
        file = open(committed_path)
    except OSError as error:
        print(f"base_digest: FAIL no committed digest: {error}")
        return 1
    with file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                committed.append(line.rstrip("\n"))
    lines = [line for line in lines if line]
    if committed == lines:
        rows = sum(1 for line in lines if line.startswith("row "))
        instances = next(line.split()[1] for line in lines if line.startswith("instances "))
        print(f"base_digest: PASS {def_path} matches {committed_path}: {instances} instances, "
              f"{rows} rows and the instances off the rows")
        return 0

    def keyed(entries):
        table = {}
        for line in entries:
            words = line.split()
            if not words:
                continue
            if words[0] == "version":
                table[("version", words[1])] = " ".join(words[2:])
            elif words[0] == "master":
                table[("master", words[1])] = words[2]
            elif words[0] == "instance":
                table[("instance", words[1])] = " ".join(words[2:])
            elif words[0] == "row":
                table[("row", int(words[1]))] = f"{words[2]} instances, hash {words[3]}"
            else:
                table[(words[0], "")] = " ".join(words[1:])
        return table

    old = keyed(committed)
    new = keyed(lines)
    differences = []
    for key in sorted(set(old) | set(new), key=lambda key: (key[0], str(key[1]).zfill(9))):
        if old.get(key) != new.get(key):
            differences.append((key, old.get(key, "none"), new.get(key, "none")))
    print(f"base_digest: FAIL {def_path} differs from {committed_path} in {len(differences)} entries")
    kinds = {}
    for (kind, _), _, _ in differences:
        kinds[kind] = kinds.get(kind, 0) + 1
    print("base_digest: differing entries by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    units = int(new.get(("units", ""), "DISTANCE MICRONS 1000").split()[-1])
    for (kind, item), before, after in differences[:SHOWN_DIFFERENCES]:
        label = f"{kind} {item}".strip()
        if kind == "row":
            label = f"row at y {item / units:.3f} um"
        print(f"  {label}: committed {before}; rebuilt {after}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"  ... and {len(differences) - SHOWN_DIFFERENCES} more")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--version", nargs=2, action="append", default=[], metavar=("LABEL", "TEXT"))
    parser.add_argument("--title", default="Base layers of the layout")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out")
    target.add_argument("--compare")
    args = parser.parse_args()

    for label, text in args.version:
        if not text.strip():
            sys.exit(f"base_digest: FAIL no version text for {label}")
    lines = digest(args.def_path, args.version)

    if args.compare:
        sys.exit(compare(args.compare, args.def_path, lines))

    name = args.out.rsplit("/", 1)[-1]
    with open(args.out, "w") as file:
        file.write(f"{BANNER}\n# {name}  {args.title}\n{BANNER}\n")
        file.write("# Written by scripts/base_digest.py from the final DEF: the name, master,\n"
                   "# place and orientation of every instance, fill and taps included. Each\n"
                   "# row holds the count and a hash of the instances placed on it.\n\n")
        file.write("\n".join(lines) + "\n")
    print(f"base_digest: wrote {args.out}")


if __name__ == "__main__":
    main()
