#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SLACK = re.compile(r"^(-?[\d.]+) ns \(at least [^)]*\)(?:, (.*))?$")


def fail(message):
    print(f"HANDOFF EXCERPTS FAIL {message}")
    sys.exit(1)


def pairs(values, name):
    found = {}
    for value in values or []:
        key, separator, path = value.partition("=")
        if not separator:
            fail(f"--{name} {value} is not KEY=PATH")
        found[key] = path
    return found


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as channel:
        report = json.load(channel)
    for check in ("slack", "ir"):
        if check not in report.get("checks", {}):
            fail(f"{path} has no {check} check")
    return report


def slack_items(report):
    items = {}
    for item in report["checks"]["slack"]["items"]:
        match = SLACK.match(item["text"])
        if match:
            items[item["name"]] = (float(match.group(1)) * 1000, match.group(2) or "", item["status"])
    return items


def verdict(name, report):
    failed = [check for check, result in report["checks"].items() if result["status"] not in ("pass", "n/a")]
    line = f"{name}: SIGNOFF {report['verdict']}, signoff {report['version']}"
    if failed:
        line += ", not passed: " + ", ".join(failed)
    return line


# worst setup and hold of each mode and corner, registers and outputs together
def timing(name, report):
    items = slack_items(report)
    lines = [verdict(name, report), "",
             f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>8}  worst setup path"]
    worst_hold = None
    for mode in MODES:
        for corner in CORNERS:
            setup = [items[key] for key in (f"setup/{mode}/{corner}", f"output_setup/{mode}/{corner}") if key in items]
            hold = [items[key] for key in (f"hold/{mode}/{corner}", f"output_hold/{mode}/{corner}") if key in items]
            if not setup or not hold:
                continue
            setup_worst = min(setup)
            hold_worst = min(hold)
            if worst_hold is None or hold_worst[0] < worst_hold[0]:
                worst_hold = (*hold_worst, mode, corner)
            lines.append(f"{mode:6} {corner:6} {setup_worst[0]:9.1f} {hold_worst[0]:8.1f}  {setup_worst[1]}")
    if worst_hold is None:
        fail(f"{name}: no setup or hold figure in its report")
    lines.append(f"worst hold: {worst_hold[0]:.1f} ps in {worst_hold[3]} at {worst_hold[4]}, {worst_hold[1]}")
    lines += [f"note: {note}" for note in report["checks"]["slack"].get("notes", []) if " /" not in note]
    return lines


def ir(name, report):
    check = report["checks"]["ir"]
    lines = [f"{name}: ir {check['status']}"]
    lines += [f"  {item['name']}: {item['text']}" for item in check["items"]]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return lines


# the lines of a script's log from its table through its verdict line
def log_excerpt(path, start, verdict_pattern):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as channel:
        lines = channel.read().splitlines()
    ends = [index for index, line in enumerate(lines) if re.match(verdict_pattern, line)]
    if not ends:
        fail(f"{path} has no verdict line")
    end = ends[-1]
    first = end
    while first > 0 and re.match(start, lines[first - 1]):
        first -= 1
    return lines[first:end + 1]


HEADER = "# written by scripts/handoff_excerpts.py (make handoff-excerpts) from the sign-off reports and logs in the build folder"


def write(path, lines):
    with open(path, "w") as channel:
        channel.write("\n".join([HEADER] + lines).rstrip() + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", action="append", help="STEPPING:LEVEL=report.json")
    parser.add_argument("--ir-total", action="append", help="STEPPING=log of scripts/ir_total.py")
    parser.add_argument("--xor", action="append", help="LEVEL=log of the A1 base-layer XOR")
    arguments = parser.parse_args()

    reports = pairs(arguments.report, "report")
    totals = pairs(arguments.ir_total, "ir-total")
    xors = pairs(arguments.xor, "xor")
    steppings = sorted({key.split(":")[0] for key in reports})
    if not steppings:
        fail("no report given")
    os.makedirs(arguments.out, exist_ok=True)

    for stepping in steppings:
        timing_lines = []
        ir_lines = []
        for key, path in reports.items():
            if not key.startswith(stepping + ":"):
                continue
            level = key.split(":", 1)[1]
            report = read_report(path)
            name = f"{level} {stepping.upper()} ({report['name']})"
            timing_lines += timing(name, report) + [""]
            ir_lines += ir(name, report)
        if stepping in totals:
            ir_lines += ["", "IR drop added across levels:"]
            ir_lines += log_excerpt(totals[stepping], r"^(VDD|VSS) ", r"^IR TOTAL (PASS|FAIL)")
        write(os.path.join(arguments.out, f"{stepping}_timing.txt"), timing_lines)
        write(os.path.join(arguments.out, f"{stepping}_ir.txt"), ir_lines)

    if xors:
        xor_lines = []
        for level, path in sorted(xors.items()):
            xor_lines += [f"{level}, A1 against A0, every layer below M1:"]
            xor_lines += log_excerpt(path, r"^layer \d+/\d+: ", r"^GDS XOR (PASS|FAIL)") + [""]
        write(os.path.join(arguments.out, "a1_xor.txt"), xor_lines)


if __name__ == "__main__":
    main()
