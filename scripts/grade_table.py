#!/usr/bin/env python3
# Figures of a release by build folder

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_correlation

# Build folders of make signoff: design, column title, kernels per band and
# whether the configuration freezes the abstract
FOLDERS = {
    "1228": ("dpd_actuator", "1228.8 MHz", 3, True),
    "1474": ("dpd_actuator", "1474.56 MHz", 3, True),
    "k4": ("dpd_actuator_k4", "dpd_actuator_k4", 4, False),
}

# Flow stages in make's order, each writing DESIGN.odb
FLOW_STAGES = ["floorplan", "pdn", "scan_swap", "global_place", "scan_stitch", "detail_place", "cts",
               "shift_clock", "schedule", "global_route", "detail_route", "shift_hold", "eco", "leakage", "final"]


def folder_kind(folder):
    name = os.path.basename(folder.rstrip("/"))
    design, title, kernels, frozen = FOLDERS.get(name, ("dpd_actuator", name, 3, True))
    return {"name": name, "design": design, "title": title, "kernels": kernels, "frozen": frozen}


class Missing(Exception):
    pass


def progress(message):
    print(f"grade_table: {message}", file=sys.stderr)


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    progress(f"reading {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return [line.rstrip() for line in handle.read().splitlines()]


def one_line(path, lines, anchor, pattern):
    """The single line that begins with anchor (a regex), parsed by pattern."""
    hits = [line for line in lines if re.match(anchor, line)]
    if not hits:
        raise Missing(f"{path} has no line that begins '{anchor}'")
    if len(hits) > 1:
        raise Missing(f"{path} has {len(hits)} lines that begin '{anchor}', expected one")
    match = re.fullmatch(pattern, hits[0])
    if not match:
        raise Missing(f"{path}: cannot parse '{hits[0]}'")
    return match


def verdict(path, lines, tool):
    """A report's closing PASS or FAIL line, which also shows that it ran to its end."""
    return one_line(path, lines, rf"{tool}: (PASS|FAIL)", rf"{tool}: (PASS|FAIL, .+)").group(1)


def number(path, text, where):
    try:
        return float(text.replace(",", "").rstrip("%"))
    except ValueError:
        raise Missing(f"{path}: cannot parse '{text}' as a number in {where}") from None


def ruler_table(path, lines, heading):
    """Rows of the dash-ruled table under a heading, as dicts keyed by the header."""
    if heading not in lines:
        raise Missing(f"{path} has no '{heading}' section")
    start = lines.index(heading)
    for index in range(start + 1, len(lines)):
        if re.fullmatch(r"-+( +-+)*", lines[index]):
            break
    else:
        raise Missing(f"{path} has no table under '{heading}'")
    starts = [match.start() for match in re.finditer(r"-+", lines[index])]

    def cells(line):
        bounds = zip(starts, starts[1:] + [None])
        return [line[begin:end].strip() for begin, end in bounds]

    header = cells(lines[index - 1])
    rows = []
    for line in lines[index + 1:]:
        if not line:
            break
        values = cells(line)
        if "" in values:
            raise Missing(f"{path}: cannot parse '{line}' in the table under '{heading}'")
        rows.append(dict(zip(header, values)))
    if not rows:
        raise Missing(f"{path}: the table under '{heading}' is empty")
    return rows


def column(path, rows, key, name, field):
    """The number in one field of the row whose key column reads name."""
    hits = [row for row in rows if row.get(key) == name]
    if len(hits) != 1:
        raise Missing(f"{path} has {len(hits)} rows '{name}', expected one")
    if field not in hits[0]:
        raise Missing(f"{path} has no column '{field}'")
    return number(path, hits[0][field], f"row '{name}'")


# Release 1.7, run 17 at commit ed2e943, typed in from its figures table
RELEASE_1_7_1228 = {
    "period": "813.8 ps",
    "setup_func": "+10.0 ps",
    "setup_func_path": ["``u_band1.u_basis.prod_out[19]``",
                        "-> ``u_band0.u_basis.g_cross.u_cross_product.iq_high[17]/D``"],
    "setup_shift": "+5,083.6 ps",
    "setup_shift_path": ["``csr_req``", "-> ``u_csr_port.hold_write/D``"],
    "hold_func": "+8.5 ps",
    "hold_func_path": ["``spare_c12_sdfhx1_0/QN``", "-> ``u_csr_bank.bypass[0]/SI``"],
    "hold_shift": "+8.5 ps",
    "hold_shift_path": ["``spare_c12_sdfhx1_0/QN``", "-> ``u_csr_bank.bypass[0]/SI``"],
    "wall_func": "0 / 570",
    "wall_shift": "0 / 0",
    "correlation": ["func setup 1.24, hold 0.06;", "shift setup 1.07, hold 0.06 ps (max of 100)"],
    "latency": "19 cycles",
    "samples": "1.0 per band",
    "error": "-60.09 dB",
    "slvt": "3.39%",
    "leak_ss": "316.1 uW",
    "leak_ss_parts": "112.3, 155.7, 48.1 uW",
    "leak_tt": "38.0 uW",
    "leak_ff": "22.9 uW",
    "leak_groups": "113.9, 71.2, 44.0, 50.9 uW",
    "leak_small": "12.5, 2.1, 0.3 uW",
    "leak_macros": "1,031.2 uW",
    "power": "70.65 mW, leakage 1.35 mW",
    "dp_clk": "296.5 ps, 16.5 ps",
    "obs_clk": "188.9 ps, 3.1 ps",
    "schedule": "58 pins, worst +4.7 ps",
    "macro_slew_tt": "42.8 ps",
    "macro_slew_ss": "59.8 ps",
    "hold_cells": "779 (1.17%, 65.3 um2)",
    "instances": "40,232 / 39,992",
    "area": "5,603.4 / 5,571.7 um2",
    "macros": "8",
    "die": "167.40 x 83.70 um",
    "core": "163.08 x 79.38 um",
    "die_area": "14,011.4 um2",
    "util_synth": "52.57%",
    "util_layout": "58.55%",
    "ir": "PASS, 2.19%, 2.26%",
    "layers": "M2 to M7",
    "drc": "PASS, 0, 0",
    "lvs": "PASS, 0 shorts, 0 opens",
    "chains": "16, longest 413 flops",
    "port_hold_func": ["+31.05 ps at ``in_frame``,", "0 under 16 ps"],
    "port_hold_shift": ["+18.33 ps at ``csr_wdata[5]``,", "0 under 16 ps"],
    "port_credit": ["obs_in up to 8.1 ps at ``obs_in[110]`` (shift), median 4.7 ps,",
                    "others up to 2.4 ps at ``csr_addr[3]`` (shift)"],
    "distance_band0": "mean 8.6, worst 12.4 um",
    "distance_band1": "mean 11.0, worst 19.7 um",
    "distance_scan_dp": "mean 5.3, worst 7.1 um",
    "distance_scan_all": "mean 13.2, worst 84.4 um",
    "frozen": ["PASS, 4 of 4 items,", "0 changes each"],
    "verdict": ["PASS: 31 passed,", "not applicable: antenna, levels, record"],
    "own": ["reports: all passed,", "own checks: all passed"],
    "time_flow": "12.2 min",
    "time_run": "76.2 min",
}

RELEASE_1_7_1474 = {
    "period": "678.17 ps",
    "setup_func": "+10.0 ps",
    "setup_func_path": ["``u_band0.u_basis.delayed_tap_line[4][13]``",
                        "-> ``u_band0.u_kernel.g_kernel[1].u_multiply.qi_low[17]/D``"],
    "setup_shift": "+5,150.3 ps",
    "setup_shift_path": ["``csr_req``", "-> ``u_csr_port.hold_wdata[19]/D``"],
    "hold_func": "+8.1 ps",
    "hold_func_path": ["``spare_c12_sdfhx1_1/QN``", "-> ``u_band0.sample_line[2][16]/SI``"],
    "hold_shift": "+8.1 ps",
    "hold_shift_path": ["``spare_c12_sdfhx1_1/QN``", "-> ``u_band0.sample_line[2][16]/SI``"],
    "wall_func": "0 / 1075",
    "wall_shift": "0 / 0",
    "correlation": ["func setup 0.18, hold 0.05;", "shift setup 51.77, hold 0.05 ps (max of 100)"],
    "latency": "19 cycles",
    "samples": "1.0 per band",
    "error": "-60.09 dB",
    "slvt": "5.05%",
    "leak_ss": "461.8 uW",
    "leak_ss_parts": "198.4, 219.9, 43.4 uW",
    "leak_tt": "57.1 uW",
    "leak_ff": "34.1 uW",
    "leak_groups": "179.8, 117.8, 53.9, 55.2 uW",
    "leak_small": "11.7, 2.1, 0.3 uW",
    "leak_macros": "1,031.2 uW",
    "power": "82.70 mW, leakage 1.49 mW",
    "dp_clk": "294.9 ps, 16.8 ps",
    "obs_clk": "191.9 ps, 3.1 ps",
    "schedule": "58 pins, worst +5.0 ps",
    "macro_slew_tt": "44.2 ps",
    "macro_slew_ss": "61.2 ps",
    "hold_cells": "676 (0.97%, 56.9 um2)",
    "instances": "43,186 / 42,946",
    "area": "5,902.6 / 5,870.9 um2",
    "macros": "8",
    "die": "167.40 x 83.70 um",
    "core": "163.08 x 79.38 um",
    "die_area": "14,011.4 um2",
    "util_synth": "54.69% (OPEN)",
    "util_layout": "60.86%",
    "ir": "PASS, 2.58%, 2.66%",
    "layers": "M2 to M7",
    "drc": "PASS, 0, 0",
    "lvs": "PASS, 0 shorts, 0 opens",
    "chains": "16, longest 413 flops",
    "port_hold_func": ["+29.28 ps at ``obs_in[21]``,", "0 under 16 ps"],
    "port_hold_shift": ["+19.08 ps at ``csr_wdata[18]``,", "0 under 16 ps"],
    "port_credit": ["obs_in up to 7.3 ps at ``obs_in[114]`` (shift), median 4.7 ps,",
                    "others up to 3.1 ps at ``csr_addr[2]`` (shift)"],
    "distance_band0": "mean 10.8, worst 19.2 um",
    "distance_band1": "mean 7.2, worst 11.3 um",
    "distance_scan_dp": "mean 7.2, worst 9.9 um",
    "distance_scan_all": "mean 14.7, worst 83.3 um",
    "frozen": ["PASS, 4 of 4 items,", "0 changes each"],
    "verdict": ["PASS: 30 passed,", "not applicable: antenna, levels, faults, record"],
    "own": ["reports: all passed,", "own checks: all passed"],
    "time_flow": "15.1 min",
    "time_run": "75.3 min",
}

RELEASE_1_7_K4 = {
    "period": "813.8 ps",
    "setup_func": "+10.0 ps",
    "setup_func_path": ["``u_band0.u_basis.delayed_tap[8]``",
                        "-> ``u_band0.u_basis.g_cross.u_own_product.qi_high[16]/D``"],
    "setup_shift": "+5,163.0 ps",
    "setup_shift_path": ["``csr_req``", "-> ``u_csr_port.hold_wdata[12]/D``"],
    "hold_func": "+8.0 ps",
    "hold_func_path": ["``u_band0.g_kernel[0].u_gain_table.g_part[1].upper[4]``",
                       "-> ``u_band0.u_basis.g_second_tap.mag_line[2][3]/SI``"],
    "hold_shift": "+8.0 ps",
    "hold_shift_path": ["``u_band0.g_kernel[0].u_gain_table.g_part[1].upper[4]``",
                        "-> ``u_band0.u_basis.g_second_tap.mag_line[2][3]/SI``"],
    "wall_func": "0 / 783",
    "wall_shift": "0 / 0",
    "correlation": ["func setup 0.22, hold 0.06;", "shift setup 3.41, hold 0.06 ps (max of 100)"],
    "latency": "19 cycles",
    "samples": "1.0 per band",
    "error": "-59.09 dB",
    "slvt": "4.36%",
    "leak_ss": "438.0 uW",
    "leak_ss_parts": "182.2, 199.6, 56.1 uW",
    "leak_tt": "53.8 uW",
    "leak_ff": "32.3 uW",
    "leak_groups": "190.4, 76.5, 56.2, 70.9 uW",
    "leak_small": "14.6, 2.5, 0.5 uW",
    "leak_macros": "1,289.0 uW",
    "power": "87.81 mW, leakage 1.73 mW",
    "dp_clk": "326.9 ps, 41.5 ps",
    "obs_clk": "202.2 ps, 4.2 ps",
    "schedule": "62 pins, worst -12.4 ps",
    "macro_slew_tt": "45.6 ps",
    "macro_slew_ss": "66.6 ps",
    "hold_cells": "949 (1.14%, 76.9 um2)",
    "instances": "48,945 / 48,657",
    "area": "6,777.1 / 6,739.1 um2",
    "macros": "10",
    "die": "185.76 x 92.88 um",
    "core": "181.44 x 88.56 um",
    "die_area": "17,253.4 um2",
    "util_synth": "52.01%",
    "util_layout": "58.10%",
    "ir": "PASS, 1.94%, 2.25%",
    "layers": "M2 to M7",
    "drc": "PASS, 0, 0",
    "lvs": "PASS, 0 shorts, 0 opens",
    "chains": "16, longest 508 flops",
    "port_hold_func": ["+32.02 ps at ``obs_in[251]``,", "0 under 16 ps"],
    "port_hold_shift": ["+17.07 ps at ``obs_in[251]``,", "0 under 16 ps"],
    "port_credit": ["obs_in up to 9.4 ps at ``obs_in[174]`` (shift), median 6.6 ps,",
                    "others up to 2.1 ps at ``csr_addr[10]`` (shift)"],
    "distance_band0": "mean 27.6, worst 34.5 um",
    "distance_band1": "mean 6.7, worst 10.5 um",
    "distance_scan_dp": "mean 6.0, worst 7.2 um",
    "distance_scan_all": "mean 15.4, worst 98.2 um",
    "frozen": "--",
    "verdict": ["PASS: 29 passed,", "not applicable: frozen, antenna, levels, faults, record"],
    "own": ["reports: all passed,", "own checks: all passed"],
    "time_flow": "21.3 min",
    "time_run": "57.0 min",
}

ROWS = [
    ("period", "dp_clk period (sign-off)"),
    ("setup_func", "setup at SS, func (sign-off)"),
    ("setup_func_path", "  worst path"),
    ("setup_shift", "setup at SS, shift (sign-off)"),
    ("setup_shift_path", "  worst path"),
    ("hold_func", "hold at FF, func (sign-off)"),
    ("hold_func_path", "  worst path"),
    ("hold_shift", "hold at FF, shift (sign-off)"),
    ("hold_shift_path", "  worst path"),
    ("wall_func", "func endpoints under 10 / 25 ps, SS (flow)"),
    ("wall_shift", "shift endpoints under 10 / 25 ps, SS (flow)"),
    ("correlation", "flow slack against sign-off, residual"),
    ("latency", "latency at minimum alignment (bench)"),
    ("samples", "samples a cycle (bench)"),
    ("error", "output error (bench)"),
    ("slvt", "SLVT share of cells"),
    ("leak_ss", "standard-cell leakage, SS"),
    ("leak_ss_parts", "  SLVT, LVT, RVT"),
    ("leak_tt", "standard-cell leakage, TT"),
    ("leak_ff", "standard-cell leakage, FF"),
    ("leak_groups", "kernels, basis, flops, gain tables (SS)"),
    ("leak_small", "clock trees, spares, hold cells (SS)"),
    ("leak_macros", "macros' leakage"),
    ("power", "power at the workload (sign-off)"),
    ("dp_clk", "dp_clk insertion, skew"),
    ("obs_clk", "obs_clk insertion, skew"),
    ("schedule", "schedule, worst error"),
    ("macro_slew_tt", "macro clock pin slew at TT, worst"),
    ("macro_slew_ss", "macro clock pin slew at SS, worst"),
    ("hold_cells", "hold cells (share, area)"),
    ("instances", "instances, with / without spares"),
    ("area", "cell area, with / without spares"),
    ("macros", "macros"),
    ("die", "die (sign-off)"),
    ("core", "core (sign-off)"),
    ("die_area", "die area (sign-off)"),
    ("util_synth", "utilization at first synthesis"),
    ("util_layout", "utilization after layout"),
    ("ir", "static IR drop VDD, VSS (sign-off)"),
    ("layers", "signal routing layers (sign-off)"),
    ("drc", "DRC, deck and router markers (sign-off)"),
    ("lvs", "LVS (sign-off)"),
    ("chains", "scan chains"),
    ("port_hold_func", "input-port hold at FF, func"),
    ("port_hold_shift", "input-port hold at FF, shift"),
    ("port_credit", "driving-cell hold credit at FF"),
    ("distance_band0", "out_band0 registers to pins"),
    ("distance_band1", "out_band1 registers to pins"),
    ("distance_scan_dp", "dp_clk chain ends to scan_out"),
    ("distance_scan_all", "every chain end to scan_out"),
    ("frozen", "``[frozen]`` (sign-off)"),
    ("verdict", "sign-off verdict"),
    ("own", "reports, own checks"),
    ("time_flow", "synthesis to final database"),
    ("time_run", "make signoff to this folder's end"),
]


def plain(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def signed_ps(nanoseconds):
    return f"{nanoseconds * 1000:+,.1f} ps"


def register_name(name, pin):
    # Drop the synthesis cell suffix of a flop ($_DFF_P_), and its pin unless asked for
    return re.sub(r"\$_[A-Z0-9_]+_(/\w+)$", lambda match: match.group(1) if pin else "", name)


def sign_off(grade, kind, figures):
    path = f"{grade}/signoff/{kind['design']}/report.json"
    lines = read_lines(path)
    try:
        report = json.loads("\n".join(lines))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON: {error}") from None
    for key in ("name", "top", "verdict", "checks"):
        if key not in report:
            raise Missing(f"{path} has no '{key}'")
    if report["top"] != kind["design"]:
        raise Missing(f"{path} signs off {report['top']}, but folder {kind['name']} holds {kind['design']}")

    def check(name):
        if name not in report["checks"]:
            raise Missing(f"{path} has no check '{name}'")
        return report["checks"][name]

    def item(check_name, name):
        hits = [entry for entry in check(check_name).get("items", []) if entry.get("name") == name]
        if len(hits) != 1 or "text" not in hits[0]:
            raise Missing(f"{path}: check '{check_name}' has no item '{name}'")
        return hits[0]

    def figure(check_name, name):
        value = check(check_name).get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Missing(f"{path}: check '{check_name}' has no figure '{name}'")
        return value

    def goal(name):
        result = item("goals", name)["status"]
        return "" if result == "pass" else f" ({result.upper()})"

    figures["period"] = f"{figure('slack', 'period_dp_clk_ns') * 1000:.2f}".rstrip("0").rstrip(".") + " ps"

    # Take the bench's figures, marked where a goal is missed
    latency = [figure("bench", f"bench{part}_latency_cycles") for part in ("", "_min", "_max")]
    shown = f"{latency[0]:g} cycles" if latency[1] == latency[2] else f"{latency[1]:g} to {latency[2]:g} cycles"
    figures["latency"] = shown + goal("bench_latency_cycles")
    samples = figure("bench", "bench_band_samples_per_cycle")
    figures["samples"] = f"{plain(samples)} per band" + goal("bench_band_samples_per_cycle")
    error = figure("bench", "bench_error_db")
    figures["error"] = f"{error:.2f} dB" + goal("bench_error_db")

    # Take the worst slack and path of each mode
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        for mode in ("func", "shift"):
            text = item("slack", f"{side}/{mode}/{corner}")["text"]
            match = re.fullmatch(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least -?[\d.]+\), (\S+) to (\S+)", text)
            if not match:
                raise Missing(f"{path}: cannot parse slack item {side}/{mode}/{corner} '{text}'")
            slack, start, end = match.groups()
            figures[f"{side}_{mode}"] = signed_ps(float(slack))
            figures[f"{side}_{mode}_path"] = [f"``{register_name(start, False)}``",
                                              f"-> ``{register_name(end, True)}``"]

    power = figure("power", "power_mw")
    leakage = figure("power", "leakage_power_mw")
    figures["power"] = f"{power:.2f} mW, leakage {leakage:.2f} mW"

    # Read the static drop per rail
    drops = []
    for rail in ("VDD", "VSS"):
        text = item("ir", f"drop/{rail}")["text"]
        match = re.fullmatch(r"(\d+(?:\.\d+)?) % \(at most [\d.]+\), [\d.]+ mV at \S+ \([-\d.]+, [-\d.]+\)", text)
        if not match:
            raise Missing(f"{path}: cannot parse drop/{rail} '{text}'")
        drops.append(f"{float(match.group(1)):.2f}%")
    figures["ir"] = f"{check('ir')['status'].upper()}, {', '.join(drops)}"

    deck = figure("drc", "drc_violations")
    router = figure("routing", "router_violations")
    figures["drc"] = f"{check('drc')['status'].upper()}, {deck:g}, {router:g}"

    counts = []
    for name, pattern in (("shorts", r"(\d+) shorts"), ("opens", r"(\d+) of \d+ nets open")):
        text = item("lvs", name)["text"]
        match = re.fullmatch(pattern, text)
        if not match:
            raise Missing(f"{path}: cannot parse lvs item {name} '{text}'")
        counts.append(f"{match.group(1)} {name}")
    figures["lvs"] = f"{check('lvs')['status'].upper()}, {', '.join(counts)}"

    # Name the lowest and highest metal that carry signal wires
    lengths = [figure("routing", f"wire_length_M{layer}_um") for layer in range(1, 10)]
    used = [layer for layer, length in enumerate(lengths, 1) if length > 0]
    if not used:
        raise Missing(f"{path}: check 'routing' gives no wire length on any of M1 to M9")
    top = item("routing", "top_layer")
    figures["layers"] = f"M{used[0]} to M{used[-1]}" + ("" if top["status"] == "pass" else f" ({top['text']})")

    figures["die"] = f"{figure('placement', 'die_width_um'):.2f} x {figure('placement', 'die_height_um'):.2f} um"
    figures["core"] = f"{figure('placement', 'core_width_um'):.2f} x {figure('placement', 'core_height_um'):.2f} um"
    area = figure("placement", "die_area_um2")
    figures["die_area"] = f"{area:,.1f} um2" + goal("die_area_um2/min") + goal("die_area_um2/max")

    # Count the changes of each frozen item
    # The derivative's configuration freezes nothing, since its abstract is new.
    frozen = check("frozen")
    if frozen.get("status") == "n/a":
        if kind["frozen"]:
            raise Missing(f"{path}: check 'frozen' is not applicable, but {kind['design']} in folder "
                          f"{kind['name']} keeps release 1.3's abstract")
        figures["frozen"] = "--"
        return report
    items = frozen.get("items", [])
    if not items:
        raise Missing(f"{path}: check 'frozen' has no items")
    changes = []
    for entry in items:
        match = re.fullmatch(r"(\d+) changes?\b.*", entry.get("text", ""))
        if not match:
            raise Missing(f"{path}: cannot parse frozen item {entry.get('name')} '{entry.get('text')}'")
        changes.append((entry.get("name"), int(match.group(1))))
    passed = sum(entry.get("status") == "pass" for entry in items)
    shown = [f"{frozen['status'].upper()}, {passed} of {len(items)} items,"]
    if any(count for _, count in changes):
        shown += [f"{name} {count} changes," for name, count in changes]
        shown[-1] = shown[-1].rstrip(",")
    else:
        shown.append("0 changes each")
    figures["frozen"] = shown
    return report


def make_log(grade, report, figures):
    path = f"{grade}/signoff.log"
    lines = read_lines(path)

    # Cut out sign-off's part, from its banner to its verdict
    starts = [index for index, line in enumerate(lines) if re.match(r"signoff \S+: \S+ \(", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("SIGNOFF ")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Missing(f"{path} holds {len(starts)} sign-off banners and {len(ends)} verdict lines, expected one each")
    section = lines[starts[0] + 1:ends[0]]

    match = re.fullmatch(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) (\S+)(?: \([^)]*\))?: (.+)", lines[ends[0]])
    if not match:
        raise Missing(f"{path}: cannot parse '{lines[ends[0]]}'")
    result, name, counts = match.groups()
    if name != report["name"] or result != report["verdict"]:
        raise Missing(f"{path} ends '{result} {name}' but report.json holds '{report['verdict']} {report['name']}', "
                      f"so they are of different runs")
    parts = counts.split("; ")
    parts[0] = f"{result}: {parts[0]}"
    figures["verdict"] = [f"{part}," for part in parts[:-1]] + parts[-1:]

    # Hold every check line to report.json
    statuses = {}
    for line in section:
        match = re.fullmatch(r"(PASS|FAIL|ERROR|N/A|OPEN)\s+(\S+)\s+.*", line)
        if match:
            statuses[match.group(2)] = match.group(1)
    for check_name, check in report["checks"].items():
        if statuses.get(check_name) != str(check.get("status")).upper():
            raise Missing(f"{path} shows check '{check_name}' as {statuses.get(check_name)}, report.json as "
                          f"{check.get('status')}")

    # Hold the figures line to report.json
    match = one_line(path, section, r"figures: ", r"figures: (\w+=\S+(?: \w+=\S+)*)")
    for pair in match.group(1).split():
        key, value = pair.split("=", 1)
        stored = report.get("figures", {}).get(key)
        if not isinstance(stored, (int, float)):
            raise Missing(f"{path} records figure {key}, which report.json lacks")
        if not math.isclose(number(path, value, f"figure {key}"), stored, rel_tol=1e-3, abs_tol=1e-9):
            raise Missing(f"{path} records {key}={value}, report.json {stored}")

    reports = one_line(path, lines, r"reports: (all|FAIL)", r"reports: (all passed|FAIL, ?.+)").group(1)
    own = one_line(path, lines, r"own-checks: (all|FAIL)", r"own-checks: (all passed|FAIL, ?.+)").group(1)
    figures["own"] = [f"reports: {reports},", f"own checks: {own}"]

    # Take the chains of check-plan on the final database
    if "own-checks: check-plan-release" not in lines:
        raise Missing(f"{path} has no check-plan-release run")
    start = lines.index("own-checks: check-plan-release") + 1
    chains = {}
    for line in lines[start:]:
        if line.startswith("own-checks: "):
            break
        if line.startswith("check_plan: chain "):
            match = re.fullmatch(r"check_plan: chain (\d+) on (\w+), (\d+) flops", line)
            if not match:
                raise Missing(f"{path}: cannot parse '{line}'")
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise Missing(f"{path}: check-plan-release lists no scan chain")
    longest = max(length for _, length in chains.values())
    figures["chains"] = f"{len(chains)}, longest {longest} flops"
    return chains


def reports(grade, figures):
    folder = f"{grade}/reports"

    path = f"{folder}/clock_final.log"
    lines = read_lines(path)
    verdict(path, lines, "clock_report")
    for clock in ("dp_clk", "obs_clk"):
        match = one_line(path, lines, rf"clock_report: {clock} insertion",
                         rf"clock_report: {clock} insertion (\d+\.\d) ps, skew (\d+\.\d) ps, "
                         r"slew \d+\.\d ps, (PASS|FAIL)")
        insertion, skew, result = match.groups()
        figures[clock] = f"{insertion} ps, {skew} ps" + ("" if result == "PASS" else f" ({result})")

    # Take the macro clock pins apart from the registers
    match = one_line(path, lines, r"clock_report: \S+ macro clock pins",
                     r"clock_report: (\d+) macro clock pins, worst slew (\d+\.\d) ps at TT and (\d+\.\d) ps at SS")
    if int(match.group(1)) == 0:
        raise Missing(f"{path} counts no macro clock pin")
    figures["macro_slew_tt"] = f"{match.group(2)} ps"
    figures["macro_slew_ss"] = f"{match.group(3)} ps"

    path = f"{folder}/schedule_final.log"
    lines = read_lines(path)
    result = verdict(path, lines, "schedule_report")
    if result != "PASS":
        raise Missing(f"{path} gives no worst error, the report says '{result}'")
    match = one_line(path, lines, r"schedule_report: \S+ pins within",
                     r"schedule_report: (\d+) pins within \d+ ps, worst ([+-]\d+\.\d) ps")
    figures["schedule"] = f"{match.group(1)} pins, worst {match.group(2)} ps"

    path = f"{folder}/hold_final.log"
    lines = read_lines(path)
    result = verdict(path, lines, "hold_report")
    match = one_line(path, lines, r"hold_report: \S+ hold cells",
                     r"hold_report: (\d+) hold cells, (\d+\.\d) um2 of \d+\.\d um2, (\d+\.\d\d)%")
    count, area, share = match.groups()
    figures["hold_cells"] = f"{int(count):,} ({share}%, {area} um2)" + ("" if result == "PASS" else " (FAIL)")

    # Read input-port hold against its basis
    for mode in ("func", "shift"):
        path = f"{folder}/port_hold_{mode}_final.log"
        lines = read_lines(path)
        verdict(path, lines, "port_hold")
        worst = one_line(path, lines, rf"port_hold: {mode} mode,",
                         rf"port_hold: {mode} mode, \d+ input ports timed, \d+ apart, worst (\S+) at ([+-]\d+\.\d\d) ps")
        short = one_line(path, lines, r"port_hold: \S+ ports under the",
                         r"port_hold: (\d+) ports under the (\d+(?:\.\d+)?) ps basis, \d+ of them under 0 ps")
        figures[f"port_hold_{mode}"] = [f"{worst.group(2)} ps at ``{worst.group(1)}``,",
                                        f"{short.group(1)} under {short.group(2)} ps"]


def port_credit(grade, figures):
    path = f"{grade}/reports/port_credit_final.log"
    lines = read_lines(path)
    result = verdict(path, lines, "port_credit")
    if result != "PASS":
        raise Missing(f"{path} gives no credit, the report says '{result}'")
    capture = one_line(path, lines, r"port_credit: obs_in up to",
                       r"port_credit: obs_in up to (-?\d+\.\d) ps \((obs_in\[\d+\]), (func|shift) mode\), "
                       r"median (-?\d+\.\d) ps")
    others = one_line(path, lines, r"port_credit: other inputs up to",
                      r"port_credit: other inputs up to (-?\d+\.\d) ps \((\S+), (func|shift) mode\)")
    worst, port, mode, median = capture.groups()
    figures["port_credit"] = [f"obs_in up to {worst} ps at ``{port}`` ({mode}), median {median} ps,",
                              f"others up to {others[1]} ps at ``{others[2]}`` ({others[3]})"]


def correlation(grade, figures):
    path = f"{grade}/reports/correlation_final_spef_summary.tsv"
    progress(f"reading {path}")
    try:
        rows = timing_correlation.read_summary(Path(path))
    except timing_correlation.Failure as error:
        raise Missing(str(error)) from None

    # Hold the summary to the final stage's parasitics and to one row per group
    # The router's own extraction writes a summary of the same form, labelled router.
    groups = {}
    for row in rows:
        if not row["label"].endswith(", spef"):
            raise Missing(f"{path} is labelled '{row['label']}', not a reading on the final stage's parasitics")
        group = (row["mode"], row["check"], row["corner"])
        if group in groups:
            raise Missing(f"{path} has two rows {' '.join(group)}")
        if not math.isfinite(row["max_ps"]):
            raise Missing(f"{path}: cannot parse the residual {row['max_ps']} of {' '.join(group)}")
        groups[group] = row
    for group in timing_correlation.GROUPS:
        if group not in groups:
            raise Missing(f"{path} has no row {' '.join(group)}")
    counts = sorted({row["matched"] for row in rows})
    if len(counts) != 1:
        raise Missing(f"{path} matches {', '.join(map(str, counts))} endpoints in its groups, expected one count")

    largest = {(mode, check): row["max_ps"] for (mode, check, _), row in groups.items()}
    figures["correlation"] = [
        f"func setup {largest['func', 'setup']:.2f}, hold {largest['func', 'hold']:.2f};",
        f"shift setup {largest['shift', 'setup']:.2f}, hold {largest['shift', 'hold']:.2f} ps (max of {counts[0]})"]


def leakage(grade, kind, figures):
    corners = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
    for file_corner, corner in corners:
        path = f"{grade}/reports/leakage_final_{file_corner}.txt"
        lines = read_lines(path)
        title = re.fullmatch(r"Leakage of (\S+) at (SS|TT|FF)", lines[0] if lines else "")
        if not title or title.groups() != (kind["design"], corner):
            raise Missing(f"{path} does not begin 'Leakage of {kind['design']} at {corner}'")

        # Refuse the default activity, which reads lower than the workload that release 1.4 used
        if "workload's activity file" not in " ".join(" ".join(lines).split()):
            raise Missing(f"{path} is not weighted by the workload's activity file")

        classes = ruler_table(path, lines, "Threshold classes")
        total = column(path, classes, "Class", "standard cells", "Leakage (uW)")
        figures[f"leak_{corner.lower()}"] = f"{total:.1f} uW"
        if corner != "SS":
            continue
        parts = [column(path, classes, "Class", name, "Leakage (uW)") for name in ("SLVT", "LVT", "RVT")]
        figures["leak_ss_parts"] = ", ".join(f"{part:.1f}" for part in parts) + " uW"
        macros = column(path, classes, "Class", "macros", "Leakage (uW)")
        figures["leak_macros"] = f"{macros:,.1f} uW"
        figures["macros"] = f"{column(path, classes, 'Class', 'macros', 'Cells'):.0f}"

        # Sum the groups over both bands
        groups = ruler_table(path, lines, "Groups")
        sums = []
        for pattern in (r"logic u_band([01])\.u_kernel", r"logic u_band([01])\.u_basis", None,
                        r"logic u_band([01])\.g_kernel\[\d+\]"):
            if pattern is None:
                sums.append(column(path, groups, "Group", "flops", "Leakage (uW)"))
                continue
            hits = [(re.fullmatch(pattern, row["Group"]), row) for row in groups]
            hits = [(match.group(1), row) for match, row in hits if match]
            if {band for band, _ in hits} != {"0", "1"}:
                raise Missing(f"{path} has no group '{pattern}' for both bands")
            if "g_kernel" in pattern:
                for band in ("0", "1"):
                    tables = sum(found == band for found, _ in hits)
                    if tables != kind["kernels"]:
                        raise Missing(f"{path} has {tables} gain-table groups in band {band}, "
                                      f"{kind['design']} has {kind['kernels']} kernels")
            sums.append(sum(number(path, row["Leakage (uW)"], f"group {row['Group']}") for _, row in hits))
        figures["leak_groups"] = ", ".join(f"{value:.1f}" for value in sums) + " uW"
        small = [column(path, groups, "Group", name, "Leakage (uW)") for name in ("clock trees", "spares", "hold cells")]
        figures["leak_small"] = ", ".join(f"{value:.1f}" for value in small) + " uW"

        # Count endpoints near zero in the flow's extraction
        endpoints = ruler_table(path, lines, "Endpoints near zero setup slack at SS")
        for mode, name in (("func", "functional"), ("shift", "shift")):
            under_10 = column(path, endpoints, "Mode", name, "< 10 ps")
            under_25 = column(path, endpoints, "Mode", name, "< 25 ps")
            figures[f"wall_{mode}"] = f"{under_10:.0f} / {under_25:.0f}"


def need_chains(path, chains):
    if chains is None:
        raise Missing(f"{path} cannot be held to the chains of check-plan, which signoff.log did not give")


def own_checks(grade, chains, figures):
    found = {}
    for stage in ("synthesis", "now"):
        path = f"{grade}/own_checks/figures/{stage}.txt"
        lines = read_lines(path)
        for line in lines:
            if line.startswith("FIGURE "):
                match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?) (PASS|FAIL|OPEN|INFO) \(.*\)", line)
                if not match:
                    raise Missing(f"{path}: cannot parse '{line}'")
                found[match.group(1)] = (float(match.group(2)), match.group(3))
        if not re.search(r"^FIGURES (PASS|OPEN|FAIL)$", "\n".join(lines), re.M):
            raise Missing(f"{path} has no closing FIGURES line")

    def value(name):
        if name not in found:
            raise Missing(f"{grade}/own_checks/figures has no figure {name}")
        return found[name]

    def shown(name, text):
        result = value(name)[1]
        return text if result in ("PASS", "INFO") else f"{text} ({result})"

    figures["slvt"] = shown("slvt_share_pct", f"{value('slvt_share_pct')[0]:.2f}%")
    figures["util_synth"] = shown("utilization_synthesis_pct", f"{value('utilization_synthesis_pct')[0]:.2f}%")
    figures["util_layout"] = shown("utilization_pct", f"{value('utilization_pct')[0]:.2f}%")
    figures["instances"] = (f"{value('flat_instances')[0]:,.0f} / "
                            f"{value('flat_instances_without_spares')[0]:,.0f}")
    figures["area"] = (f"{value('cell_area_um2')[0]:,.1f} / "
                       f"{value('cell_area_without_spares_um2')[0]:,.1f} um2")

    # Check that the shift simulation ran the chains of check-plan
    path = f"{grade}/own_checks/scan_sim/log.txt"
    lines = read_lines(path)
    match = one_line(path, lines, r"scan_shift_tb: \S+ chains from",
                     r"scan_shift_tb: (\d+) chains from \S+, longest (\d+) flops, shifting \d+ bits")
    need_chains(path, chains)
    longest = max(length for _, length in chains.values())
    if (int(match.group(1)), int(match.group(2))) != (len(chains), longest):
        raise Missing(f"{path} shifts {match.group(1)} chains of at most {match.group(2)} flops, "
                      f"check-plan lists {len(chains)} of at most {longest}")


def distances(grade, chains, figures):
    path = f"{grade}/reports/output_distance_final.txt"
    lines = read_lines(path)
    groups = {}
    for group in ("out_band0", "out_band1", "scan_out"):
        match = one_line(path, lines, rf"{group}\*",
                         rf"{group}\*\s+(\d+)\s+(\d+\.\d)\s+(\d+\.\d)\s+\S+ from \S+")
        groups[group] = match.groups()
    for group, key in (("out_band0", "distance_band0"), ("out_band1", "distance_band1"),
                       ("scan_out", "distance_scan_all")):
        figures[key] = f"mean {groups[group][1]}, worst {groups[group][2]} um"

    # Measure the dp_clk chain ends, as release 1.4 did
    ends = {}
    for line in lines:
        if line.startswith("scan_out["):
            match = re.fullmatch(r"scan_out\[(\d+)\]\s+(\d+\.\d)\s+\S+", line)
            if not match:
                raise Missing(f"{path}: cannot parse '{line}'")
            ends[int(match.group(1))] = float(match.group(2))
    if len(ends) != int(groups["scan_out"][0]):
        raise Missing(f"{path} lists {len(ends)} chain ends, its scan_out line counts {groups['scan_out'][0]}")
    need_chains(path, chains)
    dp_chains = [index for index, (clock, _) in chains.items() if clock == "dp_clk"]
    if not dp_chains or any(index not in ends for index in dp_chains):
        raise Missing(f"{path} lacks the end of a dp_clk chain ({sorted(dp_chains)})")
    dp_ends = [ends[index] for index in dp_chains]
    figures["distance_scan_dp"] = f"mean {sum(dp_ends) / len(dp_ends):.1f}, worst {max(dp_ends):.1f} um"


def run_times(grade, kind, figures):
    path = f"{grade}/signoff.log"
    lines = read_lines(path)

    # Make sure that this make signoff ran every stage
    # File times alone would also span the pauses of a folder built in parts.
    ran = []
    for line in lines:
        if line.startswith("synthesis: "):
            ran.append("synthesis")
        match = re.fullmatch(r"layout: (\w+)", line)
        if match:
            ran.append(match.group(1))
    if ran != ["synthesis"] + FLOW_STAGES:
        skipped = [stage for stage in ["synthesis"] + FLOW_STAGES if stage not in ran]
        raise Missing(f"{path} does not run the whole flow in order (" + (f"no {', '.join(skipped)}" if skipped
                      else f"runs {', '.join(ran)}") + "), so the folder holds no time of a full run")

    # Take the file times in flow order
    # A copy keeps them only with cp -a, so every time must follow the one before.
    design = kind["design"]
    files = (["synth/inputs.sha", f"synth/{design}.v"] + [f"{stage}/{design}.odb" for stage in FLOW_STAGES]
             + [f"signoff/{design}/report.json", "signoff.log"])
    times = []
    for relative in files:
        file = os.path.join(grade, relative)
        if not os.path.isfile(file):
            raise Missing(f"{file} is missing")
        times.append(os.stat(file).st_mtime)
    for index in range(1, len(times)):
        if times[index] < times[index - 1]:
            raise Missing(f"{grade}/{files[index]} is older than {files[index - 1]}, so the file times are not "
                          f"those of one run (copied without them, or built in parts)")
    start = times[0]
    figures["time_flow"] = f"{(times[files.index(f'final/{design}.odb')] - start) / 60:.1f} min"
    figures["time_run"] = f"{(times[-1] - start) / 60:.1f} min"


def grade_figures(grade):
    """Every figure of one build folder, and every failure met on the way."""
    grade = grade.rstrip("/")
    kind = folder_kind(grade)
    if not os.path.isdir(grade):
        return None, [f"{grade} is no build folder"]
    progress(f"folder {kind['name']} ({kind['design']}) from {grade}")
    figures = {}
    errors = []

    def attempt(step, *arguments):
        try:
            return step(*arguments)
        except Missing as error:
            if str(error) not in errors:
                errors.append(str(error))
            return None

    report = attempt(sign_off, grade, kind, figures)
    chains = None
    if report is None:
        errors.append(f"{grade}/signoff.log was not held to report.json, which could not be read")
    else:
        chains = attempt(make_log, grade, report, figures)
    attempt(run_times, grade, kind, figures)
    attempt(reports, grade, figures)
    attempt(port_credit, grade, figures)
    attempt(correlation, grade, figures)
    attempt(leakage, grade, kind, figures)
    attempt(own_checks, grade, chains, figures)
    attempt(distances, grade, chains, figures)
    missing = [key for key, _ in ROWS if key not in figures]
    if missing and not errors:
        errors.append(f"{grade}: no figure for {', '.join(missing)}")
    return figures, errors


def rst_table(head, rows):
    # Split every cell into its lines, a continuation line leaving the first column blank
    cells = [[label] + [[text] if isinstance(text, str) else text for text in values] for label, values in rows]
    widths = [len(name) for name in head]
    for row in cells:
        widths[0] = max(widths[0], len(row[0]))
        for index, cell in enumerate(row[1:], 1):
            widths[index] = max([widths[index]] + [len(line) for line in cell])

    def line(texts):
        return "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    output = [rule, line(head), rule]
    for row in cells:
        height = max(len(cell) for cell in row[1:])
        for depth in range(height):
            first = row[0] if depth == 0 else ""
            output.append(line([first] + [cell[depth] if depth < len(cell) else "" for cell in row[1:]]))
    output.append(rule)
    return "\n".join(output)


def table(grades):
    columns = []
    failed = False
    for grade in grades:
        figures, errors = grade_figures(grade)
        for error in errors:
            progress(f"FAIL, {error}")
        failed = failed or bool(errors)
        columns.append(figures)
    if failed:
        raise Missing("no table, since the figures listed above are missing")

    release = [(f"Release 1.7, {title}", values) for title, values in
               (("1228.8 MHz", RELEASE_1_7_1228), ("1474.56 MHz", RELEASE_1_7_1474),
                ("dpd_actuator_k4", RELEASE_1_7_K4))]
    head = ["Figure"] + [title for title, _ in release] + [folder_kind(grade)["title"] for grade in grades]
    rows = [(label, [values[key] for _, values in release] + [figures[key] for figures in columns])
            for key, label in ROWS]
    names = [folder_kind(grade)["name"] for grade in grades]
    title = "Figures by build folder"
    note = """Release 1.7 is run 17 at commit ``ed2e943``. Its three columns are typed
in from the build folders' columns of run 17's figures table (Figures by
build folder). A dash marks a figure that does not apply, such as
``[frozen]`` of the derivative, whose abstract is new. Run 17's build folders
ended 57 to 76 minutes after the start of its ``make signoff``.

The residual is the difference between the flow's slack and sign-off's at
each of sign-off's worst endpoints of a group, as ``make timing-correlation``
gives it, with setup at SS and hold at FF. The build folders are read on the
parasitics that their final stage extracted, and so are release 1.7's.

The times of the build folders come from their files' modification times,
from the first synthesis input to the final database and to the last line of
the folder's ``make signoff`` log. They hold only for a folder that one
``make signoff`` built from a clean start, and they depend on the threads and
on the other layouts that ran beside it."""
    return "\n".join([f".. Generated by scripts/grade_table.py from the build folders {', '.join(names)}; do not edit.",
                      "", title, "=" * len(title), "", rst_table(head, rows), "", note])


def edit(change):
    """A damage that rewrites a file and keeps its time."""
    def apply(path):
        status = os.stat(path)
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        changed = change(text)
        if changed == text:
            raise Missing(f"the self-test could not damage {path}")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(changed)
        os.utime(path, ns=(status.st_atime_ns, status.st_mtime_ns))
    return apply


def remove(path):
    os.remove(path)


def a_day_older(path):
    status = os.stat(path)
    os.utime(path, ns=(status.st_atime_ns, status.st_mtime_ns - 86400 * 10**9))


def in_report(change):
    def apply(text):
        report = json.loads(text)
        change(report)
        return json.dumps(report)
    return edit(apply)


def drop_check(name):
    return in_report(lambda report: report["checks"].pop(name))


def drop_figure(check, name):
    return in_report(lambda report: report["checks"][check]["figures"].pop(name))


def frozen_not_applicable(report):
    report["checks"]["frozen"].update(status="n/a", items=[])


def garble_shorts(report):
    for entry in report["checks"]["lvs"]["items"]:
        if entry["name"] == "shorts":
            entry["text"] = "n/a"


def without_error_goal(report):
    goals = report["checks"]["goals"]
    goals["items"] = [entry for entry in goals["items"] if entry["name"] != "bench_error_db"]


def without_wires(report):
    for layer in range(1, 10):
        report["checks"]["routing"]["figures"][f"wire_length_M{layer}_um"]["value"] = 0.0


def other_top(report):
    report["top"] = "dpd_actuator"


def inputs(kind):
    """Files that the table reads, and files whose time alone it reads."""
    design = kind["design"]
    read = [f"signoff/{design}/report.json", "signoff.log",
            "reports/clock_final.log", "reports/schedule_final.log", "reports/hold_final.log",
            "reports/port_hold_func_final.log", "reports/port_hold_shift_final.log",
            "reports/port_credit_final.log", "reports/correlation_final_spef_summary.tsv",
            "reports/leakage_final_slow.txt", "reports/leakage_final_typical.txt",
            "reports/leakage_final_fast.txt", "reports/output_distance_final.txt",
            "own_checks/figures/synthesis.txt", "own_checks/figures/now.txt", "own_checks/scan_sim/log.txt"]
    timed = ["synth/inputs.sha", f"synth/{design}.v"] + [f"{stage}/{design}.odb" for stage in FLOW_STAGES]
    return read, timed


def damages(kind):
    """Damaged inputs of one folder, each with the message that must name it."""
    design = kind["design"]
    report = f"signoff/{design}/report.json"
    last_table = rf"^logic u_band1\.g_kernel\[{kind['kernels'] - 1}\] .*\n"
    cases = [
        ("slack_removed", report, drop_check("slack"), "has no check 'slack'"),
        ("hold_report_missing", "reports/hold_final.log", remove, "hold_final.log is missing"),
        ("slvt_figure_removed", "own_checks/figures/now.txt",
         edit(lambda text: re.sub(r"^FIGURE slvt_share_pct .*\n", "", text, flags=re.M)), "no figure slvt_share_pct"),
        ("clock_line_garbled", "reports/clock_final.log",
         edit(lambda text: re.sub(r"(dp_clk insertion \S+ ps, skew )\S+", r"\1n/a", text)), "cannot parse"),
        ("leakage_row_garbled", "reports/leakage_final_slow.txt",
         edit(lambda text: re.sub(r"^(SLVT +\d+ +\S+ +\S+ +)\S+", lambda match: match.group(1) + "n/a", text,
                                  count=1, flags=re.M)), "cannot parse 'n/a'"),
        ("default_activity", "reports/leakage_final_typical.txt",
         edit(lambda text: text.replace("workload's activity file", "default activity", 1)), "not weighted"),
        ("verdict_other_run", "signoff.log",
         edit(lambda text: re.sub(r"^SIGNOFF (\w+)", lambda match: "SIGNOFF FAIL" if match.group(1) == "PASS"
                                  else "SIGNOFF PASS", text, flags=re.M)), "different runs"),
        ("bench_latency_removed", report, drop_figure("bench", "bench_latency_cycles"),
         "has no figure 'bench_latency_cycles'"),
        ("lvs_shorts_garbled", report, in_report(garble_shorts), "cannot parse lvs item shorts"),
        ("routing_layer_removed", report, drop_figure("routing", "wire_length_M7_um"),
         "has no figure 'wire_length_M7_um'"),
        ("die_width_removed", report, drop_figure("placement", "die_width_um"), "has no figure 'die_width_um'"),
        ("error_goal_removed", report, in_report(without_error_goal), "has no item 'bench_error_db'"),
        ("wires_removed", report, in_report(without_wires), "gives no wire length on any of M1 to M9"),
        ("macro_row_removed", "reports/leakage_final_slow.txt",
         edit(lambda text: re.sub(r"^macros +\d+ +- .*\n", "", text, count=1, flags=re.M)), "has 0 rows 'macros'"),
        ("last_gain_table_removed", "reports/leakage_final_slow.txt",
         edit(lambda text: re.sub(last_table, "", text, count=1, flags=re.M)),
         f"has {kind['kernels'] - 1} gain-table groups in band 1"),
        ("flow_stage_missing", "signoff.log",
         edit(lambda text: text.replace("\nlayout: global_route\n", "\n", 1)),
         "does not run the whole flow in order (no global_route)"),
        ("final_database_older", f"final/{design}.odb", a_day_older, "is older than"),
        ("macro_line_removed", "reports/clock_final.log",
         edit(lambda text: re.sub(r"^clock_report: \d+ macro clock pins.*\n", "", text, flags=re.M)),
         "has no line that begins 'clock_report: \\S+ macro clock pins'"),
        ("macro_line_garbled", "reports/clock_final.log",
         edit(lambda text: re.sub(r"(macro clock pins, .* at TT and )\S+", r"\1n/a", text)), "and n/a ps at SS'"),
        ("credit_report_missing", "reports/port_credit_final.log", remove, "port_credit_final.log is missing"),
        ("credit_line_removed", "reports/port_credit_final.log",
         edit(lambda text: re.sub(r"^port_credit: other inputs .*\n", "", text, flags=re.M)),
         "has no line that begins 'port_credit: other inputs up to'"),
        ("credit_line_garbled", "reports/port_credit_final.log",
         edit(lambda text: re.sub(r"(port_credit: obs_in .*, median )\S+", r"\1n/a", text)), "median n/a ps'"),
        ("credit_log_cut", "reports/port_credit_final.log",
         edit(lambda text: text.replace("port_credit: PASS\n", "", 1)), "has no line that begins 'port_credit: (PASS"),
        ("correlation_missing", "reports/correlation_final_spef_summary.tsv", remove,
         "correlation_final_spef_summary.tsv is missing"),
        ("correlation_row_garbled", "reports/correlation_final_spef_summary.tsv",
         edit(lambda text: re.sub(r"^(.*\tfunc\thold\tFF\t\d+\t\S+\t\S+\t)\S+", r"\1n/a", text, flags=re.M)),
         "summary.tsv:3: cannot parse"),
        ("correlation_group_removed", "reports/correlation_final_spef_summary.tsv",
         edit(lambda text: re.sub(r"^.*\tshift\thold\tFF\t.*\n", "", text, flags=re.M)), "has 3 groups, not 4"),
        ("correlation_of_router", "reports/correlation_final_spef_summary.tsv",
         edit(lambda text: text.replace(", spef\t", ", router\t")), "not a reading on the final stage's parasitics"),
    ]
    if kind["frozen"]:
        cases.append(("frozen_not_applicable", report, in_report(frozen_not_applicable), "is not applicable"))
    else:
        cases += [
            ("report_missing", report, remove, "report.json is missing"),
            ("frozen_removed", report, drop_check("frozen"), "has no check 'frozen'"),
            ("report_of_dpd_actuator", report, in_report(other_top), "signs off dpd_actuator,"),
            ("leakage_of_dpd_actuator", "reports/leakage_final_fast.txt",
             edit(lambda text: text.replace(f"Leakage of {design} ", "Leakage of dpd_actuator ", 1)),
             f"does not begin 'Leakage of {design} at FF'"),
        ]
    return cases


def selftest(grades, scratch):
    grades = [grade.rstrip("/") for grade in grades]

    def copy(grade, case):
        kind = folder_kind(grade)
        target = os.path.join(scratch, case, kind["name"])
        read, timed = inputs(kind)
        for relative in read + timed:
            source = os.path.join(grade, relative)
            if not os.path.isfile(source):
                continue
            destination = os.path.join(target, relative)
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            if relative in read:
                shutil.copy2(source, destination)
            else:
                open(destination, "w").close()
                status = os.stat(source)
                os.utime(destination, ns=(status.st_atime_ns, status.st_mtime_ns))
        return target

    def run(folders):
        return subprocess.run([sys.executable, os.path.abspath(__file__)] + folders, capture_output=True, text=True)

    def failures_of(result):
        return [line for line in result.stderr.splitlines() if line.startswith("grade_table: FAIL")]

    progress(f"self-test in {scratch}")
    names = [folder_kind(grade)["name"] for grade in grades]
    if len(set(names)) != len(names):
        progress(f"self-test FAIL, two folders are named alike ({', '.join(names)})")
        return 1
    clean = [copy(grade, "clean") for grade in grades]
    result = run(clean)
    clean_passes = result.returncode == 0 and result.stdout
    if clean_passes:
        progress("self-test: the clean copy passes")
    else:
        progress(f"self-test: the clean copy FAILS, exit {result.returncode}:")
        for line in failures_of(result) or result.stderr.strip().splitlines()[-1:]:
            progress(f"self-test:   {line}")

    # Damage each folder, one input at a time, and expect each message
    cases = 0
    missed = 0
    for index, grade in enumerate(grades):
        kind = folder_kind(grade)
        for case, relative, change, expected in damages(kind):
            cases += 1
            name = f"{kind['name']}_{case}"
            folder = copy(grade, name)
            if not os.path.isfile(os.path.join(folder, relative)):
                progress(f"self-test: {name} FAIL, {relative} is not in {grade} to damage")
                missed += 1
                continue
            try:
                change(os.path.join(folder, relative))
            except Missing as error:
                progress(f"self-test: {name} FAIL, {error}")
                missed += 1
                continue
            result = run(clean[:index] + [folder] + clean[index + 1:])
            hits = [line for line in failures_of(result) if expected in line]
            if result.returncode == 1 and hits and not result.stdout:
                progress(f"self-test: {name} fails as it must: {hits[0]}")
            else:
                progress(f"self-test: {name} FAIL, exit {result.returncode}, no message with '{expected}'")
                missed += 1

    if missed or not clean_passes:
        progress(f"self-test FAIL, {missed} of {cases} damaged copies not caught"
                 + ("" if clean_passes else ", and the clean copy does not pass"))
        return 1
    progress(f"self-test PASS, {cases} damaged copies caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Figures of release 1.7 and of each build folder of a release run")
    parser.add_argument("grades", nargs="+", help="build folders, such as build/1228, build/1474 and build/k4")
    parser.add_argument("--selftest", action="store_true", help="damage copies of the inputs and expect failures")
    parser.add_argument("--scratch", help="folder for the self-test's copies, kept afterwards")
    arguments = parser.parse_args()

    if arguments.selftest:
        if arguments.scratch:
            os.makedirs(arguments.scratch, exist_ok=True)
            return selftest(arguments.grades, arguments.scratch)
        with tempfile.TemporaryDirectory() as scratch:
            return selftest(arguments.grades, scratch)

    try:
        text = table(arguments.grades)
    except Missing as error:
        progress(f"FAIL, {error}")
        return 1
    print(text)
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
