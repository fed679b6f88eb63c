#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"RING TRACKS FAIL {message}")
    sys.exit(1)


def layer_rules(tech, layer):
    with open(tech) as channel:
        text = channel.read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    if not block:
        fail(f"no layer {layer} in {tech}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
    if not (width and spacing):
        fail(f"no width or spacing of {layer} in {tech}")
    return float(width.group(1)), float(spacing.group(1))


def tracks(def_file, layer):
    units = die = grid = None
    with open(def_file) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("TRACKS X") and line.split()[-2] == layer:
                words = line.split()
                grid = int(words[2]), int(words[4]), int(words[6])
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or grid is None:
        fail(f"no units, die area or {layer} tracks in {def_file}")
    start, count, step = grid
    return units, die, [start + index * step for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF, for its track grid")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, spacing = layer_rules(arguments.tech, arguments.layer)
    units, die, grid = tracks(arguments.def_file, arguments.layer)
    reserved = grid[0::3]
    clearance = round((width / 2 + spacing) * units)
    x1, y1, x2, y2 = die

    # the outline obstructed between every two reserved tracks, each track
    # left open by its own half width and one spacing on either side
    edges = [x1 - clearance] + reserved + [x2 + clearance]
    rects = []
    for left, right in zip(edges, edges[1:]):
        low, high = max(left + clearance, x1), min(right - clearance, x2)
        if high > low:
            rects.append(f"     RECT  {low / units:.3f} {y1 / units:.3f} {high / units:.3f} {y2 / units:.3f} ;")

    with open(arguments.lef) as channel:
        lines = channel.read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.strip() == "OBS":
            start = index
        elif start is not None and line.strip() == f"LAYER {arguments.layer} ;":
            first = index + 1
            last = first
            while last < len(lines) and lines[last].strip().startswith("RECT"):
                last += 1
            lines[first:last] = rects
            break
    else:
        fail(f"no {arguments.layer} obstruction in {arguments.lef}")

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(reserved)} reserved {arguments.layer} tracks left open, "
          f"{len(rects)} obstructions between them")


if __name__ == "__main__":
    main()
