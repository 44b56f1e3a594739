#!/usr/bin/env python3
# Hold credit of the driving cell at the input ports

import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"port_credit: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number} is not a port and a slack")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number} has the slack '{fields[1]}'")
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


# Compare the two readings of each mode
reports, stage = Path(sys.argv[1]), sys.argv[2]
print(f"port_credit: reading the port hold tables of the {stage} stage in {reports}")
credits = []
for mode in ("func", "shift"):
    driven = read_table(reports / f"port_hold_{mode}_{stage}.tsv")
    undriven = read_table(reports / f"port_hold_{mode}_{stage}_undriven.tsv")
    if driven.keys() != undriven.keys():
        fail(f"the {mode} tables time different ports: {sorted(driven.keys() ^ undriven.keys())[:5]}")
    credits += [(driven[port] - undriven[port], port, mode) for port in driven]

# Summarize the capture bus apart from the other inputs
capture = [entry for entry in credits if entry[1].startswith("obs_in[")]
others = [entry for entry in credits if not entry[1].startswith("obs_in[")]
if not capture or not others:
    fail("the tables hold no capture bus input or no other input")
worst = max(capture)
other = max(others)
print(f"port_credit: obs_in up to {worst[0]:.1f} ps ({worst[1]}, {worst[2]} mode), "
      f"median {statistics.median(entry[0] for entry in capture):.1f} ps")
print(f"port_credit: other inputs up to {other[0]:.1f} ps ({other[1]}, {other[2]} mode)")
print("port_credit: PASS")
