import argparse
import collections
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

failed = False
for netlist in args.netlists:
    flavours = collections.Counter()
    with open(netlist) as text:
        for line in text:
            found = CELL.match(line)
            if found and not PHYSICAL.match(found.group(1)):
                flavours[found.group(2)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL {netlist}: no standard cells found")
        failed = True
        continue
    share = 100.0 * flavours["SL"] / cells
    result = "pass" if share <= LIMIT_PCT else "FAIL"
    failed |= result == "FAIL"
    print(f"{result} {netlist}: {flavours['SL']} SLVT of {cells} cells, {share:.1f}% "
          f"(limit {LIMIT_PCT:.0f}%), RVT {flavours['R']}, LVT {flavours['L']}")

sys.exit(1 if failed else 0)
