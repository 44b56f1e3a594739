#!/usr/bin/env python3
# Instances added, removed and changed between the start and the result

import collections
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/dpd_actuator/frozen")


def instances(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "inst":
            found[fields[1]] = fields[2:]
    if not found:
        sys.exit(f"frozen_lists: FAIL, {path} lists no instance")
    return found


# Compare the instance lists that sign-off's frozen check writes
start = instances(folder / "start.txt")
result = instances(folder / "final.txt")


def is_fill(fields):
    return fields[0].startswith("FILLER")


removed = [name for name in start if name not in result]
added = [name for name in result if name not in start]
changed = [name for name in start if name in result and start[name] != result[name]]
for label, names, source in (("removed", removed, start), ("added", added, result), ("changed", changed, start)):
    fill = sum(1 for name in names if is_fill(source[name]))
    kinds = collections.Counter(re.sub(r"\d+", "N", name) for name in names if not is_fill(source[name]))
    listed = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
    print(f"frozen_lists: {label}: {len(names) - fill} cells and {fill} fill cells{': ' + listed if listed else ''}")
start_cells = [name for name in removed + changed if not is_fill(start[name])]
if start_cells:
    print(f"frozen_lists: FAIL, {len(start_cells)} start cells removed or changed, first {start_cells[0]}")
    sys.exit(1)
print("frozen_lists: PASS")
