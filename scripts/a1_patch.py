#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import heapq
import math
import random
import re
import subprocess
import time
import sys
from collections import defaultdict, deque
from pathlib import Path

WORDS = 4096
MASK = (1 << WORDS) - 1

SPARE_KINDS = {
    "nand": "NAND2x1_ASAP7_75t_R",
    "nor": "NOR2x1_ASAP7_75t_R",
    "inverter": "INVx1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
MAPPING_BUFFER = "BUFx2_ASAP7_75t_R"
SUBSTITUTE_PENALTY = 10.0
STAGE_LENGTH = 15.0
SCAN_PINS = {"SE", "SI"}
GENERATED = re.compile(r"^_\d+_$")
IGNORED_PORTS = []


def fail(message):
    print(f"A1 PATCH FAIL {message}")
    sys.exit(1)


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        with open_text(path) as source:
            for line in source:
                text = line.strip()
                if cell is None:
                    found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                    if found:
                        cell = {"pins": {}, "state": None}
                        cells[found.group(1)] = cell
                        depth = 1
                    continue
                opened = text.count("{")
                closed = text.count("}")
                found = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                if depth == 1 and found:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][found.group(1)] = pin
                    group = "pin"
                found_state = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", text)
                if depth == 1 and found_state:
                    cell["state"] = {"kind": found_state.group(1), "names": (found_state.group(2), found_state.group(3))}
                    group = "state"
                if depth == 1 and text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                if depth == 1 and text.startswith("statetable"):
                    cell["statetable"] = True
                if group == "pin" and depth == 2:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute and attribute.group(1) in ("direction", "function"):
                        pin[attribute.group(1)] = attribute.group(2).strip()
                    if attribute and attribute.group(1) == "clock" and attribute.group(2).strip() == "true":
                        pin["clock"] = True
                if group == "state" and depth == 2:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute:
                        cell["state"][attribute.group(1)] = attribute.group(2).strip()
                depth += opened - closed
                if depth == 1:
                    group = None
                if depth <= 0:
                    cell = None
    return cells


def expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1'b0\b|\b0\b", " 0 ", text)
    text = re.sub(r"(?<![\w])1(?![\w])", " MASK ", text)
    return text


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "black"
        if cell.get("gate") or cell.get("statetable"):
            return "gate"
        if cell["state"] is not None:
            return cell["state"]["kind"]
        if any(pin["direction"] == "output" and not pin["function"] for pin in cell["pins"].values()):
            return "black"
        return "logic"

    def inputs(self, master):
        return [name for name, pin in self.cells[master]["pins"].items() if pin["direction"] == "input"]

    def outputs(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return None
        return [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]

    def function(self, master, output):
        key = (master, output)
        if key not in self.compiled:
            cell = self.cells[master]
            function = cell["pins"][output]["function"]
            if function is None:
                self.compiled[key] = None
            else:
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
                body = expression(function)
                self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: ({body}) & MASK", {"MASK": MASK}))
        return self.compiled[key]

    def state_output(self, master, output, state):
        """Value of a register's output for the captured data value."""
        cell = self.cells[master]
        first, second = cell["state"]["names"]
        rule = cell["state"].get("next_state") or cell["state"].get("data_in")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", rule)))
        values = {name: 0 for name in names}
        values["D"] = state
        stored = eval(expression(rule), {"MASK": MASK}, values) & MASK
        names, evaluate = self.function(master, output)
        values = {first: stored, second: ~stored & MASK}
        return evaluate(*[values.get(name, 0) for name in names])


# structural Verilog

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    netlist = {"inputs": [], "outputs": [], "cells": {}, "aliases": []}
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "reg")):
            if statement.startswith("endmodule"):
                rest = statement[len("endmodule"):].strip()
                if rest:
                    statement = rest
                else:
                    continue
            else:
                continue
        found = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + identifier + r")\s*$", statement + " ")
        if found:
            name = clean(found.group(4))
            if found.group(2) is not None:
                high, low = int(found.group(2)), int(found.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            netlist[found.group(1) + "s"].extend(bits)
            continue
        found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if found:
            netlist["aliases"].append((clean(found.group(1)), clean(found.group(2))))
            continue
        found = re.match(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)\s*$", statement + " ", flags=re.S)
        if found:
            master = clean(found.group(1))
            instance = clean(found.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
                if net:
                    pins[pin] = clean(net)
            netlist["cells"][instance] = {"master": master, "pins": pins}
    return netlist


class Design:
    """A flat netlist with its drivers, loads and a simulation on random words."""

    def __init__(self, netlist, library):
        self.library = library
        self.cells = netlist["cells"]
        self.inputs = netlist["inputs"]
        self.outputs = netlist["outputs"]
        self.alias = {}
        for left, right in netlist["aliases"]:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            outputs = library.outputs(cell["master"])
            for pin, net in cell["pins"].items():
                net = self.resolve(net)
                cell["pins"][pin] = net
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_register(self, name):
        return self.library.kind(self.cells[name]["master"]) in ("ff", "latch")

    def order(self):
        """Combinational cells in an order where each follows its drivers."""
        pending = {}
        ready = deque()
        users = defaultdict(list)
        for name, cell in self.cells.items():
            if self.library.kind(cell["master"]) != "logic":
                continue
            count = 0
            for pin in self.library.inputs(cell["master"]):
                net = cell["pins"].get(pin)
                source = self.driver.get(net)
                if source and self.library.kind(self.cells[source[0]]["master"]) == "logic":
                    count += 1
                    users[source[0]].append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"combinational loop among {len(pending) - len(order)} cells")
        return order

    def simulate(self, stimulus, overrides=None):
        """stimulus: values of ports, register contents and free outputs by name."""
        overrides = overrides or {}
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            values[port] = stimulus.value(("port", port))
        for name, cell in self.cells.items():
            kind = self.library.kind(cell["master"])
            for pin in self.library.outputs(cell["master"]) or []:
                net = cell["pins"].get(pin)
                if net is None:
                    continue
                if kind in ("ff", "latch"):
                    values[net] = self.library.state_output(cell["master"], pin, stimulus.value(("state", name)))
                elif kind != "logic":
                    values[net] = stimulus.value(("free", name, pin))
        for name in self.order:
            cell = self.cells[name]
            for pin in self.library.outputs(cell["master"]):
                net = cell["pins"].get(pin)
                if net is None:
                    continue
                names, evaluate = self.library.function(cell["master"], pin)
                arguments = []
                for input_pin in names:
                    if (name, input_pin) in overrides:
                        arguments.append(overrides[(name, input_pin)])
                    else:
                        arguments.append(values.get(cell["pins"].get(input_pin), 0))
                values[net] = evaluate(*arguments)
        return values

    def prepare(self):
        self.order = self.order()


class Stimulus:
    """Random words shared by both netlists, by port, register or free output.

    Bits of one bus (a port or register name with an index) take, in about
    half of the words, a small value in their low five bits and zero above, so
    that decoders of addresses and counts see their cases.
    """

    def __init__(self, seed, fixed):
        self.generator = random.Random(seed)
        self.values = dict(fixed)
        self.small = {}

    def value(self, key):
        if key not in self.values:
            value = self.generator.getrandbits(WORDS)
            found = re.match(r"^(.*)\[(\d+)\](.*)$", key[1]) if key[0] in ("port", "state") else None
            if found:
                group = (key[0], found.group(1), found.group(3))
                if group not in self.small:
                    self.small[group] = self.generator.getrandbits(WORDS)
                small = self.small[group]
                low = self.generator.getrandbits(WORDS) if int(found.group(2)) < 5 else 0
                value = (value & ~small & MASK) | (low & small)
            self.values[key] = value
        return self.values[key]


def comparison_pins(design, name):
    """Input pins of a register, macro or named cell that define its function."""
    cell = design.cells[name]
    kind = design.library.kind(cell["master"])
    pins = []
    outputs = design.library.outputs(cell["master"]) or []
    for pin, net in cell["pins"].items():
        if pin in outputs or net is None:
            continue
        if kind in ("ff", "latch"):
            if pin == "D":
                pins.append(pin)
        elif kind == "gate":
            continue
        else:
            meta = design.library.cells.get(cell["master"], {"pins": {}})["pins"].get(pin)
            if meta is not None and meta.get("clock"):
                continue
            if pin.upper().startswith("CLK") or pin in ("CE", "W0_CLK", "R0_CLK"):
                continue
            pins.append(pin)
    return pins


def anchors(old, new):
    names = []
    for name, cell in new.cells.items():
        if name not in old.cells or name.startswith("spare_"):
            continue
        kind = new.library.kind(cell["master"])
        if kind in ("ff", "latch", "black") or ("." in name and not GENERATED.match(name)):
            names.append(name)
    return names


def differences(old, new, old_values, new_values, names, overrides):
    found = []
    for name in names:
        for pin in comparison_pins(new, name):
            old_net = old.cells[name]["pins"].get(pin)
            new_net = new.cells[name]["pins"].get(pin)
            old_value = overrides.get((name, pin), old_values.get(old_net, 0))
            if old_value != new_values.get(new_net, 0):
                found.append((name, pin))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in IGNORED_PORTS):
            continue
        if old_values.get(old.resolve(port), 0) != new_values.get(new.resolve(port), 0):
            found.append(("port", port))
    return found


