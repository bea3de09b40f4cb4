import argparse
import collections
import csv
import json
import re
import sys
import tomllib

UNITS = {
    "bfsync_lane": {
        "u_rx": "lane_rx",
        "u_eb": "lane_eb",
        "u_quant": "lane_quant",
        "u_delay": "lane_delay",
        "u_corr": "lane_corr",
        "u_track": "lane_track",
        "u_regs": "lane_regs",
    },
    "bfsync": {
        "u_deskew": "deskew",
        "u_winbuf": "winbuf",
        "u_sched": "sched",
        "u_ring_node": "ring_node",
        "u_regs": "regs",
    },
}
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_port_|sram_clock|spine_|trunk_|line_|branch_|region_root_"
                        r"|partition_clock|gate_output_|gate_copy_|root_delay_|rx_clock_buffer"
                        r"|clone_\d+_clkbuf_|gate_delay_|ring_delay_)")
REPAIR = re.compile(r"^(hold|rebuffer|split|load_slew|input|output|remap|clone|wire|max_cap)\d+$")
SYNTHESIS = re.compile(r"^_\d+_$")
MODULE = re.compile(r"^(u_\w+_reset\.|[a-z]\w*(\[\d+\])?\$)")  # port flops and reset synchronizers
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
NUMBER = re.compile(r"^([-+]?\d+(\.\d+)?|-)$")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "L", "H", "rd_out"}

