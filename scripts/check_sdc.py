#!/usr/bin/env python3
import argparse
import re
import sys

# anything that reaches outside the hand-off: another file, a tool's folder
# or the environment of the session that reads it; a tool's path counts in a
# comment too
OUTSIDE = [
    (re.compile(r"(^|[;\[{]\s*)(source|load|package\s+require)\b"), "reads another file"),
    (re.compile(r"(?<![\w.])/(opt|usr)/"), "names a path under /opt or /usr"),
    (re.compile(r"\$(::)?env\("), "reads the environment"),
    (re.compile(r"(^|[;\[{]\s*)exec\b"), "runs a program"),
]


def check_text(path):
    problems = []
    commands = {}
    with open(path) as channel:
        lines = channel.read().splitlines()
    for number, line in enumerate(lines, 1):
        comment = line.lstrip().startswith("#")
        for pattern, reason in OUTSIDE:
            if pattern.search(line) and not (comment and pattern is not OUTSIDE[1][0]):
                problems.append(f"line {number} {reason}: {line.strip()[:100]}")
        words = [] if comment else line.split()
        if words:
            commands[words[0]] = commands.get(words[0], 0) + 1
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if needed not in commands:
            problems.append(f"no {needed}")
    return problems, commands


UNCONSTRAINED = re.compile(r"There are (\d+) unconstrained endpoints")


# the unconstrained endpoints that a session counted between its two markers
def unconstrained(path, start, end):
    count = None
    reading = False
    with open(path) as channel:
        for line in channel:
            if line.startswith(start):
                reading = True
                count = 0
            elif reading and line.startswith(end):
                return count
            elif reading and UNCONSTRAINED.search(line):
                count = int(UNCONSTRAINED.search(line).group(1))
    return None


# Warnings and errors that the reading session logged once it read the SDC.
# It may leave no more endpoints unconstrained than the project's own
# constraints did on the final database.
def check_log(path, source_log):
    problems = []
    reading = False
    clocks = None
    finished = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("handoff sdc read:"):
                reading = True
            elif not reading:
                continue
            elif line.startswith("clocks:"):
                clocks = line.split(":", 1)[1].strip()
            elif line.startswith("handoff sdc done"):
                finished = True
                break
            elif UNCONSTRAINED.search(line):
                continue
            elif re.search(r"\[(WARNING|ERROR) |^(Warning|Error)\b", line):
                problems.append(f"read back: {line.strip()[:120]}")
    if not finished:
        return problems + ["read back did not finish"]
    if not clocks:
        problems.append("read back: no clock defined")
    read = unconstrained(path, "handoff sdc read:", "handoff sdc done")
    source = unconstrained(source_log, "handoff sdc source:", "handoff sdc source done") if source_log else 0
    if source is None:
        problems.append(f"no count of unconstrained endpoints in {source_log}")
    elif read > source:
        against = f", {source} with the project's constraints" if source_log else ""
        problems.append(f"read back: {read} unconstrained endpoints{against}")
    elif read:
        print(f"  note: {read} unconstrained endpoints, as with the project's constraints on the final database")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--log", help="log of the session that read the SDC on the hand-off netlist")
    parser.add_argument("--source-log", help="log of the session that wrote it from the project's constraints")
    arguments = parser.parse_args()

    problems, commands = check_text(arguments.sdc)
    if arguments.log:
        problems += check_log(arguments.log, arguments.source_log)
    for problem in problems:
        print(f"  {problem}")
    total = sum(commands.values())
    if problems:
        print(f"SDC STANDALONE FAIL {arguments.sdc}: {len(problems)} problems in {total} command lines")
        sys.exit(1)
    read = ", read back on the hand-off netlist" if arguments.log else ""
    print(f"SDC STANDALONE PASS {arguments.sdc}: {total} command lines{read}")


if __name__ == "__main__":
    main()