def downstream(design, names):
    """Nets that the outputs of the given cells reach through logic, by cell."""
    reach = {}
    for name in names:
        seen = set()
        queue = deque(net for pin, net in design.cells[name]["pins"].items() if design.driver.get(net) == (name, pin))
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                cell = design.cells[load]
                if design.library.kind(cell["master"]) != "logic":
                    continue
                for output in design.library.outputs(cell["master"]):
                    if output in cell["pins"]:
                        queue.append(cell["pins"][output])
        reach[name] = seen
    return reach


# placement data of the routed level

def read_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        name, master, x, y, width, height = line.split("\t")
        name = name.replace("\\", "")
        cells[name] = (master, (int(x) + int(width) / 2) / 1000.0, (int(y) + int(height) / 2) / 1000.0)
    return cells


def read_slack(path):
    """Setup slack and latest arrival of each net's driver, ps."""
    slack = {}
    arrival = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        net = fields[0].replace("\\", "")
        for table, text in zip((slack, arrival), fields[1:]):
            try:
                table[net] = float(text)
            except ValueError:
                table[net] = math.inf if table is slack else 0.0
    return slack, arrival


def clock_root(design, net):
    """Port or gate output that a clock net comes from through buffers and inverters."""
    for _ in range(64):
        if net in design.inputs:
            return ("port", net)
        source = design.driver.get(net)
        if source is None:
            return ("net", net)
        cell = design.cells[source[0]]
        if not re.match(r"(BUF|INV|CKINV|HB)", cell["master"]) or "A" not in cell["pins"]:
            return source
        net = cell["pins"]["A"]
    return ("net", net)


