#!/usr/bin/env python3
# Splice routed nets into a DEF
#
# Usage: splice_def.py BASE.def ROUTED.def NETS.txt OUT.def
# Replaces the NETS entries of the nets listed in NETS.txt in BASE.def with
# their entries in ROUTED.def, and keeps every other line of BASE.def as it
# is. Each spliced net must join the same pins in both files.

import re
import sys


def split_nets(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("splice_def: no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=\s*- )", body)
    if entries and not entries[0].strip():
        entries = entries[1:]
    nets = {}
    order = []
    for entry in entries:
        name = entry.split()[1]
        nets[name] = entry
        order.append(name)
    return text[:start.end()], order, nets, text[end.start():]


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


base_file, routed_file, list_file, out_file = sys.argv[1:5]
head, order, base, tail = split_nets(open(base_file).read())
_, _, routed, _ = split_nets(open(routed_file).read())
names = [line.strip() for line in open(list_file) if line.strip()]

# Take each listed net from the routed file
spliced = 0
for name in names:
    if name not in base:
        sys.exit(f"splice_def: {name} is not in {base_file}")
    if name not in routed:
        sys.exit(f"splice_def: {name} is not in {routed_file}")
    if pins(base[name]) != pins(routed[name]):
        sys.exit(f"splice_def: {name} joins other pins in {routed_file}")
    base[name] = routed[name]
    spliced += 1

with open(out_file, "w") as out:
    out.write(head)
    for name in order:
        out.write(base[name])
    out.write(tail)
print(f"splice_def: {spliced} nets of {routed_file} spliced into {out_file}")
