#!/usr/bin/env python3
# Figures of a release by grade

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

DESIGN = "dpd_actuator"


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


# Release 1.4 as its documents give it (run 14, commit 6f00cf8)
RELEASE_1_4 = {
    "period": "813.8 ps",
    "setup_func": "+13.7 ps",
    "setup_func_path": ["``u_band1.u_magnitude.x[6][7]``", "-> ``u_band1.u_magnitude.y[7][17]``"],
    "setup_shift": "+5,101 ps",
    "setup_shift_path": "--",
    "hold_func": "+8.6 ps",
    "hold_func_path": ["a kernel multiplier's", "``qq_low`` -> ``iq_low``"],
    "hold_shift": "+8.6 ps",
    "hold_shift_path": ["a kernel multiplier's", "``qq_low`` -> ``iq_low``"],
    "wall_func": "6 / 617",
    "wall_shift": "0 / 0",
    "slvt": "3.9%",
    "leak_ss": "334.6 uW",
    "leak_ss_parts": "133.0, 153.9, 47.6 uW",
    "leak_tt": "41.0 uW",
    "leak_ff": "24.8 uW",
    "leak_groups": "117.0, 75.1, 45.2, 57.3 uW",
    "leak_small": "15.0, 2.1, 0.3 uW",
    "leak_macros": "1,031.2 uW",
    "power": "70.90 mW, leakage 1.37 mW",
    "dp_clk": "294.2 ps, 18.0 ps",
    "obs_clk": "186.6 ps, 4.7 ps",
    "schedule": "58 pins, worst 3.1 ps",
    "hold_cells": "758 (1.13%, 62.5 um2)",
    "instances": "40,051 / 39,811",
    "area": "5,588.6 / 5,556.9 um2",
    "util_synth": "52.57%",
    "util_layout": "58.44%",
    "ir": "PASS, 2.17%, 2.25%",
    "drc": "PASS, 0, 0",
    "chains": "16, longest 413 flops",
    "port_hold_func": ["+29.0 ps at ``obs_in[250]``,", "0 under 16 ps"],
    "port_hold_shift": ["+16.9 ps at ``obs_in[250]``,", "0 under 16 ps"],
    "distance_band0": "mean 10.5, worst 16.9 um",
    "distance_band1": "mean 119.1, worst 126.0 um",
    "distance_scan_dp": "mean 101.1, worst 189.6 um",
    "distance_scan_all": "--",
    "frozen": ["PASS, 4 of 4 items,", "0 changes each"],
    "verdict": ["PASS: 31 passed,", "not applicable: antenna, levels, record"],
    "own": ["reports: all passed,", "own checks: all passed"],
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
    ("hold_cells", "hold cells (share, area)"),
    ("instances", "instances, with / without spares"),
    ("area", "cell area, with / without spares"),
    ("util_synth", "utilization at first synthesis"),
    ("util_layout", "utilization after layout"),
    ("ir", "static IR drop VDD, VSS (sign-off)"),
    ("drc", "DRC, deck and router markers (sign-off)"),
    ("chains", "scan chains"),
    ("port_hold_func", "input-port hold at FF, func"),
    ("port_hold_shift", "input-port hold at FF, shift"),
    ("distance_band0", "out_band0 registers to pins"),
    ("distance_band1", "out_band1 registers to pins"),
    ("distance_scan_dp", "dp_clk chain ends to scan_out"),
    ("distance_scan_all", "every chain end to scan_out"),
    ("frozen", "``[frozen]`` (sign-off)"),
    ("verdict", "sign-off verdict"),
    ("own", "reports, own checks"),
]


def signed_ps(nanoseconds):
    return f"{nanoseconds * 1000:+,.1f} ps"


def register_name(name, pin):
    # Drop the synthesis cell suffix of a flop ($_DFF_P_), and its pin unless asked for
    return re.sub(r"\$_[A-Z0-9_]+_(/\w+)$", lambda match: match.group(1) if pin else "", name)


