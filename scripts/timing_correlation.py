#!/usr/bin/env python3
# Flow against sign-off slacks

import argparse
import statistics
import sys
from pathlib import Path

GROUPS = [
    ("func", "setup", "SS"),
    ("func", "hold", "FF"),
    ("shift", "setup", "SS"),
    ("shift", "hold", "FF"),
]
SIDES = {"setup": "max", "hold": "min"}
SUMMARY_FIELDS = [
    "label", "mode", "check", "corner", "matched", "mean_ps", "median_ps", "max_ps",
    "worst_endpoint", "worst_flow_ps", "worst_signoff_ps", "flow_worst_ps", "signoff_worst_ps",
]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_flow(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    slacks = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["mode", "check", "endpoint", "slack_ps", "startpoint"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                mode, check, endpoint, slack, start = fields
                slack = float(slack)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if mode not in ("func", "shift") or check not in SIDES or not endpoint:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            key = (mode, check, plain(endpoint))
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, plain(start))
    for mode, check, _ in GROUPS:
        if not any(key[:2] == (mode, check) for key in slacks):
            raise Failure(f"{path} has no {mode} {check} endpoint")
    return slacks


def read_signoff(path, side):
    """Worst slack in ps of every endpoint on one side of a sign-off timing run"""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    slacks = {}
    worst_line = None
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                try:
                    worst_line = 1000 * float(fields[2])
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            elif fields[0] == "slack":
                try:
                    _, line_side, role, port, slack, endpoint, start = fields
                    slack = 1000 * float(slack)
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                if line_side not in ("max", "min") or port not in ("0", "1") or not endpoint or not role:
                    raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                if line_side != side:
                    continue
                endpoint = plain(endpoint)
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, plain(start))
    if not ended:
        raise Failure(f"{path} has no end line, so the timing run did not finish")
    if not slacks:
        raise Failure(f"{path} has no {side} slack")
    lowest = min(slack for slack, _ in slacks.values())
    if worst_line is None or abs(worst_line - lowest) > 0.001:
        raise Failure(f"{path}: the worst {side} slack {worst_line} ps is not the lowest endpoint's, {lowest:.3f} ps")
    return slacks


def compare(arguments):
    flow = read_flow(Path(arguments.flow_tsv))
    rows = []
    for mode, check, corner in GROUPS:
        path = Path(arguments.signoff_dir) / "timing" / mode / corner / "sta.tsv"
        signoff = read_signoff(path, SIDES[check])
        ranked = sorted(signoff.items(), key=lambda item: (item[1][0], item[0]))[: arguments.count]
        if len(ranked) < arguments.count:
            raise Failure(f"{path} has {len(ranked)} {check} endpoints, fewer than {arguments.count}")
        residuals = []
        for endpoint, (signoff_slack, signoff_start) in ranked:
            key = (mode, check, endpoint)
            if key not in flow:
                raise Failure(f"{mode} {check} endpoint {endpoint} of sign-off has no flow slack")
            flow_slack = flow[key][0]
            residuals.append((abs(flow_slack - signoff_slack), endpoint, flow_slack, signoff_slack))
        sizes = [residual[0] for residual in residuals]
        worst = max(residuals)
        flow_worst = min(slack for key, (slack, _) in flow.items() if key[:2] == (mode, check))
        row = {
            "label": arguments.label, "mode": mode, "check": check, "corner": corner,
            "matched": len(residuals), "mean_ps": statistics.mean(sizes),
            "median_ps": statistics.median(sizes), "max_ps": worst[0], "worst_endpoint": worst[1],
            "worst_flow_ps": worst[2], "worst_signoff_ps": worst[3],
            "flow_worst_ps": flow_worst, "signoff_worst_ps": ranked[0][1][0],
        }
        rows.append(row)
        print(f"correlation: {mode} {check} at {corner}, {row['matched']} of {arguments.count} matched, "
              f"|flow - sign-off| mean {row['mean_ps']:.2f} median {row['median_ps']:.2f} max {row['max_ps']:.2f} ps")
        print(f"correlation:   worst residual at {worst[1]} (flow {worst[2]:+.2f}, sign-off {worst[3]:+.2f} ps)")
        print(f"correlation:   worst slack, flow {flow_worst:+.2f} ps, sign-off {row['signoff_worst_ps']:+.2f} ps")

    if arguments.summary:
        with open(arguments.summary, "w") as file:
            print("\t".join(SUMMARY_FIELDS), file=file)
            for row in rows:
                print("\t".join(f"{row[field]:.3f}" if isinstance(row[field], float) else str(row[field])
                                for field in SUMMARY_FIELDS), file=file)
        print(f"correlation: wrote {arguments.summary}")

    limits = {}
    for entry in arguments.limit:
        group, _, value = entry.partition("=")
        if group not in {f"{mode}-{check}" for mode, check, _ in GROUPS}:
            raise Failure(f"--limit {entry} names no group of the form mode-check")
        try:
            limits[group] = float(value)
        except ValueError:
            raise Failure(f"--limit {entry} gives no number of ps")
    over = []
    for row in rows:
        limit = limits.get(f"{row['mode']}-{row['check']}", arguments.tolerance)
        if row["max_ps"] > limit:
            over.append(f"{row['mode']} {row['check']} {row['max_ps']:.2f} ps over {limit:g} ps")
    if over:
        print(f"correlation: FAIL, residual in {', '.join(over)}")
        return 1
    print("correlation: PASS")
    return 0


