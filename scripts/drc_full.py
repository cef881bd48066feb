#!/usr/bin/env python3
# ============================================================================
# drc_full.py  The flow's rule deck on the whole die
# ============================================================================

"""Runs the flow's KLayout rule deck once on a whole GDS and judges its markers.

The sign-off command runs the deck on a draw of windows. This check runs the
same flow deck, unchanged, over the whole die in one hierarchical session,
as the flow's own DRC step does, and fails on any marker in a rule that is
not in the list of rules that stock blocks break too (--stock, one rule a
line). Those markers are counted by rule and not judged.

It fails when the deck cannot run, ends with an error, runs out of time,
leaves no report, or leaves a report that holds fewer rules than --min-rules
(the flow's deck writes 258 with its switches as installed), lacks a rule of
the stock list, names another top cell, or holds an item that it cannot
read.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"drc_full: FAIL {message}")
    sys.exit(1)


def read_stock(path):
    rules = set()
    if not os.path.isfile(path):
        fail(f"stock list {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not re.fullmatch(r"[A-Za-z0-9_.\-]+", text):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            rules.add(text)
    return rules


def rule_name(name, description):
    """The rule's name from a category of the report.

    Two rules of the deck pass their name badly: one writes a blank name with
    the rule in its description, one its name and description run together.
    The name is then the text before ' : ', halved where it is doubled.
    """
    name = (name or "").strip()
    if not name:
        name = (description or "").split(" : ", 1)[0].strip()
    elif " : " in name:
        name = name.split(" : ", 1)[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"report {path} cannot be read: {error}")
    top_cell = root.findtext("top-cell")
    if top_cell != top:
        fail(f"report {path} is of top cell '{top_cell}', not '{top}'")
    names = {}
    listed = root.find("categories")
    if listed is None:
        fail(f"report {path} has no rule list")
    for node in listed.findall("category"):
        rule = rule_name(node.findtext("name"), node.findtext("description"))
        if not rule:
            fail(f"report {path} has a category with neither name nor description")
        names[node.findtext("name") or ""] = rule
    categories = set(names.values())
    markers = collections.Counter()
    places = collections.defaultdict(list)
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no item list")
    for item in items.findall("item"):
        raw = item.findtext("category") or ""
        raw = raw[1:-1] if len(raw) >= 2 and raw[0] == raw[-1] == "'" else raw
        if raw not in names:
            fail(f"report {path} holds an item of unknown rule '{raw}'")
        rule = names[raw]
        markers[rule] += 1
        if len(places[rule]) < 3:
            value = item.find("values/value")
            places[rule].append(value.text.strip() if value is not None and value.text else "no place")
    return categories, markers, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell of the GDS")
    parser.add_argument("--deck", required=True, help="the flow's KLayout rule deck")
    parser.add_argument("--stock", required=True, help="rules that stock blocks break too, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=14400)
    parser.add_argument("--min-rules", type=int, default=258)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--report", help="judge this report and run nothing")
    args = parser.parse_args()

    stock = read_stock(args.stock)
    if not os.path.isfile(args.deck):
        fail(f"deck {args.deck} is missing")

    os.makedirs(args.out, exist_ok=True)
    report = args.report or os.path.join(args.out, "full.lyrdb")
    if not args.report:
        if not os.path.isfile(args.gds):
            fail(f"{args.gds} is missing")
        if os.path.exists(report):
            os.remove(report)
        log_path = os.path.join(args.out, "full.log")
        command = [args.klayout, "-b", "-r", os.path.abspath(args.deck),
                   "-rd", f"in_gds={os.path.abspath(args.gds)}",
                   "-rd", f"report_file={os.path.abspath(report)}"]
        with open(os.path.join(args.out, "full.cmd"), "w") as handle:
            handle.write(" ".join(command) + "\n")
        start = time.time()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"the deck timed out after {args.timeout:g} s, log {log_path}")
            except OSError as error:
                fail(f"the deck cannot start: {error}")
        seconds = time.time() - start
        if result.returncode != 0:
            fail(f"the deck ended with status {result.returncode}, log {log_path}")
        print(f"drc_full: deck ran on {args.gds} in {seconds:.0f} s, log {log_path}")
    if not os.path.isfile(report):
        fail(f"the deck left no report {report}")

    categories, markers, places = read_report(report, args.top)
    if len(categories) < args.min_rules:
        fail(f"report {report} holds {len(categories)} rules, fewer than {args.min_rules}")
    missing = stock - categories
    if missing:
        fail(f"report {report} lacks the stock rules {', '.join(sorted(missing))}")

    judged = {rule: count for rule, count in markers.items() if rule not in stock}
    for rule in sorted(markers):
        kind = "judged" if rule in judged else "stock, not judged"
        print(f"drc_full: {rule:20s} {markers[rule]:9d} markers ({kind})")
    total_stock = sum(count for rule, count in markers.items() if rule in stock)
    print(f"drc_full: {len(categories)} rules ran; {total_stock} markers in "
          f"{len(markers) - len(judged)} stock rules, not judged")
    if judged:
        for rule in sorted(judged):
            print(f"drc_full:   {rule}: {'; '.join(places[rule])}")
        fail(f"{sum(judged.values())} markers in {len(judged)} judged rules: "
             f"{', '.join(f'{rule} ({count})' for rule, count in sorted(judged.items()))}")
    print(f"drc_full: PASS 0 markers in judged rules over the whole of {args.top}")


if __name__ == "__main__":
    main()