def sign_off(grade, figures):
    path = f"{grade}/signoff/{DESIGN}/report.json"
    lines = read_lines(path)
    try:
        report = json.loads("\n".join(lines))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON: {error}") from None
    for key in ("name", "verdict", "checks"):
        if key not in report:
            raise Missing(f"{path} has no '{key}'")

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

    figures["period"] = f"{figure('slack', 'period_dp_clk_ns') * 1000:.2f}".rstrip("0").rstrip(".") + " ps"

    # Take the worst slack and path of each mode
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        for mode in ("func", "shift"):
            text = item("slack", f"{kind}/{mode}/{corner}")["text"]
            match = re.fullmatch(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least -?[\d.]+\), (\S+) to (\S+)", text)
            if not match:
                raise Missing(f"{path}: cannot parse slack item {kind}/{mode}/{corner} '{text}'")
            slack, start, end = match.groups()
            figures[f"{kind}_{mode}"] = signed_ps(float(slack))
            figures[f"{kind}_{mode}_path"] = [f"``{register_name(start, False)}``",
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

    # Count the changes of each frozen item
    frozen = check("frozen")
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


def leakage(grade, figures):
    corners = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
    for file_corner, corner in corners:
        path = f"{grade}/reports/leakage_final_{file_corner}.txt"
        lines = read_lines(path)
        title = re.fullmatch(r"Leakage of \S+ at (SS|TT|FF)", lines[0] if lines else "")
        if not title or title.group(1) != corner:
            raise Missing(f"{path} does not begin 'Leakage of ... at {corner}'")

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
    dp_chains = [index for index, (clock, _) in chains.items() if clock == "dp_clk"]
    if not dp_chains or any(index not in ends for index in dp_chains):
        raise Missing(f"{path} lacks the end of a dp_clk chain ({sorted(dp_chains)})")
    dp_ends = [ends[index] for index in dp_chains]
    figures["distance_scan_dp"] = f"mean {sum(dp_ends) / len(dp_ends):.1f}, worst {max(dp_ends):.1f} um"


def grade_figures(grade):
    grade = grade.rstrip("/")
    if not os.path.isdir(grade):
        raise Missing(f"{grade} is no build folder")
    progress(f"grade {os.path.basename(grade)} from {grade}")
    figures = {}
    report = sign_off(grade, figures)
    chains = make_log(grade, report, figures)
    reports(grade, figures)
    leakage(grade, figures)
    own_checks(grade, chains, figures)
    distances(grade, chains, figures)
    missing = [key for key, _ in ROWS if key not in figures]
    if missing:
        raise Missing(f"{grade}: no figure for {', '.join(missing)}")
    return figures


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
    columns = [grade_figures(grade) for grade in grades]
    head = ["Figure", "Release 1.4"] + [f"Grade {os.path.basename(grade.rstrip('/'))}" for grade in grades]
    rows = [(label, [RELEASE_1_4[key]] + [figures[key] for figures in columns]) for key, label in ROWS]
    title = "Figures by grade"
    return "\n".join([title, "=" * len(title), "", rst_table(head, rows), "",
                      "Release 1.4 is run 14 at commit ``6f00cf8``, typed in from its records, and a dash marks a",
                      "figure that they do not give."])


def damage(folder, relative, change):
    path = os.path.join(folder, relative)
    if change is None:
        os.remove(path)
        return
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        raise Missing(f"the self-test could not damage {path}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(changed)


def without_slack(text):
    report = json.loads(text)
    report["checks"].pop("slack", None)
    return json.dumps(report)


def selftest(grades, scratch):
    inputs = [f"signoff/{DESIGN}/report.json", "signoff.log",
              "reports/clock_final.log", "reports/schedule_final.log", "reports/hold_final.log",
              "reports/port_hold_func_final.log", "reports/port_hold_shift_final.log",
              "reports/leakage_final_slow.txt", "reports/leakage_final_typical.txt",
              "reports/leakage_final_fast.txt", "reports/output_distance_final.txt",
              "own_checks/figures/synthesis.txt", "own_checks/figures/now.txt", "own_checks/scan_sim/log.txt"]

    def copy(grade, case):
        target = os.path.join(scratch, case, os.path.basename(grade.rstrip("/")))
        for relative in inputs:
            source = os.path.join(grade, relative)
            if not os.path.isfile(source):
                raise Missing(f"{source} is missing")
            os.makedirs(os.path.dirname(os.path.join(target, relative)), exist_ok=True)
            shutil.copyfile(source, os.path.join(target, relative))
        return target

    def run(folders):
        return subprocess.run([sys.executable, os.path.abspath(__file__)] + folders, capture_output=True, text=True)

    # Damage the first grade, one input at a time, and expect each message
    damages = [
        ("slack_removed", f"signoff/{DESIGN}/report.json", without_slack, "has no check 'slack'"),
        ("hold_report_missing", "reports/hold_final.log", None, "hold_final.log is missing"),
        ("slvt_figure_removed", "own_checks/figures/now.txt",
         lambda text: re.sub(r"^FIGURE slvt_share_pct .*\n", "", text, flags=re.M), "no figure slvt_share_pct"),
        ("clock_line_garbled", "reports/clock_final.log",
         lambda text: re.sub(r"(dp_clk insertion \S+ ps, skew )\S+", r"\1n/a", text), "cannot parse"),
        ("leakage_row_garbled", "reports/leakage_final_slow.txt",
         lambda text: re.sub(r"^(SLVT +\d+ +\S+ +\S+ +)\S+", lambda match: match.group(1) + "n/a", text,
                             count=1, flags=re.M), "cannot parse 'n/a'"),
        ("default_activity", "reports/leakage_final_typical.txt",
         lambda text: text.replace("workload's activity file", "default activity", 1), "not weighted"),
        ("verdict_other_run", "signoff.log",
         lambda text: re.sub(r"^SIGNOFF \w+", "SIGNOFF PASS", text, flags=re.M), "different runs"),
    ]
    progress(f"self-test in {scratch}")
    try:
        clean = [copy(grade, "clean") for grade in grades]
        result = run(clean)
        if result.returncode != 0:
            raise Missing(f"the clean copy does not pass: {result.stderr.strip().splitlines()[-1:]}")
        progress("self-test: the clean copy passes")
        failures = 0
        for case, relative, change, expected in damages:
            folder = copy(grades[0], case)
            damage(folder, relative, change)
            result = run([folder] + clean[1:])
            last = (result.stderr.strip().splitlines() or [""])[-1]
            if result.returncode == 1 and expected in last and not result.stdout:
                progress(f"self-test: {case} fails as it must: {last}")
            else:
                progress(f"self-test: {case} FAIL, exit {result.returncode}, last message '{last}'")
                failures += 1
    except Missing as error:
        progress(f"self-test FAIL, {error}")
        return 1
    if failures:
        progress(f"self-test FAIL, {failures} of {len(damages)} damaged copies were not caught")
        return 1
    progress(f"self-test PASS, {len(damages)} damaged copies caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Figures of release 1.4 and of each grade's build folder")
    parser.add_argument("grades", nargs="+", help="build folders of the grades, such as build/1228")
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