def write_liberty_subset(paths, masters, out):
    header = None
    blocks = []
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        if header is None:
            header = text[:text.index("  cell (")]
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            depth = 0
            index = text.index("{", start)
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            blocks.append("  " + text[start:index + 1])
    found = [master for master in masters if any(f"cell ({master})" in block for block in blocks)]
    if sorted(found) != sorted(masters):
        fail(f"spare cells missing from Liberty: {sorted(set(masters) - set(found))}")
    Path(out).write_text(header + "\n".join(blocks) + "\n}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the level")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--cells", required=True, help="placed cells of the level (name, master, x, y, width, height)")
    parser.add_argument("--slack", required=True, help="setup slack of each net's driver at the slow corner, ps")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the functional mode")
    parser.add_argument("--ignore-port", action="append", default=[], help="output added by the flow, such as scan_out*")
    parser.add_argument("--min-slack", type=float, default=10.0, help="least slack left on a routed net that the patch loads, ps")
    parser.add_argument("--comfortable-slack", type=float, default=40.0, help="slack left on a tapped net below which a farther net is preferred, ps")
    parser.add_argument("--tap-delay", type=float, default=25.0, help="delay that a spare input adds to a net driven by a x1 cell, ps")
    parser.add_argument("--max-fanout", type=int, default=16, help="loads of a routed net above which a copy is sought")
    parser.add_argument("--avoid", action="append", default=[], help="spare cell not to take")
    parser.add_argument("--reach", type=float, default=40.0, help="farthest spare from its connections, um")
    parser.add_argument("--move-clock", action="store_true",
                        help="let a spare flop of another clock take a spare leaf of the register's clock")
    parser.add_argument("--prefer-near", action="store_true",
                        help="among equal routed nets with slack, take the one with a pin nearest the targets first")
    parser.add_argument("--substitute", action="store_true",
                        help="let a gate take a spare of a richer kind with inputs joined or left tied low")
    parser.add_argument("--amap", action="store_true",
                        help="also map with ABC's area mapper, and take the mapping with the fewest gates")
    parser.add_argument("--pins", help="pin order of the level (scripts/pin_order.py), where its ports lie")
    parser.add_argument("--port-hop", type=float, default=60.0,
                        help="longest wire of a chain of spare inverters from an unread port, um")
    parser.add_argument("--flop-reach", type=float,
                        help="farthest patch load that a spare flop drives itself, um; farther ones take a spare buffer")
    parser.add_argument("--delay", type=int, default=1111, help="ABC's delay target, ps")
    parser.add_argument("--factor-late", action="store_true",
                        help="split each output on the input that arrives last, so that it enters the last gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    IGNORED_PORTS.extend(arguments.ignore_port)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = open(out / "patch.rpt", "w")

    started = time.time()

    def note(text):
        text = f"{text}" if not arguments.verbose else f"[{time.time() - started:6.1f} s] {text}"
        print(text)
        report.write(text + "\n")

    library = Library(read_liberty(arguments.liberty))
    note("liberty read") if arguments.verbose else None
    old = Design(read_netlist(arguments.old), library)
    new = Design(read_netlist(arguments.new), library)
    for design in (old, new):
        unknown = sorted({cell["master"] for cell in design.cells.values() if cell["master"] not in library.cells}
                         - {"fakeregfile_32x46", "fakeram_256x64", "fakeregfile_128x64"})
        if any(not name.startswith(("FILLER", "TAPCELL", "DECAP")) for name in unknown):
            note(f"cells without Liberty, outputs taken as free: {unknown}")
        design.prepare()
    note("netlists read") if arguments.verbose else None
    placed = read_cells(arguments.cells)
    slack, arrival = read_slack(arguments.slack)

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[("port", port)] = MASK if int(value) else 0
    stimulus = Stimulus(arguments.seed, held)

    # targets: pins whose value differs, taken in the order of their cones
    anchor_names = anchors(old, new)
    named_logic = {name for name in anchor_names if library.kind(new.cells[name]["master"]) == "logic"}
    added = sorted(name for name, cell in new.cells.items()
                   if name not in old.cells and new.is_register(name))
    # A register that synthesis named after another signal (a kept register
    # that now drives an output of its module) is the routed one when its data
    # input equals that register's.
    removed = [name for name, cell in old.cells.items()
               if name not in new.cells and old.is_register(name) and not name.startswith("spare_")]
    renamed = {}
    for _ in range(4):
        new_values = new.simulate(stimulus)
        old_values = old.simulate(stimulus)
        by_data = defaultdict(list)
        for name in removed:
            if name not in renamed.values():
                by_data[old_values.get(old.cells[name]["pins"].get("D"), 0)].append(name)
        found = False
        for name in added:
            if name in renamed:
                continue
            value = new_values.get(new.cells[name]["pins"].get("D"), 0)
            if value in (0, MASK) or not by_data.get(value):
                continue
            renamed[name] = by_data[value].pop(0)
            stimulus.values[("state", name)] = stimulus.value(("state", renamed[name]))
            found = True
        if not found:
            break
    for name, routed in sorted(renamed.items()):
        note(f"register {name} is the routed {routed}")
    added = [name for name in added if name not in renamed]
    note(f"registers only in the new netlist: {' '.join(added) or 'none'}")
    new_values = new.simulate(stimulus)
    overrides = {}
    targets = []
    for _ in range(20):
        old_values = old.simulate(stimulus, overrides)
        found = differences(old, new, old_values, new_values, anchor_names, overrides)
        if not found:
            break
        roots = []
        reach = downstream(old, {name for name, pin in found if name in named_logic})
        for name, pin in found:
            if name == "port":
                net = old.resolve(pin)
            else:
                net = old.cells[name]["pins"][pin]
            if not any(net in nets for other, nets in reach.items() if other != name):
                roots.append((name, pin))
        if not roots:
            fail(f"no first difference among {len(found)}")
        for name, pin in roots:
            if name == "port":
                fail(f"output port {pin} differs with no named cell before it")
            overrides[(name, pin)] = new_values[new.cells[name]["pins"][pin]]
            targets.append((name, pin))
    else:
        fail("differences did not settle")
    note(f"targets: {' '.join(f'{name}/{pin}' for name, pin in targets) or 'none'}")

    # Signatures of the routed netlist's nets, with the targets' new values.
    # A second set of words from another seed confirms each net taken as equal.
    old_values = old.simulate(stimulus, overrides)
    second = Stimulus(arguments.seed + 2, held)
    for name, routed in renamed.items():
        second.values[("state", name)] = second.value(("state", routed))
    second_new = new.simulate(second)
    second_overrides = {(name, pin): second_new[new.cells[name]["pins"][pin]] for name, pin in targets}
    second_old = old.simulate(second, second_overrides)

    def confirmed(net, candidate, inverted):
        value = second_new.get(net, 0)
        return second_old.get(candidate, 0) == (~value & MASK if inverted else value)

    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in old.driver or net in old.inputs:
            by_value[value].append(net)

    def strength(master):
        found = re.search(r"x(\d*)(?:p(\d+))?", master.split("_ASAP7")[0])
        if not found:
            return 1.0
        whole = int(found.group(1)) if found.group(1) else 0
        fraction = float("0." + found.group(2)) if found.group(2) else 0.0
        return max(whole + fraction, 0.25)

    def load_delay(net):
        """Delay that one more spare input some 10 um away adds to a routed net, ps."""
        source = old.driver.get(net)
        if source is None:
            return 0.0
        return arguments.tap_delay / strength(old.cells[source[0]]["master"])

    def usable(net):
        if net in old.inputs:
            return True
        source = old.driver.get(net)
        if source is None or source[0].startswith("spare_"):
            return False
        return slack.get(net, math.inf) - load_delay(net) >= arguments.min_slack

    # Of the routed nets equal to a net of the cone, one with slack to spare
    # comes first, then the earliest (the patch adds its own gates after it),
    # then one in its own polarity, then the shortest, since a net that the
    # patch loads is routed again whole.
    centre = [placed[name][1:] for name, pin in targets if name in placed]
    centre = (sum(point[0] for point in centre) / max(len(centre), 1), sum(point[1] for point in centre) / max(len(centre), 1))

    def choice(item):
        net, inverted = item
        source = old.driver.get(net)
        if source is None or source[0] not in placed:
            return (1, 1, 0, inverted, math.inf)
        distance = 0.0
        for name in [source[0]] + [load for load, pin in old.loads.get(net, [])]:
            if name in placed:
                point = placed[name][1:]
                distance = max(distance, abs(point[0] - centre[0]) + abs(point[1] - centre[1]))
        tight = slack.get(net, math.inf) - load_delay(net) < arguments.comfortable_slack
        early = round(arrival.get(net, 0.0) / 50.0)
        if arguments.prefer_near:
            # a branch leaves the net's wiring near its pin nearest the targets
            nearest_pin = min(abs(point[0] - centre[0]) + abs(point[1] - centre[1])
                              for point in (placed[name][1:] for name in [source[0]] +
                                            [load for load, pin in old.loads.get(net, [])] if name in placed))
            return (len(old.loads.get(net, [])) > arguments.max_fanout, tight, round(nearest_pin / 20.0), early,
                    inverted, distance)
        return (len(old.loads.get(net, [])) > arguments.max_fanout, tight, early, inverted, distance)

    def location(name):
        return placed[name][1:] if name in placed else None

    new_outputs = {}
    for name in added:
        for pin in library.outputs(new.cells[name]["master"]):
            net = new.cells[name]["pins"].get(pin)
            if net:
                new_outputs[net] = (name, pin)

    def walk(starts, cut, cone, seen):
        """The new netlist's cells behind the given nets, up to nets that the routed one has."""
        queue = deque(starts)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            value = new_values.get(net, 0)
            source = new.driver.get(net)
            if net in ("1'b0", "1'b1"):
                cut[net] = ("constant", 1 if net == "1'b1" else 0)
                continue
            if net in new_outputs:
                cut[net] = ("register",) + new_outputs[net]
                continue
            candidates = []
            if value not in (0, MASK):
                candidates = [(candidate, 0) for candidate in by_value.get(value, []) if usable(candidate)]
                candidates += [(candidate, 1) for candidate in by_value.get(~value & MASK, []) if usable(candidate)]
                candidates = [item for item in candidates if confirmed(net, *item)]
            if candidates:
                candidates.sort(key=choice)
                cut[net] = ("net",) + candidates[0]
                continue
            if source is None or library.kind(new.cells[source[0]]["master"]) != "logic":
                # a port, register or macro output: the routed net of the same pin
                if source is None:
                    equal = old.resolve(net)
                else:
                    equal = old.cells.get(source[0], {"pins": {}})["pins"].get(source[1])
                if equal is None or old_values.get(equal) not in (value, ~value & MASK) \
                        or not confirmed(net, equal, 0 if old_values[equal] == value else 1):
                    fail(f"net {net} of the new netlist has no equal in the routed one")
                cut[net] = ("net", equal, 0 if old_values[equal] == value else 1)
                continue
            cone.append(source[0])
            cell = new.cells[source[0]]
            for pin in library.inputs(cell["master"]):
                if pin in cell["pins"]:
                    queue.append(cell["pins"][pin])

    # A target whose routed net still holds most of its function is mended
    # there: its new value is the routed value combined with one net of the
    # new cone (a read multiplexer that gains a field, say), whichever such
    # net has the smallest cone of its own.
    forms = {
        "or": lambda old_value, value: old_value | value,
        "and": lambda old_value, value: old_value & value,
        "xor": lambda old_value, value: old_value ^ value,
    }
    mended = {}
    for name, pin in targets:
        target_net = new.cells[name]["pins"][pin]
        routed_net = old.cells[name]["pins"].get(pin)
        routed_value = old_values.get(routed_net, 0)
        if routed_value in (0, MASK) or routed_net is None:
            continue
        whole = []
        walk([target_net], {}, whole, set())
        best = None
        order = deque([target_net])
        visited = set()
        while order and len(visited) < 400:
            net = order.popleft()
            if net in visited:
                continue
            visited.add(net)
            value = new_values.get(net, 0)
            for form, combine in forms.items():
                for inverted in (0, 1):
                    operand = ~value & MASK if inverted else value
                    if net != target_net and combine(routed_value, operand) == new_values[target_net]:
                        size = []
                        walk([net], {}, size, set())
                        if best is None or len(size) < best[0]:
                            best = (len(size), form, inverted, net)
            source = new.driver.get(net)
            if source and library.kind(new.cells[source[0]]["master"]) == "logic":
                cell = new.cells[source[0]]
                order.extend(cell["pins"][input_pin] for input_pin in library.inputs(cell["master"]) if input_pin in cell["pins"])
        if best is not None and best[0] + 1 < len(whole):
            mended[(name, pin)] = (best[1], best[2], best[3], routed_net)
            note(f"target {name}/{pin}: routed net {routed_net} {best[1]} {'~' if best[2] else ''}{best[3]} "
                 f"({best[0]} cells against {len(whole)})")

    # Otherwise, where one added register alone makes the difference, the
    # routed net is kept and mended by that register under the condition in
    # which it is seen: new = routed | (register & seen), with seen the
    # difference of the new cone between the register's two values.
    def forced(name, state):
        copy = Stimulus(0, {})
        copy.values = dict(stimulus.values)
        copy.small = stimulus.small
        copy.generator = random.Random(arguments.seed + 3)
        copy.values[("state", name)] = state
        return new.simulate(copy)

    def forced_second(name, state):
        copy = Stimulus(0, {})
        copy.values = dict(second.values)
        copy.small = second.small
        copy.generator = random.Random(arguments.seed + 4)
        copy.values[("state", name)] = state
        return new.simulate(copy)

    def seen_factors(value, second_value, routed_net):
        """One or two routed nets whose AND is the condition, from the routed net's own cone."""
        if value in (0, MASK):
            return None
        for candidate in by_value.get(value, []):
            if usable(candidate) and second_old.get(candidate) == second_value:
                return [(candidate, 0)]
        for candidate in by_value.get(~value & MASK, []):
            if usable(candidate) and second_old.get(candidate) == ~second_value & MASK:
                return [(candidate, 1)]
        centre = location(old.driver[routed_net][0]) if routed_net in old.driver else None
        nearby = []
        for net, source in old.driver.items():
            point = location(source[0])
            if centre and point and abs(point[0] - centre[0]) + abs(point[1] - centre[1]) <= arguments.reach \
                    and library.kind(old.cells[source[0]]["master"]) in ("logic", "ff") and usable(net):
                nearby.append(net)
        covers = []
        for net in nearby:
            for inverted in (0, 1):
                candidate = ~old_values[net] & MASK if inverted else old_values[net]
                if candidate & value == value and candidate != MASK:
                    covers.append((net, inverted, candidate))
        # greedy: the cover that leaves the fewest extra words, up to four
        chosen = []
        product = MASK
        for _ in range(4):
            best = None
            for net, inverted, candidate in covers:
                remaining = (product & candidate).bit_count()
                if best is None or remaining < best[0]:
                    best = (remaining, net, inverted, candidate)
            if best is None or (product & best[3]) == product:
                break
            chosen.append((best[1], best[2]))
            product &= best[3]
            if product == value:
                break
        if product != value:
            return None
        check = MASK
        for net, inverted in chosen:
            check &= ~second_old.get(net, 0) & MASK if inverted else second_old.get(net, 0)
        return chosen if check == second_value else None

    differed = {}
    for name, pin in targets:
        routed_net = old.cells[name]["pins"].get(pin)
        routed_value = old_values.get(routed_net, 0)
        if (name, pin) in mended or routed_net is None or routed_value in (0, MASK):
            continue
        target_net = new.cells[name]["pins"][pin]
        inputs_of_target = {}
        cells_of_target = []
        walk([target_net], inputs_of_target, cells_of_target, set())
        registers = sorted({item[1] for item in inputs_of_target.values() if item[0] == "register"})
        if len(registers) != 1:
            continue
        low = forced(registers[0], 0)[target_net]
        high = forced(registers[0], MASK)[target_net]
        seen_value = low ^ high
        if low != routed_value or routed_value & seen_value:
            continue
        second_low = forced_second(registers[0], 0)[target_net]
        second_seen = second_low ^ forced_second(registers[0], MASK)[target_net]
        factors = seen_factors(seen_value, second_seen, routed_net)
        differed[(name, pin)] = (registers[0], routed_net, cells_of_target, factors)
        note(f"target {name}/{pin}: routed net {routed_net} or {registers[0]} where it is seen, "
             + (f"which is {' & '.join(('~' if inverted else '') + net for net, inverted in factors)}"
                if factors else f"from {len(cells_of_target)} cells of the new cone"))

    cut = {}
    cone = []
    seen = set()
    starts = []
    for name, pin in differed:
        register, routed_net, cells_of_target, factors = differed[(name, pin)]
        cut["routed:" + routed_net] = ("net", routed_net, 0)
        for net, inverted in factors or []:
            cut["seen:" + net] = ("net", net, 0)
    for name, pin in targets:
        if (name, pin) in differed and differed[(name, pin)][3]:
            continue
        if (name, pin) in mended:
            form, inverted, net, routed_net = mended[(name, pin)]
            starts.append(net)
            cut["routed:" + routed_net] = ("net", routed_net, 0)
        else:
            starts.append(new.cells[name]["pins"][pin])
    for name in added:
        starts.append(new.cells[name]["pins"]["D"])
    walk(starts, cut, cone, seen)
    note(f"cone: {len(cone)} cells of the new netlist, {len(cut)} inputs")
    for net, item in sorted(cut.items()):
        if item[0] == "net":
            note(f"  input {net} = {'~' if item[2] else ''}{item[1]} (slack {slack.get(item[1], math.inf):.1f} ps)")
        else:
            note(f"  input {net} = {' '.join(str(part) for part in item)}")

    # the cone as a module for ABC
    def port(net):
        return "n_" + re.sub(r"\W", "_", net)

    def register_polarity(name, pin):
        """0 if the added register's output pin equals the spare flop's QN."""
        master = new.cells[name]["master"]
        same = library.state_output(master, pin, 0) == library.state_output(SPARE_FLOP, "QN", 0)
        return 0 if same else 1

    inputs = {}
    input_body = []
    sources = {}
    for net, item in sorted(cut.items()):
        if item[0] == "constant":
            input_body.append(f"  assign {port(net)} = 1'b{item[1]};")
            continue
        inverted = item[2] if item[0] == "net" else register_polarity(item[1], item[2])
        source = item[1]
        if source not in sources:
            sources[source] = f"i_{len(sources)}"
            inputs[net] = sources[source]
        input_body.append(f"  assign {port(net)} = {'~' if inverted else ''}{sources[source]};")
    outputs = {}
    mended_outputs = {}
    for name, pin in targets:
        outputs[("target", name, pin)] = new.cells[name]["pins"][pin]
        if (name, pin) in mended:
            form, inverted, net, routed_net = mended[(name, pin)]
            operator = {"or": "|", "and": "&", "xor": "^"}[form]
            mended_outputs[("target", name, pin)] = f"{port('routed:' + routed_net)} {operator} {'~' if inverted else ''}{port(net)}"
    for name in added:
        outputs[("data", name, "D")] = new.cells[name]["pins"]["D"]
    lines = ["module patch ("]
    declared = [f"  input {name}" for name in sorted(set(inputs.values()))]
    declared += [f"  output o_{index}" for index in range(len(outputs))]
    lines.append(",\n".join(declared))
    lines.append(");")
    internal = set()
    body = []

    def assigns(cells, rename):
        for name in cells:
            cell = new.cells[name]
            for pin in library.outputs(cell["master"]):
                net = cell["pins"].get(pin)
                if net is None:
                    continue
                names, _ = library.function(cell["master"], pin)
                function = library.cells[cell["master"]]["pins"][pin]["function"]
                text = expression(function).replace("MASK", "1'b1")
                for input_pin in sorted(names, key=len, reverse=True):
                    text = re.sub(rf"\b{input_pin}\b", "@" + rename(cell["pins"][input_pin]) + "@", text)
                text = text.replace("@", "")
                internal.add(rename(net))
                body.append(f"  assign {rename(net)} = {text};")

    assigns(cone, port)
    for (name, pin), (register, routed_net, cells_of_target, factors) in differed.items():
        master = new.cells[register]["master"]
        output = library.outputs(master)[0]
        state_net = port(new.cells[register]["pins"][output])
        positive = library.state_output(master, output, MASK) == MASK
        seen_net = f"seen_{len(mended_outputs)}"
        internal.add(seen_net)
        if factors:
            body.append(f"  assign {seen_net} = " + " & ".join(("~" if inverted else "") + port("seen:" + net)
                                                               for net, inverted in factors) + ";")
            mended_outputs[("target", name, pin)] = \
                f"{port('routed:' + routed_net)} | ({'' if positive else '~'}{state_net} & {seen_net})"
            continue
        register_nets = {}
        for output in library.outputs(master):
            if output in new.cells[register]["pins"]:
                register_nets[new.cells[register]["pins"][output]] = output
        for state in (0, 1):
            def rename(net, state=state):
                if net in register_nets:
                    value = library.state_output(master, register_nets[net], MASK if state else 0)
                    return "1'b1" if value else "1'b0"
                return port(net) + f"_{state}" if any(net in new.cells[cell]["pins"].values() and
                                                       new.driver.get(net, ("",))[0] == cell
                                                       for cell in cells_of_target) else port(net)
            assigns(cells_of_target, rename)
        target_net = port(new.cells[name]["pins"][pin])
        body.append(f"  assign {seen_net} = {target_net}_1 ^ {target_net}_0;")
        mended_outputs[("target", name, pin)] = \
            f"{port('routed:' + routed_net)} | ({'' if positive else '~'}{state_net} & {seen_net})"
    for net in cut:
        internal.add(port(net))
    for wire in sorted(internal):
        lines.append(f"  wire {wire};")
    lines.extend(input_body)
    lines.extend(body)
    for index, (key, net) in enumerate(outputs.items()):
        lines.append(f"  assign o_{index} = {mended_outputs.get(key, port(net))};")
    lines.append("endmodule")
    (out / "patch.v").write_text("\n".join(lines) + "\n")

    # ABC needs a buffer in its library; a mapped buffer is taken as a wire
    write_liberty_subset([path for path in arguments.liberty if "_RVT_" in path and "SS" in path],
                         list(SPARE_KINDS.values()) + [MAPPING_BUFFER], out / "spares.lib")
    def run_yosys(name, script):
        (out / f"{name}.ys").write_text("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", str(out / f"{name}.log"), "-s", str(out / f"{name}.ys")],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail("yosys: " + result.stderr.strip()[-400:])
        return read_netlist(out / f"{name}.v")

    # ABC maps as if every input arrived at once, so an input that arrives
    # late can come out many gates from the output. With --factor-late each
    # output o that depends on the latest input s is split into its two
    # cofactors o0 (s = 0) and o1 (s = 1), and s enters the output's last gate:
    #   o1 = 0: NOR(s, ~o0)     o0 = 1: NAND(s, ~o1)
    #   o1 = 1: NAND(~s, ~o0)   o0 = 0: NOR(~s, ~o1)
    #   else:   NAND(NAND(s, o1), NAND(~s, o0))
    # The result is checked against the new netlist like any other mapping.
    patch_ports = sorted(set(inputs.values()))
    late = None
    if arguments.factor_late and len(patch_ports) > 1:
        times = {name: arrival.get(source, 0.0) for source, name in sources.items()}
        late = max(patch_ports, key=lambda name: (times.get(name, 0.0), name))
        rest = [name for name in patch_ports if name != late]
        note(f"late input: {late} ({next(source for source, name in sources.items() if name == late)}, "
             f"arrival {times.get(late, 0.0):.1f} ps; next {max(times.get(name, 0.0) for name in rest):.1f} ps)")

    def cofactors(module, outputs_of):
        """A module of the cofactors of patch, with the late input held."""
        text = [f"module {module} (" + ", ".join(rest + [name for name, _ in outputs_of]) + ");"]
        text += [f"  input {name};" for name in rest]
        text += [f"  output {name};" for name, _ in outputs_of]
        for value in (0, 1):
            text += [f"  wire [{len(outputs) - 1}:0] f{value};",
                     f"  patch p{value} (" + ", ".join([f".{late}(1'b{value})"] + [f".{name}({name})" for name in rest]
                                                   + [f".o_{index}(f{value}[{index}])" for index in range(len(outputs))]) + ");"]
        text += [f"  assign {name} = {expression};" for name, expression in outputs_of]
        text.append("endmodule")
        return (out / "patch.v").read_text() + "\n".join(text) + "\n"

    forms = {}
    if late is not None:
        # which cofactors ABC reduces to a constant, and which outputs do not
        # depend on s
        probe = []
        for index in range(len(outputs)):
            probe += [(f"d_{index}", f"f0[{index}] ^ f1[{index}]"), (f"z0_{index}", f"f0[{index}]"),
                      (f"z1_{index}", f"f1[{index}]")]
        (out / "patch_probe_in.v").write_text(cofactors("probe", probe))
        probed = run_yosys("patch_probe", [
            f"read_verilog {out / 'patch_probe_in.v'}", "hierarchy -top probe",
            "proc; flatten; opt; techmap; opt", f"abc -liberty {out / 'spares.lib'}", "opt_clean",
            "hierarchy -top probe", f"write_verilog -noattr {out / 'patch_probe.v'}"])
        constant = {}
        for left, right in probed["aliases"]:
            if right in ("1'h0", "1'b0", "1'h1", "1'b1"):
                constant[left] = int(right[-1])
        # The inputs are nets of one design, so a cofactor that is not
        # constant as a function may be so wherever the design can put s at
        # that value (the late input may imply another input). That is read
        # from the random words: the patch, mapped as it stands, is simulated
        # on its inputs' values in the new netlist, and a form so taken is
        # proven only by the final check here and sign-off's equivalence.
        plain = run_yosys("patch_plain", [
            f"read_verilog {out / 'patch.v'}", "hierarchy -top patch",
            "proc; flatten; opt; techmap; opt", f"abc -liberty {out / 'spares.lib'}", "opt_clean",
            f"write_verilog -noattr {out / 'patch_plain.v'}"])
        words_new = new.simulate(stimulus)
        words_old = old.simulate(stimulus)
        port_words = {}
        for net, item in cut.items():
            if item[0] == "constant" or net not in inputs:
                continue
            inverted = item[2] if item[0] == "net" else register_polarity(item[1], item[2])
            if net.startswith(("routed:", "seen:")):
                value = words_old.get(old.resolve(item[1]), 0)
            else:
                value = words_new.get(new.resolve(net), 0)
            port_words[inputs[net]] = value ^ (MASK if inverted else 0)

        class PortWords:
            def value(self, key):
                if key[0] != "port" or key[1] not in port_words:
                    fail(f"no simulated value for the patch's {key}")
                return port_words[key[1]]

        plain_design = Design(plain, library)
        plain_design.prepare()
        plain_words = plain_design.simulate(PortWords())
        high = port_words[late]
        low = ~high & MASK
        least = WORDS // 16
        for index in range(len(outputs)):
            value = plain_words.get(plain_design.resolve(f"o_{index}"), 0)
            one_seen = bin(high).count("1") >= least
            zero_seen = bin(low).count("1") >= least
            if constant.get(f"d_{index}") == 0:
                forms[index] = "free"
            elif constant.get(f"z1_{index}") == 0 or (one_seen and value & high == 0):
                forms[index] = "one_low"
            elif constant.get(f"z0_{index}") == 1 or (zero_seen and ~value & low == 0):
                forms[index] = "zero_high"
            elif constant.get(f"z1_{index}") == 1 or (one_seen and ~value & high == 0):
                forms[index] = "one_high"
            elif constant.get(f"z0_{index}") == 0 or (zero_seen and value & low == 0):
                forms[index] = "zero_low"
            else:
                forms[index] = "mux"
        note(f"late input forms ({late} high in {bin(high).count('1')} of {WORDS} words): "
             + ", ".join(f"o_{index} {forms[index]}" for index in range(len(outputs))))

    def core_source():
        """The patch without its late input's last gates, outputs c_<index>_<cofactor>."""
        ports = []
        for index in range(len(outputs)):
            form = forms[index]
            if form == "free":
                ports.append((f"c_{index}_0", f"f0[{index}]"))
            elif form in ("one_low", "one_high"):
                ports.append((f"c_{index}_0", f"~f0[{index}]"))
            elif form in ("zero_high", "zero_low"):
                ports.append((f"c_{index}_1", f"~f1[{index}]"))
            else:
                ports += [(f"c_{index}_0", f"f0[{index}]"), (f"c_{index}_1", f"f1[{index}]")]
        return cofactors("core", ports)

    def last_gates(mapped):
        """The gates that take the late input, added to the mapped core."""
        inverter = SPARE_KINDS["inverter"]
        nand = SPARE_KINDS["nand"]
        nor = SPARE_KINDS["nor"]
        added_gates = []

        def gate(master, pins):
            name = f"late_{len(added_gates)}"
            added_gates.append(name)
            mapped["cells"][name] = {"master": master, "pins": pins}
            return name

        late_low = None

        def inverted_late():
            nonlocal late_low
            if late_low is None:
                late_low = "late_n"
                gate(inverter, {"A": late, "Y": late_low})
            return late_low

        for index in range(len(outputs)):
            form = forms[index]
            output = f"o_{index}"
            if form == "free":
                mapped["aliases"].append((output, f"c_{index}_0"))
            elif form == "one_low":
                gate(nor, {"A": late, "B": f"c_{index}_0", "Y": output})
            elif form == "zero_high":
                gate(nand, {"A": late, "B": f"c_{index}_1", "Y": output})
            elif form == "one_high":
                gate(nand, {"A": inverted_late(), "B": f"c_{index}_0", "Y": output})
            elif form == "zero_low":
                gate(nor, {"A": inverted_late(), "B": f"c_{index}_1", "Y": output})
            else:
                gate(nand, {"A": late, "B": f"c_{index}_1", "Y": f"late_{index}_1"})
                gate(nand, {"A": inverted_late(), "B": f"c_{index}_0", "Y": f"late_{index}_0"})
                gate(nand, {"A": f"late_{index}_1", "B": f"late_{index}_0", "Y": output})
        return len(added_gates)

    mappings = []
    # The mapping with the fewest gates is taken: ABC's default script for
    # delay and for area, and with --amap its area-oriented mapper, which took
    # the CSR change from 58 to 53 gates on run R9's top.
    styles = [("delay", f"abc -liberty {out / 'spares.lib'} -D {arguments.delay}"),
              ("area", f"abc -liberty {out / 'spares.lib'}")]
    if arguments.amap:
        styles.append(("count", f"abc -liberty {out / 'spares.lib'} -script +strash;dch,-f;amap;"))
    source, top = out / "patch.v", "patch"
    if late is not None:
        source, top = out / "patch_core_in.v", "core"
        source.write_text(core_source())
    for style, command in styles:
        mapped = run_yosys(f"patch_{style}", [
            f"read_verilog {source}",
            f"hierarchy -top {top}",
            "proc; flatten; opt; techmap; opt",
            command,
            "opt_clean",
            f"hierarchy -top {top}",
            f"write_verilog -noattr {out / f'patch_{style}.v'}",
        ])
        if late is not None:
            last_gates(mapped)
        size = sum(1 for cell in mapped["cells"].values() if cell["master"] != MAPPING_BUFFER)
        mappings.append((size, style, mapped))
    size, style, mapped = min(mappings, key=lambda item: item[0])
    note(f"mapping: {style}, {size} gates (" + ", ".join(f"{item[1]} {item[0]}" for item in mappings) + ")"
         + (f", {late} in the last gates" if late is not None else ""))

    # mapped gates and the nets between them
    gates = {}
    alias = {}
    for left, right in mapped["aliases"]:
        alias[left] = right
    for name, cell in mapped["cells"].items():
        if cell["master"] == MAPPING_BUFFER:
            alias[cell["pins"]["Y"]] = cell["pins"]["A"]
        elif cell["master"] not in SPARE_KINDS.values():
            fail(f"ABC used {cell['master']}")
        else:
            gates[name] = cell

    def mapped_net(net):
        for _ in range(100):
            if net not in alias:
                break
            net = alias[net]
        return net

    by_port = {value: key for key, value in inputs.items()}
    output_nets = {}
    for index, key in enumerate(outputs):
        output_nets[key] = mapped_net(f"o_{index}")

    # Spares, nearest first. A data register takes a spare flop on the same
    # clock root; gates take spares of their kind near the pins they join.
    # Every net that the patch loads or drives is a routed net, a new net or a
    # spare flop's output.
    # The A0 flow may have sized a spare flop up, which keeps its function.
    spares = defaultdict(list)
    for name, (master, x, y) in placed.items():
        if name.startswith("spare_") and master in SPARE_KINDS.values():
            spares[master].append((name, x, y))
        elif name.startswith("spare_") and re.fullmatch(r"SDFHx\d_ASAP7_75t_R", master):
            spares[SPARE_FLOP].append((name, x, y))
    taken = {name: "avoided" for name in arguments.avoid}

    def nearest(master, x, y, clock=None, required=True):
        best = None
        for name, spare_x, spare_y in spares[master]:
            if name in taken:
                continue
            if clock is not None and clock_root(old, old.cells[name]["pins"]["CLK"]) != clock:
                continue
            distance = abs(spare_x - x) + abs(spare_y - y)
            if best is None or distance < best[0]:
                best = (distance, name)
        if (best is None or best[0] > arguments.reach) and not required:
            return None
        if best is None or best[0] > arguments.reach:
            clocked = f" clocked from {'/'.join(clock)}" if clock else ""
            fail(f"no free {master}{clocked} within {arguments.reach} um of ({x:.1f}, {y:.1f})")
        return best

    # A gate may take a spare of another kind with some inputs joined: NAND2,
    # NOR2 or AOI22 serves as an inverter, and AOI22 as a NAND2 (its B pair
    # left on the cluster's tie-low net) or as a NOR2 (each pair joined). A
    # spare of the gate's own kind is taken unless another lies more than
    # SUBSTITUTE_PENALTY um nearer.
    inverter, nand, nor, aoi = (SPARE_KINDS[kind] for kind in ("inverter", "nand", "nor", "aoi22"))
    substitutes = {
        inverter: [(inverter, {"A": ["A"]}), (nand, {"A": ["A", "B"]}), (nor, {"A": ["A", "B"]}),
                   (aoi, {"A": ["A1", "A2"]})],
        nand: [(nand, {"A": ["A"], "B": ["B"]}), (aoi, {"A": ["A1"], "B": ["A2"]})],
        nor: [(nor, {"A": ["A"], "B": ["B"]}), (aoi, {"A": ["A1", "A2"], "B": ["B1", "B2"]})],
    }

    def nearest_gate(master, x, y):
        """Distance, spare and pin map of the spare that a mapped gate takes."""
        found = []
        for kind, pins in substitutes.get(master, [(master, None)]) if arguments.substitute else [(master, None)]:
            best = nearest(kind, x, y, required=False)
            if best is not None:
                found.append((best[0] + (0.0 if kind == master else SUBSTITUTE_PENALTY), best[0], best[1], pins))
        if not found:
            nearest(master, x, y)
        _, distance, spare, pins = min(found, key=lambda item: item[0])
        return distance, spare, pins

    def net_location(net):
        """Where a routed net is driven, or None for a port. With --prefer-near,
        its pin nearest the targets: a net that the patch loads then gains a
        branch from its wiring near the new pins, and that wiring reaches each
        of the net's pins, not only its driver."""
        source = old.driver.get(net)
        if not source:
            return None
        if not arguments.prefer_near:
            return location(source[0])
        points = [location(name) for name in [source[0]] + [load for load, pin in old.loads.get(net, [])]]
        points = [point for point in points if point]
        if not points:
            return None
        return min(points, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))

    # A spare flop of another clock takes the leaf of the nearest spare cell
    # on the register's clock, a clock pin edit like any other.
    clock_moves = {}

    def moved_clock(x, y, clock):
        leaves = []
        for name, (master, spare_x, spare_y) in placed.items():
            pin = old.cells.get(name, {}).get("pins", {}).get("CLK")
            if name.startswith("spare_") and pin and clock_root(old, pin) == clock:
                leaves.append((spare_x, spare_y, pin))
        if not leaves:
            fail(f"no spare cell hangs on {'/'.join(clock)}")
        distance, spare = nearest(SPARE_FLOP, x, y)
        spare_x, spare_y = placed[spare][1:]
        leaf = min(leaves, key=lambda item: abs(item[0] - spare_x) + abs(item[1] - spare_y))
        clock_moves[spare] = leaf[2]
        return distance, spare

    flops = {}
    for name in added:
        target_points = []
        for key, net in outputs.items():
            if key[0] == "target":
                target_points.append(location(key[1]))
        points = [point for point in target_points if point] or [location(name) for name in placed][:1]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        clock = clock_root(new, new.cells[name]["pins"]["CLK"])
        found = nearest(SPARE_FLOP, x, y, clock, required=not arguments.move_clock)
        distance, spare = found if found else moved_clock(x, y, clock)
        taken[spare] = name
        flops[name] = spare
        moved = f", moved from {old.cells[spare]['pins']['CLK']} to {clock_moves[spare]}" if spare in clock_moves else ""
        note(f"register {name} -> {spare} ({distance:.1f} um from the targets, clock from {'/'.join(clock)}{moved})")

    def point_of_input(net):
        item = cut.get(net)
        if item is None:
            return None
        if item[0] == "net":
            return net_location(item[1])
        if item[0] == "register":
            return location(flops[item[1]])
        return None

    # each gate near the pins of its inputs and loads, placed from the outputs back
    gate_point = {}
    users = defaultdict(list)
    drives = {}
    for name, cell in gates.items():
        for pin, net in cell["pins"].items():
            net = mapped_net(net)
            if pin == "Y":
                drives[net] = name
            else:
                users[net].append(name)
    fixed_loads = defaultdict(list)
    for key, net in output_nets.items():
        kind, name, pin = key
        point = location(name) if kind == "target" else location(flops[name])
        fixed_loads[net].append(point)

    def gate_points(name):
        points = []
        cell = gates[name]
        for pin, net in cell["pins"].items():
            net = mapped_net(net)
            if pin == "Y":
                points.extend(point for point in fixed_loads.get(net, []) if point)
                points.extend(gate_point[user] for user in users[net] if user in gate_point)
            elif net in by_port:
                point = point_of_input(by_port[net])
                if point:
                    points.append(point)
            elif net in drives and drives[net] in gate_point:
                points.append(gate_point[drives[net]])
        return points

    remaining = list(gates)
    gate_pins = {}
    for _ in range(3):
        for name in remaining:
            if name in gate_point:
                taken.pop(gate_point[name][2], None)
            points = gate_points(name)
            if not points:
                points = [location(flops[added[0]])] if added else [location(targets[0][0])]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            distance, spare, pins = nearest_gate(gates[name]["master"], x, y)
            taken[spare] = name
            gate_point[name] = (placed[spare][1], placed[spare][2], spare)
            gate_pins[name] = pins

    # A spare flop's only output is the QN of an SDFHx1, which A0 routes to its
    # scan successor beside it. On run R12's top the patch took such a net to
    # a load 25 um away, the incremental route gave it 107 um of wire, and
    # its pins saw 370 to 375 ps of slew at SS against 320. With --flop-reach,
    # the loads farther than that from the flop take the flop's value through
    # a buffer of free spares: an AO22 (A1 and A2 on the flop's output, the B
    # pair left on the cluster's tie-low net) or two spares that serve as
    # inverters, the first within reach of the flop, whichever makes the
    # shorter way to those loads (an inverter pair counted STAGE_LENGTH um
    # more, a substitute SUBSTITUTE_PENALTY um more). The flop then drives its
    # near loads and the buffer's first stage only. These are placed before
    # the port chains, after the gates.
    edits = []
    buffered = {}

    def span(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def chain_nodes():
        """Free spares that serve as an inverter: name, point, pin map, extra length."""
        nodes = []
        for kind, pins in substitutes[inverter] if arguments.substitute else [(inverter, {"A": ["A"]})]:
            for name, x, y in spares[kind]:
                if name not in taken:
                    nodes.append((name, (x, y), pins, 0.0 if kind == inverter else SUBSTITUTE_PENALTY))
        return nodes

    def tied_low(spare, pins):
        """True if the spare's given inputs sit on one net driven by a tie-low cell."""
        nets = {old.cells[spare]["pins"].get(pin) for pin in pins}
        if len(nets) != 1 or None in nets:
            return False
        source = old.driver.get(next(iter(nets)))
        return bool(source) and old.cells[source[0]]["master"].startswith("TIELO")

    if arguments.flop_reach is not None:
        ao22 = SPARE_KINDS["ao22"]
        for index, name in enumerate(added):
            if name not in sources:
                continue
            net = sources[name]
            flop_point = placed[flops[name]][1:]
            far = [user for user in users[net] if user in gate_point
                   and span(gate_point[user][:2], flop_point) > arguments.flop_reach]
            far_targets = [key for key, output in output_nets.items() if output == net and key[0] == "target"
                           and location(key[1]) and span(location(key[1]), flop_point) > arguments.flop_reach]
            if not far and not far_targets:
                continue
            points = [gate_point[user][:2] for user in far] + [location(key[1]) for key in far_targets]
            centre_far = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            best = None
            for spare, x, y in spares[ao22]:
                if spare not in taken and tied_low(spare, ("B1", "B2")) and span((x, y), flop_point) <= arguments.flop_reach:
                    cost = span((x, y), flop_point) + span((x, y), centre_far)
                    if best is None or cost < best[0]:
                        best = (cost, [(spare, {"A": ["A1", "A2"]})])
            nodes = [node for node in chain_nodes() if node[2]["A"] != ["A1", "A2"] or tied_low(node[0], ("B1", "B2"))]
            firsts = [node for node in nodes if span(node[1], flop_point) <= arguments.flop_reach]
            for first, first_point, first_pins, first_extra in firsts:
                for second, second_point, second_pins, second_extra in nodes:
                    if second == first or span(first_point, second_point) > arguments.port_hop:
                        continue
                    cost = span(flop_point, first_point) + span(first_point, second_point) \
                        + span(second_point, centre_far) + STAGE_LENGTH + first_extra + second_extra
                    if best is None or cost < best[0]:
                        best = (cost, [(first, first_pins), (second, second_pins)])
            if best is None:
                note(f"register {name}: {len(points)} load{'s' if len(points) != 1 else ''} farther than {arguments.flop_reach} um from {flops[name]}, "
                     f"and no free spare within that reach of it to buffer them: the flop drives them itself")
                continue
            previous = None
            for stage, (spare, pins) in enumerate(best[1]):
                taken[spare] = f"buffer of {flops[name]}"
                output = f"a1_eco_flop{index}_{stage}"
                edits.append(("net", output))
                note(f"register {name}: {len(points)} load{'s' if len(points) != 1 else ''} farther than {arguments.flop_reach} um from {flops[name]}, "
                     f"buffer stage {stage} {spare} ({placed[spare][0]}) at ({placed[spare][1]:.1f}, {placed[spare][2]:.1f}), "
                     f"{span(placed[spare][1:], flop_point):.1f} um from the flop")
                buffered.setdefault(net, {"stages": [], "far": set(far), "far_targets": set(far_targets)})
                buffered[net]["stages"].append((spare, pins, output))

    # A port that the routed level leaves unread has no input buffer, and its
    # pin lies at the die's edge, often far from the patch (on run R11's top,
    # AXI write data bits 245 um from the CSR block, whose spare AO22 inputs
    # then saw 514 to 680 ps of slew). Such a port reaches the patch through a
    # chain of an even number of spare inverters: the first a real inverter
    # near the pin, so that the port meets a buffer stage, the others spares
    # that serve as inverters. The chain is the shortest path from the pin to
    # the gates that it feeds through free spares no more than --port-hop um
    # apart (hardened blocks leave gaps without spares, so a straight line
    # would not do), each stage counted as STAGE_LENGTH um more and a
    # substitute as SUBSTITUTE_PENALTY um more; a chain of an odd count takes
    # one more spare where it lengthens the chain least.
    chain_out = {}
    unread = {}
    for net, key in sorted(by_port.items()):
        item = cut[key]
        if item[0] == "net" and item[1] in old.inputs and not old.loads.get(item[1]) \
                and old.driver.get(item[1]) is None:
            unread[net] = item[1]
    port_points = {}
    if unread:
        if not arguments.pins:
            fail(f"ports {' '.join(sorted(unread.values()))} are unread in the routed level: give --pins")
        outline = None
        for line in Path(arguments.pins).read_text().splitlines():
            found = re.match(r"# outline ([\d.]+) x ([\d.]+) um", line)
            if found:
                outline = (float(found.group(1)), float(found.group(2)))
            if line.startswith("#") or line.startswith("edge,") or not line.strip():
                continue
            edge, _, pin_name, _, _, offset = line.split(",")
            if outline is None:
                fail(f"{arguments.pins} gives no outline before its pins")
            offset = float(offset)
            port_points[pin_name] = {"west": (0.0, offset), "east": (outline[0], offset),
                                     "south": (offset, 0.0), "north": (offset, outline[1])}[edge]

    def chain_path(start, end, hop):
        """Shortest chain from a port's pin to a point, or None."""
        nodes = chain_nodes()
        best = {"port": 0.0}
        before = {}
        queue = [(0.0, "port")]
        points = {"port": start, "end": end}
        for name, point, pins, extra in nodes:
            points[name] = point
        extras = {name: extra for name, point, pins, extra in nodes}
        while queue:
            cost, here = heapq.heappop(queue)
            if here == "end":
                break
            if cost > best.get(here, math.inf):
                continue
            following = [("end", 0.0)] if here != "port" else []
            following += [(name, extras[name] + STAGE_LENGTH) for name, point, pins, extra in nodes
                          if here != "port" or extra == 0.0]
            for name, extra in following:
                length = span(points[here], points[name])
                if length > hop or name == here:
                    continue
                if cost + length + extra < best.get(name, math.inf):
                    best[name] = cost + length + extra
                    before[name] = here
                    heapq.heappush(queue, (best[name], name))
        if "end" not in before:
            return None
        path = []
        here = before["end"]
        while here != "port":
            path.append(here)
            here = before[here]
        path.reverse()
        if len(path) % 2:
            # one more spare where it adds the least length, never ahead of the first
            hops = [start] + [points[name] for name in path] + [end]
            extra = None
            for name, point, pins, added in nodes:
                if name in path:
                    continue
                for position in range(1, len(hops) - 1):
                    first, second = hops[position], hops[position + 1]
                    if span(first, point) > hop or span(point, second) > hop:
                        continue
                    cost = span(first, point) + span(point, second) - span(first, second) + added
                    if extra is None or cost < extra[0]:
                        extra = (cost, position, name)
            if extra is None:
                return None
            path.insert(extra[1], extra[2])
        return path

    pin_maps = {name: pins for name, point, pins, extra in chain_nodes()}
    for index, (net, port_name) in enumerate(sorted(unread.items(), key=lambda item: item[1])):
        if port_name not in port_points:
            fail(f"port {port_name} is not in {arguments.pins}")
        start = port_points[port_name]
        ends = [gate_point[user][:2] for user in users[net] if user in gate_point]
        ends += [point for point in fixed_loads.get(net, []) if point]
        if not ends:
            fail(f"port {port_name} feeds no gate of the patch")
        end = (sum(point[0] for point in ends) / len(ends), sum(point[1] for point in ends) / len(ends))
        hop = arguments.port_hop
        path = chain_path(start, end, hop)
        if path is None:
            fail(f"no chain of free spares at most {hop} um apart from port {port_name} to ({end[0]:.1f}, {end[1]:.1f})")
        previous = port_name
        point = start
        for stage, spare in enumerate(path):
            taken[spare] = f"chain of {port_name}"
            output = f"a1_eco_port{index}_{stage}"
            edits.append(("net", output))
            for spare_pin in pin_maps[spare]["A"]:
                edits.append(("connect", spare, spare_pin, previous))
            edits.append(("connect", spare, "Y", output))
            note(f"port {port_name} stage {stage}: {spare} ({placed[spare][0]}) at "
                 f"({placed[spare][1]:.1f}, {placed[spare][2]:.1f}), {span(point, placed[spare][1:]):.1f} um from the last")
            previous = output
            point = placed[spare][1:]
        chain_out[net] = previous
        note(f"port {port_name} at ({start[0]:.1f}, {start[1]:.1f}) reaches the patch at ({end[0]:.1f}, {end[1]:.1f}) "
             f"through {len(path)} inverters, last {span(point, end):.1f} um away")

    # the connections
    net_names = {}
    count = 0

    def routed_net(net):
        """Name of the database net that carries a net of the mapped patch."""
        nonlocal count
        if net in chain_out:
            return chain_out[net]
        if net in by_port:
            item = cut[by_port[net]]
            if item[0] == "net":
                return item[1]
            spare = flops[item[1]]
            if "QN" not in old.cells[spare]["pins"]:
                fail(f"spare flop {spare} has no output net")
            return old.cells[spare]["pins"]["QN"]
        if net in ("1'b0", "1'b1"):
            fail("a constant output reached the mapped patch")
        if net not in net_names:
            net_names[net] = f"a1_eco_{count}"
            count += 1
            edits.append(("net", net_names[net]))
        return net_names[net]

    for net, buffer in buffered.items():
        previous = routed_net(net)
        for spare, pins, output in buffer["stages"]:
            for spare_pin in pins["A"]:
                edits.append(("connect", spare, spare_pin, previous))
            edits.append(("connect", spare, "Y", output))
            previous = output

    def load_net(net, load):
        """The database net for a load of a mapped net: a far load of a buffered flop takes the buffer's output."""
        if net in buffered and (load in buffered[net]["far"] or load in buffered[net]["far_targets"]):
            return buffered[net]["stages"][-1][2]
        return routed_net(net)

    for name, cell in gates.items():
        spare = gate_point[name][2]
        pins = gate_pins[name] or {}
        for pin, net in cell["pins"].items():
            for spare_pin in pins.get(pin, [pin]):
                edits.append(("connect", spare, spare_pin,
                              routed_net(mapped_net(net)) if pin == "Y" else load_net(mapped_net(net), name)))
    for key, net in output_nets.items():
        kind, name, pin = key
        instance = name if kind == "target" else flops[name]
        edits.append(("connect", instance, pin, load_net(net, key)))
    for spare, leaf in clock_moves.items():
        edits.append(("connect", spare, "CLK", leaf))

    # check: the routed netlist with the connections, against the new one
    for kind, *rest in edits:
        if kind == "connect":
            instance, pin, net = rest
            old.cells[instance]["pins"][pin] = net
    checked = Design({"inputs": old.inputs, "outputs": old.outputs, "cells": old.cells, "aliases": []}, library)
    checked.prepare()
    check_stimulus = Stimulus(arguments.seed + 1, held)
    for name, spare in flops.items():
        check_stimulus.values[("state", spare)] = check_stimulus.value(("state", name))
    for name, routed in renamed.items():
        check_stimulus.values[("state", name)] = check_stimulus.value(("state", routed))
    check_new = new.simulate(check_stimulus)
    check_old = checked.simulate(check_stimulus)
    remaining = differences(checked, new, check_old, check_new, anchor_names, {})
    for name, spare in flops.items():
        if check_old.get(checked.cells[spare]["pins"]["D"], 0) != check_new.get(new.cells[name]["pins"]["D"], 0):
            remaining.append((spare, "D"))
    if remaining:
        fail(f"{len(remaining)} pins still differ after the patch: {remaining[:5]}")

    with open(out / "patch_edits.txt", "w") as channel:
        for edit in edits:
            channel.write(" ".join(edit) + "\n")
    counts = defaultdict(int)
    for name in gates:
        counts[placed[gate_point[name][2]][0]] += 1
    note("spares: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) + f", {len(flops)} {SPARE_FLOP}")
    for name in gates:
        x, y, spare = gate_point[name]
        kind = placed[spare][0]
        served = "" if kind == gates[name]["master"] else f" as {kind}"
        note(f"gate {name} {gates[name]['master']} -> {spare}{served} at ({x:.1f}, {y:.1f})")
    note(f"A1 PATCH PASS {len(targets)} targets, {len(gates)} gates, {len(flops)} flops, checked on {WORDS} random words")


if __name__ == "__main__":
    main()
