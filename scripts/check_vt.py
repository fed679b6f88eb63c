import argparse
import collections
import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 35.0
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# physical cells that carry no logic
COUNTED_OUT = {"CORE_SPACER": "fillers", "CORE_WELLTAP": "taps"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT share in percent")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if not os.path.isfile(arguments.odb) or odb.read_db(database, arguments.odb) is None or database.getChip() is None:
        print(f"SLVT FAIL cannot read {arguments.odb}")
        return 1
    block = database.getChip().getBlock()

    vts = collections.Counter()
    left_out = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            left_out["macros"] += 1
        elif kind in COUNTED_OUT:
            left_out[COUNTED_OUT[kind]] += 1
        else:
            match = VT_SUFFIX.search(master.getName())
            if match:
                vts[match.group(1)] += 1
            else:
                unknown.append(master.getName())

    cells = sum(vts.values())
    print("counted out: " + ", ".join(f"{count} {name}" for name, count in sorted(left_out.items())))
    if unknown:
        print(f"SLVT FAIL {len(unknown)} cells of no known Vt: {' '.join(sorted(set(unknown))[:5])}")
        return 1
    if cells == 0:
        print(f"SLVT FAIL no standard cells in {arguments.odb}")
        return 1

    shares = {vt: 100.0 * vts[vt] / cells for vt in VT_NAMES}
    print(f"{block.getName()}: {cells} standard cells, "
          + ", ".join(f"{VT_NAMES[vt]} {vts[vt]} ({shares[vt]:.1f}%)" for vt in VT_NAMES))
    verdict = "PASS" if shares["SL"] <= arguments.limit else "FAIL"
    print(f"SLVT {verdict} {block.getName()} {shares['SL']:.1f}% of standard cells (at most {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
