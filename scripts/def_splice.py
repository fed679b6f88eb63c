#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def net_entries(text):
    start = re.search(r"^NETS \d+ ;", text, flags=re.M)
    end = re.search(r"^END NETS", text, flags=re.M)
    if not start or not end:
        return None, {}
    entries = {}
    body = text[start.end():end.start()]
    offset = start.end()
    for found in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, flags=re.M | re.S):
        entries[found.group(1)] = (offset + found.start(), offset + found.end())
    return (start.end(), end.start()), entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with every net but the listed ones routed")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", required=True, help="one net a line")
    parser.add_argument("--branches", help="branch net and the kept net that it joins, a pair a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = Path(arguments.base).read_text()
    routed = Path(arguments.routed).read_text()
    names = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    _, base_entries = net_entries(base)
    _, routed_entries = net_entries(routed)

    replacements = []
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = escaped if escaped in base_entries else name
        if key not in base_entries or key not in routed_entries:
            print(f"DEF SPLICE FAIL net {name} is missing from a DEF")
            sys.exit(1)
        entry = routed[routed_entries[key][0]:routed_entries[key][1]]
        if "ROUTED" not in entry and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry)) > 1:
            print(f"DEF SPLICE FAIL net {name} has no route")
            sys.exit(1)
        # the clearance rule of the scratch route has the default widths
        entry = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entry)
        replacements.append((base_entries[key], entry))

    # A branch's wiring is added to its kept net's, whose own wiring stays.
    pairs = []
    if arguments.branches:
        pairs = [line.split() for line in Path(arguments.branches).read_text().splitlines() if line.strip()]
    for branch, name in pairs:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = escaped if escaped in base_entries else name
        if key not in base_entries or branch not in routed_entries:
            print(f"DEF SPLICE FAIL branch {branch} or its net {name} is missing from a DEF")
            sys.exit(1)
        entry = base[base_entries[key][0]:base_entries[key][1]]
        wiring = routed[routed_entries[branch][0]:routed_entries[branch][1]]
        found = re.search(r"\+ ROUTED\s(.*?)\s*;\s*$", wiring, flags=re.S)
        if "+ ROUTED" not in entry or re.search(r"\+ (?!ROUTED)[A-Z]", entry.split("+ ROUTED", 1)[1]) or not found:
            print(f"DEF SPLICE FAIL net {name} or its branch {branch} has no route to join")
            sys.exit(1)
        if re.search(r"\+ [A-Z]", found.group(1)):
            print(f"DEF SPLICE FAIL branch {branch} carries more than its route")
            sys.exit(1)
        joined = re.sub(r"\s*;\s*$", "", entry) + "\n      NEW " + found.group(1) + " ;"
        replacements.append((base_entries[key], joined))

    pieces = []
    position = 0
    for (start, end), entry in sorted(replacements):
        pieces.append(base[position:start])
        pieces.append(entry)
        position = end
    pieces.append(base[position:])
    Path(arguments.out).write_text("".join(pieces))
    print(f"DEF SPLICE PASS {len(replacements) - len(pairs)} nets routed again, {len(pairs)} branches")


if __name__ == "__main__":
    main()
