#!/usr/bin/env python3
# ============================================================================
# hold_report.py: hold-buffer report of every level, as reStructuredText
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

SUMMARY = re.compile(r"^hold: (\w+) (\w+), standard cells (\d+), (\d+) um2$")
BUFFERS = re.compile(r"^hold: (\w+) (\w+), hold buffers (\d+), (\d+) um2, ([\d.]+)% \(limit ([\d.]+)%\)$")
NEEDED = re.compile(r"^hold: (\w+) (\w+), needed at this corner (\d+), (\d+) um2, ([\d.]+)%$")
WORST = re.compile(r"^hold: (\w+) (\w+), worst hold slack (\S+) ns")
VERDICT = re.compile(r"^hold: (PASS|FAIL) (\w+) (\w+)")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"hold report: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def md5(path):
    hasher = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_log(path, corner, mode):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold report: {error}")
    for line in lines:
        for key, pattern in (("summary", SUMMARY), ("buffers", BUFFERS), ("needed", NEEDED),
                             ("worst", WORST), ("verdict", VERDICT)):
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
    missing = {"summary", "buffers", "needed", "worst", "verdict"} - set(found)
    if missing:
        sys.exit(f"hold report: {path} lacks the lines {sorted(missing)}")
    if found["verdict"][0] == "PASS" and (found["verdict"][1], found["verdict"][2]) != (corner, mode):
        sys.exit(f"hold report: {path} is of {found['verdict'][1]} {found['verdict'][2]}, not {corner} {mode}")
    return found


def signoff_hold(report, corner, mode):
    """Sign-off's worst hold slack at this corner and mode, or why there is none."""
    if not os.path.isfile(report):
        return "no report"
    figures = json.load(open(report)).get("figures", {})
    found = [value for key, value in figures.items()
             if key.startswith(f"hold_slack_{mode}_{corner}_") and key.endswith("_ns")]
    if len(found) != 1:
        return "not recorded"
    return f"{found[0]:.3f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entry", action="append", required=True,
                        help="LEVEL:CORNER:MODE:LOG")
    parser.add_argument("--database", action="append", required=True, help="LEVEL=ODB")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--layout", action="append", required=True,
                        help="LEVEL=GDS whose digest the sign-off report recorded")
    parser.add_argument("--parasitics", default="its nominal parasitics",
                        help="the parasitics that the sessions read, as the report names them")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    databases = dict(entry.split("=", 1) for entry in arguments.database)
    reports = dict(entry.split("=", 1) for entry in arguments.report)
    layouts = dict(entry.split("=", 1) for entry in arguments.layout)
    described = git("describe", "--always", "--dirty", "--abbrev=7")
    commit = git("rev-parse", "--short=7", "HEAD")

    rows = [["Level", "Corner", "Mode", "Cells", "Cell area (um2)", "Hold buffers", "Area (um2)",
             "Share", "Needed here", "Worst hold (ns)", "Sign-off hold (ns)", "Result"]]
    failed = []
    for entry in arguments.entry:
        level, corner, mode, log = entry.split(":", 3)
        found = read_log(log, corner, mode)
        cells, area = found["summary"][2:4]
        count, buffer_area, share, limit = found["buffers"][2:6]
        needed = found["needed"][2]
        worst = found["worst"][2]
        result = found["verdict"][0]
        if result != "PASS":
            failed.append(f"{level} {corner} {mode}")
        rows.append([level, corner, mode, cells, area, count, buffer_area, f"{share}%", needed, worst,
                     signoff_hold(reports.get(level, ""), corner, mode), result])

    sources = []
    for level, database in databases.items():
        if not os.path.isfile(database):
            sys.exit(f"hold report: no routed database {database}")
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database)).strftime("%Y-%m-%d %H:%M")
        report = reports.get(level, "")
        layout = layouts.get(level, "")
        if not os.path.isfile(report):
            verdict = "no report"
        else:
            judged = json.load(open(report))
            recorded = judged.get("inputs", {}).get(layout)
            if not os.path.isfile(layout):
                sys.exit(f"hold report: no layout {layout} to match against {report}")
            if recorded is None:
                verdict = f"unknown, the report does not name {layout}"
            elif recorded != sha256(layout):
                verdict = f"none of this layout (last {judged['verdict']})"
            else:
                verdict = f"{judged['verdict']} ({report})"
        sources.append([level, os.path.relpath(database), stamp, md5(database), verdict])

    title = "Hold buffers of the routed levels"
    lines = [
        ".. " + "=" * 76,
        ".. hold_buffers.rst: hold-buffer share of every level",
        ".. " + "=" * 76,
        "",
        ".. This file is generated by scripts/hold_report.py (make hold-report). Do not edit it.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Hold buffers are the cells that the flow's hold repair inserts and names hold<N>. "
        "Their area is counted against the standard-cell area of the level, without fill, macros "
        "and pad cells, and held to the specification's 8%. "
        f"The report was made at checkout {described} (commit {commit}).",
        "",
        "1 Databases",
        "===========",
        "",
        "The figures are read from the following routed databases, with the verdict of the "
        "sign-off run whose recorded GDS digest equals the GDS of that database.",
        "",
    ]
    lines += table([["Level", "Database", "Written", "MD5", "Sign-off"]] + sources)
    lines += [
        "",
        "2 Share of cell area",
        "====================",
        "",
        "Each corner and mode is timed in a session of its own with the level's constraints and "
        f"{arguments.parasitics}. The count and area do not change with the corner. \"Needed here\" "
        "counts the buffers whose hold slack at that corner is smaller than their own delay. The "
        "worst hold slack is the session's; sign-off's figure for the same corner and mode stands "
        "beside it.",
        "",
    ]
    lines += table(rows)
    lines += [""]
    if failed:
        lines += ["The share is over its limit in " + ", ".join(failed) + ".", ""]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"hold report: {arguments.output}, {len(rows) - 1} rows" + (", over the limit" if failed else ""))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
