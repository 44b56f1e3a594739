#!/usr/bin/env python3
"""Drop map picture"""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drops(path, supply):
    points = []
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        sys.exit(f"ir_map: FAIL, no instance in {path}")
    return points


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour(share):
    # Run from white through yellow to dark red
    stops = np.array([[255, 255, 255], [255, 230, 120], [240, 120, 40], [150, 0, 0]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vdd")
    parser.add_argument("vss")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--die", type=float, nargs=2, default=(167.4, 83.7))
    parser.add_argument("--full-scale", type=float, default=3.0, help="drop in percent drawn darkest")
    parser.add_argument("--pixel", type=float, default=0.54, help="um a pixel, two rows")
    arguments = parser.parse_args()

    # Draw each rail in its own panel, VDD above VSS
    width = int(round(arguments.die[0] / arguments.pixel))
    height = int(round(arguments.die[1] / arguments.pixel))
    panels = []
    for path, supply in ((arguments.vdd, arguments.supply), (arguments.vss, 0.0)):
        points = read_drops(path, supply)
        worst = np.zeros((height, width))
        for x, y, drop, _ in points:
            column = min(width - 1, max(0, int(x / arguments.pixel)))
            row = min(height - 1, max(0, height - 1 - int(y / arguments.pixel)))
            worst[row, column] = max(worst[row, column], drop)
        share = 100.0 * worst / arguments.supply / arguments.full_scale
        panel = colour(share)
        panel[worst == 0] = [235, 235, 235]
        panel[0, :] = panel[-1, :] = panel[:, 0] = panel[:, -1] = [0, 0, 0]
        name, x, y, drop = max(((p[3], p[0], p[1], p[2]) for p in points), key=lambda item: item[3])

        # Mark the worst point with a cross
        column = min(width - 1, max(0, int(x / arguments.pixel)))
        row = min(height - 1, max(0, height - 1 - int(y / arguments.pixel)))
        for step in range(-4, 5):
            panel[min(height - 1, max(0, row + step)), column] = [0, 0, 0]
            panel[row, min(width - 1, max(0, column + step))] = [0, 0, 0]
        panels.append(panel)
        print(f"ir_map: {path}: worst {1000 * drop:.1f} mV ({100 * drop / arguments.supply:.2f}%) at {name} ({x:.2f}, {y:.2f})")
    gap = np.full((6, width, 3), 255, dtype=np.uint8)
    write_png(arguments.output, np.concatenate([panels[0], gap, panels[1]]))
    print(f"ir_map: wrote {arguments.output}, {arguments.full_scale}% drawn darkest")


if __name__ == "__main__":
    main()
