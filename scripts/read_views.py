#!/usr/bin/env python3
# Hand-off views as the chip reads them

import argparse
import os
import re
import sys
from pathlib import Path

# The cell of the build, which make exports
DESIGN = os.environ.get("DESIGN", "dpd_actuator")
MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]

# Die edge of each port, matched in order on the port name
PIN_SIDES = [
    (r"in_band[01]\[|in_frame$|dp_clk$|dp_rst_n$", "west"),
    (r"out_band[01]\[", "east"),
    (r"obs_in\[|obs_clk$", "south"),
    (r"obs_out\[|csr_|reg_clk$|reg_rst_n$", "north"),
    (r"scan_|test_mode$", "north"),
]
SIDE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = {f"M{level}" for level in range(1, 8)}

# Port groups of the tables, matched in order on the port name
TABLE_GROUPS = [
    ("in_band0, in_band1", r"in_band[01]\["),
    ("in_frame", r"in_frame$"),
    ("out_band0, out_band1", r"out_band[01]\["),
    ("obs_in", r"obs_in\["),
    ("obs_out", r"obs_out\["),
    ("csr_req, csr_write, csr_addr, csr_wdata", r"csr_(req|write|addr|wdata)"),
    ("csr_ack, csr_rdata", r"csr_(ack|rdata)"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
    ("other inputs", r"in_|obs_in|csr_"),
    ("other outputs", r"out_|obs_out"),
]

# Largest gap between a model's figures and the block's own timing, in ps
MODEL_TOLERANCE = 2.0

failures = []


def fail(message):
    failures.append(message)
    print(f"read-views: FAIL, {message}")


def note(message):
    print(f"read-views: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    return path.read_text()


# Liberty


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', text):
        yield match.group(0)


def parse_liberty(text):
    """Groups as (kind, arguments, attributes, children); attributes map a name to its last value."""
    tokens = list(liberty_tokens(text))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    attributes[name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return (kind, arguments, attributes, children)

    root = group("root", [])
    libraries = [child for child in root[3] if child[0] == "library"]
    if not libraries:
        raise ValueError("no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


class Table:
    def __init__(self, group, templates):
        kind, arguments, attributes, children = group
        template = templates.get(arguments[0] if arguments else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.axes = [numbers(template["index_1"][0]) if "index_1" in template else [0.0],
                     numbers(template["index_2"][0]) if "index_2" in template else [0.0]]
        for position in (0, 1):
            key = f"index_{position + 1}"
            if key in attributes:
                self.axes[position] = numbers(attributes[key][0])
        rows = [numbers(row) for row in attributes["values"]]
        if len(rows) == 1 and len(self.axes[0]) > 1:
            rows = [[value] for value in rows[0]]
        self.rows = rows

    def at(self, transition, load):
        def value(variable):
            return load if variable == "total_output_net_capacitance" else transition
        first, second = value(self.variables[0]), value(self.variables[1])
        column = [interpolate(self.axes[1], row, second) for row in self.rows]
        return interpolate(self.axes[0], column, first)


class Model:
    def __init__(self, path):
        library = parse_liberty(path.read_text())
        templates = {}
        for child in library[3]:
            if child[0] == "lu_table_template":
                templates[child[1][0]] = {**child[2]}
        cells = [child for child in library[3] if child[0] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells, not one")
        self.cell = cells[0][1][0]
        self.pins = {}
        self.units = library[2].get("time_unit"), library[2].get("capacitive_load_unit")
        stack = list(cells[0][3])
        while stack:
            child = stack.pop()
            if child[0] == "bus":
                stack.extend(child[3])
            elif child[0] == "pin":
                arcs = []
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    tables = {table[0]: Table(table, templates) for table in timing[3]}
                    arcs.append({
                        "related": timing[2].get("related_pin", ""),
                        "type": timing[2].get("timing_type", "combinational"),
                        "early": "sdf_cond" in timing[2],
                        "tables": tables,
                    })
                self.pins[child[1][0]] = {
                    "direction": child[2].get("direction"),
                    "clock": child[2].get("clock") == "true",
                    "capacitance": float(child[2].get("capacitance", 0.0)),
                    "arcs": arcs,
                }

    def arcs(self, port, kind, related=None):
        return [arc for arc in self.pins.get(port, {}).get("arcs", [])
                if arc["type"] == kind and (related is None or arc["related"] == related)]

    def worst(self, port, kind, related, transition, load, early=None, pick=max):
        values = []
        for arc in self.arcs(port, kind, related):
            if early is not None and arc["early"] != early:
                continue
            for name, table in arc["tables"].items():
                if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values.append(table.at(transition, load))
        return pick(values) if values else None

    def signature(self):
        return sorted((port, arc["related"], arc["type"], arc["early"])
                      for port, pin in self.pins.items() for arc in pin["arcs"])


# Constraints and reports


def parse_sdc(text):
    statements = text.replace("\\\n", " ").splitlines()
    sdc = {"clocks": {}, "inputs": {}, "outputs": {}, "load": {}, "bounded": set(), "no_hold": set(),
           "derate": {"early": 1.0, "late": 1.0}}
    for line in statements:
        words = line.split()
        if not words:
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            sdc["clocks"].setdefault(name, {})["period"] = period
            sdc["clocks"][name]["port"] = ports[0] if ports else None
        elif words[0] == "set_clock_uncertainty":
            kind = "setup" if "-setup" in words else "hold"
            sdc["clocks"].setdefault(words[-1], {})[kind] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay") and clock:
            table = sdc["inputs" if words[0] == "set_input_delay" else "outputs"]
            for port in ports:
                entry = table.setdefault(port, {"clock": clock.group(1)})
                if "-min" not in words:
                    entry["max"] = float(words[1])
                if "-max" not in words:
                    entry["min"] = float(words[1])
        elif words[0] == "set_load":
            for port in ports:
                sdc["load"][port] = float(words[2])
        elif words[0] == "set_max_delay" and "-from" in line:
            sdc["bounded"].update(ports)
        elif words[0] == "set_false_path" and "-hold" in words:
            sdc["no_hold"].update(ports)
        elif words[0] == "set_timing_derate" and len(words) == 3:
            sdc["derate"][words[1].lstrip("-")] = float(words[2])
    return sdc


def parse_report(text):
    report = {"clocks": {}, "ports": {}, "scheduled": []}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            report["clocks"][words[1]] = {
                "mean": float(words[3]), "early": float(words[5]), "late": float(words[7]), "reference": words[9]}
        elif words[0] == "port":
            report["ports"][words[1]] = [None if value == "-" else float(value) for value in words[3:7]]
        elif words[0] == "scheduled":
            report["scheduled"].append((words[1], words[2]))
    return report


def unread_inputs(netlist):
    """Inputs of the netlist that no instance pin connects to."""
    declared = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", netlist, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                declared.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                declared.add(name)
    used = set()
    for name in re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", netlist):
        used.add(name.lstrip("\\"))
    return {name for name in declared if name not in used}


# Abstract


def read_abstract(text, netlist_ports):
    note("abstract")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    if not re.search(rf"^MACRO {DESIGN}\s*$", text, flags=re.M) or not size:
        fail("the abstract has no macro of the design with a size")
        return {}
    width, height = float(size.group(1)), float(size.group(2))
    kind = re.search(r"CLASS (\S+)", text)
    note(f"  outline {width:.2f} x {height:.2f} um, class {kind.group(1) if kind else 'none'}")

    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, flags=re.M | re.S):
        use = re.search(r"USE (\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Signal pins by edge and layer
    sides = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            fail(f"pin {name} belongs to no interface")
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            side = ("west" if x0 <= 0 else "east" if x1 >= width else
                    "south" if y0 <= 0 else "north" if y1 >= height else "inside")
            sides.setdefault((expected, side, layer), []).append(name)
            if side != expected:
                fail(f"pin {name} is on the {side} edge, not the {expected}")
            elif layer != SIDE_LAYERS[side]:
                fail(f"pin {name} is on {layer}, not {SIDE_LAYERS[side]}")
    for (expected, side, layer), names in sorted(sides.items()):
        note(f"  {len(names)} pins on the {side} edge on {layer}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(netlist_ports - signal_pins):
        fail(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(signal_pins - netlist_ports):
        fail(f"pin {name} of the abstract is no port of the netlist")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            fail(f"the abstract has no {use.lower()} pin {name}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            fail(f"{name} is on {', '.join(sorted(layers))}, not on M8 and M9")
        counts = ", ".join(f"{sum(shape[0] == layer for shape in pin['shapes'])} on {layer}"
                           for layer in sorted(layers))
        note(f"  {name} straps: {counts}")

    # Blockages
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, flags=re.M | re.S)
    blocked = {}
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                blocked[layer] = "whole"
            else:
                blocked.setdefault(layer, "part")
    for layer in sorted(BLOCKED_LAYERS):
        if blocked.get(layer) != "whole":
            fail(f"{layer} is not blocked over the whole block")
    for layer in sorted(set(blocked) - BLOCKED_LAYERS):
        fail(f"{layer} is blocked, though the block routes no signal there")
    note(f"  blocked over the whole block: {', '.join(sorted(blocked, key=lambda name: int(name[1:])))}")
    return pins


# Timing models


def margins(sdc, report, model, port, transition):
    """The port's figures in the model and its margins against the budgets, in ps."""
    direction = "input" if port in sdc["inputs"] else "output"
    budget = sdc["inputs" if direction == "input" else "outputs"][port]
    clock = budget["clock"]
    clock_pin = sdc["clocks"][clock]["port"]
    period = sdc["clocks"][clock]["period"]
    setup_uncertainty = sdc["clocks"][clock].get("setup", 0.0)
    hold_uncertainty = sdc["clocks"][clock].get("hold", 0.0)
    reference = report["clocks"][clock]
    # A timer adds the pin's own capacitance to the load on an output.
    load = sdc["load"].get(port, 0.0) + model.pins.get(port, {}).get("capacitance", 0.0)
    if direction == "input":
        setup = model.worst(port, "setup_rising", clock_pin, transition, load)
        hold = model.worst(port, "hold_rising", clock_pin, transition, load)
        late = None if setup is None else period - setup_uncertainty - setup - reference["late"] - budget["max"]
        early = None if hold is None else reference["early"] + budget["min"] - hold - hold_uncertainty
        return {"direction": direction, "clock": clock, "budget": budget["max"], "figures": (setup, hold),
                "margins": (late, early)}
    # The delay arcs carry no derate, so the chip's derate applies to them.
    longest = model.worst(port, "rising_edge", clock_pin, transition, load, early=False, pick=max)
    shortest = model.worst(port, "rising_edge", clock_pin, transition, load, early=True, pick=min)
    arrivals = (None if longest is None else longest * sdc["derate"]["late"],
                None if shortest is None else shortest * sdc["derate"]["early"])
    late = None if longest is None else period + reference["early"] - budget["max"] - setup_uncertainty - arrivals[0]
    early = None if shortest is None else arrivals[1] - reference["late"] + budget["min"] - hold_uncertainty
    return {"direction": direction, "clock": clock, "budget": budget["max"], "figures": (longest, shortest),
            "arrivals": arrivals, "margins": (late, early)}


def read_models(view_dir, unread, transition):
    results = {}
    for mode in MODES:
        sdc_text = read_text(view_dir / f"{DESIGN}_{mode}.sdc")
        if sdc_text is None:
            continue
        sdc = parse_sdc(sdc_text)
        signatures = {}
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}"
            note(f"model {name}")
            path = view_dir / f"{name}.lib"
            report_text = read_text(view_dir / "reports" / f"{name}.txt")
            if not path.is_file():
                fail(f"{path} is missing")
                continue
            if report_text is None:
                continue
            try:
                model = Model(path)
            except (ValueError, KeyError, IndexError) as error:
                fail(f"{path} can't be read: {error}")
                continue
            report = parse_report(report_text)
            if model.cell != DESIGN:
                fail(f"{path} models cell {model.cell}, not {DESIGN}")
            if model.units != ("1ps", ["1", "fF"]):
                fail(f"{path} is in {model.units}, not ps and fF")
            signatures[corner] = model.signature()

            # Clock pins
            clock_pins = {sdc["clocks"][clock]["port"]: clock for clock in sdc["clocks"]}
            for port, pin in sorted(model.pins.items()):
                if pin["clock"] and port not in clock_pins:
                    fail(f"{name}: {port} is a clock pin, though the mode has no clock there")
            for port, clock in sorted(clock_pins.items()):
                if not model.pins.get(port, {}).get("clock"):
                    fail(f"{name}: {port} is no clock pin")
                    continue
                tree = [model.worst(port, kind, None, transition, 0.0)
                        for kind in ("min_clock_tree_path", "max_clock_tree_path")]
                if None in tree:
                    fail(f"{name}: {port} has no clock tree delays")
                    continue
                mean = report["clocks"][clock]["mean"]
                note(f"  {port}: tree {tree[0]:.1f} to {tree[1]:.1f} ps, registers' mean {mean:.1f} ps")
                results.setdefault(("tree", mode, clock), {})[corner] = (tree[0], tree[1], mean)

            # Arcs of every constrained port
            for port in sorted(set(sdc["inputs"]) | set(sdc["outputs"])):
                direction = "input" if port in sdc["inputs"] else "output"
                clock_pin = sdc["clocks"][(sdc["inputs"] if direction == "input" else sdc["outputs"])[port]["clock"]]["port"]
                if port in unread:
                    if model.pins.get(port, {}).get("arcs"):
                        fail(f"{name}: {port} is unread, yet has arcs")
                    continue
                needed = (["rising_edge"] if direction == "output"
                          else ["setup_rising"] + ([] if port in sdc["no_hold"] else ["hold_rising"]))
                for kind in needed:
                    if not model.arcs(port, kind, clock_pin):
                        fail(f"{name}: {port} has no {kind} arc to {clock_pin}")
                if direction == "output" and {arc["early"] for arc in model.arcs(port, "rising_edge", clock_pin)} != {True, False}:
                    fail(f"{name}: {port} lacks an early or a late clock-to-output arc")
            for port, pin in sorted(model.pins.items()):
                constrained = port in sdc["inputs"] or port in sdc["outputs"]
                if pin["arcs"] and not constrained and not pin["clock"]:
                    fail(f"{name}: {port} has arcs, though the mode does not time it")
            free = sorted(port for port, pin in model.pins.items() if not pin["arcs"] and not pin["clock"])
            note(f"  untimed pins: {', '.join(compress(free)) or 'none'}")

            # Margins against the budgets, and against the block's own slack
            worst_gap = 0.0
            for port in sorted(set(sdc["inputs"]) | set(sdc["outputs"])):
                if port in unread or port in clock_pins:
                    continue
                if port in sdc["bounded"]:
                    setup = model.worst(port, "setup_rising", sdc["clocks"][sdc["inputs"][port]["clock"]]["port"],
                                        transition, 0.0)
                    results.setdefault(("bounded", mode, port), {})[corner] = setup
                    continue
                figures = margins(sdc, report, model, port, transition)
                results.setdefault(("port", mode, port), {})[corner] = figures
                for index, kind in enumerate(("setup", "hold")):
                    margin = figures["margins"][index]
                    if margin is None:
                        continue
                    if margin < 0:
                        fail(f"{name}: {port} misses its {kind} budget by {-margin:.1f} ps")
                    own = report["ports"].get(port, [None] * 4)
                    if transition != 0:
                        continue
                    if figures["direction"] == "input" and own[index] is not None:
                        gap = abs(own[index] - margin)
                        what = f"{kind} margin is {margin:.1f} ps in the model, {own[index]:.1f} ps in the block"
                    elif figures["direction"] == "output" and own[3 - index] is not None:
                        gap = abs(own[3 - index] - figures["arrivals"][index])
                        what = (f"{'late' if index == 0 else 'early'} clock to output is "
                                f"{figures['arrivals'][index]:.1f} ps in the model, {own[3 - index]:.1f} ps in the block")
                    else:
                        fail(f"{name}: the block's own timing of {port} is missing")
                        continue
                    worst_gap = max(worst_gap, gap)
                    if gap > MODEL_TOLERANCE:
                        fail(f"{name}: {port} {what}")
            if transition == 0:
                note(f"  model against the block's own port slack: within {worst_gap:.2f} ps")

            # Scheduled cells at the ports
            for start, end in report["scheduled"]:
                port = end if end in model.pins else start
                if re.match(r"scan_", port):
                    note(f"  {port} is timed from {start if port == end else end}, a scheduled cell")
                else:
                    fail(f"{name}: {port} is timed through the scheduled cell "
                         f"{start if port == end else end}")

        first = signatures.get(CORNERS[0])
        for corner, signature in signatures.items():
            if first is not None and signature != first:
                missing = sorted(set(first) ^ set(signature))[:3]
                fail(f"{mode}: the arcs at {corner} differ from those at {CORNERS[0]}, e.g. {missing}")
    return results


def compress(names):
    """Bus bits as one name with a range."""
    buses = {}
    singles = []
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    return singles + [f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
                      for bus, bits in sorted(buses.items())]


# Tables


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def print_tables(results):
    for mode in MODES:
        ports = {key[2]: value for key, value in results.items() if key[0] == "port" and key[1] == mode}
        rows = []
        claimed = set()
        for label, pattern in TABLE_GROUPS:
            by_clock = {}
            for port in sorted(ports):
                if port not in claimed and re.match(pattern, port):
                    claimed.add(port)
                    by_clock.setdefault(next(iter(ports[port].values()))["clock"], []).append(port)
            for clock, members in sorted(by_clock.items()):
                sample = next(iter(ports[members[0]].values()))
                arcs = (("setup", max), ("hold", max)) if sample["direction"] == "input" else \
                    (("clock to output, max", max), ("clock to output, min", min))
                for index, (arc, pick) in enumerate(arcs):
                    cells = []
                    for corner in CORNERS:
                        values = [ports[port][corner] for port in members if corner in ports[port]]
                        figures = [value["figures"][index] for value in values if value["figures"][index] is not None]
                        least = [value["margins"][index] for value in values if value["margins"][index] is not None]
                        cells.append(f"{pick(figures):.1f} ({min(least):+.1f})" if figures else "-")
                    first = index == 0
                    rows.append([label if first else "", f"{clock}, {sample['budget']:g}" if first else "", arc, *cells])
        print()
        print(f"{mode} mode, worst figure (least margin) in ps")
        print_table(["Ports", "Clock, budget", "Arc", *[corner.upper() for corner in CORNERS]], rows)

    rows = []
    for key, by_corner in sorted(item for item in results.items() if item[0][0] == "bounded"):
        rows.append([key[2], key[1], *[figure(by_corner.get(corner)) for corner in CORNERS]])
    if rows:
        print()
        print("bounded inputs, setup in ps")
        print_table(["Port", "Mode", *[corner.upper() for corner in CORNERS]], rows)

    rows = []
    for key, by_corner in sorted(item for item in results.items() if item[0][0] == "tree"):
        rows.append([key[2], key[1], *[f"{by_corner[corner][0]:.1f} to {by_corner[corner][1]:.1f} ({by_corner[corner][2]:.1f})"
                                        if corner in by_corner else "-" for corner in CORNERS]])
    print()
    print("clock tree in the models (registers' mean) in ps")
    print_table(["Clock", "Mode", *[corner.upper() for corner in CORNERS]], rows)


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and judge them")
    parser.add_argument("view_dir", type=Path)
    parser.add_argument("--transition", type=float, default=0.0,
                        help="transition at the data and clock pins, in ps, at which the models are read")
    parser.add_argument("--tables", action="store_true", help="print the tables for the integration notes")
    arguments = parser.parse_args()

    netlist = read_text(arguments.view_dir / f"{DESIGN}.v")
    lef = read_text(arguments.view_dir / f"{DESIGN}.lef")
    if netlist is None or lef is None:
        print("VIEWS FAIL")
        return 1
    header = re.search(rf"module {DESIGN}\s*\(([^)]*)\);", netlist)
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if not header or not ports:
        fail("the netlist has no module of the design")
    unread = unread_inputs(netlist)
    note(f"netlist: {len(ports)} ports, unread inputs {', '.join(compress(sorted(unread))) or 'none'}")

    read_abstract(lef, ports)
    results = read_models(arguments.view_dir, unread, arguments.transition)
    if arguments.tables:
        print_tables(results)

    if failures:
        print(f"read-views: {len(failures)} failures")
        print("VIEWS FAIL")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
