#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# the specification's 3% per rail, shared out between the levels
TOP_LIMIT_PCT = 2.4
PARTITION_LIMIT_PCT = 0.6
TOTAL_LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (.*)$")


def fail(text):
    print(f"IR TOTAL FAIL {text}")
    sys.exit(1)


def drops(path):
    """worst static drop of each rail, in percent of the supply, from a signoff report"""
    if not Path(path).is_file():
        fail(f"no signoff report {path}")
    report = json.loads(Path(path).read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        fail(f"{path} has no IR result")
    found = {}
    for item in ir["items"]:
        match = DROP_TEXT.match(item.get("text", ""))
        if not item["name"].startswith("drop/") or not match:
            fail(f"{path}: IR item {item['name']} has no figure: {item.get('text', '')[:120]}")
        found[item["name"][len("drop/"):]] = (float(match.group(1)), match.group(2))
    return report.get("name", Path(path).parent.name), found


def main():
    parser = argparse.ArgumentParser(description="static IR drop added over the levels, per rail")
    parser.add_argument("--top", required=True, help="the top's signoff report.json")
    parser.add_argument("--partition", action="append", required=True, help="a partition's signoff report.json")
    parser.add_argument("--top-limit", type=float, default=TOP_LIMIT_PCT)
    parser.add_argument("--partition-limit", type=float, default=PARTITION_LIMIT_PCT)
    parser.add_argument("--total-limit", type=float, default=TOTAL_LIMIT_PCT)
    arguments = parser.parse_args()

    top_name, top = drops(arguments.top)
    partitions = [drops(path) for path in arguments.partition]

    failures = 0
    print(f"{'rail':6} {'level':12} {'drop %':>7} {'limit %':>8}  worst at")
    for rail in sorted(top):
        rows = [(top_name, top[rail], arguments.top_limit)]
        for name, found in partitions:
            if rail not in found:
                fail(f"{name} has no IR figure for {rail}")
            rows.append((name, found[rail], arguments.partition_limit))
        for name, (percent, where), limit in rows:
            over = percent > limit
            failures += over
            print(f"{rail:6} {name:12} {percent:7.3f} {limit:8.2f}  {where}" + ("  OVER" if over else ""))

        # the top's worst point and the worst partition's, added, bound the drop at any cell
        worst_name, (worst, _) = max(((name, found[rail]) for name, found in partitions), key=lambda entry: entry[1][0])
        total = top[rail][0] + worst
        over = total > arguments.total_limit
        failures += over
        print(f"{rail:6} {'sum':12} {total:7.3f} {arguments.total_limit:8.2f}  {top_name} and {worst_name}" + ("  OVER" if over else ""))

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"IR TOTAL {verdict} {len(top)} rails, {failures} over their limits")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
