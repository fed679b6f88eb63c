import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION_PCT = 52.0
# the routed level lands near the target
UTILIZATION_TOLERANCE_PCT = 2.0
TOP_LAYER = {"ha_slice": "M6", "ha_order": "M6", "ha_top": "M7"}
CHAINS = {"ha_slice": 4, "ha_order": 4, "ha_top": 8}
SPARE_KINDS = ["nand", "nor", "inverter", "aoi22", "ao22", "flop", "clock_gate"]
SPARE_SHARE_PCT = 2.0
SPARE_REACH_UM = 20.0
SELECT_REACH_UM = 10.0

# pin sides of each level, from its floorplan in the plan
PIN_SIDES = {
    "ha_slice": {
        "north": ["clk", "rst_n", "scan_*", "cfg_*", "sts_*", "req_*", "snp_*", "dec_*"],
        "east": ["fwd_*", "rel_*", "ord_*"],
        "south": ["mrq_*"],
    },
    "ha_order": {
        "north": ["clk", "rst_n", "scan_*", "rsp_*"],
        "west": ["fwd0_*", "rel0_*", "ord0_*", "fwd1_*", "rel1_*", "ord1_*"],
        "east": ["fwd2_*", "rel2_*", "ord2_*", "fwd3_*", "rel3_*", "ord3_*"],
        "south": ["mdat_*"],
    },
    "ha_top": {
        "north": ["mesh_*", "clk"],
        "south": ["mem_*"],
        "west": ["axi_*", "csr_phase", "rst_n", "scan_*"],
    },
}

# the mesh stop's pin order on the top's north edge, west to east
NORTH_ORDER = ["mesh_req_*", "mesh_snp_*", "clk", "mesh_rsp_*", "mesh_dat_*"]

