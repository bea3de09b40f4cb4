import collections
import re
import sys

# NETLIST
text = open(sys.argv[1]).read()
partition_master = sys.argv[2] if len(sys.argv) > 2 else "bfsync_lane"
outputs = {m.group(1) for m in re.finditer(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+?)\s*;", text, re.M)}
cells = {}
loads = collections.defaultdict(list)
driven_pins = ("Y", "Q", "QN", "GCLK", "CON", "SN")
for m in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = m.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
        pins[pin] = re.findall(r"[\\\w\[\].$]+", nets)
        if master != partition_master and pin in driven_pins:
            continue
        for net in pins[pin]:
            loads[net].append((name, pin))
    cells[name] = (master, pins)
if not cells:
    sys.exit(f"no instances read from {sys.argv[1]}")

# DESTINATIONS
def unit(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "top-level cells"
    return re.sub(r"\[\d+\]", "", ".".join(parts[:2]) if len(parts) > 2 else parts[0])


# A hold cell's destination is every load past the chain of buffers and delay cells
# that it belongs to: a partition pin, a top-level output or the unit of any other
# cell, by the first two levels of its name.
def destinations(net):
    found, frontier, seen = set(), [net], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            found.add("output " + re.sub(r"\[\d+\]$", "", net))
        for load, pin in loads.get(net, []):
            master = cells[load][0]
            if master == partition_master:
                found.add("partition " + pin)
            elif re.match(r"(BUF|HB)", master):
                frontier.extend(cells[load][1]["Y"])
            else:
                found.add(unit(load))
    return " + ".join(sorted(found)) or "no load"

counts = collections.Counter()
for name, (master, pins) in cells.items():
    if re.fullmatch(r"hold\d+", name):
        counts[destinations(pins["Y"][0])] += 1
if not counts:
    sys.exit("no hold cells (hold<N>) in the netlist")
for destination, count in counts.most_common():
    print(f"{count:6d}  {destination}")
print(f"{sum(counts.values()):6d}  all hold cells")