GROUPS = ["macro", "fixed", "partition", "clock", "register", "combinational"]
GROUP_TITLES = {
    "macro": "SRAM macros (Liberty)",
    "fixed": "SRAM macros (fixed)",
    "partition": "partitions",
    "clock": "clock network",
    "register": "registers",
    "combinational": "combinational",
}
CLOCK_UNITS = {"bfsync_lane": "clock tree", "bfsync": "clock distribution"}
MODULE_UNIT = "ports and resets"
UNPLACED = "unplaced"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# INPUT READERS

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        fail(f"{path} is not a per-instance power table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_COLUMNS):
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: cannot read the row")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
        return report["top"], report["figures"], report["checks"]["power"].get("notes", [])
    except (ValueError, KeyError) as error:
        fail(f"{path} is not a sign-off report ({error})")


def net_list(expression):
    nets = []
    for part in expression.strip().strip("{}").split(","):
        name = re.sub(r"\s+", "", part).replace("\\", "")
        if name and "'" not in name:
            nets.append(name)
    return nets


def read_netlist(path):
    text = read_text(path)
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
        alias.update(zip(net_list(left), net_list(right)))
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = [(pin, alias.get(net, net))
                      for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
                      for net in net_list(expression)]
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells, pins


def read_clock_ports(path):
    sources = set()
    header = ""
    inside = False
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                line = line.strip()
                if line.startswith("- "):
                    header = line
                elif header and not line.startswith(("+ ROUTED", "NEW")):
                    header += " " + line
                else:
                    header = ""
                if header and "( PIN " in header and "USE CLOCK" in header:
                    sources.add(header.split()[1].replace("\\", ""))
    if not sources:
        fail(f"{path} marks no clock port net USE CLOCK")
    return sources


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
parser.add_argument("--report", required=True, help="the sign-off's report.json of the same level")
parser.add_argument("--limits", required=True, help="signoff/NAME.limits.toml of the level")
parser.add_argument("--netlist", required=True, help="final.v of the level")
parser.add_argument("--def", dest="def_file", required=True, help="final.def of the level")
parser.add_argument("--partition", action="append", default=[], help="report.json of a hardened partition")
parser.add_argument("--csv", help="write every instance with its unit and group")
args = parser.parse_args()

power = read_instances(args.instances)
level, figures, notes = read_report(args.report)
cells, pins = read_netlist(args.netlist)
clock_ports = read_clock_ports(args.def_file)
try:
    macro_mw = tomllib.loads(read_text(args.limits)).get("power", {}).get("macro_mw", {})
except tomllib.TOMLDecodeError as error:
    fail(f"{args.limits}: {error}")
if level not in UNITS:
    fail(f"no unit list for {level}")
problems = []

# PARTITIONS
# The top counts each hardened partition with the total of its own run, which its notes name.
partition_mw = {}
for path in args.partition:
    name, partition_figures, _ = read_report(path)
    if "power_mw" not in partition_figures:
        fail(f"{path} has no figure power_mw")
    partition_mw[name] = partition_figures["power_mw"]
for note in notes:
    found = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
    if not found:
        continue
    if found.group(1) not in partition_mw:
        fail(f"the sign-off counts {found.group(1)} with its own run, so pass its report.json with --partition")
    if f"{partition_mw[found.group(1)]:.4g}" != found.group(2):
        problems.append(f"{found.group(1)} is {partition_mw[found.group(1)]:.4g} mW in its report "
                        f"and {found.group(2)} mW in the notes of this level")

# CONNECTIVITY
drivers = collections.defaultdict(set)
loads = collections.defaultdict(set)
for name, connections in pins.items():
    for pin, net in connections:
        if pin in OUTPUT_PINS:
            drivers[net].add(name)
        else:
            loads[net].add((name, pin))
for net in list(loads):
    if not drivers[net]:
        for name, pin in list(loads[net]):
            if cells[name] in partition_mw:
                drivers[net].add(name)
                loads[net].discard((name, pin))


def outputs(name):
    return [net for pin, net in pins[name] if pin in OUTPUT_PINS]


def is_macro(cell):
    return not STANDARD_CELL.search(cell)


# CLOCK NETWORK
# The sign-off's clock group holds every cell with an output that carries a clock. It is traced
# from the clock ports through gates and clock gates, because the DEF does not mark the nets of
# the top's trunk, spine and SRAM delay cells USE CLOCK.
clock_cells = set()
pending = list(clock_ports)
seen = set(pending)
while pending:
    for name, pin in loads[pending.pop()]:
        cell = cells[name]
        if is_macro(cell) or (REGISTER.match(cell) and not cell.startswith("ICG")):
            continue
        if cell.startswith("ICG") and pin != "CLK":
            continue
        clock_cells.add(name)
        for net in outputs(name):
            if net not in seen:
                seen.add(net)
                pending.append(net)

# GROUPS
# Macros go first, since the sign-off lists them among the registers too.
group_of = {}
for name, (cell, *_) in power.items():
    if cell in partition_mw:
        group_of[name] = "partition"
    elif is_macro(cell):
        group_of[name] = "macro"
    elif name in clock_cells:
        group_of[name] = "clock"
    elif REGISTER.match(cell):
        group_of[name] = "register"
    else:
        group_of[name] = "combinational"

# UNITS BY NAME
unit_of = {}
for name, cell in cells.items():
    head = name.split(".")[0]
    if cell in partition_mw:
        unit_of[name] = name
    elif head in UNITS[level] and "." in name:
        unit_of[name] = UNITS[level][head]
    elif CLOCK_TREE.match(name):
        unit_of[name] = CLOCK_UNITS[level]
    elif MODULE.match(name):
        unit_of[name] = MODULE_UNIT


def reached(start, step):
    units = collections.Counter()
    pending = [start]
    visited = {start}
    while pending:
        for other in step(pending.pop()):
            if other in visited:
                continue
            visited.add(other)
            if other in unit_of:
                units[unit_of[other]] += 1
            elif SYNTHESIS.match(other) or REPAIR.match(other):
                pending.append(other)
    return units


def forward(name):
    return (load for net in outputs(name) for load, _ in loads[net])


def backward(name):
    return (driver for pin, net in pins[name] if pin not in OUTPUT_PINS for driver in drivers[net])


# UNITS BY CONNECTIVITY
# A cell without a unit name takes the unit of most of the named cells that its output reaches
# through other unnamed cells, and one that reaches only ports takes that of the named cells driving it.
traced = {}
directions = collections.Counter()
for name in cells:
    if name in unit_of or not (SYNTHESIS.match(name) or REPAIR.match(name)):
        continue
    units = reached(name, forward)
    directions["forward" if units else "backward"] += 1
    units = units or reached(name, backward)
    if units:
        traced[name] = max(units.items(), key=lambda item: (item[1], item[0]))[0]
named = len(unit_of)
unit_of.update(traced)

# TABLE AGAINST NETLIST
extra = [name for name, (cell, *_) in power.items() if name not in cells and not PHYSICAL.match(cell)]
missing = [name for name in cells if name not in power]
for names, text in ((extra, "instances of the power table missing from the netlist"),
                    (missing, "instances of the netlist without a row in the power table")):
    if names:
        problems.append(f"{text} ({len(names)}): {', '.join(names[:5])}")

# SUMS
partitions = sorted(name for name, cell in cells.items() if cell in partition_mw)
unit_order = list(UNITS[level].values()) + partitions + [MODULE_UNIT, CLOCK_UNITS[level], UNPLACED]
matrix = collections.defaultdict(lambda: collections.defaultdict(float))
by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
unit_cells = collections.Counter()
repairs = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
records = []
for name, (cell, internal, switching, leakage, total) in power.items():
    if PHYSICAL.match(cell):
        continue
    group = group_of[name]
    unit = unit_of.get(name, UNPLACED)
    fixed = macro_mw.get(cell, 0.0) if group == "macro" else 0.0
    if group == "partition":
        total = partition_mw[cell]
    for index, value in enumerate((internal, switching, leakage, total)):
        by_group[group][index] += value
    matrix[unit][group] += total
    matrix[unit]["leakage"] += leakage
    unit_cells[unit] += 1
    if fixed:
        by_group["fixed"][3] += fixed
        matrix[unit]["fixed"] += fixed
    if REPAIR.match(name):
        kind = 0 if name.startswith("hold") else 2
        repairs[unit][kind] += 1
        repairs[unit][kind + 1] += total
    records.append((name, cell, unit, group, internal, switching, leakage, fixed, total + fixed))
level_total = sum(values[3] for values in by_group.values())

# RECONCILIATION
# The sign-off's macro figure holds the fixed SRAM power and the partitions, while its internal,
# switching and leakage figures hold neither.
library = [sum(by_group[group][index] for group in GROUPS if group not in ("fixed", "partition"))
           for index in range(3)]
checks = [
    ("power_mw", level_total),
    ("macro_power_mw", by_group["macro"][3] + by_group["fixed"][3] + by_group["partition"][3]),
    ("clock_power_mw", by_group["clock"][3]),
    ("sequential_power_mw", by_group["register"][3]),
    ("combinational_power_mw", by_group["combinational"][3]),
    ("internal_power_mw", library[0]),
    ("switching_power_mw", library[1]),
    ("leakage_power_mw", library[2]),
]
reconciliation = []
for figure, ours in checks:
    if figure not in figures:
        fail(f"{args.report} has no figure {figure}")
    theirs = figures[figure]
    allowed = max(0.005 * abs(theirs), 0.01)
    result = "pass" if abs(ours - theirs) <= allowed else "FAIL"
    if result == "FAIL":
        problems.append(f"{figure} sums to {ours:.4f} mW against {theirs:.4f} mW from the sign-off")
    reconciliation.append((figure, f"{theirs:.4f}", f"{ours:.4f}", f"{ours - theirs:+.4f}", f"{allowed:.4f}", result))


# OUTPUT

def literal(text):
    return f"``{text}``"


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def share(value):
    return f"{100.0 * value / level_total:.1f}" if level_total else "-"


def table(headers, rows):
    text = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    numeric = [all(NUMBER.match(row[column]) for row in text[1:]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        lines.append("  ".join(value.rjust(width) if right else value.ljust(width)
                               for value, width, right in zip(row, widths, numeric)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    print("\n".join(lines) + "\n")


def section(title):
    print(f"{title}\n{'-' * len(title)}\n")


title = f"Power of {level}"
print(f"{title}\n{'=' * len(title)}\n")
print(f"Sign-off power at TT with the workload's activity, from {literal(args.instances)}.\n")

section("Reconciliation")
print("The tolerance is 0.5% of the sign-off figure or 0.01 mW, whichever is larger. "
      "The internal, switching and leakage figures leave out the fixed macro power and the partitions.\n")
table(["figure", "sign-off mW", "sum mW", "difference", "tolerance", "result"], reconciliation)
if problems:
    for problem in problems:
        print(f"power_breakdown: {problem}", file=sys.stderr)
    sys.exit(1)

columns = [group for group in GROUPS if by_group[group][3]]

section("Power by group")
print("Every group includes its leakage, which is also shown in its own column. The fixed part is "
      "the power.macro_mw of the sign-off configuration, added per SRAM on top of its Liberty figure.\n")
rows = []
for group in columns:
    internal, switching, leakage, total = by_group[group]
    known = group not in ("fixed", "partition")
    rows.append([GROUP_TITLES[group]] + ([mw(internal), mw(switching), mw(leakage)] if known else ["-"] * 3)
                + [mw(total), share(total)])
rows.append(["total", mw(library[0]), mw(library[1]), mw(library[2]), mw(level_total), "100.0"])
table(["group", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows)

section("Power by unit")
feeding = ", and a cell of this level that feeds a partition counts with it" if partitions else ""
print("Figures in mW. The leakage column repeats what the group columns already include. "
      f"Cells without a unit name are placed through their connectivity{feeding}. Of the {len(cells)} "
      f"cells, {named} are placed by name, {directions['forward']} by their loads and "
      f"{len(traced) - directions['forward']} by their drivers.\n")
rows = []
for unit in unit_order:
    values = matrix.get(unit, {})
    if not unit_cells[unit] and unit != UNPLACED:
        continue
    total = sum(values.get(group, 0.0) for group in columns)
    rows.append([unit, unit_cells[unit]] + [mw(values.get(group, 0.0)) for group in columns]
                + [mw(total), share(total), mw(values.get("leakage", 0.0))])
rows.append(["total", sum(unit_cells.values())] + [mw(by_group[group][3]) for group in columns]
            + [mw(level_total), "100.0", mw(library[2])])
table(["unit", "cells"] + [GROUP_TITLES[group] for group in columns] + ["total", "share %", "leakage"], rows)

section("Repair buffers")
print("Hold buffers are the cells named hold*. The other repair buffers are named rebuffer*, "
      "load_slew*, input*, output*, remap*, split*, clone*, wire* and max_cap*.\n")
rows = [[unit, repairs[unit][0], mw(repairs[unit][1], 4), repairs[unit][2], mw(repairs[unit][3], 4)]
        for unit in unit_order if unit in repairs]
sums = [sum(values[index] for values in repairs.values()) for index in range(4)]
rows.append(["total", sums[0], mw(sums[1], 4), sums[2], mw(sums[3], 4)])
table(["unit", "hold cells", "hold mW", "other cells", "other mW"], rows)

section("Unplaced cells")
unplaced = [record for record in records if record[2] == UNPLACED]
if unplaced:
    table(["instance", "cell", "group", "total mW"],
          [[literal(name), cell, group, mw(total, 5)] for name, cell, _, group, *_, total in unplaced])
else:
    print("Every cell was placed in a unit.\n")

section("Highest switching power")
print("The switching power of an instance is that of the net it drives.\n")
rows = []
for name, cell, unit, group, internal, switching, *_ in sorted(records, key=lambda r: -r[5])[:20]:
    nets = outputs(name) if name in pins else []
    net = literal(nets[0]) if nets else "none"
    if len(nets) > 1:
        net += f" and {len(nets) - 1} more"
    rows.append([literal(name), cell, net, unit, mw(switching, 4)])
table(["instance", "cell", "output net", "unit", "switching mW"], rows)

section("Highest total power")
print("SRAM macros and partitions are left out.\n")
rows = [[literal(name), cell, GROUP_TITLES[group], unit, mw(total, 4)]
        for name, cell, unit, group, *_, total in sorted(records, key=lambda r: -r[8])
        if group not in ("macro", "partition")][:20]
table(["instance", "cell", "group", "unit", "total mW"], rows)

# CSV
if args.csv:
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "cell", "unit", "group", "internal_mw", "switching_mw",
                         "leakage_mw", "fixed_mw", "total_mw"])
        for record in records:
            writer.writerow(list(record[:4]) + [f"{value:.9g}" for value in record[4:]])
