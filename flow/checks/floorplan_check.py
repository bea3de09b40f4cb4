# Holds a placed layout and the flow settings to the floorplan and scan targets of the specification.
import argparse
import re
import sys

import odb

TARGETS = {
    "bfsync_lane": {
        "utilization": 0.54,
        "max_layer": "M6",
        "macro": "fakeram_256x64",
        "macros": 5,
        "macro_side": "north",
        "orientations": {"MX"},
        "sides": [("rx_", "west"), ("scan_", "south"), ("", "east")],
        "mid_pins": ["eb_rd_en"],
        "chains": {"rx_clk": 2, "core_clk": 6},
    },
    "bfsync": {
        "utilization": None,
        "max_layer": "M7",
        "macro": "fakeram7_256x256",
        "macros": 8,
        "macro_side": "columns",
        "orientations": {"R0", "MY"},
        "sides": [("rx_", "west"), ("lane", "west"), ("fft_", "east"), ("core_", "east"),
                  ("ring_", "north"), ("scan_", "south")],
        "mid_pins": [],
        "chains": {"core_clk": 6, "ring_clk": 1},
        "partition": "bfsync_lane",
    },
}
MAX_CHAIN = 1000
UTILIZATION_SPAN = (0.50, 0.75)


def settings_of(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def side_of(point, die, tolerance=0.5):
    x, y = point
    lx, ly, ux, uy = die
    if abs(x - lx) < tolerance:
        return "west"
    if abs(x - ux) < tolerance:
        return "east"
    if abs(y - ly) < tolerance:
        return "south"
    if abs(y - uy) < tolerance:
        return "north"
    return "inside"


def clock_root(iterm):
    """The port that clocks a register pin, traced back through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() == "CLK"]
        if clock_inputs:
            net = clock_inputs[0].getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def follow(net, seen):
    """The scan input pin that a net reaches through buffers and inverters, or the scan output port it ends at."""
    frontier = [net]
    for _ in range(64):
        ahead = []
        for net in frontier:
            if net is None:
                continue
            for term in net.getITerms():
                if term.getMTerm().getName() == "SI" and term.getInst().getName() not in seen:
                    return term, None
                if term.getInst().getMaster().isBlock() and term.getMTerm().getName().startswith("scan_in"):
                    return term, None
            ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out")]
            if ports:
                return None, ports[0]
            for term in net.getITerms():
                inst = term.getInst()
                if term.isInputSignal() and inst.getName() not in seen and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    seen.add(inst.getName())
                    ahead += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
        frontier = ahead
    return None, None


def follow_back(bterm):
    """The net that a port's signal reaches after its input buffers, where the partition pin sits."""
    net = bterm.getNet()
    for _ in range(64):
        if any(t.getInst().getMaster().isBlock() for t in net.getITerms()):
            return net
        passes = [t for t in net.getITerms() if t.isInputSignal() and re.match(r"(BUF|INV|HB)", t.getInst().getMaster().getName())]
        if len(passes) != 1:
            return net
        outputs = [t for t in passes[0].getInst().getITerms() if t.isOutputSignal()]
        net = outputs[0].getNet()
    return net


def chains_of(block):
    """Each scan chain from its scan_in port to its scan_out port, as a list of flops."""
    chains = {}
    for bterm in block.getBTerms():
        found = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not found:
            continue
        flops = []
        seen = set()
        net = bterm.getNet()
        end = None
        while len(flops) <= 4 * MAX_CHAIN:
            pin, end = follow(net, seen)
            if pin is None:
                break
            flops.append(pin.getInst())
            seen.add(pin.getInst().getName())
            output = [t for t in pin.getInst().getITerms() if t.isOutputSignal()]
            net = output[0].getNet() if output else None
        chains[int(found.group(1))] = (flops, end)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stitched", action="store_true", help="the layout has its scan chains")
    args = parser.parse_args()
    targets = TARGETS[args.level]
    report = Report()

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print("FAIL read: the DEF could not be read")
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDefUnits()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    settings = settings_of(args.settings)

    # SETTINGS
    report.check("settings/max_layer", settings.get("max_layer") == targets["max_layer"],
                 f"routing up to {settings.get('max_layer')}, target {targets['max_layer']}")
    if targets["utilization"] is not None:
        setting = float(settings.get("utilization", "nan"))
        report.check("settings/utilization", abs(setting - targets["utilization"]) < 1e-6,
                     f"starting utilization {setting}, target {targets['utilization']}")

    # ROWS
    rows = block.getRows()
    report.check("rows/even", len(rows) > 0 and len({row.getOrigin()[1] for row in rows}) % 2 == 0,
                 f"{len({row.getOrigin()[1] for row in rows})} row positions")

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == targets["macro"]]
    report.check("macros/count", len(macros) == targets["macros"],
                 f"{len(macros)} of {targets['macro']}, target {targets['macros']}")
    halo = float(settings.get("sram_halo", "0"))
    boxes = []
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        boxes.append((inst, box))
        orient = inst.getOrient()
        report.check(f"macros/orientation/{inst.getName()}", orient in targets["orientations"],
                     f"{orient}, allowed {sorted(targets['orientations'])}")
        inside = die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]
        report.check(f"macros/inside/{inst.getName()}", inside, f"box {tuple(round(v, 2) for v in box)}")
        if targets["macro_side"] == "north":
            report.check(f"macros/north/{inst.getName()}", die[3] - box[3] < 2.5,
                         f"top edge {box[3]:.2f} um, die top {die[3]:.2f} um")
    if targets["macro_side"] == "columns":
        columns = {}
        for inst, box in boxes:
            columns.setdefault(round(box[0], 1), []).append((inst, box))
        report.check("macros/columns", len(columns) == 2 and all(len(c) == 4 for c in columns.values()),
                     f"{len(columns)} columns of {[len(c) for c in columns.values()]}")
        if len(columns) == 2:
            west, east = (columns[key] for key in sorted(columns))
            report.check("macros/mirrored", all(i.getOrient() == "MY" for i, _ in west) and all(i.getOrient() == "R0" for i, _ in east),
                         "west column MY and east column R0, pins facing the channel")

    # KEEP-OUTS
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        cell = box_um(inst.getBBox(), dbu)
        for macro, box in boxes:
            if cell[2] > box[0] - halo + 1e-3 and cell[0] < box[2] + halo - 1e-3 and cell[3] > box[1] - halo + 1e-3 and cell[1] < box[3] + halo - 1e-3:
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    report.check("keepouts", not intruders, f"{len(intruders)} cells inside a macro halo of {halo} um" + (f", e.g. {intruders[0]}" if intruders else ""))

    # UTILIZATION
    std_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith("FILLER"):
            std_area += master.getWidth() * master.getHeight() / dbu / dbu
    # Rows are cut at the macros and their halos, so the row area is the free area.
    free = 0.0
    for row in rows:
        box = row.getBBox()
        free += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    if targets["utilization"] is not None and free > 0:
        share = std_area / free
        report.check("utilization", UTILIZATION_SPAN[0] <= share <= UTILIZATION_SPAN[1],
                     f"{100 * share:.1f}% of {free:.0f} um2 of rows, span {UTILIZATION_SPAN}")

    # PINS
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE"]
        if not placed:
            wrong.append(f"{name} unplaced")
            continue
        box = placed[0].getBBox()
        point = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        want = next(side for prefix, side in targets["sides"] if name.startswith(prefix))
        got = side_of(point, die)
        if got != want:
            wrong.append(f"{name} on {got}, wanted {want}")
        layer = placed[0].getBoxes()[0].getTechLayer().getName()
        if int(layer[1:]) > int(targets["max_layer"][1:]):
            wrong.append(f"{name} on {layer}")
    for name in targets["mid_pins"]:
        bterm = block.findBTerm(name)
        if bterm is None:
            wrong.append(f"{name} missing")
            continue
        box = bterm.getBPins()[0].getBBox()
        y = (box.yMin() + box.yMax()) / 2 / dbu
        if abs(y - (die[1] + die[3]) / 2) > 0.05 * (die[3] - die[1]):
            wrong.append(f"{name} at y {y:.1f}, not mid-height")
    report.check("pins", not wrong, f"{len(wrong)} misplaced" + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    # SCAN CHAINS
    if args.stitched:
        chains = chains_of(block)
        scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
        chained = set()
        domains = {}
        for number, (flops, end) in sorted(chains.items()):
            if flops and flops[0].getMaster().isBlock():
                # A partition's chain passes through the top from its scan_in pin to its scan_out pin.
                inst = flops[0]
                pin = next(t for t in inst.getITerms() if t.getMTerm().getName().startswith("scan_in") and t.getNet() is not None
                           and t.getNet() == follow_back(block.findBTerm(f"scan_in[{number}]")))
                index = int(re.search(r"\[(\d+)\]", pin.getMTerm().getName()).group(1))
                out = next((t for t in inst.getITerms() if t.getMTerm().getName() == f"scan_out[{index}]"), None)
                reached = follow(out.getNet(), set())[1] if out is not None else None
                report.check(f"chains/{number}", reached == f"scan_out[{number}]",
                             f"through {inst.getName()} pin {index}, ends at {reached}")
                continue
            roots = {clock_root(next(t for t in flop.getITerms() if t.getMTerm().getName() == "CLK")) for flop in flops}
            chained.update(flop.getName() for flop in flops)
            ok = len(flops) <= MAX_CHAIN and end == f"scan_out[{number}]" and len(roots) == 1 and None not in roots
            report.check(f"chains/{number}", ok, f"{len(flops)} flops, clocks {sorted(map(str, roots))}, ends at {end}")
            if len(roots) == 1:
                root = next(iter(roots))
                domains.setdefault(re.sub(r"\d+$", "", str(root)), []).append(len(flops))
        for domain, count in targets["chains"].items():
            lengths = domains.get(domain, [])
            report.check(f"chains/domain/{domain}", len(lengths) == count and (not lengths or max(lengths) - min(lengths) <= 2),
                         f"{len(lengths)} chains of {lengths}, target {count} balanced")
        report.check("chains/all", len(chained) == len(scan_flops), f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    print(f"{report.passes} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
