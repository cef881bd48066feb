#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Hand-off package of the block with its manifest
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys

RECORDED = (("setup_slack_ns", "setup"), ("hold_slack_ns", "hold"))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return None
    return result.stdout.rstrip("\n") if result.returncode == 0 else None


def checkout():
    """Commit of the work tree and the tracked files that differ from it."""
    commit = git("rev-parse", "HEAD")
    if commit is None:
        return None, None, []
    described = git("describe", "--always", "--dirty", "--abbrev=12")
    status = git("status", "--porcelain", "--untracked-files=no") or ""
    changed = [line[3:].split(" -> ")[-1] for line in status.splitlines() if line.strip()]
    return commit, described, changed


def recorded_figures(path, level):
    if not os.path.exists(path):
        return f"{path} is absent"
    with open(path, newline="") as handle:
        rows = {row["figure"]: row["value"] for row in csv.DictReader(handle) if row.get("name") == level}
    if not rows:
        return f"no row for {level}"
    shown = [f"{label} {float(rows[figure]) * 1000:+.1f} ps" for figure, label in RECORDED if figure in rows]
    return ", ".join(shown) if shown else "no slack figures"


def last_run(level, path, packaged, tree_hashes):
    """Verdict of a sign-off report and whether it judged the packaged files."""
    if not os.path.exists(path):
        return [f"not run ({path} is absent)"]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"unreadable ({path}: {error})"]
    if report.get("name") != level:
        return [f"not run ({path} is a report of {report.get('name')}, not of {level})"]
    verdict = report.get("verdict", "none")
    not_run = report.get("not_run") or []
    checks = report.get("checks", {})
    failed = sorted(name for name, check in checks.items() if check.get("status") == "fail")
    if verdict == "PASS" and not not_run:
        lines = [f"SIGNOFF PASS, {len(checks)} checks"]
    elif verdict == "PASS":
        lines = [f"PASS of a partial run, {len(not_run)} checks not run, so no sign-off"]
    else:
        lines = [f"SIGNOFF {verdict}, not a pass"
                 + (f" (failed: {', '.join(failed)})" if failed else "")
                 + (f", {len(not_run)} checks not run" if not_run else "")]

    inputs = report.get("inputs", {})
    judged = {value for value in inputs.values()}
    for name, sha in packaged:
        if name.endswith(".gds"):
            lines.append(f"judged this {name}" if sha in judged else f"did not judge this {name}")
    differing = sorted(path for path, sha in inputs.items() if path in tree_hashes and tree_hashes[path] != sha)
    missing = sorted(path for path in inputs if not path.startswith(("build/", "/")) and path not in tree_hashes)
    committed = [path for path in inputs if path in tree_hashes]
    if differing or missing:
        shown = differing + missing
        lines.append(f"{len(shown)} of its project inputs differ from this work tree ({', '.join(shown[:4])}"
                     f"{', ...' if len(shown) > 4 else ''})")
    else:
        lines.append(f"its {len(committed)} project inputs equal this work tree")
    lines.append("the report records no commit")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views and write their manifest.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=4, action="append", required=True, metavar=("NAME", "SOURCE", "VIEW", "CONTENT"))
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"))
    parser.add_argument("--record", required=True)
    parser.add_argument("--check", required=True, help="output of the view check")
    args = parser.parse_args()

    names = [name for name, _, _, _ in args.file]
    if len(set(names)) != len(names) or any(os.path.basename(name) != name for name in names):
        print("handoff: the files of the package need distinct plain names")
        return 1
    for _, source, _, _ in args.file:
        if not os.path.isfile(source):
            print(f"handoff: {source} is missing")
            return 1

    commit, described, changed = checkout()

    # Files
    os.makedirs(args.out, exist_ok=True)
    for stale in ("MANIFEST.txt", "SHA256SUMS"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))
    rows = []
    packaged = []
    for name, source, view, content in args.file:
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        sha = digest(target)
        if sha != digest(source):
            print(f"handoff: {target} differs from {source} after the copy")
            return 1
        state = ""
        if not os.path.isabs(source) and os.path.normpath(source) in changed:
            state = " (differs from the commit)"
        rows.append((name, view, os.path.getsize(target), sha, source + state, content))
        packaged.append((name, sha))

    # Runs
    tree_hashes = {}
    listed = git("ls-files") if commit else None
    tracked = set(listed.splitlines()) if listed else set()
    report_paths = [path for _, path in args.report]
    for path in report_paths:
        if os.path.exists(path):
            try:
                with open(path) as handle:
                    for input_path in json.load(handle).get("inputs", {}):
                        if input_path in tracked and os.path.isfile(input_path):
                            tree_hashes[input_path] = digest(input_path)
            except (OSError, ValueError):
                pass
    runs = [(level, recorded_figures(args.record, level), last_run(level, path, packaged, tree_hashes))
            for level, path in args.report]
    if os.path.exists(args.check):
        with open(args.check) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("check_views: ")]
        view_check = verdicts[-1] if verdicts else f"no verdict in {args.check}"
    else:
        view_check = f"not run ({args.check} is absent)"

    # Manifest
    lines = ["rsse hand-off package", "=====================", ""]
    if commit:
        lines.append(f"Commit      {commit} ({described})")
        if changed:
            lines.append(f"Work tree   dirty: {len(changed)} tracked files differ from the commit "
                         f"({', '.join(changed[:6])}{', ...' if len(changed) > 6 else ''})")
        else:
            lines.append("Work tree   clean")
    else:
        lines.append("Commit      not known: the package was not made in a git checkout")
    lines += ["Written by  scripts/handoff_manifest.py (make handoff)", "", "Files", "-----", ""]
    table = [("File", "View", "Bytes", "SHA-256", "Source", "Content")]
    table += [(name, view, f"{size:,}", sha, source, content) for name, view, size, sha, source, content in rows]
    widths = [max(len(row[column]) for row in table) for column in range(5)]
    for row in table:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)) + f"  {row[5]}")
    lines += ["", "Sign-off", "--------", "",
              f"Figures recorded in {args.record} (the file holds no verdict or commit) and the last report of",
              "each level's sign-off run. Only SIGNOFF PASS of a whole run is a pass.", ""]
    for level, figures, report in runs:
        lines.append(f"{level}")
        lines.append(f"  recorded    {figures}")
        lines.append(f"  last run    {report[0]}")
        for line in report[1:]:
            lines.append(f"              {line}")
    lines += ["", "View check", "----------", "", view_check, ""]
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as handle:
        handle.writelines(f"{sha}  {name}\n" for name, sha in packaged)
    print(f"handoff: {len(rows)} files and MANIFEST.txt in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
