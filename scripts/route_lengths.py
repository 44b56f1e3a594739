#!/usr/bin/env python3
# Routed length of the nets of a change
#
# Usage: route_lengths.py DEF NETS.txt
# Sums the wire segments of each listed net in the DEF, by layer, in um.

import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
entries = {entry.split()[1]: entry for entry in re.split(r"(?m)^(?=\s*- )", text[start:end])[1:]}
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
segment = re.compile(r"(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*\(\s*(\S+)\s+(\S+)\s*(?:-?\d+\s*)?\)")

total = 0.0
for name in [line.strip() for line in open(sys.argv[2]) if line.strip()]:
    if name not in entries:
        sys.exit(f"route_lengths: {name} is not in {sys.argv[1]}")
    layers = {}
    routing = entries[name].split("+ ROUTED", 1)[1] if "+ ROUTED" in entries[name] else ""
    for layer, x1, y1, x2, y2 in segment.findall(routing):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        layers[layer] = layers.get(layer, 0) + abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    length = sum(layers.values()) / units
    total += length
    by_layer = " ".join(f"{layer} {value / units:.1f}" for layer, value in sorted(layers.items()))
    print(f"route_lengths: {name} {length:.1f} um ({by_layer or 'no wire'})")
print(f"route_lengths: {total:.1f} um in all")