def read_summary(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != SUMMARY_FIELDS:
            raise Failure(f"{path}:1: unexpected header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SUMMARY_FIELDS):
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            row = dict(zip(SUMMARY_FIELDS, fields))
            try:
                row["matched"] = int(row["matched"])
                for field in SUMMARY_FIELDS[5:]:
                    if field != "worst_endpoint":
                        row[field] = float(row[field])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            rows.append(row)
    if len(rows) != len(GROUPS):
        raise Failure(f"{path} has {len(rows)} groups, not {len(GROUPS)}")
    return rows


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def table(arguments):
    rows = []
    for name in arguments.summaries:
        rows += read_summary(Path(name))
    header = ["Design, parasitics", "Group", "Matched", "Mean", "Median", "Max", "Flow worst", "Sign-off worst"]
    cells = [[row["label"], f"{row['mode']} {row['check']} {row['corner']}", str(row["matched"]),
              f"{row['mean_ps']:.2f}", f"{row['median_ps']:.2f}", f"{row['max_ps']:.2f}",
              f"{row['flow_worst_ps']:+.2f}", f"{row['signoff_worst_ps']:+.2f}"] for row in rows]
    worst_header = ["Design, parasitics", "Group", "Endpoint of the largest residual", "Flow", "Sign-off"]
    worst_cells = [[row["label"], f"{row['mode']} {row['check']}", f"``{row['worst_endpoint']}``",
                    f"{row['worst_flow_ps']:+.2f}", f"{row['worst_signoff_ps']:+.2f}"] for row in rows]
    lines = [
        f".. Generated by scripts/timing_correlation.py table from {', '.join(arguments.summaries)}. Do not edit.",
        "",
        f"Residual \\|flow - sign-off\\| over sign-off's worst {arguments.count} endpoints of each group, in ps.",
        "",
        *simple_table(header, cells),
        "",
        *simple_table(worst_header, worst_cells),
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"correlation: wrote {arguments.output} from {len(arguments.summaries)} summaries")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with sign-off's.")
    commands = parser.add_subparsers(dest="command", required=True)
    join = commands.add_parser("compare", help="join the flow's slacks with sign-off's")
    join.add_argument("flow_tsv")
    join.add_argument("signoff_dir")
    join.add_argument("--tolerance", type=float, default=1.0, help="largest residual that passes, in ps")
    join.add_argument("--limit", action="append", default=[],
                      help="largest residual of one group that passes, as mode-check=ps, in place of --tolerance")
    join.add_argument("--count", type=int, default=100, help="sign-off's worst endpoints per group")
    join.add_argument("--label", default="flow", help="name of the run in the summary")
    join.add_argument("--summary", help="summary file for the table")
    write = commands.add_parser("table", help="write the run record's table from summaries")
    write.add_argument("output")
    write.add_argument("summaries", nargs="+")
    write.add_argument("--count", type=int, default=100)
    arguments = parser.parse_args()
    try:
        return compare(arguments) if arguments.command == "compare" else table(arguments)
    except Failure as failure:
        print(f"correlation: FAIL, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
