#!/usr/bin/env python3
# Instances added, removed and changed between the start and the result

import collections
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/dpd_actuator/frozen")


def plain(name):
    return name.replace("\\", "")


def instances(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "inst":
            found[plain(fields[1])] = fields[2:]
    if not found:
        sys.exit(f"frozen_lists: FAIL, {path} lists no instance")
    return found


# Instances of a netlist that have at least one pin on a net
# Sign-off counts only these as cells, so a cell that a repair took off
# every net counts as removed although it keeps its place.
def connected(path):
    text = path.read_text()
    found = set()
    for name, pins in re.findall(r"^ \S+ (\\\S+|\S+) +\((.*?)\);$", text, re.M | re.S):
        if "." in pins:
            found.add(plain(name))
    if not found:
        sys.exit(f"frozen_lists: FAIL, {path} connects no instance")
    return found


def is_fill(fields):
    return fields[0].startswith("FILLER")


def summary(names):
    kinds = collections.Counter(re.sub(r"\d+", "N", name) for name in names)
    return ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())


# Compare the instance lists and netlists that sign-off's frozen check writes
print(f"frozen_lists: reading {folder}")
start = instances(folder / "start.txt")
result = instances(folder / "final.txt")
start_wired = connected(folder / "start.v")
result_wired = connected(folder / "final.v")

removed = [name for name in start if name not in result]
added = [name for name in result if name not in start]
changed = [name for name in start if name in result and start[name] != result[name]]
cut = [name for name in start if name in result and name in start_wired and name not in result_wired]
idle = [name for name in added if name not in result_wired and not is_fill(result[name])]

# Report each list apart from fill
for label, names, source in (("removed", removed, start), ("added", added, result), ("changed", changed, start)):
    fill = sum(1 for name in names if is_fill(source[name]))
    cells = [name for name in names if not is_fill(source[name])]
    listed = summary(cells)
    print(f"frozen_lists: {label}: {len(cells)} cells and {fill} fill cells{': ' + listed if listed else ''}")
print(f"frozen_lists: cut off: {len(cut)} start cells kept in place on no net"
      f"{': ' + summary(cut) if cut else ''}")
print(f"frozen_lists: added on no net: {len(idle)} cells{': ' + summary(idle) if idle else ''}")
for name in cut:
    print(f"frozen_lists: cut off {name} {start[name][0]} at {start[name][1]}")

# Count as sign-off does, from the cells with a connected pin
old = start_wired & set(start)
new = result_wired & set(result)
print(f"frozen_lists: as sign-off counts: {len(new - old)} added, {len(old - new)} removed")

start_cells = [name for name in removed + changed if not is_fill(start[name])] + cut
if start_cells:
    print(f"frozen_lists: FAIL, {len(start_cells)} start cells removed, changed or cut off, first {start_cells[0]}")
    sys.exit(1)
print("frozen_lists: PASS")