# partition orientations in the top
PARTITIONS = {"u_slice0": "R0", "u_slice1": "R0", "u_order": "R0", "u_slice2": "MY", "u_slice3": "MY"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                value = match.group(2)
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


class Checker:
    def __init__(self, level, block, settings):
        self.level = level
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)

    def utilization(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        used = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
                continue
            used += self.um(master.getWidth()) * self.um(master.getHeight())
        percent = 100.0 * used / core_area
        if self.level == "ha_top":
            print(f"info  utilization {percent:.1f}% (no target at the top)")
            return
        # The target holds for the routed level. Before routing, the tree and
        # the repair and hold buffers still have to fit under it.
        routed = any(net.getWire() is not None for net in self.block.getNets())
        if routed:
            self.expect(abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                        f"utilization {percent:.1f}%, target {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT} once routed")
        else:
            self.expect(percent <= UTILIZATION_PCT,
                        f"utilization {percent:.1f}% before routing, at most the routed target {UTILIZATION_PCT}%")

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def keepouts(self):
        halo = self.dbu * self.settings["macro_halo"]
        intruders = 0
        macro_boxes = [macro.getBBox() for macro in self.macros()]
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for macro in macro_boxes:
                if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                        and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
                    intruders += 1
                    break
        self.expect(intruders == 0, f"no cell within the {self.settings['macro_halo']} um macro halo ({intruders} found)")

        if self.settings.get("pin_band", 0.0) > 0:
            soft = [blockage.getBBox() for blockage in self.block.getBlockages() if blockage.isSoft()]
            for macro in self.macros():
                box = macro.getBBox()
                pin_x = box.xMax() if macro.getOrient() == "MY" else box.xMin()
                slack = self.dbu // 2
                facing = [band for band in soft
                          if min(abs(band.xMin() - pin_x), abs(band.xMax() - pin_x)) <= halo + slack
                          and band.yMin() <= box.yMin() + slack and band.yMax() >= box.yMax() - slack]
                self.expect(len(facing) == 1, f"{macro.getName()}: soft keep-out band before its pins")

    def orientation(self):
        if self.level == "ha_top":
            for name, orientation in PARTITIONS.items():
                inst = self.block.findInst(name)
                self.expect(inst is not None and inst.getOrient() == orientation,
                            f"{name} placed {orientation}")
            return
        room = round(self.dbu * (self.settings["macro_halo"] + self.settings["pin_band"]))
        core = self.block.getCoreArea()
        macros = self.macros()
        for macro in macros:
            box = macro.getBBox()
            orientation = macro.getOrient()
            if orientation == "R0":
                strip = (box.xMin() - room, box.yMin(), box.xMin(), box.yMax())
            elif orientation == "MY":
                strip = (box.xMax(), box.yMin(), box.xMax() + room, box.yMax())
            else:
                strip = None
            inside = strip is not None and (strip[0] >= core.xMin() and strip[2] <= core.xMax()
                                            and strip[1] >= core.yMin() and strip[3] <= core.yMax())
            blocked = strip is not None and any(
                other.getBBox().xMin() < strip[2] and other.getBBox().xMax() > strip[0]
                and other.getBBox().yMin() < strip[3] and other.getBBox().yMax() > strip[1]
                for other in macros if other != macro)
            free = inside and not blocked
            self.expect(free, f"{macro.getName()} {orientation}: pin edge faces {self.um(room):.1f} um free of macros inside the core")

    def side(self, bterm):
        die = self.block.getDieArea()
        box = bterm.getBBox()
        distances = {
            "north": die.yMax() - box.yMax(),
            "south": box.yMin() - die.yMin(),
            "east": die.xMax() - box.xMax(),
            "west": box.xMin() - die.xMin(),
        }
        return min(distances, key=distances.get)

    def pins(self):
        plan = PIN_SIDES[self.level]
        wrong = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            expected = [edge for edge, patterns in plan.items()
                        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]
            if not bterm.getBPins() or not expected or self.side(bterm) != expected[0]:
                wrong.append(name)
        self.expect(not wrong, f"every pin on its edge ({len(wrong)} not: {' '.join(wrong[:5])})")

        if self.level == "ha_top":
            groups = []
            for pattern in NORTH_ORDER:
                xs = [self.um(bterm.getBBox().xCenter()) for bterm in self.block.getBTerms()
                      if fnmatch.fnmatchcase(bterm.getName(), pattern)]
                groups.append((min(xs), max(xs)))
            ordered = all(groups[index][1] < groups[index + 1][0] for index in range(len(groups) - 1))
            self.expect(ordered, "north pins in the mesh stop's order west to east")
            die = self.block.getDieArea()
            middle = (groups[0][0] + groups[-1][1]) / 2
            self.expect(abs(middle - self.um(die.xCenter())) < 2.0, f"north pins centred (middle at {middle:.1f} um)")

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def chains(self):
        expected = CHAINS[self.level]
        scan_flops = {inst.getName() for inst in self.block.getInsts()
                      if inst.getMaster().getName().startswith("SDFH")}
        seen = set()
        complete = 0
        shorted = []
        for index in range(expected):
            out_port = self.block.findBTerm(f"scan_out[{index}]")
            net = out_port.getNet() if out_port else None
            length = 0
            start = None
            while net is not None:
                if any(bterm.getName().startswith("scan_in[") for bterm in net.getBTerms()):
                    start = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_in[")][0]
                    break
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                if len(drivers) > 1:
                    shorted.append(net.getName())
                iterm = self.driver(net)
                if iterm is None:
                    break
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    match = re.match(r"scan_out\[(\d+)\]", pin)
                    next_pin = inst.findITerm(f"scan_in[{match.group(1)}]") if match else None
                elif master.getName().startswith("SDFH"):
                    seen.add(inst.getName())
                    length += 1
                    next_pin = inst.findITerm("SI")
                elif master.getName().startswith(("DLL", "BUF", "HB")):
                    next_pin = inst.findITerm("D") or inst.findITerm("A")
                else:
                    next_pin = None
                net = next_pin.getNet() if next_pin is not None else None
            good = start == f"scan_in[{index}]" and length > 0
            complete += good
            self.expect(good, f"chain {index}: scan_in[{index}] to scan_out[{index}], {length} flops here"
                        + ("" if good else f" (traced back to {start})"))
        self.expect(complete == expected, f"{complete} of {expected} chains")
        self.expect(not shorted, f"one driver on every chain net ({len(shorted)} not: {' '.join(shorted[:3])})")
        missing = scan_flops - seen
        self.expect(not missing, f"every scan flop in a chain ({len(missing)} not: {' '.join(sorted(missing)[:3])})")

    def spares(self):
        sites = {kind: [] for kind in SPARE_KINDS}
        others = []
        instances = 0
        for inst in self.block.getInsts():
            # fill and taps are not instances of the netlist
            if inst.getMaster().getName().startswith(("FILLER", "TAPCELL")):
                continue
            instances += 1
            match = re.match(r"spare_\d+_(\w+)$", inst.getName())
            x, y = (self.um(value) for value in inst.getLocation())
            if match and match.group(1) in sites:
                sites[match.group(1)].append((x, y))
            elif not inst.getMaster().isBlock():
                others.append((x, y))
        spare_count = sum(len(found) for found in sites.values())
        self.expect(100.0 * spare_count / instances >= SPARE_SHARE_PCT,
                    f"spares {spare_count} of {instances} instances ({100.0 * spare_count / instances:.2f}%)")

        bucket = SPARE_REACH_UM
        for kind, found in sites.items():
            grid = {}
            for x, y in found:
                grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
            far = 0
            for x, y in others:
                column, row = int(x // bucket), int(y // bucket)
                near = any((x - sx) ** 2 + (y - sy) ** 2 <= SPARE_REACH_UM ** 2
                           for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for sx, sy in grid.get((column + dx, row + dy), []))
                far += not near
            self.expect(far == 0, f"every cell within {SPARE_REACH_UM} um of a spare {kind} ({far} not)")

        if self.level == "ha_slice":
            select = [inst for inst in self.block.getInsts() if inst.getName().endswith("u_ao22")]
            if not select:
                self.expect(False, "issue select u_ao22 found")
                return
            x, y = (self.um(value) for value in select[0].getLocation())
            nearest = min(((x - sx) ** 2 + (y - sy) ** 2) ** 0.5 for sx, sy in sites["ao22"])
            self.expect(nearest <= SELECT_REACH_UM, f"spare cluster {nearest:.1f} um from the issue select")

    def layers(self):
        top = TOP_LAYER[self.level]
        setting = self.settings["routing_layers"]
        self.expect(setting.split("-")[-1] == top, f"flow routes {setting}, top layer {top}")
        tech = self.block.getDb().getTech()
        top_level = tech.findLayer(top).getRoutingLevel()
        high = []
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if bterm.getSigType() not in ("POWER", "GROUND") and layer.getRoutingLevel() > top_level:
                        high.append(bterm.getName())
        self.expect(not high, f"no signal pin above {top}")
        if self.level != "ha_top":
            supply_layers = {box.getTechLayer().getName()
                             for bterm in self.block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                             for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            self.expect(supply_layers == {"M6"}, f"supply pins on M6 ({' '.join(sorted(supply_layers))})")
        else:
            self.ring_tracks()

    def ring_tracks(self):
        tech = self.block.getDb().getTech()
        m7 = tech.findLayer("M7")
        tracks = self.block.findTrackGrid(m7).getGridX()
        die = self.block.getDieArea()
        blocked = {}
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() == "M7" and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
                blocked[(box.xMin() + box.xMax()) // 2] = True
        reserved = [track for index, track in enumerate(tracks) if index % 3 == 0]
        free = [track for index, track in enumerate(tracks) if index % 3 != 0]
        half = m7.getWidth() // 2 + m7.getSpacing()
        power = 0
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != "M7":
                        continue
                    power += sum(1 for track in reserved
                                 if box.xMin() < track + half and box.xMax() > track - half)
        self.expect(power == 0, f"no M7 supply wire on or beside a reserved track ({power} found)")
        missing = sum(1 for track in reserved if track not in blocked)
        wrong = sum(1 for track in free if track in blocked)
        self.expect(missing == 0 and wrong == 0,
                    f"M7 ring reservation: {len(reserved) - missing} of {len(reserved)} tracks blocked, {wrong} free tracks blocked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    database = odb.read_db(database, arguments.odb)
    if database is None or database.getChip() is None:
        print(f"FAIL  cannot read {arguments.odb}")
        return 1
    checker = Checker(arguments.level, database.getChip().getBlock(), read_settings(arguments.settings))
    checker.utilization()
    checker.keepouts()
    checker.orientation()
    checker.pins()
    checker.chains()
    checker.spares()
    checker.layers()
    print(f"{arguments.level}: {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
